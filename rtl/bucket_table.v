// Bucket bank access
module bucket_table #(
  parameter TAG_WIDTH = 3
) (
  input                      clk,
  input                      rst,
  input                      scan_en,
  input                      sweep_write,
  input      [7:0]           sweep_row,
  input                      req_valid,
  input                      req_write,
  input                      req_bank,
  input      [7:0]           req_row0,
  input      [7:0]           req_row1,
  input      [63:0]          req_data,
  input      [TAG_WIDTH-1:0] req_tag,
  output                     req_ready,
  output                     rd_valid,
  output     [TAG_WIDTH-1:0] rd_tag,
  output     [63:0]          rd_row0,
  output     [63:0]          rd_row1,
  output reg                 bucket0_ce,
  output reg                 bucket0_we,
  output reg [7:0]           bucket0_addr,
  output reg [63:0]          bucket0_wdata,
  input      [63:0]          bucket0_rdata,
  output reg                 bucket1_ce,
  output reg                 bucket1_we,
  output reg [7:0]           bucket1_addr,
  output reg [63:0]          bucket1_wdata,
  input      [63:0]          bucket1_rdata
);

  // The sweep owns both banks while it runs
  assign req_ready = ~sweep_write;

  wire engine_op = req_valid & ~sweep_write;
  wire read_op = engine_op & ~req_write;
  wire write0 = engine_op & req_write & ~req_bank;
  wire write1 = engine_op & req_write & req_bank;

  // Register the macro pins
  always @(posedge clk) begin
    if (rst) begin
      bucket0_ce <= 1'b0;
      bucket0_we <= 1'b0;
      bucket0_addr <= 8'd0;
      bucket1_ce <= 1'b0;
      bucket1_we <= 1'b0;
      bucket1_addr <= 8'd0;
    end else if (sweep_write) begin
      bucket0_ce <= 1'b1;
      bucket0_we <= 1'b1;
      bucket0_addr <= sweep_row;
      bucket1_ce <= 1'b1;
      bucket1_we <= 1'b1;
      bucket1_addr <= sweep_row;
    end else begin
      bucket0_ce <= read_op | write0;
      bucket0_we <= write0;
      bucket1_ce <= read_op | write1;
      bucket1_we <= write1;
      if (read_op | write0)
        bucket0_addr <= req_row0;
      if (read_op | write1)
        bucket1_addr <= req_row1;
    end
  end

  // Write data on gated clocks, cleared by reset and the sweep
  wire clear = rst | sweep_write;
  wire wdata0_clk;
  wire wdata1_clk;

  clock_gate u_wdata0_gate (
    .clk(clk),
    .enable(clear | write0),
    .test_enable(scan_en),
    .gated_clk(wdata0_clk)
  );

  clock_gate u_wdata1_gate (
    .clk(clk),
    .enable(clear | write1),
    .test_enable(scan_en),
    .gated_clk(wdata1_clk)
  );

  always @(posedge wdata0_clk)
    bucket0_wdata <= clear ? 64'd0 : req_data;

  always @(posedge wdata1_clk)
    bucket1_wdata <= clear ? 64'd0 : req_data;

  // Track reads to the cycle their data leaves the macros
  reg                 pin_read;
  reg [TAG_WIDTH-1:0] pin_tag;
  reg                 data_read;
  reg [TAG_WIDTH-1:0] data_tag;

  always @(posedge clk) begin
    if (rst) begin
      pin_read <= 1'b0;
      pin_tag <= {TAG_WIDTH{1'b0}};
      data_read <= 1'b0;
      data_tag <= {TAG_WIDTH{1'b0}};
    end else begin
      pin_read <= read_op;
      if (read_op)
        pin_tag <= req_tag;
      data_read <= pin_read;
      data_tag <= pin_tag;
    end
  end

  assign rd_valid = data_read;
  assign rd_tag = data_tag;
  assign rd_row0 = bucket0_rdata;
  assign rd_row1 = bucket1_rdata;

endmodule
