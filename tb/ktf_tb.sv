// Top-level testbench of ktf
`timescale 1ps / 1ps

// Delays follow +period_ns, so none of them is a constant
/* verilator lint_off ZERODLY */

module ktf_tb;

  localparam int SOURCES = 27;
  localparam int PENDING = 1;
  localparam int COMPLETE = 2;
  localparam int CLEARED = 3;
  localparam int PROBE = -1;
  localparam int READY_EVENTS = 4;
  localparam longint IDLE_LIMIT = 30000;
  localparam int LAST_MISSING = 1;
  localparam int LAST_EARLY = 2;
  localparam int OVERLAP_TAIL_ROUNDS = 4;
  localparam int OVERLAP_READ_ROUNDS = 11;
  localparam int LOST_END_ROUNDS = 3;
  localparam int LOST_END_FIRST = 131;
  localparam longint LOST_END_LIMIT = 8000;
  localparam int SWEEP_POINTS = 28;
  localparam int SWEEP_BEFORE = 16;
  localparam int SWEEP_LEAD = 20;
  localparam int SWEEP_ANCHOR = 16;
  localparam int SWEEP_FIRST = 160;
  localparam int WRITTEN_SET = 1;
  localparam int RESET_SET = 2;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WINDOW = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_STEP_COUNT = 12'h020;
  localparam logic [11:0] REG_HIT_COUNT = 12'h024;
  localparam logic [11:0] REG_TRACK_COUNT = 12'h028;
  localparam logic [11:0] REG_LATENCY_MAX = 12'h02C;
  localparam logic [11:0] REG_COMMAND = 12'h030;

  // Design ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [127:0] cl_tdata;
  logic [8:0] cl_tuser;
  logic cl_tlast;
  logic cl_tvalid;
  wire cl_tready;
  logic [255:0] seed_data;
  logic seed_valid;
  wire seed_ready;
  wire [255:0] trk_data;
  wire trk_valid;
  logic trk_ready;
  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  wire axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  ktf dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cl_tdata(cl_tdata),
    .cl_tuser(cl_tuser),
    .cl_tlast(cl_tlast),
    .cl_tvalid(cl_tvalid),
    .cl_tready(cl_tready),
    .seed_data(seed_data),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  int random_seed;
  real period_ns;
  int period_ps;
  int drive_delay;
  int trk_mode;
  bit hold_after_head;
  bit axi_random_ready;
  bit axi_jitter;
  bit cluster_gaps;
  bit seed_gaps;
  bit axi_noise;
  bit axi_reserved;
  bit resend_remainder;
  int min_checked;
  bit need_interleave;
  bit need_read_behind;
  longint cycle_limit;

  // Vectors of the loaded cases
  logic [127:0] cluster_store [0:SOURCES*512-1];
  logic [255:0] seed_store [$];
  logic [255:0] track_store [$];
  int source_count;
  logic [7:0] source_event [SOURCES];
  int source_seed_first [SOURCES];
  int source_seed_count [SOURCES];
  int source_track_first [SOURCES];
  int source_track_count [SOURCES];
  logic [5:0][31:0] source_settings [SOURCES];

  // Files as read
  logic [127:0] file_clusters [0:8*512-1];
  logic [255:0] file_seeds [0:1023];
  logic [255:0] file_tracks [0:1023];
  logic [31:0] file_settings [0:47];
  logic [31:0] file_counts [0:4];
  logic [31:0] file_event_counts [0:15];
  logic [7:0] file_events [0:7];

  // Schedule of events to send
  typedef struct {
    int source;
    logic [7:0] label;
    int seed_first;
    int seed_count;
    logic [5:0][31:0] settings;
    int tracks;
    longint steps;
    longint hits;
    bit after_previous;
    bit clusters_after_seeds;
    bit disturb_after_seeds;
    bit control_reset_after_seeds;
    int framing;
    bit hold_track_link;
    bit after_reset;
    bit clusters_after_previous;
    bit hold_end;
    bit hold_clusters;
    int round;
    bit after_round;
    bit keep_all;
    bit sweep;
    int phase;
    int fall_ps;
    longint alt_steps;
    longint alt_hits;
  } job_t;

  job_t jobs [$];
  logic [255:0] send_seeds [$];

  // State of each event number
  int label_job [256];
  int label_state [256];
  int label_received [256];
  bit label_started [256];
  bit label_loaded [256];
  longint label_loaded_cycle [256];
  bit label_closed [256];
  longint label_first_beat_cycle [256];
  longint label_last_tail_cycle [256];
  longint label_end_cycle [256];
  bit label_lost [256];
  int label_set [256];
  longint label_fall_time [256];
  longint label_taken_time [256];
  logic [255:0] expect_end [256];

  // Expected tracks, keyed by event * 1024 + seed index
  logic [255:0] expect_head [int];
  logic [255:0] expect_tail [int];
  logic [255:0] expect_head_mask [int];
  logic [255:0] expect_tail_mask [int];
  bit track_seen [int];
  logic [255:0] alt_head [int];
  logic [255:0] alt_tail [int];
  longint seed_cycle [int];
  longint head_cycle [int];

  // Track order on the link
  int seed_rank [int];
  int label_seed_total [256];
  int label_first_final_row [256];
  int final_row_keys [256][$];
  int link_event [2];
  int final_row_checked;
  int buffer_checked;
  bit need_final_row_order;

  // Track order within an event, and trk_ready falls by beat kind and length
  int expect_sequence [256][$];
  int ready_low_left;
  int ready_falls [4][3];
  int ready_fall_total [4];
  int ready_busy_falls;
  bit need_ready_phases;

  // Bench state
  longint cycle;
  longint last_progress;
  int errors;
  int core_epoch;
  int axi_epoch;
  bit axi_lock;
  bit axi_ready_held;
  bit flight_done;
  bit flight_ok;
  int b_outstanding;
  int r_outstanding;
  int ar_offered_behind_r;
  int ar_taken_behind_r;
  int write_taken_behind_b;
  int cluster_job;
  int cluster_beat;
  int seed_job;
  int seed_index;
  bit held_valid;
  logic [255:0] held_beat;
  bit loader_newest_valid;
  logic [7:0] loader_newest;
  longint loader_newest_cycle;
  bit head_pending;
  int pending_key;
  int last_beat_label;
  int interleaves;
  int checked_tracks;
  int checked_events;
  int cleared_events;
  longint acc_steps;
  longint acc_hits;
  longint acc_tracks;
  longint base_low;
  longint base_high;
  bit counts_exact;
  int multipliers;
  longint issue_interval;
  logic [31:0] shadow [6];
  logic [5:0][31:0] settings_current;
  bit track_link_held;
  bit late_release;
  bit end_release;
  bit expect_framing;
  int core_release_edges;
  int control_release_edges;
  int cluster_round;
  logic [255:0] swept_head;
  bit sweep_reset_done;
  int sweep_points [2][5];
  int lost_end_jobs [LOST_END_ROUNDS];
  int sweep_source;
  int line_source;
  int precision_end;

  // Reset values and field widths of WINDOW to MAX_MISSES
  localparam logic [31:0] DEFAULTS [6] = '{32'd36, 32'd164, 32'd164, 32'd0, 32'd96, 32'd8};
  localparam logic [31:0] FIELD_MASKS [6] = '{32'hFFF, 32'h3FFFF, 32'h3FFFF, 32'h3FFFF, 32'h3FFFF, 32'h3F};

  // Error reporting
  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "stopped after %0d errors", errors);
    end
  endfunction

  // Clocks
  task automatic run_clock();
    int low_ps;
    int high_ps;
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    forever begin
      #(low_ps);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(high_ps);
      clk = 1'b0;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if ((cl_tvalid && cl_tready) || (seed_valid && seed_ready) || (trk_valid && trk_ready)) last_progress <= cycle;
    if (cycle - last_progress > IDLE_LIMIT || cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d, last transfer at cycle %0d (limit %0d)", cycle, last_progress, cycle_limit);
      $fatal(1, "watchdog");
    end
  end

  // Handshake outputs held low by their resets
  always @(posedge clk or negedge clk) begin
    if (!rst_n && (cl_tready || seed_ready || trk_valid)) fail("core ready or valid output high while rst_n is low");
    if (!axi_rst_n && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)) begin
      fail("AXI ready or valid output high while axi_rst_n is low");
    end
  end

  // Reset release through two synchronizer stages
  always @(posedge clk) begin
    if (!rst_n) core_release_edges <= 0;
    else if (core_release_edges < 3) core_release_edges <= core_release_edges + 1;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) control_release_edges <= 0;
    else if (control_release_edges < 3) control_release_edges <= control_release_edges + 1;
  end

  always @(negedge clk) begin
    if (rst_n && core_release_edges > 0 && core_release_edges < 3 && (cl_tready || seed_ready || trk_valid)) begin
      fail($sformatf("core ready or valid output high %0d clk edges after rst_n rose", core_release_edges));
    end
  end

  always @(negedge axi_clk) begin
    if (axi_rst_n && control_release_edges > 0 && control_release_edges < 3 &&
        (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)) begin
      fail($sformatf("AXI ready or valid output high %0d axi_clk edges after axi_rst_n rose", control_release_edges));
    end
  end

  // Track link stability
  logic last_trk_waiting;
  logic [255:0] last_trk_data;
  int last_trk_epoch;

  always @(posedge clk) begin
    if (last_trk_waiting && last_trk_epoch == core_epoch && rst_n) begin
      if (!trk_valid) fail("trk_valid fell before its beat was accepted");
      else if (trk_data != last_trk_data) fail("trk_data changed before its beat was accepted");
    end
    last_trk_waiting <= trk_valid && !trk_ready;
    last_trk_data <= trk_data;
    last_trk_epoch <= core_epoch;
    if (trk_valid && trk_ready) collect_beat(trk_data);
  end

  // AXI response stability and beat counting
  logic last_b_waiting;
  logic last_r_waiting;
  logic [31:0] last_rdata;
  int last_axi_epoch;

  always @(posedge axi_clk) begin
    if (last_axi_epoch == axi_epoch && axi_rst_n) begin
      if (last_b_waiting && !axil_bvalid) fail("axil_bvalid fell before the B beat was accepted");
      if (last_r_waiting && !axil_rvalid) fail("axil_rvalid fell before the R beat was accepted");
      if (last_r_waiting && axil_rvalid && axil_rdata != last_rdata) fail("axil_rdata changed before the R beat was accepted");
    end
    last_b_waiting <= axil_bvalid && !axil_bready;
    last_r_waiting <= axil_rvalid && !axil_rready;
    last_rdata <= axil_rdata;
    last_axi_epoch <= axi_epoch;
    if (axil_bvalid && axil_bready) begin
      if (b_outstanding == 0) fail("B beat with no write outstanding");
      else b_outstanding--;
    end
    if (axil_rvalid && axil_rready) begin
      if (r_outstanding == 0) fail("R beat with no read outstanding");
      else r_outstanding--;
    end

    // Count requests that meet a waiting response
    if (axil_rvalid && !axil_rready && axil_arvalid) begin
      ar_offered_behind_r++;
      if (axil_arready) ar_taken_behind_r++;
    end
    if (axil_bvalid && !axil_bready && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready))) write_taken_behind_b++;
  end

  // Beat fields
  function automatic logic [255:0] field_value(input logic [255:0] word, input int low, input int width);
    logic [255:0] shifted;
    shifted = word >> low;
    return shifted & ((256'd1 << width) - 256'd1);
  endfunction

  function automatic string field_diff(input bit tail, input logic [255:0] expected, input logic [255:0] got,
                                       input logic [255:0] mask);
    string text;
    string name;
    int low;
    int width;
    text = "";
    for (int f = 0; f < 18; f++) begin
      if (!tail) begin
        if (f < 5) begin
          name = $sformatf("param%0d", f);
          low = 24 * f;
          width = 24;
        end else if (f < 11) begin
          name = $sformatf("cov%0d", f - 5);
          low = 120 + 18 * (f - 5);
          width = 18;
        end else if (f == 11) begin
          name = "zero";
          low = 228;
          width = 8;
        end else begin
          continue;
        end
      end else begin
        if (f < 9) begin
          name = $sformatf("cov%0d", f + 6);
          low = 18 * f;
          width = 18;
        end else if (f == 9) begin
          name = "row";
          low = 162;
          width = 6;
        end else if (f == 10) begin
          name = "hits";
          low = 168;
          width = 7;
        end else if (f == 11) begin
          name = "misses";
          low = 175;
          width = 7;
        end else if (f == 12) begin
          name = "end";
          low = 182;
          width = 2;
        end else if (f == 13) begin
          name = "zero";
          low = 184;
          width = 52;
        end else begin
          continue;
        end
      end
      if (field_value((expected ^ got) & mask, low, width) != 0) begin
        text = {text, $sformatf(" %s expected %0h got %0h", name, field_value(expected, low, width),
                                field_value(got, low, width))};
      end
    end
    if (field_value((expected ^ got) & mask, 236, 20) != 0) text = {text, " tag"};
    return text;
  endfunction

  function automatic bit newer_than(input logic [7:0] newer, input logic [7:0] older);
    logic [7:0] distance;
    distance = newer - older;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  // Track link checker
  function automatic bit label_open(input int label, input string what);
    if (label_state[label] == PENDING) return 1'b1;
    if (label_state[label] == 0) fail($sformatf("%s of event %0d, which was never sent", what, label));
    else if (label_state[label] == COMPLETE) fail($sformatf("%s of event %0d after its end-of-event beat", what, label));
    else fail($sformatf("%s of event %0d, which a core reset cleared", what, label));
    return 1'b0;
  endfunction

  function automatic void complete_event(input int label);
    int job;
    job = label_job[label];
    label_state[label] = COMPLETE;
    label_end_cycle[label] = cycle;
    checked_events++;
    if (jobs[job].sweep) note_swept_event(label);
    acc_steps += jobs[job].sweep && label_set[label] == RESET_SET ? jobs[job].alt_steps : jobs[job].steps;
    acc_hits += jobs[job].sweep && label_set[label] == RESET_SET ? jobs[job].alt_hits : jobs[job].hits;
    acc_tracks += longint'(jobs[job].tracks);
    $display("event %0d complete, %0d tracks, cycle %0d", label, jobs[job].tracks, cycle);
  endfunction

  // Fail a beat that overtakes the end-of-event beat of the older event in its buffer
  function automatic void check_link_buffer(input int label, input bit ending);
    int buffer;
    buffer = label % 2;
    if (link_event[buffer] >= 0 && link_event[buffer] != label) begin
      fail($sformatf("beat of event %0d before the end-of-event beat of event %0d, which holds the same buffer", label,
                     link_event[buffer]));
    end
    if (link_event[1 - buffer] >= 0) buffer_checked++;
    link_event[buffer] = ending ? -1 : label;
  endfunction

  // A seed that starts at row 63 finishes at its seed write. Seeds are written in link order, one
  // in each window, so such a track leaves ahead of the track of every later seed of its event.
  function automatic void check_finish_order(input int label, input int key);
    int rank;
    int position;
    if (!seed_rank.exists(key)) begin
      fail($sformatf("head of event %0d seed %0d before its seed beat was accepted", label, key % 1024));
      return;
    end
    rank = seed_rank[key];
    if (label_first_final_row[label] >= 0 && label_first_final_row[label] < rank) final_row_checked++;
    if (final_row_keys[label].size() > 0 && final_row_keys[label][0] != key && seed_rank[final_row_keys[label][0]] < rank) begin
      fail($sformatf("track of event %0d seed %0d left ahead of seed %0d, which starts at row 63 and came first on the seed link",
                     label, key % 1024, final_row_keys[label][0] % 1024));
    end
    position = -1;
    foreach (final_row_keys[label][i]) if (final_row_keys[label][i] == key) position = i;
    if (position >= 0) final_row_keys[label].delete(position);
  endfunction

  // Check that the tracks of an event leave in the order in which they finish
  function automatic void check_sequence(input int label, input int index);
    if (expect_sequence[label].size() == 0) return;
    if (expect_sequence[label][0] != index) begin
      fail($sformatf("track of event %0d seed %0d left ahead of seed %0d, which finishes first", label, index,
                     expect_sequence[label][0]));
      foreach (expect_sequence[label][i]) if (expect_sequence[label][i] == index) expect_sequence[label].delete(i);
    end else begin
      void'(expect_sequence[label].pop_front());
    end
  endfunction

  function automatic void collect_beat(input logic [255:0] beat);
    int label;
    int index;
    int key;
    int job;
    label = int'(beat[253:246]);
    index = int'(beat[245:236]);
    key = label * 1024 + index;
    if (last_beat_label >= 0 && last_beat_label != label && label_state[last_beat_label] == PENDING) interleaves++;
    if (label_lost[(label + 254) % 256] && label_state[(label + 254) % 256] == PENDING) begin
      fail($sformatf("beat of event %0d ahead of the end-of-event beat of event %0d, which holds the same buffer", label,
                     (label + 254) % 256));
    end
    last_beat_label = label;
    case (beat[255:254])
      2'd0: begin
        if (head_pending) fail($sformatf("head of event %0d seed %0d not followed by its tail", pending_key / 1024, pending_key % 1024));
        head_pending = 1'b1;
        pending_key = key;
        head_cycle[key] = cycle;
        if (label_open(label, "head")) begin
          check_link_buffer(label, 1'b0);
          if (!expect_head.exists(key)) fail($sformatf("head of event %0d seed %0d, a track that was not expected", label, index));
          else if (track_seen.exists(key)) fail($sformatf("track of event %0d seed %0d sent twice", label, index));
          else begin
            check_finish_order(label, key);
            check_sequence(label, index);
            if (jobs[label_job[label]].sweep) begin
              swept_head = beat;
            end else if (((beat ^ expect_head[key]) & expect_head_mask[key]) != 0) begin
              fail($sformatf("head of event %0d seed %0d differs:%s", label, index, field_diff(1'b0, expect_head[key], beat, expect_head_mask[key])));
              $display("  expected %h", expect_head[key]);
              $display("  got      %h", beat);
            end
          end
        end
      end
      2'd1: begin
        if (!head_pending || pending_key != key) begin
          fail($sformatf("tail of event %0d seed %0d without its head just before", label, index));
        end else if (label_open(label, "tail") && expect_tail.exists(key) && !track_seen.exists(key)) begin
          if (jobs[label_job[label]].sweep) begin
            check_swept_track(label, index, swept_head, beat);
          end else if (((beat ^ expect_tail[key]) & expect_tail_mask[key]) != 0) begin
            fail($sformatf("tail of event %0d seed %0d differs:%s", label, index, field_diff(1'b1, expect_tail[key], beat, expect_tail_mask[key])));
            $display("  expected %h", expect_tail[key]);
            $display("  got      %h", beat);
          end
          if (jobs[label_job[label]].keep_all) check_all_kept(label, index, beat);
          track_seen[key] = 1'b1;
          label_received[label]++;
          label_last_tail_cycle[label] = cycle;
          checked_tracks++;
          if (checked_tracks % 32 == 0) $display("checked %0d tracks", checked_tracks);
        end
        head_pending = 1'b0;
      end
      2'd2: begin
        if (head_pending) fail($sformatf("end of event %0d between a head and its tail", label));
        head_pending = 1'b0;
        if (label_open(label, "end-of-event beat")) begin
          check_link_buffer(label, 1'b1);
          job = label_job[label];
          if (!label_closed[label]) fail($sformatf("end of event %0d before its end-of-event seed beat was accepted", label));
          if (label_received[label] != jobs[job].tracks) begin
            fail($sformatf("event %0d ended after %0d of its %0d tracks", label, label_received[label], jobs[job].tracks));
          end
          if (beat != expect_end[label]) begin
            fail($sformatf("end-of-event beat of event %0d: expected count %0d got %0d", label, expect_end[label][9:0], beat[9:0]));
            $display("  expected %h", expect_end[label]);
            $display("  got      %h", beat);
          end
          complete_event(label);
        end
      end
      default: fail($sformatf("track beat of reserved type 3 for event %0d", label));
    endcase
  endfunction

  // Track of a line with a cluster in every row after its seed
  function automatic void check_all_kept(input int label, input int index, input logic [255:0] tail);
    int rows;
    logic [5:0][31:0] settings;
    rows = 63 - int'(seed_of(jobs[label_job[label]].source, index)[233:228]);
    settings = jobs[label_job[label]].settings;
    $display("event %0d seed %0d, MEAS_VAR_Y %0d, MEAS_VAR_Z %0d, MEAS_COV_YZ %0d: %0d hits, %0d misses, end reason %0d at row %0d",
             label, index, settings[1], settings[2], $signed(settings[3][17:0]), tail[174:168], tail[181:175], tail[183:182],
             tail[167:162]);
    if (int'(tail[174:168]) != rows || tail[181:175] != 0 || tail[183:182] != 0 || tail[167:162] != 6'd63) begin
      fail($sformatf("event %0d seed %0d kept %0d of the %0d clusters on its line, with %0d misses and end reason %0d at row %0d; expected %0d hits, no miss and end reason 0 at row 63",
                     label, index, tail[174:168], rows, tail[181:175], tail[183:182], tail[167:162], rows));
    end
  endfunction

  // A track of a swept event must match one of the two settings sets, the same one for every track of the event
  function automatic void check_swept_track(input int label, input int index, input logic [255:0] head, input logic [255:0] tail);
    string names [3] = '{"", "the settings written before the control reset", "the reset values"};
    int key;
    int set;
    key = label * 1024 + index;
    if (head == expect_head[key] && tail == expect_tail[key]) begin
      set = WRITTEN_SET;
    end else if (head == alt_head[key] && tail == alt_tail[key]) begin
      set = RESET_SET;
    end else begin
      fail($sformatf("track of event %0d seed %0d, with %0d hits, %0d misses and end reason %0d at row %0d, matches neither %s nor %s",
                     label, index, tail[174:168], tail[181:175], tail[183:182], tail[167:162], names[WRITTEN_SET], names[RESET_SET]));
      $display("  against %s:%s%s", names[WRITTEN_SET], field_diff(1'b0, expect_head[key], head, '1), field_diff(1'b1, expect_tail[key], tail, '1));
      $display("  against %s:%s%s", names[RESET_SET], field_diff(1'b0, alt_head[key], head, '1), field_diff(1'b1, alt_tail[key], tail, '1));
      return;
    end
    if (label_set[label] != 0 && label_set[label] != set) begin
      fail($sformatf("event %0d mixes two settings sets: seed %0d took %s, an earlier track %s", label, index, names[set],
                     names[label_set[label]]));
    end
    label_set[label] = set;
  endfunction

  // Count the clk edges from the fall of axi_rst_n to the settings copy, which takes place at the edge after the one that
  // took the event's first seed-link beat. Edge 1 is the first rising edge strictly after the fall, and a copy at or
  // before the fall gives zero or less.
  function automatic int copy_edge_index(input longint fall_time, input longint taken_time);
    longint copy_time;
    longint lead;
    copy_time = taken_time + longint'(period_ps);
    lead = copy_time - fall_time;
    if (lead > 0) return int'((lead - 1) / longint'(period_ps)) + 1;
    return -int'(-lead / longint'(period_ps));
  endfunction

  // Check the set that a swept event took against the copy edge's index after the fall: the set from before the reset
  // up to the second edge, either set at the third, the reset values from the fourth. A copy ahead of the fall keeps
  // the written set, since a control reset never changes an event under way.
  function automatic void note_swept_event(input int label);
    string name;
    string edge_name;
    string rule;
    string copy_name;
    longint offset;
    int index;
    int phase;
    int expected;
    offset = label_fall_time[label] - label_taken_time[label];
    index = copy_edge_index(label_fall_time[label], label_taken_time[label]);
    phase = jobs[label_job[label]].phase;
    name = label_set[label] == RESET_SET ? "reset values" : label_set[label] == WRITTEN_SET ? "written settings" : "no track";
    edge_name = phase == 0 ? "rises" : "falls";

    // Pick the expected set
    if (index <= 2) begin
      expected = WRITTEN_SET;
      rule = "written settings";
    end else if (index == 3) begin
      expected = 0;
      rule = "either set";
    end else begin
      expected = RESET_SET;
      rule = "reset values";
    end
    copy_name = index > 0 ? $sformatf("copy at edge %0d after the fall", index) : "copy ahead of the fall";
    $display("axi_rst_n fell %0d ps from the edge that took the first seed-link beat of event %0d, where axi_clk %s: %s, expected %s, took %s",
             offset, label, edge_name, copy_name, rule, name);

    // Compare
    if (label_set[label] == 0) begin
      fail($sformatf("event %0d shows no settings set in its tracks, with axi_rst_n falling %0d ps from the edge that took its first seed-link beat",
                     label, offset));
    end else if (expected != 0 && label_set[label] != expected) begin
      fail($sformatf("event %0d took the %s, though axi_rst_n fell %0d ps from the edge that took its first seed-link beat, a %s, which gives the %s",
                     label, name, offset, copy_name, rule));
    end

    // Tally the point by phase and index
    sweep_points[phase][index <= 0 ? 0 : index >= 4 ? 4 : index]++;
  endfunction

  // Each phase of axi_clk must have swept copies at the first, second, third and a later edge after the fall
  function automatic void check_sweep_points();
    string edge_names [2] = '{"rises", "falls"};
    for (int phase = 0; phase < 2; phase++) begin
      $display("settings-copy sweep where axi_clk %s: %0d copies before the fall, %0d at edge 1, %0d at edge 2, %0d at edge 3, %0d at edge 4 or later",
               edge_names[phase], sweep_points[phase][0], sweep_points[phase][1], sweep_points[phase][2], sweep_points[phase][3],
               sweep_points[phase][4]);
      for (int index = 1; index <= 4; index++) begin
        if (sweep_points[phase][index] == 0) begin
          fail($sformatf("settings-copy sweep has no copy at edge %0d%s after the fall where axi_clk %s", index,
                         index == 4 ? " or later" : "", edge_names[phase]));
        end
      end
    end
  endfunction

  // Case loading
  task automatic load_case(input string name);
    string folder;
    int events;
    int seed_offset;
    int track_offset;
    longint steps;
    longint hits;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++) file_counts[i] = 0;
    $readmemh({folder, "counts.hex"}, file_counts);
    $readmemh({folder, "events.hex"}, file_events);
    $readmemh({folder, "event_counts.hex"}, file_event_counts);
    $readmemh({folder, "settings.hex"}, file_settings);
    $readmemh({folder, "clusters.hex"}, file_clusters);
    $readmemh({folder, "seeds.hex"}, file_seeds);
    $readmemh({folder, "tracks.hex"}, file_tracks);
    events = int'(file_counts[0]);
    if (events < 1 || events > 8 || source_count + events > SOURCES) begin
      $display("BENCH FAIL: case %s has %0d events", name, events);
      $fatal(1, "bad case");
    end
    seed_offset = 0;
    track_offset = 0;
    steps = 0;
    hits = 0;
    for (int e = 0; e < events; e++) begin
      int s;
      s = source_count + e;
      source_event[s] = file_events[e];
      source_seed_first[s] = seed_store.size();
      source_seed_count[s] = int'(file_event_counts[2 * e]);
      source_track_first[s] = track_store.size();
      source_track_count[s] = int'(file_event_counts[2 * e + 1]);
      for (int i = 0; i < 6; i++) source_settings[s][i] = file_settings[6 * e + i];
      for (int k = 0; k < 512; k++) cluster_store[512 * s + k] = file_clusters[512 * e + k];
      for (int b = 0; b < source_seed_count[s]; b++) seed_store.push_back(file_seeds[seed_offset + b]);
      for (int b = 0; b < source_track_count[s]; b++) track_store.push_back(file_tracks[track_offset + b]);
      seed_offset += source_seed_count[s];
      track_offset += source_track_count[s];
      steps += source_steps(s);
      hits += source_hits(s);
    end
    if (seed_offset != int'(file_counts[1]) || track_offset != int'(file_counts[2])) begin
      $display("BENCH FAIL: case %s beat counts disagree with counts.hex", name);
      $fatal(1, "bad case");
    end
    if (steps != longint'(file_counts[3]) || hits != longint'(file_counts[4])) begin
      $display("BENCH FAIL: case %s steps %0d hits %0d from the track beats, counts.hex says %0d and %0d", name, steps,
               hits, file_counts[3], file_counts[4]);
      $fatal(1, "bad case");
    end
    $display("case %s: %0d events, %0d seed beats, %0d track beats, %0d steps", name, events, seed_offset,
             track_offset, steps);
    source_count += events;
  endtask

  // Row steps of a track: rows advanced, plus the step that left the sector
  function automatic longint track_steps(input logic [255:0] seed, input logic [255:0] tail);
    return longint'(tail[167:162]) - longint'(seed[233:228]) + (tail[183:182] == 2'd1 ? 1 : 0);
  endfunction

  function automatic logic [255:0] seed_of(input int s, input int index);
    for (int b = 0; b < source_seed_count[s]; b++) begin
      if (seed_store[source_seed_first[s] + b][255:254] == 2'd0 &&
          int'(seed_store[source_seed_first[s] + b][219:210]) == index) return seed_store[source_seed_first[s] + b];
    end
    $display("BENCH FAIL: source event %0d has a track for seed %0d but no such seed", source_event[s], index);
    $fatal(1, "bad case");
    return '0;
  endfunction

  function automatic longint source_steps(input int s);
    longint total;
    logic [255:0] tail;
    total = 0;
    for (int t = 0; t + 1 < source_track_count[s]; t += 2) begin
      tail = track_store[source_track_first[s] + t + 1];
      total += track_steps(seed_of(s, int'(tail[245:236])), tail);
    end
    return total;
  endfunction

  function automatic longint source_hits(input int s);
    longint total;
    total = 0;
    for (int t = 0; t + 1 < source_track_count[s]; t += 2) total += longint'(track_store[source_track_first[s] + t + 1][174:168]);
    return total;
  endfunction

  // Schedule building
  function automatic void claim_label(input logic [7:0] label, input int job);
    if (label_state[label] != 0) begin
      $display("BENCH FAIL: event number %0d scheduled twice", label);
      $fatal(1, "bad schedule");
    end
    label_state[label] = PENDING;
    label_job[label] = job;
  endfunction

  function automatic int add_job(input int s, input logic [7:0] label);
    job_t job;
    logic [255:0] beat;
    int key;
    job = '{default: 0};
    job.source = s;
    job.label = label;
    job.seed_first = send_seeds.size();
    job.seed_count = source_seed_count[s];
    job.settings = source_settings[s];
    job.tracks = (source_track_count[s] - 1) / 2;
    claim_label(label, jobs.size());
    for (int b = 0; b < source_seed_count[s]; b++) begin
      beat = seed_store[source_seed_first[s] + b];
      beat[227:220] = label;
      send_seeds.push_back(beat);
    end
    for (int t = 0; t + 1 < source_track_count[s]; t += 2) begin
      beat = track_store[source_track_first[s] + t];
      key = int'(label) * 1024 + int'(beat[245:236]);
      beat[253:246] = label;
      expect_head[key] = beat;
      expect_head_mask[key] = '1;
      beat = track_store[source_track_first[s] + t + 1];
      job.steps += track_steps(seed_of(s, int'(beat[245:236])), beat);
      job.hits += longint'(beat[174:168]);
      beat[253:246] = label;
      expect_tail[key] = beat;
      expect_tail_mask[key] = '1;
    end
    beat = track_store[source_track_first[s] + source_track_count[s] - 1];
    if (beat[255:254] != 2'd2 || int'(beat[9:0]) != job.tracks) begin
      $display("BENCH FAIL: source event %0d does not end with its end-of-event beat", source_event[s]);
      $fatal(1, "bad case");
    end
    beat[253:246] = label;
    expect_end[label] = beat;
    jobs.push_back(job);
    return jobs.size() - 1;
  endfunction

  // Probe event: no clusters and one straight seed, so only the miss limit ends the track
  function automatic int add_probe(input logic [7:0] label, input int miss_limit);
    job_t job;
    logic [255:0] seed;
    logic [255:0] head;
    logic [255:0] tail;
    int rows;
    int key;
    job = '{default: 0};
    job.source = PROBE;
    job.label = label;
    job.seed_first = send_seeds.size();
    job.seed_count = 2;
    for (int i = 0; i < 6; i++) job.settings[i] = DEFAULTS[i];
    job.settings[5] = miss_limit;
    job.tracks = 1;
    job.after_previous = 1'b1;
    claim_label(label, jobs.size());
    seed = '0;
    seed[23:0] = 24'd32 << 16;
    seed[47:24] = 24'd32 << 16;
    seed[137:120] = 18'd1475;
    seed[155:138] = 18'd1475;
    seed[173:156] = 18'd419;
    seed[191:174] = 18'd419;
    seed[209:192] = 18'd4295;
    seed[227:220] = label;
    send_seeds.push_back(seed);
    send_seeds.push_back({2'd1, 26'd0, label, 220'd0});
    rows = (miss_limit > 0 && miss_limit < 63) ? miss_limit : 63;
    key = int'(label) * 1024;
    head = '0;
    head[119:0] = seed[119:0];
    head[253:246] = label;
    tail = '0;
    tail[167:162] = rows[5:0];
    tail[181:175] = rows[6:0];
    tail[183:182] = miss_limit > 0 ? 2'd2 : 2'd0;
    tail[253:246] = label;
    tail[255:254] = 2'd1;
    expect_head[key] = head;
    expect_tail[key] = tail;
    expect_head_mask[key] = {28'hFFFFFFF, 108'd0, 120'hFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF};
    expect_tail_mask[key] = {94'h3FFFFFFFFFFFFFFFFFFFFFFF, 162'd0};
    job.steps = longint'(rows);
    expect_end[label] = {2'd2, label, 246'd1};
    jobs.push_back(job);
    return jobs.size() - 1;
  endfunction

  // Event with no seeds whose end-of-event beat is sent ahead of its clusters, which wait for the round's core reset
  function automatic int add_lost_end_event(input logic [7:0] label, input int round);
    job_t job;
    job = '{default: 0};
    job.source = PROBE;
    job.label = label;
    job.seed_first = send_seeds.size();
    job.seed_count = 1;
    for (int i = 0; i < 6; i++) job.settings[i] = DEFAULTS[i];
    job.hold_clusters = 1'b1;
    job.round = round;
    job.after_round = round > 0;
    claim_label(label, jobs.size());
    send_seeds.push_back({2'd1, 26'd0, label, 220'd0});
    expect_end[label] = {2'd2, label, 246'd0};
    jobs.push_back(job);
    return jobs.size() - 1;
  endfunction

  // Event sent under written settings whose tracks may also match the reset values, with a control reset that falls
  // fall_ps after the clk edge of the given axi_clk phase from which its first seed-link beat is timed
  function automatic int add_sweep_event(input int written, input int reset, input logic [7:0] label, input int phase,
                                         input int fall_ps);
    logic [255:0] beat;
    int job;
    int key;
    job = add_job(written, label);
    jobs[job].sweep = 1'b1;
    jobs[job].phase = phase;
    jobs[job].fall_ps = fall_ps;
    for (int t = 0; t + 1 < source_track_count[reset]; t += 2) begin
      beat = track_store[source_track_first[reset] + t];
      key = int'(label) * 1024 + int'(beat[245:236]);
      beat[253:246] = label;
      alt_head[key] = beat;
      beat = track_store[source_track_first[reset] + t + 1];
      jobs[job].alt_steps += track_steps(seed_of(reset, int'(beat[245:236])), beat);
      jobs[job].alt_hits += longint'(beat[174:168]);
      beat[253:246] = label;
      alt_tail[key] = beat;
    end
    return job;
  endfunction

  // Seed-link beats of the reserved types 2 and 3, one ahead of the seeds and one among them
  function automatic void add_reserved_beats(input int job);
    logic [255:0] beat;
    if (job != jobs.size() - 1) begin
      $display("BENCH FAIL: reserved beats go only into the last job scheduled");
      $fatal(1, "bad schedule");
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int i = 0; i < 8; i++) beat[32*i +: 32] = $urandom;
      beat[255:254] = 2'd2 + 2'(kind);
      beat[253:234] = '0;
      beat[227:220] = jobs[job].label;
      beat[219:210] = 10'd1022 + 10'(kind);
      send_seeds.insert(jobs[job].seed_first + kind * (jobs[job].seed_count / 2), beat);
      jobs[job].seed_count++;
    end
  endfunction

  // Probe pairs for the end-of-event overlap rounds, a long and a short probe first and two equal probes after them
  function automatic void add_overlap_jobs(input logic [7:0] first_label);
    int job;
    for (int r = 0; r < OVERLAP_TAIL_ROUNDS + OVERLAP_READ_ROUNDS; r++) begin
      job = add_probe(first_label + 8'(2 * r), r < OVERLAP_TAIL_ROUNDS ? 40 : 3);
      jobs[job].clusters_after_previous = r == 0;
      job = add_probe(first_label + 8'(2 * r + 1), r < OVERLAP_TAIL_ROUNDS ? 2 : 3);
      jobs[job].after_previous = 1'b0;
      jobs[job].hold_end = r < OVERLAP_TAIL_ROUNDS;
    end
  endfunction

  // Straight tracks without clusters, started so that they finish in the reverse of their seed order
  function automatic int add_ready_event(input logic [7:0] label, input bit hold);
    localparam int ROWS [6] = '{15, 35, 47, 55, 61, 63};
    job_t job;
    logic [255:0] seed;
    logic [255:0] head;
    logic [255:0] tail;
    int key;
    job = '{default: 0};
    job.source = PROBE;
    job.label = label;
    job.seed_first = send_seeds.size();
    job.seed_count = 7;
    for (int i = 0; i < 6; i++) job.settings[i] = DEFAULTS[i];
    job.settings[5] = 0;
    job.tracks = 6;
    job.after_previous = 1'b1;
    job.hold_track_link = hold;
    claim_label(label, jobs.size());
    for (int i = 0; i < 6; i++) begin
      seed = '0;
      seed[23:0] = 24'd32 << 16;
      seed[47:24] = 24'd32 << 16;
      seed[137:120] = 18'd1475;
      seed[155:138] = 18'd1475;
      seed[173:156] = 18'd419;
      seed[191:174] = 18'd419;
      seed[209:192] = 18'd4295;
      seed[219:210] = 10'(i);
      seed[227:220] = label;
      seed[233:228] = 6'(ROWS[i]);
      send_seeds.push_back(seed);
      key = int'(label) * 1024 + i;
      head = '0;
      head[119:0] = seed[119:0];
      head[245:236] = 10'(i);
      head[253:246] = label;
      tail = '0;
      tail[167:162] = 6'd63;
      tail[181:175] = 7'(63 - ROWS[i]);
      tail[245:236] = 10'(i);
      tail[253:246] = label;
      tail[255:254] = 2'd1;
      expect_head[key] = head;
      expect_tail[key] = tail;
      expect_head_mask[key] = {28'hFFFFFFF, 108'd0, 120'hFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF};
      expect_tail_mask[key] = {94'h3FFFFFFFFFFFFFFFFFFFFFFF, 162'd0};
      job.steps += longint'(63 - ROWS[i]);
      expect_sequence[label].push_front(i);
    end
    send_seeds.push_back({2'd1, 26'd0, label, 220'd0});
    expect_end[label] = {2'd2, label, 246'd6};
    jobs.push_back(job);
    return jobs.size() - 1;
  endfunction

  // Cluster stream driver
  function automatic logic [127:0] cluster_word(input int job, input int k);
    if (jobs[job].source == PROBE) return '1;
    return cluster_store[512 * jobs[job].source + k];
  endfunction

  function automatic void note_cluster(input int job, input int k, input longint accept_cycle);
    logic [7:0] label;
    logic [7:0] previous;
    label = jobs[job].label;
    if (k == 0) begin
      previous = label - 8'd2;
      if (label_state[previous] == PENDING && label_loaded[previous] && !label_closed[previous]) begin
        fail($sformatf("event %0d loaded into the buffer of event %0d before that event was closed", label, previous));
      end
      label_started[label] = 1'b1;
      label_first_beat_cycle[label] = accept_cycle;
      loader_newest = label;
      loader_newest_valid = 1'b1;
      loader_newest_cycle = accept_cycle;
    end
    if (k == 511) begin
      label_loaded[label] = 1'b1;
      label_loaded_cycle[label] = accept_cycle;
    end
  endfunction

  // Last flag of a cluster beat
  function automatic bit last_flag(input int job, input int k);
    case (jobs[job].framing)
      LAST_MISSING: return 1'b0;
      LAST_EARLY: return k == 100 || k == 511;
      default: return k == 511;
    endcase
  endfunction

  task automatic offer_cluster(input logic [127:0] word, input logic [8:0] user, input bit last, input int epoch,
                               output bit accepted, output longint accept_cycle);
    cl_tdata = word;
    cl_tuser = user;
    cl_tlast = last;
    cl_tvalid = 1'b1;
    accepted = 1'b0;
    accept_cycle = 0;
    while (!accepted && core_epoch == epoch) begin
      @(posedge clk);
      accepted = cl_tready;
      accept_cycle = cycle;
      #(drive_delay);
    end
  endtask

  task automatic send_dropped_clusters(input int job, input int first);
    bit accepted;
    longint accept_cycle;
    int epoch;
    epoch = core_epoch;
    $display("sending beats %0d to 511 of event %0d after the reset, to be dropped", first, jobs[job].label);
    for (int k = first; k < 512; k++) begin
      offer_cluster(cluster_word(job, k), {1'b0, jobs[job].label}, k == 511, epoch, accepted, accept_cycle);
      if (!accepted) return;
    end
  endtask

  task automatic send_event_clusters(input int job, output bit advance);
    bit accepted;
    longint accept_cycle;
    int epoch;
    epoch = core_epoch;
    advance = 1'b1;
    $display("loading event %0d, cycle %0d", jobs[job].label, cycle);
    for (int k = 0; k < 512; k++) begin
      cluster_beat = k;
      if (cluster_gaps && $urandom_range(7, 0) == 0) begin
        cl_tvalid = 1'b0;
        repeat ($urandom_range(4, 1)) @(posedge clk);
        #(drive_delay);
      end
      accepted = 1'b0;
      if (core_epoch == epoch) begin
        offer_cluster(cluster_word(job, k), {k == 0, jobs[job].label}, last_flag(job, k), epoch, accepted, accept_cycle);
      end
      if (accepted) begin
        note_cluster(job, k, accept_cycle);
      end else begin
        if (k == 0) begin
          advance = 1'b0;
          return;
        end
        if (resend_remainder) send_dropped_clusters(job, k);
        return;
      end
    end
    cl_tvalid = 1'b0;
  endtask

  task automatic cluster_driver();
    bit advance;
    int job;
    int waited;
    job = 0;
    @(posedge clk);
    #(drive_delay);
    while (job < jobs.size()) begin
      cluster_job = job;
      cluster_beat = 0;
      if (label_state[jobs[job].label] == CLEARED) begin
        job++;
        continue;
      end
      while (jobs[job].after_reset && !late_release) begin
        @(posedge clk);
        #(drive_delay);
      end
      while (jobs[job].hold_clusters && cluster_round < jobs[job].round) begin
        @(posedge clk);
        #(drive_delay);
      end
      while (jobs[job].clusters_after_previous && label_state[jobs[job - 1].label] == PENDING) begin
        @(posedge clk);
        #(drive_delay);
      end
      if (jobs[job].clusters_after_seeds) begin
        waited = 0;
        while (!(seed_job > job || (seed_job == job && (seed_index >= 1 || waited >= 64)))) begin
          @(posedge clk);
          if (seed_job == job) waited++;
          #(drive_delay);
        end
        repeat (40) @(posedge clk);
        #(drive_delay);
      end
      send_event_clusters(job, advance);
      if (advance) job++;
    end
    cl_tvalid = 1'b0;
    cluster_job = jobs.size();
  endtask

  // Seed link driver
  function automatic void check_held_beat();
    logic [7:0] label;
    bit loaded;
    bit dropped;
    if (!held_valid) return;
    label = held_beat[227:220];
    loaded = label_loaded[label] && label_loaded_cycle[label] < cycle;
    dropped = loader_newest_valid && loader_newest_cycle < cycle && newer_than(loader_newest, label);
    if (!loaded && !dropped) begin
      fail($sformatf("seed beat of event %0d left the input register before its clusters were loaded", label));
    end else if (!loaded && label_state[label] != CLEARED) begin
      fail($sformatf("seed beat of event %0d dropped although the event was sent whole", label));
    end
  endfunction

  // Rank a seed within its event, and queue it when it starts at row 63
  function automatic void note_seed_rank(input logic [7:0] label, input logic [255:0] beat);
    int key;
    key = int'(label) * 1024 + int'(beat[219:210]);
    seed_cycle[key] = cycle;
    seed_rank[key] = label_seed_total[label];
    if (beat[233:228] == 6'd63) begin
      if (label_first_final_row[label] < 0) label_first_final_row[label] = label_seed_total[label];
      final_row_keys[label].push_back(key);
    end
    label_seed_total[label]++;
  endfunction

  function automatic void note_seed(input logic [255:0] beat);
    logic [7:0] label;
    check_held_beat();
    label = beat[227:220];
    label_started[label] = 1'b1;
    if (beat[255:254] == 2'd0) note_seed_rank(label, beat);
    if (beat[255:254] == 2'd1) label_closed[label] = 1'b1;
    held_beat = beat;
    held_valid = 1'b1;
  endfunction

  task automatic send_seed(input logic [255:0] beat);
    bit accepted;
    seed_data = beat;
    seed_valid = 1'b1;
    accepted = 1'b0;
    while (!accepted) begin
      @(posedge clk);
      accepted = seed_ready;
      if (accepted) note_seed(beat);
      #(drive_delay);
    end
    seed_valid = 1'b0;
  endtask

  // Control reset pulse of the shortest legal length, after the given delay
  task automatic control_reset_after(input int delay, input logic [7:0] label);
    #(delay);
    axi_rst_n = 1'b0;
    note_control_reset();
    label_fall_time[label] = $time;
    #1;
    if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) fail("AXI handshake output high just after axi_rst_n fell");
    #(8 * period_ps - 1);
    axi_rst_n = 1'b1;
    sweep_reset_done = 1'b1;
  endtask

  // Read STATUS until the buffer of a swept event reads full. The settings copy is timed from the seed-link beat only
  // when the beat finds its buffer full, so the sweep's rule rests on this.
  task automatic wait_buffer_full(input logic [7:0] label);
    logic [31:0] value;
    logic [1:0] state;
    int reads;
    reads = 0;
    axi_acquire();
    do begin
      read_register(REG_STATUS, value);
      state = value[2 * (label % 2) +: 2];
      reads++;
    end while (state != 2'd2 && reads < 16);
    axi_release();
    if (state != 2'd2) fail($sformatf("buffer of event %0d reads state %0d after %0d STATUS reads, expected full", label, state, reads));
  endtask

  // First seed-link beat of a swept event, offered to meet rule 1 at once, SWEEP_LEAD cycles after the reference edge
  task automatic send_swept_beat(input int job, input logic [255:0] beat);
    logic [7:0] label;
    int fall;
    label = jobs[job].label;
    fall = jobs[job].fall_ps;
    while (!label_loaded[label]) @(posedge clk);
    wait_buffer_full(label);
    repeat (8) @(posedge clk);
    do @(posedge clk); while (axi_clk != (jobs[job].phase == 0));
    sweep_reset_done = 1'b0;
    fork
      control_reset_after(fall, label);
    join_none
    repeat (SWEEP_LEAD - 1) @(posedge clk);
    #(drive_delay);
    send_seed(beat);
    label_taken_time[label] = $time - drive_delay;
  endtask

  task automatic write_settings(input logic [5:0][31:0] values);
    bit ok;
    axi_acquire();
    settings_current = values;
    for (int i = 0; i < 6; i++) axi_write(12'h004 + 12'(4 * i), values[i], 4'hF, ok);
    axi_release();
  endtask

  task automatic seed_driver();
    @(posedge clk);
    #(drive_delay);
    for (int job = 0; job < jobs.size(); job++) begin
      if (jobs[job].after_previous && job > 0) begin
        while (label_state[jobs[job - 1].label] == PENDING || !label_loaded[jobs[job].label]) @(posedge clk);
        #(drive_delay);
      end
      while (jobs[job].after_reset && !late_release) begin
        @(posedge clk);
        #(drive_delay);
      end
      if (jobs[job].after_round) begin
        wait_jobs(job);
        repeat (16) @(posedge clk);
        #(drive_delay);
      end
      if (jobs[job].hold_track_link) begin
        $display("holding trk_ready low while event %0d takes its seeds", jobs[job].label);
        track_link_held = 1'b1;
      end
      write_settings(jobs[job].settings);
      seed_job = job;
      seed_index = 0;
      for (int b = 0; b < jobs[job].seed_count; b++) begin
        if (seed_gaps && $urandom_range(3, 0) == 0) begin
          repeat ($urandom_range(6, 1)) @(posedge clk);
          #(drive_delay);
        end
        seed_index = b;
        if (jobs[job].hold_end && b == jobs[job].seed_count - 1) begin
          while (!end_release) begin
            @(posedge clk);
            #(drive_delay);
          end
          end_release = 1'b0;
        end
        if (jobs[job].sweep && b == 0) send_swept_beat(job, send_seeds[jobs[job].seed_first]);
        else send_seed(send_seeds[jobs[job].seed_first + b]);
      end
      if (jobs[job].sweep) begin
        while (!sweep_reset_done) @(posedge clk);
        repeat (4) @(posedge axi_clk);
        check_registers($sformatf("after the control reset of event %0d", jobs[job].label));
        @(posedge clk);
        #(drive_delay);
      end
      if (jobs[job].hold_track_link) begin
        repeat (400) @(posedge clk);
        #(drive_delay);
        track_link_held = 1'b0;
      end
      if (jobs[job].disturb_after_seeds) disturb_settings(jobs[job].label);
      if (jobs[job].control_reset_after_seeds) begin
        $display("control reset while event %0d runs", jobs[job].label);
        pulse_reset(1'b0, 1'b1, $urandom_range(1, 0), 0, 0);
        check_registers("after the control reset");
      end
    end
    seed_job = jobs.size();
  endtask

  // Drop trk_ready for 1 to 3 cycles in turn at a waiting head, tail or end-of-event beat, and in the cycle after a
  // tail. After the last tail of an event the link stays ready, so that the end-of-event beat gets its own fall.
  function automatic bit sweep_ready(input bit tail_taken, input int tail_label);
    int kind;
    int length;
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (!trk_ready) return 1'b1;
    if (tail_taken && label_received[tail_label] >= jobs[label_job[tail_label]].tracks) return 1'b1;
    if (tail_taken) kind = 2;
    else if (!trk_valid) return 1'b1;
    else if (trk_data[255:254] == 2'd0) kind = 0;
    else if (trk_data[255:254] == 2'd1) kind = 1;
    else kind = 3;
    length = ready_fall_total[kind] % 3;
    ready_falls[kind][length]++;
    ready_fall_total[kind]++;
    if (kind == 2 && trk_valid) ready_busy_falls++;
    ready_low_left = length;
    return 1'b0;
  endfunction

  // Track link ready
  task automatic trk_ready_driver();
    bit hold;
    bit tail_taken;
    int tail_label;
    hold = 1'b0;
    forever begin
      @(posedge clk);
      if (trk_valid && trk_ready && trk_data[255:254] == 2'd0 && hold_after_head) hold = 1'b1;
      if (!hold_after_head) hold = 1'b0;
      tail_taken = trk_valid && trk_ready && trk_data[255:254] == 2'd1;
      tail_label = int'(trk_data[253:246]);
      #(drive_delay);
      if (hold || track_link_held) trk_ready = 1'b0;
      else if (trk_mode == 0) trk_ready = 1'b1;
      else if (trk_mode == 1) trk_ready = $urandom_range(9, 0) < 6;
      else trk_ready = sweep_ready(tail_taken, tail_label);
    end
  endtask

  // AXI response ready
  task automatic axi_ready_driver();
    forever begin
      @(posedge axi_clk);
      #(drive_delay);
      if (axi_ready_held) continue;
      axil_bready = axi_random_ready ? $urandom_range(2, 0) != 0 : 1'b1;
      axil_rready = axi_random_ready ? $urandom_range(2, 0) != 0 : 1'b1;
    end
  endtask

  // AXI master
  task automatic axi_acquire();
    while (axi_lock) @(posedge axi_clk);
    axi_lock = 1'b1;
  endtask

  function automatic void axi_release();
    axi_lock = 1'b0;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int i;
    if (address[11:2] < 10'd1 || address[11:2] > 10'd6) return;
    i = int'(address[11:2]) - 1;
    for (int b = 0; b < 4; b++) if (strobe[b]) shadow[i][8*b +: 8] = data[8*b +: 8];
  endfunction

  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                            input bit together, output logic [31:0] read_data, output int write_edge,
                            output int read_edge, output bit ok);
    int epoch;
    int edges;
    int aw_wait;
    int w_wait;
    int ar_wait;
    int b_first;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    epoch = axi_epoch;
    aw_wait = (axi_jitter && !together) ? $urandom_range(2, 0) : 0;
    w_wait = (axi_jitter && !together) ? $urandom_range(2, 0) : 0;
    ar_wait = (axi_jitter && !together) ? $urandom_range(1, 0) : 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_edge = -1;
    read_edge = -1;
    b_first = -1;
    edges = 0;
    read_data = '0;
    ok = 1'b0;
    @(posedge axi_clk);
    #(drive_delay);
    if (axi_epoch != epoch || !axi_rst_n) return;
    axil_awaddr = write_address;
    axil_wdata = write_data;
    axil_wstrb = strobe;
    axil_araddr = read_address;
    while (!(b_done && r_done)) begin
      axil_awvalid = !aw_done && edges >= aw_wait;
      axil_wvalid = !w_done && edges >= w_wait;
      axil_arvalid = !ar_done && edges >= ar_wait;
      @(posedge axi_clk);
      edges++;
      if (axi_epoch != epoch) break;
      if (!b_done && axil_bvalid) begin
        if (write_edge < 0) fail($sformatf("B beat before the write to %h arrived", write_address));
        if (b_first < 0) begin
          b_first = edges;
          if (write_edge >= 0 && b_first - write_edge > 2) fail($sformatf("B beat %0d cycles after the write to %h arrived", b_first - write_edge, write_address));
        end
        if (axil_bready) begin
          b_done = 1'b1;
          if (axil_bresp != 2'd0) fail($sformatf("write to %h answered with response %0d", write_address, axil_bresp));
        end
      end
      if (!r_done && axil_rvalid) begin
        if (read_edge < 0) fail($sformatf("R beat before the read of %h was accepted", read_address));
        if (axil_rready) begin
          r_done = 1'b1;
          read_data = axil_rdata;
          if (axil_rresp != 2'd0) fail($sformatf("read of %h answered with response %0d", read_address, axil_rresp));
        end
      end
      if (axil_awvalid && axil_awready) aw_done = 1'b1;
      if (axil_wvalid && axil_wready) w_done = 1'b1;
      if (axil_arvalid && axil_arready && read_edge < 0) begin
        ar_done = 1'b1;
        read_edge = edges;
        r_outstanding++;
      end
      if (do_write && aw_done && w_done && write_edge < 0) begin
        write_edge = edges;
        b_outstanding++;
      end
      #(drive_delay);
      if (edges > 400) begin
        fail($sformatf("AXI access to %h timed out", do_write ? write_address : read_address));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    ok = b_done && r_done && axi_epoch == epoch;
    if (ok && do_write) shadow_write(write_address, write_data, strobe);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit ok);
    logic [31:0] unused_data;
    int write_edge;
    int read_edge;
    axi_access(1'b1, address, data, strobe, 1'b0, 12'd0, 1'b0, unused_data, write_edge, read_edge, ok);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    int write_edge;
    int read_edge;
    axi_access(1'b0, 12'd0, 32'd0, 4'd0, 1'b1, address, 1'b0, data, write_edge, read_edge, ok);
  endtask

  // Read several registers, each AR offered as soon as the one before is taken, without waiting for its R
  task automatic axi_read_queue(input logic [11:0] addresses [$], output logic [31:0] values [$], output bit ok);
    int epoch;
    int edges;
    int taken;
    int answered;
    epoch = axi_epoch;
    values.delete();
    taken = 0;
    answered = 0;
    edges = 0;
    ok = 1'b0;
    @(posedge axi_clk);
    #(drive_delay);
    if (axi_epoch != epoch || !axi_rst_n) return;
    while (answered < addresses.size() && axi_epoch == epoch) begin
      axil_arvalid = taken < addresses.size();
      if (axil_arvalid) axil_araddr = addresses[taken];
      @(posedge axi_clk);
      edges++;
      if (axi_epoch != epoch) break;

      // Collect the R beats in the order of the reads
      if (axil_rvalid && axil_rready) begin
        if (answered >= taken) begin
          fail("R beat with none of the queued reads waiting");
        end else begin
          if (axil_rresp != 2'd0) fail($sformatf("read of %h answered with response %0d", addresses[answered], axil_rresp));
          values.push_back(axil_rdata);
          answered++;
        end
      end
      if (axil_arvalid && axil_arready) begin
        taken++;
        r_outstanding++;
      end

      #(drive_delay);
      if (edges > 400) begin
        fail($sformatf("%0d queued reads timed out with %0d answered", addresses.size(), answered));
        break;
      end
    end
    axil_arvalid = 1'b0;
    ok = answered == addresses.size() && axi_epoch == epoch;
  endtask

  // Read one register, failing on an aborted access
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok) fail($sformatf("read of %h did not complete", address));
  endtask

  // Write and read one register, both offered in the same cycle
  task automatic write_read_together(input logic [11:0] address, input logic [31:0] data, input string when);
    logic [31:0] old_value;
    logic [31:0] value;
    int write_edge;
    int read_edge;
    int i;
    bit ok;
    i = int'(address[11:2]) - 1;
    old_value = shadow[i];
    axi_access(1'b1, address, data, 4'hF, 1'b1, address, 1'b1, value, write_edge, read_edge, ok);
    if (!ok) begin
      fail($sformatf("write and read of %h %s did not complete", address, when));
      return;
    end
    if (read_edge <= write_edge && ((value ^ old_value) & FIELD_MASKS[i]) != 0) begin
      fail($sformatf("read of %h in the cycle of its write %s returned %h, expected the old value %h", address, when, value, old_value));
    end
    if (read_edge >= write_edge + 2 && ((value ^ data) & FIELD_MASKS[i]) != 0) begin
      fail($sformatf("read of %h after its write %s returned %h, expected %h", address, when, value, data));
    end
  endtask

  // Register checks
  task automatic check_registers(input string when);
    logic [31:0] value;
    axi_acquire();
    read_register(REG_ID, value);
    if (value[31:8] != 24'h4B5446 || int'(value[7:0]) != multipliers) fail($sformatf("ID reads %h %s", value, when));
    for (int i = 0; i < 6; i++) begin
      read_register(12'h004 + 12'(4 * i), value);
      if (((value ^ shadow[i]) & FIELD_MASKS[i]) != 0) begin
        fail($sformatf("register %h reads %h %s, expected %h", 12'h004 + 12'(4 * i), value, when, shadow[i] & FIELD_MASKS[i]));
      end
    end
    axi_release();
  endtask

  task automatic check_counters_clear(input string when);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      read_register(REG_STEP_COUNT + 12'(4 * i), value);
      if (value != 0) fail($sformatf("counter %h reads %0d %s, expected 0", REG_STEP_COUNT + 12'(4 * i), value, when));
    end
  endtask

  // Background control traffic
  task automatic axi_noise_driver();
    logic [31:0] value;
    logic [31:0] values [$];
    logic [11:0] address;
    logic [11:0] addresses [$];
    int kind;
    bit ok;
    forever begin
      repeat ($urandom_range(100, 12)) @(posedge axi_clk);
      if (!axi_noise || axi_reserved || axi_lock) continue;
      axi_acquire();
      kind = $urandom_range(5, 0);
      if (kind < 3) begin
        addresses.delete();
        repeat ($urandom_range(3, 1)) addresses.push_back(12'(4 * $urandom_range(11, 0)));
        axi_read_queue(addresses, values, ok);
        for (int n = 0; ok && n < values.size(); n++) begin
          address = addresses[n];
          value = values[n];
          if (address == REG_ID && value[31:8] != 24'h4B5446) fail($sformatf("ID reads %h", value));
          if (address >= 12'h004 && address <= 12'h018 && ((value ^ shadow[address[11:2] - 1]) & FIELD_MASKS[address[11:2] - 1]) != 0) begin
            fail($sformatf("register %h reads %h, expected %h", address, value, shadow[address[11:2] - 1] & FIELD_MASKS[address[11:2] - 1]));
          end
        end
      end else if (kind < 5) begin
        address = 12'(4 * $urandom_range(1023, 13));
        axi_write(address, $urandom, 4'($urandom_range(15, 0)), ok);
        axi_read(address, value, ok);
        if (ok && value != 0) fail($sformatf("unmapped address %h reads %h", address, value));
      end else begin
        axi_write(REG_ID, $urandom, 4'hF, ok);
        axi_read(REG_ID, value, ok);
        if (ok && (value[31:8] != 24'h4B5446 || int'(value[7:0]) != multipliers)) fail($sformatf("ID reads %h after a write to it", value));
      end
      axi_release();
    end
  endtask

  // Requests behind a waiting response. These tasks drive axil_bready and axil_rready in place of the ready driver,
  // so they run with the port held and axi_ready_held set.

  // Offer one request and wait for the edge that takes it, W following AW by the given number of cycles
  task automatic offer_request(input bit write, input logic [11:0] address, input logic [31:0] data, input int apart,
                               input bit behind, output bit ok);
    bit address_done;
    bit data_done;
    int edges;
    address_done = 1'b0;
    data_done = !write;
    edges = 0;
    if (write) begin
      axil_awaddr = address;
      axil_wdata = data;
      axil_wstrb = 4'hF;
    end else begin
      axil_araddr = address;
    end
    while (!(address_done && data_done) && edges < 12) begin
      axil_awvalid = write && !address_done;
      axil_wvalid = write && !data_done && edges >= apart;
      axil_arvalid = !write && !address_done;
      @(posedge axi_clk);
      edges++;

      // Require the earlier response to wait at every edge that may take this request
      if (behind && !(write ? axil_bvalid && !axil_bready : axil_rvalid && !axil_rready)) begin
        fail($sformatf("the earlier %s response stopped waiting before the %s of %h was taken", write ? "B" : "R",
                       write ? "write" : "read", address));
      end

      if (write ? axil_awvalid && axil_awready : axil_arvalid && axil_arready) address_done = 1'b1;
      if (write && axil_wvalid && axil_wready) data_done = 1'b1;
      #(drive_delay);
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    ok = address_done && data_done;
    if (ok && write) b_outstanding++;
    if (ok && !write) r_outstanding++;
  endtask

  // Wait up to the given number of edges for a response to be offered
  task automatic wait_response(input bit write, input int limit);
    int edges;
    edges = 0;
    while (!(write ? axil_bvalid : axil_rvalid) && edges < limit) begin
      @(posedge axi_clk);
      #(drive_delay);
      edges++;
    end
  endtask

  // Take the waiting response at the next edge
  task automatic take_response(input bit write, output logic [31:0] data);
    if (write) axil_bready = 1'b1;
    else axil_rready = 1'b1;
    @(posedge axi_clk);
    data = axil_rdata;
    if (write && axil_bresp != 2'd0) fail($sformatf("held write answered with response %0d", axil_bresp));
    if (!write && axil_rresp != 2'd0) fail($sformatf("held read answered with response %0d", axil_rresp));
    #(drive_delay);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Two requests of one kind, the second taken while the response of the first waits. That response is held for
  // the given number of cycles after the second is taken. The second must be carried out at the edge that takes
  // the first response, so its own response is offered from that edge on.
  task automatic held_pair(input bit write, input logic [11:0] first_address, input logic [31:0] first_data,
                           input logic [11:0] second_address, input logic [31:0] second_data, input int hold,
                           output logic [31:0] first_read, output logic [31:0] second_read, output bit ok);
    string kind;
    string response;
    bit taken;
    kind = write ? "write" : "read";
    response = write ? "B" : "R";
    ok = 1'b0;
    first_read = '0;
    second_read = '0;

    // Send the first request and let its response wait
    offer_request(write, first_address, first_data, 0, 1'b0, taken);
    if (!taken) begin
      fail($sformatf("first %s of %h was not taken within 12 cycles", kind, first_address));
      return;
    end
    wait_response(write, 4);
    if (!(write ? axil_bvalid : axil_rvalid)) begin
      fail($sformatf("no %s for the %s of %h within 4 cycles", response, kind, first_address));
      return;
    end

    // Send the second request behind the waiting response
    offer_request(write, second_address, second_data, write ? 2 : 0, 1'b1, taken);
    if (!taken) begin
      fail($sformatf("%s of %h was not taken within 12 cycles while the %s of the %s of %h waited", kind, second_address,
                     response, kind, first_address));
      return;
    end

    // Hold the first response
    repeat (hold) @(posedge axi_clk);
    #(drive_delay);

    // Take the first response and expect the second one from that edge on
    take_response(write, first_read);
    if (!(write ? axil_bvalid : axil_rvalid)) begin
      fail($sformatf("no %s for the %s of %h taken behind a waiting %s, at the edge that took that %s", response, kind,
                     second_address, response, response));
      wait_response(write, 8);
      if (!(write ? axil_bvalid : axil_rvalid)) begin
        fail($sformatf("the %s of %h taken behind a waiting %s was never answered", kind, second_address, response));
        return;
      end
    end

    // Hold the second response for two cycles, then take it
    repeat (2) @(posedge axi_clk);
    #(drive_delay);
    take_response(write, second_read);

    // Expect no further response
    if (write) axil_bready = 1'b1;
    else axil_rready = 1'b1;
    repeat (6) begin
      @(posedge axi_clk);
      if (write ? axil_bvalid : axil_rvalid) fail($sformatf("a third %s after two %ss", response, kind));
    end
    #(drive_delay);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    ok = 1'b1;
  endtask

  // Write WINDOW twice, the second while the first B waits, then read ID and WINDOW, the second while the R of ID
  // waits. Each pair must be answered once per request and in order.
  task automatic held_response_check(input int hold);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] first_read;
    logic [31:0] second_read;
    bit ok;
    first_value = $urandom & FIELD_MASKS[0];
    second_value = first_value ^ 32'h5A5;
    $display("holding B and R for %0d cycles while a second request of each kind is taken, cycle %0d", hold, cycle);
    axi_ready_held = 1'b1;
    @(posedge axi_clk);
    #(drive_delay);
    axil_bready = 1'b0;
    axil_rready = 1'b0;

    // Write behind a waiting B
    held_pair(1'b1, REG_WINDOW, first_value, REG_WINDOW, second_value, hold, first_read, second_read, ok);
    if (ok) begin
      shadow_write(REG_WINDOW, first_value, 4'hF);
      shadow_write(REG_WINDOW, second_value, 4'hF);
      $display("two writes of WINDOW answered in turn, the second taken behind a B held for %0d cycles", hold);
    end

    // Read behind a waiting R
    if (ok) held_pair(1'b0, REG_ID, 32'd0, REG_WINDOW, 32'd0, hold, first_read, second_read, ok);
    if (ok) begin
      if (first_read[31:8] != 24'h4B5446 || int'(first_read[7:0]) != multipliers) begin
        fail($sformatf("first of two held reads, of ID, returned %h", first_read));
      end
      if (((second_read ^ second_value) & FIELD_MASKS[0]) != 0) begin
        fail($sformatf("read of WINDOW behind a waiting R returned %h, expected %h from the later of two writes", second_read,
                       second_value));
      end
      $display("reads of ID and WINDOW behind a held R returned %h and %h", first_read, second_read);
    end

    // Drain whatever a failed pair left
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    repeat (4) @(posedge axi_clk);
    #(drive_delay);
    axi_ready_held = 1'b0;
  endtask

  // Register writes while an event runs
  task automatic disturb_settings(input logic [7:0] label);
    logic [31:0] value;
    logic [11:0] address;
    int write_edge;
    int read_edge;
    bit ok;
    $display("writing the settings registers while event %0d runs", label);
    axi_acquire();
    for (int n = 0; n < 12; n++) begin
      address = 12'h004 + 12'(4 * $urandom_range(5, 0));
      axi_write(address, $urandom, 4'($urandom_range(15, 1)), ok);
    end
    for (int i = 0; i < 6; i++) begin
      address = 12'h004 + 12'(4 * i);
      axi_access(1'b1, address, $urandom, 4'hF, 1'b0, 12'd0, 1'b0, value, write_edge, read_edge, ok);
      read_register(address, value);
      if (((value ^ shadow[i]) & FIELD_MASKS[i]) != 0) fail($sformatf("register %h reads %h after a write of %h", address, value, shadow[i]));
    end
    write_read_together(REG_WINDOW, $urandom, "during an event");
    held_response_check($urandom_range(6, 3));
    axi_release();
  endtask

  // Reset pulse at the shortest legal length, starting inside a clk cycle of the given phase
  task automatic pulse_reset(input bit core, input bit control, input int phase, input int stagger, input int fixed_offset);
    int offset;
    do @(posedge clk); while (axi_clk != (phase == 0));
    offset = fixed_offset > 0 ? fixed_offset : $urandom_range(period_ps - 20, 20);
    if (offset > drive_delay - 5 && offset < drive_delay + 5) offset = drive_delay + 9;
    if (offset > period_ps / 2 - 5 && offset < period_ps / 2 + 5) offset = period_ps / 2 + 9;
    #(offset);
    $display("%s%s reset at cycle %0d, phase %0d, offset %0d ps", core ? "core" : "", control ? " control" : "", cycle, phase, offset);
    if (core) begin
      rst_n = 1'b0;
      note_core_reset();
    end
    if (control && stagger > 0) #(stagger * period_ps);
    if (control) begin
      axi_rst_n = 1'b0;
      note_control_reset();
    end
    #1;
    if (core && (cl_tready || seed_ready || trk_valid)) fail("core handshake output high just after rst_n fell");
    if (control && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)) fail("AXI handshake output high just after axi_rst_n fell");
    #(8 * period_ps - 1 - stagger * period_ps);
    if (core) rst_n = 1'b1;
    if (control && stagger > 0) #(stagger * period_ps);
    if (control) axi_rst_n = 1'b1;
  endtask

  // A core reset also empties the seed input register, so every event with a beat taken is cleared
  function automatic void note_core_reset();
    int voided;
    core_epoch++;
    voided = 0;
    foreach (jobs[j]) begin
      if (label_state[jobs[j].label] == PENDING && label_started[jobs[j].label]) begin
        label_state[jobs[j].label] = CLEARED;
        cleared_events++;
        voided++;
      end
    end
    for (int l = 0; l < 256; l++) begin
      label_loaded[l] = 1'b0;
      final_row_keys[l].delete();
    end
    link_event[0] = -1;
    link_event[1] = -1;
    loader_newest_valid = 1'b0;
    held_valid = 1'b0;
    head_pending = 1'b0;
    last_beat_label = -1;
    acc_steps = 0;
    acc_hits = 0;
    acc_tracks = 0;
    base_low = 0;
    base_high = 0;
    counts_exact = 1'b1;
    $display("core reset clears %0d events in flight", voided);
  endfunction

  function automatic void note_control_reset();
    axi_epoch++;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    b_outstanding = 0;
    r_outstanding = 0;
    for (int i = 0; i < 6; i++) shadow[i] = DEFAULTS[i];
  endfunction

  // Scenario helpers
  task automatic wait_jobs(input int count);
    bit busy;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int j = 0; j < count && j < jobs.size(); j++) if (label_state[jobs[j].label] == PENDING) busy = 1'b1;
    end while (busy);
  endtask

  task automatic wait_mid_loading(input int target, input int beat);
    while (!(cluster_job >= target && cluster_beat >= beat && cluster_beat < 300 && seed_index <= 1 && seed_job == cluster_job)) begin
      @(posedge clk);
      if (cluster_job >= jobs.size()) begin
        fail("reset scenario found no event loading");
        return;
      end
    end
  endtask

  // Core and control resets in mid-traffic, with a command in flight
  task automatic reset_scenario(input int round, input bit core, input bit control);
    logic [31:0] value;
    longint old_count;
    longint new_count;
    logic [5:0][31:0] pattern;
    longint start_cycle;
    longint window;
    int stagger;
    bit ok;
    bit pending_command;
    pending_command = !(control && !core && round % 2 == 0);

    // Set the command toggle well ahead of a control reset with no command in flight
    if (control && !core && round == 2) begin
      axi_reserved = 1'b1;
      axi_acquire();
      start_cycle = cycle;
      read_register(REG_STEP_COUNT, value);
      old_count = longint'(value);
      axi_write(REG_COMMAND, 32'd1, 4'hF, ok);
      repeat (16) @(posedge clk);
      read_register(REG_STEP_COUNT, value);
      new_count = longint'(value);
      window = (cycle - start_cycle) * 2 / issue_interval + 2;
      if (new_count > window) fail($sformatf("COMMAND did not clear STEP_COUNT: %0d before, %0d after", old_count, new_count));
      base_low += old_count;
      base_high += old_count + window;
      counts_exact = 1'b0;
      axi_release();
      axi_reserved = 1'b0;
    end

    wait_mid_loading(1 + 3 * round, $urandom_range(150, 40));
    axi_reserved = 1'b1;
    axi_acquire();
    $display("reset round %0d: core %0d control %0d", round, core, control);
    start_cycle = cycle;
    read_register(REG_STEP_COUNT, value);
      old_count = longint'(value);
    if (core) begin
      for (int i = 0; i < 6; i++) pattern[i] = DEFAULTS[i] ^ (32'h15 << i);
      for (int i = 0; i < 6; i++) axi_write(12'h004 + 12'(4 * i), pattern[i], 4'hF, ok);
    end
    if (pending_command) axi_write(REG_COMMAND, 32'd1, 4'hF, ok);

    // Keep a read in flight across the reset
    flight_done = 1'b0;
    fork
      begin
        logic [31:0] ignored;
        axi_read(REG_STATUS, ignored, flight_ok);
        flight_done = 1'b1;
      end
    join_none
    repeat (round) @(posedge clk);
    resend_remainder = round % 2 == 0;
    stagger = round >= 2 && core && control ? 1 : 0;

    // Drop rst_n 100 ps ahead of an axi_clk edge in the last core-only round
    pulse_reset(core, control, round % 2, stagger, core && !control && round == 3 ? period_ps - 100 : 0);
    while (!flight_done) @(posedge axi_clk);
    if (!control && !flight_ok) fail("AXI read in flight across the core reset did not complete");
    if (control) begin
      write_read_together(REG_WINDOW, 32'd51, "in the first cycle after the control reset");
      read_register(REG_WINDOW, value);
      if ((value & 32'hFFF) != 32'd51) fail($sformatf("WINDOW reads %h after the first write following the control reset", value));
      shadow[0] = 32'd51;
    end
    for (int i = 0; i < 6; i++) begin
      read_register(12'h004 + 12'(4 * i), value);
      if (((value ^ shadow[i]) & FIELD_MASKS[i]) != 0) begin
        fail($sformatf("register %h reads %h after the reset, expected %h", 12'h004 + 12'(4 * i), value, shadow[i] & FIELD_MASKS[i]));
      end
    end
    if (core) check_counters_clear("after the core reset");
    for (int i = 0; i < 6; i++) axi_write(12'h004 + 12'(4 * i), settings_current[i], 4'hF, ok);
    // Hold STEP_COUNT to a range when a command in flight may or may not have cleared it
    if (control && !core) begin
      repeat (32) @(posedge clk);
      read_register(REG_STEP_COUNT, value);
      new_count = longint'(value);
      window = (cycle - start_cycle) * 2 / issue_interval + 2;
      if (!pending_command) begin
        if (new_count < old_count) fail($sformatf("STEP_COUNT fell from %0d to %0d across a control reset with no command", old_count, new_count));
      end else if (new_count >= old_count && new_count <= window) begin
        base_high += old_count + window;
        counts_exact = 1'b0;
      end else if (new_count <= window) begin
        base_low += old_count;
        base_high += old_count + window;
        counts_exact = 1'b0;
      end else if (new_count < old_count) begin
        fail($sformatf("STEP_COUNT %0d after the control reset, %0d before it", new_count, old_count));
      end
      $display("STEP_COUNT %0d before the command, %0d after the control reset", old_count, new_count);
    end
    axi_release();
    axi_reserved = 1'b0;
    resend_remainder = 1'b0;
  endtask

  // Core reset between a head and its tail
  task automatic head_tail_reset(input int job);
    hold_after_head = 1'b1;
    while (!(head_pending && pending_key / 1024 >= int'(jobs[job].label) && !trk_ready)) @(posedge clk);
    repeat (3) @(posedge clk);
    $display("core reset between the head and the tail of event %0d seed %0d", pending_key / 1024, pending_key % 1024);
    pulse_reset(1'b1, 1'b0, $urandom_range(1, 0), 0, 0);
    hold_after_head = 1'b0;
  endtask

  // Release order of the two buffers
  task automatic check_release_order(input logic [7:0] older, input logic [7:0] empty);
    logic [31:0] status;
    bit seen;
    int position;
    while (label_state[older] == PENDING && label_state[empty] == PENDING) @(posedge clk);
    if (label_state[older] != PENDING) begin
      fail($sformatf("event %0d with no tracks ended after event %0d", empty, older));
      return;
    end
    position = 2 * int'(empty[0]);
    seen = 1'b0;
    while (label_state[older] == PENDING && !seen) begin
      axi_acquire();
      read_register(REG_STATUS, status);
      axi_release();
      if (status[position +: 2] == 2'd0) seen = 1'b1;
    end
    if (!seen) fail($sformatf("buffer of event %0d was not free before event %0d ended", empty, older));
    else $display("buffer %0d released while event %0d still runs", empty[0], older);
  endtask

  // Wait a bounded time for two events to end, and stop the run if one never does
  task automatic wait_pair_ended(input logic [7:0] first, input logic [7:0] second, input int limit);
    int waited;
    waited = 0;
    while ((label_state[first] == PENDING || label_state[second] == PENDING) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (label_state[first] == PENDING) fail($sformatf("event %0d sent no end-of-event beat within %0d cycles of the link release", first, limit));
    if (label_state[second] == PENDING) fail($sformatf("event %0d sent no end-of-event beat within %0d cycles of the link release", second, limit));
    if (label_state[first] == PENDING || label_state[second] == PENDING) begin
      $display("BENCH FAIL: %0d errors, an end-of-event beat was lost", errors);
      $fatal(1, "end-of-event beat lost");
    end
  endtask

  // Read STATUS and check that both buffers drain
  task automatic expect_draining(input logic [7:0] first, input logic [7:0] second, input string when);
    logic [31:0] status;
    axi_acquire();
    read_register(REG_STATUS, status);
    axi_release();
    if (status[2 * int'(first[0]) +: 2] != 2'd3 || status[2 * int'(second[0]) +: 2] != 2'd3) begin
      fail($sformatf("STATUS reads %h %s, expected both buffers draining", status, when));
    end
  endtask

  // End-of-event beat that falls due while the other event's head and tail wait on a held link
  task automatic end_behind_pair(input int round, input int first_job);
    logic [7:0] older;
    logic [7:0] newer;
    longint release_cycle;
    older = jobs[first_job].label;
    newer = jobs[first_job + 1].label;

    // Hold the link once the short event has sent its track
    while (label_received[newer] == 0) @(posedge clk);
    if (label_received[older] != 0) begin
      fail($sformatf("event %0d sent its track before event %0d, so overlap round %0d has no overlap", older, newer, round));
      end_release = 1'b1;
      return;
    end
    track_link_held = 1'b1;

    // Close the short event while the long event's head waits
    while (!(trk_valid && trk_data[255:254] == 2'd0 && trk_data[253:246] == older)) @(posedge clk);
    $display("overlap round %0d: head of event %0d waits on the link, closing event %0d, cycle %0d", round, older, newer, cycle);
    end_release = 1'b1;
    while (!label_closed[newer]) @(posedge clk);
    repeat (8) @(posedge clk);
    expect_draining(older, newer, $sformatf("with the end of event %0d due behind a waiting head", newer));
    if (!(trk_valid && trk_data[255:254] == 2'd0 && trk_data[253:246] == older)) fail($sformatf("head of event %0d no longer waits on the held link", older));

    // Release the link after a hold that differs in each round
    repeat (5 * round) @(posedge clk);
    track_link_held = 1'b0;
    release_cycle = cycle;
    wait_pair_ended(older, newer, 400);
    if (label_end_cycle[newer] <= label_last_tail_cycle[older]) begin
      fail($sformatf("end of event %0d at cycle %0d, ahead of the tail of event %0d at cycle %0d, whose head waited before the end fell due",
                     newer, label_end_cycle[newer], older, label_last_tail_cycle[older]));
    end
    $display("overlap round %0d: link released at cycle %0d, tail of event %0d at %0d, ends of events %0d and %0d at %0d and %0d", round,
             release_cycle, older, label_last_tail_cycle[older], newer, older, label_end_cycle[newer], label_end_cycle[older]);
  endtask

  // End-of-event beat that falls due while the other event's track is read, at each phase of the issue window
  task automatic end_beside_read(input int round, input int first_job, inout int behind);
    string order;
    logic [31:0] value;
    logic [7:0] first;
    logic [7:0] second;
    longint target;
    int phase;

    // Hold the link until both tracks have finished
    track_link_held = 1'b1;
    target = acc_steps + jobs[first_job].steps + jobs[first_job + 1].steps;

    // Poll STEP_COUNT with a gap, so that the seed driver can take the control port for its settings
    do begin
      repeat (32) @(posedge clk);
      axi_acquire();
      read_register(REG_STEP_COUNT, value);
      axi_release();
    end while (longint'(value) < target);
    repeat (100) @(posedge clk);
    if (!(trk_valid && trk_data[255:254] == 2'd0)) begin
      fail($sformatf("no head waits on the held link in overlap round %0d", round));
      track_link_held = 1'b0;
      return;
    end
    first = trk_data[253:246];
    second = first == jobs[first_job].label ? jobs[first_job + 1].label : jobs[first_job].label;
    expect_draining(first, second, "with two finished tracks on a held link");

    // Take one head and tail at a chosen phase, then hold the link over the next track read
    phase = round % int'(issue_interval);
    do @(posedge clk); while (int'(cycle % issue_interval) != phase);
    track_link_held = 1'b0;
    repeat (2) @(posedge clk);
    track_link_held = 1'b1;
    #(drive_delay + 1);
    if (label_received[first] != 1 || head_pending) fail($sformatf("two open link cycles did not take the head and tail of event %0d", first));
    repeat (12) @(posedge clk);
    track_link_held = 1'b0;
    wait_pair_ended(first, second, 400);

    // Tell whether the end of the first event waited for the read of the second
    order = "before";
    if (label_end_cycle[first] > head_cycle[int'(second) * 1024]) begin
      order = "after";
      behind++;
    end
    $display("overlap round %0d: phase %0d, end of event %0d at cycle %0d, %s the head of event %0d at %0d", round, phase, first,
             label_end_cycle[first], order, second, head_cycle[int'(second) * 1024]);
  endtask

  // End-of-event beats that fall due beside another event's tracks
  task automatic overlap_scenario(input int first_pair);
    int behind;
    int first_job;
    behind = 0;
    for (int r = 0; r < OVERLAP_TAIL_ROUNDS; r++) end_behind_pair(r, first_pair + 2 * r);
    for (int r = 0; r < OVERLAP_READ_ROUNDS; r++) begin
      first_job = first_pair + 2 * (OVERLAP_TAIL_ROUNDS + r);
      wait_jobs(first_job);
      end_beside_read(r, first_job, behind);
    end
    $display("%0d of %0d rounds held an end-of-event beat behind a track read", behind, OVERLAP_READ_ROUNDS);
    if (behind == 0) fail("no round had an end-of-event beat fall due during a track read");
  endtask

  // Step throughput, from STEP_COUNT read at two times while 64 tracks are in flight
  task automatic measure_throughput();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] steps;
    longint first_cycle;
    longint last_cycle;
    longint first_steps;
    longint last_steps;
    longint sample_cycle;
    bit have_first;
    have_first = 1'b0;
    last_cycle = 0;
    last_steps = 0;
    first_cycle = 0;
    first_steps = 0;
    while (cluster_job < jobs.size() || seed_job < jobs.size()) begin
      repeat (24) @(posedge axi_clk);
      axi_acquire();
      read_register(REG_STATUS, status_before);
      read_register(REG_STEP_COUNT, steps);
      sample_cycle = cycle;
      read_register(REG_STATUS, status_after);
      axi_release();
      if (status_before[10:4] == 7'd64 && status_after[10:4] == 7'd64) begin
        if (!have_first) begin
          first_cycle = sample_cycle;
          first_steps = longint'(steps);
          have_first = 1'b1;
        end
        last_cycle = sample_cycle;
        last_steps = longint'(steps);
      end
    end
    if (last_steps - first_steps < 100) begin
      fail($sformatf("steady state with 64 tracks in flight too short: %0d steps", last_steps - first_steps));
      return;
    end
    $display("steady state from cycle %0d to %0d, %0d steps", first_cycle, last_cycle, last_steps - first_steps);
    $display("FIGURE step_cycles %0.3f", real'(last_cycle - first_cycle) / real'(last_steps - first_steps));
  endtask

  // Step latency of a lone track
  task automatic measure_latency(input int short_job, input int long_job);
    logic [31:0] value;
    longint short_time;
    longint long_time;
    longint period;
    int short_key;
    int long_key;
    longint step_difference;
    short_key = int'(jobs[short_job].label) * 1024;
    long_key = int'(jobs[long_job].label) * 1024;
    if (!head_cycle.exists(short_key) || !head_cycle.exists(long_key) || !seed_cycle.exists(short_key) || !seed_cycle.exists(long_key)) begin
      fail("probe tracks missing, no step period");
      return;
    end
    short_time = head_cycle[short_key] - seed_cycle[short_key];
    long_time = head_cycle[long_key] - seed_cycle[long_key];
    step_difference = jobs[long_job].steps - jobs[short_job].steps;
    period = (long_time - short_time + step_difference / 2) / step_difference;
    axi_acquire();
    read_register(REG_LATENCY_MAX, value);
    axi_release();
    $display("lone track: %0d steps in %0d cycles, %0d steps in %0d cycles, step period %0d, LATENCY_MAX %0d, II %0d",
             jobs[short_job].steps, short_time, jobs[long_job].steps, long_time, period, value[5:0], issue_interval);
    if (value[5:0] == 0) fail("LATENCY_MAX is 0 after row steps");
    if (period < longint'(value[5:0]) || period >= longint'(value[5:0]) + issue_interval) begin
      fail($sformatf("step period %0d of a lone track outside LATENCY_MAX %0d to %0d", period, value[5:0], longint'(value[5:0]) + issue_interval - 1));
    end
    if (long_time - short_time - period * step_difference > issue_interval || period * step_difference - (long_time - short_time) > issue_interval) begin
      fail($sformatf("lone track steps not evenly spaced: %0d cycles for %0d steps", long_time - short_time, step_difference));
    end
    $display("FIGURE step_latency %0d", value[5:0]);
  endtask

  // Bench state at time zero, set in full since gate-level runs fill unset variables
  function automatic void clear_state();
    hold_after_head = 1'b0;
    axi_reserved = 1'b0;
    resend_remainder = 1'b0;
    cycle = 0;
    last_progress = 0;
    cycle_limit = 1000000;
    errors = 0;
    core_epoch = 0;
    axi_epoch = 0;
    axi_lock = 1'b0;
    axi_ready_held = 1'b0;
    flight_done = 1'b0;
    flight_ok = 1'b0;
    b_outstanding = 0;
    r_outstanding = 0;
    ar_offered_behind_r = 0;
    ar_taken_behind_r = 0;
    write_taken_behind_b = 0;
    cluster_job = 0;
    cluster_beat = 0;
    seed_job = 0;
    seed_index = 0;
    held_valid = 1'b0;
    held_beat = '0;
    loader_newest_valid = 1'b0;
    loader_newest = '0;
    loader_newest_cycle = 0;
    head_pending = 1'b0;
    pending_key = 0;
    last_beat_label = -1;
    interleaves = 0;
    link_event[0] = -1;
    link_event[1] = -1;
    final_row_checked = 0;
    buffer_checked = 0;
    checked_tracks = 0;
    checked_events = 0;
    cleared_events = 0;
    acc_steps = 0;
    acc_hits = 0;
    acc_tracks = 0;
    base_low = 0;
    base_high = 0;
    counts_exact = 1'b1;
    multipliers = 0;
    issue_interval = 1;
    source_count = 0;
    sweep_source = 0;
    line_source = 0;
    last_trk_waiting = 1'b0;
    last_trk_data = '0;
    last_trk_epoch = 0;
    last_b_waiting = 1'b0;
    last_r_waiting = 1'b0;
    last_rdata = '0;
    last_axi_epoch = 0;
    settings_current = '0;
    track_link_held = 1'b0;
    late_release = 1'b0;
    end_release = 1'b0;
    cluster_round = -1;
    swept_head = '0;
    sweep_reset_done = 1'b1;
    for (int phase = 0; phase < 2; phase++) for (int index = 0; index < 5; index++) sweep_points[phase][index] = 0;
    expect_framing = 1'b0;
    core_release_edges = 0;
    control_release_edges = 0;
    ready_low_left = 0;
    ready_busy_falls = 0;
    for (int kind = 0; kind < 4; kind++) begin
      ready_fall_total[kind] = 0;
      for (int length = 0; length < 3; length++) ready_falls[kind][length] = 0;
    end
    for (int i = 0; i < 6; i++) shadow[i] = DEFAULTS[i];
    for (int l = 0; l < 256; l++) begin
      label_job[l] = -1;
      label_state[l] = 0;
      label_received[l] = 0;
      label_started[l] = 1'b0;
      label_loaded[l] = 1'b0;
      label_loaded_cycle[l] = 0;
      label_closed[l] = 1'b0;
      label_first_beat_cycle[l] = 0;
      label_last_tail_cycle[l] = 0;
      label_end_cycle[l] = 0;
      label_lost[l] = 1'b0;
      label_set[l] = 0;
      label_fall_time[l] = 0;
      label_taken_time[l] = 0;
      expect_end[l] = '0;
      label_seed_total[l] = 0;
      label_first_final_row[l] = -1;
      final_row_keys[l].delete();
      expect_sequence[l].delete();
    end
  endfunction

  // Test setup
  task automatic configure();
    int job;
    trk_mode = 0;
    axi_random_ready = 1'b0;
    axi_jitter = 1'b0;
    cluster_gaps = 1'b0;
    seed_gaps = 1'b0;
    axi_noise = 1'b0;
    min_checked = 1;
    need_interleave = 1'b0;
    need_final_row_order = 1'b0;
    need_ready_phases = 1'b0;
    case (test_name)
      "workload": begin
        load_case("workload");
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[s]);
        min_checked = 2;
      end
      "latency": begin
        load_case("single");
        job = add_job(0, source_event[0]);
        job = add_probe(source_event[0] + 8'd1, 4);
        job = add_probe(source_event[0] + 8'd2, 0);
        min_checked = 3;
      end
      "reset_core", "reset_control", "reset_both": begin
        load_case("small");
        for (int j = 0; j < 16; j++) job = add_job(j % source_count, 8'(250 + j));
        trk_mode = 1;
        axi_random_ready = 1'b1;
        axi_jitter = 1'b1;
        cluster_gaps = 1'b1;
        seed_gaps = 1'b1;
        axi_noise = 1'b1;
        min_checked = 6;

        // Queue the lost end-of-event rounds behind the reset rounds
        if (test_name == "reset_core") begin
          for (int r = 0; r < LOST_END_ROUNDS; r++) begin
            lost_end_jobs[r] = add_lost_end_event(8'(LOST_END_FIRST + 4 * r), r);
            for (int k = 1; k < 4; k++) job = add_job((3 * r + k - 1) % source_count, 8'(LOST_END_FIRST + 4 * r + k));
          end
          jobs[lost_end_jobs[0]].after_reset = 1'b1;
          min_checked += 4 * LOST_END_ROUNDS;
        end

        // Queue the settings-copy sweep behind the reset rounds
        if (test_name == "reset_control") begin
          sweep_source = source_count;
          load_case("control_reset");
          job = add_sweep_event(sweep_source, sweep_source + 1, 8'(SWEEP_FIRST), 0, (SWEEP_LEAD - SWEEP_ANCHOR) * period_ps + 5);
          jobs[job].after_reset = 1'b1;
          for (int k = 0; k < 2 * SWEEP_POINTS; k++) begin
            job = add_sweep_event(sweep_source, sweep_source + 1, 8'(SWEEP_FIRST + 1 + k), k % 2,
                                  SWEEP_LEAD * period_ps + ((k / 2 - SWEEP_BEFORE) * period_ps) / 4 + 5);
          end
          job = add_sweep_event(sweep_source, sweep_source + 1, 8'(SWEEP_FIRST + 1 + 2 * SWEEP_POINTS), 1,
                                (SWEEP_LEAD + SWEEP_ANCHOR) * period_ps + 5);
          min_checked += 2 * SWEEP_POINTS + 2;
        end
      end
      "backpressure": begin
        load_case("workload");
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[s]);
        for (int e = 0; e < READY_EVENTS; e++) job = add_ready_event(8'(100 + e), e % 2 == 1);
        trk_mode = 1;
        axi_random_ready = 1'b1;
        axi_jitter = 1'b1;
        cluster_gaps = 1'b1;
        seed_gaps = 1'b1;
        axi_noise = 1'b1;
        min_checked = source_count + READY_EVENTS;
        need_interleave = 1'b1;
        need_ready_phases = 1'b1;
      end
      "order": begin
        load_case("order");
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[s]);
        add_overlap_jobs(source_event[source_count - 1] + 8'd1);
        min_checked = 3 + 2 * (OVERLAP_TAIL_ROUNDS + OVERLAP_READ_ROUNDS);
      end
      "early_seeds": begin
        load_case("early_seeds");
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[s]);
        jobs[1].clusters_after_seeds = 1'b1;
        cluster_gaps = 1'b1;
        min_checked = 2;
      end
      "empty": begin
        load_case("empty");
        load_case("early_seeds");
        load_case("small");
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[0] + 8'(s));
        trk_mode = 1;
        min_checked = 7;
        need_interleave = 1'b1;
      end
      "saturate": begin
        // Line tracks under a measurement covariance whose smaller eigenvalue is 4 units come
        // first, and each of them and of the later line cases must keep every cluster
        load_case("precision_lines");
        precision_end = source_count;
        load_case("saturate");
        load_case("lane_edge");
        load_case("gains");
        line_source = source_count;
        load_case("low_variance");
        load_case("correlated_lines");
        load_case("correlated_edge");
        for (int s = 0; s < source_count; s++) begin
          job = add_job(s, source_event[s]);
          jobs[job].keep_all = s < precision_end || s >= line_source;
        end
        min_checked = source_count;
      end
      "settings": begin
        load_case("settings");
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[s]);
        for (int s = 0; s < source_count; s++) job = add_job(s, source_event[s] + 8'(source_count));
        jobs[0].disturb_after_seeds = 1'b1;
        jobs[1].disturb_after_seeds = 1'b1;
        jobs[1].control_reset_after_seeds = 1'b1;
        axi_jitter = 1'b1;
        axi_random_ready = 1'b1;
        min_checked = 4;
      end
      "corners": begin
        // Skip event number 42, so that event 43 waits for the buffer of event 41
        load_case("corners");
        for (int s = 0; s < source_count; s++) begin
          job = add_job(s, s < 2 ? 8'(40 + s) : s < 7 ? 8'(41 + s) : 8'd30);
          if (s == 2) add_reserved_beats(job);
        end
        jobs[0].framing = LAST_MISSING;
        jobs[5].after_previous = 1'b1;
        jobs[5].hold_track_link = 1'b1;
        jobs[7].after_reset = 1'b1;
        jobs[7].clusters_after_seeds = 1'b1;
        jobs[7].framing = LAST_EARLY;
        min_checked = 8;
        need_final_row_order = 1'b1;
      end
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test_name);
        $fatal(1, "unknown test");
      end
    endcase

    // Require the background reads to meet a waiting R
    need_read_behind = axi_noise;

    cycle_limit = 60000;
    foreach (jobs[j]) cycle_limit += 3000 + 48 * jobs[j].steps;
  endtask

  task automatic run_scenario();
    int overlap_job;
    case (test_name)
      "workload": measure_throughput();
      "reset_core": begin
        for (int r = 0; r < 4; r++) reset_scenario(r, 1'b1, 1'b0);
        quiet_phase(16, "lost end-of-event rounds");
        for (int r = 0; r < LOST_END_ROUNDS; r++) lost_end_round(r);
      end
      "reset_control": begin
        for (int r = 0; r < 4; r++) reset_scenario(r, 1'b0, 1'b1);
        quiet_phase(16, "settings-copy sweep");
        wait_jobs(jobs.size());
        check_sweep_points();
      end
      "reset_both": for (int r = 0; r < 4; r++) reset_scenario(r, 1'b1, 1'b1);
      "order": begin
        overlap_job = jobs.size() - 2 * (OVERLAP_TAIL_ROUNDS + OVERLAP_READ_ROUNDS);
        check_release_order(jobs[0].label, jobs[1].label);
        wait_jobs(overlap_job);
        if (label_first_beat_cycle[jobs[2].label] + 128 < label_last_tail_cycle[jobs[0].label]) begin
          fail($sformatf("event %0d started loading at cycle %0d, but event %0d sent its last track at cycle %0d", jobs[2].label,
                         label_first_beat_cycle[jobs[2].label], jobs[0].label, label_last_tail_cycle[jobs[0].label]));
        end
        overlap_scenario(overlap_job);
      end
      "corners": corner_scenario();
      "backpressure": ready_phase_scenario();
      "empty": begin
        wait_jobs(5);
        if (interleaves == 0) fail("no two events interleaved on the track link");
        head_tail_reset(5);
      end
      default: ;
    endcase
    wait_jobs(jobs.size());
    if (test_name == "latency") measure_latency(1, 2);
  endtask

  // Quiet the links and the control port once the first jobs have ended, then release the jobs held for the second
  // phase. Its resets are timed against single handshakes, so it runs without gaps, random ready or control noise.
  task automatic quiet_phase(input int count, input string name);
    wait_jobs(count);
    trk_mode = 0;
    cluster_gaps = 1'b0;
    seed_gaps = 1'b0;
    axi_noise = 1'b0;
    axi_random_ready = 1'b0;
    axi_jitter = 1'b0;
    axi_acquire();
    axi_release();
    repeat (16) @(posedge clk);
    $display("starting the %s, cycle %0d", name, cycle);
    late_release = 1'b1;
  endtask

  // Sweep trk_ready over the probe events once the workload has left. Seeds and clusters then flow without gaps,
  // so that the tracks of each event finish in the reverse of their seed order.
  task automatic ready_phase_scenario();
    wait_jobs(jobs.size() - READY_EVENTS);
    seed_gaps = 1'b0;
    cluster_gaps = 1'b0;
    trk_mode = 2;
    $display("sweeping trk_ready falls from cycle %0d", cycle);
  endtask

  // Every kind of beat must have seen trk_ready fall for 1, 2 and 3 cycles
  function automatic void check_ready_phases();
    string kinds [4] = '{"head", "tail", "after a tail", "end of event"};
    for (int kind = 0; kind < 4; kind++) begin
      $display("trk_ready falls at %s: %0d, %0d, %0d for 1, 2, 3 cycles", kinds[kind], ready_falls[kind][0],
               ready_falls[kind][1], ready_falls[kind][2]);
      for (int length = 0; length < 3; length++) begin
        if (ready_falls[kind][length] == 0) fail($sformatf("trk_ready never fell for %0d cycles at %s", length + 1, kinds[kind]));
      end
    end
    $display("%0d falls after a tail met the next beat already waiting", ready_busy_falls);
  endfunction

  // Core reset pulse of the shortest legal length, after the given delay
  task automatic core_reset_after(input int delay);
    #(delay);
    rst_n = 1'b0;
    note_core_reset();
    #1;
    if (cl_tready || seed_ready || trk_valid) fail("core handshake output high just after rst_n fell");
    #(8 * period_ps - 1);
    rst_n = 1'b1;
  endtask

  // Core reset while the end-of-event beat of an event with no seeds waits for its clusters, 10 to 100 cycles after
  // the beat was taken in round 0, and 2 ps after and before the edge that takes it in rounds 1 and 2
  task automatic lost_end_round(input int round);
    logic [31:0] status;
    logic [7:0] label;
    logic [255:0] beat;
    longint release_cycle;
    string side;
    string fate;
    int job;
    int gap;
    int waited;
    bit stalled;
    job = lost_end_jobs[round];
    label = jobs[job].label;
    beat = send_seeds[jobs[job].seed_first];

    // Catch the end-of-event beat on the seed link
    waited = 0;
    if (round == 0) begin
      while (!label_closed[label] && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end else begin
      do begin
        @(posedge clk);
        #(drive_delay + 1);
        waited++;
      end while (!(seed_valid && seed_ready && rst_n && seed_data == beat) && waited < 2000);
    end
    if (waited >= 2000) begin
      $display("BENCH FAIL: the end-of-event beat of event %0d was not taken within 2000 cycles", label);
      $fatal(1, "seed link stalled");
    end

    // Pulse rst_n
    if (round == 0) begin
      gap = $urandom_range(100, 10);
      $display("round 0: end-of-event beat of event %0d taken at cycle %0d, rst_n falls about %0d cycles later", label, cycle, gap);
      repeat (gap - 2) @(posedge clk);
      pulse_reset(1'b1, 1'b0, $urandom_range(1, 0), 0, 0);
    end else begin
      side = round == 1 ? "after" : "before";
      @(negedge clk);
      core_reset_after(period_ps / 2 + (round == 1 ? 2 : -2));
      fate = label_state[label] == CLEARED ? "taken" : "not taken";
      $display("round %0d: rst_n fell 2 ps %s the edge that offered to take the end-of-event beat of event %0d, which was %s",
               round, side, label, fate);
    end
    release_cycle = cycle;

    // Expect an event whose end-of-event beat was lost to be closed by the first seed-link beat of the event after the
    // next, and to send its end-of-event beat with count 0 ahead of that event's beats
    if (label_state[label] == CLEARED) begin
      label_state[label] = PENDING;
      label_lost[label] = 1'b1;
      cleared_events--;
    end

    // Send the four events back to back and wait for all of them
    repeat (8) @(posedge clk);
    #(drive_delay);
    cluster_round = round;
    stalled = 1'b0;
    do begin
      @(posedge clk);
      stalled = cycle - release_cycle > LOST_END_LIMIT;
    end while (!stalled && (label_state[label] == PENDING || label_state[label + 8'd1] == PENDING ||
                            label_state[label + 8'd2] == PENDING || label_state[label + 8'd3] == PENDING));
    if (stalled) begin
      axi_acquire();
      read_register(REG_STATUS, status);
      axi_release();
      if (label_state[label] == PENDING && label_lost[label]) begin
        fail($sformatf("event %0d, whose end-of-event beat the core reset lost, sent no end-of-event beat within %0d cycles of the core reset, STATUS reads %h",
                       label, LOST_END_LIMIT, status));
      end
      for (int k = 0; k < 4; k++) begin
        if (label_state[label + 8'(k)] == PENDING && !label_lost[label + 8'(k)]) begin
          fail($sformatf("event %0d sent %0d of its %0d tracks and no end-of-event beat within %0d cycles of the core reset, STATUS reads %h",
                         label + 8'(k), label_received[label + 8'(k)], jobs[job + k].tracks, LOST_END_LIMIT, status));
        end
      end
      $display("BENCH FAIL: %0d errors, the links stalled after the core reset of round %0d", errors, round);
      $fatal(1, "links stalled");
    end
    $display("round %0d: events %0d to %0d ended at cycle %0d, %0d cycles after the core reset", round, label, label + 8'd3,
             cycle, cycle - release_cycle);
  endtask

  // Framing error bit of STATUS
  task automatic check_framing(input bit expected, input string when);
    logic [31:0] value;
    axi_acquire();
    read_register(REG_STATUS, value);
    axi_release();
    if (value[11] != expected) fail($sformatf("STATUS framing error bit reads %0d %s, expected %0d", value[11], when, expected));
    else $display("STATUS framing error bit %0d %s", value[11], when);
  endtask

  // Core reset with test_mode raised while rst_n is low
  task automatic test_mode_reset();
    @(posedge clk);
    #(drive_delay);
    $display("core reset with test_mode high, cycle %0d", cycle);
    rst_n = 1'b0;
    note_core_reset();
    repeat (2) @(posedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  endtask

  // Framing errors, a core reset, and seeds of an older event number ahead of its clusters
  task automatic corner_scenario();
    logic [31:0] value;
    logic [7:0] late_label;
    late_label = jobs[7].label;
    while (cluster_job == 0 && cluster_beat < 300) @(posedge clk);
    check_framing(1'b0, "before the last beat of an event without cl_tlast");
    while (!label_loaded[jobs[0].label]) @(posedge clk);
    repeat (8) @(posedge clk);
    check_framing(1'b1, "after an event without cl_tlast");
    wait_jobs(7);
    test_mode_reset();
    repeat (16) @(posedge clk);
    axi_acquire();
    read_register(REG_STATUS, value);
    if (value[12:0] != 13'd0) fail($sformatf("STATUS reads %h after the core reset, expected 0", value));
    check_counters_clear("after the core reset");
    axi_release();
    late_release = 1'b1;
    while (!label_loaded[late_label]) @(posedge clk);
    repeat (8) @(posedge clk);
    check_framing(1'b1, "after an event with cl_tlast on beat 100");
    expect_framing = 1'b1;
  endtask

  // Quiet-state checks at the end of a run
  task automatic final_checks();
    logic [31:0] value;
    longint count;
    repeat (200) @(posedge clk);
    axi_noise = 1'b0;
    axi_acquire();
    read_register(REG_STATUS, value);
    if (value[12:0] != {expect_framing, 11'd0}) begin
      fail($sformatf("STATUS reads %h at the end, expected free buffers, no tracks, framing error %0d", value, expect_framing));
    end
    read_register(REG_STEP_COUNT, value);
    count = longint'(value);
    if (counts_exact && count != acc_steps) fail($sformatf("STEP_COUNT reads %0d, expected %0d", value, acc_steps));
    if (!counts_exact && (count > acc_steps - base_low || count < acc_steps - base_high)) begin
      fail($sformatf("STEP_COUNT reads %0d, expected %0d to %0d", value, acc_steps - base_high, acc_steps - base_low));
    end
    read_register(REG_HIT_COUNT, value);
    if (counts_exact && longint'(value) != acc_hits) fail($sformatf("HIT_COUNT reads %0d, expected %0d", value, acc_hits));
    read_register(REG_TRACK_COUNT, value);
    if (counts_exact && longint'(value) != acc_tracks) fail($sformatf("TRACK_COUNT reads %0d, expected %0d", value, acc_tracks));
    axi_release();
    if (checked_events < min_checked) fail($sformatf("only %0d events checked, expected at least %0d", checked_events, min_checked));
    if (need_interleave && interleaves == 0) fail("no two events interleaved on the track link");
    if (need_final_row_order && final_row_checked == 0) fail("no track left behind a seed of its event that starts at row 63");
    for (int l = 0; l < 256; l++) begin
      if (expect_sequence[l].size() != 0) fail($sformatf("event %0d: %0d tracks never left in order", l, expect_sequence[l].size()));
    end
    if (need_ready_phases) check_ready_phases();
    if (b_outstanding != 0 || r_outstanding != 0) fail($sformatf("%0d B and %0d R beats missing", b_outstanding, r_outstanding));
    $display("AXI requests behind a waiting response: %0d AR cycles offered and %0d ARs taken while an R waited, %0d AW or W taken while a B waited",
             ar_offered_behind_r, ar_taken_behind_r, write_taken_behind_b);
    if (need_read_behind && ar_taken_behind_r == 0) fail("the background reads never had an AR taken while an R waited");
  endtask

  initial begin
    logic [31:0] value;
    bit ok;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", random_seed)) random_seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    void'($urandom(random_seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    // Drive inputs a quarter period after each edge, since Verilator lets a write at the edge reach that same edge
    drive_delay = period_ps / 4;
    $display("test %s, seed %0d, clk period %0d ps", test_name, random_seed, period_ps);

    // Start from idle inputs with both resets low
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cl_tdata = '0;
    cl_tuser = '0;
    cl_tlast = 1'b0;
    cl_tvalid = 1'b0;
    seed_data = '0;
    seed_valid = 1'b0;
    trk_ready = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clear_state();
    configure();

    // Run the clocks and release the resets
    fork
      run_clock();
      trk_ready_driver();
      axi_ready_driver();
    join_none
    repeat (16) @(posedge clk);
    #(period_ps / 3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if ($isunknown({cl_tready, seed_ready, trk_valid, trk_data, axil_awready, axil_wready, axil_bvalid, axil_bresp,
                    axil_arready, axil_rvalid, axil_rdata, axil_rresp, scan_out})) begin
      fail("output unknown after reset");
    end

    // Identify the design and check reset values
    axi_acquire();
    read_register(REG_ID, value);
    axi_release();
    multipliers = int'(value[7:0]);
    issue_interval = multipliers > 0 ? (longint'(multipliers) + 62) / longint'(multipliers) : 64'd1;
    $display("ID %h: %0d multipliers, issue interval %0d", value, multipliers, issue_interval);
    check_registers("after reset");
    axi_acquire();
    read_register(REG_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %h after reset", value));
    check_counters_clear("after reset");
    if (test_name == "reset_control") axi_write(REG_COMMAND, 32'd1, 4'hF, ok);
    axi_release();

    // Stream the events
    fork
      cluster_driver();
      seed_driver();
      axi_noise_driver();
    join_none
    run_scenario();
    final_checks();
    $display("checked %0d tracks in %0d events, %0d events cleared by resets, %0d interleaved beats", checked_tracks,
             checked_events, cleared_events, interleaves);
    $display("track order: %0d heads after a seed that starts at row 63, %0d beats beside the other buffer's event", final_row_checked,
             buffer_checked);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
