// Behavioural model of fakeram_256x64
module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;
    parameter corrupt_mem_on_X_p = 1;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // Replace the word on a write, where the kit's model ORs it into the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
