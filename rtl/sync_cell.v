// Level synchronizer

module sync_cell #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *) reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
