// Reset synchronizer that exposes each of its stages.
module cac_reset_sync #(
    parameter STAGES = 3
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [STAGES-1:0] rst_stage  // stage k asserted high
);

    // rst_n is sampled like data, so assertion and release both happen on clock edges.
    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], ~rst_n};
    end

    assign rst_stage = stage;

endmodule
