// Scan shift test
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int CHECKED_BITS = 300;
  localparam int ERRORS_SHOWN = 4;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks run at the shift period, in phase
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  // Functional inputs stay quiet and both resets inactive, since shift mode uses neither
  pinner_oht dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lookup_req_valid  (1'b0),
    .lookup_req_index  (10'd0),
    .lookup_req_size   (2'd0),
    .lookup_req_tag    (12'd0),
    .lookup_rsp_valid  (),
    .lookup_rsp_data   (),
    .lookup_rsp_size   (),
    .lookup_rsp_tag    (),
    .install_cmd_valid (1'b0),
    .install_cmd_ready (),
    .install_cmd_data  (128'd0),
    .install_cmd_op    (1'b0),
    .install_cmd_size  (2'd0),
    .install_cmd_last  (1'b0),
    .install_rsp_valid (),
    .install_rsp_ready (1'b0),
    .install_rsp_index (),
    .install_rsp_status(),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         ()
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] sent [$];

  // Read the chain table written from the netlist
  task automatic read_chains(output int problems);
    string path;
    int handle;
    int chain;
    int chain_length;
    int chain_inverting;
    problems = 0;
    foreach (length[chain_index]) length[chain_index] = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no chain table given (+chains=FILE)");
      problems++;
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL: cannot open chain table %s", path);
      problems++;
      return;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0 || length[chain] != 0) begin
        $display("FAIL: bad chain table row %0d %0d %0d", chain, chain_length, chain_inverting);
        problems++;
      end else begin
        length[chain] = chain_length;
        inverting[chain] = chain_inverting != 0;
      end
    end
    if (!$feof(handle)) begin
      $display("FAIL: chain table %s has a line that is not read", path);
      problems++;
    end
    $fclose(handle);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $display("chain %0d: FAIL: missing from the chain table", index);
        problems++;
      end
    end
  endtask

  // Compare each scan output with the bit sent that many shifts ago
  task automatic check_outputs(input int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic observed;
      if (length[chain] == 0 || shifts < length[chain]) continue;
      expected = sent[shifts - length[chain]][chain] ^ inverting[chain];
      observed = scan_out[chain];
      if (shifts == length[chain])
        $display("chain %0d: first bit out after %0d shifts", chain, shifts);
      checked[chain]++;
      if (observed !== expected) begin
        errors[chain]++;
        if (errors[chain] <= ERRORS_SHOWN)
          $display("chain %0d: FAIL: after %0d shifts scan_out is %s, expected %b", chain, shifts,
                   $isunknown(observed) ? "unknown" : (observed ? "1" : "0"), expected);
      end
    end
  endtask

  initial begin
    int problems;
    int longest;
    int failed;

    read_chains(problems);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > 0)
        $display("chain %0d: %0d flops, %s", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting");
    end

    // Shift random bits into every chain at once
    $display("Shifting %0d cycles at %0.1f ns", longest + CHECKED_BITS, PERIOD);
    scan_in = CHAINS'($urandom);
    sent.push_back(scan_in);
    for (int shifts = 1; shifts <= longest + CHECKED_BITS; shifts++) begin
      @(negedge core_clk);
      check_outputs(shifts);
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
    end

    // Report each chain
    failed = problems;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) continue;
      if (errors[chain] == 0 && checked[chain] > CHECKED_BITS) begin
        $display("chain %0d: pass, %0d bits checked", chain, checked[chain]);
      end else begin
        $display("chain %0d: FAIL, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: failed checks: %0d", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
