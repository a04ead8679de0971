// Narrow macro model, 256 words of 32 bits

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 32;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // Write replaces the word, and the read port goes unknown
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= {BITS{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
