// Lock after a cpri reset alone
`timescale 1ns/1ps

/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off INITIALDLY */
module p1_cpri_reset_tb;
  import packet_pkg::*;
  import roe_model_pkg::*;

  localparam realtime CPRI_START = 5.3;
  localparam realtime CPRI_HIGH = 2.034;
  localparam realtime CPRI_LOW = 2.035;
  localparam longint CPRI_PERIOD_PS = 4069;
  localparam realtime MAC_START = 3.7;
  localparam realtime MAC_HIGH = 1.551;
  localparam realtime MAC_LOW = 1.552;
  localparam realtime BASIC_FRAME = 260.416;
  localparam int FRAME_CYCLES = 64;
  localparam realtime MINIMUM_RESET = 64.0;
  localparam realtime INPUT_DELAY = 0.1;
  localparam int EAST_LATENCY = 12;
  localparam int TOLERANCE = 16;

  // Each packet is due LEAD periods after the one it is sent in, and its
  // sequence number after the reset is far from the old base, so that an
  // ACCEPT against that base would be out of window.
  localparam int LEAD = 3;
  localparam bit [31:0] SEQUENCE_JUMP = 32'h1000;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic mac_clk = 0;
  logic cpri_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic mac_rst_n = 0;
  logic cpri_rst_n = 0;

  logic [511:0] mac_tdata = '0;
  logic [63:0] mac_tkeep = '0;
  logic mac_tlast = 0;
  logic mac_tvalid = 0;
  logic mac_tuser = 0;
  logic [63:0] tod_value = '0;
  logic tod_sync = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;

  logic [15:0] scan_out;
  logic [255:0] cpri_data;
  logic cpri_valid;
  logic cpri_bf_strobe;
  logic cpri_hf_strobe;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Inputs reach the pins 100 ps after the edge they are driven on, as in
  // the testbench, so that no flop behind a clock mux samples them early.
  wire core_rst_n_pin;
  wire fab_rst_n_pin;
  wire mac_rst_n_pin;
  wire cpri_rst_n_pin;
  wire [511:0] mac_tdata_pin;
  wire [63:0] mac_tkeep_pin;
  wire mac_tlast_pin;
  wire mac_tvalid_pin;
  wire mac_tuser_pin;
  wire [63:0] tod_value_pin;
  wire tod_sync_pin;
  wire ahb_hsel_pin;
  wire [15:0] ahb_haddr_pin;
  wire [1:0] ahb_htrans_pin;
  wire ahb_hwrite_pin;
  assign #(INPUT_DELAY) core_rst_n_pin = core_rst_n;
  assign #(INPUT_DELAY) fab_rst_n_pin = fab_rst_n;
  assign #(INPUT_DELAY) mac_rst_n_pin = mac_rst_n;
  assign #(INPUT_DELAY) cpri_rst_n_pin = cpri_rst_n;
  assign #(INPUT_DELAY) mac_tdata_pin = mac_tdata;
  assign #(INPUT_DELAY) mac_tkeep_pin = mac_tkeep;
  assign #(INPUT_DELAY) mac_tlast_pin = mac_tlast;
  assign #(INPUT_DELAY) mac_tvalid_pin = mac_tvalid;
  assign #(INPUT_DELAY) mac_tuser_pin = mac_tuser;
  assign #(INPUT_DELAY) tod_value_pin = tod_value;
  assign #(INPUT_DELAY) tod_sync_pin = tod_sync;
  assign #(INPUT_DELAY) ahb_hsel_pin = ahb_hsel;
  assign #(INPUT_DELAY) ahb_haddr_pin = ahb_haddr;
  assign #(INPUT_DELAY) ahb_htrans_pin = ahb_htrans;
  assign #(INPUT_DELAY) ahb_hwrite_pin = ahb_hwrite;

  roe_analyzer dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .mac_clk        (mac_clk),
    .cpri_clk       (cpri_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n_pin),
    .fab_rst_n      (fab_rst_n_pin),
    .mac_rst_n      (mac_rst_n_pin),
    .cpri_rst_n     (cpri_rst_n_pin),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .mac_tdata      (mac_tdata_pin),
    .mac_tkeep      (mac_tkeep_pin),
    .mac_tlast      (mac_tlast_pin),
    .mac_tvalid     (mac_tvalid_pin),
    .mac_tuser      (mac_tuser_pin),
    .cpri_data      (cpri_data),
    .cpri_valid     (cpri_valid),
    .cpri_bf_strobe (cpri_bf_strobe),
    .cpri_hf_strobe (cpri_hf_strobe),
    .tod_value      (tod_value_pin),
    .tod_sync       (tod_sync_pin),
    .ahb_hsel       (ahb_hsel_pin),
    .ahb_haddr      (ahb_haddr_pin),
    .ahb_htrans     (ahb_htrans_pin),
    .ahb_hwrite     (ahb_hwrite_pin),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("P1 FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] p1: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    #10;
    forever begin
      core_clk = 1;
      #0.5;
      core_clk = 0;
      #0.5;
    end
  end

  initial begin
    #10;
    forever begin
      fab_clk = 1;
      #2.0;
      fab_clk = 0;
      #2.0;
    end
  end

  initial begin
    #(MAC_START);
    forever begin
      mac_clk = 1;
      #(MAC_HIGH);
      mac_clk = 0;
      #(MAC_LOW);
    end
  end

  initial begin
    #(CPRI_START);
    forever begin
      cpri_clk = 1;
      #(CPRI_HIGH);
      cpri_clk = 0;
      #(CPRI_LOW);
    end
  end

  always #5.0 scan_clk = ~scan_clk;

  // time of day, with basic-frame starts every 64 cycles from tod_sync
  bit [63:0] tod_origin = 64'h0000_0012_0000_0000;
  longint cpri_cycle = 0;
  longint sync_cycle = -1;
  longint hyperframe_cycle = -1;
  bit [31:0] period_tod;
  event period_tick;

  function automatic bit [63:0] tod_at_cycle(longint cycle);
    return tod_origin + 64'((longint'(CPRI_START * 1000.0 + 0.5) + cycle * CPRI_PERIOD_PS) / 1000);
  endfunction

  always @(negedge cpri_clk) begin
    tod_value <= tod_at_cycle(cpri_cycle);
    tod_sync <= (cpri_cycle == sync_cycle) ||
                (hyperframe_cycle >= 0 && cpri_cycle == hyperframe_cycle + 256 * FRAME_CYCLES);
  end

  always @(posedge cpri_clk) begin
    if (tod_sync) hyperframe_cycle = cpri_cycle;
    if (hyperframe_cycle >= 0 && (cpri_cycle - hyperframe_cycle) % FRAME_CYCLES == 0) begin
      period_tod = tod_value[31:0];
      ->period_tick;
    end
    cpri_cycle++;
  end

  task automatic wait_periods(int count);
    repeat (count) @(period_tick);
  endtask

  // MAC stream, one packet after another
  roe_packet mac_queue[$];
  roe_packet mac_current;
  int mac_beat;

  always @(negedge mac_clk) begin
    beat_t beat;
    mac_tvalid <= 0;
    mac_tlast <= 0;
    if (mac_current == null && mac_queue.size() > 0) begin
      mac_current = mac_queue.pop_front();
      mac_beat = 0;
    end
    if (mac_current != null) begin
      beat = mac_current.beat(mac_beat);
      mac_tdata <= beat.data;
      mac_tkeep <= beat.keep;
      mac_tlast <= beat.last;
      mac_tuser <= beat.user;
      mac_tvalid <= 1;
      mac_beat++;
      if (beat.last) mac_current = null;
    end
  end

  // AHB-Lite reads, one at a time
  task automatic ahb_read(input int address, output bit [31:0] data, output bit error);
    @(posedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 0;
    ahb_haddr <= 16'(address);
    @(posedge fab_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout) break;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic read_register(input int address, output bit [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("read of register 0x%04h got ERROR", address));
  endtask

  // east bus: find the frame of each expected packet in its link slot
  roe_packet expected[8];
  int frames_seen[8];
  longint frame_lateness[8];
  longint word_lateness[8];
  int east_index = 64;
  bit link_match[8];

  always @(negedge cpri_clk) begin
    int link;
    int j;
    if (cpri_rst_n && cpri_bf_strobe === 1'b1) east_index = 0;
    if (cpri_rst_n && east_index < 64) begin
      link = east_index / 8;
      j = east_index % 8;
      if (expected[link] != null) begin
        if (j == 0) link_match[link] = 1;
        if (cpri_data !== east_word('0, expected[link], j)) link_match[link] = 0;
        if (j == 0) word_lateness[link] = longint'($signed(tod_value[31:0] - expected[link].presentation));
        if (j == 7 && link_match[link]) begin
          frames_seen[link]++;
          frame_lateness[link] = word_lateness[link];
        end
      end
      east_index++;
    end
  end

  // one data packet for every flow, due LEAD periods after the current one
  random_source source;
  bit [31:0] flow_sequence[8];

  task automatic send_packets(bit [31:0] jump);
    #30.0;
    for (int n = 0; n < 8; n++) begin
      roe_packet packet;
      flow_sequence[n] += jump;
      packet = make_data(source, n, 8'(n), 8'h10, flow_sequence[n],
                         period_tod + 32'(int'(real'(LEAD) * BASIC_FRAME)) + 32'd130);
      mac_queue.push_back(packet);
      expected[n] = packet;
      frames_seen[n] = 0;
      flow_sequence[n]++;
    end
  endtask

  task automatic check_status(bit [31:0] wanted, string when);
    bit [31:0] value;
    read_register('h4, value);
    note($sformatf("STATUS 0x%03h %s", value, when));
    if (value[8:0] != wanted[8:0]) fail($sformatf("STATUS reads 0x%03h %s, expected 0x%03h", value, when, wanted));
  endtask

  // window counters, accepted packets and played frames of every flow
  typedef struct {
    bit [31:0] lost;
    bit [31:0] late;
    bit [31:0] duplicate;
    bit [31:0] beyond;
    bit [31:0] accepted;
    bit [31:0] played;
  } flow_counts_t;

  task automatic read_counts(output flow_counts_t counts[8]);
    for (int n = 0; n < 8; n++) begin
      read_register(window_count_address(n, COUNT_LOST), counts[n].lost);
      read_register(window_count_address(n, COUNT_LATE), counts[n].late);
      read_register(window_count_address(n, COUNT_DUPLICATE), counts[n].duplicate);
      read_register(window_count_address(n, COUNT_OUT_OF_WINDOW), counts[n].beyond);
      read_register(accepted_address(n), counts[n].accepted);
      read_register(link_count_address(n, LINK_PLAYED), counts[n].played);
    end
  endtask

  initial begin
    flow_counts_t earlier[8];
    flow_counts_t later[8];
    bit [31:0] value;
    source = new(64'h5EED_0001);
    for (int n = 0; n < 8; n++) flow_sequence[n] = source.next32();

    // start every domain, hyperframe 20 cycles after the cpri release
    note("reset of every domain");
    #(MINIMUM_RESET);
    fab_rst_n = 1;
    mac_rst_n = 1;
    core_rst_n = 1;
    @(negedge cpri_clk);
    cpri_rst_n = 1;
    sync_cycle = cpri_cycle + 20;
    wait_periods(3);

    // lock every flow with one packet each
    note("one packet a flow locks every flow");
    send_packets(0);
    wait_periods(LEAD + 3);
    for (int n = 0; n < 8; n++) begin
      note($sformatf("flow %0d: first frame seen %0d times, %0d ns after its presentation time", n, frames_seen[n],
                     frame_lateness[n]));
      if (frames_seen[n] != 1) fail($sformatf("flow %0d: first frame seen %0d times on the east bus", n, frames_seen[n]));
    end
    check_status(32'h1FF, "with every flow locked");

    // cpri reset alone with every flow idle
    wait_periods(1);
    #100.0;
    note("cpri reset alone, every flow idle");
    cpri_rst_n = 0;
    hyperframe_cycle = -1;
    sync_cycle = -1;
    #30.0;
    check_status(32'h000, "during the cpri reset");
    #(MINIMUM_RESET - 30.0 + 40.0);
    @(negedge cpri_clk);
    cpri_rst_n = 1;
    sync_cycle = cpri_cycle + 10;
    note("cpri reset released");
    wait_periods(4);
    check_status(32'h100, "after the cpri reset, before any packet");
    read_counts(earlier);

    // an unlocked flow counts nothing at ADVANCE
    wait_periods(2);
    for (int n = 0; n < 8; n++) begin
      read_register(window_count_address(n, COUNT_LOST), value);
      if (value != earlier[n].lost)
        fail($sformatf("flow %0d: %0d packets counted lost while idle after the cpri reset", n, value - earlier[n].lost));
      earlier[n].lost = value;
    end
    wait_periods(1);

    // one packet a flow, far from the old base
    note($sformatf("one packet a flow, sequence numbers moved on by 0x%0h", SEQUENCE_JUMP));
    send_packets(SEQUENCE_JUMP);
    wait_periods(1);
    check_status(32'h1FF, "after one packet a flow");
    wait_periods(LEAD + 2);
    read_counts(later);

    // each packet must have locked its flow and played in its own period
    for (int n = 0; n < 8; n++) begin
      int lost;
      int beyond;
      int accepted;
      int played;
      realtime latest;
      lost = later[n].lost - earlier[n].lost;
      beyond = later[n].beyond - earlier[n].beyond;
      accepted = later[n].accepted - earlier[n].accepted;
      played = later[n].played - earlier[n].played;
      latest = BASIC_FRAME + TOLERANCE + real'(EAST_LATENCY + 8 * n + 2) * real'(CPRI_PERIOD_PS) / 1000.0;
      note($sformatf("flow %0d: accepted %0d, played %0d, lost %0d, out of window %0d, late %0d, duplicate %0d, east frame seen %0d times, %0d ns after its presentation time",
                     n, accepted, played, lost, beyond, later[n].late - earlier[n].late,
                     later[n].duplicate - earlier[n].duplicate, frames_seen[n], frame_lateness[n]));
      if (accepted != 1 || played != 1 || beyond != 0 || frames_seen[n] != 1 || lost < LEAD ||
          later[n].late != earlier[n].late || later[n].duplicate != earlier[n].duplicate)
        fail($sformatf("flow %0d: packet seq 0x%08h was not taken as a LOCK", n, expected[n].sequence_number));
      else if (frame_lateness[n] <= 0 || real'(frame_lateness[n]) > latest)
        fail($sformatf("flow %0d: frame left %0d ns after its presentation time, outside 1 to %0.0f ns", n,
                       frame_lateness[n], latest));
    end

    if (failures > 0) $display("P1 FAIL (%0d failures)", failures);
    else $display("P1 PASS");
    $finish;
  end

  initial begin
    #20000.0;
    $display("P1 FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
