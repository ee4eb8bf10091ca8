// Predictor unit bench
`timescale 1ns / 1ps
module tb_ktf_predictor;

    parameter MULTIPLIERS = 8;
    parameter VECTORS = "build/unit/predictor/predictor";
    localparam II = (63 + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam LIMIT = 20000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg          ctx_valid;
    reg  [119:0] ctx_params;
    reg  [269:0] ctx_cov;
    reg  [17:0]  var_y;
    reg  [17:0]  var_z;
    reg  [17:0]  cov_yz;
    reg  [17:0]  ms_coef;
    wire         pred_valid;
    wire [119:0] pred_params;
    wire         pred_leave;
    wire [1:0]   pred_bin_y;
    wire [1:0]   pred_bin_z;
    wire [17:0]  pred_s00;
    wire [17:0]  pred_s01;
    wire [17:0]  pred_s11;
    wire [2:0]   pred_s_shift;
    wire         pred_s_ok;
    wire [269:0] pred_cov;

    ktf_predictor #(.MULTIPLIERS(MULTIPLIERS)) dut (
        .clk          (clk),
        .rst          (rst),
        .ctx_valid    (ctx_valid),
        .ctx_params   (ctx_params),
        .ctx_cov      (ctx_cov),
        .var_y        (var_y),
        .var_z        (var_z),
        .cov_yz       (cov_yz),
        .ms_coef      (ms_coef),
        .pred_valid   (pred_valid),
        .pred_params  (pred_params),
        .pred_leave   (pred_leave),
        .pred_bin_y   (pred_bin_y),
        .pred_bin_z   (pred_bin_z),
        .pred_s00     (pred_s00),
        .pred_s01     (pred_s01),
        .pred_s11     (pred_s11),
        .pred_s_shift (pred_s_shift),
        .pred_s_ok    (pred_s_ok),
        .pred_cov     (pred_cov)
    );

    reg [463:0] stimulus [0:LIMIT - 1];
    reg [455:0] expected [0:LIMIT - 1];
    reg [31:0]  count_word [0:0];

    integer count;
    integer cycle;
    integer step;
    integer errors;
    integer checked;

    // Fill the inputs of idle cycles with noise
    task drive_noise;
        begin
            ctx_valid = 1'b0;
            ctx_params = {$urandom, $urandom, $urandom, $urandom};
            ctx_cov = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            var_y = $urandom;
            var_z = $urandom;
            cov_yz = $urandom;
            ms_coef = $urandom;
        end
    endtask

    task report_error;
        input [255:0] name;
        input integer number;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("MISMATCH step %0d cycle %0d: %0s", number, cycle, name);
        end
    endtask

    initial begin
        $readmemh({VECTORS, "_count.hex"}, count_word);
        $readmemh({VECTORS, "_in.hex"}, stimulus);
        $readmemh({VECTORS, "_out.hex"}, expected);
        count = count_word[0];
        errors = 0;
        checked = 0;
        $display("predictor bench: MULTIPLIERS %0d, II %0d, %0d steps", MULTIPLIERS, II, count);
        drive_noise();
        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        for (cycle = 0; cycle < count * II + 20; cycle = cycle + 1) begin
            @(posedge clk);
            #1;

            // Drive the context at c2
            step = (cycle - 2) / II;
            if (cycle >= 2 && (cycle - 2) % II == 0 && step < count) begin
                {ms_coef, cov_yz, var_z, var_y, ctx_cov, ctx_params} = stimulus[step][461:0];
                ctx_valid = 1'b1;
            end else begin
                drive_noise();
            end

            // Check the c4 outputs
            step = (cycle - 4) / II;
            if (cycle >= 4 && (cycle - 4) % II == 0 && step < count) begin
                if (!pred_valid)
                    report_error("pred_valid low", step);
                if (pred_params !== expected[step][119:0])
                    report_error("pred_params", step);
                if (pred_leave !== expected[step][120])
                    report_error("pred_leave", step);
                if (pred_bin_y !== expected[step][122:121])
                    report_error("pred_bin_y", step);
                if (pred_bin_z !== expected[step][124:123])
                    report_error("pred_bin_z", step);
                if (pred_s00 !== expected[step][142:125])
                    report_error("pred_s00", step);
                if (pred_s01 !== expected[step][160:143])
                    report_error("pred_s01", step);
                if (pred_s11 !== expected[step][178:161])
                    report_error("pred_s11", step);
                if (pred_s_shift !== expected[step][181:179])
                    report_error("pred_s_shift", step);
                if (pred_s_ok !== expected[step][182])
                    report_error("pred_s_ok", step);
                checked = checked + 1;
            end else if (pred_valid) begin
                report_error("pred_valid high off the step", step);
            end

            // Check the covariance at c14
            step = (cycle - 14) / II;
            if (cycle >= 14 && (cycle - 14) % II == 0 && step < count) begin
                if (pred_cov !== expected[step][452:183])
                    report_error("pred_cov", step);
                if (step % 1000 == 999)
                    $display("  %0d steps checked, %0d errors", step + 1, errors);
            end
        end
        $display("predictor bench: %0d steps checked, %0d errors", checked, errors);
        if (errors == 0 && checked == count && count > 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
