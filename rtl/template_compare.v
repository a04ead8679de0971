// Template compare
module template_compare #(
  parameter TAG_WIDTH = 3
) (
  input                      clk,
  input                      rst,
  input                      scan_en,
  input                      check,
  input      [TAG_WIDTH-1:0] check_tag,
  input      [3:0]           bank_mask,
  input      [511:0]         context_data,
  input      [511:0]         bank_rdata,
  output reg                 equal_valid,
  output reg [TAG_WIDTH-1:0] equal_tag,
  output reg                 equal
);

  // The context side arrives already rotated into bank order and held in a
  // register, so the read data only passes one XOR and a 16-bit OR before
  // it is captured.
  wire [511:0] difference = context_data ^ bank_rdata;
  wire [31:0]  group_differs;

  genvar group;
  generate
    for (group = 0; group < 32; group = group + 1) begin : g_group
      assign group_differs[group] = |difference[16*group +: 16];
    end
  endgenerate

  // Capture group results
  reg                 group_valid;
  reg [TAG_WIDTH-1:0] group_tag;
  reg [3:0]           group_mask;
  reg [31:0]          group_result;

  wire group_clk;

  clock_gate u_group_gate (
    .clk(clk),
    .enable(rst | check),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always @(posedge group_clk) begin
    group_tag <= rst ? {TAG_WIDTH{1'b0}} : check_tag;
    group_mask <= rst ? 4'd0 : bank_mask;
    group_result <= rst ? 32'd0 : group_differs;
  end

  always @(posedge clk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= check;
  end

  // Reduce over the banks of the candidate
  wire [31:0] group_enable = {{8{group_mask[3]}}, {8{group_mask[2]}}, {8{group_mask[1]}}, {8{group_mask[0]}}};

  always @(posedge clk) begin
    if (rst) begin
      equal_valid <= 1'b0;
      equal_tag <= {TAG_WIDTH{1'b0}};
      equal <= 1'b0;
    end else begin
      equal_valid <= group_valid;
      if (group_valid) begin
        equal_tag <= group_tag;
        equal <= ~|(group_result & group_enable);
      end
    end
  end

endmodule
