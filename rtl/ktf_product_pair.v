// Sum of two products and an addend, over two cycles
module ktf_product_pair #(
    parameter OFFSET_A = 0,
    parameter OFFSET_B = 0,
    parameter INVERT = 0
) (
    input  wire        clk,
    input  wire        capture,
    input  wire [35:0] product_a,
    input  wire [35:0] product_b,
    input  wire [37:0] addend,
    output wire [37:0] sum
);

    localparam [37:0] FLIP = INVERT ? {38{1'b1}} : 38'd0;

    wire [35:0] first;
    wire [35:0] second;

    generate
        if (OFFSET_A < OFFSET_B) begin : gen_hold_a
            reg [35:0] held_q;

            // Keep the earlier product until the later one arrives
            always @(posedge clk) begin
                if (capture) begin
                    held_q <= product_a;
                end
            end

            assign first = held_q;
            assign second = product_b;
        end else if (OFFSET_B < OFFSET_A) begin : gen_hold_b
            reg [35:0] held_q;

            always @(posedge clk) begin
                if (capture) begin
                    held_q <= product_b;
                end
            end

            assign first = product_a;
            assign second = held_q;
        end else begin : gen_same
            wire unused_capture = capture;

            assign first = product_a;
            assign second = product_b;
        end
    endgenerate

    // Reduce the three rows to two next to the products, so that the wide
    // fan-out of the multiplier outputs meets one gate before a flop.
    wire [37:0] first_row = {{2{first[35]}}, first} ^ FLIP;
    wire [37:0] second_row = {{2{second[35]}}, second} ^ FLIP;
    wire [36:0] carries = (first_row[36:0] & second_row[36:0]) | (first_row[36:0] & addend[36:0]) | (second_row[36:0] & addend[36:0]);
    reg  [37:0] sum_row_q;
    reg  [37:0] carry_row_q;
    reg  [37:0] sum_q;

    always @(posedge clk) begin
        sum_row_q <= first_row ^ second_row ^ addend;
        carry_row_q <= {carries, 1'b0};
    end

    // Add the two rows
    always @(posedge clk) begin
        sum_q <= sum_row_q + carry_row_q;
    end

    assign sum = sum_q;

endmodule
