// Two products of one sum, aligned to the later one
module ktf_product_pair #(
    parameter OFFSET_A = 0,
    parameter OFFSET_B = 0
) (
    input  wire        clk,
    input  wire        capture,
    input  wire [35:0] product_a,
    input  wire [35:0] product_b,
    output wire [35:0] first,
    output wire [35:0] second
);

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
            wire unused_inputs = clk ^ capture;

            assign first = product_a;
            assign second = product_b;
        end
    endgenerate

endmodule
