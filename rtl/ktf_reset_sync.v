// Reset synchronizer
//
// The logic of a domain takes its reset synchronously, so the reset must reach it on clock
// edges only, when it is asserted as well as when it is released. With ASYNC set, the first
// two stages are cleared by the pin at once and released on the second edge after it rises,
// so that a pulse of any length is caught and held until the clock has seen it. Two plain
// stages follow, which pass both edges to the logic on the clock. Without ASYNC the chain
// is a plain two-flop synchronizer of the pin.
module ktf_reset_sync #(
    parameter ASYNC = 1
) (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire sync_reset_n
);

    reg stage_first;
    reg stage_second;
    wire chain_out;

    generate
        if (ASYNC != 0) begin : g_async
            reg stage_third;
            reg stage_fourth;

            // Clear at once, release after two edges
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    stage_first <= 1'b0;
                    stage_second <= 1'b0;
                end else begin
                    stage_first <= 1'b1;
                    stage_second <= stage_first;
                end
            end

            // Pass both edges on the clock
            always @(posedge clk) begin
                stage_third <= stage_second;
                stage_fourth <= stage_third;
            end

            assign chain_out = stage_fourth;
        end else begin : g_plain
            always @(posedge clk) begin
                stage_first <= reset_n;
                stage_second <= stage_first;
            end

            assign chain_out = stage_second;
        end
    endgenerate

    // Pass the pin straight through in test mode so that scan controls the reset
    assign sync_reset_n = test_mode ? reset_n : chain_out;

endmodule
