// Kalman update on a shared multiplier array
module ktf_update_array #(
    parameter MULTIPLIERS = 8
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         pred_valid,
    input  wire [22:5]  step_valid,
    input  wire [119:0] pred_params,
    input  wire [269:0] pred_cov,

    input  wire [17:0]  norm_s00,
    input  wire [17:0]  norm_s01,
    input  wire [17:0]  norm_s11,

    input  wire         det_valid,
    input  wire [16:0]  det_inverse,
    input  wire [5:0]   gain_shift,
    input  wire         det_ok,

    input  wire         search_valid,
    input  wire         search_hit,
    input  wire [17:0]  residual_y,
    input  wire [17:0]  residual_z,

    output wire         upd_valid,
    output wire [119:0] upd_params,
    output wire [269:0] upd_cov,
    output wire [509:0] upd_limits,
    output wire         upd_hit
);

    // Contract cycles of the inputs
    localparam S_START = 6;
    localparam PARAMS_START = 4;
    localparam COV_START = 14;
    localparam DET_START = 17;
    localparam SEARCH_START = 23;

    // Schedule offsets count from DET_START, where det_inverse arrives.
    localparam PRODUCTS = 63;
    localparam INTERVAL = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;
    localparam INVERSE_READY = 3;
    localparam GAIN_READY = 5;
    localparam RESULT_READY = 6;
    localparam RESIDUAL_READY = SEARCH_START - DET_START;
    localparam [10*PRODUCTS-1:0] SCHEDULE = schedule_table(MULTIPLIERS);
    localparam LATENCY = result_latency(MULTIPLIERS);
    localparam LAST = DET_START + LATENCY;

    localparam S_STAGES = (LAST - S_START - 1) / INTERVAL + 1;
    localparam PARAMS_STAGES = (LAST - PARAMS_START - 1) / INTERVAL + 1;
    localparam COV_STAGES = (LAST - COV_START - 1) / INTERVAL + 1;
    localparam DET_STAGES = (LAST - DET_START - 1) / INTERVAL + 1;
    localparam SEARCH_STAGES = (LAST - SEARCH_START - 1) / INTERVAL + 1;

    reg  [LAST:24]                late_valid_q;
    wire [LAST:4]                 valid = {late_valid_q, search_valid, step_valid[22:18], det_valid, step_valid[16:5], pred_valid};

    wire [S_STAGES-1:0]           s_load;
    wire [PARAMS_STAGES-1:0]      params_load;
    wire [COV_STAGES-1:0]         cov_load;
    wire [DET_STAGES-1:0]         det_load;
    wire [SEARCH_STAGES-1:0]      search_load;
    wire [54*(S_STAGES+1)-1:0]    s_word;
    wire [120*(PARAMS_STAGES+1)-1:0] params_word;
    wire [270*(COV_STAGES+1)-1:0] cov_word;
    wire [62*(DET_STAGES+1)-1:0]  det_word;
    wire [37*(SEARCH_STAGES+1)-1:0] search_word;

    wire [18*PRODUCTS-1:0]        masked_a;
    wire [18*PRODUCTS-1:0]        masked_b;
    wire [36*MULTIPLIERS-1:0]     product;
    wire [36*3-1:0]               inverse_word;
    wire [36*10-1:0]              gain_word;
    wire [119:0]                  params_result;
    wire [269:0]                  cov_result;

    // Carry the step's valid bit on from c24, where the predictor's copy ends
    always @(posedge clk) begin
        if (rst) begin
            late_valid_q <= {(LAST - 23){1'b0}};
        end else begin
            late_valid_q <= valid[LAST-1:23];
        end
    end

    // Load each input's hold stages one interval apart
    genvar s;
    generate
        for (s = 0; s < S_STAGES; s = s + 1) begin : gen_s_load
            assign s_load[s] = valid[S_START + s * INTERVAL];
        end
        for (s = 0; s < PARAMS_STAGES; s = s + 1) begin : gen_params_load
            assign params_load[s] = valid[PARAMS_START + s * INTERVAL];
        end
        for (s = 0; s < COV_STAGES; s = s + 1) begin : gen_cov_load
            assign cov_load[s] = valid[COV_START + s * INTERVAL];
        end
        for (s = 0; s < DET_STAGES; s = s + 1) begin : gen_det_load
            assign det_load[s] = valid[DET_START + s * INTERVAL];
        end
        for (s = 0; s < SEARCH_STAGES; s = s + 1) begin : gen_search_load
            assign search_load[s] = valid[SEARCH_START + s * INTERVAL];
        end
    endgenerate

    // Hold the step's inputs until their last use
    ktf_hold_chain #(.WIDTH(54), .STAGES(S_STAGES)) u_s_chain (
        .clk(clk),
        .load(s_load),
        .value({norm_s00, 18'd0 - norm_s01, norm_s11}),
        .stages(s_word[54*S_STAGES+53:54])
    );
    assign s_word[53:0] = {norm_s00, 18'd0 - norm_s01, norm_s11};

    ktf_hold_chain #(.WIDTH(120), .STAGES(PARAMS_STAGES)) u_params_chain (
        .clk(clk),
        .load(params_load),
        .value(pred_params),
        .stages(params_word[120*PARAMS_STAGES+119:120])
    );
    assign params_word[119:0] = pred_params;

    ktf_hold_chain #(.WIDTH(270), .STAGES(COV_STAGES)) u_cov_chain (
        .clk(clk),
        .load(cov_load),
        .value(pred_cov),
        .stages(cov_word[270*COV_STAGES+269:270])
    );
    assign cov_word[269:0] = pred_cov;

    // Decode the gain's rounding bit at cycle 17
    // The gain shift is signed, -11 to 24. A shift of 0 or less rounds
    // nothing, and gain_shift - 1 then wraps to 52 or more, which leaves no bit.
    wire [37:0] gain_round = 38'd1 << (gain_shift - 6'd1);

    ktf_hold_chain #(.WIDTH(62), .STAGES(DET_STAGES)) u_det_chain (
        .clk(clk),
        .load(det_load),
        .value({gain_round, det_ok, gain_shift, det_inverse}),
        .stages(det_word[62*DET_STAGES+61:62])
    );
    assign det_word[61:0] = {gain_round, det_ok, gain_shift, det_inverse};

    // Decide at cycle 23 whether the step updates, with the det_ok of the same step
    wire update_c23 = search_valid & search_hit & det_word[62*hold_index(SEARCH_START, DET_START) + 23];

    ktf_hold_chain #(.WIDTH(37), .STAGES(SEARCH_STAGES)) u_search_chain (
        .clk(clk),
        .load(search_load),
        .value({update_c23, residual_z, residual_y}),
        .stages(search_word[37*SEARCH_STAGES+36:37])
    );
    assign search_word[36:0] = {update_c23, residual_z, residual_y};

    // Route each product's operands into its slot
    genvar p;
    generate
        for (p = 0; p < PRODUCTS; p = p + 1) begin : gen_product
            localparam TIME = DET_START + offset_of(p);
            wire [17:0] source_a;
            wire [17:0] source_b;

            if (p < 3) begin : gen_inverse
                assign source_a = s_word[54*hold_index(TIME, S_START) + 18*p +: 18];
                assign source_b = {1'b0, det_word[62*hold_index(TIME, DET_START) +: 17]};
            end else if (p < 23) begin : gen_gain
                localparam ROW = (p - 3) / 4;
                localparam HALF = ((p - 3) / 2) % 2;
                localparam TERM = (p - 3) % 2;
                localparam INVERSE = HALF + TERM;
                localparam COV_AT = 270 * hold_index(TIME, COV_START) + 18 * cov_index(ROW, TERM);
                localparam INVERSE_AT = 36 * INVERSE + 18 * hold_index(TIME, inverse_time(INVERSE));

                assign source_a = cov_word[COV_AT +: 18];
                assign source_b = inverse_word[INVERSE_AT +: 18];
            end else begin : gen_update
                localparam ROW = row_of(p);
                localparam PLACE = p - row_start(ROW);
                localparam HALF = PLACE % 2;
                localparam GAIN = 2 * ROW + HALF;
                localparam GAIN_AT = 36 * GAIN + 18 * hold_index(TIME, gain_time(GAIN));

                assign source_a = gain_word[GAIN_AT +: 18];
                if (PLACE < 2) begin : gen_param
                    assign source_b = search_word[37*hold_index(TIME, SEARCH_START) + 18*HALF +: 18];
                end else begin : gen_cov
                    localparam COV_AT = 270 * hold_index(TIME, COV_START) + 18 * cov_index(HALF, ROW + (PLACE - 2) / 2);

                    assign source_b = cov_word[COV_AT +: 18];
                end
            end

            assign masked_a[18*p +: 18] = {18{valid[TIME]}} & source_a;
            assign masked_b[18*p +: 18] = {18{valid[TIME]}} & source_b;
        end
    endgenerate

    // Register the rounding flag of the S inverse products once
    // All three take the first slot, so each multiplier that runs one of
    // them sees the same flag.
    reg inverse_round_q;

    always @(posedge clk) begin
        inverse_round_q <= valid[DET_START];
    end

    // Multiply on the shared array
    genvar k;
    generate
        for (k = 0; k < MULTIPLIERS; k = k + 1) begin : gen_multiplier
            localparam ROUNDS = (unit_of(0) == k) || (unit_of(1) == k) || (unit_of(2) == k);
            reg [17:0] next_a;
            reg [17:0] next_b;
            reg [17:0] operand_a_q;
            reg [17:0] operand_b_q;
            integer    n;

            // Merge the operands of the products scheduled on this multiplier
            always @* begin
                next_a = 18'd0;
                next_b = 18'd0;
                for (n = 0; n < PRODUCTS; n = n + 1) begin
                    if (SCHEDULE[10*n+6 +: 4] == k) begin
                        next_a = next_a | masked_a[18*n +: 18];
                        next_b = next_b | masked_b[18*n +: 18];
                    end
                end
            end

            always @(posedge clk) begin
                operand_a_q <= next_a;
                operand_b_q <= next_b;
            end

            // Round the S inverse terms in the multiplier's tree
            ktf_rounding_multiplier #(.ROUND_BIT(14)) u_multiplier (
                .clk(clk),
                .operand_a(operand_a_q),
                .operand_b(operand_b_q),
                .round(ROUNDS ? inverse_round_q : 1'b0),
                .product(product[36*k +: 36])
            );
        end
    endgenerate

    // Saturate the three terms of the S inverse, rounded by their multipliers
    genvar v;
    generate
        for (v = 0; v < 3; v = v + 1) begin : gen_inverse_term
            localparam TIME = inverse_time(v);
            wire [20:0] rounded = product[36*unit_of(v)+15 +: 21];
            wire [17:0] term = saturate18({{17{rounded[20]}}, rounded});
            wire [17:0] held;

            ktf_hold_chain #(.WIDTH(18), .STAGES(1)) u_hold (
                .clk(clk),
                .load(valid[TIME]),
                .value(term),
                .stages(held)
            );

            assign inverse_word[36*v +: 36] = {held, term};
        end
    endgenerate

    // Sum, round and saturate the gains
    wire [38*10-1:0] gain_sums;
    wire [6*10-1:0]  gain_shifts;
    wire [31*10-1:0] gain_highs;

    genvar g;
    generate
        for (g = 0; g < 10; g = g + 1) begin : gen_gain
            localparam FIRST = 3 + 2 * g;
            localparam TIME = pair_time(FIRST);
            localparam PAIR_SOURCE = pair_source(g);
            localparam SHIFT_SOURCE = shift_source(g);
            wire [37:0]  sum = gain_sums[38*g +: 38];
            // The sum is taken 11 places up, so that a gain shift of -11 to 24
            // is a right shift of 0 to 35.
            wire [5:0]   shift = gain_shifts[6*g +: 6];
            wire [36:6]  high = gain_highs[31*g +: 31];
            wire [48:0]  shifted = $signed({sum, 11'd0}) >>> shift;
            wire         overflow = |((sum[36:6] ^ {31{sum[37]}}) & high);
            wire [17:0]  gain = overflow ? (sum[37] ? 18'h20000 : 18'h1FFFF) : shifted[17:0];
            wire         unused_shifted = ^shifted[48:18];
            wire [17:0]  held;

            // Take the sum of an earlier gain whose pair sees the same products
            // and rounding bit in every cycle, since the pairs run freely.
            if (PAIR_SOURCE == g) begin : gen_pair
                wire [37:0] round_bit = det_word[62*hold_index(TIME, DET_START) + 24 +: 38];
                wire [37:0] unused_sum_row;
                wire [36:0] unused_carry_row;

                ktf_product_pair #(
                    .OFFSET_A(offset_of(FIRST)),
                    .OFFSET_B(offset_of(FIRST + 1)),
                    .INVERT(0),
                    .ADDEND_WIDTH(38)
                ) u_pair (
                    .clk(clk),
                    .capture(valid[pair_capture_time(FIRST)]),
                    .product_a(product[36*unit_of(FIRST) +: 36]),
                    .product_b(product[36*unit_of(FIRST + 1) +: 36]),
                    .addend(round_bit),
                    .shared_sum_row(38'd0),
                    .shared_carry_row(37'd0),
                    .sum(gain_sums[38*g +: 38]),
                    .sum_row(unused_sum_row),
                    .carry_row(unused_carry_row)
                );
            end else begin : gen_pair_shared
                assign gain_sums[38*g +: 38] = gain_sums[38*PAIR_SOURCE +: 38];
            end

            // Decode the shift next to the gain a cycle ahead, once for each
            // hold stage, as the right shift of the sum taken 11 places up.
            // The sum saturates where its bits from 17 + gain shift upwards
            // differ from its sign.
            if (SHIFT_SOURCE == g) begin : gen_shift
                wire [5:0]   shift_pass = det_word[62*hold_index(TIME + 1, DET_START) + 17 +: 6] + 6'd11;
                reg  [5:0]   shift_q;
                reg  [36:6]  high_q;

                always @(posedge clk) begin
                    shift_q <= shift_pass;
                    high_q <= {31{1'b1}} << shift_pass;
                end

                assign gain_shifts[6*g +: 6] = shift_q;
                assign gain_highs[31*g +: 31] = high_q;
            end else begin : gen_shift_shared
                assign gain_shifts[6*g +: 6] = gain_shifts[6*SHIFT_SOURCE +: 6];
                assign gain_highs[31*g +: 31] = gain_highs[31*SHIFT_SOURCE +: 31];
            end

            ktf_hold_chain #(.WIDTH(18), .STAGES(1)) u_hold (
                .clk(clk),
                .load(valid[TIME + 2]),
                .value(gain),
                .stages(held)
            );

            assign gain_word[36*g +: 36] = {held, gain};
        end
    endgenerate

    // Update the parameters
    wire [38*5-1:0] param_sum_rows;
    wire [37*5-1:0] param_carry_rows;

    genvar r;
    generate
        for (r = 0; r < 5; r = r + 1) begin : gen_param
            localparam FIRST = row_start(r);
            localparam TIME = pair_time(FIRST);
            localparam SHIFT = param_shift(r);
            localparam LOW_SOURCE = param_low_source(r);
            localparam SHARED_LOW = (LOW_SOURCE == r) ? 0 : common_low(SHIFT, param_shift(LOW_SOURCE));
            wire [23:0]  param = params_word[120*hold_index(TIME, PARAMS_START) + 24*r +: 24];
            wire [23:0]  param_pass = params_word[120*hold_index(TIME + 2, PARAMS_START) + 24*r +: 24];
            wire         update = search_word[37*hold_index(TIME + 2, SEARCH_START) + 36];
            wire [35:0]  scaled = {{12{param[23]}}, param} << SHIFT;
            wire [37:0]  sum;
            reg  [23:0]  result_q;
            wire [37:0]  shifted = $signed(sum) >>> SHIFT;

            ktf_product_pair #(
                .OFFSET_A(offset_of(FIRST)),
                .OFFSET_B(offset_of(FIRST + 1)),
                .INVERT(0),
                .ADDEND_WIDTH(36),
                .RESULT_LOW(SHIFT),
                .SHARED_LOW(SHARED_LOW)
            ) u_pair (
                .clk(clk),
                .capture(valid[pair_capture_time(FIRST)]),
                .product_a(product[36*unit_of(FIRST) +: 36]),
                .product_b(product[36*unit_of(FIRST + 1) +: 36]),
                .addend(scaled | (36'd1 << (SHIFT - 1))),
                .shared_sum_row(param_sum_rows[38*LOW_SOURCE +: 38]),
                .shared_carry_row(param_carry_rows[37*LOW_SOURCE +: 37]),
                .sum(sum),
                .sum_row(param_sum_rows[38*r +: 38]),
                .carry_row(param_carry_rows[37*r +: 37])
            );

            // Keep the predicted parameter unless the step updates
            always @(posedge clk) begin
                if (valid[TIME + 2]) begin
                    if (update) begin
                        result_q <= saturate24(shifted);
                    end else begin
                        result_q <= param_pass;
                    end
                end
            end

            assign params_result[24*r +: 24] = result_q;
        end
    endgenerate

    // Update the covariance
    wire [38*15-1:0] cov_sum_rows;
    wire [37*15-1:0] cov_carry_rows;

    genvar c;
    generate
        for (c = 0; c < 15; c = c + 1) begin : gen_cov
            localparam FIRST = cov_first(c);
            localparam TIME = pair_time(FIRST);
            localparam LOW_SOURCE = cov_low_source(c);
            // Below bit 12 every covariance addend is 2049
            localparam SHARED_LOW = (LOW_SOURCE == c) ? 0 : 12;
            wire [17:0]  term = cov_word[270*hold_index(TIME, COV_START) + 18*c +: 18];
            wire [17:0]  term_pass = cov_word[270*hold_index(TIME + 2, COV_START) + 18*c +: 18];
            wire         update = search_word[37*hold_index(TIME + 2, SEARCH_START) + 36];
            wire [35:0]  scaled = {{6{term[17]}}, term, 12'd0};
            wire [37:0]  sum;
            reg  [17:0]  result_q;
            wire [37:0]  shifted = $signed(sum) >>> 12;

            // Form c - rnd(x, 12) as (4096 c - x + 2047) >> 12, so that one carry chain does both steps
            ktf_product_pair #(
                .OFFSET_A(offset_of(FIRST)),
                .OFFSET_B(offset_of(FIRST + 1)),
                .INVERT(1),
                .ADDEND_WIDTH(36),
                .RESULT_LOW(12),
                .SHARED_LOW(SHARED_LOW)
            ) u_pair (
                .clk(clk),
                .capture(valid[pair_capture_time(FIRST)]),
                .product_a(product[36*unit_of(FIRST) +: 36]),
                .product_b(product[36*unit_of(FIRST + 1) +: 36]),
                .addend(scaled | 36'd2049),
                .shared_sum_row(cov_sum_rows[38*LOW_SOURCE +: 38]),
                .shared_carry_row(cov_carry_rows[37*LOW_SOURCE +: 37]),
                .sum(sum),
                .sum_row(cov_sum_rows[38*c +: 38]),
                .carry_row(cov_carry_rows[37*c +: 37])
            );

            // Keep the predicted term unless the step updates
            always @(posedge clk) begin
                if (valid[TIME + 2]) begin
                    if (update) begin
                        result_q <= saturate18(shifted);
                    end else begin
                        result_q <= term_pass;
                    end
                end
            end

            assign cov_result[18*c +: 18] = result_q;
        end
    endgenerate

    // Bound the new covariance
    // Each variance is written as its value at 0 or more plus 1, held at
    // 2^17 - 1. Each covariance is limited to the smaller of 2^s v_i and
    // 2^-s v_j, where v is the variance at 1 or more, which lies at or below
    // sqrt(v_i v_j) and is at least 1. The two shifted variances are formed by ktf_pair_bound from the
    // result registers, and ktf_cov_limit takes the smaller and applies it in
    // the write-back cycle, since the shifts, the choice and the test do not
    // fit into the cycle ahead of LAST.
    genvar d;
    generate
        for (d = 0; d < 5; d = d + 1) begin : gen_variance
            wire [17:0] term = cov_result[18*cov_index(d, d) +: 18];

            assign upd_cov[18*cov_index(d, d) +: 18] = term[17] ? 18'd1 : (&term[16:0]) ? term : term + 18'd1;
        end
    endgenerate

    generate
        for (c = 0; c < 15; c = c + 1) begin : gen_bound
            localparam ROW = cov_row(c);
            localparam COLUMN = c - cov_index(ROW, ROW) + ROW;

            if (COLUMN == ROW) begin : gen_diagonal
                assign upd_limits[34*c +: 34] = 34'd0;
            end else begin : gen_pair
                ktf_pair_bound u_bound (
                    .first_term  (cov_result[18*cov_index(ROW, ROW) +: 18]),
                    .second_term (cov_result[18*cov_index(COLUMN, COLUMN) +: 18]),
                    .limits      (upd_limits[34*c +: 34])
                );

                assign upd_cov[18*c +: 18] = cov_result[18*c +: 18];
            end
        end
    endgenerate

    assign upd_valid = valid[LAST];
    assign upd_params = params_result;
    assign upd_hit = search_word[37*hold_index(LAST, SEARCH_START) + 36];

    // Mark the inputs and valid bits that a given MULTIPLIERS leaves unread
    wire unused_inputs = ^{valid, step_valid[17], s_word, params_word, cov_word, det_word, search_word, inverse_word, gain_word,
                           param_sum_rows, param_carry_rows, cov_sum_rows, cov_carry_rows};

    // List schedule in product order. Each product takes the earliest slot at or
    // after its ready time that has a free multiplier, and the lowest such multiplier.
    function [10*PRODUCTS-1:0] schedule_table;
        input integer multipliers;
        integer       period;
        integer       index;
        integer       row;
        integer       place;
        integer       pair;
        integer       ready;
        integer       slot;
        integer       unit;
        integer       chosen;
        integer       tries;
        reg   [127:0] busy;
        reg   [10*PRODUCTS-1:0] table_value;
        begin
            period = (PRODUCTS + multipliers - 1) / multipliers;
            busy = 128'd0;
            table_value = {(10*PRODUCTS){1'b0}};
            for (index = 0; index < PRODUCTS; index = index + 1) begin
                if (index < 3) begin
                    ready = 0;
                end else if (index < 23) begin
                    ready = field(table_value, ((index - 3) / 2) % 2 + (index - 3) % 2, 0, 6) + INVERSE_READY;
                end else begin
                    row = row_of(index);
                    place = index - row_start(row);
                    pair = 3 + 4 * row + 2 * (place % 2);
                    ready = max_of(field(table_value, pair, 0, 6), field(table_value, pair + 1, 0, 6)) + GAIN_READY;
                    if (place < 2 && ready < RESIDUAL_READY) begin
                        ready = RESIDUAL_READY;
                    end
                end
                slot = ready;
                chosen = -1;
                for (tries = 0; tries < period; tries = tries + 1) begin
                    if (chosen < 0) begin
                        for (unit = multipliers - 1; unit >= 0; unit = unit - 1) begin
                            if (!busy[unit * period + (ready + tries) % period]) begin
                                chosen = unit;
                            end
                        end
                        slot = ready + tries;
                    end
                end
                busy[chosen * period + slot % period] = 1'b1;
                table_value[10*index +: 10] = {chosen[3:0], slot[5:0]};
            end
            schedule_table = table_value;
        end
    endfunction

    // Cycles from DET_START to the last parameter or covariance result
    function integer result_latency;
        input integer multipliers;
        integer       index;
        reg   [10*PRODUCTS-1:0] table_value;
        begin
            table_value = schedule_table(multipliers);
            result_latency = 0;
            for (index = 23; index < PRODUCTS; index = index + 1) begin
                if (field(table_value, index, 0, 6) + RESULT_READY > result_latency) begin
                    result_latency = field(table_value, index, 0, 6) + RESULT_READY;
                end
            end
        end
    endfunction

    function integer offset_of;
        input integer index;
        begin
            offset_of = field(SCHEDULE, index, 0, 6);
        end
    endfunction

    function integer unit_of;
        input integer index;
        begin
            unit_of = field(SCHEDULE, index, 6, 4);
        end
    endfunction

    // One entry of a schedule table, zero-extended
    function integer field;
        input [10*PRODUCTS-1:0] table_value;
        input integer           index;
        input integer           low;
        input integer           width;
        integer                 b;
        begin
            field = 0;
            for (b = 0; b < width; b = b + 1) begin
                if (table_value[10*index + low + b]) begin
                    field = field + (1 << b);
                end
            end
        end
    endfunction

    function integer min_of;
        input integer first;
        input integer second;
        begin
            min_of = (first < second) ? first : second;
        end
    endfunction

    function integer max_of;
        input integer first;
        input integer second;
        begin
            max_of = (first > second) ? first : second;
        end
    endfunction

    // First product of a row's parameter and covariance products
    function integer row_start;
        input integer row;
        begin
            row_start = 23 + 13 * row - row * row;
        end
    endfunction

    function integer row_of;
        input integer index;
        integer       row;
        begin
            row_of = 0;
            for (row = 1; row < 5; row = row + 1) begin
                if (index >= row_start(row)) begin
                    row_of = row;
                end
            end
        end
    endfunction

    // Position of a term in the upper triangle
    function integer cov_index;
        input integer first;
        input integer second;
        integer       low;
        integer       high;
        begin
            low = (first < second) ? first : second;
            high = (first < second) ? second : first;
            cov_index = 5 * low - low * (low - 1) / 2 + high - low;
        end
    endfunction

    function integer cov_row;
        input integer index;
        integer       row;
        begin
            cov_row = 0;
            for (row = 1; row < 5; row = row + 1) begin
                if (index >= cov_index(row, row)) begin
                    cov_row = row;
                end
            end
        end
    endfunction

    // Cycle of the later product of a pair
    function integer pair_time;
        input integer first;
        begin
            pair_time = DET_START + max_of(offset_of(first), offset_of(first + 1)) + 3;
        end
    endfunction

    function integer pair_capture_time;
        input integer first;
        begin
            pair_capture_time = DET_START + ((offset_of(first) < offset_of(first + 1)) ? offset_of(first) : offset_of(first + 1)) + 3;
        end
    endfunction

    // First gain whose pair takes the same products in the same slot and the same rounding bit
    function integer pair_source;
        input integer gain;
        integer       other;
        integer       first;
        integer       mine;
        begin
            pair_source = gain;
            mine = 3 + 2 * gain;
            for (other = gain - 1; other >= 0; other = other - 1) begin
                first = 3 + 2 * other;
                if (same_products(mine, first) && hold_index(pair_time(first), DET_START) == hold_index(pair_time(mine), DET_START)) begin
                    pair_source = other;
                end
            end
        end
    endfunction

    // Whether two pairs take both products from the same units in one slot,
    // so that their rows agree in every bit where their addends do
    function same_products;
        input integer first;
        input integer other;
        begin
            same_products = offset_of(first) == offset_of(first + 1) && offset_of(other) == offset_of(other + 1)
                            && unit_of(first) == unit_of(other) && unit_of(first + 1) == unit_of(other + 1);
        end
    endfunction

    // First parameter pair with the same products
    function integer param_low_source;
        input integer row;
        integer       other;
        begin
            param_low_source = row;
            for (other = row - 1; other >= 0; other = other - 1) begin
                if (same_products(row_start(row), row_start(other))) begin
                    param_low_source = other;
                end
            end
        end
    endfunction

    // First covariance pair with the same products
    function integer cov_low_source;
        input integer term;
        integer       other;
        begin
            cov_low_source = term;
            for (other = term - 1; other >= 0; other = other - 1) begin
                if (same_products(cov_first(term), cov_first(other))) begin
                    cov_low_source = other;
                end
            end
        end
    endfunction

    // Low addend bits that two parameter rounding shifts both leave constant
    // and equal, the rounding bit included only when the shifts match
    function integer common_low;
        input integer shift;
        input integer other;
        begin
            common_low = (shift == other) ? shift : min_of(shift, other) - 1;
        end
    endfunction

    // Rounding shift of a parameter update
    function integer param_shift;
        input integer row;
        begin
            param_shift = (row == 4) ? 12 : 8;
        end
    endfunction

    // First product of a covariance term's pair
    function integer cov_first;
        input integer term;
        integer       row;
        integer       column;
        begin
            row = cov_row(term);
            column = term - cov_index(row, row) + row;
            cov_first = row_start(row) + 2 + 2 * (column - row);
        end
    endfunction

    // First gain whose shift comes from the same hold stage
    function integer shift_source;
        input integer gain;
        integer       other;
        begin
            shift_source = gain;
            for (other = gain - 1; other >= 0; other = other - 1) begin
                if (hold_index(pair_time(3 + 2 * other) + 1, DET_START) == hold_index(pair_time(3 + 2 * gain) + 1, DET_START)) begin
                    shift_source = other;
                end
            end
        end
    endfunction

    function integer inverse_time;
        input integer term;
        begin
            inverse_time = DET_START + offset_of(term) + INVERSE_READY;
        end
    endfunction

    function integer gain_time;
        input integer gain;
        begin
            gain_time = pair_time(3 + 2 * gain) + 2;
        end
    endfunction

    // Hold stage with the step's value in a cycle, 0 for the input
    function integer hold_index;
        input integer time_value;
        input integer start;
        begin
            hold_index = (time_value == start) ? 0 : (time_value - start - 1) / INTERVAL + 1;
        end
    endfunction

    // Index of the highest set bit, 0 for a value of 0
    function [17:0] saturate18;
        input [37:0] value;
        begin
            if (value[37:17] == {21{value[17]}}) begin
                saturate18 = value[17:0];
            end else begin
                saturate18 = value[37] ? 18'h20000 : 18'h1FFFF;
            end
        end
    endfunction

    function [23:0] saturate24;
        input [37:0] value;
        begin
            if (value[37:23] == {15{value[23]}}) begin
                saturate24 = value[23:0];
            end else begin
                saturate24 = value[37] ? 24'h800000 : 24'h7FFFFF;
            end
        end
    endfunction

endmodule
