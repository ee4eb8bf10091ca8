// Reset synchronizer
module ktf_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire sync_reset_n
);

    reg stage_first;
    reg stage_second;

    // Assert at once, release after two edges
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // Pass the pin straight through in test mode so that scan controls the reset
    assign sync_reset_n = test_mode ? reset_n : stage_second;

endmodule
