// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam time PERIOD = 10ns;
  localparam int EXTRA = 256;

  logic        scan_clk = 1'b0;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  int longest;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  bit pattern [CHAINS][$];
  int failed;

  // The functional clocks and resets are held still, and the data inputs float.
  roe_analyzer dut (
    .core_clk   (1'b0),
    .fab_clk    (1'b0),
    .mac_clk    (1'b0),
    .cpri_clk   (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .mac_rst_n  (1'b1),
    .cpri_rst_n (1'b1),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + EXTRA;
    $display("scan_shift: %0d chains, longest %0d, %0d shift cycles of %0d ns",
             CHAINS, longest, cycles, PERIOD / 1ns);

    // enter shift
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Drive on the falling edge, and compare bit n-L there once the chain is full.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // check the gate in func
    @(negedge scan_clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #1ns;
    $display("scan_shift: scan_out in func is %b", scan_out);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0 && scan_out[chain] === 1'b0) begin
        $display("scan_shift: chain %2d %s length %0d parity %0d: PASS, %0d bits",
                 chain, CHAIN_TREE[chain], CHAIN_LENGTH[chain], CHAIN_PARITY[chain], checked[chain]);
      end
      else begin
        failed++;
        $display("scan_shift: chain %2d %s length %0d parity %0d: FAIL, %0d of %0d bits wrong from cycle %0d, %b in func",
                 chain, CHAIN_TREE[chain], CHAIN_LENGTH[chain], CHAIN_PARITY[chain],
                 errors[chain], checked[chain], first_error[chain], scan_out[chain]);
      end
    end
    if (failed) begin
      $error("scan_shift: %0d of %0d chains FAIL", failed, CHAINS);
    end
    else begin
      $display("scan_shift: all %0d chains PASS", CHAINS);
    end
    $finish;
  end

endmodule
