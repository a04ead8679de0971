// Bucket and count bank, narrow-memory derivative

module sram_256x64 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [63:0]  wdata,
    output wire [63:0]  rdata
);

    // Split the word by width, bits 32k to 32k+31 in macro k
    fakeram7_256x32 u_macro0 (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[31:0]),
        .rd_out  (rdata[31:0])
    );

    fakeram7_256x32 u_macro1 (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[63:32]),
        .rd_out  (rdata[63:32])
    );

endmodule
