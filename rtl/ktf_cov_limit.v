// Covariance limit at write-back
module ktf_cov_limit (
    input  wire         clk,
    input  wire [524:0] limit_terms,
    input  wire [269:0] cov_in,
    output wire [269:0] cov_out
);

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 5; row = row + 1) begin : gen_row
            for (column = row; column < 5; column = column + 1) begin : gen_column
                localparam INDEX = 5 * row - row * (row - 1) / 2 + column - row;
                wire [17:0] term = cov_in[18*INDEX +: 18];

                if (column == row || (row == 0 && column == 1)) begin : gen_pass
                    assign cov_out[18*INDEX +: 18] = term;
                end else begin : gen_limit
                    reg  [34:0] terms_q;

                    always @(posedge clk) begin
                        terms_q <= limit_terms[35*INDEX +: 35];
                    end

                    wire [16:0] low = terms_q[16:0];
                    wire [16:0] high = terms_q[33:17];
                    wire        chord = terms_q[34];

                    // Sum 75 low + 37 high, and 32 low or 16 high by the chord
                    wire [25:0] part_0 = {3'd0, low, 6'd0};
                    wire [25:0] part_1 = {6'd0, low, 3'd0};
                    wire [25:0] part_2 = {8'd0, low, 1'd0};
                    wire [25:0] part_3 = {9'd0, low};
                    wire [25:0] part_4 = {4'd0, high, 5'd0};
                    wire [25:0] part_5 = {7'd0, high, 2'd0};
                    wire [25:0] part_6 = {9'd0, high};
                    wire [25:0] part_7 = chord ? {4'd0, low, 5'd0} : {5'd0, high, 4'd0};

                    wire [25:0] sum_a = part_0 ^ part_1 ^ part_2;
                    wire [25:0] carry_a = majority(part_0, part_1, part_2);
                    wire [25:0] sum_b = part_3 ^ part_4 ^ part_5;
                    wire [25:0] carry_b = majority(part_3, part_4, part_5);
                    wire [25:0] sum_c = sum_a ^ carry_a ^ sum_b;
                    wire [25:0] carry_c = majority(sum_a, carry_a, sum_b);
                    wire [25:0] sum_d = carry_b ^ part_6 ^ part_7;
                    wire [25:0] carry_d = majority(carry_b, part_6, part_7);
                    wire [25:0] sum_e = sum_c ^ carry_c ^ sum_d;
                    wire [25:0] carry_e = majority(sum_c, carry_c, sum_d);
                    wire [25:0] row_sum = sum_e ^ carry_e ^ carry_d;
                    wire [25:0] row_carry = majority(sum_e, carry_e, carry_d);

                    // Take the limit and its negative, -floor(x / 128) = (127 - x) >>> 7
                    wire [25:0] limit = row_sum + row_carry;
                    wire [25:0] inverted_sum = ~row_sum ^ ~row_carry ^ 26'd129;
                    wire [25:0] inverted_carry = majority(~row_sum, ~row_carry, 26'd129);
                    wire [25:0] negative_limit = inverted_sum + inverted_carry;

                    // Test 128 |C| > sum as the sign of sum - 128 |C|
                    wire [25:0] scaled = {{1{term[17]}}, term, 7'd0};
                    wire [25:0] opposed = term[17] ? scaled : ~scaled;
                    wire [25:0] margin_sum = row_sum ^ row_carry ^ opposed;
                    wire [25:0] margin_carry = majority(row_sum, row_carry, opposed) | {25'd0, ~term[17]};
                    wire [25:0] margin = margin_sum + margin_carry;

                    assign cov_out[18*INDEX +: 18] = margin[25] ? (term[17] ? negative_limit[24:7] : limit[24:7]) : term;
                end
            end
        end
    endgenerate

    // Carry row of a carry-save adder, moved up one place
    function [25:0] majority;
        input [25:0] first;
        input [25:0] second;
        input [25:0] third;
        begin
            majority = ((first & second) | (first & third) | (second & third)) << 1;
        end
    endfunction

endmodule
