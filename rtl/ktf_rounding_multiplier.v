// Two-stage 18x18 signed multiplier with a rounding input
module ktf_rounding_multiplier #(
    parameter ROUND_BIT = 14
) (
    input  wire        clk,
    input  wire [17:0] operand_a,
    input  wire [17:0] operand_b,
    input  wire        round,
    output wire [35:0] product
);

    wire [35:0] sum_row;
    wire [35:0] carry_row;
    reg  [35:0] sum_q;
    reg  [35:0] carry_q;
    reg  [35:0] product_q;

    // Add the rounding bit as the tree's spare row
    ktf_booth_rows u_rows (
        .operand_a(operand_a),
        .operand_b(operand_b),
        .negate(1'b0),
        .addend({35'd0, round} << ROUND_BIT),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

    // Register the carry-save rows
    always @(posedge clk) begin
        sum_q <= sum_row;
        carry_q <= carry_row;
    end

    // Add the rows
    always @(posedge clk) begin
        product_q <= sum_q + carry_q;
    end

    assign product = product_q;

endmodule
