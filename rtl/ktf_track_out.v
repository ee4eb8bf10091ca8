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

    // Read a finished slot when the output queue is empty
    reg  [1:0] entry_valid;
    reg        read_first;
    reg        read_second;
    reg  [5:0] read_slot;
    reg        read_left;
    wire       entries_empty = ~entry_valid[0] & ~entry_valid[1];

    assign track_read = track_phase & queue_filled & entries_empty & ~read_first & ~read_second;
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
    wire [255:0] tail_beat = {TAIL, track_event, track_index, 52'd0, track_end, ctx_word[409:228]};

    assign slot_release = capture;
    assign release_slot = read_slot;

    // Count the tracks of each event
    reg [9:0] sent_a;
    reg [9:0] sent_b;
    reg [1:0] end_loaded;

    wire end_ready_a = (buffer_a_state == DRAINING) & buffer_a_empty & ~end_loaded[0];
    wire end_ready_b = (buffer_b_state == DRAINING) & buffer_b_empty & ~end_loaded[1];

    wire [255:0] end_beat = end_ready_a ? {END_OF_EVENT, buffer_a_event, 236'd0, sent_a} :
                                          {END_OF_EVENT, buffer_b_event, 236'd0, sent_b};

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

    // Output queue of two beats. The writer sees only the registered valid
    // flags, and trk_ready moves only the read pointer and the valid flags.
    // A track is read only into an empty queue, so its capture writes the
    // head into entry 0 and the tail into entry 1 in one cycle, and points
    // both pointers at entry 0. An end-of-event beat takes either entry.
    reg [255:0] entry_0;
    reg [255:0] entry_1;
    reg         read_entry;
    reg         write_entry;

    // Write an end-of-event beat into a free entry once no track read is in
    // flight, so that it never lands between a head and its tail
    wire end_states = ~track_read & ~read_first & ~read_second;
    wire end_write = end_states & (end_ready_a | end_ready_b) & ~entry_valid[write_entry];
    wire end_write_a = end_write & end_ready_a;
    wire end_write_b = end_write & end_ready_b & ~end_ready_a;

    wire [1:0] entry_write = {
        capture | (end_write & write_entry),
        capture | (end_write & ~write_entry)
    };

    always @(posedge clk) begin
        if (rst) begin
            end_loaded <= 2'b00;
        end else begin
            end_loaded <= {
                end_write_b | (end_loaded[1] & (buffer_b_state == DRAINING)),
                end_write_a | (end_loaded[0] & (buffer_a_state == DRAINING))
            };
        end
    end

    // Gate the entries
    wire entry_0_clk;
    wire entry_1_clk;

    ktf_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (entry_write[0] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
    );

    ktf_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (entry_write[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0 <= capture ? head_beat : end_beat;
    end

    always @(posedge entry_1_clk) begin
        entry_1 <= capture ? tail_beat : end_beat;
    end

    // The raw reset pin gates only the port, so that trk_valid falls with it. The registers
    // take the link's handshake from the valid flags. The synchronized reset follows the pin
    // within a few cycles and clears whatever they did in between.
    wire head_valid = read_entry ? entry_valid[1] : entry_valid[0];
    wire link_takes = head_valid & trk_ready;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 2'b00;
            read_entry <= 1'b0;
            write_entry <= 1'b0;
        end else begin
            entry_valid[0] <= entry_write[0] | (entry_valid[0] & ~(link_takes & ~read_entry));
            entry_valid[1] <= entry_write[1] | (entry_valid[1] & ~(link_takes & read_entry));
            read_entry <= ~capture & (read_entry ^ link_takes);
            write_entry <= ~capture & (write_entry ^ end_write);
        end
    end

    // Copy the read pointer for each 16 bits of trk_data
    // The keep attribute stops synthesis from merging the copies, since one
    // register driving all 256 output selects misses the output budget.
    reg [15:0] read_copy;

    genvar part;
    generate
        for (part = 0; part < 16; part = part + 1) begin : gen_read_copy
            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    read_copy[part] <= 1'b0;
                end else begin
                    read_copy[part] <= ~capture & (read_entry ^ link_takes);
                end
            end

            assign trk_data[16*part +: 16] = read_copy[part] ? entry_1[16*part +: 16] : entry_0[16*part +: 16];
        end
    endgenerate
    assign trk_valid = head_valid & rst_n;

    // Report beats that leave one cycle later, so that no count sees trk_ready
    reg tail_sent;
    reg end_sent;
    reg sent_buffer;

    always @(posedge clk) begin
        if (rst) begin
            tail_sent <= 1'b0;
            end_sent <= 1'b0;
        end else begin
            tail_sent <= link_takes & (trk_data[255:254] == TAIL);
            end_sent <= link_takes & (trk_data[255:254] == END_OF_EVENT);
        end
    end

    always @(posedge clk) begin
        sent_buffer <= trk_data[246];
    end

    assign track_sent = tail_sent;
    assign track_sent_buffer = sent_buffer;
    assign eoe_sent = end_sent;
    assign eoe_sent_buffer = sent_buffer;

endmodule
