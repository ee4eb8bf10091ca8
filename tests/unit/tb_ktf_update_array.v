// Unit bench of ktf_update_array
`timescale 1ns / 1ps
module tb_ktf_update_array;

    parameter MULTIPLIERS = 8;

    localparam MAX_VECTORS = 32768;
    localparam INTERVAL = (63 + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam DET_CYCLE = 17;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          pred_valid = 1'b0;
    reg  [22:5]  step_valid = 18'd0;
    reg  [119:0] pred_params = 120'd0;
    reg  [269:0] pred_cov = 270'd0;
    reg  [17:0]  norm_s00 = 18'd0;
    reg  [17:0]  norm_s01 = 18'd0;
    reg  [17:0]  norm_s11 = 18'd0;
    reg          det_valid = 1'b0;
    reg  [16:0]  det_inverse = 17'd0;
    reg  [5:0]   gain_shift = 6'd0;
    reg          det_ok = 1'b0;
    reg          search_valid = 1'b0;
    reg          search_hit = 1'b0;
    reg  [17:0]  residual_y = 18'd0;
    reg  [17:0]  residual_z = 18'd0;

    wire         upd_valid;
    wire [119:0] upd_params;
    wire [269:0] upd_cov;
    wire [509:0] upd_limits;
    wire         upd_hit;
    wire [269:0] limited_cov;
    reg  [269:0] retired_cov;

    reg  [1023:0] vectors [0:MAX_VECTORS];
    reg  [11:0]   expected_schedule [0:63];
    integer       issued [0:63];
    integer       latency;
    integer       count;
    integer       next;
    integer       cycle;
    integer       errors;
    integer       checked;
    integer       updates;
    integer       retired;
    integer       limited;
    integer       slot;
    integer       seed;
    integer       index;
    reg  [1023:0] word;
    reg  [1023:0] path;
    reg  [1023:0] schedule_path;

    // Carry the step valid from c5 on, as the predictor does in the block
    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 18'd0;
        end else begin
            step_valid <= {step_valid[21:5], pred_valid};
        end
    end

    ktf_update_array #(.MULTIPLIERS(MULTIPLIERS)) dut (
        .clk(clk),
        .rst(rst),
        .pred_valid(pred_valid),
        .step_valid(step_valid),
        .pred_params(pred_params),
        .pred_cov(pred_cov),
        .norm_s00(norm_s00),
        .norm_s01(norm_s01),
        .norm_s11(norm_s11),
        .det_valid(det_valid),
        .det_inverse(det_inverse),
        .gain_shift(gain_shift),
        .det_ok(det_ok),
        .search_valid(search_valid),
        .search_hit(search_hit),
        .residual_y(residual_y),
        .residual_z(residual_z),
        .upd_valid(upd_valid),
        .upd_params(upd_params),
        .upd_cov(upd_cov),
        .upd_limits(upd_limits),
        .upd_hit(upd_hit)
    );

    // Limit the covariance in the next cycle, as the write-back does in the block
    always @(posedge clk) begin
        retired_cov <= upd_cov;
    end

    ktf_cov_limit limit (
        .clk(clk),
        .limits(upd_limits),
        .cov_in(retired_cov),
        .cov_out(limited_cov)
    );

    always #1 clk = ~clk;

    task fail;
        input [8*32-1:0] what;
        input integer number;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("MISMATCH %0s vector %0d cycle %0d", what, number, cycle);
            end
        end
    endtask

    // Compare the step whose results are due in this cycle
    task check_outputs;
        integer due;
        begin
            if (retired >= 0) begin
                limited = limited + 1;
                if (limited_cov !== vectors[retired][899:630]) begin
                    fail("limited covariance", retired);
                end
            end
            due = issued[(cycle - DET_CYCLE - latency) & 63];
            retired = due;
            if (upd_valid !== (due >= 0)) begin
                fail("upd_valid", due);
            end
            if (due >= 0) begin
                word = vectors[due];
                checked = checked + 1;
                updates = updates + word[900];
                if (upd_hit !== word[900]) begin
                    fail("upd_hit", due);
                end
                if (upd_params !== word[629:510]) begin
                    fail("upd_params", due);
                end
            end
        end
    endtask

    // Drive each contract input in its cycle and noise in every other cycle
    task drive_inputs;
        integer step;
        begin
            issued[cycle & 63] = -1;
            if (!rst && next < count && cycle % INTERVAL == 0 && ($random(seed) & 7) != 0) begin
                issued[cycle & 63] = next;
                next = next + 1;
            end

            step = issued[(cycle - 4) & 63];
            word = (step >= 0) ? vectors[step] : {32{$random(seed)}};
            pred_valid = (step >= 0);
            pred_params = word[119:0];

            // The reciprocal unit gives the normalized S at c6
            step = issued[(cycle - 6) & 63];
            word = (step >= 0) ? vectors[step] : {32{$random(seed)}};
            {norm_s11, norm_s01, norm_s00} = word[173:120];

            step = issued[(cycle - 14) & 63];
            word = (step >= 0) ? vectors[step] : {32{$random(seed)}};
            pred_cov = word[443:174];

            step = issued[(cycle - DET_CYCLE) & 63];
            word = (step >= 0) ? vectors[step] : {32{$random(seed)}};
            det_valid = (step >= 0);
            det_inverse = word[460:444];
            gain_shift = word[466:461];
            det_ok = (step >= 0) ? word[467] : word[467] ^ word[0];

            step = issued[(cycle - 23) & 63];
            word = (step >= 0) ? vectors[step] : {32{$random(seed)}};
            search_valid = (step >= 0);
            search_hit = (step >= 0) ? word[468] : word[468] ^ word[1];
            residual_y = word[486:469];
            residual_z = word[504:487];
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

    // Compare the array's schedule with the one the model prints
    task check_schedule;
        begin
            if (dut.LATENCY !== latency) begin
                $display("latency %0d in the RTL, %0d in the model", dut.LATENCY, latency);
                errors = errors + 1;
            end
            for (index = 0; index < 63; index = index + 1) begin
                if (dut.SCHEDULE[10*index +: 10] !== expected_schedule[index + 1][9:0]) begin
                    $display("product %0d: RTL multiplier %0d offset %0d, model multiplier %0d offset %0d", index,
                             dut.SCHEDULE[10*index+6 +: 4], dut.SCHEDULE[10*index +: 6],
                             expected_schedule[index + 1][9:6], expected_schedule[index + 1][5:0]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/unit/update_array/vectors.hex";
        end
        if (!$value$plusargs("schedule=%s", schedule_path)) begin
            $display("no +schedule= file given");
            $display("UNIT FAIL");
            $finish;
        end
        vectors[0] = 1024'd0;
        expected_schedule[0] = 12'd0;
        $readmemh(path, vectors);
        $readmemh(schedule_path, expected_schedule);
        count = vectors[0][31:0] + 1;
        latency = {20'd0, expected_schedule[0]};
        errors = 0;
        checked = 0;
        updates = 0;
        retired = -1;
        limited = 0;
        seed = MULTIPLIERS;
        if (count < 2 || latency == 0) begin
            $display("missing vectors or schedule");
            $display("UNIT FAIL");
            $finish;
        end
        $display("ktf_update_array MULTIPLIERS %0d II %0d: %0d vectors, results at cycle %0d", MULTIPLIERS, INTERVAL,
                 count - 1, DET_CYCLE + latency);
        check_schedule;
        $display("schedule of 63 products checked, %0d errors", errors);
        for (slot = 0; slot < 64; slot = slot + 1) begin
            issued[slot] = -1;
        end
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
            if (cycle % 50000 == 0) begin
                $display("cycle %0d: %0d steps checked, %0d updates, %0d errors", cycle, checked, updates, errors);
            end
        end
        repeat (64) begin
            @(negedge clk);
            run_cycle;
        end
        $display("%0d steps checked, %0d limited covariances checked, %0d updates, %0d errors", checked, limited, updates,
                 errors);
        if (errors == 0 && checked == count - 1 && limited == checked) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
