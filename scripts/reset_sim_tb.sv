// Reset state of the control outputs
`timescale 1ns/1ps

module reset_sim_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime FAB_PERIOD = 4.0ns;
  localparam realtime MAC_PERIOD = 3.103ns;
  localparam realtime CPRI_PERIOD = 4.069ns;
  localparam realtime SCAN_PERIOD = 10.0ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic cpri_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic mac_rst_n = 1'b1;
  logic cpri_rst_n = 1'b1;

  wire [15:0]  scan_out;
  wire [255:0] cpri_data;
  wire         cpri_valid;
  wire         cpri_bf_strobe;
  wire         cpri_hf_strobe;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  int unknown_count [6];
  time first_unknown [6];
  string names [6] = '{"cpri_valid", "cpri_bf_strobe", "cpri_hf_strobe",
                       "ahb_hreadyout", "ahb_hresp", "scan_out"};
  int failed;

  // Every input but the clocks and resets is held at 0.
  roe_analyzer dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .mac_clk        (mac_clk),
    .cpri_clk       (cpri_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .mac_rst_n      (mac_rst_n),
    .cpri_rst_n     (cpri_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .mac_tdata      ('0),
    .mac_tkeep      ('0),
    .mac_tlast      (1'b0),
    .mac_tvalid     (1'b0),
    .mac_tuser      (1'b0),
    .cpri_data      (cpri_data),
    .cpri_valid     (cpri_valid),
    .cpri_bf_strobe (cpri_bf_strobe),
    .cpri_hf_strobe (cpri_hf_strobe),
    .tod_value      (64'h0),
    .tod_sync       (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'h0000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b000),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'h0),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b0),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // fab_clk rises with every fourth core_clk edge
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  always #(MAC_PERIOD / 2) mac_clk = ~mac_clk;
  always #(CPRI_PERIOD / 2) cpri_clk = ~cpri_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  function automatic logic [5:0] known();
    logic [5:0] flags;
    flags[0] = !$isunknown(cpri_valid);
    flags[1] = !$isunknown(cpri_bf_strobe);
    flags[2] = !$isunknown(cpri_hf_strobe);
    flags[3] = !$isunknown(ahb_hreadyout);
    flags[4] = !$isunknown(ahb_hresp);
    flags[5] = !$isunknown(scan_out);
    return flags;
  endfunction

  function automatic int unknown_bits(logic [255:0] value);
    int bits = 0;
    for (int index = 0; index < 256; index++) begin
      bits += $isunknown(value[index]);
    end
    return bits;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int index = 0; index < 6; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0;
    end

    // assert all four resets together
    #(10ns);
    $display("reset_sim: outputs before reset: valid %b bf %b hf %b hreadyout %b hresp %b scan_out %h",
             cpri_valid, cpri_bf_strobe, cpri_hf_strobe, ahb_hreadyout, ahb_hresp, scan_out);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cpri_rst_n = 1'b0;
    $display("reset_sim: resets asserted at %0t", $time);

    // release them after the minimum length and some margin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    cpri_rst_n = 1'b1;
    $display("reset_sim: resets released at %0t", $time);

    // let the synchronizers of the slowest clock settle
    repeat (SETTLE_CYCLES) @(posedge cpri_clk);
    $display("reset_sim: checking from %0t for %0d core_clk cycles", $time, CHECK_CYCLES);

    // sample every output on both core_clk edges
    for (int cycle = 0; cycle < 2 * CHECK_CYCLES; cycle++) begin
      logic [5:0] flags;
      @(core_clk);
      #(0.1ns);
      flags = known();
      for (int index = 0; index < 6; index++) begin
        if (!flags[index]) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $time;
          end
          unknown_count[index]++;
        end
      end
      if (cycle % 200 == 0) begin
        $display("reset_sim: %0t valid %b bf %b hf %b hreadyout %b hresp %b scan_out %h",
                 $time, cpri_valid, cpri_bf_strobe, cpri_hf_strobe, ahb_hreadyout, ahb_hresp, scan_out);
      end
    end

    // report each output
    failed = 0;
    for (int index = 0; index < 6; index++) begin
      if (unknown_count[index] == 0) begin
        $display("reset_sim: %s PASS, 0 or 1 at every sample", names[index]);
      end
      else begin
        failed++;
        $display("reset_sim: %s FAIL, unknown at %0d of %0d samples, first at %0t",
                 names[index], unknown_count[index], 2 * CHECK_CYCLES, first_unknown[index]);
      end
    end
    $display("reset_sim: data outputs unknown at the end: cpri_data %0d bits, ahb_hrdata %0d bits",
             unknown_bits(cpri_data), unknown_bits({224'b0, ahb_hrdata}));
    if (failed) begin
      $error("reset_sim: %0d of 6 control outputs unknown after reset", failed);
    end
    else begin
      $display("reset_sim: all 6 control outputs known after reset");
    end
    $finish;
  end

endmodule
