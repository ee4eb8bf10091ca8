// Row-step scheduler
module ktf_scheduler #(
    parameter MULTIPLIERS = 8,
    parameter UPDATE_CYCLE = 36
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    output wire         seed_phase,
    output wire         track_phase,

    output wire         step_read,
    output wire [5:0]   step_slot,
    output wire         writeback,
    output reg  [5:0]   writeback_slot,
    output wire [511:0] writeback_word,
    input  wire [511:0] ctx_word,

    output wire         ctx_valid,
    output reg  [17:0]  var_y,
    output reg  [17:0]  var_z,
    output reg  [17:0]  cov_yz,
    output reg  [17:0]  ms_coef,
    output reg  [11:0]  window,
    input  wire         pred_valid,
    input  wire         pred_leave,
    output reg  [5:0]   grid_row,
    output reg          grid_buffer,
    input  wire         upd_valid,
    input  wire [119:0] upd_params,
    input  wire [269:0] upd_cov,
    input  wire [509:0] upd_limits,
    input  wire         upd_hit,

    input  wire [11:0]  reg_window,
    input  wire [17:0]  reg_var_y,
    input  wire [17:0]  reg_var_z,
    input  wire [17:0]  reg_cov_yz,
    input  wire [17:0]  reg_ms_coef,
    input  wire [5:0]   reg_max_misses,
    input  wire [1:0]   settings_copy,

    input  wire         seed_write,
    input  wire [5:0]   seed_slot,
    input  wire         seed_buffer,
    input  wire         seed_finished,
    output reg          slot_free,
    output reg  [5:0]   free_slot,

    input  wire         load_start,
    input  wire [7:0]   load_event,
    input  wire         load_done,
    input  wire         load_done_buffer,
    input  wire         eoe_accept,
    input  wire         eoe_buffer,

    output wire         finish,
    output wire [5:0]   finish_slot,
    output wire         finish_left,
    input  wire         slot_release,
    input  wire [5:0]   release_slot,
    input  wire         track_sent,
    input  wire         track_sent_buffer,
    input  wire         eoe_sent,
    input  wire         eoe_sent_buffer,

    output wire [1:0]   buffer_a_state,
    output wire [1:0]   buffer_b_state,
    output wire [7:0]   buffer_a_event,
    output wire [7:0]   buffer_b_event,
    output wire         buffer_a_empty,
    output wire         buffer_b_empty,

    input  wire         clear_counters,
    output reg  [31:0]  step_count,
    output reg  [31:0]  hit_count,
    output reg  [31:0]  track_count,
    output reg  [5:0]   latency_max,
    output reg  [6:0]   tracks_in_flight
);

    // Write back in the cycle after the update, or one later where that cycle
    // falls on offset 0, which belongs to the step read.
    localparam integer II = (63 + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam integer WRITEBACK_CYCLE = ((UPDATE_CYCLE + 1) % II == 0) ? UPDATE_CYCLE + 2 : UPDATE_CYCLE + 1;
    localparam integer LAST_NUMBER = II - 1;
    localparam integer SELECT_NUMBER = II - 1;
    localparam integer SAMPLE_NUMBER = II - 2;
    localparam integer WRITEBACK_NUMBER = WRITEBACK_CYCLE % II;
    localparam integer SEED_NUMBER = next_offset(WRITEBACK_NUMBER);
    localparam integer TRACK_NUMBER = next_offset(SEED_NUMBER);
    localparam integer UPDATE_NUMBER = UPDATE_CYCLE % II;
    localparam [3:0] LAST_PHASE = LAST_NUMBER[3:0];
    localparam [3:0] SELECT_PHASE = SELECT_NUMBER[3:0];
    localparam [3:0] SAMPLE_PHASE = SAMPLE_NUMBER[3:0];
    localparam [3:0] WRITEBACK_PHASE = WRITEBACK_NUMBER[3:0];
    localparam [3:0] UPDATE_PHASE = UPDATE_NUMBER[3:0];
    localparam [3:0] SEED_PHASE = SEED_NUMBER[3:0];
    localparam [3:0] TRACK_PHASE = TRACK_NUMBER[3:0];

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] LOADING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    // Offset of the window that follows another, passing over the step read at 0
    function integer next_offset;
        input integer offset;
        begin
            next_offset = (offset + 1) % II;
            if (next_offset == 0) begin
                next_offset = 1;
            end
        end
    endfunction

    function [5:0] lowest_index;
        input [63:0] bits;
        integer i;
        begin
            lowest_index = 6'd0;
            for (i = 63; i >= 0; i = i - 1) begin
                if (bits[i]) begin
                    lowest_index = i[5:0];
                end
            end
        end
    endfunction

    // Window phase and cycle stamp
    reg [3:0] phase;
    reg [5:0] cycle;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 4'd0;
            cycle <= 6'd0;
        end else begin
            phase <= (phase == LAST_PHASE) ? 4'd0 : phase + 4'd1;
            cycle <= cycle + 6'd1;
        end
    end

    assign seed_phase = (phase == SEED_PHASE);
    assign track_phase = (phase == TRACK_PHASE);
    wire writeback_phase = (phase == WRITEBACK_PHASE);

    // Track table
    reg [63:0] allocated;
    reg [63:0] active;
    reg [63:0] in_flight;
    reg [63:0] slot_buffer;

    // Settings sets, one per buffer
    wire [89:0] reg_settings = {reg_max_misses, reg_window, reg_ms_coef, reg_cov_yz, reg_var_z, reg_var_y};
    wire        set_a_clk;
    wire        set_b_clk;
    reg  [89:0] set_a;
    reg  [89:0] set_b;

    ktf_clock_gate u_set_a_gate (
        .clk         (clk),
        .enable      (settings_copy[0] | rst),
        .test_enable (scan_en),
        .gated_clk   (set_a_clk)
    );

    ktf_clock_gate u_set_b_gate (
        .clk         (clk),
        .enable      (settings_copy[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (set_b_clk)
    );

    always @(posedge set_a_clk) begin
        if (rst) begin
            set_a <= 90'd0;
        end else begin
            set_a <= reg_settings;
        end
    end

    always @(posedge set_b_clk) begin
        if (rst) begin
            set_b <= 90'd0;
        end else begin
            set_b <= reg_settings;
        end
    end

    // Sample the candidates and pick the next slot round robin
    reg [63:0] candidates;
    reg [63:0] candidates_above;
    reg [5:0]  last_issued;
    reg        issue_ready;
    reg [5:0]  issue_slot;
    wire [63:0] release_mask;
    wire [63:0] runnable = active & ~(in_flight & ~release_mask);
    wire [63:0] above_last = {64{1'b1}} << ({1'b0, last_issued} + 7'd1);

    always @(posedge clk) begin
        if (phase == SAMPLE_PHASE) begin
            candidates <= runnable;
            candidates_above <= runnable & above_last;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_ready <= 1'b0;
        end else if (phase == SELECT_PHASE) begin
            issue_ready <= |candidates;
        end
    end

    always @(posedge clk) begin
        if (phase == SELECT_PHASE) begin
            if (|candidates_above) begin
                issue_slot <= lowest_index(candidates_above);
            end else begin
                issue_slot <= lowest_index(candidates);
            end
        end
    end

    // Issue at the start of the window
    wire issue = issue_ready & (phase == 4'd0);
    wire issue_buffer = slot_buffer[issue_slot];

    assign step_read = issue;
    assign step_slot = issue_slot;

    always @(posedge clk) begin
        if (rst) begin
            last_issued <= 6'd63;
        end else if (issue) begin
            last_issued <= issue_slot;
        end
    end

    // Steps in flight, indexed by issue order
    reg [2:0] issue_tag;
    reg [2:0] retire_tag;
    reg [5:0] step_slot_of [0:7];
    reg       step_buffer_of [0:7];
    reg [5:0] step_start_of [0:7];
    reg [5:0] step_row_of [0:7];
    reg [6:0] step_hits_of [0:7];
    reg [6:0] step_misses_of [0:7];
    reg [5:0] step_run_of [0:7];
    reg [9:0] step_index_of [0:7];
    reg [7:0] step_event_of [0:7];
    reg       step_leave_of [0:7];

    // Carry the step from c0 to c4
    // The step valid is the predictor's from c3 on, so only c1 and c2 are kept here.
    reg [2:1] stage_valid;
    reg [2:0] tag_c1;
    reg [2:0] tag_c2;
    reg [2:0] tag_c3;
    reg [2:0] tag_c4;
    reg       buffer_c1;
    reg       buffer_c2;
    reg       buffer_c3;
    reg [5:0] row_c3;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 2'd0;
            issue_tag <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1], issue};
            if (issue) begin
                issue_tag <= issue_tag + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        tag_c1 <= issue_tag;
        tag_c2 <= tag_c1;
        tag_c3 <= tag_c2;
        tag_c4 <= tag_c3;
        buffer_c1 <= issue_buffer;
        buffer_c2 <= buffer_c1;
        buffer_c3 <= buffer_c2;
        grid_buffer <= buffer_c3;
        row_c3 <= ctx_word[395:390] + 6'd1;
        grid_row <= row_c3;
    end

    assign ctx_valid = stage_valid[2];

    // Select the settings set of the step's buffer for c2
    wire [89:0] step_set = buffer_c1 ? set_b : set_a;

    always @(posedge clk) begin
        var_y <= step_set[17:0];
        var_z <= step_set[35:18];
        cov_yz <= step_set[53:36];
        ms_coef <= step_set[71:54];
        window <= step_set[83:72];
    end

    // Record the step state
    always @(posedge clk) begin
        if (issue) begin
            step_slot_of[issue_tag] <= issue_slot;
            step_buffer_of[issue_tag] <= issue_buffer;
            step_start_of[issue_tag] <= cycle;
        end
        if (stage_valid[2]) begin
            step_row_of[tag_c2] <= ctx_word[395:390];
            step_hits_of[tag_c2] <= ctx_word[402:396];
            step_misses_of[tag_c2] <= ctx_word[409:403];
            step_run_of[tag_c2] <= ctx_word[417:412];
            step_index_of[tag_c2] <= ctx_word[427:418];
            step_event_of[tag_c2] <= ctx_word[435:428];
        end
        if (pred_valid) begin
            step_leave_of[tag_c4] <= pred_leave;
        end
    end

    // Copy the oldest step's entry one cycle ahead, so that upd_hit meets only
    // a few gates on its way to the candidates. The copy is refreshed every
    // cycle, and the last entry field is written at c4, long before the update.
    wire [2:0]  retire_tag_next = upd_valid ? retire_tag + 3'd1 : retire_tag;
    reg  [5:0]  oldest_slot;
    reg  [63:0] oldest_mask;
    reg  [5:0]  oldest_run_next;
    reg         oldest_buffer;
    reg         oldest_leave;
    reg         oldest_last_row;

    always @(posedge clk) begin
        oldest_slot <= step_slot_of[retire_tag_next];
        oldest_mask <= 64'd1 << step_slot_of[retire_tag_next];
        oldest_run_next <= step_run_of[retire_tag_next] + 6'd1;
        oldest_buffer <= step_buffer_of[retire_tag_next];
        oldest_leave <= step_leave_of[retire_tag_next];
        oldest_last_row <= (step_row_of[retire_tag_next] == 6'd62);
    end

    // Apply the row-step rules to the update
    wire [5:0] retire_row = step_row_of[retire_tag] + 6'd1;
    wire [6:0] retire_hits = step_hits_of[retire_tag] + {6'd0, upd_hit};
    wire [6:0] retire_misses = step_misses_of[retire_tag] + {6'd0, ~upd_hit};
    wire [5:0] retire_run = upd_hit ? 6'd0 : oldest_run_next;
    wire       retire_buffer = oldest_buffer;
    wire       retire_leave = oldest_leave;
    wire [5:0] retire_max_misses = retire_buffer ? set_b[89:84] : set_a[89:84];
    wire       retire_miss_limit = ~upd_hit & (retire_max_misses != 6'd0) & (oldest_run_next >= retire_max_misses);
    wire [1:0] retire_end = retire_miss_limit ? 2'd2 : 2'd0;
    wire       retire_finished = retire_leave | retire_miss_limit | oldest_last_row;

    // Release a continuing track as its update arrives, so that the sample at
    // offset II-2 sees it even where the write-back comes later in the window.
    // The step it issues reads the context store after the write-back. An
    // update off its expected cycle is released at write-back instead.
    wire       release_early = upd_valid & (phase == UPDATE_PHASE) & ~retire_finished;

    assign release_mask = {64{release_early}} & oldest_mask;

    wire [511:0] retire_word = {
        75'd0,
        retire_buffer,
        step_event_of[retire_tag],
        step_index_of[retire_tag],
        retire_run,
        retire_end,
        retire_misses,
        retire_hits,
        retire_row,
        upd_cov,
        upd_params
    };

    // Retire steps in issue order as their updates arrive, so a slower datapath still finds its entry
    always @(posedge clk) begin
        if (rst) begin
            retire_tag <= 3'd0;
        end else if (upd_valid) begin
            retire_tag <= retire_tag + 3'd1;
        end
    end

    // Hold the write-back until its slot in the window
    reg       writeback_pending;
    reg       writeback_leave;
    reg       writeback_finished;
    reg       writeback_hit;
    reg [5:0] writeback_start;
    wire      writeback_clk;

    ktf_clock_gate u_writeback_gate (
        .clk         (clk),
        .enable      (upd_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (writeback_clk)
    );

    reg [511:0] retired_word;

    always @(posedge writeback_clk) begin
        retired_word <= retire_word;
    end

    // Limit the covariance on its way to the context store
    wire [269:0] limited_cov;

    ktf_cov_limit u_cov_limit (
        .clk     (writeback_clk),
        .limits  (upd_limits),
        .cov_in  (retired_word[389:120]),
        .cov_out (limited_cov)
    );

    assign writeback_word = {retired_word[511:390], limited_cov, retired_word[119:0]};

    always @(posedge clk) begin
        if (upd_valid) begin
            writeback_slot <= oldest_slot;
            writeback_leave <= retire_leave;
            writeback_finished <= retire_finished;
            writeback_hit <= upd_hit & ~retire_leave;
            writeback_start <= step_start_of[retire_tag];
        end
    end

    wire writeback_now = writeback_pending & writeback_phase;

    always @(posedge clk) begin
        if (rst) begin
            writeback_pending <= 1'b0;
        end else if (upd_valid) begin
            writeback_pending <= 1'b1;
        end else if (writeback_now) begin
            writeback_pending <= 1'b0;
        end
    end

    // A step that leaves the sector keeps its pre-step state, so nothing is written
    assign writeback = writeback_now & ~writeback_leave;
    assign finish = writeback_now & writeback_finished;
    assign finish_slot = writeback_slot;
    assign finish_left = writeback_leave;

    // Update the track table
    always @(posedge clk) begin
        if (rst) begin
            allocated <= 64'd0;
            active <= 64'd0;
            in_flight <= 64'd0;
        end else begin
            if (issue) begin
                in_flight[issue_slot] <= 1'b1;
            end
            if (release_early) begin
                in_flight[oldest_slot] <= 1'b0;
            end
            if (writeback_now) begin
                in_flight[writeback_slot] <= 1'b0;
            end
            if (finish) begin
                active[writeback_slot] <= 1'b0;
            end
            if (seed_write) begin
                allocated[seed_slot] <= 1'b1;
                active[seed_slot] <= ~seed_finished;
            end
            if (slot_release) begin
                allocated[release_slot] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (seed_write) begin
            slot_buffer[seed_slot] <= seed_buffer;
        end
    end

    // Offer the lowest free slot to the seed intake
    always @(posedge clk) begin
        if (rst) begin
            slot_free <= 1'b0;
        end else begin
            slot_free <= ~&allocated;
        end
    end

    always @(posedge clk) begin
        free_slot <= lowest_index(~allocated);
    end

    always @(posedge clk) begin
        if (rst) begin
            tracks_in_flight <= 7'd0;
        end else if (seed_write & ~slot_release) begin
            tracks_in_flight <= tracks_in_flight + 7'd1;
        end else if (slot_release & ~seed_write) begin
            tracks_in_flight <= tracks_in_flight - 7'd1;
        end
    end

    // Buffer states and tracks outstanding
    reg [1:0] state_a;
    reg [1:0] state_b;
    reg [7:0] event_a;
    reg [7:0] event_b;
    reg [6:0] outstanding_a;
    reg [6:0] outstanding_b;

    always @(posedge clk) begin
        if (rst) begin
            state_a <= FREE;
            state_b <= FREE;
        end else begin
            if (load_start & ~load_event[0]) begin
                state_a <= LOADING;
            end
            if (load_start & load_event[0]) begin
                state_b <= LOADING;
            end
            if (load_done & ~load_done_buffer) begin
                state_a <= FULL;
            end
            if (load_done & load_done_buffer) begin
                state_b <= FULL;
            end
            if (eoe_accept & ~eoe_buffer) begin
                state_a <= DRAINING;
            end
            if (eoe_accept & eoe_buffer) begin
                state_b <= DRAINING;
            end
            if (eoe_sent & ~eoe_sent_buffer) begin
                state_a <= FREE;
            end
            if (eoe_sent & eoe_sent_buffer) begin
                state_b <= FREE;
            end
        end
    end

    always @(posedge clk) begin
        if (load_start & ~load_event[0]) begin
            event_a <= load_event;
        end
        if (load_start & load_event[0]) begin
            event_b <= load_event;
        end
    end

    wire add_a = seed_write & ~seed_buffer;
    wire add_b = seed_write & seed_buffer;
    wire remove_a = track_sent & ~track_sent_buffer;
    wire remove_b = track_sent & track_sent_buffer;

    always @(posedge clk) begin
        if (rst) begin
            outstanding_a <= 7'd0;
            outstanding_b <= 7'd0;
        end else begin
            if (add_a & ~remove_a) begin
                outstanding_a <= outstanding_a + 7'd1;
            end else if (remove_a & ~add_a) begin
                outstanding_a <= outstanding_a - 7'd1;
            end
            if (add_b & ~remove_b) begin
                outstanding_b <= outstanding_b + 7'd1;
            end else if (remove_b & ~add_b) begin
                outstanding_b <= outstanding_b - 7'd1;
            end
        end
    end

    assign buffer_a_state = state_a;
    assign buffer_b_state = state_b;
    assign buffer_a_event = event_a;
    assign buffer_b_event = event_b;
    assign buffer_a_empty = (outstanding_a == 7'd0);
    assign buffer_b_empty = (outstanding_b == 7'd0);

    // Counters
    wire [5:0] step_latency = cycle - writeback_start;

    always @(posedge clk) begin
        if (rst | clear_counters) begin
            step_count <= 32'd0;
            hit_count <= 32'd0;
            track_count <= 32'd0;
            latency_max <= 6'd0;
        end else begin
            if (issue) begin
                step_count <= step_count + 32'd1;
            end
            if (writeback_now & writeback_hit) begin
                hit_count <= hit_count + 32'd1;
            end
            if (track_sent) begin
                track_count <= track_count + 32'd1;
            end
            if (writeback_now && step_latency > latency_max) begin
                latency_max <= step_latency;
            end
        end
    end

    // Mark the context fields and settings that other blocks read
    wire unused_fields = ^{ctx_word[511:436], ctx_word[411:410], ctx_word[389:0], step_set[89:84]};

endmodule
