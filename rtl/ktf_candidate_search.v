// Candidate search over the cluster neighbourhood
module ktf_candidate_search (
    input  wire         clk,
    input  wire         rst,
    input  wire [11:0]  window,
    input  wire [23:9]  step_valid,
    input  wire [119:0] pred_params,
    input  wire         s_ok,
    input  wire [4:0]   y_residual_shift,
    input  wire [3:0]   y_weight_shift,
    input  wire [4:0]   z_residual_shift,
    input  wire [3:0]   z_weight_shift,
    input  wire [255:0] grid_clusters,
    input  wire [11:0]  y_weight,
    input  wire [11:0]  z_weight,
    output wire         search_valid,
    output reg          search_hit,
    output reg  [17:0]  residual_y,
    output reg  [17:0]  residual_z
);

    // Step valid, carried by the predictor
    wire [23:9] valid_at = step_valid;
    wire        unused_valid = ^{valid_at[10], valid_at[14:12], valid_at[20:16], valid_at[22]};

    // Carry the step fields to their lane stages
    // A weight shift is 11 or 12, so only its bit 0 is carried.
    reg [12 * 17 - 1:0] window_line;
    reg [48 * 4 - 1:0]  position_line;
    reg [10 * 3 - 1:0]  residual_shift_line;
    reg [8:0]           y_weight_odd_line;
    reg [9:0]           z_weight_odd_line;
    reg [19:8]          s_ok_line;

    always @(posedge clk) begin
        window_line <= {window_line[12 * 16 - 1:0], window};
        position_line <= {position_line[48 * 3 - 1:0], pred_params[47:0]};
        residual_shift_line <= {residual_shift_line[10 * 2 - 1:0], z_residual_shift, y_residual_shift};
        y_weight_odd_line <= {y_weight_odd_line[7:0], y_weight_shift[0]};
        z_weight_odd_line <= {z_weight_odd_line[8:0], z_weight_shift[0]};
        s_ok_line <= {s_ok_line[18:8], s_ok};
    end

    wire        unused_params = ^{pred_params[119:48], y_weight_shift[3:1], z_weight_shift[3:1]};
    wire [11:0] window_c19 = window_line[12 * 16 +: 12];
    wire [23:0] pred_y_c8 = position_line[48 * 3 +: 24];
    wire [23:0] pred_z_c8 = position_line[48 * 3 + 24 +: 24];
    wire [4:0]  y_residual_shift_c9 = residual_shift_line[10 * 2 +: 5];
    wire [4:0]  z_residual_shift_c9 = residual_shift_line[10 * 2 + 5 +: 5];
    wire        y_weight_odd_c15 = y_weight_odd_line[8];
    wire        z_weight_odd_c16 = z_weight_odd_line[9];

    // Form the low residual bits once for all lanes
    // The cluster enters the residual six bits up, so its six low bits and
    // the borrow out of them depend on the prediction alone.
    reg  [5:0] y_residual_low_c9;
    reg  [5:0] z_residual_low_c9;
    wire       y_residual_borrow = |pred_y_c8[5:0];
    wire       z_residual_borrow = |pred_z_c8[5:0];

    always @(posedge clk) begin
        y_residual_low_c9 <= 6'd0 - pred_y_c8[5:0];
        z_residual_low_c9 <= 6'd0 - pred_z_c8[5:0];
    end

    // Share the square and weight stages between the axes
    // Each lane squares y in c11 and z in c12, and weights y from c16 and z
    // from c17, so the z operands here arrive one cycle late. The lanes
    // select the axis and decode the weight shift in their own registers.
    reg [11:0] z_weight_c16;

    always @(posedge clk) begin
        z_weight_c16 <= z_weight;
    end

    // Score the eight lanes
    wire [8 * 18 - 1:0] lane_residual_y;
    wire [8 * 18 - 1:0] lane_residual_z;
    wire [8 * 13 - 1:0] lane_score;
    wire [7:0]          lane_in_window;

    ktf_score_lane u_lane0 (
        .clk               (clk),
        .cluster           (grid_clusters[31:0]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[17:0]),
        .residual_z        (lane_residual_z[17:0]),
        .score             (lane_score[12:0]),
        .in_window         (lane_in_window[0])
    );

    ktf_score_lane u_lane1 (
        .clk               (clk),
        .cluster           (grid_clusters[63:32]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[35:18]),
        .residual_z        (lane_residual_z[35:18]),
        .score             (lane_score[25:13]),
        .in_window         (lane_in_window[1])
    );

    ktf_score_lane u_lane2 (
        .clk               (clk),
        .cluster           (grid_clusters[95:64]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[53:36]),
        .residual_z        (lane_residual_z[53:36]),
        .score             (lane_score[38:26]),
        .in_window         (lane_in_window[2])
    );

    ktf_score_lane u_lane3 (
        .clk               (clk),
        .cluster           (grid_clusters[127:96]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[71:54]),
        .residual_z        (lane_residual_z[71:54]),
        .score             (lane_score[51:39]),
        .in_window         (lane_in_window[3])
    );

    ktf_score_lane u_lane4 (
        .clk               (clk),
        .cluster           (grid_clusters[159:128]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[89:72]),
        .residual_z        (lane_residual_z[89:72]),
        .score             (lane_score[64:52]),
        .in_window         (lane_in_window[4])
    );

    ktf_score_lane u_lane5 (
        .clk               (clk),
        .cluster           (grid_clusters[191:160]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[107:90]),
        .residual_z        (lane_residual_z[107:90]),
        .score             (lane_score[77:65]),
        .in_window         (lane_in_window[5])
    );

    ktf_score_lane u_lane6 (
        .clk               (clk),
        .cluster           (grid_clusters[223:192]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[125:108]),
        .residual_z        (lane_residual_z[125:108]),
        .score             (lane_score[90:78]),
        .in_window         (lane_in_window[6])
    );

    ktf_score_lane u_lane7 (
        .clk               (clk),
        .cluster           (grid_clusters[255:224]),
        .predicted_y       (pred_y_c8[23:6]),
        .predicted_z       (pred_z_c8[23:6]),
        .y_residual_borrow (y_residual_borrow),
        .z_residual_borrow (z_residual_borrow),
        .y_residual_low    (y_residual_low_c9),
        .z_residual_low    (z_residual_low_c9),
        .y_residual_shift  (y_residual_shift_c9),
        .z_residual_shift  (z_residual_shift_c9),
        .y_square_done     (valid_at[11]),
        .y_weight_due      (valid_at[15]),
        .y_weight          (y_weight),
        .z_weight          (z_weight_c16),
        .y_weight_odd      (y_weight_odd_c15),
        .z_weight_odd      (z_weight_odd_c16),
        .window            (window_c19),
        .residual_y        (lane_residual_y[143:126]),
        .residual_z        (lane_residual_z[143:126]),
        .score             (lane_score[103:91]),
        .in_window         (lane_in_window[7])
    );

    // Keep the lane residuals until the choice is made
    // Two banks alternate between steps. A bank is read at c21, twelve cycles
    // after it is written. At II = 6 the step two places later rewrites it at
    // the end of that same cycle, so the read still sees the old contents.
    reg [21:10] bank_q;
    reg         bank_next;
    reg [287:0] residual_bank [0:1];

    always @(posedge clk) begin
        if (rst)
            bank_next <= 1'b0;
        else
            bank_next <= bank_next ^ valid_at[9];
    end

    always @(posedge clk) begin
        bank_q <= {bank_q[20:10], bank_next};
        if (valid_at[9])
            residual_bank[bank_next] <= {lane_residual_z, lane_residual_y};
    end

    // Choose the lowest score
    wire [2:0] best_lane;
    wire       best_found;

    ktf_min_tree u_min_tree (
        .clk        (clk),
        .score      (lane_score),
        .in_window  (lane_in_window & {8{s_ok_line[19]}}),
        .best_lane  (best_lane),
        .best_found (best_found)
    );

    // Read the chosen residuals
    wire [287:0] residual_c21 = residual_bank[bank_q[21]];

    reg        hit_c22;
    reg [17:0] residual_y_c22;
    reg [17:0] residual_z_c22;

    always @(posedge clk) begin
        hit_c22 <= best_found && valid_at[21];
        residual_y_c22 <= best_found ? residual_c21[18 * best_lane +: 18] : 18'd0;
        residual_z_c22 <= best_found ? residual_c21[144 + 18 * best_lane +: 18] : 18'd0;
    end

    assign search_valid = valid_at[23];

    always @(posedge clk) begin
        search_hit <= hit_c22;
        residual_y <= residual_y_c22;
        residual_z <= residual_z_c22;
    end

endmodule
