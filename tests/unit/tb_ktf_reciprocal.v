// Unit bench of ktf_reciprocal
`timescale 1ns / 1ps
module tb_ktf_reciprocal;

    localparam MAX_VECTORS = 262144;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         pred_valid = 1'b0;
    reg  [17:0] pred_s00 = 18'd0;
    reg  [17:0] pred_s01 = 18'd0;
    reg  [17:0] pred_s11 = 18'd0;
    reg  [2:0]  pred_s_shift = 3'd0;
    reg         pred_s_ok = 1'b0;
    reg  [17:5] step_valid = 13'd0;

    wire [4:0]  y_residual_shift;
    wire [3:0]  y_weight_shift;
    wire [4:0]  z_residual_shift;
    wire [3:0]  z_weight_shift;
    wire [11:0] y_weight;
    wire [11:0] z_weight;
    wire [17:0] norm_s00;
    wire [17:0] norm_s01;
    wire [17:0] norm_s11;
    wire        det_valid;
    wire [16:0] det_inverse;
    wire [5:0]  gain_shift;
    wire        det_ok;
    wire        s_ok;

    reg  [127:0] vectors [0:MAX_VECTORS];
    reg  [63:0]  normalized [0:MAX_VECTORS];
    integer      issued [0:31];
    integer      count;
    integer      next;
    integer      cycle;
    integer      interval;
    integer      errors;
    integer      checks;
    integer      pass;
    integer      slot;
    integer      seed;
    reg  [67:0]  expected;
    reg  [1023:0] path;
    reg  [1023:0] norm_path;

    ktf_reciprocal dut (
        .clk(clk),
        .pred_valid(pred_valid),
        .step_valid(step_valid),
        .pred_s00(pred_s00),
        .pred_s01(pred_s01),
        .pred_s11(pred_s11),
        .pred_s_shift(pred_s_shift),
        .pred_s_ok(pred_s_ok),
        .y_residual_shift(y_residual_shift),
        .y_weight_shift(y_weight_shift),
        .z_residual_shift(z_residual_shift),
        .z_weight_shift(z_weight_shift),
        .y_weight(y_weight),
        .z_weight(z_weight),
        .norm_s00(norm_s00),
        .norm_s01(norm_s01),
        .norm_s11(norm_s11),
        .det_valid(det_valid),
        .det_inverse(det_inverse),
        .gain_shift(gain_shift),
        .det_ok(det_ok),
        .s_ok(s_ok)
    );

    always #1 clk = ~clk;

    // Carry the step valid from c5 on, as the predictor does in the block
    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 13'd0;
        end else begin
            step_valid <= {step_valid[16:5], pred_valid};
        end
    end

    task fail;
        input [8*48-1:0] what;
        input integer index;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("MISMATCH %0s vector %0d cycle %0d II %0d", what, index, cycle, interval);
            end
        end
    endtask

    // Compare the outputs that belong to this cycle
    task check_outputs;
        integer lane_step;
        integer weight_step;
        integer det_step;
        integer s_step;
        begin
            lane_step = issued[(cycle - 2) & 31];
            s_step = issued[(cycle - 3) & 31];
            weight_step = issued[(cycle - 11) & 31];
            det_step = issued[(cycle - 13) & 31];
            if (s_step >= 0 && s_ok !== vectors[s_step][57]) begin
                fail("s_ok", s_step);
            end
            if (det_valid !== (det_step >= 0)) begin
                fail("det_valid", det_step);
            end
            if (lane_step >= 0) begin
                expected = vectors[lane_step][125:58];
                // The normalized S is defined where det_ok is high
                if (normalized[lane_step][54] && {norm_s11, norm_s01, norm_s00} !== normalized[lane_step][53:0]) begin
                    fail("normalized S", lane_step);
                end
                if (expected[1]) begin
                    checks = checks + 1;
                    if ({z_weight_shift, z_residual_shift, y_weight_shift, y_residual_shift} !== expected[20:3]) begin
                        fail("lane shifts", lane_step);
                    end
                end
            end
            if (weight_step >= 0) begin
                expected = vectors[weight_step][125:58];
                if (expected[1] && {z_weight, y_weight} !== expected[44:21]) begin
                    fail("lane weights", weight_step);
                end
            end
            if (det_step >= 0) begin
                expected = vectors[det_step][125:58];
                if (det_ok !== expected[0]) begin
                    fail("det_ok", det_step);
                end
                if (expected[2] && {gain_shift, det_inverse} !== expected[67:45]) begin
                    fail("det inverse", det_step);
                end
            end
        end
    endtask

    // Drive one step in each issue slot, skipping a few, and noise elsewhere
    task drive_inputs;
        begin
            issued[cycle & 31] = -1;
            pred_valid = 1'b0;
            pred_s00 = $random(seed);
            pred_s01 = $random(seed);
            pred_s11 = $random(seed);
            pred_s_shift = $random(seed);
            pred_s_ok = $random(seed);
            if (!rst && next < count && cycle % interval == 0 && ($random(seed) & 7) != 0) begin
                issued[cycle & 31] = next;
                pred_valid = 1'b1;
                {pred_s_ok, pred_s_shift, pred_s11, pred_s01, pred_s00} = vectors[next][57:0];
                next = next + 1;
            end
        end
    endtask

    task run_cycle;
        begin
            if (!rst) begin
                check_outputs;
            end
            drive_inputs;
            cycle = cycle + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/unit/reciprocal/vectors.hex";
        end
        if (!$value$plusargs("normalized=%s", norm_path)) begin
            norm_path = "build/unit/reciprocal/normalized.hex";
        end
        vectors[0] = 128'd0;
        $readmemh(path, vectors);
        $readmemh(norm_path, normalized);
        count = vectors[0][31:0] + 1;
        if (count < 2) begin
            $display("no vectors in %0s", path);
            $display("UNIT FAIL");
            $finish;
        end
        errors = 0;
        checks = 0;
        seed = 1;
        $display("ktf_reciprocal: %0d vectors", count - 1);
        for (pass = 0; pass < 5; pass = pass + 1) begin
            interval = (pass == 4) ? 11 : 6 + pass;
            for (slot = 0; slot < 32; slot = slot + 1) begin
                issued[slot] = -1;
            end
            rst = 1'b1;
            next = 1;
            cycle = 0;
            repeat (4) begin
                @(negedge clk);
                drive_inputs;
                cycle = cycle + 1;
            end
            rst = 1'b0;
            while (next < count) begin
                @(negedge clk);
                run_cycle;
            end
            repeat (24) begin
                @(negedge clk);
                run_cycle;
            end
            $display("II %0d: %0d steps, %0d lane checks so far, %0d errors so far", interval, next - 1, checks, errors);
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("%0d mismatches", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
