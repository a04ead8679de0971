// Narrow wrapper against the product wrapper
`timescale 1ns/1ps

module wrapper_compare_tb #(
    parameter int WIDTH = 128
);

  localparam int MACROS = WIDTH / 32;
  localparam int DEFAULT_SEED = 20261;
  localparam int DEFAULT_CYCLES = 4000;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int HOT_ADDRESSES = 6;
  localparam int HOT_PHASE_CYCLES = 250;
  localparam int FAILURES_SHOWN = 10;
  localparam int MIN_KNOWN_READS = 200;

  string kind;
  int seed;
  int cycles;

  // Shared stimulus
  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  wire [WIDTH-1:0] rdata_product;
  wire [WIDTH-1:0] rdata_narrow;

  always #5 clk = ~clk;

  wrapper_product dut_product (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata_product)
  );

  wrapper_narrow dut_narrow (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata_narrow)
  );

  // Counters
  int cycle = 0;
  int writes = 0;
  int reads = 0;
  int idles = 0;
  int idle_writes = 0;
  int known_reads = 0;
  int write_then_reads = 0;
  int read_failures = 0;
  int map_failures = 0;
  int map_checks = 0;
  bit [31:0] signature = '0;

  // Record what the macros took at each rising edge
  int edge_count = 0;
  logic write_done = 1'b0;
  logic read_done = 1'b0;
  logic [7:0] write_addr = '0;
  logic [7:0] read_addr = '0;
  bit [255:0] written = '0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    write_done <= ce && we;
    read_done <= ce && !we;
    if (ce) begin
      write_addr <= addr;
      read_addr <= addr;
    end
    if (ce && we) written[addr] <= 1'b1;
  end

  // Compare one macro word with its slice of the product word
  event sweep;

  task automatic check_macro(input int index, input logic [7:0] address, input logic [31:0] word);
    logic [WIDTH-1:0] product_word;
    logic [31:0] expected;
    product_word = dut_product.u_macro.mem[address];
    expected = product_word[32*index +: 32];
    map_checks++;
    if (word !== expected) begin
      map_failures++;
      if (map_failures <= FAILURES_SHOWN)
        $display("FAIL: edge %0d: macro %0d word 0x%02h holds %h, not bits %0d:%0d of the product word (%h)",
                 edge_count, index, address, word, 32*index + 31, 32*index, expected);
    end
  endtask

  // Check each macro after a write, and every word at the end
  if (MACROS > 0) begin : g_macro0
    always @(negedge clk) if (write_done) check_macro(0, write_addr, dut_narrow.u_macro0.mem[write_addr]);
    always @(sweep) for (int a = 0; a < 256; a++) check_macro(0, a, dut_narrow.u_macro0.mem[a]);
  end
  if (MACROS > 1) begin : g_macro1
    always @(negedge clk) if (write_done) check_macro(1, write_addr, dut_narrow.u_macro1.mem[write_addr]);
    always @(sweep) for (int a = 0; a < 256; a++) check_macro(1, a, dut_narrow.u_macro1.mem[a]);
  end
  if (MACROS > 2) begin : g_macro2
    always @(negedge clk) if (write_done) check_macro(2, write_addr, dut_narrow.u_macro2.mem[write_addr]);
    always @(sweep) for (int a = 0; a < 256; a++) check_macro(2, a, dut_narrow.u_macro2.mem[a]);
  end
  if (MACROS > 3) begin : g_macro3
    always @(negedge clk) if (write_done) check_macro(3, write_addr, dut_narrow.u_macro3.mem[write_addr]);
    always @(sweep) for (int a = 0; a < 256; a++) check_macro(3, a, dut_narrow.u_macro3.mem[a]);
  end

  // Compare the read ports, unknown bits included
  always @(negedge clk) begin
    if (read_done && written[read_addr] && !$isunknown(rdata_product)) known_reads++;
    if (rdata_narrow !== rdata_product) begin
      read_failures++;
      if (read_failures <= FAILURES_SHOWN)
        $display("FAIL: edge %0d: rdata differs at address 0x%02h, product %h, narrow %h",
                 edge_count, read_addr, rdata_product, rdata_narrow);
    end
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < MACROS; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  logic [7:0] hot [HOT_ADDRESSES];

  initial begin
    bit follow;
    bit thin;

    kind = $sformatf("sram_256x%0d", WIDTH);
    if (!$value$plusargs("seed=%d", seed)) seed = DEFAULT_SEED;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = DEFAULT_CYCLES;
    if (WIDTH % 32 != 0 || MACROS < 1 || MACROS > 4)
      $fatal(1, "FAIL: width %0d cannot be split into up to four 32-bit macros", WIDTH);
    void'($urandom(seed));
    $display("Wrapper %s: %0d macros, seed %0d, %0d cycles", kind, MACROS, seed, cycles);

    // Drive on the falling edge, clear of the edge that the macros sample
    follow = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      if (cycle % HOT_PHASE_CYCLES == 0)
        foreach (hot[i]) hot[i] = $urandom;

      // Read back the word just written, or draw a new cycle
      if (follow) begin
        ce = 1'b1;
        we = 1'b0;
        write_then_reads++;
        follow = 1'b0;
      end else begin
        ce = $urandom_range(99) >= 12;
        we = $urandom_range(99) < 45;
        addr = ($urandom_range(99) < 70) ? hot[$urandom_range(HOT_ADDRESSES - 1)] : 8'($urandom);
        wdata = random_word();
        if ($urandom_range(99) < 8)
          wdata[32*$urandom_range(MACROS - 1) +: 32] = ($urandom_range(1)) ? '1 : '0;
        follow = ce && we && $urandom_range(99) < 25;
      end

      if (!ce) idles++;
      if (!ce && we) idle_writes++;
      if (ce && we) writes++;
      if (ce && !we) reads++;
      signature = {signature[30:0], signature[31]} ^ wdata[31:0] ^ {22'b0, ce, we, addr};
      cycle++;

      if (cycle % PROGRESS_CYCLES == 0)
        $display("Cycle %0d: %0d writes, %0d reads (%0d of written words), %0d idle, %0d failures",
                 cycle, writes, reads, known_reads, idles, read_failures + map_failures);
    end

    // Let the last read land, then sweep every word
    @(negedge clk);
    ce = 1'b0;
    repeat (2) @(negedge clk);
    -> sweep;
    #1;

    $display("Stimulus signature %08h", signature);
    $display("Checked %0d cycles: %0d writes, %0d reads, %0d known reads, %0d write-then-read, %0d idle (%0d with we)",
             cycle, writes, reads, known_reads, write_then_reads, idles, idle_writes);
    $display("Checked %0d macro words against the product word", map_checks);

    // Fail a run that missed the cases it is meant for
    thin = known_reads < MIN_KNOWN_READS || write_then_reads == 0 || idle_writes == 0;
    if (thin)
      $display("FAIL: stimulus too thin: %0d known reads (at least %0d), %0d write-then-read, %0d idle writes",
               known_reads, MIN_KNOWN_READS, write_then_reads, idle_writes);

    if (read_failures + map_failures > 0 || thin)
      $fatal(1, "WRAPPER FAIL %s: %0d read mismatches, %0d mapping mismatches%s",
             kind, read_failures, map_failures, thin ? ", stimulus too thin" : "");
    $display("WRAPPER PASS %s", kind);
    $finish;
  end

endmodule
