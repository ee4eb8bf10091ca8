// Kalman track-following engine
module ktf #(
    parameter MULTIPLIERS = 8
) (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,

    input  wire [127:0] cl_tdata,
    input  wire [8:0]   cl_tuser,
    input  wire         cl_tlast,
    input  wire         cl_tvalid,
    output wire         cl_tready,

    input  wire [255:0] seed_data,
    input  wire         seed_valid,
    output wire         seed_ready,

    output wire [255:0] trk_data,
    output wire         trk_valid,
    input  wire         trk_ready,

    input  wire [11:0]  axil_awaddr,
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    output wire [1:0]   axil_bresp,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    input  wire [11:0]  axil_araddr,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,
    output wire         axil_rvalid,
    input  wire         axil_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Cycle of upd_valid, from the update array's schedule
    localparam UPDATE_CYCLE = update_cycle(MULTIPLIERS);

    // Tie the scan outputs low until the flow stitches the chains
    assign scan_out = 9'd0;

    // Resets
    wire core_rst_n;
    wire control_rst_n;

    ktf_reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (core_rst_n)
    );

    ktf_reset_sync u_control_reset (
        .clk          (axi_clk),
        .reset_n      (axi_rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (control_rst_n)
    );

    // The core's own view of the control reset, through a plain two-flop synchronizer. The
    // core takes the settings' reset values and masks COMMAND toggles while it sees the reset.
    wire control_seen_n;

    ktf_reset_sync #(
        .ASYNC (0)
    ) u_control_seen (
        .clk          (clk),
        .reset_n      (axi_rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (control_seen_n)
    );

    wire rst = ~core_rst_n;
    wire axi_rst = ~control_rst_n;
    wire control_seen = ~control_seen_n;

    // Control registers
    wire [11:0] reg_window;
    wire [17:0] reg_var_y;
    wire [17:0] reg_var_z;
    wire [17:0] reg_cov_yz;
    wire [17:0] reg_ms_coef;
    wire [5:0]  reg_max_misses;
    wire [31:0] step_count;
    wire [31:0] hit_count;
    wire [31:0] track_count;
    wire [5:0]  latency_max;
    wire [6:0]  tracks_in_flight;
    wire        framing_error;
    wire        clear_counters;
    wire [1:0]  buffer_a_state;
    wire [1:0]  buffer_b_state;
    wire [7:0]  buffer_a_event;
    wire [7:0]  buffer_b_event;
    wire        buffer_a_empty;
    wire        buffer_b_empty;

    ktf_csr #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_csr (
        .axi_clk          (axi_clk),
        .axi_rst          (axi_rst),
        .axi_rst_n        (axi_rst_n),
        .clk              (clk),
        .rst              (rst),
        .control_seen     (control_seen),
        .scan_en          (scan_en),
        .axil_awaddr      (axil_awaddr),
        .axil_awvalid     (axil_awvalid),
        .axil_awready     (axil_awready),
        .axil_wdata       (axil_wdata),
        .axil_wstrb       (axil_wstrb),
        .axil_wvalid      (axil_wvalid),
        .axil_wready      (axil_wready),
        .axil_bresp       (axil_bresp),
        .axil_bvalid      (axil_bvalid),
        .axil_bready      (axil_bready),
        .axil_araddr      (axil_araddr),
        .axil_arvalid     (axil_arvalid),
        .axil_arready     (axil_arready),
        .axil_rdata       (axil_rdata),
        .axil_rresp       (axil_rresp),
        .axil_rvalid      (axil_rvalid),
        .axil_rready      (axil_rready),
        .window           (reg_window),
        .var_y            (reg_var_y),
        .var_z            (reg_var_z),
        .cov_yz           (reg_cov_yz),
        .ms_coef          (reg_ms_coef),
        .max_misses       (reg_max_misses),
        .step_count       (step_count),
        .hit_count        (hit_count),
        .track_count      (track_count),
        .latency_max      (latency_max),
        .buffer_a_state   (buffer_a_state),
        .buffer_b_state   (buffer_b_state),
        .tracks_in_flight (tracks_in_flight),
        .framing_error    (framing_error),
        .clear_counters   (clear_counters)
    );

    // Cluster grid loader
    wire         load_start;
    wire [7:0]   load_event;
    wire         load_done;
    wire         load_done_buffer;
    wire         latest_valid;
    wire [7:0]   latest_event;
    wire         grid_write;
    wire         grid_write_buffer;
    wire         grid_write_pair;
    wire [7:0]   grid_write_address;
    wire [127:0] grid_write_data;

    ktf_grid_loader u_loader (
        .clk                (clk),
        .rst                (rst),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cl_tdata           (cl_tdata),
        .cl_tuser           (cl_tuser),
        .cl_tlast           (cl_tlast),
        .cl_tvalid          (cl_tvalid),
        .cl_tready          (cl_tready),
        .buffer_a_state     (buffer_a_state),
        .buffer_b_state     (buffer_b_state),
        .load_start         (load_start),
        .load_event         (load_event),
        .load_done          (load_done),
        .load_done_buffer   (load_done_buffer),
        .latest_valid       (latest_valid),
        .latest_event       (latest_event),
        .framing_error      (framing_error),
        .grid_write         (grid_write),
        .grid_write_buffer  (grid_write_buffer),
        .grid_write_pair    (grid_write_pair),
        .grid_write_address (grid_write_address),
        .grid_write_data    (grid_write_data)
    );

    // Seed intake
    wire         seed_phase;
    wire         slot_free;
    wire [5:0]   free_slot;
    wire         seed_write;
    wire [5:0]   seed_slot;
    wire         seed_buffer;
    wire         seed_finished;
    wire [511:0] seed_word;
    wire         eoe_accept;
    wire         eoe_buffer;
    wire [1:0]   settings_copy;

    ktf_seed_intake u_intake (
        .clk            (clk),
        .rst            (rst),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .seed_data      (seed_data),
        .seed_valid     (seed_valid),
        .seed_ready     (seed_ready),
        .seed_phase     (seed_phase),
        .buffer_a_state (buffer_a_state),
        .buffer_b_state (buffer_b_state),
        .buffer_a_event (buffer_a_event),
        .buffer_b_event (buffer_b_event),
        .latest_valid   (latest_valid),
        .latest_event   (latest_event),
        .slot_free      (slot_free),
        .free_slot      (free_slot),
        .seed_write     (seed_write),
        .seed_slot      (seed_slot),
        .seed_buffer    (seed_buffer),
        .seed_finished  (seed_finished),
        .seed_word      (seed_word),
        .eoe_accept     (eoe_accept),
        .eoe_buffer     (eoe_buffer),
        .settings_copy  (settings_copy)
    );

    // Context store
    wire         step_read;
    wire [5:0]   step_slot;
    wire         writeback;
    wire [5:0]   writeback_slot;
    wire [511:0] writeback_word;
    wire         track_read;
    wire [5:0]   track_slot;
    wire [511:0] ctx_word;

    ktf_context_store u_context (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .step_read      (step_read),
        .step_slot      (step_slot),
        .writeback      (writeback),
        .writeback_slot (writeback_slot),
        .writeback_word (writeback_word),
        .seed_write     (seed_write),
        .seed_slot      (seed_slot),
        .seed_word      (seed_word),
        .track_read     (track_read),
        .track_slot     (track_slot),
        .ctx_word       (ctx_word)
    );

    // Datapath buses
    wire         ctx_valid;
    wire [119:0] ctx_params = ctx_word[119:0];
    wire [269:0] ctx_cov = ctx_word[389:120];
    wire [17:0]  var_y;
    wire [17:0]  var_z;
    wire [17:0]  cov_yz;
    wire [17:0]  ms_coef;
    wire [11:0]  window;
    wire         pred_valid;
    wire [23:5]  step_valid;
    wire [119:0] pred_params;
    wire         pred_leave;
    wire [1:0]   pred_bin_y;
    wire [1:0]   pred_bin_z;
    wire [17:0]  pred_s00;
    wire [17:0]  pred_s01;
    wire [17:0]  pred_s11;
    wire [2:0]   pred_s_shift;
    wire         pred_s_ok;
    wire [269:0] pred_cov;
    wire         recip_s_ok;
    wire [4:0]   y_residual_shift;
    wire [3:0]   y_weight_shift;
    wire [4:0]   z_residual_shift;
    wire [3:0]   z_weight_shift;
    wire [11:0]  y_weight;
    wire [11:0]  z_weight;
    wire [17:0]  norm_s00;
    wire [17:0]  norm_s01;
    wire [17:0]  norm_s11;
    wire         det_valid;
    wire [16:0]  det_inverse;
    wire [5:0]   gain_shift;
    wire         det_ok;
    wire [255:0] grid_clusters;
    wire         search_valid;
    wire         search_hit;
    wire [17:0]  residual_y;
    wire [17:0]  residual_z;
    wire         upd_valid;
    wire [119:0] upd_params;
    wire [269:0] upd_cov;
    wire [509:0] upd_limits;
    wire         upd_hit;

    // Scheduler
    wire [5:0] grid_row;
    wire       grid_buffer;
    wire       track_phase;
    wire       finish;
    wire [5:0] finish_slot;
    wire       finish_left;
    wire       slot_release;
    wire [5:0] release_slot;
    wire       track_sent;
    wire       track_sent_buffer;
    wire       eoe_sent;
    wire       eoe_sent_buffer;

    ktf_scheduler #(
        .MULTIPLIERS  (MULTIPLIERS),
        .UPDATE_CYCLE (UPDATE_CYCLE)
    ) u_scheduler (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .seed_phase        (seed_phase),
        .track_phase       (track_phase),
        .step_read         (step_read),
        .step_slot         (step_slot),
        .writeback         (writeback),
        .writeback_slot    (writeback_slot),
        .writeback_word    (writeback_word),
        .ctx_word          (ctx_word),
        .ctx_valid         (ctx_valid),
        .var_y             (var_y),
        .var_z             (var_z),
        .cov_yz            (cov_yz),
        .ms_coef           (ms_coef),
        .window            (window),
        .pred_valid        (pred_valid),
        .pred_leave        (pred_leave),
        .grid_row          (grid_row),
        .grid_buffer       (grid_buffer),
        .upd_valid         (upd_valid),
        .upd_params        (upd_params),
        .upd_cov           (upd_cov),
        .upd_limits        (upd_limits),
        .upd_hit           (upd_hit),
        .reg_window        (reg_window),
        .reg_var_y         (reg_var_y),
        .reg_var_z         (reg_var_z),
        .reg_cov_yz        (reg_cov_yz),
        .reg_ms_coef       (reg_ms_coef),
        .reg_max_misses    (reg_max_misses),
        .settings_copy     (settings_copy),
        .seed_write        (seed_write),
        .seed_slot         (seed_slot),
        .seed_buffer       (seed_buffer),
        .seed_finished     (seed_finished),
        .slot_free         (slot_free),
        .free_slot         (free_slot),
        .load_start        (load_start),
        .load_event        (load_event),
        .load_done         (load_done),
        .load_done_buffer  (load_done_buffer),
        .eoe_accept        (eoe_accept),
        .eoe_buffer        (eoe_buffer),
        .finish            (finish),
        .finish_slot       (finish_slot),
        .finish_left       (finish_left),
        .slot_release      (slot_release),
        .release_slot      (release_slot),
        .track_sent        (track_sent),
        .track_sent_buffer (track_sent_buffer),
        .eoe_sent          (eoe_sent),
        .eoe_sent_buffer   (eoe_sent_buffer),
        .buffer_a_state    (buffer_a_state),
        .buffer_b_state    (buffer_b_state),
        .buffer_a_event    (buffer_a_event),
        .buffer_b_event    (buffer_b_event),
        .buffer_a_empty    (buffer_a_empty),
        .buffer_b_empty    (buffer_b_empty),
        .clear_counters    (clear_counters),
        .step_count        (step_count),
        .hit_count         (hit_count),
        .track_count       (track_count),
        .latency_max       (latency_max),
        .tracks_in_flight  (tracks_in_flight)
    );

    // Cluster grid
    ktf_cluster_grid u_grid (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .write              (grid_write),
        .write_buffer       (grid_write_buffer),
        .write_pair         (grid_write_pair),
        .write_address      (grid_write_address),
        .write_data         (grid_write_data),
        .pred_valid         (pred_valid),
        .step_valid         (step_valid[6:5]),
        .pred_bin_y         (pred_bin_y),
        .pred_bin_z         (pred_bin_z),
        .read_row           (grid_row),
        .read_buffer        (grid_buffer),
        .grid_clusters      (grid_clusters)
    );

    // Row-step datapath
    ktf_predictor #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_predictor (
        .clk          (clk),
        .rst          (rst),
        .ctx_valid    (ctx_valid),
        .ctx_params   (ctx_params),
        .ctx_cov      (ctx_cov),
        .var_y        (var_y),
        .var_z        (var_z),
        .cov_yz       (cov_yz),
        .ms_coef      (ms_coef),
        .pred_valid   (pred_valid),
        .pred_params  (pred_params),
        .pred_leave   (pred_leave),
        .pred_bin_y   (pred_bin_y),
        .pred_bin_z   (pred_bin_z),
        .pred_s00     (pred_s00),
        .pred_s01     (pred_s01),
        .pred_s11     (pred_s11),
        .pred_s_shift (pred_s_shift),
        .pred_s_ok    (pred_s_ok),
        .pred_cov     (pred_cov),
        .step_valid   (step_valid)
    );

    ktf_reciprocal u_reciprocal (
        .clk              (clk),
        .pred_valid       (pred_valid),
        .step_valid       (step_valid[17:5]),
        .pred_s00         (pred_s00),
        .pred_s01         (pred_s01),
        .pred_s11         (pred_s11),
        .pred_s_shift     (pred_s_shift),
        .pred_s_ok        (pred_s_ok),
        .y_residual_shift (y_residual_shift),
        .y_weight_shift   (y_weight_shift),
        .z_residual_shift (z_residual_shift),
        .z_weight_shift   (z_weight_shift),
        .y_weight         (y_weight),
        .z_weight         (z_weight),
        .norm_s00         (norm_s00),
        .norm_s01         (norm_s01),
        .norm_s11         (norm_s11),
        .det_valid        (det_valid),
        .det_inverse      (det_inverse),
        .gain_shift       (gain_shift),
        .det_ok           (det_ok),
        .s_ok             (recip_s_ok)
    );

    ktf_candidate_search u_search (
        .clk              (clk),
        .rst              (rst),
        .step_valid       (step_valid[23:9]),
        .pred_params      (pred_params),
        .s_ok             (recip_s_ok),
        .window           (window),
        .grid_clusters    (grid_clusters),
        .y_residual_shift (y_residual_shift),
        .y_weight_shift   (y_weight_shift),
        .z_residual_shift (z_residual_shift),
        .z_weight_shift   (z_weight_shift),
        .y_weight         (y_weight),
        .z_weight         (z_weight),
        .search_valid     (search_valid),
        .search_hit       (search_hit),
        .residual_y       (residual_y),
        .residual_z       (residual_z)
    );

    ktf_update_array #(
        .MULTIPLIERS (MULTIPLIERS)
    ) u_update (
        .clk          (clk),
        .rst          (rst),
        .pred_valid   (pred_valid),
        .step_valid   (step_valid[22:5]),
        .pred_params  (pred_params),
        .pred_cov     (pred_cov),
        .norm_s00     (norm_s00),
        .norm_s01     (norm_s01),
        .norm_s11     (norm_s11),
        .det_valid    (det_valid),
        .det_inverse  (det_inverse),
        .gain_shift   (gain_shift),
        .det_ok       (det_ok),
        .search_valid (search_valid),
        .search_hit   (search_hit),
        .residual_y   (residual_y),
        .residual_z   (residual_z),
        .upd_valid    (upd_valid),
        .upd_params   (upd_params),
        .upd_cov      (upd_cov),
        .upd_limits   (upd_limits),
        .upd_hit      (upd_hit)
    );

    // Track output
    ktf_track_out u_track_out (
        .clk               (clk),
        .rst               (rst),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .trk_data          (trk_data),
        .trk_valid         (trk_valid),
        .trk_ready         (trk_ready),
        .seed_phase        (seed_phase),
        .track_phase       (track_phase),
        .finish            (finish),
        .finish_slot       (finish_slot),
        .finish_left       (finish_left),
        .seed_finish       (seed_write & seed_finished),
        .seed_finish_slot  (seed_slot),
        .track_read        (track_read),
        .track_slot        (track_slot),
        .ctx_word          (ctx_word),
        .buffer_a_state    (buffer_a_state),
        .buffer_b_state    (buffer_b_state),
        .buffer_a_event    (buffer_a_event),
        .buffer_b_event    (buffer_b_event),
        .buffer_a_empty    (buffer_a_empty),
        .buffer_b_empty    (buffer_b_empty),
        .slot_release      (slot_release),
        .release_slot      (release_slot),
        .track_sent        (track_sent),
        .track_sent_buffer (track_sent_buffer),
        .eoe_sent          (eoe_sent),
        .eoe_sent_buffer   (eoe_sent_buffer)
    );

    // Keep this table equal to the update array's LAST. A stale entry costs
    // latency only, since the write-back still waits for upd_valid.
    function integer update_cycle;
        input integer multipliers;
        begin
            case (multipliers)
                6: update_cycle = 41;
                7: update_cycle = 39;
                8: update_cycle = 38;
                9: update_cycle = 37;
                10: update_cycle = 36;
                11: update_cycle = 36;
                default: update_cycle = 36;
            endcase
        end
    endfunction

endmodule
