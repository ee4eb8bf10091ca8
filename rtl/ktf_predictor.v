// Row-step predictor
module ktf_predictor #(
    parameter MULTIPLIERS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         ctx_valid,
    input  wire [119:0] ctx_params,
    input  wire [269:0] ctx_cov,
    input  wire [17:0]  var_y,
    input  wire [17:0]  var_z,
    input  wire [17:0]  cov_yz,
    input  wire [17:0]  ms_coef,
    output wire         pred_valid,
    output reg  [119:0] pred_params,
    output reg          pred_leave,
    output reg  [1:0]   pred_bin_y,
    output reg  [1:0]   pred_bin_z,
    output reg  [17:0]  pred_s00,
    output reg  [17:0]  pred_s01,
    output reg  [17:0]  pred_s11,
    output wire [2:0]   pred_s_shift,
    output reg          pred_s_ok,
    output reg  [269:0] pred_cov,
    output wire [23:5]  step_valid
);

    // Issue cycles of the four scattering products
    // No single set of four issue cycles keeps the residues mod II apart for
    // every II from 6 to 11 and still returns the last product by c13, so the
    // two square products move with II. The later two issues stay at c8 and c11.
    localparam II = (63 + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam KAPPA_SQUARE_ISSUE = (II == 8) ? 4 : 3;
    localparam T_SQUARE_ISSUE = (II == 7 || II == 8) ? 5 : 4;
    localparam ANGLE_ISSUE = 8;
    localparam SCATTER_ISSUE = 11;

    function [17:0] saturate18;
        input [20:0] value;
        begin
            if (value[20:17] == 4'b0000 || value[20:17] == 4'b1111)
                saturate18 = value[17:0];
            else if (value[20])
                saturate18 = 18'h20000;
            else
                saturate18 = 18'h1ffff;
        end
    endfunction

    function [38:0] offset;
        input [17:0] value;
        begin
            offset = {21'd0, ~value[17], value[16:0]};
        end
    endfunction

    function [23:0] saturate24;
        input [25:0] value;
        begin
            if (value[25:23] == 3'b000 || value[25:23] == 3'b111)
                saturate24 = value[23:0];
            else if (value[25])
                saturate24 = 24'h800000;
            else
                saturate24 = 24'h7fffff;
        end
    endfunction

    // Step valid and bank pipeline
    // The step valid runs on to c23 for the reciprocal, the grid, the search
    // and the update array, which take it from here instead of keeping copies.
    reg  [23:3] valid_q;
    reg  [13:3] bank_q;
    reg         bank_next;
    wire [23:2] valid_at = {valid_q, ctx_valid};
    wire [13:2] bank_at = {bank_q, bank_next};

    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 21'd0;
            bank_next <= 1'b0;
        end else begin
            valid_q <= valid_at[22:2];
            bank_next <= bank_next ^ ctx_valid;
        end
    end

    always @(posedge clk) begin
        bank_q <= bank_at[12:2];
    end

    function [37:0] row_term;
        input [17:0] value;
        begin
            row_term = {20'd0, ~value[17], value[16:0]};
        end
    endfunction

    function [75:0] compress;
        input [37:0] first;
        input [37:0] second;
        input [37:0] third;
        begin
            compress[37:0] = first ^ second ^ third;
            compress[75:38] = {(first[36:0] & second[36:0]) | (first[36:0] & third[36:0])
                               | (second[36:0] & third[36:0]), 1'b0};
        end
    endfunction

    function [17:0] slope14;
        input [18:0] value;
        reg   [18:0] cut;
        begin
            cut = {value[18], value[18:1]} + {18'd0, value[0]};
            slope14 = (cut == 19'd131072) ? 18'h1ffff : cut[17:0];
        end
    endfunction

    // Register the context beside the predictor
    // The context store sits at the far corner of the die, so c2 only
    // registers the context and compresses the innovation sums. Everything
    // else waits for c3.
    reg [119:0] params_c3;
    reg [269:0] cov_c3;

    always @(posedge clk) begin
        params_c3 <= ctx_params;
        cov_c3 <= ctx_cov;
    end

    // Compress the innovation terms to two rows
    // Each sum carries the measurement setting in the 2^18 column, so the
    // rows give S without a second adder behind them. Every signed term
    // enters with its sign bit inverted, and the bias takes back 2^17 for each
    // of them together with the rounding half, so no term is sign extended.
    localparam [38:0] HALF = 39'd131072;
    localparam [38:0] SIGN = 39'd131072;
    localparam [38:0] S00_BIAS = HALF - (SIGN << 18) - (SIGN << 15) - (SIGN << 10) - (SIGN << 10) - (SIGN << 6)
                                 - SIGN;
    localparam [38:0] S01_BIAS = HALF - (SIGN << 18) - (SIGN << 18) - (SIGN << 14) - (SIGN << 14) - (SIGN << 10)
                                 - (SIGN << 9) - (SIGN << 5);
    localparam [38:0] S11_BIAS = HALF - (SIGN << 18) - (SIGN << 15) - (SIGN << 10);

    wire [37:0] ctx_yy = row_term(ctx_cov[0*18 +: 18]);
    wire [37:0] ctx_yz = row_term(ctx_cov[1*18 +: 18]);
    wire [37:0] ctx_yphi = row_term(ctx_cov[2*18 +: 18]);
    wire [37:0] ctx_yt = row_term(ctx_cov[3*18 +: 18]);
    wire [37:0] ctx_ykappa = row_term(ctx_cov[4*18 +: 18]);
    wire [37:0] ctx_zz = row_term(ctx_cov[5*18 +: 18]);
    wire [37:0] ctx_zphi = row_term(ctx_cov[6*18 +: 18]);
    wire [37:0] ctx_zt = row_term(ctx_cov[7*18 +: 18]);
    wire [37:0] ctx_zkappa = row_term(ctx_cov[8*18 +: 18]);
    wire [37:0] ctx_phiphi = row_term(ctx_cov[9*18 +: 18]);
    wire [37:0] ctx_phit = row_term(ctx_cov[10*18 +: 18]);
    wire [37:0] ctx_phikappa = row_term(ctx_cov[11*18 +: 18]);
    wire [37:0] ctx_tt = row_term(ctx_cov[12*18 +: 18]);
    wire [37:0] ctx_tkappa = row_term(ctx_cov[13*18 +: 18]);
    wire [37:0] ctx_kappakappa = row_term(ctx_cov[14*18 +: 18]);
    wire [37:0] var_y_term = {20'd0, var_y};
    wire [37:0] var_z_term = {20'd0, var_z};
    wire [37:0] cov_yz_setting = row_term(cov_yz);

    wire [75:0] s00_first = compress(ctx_yy << 18, var_y_term << 18, ctx_yphi << 15);
    wire [75:0] s00_second = compress(ctx_ykappa << 10, ctx_phiphi << 10, ctx_phikappa << 6);
    wire [75:0] s00_third = compress(s00_first[37:0], s00_first[75:38], s00_second[37:0]);
    wire [75:0] s00_fourth = compress(s00_second[75:38], ctx_kappakappa, S00_BIAS[37:0]);
    wire [75:0] s00_fifth = compress(s00_third[37:0], s00_third[75:38], s00_fourth[37:0]);
    wire [75:0] s00_rows = compress(s00_fifth[37:0], s00_fifth[75:38], s00_fourth[75:38]);

    wire [75:0] s01_first = compress(ctx_yz << 18, cov_yz_setting << 18, ctx_yt << 14);
    wire [75:0] s01_second = compress(ctx_zphi << 14, ctx_phit << 10, ctx_zkappa << 9);
    wire [75:0] s01_third = compress(s01_first[37:0], s01_first[75:38], s01_second[37:0]);
    wire [75:0] s01_fourth = compress(s01_second[75:38], ctx_tkappa << 5, S01_BIAS[37:0]);
    wire [75:0] s01_fifth = compress(s01_third[37:0], s01_third[75:38], s01_fourth[37:0]);
    wire [75:0] s01_rows = compress(s01_fifth[37:0], s01_fifth[75:38], s01_fourth[75:38]);

    wire [75:0] s11_first = compress(ctx_zz << 18, var_z_term << 18, ctx_zt << 15);
    wire [75:0] s11_second = compress(s11_first[37:0], s11_first[75:38], ctx_tt << 10);
    wire [75:0] s11_rows = compress(s11_second[37:0], s11_second[75:38], S11_BIAS[37:0]);

    // Register the rows from the lowest bit where the carry row can be set,
    // which is 8, 11 and 17 for the three terms. Below it the sum row carries
    // nothing up, and no reader takes those bits of S.
    reg [37:8]  s00_sum_row_c3;
    reg [37:8]  s00_carry_row_c3;
    reg [37:11] s01_sum_row_c3;
    reg [37:11] s01_carry_row_c3;
    reg [37:17] s11_sum_row_c3;
    reg [37:17] s11_carry_row_c3;

    always @(posedge clk) begin
        s00_sum_row_c3 <= s00_rows[37:8];
        s00_carry_row_c3 <= s00_rows[75:46];
        s01_sum_row_c3 <= s01_rows[37:11];
        s01_carry_row_c3 <= s01_rows[75:49];
        s11_sum_row_c3 <= s11_rows[37:17];
        s11_carry_row_c3 <= s11_rows[75:55];
    end

    wire [75:0] s00_rows_c3 = {s00_carry_row_c3, 8'd0, s00_sum_row_c3, 8'd0};
    wire [75:0] s01_rows_c3 = {s01_carry_row_c3, 11'd0, s01_sum_row_c3, 11'd0};
    wire [75:0] s11_rows_c3 = {s11_carry_row_c3, 17'd0, s11_sum_row_c3, 17'd0};
    wire        unused_rows = ^{s00_rows[45:38], s00_rows[7:0], s01_rows[48:38], s01_rows[10:0], s11_rows[54:38], s11_rows[16:0]};

    // Split the registered context
    wire [23:0] y = params_c3[23:0];
    wire [23:0] z = params_c3[47:24];
    wire [23:0] phi = params_c3[71:48];
    wire [23:0] t = params_c3[95:72];
    wire [23:0] kappa = params_c3[119:96];

    wire [38:0] cov_yy = offset(cov_c3[0*18 +: 18]);
    wire [38:0] cov_yz_term = offset(cov_c3[1*18 +: 18]);
    wire [38:0] cov_yphi = offset(cov_c3[2*18 +: 18]);
    wire [38:0] cov_yt = offset(cov_c3[3*18 +: 18]);
    wire [38:0] cov_ykappa = offset(cov_c3[4*18 +: 18]);
    wire [38:0] cov_zz = offset(cov_c3[5*18 +: 18]);
    wire [38:0] cov_zphi = offset(cov_c3[6*18 +: 18]);
    wire [38:0] cov_zt = offset(cov_c3[7*18 +: 18]);
    wire [38:0] cov_zkappa = offset(cov_c3[8*18 +: 18]);
    wire [38:0] cov_phiphi = offset(cov_c3[9*18 +: 18]);
    wire [38:0] cov_phit = offset(cov_c3[10*18 +: 18]);
    wire [38:0] cov_phikappa = offset(cov_c3[11*18 +: 18]);
    wire [38:0] cov_tt = offset(cov_c3[12*18 +: 18]);
    wire [38:0] cov_tkappa = offset(cov_c3[13*18 +: 18]);
    wire [38:0] cov_kappakappa = offset(cov_c3[14*18 +: 18]);

    // Transport the track parameters
    wire [25:0] y_moved = {{2{y[23]}}, y} + {{6{phi[23]}}, phi[23:4]} + {25'd0, phi[3]}
                        + {{7{kappa[23]}}, kappa[23:5]} + {25'd0, kappa[4]};
    wire [25:0] z_moved = {{2{z[23]}}, z} + {{6{t[23]}}, t[23:4]} + {25'd0, t[3]};
    wire [25:0] phi_moved = {{2{phi[23]}}, phi} + {{2{kappa[23]}}, kappa};

    // Propagate the covariance terms
    // The measured block is summed again without the settings, since S
    // itself is only complete at the end of c3.
    localparam [38:0] YY_BIAS = S00_BIAS;
    localparam [38:0] YZ_BIAS = S01_BIAS + (SIGN << 18);
    localparam [38:0] ZZ_BIAS = S11_BIAS;
    localparam [38:0] YPHI_BIAS = HALF - (SIGN << 18) - (SIGN << 14) - (SIGN << 14) - (SIGN << 10) - (SIGN << 9)
                                  - (SIGN << 5);
    localparam [38:0] YT_BIAS = HALF - (SIGN << 18) - (SIGN << 14) - (SIGN << 9);
    localparam [38:0] YKAPPA_BIAS = HALF - (SIGN << 18) - (SIGN << 14) - (SIGN << 9);
    localparam [38:0] ZPHI_BIAS = HALF - (SIGN << 18) - (SIGN << 14) - (SIGN << 14) - (SIGN << 10);
    localparam [38:0] ZT_BIAS = HALF - (SIGN << 18) - (SIGN << 14);
    localparam [38:0] ZKAPPA_BIAS = HALF - (SIGN << 18) - (SIGN << 14);
    localparam [38:0] PHIPHI_BIAS = HALF - (SIGN << 18) - (SIGN << 15) - (SIGN << 10);
    localparam [38:0] PHIT_BIAS = HALF - (SIGN << 18) - (SIGN << 14);
    localparam [38:0] PHIKAPPA_BIAS = HALF - (SIGN << 18) - (SIGN << 14);
    wire [38:0] yy_total = (cov_yy << 18) + (cov_yphi << 15) + (cov_ykappa << 10) + (cov_phiphi << 10)
                           + (cov_phikappa << 6) + cov_kappakappa + YY_BIAS;
    wire [38:0] yz_total = (cov_yz_term << 18) + (cov_yt << 14) + (cov_zphi << 14) + (cov_phit << 10)
                           + (cov_zkappa << 9) + (cov_tkappa << 5) + YZ_BIAS;
    wire [38:0] zz_total = (cov_zz << 18) + (cov_zt << 15) + (cov_tt << 10) + ZZ_BIAS;
    wire [38:0] yphi_total = (cov_yphi << 18) + (cov_ykappa << 14) + (cov_phiphi << 14) + (cov_phikappa << 10)
                             + (cov_phikappa << 9) + (cov_kappakappa << 5) + YPHI_BIAS;
    wire [38:0] yt_total = (cov_yt << 18) + (cov_phit << 14) + (cov_tkappa << 9) + YT_BIAS;
    wire [38:0] ykappa_total = (cov_ykappa << 18) + (cov_phikappa << 14) + (cov_kappakappa << 9) + YKAPPA_BIAS;
    wire [38:0] zphi_total = (cov_zphi << 18) + (cov_zkappa << 14) + (cov_phit << 14) + (cov_tkappa << 10) + ZPHI_BIAS;
    wire [38:0] zt_total = (cov_zt << 18) + (cov_tt << 14) + ZT_BIAS;
    wire [38:0] zkappa_total = (cov_zkappa << 18) + (cov_tkappa << 14) + ZKAPPA_BIAS;
    wire [38:0] phiphi_total = (cov_phiphi << 18) + (cov_phikappa << 15) + (cov_kappakappa << 10) + PHIPHI_BIAS;
    wire [38:0] phit_total = (cov_phit << 18) + (cov_tkappa << 14) + PHIT_BIAS;
    wire [38:0] phikappa_total = (cov_phikappa << 18) + (cov_kappakappa << 14) + PHIKAPPA_BIAS;

    // Keep the covariance image until the scatter arrives
    // Two banks alternate between steps. A bank is read last at c13, ten
    // cycles after its write, and is written again two steps later, at least
    // twelve cycles on, so II down to 6 is safe. The propagated terms are
    // stored before saturation, which is left to the read.
    reg [17:0]  ms_bank [0:1];
    reg [37:0]  angle_variance_bank [0:1];
    reg [203:0] early_bank [0:1];
    reg [62:0]  late_bank [0:1];

    always @(posedge clk) begin
        if (ctx_valid)
            ms_bank[bank_next] <= ms_coef;
    end

    always @(posedge clk) begin
        if (valid_at[3]) begin
            angle_variance_bank[bank_at[3]] <= {phiphi_total[37:18], cov_c3[12*18 +: 18]};
            early_bank[bank_at[3]] <= {cov_c3[14*18 +: 18], cov_c3[13*18 +: 18], phikappa_total[38:18],
                                       phit_total[38:18], zkappa_total[38:18], zt_total[38:18], zphi_total[38:18],
                                       ykappa_total[38:18], yt_total[38:18], yphi_total[38:18]};
            late_bank[bank_at[3]] <= {zz_total[38:18], yz_total[38:18], yy_total[38:18]};
        end
    end

    // Add the innovation rows
    // Each term is also formed less one, whose complement is the magnitude
    // of a negative term, so the shift test reads only the top bits.
    localparam [37:0] LESS_ONE = {38{1'b1}} << 18;

    wire [75:0]        s00_less_rows = compress(s00_rows_c3[37:0], s00_rows_c3[75:38], LESS_ONE);
    wire [75:0]        s01_less_rows = compress(s01_rows_c3[37:0], s01_rows_c3[75:38], LESS_ONE);
    wire [75:0]        s11_less_rows = compress(s11_rows_c3[37:0], s11_rows_c3[75:38], LESS_ONE);
    wire [37:0]        s00_sum = s00_rows_c3[37:0] + s00_rows_c3[75:38];
    wire [37:0]        s01_sum = s01_rows_c3[37:0] + s01_rows_c3[75:38];
    wire [37:0]        s11_sum = s11_rows_c3[37:0] + s11_rows_c3[75:38];
    wire [37:0]        s00_less = s00_less_rows[37:0] + s00_less_rows[75:38];
    wire [37:0]        s01_less = s01_less_rows[37:0] + s01_less_rows[75:38];
    wire [37:0]        s11_less = s11_less_rows[37:0] + s11_less_rows[75:38];
    wire signed [19:0] s00_q = s00_sum[37:18];
    wire signed [19:0] s01_q = s01_sum[37:18];
    wire signed [19:0] s11_q = s11_sum[37:18];
    wire [19:16]       s00_magnitude = s00_q[19] ? ~s00_less[37:34] : s00_q[19:16];
    wire [19:16]       s01_magnitude = s01_q[19] ? ~s01_less[37:34] : s01_q[19:16];
    wire [19:16]       s11_magnitude = s11_q[19] ? ~s11_less[37:34] : s11_q[19:16];

    // Find the common S shift
    wire [19:16] magnitude_top = s00_magnitude[19:16] | s01_magnitude[19:16] | s11_magnitude[19:16];
    wire         large16 = magnitude_top != 4'd0;
    wire         large17 = magnitude_top[19:17] != 3'd0;
    wire         large18 = magnitude_top[19:18] != 2'd0;
    wire [1:0]   s_shift = large18 ? 2'd3 : large17 ? 2'd2 : large16 ? 2'd1 : 2'd0;

    // Round S by every candidate shift
    wire [19:0] s00_by1 = {{1{s00_q[19]}}, s00_q[19:1]} + {19'd0, s00_q[0]};
    wire [19:0] s00_by2 = {{2{s00_q[19]}}, s00_q[19:2]} + {19'd0, s00_q[1]};
    wire [19:0] s00_by3 = {{3{s00_q[19]}}, s00_q[19:3]} + {19'd0, s00_q[2]};
    wire [19:0] s01_by1 = {{1{s01_q[19]}}, s01_q[19:1]} + {19'd0, s01_q[0]};
    wire [19:0] s01_by2 = {{2{s01_q[19]}}, s01_q[19:2]} + {19'd0, s01_q[1]};
    wire [19:0] s01_by3 = {{3{s01_q[19]}}, s01_q[19:3]} + {19'd0, s01_q[2]};
    wire [19:0] s11_by1 = {{1{s11_q[19]}}, s11_q[19:1]} + {19'd0, s11_q[0]};
    wire [19:0] s11_by2 = {{2{s11_q[19]}}, s11_q[19:2]} + {19'd0, s11_q[1]};
    wire [19:0] s11_by3 = {{3{s11_q[19]}}, s11_q[19:3]} + {19'd0, s11_q[2]};

    reg [19:0] s00_norm;
    reg [19:0] s01_norm;
    reg [19:0] s11_norm;

    always @(*) begin
        case (s_shift)
            2'd0: begin
                s00_norm = s00_q;
                s01_norm = s01_q;
                s11_norm = s11_q;
            end
            2'd1: begin
                s00_norm = s00_by1;
                s01_norm = s01_by1;
                s11_norm = s11_by1;
            end
            2'd2: begin
                s00_norm = s00_by2;
                s01_norm = s01_by2;
                s11_norm = s11_by2;
            end
            default: begin
                s00_norm = s00_by3;
                s01_norm = s01_by3;
                s11_norm = s11_by3;
            end
        endcase
    end

    // Test the rounded diagonal beside the rounding
    // A term rounded by n places stays positive exactly when it is at least
    // 2^(n-1), so the test needs no rounded value.
    wire [2:0] s00_above = {!s00_q[19] && (s00_q[18:2] != 17'd0), !s00_q[19] && (s00_q[18:1] != 18'd0),
                            !s00_q[19] && (s00_q[18:0] != 19'd0)};
    wire [2:0] s11_above = {!s11_q[19] && (s11_q[18:2] != 17'd0), !s11_q[19] && (s11_q[18:1] != 18'd0),
                            !s11_q[19] && (s11_q[18:0] != 19'd0)};
    wire       s_ok = (s_shift == 2'd3) ? (s00_above[2] && s11_above[2])
                    : (s_shift == 2'd2) ? (s00_above[1] && s11_above[1]) : (s00_above[0] && s11_above[0]);

    // Place the new position in the grid
    // Saturation keeps the order of the positions, so the bins and the leave
    // flag are taken from the sums before it.
    wire signed [25:0] y_sum = y_moved;
    wire signed [25:0] z_sum = z_moved;
    wire leave = y_moved[25] || (y_sum >= 26'sd4194304) || z_moved[25] || (z_sum >= 26'sd4194304);
    wire [1:0] bin_y = (y_sum >= 26'sd2621440) ? 2'd2 : (y_sum >= 26'sd1572864) ? 2'd1 : 2'd0;
    wire [1:0] bin_z = (z_sum >= 26'sd2621440) ? 2'd2 : (z_sum >= 26'sd1572864) ? 2'd1 : 2'd0;

    // Register the step's outputs
    // The S shift is at most 3, so the top bit of its output is tied low.
    reg [1:0] s_shift_q;

    always @(posedge clk) begin
        pred_params <= {kappa, t, saturate24(phi_moved), saturate24(z_moved), saturate24(y_moved)};
        pred_leave <= leave;
        pred_bin_y <= bin_y;
        pred_bin_z <= bin_z;
        pred_s00 <= s00_norm[17:0];
        pred_s01 <= s01_norm[17:0];
        pred_s11 <= s11_norm[17:0];
        s_shift_q <= s_shift;
        pred_s_ok <= s_ok;
    end

    // Scale the slopes for the squares
    // The square issued at c3 takes its slope from the context, the others
    // from the registered copy.
    wire [17:0] kappa14_c2 = slope14(ctx_params[119:101]);
    wire [17:0] kappa14 = slope14(kappa[23:5]);
    wire [17:0] t14 = slope14(t[23:5]);

    reg [17:0] t14_c4;

    always @(posedge clk) begin
        t14_c4 <= t14;
    end

    // Shared multiplier
    // Bit 17 of an operand is set only in a square, whose two operands are
    // equal, so the second operand takes bit 17 from the first.
    reg  [17:0] operand_a;
    reg  [16:0] operand_b;
    wire [35:0] product;

    // No reduction reads the product below bit 7, and the scatter addends
    // are zero there, so nothing carries out of those bits either.
    ktf_multiplier #(.RESULT_LOW(7)) u_multiplier (
        .clk       (clk),
        .operand_a (operand_a),
        .operand_b ({operand_a[17], operand_b}),
        .product   (product)
    );

    // Reduce the products
    // Every product of the chain is a square or a product of two positive
    // terms, so the top bit is never set and the reductions are unsigned.
    wire [24:0] kappa_square_round = product[35:11] + {24'd0, product[10]};
    wire [23:0] t_square_round = product[35:12] + {23'd0, product[11]};
    wire [20:0] angle_round = product[35:15] + {20'd0, product[14]};
    wire [16:0] kappa_square = (kappa_square_round > 25'd131071) ? 17'h1ffff : kappa_square_round[16:0];
    wire [16:0] t_square = (t_square_round > 24'd131071) ? 17'h1ffff : t_square_round[16:0];
    wire [16:0] angle = (angle_round > 21'd131071) ? 17'h1ffff : angle_round[16:0];
    wire [16:0] slope = {1'b0, t_square[16:1]} + {16'd0, t_square[0]} + 17'd32768;

    reg [16:0] kappa_square_q;
    reg [16:0] slope_q;

    always @(posedge clk) begin
        if (valid_at[KAPPA_SQUARE_ISSUE + 2])
            kappa_square_q <= kappa_square;
        if (valid_at[T_SQUARE_ISSUE + 2])
            slope_q <= slope;
    end

    // Select the next operands
    // Only one step can load the operands in a cycle, so the sources are ORed.
    wire [17:0] kappa_operand = (KAPPA_SQUARE_ISSUE == 3) ? kappa14_c2 : kappa14;
    wire [17:0] t_operand = (T_SQUARE_ISSUE == 4) ? t14 : t14_c4;
    wire [16:0] slope_operand = (T_SQUARE_ISSUE == 5) ? slope : slope_q;
    wire        load_kappa_square = valid_at[KAPPA_SQUARE_ISSUE - 1];
    wire        load_t_square = valid_at[T_SQUARE_ISSUE - 1];
    wire        load_angle = valid_at[ANGLE_ISSUE - 1];
    wire        load_scatter = valid_at[SCATTER_ISSUE - 1];
    wire [16:0] ms_low = ms_bank[bank_at[10]][16:0];

    always @(posedge clk) begin
        operand_a <= ({18{load_kappa_square}} & kappa_operand) | ({18{load_t_square}} & t_operand)
                   | ({18{load_angle}} & {1'b0, kappa_square_q}) | ({18{load_scatter}} & {1'b0, angle});
        operand_b <= ({17{load_kappa_square}} & kappa_operand[16:0]) | ({17{load_t_square}} & t_operand[16:0])
                   | ({17{load_angle}} & slope_operand) | ({17{load_scatter}} & ms_low);
    end

    // Follow the angle factor to the scatter product
    reg [16:0] angle_c12;

    always @(posedge clk) begin
        angle_c12 <= operand_a[16:0];
    end

    // Prepare the scatter addends
    // The multiplier sees only ms_coef[16:0]. Bit 17 adds the angle factor
    // shifted by 17 here, which keeps the product exact for the whole unsigned
    // setting. The addends are summed a cycle ahead so that the last stage is
    // one carry chain behind the product.
    wire [37:0]  angle_variance = angle_variance_bank[bank_at[12]];
    wire         ms_high = ms_bank[bank_at[12]][17];
    wire [34:0]  ms_top = ms_high ? {1'b0, angle_c12, 17'd0} : 35'd0;
    wire [19:0]  phiphi_full = angle_variance[37:18];
    wire [17:0]  tt_full = angle_variance[17:0];
    wire [20:0]  phiphi_limit = {phiphi_full[19], phiphi_full} + 21'd131071;
    wire [20:0]  tt_limit = {{3{tt_full[17]}}, tt_full} + 21'd131071;

    reg [34:0] scatter_addend;
    reg [28:0] phiphi_addend;
    reg [28:0] tt_addend;
    reg [17:0] phiphi_full_scatter;
    reg [17:0] tt_full_scatter;

    always @(posedge clk) begin
        scatter_addend <= ms_top + 35'd128;
        phiphi_addend <= ms_top[28:0] + {phiphi_full[19], phiphi_full, 8'd128};
        tt_addend <= ms_top[28:0] + {{3{tt_full[17]}}, tt_full, 8'd128};
        phiphi_full_scatter <= saturate18(phiphi_limit);
        tt_full_scatter <= saturate18(tt_limit);
    end

    // Add the scatter to the angle variances
    wire [203:0] early_read = early_bank[bank_at[13]];
    wire [62:0]  late_read = late_bank[bank_at[13]];
    wire [179:0] early_c13 = {early_read[203:168], saturate18(early_read[167:147]), saturate18(early_read[146:126]),
                              saturate18(early_read[125:105]), saturate18(early_read[104:84]),
                              saturate18(early_read[83:63]), saturate18(early_read[62:42]),
                              saturate18(early_read[41:21]), saturate18(early_read[20:0])};
    wire [53:0]  late_c13 = {saturate18(late_read[62:42]), saturate18(late_read[41:21]), saturate18(late_read[20:0])};
    wire         scatter_full = ({1'b0, product} + {2'b00, scatter_addend}) >= 37'd33554432;
    wire [28:0]  phiphi_sum = product[28:0] + phiphi_addend;
    wire [28:0]  tt_sum = product[28:0] + tt_addend;
    wire [17:0]  phiphi_cov = scatter_full ? phiphi_full_scatter : saturate18(phiphi_sum[28:8]);
    wire [17:0]  tt_cov = scatter_full ? tt_full_scatter : saturate18(tt_sum[28:8]);

    wire unused_bits = ^{s00_sum[17:0], s01_sum[17:0], s11_sum[17:0], s00_less[33:0], s01_less[33:0], s11_less[33:0],
                         yy_total[17:0], yz_total[17:0], zz_total[17:0], yphi_total[17:0], yt_total[17:0],
                         ykappa_total[17:0], zphi_total[17:0], zt_total[17:0], zkappa_total[17:0], phiphi_total[38],
                         phiphi_total[17:0], phit_total[17:0], phikappa_total[17:0], s00_norm[19:18], s01_norm[19:18],
                         s11_norm[19:18], phiphi_sum[7:0], tt_sum[7:0]};

    always @(posedge clk) begin
        pred_cov <= {early_c13[179:162], early_c13[161:144], tt_cov, early_c13[143:126], early_c13[125:108], phiphi_cov,
                     early_c13[107:90], early_c13[89:72], early_c13[71:54], late_c13[53:36], early_c13[53:36],
                     early_c13[35:18], early_c13[17:0], late_c13[35:18], late_c13[17:0]};
    end

    assign pred_valid = valid_q[4];
    assign pred_s_shift = {1'b0, s_shift_q};
    assign step_valid = valid_q[23:5];

endmodule
