// Cluster grid loader
module ktf_grid_loader (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [127:0] cl_tdata,
    input  wire [8:0]   cl_tuser,
    input  wire         cl_tlast,
    input  wire         cl_tvalid,
    output wire         cl_tready,

    input  wire [1:0]   buffer_a_state,
    input  wire [1:0]   buffer_b_state,

    output wire         load_start,
    output wire [7:0]   load_event,
    output wire         load_done,
    output wire         load_done_buffer,
    output reg          latest_valid,
    output reg  [7:0]   latest_event,
    output reg          framing_error,

    output reg          grid_write,
    output reg          grid_write_buffer,
    output reg          grid_write_pair,
    output reg  [7:0]   grid_write_address,
    output reg  [127:0] grid_write_data
);

    localparam [1:0] FREE = 2'd0;

    // Skid buffer
    reg         ready;
    reg         head_valid;
    reg [137:0] head_beat;
    reg         skid_valid;
    reg [137:0] skid_beat;
    wire        head_take;
    wire        accept = cl_tvalid & cl_tready;
    wire        head_open = ~head_valid | head_take;
    wire        skid_valid_next = ~head_open & (skid_valid | accept);

    assign cl_tready = ready & rst_n;

    // Predict the buffer of the next beat so that ready stays low while it is busy
    reg       port_in_event;
    reg       port_started;
    reg       port_buffer;
    reg [8:0] port_count;
    wire      port_start = accept & ~port_in_event & cl_tuser[8];
    wire      port_end = accept & port_in_event & (port_count == 9'd511);
    wire      port_in_event_next = port_start | (port_in_event & ~port_end);
    wire      port_buffer_next = port_start ? cl_tuser[0] : port_buffer;
    wire [1:0] other_state = port_buffer_next ? buffer_a_state : buffer_b_state;
    wire      port_open = port_in_event_next | ~(port_started | port_start) | (other_state == FREE);

    always @(posedge clk) begin
        if (rst) begin
            port_in_event <= 1'b0;
            port_started <= 1'b0;
        end else begin
            port_in_event <= port_in_event_next;
            port_started <= port_started | port_start;
        end
    end

    always @(posedge clk) begin
        port_buffer <= port_buffer_next;
        if (port_start) begin
            port_count <= 9'd1;
        end else if (accept) begin
            port_count <= port_count + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready <= ~skid_valid_next & port_open;
            skid_valid <= skid_valid_next;
            if (head_open) begin
                head_valid <= skid_valid | accept;
            end
        end
    end

    always @(posedge clk) begin
        if (head_open) begin
            head_beat <= skid_valid ? skid_beat : {cl_tlast, cl_tuser, cl_tdata};
        end
        if (accept & ~head_open) begin
            skid_beat <= {cl_tlast, cl_tuser, cl_tdata};
        end
    end

    // Follow the beats of an event
    reg       in_event;
    reg [8:0] beat_count;
    reg       event_buffer;

    wire [127:0] beat_data = head_beat[127:0];
    wire [7:0]   beat_event = head_beat[135:128];
    wire         beat_first = head_beat[136];
    wire         beat_last = head_beat[137];
    wire [1:0]   target_state = beat_event[0] ? buffer_b_state : buffer_a_state;

    wire start = head_valid & ~in_event & beat_first & (target_state == FREE);
    wire drop = head_valid & ~in_event & ~beat_first;
    wire store = head_valid & in_event;
    wire [8:0] beat_index = in_event ? beat_count : 9'd0;
    wire final_beat = (beat_index == 9'd511);

    assign head_take = start | drop | store;
    assign load_start = start;
    assign load_event = beat_event;

    always @(posedge clk) begin
        if (rst) begin
            in_event <= 1'b0;
            latest_valid <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            if (start) begin
                in_event <= 1'b1;
                latest_valid <= 1'b1;
            end else if (store & final_beat) begin
                in_event <= 1'b0;
            end
            if ((start | store) && (beat_last != final_beat)) begin
                framing_error <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            latest_event <= beat_event;
            event_buffer <= beat_event[0];
        end
        if (start | store) begin
            beat_count <= beat_index + 9'd1;
        end
    end

    // Write two bins of the beat into the banks of one pair
    reg  write_final;
    wire write_clk;

    ktf_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (start | store | rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        grid_write_buffer <= start ? beat_event[0] : event_buffer;
        grid_write_pair <= beat_index[1];
        grid_write_address <= {beat_index[8:3], beat_index[2], beat_index[0]};
        grid_write_data <= beat_data;
        write_final <= final_beat;
    end

    always @(posedge clk) begin
        if (rst) begin
            grid_write <= 1'b0;
        end else begin
            grid_write <= start | store;
        end
    end

    assign load_done = grid_write & write_final;
    assign load_done_buffer = grid_write_buffer;

endmodule
