// RoE analyzer testbench
`timescale 1ns/1ps

// Turn off width and delay lint for the bench, which mixes widths and uses variable delays.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off SIDEEFFECT */

module roe_analyzer_tb;
  import packet_pkg::*;
  import roe_model_pkg::*;

  // East latency D in cpri_clk cycles, from the latency table of the specification
  localparam int DOCUMENTED_D = 12;

  // cpri_clk of 4.069 ns split into whole picoseconds
  localparam realtime CPRI_HIGH = 2.034;
  localparam realtime CPRI_LOW = 2.035;
  localparam realtime CPRI_PERIOD = 4.069;
  localparam longint CPRI_PERIOD_PS = 4069;
  localparam realtime CPRI_START = 5.3;
  localparam realtime MAC_START = 3.7;
  localparam realtime MAC_HIGH = 1.551;
  localparam realtime MAC_LOW = 1.552;
  localparam realtime MAC_PERIOD = 3.103;
  localparam longint MAC_PERIOD_PS = 3103;
  localparam realtime BASIC_FRAME = 260.416;
  localparam int FRAME_CYCLES = 64;
  localparam realtime MINIMUM_RESET = 64.0;

  // run options
  string test_name = "workload";
  int seed = 1;
  // +debug bits: 2 traces east words, 4 traces the AHB bus
  int debug_level = 0;
  real core_period = 1.0;
  realtime watchdog_ns = 200000.0;

  // clocks
  logic core_clk = 0;
  logic fab_clk = 0;
  logic mac_clk = 0;
  logic cpri_clk = 0;
  logic scan_clk = 0;

  // resets and static inputs
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic mac_rst_n = 0;
  logic cpri_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // west
  logic [511:0] mac_tdata = '0;
  logic [63:0] mac_tkeep = '0;
  logic mac_tlast = 0;
  logic mac_tvalid = 0;
  logic mac_tuser = 0;

  // east
  logic [255:0] cpri_data;
  logic cpri_valid;
  logic cpri_bf_strobe;
  logic cpri_hf_strobe;

  // north
  logic [63:0] tod_value = '0;
  logic tod_sync = 0;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Inputs reach the design 100 ps after the edge that the bench drives them
  // on, as a board would deliver them, so no flop behind the clock muxes
  // samples a value from the wrong side of its edge.
  localparam realtime INPUT_DELAY = 0.1;

  wire core_rst_n_pin;
  wire fab_rst_n_pin;
  wire mac_rst_n_pin;
  wire cpri_rst_n_pin;
  wire scan_mode_pin;
  wire scan_en_pin;
  wire [15:0] scan_in_pin;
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
  wire [2:0] ahb_hsize_pin;
  wire [2:0] ahb_hburst_pin;
  wire [3:0] ahb_hprot_pin;
  wire [31:0] ahb_hwdata_pin;
  assign #(INPUT_DELAY) core_rst_n_pin = core_rst_n;
  assign #(INPUT_DELAY) fab_rst_n_pin = fab_rst_n;
  assign #(INPUT_DELAY) mac_rst_n_pin = mac_rst_n;
  assign #(INPUT_DELAY) cpri_rst_n_pin = cpri_rst_n;
  assign #(INPUT_DELAY) scan_mode_pin = scan_mode;
  assign #(INPUT_DELAY) scan_en_pin = scan_en;
  assign #(INPUT_DELAY) scan_in_pin = scan_in;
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
  assign #(INPUT_DELAY) ahb_hsize_pin = ahb_hsize;
  assign #(INPUT_DELAY) ahb_hburst_pin = ahb_hburst;
  assign #(INPUT_DELAY) ahb_hprot_pin = ahb_hprot;
  assign #(INPUT_DELAY) ahb_hwdata_pin = ahb_hwdata;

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
    .scan_mode      (scan_mode_pin),
    .scan_en        (scan_en_pin),
    .scan_in        (scan_in_pin),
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
    .ahb_hsize      (ahb_hsize_pin),
    .ahb_hburst     (ahb_hburst_pin),
    .ahb_hprot      (ahb_hprot_pin),
    .ahb_hwdata     (ahb_hwdata_pin),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  roe_model model;
  random_source source;

  // reset times seen by the checkers
  realtime core_reset_time = -1;
  realtime cpri_reset_time = -1;
  realtime mac_reset_time = -1;
  realtime fab_reset_time = -1;
  realtime core_release_time = -1;
  realtime cpri_release_time = -1;
  realtime fab_release_time = -1;
  bit cpri_reset_seen = 0;

  // ------------------------------------------------------------------
  // Failure reporting

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 100) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // collect model faults, which are bench faults
  always @(posedge cpri_clk) begin
    while (model != null && model.error_log.size() > 0) fail({"model: ", model.error_log.pop_front()});
  end

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    #10;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #10;
    forever begin
      fab_clk = 1;
      #(core_period * 2.0);
      fab_clk = 0;
      #(core_period * 2.0);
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

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ------------------------------------------------------------------
  // Time of day and basic-frame starts

  longint cpri_posedges = 0;
  bit [63:0] tod_origin = 64'h0000_0012_0000_0000;
  longint hyperframe_cycle = -1;
  longint requested_sync_cycle = -1;
  longint step_cycle = -1;
  longint step_amount = 0;
  int bench_frame = 0;
  longint last_start_cycle = -1;
  bit [31:0] last_start_tod;
  realtime last_start_time;
  event period_tick;
  longint sync_ignore_until = -1;
  period_record east_queue[$];

  function automatic realtime cpri_edge_time(longint cycle);
    return CPRI_START + real'(cycle) * CPRI_PERIOD;
  endfunction

  function automatic bit [63:0] tod_at_cycle(longint cycle);
    longint picoseconds;
    picoseconds = longint'(CPRI_START * 1000.0 + 0.5) + cycle * CPRI_PERIOD_PS;
    return tod_origin + 64'(picoseconds / 1000);
  endfunction

  // next basic-frame start after this cycle, while the timebase runs undisturbed
  function automatic longint next_start_after(longint cycle);
    if (hyperframe_cycle < 0) return -1;
    return hyperframe_cycle + ((cycle - hyperframe_cycle) / FRAME_CYCLES + 1) * FRAME_CYCLES;
  endfunction

  // drive tod for the coming edge
  always @(negedge cpri_clk) begin
    longint cycle;
    cycle = cpri_posedges;
    if (cycle == step_cycle) begin
      tod_origin = tod_origin + 64'(step_amount);
      model.tod_origin = tod_origin;
      step_cycle = -1;
    end
    tod_value <= tod_at_cycle(cycle);
    tod_sync <= 0;
    if (cycle == requested_sync_cycle ||
        (hyperframe_cycle >= 0 && cycle == hyperframe_cycle + HYPERFRAME_CYCLES)) begin
      tod_sync <= 1;
    end
  end

  // take each basic-frame start into the model at its edge
  always @(posedge cpri_clk) begin
    longint cycle;
    bit sync;
    bit start;
    longint next_cycle;
    period_record record;
    cycle = cpri_posedges;
    cpri_posedges++;
    sync = tod_sync;
    start = 0;
    if (sync) begin
      hyperframe_cycle = cycle;
      requested_sync_cycle = (requested_sync_cycle == cycle) ? -1 : requested_sync_cycle;
      bench_frame = 0;
      start = 1;
    end
    else if (hyperframe_cycle >= 0 && (cycle - hyperframe_cycle) % FRAME_CYCLES == 0) begin
      bench_frame = (bench_frame + 1) % 256;
      start = 1;
    end
    if (start) begin
      last_start_cycle = cycle;
      last_start_tod = tod_value[31:0];
      last_start_time = $realtime;
      if (cpri_rst_n && !(sync && cycle < sync_ignore_until)) begin
        record = model.period_event(cycle, $realtime, tod_value[31:0], sync);
        if (record != null) east_queue.push_back(record);
      end
      // a requested tod_sync may start the next period early
      next_cycle = cycle + FRAME_CYCLES;
      if (requested_sync_cycle > cycle && requested_sync_cycle < next_cycle) next_cycle = requested_sync_cycle;
      model.expect_next(cpri_edge_time(next_cycle), 32'(tod_at_cycle(next_cycle)));
      ->period_tick;
    end
  end

  // Move the next tod_sync to this cycle and give the model the earlier period start
  function automatic void request_sync(longint cycle);
    requested_sync_cycle = cycle;
    if (cycle < next_start_after(last_start_cycle))
      model.expect_next(cpri_edge_time(cycle), 32'(tod_at_cycle(cycle)));
  endfunction

  // cycles of the next basic-frame start, for tests that aim at a phase
  task automatic wait_period_phase(realtime offset);
    @(period_tick);
    #(offset);
  endtask

  task automatic wait_periods(int count);
    repeat (count) @(period_tick);
  endtask

  // ------------------------------------------------------------------
  // MAC driver

  roe_packet mac_queue[$];
  roe_packet recent_packets[$];
  roe_packet mac_current;
  int mac_beat_index;
  int mac_pause_left;
  int mac_maybe_kind;
  realtime mac_wait_since = -1;
  realtime mac_maybe_from = -1;
  realtime mac_maybe_to = -1;
  int packets_sent = 0;

  // packets of an ingress burst, by id
  bit burst_packets[int];

  function automatic realtime packet_duration(roe_packet packet);
    return real'(packet.beat_count() + (packet.pause_after_beat >= 0 ? packet.pause_cycles : 0)) * MAC_PERIOD;
  endfunction

  always @(negedge mac_clk) begin
    beat_t beat;
    mac_tvalid <= 0;
    mac_tlast <= 0;
    mac_tuser <= 0;
    if (mac_current == null && mac_queue.size() > 0 && $realtime >= mac_queue[0].earliest_start) begin
      roe_packet candidate;
      realtime start;
      realtime finish;
      string reason;
      bit definite;
      bit go;
      candidate = mac_queue[0];
      start = $realtime + MAC_LOW;
      finish = start + packet_duration(candidate);
      model.take_bus_bytes(candidate);
      definite = model.send_is_definite(candidate, start, finish, reason);
      go = 0;
      mac_maybe_kind = 0;
      if (candidate.expect_drop) begin
        go = 1;
        mac_maybe_kind = 3;
      end
      else if (candidate.send_in_reset || candidate.pending_at_event) go = 1;
      else if (burst_packets.exists(candidate.id)) begin
        go = 1;
        mac_maybe_kind = 5;
      end
      else if (candidate.race_advance) begin
        go = 1;
        mac_maybe_kind = 4;
      end
      else if (candidate.lock_across_step) begin
        go = 1;
        mac_maybe_kind = 6;
      end
      else if (mac_maybe_from >= 0 && finish + 40.0 > mac_maybe_from && start < mac_maybe_to) begin
        go = 1;
        mac_maybe_kind = 2;
      end
      else if (definite) go = 1;
      else if (candidate.allow_maybe && candidate.kind == DATA_PACKET &&
               model.window[candidate.flow].locked && reason != "no period event yet") begin
        go = 1;
        mac_maybe_kind = 1;
      end
      if (go) begin
        mac_current = mac_queue.pop_front();
        mac_beat_index = 0;
        mac_pause_left = 0;
        mac_wait_since = -1;
        packets_sent++;
        void'(model.packet_start(mac_current, start, mac_maybe_kind));
      end
      else begin
        if (mac_wait_since < 0) mac_wait_since = $realtime;
        if ($realtime - mac_wait_since > 4.0 * BASIC_FRAME && !model.core_in_reset && !model.cpri_in_reset) begin
          fail($sformatf("%s cannot be sent unambiguously (%s)", candidate.describe(), reason));
          void'(mac_queue.pop_front());
          mac_wait_since = -1;
        end
      end
    end
    if (mac_current != null) begin
      if (mac_pause_left > 0) mac_pause_left--;
      else begin
        beat = mac_current.beat(mac_beat_index);
        mac_tdata <= beat.data;
        mac_tkeep <= beat.keep;
        mac_tlast <= beat.last;
        mac_tuser <= beat.user;
        mac_tvalid <= 1;
        if (mac_beat_index == mac_current.pause_after_beat) mac_pause_left = mac_current.pause_cycles;
        mac_beat_index++;
        if (beat.last) begin
          model.packet_end(mac_current, $realtime + MAC_LOW, mac_maybe_kind);
          recent_packets.push_back(mac_current);
          if (recent_packets.size() > 400) void'(recent_packets.pop_front());
          mac_current = null;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Traffic generator

  bit traffic_on = 0;
  realtime traffic_hold_until = 0;
  bit flow_active[8];
  int flow_lead[8];
  int flow_send_offset[8] = '{default: -1};
  int flow_variant[8] = '{default: -1};
  int flow_special[8] = '{default: 0};
  int flow_keep_beat[8] = '{default: 0};
  int flow_keep_bytes[8] = '{default: 64};
  bit [31:0] flow_sequence[8];
  bit [7:0] flow_wire_id[8];
  int pt_offset_low = 20;
  int pt_offset_high = 240;
  int loss_percent = 0;
  int duplicate_percent = 0;
  int reorder_percent = 0;
  int late_percent = 0;
  int out_of_window_percent = 0;
  int error_percent = 0;
  bit flow_allow_maybe[8] = '{default: 0};
  bit control_active = 1;
  int control_lead = 6;
  int control_loss_percent = 0;
  realtime control_hold_until = 0;
  longint generated_periods = 0;
  roe_packet deferred_packets[$];
  longint deferred_period[$];

  function automatic void queue_packet(roe_packet packet, realtime earliest);
    packet.earliest_start = earliest;
    mac_queue.push_back(packet);
  endfunction

  function automatic void defer_packet(roe_packet packet, longint period_index);
    deferred_packets.push_back(packet);
    deferred_period.push_back(period_index);
  endfunction

  function automatic roe_packet copy_packet(roe_packet original);
    roe_packet packet;
    packet = new();
    packet.kind = original.kind;
    packet.flow = original.flow;
    packet.ethertype = original.ethertype;
    packet.subtype = original.subtype;
    packet.flow_id = original.flow_id;
    packet.length = original.length;
    packet.sequence_number = original.sequence_number;
    packet.presentation = original.presentation;
    packet.payload = original.payload;
    return packet;
  endfunction

  // presentation time of a boundary variant in the period that starts at cycle target
  function automatic bit [31:0] variant_time(int variant, longint target);
    bit [31:0] start;
    bit [31:0] next;
    bit [31:0] tolerance;
    start = 32'(tod_at_cycle(target));
    next = 32'(tod_at_cycle(target + FRAME_CYCLES));
    tolerance = 32'(model.tolerance);
    case (variant)
      0: return start;
      1: return start + 130;
      2: return next - tolerance - 1;
      3: return start - tolerance - 1;
      4: return next + tolerance;
      5: return start - 1;
      6: return next - tolerance - 2;
      7: return start + 200;
      8: return start - tolerance;
      9: return start - tolerance + 1;
      10: return just_below(next - tolerance, 0);
      11: return just_below(start - tolerance, 0);
      12: return just_below(next - tolerance, 1);
      13: return just_below(start - tolerance, 1);
      14: return start - 3;
      15: return 32'(tod_at_cycle(target + 3 * FRAME_CYCLES)) - 3;
      default: return start + 32'(source.range(pt_offset_low, pt_offset_high));
    endcase
  endfunction

  // One or two ns below a bound, taking the one whose bit 1 is the given level
  function automatic bit [31:0] just_below(bit [31:0] bound, bit level);
    bit [31:0] one_below;
    one_below = bound - 32'd1;
    if (one_below[1] != level) return bound - 32'd2;
    return one_below;
  endfunction

  // packets of one flow for the period that starts lead periods after this one
  function automatic void generate_flow(int n, longint cycle, realtime start_time);
    roe_packet packet;
    longint target;
    bit [31:0] presentation;
    realtime earliest;
    int special;
    target = cycle + FRAME_CYCLES * flow_lead[n];
    presentation = variant_time(flow_variant[n], target);
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, flow_sequence[n], presentation);
    packet.allow_maybe = flow_allow_maybe[n];
    flow_sequence[n]++;
    special = flow_special[n];
    flow_special[n] = 0;
    if (flow_send_offset[n] >= 0) earliest = start_time + real'(flow_send_offset[n]);
    else earliest = start_time + 30.0 + real'(source.below(60));

    // sent again two periods after its own period ended
    if (special == 3) begin
      defer_packet(packet, generated_periods + flow_lead[n] + 2);
      return;
    end

    // a partial mac_tkeep before the last beat, with every byte still on the bus
    if (special == 4) begin
      packet.keep_beat = flow_keep_beat[n];
      packet.keep_bytes = flow_keep_bytes[n];
      queue_packet(packet, earliest);
      return;
    end

    // the same with zero data in the lanes not kept, then a good copy
    if (special == 5) begin
      roe_packet bad;
      bad = copy_packet(packet);
      bad.keep_beat = 0;
      bad.keep_bytes = flow_keep_bytes[n];
      bad.keep_zero_data = 1;
      queue_packet(bad, earliest);
      defer_packet(packet, generated_periods + 1);
      return;
    end

    // sent in its own period, whole or with its tail after the period
    if (special != 0) begin
      packet.send_offset = (special == 1) ? 60.0 + 20.0 * n : 150.0;
      if (special == 2) begin
        packet.pause_after_beat = 0;
        packet.pause_cycles = 90;
      end
      defer_packet(packet, generated_periods + flow_lead[n]);
      return;
    end
    if (source.chance(loss_percent)) return;
    if (source.chance(out_of_window_percent)) begin
      roe_packet stray;
      stray = make_data(source, n, flow_wire_id[n], model.data_subtype, packet.sequence_number + 20,
                        presentation + 32'(20 * 260));
      queue_packet(stray, earliest);
    end
    if (source.chance(late_percent)) begin
      defer_packet(packet, generated_periods + flow_lead[n] + 2);
      return;
    end
    if (source.chance(error_percent)) begin
      roe_packet bad;
      bad = copy_packet(packet);
      if (source.chance(50)) bad.error_last = 1;
      else bad.truncate_bytes = 1 + source.below(40);
      queue_packet(bad, earliest);
      defer_packet(packet, generated_periods + 1);
      return;
    end
    if (source.chance(reorder_percent) && flow_lead[n] >= 3) begin
      defer_packet(packet, generated_periods + 1);
      return;
    end
    queue_packet(packet, earliest);
    if (source.chance(duplicate_percent)) defer_packet(copy_packet(packet), generated_periods + 1);
  endfunction

  // control words of one link for the frames from control_lead periods on
  function automatic void generate_control(int n, realtime start_time);
    roe_packet packet;
    int first_frame;
    first_frame = (bench_frame + control_lead) % 256;
    packet = make_control(source, n, flow_wire_id[n], model.control_subtype,
                          {source.next32() & 32'hFFFF_FF00} | 32'(first_frame), 16);
    if (source.chance(control_loss_percent)) return;
    queue_packet(packet, start_time + 30.0 + real'(source.below(100)));
  endfunction

  // Control words of frames 0 to 3 on every link, for the periods after a tod_sync
  function automatic void queue_first_control_words();
    for (int n = 0; n < 8; n++)
      queue_packet(make_control(source, n, flow_wire_id[n], model.control_subtype, source.next32() & 32'hFFFF_FF00, 4),
                   $realtime);
  endfunction

  always @(period_tick) begin
    longint cycle;
    realtime start_time;
    int order[8];
    cycle = last_start_cycle;
    start_time = last_start_time;
    generated_periods++;
    for (int i = deferred_packets.size() - 1; i >= 0; i--) begin
      if (deferred_period[i] <= generated_periods) begin
        if (deferred_packets[i].send_offset >= 0)
          queue_packet(deferred_packets[i], start_time + deferred_packets[i].send_offset);
        else queue_packet(deferred_packets[i], start_time + 30.0 + real'(source.below(60)));
        deferred_packets.delete(i);
        deferred_period.delete(i);
      end
    end
    // sequence numbers run on while traffic is held, as for lost packets
    if (traffic_on && !($realtime >= traffic_hold_until && cpri_rst_n && core_rst_n)) begin
      for (int n = 0; n < 8; n++) if (flow_active[n]) flow_sequence[n]++;
    end
    else if (traffic_on) begin
      for (int n = 0; n < 8; n++) order[n] = n;
      for (int n = 7; n > 0; n--) begin
        int other;
        int keep;
        other = source.below(n + 1);
        keep = order[n];
        order[n] = order[other];
        order[other] = keep;
      end
      for (int i = 0; i < 8; i++) if (flow_active[order[i]]) generate_flow(order[i], cycle, start_time);
      if (control_active && $realtime >= control_hold_until)
        for (int n = 0; n < 8; n++)
          if (bench_frame % 16 == (2 * n) % 16) generate_control(n, start_time);
    end
  end

  task automatic start_traffic(int lead_low, int lead_high);
    for (int n = 0; n < 8; n++) begin
      flow_active[n] = 1;
      flow_lead[n] = source.range(lead_low, lead_high);
    end
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
  endtask

  // Pause new traffic and hold back what is queued
  function automatic void hold_traffic(realtime hold_end);
    traffic_hold_until = hold_end;
    control_hold_until = hold_end;
    mac_queue.delete();
    deferred_packets.delete();
    deferred_period.delete();
  endfunction

  // ------------------------------------------------------------------
  // East port checker

  int east_latency = -1;
  int frame_latency = -1;
  int recent_latency = -1;
  period_record east_current;
  int east_index = 64;
  bit stream_started = 0;
  bit stream_wanted = 0;
  longint stream_start_cycle = 0;
  longint gap_cycles = 0;
  longint valid_cycles = 0;
  longint measured_cycles = 0;
  bit measuring = 0;
  longint frames_checked = 0;
  longint frames_played = 0;
  longint played_by_link[8];
  // frames played whose words all matched
  longint shown_by_link[8];
  bit match_packet[8];
  bit match_filler[8];
  realtime east_free_until = -1;
  int east_mismatches = 0;
  bit valid_low_reported = 0;
  int hyperframe_strobes = 0;

  function automatic void east_period_begin(longint cycle);
    period_record record;
    if (east_latency < 0) begin
      // learn the latency from the latest start at or before this strobe
      for (int i = east_queue.size() - 1; i >= 0; i--) begin
        if (east_queue[i].cycle <= cycle) begin
          east_latency = int'(cycle - east_queue[i].cycle);
          break;
        end
      end
      if (east_latency < 0) begin
        fail("bf strobe before any basic-frame start");
        return;
      end
      // a word launched D edges after the edge that takes S is on the pins in cycle D + 1
      note($sformatf("east latency D is %0d cpri_clk cycles", east_latency));
      if (east_latency != DOCUMENTED_D)
        fail($sformatf("east latency D is %0d cycles, the specification gives %0d", east_latency, DOCUMENTED_D));
    end
    while (east_queue.size() > 0 && east_queue[0].cycle + east_latency < cycle) begin
      record = east_queue.pop_front();
      if ($realtime > east_free_until && !record.skipped)
        fail($sformatf("no bf strobe for the period that started at cycle %0d", record.cycle));
    end
    if (east_queue.size() > 0 && east_queue[0].cycle + east_latency == cycle) begin
      east_current = east_queue.pop_front();
      if (east_current.skipped && $realtime > east_free_until)
        fail($sformatf("bf strobe for the period at cycle %0d, which a tod_sync ended before its seek", east_current.cycle));
      east_index = 0;
      valid_low_reported = 0;
      if (cpri_hf_strobe) hyperframe_strobes++;
      if (cpri_hf_strobe != (east_current.frame == 0))
        fail($sformatf("hf strobe %0b in basic frame %0d", cpri_hf_strobe, east_current.frame));
      for (int n = 0; n < 8; n++) begin
        match_packet[n] = 1;
        match_filler[n] = 1;
      end
    end
    else begin
      east_current = null;
      east_index = 64;
      if ($realtime > east_free_until) fail($sformatf("bf strobe at cycle %0d matches no period", cycle));
    end
  endfunction

  function automatic void east_check_word(longint cycle);
    link_expect expect_link;
    int link;
    int j;
    word256_t seen;
    word256_t expected;
    word256_t mask;
    link = east_index / 8;
    j = east_index % 8;
    expect_link = east_current.links[link];
    seen = cpri_data;
    mask = '1;
    if (j == 0 && !expect_link.control_known) mask[127:0] = '0;
    if (j == 0 && expect_link.control_or_zero && seen[127:0] == '0) mask[127:0] = '0;
    if (!cpri_valid && !valid_low_reported) begin
      fail($sformatf("cpri_valid low from word %0d of the period at cycle %0d", east_index, east_current.cycle));
      valid_low_reported = 1;
    end
    if (east_current.zero_words && seen != '0)
      fail($sformatf("word %0d of the period at cycle %0d, which the core spends in or just after a reset, is not zero",
                     east_index, east_current.cycle));
    case (expect_link.kind)
      FRAME_ZERO: begin
        if (seen != '0 && !east_current.dont_care && !east_current.zero_words)
          fail($sformatf("word %0d of a zero period is not zero", east_index));
      end
      FRAME_FILLER, FRAME_PACKET: begin
        if (debug_level[1] && j == 1)
          note($sformatf("cycle %0d link %0d kind %0d dont_care %0b seen %h", cycle, link, expect_link.kind,
                         east_current.dont_care, seen));
        expected = east_word(expect_link.control, expect_link.kind == FRAME_PACKET ? expect_link.packet : null, j);
        if ((seen & mask) != (expected & mask) && !east_current.dont_care) begin
          match_packet[link] = 0;
          east_mismatches++;
          if (east_mismatches <= 8) begin
            string what;
            what = "filler";
            if (expect_link.kind == FRAME_PACKET) what = expect_link.packet.describe();
            if (j == 0) begin
              foreach (recent_packets[k])
                if (recent_packets[k].kind == CONTROL_PACKET)
                  for (int w = 0; w < recent_packets[k].payload.size() / 16; w++)
                    if (control_word(recent_packets[k], w) == seen[127:0])
                      note($sformatf("control word seen is word %0d (frame %0d) of %s", w,
                                     (recent_packets[k].sequence_number[7:0] + w) % 256, recent_packets[k].describe()));
            end
            if (j == 1) begin
              foreach (recent_packets[k])
                if (recent_packets[k].kind == DATA_PACKET && recent_packets[k].flow == link &&
                    east_word('0, recent_packets[k], 1) == seen)
                  note($sformatf("word 1 seen is that of %s", recent_packets[k].describe()));
              if (seen[255:128] == '0) note("word 1 seen is that of a filler frame");
            end
            fail($sformatf("period at cycle %0d (frame %0d) link %0d word %0d: expected %s\n  expected %h\n  seen     %h",
                           east_current.cycle, east_current.frame, link, j, what, expected, seen));
          end
          else failures++;
        end
      end
      FRAME_EITHER: begin
        if ((seen & mask) != (east_word(expect_link.control, expect_link.packet, j) & mask)) match_packet[link] = 0;
        if ((seen & mask) != (east_word(expect_link.control, null, j) & mask)) match_filler[link] = 0;
      end
      default: ;
    endcase

    // first word of a played frame
    if (j == 0 && (expect_link.kind == FRAME_PACKET || expect_link.kind == FRAME_EITHER) && !east_current.dont_care) begin
      bit [31:0] now_tod;
      int latency;
      // count from the period's own start, which a later step cannot move
      now_tod = east_current.start + 32'((cycle - east_current.cycle) * CPRI_PERIOD_PS / 1000);
      if ($signed(now_tod - expect_link.packet.presentation) < 0 &&
          (expect_link.kind == FRAME_PACKET || match_packet[link]))
        fail($sformatf("%s leaves the east edge at tod 0x%08h, before its presentation time",
                       expect_link.packet.describe(), now_tod));
      latency = int'(cycle - 8 * link - east_current.previous_cycle) + 1;
      if (expect_link.kind == FRAME_PACKET) begin
        recent_latency = latency;
        if (frame_latency < 0) frame_latency = latency;
        else if (latency != frame_latency)
          fail($sformatf("latency %0d cycles for link %0d, earlier %0d", latency, link, frame_latency));
      end
    end

    if (j == 7) begin
      frames_checked++;
      if (expect_link.kind == FRAME_PACKET) begin
        frames_played++;
        played_by_link[link]++;
        if (match_packet[link]) shown_by_link[link]++;
      end
      if (expect_link.kind == FRAME_EITHER) begin
        if (match_packet[link]) begin
          if (expect_link.packet.expect_drop)
            fail($sformatf("%s was sent in the first cycle after a mac reset but played", expect_link.packet.describe()));
          model.resolve(expect_link.outcome, 1);
          frames_played++;
          played_by_link[link]++;
          shown_by_link[link]++;
        end
        else if (match_filler[link]) model.resolve(expect_link.outcome, 0);
        else fail($sformatf("period %0d link %0d: neither %s nor filler", east_current.cycle, link,
                            expect_link.packet.describe()));
      end
    end
  endfunction

  always @(negedge cpri_clk) begin
    longint cycle;
    cycle = cpri_posedges - 1;
    if (!cpri_rst_n) begin
      stream_started = 0;
      east_current = null;
      east_index = 64;
      east_queue.delete();
      if (cpri_valid === 1'b1 && $realtime > cpri_reset_time + 4.0 * CPRI_PERIOD)
        fail("cpri_valid high during a cpri reset");
    end
    else begin
      if (cpri_bf_strobe === 1'b1) begin
        if (!stream_started) begin
          stream_started = 1;
          stream_start_cycle = cycle;
        end
        east_period_begin(cycle);
      end
      else if (cpri_hf_strobe === 1'b1) fail("hf strobe without bf strobe");
      if (stream_started) begin
        if (measuring) begin
          measured_cycles++;
          if (cpri_valid === 1'b1) valid_cycles++;
        end
        if (cpri_valid !== 1'b1) begin
          gap_cycles++;
          if ($realtime > east_free_until) fail($sformatf("cpri_valid low at cycle %0d after the stream started", cycle));
        end
      end
      if (east_current != null && east_index < 64) begin
        east_check_word(cycle);
        east_index++;
      end
      else if (stream_started && east_queue.size() > 0 && cpri_data !== '0 && $realtime > east_free_until) begin
        if (east_queue[0].skipped)
          fail($sformatf("cycle %0d of the period at cycle %0d, which a tod_sync ended before its seek, is not zero",
                         cycle, east_queue[0].cycle));
      end
      if (stream_wanted && !stream_started && east_queue.size() > 0 &&
          cycle > east_queue[0].cycle + 63 && $realtime > east_free_until)
        fail("no east stream after the first basic-frame start");
    end
  end

  // Leave the east side unchecked for a while around a disturbance
  function automatic void east_free(realtime length);
    if ($realtime + length > east_free_until) east_free_until = $realtime + length;
    if (east_current != null) east_current.dont_care = 1;
    foreach (east_queue[i]) if (east_queue[i].start_time < $realtime + length - 64.0 * CPRI_PERIOD) east_queue[i].dont_care = 1;
  endfunction

  // Leave the period that starts at this cycle unchecked
  function automatic void east_ignore(longint cycle);
    if (east_current != null && east_current.cycle == cycle) east_current.dont_care = 1;
    foreach (east_queue[i]) if (east_queue[i].cycle == cycle) east_queue[i].dont_care = 1;
  endfunction

  // ------------------------------------------------------------------
  // Resets

  // resets since the output last recovered, with their phase in the period
  string resets_applied[$];

  function automatic void log_reset(string kind);
    resets_applied.push_back($sformatf("%s at %0.0f ns", kind, $realtime - last_start_time));
  endfunction

  task automatic assert_core_reset();
    log_reset("core");
    core_rst_n = 0;
    core_reset_time = $realtime;
    model.core_reset($realtime);
    hold_traffic($realtime + 1.0e6);
    east_free(2.0 * BASIC_FRAME);
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    core_release_time = $realtime;
    model.core_release($realtime);
    // traffic resumes after the first period event that the core surely takes
    traffic_hold_until = $realtime + 2.0 * BASIC_FRAME + 60.0;
    control_hold_until = traffic_hold_until;
    east_free(2.0 * BASIC_FRAME + 64.0 * CPRI_PERIOD);
  endtask

  task automatic assert_cpri_reset();
    log_reset("cpri");
    cpri_rst_n = 0;
    cpri_reset_time = $realtime;
    cpri_reset_seen = 1;
    model.cpri_reset($realtime);
    hold_traffic($realtime + 1.0e6);
    hyperframe_cycle = -1;
    requested_sync_cycle = -1;
  endtask

  // release and restart the hyperframe some cycles later
  task automatic release_cpri_reset(int sync_delay);
    @(negedge cpri_clk);
    cpri_rst_n = 1;
    cpri_release_time = $realtime;
    model.cpri_release($realtime);
    requested_sync_cycle = cpri_posedges + sync_delay;
    traffic_hold_until = $realtime + real'(sync_delay) * CPRI_PERIOD + 2.0 * BASIC_FRAME;
    control_hold_until = traffic_hold_until;
  endtask

  task automatic assert_mac_reset();
    log_reset("mac");
    mac_rst_n = 0;
    mac_reset_time = $realtime;
    model.mac_reset($realtime);
  endtask

  task automatic release_mac_reset();
    mac_rst_n = 1;
    model.mac_release($realtime);
  endtask

  task automatic assert_fab_reset();
    log_reset("fab");
    fab_rst_n = 0;
    fab_reset_time = $realtime;
    model.fab_reset($realtime);
  endtask

  task automatic release_fab_reset();
    @(negedge fab_clk);
    fab_rst_n = 1;
    fab_release_time = $realtime;
  endtask

  // Mac reset of the given length; packets near it may be lost whole
  task automatic pulse_mac_reset(realtime length);
    mac_maybe_from = $realtime;
    mac_maybe_to = $realtime + 150.0 + length + 40.0;
    control_hold_until = $realtime + 150.0 + length + 300.0;
    for (int i = mac_queue.size() - 1; i >= 0; i--)
      if (mac_queue[i].kind == CONTROL_PACKET) mac_queue.delete(i);
    #150.0;
    assert_mac_reset();
    #(length);
    release_mac_reset();
    #40.0;
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    int address;
    bit [2:0] size;
    bit [31:0] wdata;
  } ahb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit error;
    int waits;
  } ahb_response_t;

  function automatic ahb_request_t ahb_read_request(int address);
    ahb_request_t request;
    request.select = 1;
    request.trans = 2'b10;
    request.write = 0;
    request.address = address;
    request.size = 3'd2;
    request.wdata = 0;
    return request;
  endfunction

  function automatic ahb_request_t ahb_write_request(int address, bit [31:0] data);
    ahb_request_t request;
    request = ahb_read_request(address);
    request.write = 1;
    request.wdata = data;
    return request;
  endfunction

  function automatic ahb_request_t ahb_idle_request(bit select);
    ahb_request_t request;
    request = ahb_read_request(0);
    request.select = select;
    request.trans = 2'b00;
    return request;
  endfunction

  semaphore ahb_lock = new(1);

  function automatic void ahb_drive(ahb_request_t request);
    ahb_hsel <= request.select;
    ahb_htrans <= request.trans;
    ahb_hwrite <= request.write;
    ahb_haddr <= 16'(request.address);
    ahb_hsize <= request.size;
  endfunction

  // Pipelined transfers; the next address phase overlaps the current data phase
  task automatic ahb_run(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    int next;
    int address_index;
    int data_index;
    int completed;
    bit ready;
    bit response;
    bit [31:0] read_data;
    ahb_lock.get(1);
    responses = {};
    foreach (requests[i]) begin
      ahb_response_t empty;
      empty.rdata = 0;
      empty.error = 0;
      empty.waits = 0;
      responses.push_back(empty);
    end
    @(posedge fab_clk);
    ahb_drive(requests[0]);
    address_index = 0;
    next = 1;
    data_index = -1;
    completed = 0;
    while (completed < requests.size()) begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        fail("fab reset during an AHB sequence");
        break;
      end
      if (!ready) begin
        if (data_index >= 0) responses[data_index].waits++;
        continue;
      end
      if (data_index >= 0) begin
        responses[data_index].rdata = read_data;
        responses[data_index].error = response;
        completed++;
      end
      data_index = address_index;
      if (data_index >= 0) ahb_hwdata <= requests[data_index].wdata;
      if (next < requests.size()) begin
        ahb_drive(requests[next]);
        address_index = next;
        next++;
      end
      else begin
        ahb_drive(ahb_idle_request(0));
        address_index = -1;
      end
    end
    ahb_drive(ahb_idle_request(0));
    ahb_lock.put(1);
  endtask

  task automatic ahb_read(input int address, output bit [31:0] data, output bit error);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    requests.push_back(ahb_read_request(address));
    ahb_run(requests, responses);
    data = responses[0].rdata;
    error = responses[0].error;
  endtask

  task automatic ahb_write(input int address, input bit [31:0] data, output bit error);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    requests.push_back(ahb_write_request(address, data));
    ahb_run(requests, responses);
    error = responses[0].error;
    if (!error) model.register_write(address, data, $realtime);
  endtask

  task automatic write_register(int address, bit [31:0] data);
    bit error;
    if (address == 'h1C) model.register_write(address, data, $realtime);
    ahb_write(address, data, error);
    if (error) fail($sformatf("write of register 0x%04h got ERROR", address));
  endtask

  task automatic read_register(input int address, output bit [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("read of register 0x%04h got ERROR", address));
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite protocol checker

  typedef enum int {AHB_IDLE, AHB_WRITE_FAB, AHB_READ_FAB, AHB_READ_CORE, AHB_READ_STORE, AHB_ERROR} ahb_kind_e;

  function automatic ahb_kind_e ahb_classify(bit write, int address, bit [2:0] size);
    bit core;
    bit store;
    bit writable;
    bit mapped;
    core = 0;
    store = 0;
    writable = 0;
    mapped = 1;
    if (address == 'h0) ;
    else if (address == 'h4) core = 1;
    else if (address >= 'h10 && address <= 'h3C) writable = 1;
    else if (address >= 'h100 && address <= 'h1C0) core = 1;
    else if (address >= 'h200 && address < 'h280 && address % 16 != 12) core = 1;
    else if (address >= 'h300 && address < 'h380) core = 1;
    else if (address >= 'h1000 && address < 'h3000) store = 1;
    else if (address >= 'h4000 && address < 'h6000) store = 1;
    else mapped = 0;
    if (!mapped || size != 3'd2 || (write && !writable)) return AHB_ERROR;
    if (write) return AHB_WRITE_FAB;
    if (store) return AHB_READ_STORE;
    if (core) return AHB_READ_CORE;
    return AHB_READ_FAB;
  endfunction

  bit checker_active = 0;
  ahb_kind_e checker_kind;
  int checker_waits;
  bit checker_error_first;
  bit checker_reset_at_capture;
  bit checker_reset_during;
  realtime checker_capture_edge;
  int checker_address;
  bit checker_ignorable;
  longint ahb_transfers_checked = 0;
  int fab_cycles_since_release = 0;

  // Outcome of a core-register read that a core reset may have met
  function automatic void check_core_read(bit error, realtime decision_edge);
    bit error_required;
    bit okay_allowed;
    error_required = 0;
    okay_allowed = 1;
    if (checker_reset_at_capture && core_reset_time < checker_capture_edge - 8.0) error_required = 1;
    if (checker_reset_during && core_reset_time < decision_edge - 8.0) error_required = 1;
    if (core_release_time >= 0 && core_release_time > checker_capture_edge - 12.0 && core_rst_n) error_required = 0;
    if (!checker_reset_at_capture && !checker_reset_during &&
        !(core_release_time >= 0 && core_release_time > checker_capture_edge - 12.0)) okay_allowed = 0;
    if (error_required && !error)
      fail($sformatf("read of 0x%04h during a core reset got OKAY", checker_address));
    if (error && !okay_allowed && !checker_reset_at_capture && !checker_reset_during &&
        !(core_release_time >= 0 && core_release_time > checker_capture_edge - 12.0))
      fail($sformatf("read of 0x%04h got ERROR outside a core reset", checker_address));
  endfunction

  always @(negedge fab_clk) begin
    bit ready;
    bit response;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    if (debug_level[2])
      note($sformatf("ahb sel %0b trans %0d write %0b addr %04h size %0d wdata %08h | ready %0b resp %0b rdata %08h",
                     ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata, ahb_hreadyout, ahb_hresp,
                     ahb_hrdata));
    if (!fab_rst_n) begin
      checker_active = 0;
      fab_cycles_since_release = 0;
    end
    else begin
      fab_cycles_since_release++;
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) fail("AHB response is unknown");
      if (!core_rst_n) checker_reset_during = 1;

      // data phase
      if (checker_active) begin
        if (!ready) begin
          if (response) begin
            if (checker_error_first) fail("ERROR first cycle repeated");
            checker_error_first = 1;
          end
          else begin
            if (checker_error_first) fail("ERROR response not completed in the second cycle");
            checker_waits++;
          end
          if (checker_waits > 20) begin
            fail($sformatf("AHB transfer to 0x%04h hangs", checker_address));
            checker_active = 0;
          end
        end
        else begin
          bit error;
          error = response;
          ahb_transfers_checked++;
          if (error && !checker_error_first) fail($sformatf("one-cycle ERROR to 0x%04h", checker_address));
          if (checker_ignorable && !error && checker_waits == 0) ;
          else case (checker_kind)
            AHB_IDLE: if (error || checker_waits != 0) fail("IDLE transfer without a zero-wait OKAY");
            AHB_WRITE_FAB: if (error || checker_waits != 0)
              fail($sformatf("write to 0x%04h: %0d waits, error %0b", checker_address, checker_waits, error));
            AHB_READ_FAB: if (error || checker_waits != 1)
              fail($sformatf("read of fab register 0x%04h: %0d waits, error %0b", checker_address, checker_waits, error));
            AHB_READ_CORE, AHB_READ_STORE: begin
              if (checker_waits < 1 && !error) fail($sformatf("read of 0x%04h without a wait state", checker_address));
              if (checker_waits > (checker_kind == AHB_READ_CORE ? 8 : 16))
                fail($sformatf("read of 0x%04h took %0d wait states", checker_address, checker_waits));
              check_core_read(error, $realtime - 2.0 * core_period);
            end
            AHB_ERROR: if (!error) fail($sformatf("transfer to 0x%04h should get ERROR", checker_address));
            default: ;
          endcase
          checker_active = 0;
        end
      end
      else if (response) fail("hresp high outside a data phase");

      // address phase taken at the coming edge
      if (ready) begin
        checker_active = 1;
        checker_waits = 0;
        checker_error_first = 0;
        checker_reset_at_capture = !core_rst_n;
        checker_reset_during = 0;
        checker_capture_edge = $realtime + 2.0 * core_period;
        checker_address = ahb_haddr;
        checker_ignorable = fab_cycles_since_release <= 5;
        if (!ahb_hsel || !ahb_htrans[1]) checker_kind = AHB_IDLE;
        else checker_kind = ahb_classify(ahb_hwrite, ahb_haddr, ahb_hsize);
      end
    end
  end

  // ------------------------------------------------------------------
  // Audit of counters and stores against the model

  task automatic check_counter(int address, int bits);
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    longint unsigned mask;
    read_register(address, value);
    model.expected_range(address, low, high);
    mask = (bits == 32) ? 64'hFFFF_FFFF : ((64'h1 << bits) - 1);
    if (high - low > mask) return;
    if (((longint'(value) - low) & mask) > ((high - low) & mask))
      fail($sformatf("register 0x%04h is %0d, model expects %0d to %0d", address, value, low & mask, high & mask));
  endtask

  task automatic check_status();
    bit [31:0] value;
    bit [8:0] expected;
    read_register('h4, value);
    expected = model.status_expected();
    if (value[8:0] != expected)
      fail($sformatf("STATUS is 0x%03h, model expects 0x%03h", value[8:0], expected));
  endtask

  task automatic check_histogram();
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    int histogram_sum;
    histogram_sum = 0;
    for (int i = 0; i < 32; i++) begin
      read_register(histogram_address(i), value);
      model.expected_range(histogram_address(i), low, high);
      histogram_sum += value;
      if (value < low || value > high)
        fail($sformatf("HISTOGRAM[%0d] is %0d, model expects %0d to %0d", i, value, low, high));
    end
    if (histogram_sum < model.histogram_total_low || histogram_sum > model.histogram_total_high)
      fail($sformatf("histogram holds %0d samples, model expects %0d to %0d", histogram_sum,
                     model.histogram_total_low, model.histogram_total_high));
  endtask

  // Freeze period events with a cpri reset late in a period, then read everything
  task automatic audit(int check_power);
    bit [31:0] value;
    note("audit: freezing period events");
    stop_traffic();
    hold_traffic($realtime + 1.0e6);
    wait_periods(4);
    if (!cpri_reset_seen) check_counter(EGRESS_MISSED_ADDRESS, 16);
    wait_period_phase(250.0);
    assert_cpri_reset();
    #50;
    check_status();

    // read EGRESS_MISSED, which the cpri reset clears
    check_exact(EGRESS_MISSED_ADDRESS, value);
    note("audit: window and link counters");
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) check_counter(window_count_address(n, k), 32);
      check_counter(accepted_address(n), 32);
      for (int k = 0; k < 3; k++) check_counter(link_count_address(n, k), 32);
    end
    for (int k = 0; k < 6; k++) check_counter(drops_address(k), 32);
    check_counter(INGRESS_DROPS_ADDRESS, 16);
    check_counter(PROTOCOL_ERRORS_ADDRESS, 32);
    note("audit: histogram");
    check_histogram();
    note("audit: control words");
    for (int n = 0; n < 8; n++) begin
      int entry;
      entry = -1;
      for (int i = 0; i < 64; i++) if (model.ring_written[n][(i + 5 * n) % 64] && !model.ring_unknown[n][(i + 5 * n) % 64] &&
                                        !model.ring_maybe[n][(i + 5 * n) % 64]) begin
        entry = (i + 5 * n) % 64;
        break;
      end
      if (entry >= 0) begin
        for (int w = 0; w < 4; w++) begin
          read_register('h1000 + 'h400 * n + 16 * entry + 4 * w, value);
          if (value != model.ring_data[n][entry][32*w +: 32])
            fail($sformatf("CONTROL_WORD[%0d][%0d] word %0d is 0x%08h, model 0x%08h", n, entry, w, value,
                           model.ring_data[n][entry][32*w +: 32]));
        end
      end
    end
    if (check_power > 0) audit_power(check_power > 1);
  endtask

  // Find the bin index of the current hyperframe, then check it and the one before
  task automatic audit_power(bit required);
    int index;
    int carrier;
    int found;
    bit [31:0] low_word;
    bit [31:0] high_word;
    index = model.hyperframe_index;
    if (!model.power_history.exists(index) || !model.power_history_known[index] ||
        model.power_history_epoch[index] != model.power_epoch - 1) begin
      if (required) fail("no power bins of a known hyperframe to check");
      else note("audit: no power bins of a known hyperframe to check");
      return;
    end
    carrier = -1;
    for (int c = 0; c < 64; c++) if (model.power_history[index][(c * 9) % 64] != 0) begin
      carrier = (c * 9) % 64;
      break;
    end
    if (carrier < 0) begin
      if (required) fail("power bins of the current hyperframe hold only zeros");
      return;
    end
    note("audit: power bins");
    found = -1;
    for (int h = 0; h < 16; h++) begin
      read_register('h4000 + 'h80 * carrier + 8 * h, low_word);
      read_register('h4000 + 'h80 * carrier + 8 * h + 4, high_word);
      if ({high_word, low_word} == model.power_history[index][carrier] && found < 0) found = h;
    end
    if (found < 0) begin
      fail($sformatf("no POWER_BIN[%0d][h] holds the model sum %0d", carrier, model.power_history[index][carrier]));
      return;
    end
    note($sformatf("audit: current hyperframe is bin %0d", found));
    for (int back = 0; back < 16; back++) begin
      int previous;
      int h;
      previous = index - back;
      h = (found - back + 16) % 16;
      if (!model.power_history.exists(previous) || !model.power_history_known[previous] ||
          model.power_history_epoch[previous] != model.power_epoch - 1) continue;
      for (int i = 0; i < (back == 0 ? 64 : 8); i++) begin
        int c;
        c = (back == 0) ? i : 8 * i + (i * 3 + back) % 8;
        read_register('h4000 + 'h80 * c + 8 * h, low_word);
        read_register('h4000 + 'h80 * c + 8 * h + 4, high_word);
        if ({high_word, low_word} != model.power_history[previous][c])
          fail($sformatf("POWER_BIN[%0d][%0d] is %0d, model %0d", c, h, {high_word, low_word},
                         model.power_history[previous][c]));
      end
      if (back > 0) note($sformatf("audit: hyperframe %0d back in bin %0d checked", back, h));
    end
  endtask

  // ------------------------------------------------------------------
  // Start-up

  task automatic start_bench(realtime reset_length);
    model = new();
    model.tod_origin = tod_origin;
    for (int n = 0; n < 8; n++) begin
      flow_wire_id[n] = 8'(n);
      flow_sequence[n] = source.next32();
      played_by_link[n] = 0;
    end
    core_rst_n = 0;
    fab_rst_n = 0;
    mac_rst_n = 0;
    cpri_rst_n = 0;
    model.core_reset(0);
    model.cpri_reset(0);
    #(reset_length);
    fab_rst_n = 1;
    mac_rst_n = 1;
    core_rst_n = 1;
    model.core_release($realtime);
    @(negedge cpri_clk);
    cpri_rst_n = 1;
    model.cpri_release($realtime);
    requested_sync_cycle = cpri_posedges + 20;
    stream_wanted = 1;
    wait_periods(3);
  endtask

  task automatic finish_bench();
    if (frame_latency >= 0) $display("FIGURE latency_cpri_cycles %0d", frame_latency);
    note($sformatf("%0d packets sent, %0d frames checked, %0d played, %0d AHB transfers checked",
                   packets_sent, frames_checked, frames_played, ahb_transfers_checked));
    while (model.error_log.size() > 0) fail({"model: ", model.error_log.pop_front()});
    if (frames_checked == 0) fail("no east frame was checked");
    if (failures > 0) $display("BENCH FAIL (%0d failures)", failures);
    else $display("BENCH PASS");
    $finish;
  endtask


  // Frames played on every link since a mark, to see that output recovered
  longint played_mark[8];

  task automatic mark_played();
    for (int n = 0; n < 8; n++) played_mark[n] = played_by_link[n];
  endtask

  task automatic expect_recovery(string after, int minimum);
    for (int n = 0; n < 8; n++)
      if (flow_active[n] && played_by_link[n] - played_mark[n] < minimum)
        fail($sformatf("link %0d played %0d frames after %s, expected at least %0d", n,
                       played_by_link[n] - played_mark[n], after, minimum));
  endtask

  function automatic int largest_lead();
    int lead;
    lead = 0;
    for (int n = 0; n < 8; n++) if (flow_active[n] && flow_lead[n] > lead) lead = flow_lead[n];
    return lead;
  endfunction

  // wait for traffic to settle, then see frames on every link
  task automatic recover(string after);
    while ($realtime < traffic_hold_until) @(period_tick);
    wait_periods(largest_lead() + 4);
    mark_played();
    recent_latency = -1;
    wait_periods(3);
    expect_recovery(after, 2);
    note($sformatf("output recovered after %s", after));
    report_latency();
  endtask

  // Print the latency of the frames played since the output recovered from the logged resets
  function automatic void report_latency();
    string list;
    if (resets_applied.size() == 0) return;
    list = resets_applied[0];
    for (int i = 1; i < resets_applied.size(); i++) list = {list, ", ", resets_applied[i]};
    if (recent_latency < 0) fail($sformatf("no played frame gave a latency after resets: %s", list));
    else note($sformatf("latency after resets: %s: %0d cpri_clk cycles", list, recent_latency));
    resets_applied.delete();
  endfunction

  // Hold traffic until the ingress is idle, so that no ACCEPT meets a cpri reset
  task automatic drain_ingress();
    hold_traffic($realtime + 1.0e6);
    while (mac_current != null) @(negedge mac_clk);
    #120.0;
  endtask

  // Hold traffic from now until one and a half periods after the given cycle
  function automatic void hold_until_after(longint cycle);
    hold_traffic(cpri_edge_time(cycle) + 1.5 * BASIC_FRAME);
  endfunction

  // Hold traffic for about one period around a planned disturbance
  task automatic quiet_traffic(int periods);
    hold_traffic($realtime + real'(periods) * BASIC_FRAME);
  endtask

  // ------------------------------------------------------------------
  // First-cycle accesses after a reset ends

  task automatic fab_reset_first_access(realtime length);
    bit [31:0] value;
    int waits;
    ahb_lock.get(1);
    assert_fab_reset();
    #(length);
    @(negedge fab_clk);
    fab_rst_n = 1;
    fab_release_time = $realtime;

    // write TOLERANCE with the address phase at the first edge
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = 16'h0018;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    ahb_drive(ahb_idle_request(0));
    ahb_hwdata <= 32'd7;
    waits = 0;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 20) begin
        fail("first-cycle write after a fab reset hangs");
        break;
      end
    end
    @(posedge fab_clk);
    ahb_lock.put(1);
    repeat (10) @(posedge fab_clk);
    read_register('h18, value);
    if (value != 16)
      fail($sformatf("write in the first cycle after a fab reset took effect (TOLERANCE %0d)", value));
    read_register('h0, value);
    if (value != 32'h524F_4541) fail($sformatf("ID reads 0x%08h", value));
    note("fab reset: first-cycle write ignored, registers at defaults");
  endtask

  // Read STATUS with the address phase at the given fab edge after a fab reset ends
  task automatic fab_reset_core_read(realtime length, int edge_count, output int waits, output bit error);
    ahb_lock.get(1);
    assert_fab_reset();
    #(length);
    @(negedge fab_clk);
    fab_rst_n = 1;
    fab_release_time = $realtime;
    repeat (edge_count - 1) @(posedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 0;
    ahb_haddr <= 16'h0004;
    ahb_hsize <= 3'd2;
    @(posedge fab_clk);
    ahb_drive(ahb_idle_request(0));
    waits = 0;
    forever begin
      @(negedge fab_clk);
      error = ahb_hresp;
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 20) begin
        fail("core read after a fab reset hangs");
        break;
      end
    end
    @(posedge fab_clk);
    ahb_lock.put(1);
  endtask

  task automatic core_reset_first_access(realtime length);
    bit [31:0] value;
    bit error;
    int waits;
    assert_core_reset();
    #(length);
    ahb_lock.get(1);
    @(negedge fab_clk);
    release_core_reset();
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = 16'(accepted_address(1));
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    ahb_drive(ahb_idle_request(0));
    waits = 0;
    forever begin
      @(negedge fab_clk);
      value = ahb_hrdata;
      error = ahb_hresp;
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 20) begin
        fail("first-cycle read after a core reset hangs");
        break;
      end
    end
    @(posedge fab_clk);
    ahb_lock.put(1);
    if (!error && value != 0) fail($sformatf("first-cycle read after a core reset gave %0d", value));
    if (error) note("core reset: first-cycle read got ERROR");
    else note("core reset: first-cycle read got OKAY with zero");
  endtask

  task automatic mac_reset_first_access(realtime length);
    roe_packet packet;
    int n;
    n = source.below(8);
    hold_traffic($realtime + 500.0);
    mac_maybe_from = $realtime - 150.0;
    mac_maybe_to = $realtime + 150.0 + length + 40.0;
    control_hold_until = $realtime + length + 600.0;
    mac_queue.delete();
    #150.0;
    assert_mac_reset();
    #(length);
    @(posedge mac_clk);
    #0.2;
    release_mac_reset();

    // a packet whose first beat is at the first edge after the release
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, flow_sequence[n] + 2,
                       32'(tod_at_cycle(last_start_cycle + 2 * FRAME_CYCLES)) + 100);
    packet.expect_drop = 1;
    mac_queue.push_front(packet);
    packet.earliest_start = $realtime;
    #40.0;
    note($sformatf("mac reset released at %0.3f ns, first beat of packet %0d driven from %0.3f ns",
                   $realtime - 40.0, packet.id, packet.start_time - MAC_LOW));
  endtask

  // Frames that start while a core reset holds the ingress FIFO's write side in
  // reset are dropped whole and not counted, and the reset clears INGRESS_DROPS.
  task automatic core_reset_with_frames(int frames);
    roe_packet packet;
    drain_ingress();
    wait_period_phase(real'(source.range(0, 250)));
    check_counter(INGRESS_DROPS_ADDRESS, 16);
    assert_core_reset();
    #30.0;
    for (int i = 0; i < frames; i++) begin
      packet = make_data(source, i % 8, flow_wire_id[i % 8], model.data_subtype, 32'(i), 32'h0);
      packet.ethertype = 16'h0800;
      packet.truncate_bytes = IQ_BYTES;
      queue_packet(packet, $realtime);
    end
    while (mac_queue.size() > 0 || mac_current != null) @(negedge mac_clk);
    #20.0;
    release_core_reset();
    wait_periods(1);
    check_counter(INGRESS_DROPS_ADDRESS, 16);
    note("core reset: frames during it dropped and not counted");
  endtask

  task automatic cpri_reset_first_access(realtime length);
    assert_cpri_reset();
    #(length);
    release_cpri_reset(0);
    sync_ignore_until = cpri_posedges + 3;
    repeat (12) @(posedge cpri_clk);
    requested_sync_cycle = cpri_posedges + 1;
    note("cpri reset: tod_sync in the first cycle, then another 12 cycles later");
  endtask

  // Assert a cpri reset offset ns after the cpri_clk edge that starts cycle 2
  // of a period with b mod 16 = residue, the cycle in which cpri_period_begin
  // is high. The core may just have taken that period event, and playout then
  // starts to write the period. Playout must end it, so the first period
  // after the reset plays filler with its control words and no period is
  // counted missed.
  task automatic cpri_reset_in_playout(int residue, realtime offset);
    int frame;
    int sync_delay;
    while ((bench_frame + 2) % 16 != residue) @(period_tick);
    drain_ingress();
    queue_first_control_words();
    while (mac_queue.size() > 0 || mac_current != null) @(negedge mac_clk);

    // Cycle 2 starts one cpri_clk cycle after the edge that takes S.
    while ((bench_frame + 1) % 16 != residue) @(period_tick);
    wait_period_phase(CPRI_PERIOD + offset);
    frame = bench_frame;
    assert_cpri_reset();
    #(MINIMUM_RESET + real'(source.below(100)));
    sync_delay = source.range(10, 110);
    release_cpri_reset(sync_delay);
    note($sformatf("cpri reset %0.1f ns into cycle 2 of frame %0d, tod_sync %0d cycles after it", offset, frame,
                   sync_delay));

    // the first two periods after it, then the count
    wait_periods(2);
    check_missed($sformatf("a cpri reset %0.1f ns into cycle 2 of frame %0d", offset, frame));
  endtask

  // ------------------------------------------------------------------
  // Tests

  // A valid slot of flow n at least three places into its window, whose packet is not in doubt
  function automatic int valid_slot_of(int n);
    flow_window w;
    w = model.window[n];
    for (int d = 3; d < 16; d++) begin
      int slot;
      slot = (w.base + d) % 16;
      if (w.state[slot] == SLOT_VALID && w.outcome[slot] == null && w.packet[slot] != null) return slot;
    end
    return -1;
  endfunction

  // Send data packets that the window rejects and that end bad: below the
  // window, on a valid slot and beyond the window, once with mac_tuser on the
  // last beat and once with a byte more than the length field gives. The
  // parser must count each under its cause.
  task automatic rejected_bad_packets();
    bit [31:0] drops_before[2];
    bit [31:0] drops_after[2];
    roe_packet packets[$];
    int intended[$];
    note("bad packets that the window rejects: below the window, duplicate, out of window");
    quiet_traffic(4);
    wait_periods(1);
    for (int k = 0; k < 2; k++) check_exact(drops_address(DROP_LENGTH + k), drops_before[k]);

    for (int fault = 0; fault < 2; fault++) begin
      for (int kind = 0; kind < 3; kind++) begin
        roe_packet packet;
        int n;
        int slot;
        n = (3 * fault + kind + 1) % 8;
        if (!model.window[n].locked) fail($sformatf("flow %0d is not locked for the rejected packets", n));
        case (kind)
          0: begin
            packet = make_data(source, n, flow_wire_id[n], model.data_subtype,
                               {flow_sequence[n][31:16], model.window[n].base - 16'd2},
                               32'(tod_at_cycle(last_start_cycle + 3 * FRAME_CYCLES)) + 130);
            intended.push_back(LATE);
          end
          1: begin
            slot = -1;
            for (int i = 0; i < 8 && slot < 0; i++) begin
              slot = valid_slot_of((n + i) % 8);
              if (slot >= 0) n = (n + i) % 8;
            end
            if (slot < 0) begin
              fail("no valid slot to send a duplicate of");
              continue;
            end
            packet = copy_packet(model.window[n].packet[slot]);
            intended.push_back(DUPLICATE);
          end
          default: begin
            packet = make_data(source, n, flow_wire_id[n], model.data_subtype,
                               {flow_sequence[n][31:16], model.window[n].base + 16'd24},
                               32'(tod_at_cycle(last_start_cycle + 24 * FRAME_CYCLES)) + 130);
            intended.push_back(OUT_OF_WINDOW);
          end
        endcase
        if (fault == 0) packet.error_last = 1;
        else packet.extra_bytes = 1;
        queue_packet(packet, $realtime);
        packets.push_back(packet);
      end
    end
    while (mac_queue.size() > 0 || mac_current != null) @(negedge mac_clk);
    wait_periods(1);

    // each window result as intended, then the drop counts
    foreach (packets[i])
      if (packets[i].verdict != intended[i])
        fail($sformatf("%s got window result %0d, intended %0d", packets[i].describe(), packets[i].verdict,
                       intended[i]));
    for (int k = 0; k < 2; k++) begin
      string ending;
      ending = (k == 0) ? "a byte too many" : "mac_tuser";
      check_exact(drops_address(DROP_LENGTH + k), drops_after[k]);
      if (drops_after[k] - drops_before[k] != 3)
        fail($sformatf("DROPS[%0d] went up by %0d for 3 rejected packets that end with %s, expected 3",
                       DROP_LENGTH + k, drops_after[k] - drops_before[k], ending));
    end
    note($sformatf("rejected bad packets: DROPS[3] up by %0d, DROPS[4] up by %0d", drops_after[0] - drops_before[0],
                   drops_after[1] - drops_before[1]));
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
  endtask

  task automatic test_reorder();
    bit [31:0] value;
    roe_packet packet;

    // Give presentation times a nonzero top byte, which only LOCK and the histogram use.
    tod_origin = 64'h0000_0012_5A00_0000;
    start_bench(MINIMUM_RESET);
    write_register('h1C, 9);
    for (int n = 0; n < 4; n++) flow_sequence[n] = 32'hFFFF_FFF4 + 32'(source.below(8));
    for (int n = 4; n < 8; n++) flow_sequence[n] = {source.next32() & 32'hFFFF_0000} | 32'hFFF2;
    loss_percent = 5;
    duplicate_percent = 6;
    reorder_percent = 10;
    late_percent = 4;
    out_of_window_percent = 4;
    error_percent = 6;

    // lock every flow with a packet whose first beat has a partial mac_tkeep
    for (int n = 0; n < 8; n++) begin
      flow_special[n] = 4;
      flow_keep_beat[n] = 0;
      flow_keep_bytes[n] = 1 + 3 * n;
    end
    start_traffic(4, 9);
    note("reordering, loss, duplicates, late, out-of-window and bad packets across sequence wrap");
    for (int i = 0; i < 4; i++) begin
      wait_periods(10);
      note($sformatf("period %0d, %0d frames played", 10 * (i + 1), frames_played));
    end

    // header faults, each dropped and counted by cause
    note("packets with a bad EtherType, subType, flowID and length");
    packet = make_data(source, 0, flow_wire_id[0], model.data_subtype, 32'h1234, 32'h0);
    packet.ethertype = 16'h0800;
    queue_packet(packet, $realtime);
    packet = make_data(source, 1, flow_wire_id[1], 8'h33, 32'h1234, 32'h0);
    queue_packet(packet, $realtime);
    packet = make_data(source, 2, 8'h77, model.data_subtype, 32'h1234, 32'h0);
    queue_packet(packet, $realtime);
    packet = make_data(source, 3, flow_wire_id[3], model.data_subtype, 32'h1234, 32'h0);
    packet.length = 200;
    queue_packet(packet, $realtime);
    packet = make_control(source, 4, flow_wire_id[4], model.control_subtype, 32'h10, 2);
    packet.length = 40;
    queue_packet(packet, $realtime);
    packet = make_control(source, 5, flow_wire_id[5], model.control_subtype, 32'(bench_frame + 3), 4);
    packet.error_last = 1;
    queue_packet(packet, $realtime);
    wait_periods(4);
    rejected_bad_packets();

    // Cut mac_tkeep on the first or a middle beat. Every byte on the bus is
    // parsed, so a packet whose bytes are all there plays, and one whose
    // subType lane carries zero is dropped under subType.
    note("frames with a partial mac_tkeep before the last beat");
    for (int i = 0; i < 6; i++) begin
      for (int n = 0; n < 8; n++) begin
        flow_special[n] = (i == 2 && n % 2 == 1) ? 5 : 4;
        flow_keep_beat[n] = (i < 4) ? 0 : 1 + (n + i) % 3;
        flow_keep_bytes[n] = (flow_special[n] == 5) ? 14 : 1 + (7 * i + 3 * n) % 22;
      end
      wait_periods(1);
    end
    wait_periods(4);

    // new flow IDs and subtypes while traffic is held
    note("remapping flow 3 and the subtypes");
    quiet_traffic(3);
    wait_periods(1);
    write_register('h20 + 4 * 3, 32'h15A);
    flow_wire_id[3] = 8'h5A;
    write_register('h10, 32'h20);
    write_register('h14, 32'h21);
    read_register('h20 + 4 * 3, value);
    if (value[8:0] != 9'h15A) fail($sformatf("FLOW_TABLE[3] reads 0x%03h", value[8:0]));
    wait_periods(2);
    packet = make_data(source, 6, flow_wire_id[6], 8'h10, flow_sequence[6] + 3, 32'h0);
    queue_packet(packet, $realtime);
    for (int i = 0; i < 3; i++) begin
      wait_periods(10);
      note($sformatf("period %0d after the remap, %0d frames played", 10 * (i + 1), frames_played));
    end
    audit(0);
  endtask

  task automatic test_ahead();
    start_bench(MINIMUM_RESET);
    write_register('h1C, 9);
    start_traffic(3, 6);
    flow_lead[0] = 15;
    flow_lead[1] = 15;
    flow_lead[2] = 16;
    flow_allow_maybe[0] = 1;
    flow_allow_maybe[1] = 1;
    model.retry_flows = 8'b0000_0011;
    note("flows 0 and 1 send 15 periods ahead, flow 2 16 periods ahead");
    for (int i = 0; i < 70; i++) begin
      flow_send_offset[0] = (i * 13) % 130;
      flow_send_offset[1] = 60 + (i * 29) % 100;
      wait_periods(1);
      if (i % 10 == 9) note($sformatf("period %0d, %0d frames played", i + 1, frames_played));
    end
    if (played_by_link[0] < 30 || played_by_link[1] < 30)
      fail($sformatf("15 periods ahead: links 0 and 1 played %0d and %0d frames", played_by_link[0],
                     played_by_link[1]));
    note($sformatf("16 periods ahead: link 2 played %0d frames", played_by_link[2]));
    audit(0);
  endtask

  task automatic test_timing();
    start_bench(MINIMUM_RESET);
    start_traffic(3, 5);
    note("presentation times on and around the period bounds on every link");
    wait_periods(3);
    for (int i = 0; i < 36; i++) begin
      for (int n = 0; n < 8; n++) begin
        int variant;
        variant = (i + n) % 9;
        flow_variant[n] = (variant >= 4) ? variant + 1 : variant;
      end
      // a packet in its own period, whole or with its tail after the period
      if (i == 6) flow_special[0] = 1;
      if (i == 9) flow_special[1] = 1;
      if (i == 14) flow_special[0] = 2;
      if (i == 20) flow_special[2] = 1;
      if (i == 24) flow_special[1] = 2;
      wait_periods(1);
      if (i % 12 == 11) note($sformatf("period %0d, %0d frames played", i + 1, frames_played));
    end

    note("presentation times three periods after their own on each link");
    stay_on_each_link(15, 14, "a head three periods late");

    // Each block of 16 periods gives every slot of a flow one of the four cases,
    // so that every slot meets both bounds with either level of bit 1. Two late
    // heads in a row unlock a flow, so a head below A - TOLERANCE comes in every
    // second period only, in the slots of one parity with bit 1 low and of the
    // other parity with bit 1 high.
    note("presentation times one or two ns below each bound in every slot");
    for (int i = 0; i < 64; i++) begin
      for (int n = 0; n < 8; n++) begin
        flow_variant[n] = 10 + (i / 16 + n) % 4;
        if (flow_variant[n] % 2 == 1 && (i + flow_variant[n] / 2) % 2 == 1) flow_variant[n] = 1;
      end
      wait_periods(1);
      if (i % 16 == 15) note($sformatf("bound sweep period %0d, %0d frames played", i + 1, frames_played));
    end
    for (int n = 0; n < 8; n++) flow_variant[n] = 1;

    note("head packets of flow 0 against its ADVANCE");
    race_across_advance(0);
    stale_head_at_advance(0);
    lock_at_cut_advance(2);
    recover("the ADVANCE sweep");

    note("presentation times after the period on each link");
    stay_on_each_link(4, 1, "a head one period late");
    audit(0);
  endtask

  // Give one head on each link in turn a presentation time after its own period.
  // The head stays until its period, the flow falls behind its sender, and the
  // second late head in a row unlocks it. The next ACCEPT locks the flow to its
  // sender again, so every link must play every frame a few periods later.
  task automatic stay_on_each_link(int late_variant, int sender_variant, string what);
    longint shown[8];
    string list;
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 8; n++) flow_variant[n] = (n == i) ? late_variant : sender_variant;
      wait_periods(1);
    end
    for (int n = 0; n < 8; n++) flow_variant[n] = sender_variant;
    wait_periods(2 * largest_lead() + 10);
    for (int n = 0; n < 8; n++) shown[n] = shown_by_link[n];
    wait_periods(4);
    list = "";
    for (int n = 0; n < 8; n++) begin
      list = {list, $sformatf(" %0d", shown_by_link[n] - shown[n])};
      if (shown_by_link[n] - shown[n] != 4)
        fail($sformatf("link %0d played %0d of the last 4 frames after %s, expected 4", n,
                       shown_by_link[n] - shown[n], what));
    end
    note($sformatf("frames played on links 0 to 7 in the last 4 periods after %s:%s", what, list));
  endtask

  // ------------------------------------------------------------------
  // ACCEPT timing in core cycles after the period event

  // An ACCEPT's header reaches the window a fixed time after the first beat,
  // taken at the next core edge, and the period event a fixed time after the
  // basic-frame start, taken likewise. The cycles between the two therefore
  // depend only on where the first beat and the start fall between core edges.
  // The bench measures them with the histogram at 1 ns bins and fits the two
  // thresholds (ps after a core edge) and the cycle offset to what it sees.
  typedef struct {
    longint beat_ps;
    longint start_ps;
    int cycles;
  } arrival_t;

  typedef struct {
    int flow;
    longint beat_ps;
    longint start_ps;
    bit taken_before;
  } advance_race_t;

  typedef struct {
    int mac_low;
    int mac_high;
    int event_low;
    int event_high;
    int offset;
  } arrival_fit_t;

  arrival_t arrivals[$];
  advance_race_t advance_races[$];
  arrival_fit_t arrival_fits[$];
  int phase_bounds[2][$];
  bit [31:0] histogram_seen[32];

  function automatic longint picoseconds(realtime when);
    return longint'(when * 1000.0);
  endfunction

  function automatic longint cpri_edge_ps(longint cycle);
    return longint'(CPRI_START * 1000.0) + cycle * CPRI_PERIOD_PS;
  endfunction

  // first mac_clk rising edge at or after a time, in ps
  function automatic longint mac_edge_ps(longint when_ps);
    longint start_ps;
    start_ps = longint'(MAC_START * 1000.0);
    if (when_ps <= start_ps) return start_ps;
    return start_ps + ((when_ps - start_ps + MAC_PERIOD_PS - 1) / MAC_PERIOD_PS) * MAC_PERIOD_PS;
  endfunction

  function automatic int arrival_residue(longint beat_ps, longint start_ps, int cycles);
    return cycles - int'(beat_ps / 1000 - start_ps / 1000);
  endfunction

  // head packet of the ADVANCE sweep and the side of the ADVANCE it was taken on
  function automatic void record_race(roe_packet packet, longint target, bit taken_before);
    advance_race_t race;
    race.flow = packet.flow;
    race.beat_ps = picoseconds(packet.start_time);
    race.start_ps = cpri_edge_ps(target);
    race.taken_before = taken_before;
    advance_races.push_back(race);
  endfunction

  // Fit every pair of threshold intervals between measured phases, with the
  // offset that the first measurement then needs, and keep those that give
  // every measurement
  function automatic void fit_arrivals();
    int first;
    arrival_fits.delete();
    if (arrivals.size() == 0) return;
    for (int axis = 0; axis < 2; axis++) begin
      int phases[$];
      foreach (arrivals[i]) phases.push_back(int'((axis == 0 ? arrivals[i].beat_ps : arrivals[i].start_ps) % 1000));
      phases.push_back(1000);
      phases.sort();
      phase_bounds[axis] = {0};
      foreach (phases[i]) if (phases[i] != phase_bounds[axis][phase_bounds[axis].size() - 1])
        phase_bounds[axis].push_back(phases[i]);
    end
    first = arrival_residue(arrivals[0].beat_ps, arrivals[0].start_ps, arrivals[0].cycles);
    for (int i = 1; i < phase_bounds[0].size(); i++)
      for (int j = 1; j < phase_bounds[1].size(); j++)
        for (int offset = first - 1; offset <= first + 1; offset++) begin
          bit fits;
          fits = 1;
          foreach (arrivals[k]) begin
            int mac_step;
            int event_step;
            mac_step = (arrivals[k].beat_ps % 1000 >= phase_bounds[0][i]) ? 1 : 0;
            event_step = (arrivals[k].start_ps % 1000 >= phase_bounds[1][j]) ? 1 : 0;
            if (arrival_residue(arrivals[k].beat_ps, arrivals[k].start_ps, arrivals[k].cycles) !=
                offset + mac_step - event_step) fits = 0;
          end
          if (fits) begin
            arrival_fit_t fit;
            fit.mac_low = phase_bounds[0][i - 1];
            fit.mac_high = phase_bounds[0][i];
            fit.event_low = phase_bounds[1][j - 1];
            fit.event_high = phase_bounds[1][j];
            fit.offset = offset;
            arrival_fits.push_back(fit);
          end
        end
  endfunction

  // Cycles after the period event at which an ACCEPT reaches the window under one fit
  function automatic void fit_range(arrival_fit_t fit, longint beat_ps, longint start_ps, output int low,
                                    output int high);
    int base;
    int mac_phase;
    int event_phase;
    base = int'(beat_ps / 1000 - start_ps / 1000) + fit.offset;
    mac_phase = int'(beat_ps % 1000);
    event_phase = int'(start_ps % 1000);
    low = base + (mac_phase >= fit.mac_high ? 1 : 0) - (event_phase > fit.event_low ? 1 : 0);
    high = base + (mac_phase > fit.mac_low ? 1 : 0) - (event_phase >= fit.event_high ? 1 : 0);
  endfunction

  // The same under every fit; low > high while nothing is fitted
  function automatic void predict_arrival(longint beat_ps, longint start_ps, output int low, output int high);
    low = 1 << 30;
    high = -(1 << 30);
    foreach (arrival_fits[i]) begin
      int fit_low;
      int fit_high;
      fit_range(arrival_fits[i], beat_ps, start_ps, fit_low, fit_high);
      if (fit_low < low) low = fit_low;
      if (fit_high > high) high = fit_high;
    end
  endfunction

  // Largest number of fits that a first beat would leave with one answer; the
  // lower it is, the more the measurement narrows the fit
  function automatic int fits_left(longint beat_ps, longint start_ps);
    int counts[int];
    int largest;
    foreach (arrival_fits[i]) begin
      int low;
      int high;
      fit_range(arrival_fits[i], beat_ps, start_ps, low, high);
      if (low == high) counts[low] = counts.exists(low) ? counts[low] + 1 : 1;
    end
    largest = 0;
    foreach (counts[value]) if (counts[value] > largest) largest = counts[value];
    return largest;
  endfunction

  // Send a packet of flow n beyond its window with its first beat at beat_ps,
  // due so that its lead falls in the 1 ns bins for every arrival that the fit
  // allows after the period start at start_cycle, about lead ns for the middle
  // one, and give those bins
  function automatic void lead_window(longint beat_ps, longint start_cycle, int lead, output int middle,
                                     output int first_bin, output int last_bin);
    int low;
    int high;
    predict_arrival(beat_ps, cpri_edge_ps(start_cycle), low, high);
    if (low > high) begin
      low = int'((beat_ps - cpri_edge_ps(start_cycle)) / 1000) - 10;
      high = low + 29;
    end
    middle = low + (high - low) / 2;
    first_bin = middle + lead + 1 - high;
    last_bin = middle + lead + 1 - low;
    if (first_bin < 1) first_bin = 1;
    if (last_bin > 30) last_bin = 30;
  endfunction

  task automatic queue_lead_probe(int n, longint beat_ps, longint start_cycle, int lead, output roe_packet probe,
                                  output int first_bin, output int last_bin);
    int middle;
    lead_window(beat_ps, start_cycle, lead, middle, first_bin, last_bin);
    probe = make_data(source, n, flow_wire_id[n], model.data_subtype,
                      {flow_sequence[n][31:16], model.window[n].base + 16'd40},
                      32'(tod_at_cycle(start_cycle)) + 32'(middle + lead));
    queue_packet(probe, real'(beat_ps) / 1000.0 - MAC_LOW - 0.01);
  endtask

  // Take the arrival of a lead probe from the one bin that moved, and fit again
  task automatic read_lead_probe(roe_packet probe, longint start_cycle, int first_bin, int last_bin,
                                 output int cycles);
    bit [31:0] value;
    int moved;
    int changes;
    arrival_t arrival;
    while (probe.start_time < 0) @(negedge mac_clk);
    wait_until(probe.start_time + 40.0);
    moved = -1;
    changes = 0;
    for (int bin = first_bin; bin <= last_bin; bin++) begin
      read_register(histogram_address(bin), value);
      if (value != histogram_seen[bin]) begin
        changes++;
        if (value == histogram_seen[bin] + 1) moved = bin;
      end
      histogram_seen[bin] = value;
    end
    cycles = 1 << 30;
    if (changes != 1 || moved < 0) begin
      fail($sformatf("%s: %0d of HISTOGRAM[%0d] to [%0d] moved, expected one bin by one", probe.describe(), changes,
                     first_bin, last_bin));
      return;
    end
    cycles = int'(probe.presentation - 32'(tod_at_cycle(start_cycle))) - (moved - 1);
    arrival.beat_ps = picoseconds(probe.start_time);
    arrival.start_ps = cpri_edge_ps(start_cycle);
    arrival.cycles = cycles;
    arrivals.push_back(arrival);
    fit_arrivals();
    if (arrival_fits.size() == 0)
      fail($sformatf("no fit of ACCEPT timing gives all %0d measured arrivals", arrivals.size()));
  endtask


  // Cycles between the period events of two basic-frame starts, as the lowest
  // and highest that the fits allow
  function automatic void predict_event_gap(longint first_ps, longint second_ps, output int low, output int high);
    int base;
    int first_phase;
    int second_phase;
    base = int'(second_ps / 1000 - first_ps / 1000);
    first_phase = int'(first_ps % 1000);
    second_phase = int'(second_ps % 1000);
    low = 1 << 30;
    high = -(1 << 30);
    foreach (arrival_fits[i]) begin
      int fit_low;
      int fit_high;
      fit_low = base + (second_phase >= arrival_fits[i].event_high ? 1 : 0) -
                (first_phase > arrival_fits[i].event_low ? 1 : 0);
      fit_high = base + (second_phase > arrival_fits[i].event_low ? 1 : 0) -
                 (first_phase >= arrival_fits[i].event_high ? 1 : 0);
      if (fit_low < low) low = fit_low;
      if (fit_high > high) high = fit_high;
    end
  endfunction

  // Send a head packet of locked flow n, due long before, where the fit puts its
  // ACCEPT exactly the given cycles after the period event of its ADVANCE, in one
  // of the next twelve periods. Gives the side of the ADVANCE it was taken on. The
  // packet pauses after its first beat, so that it is still pending at the ADVANCE
  // and cannot unlock the flow as a second late valid head. A bad copy sent ahead
  // and cancelled leaves a time before the period in its slot, so the head is
  // counted late even where stage 1 reads the slot's time instead of its own.
  task automatic race_arrival(int n, int cycles, output bit taken_first, output bit placed, output bit counted);
    roe_packet packet;
    longint target;
    longint beat;
    int address;
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    bit [15:0] head;

    // find the period and the first beat
    target = -1;
    for (longint k = 3; k <= 12 && target < 0; k++) begin
      longint cycle;
      longint start_ps;
      cycle = last_start_cycle + k * FRAME_CYCLES;
      start_ps = cpri_edge_ps(cycle);
      for (longint edge_ps = mac_edge_ps(start_ps - 20000); edge_ps <= start_ps + 200000 && target < 0;
           edge_ps += MAC_PERIOD_PS) begin
        int arrival_low;
        int arrival_high;
        predict_arrival(edge_ps, start_ps, arrival_low, arrival_high);
        if (arrival_low == cycles && arrival_high == cycles) begin
          target = cycle;
          beat = edge_ps;
        end
      end
    end
    placed = (target >= 0);
    counted = 0;
    taken_first = 0;
    if (!placed) return;

    // every head up to then is empty, so each ADVANCE moves the base by one
    head = model.window[n].base + 16'((target - last_start_cycle) / FRAME_CYCLES - 1);
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, {flow_sequence[n][31:16], head},
                       32'(tod_at_cycle(target)) - 1000);
    begin
      roe_packet bad;
      bad = copy_packet(packet);
      bad.error_last = 1;
      queue_packet(bad, $realtime);
    end
    packet.race_advance = 1;
    packet.pause_after_beat = 0;
    packet.pause_cycles = 64;
    queue_packet(packet, real'(beat) / 1000.0 - MAC_LOW - 0.01);
    while (last_start_cycle < target) @(period_tick);

    // read the lost count once this ADVANCE is done
    wait_until(cpri_edge_time(target) + advance_latest(n) + 20.0);
    address = window_count_address(n, COUNT_LOST);
    model.expected_range(address, low, high);
    read_register(address, value);
    if (value < (low & 64'hFFFF_FFFF) || value > (high & 64'hFFFF_FFFF)) begin
      fail($sformatf("flow %0d lost count %0d after a head packet at its ADVANCE, model expects %0d to %0d", n, value,
                     low, high));
      return;
    end
    counted = 1;
    taken_first = (value == (low & 64'hFFFF_FFFF));
    model.resolve(model.race_outcome, taken_first);
    if (taken_first) model.window[n].reject_run = 0;
    else model.window[n].reject_run++;
  endtask

  // Send the head packet of locked flow n, due long before, with its first beat
  // offset ns from a basic-frame start. Returns 1 if the ACCEPT came before the ADVANCE.
  task automatic race_advance(int n, realtime offset, output bit taken_first, output realtime actual);
    roe_packet packet;
    roe_packet follower;
    longint target;
    longint steps;
    realtime best;
    bit [15:0] head;
    int address;
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;

    // pick the coming period whose mac edge lands closest to the offset
    target = -1;
    steps = 0;
    best = MAC_PERIOD;
    for (longint k = 3; k < 11; k++) begin
      longint cycle;
      realtime slack;
      cycle = last_start_cycle + k * FRAME_CYCLES;
      slack = mac_edge_after(cpri_edge_time(cycle) + offset) - (cpri_edge_time(cycle) + offset);
      if (slack < best - 0.01) begin
        best = slack;
        target = cycle;
        steps = k;
      end
    end

    // every head up to then is empty, so each ADVANCE moves the base by one
    head = model.window[n].base + 16'(steps - 1);
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, {flow_sequence[n][31:16], head},
                       32'(tod_at_cycle(target)) - 1000);
    packet.race_advance = 1;
    queue_packet(packet, cpri_edge_time(target) + offset - MAC_LOW - 0.01);
    while (last_start_cycle < target) @(period_tick);

    // read the lost count once this ADVANCE is done
    #120.0;
    actual = packet.start_time - cpri_edge_time(target);
    address = window_count_address(n, COUNT_LOST);
    model.expected_range(address, low, high);
    low = low & 64'hFFFF_FFFF;
    high = high & 64'hFFFF_FFFF;
    read_register(address, value);
    taken_first = 0;
    if (value < low || value > high)
      fail($sformatf("flow %0d lost count %0d after a head packet at its ADVANCE, model expects %0d to %0d", n,
                     value, low, high));
    else begin
      taken_first = (value == low);
      model.resolve(model.race_outcome, taken_first);
      if (taken_first) model.window[n].reject_run = 0;
      else model.window[n].reject_run++;
      record_race(packet, target, taken_first);
    end

    // an in-window packet clears the run of rejects and is played two periods on
    follower = make_data(source, n, flow_wire_id[n], model.data_subtype, {flow_sequence[n][31:16], head + 16'd2},
                         32'(tod_at_cycle(target + FRAME_CYCLES)) + 130);
    queue_packet(follower, $realtime);
  endtask

  // Bisect the send time of a head packet down to the cycle of its flow's ADVANCE,
  // then send more just after it, where the ACCEPT follows the ADVANCE through the pipeline
  task automatic race_across_advance(int n);
    realtime low_offset;
    realtime high_offset;
    realtime offset;
    realtime actual;
    bit taken_first;
    bit seen_before;
    bit seen_after;
    int address;
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;

    // quiet every flow and learn the exact lost and late counts of this one
    hold_traffic($realtime + 1.0e6);
    wait_periods(largest_lead() + 3);
    wait_period_phase(120.0);
    for (int k = 0; k < 2; k++) begin
      address = window_count_address(n, k == 0 ? COUNT_LOST : COUNT_LATE);
      model.expected_range(address, low, high);
      read_register(address, value);
      if (value < (low & 64'hFFFF_FFFF) || value > (high & 64'hFFFF_FFFF))
        fail($sformatf("flow %0d count %0d is %0d, model expects %0d to %0d", n, k, value, low, high));
      else model.count(address, int'(value - low), int'(value - high));
    end

    low_offset = -60.0;
    high_offset = 40.0;
    seen_before = 0;
    seen_after = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (attempt == 0) offset = low_offset;
      else if (attempt == 1) offset = high_offset;
      else if (high_offset - low_offset > 1.0 && attempt < 10) offset = (low_offset + high_offset) / 2.0;
      else offset = high_offset + 0.3 * real'(attempt % 6);
      race_advance(n, offset, taken_first, actual);
      note($sformatf("flow %0d head packet %0.2f ns from the period start, taken %s the ADVANCE", n, actual,
                     taken_first ? "before" : "after"));
      if (taken_first) begin
        seen_before = 1;
        if (actual > low_offset || attempt == 0) low_offset = actual;
      end
      else begin
        seen_after = 1;
        if (actual < high_offset || attempt == 1) high_offset = actual;
      end
    end
    if (!seen_before || !seen_after || high_offset - low_offset > 1.5)
      fail($sformatf("flow %0d: head packets not found 1.5 ns either side of the ADVANCE (%0.2f, %0.2f ns)", n,
                     low_offset, high_offset));
    else note($sformatf("flow %0d: the ADVANCE falls between head packets at %0.2f and %0.2f ns", n, low_offset,
                        high_offset));
    wait_periods(3);
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
  endtask

  // Flow n plays one packet a period with traffic held. Six of them, three
  // periods apart, are due 34,000 ns after their proper time, which read modulo
  // 2^16 lies before the period, so ADVANCE counts each late and empties its
  // slot, and the slot keeps that time. Sixteen periods on, each such slot is the
  // head again and its time reads about 29.6 us after the period. The packet of
  // the first of those periods in which a first beat reaches the window exactly
  // at the last cycle that the ADVANCE sweep took before flow n's ADVANCE is sent
  // there, so its ACCEPT is in stage 2 while the ADVANCE is in stage 1. The
  // pending head must be counted late once and the base must move on, so the
  // next two periods play and the flow stays locked. Packets beyond the window,
  // due a few ns after their arrival, measure the arrival cycles meanwhile.
  task automatic stale_head_at_advance(int n);
    localparam int STALE_SLOTS = 6;
    localparam int LAST_PROBE = 15;
    localparam int FIRST_CANDIDATE = 17;
    localparam int LAST_PERIOD = FIRST_CANDIDATE + 3 * STALE_SLOTS + 3;
    longint first_cycle;
    bit [15:0] first_sequence;
    bit advance_known;
    int last_before;
    int planned;
    int attempt;
    int late_head_period;
    longint late_beat;
    bit confirmed;
    bit finished;
    bit taken_first;
    int arrival;
    longint shown;
    bit [31:0] late_before;
    bit [31:0] lost_before;
    bit [31:0] status;
    bit [31:0] shift_before;
    roe_packet followers[2];
    int follower_first[2];
    int follower_last[2];

    note($sformatf("flow %0d: a late head in stage 2 with its ADVANCE in stage 1, on a slot with a stale time", n));
    if (!model.window[n].locked) begin
      fail($sformatf("flow %0d is not locked for the stale head case", n));
      return;
    end
    hold_traffic($realtime + 1.0e6);
    read_register('h1C, shift_before);
    write_register('h1C, 0);
    for (int bin = 1; bin <= 30; bin++) read_register(histogram_address(bin), histogram_seen[bin]);
    arrivals.delete();
    arrival_fits.delete();

    // give the fit its first arrival
    @(period_tick);
    begin
      roe_packet probe;
      int first_bin;
      int last_bin;
      longint cycle;
      cycle = last_start_cycle;
      queue_lead_probe(n, mac_edge_ps(cpri_edge_ps(cycle) + 100000), cycle, 15, probe, first_bin, last_bin);
      read_lead_probe(probe, cycle, first_bin, last_bin, arrival);
    end

    // number the periods from two after the next start
    @(period_tick);
    first_cycle = last_start_cycle + 2 * FRAME_CYCLES;
    first_sequence = model.window[n].base + 16'd2;
    advance_known = 0;
    last_before = 0;
    planned = -1;
    attempt = -1;
    late_head_period = -1;
    late_beat = 0;
    confirmed = 0;
    finished = 0;
    taken_first = 0;
    shown = 0;
    late_before = 0;
    status = 0;
    lost_before = 0;

    for (int j = -1; j < LAST_PERIOD && !finished; j++) begin
      longint cycle;
      cycle = first_cycle + longint'(j) * FRAME_CYCLES;
      wait_until(cpri_edge_time(cycle) + 20.0);

      // read the lock ahead of the next packet, which would lock an unlocked flow again
      if (attempt >= 0 && j == attempt + 3) begin
        wait_until(cpri_edge_time(cycle) + 25.0);
        read_register('h4, status);
      end

      // find the cycle of the ADVANCE from the sweep, once the fit has settled
      if (j + 1 == FIRST_CANDIDATE) begin
        int first_after;
        int uncertain;
        last_before = -(1 << 30);
        first_after = 1 << 30;
        uncertain = 0;
        foreach (advance_races[i]) begin
          int low;
          int high;
          if (advance_races[i].flow != n) continue;
          predict_arrival(advance_races[i].beat_ps, advance_races[i].start_ps, low, high);
          if (low != high) uncertain++;
          else if (advance_races[i].taken_before) begin
            if (low > last_before) last_before = low;
          end
          else if (low < first_after) first_after = low;
        end
        note($sformatf("%0d arrivals measured, %0d timing fits left; the sweep took heads up to cycle %0d before flow %0d's ADVANCE and from cycle %0d behind it, %0d of them not placed",
                       arrivals.size(), arrival_fits.size(), last_before, n, first_after, uncertain));
        advance_known = (first_after == last_before + 1);
        if (!advance_known)
          fail($sformatf("flow %0d's ADVANCE sweep does not place the ADVANCE in one cycle (taken before up to %0d, behind from %0d)",
                         n, last_before, first_after));
      end

      // send the next period's packet against the ADVANCE where it arrives in that cycle
      if (advance_known && !confirmed && planned < 0 && (attempt < 0 || j >= attempt + 2) && j + 1 >= FIRST_CANDIDATE &&
          (j + 1 - FIRST_CANDIDATE) % 3 == 0 && j + 1 < FIRST_CANDIDATE + 3 * STALE_SLOTS) begin
        longint event_ps;
        event_ps = cpri_edge_ps(cycle + 2 * FRAME_CYCLES);
        for (longint beat = mac_edge_ps(event_ps - 20000); beat <= event_ps + 8000 && planned < 0;
             beat += MAC_PERIOD_PS) begin
          int low;
          int high;
          int second_low;
          int second_high;
          int third_low;
          int third_high;
          predict_arrival(beat, event_ps, low, high);
          predict_arrival(beat + 10 * MAC_PERIOD_PS, event_ps, second_low, second_high);
          predict_arrival(beat + 29 * MAC_PERIOD_PS, event_ps, third_low, third_high);
          // the followers must fix the arrival on their own, 31 and 90 cycles after it
          if (low == high && low == last_before && second_low == second_high && second_low == low + 31 &&
              third_low == third_high && third_low == low + 90) begin
            planned = j + 1;
            late_beat = beat;
          end
        end
      end

      // the packet for the next period, one period ahead
      if (j + 1 != planned && j + 1 != late_head_period && !(confirmed && j == attempt + 3)) begin
        roe_packet packet;
        bit [31:0] presentation;
        presentation = 32'(tod_at_cycle(cycle + FRAME_CYCLES)) + 130;
        if ((j + 1) % 3 == 1 && j + 1 < 3 * STALE_SLOTS) presentation += 34000;
        packet = make_data(source, n, flow_wire_id[n], model.data_subtype,
                           {flow_sequence[n][31:16], first_sequence + 16'(j + 1)}, presentation);
        queue_packet(packet, cpri_edge_time(cycle) + 40.0);
      end

      // measure one arrival, where it narrows the fit most
      if (j >= 0 && j <= LAST_PROBE) begin
        roe_packet probe;
        int first_bin;
        int last_bin;
        longint best_beat;
        int best_left;
        best_beat = 0;
        best_left = 1 << 30;
        for (longint beat = mac_edge_ps(cpri_edge_ps(cycle) + 80000); beat <= cpri_edge_ps(cycle) + 120000;
             beat += MAC_PERIOD_PS) begin
          int left;
          left = fits_left(beat, cpri_edge_ps(cycle));
          if (left < best_left) begin
            best_left = left;
            best_beat = beat;
          end
        end
        queue_lead_probe(n, best_beat, cycle, 15, probe, first_bin, last_bin);
        read_lead_probe(probe, cycle, first_bin, last_bin, arrival);
      end

      // checks of the attempt three periods on
      if (attempt >= 0 && j == attempt + 3) begin
        bit [31:0] late_after;
        bit [31:0] lost_after;
        wait_until(cpri_edge_time(cycle) + 150.0);
        read_register(window_count_address(n, COUNT_LATE), late_after);
        read_register(window_count_address(n, COUNT_LOST), lost_after);
        note($sformatf("flow %0d after the late head: %0d of 2 frames played, late up by %0d, lost up by %0d, %s", n,
                       shown_by_link[n] - shown, late_after - late_before, lost_after - lost_before,
                       status[n] ? "locked" : "unlocked"));
        if (shown_by_link[n] - shown != 2)
          fail($sformatf("flow %0d played %0d of the 2 frames after a late head on a stale slot, expected 2", n,
                         shown_by_link[n] - shown));
        if (!status[n]) fail($sformatf("flow %0d unlocked after a late head on a stale slot", n));
        if (late_after - late_before != (taken_first ? 1 : 0) || lost_after - lost_before != (taken_first ? 0 : 1))
          fail($sformatf("flow %0d late head %s the ADVANCE: late up by %0d and lost by %0d, expected %0d and %0d", n,
                         taken_first ? "before" : "behind", late_after - late_before, lost_after - lost_before,
                         taken_first ? 1 : 0, taken_first ? 0 : 1));
        attempt = -1;
        finished = confirmed;
      end

      // the late packet, two packets that time its arrival, and the next period's packet after them
      if (planned >= 0 && j == planned) begin
        roe_packet packet;
        roe_packet follower;
        longint event_cycle;
        event_cycle = cycle + FRAME_CYCLES;
        packet = make_data(source, n, flow_wire_id[n], model.data_subtype,
                           {flow_sequence[n][31:16], first_sequence + 16'(j)}, 32'(tod_at_cycle(cycle)) + 130);
        packet.race_advance = 1;
        queue_packet(packet, real'(late_beat) / 1000.0 - MAC_LOW - 0.01);
        queue_lead_probe(n, late_beat + 10 * MAC_PERIOD_PS, event_cycle, 8, followers[0],
                         follower_first[0], follower_last[0]);
        queue_lead_probe(n, late_beat + 29 * MAC_PERIOD_PS, event_cycle, 22, followers[1],
                         follower_first[1], follower_last[1]);
        follower = make_data(source, n, flow_wire_id[n], model.data_subtype,
                             {flow_sequence[n][31:16], first_sequence + 16'(j + 2)},
                             32'(tod_at_cycle(event_cycle + FRAME_CYCLES)) + 130);
        queue_packet(follower, cpri_edge_time(event_cycle) + 150.0);
        late_head_period = j + 2;
        wait_until(cpri_edge_time(cycle) + 150.0);
        read_register(window_count_address(n, COUNT_LATE), late_before);
        read_register(window_count_address(n, COUNT_LOST), lost_before);
        attempt = j;
        planned = -1;
      end

      // which side of the ADVANCE took the late head, and in which cycle it arrived
      if (attempt >= 0 && j == attempt + 1) begin
        int address;
        bit [31:0] value;
        longint unsigned low;
        longint unsigned high;
        int follower_cycles[2];
        int late_cycles;
        wait_until(cpri_edge_time(cycle) + 120.0);
        address = window_count_address(n, COUNT_LOST);
        model.expected_range(address, low, high);
        read_register(address, value);
        taken_first = (value == (low & 64'hFFFF_FFFF));
        if (value < (low & 64'hFFFF_FFFF) || value > (high & 64'hFFFF_FFFF))
          fail($sformatf("flow %0d lost count %0d after the late head, model expects %0d to %0d", n, value, low, high));
        model.resolve(model.race_outcome, taken_first);
        // both timing packets after it were rejected
        if (taken_first) model.window[n].reject_run = 2;
        else model.window[n].reject_run++;
        for (int f = 0; f < 2; f++)
          read_lead_probe(followers[f], cycle, follower_first[f], follower_last[f], follower_cycles[f]);
        shown = shown_by_link[n];
        late_cycles = follower_cycles[0] - 31;
        note($sformatf("flow %0d late head %0.2f ns from the period start, taken %s the ADVANCE; its followers arrived %0d and %0d cycles after the period event",
                       n, real'(late_beat - cpri_edge_ps(cycle)) / 1000.0, taken_first ? "before" : "behind",
                       follower_cycles[0], follower_cycles[1]));
        if (follower_cycles[1] - follower_cycles[0] != 59)
          note("the followers do not fix the late head's arrival to one cycle");
        else if (late_cycles != last_before)
          note($sformatf("the late head arrived %0d cycles after the period event, not %0d", late_cycles,
                         last_before));
        else if (!taken_first)
          fail($sformatf("flow %0d head arriving %0d cycles after the period event was taken behind the ADVANCE, which the sweep took before it",
                         n, late_cycles));
        else begin
          confirmed = 1;
          note($sformatf("flow %0d late head arrived %0d cycles after the period event, in stage 2 with the ADVANCE in stage 1",
                         n, late_cycles));
        end
      end
    end

    if (!confirmed)
      fail($sformatf("no late head of flow %0d reached stage 2 in the cycle of its ADVANCE in stage 1", n));
    write_register('h1C, shift_before);
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
  endtask

  // A LOCK of flow n that counts no period, in stage 2 while link n's ADVANCE is
  // in stage 1, where the ADVANCE's stage 2 meets the period event of a moved
  // tod_sync. That event clears the fresh mark before the ADVANCE reads it, so
  // the ADVANCE acts on the pending head, whose own time lies after the period:
  // it must stay, and the flow's late count must not move. The slot holds the
  // time of an older packet, which reads before the period. The step then
  // unlocks the flow. The cycle of link n's ADVANCE comes from head packets
  // placed by the fit of ACCEPT timing, and two packets that lock other flows
  // after the step time the LOCK's arrival.
  task automatic lock_at_cut_advance(int n);
    int last_before;
    int first_after;
    int old_head_slot;
    longint cut_cycle;
    longint sync_cycle;
    longint lock_beat;
    bit [31:0] shift_before;
    bit [31:0] late_before;
    bit [31:0] late_after;
    bit [31:0] accepted_before;
    bit [31:0] accepted_after;
    bit [31:0] status;
    roe_packet packet;
    roe_packet followers[2];
    int follower_first[2];
    int follower_last[2];
    int follower_cycles[2];
    int lock_cycles;
    int window_middle;

    note($sformatf("flow %0d: a LOCK in stage 2 with link %0d's ADVANCE in stage 1, whose stage 2 meets a step", n, n));
    if (!model.window[n].locked || arrival_fits.size() == 0) begin
      fail($sformatf("flow %0d is not locked, or ACCEPT timing is not fitted, for the LOCK at a cut ADVANCE", n));
      return;
    end
    hold_traffic($realtime + 1.0e6);
    read_register('h1C, shift_before);
    write_register('h1C, 0);

    // bisect the cycle of link n's ADVANCE after the period event
    last_before = 0;
    first_after = int'(advance_latest(n));
    while (first_after - last_before > 1) begin
      int middle;
      bit taken_first;
      bit placed;
      bit counted;
      middle = (last_before + first_after) / 2;
      race_arrival(n, middle, taken_first, placed, counted);
      if (!placed) fail($sformatf("no first beat within 12 periods arrives %0d cycles after the period event", middle));
      if (!placed || !counted) begin
        write_register('h1C, shift_before);
        traffic_hold_until = $realtime;
        control_hold_until = $realtime;
        return;
      end
      note($sformatf("flow %0d head packet arriving %0d cycles after the period event, taken %s the ADVANCE", n, middle,
                     taken_first ? "before" : "behind"));
      if (taken_first) last_before = middle;
      else first_after = middle;
    end
    note($sformatf("link %0d's ADVANCE takes ACCEPTs up to cycle %0d before it", n, last_before));
    lock_cycles = last_before - (first_after + 2);

    // Unlock the flow at a known ADVANCE with late valid heads, with the next period's
    // packet already in the slot of the head that it leaves. The old head slot then holds
    // a time from before the cut period, and the LOCK takes that slot.
    begin
      longint first_cycle;
      bit [15:0] first_sequence;
      int late_heads;
      first_cycle = last_start_cycle + 2 * FRAME_CYCLES;
      first_sequence = model.window[n].base + 16'd2;
      late_heads = model.window[n].late_head ? 1 : 2;
      for (int i = 0; i <= late_heads; i++) begin
        longint cycle;
        bit [31:0] presentation;
        cycle = first_cycle + longint'(i) * FRAME_CYCLES;
        presentation = 32'(tod_at_cycle(cycle)) + ((i < late_heads) ? -32'd1000 : 32'd130);
        packet = make_data(source, n, flow_wire_id[n], model.data_subtype,
                           {flow_sequence[n][31:16], first_sequence + 16'(i)}, presentation);
        queue_packet(packet, cpri_edge_time(cycle - FRAME_CYCLES) + 40.0);
      end
      while (last_start_cycle < first_cycle + longint'(late_heads) * FRAME_CYCLES) @(period_tick);
      wait_until(last_start_time + advance_latest(n) + 20.0);
      if (model.window[n].locked) fail($sformatf("flow %0d still locked after %0d late valid heads", n, late_heads));
      old_head_slot = model.window[n].base % 16;
    end

    // find a period, a tod_sync and a first beat that give the LOCK and the step their cycles
    cut_cycle = -1;
    for (longint k = 3; k <= 60 && cut_cycle < 0; k++) begin
      longint cycle;
      longint start_ps;
      cycle = last_start_cycle + k * FRAME_CYCLES;
      start_ps = cpri_edge_ps(cycle);
      for (longint shift = 2; shift < FRAME_CYCLES && cut_cycle < 0; shift++) begin
        int gap_low;
        int gap_high;
        predict_event_gap(start_ps, cpri_edge_ps(cycle + shift), gap_low, gap_high);
        if (gap_low != first_after + 2 || gap_high != first_after + 2) continue;
        for (longint edge_ps = mac_edge_ps(start_ps); edge_ps <= start_ps + 200000 && cut_cycle < 0;
             edge_ps += MAC_PERIOD_PS) begin
          int low;
          int high;
          int second_low;
          int second_high;
          int third_low;
          int third_high;
          predict_arrival(edge_ps, start_ps, low, high);
          predict_arrival(edge_ps + 29 * MAC_PERIOD_PS, cpri_edge_ps(cycle + shift), second_low, second_high);
          predict_arrival(edge_ps + 39 * MAC_PERIOD_PS, cpri_edge_ps(cycle + shift), third_low, third_high);
          // the followers must fix the arrival on their own, 90 and 121 cycles after it
          if (low == last_before && high == last_before && second_low == second_high &&
              second_low == lock_cycles + 90 && third_low == third_high && third_low == lock_cycles + 121) begin
            cut_cycle = cycle;
            sync_cycle = cycle + shift;
            lock_beat = edge_ps;
          end
        end
      end
    end
    if (cut_cycle < 0) begin
      fail($sformatf("no period within 60 puts a step's period event %0d cycles after link %0d's", first_after + 2, n));
      write_register('h1C, shift_before);
      traffic_hold_until = $realtime;
      control_hold_until = $realtime;
      return;
    end

    // the bins of the followers, then control words for the frames after the tod_sync and the counts before
    while (last_start_cycle < cut_cycle - 2 * FRAME_CYCLES) @(period_tick);
    lead_window(lock_beat + 29 * MAC_PERIOD_PS, sync_cycle, 8, window_middle, follower_first[0], follower_last[0]);
    lead_window(lock_beat + 39 * MAC_PERIOD_PS, sync_cycle, 22, window_middle, follower_first[1], follower_last[1]);
    for (int f = 0; f < 2; f++)
      for (int bin = follower_first[f]; bin <= follower_last[f]; bin++)
        read_register(histogram_address(bin), histogram_seen[bin]);
    while (last_start_cycle < cut_cycle - FRAME_CYCLES) @(period_tick);
    queue_first_control_words();
    read_register(window_count_address(n, COUNT_LATE), late_before);
    read_register(accepted_address(n), accepted_before);

    // the LOCK into the old head slot, and its followers after the step
    while (last_start_cycle < cut_cycle) @(period_tick);
    request_sync(sync_cycle);
    east_ignore(cut_cycle);
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype,
                       {flow_sequence[n][31:4], 4'(old_head_slot)}, 32'(tod_at_cycle(cut_cycle)) + 100);
    flow_sequence[n] += 60;
    packet.lock_across_step = 1;
    queue_packet(packet, real'(lock_beat) / 1000.0 - MAC_LOW - 0.01);
    queue_lead_probe(6, lock_beat + 29 * MAC_PERIOD_PS, sync_cycle, 8, followers[0], follower_first[0],
                     follower_last[0]);
    queue_lead_probe(7, lock_beat + 39 * MAC_PERIOD_PS, sync_cycle, 22, followers[1], follower_first[1],
                     follower_last[1]);

    // lock flows 6 and 7 where their senders go on after the step's period
    for (int f = 0; f < 2; f++)
      followers[f].sequence_number = flow_sequence[6 + f] + 1 - 32'(flow_lead[6 + f]);

    // when the LOCK arrived, and what the ADVANCE did
    for (int f = 0; f < 2; f++)
      read_lead_probe(followers[f], sync_cycle, follower_first[f], follower_last[f], follower_cycles[f]);
    wait_until(cpri_edge_time(sync_cycle) + 200.0);
    read_register('h4, status);
    read_register(accepted_address(n), accepted_after);
    read_register(window_count_address(n, COUNT_LATE), late_after);
    model.settle_step_accept(status[n], accepted_after - accepted_before == 1);
    note($sformatf("flow %0d LOCK %0.2f ns from the period start, step %0d cpri cycles in; followers arrived %0d and %0d cycles after the step's period event",
                   n, real'(lock_beat - cpri_edge_ps(cut_cycle)) / 1000.0, sync_cycle - cut_cycle, follower_cycles[0],
                   follower_cycles[1]));
    note($sformatf("flow %0d after the step: %s, %0d committed, late up by %0d", n, status[n] ? "locked" : "unlocked",
                   accepted_after - accepted_before, late_after - late_before));
    if (follower_cycles[1] - follower_cycles[0] != 31 || follower_cycles[0] - 90 != lock_cycles)
      fail($sformatf("flow %0d LOCK did not arrive %0d cycles before the step's period event", n, -lock_cycles));
    else note($sformatf("flow %0d LOCK arrived %0d cycles before the step's period event, in stage 2 with the ADVANCE in stage 1",
                        n, -lock_cycles));
    if (accepted_after - accepted_before != 1 || status[n])
      fail($sformatf("flow %0d LOCK before the step: %0d committed and %s, expected 1 and unlocked", n,
                     accepted_after - accepted_before, status[n] ? "locked" : "unlocked"));
    if (late_after != late_before)
      fail($sformatf("flow %0d late count went up by %0d for a pending head due after its period", n,
                     late_after - late_before));
    write_register('h1C, shift_before);
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
  endtask

  // Move tod_sync 3 cycles into a period with b mod 16 = 0, which ends the
  // period before its seek. The next period restarts at b = 0 with the same
  // tag, and link 0 of the cut period plays a packet. The new period and the
  // one after it must be filler with their control words, and no period is
  // counted missed.
  task automatic sync_after_tag_zero();
    int frame;
    while ((bench_frame + 2) % 16 != 0) @(period_tick);
    frame = bench_frame + 2;
    requested_sync_cycle = last_start_cycle + 2 * FRAME_CYCLES + 3;
    hold_until_after(requested_sync_cycle);
    queue_first_control_words();
    while (requested_sync_cycle >= 0) @(period_tick);
    note($sformatf("tod_sync 3 cycles into frame %0d", frame));
    wait_periods(2);
    check_missed($sformatf("a tod_sync 3 cycles into frame %0d", frame));
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
    recover("a tod_sync 3 cycles into a period");
  endtask

  // Move tod_sync first cycles into a period and again second cycles after
  // that. The period between gets no seek, and the one after it has b = 0
  // too. The period that the first tod_sync cuts is left unchecked.
  task automatic sync_pair(int first, int second);
    @(period_tick);
    request_sync(last_start_cycle + FRAME_CYCLES + first);
    hold_until_after(requested_sync_cycle + second);
    queue_first_control_words();
    @(period_tick);
    east_ignore(last_start_cycle);
    while (requested_sync_cycle >= 0) @(period_tick);
    request_sync(last_start_cycle + second);
    while (requested_sync_cycle >= 0) @(period_tick);
    note($sformatf("tod_sync %0d cycles into a period, then %0d cycles later", first, second));
    wait_periods(2);
    check_missed($sformatf("tod_syncs %0d and %0d cycles apart", first, second));
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
    recover("two tod_syncs a few cycles apart");
  endtask

  // Unlock flow n with 16 out-of-window packets in a row
  task automatic unlock_flow(int n);
    for (int i = 0; i < 16; i++) begin
      roe_packet stray;
      stray = make_data(source, n, flow_wire_id[n], model.data_subtype, flow_sequence[n] + 40 + i,
                        32'(tod_at_cycle(last_start_cycle)) + 32'(40 * 260));
      queue_packet(stray, $realtime);
    end
    flow_sequence[n] += 60;
    wait_periods(2);
    if (model.window[n].locked) fail($sformatf("flow %0d still locked after 16 rejects", n));
  endtask

  // Find the first mac_clk rising edge at or after a time
  function automatic realtime mac_edge_after(realtime when);
    longint edges;
    edges = longint'($ceil((when - MAC_START) / MAC_PERIOD - 1.0e-6));
    return MAC_START + real'(edges) * MAC_PERIOD;
  endfunction

  // Lock flow n with a packet whose first beat is offset ns from a basic-frame start,
  // due in that period. Returns 1 if the design locked before that period event.
  task automatic lock_near_event(int n, realtime offset, output bit locked_early, output realtime actual,
                                 input int presentation_offset = 100);
    roe_packet packet;
    longint target;
    int address;
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    realtime best;
    unlock_flow(n);

    // pick the coming period whose mac edge lands closest to the offset
    target = -1;
    best = MAC_PERIOD;
    for (longint k = 2; k < 16; k++) begin
      longint cycle;
      realtime slack;
      cycle = last_start_cycle + k * FRAME_CYCLES;
      slack = mac_edge_after(cpri_edge_time(cycle) + offset) - (cpri_edge_time(cycle) + offset);
      if (slack < best - 0.01) begin
        best = slack;
        target = cycle;
      end
    end
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, flow_sequence[n],
                       32'(tod_at_cycle(target)) + 32'(presentation_offset));
    flow_sequence[n] += 60;
    queue_packet(packet, cpri_edge_time(target) + offset - MAC_LOW - 0.01);
    while (last_start_cycle < target) @(period_tick);

    // read the lost count once this period's ADVANCE is done and before the next
    #240.0;
    actual = packet.start_time - cpri_edge_time(target);
    address = window_count_address(n, COUNT_LOST);
    model.expected_range(address, low, high);
    low = low & 64'hFFFF_FFFF;
    high = high & 64'hFFFF_FFFF;
    read_register(address, value);
    if (value < low || value > high) begin
      fail($sformatf("flow %0d lost count %0d, model expects %0d to %0d", n, value, low, high));
      locked_early = 0;
    end
    else begin
      locked_early = (value == high) && (packet.lock_straddle != 0);
      model.count(address, int'(value - low), int'(value - high));
    end

    // take the side from the send time where only one side was possible
    if (packet.lock_straddle == 0) locked_early = (actual < 0.0);
  endtask

  // Bisect the send time of a locking packet down to the core cycle of the period event
  task automatic lock_across_event(int n);
    realtime low_offset;
    realtime high_offset;
    realtime offset;
    realtime actual;
    bit locked_early;
    bit seen_before;
    bit seen_after;
    int attempts;
    model.straddle_flows[n] = 1;
    low_offset = -95.0;
    high_offset = 30.0;
    seen_before = 0;
    seen_after = 0;
    for (attempts = 0; attempts < 14; attempts++) begin
      if (attempts == 0) offset = low_offset;
      else if (attempts == 1) offset = high_offset;
      else if (high_offset - low_offset > 1.0) offset = (low_offset + high_offset) / 2.0;
      else if (attempts < 11) offset = low_offset + 0.25 * (high_offset - low_offset);
      else offset = low_offset + 0.25 * real'(attempts - 10) * (high_offset - low_offset);
      lock_near_event(n, offset, locked_early, actual);
      note($sformatf("flow %0d locked by a packet %0.2f ns from the period start, %s the period event", n, actual,
                     locked_early ? "before" : "after"));
      if (locked_early) begin
        seen_before = 1;
        if (actual > low_offset || attempts == 0) low_offset = actual;
      end
      else begin
        seen_after = 1;
        if (actual < high_offset || attempts == 1) high_offset = actual;
      end
    end
    model.straddle_flows[n] = 0;
    if (!seen_before || !seen_after || high_offset - low_offset > 1.5)
      fail($sformatf("flow %0d: locks not found 1.5 ns either side of the period event (%0.2f, %0.2f ns)", n,
                     low_offset, high_offset));
    else note($sformatf("flow %0d: the period event falls between locks at %0.2f and %0.2f ns", n, low_offset,
                        high_offset));
  endtask

  // With TOLERANCE 31, lock flow n by a packet due 25 ns into its period, its first
  // beat from 30 ns before the period start to 6 ns after it, and follow it with one
  // packet a period, each sent 700 ns ahead where it can be. Every frame must leave
  // in the period that holds pt + TOLERANCE on either side of the period event, which
  // is where the model plays it, so each lock plays all its frames at one latency.
  task automatic lock_latency_sweep(int n);
    realtime offsets[7] = '{-30.0, -14.0, -8.0, -6.5, -5.0, 0.0, 6.0};
    bit locked_early;
    bit seen_before;
    bit seen_after;
    realtime actual;
    write_register('h18, 31);
    model.straddle_flows[n] = 1;
    seen_before = 0;
    seen_after = 0;
    foreach (offsets[i]) begin
      longint target;
      longint shown;
      bit [31:0] sequence_number;
      lock_near_event(n, offsets[i], locked_early, actual, 25);
      target = last_start_cycle;
      sequence_number = flow_sequence[n] - 60;
      shown = shown_by_link[n];
      for (int k = 1; k <= 3; k++) begin
        roe_packet packet;
        longint cycle;
        cycle = target + k * FRAME_CYCLES;
        packet = make_data(source, n, flow_wire_id[n], model.data_subtype, sequence_number + k,
                           32'(tod_at_cycle(cycle)) + 25);
        queue_packet(packet, cpri_edge_time(cycle) + 25.0 - 700.0);
      end
      wait_periods(6);
      note($sformatf("flow %0d locked by a packet %0.2f ns from the period start, %s the period event: %0d of 4 frames played",
                     n, actual, locked_early ? "before" : "after", shown_by_link[n] - shown));
      if (locked_early) seen_before = 1;
      else seen_after = 1;
      if (shown_by_link[n] - shown != 4)
        fail($sformatf("flow %0d locked %0.2f ns from the period start at TOLERANCE 31: %0d of 4 frames played in their periods",
                       n, actual, shown_by_link[n] - shown));
    end
    model.straddle_flows[n] = 0;
    write_register('h18, 16);
    if (!seen_before || !seen_after) fail($sformatf("flow %0d: TOLERANCE 31 locks did not fall on both sides of the period event", n));
  endtask

  // packet of flow n for the period that starts at cycle target, due that many ns
  // after the start, with a step of the time of day at step_cycle taken into account
  function automatic roe_packet step_sender_packet(int n, longint target, int presentation_offset);
    bit [31:0] presentation;
    roe_packet packet;
    presentation = 32'(tod_at_cycle(target)) + 32'(presentation_offset);
    if (step_cycle >= 0 && target >= step_cycle) presentation += 32'(step_amount);
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, flow_sequence[n], presentation);
    flow_sequence[n]++;
    return packet;
  endfunction

  function automatic void check_step_frames(int n, longint played, int expected, string outcome);
    note($sformatf("flow %0d played %0d of %0d frames in the 4 periods after the step", n, played, expected));
    if (played != expected)
      fail($sformatf("flow %0d: %0d of %0d frames played in their periods after the step with the packet %s", n, played,
                     expected, outcome));
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Flow n plays one packet a period, sent two periods ahead and due 3 ns before its
  // period start, or 100 ns after it for every other pair of steps. Every eighth
  // period p is a step (S differences of 258 and 263 ns in turn), and the packet for
  // p + 2 starts 9.6 to 6.5 ns before p, so that its ACCEPT comes before the step's
  // period event, meets it in the pipeline or follows it. STATUS and ACCEPTED tell
  // whether it locked the flow, was taken into the window before the step or was
  // dropped. An ACCEPT that met the event and was sent again looks like one after
  // it. From the next packet on, and from this one if it locked the flow, every
  // frame must play in its period.
  task automatic lock_across_step(int n);
    localparam int ATTEMPTS = 12;
    longint step_period;
    longint shown;
    int attempt;
    int dropped;
    int expected;
    bit locked;
    bit committed;
    realtime offset;
    realtime latest_before;
    realtime earliest_after;
    bit [31:0] accepted_before;
    bit [31:0] accepted_now;
    bit [31:0] status;
    roe_packet step_packet;
    string outcome;
    int step_difference;
    int presentation_offset;
    unlock_flow(n);
    presentation_offset = -3;
    latest_before = -100.0;
    earliest_after = 100.0;
    step_period = last_start_cycle + 6 * FRAME_CYCLES;
    attempt = 0;
    dropped = 0;
    expected = 0;
    while (attempt < ATTEMPTS) begin
      longint now_cycle;
      @(period_tick);
      now_cycle = last_start_cycle;
      if (now_cycle != step_period)
        queue_packet(step_sender_packet(n, now_cycle + 2 * FRAME_CYCLES, presentation_offset), last_start_time + 30.0);

      // frames of the attempt before
      if (now_cycle == step_period - FRAME_CYCLES && attempt > 0) begin
        wait_until(last_start_time + 60.0);
        check_step_frames(n, shown_by_link[n] - shown, expected, outcome);
      end

      // the step and the packet against its period event
      if (now_cycle == step_period - FRAME_CYCLES) begin
        realtime first_beat;
        step_difference = (attempt % 2) ? 263 : 258;
        step_cycle = step_period;
        step_amount = step_difference - int'(32'(tod_at_cycle(step_period)) - 32'(tod_at_cycle(now_cycle)));
        step_packet = step_sender_packet(n, step_period + 2 * FRAME_CYCLES, presentation_offset);
        step_packet.lock_across_step = 1;
        first_beat = mac_edge_after(cpri_edge_time(step_period) - 9.6);
        queue_packet(step_packet, first_beat - MAC_LOW - 0.01);
        wait_until(last_start_time + 170.0);
        read_register(accepted_address(n), accepted_before);
      end

      // how the ACCEPT ended
      if (now_cycle == step_period) begin
        wait_until(last_start_time + 150.0);
        read_register('h4, status);
        read_register(accepted_address(n), accepted_now);
        locked = status[n];
        committed = accepted_now - accepted_before == 1;
        offset = step_packet.start_time - cpri_edge_time(step_period);
        if (locked) begin
          outcome = "locked the flow";
          if (offset < earliest_after) earliest_after = offset;
        end
        else if (committed) begin
          outcome = "entered the window before the step";
          if (offset > latest_before) latest_before = offset;
        end
        else begin
          outcome = "was dropped at the step";
          dropped++;
        end
        outcome = $sformatf("%0.2f ns from the period start %s", offset, outcome);
        note($sformatf("flow %0d, S difference %0d ns, pt %0d ns into its period, packet %s", n, step_difference,
                       presentation_offset, outcome));
        if (accepted_now - accepted_before > 1 || (locked && !committed))
          fail($sformatf("flow %0d: %0d packets committed after the step, and the flow %s", n,
                         accepted_now - accepted_before, locked ? "locked" : "not locked"));
        model.settle_step_accept(locked, committed);
      end
      if (now_cycle == step_period + 3 * FRAME_CYCLES) begin
        wait_until(last_start_time + 60.0);
        shown = shown_by_link[n];
        expected = locked ? 4 : 3;
        step_period += 8 * FRAME_CYCLES;
        attempt++;
        presentation_offset = ((attempt / 2) % 2 == 1) ? 100 : -3;
      end
    end
    wait_periods(4);
    wait_until(last_start_time + 60.0);
    check_step_frames(n, shown_by_link[n] - shown, expected, outcome);
    if (earliest_after - latest_before > 1.0)
      fail($sformatf("flow %0d: packets not found within 1 ns either side of the step's period event (%0.2f, %0.2f ns)",
                     n, latest_before, earliest_after));
    else note($sformatf("flow %0d: the step's period event falls between packets at %0.2f and %0.2f ns, %0d dropped",
                        n, latest_before, earliest_after, dropped));
  endtask

  // Lock flow n with pt + TOLERANCE exactly on a period start that lies 260 ns
  // after the one before, so that LOCK places the packet one period early. The
  // packet pauses after its first beat and is still written when that period
  // event and flow n's ADVANCE come. The pending head must stay, so the frame
  // plays at the next event and the late count does not move. The packet is sent
  // as definite because the head stays whether the ACCEPT and COMMIT fall before
  // or after the event.
  task automatic lock_pending_head(int n);
    roe_packet packet;
    longint target;
    longint shown;
    bit [31:0] presentation;
    bit [31:0] late_before;
    bit [31:0] late_after;
    realtime first_beat;
    realtime last_beat;
    unlock_flow(n);

    // pick a coming period start 260 ns after the one before
    target = -1;
    for (longint k = 2; k < 8 && target < 0; k++) begin
      longint cycle;
      cycle = last_start_cycle + k * FRAME_CYCLES;
      if (32'(tod_at_cycle(cycle)) - 32'(tod_at_cycle(cycle - FRAME_CYCLES)) == 260) target = cycle;
    end
    if (target < 0) begin
      fail("no period start 260 ns after the one before in the next 7 periods");
      return;
    end

    // send the packet 40 ns before that start, with its last beat 100 ns after it
    read_register(window_count_address(n, COUNT_LATE), late_before);
    presentation = 32'(tod_at_cycle(target)) - 32'(model.tolerance);
    packet = make_data(source, n, flow_wire_id[n], model.data_subtype, flow_sequence[n], presentation);
    flow_sequence[n] += 60;
    packet.pause_after_beat = 0;
    packet.pause_cycles = 40;
    packet.pending_at_event = 1;
    queue_packet(packet, cpri_edge_time(target) - 40.0 - MAC_LOW);
    shown = shown_by_link[n];
    while (last_start_cycle < target) @(period_tick);

    // the frame leaves with the next period, whose east words land within 60 ns
    wait_periods(2);
    wait_until(last_start_time + 60.0);
    first_beat = packet.start_time - cpri_edge_time(target);
    last_beat = packet.end_time - cpri_edge_time(target);
    read_register(window_count_address(n, COUNT_LATE), late_after);
    note($sformatf("flow %0d locked with pt + TOLERANCE on the period start, beats from %0.2f to %0.2f ns: %0d frame played, late went up by %0d",
                   n, first_beat, last_beat, shown_by_link[n] - shown, late_after - late_before));
    if (first_beat > -20.0 || last_beat < 60.0)
      fail($sformatf("flow %0d packet not written across the period event (%0.2f to %0.2f ns)", n, first_beat, last_beat));
    if (shown_by_link[n] - shown != 1 || late_after != late_before)
      fail($sformatf("flow %0d locked one period early with its head pending at the period event: %0d frames played and late up by %0d, expected 1 and 0",
                     n, shown_by_link[n] - shown, late_after - late_before));
    unlock_flow(n);
  endtask

  task automatic test_lock();
    bit [31:0] lost_before;
    bit [31:0] late_before;
    bit [31:0] lost_after;
    bit [31:0] late_after;
    tod_origin = 64'h0000_0012_0000_0000 - 64'd12000;
    start_bench(MINIMUM_RESET);
    for (int n = 0; n < 8; n++) flow_sequence[n] = source.next32();
    start_traffic(3, 8);
    note("lock from random sequence numbers, time of day wraps its low 32 bits");
    recover("lock");

    note("time-of-day step forward");
    step_amount = 7777;
    step_cycle = next_start_after(cpri_posedges) + FRAME_CYCLES;
    hold_until_after(step_cycle);
    east_free(3.0 * BASIC_FRAME);
    recover("a step forward");

    note("time-of-day step backward");
    step_amount = -3001;
    step_cycle = next_start_after(cpri_posedges) + FRAME_CYCLES;
    hold_until_after(step_cycle);
    east_free(3.0 * BASIC_FRAME);
    recover("a step backward");

    note("tod_sync moved into the middle of a period");
    requested_sync_cycle = next_start_after(cpri_posedges) + FRAME_CYCLES + 29;
    hold_until_after(requested_sync_cycle);
    east_free(4.0 * BASIC_FRAME);
    recover("a moved tod_sync");

    note("tod_syncs that end a period before its seek, with the next period on the same tag");
    sync_after_tag_zero();
    sync_pair(20, 3);
    sync_pair(26, 6);
    sync_pair(31, 4);
    sync_pair(35, 5);

    note("16 out-of-window packets in a row unlock flow 5");
    flow_active[5] = 0;
    wait_periods(1);
    unlock_flow(5);
    flow_active[5] = 1;
    recover("relock of flow 5");

    note("flow 3 packet sent again after its period: counted lost, not late");
    read_register(window_count_address(3, COUNT_LOST), lost_before);
    read_register(window_count_address(3, COUNT_LATE), late_before);
    flow_special[3] = 3;
    wait_periods(flow_lead[3] + 5);
    read_register(window_count_address(3, COUNT_LOST), lost_after);
    read_register(window_count_address(3, COUNT_LATE), late_after);
    if (lost_after - lost_before != 1 || late_after != late_before)
      fail($sformatf("flow 3 resent packet: lost went up by %0d and late by %0d, expected 1 and 0",
                     lost_after - lost_before, late_after - late_before));

    note("flow 7 locks after the period event and before its ADVANCE");
    flow_active[7] = 0;
    flow_active[6] = 0;
    hold_traffic($realtime + 1.0e6);
    wait_periods(1);
    unlock_flow(7);
    @(period_tick);
    begin
      roe_packet packet;
      packet = make_data(source, 7, flow_wire_id[7], model.data_subtype, flow_sequence[7],
                         32'(tod_at_cycle(last_start_cycle)) + 5);
      flow_sequence[7] += 60;
      queue_packet(packet, $realtime + 35.0 - MAC_LOW);
    end
    mark_played();
    wait_periods(3);
    if (played_by_link[7] - played_mark[7] != 1)
      fail($sformatf("flow 7 locked before its ADVANCE: %0d frames played, expected 1",
                     played_by_link[7] - played_mark[7]));

    note("flow 6 locks across the period event");
    lock_across_event(6);
    note("flow 6 locks at TOLERANCE 31 on either side of the period event");
    lock_latency_sweep(6);
    note("flow 7 meets steps of the time of day with a packet at the step");
    lock_across_step(7);
    note("flow 0 locks one period early and is still written at the period event");
    lock_pending_head(0);
    unlock_flow(6);
    unlock_flow(7);
    flow_active[6] = 1;
    flow_active[7] = 1;
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
    recover("locks at the period event");

    note("cpri reset alone in mid-traffic");
    drain_ingress();
    wait_period_phase(real'(source.range(0, 250)));
    assert_cpri_reset();
    #(MINIMUM_RESET + real'(source.below(100)));
    release_cpri_reset(10);
    wait_periods(2);
    recover("a cpri reset");
    audit(1);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    int waits;
    bit error;
    roe_packet packet;
    start_bench(MINIMUM_RESET);
    start_traffic(3, 8);
    wait_periods(12);

    note("mac reset alone in mid-traffic");
    pulse_mac_reset(MINIMUM_RESET);
    recover("a mac reset");

    note("mac resets in each beat of a packet");
    for (int beat = 0; beat < 5; beat++) begin
      roe_packet packet;
      wait_period_phase(20.0);
      mac_maybe_from = $realtime - 150.0;
      mac_maybe_to = $realtime + 300.0;
      control_hold_until = $realtime + 600.0;
      for (int i = mac_queue.size() - 1; i >= 0; i--)
        if (mac_queue[i].kind == CONTROL_PACKET) mac_queue.delete(i);
      while (mac_current != null) @(negedge mac_clk);
      @(negedge mac_clk);
      if (mac_current == null && mac_queue.size() > 0) begin
        mac_queue[0].earliest_start = $realtime;
        @(posedge mac_clk);
        #(MAC_PERIOD * real'(beat) + 0.5);
        assert_mac_reset();
        #(MINIMUM_RESET);
        release_mac_reset();
      end
      wait_periods(2);
    end
    recover("mac resets in each beat");

    note("core reset alone in mid-traffic, read in the first cycle after it");
    wait_period_phase(real'(source.range(0, 250)));
    core_reset_first_access(MINIMUM_RESET);
    recover("a core reset");

    note("core reset with 73 one-beat frames arriving during it");
    core_reset_with_frames(73);
    recover("a core reset with frames");

    note("cpri reset alone in mid-traffic, tod_sync in the first cycle after it");
    drain_ingress();
    wait_period_phase(real'(source.range(0, 250)));
    cpri_reset_first_access(MINIMUM_RESET);
    wait_periods(3);
    recover("a cpri reset");

    // The core's time runs on from the last period start while the cpri reset
    // holds period events off, and packets that arrive then are histogrammed
    // against it. No LOCK is made, so nothing else counts them.
    note("cpri reset with data packets arriving during it");
    drain_ingress();
    wait_period_phase(real'(source.range(0, 250)));
    assert_cpri_reset();
    #30.0;
    for (int i = 0; i < 12; i++) begin
      packet = make_data(source, i % 8, flow_wire_id[i % 8], model.data_subtype, flow_sequence[i % 8] + 5,
                         model.tod_at($realtime) + 32'(300 + 100 * i));
      packet.send_in_reset = 1;
      queue_packet(packet, $realtime + 41.0 * real'(i));
    end
    while (mac_queue.size() > 0 || mac_current != null) @(negedge mac_clk);
    #120.0;
    check_histogram();
    check_status();
    release_cpri_reset(10);
    wait_periods(2);
    recover("a cpri reset with packets");

    note("cpri resets 1 to 9 ns into cycle 2 of a period, in frames with b mod 16 of 7 and 0");
    for (int i = 0; i < 10; i++) cpri_reset_in_playout(i % 2 == 0 ? 7 : 0, 1.0 + 8.0 * real'(i) / 9.0);
    recover("cpri resets as playout starts a period");

    note("fab reset alone in mid-traffic, write in the first cycle after it");
    write_register('h18, 32'd12);
    write_register('h1C, 32'd3);
    mark_played();
    fab_reset_first_access(MINIMUM_RESET);
    read_register('h1C, value);
    if (value != 6) fail($sformatf("HIST_SHIFT is %0d after a fab reset", value));
    wait_periods(6);
    expect_recovery("a fab reset", 4);
    note("fab reset: traffic went on");

    // The core has no read to finish, so the read takes the 3 wait states of a free core.
    note("fab reset with a core read in the first cycle after it");
    repeat (10) @(posedge fab_clk);
    fab_reset_core_read(MINIMUM_RESET, 5, waits, error);
    if (error || waits != 3)
      fail($sformatf("core read in the first cycle after a fab reset: %0d wait states, error %0b, expected 3 and OKAY",
                     waits, error));
    else note("fab reset: first-cycle core read took 3 wait states");

    note("mac resets with a packet in the first cycle after each");
    for (int i = 0; i < 3; i++) begin
      wait_period_phase(40.0 + 70.0 * i);
      mac_reset_first_access(MINIMUM_RESET + real'(i) * 0.7);
      wait_periods(1);
    end
    recover("a mac reset");

    note("all four resets together");
    drain_ingress();
    wait_period_phase(real'(source.range(0, 250)));
    assert_core_reset();
    assert_cpri_reset();
    assert_mac_reset();
    assert_fab_reset();
    #(MINIMUM_RESET);
    release_mac_reset();
    release_fab_reset();
    release_core_reset();
    release_cpri_reset(7);
    wait_periods(3);
    recover("all resets");
    audit(0);
  endtask

  // Two moved tod_syncs, 12 and 14 cycles into a period, cut it after 16 and
  // after 19 words, so that every later period starts at entry 35 of the
  // egress FIFO. A core reset 50 ns into a basic frame with b mod 16 = 0 leaves
  // that frame's first-word mark behind, and a tod_sync during the reset starts
  // frame 0 again. The first seek after the reset looks for the same tag and
  // must find nothing, so that period goes out as zero words.
  task automatic core_reset_after_cuts();
    note("two periods cut by moved tod_syncs, then a core reset across a tod_sync");
    hold_traffic($realtime + 1.0e6);
    east_free(10.0 * BASIC_FRAME);
    wait_period_phase(100.0);
    assert_core_reset();
    #(MINIMUM_RESET);
    release_core_reset();
    hold_traffic($realtime + 1.0e6);
    wait_periods(3);
    requested_sync_cycle = next_start_after(cpri_posedges) + 12;
    while (requested_sync_cycle >= 0) @(posedge cpri_clk);
    wait_periods(2);
    requested_sync_cycle = next_start_after(cpri_posedges) + 14;
    hold_until_after(requested_sync_cycle);
    while (requested_sync_cycle >= 0) @(posedge cpri_clk);
    recover("two moved tod_syncs");
    while (bench_frame % 16 != 0) @(period_tick);
    #50.0;
    assert_core_reset();
    requested_sync_cycle = cpri_posedges + 40;
    while (requested_sync_cycle >= 0) @(posedge cpri_clk);
    release_core_reset();
    wait_periods(3);
    recover("a core reset across a tod_sync");
  endtask

  // Compare EGRESS_MISSED with the model's count since the last core reset
  task automatic check_missed_after_reset(int frame, realtime offset);
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;

    // read the count and the model's value
    read_register(EGRESS_MISSED_ADDRESS, value);
    model.expected_range(EGRESS_MISSED_ADDRESS, low, high);
    if (low != high) begin
      fail($sformatf("EGRESS_MISSED after the core reset in frame %0d: model expects %0d to %0d, not one count",
                     frame, low, high));
      return;
    end
    if (value[15:0] != 16'(low))
      fail($sformatf("EGRESS_MISSED is %0d after the core reset %0.0f ns into frame %0d (b mod 16 = %0d), expected %0d",
                     value[15:0], offset, frame, frame % 16, low));
    else note($sformatf("EGRESS_MISSED is %0d after the core reset in frame %0d, expected %0d", value[15:0], frame, low));
  endtask

  // Compare EGRESS_MISSED with the model's one value where no seek can move it
  task automatic check_missed(string after);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    wait_settled(EGRESS_MISSED_ADDRESS);
    read_register(EGRESS_MISSED_ADDRESS, value);
    if (!model_value(EGRESS_MISSED_ADDRESS, expected, mask)) return;
    if ((value & mask) != expected)
      fail($sformatf("EGRESS_MISSED is %0d after %s, expected %0d", value & mask, after, expected));
    else note($sformatf("EGRESS_MISSED is %0d after %s", value & mask, after));
  endtask

  // Reset the core 100 ns into a basic frame of every b mod 16. The core surely
  // takes the next period as its first and plays it as filler, and that
  // period's first word reaches the egress FIFO in time. No period may then be
  // counted missed, including one with b mod 16 = 0.
  task automatic core_reset_each_frame();
    int frame;
    realtime offset = 100.0;
    note($sformatf("core resets %0.0f ns into basic frames of every b mod 16", offset));

    for (int i = 0; i < 16; i++) begin
      int residue;
      residue = (1 + i) % 16;

      // Wait for a frame with this b mod 16. The reset with b mod 16 = 15 waits
      // for frame 255, so that the frame number wraps to 0 right after it.
      if (residue == 15) while (bench_frame != 254) @(period_tick);
      else while ((bench_frame + 1) % 16 != residue) @(period_tick);
      wait_period_phase(offset);
      frame = bench_frame;
      note($sformatf("core reset %0.0f ns into frame %0d (b mod 16 = %0d)", offset, frame, frame % 16));

      // reset for the minimum length
      assert_core_reset();
      #(MINIMUM_RESET);
      release_core_reset();

      // Check strobes and cpri_valid again from the release on. The reset
      // tasks leave them unchecked for two periods, but the period after this
      // reset is fixed.
      east_free_until = $realtime;

      // recover, then compare the count
      wait_periods(3);
      recover("a core reset");
      check_missed_after_reset(frame, offset);
    end
  endtask

  // ------------------------------------------------------------------
  // Core registers after a core reset

  // Longest time from a read's call to the core's sampling of the register
  localparam realtime READ_SPAN = 32.0;

  // Packets in one ingress burst. The FIFO fills after about 120 of them.
  localparam int BURST_PACKETS = 192;

  function automatic string core_register_name(int address);
    if (address == 'h4) return "STATUS";
    if (address >= 'h100 && address < 'h180)
      return $sformatf("WINDOW_COUNT[%0d][%0d]", (address - 'h100) / 16, (address % 16) / 4);
    if (address >= 'h180 && address < 'h1A0) return $sformatf("ACCEPTED[%0d]", (address - 'h180) / 4);
    if (address >= 'h1A0 && address < 'h1B8) return $sformatf("DROPS[%0d]", (address - 'h1A0) / 4);
    if (address == INGRESS_DROPS_ADDRESS) return "INGRESS_DROPS";
    if (address == EGRESS_MISSED_ADDRESS) return "EGRESS_MISSED";
    if (address == PROTOCOL_ERRORS_ADDRESS) return "PROTOCOL_ERRORS";
    if (address >= 'h200 && address < 'h280)
      return $sformatf("LINK_COUNT[%0d][%0d]", (address - 'h200) / 16, (address % 16) / 4);
    if (address >= 'h300 && address < 'h380) return $sformatf("HISTOGRAM[%0d]", (address - 'h300) / 4);
    return $sformatf("register 0x%04h", address);
  endfunction

  // Every core register, EGRESS_MISSED and INGRESS_DROPS first
  function automatic void core_registers(output int addresses[$]);
    addresses = {EGRESS_MISSED_ADDRESS, INGRESS_DROPS_ADDRESS, 'h4};
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 4; k++) addresses.push_back(window_count_address(n, k));
    for (int n = 0; n < 8; n++) addresses.push_back(accepted_address(n));
    for (int k = 0; k < 6; k++) addresses.push_back(drops_address(k));
    addresses.push_back(PROTOCOL_ERRORS_ADDRESS);
    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 3; k++) addresses.push_back(link_count_address(n, k));
    for (int i = 0; i < 32; i++) addresses.push_back(histogram_address(i));
  endfunction

  // The model's one value of a core register, where a range fails
  function automatic bit model_value(int address, output bit [31:0] value, output bit [31:0] mask);
    longint unsigned low;
    longint unsigned high;
    if (address == 'h4) begin
      value = 32'(model.status_expected());
      mask = 32'h1FF;
      return 1;
    end
    mask = (address == INGRESS_DROPS_ADDRESS || address == EGRESS_MISSED_ADDRESS) ? 32'hFFFF : 32'hFFFF_FFFF;
    model.expected_range(address, low, high);
    value = 32'(low);
    if (low != high) begin
      fail($sformatf("%s: model expects %0d to %0d, not one value", core_register_name(address), low, high));
      return 0;
    end
    return 1;
  endfunction

  task automatic check_exact(int address, output bit [31:0] value);
    bit [31:0] expected;
    bit [31:0] mask;
    read_register(address, value);
    if (!model_value(address, expected, mask)) return;
    value = value & mask;
    if (value != (expected & mask))
      fail($sformatf("%s is %0d, model expects %0d", core_register_name(address), value, expected & mask));
  endtask

  // Time after a period start by which the design has made the updates that
  // the model made at it. The counts of an unlocked flow do not move then.
  function automatic realtime settle_time(int address);
    if (address == 'h4) return EVENT_DELAY_MAX + 5.0;
    if (address == EGRESS_MISSED_ADDRESS) return real'(MISS_CYCLE_LAST) * CPRI_PERIOD + 5.0;
    if (address >= 'h100 && address < 'h180) begin
      if (!model.window[(address - 'h100) / 16].locked) return 0.0;
      return link_finish_latest((address - 'h100) / 16) + 5.0;
    end
    if (address >= 'h200 && address < 'h280) return link_finish_latest((address - 'h200) / 16) + 5.0;
    return 0.0;
  endfunction

  // Wait for a phase of the period in which a read of this register meets no update
  task automatic wait_settled(int address);
    realtime settle;
    realtime phase;
    settle = settle_time(address);
    forever begin
      phase = $realtime - last_start_time;
      if (phase + READ_SPAN >= BASIC_FRAME) @(period_tick);
      else if (phase < settle) #(settle - phase + 0.01);
      else break;
    end
  endtask

  // Drive a read with its address phase at the coming fab edge and wait for its
  // response. The caller holds the bus and stands at a falling fab edge.
  task automatic ahb_read_now(int address, output bit [31:0] value, output bit error);
    int waits;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = 16'(address);
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    ahb_drive(ahb_idle_request(0));
    waits = 0;
    forever begin
      @(negedge fab_clk);
      value = ahb_hrdata;
      error = ahb_hresp;
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 20) begin
        fail($sformatf("read of %s after a core reset hangs", core_register_name(address)));
        break;
      end
    end
  endtask

  // Reset the core alone for the minimum length, offset ns into a period, and
  // read EGRESS_MISSED and INGRESS_DROPS in the first two transfers that the
  // core accepts after it. The first read is sent in the first fab cycle after
  // the release and sent again while it gets ERROR.
  task automatic core_reset_first_reads(realtime offset, output bit [31:0] missed, output bit [31:0] drops);
    bit error;
    int refused;
    realtime released;
    wait_period_phase(offset);
    @(negedge fab_clk);
    ahb_lock.get(1);
    assert_core_reset();
    #(MINIMUM_RESET - 2.0);
    @(negedge fab_clk);
    release_core_reset();
    released = $realtime;
    hold_traffic($realtime + 1.0e6);

    // read until the core accepts
    refused = 0;
    forever begin
      ahb_read_now(EGRESS_MISSED_ADDRESS, missed, error);
      if (!error) break;
      refused++;
      if (refused == 4) begin
        fail($sformatf("core reads still get ERROR %0.0f ns after the core reset", $realtime - released));
        break;
      end
    end
    note($sformatf("first core read accepted %0.0f ns after the release, %0d refused before it",
                   $realtime - released, refused));

    // read INGRESS_DROPS in the next transfer
    ahb_read_now(INGRESS_DROPS_ADDRESS, drops, error);
    if (error) fail("second core read after the core reset got ERROR");
    @(posedge fab_clk);
    ahb_lock.put(1);
  endtask

  // Reset the core from 58 ns before a period start to 6 ns after it. The
  // core never takes that period, and the egress read side leaves its own reset
  // about 20 ns after the release, before the period's seek at cycle 9, so the
  // period is counted missed.
  task automatic core_reset_across_start();
    wait_period_phase(BASIC_FRAME - 58.0);
    assert_core_reset();
    @(period_tick);
    #6.0;
    release_core_reset();
  endtask

  // Send data packets back to back, faster than the parser takes them, until
  // the ingress FIFO fills and drops some whole. Each packet lies 3 to 15
  // places into its flow's window when it is queued, so that a backlog of a
  // period in the FIFO still leaves its ACCEPT and COMMIT ahead of its ADVANCE.
  // The east checker learns from each frame whether its packet was dropped.
  task automatic ingress_burst(int packets);
    bit [15:0] next_sequence[8];
    int sent;
    int n;
    int full_flows;
    hold_traffic($realtime + 1.0e6);
    wait_periods(largest_lead() + 2);
    for (int k = 0; k < 8; k++) begin
      if (!model.window[k].locked) fail($sformatf("flow %0d is not locked before the ingress burst", k));
      next_sequence[k] = model.window[k].base + 16'd3;
    end
    note($sformatf("burst of %0d data packets back to back", packets));
    sent = 0;
    n = 0;
    full_flows = 0;
    while (sent < packets) begin
      int distance;
      roe_packet packet;

      // keep one packet queued behind the one on the bus
      while (mac_queue.size() > 0) @(negedge mac_clk);

      // skip a flow whose window is full, and wait a period when all are
      distance = int'($signed(16'(next_sequence[n] - model.window[n].base)));
      if (distance > 15) begin
        n = (n + 1) % 8;
        full_flows++;
        if (full_flows == 8) begin
          @(period_tick);
          full_flows = 0;
        end
        continue;
      end
      full_flows = 0;

      packet = make_data(source, n, flow_wire_id[n], model.data_subtype, {flow_sequence[n][31:16], next_sequence[n]},
                         32'(tod_at_cycle(last_start_cycle + FRAME_CYCLES * distance)) + 130);
      burst_packets[packet.id] = 1;
      queue_packet(packet, $realtime);
      next_sequence[n]++;
      sent++;
      n = (n + 1) % 8;
    end
    while (mac_queue.size() > 0 || mac_current != null) @(negedge mac_clk);

    // wait until the last packet's frame has left the east port
    wait_periods(18);
  endtask

  // Make a missed period and ingress drops, reset the core, read every core
  // register, then see both counts start again from 0.
  task automatic core_reset_clears_registers();
    int addresses[$];
    int pending[$];
    bit [31:0] value;
    bit [31:0] missed;
    bit [31:0] drops;
    bit [31:0] expected;
    bit [31:0] mask;
    int nonzero;
    roe_packet packet;

    // miss a period
    note("core reset from 58 ns before a period start to 6 ns after it");
    core_reset_across_start();
    wait_periods(3);
    recover("a core reset across a period start");
    check_exact(EGRESS_MISSED_ADDRESS, value);
    note($sformatf("EGRESS_MISSED is %0d", value));
    if (value == 0) fail("no period was counted missed after a core reset across a period start");

    // drop packets at the ingress FIFO
    ingress_burst(BURST_PACKETS);
    check_exact(INGRESS_DROPS_ADDRESS, value);
    note($sformatf("INGRESS_DROPS is %0d after the burst", value));
    if (value == 0) fail("no packet of the burst was dropped at the ingress FIFO");

    // send one packet of each header fault
    packet = make_data(source, 0, flow_wire_id[0], model.data_subtype, 32'h1234, 32'h0);
    packet.ethertype = 16'h0800;
    queue_packet(packet, $realtime);
    packet = make_data(source, 1, flow_wire_id[1], 8'h33, 32'h1234, 32'h0);
    queue_packet(packet, $realtime);
    packet = make_data(source, 2, 8'h77, model.data_subtype, 32'h1234, 32'h0);
    queue_packet(packet, $realtime);
    packet = make_data(source, 3, flow_wire_id[3], model.data_subtype, 32'h1234, 32'h0);
    packet.length = 200;
    queue_packet(packet, $realtime);
    wait_periods(2);

    // count the registers that the model holds non-zero
    core_registers(addresses);
    nonzero = 0;
    foreach (addresses[i]) begin
      longint unsigned low;
      longint unsigned high;
      model.expected_range(addresses[i], low, high);
      if (low != 0 || (addresses[i] == 'h4 && model.status_expected() != 0)) nonzero++;
    end
    note($sformatf("%0d of %0d core registers are non-zero before the core reset", nonzero, addresses.size()));

    // The reset ends 164 to 168 ns into a period, and the first two reads end
    // within about 60 ns, before the next period event, with traffic held.
    // Nothing that the model knows of can change either count before the reads.
    note("core reset 100 ns into a period, EGRESS_MISSED and INGRESS_DROPS read first");
    core_reset_first_reads(100.0, missed, drops);
    if (model_value(EGRESS_MISSED_ADDRESS, expected, mask) && (missed & mask) != expected)
      fail($sformatf("EGRESS_MISSED is %0d in the first transfer after the core reset, expected %0d", missed & mask,
                     expected));
    if (model_value(INGRESS_DROPS_ADDRESS, expected, mask) && (drops & mask) != expected)
      fail($sformatf("INGRESS_DROPS is %0d in the second transfer after the core reset, expected %0d", drops & mask,
                     expected));

    // Period events go on during the other reads and move STATUS and the link
    // counters, so each read is compared with the model at a phase where the
    // design has made the model's latest update and not yet the next. The
    // registers are taken in any order that keeps to this.
    pending = addresses[2:addresses.size() - 1];
    nonzero = 0;
    while (pending.size() > 0) begin
      realtime phase;
      realtime soonest;
      int pick;
      phase = $realtime - last_start_time;
      pick = -1;
      soonest = BASIC_FRAME;
      foreach (pending[i]) begin
        if (settle_time(pending[i]) <= phase) begin
          pick = i;
          break;
        end
        if (settle_time(pending[i]) < soonest) soonest = settle_time(pending[i]);
      end
      if (phase + READ_SPAN >= BASIC_FRAME) @(period_tick);
      else if (pick < 0) #(soonest - phase + 0.01);
      else begin
        check_exact(pending[pick], value);
        if (value != 0) nonzero++;
        pending.delete(pick);
      end
    end

    // read both counts again some periods later
    for (int i = 0; i < 2; i++) begin
      wait_settled(addresses[i]);
      check_exact(addresses[i], value);
    end
    note($sformatf("%0d core registers read after the core reset, %0d non-zero as the model counted", addresses.size(),
                   nonzero));
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
    recover("the core reset");

    // drop packets again, counted from 0
    ingress_burst(BURST_PACKETS);
    check_exact(INGRESS_DROPS_ADDRESS, value);
    note($sformatf("INGRESS_DROPS is %0d after the next burst", value));
    if (value == 0) fail("no packet of the second burst was dropped at the ingress FIFO");
    check_exact(EGRESS_MISSED_ADDRESS, value);

    // read INGRESS_DROPS during a mac reset alone
    note("mac reset alone with INGRESS_DROPS read during it");
    assert_mac_reset();
    #10.0;
    check_exact(INGRESS_DROPS_ADDRESS, value);
    if ($realtime - mac_reset_time < MINIMUM_RESET) #(MINIMUM_RESET - ($realtime - mac_reset_time));
    release_mac_reset();

    // miss a period again, counted from 0
    note("core reset across a period start, with EGRESS_MISSED counted from 0");
    core_reset_across_start();
    wait_periods(3);
    wait_settled(EGRESS_MISSED_ADDRESS);
    check_exact(EGRESS_MISSED_ADDRESS, value);
    note($sformatf("EGRESS_MISSED is %0d", value));
    if (value == 0) fail("no period was counted missed after the second core reset across a period start");
    check_exact(INGRESS_DROPS_ADDRESS, value);
    recover("a core reset across a period start");
  endtask

  task automatic test_reset_phase();
    realtime phases[6] = '{0.0, 23.0, 71.0, 133.0, 197.0, 251.0};
    start_bench(MINIMUM_RESET);
    start_traffic(3, 4);
    wait_periods(10);
    foreach (phases[i]) begin
      note($sformatf("core reset %0.0f ns into a period", phases[i]));
      wait_period_phase(phases[i]);
      assert_core_reset();
      #(MINIMUM_RESET);
      release_core_reset();
      wait_periods(3);
      recover("a core reset");
    end
    core_reset_after_cuts();
    foreach (phases[i]) begin
      note($sformatf("cpri reset %0.0f ns into a period", phases[i]));
      drain_ingress();
      wait_period_phase(phases[i]);
      assert_cpri_reset();
      #(MINIMUM_RESET);
      release_cpri_reset(5 + 9 * i);
      wait_periods(3);
      recover("a cpri reset");
    end
    core_reset_each_frame();
    core_reset_clears_registers();
    audit(0);
  endtask

  task automatic test_ahb();
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    bit [31:0] value;
    bit error;
    int entry;
    start_bench(MINIMUM_RESET);
    start_traffic(3, 6);
    wait_periods(10);

    note("register defaults and read-back");
    read_register('h0, value);
    if (value != 32'h524F_4541) fail($sformatf("ID reads 0x%08h", value));
    for (int address = 'h10; address < 'h40; address += 4) begin
      read_register(address, value);
      if (value != model.register_value(address))
        fail($sformatf("register 0x%04h reads 0x%08h, model 0x%08h", address, value, model.register_value(address)));
    end
    write_register('h18, 32'd9);
    write_register('h1C, 32'd11);
    read_register('h18, value);
    if (value != 9) fail($sformatf("TOLERANCE reads %0d", value));
    read_register('h1C, value);
    if (value != 11) fail($sformatf("HIST_SHIFT reads %0d", value));
    check_status();

    note("back-to-back and IDLE transfers");
    requests = {};
    requests.push_back(ahb_read_request('h0));
    requests.push_back(ahb_write_request('h1C, 32'd4));
    requests.push_back(ahb_read_request('h1C));
    requests.push_back(ahb_idle_request(1));
    requests.push_back(ahb_read_request('h4));
    requests.push_back(ahb_read_request(accepted_address(2)));
    requests.push_back(ahb_write_request('h18, 32'd16));
    requests.push_back(ahb_idle_request(0));
    requests.push_back(ahb_read_request('h1000 + 'h400 * 1 + 16 * 3));
    requests.push_back(ahb_read_request('h4000 + 'h80 * 5 + 8 * 2));
    requests.push_back(ahb_read_request('h0008));
    requests.push_back(ahb_write_request('h0000, 32'h1));
    requests.push_back(ahb_write_request(accepted_address(0), 32'h1));
    requests.push_back(ahb_read_request('h020C));
    requests.push_back(ahb_read_request('h0380));
    requests.push_back(ahb_read_request('h3000));
    requests.push_back(ahb_read_request('h6000));
    requests.push_back(ahb_read_request('h0010));
    requests[requests.size() - 1].size = 3'd1;
    requests.push_back(ahb_read_request('h0000));
    requests.push_back(ahb_write_request('h0020, 32'h100));
    requests.push_back(ahb_read_request('h0020));
    ahb_run(requests, responses);
    model.register_write('h1C, 4, $realtime);
    model.register_write('h18, 16, $realtime);
    if (responses[0].rdata != 32'h524F_4541 || responses[2].rdata != 4 || responses[18].rdata != 32'h524F_4541 ||
        responses[20].rdata != 32'h100)
      fail("back-to-back reads returned wrong data");
    for (int i = 10; i <= 17; i++) if (!responses[i].error) fail($sformatf("transfer %0d of the sequence got OKAY", i));
    for (int i = 0; i < 10; i++) if (responses[i].error) fail($sformatf("transfer %0d of the sequence got ERROR", i));

    // a known control word for the core reset during a read
    entry = -1;
    wait_periods(20);
    for (int i = 0; i < 64; i++) if (model.ring_written[3][i] && !model.ring_unknown[3][i] && !model.ring_maybe[3][i]) entry = i;
    if (entry < 0) fail("no control word of link 3 to read");
    else begin
      read_register('h1000 + 'h400 * 3 + 16 * entry, value);
      if (value != model.ring_data[3][entry][31:0]) fail($sformatf("CONTROL_WORD[3][%0d] reads 0x%08h", entry, value));
    end

    note("core reset during an AHB read of a store");
    for (int delay = 0; delay < 4; delay++) begin
      bit [31:0] expected;
      expected = (entry >= 0) ? model.ring_data[3][entry][31:0] : 0;
      fork
        ahb_read('h1000 + 'h400 * 3 + 16 * (entry < 0 ? 0 : entry), value, error);
        begin
          @(posedge fab_clk);
          #(1.0 + 4.0 * real'(delay));
          assert_core_reset();
        end
      join
      if (!error && value != expected) fail($sformatf("read across a core reset returned 0x%08h", value));
      if (error) note($sformatf("read with a core reset %0d ns into it got ERROR", 1 + 4 * delay));
      else note($sformatf("read with a core reset %0d ns into it got OKAY", 1 + 4 * delay));

      // accesses during the reset
      ahb_read(accepted_address(0), value, error);
      if (!error) fail("counter read during a core reset got OKAY");
      ahb_read('h1000, value, error);
      if (!error) fail("control-word read during a core reset got OKAY");
      read_register('h0, value);
      if (value != 32'h524F_4541) fail("ID read during a core reset failed");
      write_register('h1C, 32'd9);
      read_register('h1C, value);
      if (value != 9) fail("fab register write during a core reset failed");
      #(MINIMUM_RESET);
      release_core_reset();
      wait_periods(3);
      recover("a core reset");
    end

    note("core reset with a read in the first cycle after it");
    core_reset_first_access(MINIMUM_RESET);
    recover("a core reset");
    audit(1);
  endtask

  // The cycle from first on, within span, whose cpri_clk edge lies nearest to
  // the given fraction of a core_clk period after a core_clk edge
  function automatic longint cycle_at_core_phase(longint first, int span, real fraction);
    longint best;
    real best_error;
    best = first;
    best_error = 1.0;
    for (longint cycle = first; cycle < first + span; cycle++) begin
      real phase;
      real error;
      phase = (cpri_edge_time(cycle) - 10.0) / core_period;
      error = phase - $floor(phase) - fraction;
      if (error < 0.0) error = -error;
      if (error > 0.5) error = 1.0 - error;
      if (error < best_error) begin
        best_error = error;
        best = cycle;
      end
    end
    return best;
  endfunction

  // With no packets and no control words every control-word read misses. A
  // tod_sync starts a filler period, and a second one delay cycles later ends
  // it while playout reads the control word of some link. The first tod_sync
  // comes 21 or 36 cycles into a period, which shifts the filler period's
  // start by the reads that playout then finishes, or after playout has
  // finished at either of two phases against core_clk. Each miss must count
  // on its own link, so no link counts more than one miss a period.
  task automatic control_miss_sweep();
    int cuts;
    cuts = 0;
    hold_traffic($realtime + 1.0e6);
    wait_periods(2);
    for (int delay = 7; delay <= 46; delay++) begin
      for (int start = 0; start < 4; start++) begin
        if (start < 2) request_sync(last_start_cycle + (start == 0 ? 21 : 36));
        else request_sync(cycle_at_core_phase(last_start_cycle + 52, 12, start == 2 ? 0.25 : 0.75));
        east_free(4.0 * BASIC_FRAME);
        while (requested_sync_cycle >= 0) @(period_tick);
        request_sync(last_start_cycle + delay);
        while (requested_sync_cycle >= 0) @(period_tick);
        cuts++;
      end
      if (delay % 10 == 6) note($sformatf("filler periods cut after 7 to %0d cycles", delay));
    end
    wait_periods(2);

    // every link against the model, which allows at most one miss a period
    for (int n = 0; n < 8; n++) begin
      int address;
      bit [31:0] value;
      longint unsigned low;
      longint unsigned high;
      address = link_count_address(n, LINK_CONTROL_MISS);
      wait_settled(address);
      read_register(address, value);
      model.expected_range(address, low, high);
      if (value < low || value > high)
        fail($sformatf("LINK_COUNT[%0d][2] is %0d after %0d cut filler periods, model expects %0d to %0d", n, value,
                       cuts, low, high));
    end
    note($sformatf("control-word misses of %0d cut filler periods counted on their own links", cuts));
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
  endtask

  task automatic test_control();
    start_bench(MINIMUM_RESET);
    write_register('h1C, 9);
    control_loss_percent = 30;
    start_traffic(3, 7);
    note("control-word packets lost at random");
    for (int i = 0; i < 5; i++) begin
      wait_periods(12);
      note($sformatf("period %0d, %0d frames played", 12 * (i + 1), frames_played));
    end
    note("short control-word packets");
    for (int n = 0; n < 8; n++) begin
      roe_packet packet;
      packet = make_control(source, n, flow_wire_id[n], model.control_subtype, 32'((bench_frame + 5 + n) % 256), 1 + n);
      queue_packet(packet, $realtime + 40.0 * n);
    end
    wait_periods(20);
    note("control-word misses of filler periods cut at every link");
    control_miss_sweep();

    // Each early tod_sync starts a hyperframe and moves the power bin on by one.
    // It comes after playout has finished its period, so no period is cut.
    note("eight early tod_syncs move the power bins on by eight hyperframes");
    hold_traffic($realtime + 1.0e6);
    for (int i = 0; i < 8; i++) begin
      requested_sync_cycle = next_start_after(cpri_posedges) + FRAME_CYCLES + 56;
      east_free(4.0 * BASIC_FRAME);
      while (requested_sync_cycle >= 0) @(period_tick);
      wait_periods(1);
    end
    traffic_hold_until = $realtime;
    control_hold_until = $realtime;
    recover("early tod_syncs");
    wait_periods(8);
    audit(2);
  endtask

  task automatic test_latency();
    int kinds[$];
    start_bench(MINIMUM_RESET * (1 + source.below(3)));
    start_traffic(3, 5);
    wait_periods(12);
    for (int i = 0; i < 6; i++) kinds.push_back(i % 4);
    kinds.push_back(4);
    for (int i = 0; i < kinds.size(); i++) begin
      int other;
      int keep;
      other = source.below(kinds.size());
      keep = kinds[i];
      kinds[i] = kinds[other];
      kinds[other] = keep;
    end
    foreach (kinds[i]) begin
      realtime length;
      length = MINIMUM_RESET + real'(source.below(3)) * 50.0;
      if (kinds[i] == 1 || kinds[i] == 4) drain_ingress();
      wait_period_phase(real'(source.range(0, 255)));
      case (kinds[i])
        0: begin
          note("core reset");
          assert_core_reset();
          #(length);
          release_core_reset();
        end
        1: begin
          note("cpri reset");
          assert_cpri_reset();
          #(length);
          release_cpri_reset(source.range(4, 60));
        end
        2: begin
          note("mac reset");
          pulse_mac_reset(length);
        end
        3: begin
          note("fab reset");
          assert_fab_reset();
          #(length);
          release_fab_reset();
        end
        default: begin
          note("all resets");
          assert_core_reset();
          assert_cpri_reset();
          assert_mac_reset();
          assert_fab_reset();
          #(length);
          release_mac_reset();
          release_fab_reset();
          release_core_reset();
          release_cpri_reset(source.range(4, 60));
        end
      endcase
      wait_periods(3);
      recover("the reset");
    end
    if (frame_latency < 0) fail("no released frame gave a latency");
  endtask

  task automatic test_workload();
    int periods;
    periods = 260;
    start_bench(MINIMUM_RESET * 2.0);
    write_register('h1C, 9);
    start_traffic(3, 9);
    note("traffic on all eight flows with control words");
    wait_periods(20);
    measuring = 1;
    for (int i = 0; i < periods; i += 20) begin
      wait_periods(20);
      note($sformatf("period %0d of %0d, %0d frames played, %0d hyperframe strobes", i + 20, periods,
                     frames_played, hyperframe_strobes));
      if (i == 40) check_status();
    end
    measuring = 0;
    $display("FIGURE egress_mbps %0.1f",
             256.0 * real'(valid_cycles) / (real'(measured_cycles) * CPRI_PERIOD) * 1000.0);
    $display("FIGURE egress_gap_cycles %0d", gap_cycles);
    for (int n = 0; n < 8; n++)
      if (played_by_link[n] < periods / 2) fail($sformatf("link %0d played only %0d frames", n, played_by_link[n]));
    if (hyperframe_strobes < 2) fail($sformatf("%0d hyperframe strobes in the workload", hyperframe_strobes));
    audit(2);
  endtask

  // ------------------------------------------------------------------
  // Watchdog and dispatch

  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

  initial begin
    real period_argument;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug=%d", debug_level));
    if ($value$plusargs("period_ns=%f", period_argument)) core_period = period_argument;
    source = new(64'(seed) * 64'h1_0000_0001 + 64'h5EED);
    model = new();
    note($sformatf("seed %0d, core_clk %0.3f ns", seed, core_period));
    case (test_name)
      "workload": test_workload();
      "reorder": test_reorder();
      "ahead": test_ahead();
      "timing": test_timing();
      "lock": test_lock();
      "resets": test_resets();
      "reset_phase": test_reset_phase();
      "ahb": test_ahb();
      "control": test_control();
      "latency": test_latency();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
