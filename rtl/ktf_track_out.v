// Track output
module ktf_track_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_n,
    input  wire         scan_en,

    output wire [255:0] trk_data,
    output wire         trk_valid,
    input  wire         trk_ready,

    input  wire         seed_phase,
    input  wire         track_phase,
    input  wire         finish,
    input  wire [5:0]   finish_slot,
    input  wire         finish_left,
    input  wire         seed_finish,
    input  wire [5:0]   seed_finish_slot,

    output wire         track_read,
    output wire [5:0]   track_slot,
    input  wire [511:0] ctx_word,

    input  wire [1:0]   buffer_a_state,
    input  wire [1:0]   buffer_b_state,
    input  wire [7:0]   buffer_a_event,
    input  wire [7:0]   buffer_b_event,
    input  wire         buffer_a_empty,
    input  wire         buffer_b_empty,

    output wire         slot_release,
    output wire [5:0]   release_slot,
    output wire         track_sent,
    output wire         track_sent_buffer,
    output wire         eoe_sent,
    output wire         eoe_sent_buffer
);

    localparam [1:0] DRAINING = 2'd3;

    localparam [1:0] TAIL = 2'd1;
    localparam [1:0] END_OF_EVENT = 2'd2;

    // Put two tracks that finish in one window in slot order. A write-back
    // finish waits for the seed slot, which need not be the next cycle.
    reg       pending_valid;
    reg [5:0] pending_slot;
    reg       pending_left;
    reg       held_valid;
    reg [6:0] held_entry;
    reg       push;
    reg [6:0] push_entry;
    wire      pending_due = pending_valid & seed_phase;

    always @(posedge clk) begin
        if (finish) begin
            pending_slot <= finish_slot;
            pending_left <= finish_left;
        end
    end

    wire seed_first = seed_finish_slot < pending_slot;

    always @* begin
        push = 1'b0;
        push_entry = {pending_left, pending_slot};
        if (held_valid) begin
            push = 1'b1;
            push_entry = held_entry;
        end else if (pending_due & seed_finish) begin
            push = 1'b1;
            push_entry = seed_first ? {1'b0, seed_finish_slot} : {pending_left, pending_slot};
        end else if (pending_due) begin
            push = 1'b1;
            push_entry = {pending_left, pending_slot};
        end else if (seed_finish) begin
            push = 1'b1;
            push_entry = {1'b0, seed_finish_slot};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            if (finish) begin
                pending_valid <= 1'b1;
            end else if (pending_due) begin
                pending_valid <= 1'b0;
            end
            held_valid <= ~held_valid & pending_due & seed_finish;
        end
    end

    always @(posedge clk) begin
        held_entry <= seed_first ? {pending_left, pending_slot} : {1'b0, seed_finish_slot};
    end

    // Queue of finished slots
    reg [6:0] queue [0:63];
    reg [6:0] queue_head;
    reg [6:0] queue_tail;
    wire      queue_filled = (queue_head != queue_tail);
    wire [6:0] queue_entry = queue[queue_head[5:0]];

    always @(posedge clk) begin
        if (push) begin
            queue[queue_tail[5:0]] <= push_entry;
        end
    end

    // Read a finished slot when the beat registers are empty
    reg        out_valid;
    reg [255:0] out_beat;
    reg        tail_valid;
    reg [255:0] tail_beat;
    reg        read_first;
    reg        read_second;
    reg [5:0]  read_slot;
    reg        read_left;

    assign track_read = track_phase & queue_filled & ~out_valid & ~tail_valid & ~read_first & ~read_second;
    assign track_slot = queue_entry[5:0];

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 7'd0;
            queue_tail <= 7'd0;
            read_first <= 1'b0;
            read_second <= 1'b0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 7'd1;
            end
            if (track_read) begin
                queue_head <= queue_head + 7'd1;
            end
            read_first <= track_read;
            read_second <= read_first;
        end
    end

    always @(posedge clk) begin
        if (track_read) begin
            read_slot <= queue_entry[5:0];
            read_left <= queue_entry[6];
        end
    end

    // Form the head and tail beats
    wire       capture = read_second;
    wire [9:0] track_index = ctx_word[427:418];
    wire [7:0] track_event = ctx_word[435:428];
    wire       track_buffer = ctx_word[436];
    wire [1:0] track_end = read_left ? 2'd1 : ctx_word[411:410];

    wire [255:0] head_beat = {2'd0, track_event, track_index, 8'd0, ctx_word[227:0]};
    wire [255:0] tail_word = {TAIL, track_event, track_index, 52'd0, track_end, ctx_word[409:228]};

    assign slot_release = capture;
    assign release_slot = read_slot;

    // Count the tracks of each event
    reg [9:0] sent_a;
    reg [9:0] sent_b;
    reg [1:0] end_loaded;

    wire end_ready_a = (buffer_a_state == DRAINING) & buffer_a_empty & ~end_loaded[0];
    wire end_ready_b = (buffer_b_state == DRAINING) & buffer_b_empty & ~end_loaded[1];

    wire [255:0] end_beat_a = {END_OF_EVENT, buffer_a_event, 236'd0, sent_a};
    wire [255:0] end_beat_b = {END_OF_EVENT, buffer_b_event, 236'd0, sent_b};

    // The raw reset pin gates only the port, so that trk_valid falls with it. The registers
    // take the link's handshake from out_valid: while the pin is low the synchronized reset
    // holds them, and the beat register loads the next beat in either case.
    wire trk_accept = out_valid & trk_ready;

    // trk_ready arrives late in the cycle, so every register that sees it
    // takes it as the last select ahead of its input: each next state is
    // formed twice from the states alone, once for a cycle in which the link
    // takes the current beat and once for a cycle in which it does not.
    // Nothing that sees trk_ready goes through a clock gate enable.
    wire end_states = ~tail_valid & ~track_read & ~read_first & ~read_second;
    wire end_ready_any = end_ready_a | end_ready_b;

    // Next beat when the output register is open: a head beat, then its tail,
    // then an end-of-event beat once the event's tracks have left
    wire load_open = capture | tail_valid | (end_states & end_ready_any);
    wire [255:0] beat_next = capture ? head_beat :
                             tail_valid ? tail_beat :
                             end_ready_a ? end_beat_a : end_beat_b;

    // The register is open when it is empty, or when the link takes its beat.
    // A capture comes only while it is empty. Reset loads it too, so that the
    // beat is known once reset ends.
    wire load_taken = load_open | rst;
    wire load_kept = capture | rst | (~out_valid & load_open);
    wire [255:0] beat_taken = load_taken ? beat_next : out_beat;
    wire [255:0] beat_kept = load_kept ? beat_next : out_beat;
    wire valid_taken = load_open;
    wire valid_kept = out_valid | load_open;
    wire tail_taken = capture;
    wire tail_kept = capture | (tail_valid & out_valid);
    wire load_end_a_open = end_states & end_ready_a;
    wire load_end_b_open = end_states & end_ready_b & ~end_ready_a;

    wire [1:0] end_kept = {
        (~out_valid & load_end_b_open) | (end_loaded[1] & (buffer_b_state == DRAINING)),
        (~out_valid & load_end_a_open) | (end_loaded[0] & (buffer_a_state == DRAINING))
    };
    wire [1:0] end_taken = {
        load_end_b_open | (end_loaded[1] & (buffer_b_state == DRAINING)),
        load_end_a_open | (end_loaded[0] & (buffer_a_state == DRAINING))
    };

    always @(posedge clk) begin
        if (rst) begin
            sent_a <= 10'd0;
            sent_b <= 10'd0;
        end else begin
            if (end_loaded[0]) begin
                sent_a <= 10'd0;
            end else if (capture & ~track_buffer) begin
                sent_a <= sent_a + 10'd1;
            end
            if (end_loaded[1]) begin
                sent_b <= 10'd0;
            end else if (capture & track_buffer) begin
                sent_b <= sent_b + 10'd1;
            end
        end
    end

    wire       link_takes = trk_ready;
    wire [1:0] end_loaded_next = link_takes ? end_taken : end_kept;

    always @(posedge clk) begin
        if (rst) begin
            end_loaded <= 2'b00;
        end else begin
            end_loaded <= end_loaded_next;
        end
    end

    // Output register
    always @(posedge clk) begin
        out_beat <= link_takes ? beat_taken : beat_kept;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            out_valid <= link_takes ? valid_taken : valid_kept;
            tail_valid <= link_takes ? tail_taken : tail_kept;
        end
    end

    // Tail beat, written when the head beat is formed
    wire tail_clk;

    ktf_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (capture | rst),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_beat <= tail_word;
    end

    assign trk_data = out_beat;
    assign trk_valid = out_valid & rst_n;

    // Report beats that leave one cycle later, so that no count sees trk_ready
    reg tail_sent;
    reg end_sent;
    reg sent_buffer;

    always @(posedge clk) begin
        if (rst) begin
            tail_sent <= 1'b0;
            end_sent <= 1'b0;
        end else begin
            tail_sent <= trk_accept & (out_beat[255:254] == TAIL);
            end_sent <= trk_accept & (out_beat[255:254] == END_OF_EVENT);
        end
    end

    always @(posedge clk) begin
        sent_buffer <= out_beat[246];
    end

    assign track_sent = tail_sent;
    assign track_sent_buffer = sent_buffer;
    assign eoe_sent = end_sent;
    assign eoe_sent_buffer = sent_buffer;

endmodule
