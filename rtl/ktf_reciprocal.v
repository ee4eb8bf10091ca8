// Lane scales and inverse determinant
module ktf_reciprocal (
    input  wire        clk,

    input  wire        pred_valid,
    input  wire [17:5] step_valid,
    input  wire [17:0] pred_s00,
    input  wire [17:0] pred_s01,
    input  wire [17:0] pred_s11,
    input  wire [2:0]  pred_s_shift,
    input  wire        pred_s_ok,

    output wire [4:0]  y_residual_shift,
    output wire [3:0]  y_weight_shift,
    output wire [4:0]  z_residual_shift,
    output wire [3:0]  z_weight_shift,

    output wire [11:0] y_weight,
    output wire [11:0] z_weight,

    output wire [17:0] norm_s00,
    output wire [17:0] norm_s01,
    output wire [17:0] norm_s11,

    output wire        det_valid,
    output wire [16:0] det_inverse,
    output wire [5:0]  gain_shift,
    output wire        det_ok,
    output wire        s_ok
);

    // A name ending in _cN is on a flop output in cycle N of the row step. Each
    // unit takes one operation per cycle, and the four units' cycles differ by
    // 1 to 5, so two steps one II apart never meet on a unit for any legal II.
    wire [17:5]  valid = step_valid;

    wire [5:0]   exponent_y_c5;
    wire [5:0]   exponent_z_c5;
    wire [16:0]  mantissa_y_c6;
    wire [16:0]  mantissa_z_c6;
    wire [15:0]  seed_y_c6;
    wire [15:0]  seed_z_c6;
    reg  [2:0]   s_shift_c5;
    reg  [17:0]  s00_c5;
    reg  [17:0]  s01_c5;
    reg  [17:0]  s11_c5;
    reg  [17:0]  norm_s00_c6;
    reg  [17:0]  norm_s01_c6;
    reg  [17:0]  norm_s11_c6;
    reg  [3:0]   scale_c6;
    reg  [3:0]   scale_c7;
    reg  [3:0]   scale_c8;
    reg  [4:0]   y_residual_shift_c6;
    reg          y_weight_odd_c6;
    reg  [4:0]   z_residual_shift_c6;
    reg          z_weight_odd_c6;

    reg  [16:0]  mantissa_y_c7;
    reg  [16:0]  mantissa_y_c8;
    reg  [16:0]  mantissa_y_c9;
    reg  [16:0]  mantissa_y_c10;
    reg  [16:0]  mantissa_z_c7;
    reg  [16:0]  mantissa_z_c8;
    reg  [16:0]  mantissa_z_c9;
    reg  [16:0]  mantissa_z_c10;
    reg  [15:0]  seed_y_c7;
    reg  [15:0]  seed_y_c8;
    reg  [15:0]  seed_z_c7;
    reg  [15:0]  seed_z_c8;
    reg  [17:0]  estimate_y_c11;
    reg  [17:0]  estimate_y_c12;
    reg  [17:0]  estimate_z_c11;
    reg  [17:0]  estimate_z_c12;
    reg  [11:0]  y_weight_c15;
    reg  [11:0]  z_weight_c15;

    reg  [35:0]  det_c7;
    reg          s_ok_c5;
    reg          s_ok_c6;
    reg          s_ok_c7;
    reg          det_ok_c8;
    wire [5:0]   exponent_det_c8;
    wire [16:0]  mantissa_det_c9;
    wire [15:0]  seed_det_c9;
    reg  [16:0]  mantissa_det_c10;
    reg  [16:0]  mantissa_det_c11;
    reg  [16:0]  mantissa_det_c12;
    reg  [16:0]  mantissa_det_c13;
    reg  [15:0]  seed_det_c10;
    reg  [15:0]  seed_det_c11;
    reg  [17:0]  estimate_det_c14;
    reg  [17:0]  estimate_det_c15;
    reg  [5:0]   gain_shift_c9;
    reg  [5:0]   gain_shift_c10;
    reg  [5:0]   gain_shift_c11;
    reg  [5:0]   gain_shift_c12;
    reg  [5:0]   gain_shift_c13;
    reg  [5:0]   gain_shift_c14;
    reg  [5:0]   gain_shift_c15;
    reg  [5:0]   gain_shift_c16;
    reg  [5:0]   gain_shift_c17;
    reg  [8:0]   det_ok_delay;

    wire [71:0]  unit_a;
    wire [71:0]  unit_b;
    wire [3:0]   unit_negate;
    wire [3:0]   unit_error;
    wire [3:0]   unit_round;
    wire [143:0] unit_result;
    wire [143:0] unit_sum;
    wire [143:0] unit_carry;

    // Normalize S00 and S11 and look up their seeds
    ktf_reciprocal_seed #(.WIDTH(17)) u_seed_y (
        .clk(clk),
        .value(pred_s00[16:0]),
        .exponent(exponent_y_c5),
        .mantissa(mantissa_y_c6),
        .seed(seed_y_c6)
    );

    ktf_reciprocal_seed #(.WIDTH(17)) u_seed_z (
        .clk(clk),
        .value(pred_s11[16:0]),
        .exponent(exponent_z_c5),
        .mantissa(mantissa_z_c6),
        .seed(seed_z_c6)
    );

    // Derive the lane shifts from the exponents
    // The weight shift is 11 for an even scale and 12 for an odd one, so
    // only the flag of an odd weight shift is kept.
    wire [5:0] scale_y_c5 = exponent_y_c5 + {3'd0, s_shift_c5};
    wire [5:0] scale_z_c5 = exponent_z_c5 + {3'd0, s_shift_c5};

    always @(posedge clk) begin
        s_shift_c5 <= pred_s_shift;
        y_residual_shift_c6 <= scale_y_c5[5:1] + 5'd4;
        y_weight_odd_c6 <= ~scale_y_c5[0];
        z_residual_shift_c6 <= scale_z_c5[5:1] + 5'd4;
        z_weight_odd_c6 <= ~scale_z_c5[0];
    end

    // Scale a small S up
    // When the predictor did not shift S down, the larger diagonal term is
    // brought to 2^15 <= n < 2^16 by a shift up of 15 minus its leading one,
    // and all three terms take that shift. Both diagonal terms are then
    // positive and below 2^16 when s_ok is high, so the leading one of their
    // OR is that of the larger. It is found in c4 and registered, and c5 only
    // shifts. The shift is exact, so the determinant of the unshifted terms
    // and its exponent serve for the gain; only the S inverse products of the
    // update array take the shifted terms. When s_ok is low the shift is of
    // no use.
    // A term of 2^16 takes no shift up, as the model has it.
    wire [16:0] diagonal_or = pred_s00[16:0] | pred_s11[16:0];
    reg  [3:0]  leading_zeros;
    reg  [3:0]  up_c5;
    integer     z;

    always @* begin
        leading_zeros = 4'd15;
        for (z = 1; z < 16; z = z + 1) begin
            if (diagonal_or[z]) begin
                leading_zeros = 4'd15 - z[3:0];
            end
        end
        if (diagonal_or[16]) begin
            leading_zeros = 4'd0;
        end
    end

    always @(posedge clk) begin
        up_c5 <= (pred_s_shift == 3'd0) ? leading_zeros : 4'd0;
        s00_c5 <= pred_s00;
        s01_c5 <= pred_s01;
        s11_c5 <= pred_s11;
        norm_s00_c6 <= s00_c5 << up_c5;
        norm_s01_c6 <= s01_c5 << up_c5;
        norm_s11_c6 <= s11_c5 << up_c5;
    end

    // Form the determinant from the carry-save rows of units 0 and 1, so that
    // its carry chain starts on local flops instead of the unit results.
    wire [35:0] partial_sum = unit_sum[35:0] ^ unit_carry[35:0] ^ unit_sum[71:36];
    wire [35:0] partial_carry = majority(unit_sum[35:0], unit_carry[35:0], unit_sum[71:36]) << 1;
    wire [35:0] det_sum_row = partial_sum ^ partial_carry ^ unit_carry[71:36];
    wire [35:0] det_carry_row = majority(partial_sum, partial_carry, unit_carry[71:36]) << 1;
    // The carry row is zero in its two low bits, since the units' carry rows
    // are zero in bit 0.
    reg  [35:0] det_sum_c6;
    reg  [35:2] det_carry_c6;
    wire        unused_det_carry = ^det_carry_row[1:0];

    always @(posedge clk) begin
        det_sum_c6 <= det_sum_row;
        det_carry_c6 <= det_carry_row[35:2];
        det_c7 <= det_sum_c6 + {det_carry_c6, 2'b00};
    end

    // Check the determinant floor
    always @(posedge clk) begin
        s_ok_c5 <= pred_s_ok;
        s_ok_c6 <= s_ok_c5;
        s_ok_c7 <= s_ok_c6;
        det_ok_c8 <= s_ok_c7 & ~det_c7[35] & (|det_c7[34:0]);
    end

    // Normalize the determinant and look up its seed
    ktf_reciprocal_seed #(.WIDTH(33)) u_seed_det (
        .clk(clk),
        .value(det_c7[32:0]),
        .exponent(exponent_det_c8),
        .mantissa(mantissa_det_c9),
        .seed(seed_det_c9)
    );

    // Combine the exponent and the S shift into the gain shift
    // The determinant of S scaled up by u has the exponent e + 2u, and the
    // common shift is d - u, so the gain shift is e + d + u - 11 from the
    // exponent e of the unshifted determinant. d and u are never both
    // nonzero, so their sum is an OR. The gain shift is signed, -11 to 24.
    always @(posedge clk) begin
        scale_c6 <= {1'b0, s_shift_c5} | up_c5;
        scale_c7 <= scale_c6;
        scale_c8 <= scale_c7;
        gain_shift_c9 <= exponent_det_c8 + {2'd0, scale_c8} - 6'd11;
    end

    // Delay the Newton operands to the cycles that use them again
    always @(posedge clk) begin
        mantissa_y_c7 <= mantissa_y_c6;
        mantissa_y_c8 <= mantissa_y_c7;
        mantissa_y_c9 <= mantissa_y_c8;
        mantissa_y_c10 <= mantissa_y_c9;
        mantissa_z_c7 <= mantissa_z_c6;
        mantissa_z_c8 <= mantissa_z_c7;
        mantissa_z_c9 <= mantissa_z_c8;
        mantissa_z_c10 <= mantissa_z_c9;
        seed_y_c7 <= seed_y_c6;
        seed_y_c8 <= seed_y_c7;
        seed_z_c7 <= seed_z_c6;
        seed_z_c8 <= seed_z_c7;
        estimate_y_c11 <= unit_result[33:16];
        estimate_y_c12 <= estimate_y_c11;
        estimate_z_c11 <= unit_result[69:52];
        estimate_z_c12 <= estimate_z_c11;
        mantissa_det_c10 <= mantissa_det_c9;
        mantissa_det_c11 <= mantissa_det_c10;
        mantissa_det_c12 <= mantissa_det_c11;
        mantissa_det_c13 <= mantissa_det_c12;
        seed_det_c10 <= seed_det_c9;
        seed_det_c11 <= seed_det_c10;
        estimate_det_c14 <= unit_result[105:88];
        estimate_det_c15 <= estimate_det_c14;
    end

    // Select the operands of unit 0
    assign unit_a[17:0] = ({18{pred_valid}} & pred_s00)
                        | ({18{valid[6]}} & {1'b0, mantissa_y_c6})
                        | ({18{valid[8]}} & {2'b0, seed_y_c8});
    assign unit_b[17:0] = ({18{pred_valid}} & pred_s11)
                        | ({18{valid[6]}} & {2'b0, seed_y_c6})
                        | ({18{valid[8]}} & unit_result[33:16]);
    assign unit_negate[0] = valid[6];
    assign unit_error[0] = valid[6];
    assign unit_round[0] = valid[8];

    // Select the operands of unit 1
    assign unit_a[35:18] = ({18{pred_valid}} & pred_s01)
                         | ({18{valid[6]}} & {1'b0, mantissa_z_c6})
                         | ({18{valid[8]}} & {2'b0, seed_z_c8});
    assign unit_b[35:18] = ({18{pred_valid}} & pred_s01)
                         | ({18{valid[6]}} & {2'b0, seed_z_c6})
                         | ({18{valid[8]}} & unit_result[69:52]);
    assign unit_negate[1] = pred_valid | valid[6];
    assign unit_error[1] = valid[6];
    assign unit_round[1] = valid[8];

    // Select the operands of unit 2
    assign unit_a[53:36] = ({18{valid[9]}} & {1'b0, mantissa_det_c9})
                         | ({18{valid[10]}} & {1'b0, mantissa_y_c10})
                         | ({18{valid[11]}} & {2'b0, seed_det_c11})
                         | ({18{valid[12]}} & estimate_y_c12);
    assign unit_b[53:36] = ({18{valid[9]}} & {2'b0, seed_det_c9})
                         | ({18{valid[10]}} & unit_result[33:16])
                         | ({18{valid[11]}} & unit_result[105:88])
                         | ({18{valid[12]}} & unit_result[105:88]);
    assign unit_negate[2] = valid[9] | valid[10];
    assign unit_error[2] = valid[9] | valid[10];
    assign unit_round[2] = valid[11] | valid[12];

    // Select the operands of unit 3
    assign unit_a[71:54] = ({18{valid[10]}} & {1'b0, mantissa_z_c10})
                         | ({18{valid[12]}} & estimate_z_c12)
                         | ({18{valid[13]}} & {1'b0, mantissa_det_c13})
                         | ({18{valid[15]}} & estimate_det_c15);
    assign unit_b[71:54] = ({18{valid[10]}} & unit_result[69:52])
                         | ({18{valid[12]}} & unit_result[141:124])
                         | ({18{valid[13]}} & unit_result[105:88])
                         | ({18{valid[15]}} & unit_result[141:124]);
    assign unit_negate[3] = valid[10] | valid[13];
    assign unit_error[3] = valid[10] | valid[13];
    assign unit_round[3] = valid[12] | valid[15];

    // Multiply and add the rounding and error constants
    // Steps read result bits 33 to 16 alone, so only those are kept. Units 2
    // and 3 give nothing but their results, and as their carry rows are zero
    // below bit 5, their rows are kept from bit 5 up.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_unit
            localparam ROW_LOW = (k < 2) ? 0 : 5;
            wire [35:0]       addend = {2'd0, unit_error[k], 17'd0, unit_error[k] | unit_round[k], 15'd0};
            wire [35:0]       sum_row;
            wire [35:0]       carry_row;
            reg  [35:ROW_LOW] sum_q;
            reg  [35:ROW_LOW] carry_q;
            reg  [33:16]      result_q;
            wire [35:ROW_LOW] total = sum_q + carry_q;

            ktf_booth_rows u_rows (
                .operand_a(unit_a[18*k +: 18]),
                .operand_b(unit_b[18*k +: 18]),
                .negate(unit_negate[k]),
                .addend(addend),
                .sum_row(sum_row),
                .carry_row(carry_row)
            );

            always @(posedge clk) begin
                sum_q <= sum_row[35:ROW_LOW];
                carry_q <= carry_row[35:ROW_LOW];
                result_q <= total[33:16];
            end

            assign unit_result[36*k +: 36] = {2'd0, result_q, 16'd0};

            if (k < 2) begin : gen_rows
                wire unused_total = ^{total[35:34], total[15:0]};

                assign unit_sum[36*k +: 36] = sum_q;
                assign unit_carry[36*k +: 36] = carry_q;
            end else begin : gen_result_only
                wire unused_bits = ^{total[35:34], total[15:5], sum_row[4:0], carry_row[4:0]};

                assign unit_sum[36*k +: 36] = {sum_q, 5'd0};
                assign unit_carry[36*k +: 36] = {carry_q, 5'd0};
            end
        end
    endgenerate

    // Round the lane inverses to weights
    wire [16:0] weight_y_c14 = unit_result[104:88] + 17'd16;
    wire [16:0] weight_z_c14 = unit_result[140:124] + 17'd16;

    always @(posedge clk) begin
        y_weight_c15 <= weight_y_c14[16:5];
        z_weight_c15 <= weight_z_c14[16:5];
    end

    // Delay the gain shift and det_ok to the inverse in cycle 17
    always @(posedge clk) begin
        gain_shift_c10 <= gain_shift_c9;
        gain_shift_c11 <= gain_shift_c10;
        gain_shift_c12 <= gain_shift_c11;
        gain_shift_c13 <= gain_shift_c12;
        gain_shift_c14 <= gain_shift_c13;
        gain_shift_c15 <= gain_shift_c14;
        gain_shift_c16 <= gain_shift_c15;
        gain_shift_c17 <= gain_shift_c16;
        det_ok_delay <= {det_ok_delay[7:0], det_ok_c8};
    end

    // Mark the product bits and valid cycles that no step reads
    wire unused_valid = ^{valid[5], valid[7], valid[14], valid[16]};
    wire unused_result = ^{unit_result[143:142], unit_result[123:106], unit_result[87:72], unit_result[71:70],
                           unit_result[51:34], unit_result[15:0],
                           unit_sum[143:72], unit_carry[143:72], weight_y_c14[4:0], weight_z_c14[4:0]};

    assign y_residual_shift = y_residual_shift_c6;
    assign y_weight_shift = {1'b1, ~y_weight_odd_c6, y_weight_odd_c6, y_weight_odd_c6};
    assign z_residual_shift = z_residual_shift_c6;
    assign z_weight_shift = {1'b1, ~z_weight_odd_c6, z_weight_odd_c6, z_weight_odd_c6};
    assign y_weight = y_weight_c15;
    assign z_weight = z_weight_c15;
    assign norm_s00 = norm_s00_c6;
    assign norm_s01 = norm_s01_c6;
    assign norm_s11 = norm_s11_c6;
    assign det_valid = valid[17];
    assign det_inverse = unit_result[140:124];
    assign gain_shift = gain_shift_c17;
    assign det_ok = det_ok_delay[8];
    assign s_ok = s_ok_c7;

    function [35:0] majority;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        begin
            majority = (x & y) | (x & z) | (y & z);
        end
    endfunction

endmodule
