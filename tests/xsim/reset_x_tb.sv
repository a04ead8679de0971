// Unknown outputs after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int ERRORS_SHOWN = 4;

  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CONTROL = 12'h004;
  localparam bit [11:0] A_SEED = 12'h008;
  localparam bit [11:0] A_SNAPSHOT = 12'h010;
  localparam bit [11:0] A_STATUS = 12'h014;
  localparam bit [11:0] A_UNITS_USED = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h4F485402;

  localparam bit [3:0] ST_NEW = 4'd0;
  localparam bit [3:0] ST_DUPLICATE = 4'd1;
  localparam bit [3:0] ST_RELEASED = 4'd2;
  localparam bit [3:0] ST_FREED = 4'd3;

  // Clocks, resets and ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic lookup_req_valid = 1'b0;
  logic [9:0] lookup_req_index = '0;
  logic [1:0] lookup_req_size = '0;
  logic [11:0] lookup_req_tag = '0;
  wire lookup_rsp_valid;
  wire [511:0] lookup_rsp_data;
  wire [1:0] lookup_rsp_size;
  wire [11:0] lookup_rsp_tag;

  logic install_cmd_valid = 1'b0;
  wire install_cmd_ready;
  logic [127:0] install_cmd_data = '0;
  logic install_cmd_op = 1'b0;
  logic [1:0] install_cmd_size = '0;
  logic install_cmd_last = 1'b0;
  wire install_rsp_valid;
  logic install_rsp_ready = 1'b0;
  wire [9:0] install_rsp_index;
  wire [3:0] install_rsp_status;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  wire [15:0] scan_out;

  // Core clock at 833 ps, fabric clock at 2.5 ns with an offset, as the two are asynchronous
  always begin
    #0.417 core_clk = 1'b1;
    #0.416 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Set CONTEXTS only for the RTL, since a netlist has no parameters
