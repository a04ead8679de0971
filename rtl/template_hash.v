// Template hash
module template_hash #(
  parameter TAG_WIDTH = 1
) (
  input                      clk,
  input                      rst,
  input                      scan_en,
  input      [31:0]          seed,
  input                      word_valid,
  input                      word_first,
  input                      word_last,
  input      [1:0]           word_size,
  input      [127:0]         word_data,
  input      [TAG_WIDTH-1:0] word_tag,
  output reg                 hash_valid,
  output reg [TAG_WIDTH-1:0] hash_tag,
  output reg [31:0]          hash
);

  // Each CRC-32C step is linear, so every next-state bit is the parity of a
  // fixed set of state and data bits. The sets are computed at elaboration
  // and applied as flat XOR trees, because an unrolled bit-serial loop leaves
  // a 128-deep XOR chain that synthesis does not always rebalance.
  localparam [31:0] POLYNOMIAL = 32'h82F63B78;

  function [32*160-1:0] crc_matrix;
    input integer width;
    integer input_bit;
    integer step;
    integer out_bit;
    reg [31:0] state;
    reg [127:0] data;
    reg feedback;
    begin
      crc_matrix = {32*160{1'b0}};
      for (input_bit = 0; input_bit < 32 + width; input_bit = input_bit + 1) begin
        state = 32'd0;
        data = 128'd0;
        if (input_bit < 32)
          state[input_bit] = 1'b1;
        else
          data[input_bit-32] = 1'b1;
        for (step = 0; step < width; step = step + 1) begin
          feedback = state[0] ^ data[step];
          state = (state >> 1) ^ ({32{feedback}} & POLYNOMIAL);
        end
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1)
          crc_matrix[160*out_bit+input_bit] = state[out_bit];
      end
    end
  endfunction

  localparam [32*160-1:0] WORD_MATRIX = crc_matrix(128);
  localparam [32*160-1:0] BYTE_MATRIX = crc_matrix(8);

  // Word stage: running CRC over 16 bytes a cycle
  reg  [31:0]          crc_state;
  reg                  crc_done;
  reg  [1:0]           crc_size;
  reg  [TAG_WIDTH-1:0] crc_tag;

  wire [31:0] crc_start = word_first ? 32'hFFFFFFFF : crc_state;
  wire [31:0] crc_word;

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_word_crc
      localparam [159:0] TAPS = WORD_MATRIX[160*out_bit +: 160];
      assign crc_word[out_bit] = ^({word_data, crc_start} & TAPS);
    end
  endgenerate

  // Running CRC, size and tag on a gated clock
  wire crc_clk;

  clock_gate u_crc_gate (
    .clk(clk),
    .enable(rst | word_valid),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  always @(posedge crc_clk) begin
    if (rst) begin
      crc_state <= 32'hFFFFFFFF;
      crc_size <= 2'd0;
      crc_tag <= {TAG_WIDTH{1'b0}};
    end else begin
      crc_state <= crc_word;
      if (word_last) begin
        crc_size <= word_size;
        crc_tag <= word_tag;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      crc_done <= 1'b0;
    else
      crc_done <= word_valid & word_last;
  end

  // Size byte, final XOR, seed and first add
  wire [31:0] crc_sized;

  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_byte_crc
      localparam [39:0] TAPS = BYTE_MATRIX[160*out_bit +: 40];
      assign crc_sized[out_bit] = ^({6'd0, crc_size, crc_state} & TAPS);
    end
  endgenerate

  wire [31:0] mix_x0 = ~crc_sized ^ seed;
  wire [31:0] mix_x1 = mix_x0 + {mix_x0[20:0], mix_x0[31:21]};

  reg                  mix_valid;
  reg  [31:0]          mix_value;
  reg  [TAG_WIDTH-1:0] mix_tag;

  wire mix_clk;

  clock_gate u_mix_gate (
    .clk(clk),
    .enable(rst | crc_done),
    .test_enable(scan_en),
    .gated_clk(mix_clk)
  );

  always @(posedge mix_clk) begin
    mix_value <= rst ? 32'd0 : mix_x1;
    mix_tag <= rst ? {TAG_WIDTH{1'b0}} : crc_tag;
  end

  always @(posedge clk) begin
    if (rst)
      mix_valid <= 1'b0;
    else
      mix_valid <= crc_done;
  end

  // Non-linear mix, second add with the swapped seed, final shift
  wire [31:0] mix_x2 = mix_value ^ ({mix_value[24:0], mix_value[31:25]} & {mix_value[12:0], mix_value[31:13]});
  wire [31:0] mix_x3 = mix_x2 + {seed[15:0], seed[31:16]};

  wire hash_clk;

  clock_gate u_hash_gate (
    .clk(clk),
    .enable(rst | mix_valid),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  always @(posedge hash_clk) begin
    hash_tag <= rst ? {TAG_WIDTH{1'b0}} : mix_tag;
    hash <= rst ? 32'd0 : mix_x3 ^ (mix_x3 >> 15);
  end

  always @(posedge clk) begin
    if (rst)
      hash_valid <= 1'b0;
    else
      hash_valid <= mix_valid;
  end

endmodule
