// Install command intake
module install_intake (
  input          clk,
  input          rst,
  input          scan_en,
  input          install_cmd_valid,
  output         install_cmd_ready,
  input  [127:0] install_cmd_data,
  input          install_cmd_op,
  input  [1:0]   install_cmd_size,
  input          install_cmd_last,
  input          enable,
  input          stop,
  input  [31:0]  seed,
  output         cmd_valid,
  output         cmd_op,
  output [1:0]   cmd_size,
  output         cmd_malformed,
  output [511:0] cmd_template,
  output [31:0]  cmd_hash,
  output [9:0]   cmd_index,
  input          cmd_take,
  output         idle
);

  localparam [1:0] BUFFER_FREE  = 2'd0;
  localparam [1:0] BUFFER_FILL  = 2'd1;
  localparam [1:0] BUFFER_HASH  = 2'd2;
  localparam [1:0] BUFFER_READY = 2'd3;

  localparam OP_DELETE = 1'b1;

  // Port registers
  reg         ready_q;
  reg         port_first;
  reg         word_valid;
  reg         word_first;
  reg         word_last;
  reg         word_op;
  reg  [1:0]  word_size;
  reg  [127:0] word_data;

  wire port_take = install_cmd_valid & ready_q;

  // Assembly buffers
  reg  [1:0]  buffer_state [0:1];
  reg         buffer_op [0:1];
  reg  [1:0]  buffer_size [0:1];
  reg         buffer_malformed [0:1];
  reg         fill_select;
  reg         out_select;
  reg  [2:0]  word_count;

  // A first word waits until its buffer is free; later words never wait
  wire word_consume = word_valid & (~word_first | (buffer_state[fill_select] == BUFFER_FREE));

  wire       command_op = word_first ? word_op : buffer_op[fill_select];
  wire [1:0] command_size = word_first ? word_size : buffer_size[fill_select];

  // Check framing on the last word
  wire [2:0] word_total = word_first ? 3'd1 : word_count + 3'd1;
  reg  [2:0] word_expected;

  always @* begin
    case (command_size)
      2'd0:    word_expected = 3'd1;
      2'd1:    word_expected = 3'd2;
      default: word_expected = 3'd4;
    endcase
  end

  wire command_malformed = (command_size == 2'd3) ||
                           (command_op == OP_DELETE && word_total != 3'd1) ||
                           (command_op != OP_DELETE && word_total != word_expected);

  // Hash words as they are assembled
  wire        hash_valid;
  wire        hash_tag;
  wire [31:0] hash_value;

  template_hash #(
    .TAG_WIDTH(1)
  ) u_hash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seed(seed),
    .word_valid(word_consume),
    .word_first(word_first),
    .word_last(word_last),
    .word_size(command_size),
    .word_data(word_data),
    .word_tag(fill_select),
    .hash_valid(hash_valid),
    .hash_tag(hash_tag),
    .hash(hash_value)
  );

  // Work out buffer states for the next cycle
  reg [1:0] buffer_state_next [0:1];
  integer next_buffer;

  always @* begin
    for (next_buffer = 0; next_buffer < 2; next_buffer = next_buffer + 1) begin
      buffer_state_next[next_buffer] = buffer_state[next_buffer];
      if (word_consume && fill_select == next_buffer[0]) begin
        if (word_last)
          buffer_state_next[next_buffer] = BUFFER_HASH;
        else if (word_first)
          buffer_state_next[next_buffer] = BUFFER_FILL;
      end
      if (hash_valid && hash_tag == next_buffer[0] && buffer_state[next_buffer] == BUFFER_HASH)
        buffer_state_next[next_buffer] = BUFFER_READY;
      if (cmd_take && out_select == next_buffer[0])
        buffer_state_next[next_buffer] = BUFFER_FREE;
    end
  end

  wire fill_select_next = fill_select ^ (word_consume & word_last);

  // Ready is registered, so it looks one word ahead. It drops when the word
  // held next cycle would be a first word with no free buffer, or when a
  // stop or disable meets a command boundary. Both outcomes are prepared
  // from registers, and the valid input only selects between them.
  wire next_buffer_busy = buffer_state_next[fill_select_next] != BUFFER_FREE;
  wire held_stays = word_valid & ~word_consume;
  wire closed = stop | ~enable;

  wire ready_if_idle = ~(held_stays & word_first & next_buffer_busy) & ~(port_first & closed);
  wire ready_if_take = ~(port_first & next_buffer_busy) & ~(install_cmd_last & closed);

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else if (install_cmd_valid & ready_q)
      ready_q <= ready_if_take;
    else
      ready_q <= ready_if_idle;
  end

  // Gate with the reset register so that no word is taken in the first reset cycle
  assign install_cmd_ready = ready_q & ~rst;

  // Hold one word. While ready is high the held word leaves this cycle, so
  // the word registers load on ready alone and the valid input reaches only
  // the control flops.
  always @(posedge clk) begin
    if (rst) begin
      port_first <= 1'b1;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_op <= 1'b0;
      word_size <= 2'd0;
    end else begin
      word_valid <= port_take | held_stays;
      if (port_take)
        port_first <= install_cmd_last;
      if (ready_q) begin
        word_first <= port_first;
        word_last <= install_cmd_last;
        word_op <= install_cmd_op;
        word_size <= install_cmd_size;
      end
    end
  end

  // Gate the word register on ready so the ready flop drives one gate
  // instead of the 128 data enables
  wire word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(ready_q | rst),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk)
    word_data <= install_cmd_data;

  // Track buffers and the command record
  integer buffer_number;

  always @(posedge clk) begin
    if (rst) begin
      fill_select <= 1'b0;
      out_select <= 1'b0;
      word_count <= 3'd0;
      for (buffer_number = 0; buffer_number < 2; buffer_number = buffer_number + 1) begin
        buffer_state[buffer_number] <= BUFFER_FREE;
        buffer_op[buffer_number] <= 1'b0;
        buffer_size[buffer_number] <= 2'd0;
        buffer_malformed[buffer_number] <= 1'b0;
      end
    end else begin
      fill_select <= fill_select_next;
      if (cmd_take)
        out_select <= ~out_select;
      if (word_consume) begin
        if (word_first)
          word_count <= 3'd1;
        else if (word_count != 3'd4)
          word_count <= word_count + 3'd1;
      end
      for (buffer_number = 0; buffer_number < 2; buffer_number = buffer_number + 1) begin
        buffer_state[buffer_number] <= buffer_state_next[buffer_number];
        if (word_consume && fill_select == buffer_number[0]) begin
          if (word_first) begin
            buffer_op[buffer_number] <= word_op;
            buffer_size[buffer_number] <= word_size;
          end
          if (word_last)
            buffer_malformed[buffer_number] <= command_malformed;
        end
      end
    end
  end

  // Hash of each buffer on a gated clock
  wire [63:0] buffer_hash;

  genvar hash_buffer;
  generate
    for (hash_buffer = 0; hash_buffer < 2; hash_buffer = hash_buffer + 1) begin : g_hash
      wire       load = hash_valid && hash_tag == hash_buffer;
      wire       value_clk;
      reg [31:0] value;

      clock_gate u_gate (
        .clk(clk),
        .enable(load | rst),
        .test_enable(scan_en),
        .gated_clk(value_clk)
      );

      always @(posedge value_clk)
        value <= rst ? 32'd0 : hash_value;

      assign buffer_hash[32*hash_buffer +: 32] = value;
    end
  endgenerate

  // Template slices on gated clocks, one gate per buffer and unit
  wire [1023:0] buffer_data;

  genvar buffer;
  genvar unit;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
      for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
        wire slice_load = word_consume && fill_select == buffer &&
                          (word_first || word_count == unit);
        wire slice_clk;
        reg  [127:0] slice;

        clock_gate u_gate (
          .clk(clk),
          .enable(slice_load | rst),
          .test_enable(scan_en),
          .gated_clk(slice_clk)
        );

        // Clear the units above the first word
        always @(posedge slice_clk) begin
          if (word_first && unit != 0)
            slice <= 128'd0;
          else
            slice <= word_data;
        end

        assign buffer_data[512*buffer+128*unit +: 128] = slice;
      end
    end
  endgenerate

  // Hand the oldest command to the engine, taking its hash as it arrives
  wire out_ready = buffer_state[out_select] == BUFFER_READY;
  wire out_hashed = buffer_state[out_select] == BUFFER_HASH && hash_valid && hash_tag == out_select;

  assign cmd_valid = out_ready | out_hashed;
  assign cmd_op = buffer_op[out_select];
  assign cmd_size = buffer_size[out_select];
  assign cmd_malformed = buffer_malformed[out_select];
  assign cmd_hash = out_ready ? buffer_hash[32*out_select +: 32] : hash_value;
  assign cmd_template = out_select ? buffer_data[1023:512] : buffer_data[511:0];
  assign cmd_index = cmd_template[9:0];

  assign idle = ~word_valid & port_first &
                (buffer_state[0] == BUFFER_FREE) & (buffer_state[1] == BUFFER_FREE);

`ifdef PINNER_OHT_ASSERT
  // Ready promises that the held word leaves this cycle
  always @(posedge clk) begin
    if (!rst && ready_q)
      assert (!word_valid || word_consume);
  end
`endif

endmodule
