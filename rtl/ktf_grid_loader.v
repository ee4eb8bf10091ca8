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

    // Port register
    reg         ready;
    reg         port_valid;
    reg         port_accept;
    reg [137:0] port_beat;

    // The raw reset pin gates only the port, so that cl_tready falls with it. The port
    // registers take ready itself. The synchronized reset follows the pin within a few
    // cycles and clears whatever they took in between.
    assign cl_tready = ready & rst_n;

    // Take every port input straight into a flop. A beat is taken only while
    // ready is high, and ready then guarantees that the port register drains
    // into the queue in the same cycle.
    always @(posedge clk) begin
        if (ready) begin
            port_beat <= {cl_tlast, cl_tuser, cl_tdata};
        end
    end

    // Queue of two beats behind the port register
    reg         head_valid;
    reg [137:0] head_beat;
    reg         skid_valid;
    reg [137:0] skid_beat;
    wire        head_take;
    wire        head_open = ~head_valid | head_take;
    wire        port_move = port_valid & (head_open | ~skid_valid);

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            port_accept <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (ready) begin
                port_valid <= cl_tvalid & ready;
            end else if (port_move) begin
                port_valid <= 1'b0;
            end
            port_accept <= cl_tvalid & ready;
            if (head_open) begin
                head_valid <= skid_valid | port_valid;
                skid_valid <= skid_valid & port_valid;
            end else if (port_valid) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (head_open) begin
            head_beat <= skid_valid ? skid_beat : port_beat;
        end
        if (head_open | ~skid_valid) begin
            skid_beat <= port_beat;
        end
    end

    // Follow the events of the accepted beats, one cycle behind the port
    reg       port_in_event;
    reg       port_started;
    reg       port_buffer;
    reg [8:0] port_count;
    wire      port_first = port_beat[136];
    wire      port_start = port_accept & ~port_in_event & port_first;
    wire      port_end = port_accept & port_in_event & (port_count == 9'd511);
    wire      port_in_event_next = port_start | (port_in_event & ~port_end);
    wire      port_started_next = port_started | port_start;
    wire      port_buffer_next = port_start ? port_beat[128] : port_buffer;
    wire      port_last_next = port_in_event & ~port_end & (port_count == (port_accept ? 9'd510 : 9'd511));

    always @(posedge clk) begin
        if (rst) begin
            port_in_event <= 1'b0;
            port_started <= 1'b0;
        end else begin
            port_in_event <= port_in_event_next;
            port_started <= port_started_next;
        end
    end

    always @(posedge clk) begin
        port_buffer <= port_buffer_next;
        if (port_start) begin
            port_count <= 9'd1;
        end else if (port_accept) begin
            port_count <= port_count + 9'd1;
        end
    end

    // Compute ready from registered values only. It assumes that the beat
    // offered in this cycle is taken, so an event may close one cycle early
    // and the queue is never overrun.
    wire [1:0] next_state = port_buffer_next ? buffer_a_state : buffer_b_state;
    wire       port_open = (port_in_event_next & ~(port_last_next & ready)) | ~port_started_next | (next_state == FREE);
    wire [2:0] queue_worst = {2'd0, port_valid} + {2'd0, head_valid} + {2'd0, skid_valid} + {2'd0, ready} - {2'd0, head_take};
    wire       queue_room = (queue_worst <= 3'd2);

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= queue_room & port_open;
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
