// Two-stage 18x18 signed multiplier
module ktf_multiplier #(
    parameter RESULT_LOW = 0
) (
    input  wire        clk,
    input  wire [17:0] operand_a,
    input  wire [17:0] operand_b,
    output wire [35:0] product
);

    // Keep the rows from bit 5 up when no product bit below 5 is read. The
    // tree's carry row is zero below bit 5, so those bits carry nothing up.
    localparam ROW_LOW = (RESULT_LOW >= 5) ? 5 : 0;

    wire [35:0]          sum_row;
    wire [35:0]          carry_row;
    reg  [35:ROW_LOW]    sum_q;
    reg  [35:ROW_LOW]    carry_q;
    reg  [35:RESULT_LOW] product_q;

    ktf_booth_rows u_rows (
        .operand_a(operand_a),
        .operand_b(operand_b),
        .negate(1'b0),
        .addend(36'd0),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

    // Register the carry-save rows
    always @(posedge clk) begin
        sum_q <= sum_row[35:ROW_LOW];
        carry_q <= carry_row[35:ROW_LOW];
    end

    // Add the rows
    wire [35:ROW_LOW] total = sum_q + carry_q;

    always @(posedge clk) begin
        product_q <= total[35:RESULT_LOW];
    end

    // Return zeros in the product bits below RESULT_LOW, which no reader takes
    generate
        if (RESULT_LOW > ROW_LOW) begin : gen_total_low
            wire unused_total = ^total[RESULT_LOW-1:ROW_LOW];
        end
        if (ROW_LOW > 0) begin : gen_row_low
            wire unused_rows = ^{sum_row[ROW_LOW-1:0], carry_row[ROW_LOW-1:0]};
        end
        if (RESULT_LOW > 0) begin : gen_result_low
            assign product = {product_q, {RESULT_LOW{1'b0}}};
        end else begin : gen_result_all
            assign product = product_q;
        end
    endgenerate

endmodule
