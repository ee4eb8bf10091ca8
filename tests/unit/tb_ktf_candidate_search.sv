// Candidate search unit bench
`timescale 1ns / 1ps
module tb_ktf_candidate_search;

    parameter II = 6;
    parameter VECTORS = "build/unit/candidate_search/candidate_search";
    localparam LIMIT = 20000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg  [11:0]  window;
    reg          step_c8 = 1'b0;
    reg  [23:9]  step_valid = 15'd0;
    reg  [119:0] pred_params;
    reg          s_ok;
    reg  [4:0]   y_residual_shift;
    reg  [3:0]   y_weight_shift;
    reg  [4:0]   z_residual_shift;
    reg  [3:0]   z_weight_shift;
    reg  [255:0] grid_clusters;
    reg  [11:0]  y_weight;
    reg  [11:0]  z_weight;
    wire         search_valid;
    wire         search_hit;
    wire [17:0]  residual_y;
    wire [17:0]  residual_z;

    // Carry the step valid from c9 on, as the predictor does in the block
    always @(posedge clk)
        step_valid <= {step_valid[22:9], step_c8};

    ktf_candidate_search dut (
        .clk              (clk),
        .rst              (rst),
        .window           (window),
        .step_valid       (step_valid),
        .pred_params      (pred_params),
        .s_ok             (s_ok),
        .y_residual_shift (y_residual_shift),
        .y_weight_shift   (y_weight_shift),
        .z_residual_shift (z_residual_shift),
        .z_weight_shift   (z_weight_shift),
        .grid_clusters    (grid_clusters),
        .y_weight         (y_weight),
        .z_weight         (z_weight),
        .search_valid     (search_valid),
        .search_hit       (search_hit),
        .residual_y       (residual_y),
        .residual_z       (residual_z)
    );

    reg [359:0] stimulus [0:LIMIT - 1];
    reg [39:0]  expected [0:LIMIT - 1];
    reg [31:0]  count_word [0:0];

    integer count;
    integer cycle;
    integer step;
    integer errors;
    integer checked;
    integer hits;

    function is_cycle;
        input integer at;
        input integer offset;
        begin
            is_cycle = at >= offset && (at - offset) % II == 0 && (at - offset) / II < count;
        end
    endfunction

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
        hits = 0;
        $display("candidate search bench: II %0d, %0d steps", II, count);
        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        for (cycle = 0; cycle < count * II + 30; cycle = cycle + 1) begin
            @(posedge clk);
            #1;

            // Window at c2
            if (is_cycle(cycle, 2))
                window = stimulus[(cycle - 2) / II][11:0];
            else
                window = $urandom;

            // Step at c8, whose valid the predictor carries on in the block
            step_c8 = is_cycle(cycle, 8);

            // Prediction at c4
            if (is_cycle(cycle, 4))
                pred_params[47:0] = stimulus[(cycle - 4) / II][59:12];
            else
                pred_params[47:0] = {$urandom, $urandom};
            pred_params[119:48] = {$urandom, $urandom, $urandom};

            // S check at c7, as the reciprocal passes it on
            if (is_cycle(cycle, 7))
                s_ok = stimulus[(cycle - 7) / II][60];
            else
                s_ok = $urandom;

            // Lane scale at c6
            if (is_cycle(cycle, 6))
                {z_weight_shift, z_residual_shift, y_weight_shift, y_residual_shift} = stimulus[(cycle - 6) / II][78:61];
            else
                {z_weight_shift, z_residual_shift, y_weight_shift, y_residual_shift} = $urandom;

            // Clusters at c7
            if (is_cycle(cycle, 7))
                grid_clusters = stimulus[(cycle - 7) / II][358:103];
            else
                grid_clusters = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

            // Weights at c15
            if (is_cycle(cycle, 15))
                {z_weight, y_weight} = stimulus[(cycle - 15) / II][102:79];
            else
                {z_weight, y_weight} = $urandom;

            // Check the result at c23
            if (is_cycle(cycle, 23)) begin
                step = (cycle - 23) / II;
                if (!search_valid)
                    report_error("search_valid low", step);
                if (search_hit !== expected[step][0])
                    report_error("search_hit", step);
                if (residual_y !== expected[step][18:1])
                    report_error("residual_y", step);
                if (residual_z !== expected[step][36:19])
                    report_error("residual_z", step);
                checked = checked + 1;
                hits = hits + search_hit;
                if (checked % 1000 == 0)
                    $display("  %0d steps checked, %0d hits, %0d errors", checked, hits, errors);
            end else if (search_valid) begin
                report_error("search_valid high off the step", 0);
            end
        end
        $display("candidate search bench: %0d steps checked, %0d hits, %0d errors", checked, hits, errors);
        if (errors == 0 && checked == count && count > 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
