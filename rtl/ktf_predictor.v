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
    output reg          pred_valid,
    output reg  [119:0] pred_params,
    output reg          pred_leave,
    output reg  [1:0]   pred_bin_y,
    output reg  [1:0]   pred_bin_z,
    output reg  [17:0]  pred_s00,
    output reg  [17:0]  pred_s01,
    output reg  [17:0]  pred_s11,
    output reg  [2:0]   pred_s_shift,
    output reg          pred_s_ok,
    output reg  [269:0] pred_cov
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
    reg  [14:3] valid_q;
    reg  [13:3] bank_q;
    reg         bank_next;
    wire [14:2] valid_at = {valid_q, ctx_valid};
    wire [13:2] bank_at = {bank_q, bank_next};

    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 12'd0;
            bank_next <= 1'b0;
        end else begin
            valid_q <= valid_at[13:2];
            bank_next <= bank_next ^ ctx_valid;
        end
    end

    always @(posedge clk) begin
        bank_q <= bank_at[12:2];
    end

    // Split the context
    wire [23:0] y = ctx_params[23:0];
    wire [23:0] z = ctx_params[47:24];
    wire [23:0] phi = ctx_params[71:48];
    wire [23:0] t = ctx_params[95:72];
    wire [23:0] kappa = ctx_params[119:96];

    wire [38:0] cov_yy = offset(ctx_cov[0*18 +: 18]);
    wire [38:0] cov_yz_term = offset(ctx_cov[1*18 +: 18]);
    wire [38:0] cov_yphi = offset(ctx_cov[2*18 +: 18]);
    wire [38:0] cov_yt = offset(ctx_cov[3*18 +: 18]);
    wire [38:0] cov_ykappa = offset(ctx_cov[4*18 +: 18]);
    wire [38:0] cov_zz = offset(ctx_cov[5*18 +: 18]);
    wire [38:0] cov_zphi = offset(ctx_cov[6*18 +: 18]);
    wire [38:0] cov_zt = offset(ctx_cov[7*18 +: 18]);
    wire [38:0] cov_zkappa = offset(ctx_cov[8*18 +: 18]);
    wire [38:0] cov_phiphi = offset(ctx_cov[9*18 +: 18]);
    wire [38:0] cov_phit = offset(ctx_cov[10*18 +: 18]);
    wire [38:0] cov_phikappa = offset(ctx_cov[11*18 +: 18]);
    wire [38:0] cov_tt = offset(ctx_cov[12*18 +: 18]);
    wire [38:0] cov_tkappa = offset(ctx_cov[13*18 +: 18]);
    wire [38:0] cov_kappakappa = offset(ctx_cov[14*18 +: 18]);

    // Transport the track parameters
    wire [25:0] y_moved = {{2{y[23]}}, y} + {{6{phi[23]}}, phi[23:4]} + {25'd0, phi[3]}
                        + {{7{kappa[23]}}, kappa[23:5]} + {25'd0, kappa[4]};
    wire [25:0] z_moved = {{2{z[23]}}, z} + {{6{t[23]}}, t[23:4]} + {25'd0, t[3]};
    wire [25:0] phi_moved = {{2{phi[23]}}, phi} + {{2{kappa[23]}}, kappa};

    // Sum the innovation terms at full width
    // Each sum carries the measurement setting in the 2^18 column, so one
    // carry chain gives S without a second adder behind it. Every signed term
    // enters with its sign bit inverted, and the bias takes back 2^17 for each
    // of them together with the rounding half, so no term is sign extended.
    localparam [38:0] HALF = 39'd131072;
    localparam [38:0] SIGN = 39'd131072;
    wire [38:0] var_y_term = {21'd0, var_y};
    wire [38:0] var_z_term = {21'd0, var_z};
    wire [38:0] cov_yz_setting = offset(cov_yz);
    localparam [38:0] S00_BIAS = HALF - (SIGN << 18) - (SIGN << 15) - (SIGN << 10) - (SIGN << 10) - (SIGN << 6)
                                 - SIGN;
    localparam [38:0] S01_BIAS = HALF - (SIGN << 18) - (SIGN << 18) - (SIGN << 14) - (SIGN << 14) - (SIGN << 10)
                                 - (SIGN << 9) - (SIGN << 5);
    localparam [38:0] S11_BIAS = HALF - (SIGN << 18) - (SIGN << 15) - (SIGN << 10);
    wire [38:0] s00_total = (cov_yy << 18) + (var_y_term << 18) + (cov_yphi << 15) + (cov_ykappa << 10)
                            + (cov_phiphi << 10) + (cov_phikappa << 6) + cov_kappakappa + S00_BIAS;
    wire [38:0] s01_total = (cov_yz_term << 18) + (cov_yz_setting << 18) + (cov_yt << 14) + (cov_zphi << 14)
                            + (cov_phit << 10) + (cov_zkappa << 9) + (cov_tkappa << 5) + S01_BIAS;
    wire [38:0] s11_total = (cov_zz << 18) + (var_z_term << 18) + (cov_zt << 15) + (cov_tt << 10) + S11_BIAS;

    // Propagate the other covariance terms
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
    // Two banks alternate between steps. A bank is read last at c13, eleven
    // cycles after its write, and is written again two steps later, at least
    // twelve cycles on, so II down to 6 is safe.
    reg [17:0]  ms_bank [0:1];
    reg [37:0]  angle_variance_bank [0:1];
    reg [179:0] early_bank [0:1];
    reg [53:0]  late_bank [0:1];

    always @(posedge clk) begin
        if (ctx_valid) begin
            ms_bank[bank_next] <= ms_coef;
            angle_variance_bank[bank_next] <= {phiphi_total[37:18], ctx_cov[12*18 +: 18]};
            early_bank[bank_next] <= {ctx_cov[14*18 +: 18], ctx_cov[13*18 +: 18], saturate18(phikappa_total[38:18]),
                                      saturate18(phit_total[38:18]), saturate18(zkappa_total[38:18]),
                                      saturate18(zt_total[38:18]), saturate18(zphi_total[38:18]),
                                      saturate18(ykappa_total[38:18]), saturate18(yt_total[38:18]),
                                      saturate18(yphi_total[38:18])};
        end
    end

    // Register the transported state
    reg signed [23:0] y_moved_q;
    reg signed [23:0] z_moved_q;
    reg [23:0]        phi_moved_q;
    reg [23:0]        t_q;
    reg [23:0]        kappa_q;
    reg signed [19:0] s00_q;
    reg signed [19:0] s01_q;
    reg signed [19:0] s11_q;
    reg [17:0]        var_y_q;
    reg [17:0]        var_z_q;
    reg [17:0]        cov_yz_q;

    always @(posedge clk) begin
        y_moved_q <= saturate24(y_moved);
        z_moved_q <= saturate24(z_moved);
        phi_moved_q <= saturate24(phi_moved);
        t_q <= t;
        kappa_q <= kappa;
        s00_q <= s00_total[37:18];
        s01_q <= s01_total[37:18];
        s11_q <= s11_total[37:18];
        var_y_q <= var_y;
        var_z_q <= var_z;
        cov_yz_q <= cov_yz;
    end

    // Recover the measured terms without the settings
    wire [20:0] yy_full = {s00_q[19], s00_q} - {3'b000, var_y_q};
    wire [20:0] yz_full = {s01_q[19], s01_q} - {{3{cov_yz_q[17]}}, cov_yz_q};
    wire [20:0] zz_full = {s11_q[19], s11_q} - {3'b000, var_z_q};

    always @(posedge clk) begin
        if (valid_at[3]) begin
            late_bank[bank_at[3]] <= {saturate18(zz_full), saturate18(yz_full), saturate18(yy_full)};
        end
    end

    // Find the common S shift
    wire large16 = (s00_q >= 20'sd65536) || (s00_q <= -20'sd65536) || (s01_q >= 20'sd65536) || (s01_q <= -20'sd65536)
                || (s11_q >= 20'sd65536) || (s11_q <= -20'sd65536);
    wire large17 = (s00_q >= 20'sd131072) || (s00_q <= -20'sd131072) || (s01_q >= 20'sd131072) || (s01_q <= -20'sd131072)
                || (s11_q >= 20'sd131072) || (s11_q <= -20'sd131072);
    wire large18 = (s00_q >= 20'sd262144) || (s00_q <= -20'sd262144) || (s01_q >= 20'sd262144) || (s01_q <= -20'sd262144)
                || (s11_q >= 20'sd262144) || (s11_q <= -20'sd262144);
    wire [1:0] s_shift = large18 ? 2'd3 : large17 ? 2'd2 : large16 ? 2'd1 : 2'd0;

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

    reg signed [19:0] s00_norm;
    reg [19:0]        s01_norm;
    reg signed [19:0] s11_norm;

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

    // Place the new position in the grid
    wire leave = (y_moved_q[23:22] != 2'b00) || (z_moved_q[23:22] != 2'b00);
    wire [1:0] bin_y = (y_moved_q >= 24'sd2621440) ? 2'd2 : (y_moved_q >= 24'sd1572864) ? 2'd1 : 2'd0;
    wire [1:0] bin_z = (z_moved_q >= 24'sd2621440) ? 2'd2 : (z_moved_q >= 24'sd1572864) ? 2'd1 : 2'd0;

    always @(posedge clk) begin
        if (rst)
            pred_valid <= 1'b0;
        else
            pred_valid <= valid_at[3];
    end

    always @(posedge clk) begin
        pred_params <= {kappa_q, t_q, phi_moved_q, z_moved_q, y_moved_q};
        pred_leave <= leave;
        pred_bin_y <= bin_y;
        pred_bin_z <= bin_z;
        pred_s00 <= s00_norm[17:0];
        pred_s01 <= s01_norm[17:0];
        pred_s11 <= s11_norm[17:0];
        pred_s_shift <= {1'b0, s_shift};
        pred_s_ok <= (s00_norm > 20'sd0) && (s11_norm > 20'sd0);
    end

    // Scale the slopes for the squares
    wire [18:0] kappa_cut = {kappa[23], kappa[23:6]} + {18'd0, kappa[5]};
    wire [18:0] t_cut = {t[23], t[23:6]} + {18'd0, t[5]};
    wire [17:0] kappa14 = (kappa_cut == 19'd131072) ? 18'h1ffff : kappa_cut[17:0];
    wire [17:0] t14 = (t_cut == 19'd131072) ? 18'h1ffff : t_cut[17:0];

    reg [17:0] kappa14_c3;
    reg [17:0] t14_c3;
    reg [17:0] t14_c4;

    always @(posedge clk) begin
        kappa14_c3 <= kappa14;
        t14_c3 <= t14;
        t14_c4 <= t14_c3;
    end

    // Shared multiplier
    reg  [17:0] operand_a;
    reg  [17:0] operand_b;
    wire [35:0] product;

    ktf_multiplier u_multiplier (
        .clk       (clk),
        .operand_a (operand_a),
        .operand_b (operand_b),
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
    wire [17:0] kappa_operand = (KAPPA_SQUARE_ISSUE == 3) ? kappa14 : kappa14_c3;
    wire [17:0] t_operand = (T_SQUARE_ISSUE == 4) ? t14_c3 : t14_c4;
    wire [16:0] slope_operand = (T_SQUARE_ISSUE == 5) ? slope : slope_q;
    wire        load_kappa_square = valid_at[KAPPA_SQUARE_ISSUE - 1];
    wire        load_t_square = valid_at[T_SQUARE_ISSUE - 1];
    wire        load_angle = valid_at[ANGLE_ISSUE - 1];
    wire        load_scatter = valid_at[SCATTER_ISSUE - 1];
    wire [16:0] ms_low = ms_bank[bank_at[10]][16:0];

    always @(posedge clk) begin
        operand_a <= ({18{load_kappa_square}} & kappa_operand) | ({18{load_t_square}} & t_operand)
                   | ({18{load_angle}} & {1'b0, kappa_square_q}) | ({18{load_scatter}} & {1'b0, angle});
        operand_b <= ({18{load_kappa_square}} & kappa_operand) | ({18{load_t_square}} & t_operand)
                   | ({18{load_angle}} & {1'b0, slope_operand}) | ({18{load_scatter}} & {1'b0, ms_low});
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
    wire [179:0] early_c13 = early_bank[bank_at[13]];
    wire [53:0]  late_c13 = late_bank[bank_at[13]];
    wire         scatter_full = ({1'b0, product} + {2'b00, scatter_addend}) >= 37'd33554432;
    wire [28:0]  phiphi_sum = product[28:0] + phiphi_addend;
    wire [28:0]  tt_sum = product[28:0] + tt_addend;
    wire [17:0]  phiphi_cov = scatter_full ? phiphi_full_scatter : saturate18(phiphi_sum[28:8]);
    wire [17:0]  tt_cov = scatter_full ? tt_full_scatter : saturate18(tt_sum[28:8]);

    wire unused_bits = ^{s00_total[38], s00_total[17:0], s01_total[38], s01_total[17:0], s11_total[38], s11_total[17:0],
                         yphi_total[17:0], yt_total[17:0], ykappa_total[17:0], zphi_total[17:0], zt_total[17:0],
                         zkappa_total[17:0], phiphi_total[38], phiphi_total[17:0], phit_total[17:0],
                         phikappa_total[17:0], s01_norm[19:18], phiphi_sum[7:0], tt_sum[7:0]};

    always @(posedge clk) begin
        pred_cov <= {early_c13[179:162], early_c13[161:144], tt_cov, early_c13[143:126], early_c13[125:108], phiphi_cov,
                     early_c13[107:90], early_c13[89:72], early_c13[71:54], late_c13[53:36], early_c13[53:36],
                     early_c13[35:18], early_c13[17:0], late_c13[35:18], late_c13[17:0]};
    end

endmodule
