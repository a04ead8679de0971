// Port reset register

module reset_register (
    input  wire clk,
    input  wire rst_n,
    output reg  rst
);

    always @(posedge clk) begin
        rst <= ~rst_n;
    end

endmodule
