// Control registers
module ktf_csr #(
    parameter MULTIPLIERS = 8
) (
    input  wire        axi_clk,
    input  wire        axi_rst,
    input  wire        axi_rst_n,
    input  wire        clk,
    input  wire        rst,
    input  wire        control_seen,
    input  wire        scan_en,

    input  wire [11:0] axil_awaddr,
    input  wire        axil_awvalid,
    output wire        axil_awready,
    input  wire [31:0] axil_wdata,
    input  wire [3:0]  axil_wstrb,
    input  wire        axil_wvalid,
    output wire        axil_wready,
    output wire [1:0]  axil_bresp,
    output wire        axil_bvalid,
    input  wire        axil_bready,
    input  wire [11:0] axil_araddr,
    input  wire        axil_arvalid,
    output wire        axil_arready,
    output reg  [31:0] axil_rdata,
    output wire [1:0]  axil_rresp,
    output wire        axil_rvalid,
    input  wire        axil_rready,

    output wire [11:0] window,
    output wire [17:0] var_y,
    output wire [17:0] var_z,
    output wire [17:0] cov_yz,
    output wire [17:0] ms_coef,
    output wire [5:0]  max_misses,

    input  wire [31:0] step_count,
    input  wire [31:0] hit_count,
    input  wire [31:0] track_count,
    input  wire [5:0]  latency_max,
    input  wire [1:0]  buffer_a_state,
    input  wire [1:0]  buffer_b_state,
    input  wire [6:0]  tracks_in_flight,
    input  wire        framing_error,
    output reg         clear_counters
);

    localparam [9:0] ID_WORD = 10'h000;
    localparam [9:0] WINDOW_WORD = 10'h001;
    localparam [9:0] VAR_Y_WORD = 10'h002;
    localparam [9:0] VAR_Z_WORD = 10'h003;
    localparam [9:0] COV_YZ_WORD = 10'h004;
    localparam [9:0] MS_COEF_WORD = 10'h005;
    localparam [9:0] MAX_MISSES_WORD = 10'h006;
    localparam [9:0] STATUS_WORD = 10'h007;
    localparam [9:0] STEP_COUNT_WORD = 10'h008;
    localparam [9:0] HIT_COUNT_WORD = 10'h009;
    localparam [9:0] TRACK_COUNT_WORD = 10'h00A;
    localparam [9:0] LATENCY_MAX_WORD = 10'h00B;
    localparam [9:0] COMMAND_WORD = 10'h00C;

    localparam [7:0] MULTIPLIER_COUNT = MULTIPLIERS;

    localparam [11:0] WINDOW_RESET = 12'd36;
    localparam [17:0] VAR_Y_RESET = 18'd164;
    localparam [17:0] VAR_Z_RESET = 18'd164;
    localparam [17:0] COV_YZ_RESET = 18'd0;
    localparam [17:0] MS_COEF_RESET = 18'd96;
    localparam [5:0]  MAX_MISSES_RESET = 6'd8;

    // Request registers
    reg        aw_full;
    reg        aw_ready;
    reg [9:0]  aw_word;
    reg        w_full;
    reg        w_ready;
    reg [31:0] w_data;
    reg [3:0]  w_strobe;
    reg        ar_full;
    reg        ar_ready;
    reg [9:0]  ar_word;
    reg        b_valid;
    reg        r_valid;
    reg        command_toggle;

    assign axil_awready = aw_ready & axi_rst_n;
    assign axil_wready = w_ready & axi_rst_n;
    assign axil_arready = ar_ready & axi_rst_n;
    assign axil_bvalid = b_valid & axi_rst_n;
    assign axil_rvalid = r_valid & axi_rst_n;
    assign axil_bresp = 2'b00;
    assign axil_rresp = 2'b00;

    // The raw reset pin gates only the handshake outputs, so that they fall with it. The
    // registers take the handshakes from their own state, and the synchronized reset reaches
    // them on the clock some cycles after the pin falls. Whatever they take in between is
    // cleared by it, and the minimum length of the pin keeps the outputs low until then.
    wire aw_take = axil_awvalid & aw_ready;
    wire w_take = axil_wvalid & w_ready;
    wire ar_take = axil_arvalid & ar_ready;
    wire b_done = b_valid & axil_bready;
    wire r_done = r_valid & axil_rready;

    wire write_now = aw_full & w_full & (~b_valid | b_done);
    wire read_now = ar_full & (~r_valid | r_done);

    wire aw_full_next = aw_take | (aw_full & ~write_now);
    wire w_full_next = w_take | (w_full & ~write_now);
    wire ar_full_next = ar_take | (ar_full & ~read_now);

    // Accept requests
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            ar_full <= 1'b0;
            aw_ready <= 1'b0;
            w_ready <= 1'b0;
            ar_ready <= 1'b0;
        end else begin
            aw_full <= aw_full_next;
            w_full <= w_full_next;
            ar_full <= ar_full_next;
            aw_ready <= ~aw_full_next;
            w_ready <= ~w_full_next;
            ar_ready <= ~ar_full_next;
        end
    end

    always @(posedge axi_clk) begin
        if (aw_take) begin
            aw_word <= axil_awaddr[11:2];
        end
        if (w_take) begin
            w_data <= axil_wdata;
            w_strobe <= axil_wstrb;
        end
        if (ar_take) begin
            ar_word <= axil_araddr[11:2];
        end
    end

    // Settings
    reg [11:0] window_value;
    reg [17:0] var_y_value;
    reg [17:0] var_z_value;
    reg [17:0] cov_yz_value;
    reg [17:0] ms_coef_value;
    reg [5:0]  max_misses_value;

    // Merge the write data under the byte strobes
    wire [31:0] byte_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};
    wire [31:0] window_merged = ({20'd0, window_value} & ~byte_mask) | (w_data & byte_mask);
    wire [31:0] var_y_merged = ({14'd0, var_y_value} & ~byte_mask) | (w_data & byte_mask);
    wire [31:0] var_z_merged = ({14'd0, var_z_value} & ~byte_mask) | (w_data & byte_mask);
    wire [31:0] cov_yz_merged = ({14'd0, cov_yz_value} & ~byte_mask) | (w_data & byte_mask);
    wire [31:0] ms_coef_merged = ({14'd0, ms_coef_value} & ~byte_mask) | (w_data & byte_mask);
    wire [31:0] max_misses_merged = ({26'd0, max_misses_value} & ~byte_mask) | (w_data & byte_mask);

    // Write the settings
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            window_value <= WINDOW_RESET;
            var_y_value <= VAR_Y_RESET;
            var_z_value <= VAR_Z_RESET;
            cov_yz_value <= COV_YZ_RESET;
            ms_coef_value <= MS_COEF_RESET;
            max_misses_value <= MAX_MISSES_RESET;
        end else if (write_now) begin
            case (aw_word)
                WINDOW_WORD: window_value <= window_merged[11:0];
                VAR_Y_WORD: var_y_value <= var_y_merged[17:0];
                VAR_Z_WORD: var_z_value <= var_z_merged[17:0];
                COV_YZ_WORD: cov_yz_value <= cov_yz_merged[17:0];
                MS_COEF_WORD: ms_coef_value <= ms_coef_merged[17:0];
                MAX_MISSES_WORD: max_misses_value <= max_misses_merged[5:0];
                default: ;
            endcase
        end
    end

    // Give the core the reset values while it sees the control reset. The control domain's
    // synchronizer changes the settings only after the core's own synchronizer has seen the
    // reset, and the pin's minimum length keeps the core on the reset values until the
    // settings hold them, so a copy takes the whole old set or the whole reset set.
    assign window = control_seen ? WINDOW_RESET : window_value;
    assign var_y = control_seen ? VAR_Y_RESET : var_y_value;
    assign var_z = control_seen ? VAR_Z_RESET : var_z_value;
    assign cov_yz = control_seen ? COV_YZ_RESET : cov_yz_value;
    assign ms_coef = control_seen ? MS_COEF_RESET : ms_coef_value;
    assign max_misses = control_seen ? MAX_MISSES_RESET : max_misses_value;

    // Flip the command toggle on a clear request
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            command_toggle <= 1'b0;
        end else if (write_now && aw_word == COMMAND_WORD && w_strobe[0] && w_data[0]) begin
            command_toggle <= ~command_toggle;
        end
    end

    // Answer writes
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            b_valid <= 1'b0;
        end else if (write_now) begin
            b_valid <= 1'b1;
        end else if (b_done) begin
            b_valid <= 1'b0;
        end
    end

    // Hold the core figures for two core cycles so the control clock samples a settled value
    reg copy_turn;
    reg [31:0] step_count_copy;
    reg [31:0] hit_count_copy;
    reg [31:0] track_count_copy;
    reg [5:0]  latency_max_copy;
    reg [11:0] status_copy;
    wire copy_clk;

    always @(posedge clk) begin
        if (rst) begin
            copy_turn <= 1'b0;
        end else begin
            copy_turn <= ~copy_turn;
        end
    end

    ktf_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_turn | rst),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (rst) begin
            step_count_copy <= 32'd0;
            hit_count_copy <= 32'd0;
            track_count_copy <= 32'd0;
            latency_max_copy <= 6'd0;
            status_copy <= 12'd0;
        end else begin
            step_count_copy <= step_count;
            hit_count_copy <= hit_count;
            track_count_copy <= track_count;
            latency_max_copy <= latency_max;
            status_copy <= {framing_error, tracks_in_flight, buffer_b_state, buffer_a_state};
        end
    end

    // Sample the core reset for STATUS through two flops
    reg core_reset_sample;
    reg core_in_reset;

    always @(posedge axi_clk) begin
        core_reset_sample <= rst;
        core_in_reset <= core_reset_sample;
    end

    // Select the read word
    reg [31:0] read_word;

    always @* begin
        case (ar_word)
            ID_WORD: read_word = {24'h4B5446, MULTIPLIER_COUNT};
            WINDOW_WORD: read_word = {20'd0, window_value};
            VAR_Y_WORD: read_word = {14'd0, var_y_value};
            VAR_Z_WORD: read_word = {14'd0, var_z_value};
            COV_YZ_WORD: read_word = {14'd0, cov_yz_value};
            MS_COEF_WORD: read_word = {14'd0, ms_coef_value};
            MAX_MISSES_WORD: read_word = {26'd0, max_misses_value};
            STATUS_WORD: read_word = {19'd0, core_in_reset, status_copy};
            STEP_COUNT_WORD: read_word = step_count_copy;
            HIT_COUNT_WORD: read_word = hit_count_copy;
            TRACK_COUNT_WORD: read_word = track_count_copy;
            LATENCY_MAX_WORD: read_word = {26'd0, latency_max_copy};
            default: read_word = 32'd0;
        endcase
    end

    // Answer reads
    always @(posedge axi_clk) begin
        if (axi_rst) begin
            r_valid <= 1'b0;
        end else if (read_now) begin
            r_valid <= 1'b1;
        end else if (r_done) begin
            r_valid <= 1'b0;
        end
    end

    always @(posedge axi_clk) begin
        if (read_now) begin
            axil_rdata <= read_word;
        end
    end

    // Receive the command toggle. The core sees the control reset through its own
    // synchronizer, before the control domain's synchronized reset clears the toggle.
    reg toggle_sample;
    reg toggle_seen;
    reg [2:0] mask_count;
    wire command_masked = rst | control_seen | (mask_count != 3'd0);

    always @(posedge clk) begin
        toggle_sample <= command_toggle;
    end

    // Ignore toggle differences during either reset and four cycles after it
    always @(posedge clk) begin
        if (rst | control_seen) begin
            mask_count <= 3'd4;
        end else if (mask_count != 3'd0) begin
            mask_count <= mask_count - 3'd1;
        end
    end

    always @(posedge clk) begin
        toggle_seen <= toggle_sample;
        clear_counters <= ~command_masked & (toggle_sample ^ toggle_seen);
    end

endmodule
