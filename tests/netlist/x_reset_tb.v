// Reset X check of the ktf netlist
`timescale 1ps/100fs

module x_reset_tb;

    localparam real CLK_HALF = 471.5;
    localparam CONTROL_COUNT = 8;
    localparam REPORT_LIMIT = 4;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_rst_n = 1'b0;
    reg sink_ready = 1'b1;

    integer reset_cycles;
    integer run_cycles;
    integer check_from;

    wire         cl_tready;
    wire         seed_ready;
    wire [255:0] trk_data;
    wire         trk_valid;
    wire         axil_awready;
    wire         axil_wready;
    wire [1:0]   axil_bresp;
    wire         axil_bvalid;
    wire         axil_arready;
    wire [31:0]  axil_rdata;
    wire [1:0]   axil_rresp;
    wire         axil_rvalid;
    wire [8:0]   scan_out;

    ktf u_ktf (
        .clk          (clk),
        .axi_clk      (axi_clk),
        .rst_n        (rst_n),
        .axi_rst_n    (axi_rst_n),
        .cl_tdata     (128'd0),
        .cl_tuser     (9'd0),
        .cl_tlast     (1'b0),
        .cl_tvalid    (1'b0),
        .cl_tready    (cl_tready),
        .seed_data    (256'd0),
        .seed_valid   (1'b0),
        .seed_ready   (seed_ready),
        .trk_data     (trk_data),
        .trk_valid    (trk_valid),
        .trk_ready    (sink_ready),
        .axil_awaddr  (12'd0),
        .axil_awvalid (1'b0),
        .axil_awready (axil_awready),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (sink_ready),
        .axil_araddr  (12'd0),
        .axil_arvalid (1'b0),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (sink_ready),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (9'd0),
        .scan_out     (scan_out)
    );

    // Group the handshake outputs, core domain in bits 0 to 2
    wire [CONTROL_COUNT-1:0] control = {axil_rvalid, axil_arready, axil_bvalid, axil_wready,
                                        axil_awready, trk_valid, seed_ready, cl_tready};

    function [8*12:1] control_name;
        input integer index;
        case (index)
            0: control_name = "cl_tready";
            1: control_name = "seed_ready";
            2: control_name = "trk_valid";
            3: control_name = "axil_awready";
            4: control_name = "axil_wready";
            5: control_name = "axil_bvalid";
            6: control_name = "axil_arready";
            default: control_name = "axil_rvalid";
        endcase
    endfunction

    function integer unknown_bits;
        input [255:0] value;
        input integer width;
        integer i;
        begin
            unknown_bits = 0;
            for (i = 0; i < width; i = i + 1) begin
                if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    // Drive both clocks from one loop so that the rising edges meet
    initial begin
        #(CLK_HALF);
        forever begin
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(CLK_HALF);
            clk = 1'b0;
            #(CLK_HALF);
        end
    end

    // Count the edges after release
    reg released = 1'b0;
    integer core_edge = 0;
    integer control_edge = 0;
    integer unknown_count [0:CONTROL_COUNT-1];
    real first_unknown [0:CONTROL_COUNT-1];
    integer checked_edges = 0;
    integer i;

    initial begin
        for (i = 0; i < CONTROL_COUNT; i = i + 1) begin
            unknown_count[i] = 0;
            first_unknown[i] = -1.0;
        end
    end

    task check_control;
        input integer low;
        input integer high;
        input integer edge_number;
        input [8*8:1] domain;
        integer j;
        begin
            checked_edges = checked_edges + 1;
            for (j = low; j <= high; j = j + 1) begin
                if (control[j] !== 1'b0 && control[j] !== 1'b1) begin
                    if (unknown_count[j] < REPORT_LIMIT) begin
                        $display("x_reset_tb: %0s is %b at %0.1f ps, %0s edge %0d after release",
                                 control_name(j), control[j], $realtime, domain, edge_number);
                    end
                    if (unknown_count[j] == 0) begin
                        first_unknown[j] = $realtime;
                    end
                    unknown_count[j] = unknown_count[j] + 1;
                end
            end
        end
    endtask

    // Check the core handshakes on clk
    always @(posedge clk) begin
        if (released) begin
            core_edge = core_edge + 1;
            if (core_edge >= check_from) begin
                check_control(0, 2, core_edge, "clk");
            end
        end
    end

    // Check the control port handshakes on axi_clk
    always @(posedge axi_clk) begin
        if (released) begin
            control_edge = control_edge + 1;
            if (control_edge >= check_from) begin
                check_control(3, CONTROL_COUNT - 1, control_edge, "axi_clk");
            end
        end
    end

    // Report the outputs of a phase
    task report_outputs;
        input [8*16:1] phase;
        begin
            $display("x_reset_tb: %0s at %0.1f ps, cl_tready %b seed_ready %b trk_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                     phase, $realtime, cl_tready, seed_ready, trk_valid, axil_awready, axil_wready,
                     axil_bvalid, axil_arready, axil_rvalid);
            $display("x_reset_tb: %0s unknown data bits, trk_data %0d of 256, axil_rdata %0d of 32, axil_bresp %0d of 2, axil_rresp %0d of 2, scan_out %0d of 9",
                     phase, unknown_bits(trk_data, 256), unknown_bits(axil_rdata, 32),
                     unknown_bits(axil_bresp, 2), unknown_bits(axil_rresp, 2),
                     unknown_bits(scan_out, 9));
        end
    endtask

    // Reset, release and run
    integer failures;
    integer cycle;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = 8;
        end
        if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
            run_cycles = 64;
        end
        if (!$value$plusargs("check_from=%d", check_from)) begin
            check_from = 1;
        end
        if ($test$plusargs("sink_ready=0")) begin
            sink_ready = 1'b0;
        end

        // Keep an even count so that axi_rst_n sees half as many axi_clk edges
        if (reset_cycles < 8 || reset_cycles % 2 != 0) begin
            $display("x_reset_tb: reset_cycles must be even and at least 8, got %0d", reset_cycles);
            $display("X-RESET FAIL");
            $finish;
        end

        $display("x_reset_tb: rst_n and axi_rst_n low from 0 ps for %0d clk and %0d axi_clk edges, ready inputs %b",
                 reset_cycles, reset_cycles / 2, sink_ready);
        for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1) begin
            @(posedge clk);
        end

        // Release on a falling clk edge, away from both rising edges
        @(negedge clk);
        report_outputs("end of reset");
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        released = 1'b1;
        $display("x_reset_tb: released at %0.1f ps, checking from edge %0d of each clock",
                 $realtime, check_from);

        for (cycle = 1; cycle <= run_cycles; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle % 16 == 0) begin
                $display("x_reset_tb: clk cycle %0d after release, control outputs %b", cycle, control);
            end
        end

        report_outputs("end of run");
        failures = 0;
        for (i = 0; i < CONTROL_COUNT; i = i + 1) begin
            if (unknown_count[i] != 0) begin
                $display("x_reset_tb: %0s unknown at %0d edges, first at %0.1f ps",
                         control_name(i), unknown_count[i], first_unknown[i]);
                failures = failures + 1;
            end
        end
        $display("x_reset_tb: %0d clock edges checked, %0d of %0d control outputs ever unknown",
                 checked_edges, failures, CONTROL_COUNT);
        if (failures == 0 && checked_edges > 0) begin
            $display("X-RESET PASS");
        end else begin
            $display("X-RESET FAIL");
        end
        $finish;
    end

endmodule
