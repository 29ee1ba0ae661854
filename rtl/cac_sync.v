// Flop chain that brings one level signal into the clock domain of clk.
module cac_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg [STAGES-1:0] chain;

    always @(posedge clk) begin
        if (rst)
            chain <= {STAGES{1'b0}};
        else
            chain <= {chain[STAGES-2:0], d};
    end

    assign q = chain[STAGES-1];

endmodule
