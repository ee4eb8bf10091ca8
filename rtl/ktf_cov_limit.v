// Covariance limit at write-back
// Synthesis keeps this module whole, so that its mapping is timed on its own
// tests and not against the slowest path of the block.
module ktf_cov_limit (
    input  wire         clk,
    input  wire [509:0] limits,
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

                if (column == row) begin : gen_pass
                    assign cov_out[18*INDEX +: 18] = term;
                end else begin : gen_limit
                    reg  [16:0] raised_q;
                    reg  [16:0] lowered_q;

                    always @(posedge clk) begin
                        {lowered_q, raised_q} <= limits[34*INDEX +: 34];
                    end

                    // Test against both candidates, so that the choice of the smaller runs beside the test
                    // A negative term lies below -L where ~C >= L.
                    wire [16:0] flipped = ~term[16:0];
                    wire        raised_less = raised_q < lowered_q;
                    wire        above = ~term[17] & ((term[16:0] > raised_q) | (term[16:0] > lowered_q));
                    wire        below = term[17] & ((flipped >= raised_q) | (flipped >= lowered_q));
                    wire [17:0] raised_negative = 18'd0 - {1'b0, raised_q};
                    wire [17:0] lowered_negative = 18'd0 - {1'b0, lowered_q};
                    wire [17:0] upper = {1'b0, raised_less ? raised_q : lowered_q};
                    wire [17:0] lower = raised_less ? raised_negative : lowered_negative;

                    assign cov_out[18*INDEX +: 18] = above ? upper : below ? lower : term;
                end
            end
        end
    endgenerate

endmodule
