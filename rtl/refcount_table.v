// Reference count table
module refcount_table (
  input             clk,
  input             rst,
  input             scan_en,
  input             sweep_write,
  input      [7:0]  sweep_row,
  input             op_valid,
  input      [1:0]  op_code,
  input      [9:0]  op_index,
  output            op_ready,
  output reg        done,
  output reg [15:0] old_count,
  output reg [15:0] new_count,
  output reg [3:0]  lanes_used,
  output reg        refcount_ce,
  output reg        refcount_we,
  output reg [7:0]  refcount_addr,
  output reg [63:0] refcount_wdata,
  input      [63:0] refcount_rdata
);

  localparam [1:0] COUNT_READ = 2'd0;
  localparam [1:0] COUNT_INC  = 2'd1;
  localparam [1:0] COUNT_DEC  = 2'd2;
  localparam [1:0] COUNT_SET  = 2'd3;

  localparam [1:0] STEP_IDLE   = 2'd0;
  localparam [1:0] STEP_READ   = 2'd1;
  localparam [1:0] STEP_MODIFY = 2'd2;
  localparam [1:0] STEP_WRITE  = 2'd3;

  reg [1:0] state;
  reg [1:0] code;
  reg [1:0] lane;
  reg [7:0] row;

  // Accept the next operation while the last one writes
  assign op_ready = (state == STEP_IDLE || state == STEP_WRITE) && !sweep_write;
  wire accept = op_valid & op_ready;

  // Update every lane, then keep the addressed one. This keeps the lane
  // select off the path from the macro output to the write data register.
  reg [63:0] row_updated;
  reg [15:0] lane_old;
  reg [15:0] lane_new;
  integer lane_number;

  always @* begin
    row_updated = refcount_rdata;
    lane_old = 16'd0;
    lane_new = 16'd0;
    for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
      if (lane == lane_number[1:0]) begin
        lane_old = refcount_rdata[16*lane_number +: 16];
        case (code)
          COUNT_INC:
            if (refcount_rdata[16*lane_number +: 16] != 16'hFFFF)
              row_updated[16*lane_number +: 16] = refcount_rdata[16*lane_number +: 16] + 16'd1;
          COUNT_DEC:
            if (refcount_rdata[16*lane_number +: 16] != 16'hFFFF && refcount_rdata[16*lane_number +: 16] != 16'd0)
              row_updated[16*lane_number +: 16] = refcount_rdata[16*lane_number +: 16] - 16'd1;
          COUNT_SET:
            row_updated[16*lane_number +: 16] = 16'd1;
          default:
            row_updated[16*lane_number +: 16] = refcount_rdata[16*lane_number +: 16];
        endcase
        lane_new = row_updated[16*lane_number +: 16];
      end
    end
  end

  // Sequence read, modify and write
  always @(posedge clk) begin
    if (rst) begin
      state <= STEP_IDLE;
      code <= COUNT_READ;
      lane <= 2'd0;
      row <= 8'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STEP_READ:
          state <= STEP_MODIFY;
        STEP_MODIFY: begin
          done <= 1'b1;
          if (code == COUNT_READ)
            state <= STEP_IDLE;
          else
            state <= STEP_WRITE;
        end
        default:
          state <= STEP_IDLE;
      endcase
      if (accept) begin
        state <= STEP_READ;
        code <= op_code;
        lane <= op_index[1:0];
        row <= op_index[9:2];
      end
    end
  end

  // Results of the modify step on a gated clock
  wire result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(rst | (state == STEP_MODIFY)),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk) begin
    old_count <= rst ? 16'd0 : lane_old;
    new_count <= rst ? 16'd0 : lane_new;
    lanes_used <= rst ? 4'd0 :
                  {|refcount_rdata[63:48], |refcount_rdata[47:32], |refcount_rdata[31:16], |refcount_rdata[15:0]};
  end

  // Register the macro pins, sweep first
  always @(posedge clk) begin
    if (rst) begin
      refcount_ce <= 1'b0;
      refcount_we <= 1'b0;
      refcount_addr <= 8'd0;
    end else if (sweep_write) begin
      refcount_ce <= 1'b1;
      refcount_we <= 1'b1;
      refcount_addr <= sweep_row;
    end else if (accept) begin
      refcount_ce <= 1'b1;
      refcount_we <= 1'b0;
      refcount_addr <= op_index[9:2];
    end else if (state == STEP_MODIFY && code != COUNT_READ) begin
      refcount_ce <= 1'b1;
      refcount_we <= 1'b1;
      refcount_addr <= row;
    end else begin
      refcount_ce <= 1'b0;
      refcount_we <= 1'b0;
    end
  end

  // Write data on a gated clock, cleared by reset and the sweep. No
  // operation is accepted in the modify step, so the write step's own
  // condition is the whole load.
  wire clear = rst | sweep_write;
  wire wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(clear | (state == STEP_MODIFY && code != COUNT_READ)),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always @(posedge wdata_clk)
    refcount_wdata <= clear ? 64'd0 : row_updated;

endmodule