`ifdef CONTEXTS
  pinner_oht #(.CONTEXTS(`CONTEXTS)) dut (
`else
  pinner_oht dut (
`endif
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_index  (lookup_req_index),
    .lookup_req_size   (lookup_req_size),
    .lookup_req_tag    (lookup_req_tag),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_data   (lookup_rsp_data),
    .lookup_rsp_size   (lookup_rsp_size),
    .lookup_rsp_tag    (lookup_rsp_tag),
    .install_cmd_valid (install_cmd_valid),
    .install_cmd_ready (install_cmd_ready),
    .install_cmd_data  (install_cmd_data),
    .install_cmd_op    (install_cmd_op),
    .install_cmd_size  (install_cmd_size),
    .install_cmd_last  (install_cmd_last),
    .install_rsp_valid (install_rsp_valid),
    .install_rsp_ready (install_rsp_ready),
    .install_rsp_index (install_rsp_index),
    .install_rsp_status(install_rsp_status),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  // Cycle counts from the release of each reset
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int unknowns = 0;
  int gate_count = 0;
  int failures = 0;
  int shown [string];

  always @(posedge core_clk) if (core_checking) core_cycle++;
  always @(posedge fabric_clk) if (fabric_checking) fabric_cycle++;

  function automatic void report_unknown(string name, string value, string clock, int cycle);
    unknowns++;
    if (!shown.exists(name)) shown[name] = 0;
    shown[name]++;
    if (shown[name] <= ERRORS_SHOWN)
      $display("FAIL: %s is %s at %s cycle %0d after reset (%0t)", name, value, clock, cycle, $realtime);
  endfunction

  // Check the core outputs in the middle of each core cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(lookup_rsp_valid))
        report_unknown("lookup_rsp_valid", $sformatf("%b", lookup_rsp_valid), "core", core_cycle);
      if ($isunknown(install_cmd_ready))
        report_unknown("install_cmd_ready", $sformatf("%b", install_cmd_ready), "core", core_cycle);
      if ($isunknown(install_rsp_valid))
        report_unknown("install_rsp_valid", $sformatf("%b", install_rsp_valid), "core", core_cycle);
      if (install_rsp_valid === 1'b1 && $isunknown(install_rsp_status))
        report_unknown("install_rsp_status", $sformatf("%b", install_rsp_status), "core", core_cycle);
      if (install_rsp_valid === 1'b1 && $isunknown(install_rsp_index))
        report_unknown("install_rsp_index", $sformatf("%b", install_rsp_index), "core", core_cycle);
      if (lookup_rsp_valid === 1'b1 && $isunknown(lookup_rsp_size))
        report_unknown("lookup_rsp_size", $sformatf("%b", lookup_rsp_size), "core", core_cycle);
      if (lookup_rsp_valid === 1'b1 && $isunknown(lookup_rsp_tag))
        report_unknown("lookup_rsp_tag", $sformatf("%b", lookup_rsp_tag), "core", core_cycle);
    end
  end

  // Check the bus response in the middle of each fabric cycle
  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "fabric", fabric_cycle);
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp), "fabric", fabric_cycle);
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("FAIL: %s", message);
  endfunction

  // Hold each reset low for its minimum number of rising edges
  task automatic core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    $display("Core reset released after %0d core cycles (%0t)", CORE_RESET_CYCLES, $realtime);
  endtask

  task automatic fabric_reset();
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_checking = 1'b1;
    $display("Fabric reset released after %0d fabric cycles (%0t)", FABRIC_RESET_CYCLES, $realtime);
  endtask

  // One bus transfer with zero wait states, data taken in the data phase
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 8) begin
      @(negedge fabric_clk);
      waits++;
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("bus %s of 0x%03h answered with hresp %b", write ? "write" : "read", address, ahb_hresp));
  endtask

  task automatic ahb_read(input bit [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
    $display("Bus read 0x%03h: 0x%08h", address, data);
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
    $display("Bus write 0x%03h: 0x%08h", address, data);
  endtask

  // Send one command word by word and wait for its result
  task automatic command(input bit op, input bit [1:0] size, input logic [127:0] words [],
                         input bit [3:0] expected_status, output logic [9:0] index);
    int waits;
    foreach (words[word]) begin
      @(negedge core_clk);
      install_cmd_valid = 1'b1;
      install_cmd_op = op;
      install_cmd_size = size;
      install_cmd_data = words[word];
      install_cmd_last = word == words.size() - 1;
      waits = 0;
      while (install_cmd_ready !== 1'b1 && waits < TIMEOUT_CYCLES) begin
        @(negedge core_clk);
        waits++;
      end
      if (waits == TIMEOUT_CYCLES) fail("install_cmd_ready stayed low");
    end
    @(negedge core_clk);
    install_cmd_valid = 1'b0;
    install_cmd_last = 1'b0;

    waits = 0;
    while (install_rsp_valid !== 1'b1 && waits < TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waits++;
    end
    index = install_rsp_index;
    if (waits == TIMEOUT_CYCLES) begin
      fail("no install result");
    end else begin
      $display("%s size %0d: status %0d index %0d", op ? "Delete" : "Install", size,
               install_rsp_status, install_rsp_index);
      if (install_rsp_status !== expected_status)
        fail($sformatf("status %0d where %0d was expected", install_rsp_status, expected_status));
    end
    @(negedge core_clk);
  endtask

  task automatic lookup(input bit [9:0] index, input bit [1:0] size, input bit [11:0] tag);
    int waits;
    @(negedge core_clk);
    lookup_req_valid = 1'b1;
    lookup_req_index = index;
    lookup_req_size = size;
    lookup_req_tag = tag;
    @(negedge core_clk);
    lookup_req_valid = 1'b0;
    waits = 0;
    while (lookup_rsp_valid !== 1'b1 && waits < 16) begin
      @(negedge core_clk);
      waits++;
    end
    if (lookup_rsp_valid !== 1'b1 || lookup_rsp_tag !== tag)
      fail($sformatf("no lookup response with tag 0x%03h", tag));
    else
      $display("Lookup %0d size %0d: tag 0x%03h after %0d cycles", index, size, lookup_rsp_tag, waits + 1);
  endtask

  initial begin
    logic [31:0] data;
    logic [9:0] first_index;
    logic [9:0] second_index;
    logic [9:0] unused_index;
    logic [127:0] first_template [];
    logic [127:0] second_template [];
    logic [127:0] delete_word [];

    // Reset both domains from an unknown state
    $timeformat(-9, 3, " ns", 0);
    $display("Reset from an unknown state");
    fork
      core_reset();
      fabric_reset();
    join

    // Leave the inputs quiet through the sweep
    repeat (QUIET_CYCLES) @(negedge core_clk);
    $display("Quiet for %0d core cycles, %0d unknown samples", QUIET_CYCLES, unknowns);

    // Read and write a few registers
    ahb_read(A_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
    ahb_read(A_STATUS, data);
    if ($isunknown(data)) fail("STATUS reads unknown bits");
    if (data[5] !== 1'b0) fail($sformatf("STATUS bit 5 reads %b after reset", data[5]));
    ahb_write(A_SEED, 32'h1234_5678);
    ahb_write(A_CONTROL, 32'd1);

    // Install two templates, then take the first one back
    install_rsp_ready = 1'b1;
    first_template = new[1];
    first_template[0] = 128'h0f1e2d3c_4b5a6978_8796a5b4_c3d2e1f0;
    second_template = new[2];
    second_template[0] = 128'h00112233_44556677_8899aabb_ccddeeff;
    second_template[1] = 128'hfedcba98_76543210_01234567_89abcdef;
    command(1'b0, 2'd0, first_template, ST_NEW, first_index);
    command(1'b0, 2'd1, second_template, ST_NEW, second_index);
    command(1'b0, 2'd0, first_template, ST_DUPLICATE, unused_index);

    lookup(first_index, 2'd0, 12'h0a1);
    lookup(second_index, 2'd1, 12'h0a2);

    delete_word = new[1];
    delete_word[0] = {118'd0, first_index};
    command(1'b1, 2'd0, delete_word, ST_RELEASED, unused_index);
    command(1'b1, 2'd0, delete_word, ST_FREED, unused_index);

    // Take a snapshot of the counters
    ahb_write(A_SNAPSHOT, 32'd1);
    repeat (20) begin
      ahb_read(A_STATUS, data);
      if (data[3] === 1'b0) break;
    end
    ahb_read(A_UNITS_USED, data);
    if ($isunknown(data)) fail("UNITS_USED reads unknown bits");

    // End quietly
    install_rsp_ready = 1'b0;
    repeat (100) @(negedge core_clk);

    $display("Checked %0d core and %0d fabric cycles after reset, and the enables of %0d clock gates",
             core_cycle, fabric_cycle, gate_count);
    if (unknowns != 0 || failures != 0)
      $error("XSIM FAIL: unknown samples: %0d, other failures: %0d", unknowns, failures);
    else
      $display("XSIM PASS");
    $finish;
  end

endmodule
