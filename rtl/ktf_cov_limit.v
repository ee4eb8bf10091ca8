// Covariance limit at write-back
module ktf_cov_limit (
    input  wire         clk,
    input  wire [254:0] limits,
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
                    reg  [16:0] limit_q;

                    always @(posedge clk) begin
                        limit_q <= limits[17*INDEX +: 17];
                    end

                    // Compare against both signs, -C > L being ~C >= L for C below 0
                    wire [17:0] upper = {1'b0, limit_q};
                    wire [17:0] lower = 18'd0 - upper;
                    wire        above = ~term[17] & (term[16:0] > limit_q);
                    wire        below = term[17] & (~term[16:0] >= limit_q);

                    assign cov_out[18*INDEX +: 18] = above ? upper : below ? lower : term;
                end
            end
        end
    endgenerate

endmodule
