// Hold registers that carry a step's value from slot to slot
module ktf_hold_chain #(
    parameter WIDTH = 18,
    parameter STAGES = 1
) (
    input  wire                    clk,
    input  wire [STAGES-1:0]       load,
    input  wire [WIDTH-1:0]        value,
    output wire [WIDTH*STAGES-1:0] stages
);

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : gen_stage
            wire [WIDTH-1:0] source;
            reg  [WIDTH-1:0] held_q;

            // Take the value, or the previous stage's copy one interval later
            if (s == 0) begin : gen_first
                assign source = value;
            end else begin : gen_next
                assign source = stages[WIDTH*(s-1) +: WIDTH];
            end

            always @(posedge clk) begin
                if (load[s]) begin
                    held_q <= source;
                end
            end

            assign stages[WIDTH*s +: WIDTH] = held_q;
        end
    endgenerate

endmodule
