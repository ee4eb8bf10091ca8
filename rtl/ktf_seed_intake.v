// Seed intake
module ktf_seed_intake (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [255:0] seed_data,
    input  wire         seed_valid,
    output wire         seed_ready,

    input  wire         seed_phase,
    input  wire [1:0]   buffer_a_state,
    input  wire [1:0]   buffer_b_state,
    input  wire [7:0]   buffer_a_event,
    input  wire [7:0]   buffer_b_event,
    input  wire         latest_valid,
    input  wire [7:0]   latest_event,
    input  wire         slot_free,
    input  wire [5:0]   free_slot,

    output wire         seed_write,
    output wire [5:0]   seed_slot,
    output wire         seed_buffer,
    output wire         seed_finished,
    output wire [511:0] seed_word,
    output wire         eoe_accept,
    output wire         eoe_buffer,
    output wire [1:0]   settings_copy
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] LOADING = 2'd1;
    localparam [1:0] FULL = 2'd2;

    localparam [1:0] SEED = 2'd0;
    localparam [1:0] END_OF_EVENT = 2'd1;

    // Input register
    reg         beat_valid;
    reg         ready;
    reg [255:0] beat;
    wire        beat_clk;
    // The raw reset pin gates only the port, so that seed_ready falls with it. A beat is
    // taken on ready itself. The synchronized reset follows the pin within a few cycles and
    // clears whatever the register took in between.
    wire        accept = seed_valid & ready;
    wire        take;

    assign seed_ready = ready & rst_n;

    // The register is empty whenever ready is high, so it takes the port in every such
    // cycle. The gate then sees only flops, since seed_valid would reach its enable
    // ahead of the gate's early clock.
    ktf_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (ready | rst),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat <= seed_data;
    end

    wire beat_valid_next = accept | (beat_valid & ~take);

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            beat_valid <= beat_valid_next;
            ready <= ~beat_valid_next;
        end
    end

    // Decide which rule applies to the beat
    wire [1:0] beat_type = beat[255:254];
    wire [7:0] beat_event = beat[227:220];
    wire [5:0] beat_row = beat[233:228];
    wire       buffer = beat_event[0];
    wire [1:0] buffer_state = buffer ? buffer_b_state : buffer_a_state;
    wire [7:0] buffer_event = buffer ? buffer_b_event : buffer_a_event;
    wire [7:0] event_lead = latest_event - beat_event;
    wire [7:0] held_lead = beat_event - buffer_event;
    wire       own_event = (buffer_state == FULL) && (buffer_event == beat_event);
    wire       older_held = (buffer_state == FULL) && (held_lead != 8'd0) && !held_lead[7];
    wire       newer_started = latest_valid && (event_lead != 8'd0) && !event_lead[7];

    wire is_seed = (beat_type == SEED);
    wire is_end = (beat_type == END_OF_EVENT);
    wire place_seed = beat_valid & own_event & is_seed & seed_phase & slot_free;
    wire close_event = beat_valid & own_event & is_end;
    wire drop_reserved = beat_valid & own_event & ~is_seed & ~is_end;
    wire drop_stale = beat_valid & ~own_event & newer_started;

    // A beat whose buffer is full with an older event shows that the link has passed that
    // event's end-of-event beat, which a core reset has lost. Close the older event, and
    // keep the beat at the head for the rules that follow.
    wire close_older = beat_valid & older_held;

    assign take = place_seed | close_event | drop_reserved | drop_stale;

    // Copy the settings at the first beat of an event
    reg [1:0] settings_taken;

    assign settings_copy[0] = beat_valid & own_event & ~buffer & ~settings_taken[0];
    assign settings_copy[1] = beat_valid & own_event & buffer & ~settings_taken[1];

    always @(posedge clk) begin
        if (rst) begin
            settings_taken <= 2'b00;
        end else begin
            if (settings_copy[0]) begin
                settings_taken[0] <= 1'b1;
            end else if (buffer_a_state == FREE || buffer_a_state == LOADING) begin
                settings_taken[0] <= 1'b0;
            end
            if (settings_copy[1]) begin
                settings_taken[1] <= 1'b1;
            end else if (buffer_b_state == FREE || buffer_b_state == LOADING) begin
                settings_taken[1] <= 1'b0;
            end
        end
    end

    // Write the seed into its slot
    assign seed_write = place_seed;
    assign seed_slot = free_slot;
    assign seed_buffer = buffer;
    assign seed_finished = (beat_row == 6'd63);
    assign eoe_accept = close_event | close_older;
    assign eoe_buffer = buffer;

    assign seed_word = {
        75'd0,
        buffer,
        beat_event,
        beat[219:210],
        6'd0,
        2'd0,
        7'd0,
        7'd0,
        beat_row,
        beat[209:192],
        18'd0,
        beat[191:174],
        18'd0,
        18'd0,
        beat[173:156],
        18'd0,
        18'd0,
        18'd0,
        beat[155:138],
        18'd0,
        18'd0,
        18'd0,
        18'd0,
        beat[137:120],
        beat[119:0]
    };

endmodule
