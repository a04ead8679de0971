// Bucket and count table clear
module table_sweep (
  input        clk,
  input        rst,
  input        start,
  output       busy,
  output       sweep_write,
  output [7:0] sweep_row
);

  reg       active;
  reg [7:0] row;

  // Sweep from row 0 after reset and on each start
  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      row <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      row <= 8'd0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'd255)
        active <= 1'b0;
    end
  end

  assign busy = active;
  assign sweep_write = active;
  assign sweep_row = row;

endmodule
