// RoE analyzer reference model
`timescale 1ns/1ps

// Turn off width and delay lint for the bench, which mixes widths and uses variable delays.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off SIDEEFFECT */
package roe_model_pkg;
  import packet_pkg::*;

  // Bounds on design timing that the model allows for (ns). They only decide
  // which stimulus is unambiguous; the model's results never depend on them.
  localparam real ACCEPT_DELAY_MIN = 5.0;
  localparam real ACCEPT_DELAY_MAX = 100.0;
  localparam real EVENT_DELAY_MIN = 2.0;
  localparam real EVENT_DELAY_MAX = 30.0;
  localparam real RESET_RELEASE_DELAY = 12.0;

  // ACCEPT of a packet that waits behind a full ingress FIFO
  localparam real BURST_ACCEPT_DELAY_MAX = 400.0;

  // Missed periods in cpri_clk cycles of 4.069 ns. A period's miss is taken as
  // counted between its seek at cycle 9 (D - 3) and cycle 14, and the egress
  // read side's own reset ends 4 to 5 cycles after a reset input rises.
  localparam real CPRI_CYCLE = 4.069;
  localparam int MISS_CYCLE_FIRST = 9;
  localparam int MISS_CYCLE_LAST = 14;
  localparam int FIFO_RELEASE_FIRST = 4;
  localparam int FIFO_RELEASE_LAST = 5;

  localparam int LOCK_OUT_OF_WINDOW = 4167;
  localparam int HYPERFRAME_CYCLES = 16384;

  // latest ADVANCE of a flow after the period start
  function automatic real advance_latest(int flow);
    return 40.0 + 32.0 * flow;
  endfunction

  // latest end of link n's playout after the period start (32 cycles a link, 171 for all)
  function automatic real link_finish_latest(int link);
    real cycles;
    cycles = 32.0 * (link + 1);
    if (cycles > 171.0) cycles = 171.0;
    return EVENT_DELAY_MAX + cycles + 10.0;
  endfunction

  // multiples of the basic-frame period rounded up
  function automatic int lock_threshold(int k);
    int table_values[16] = '{0, 261, 521, 782, 1042, 1303, 1563, 1823, 2084, 2344, 2605,
                             2865, 3125, 3386, 3646, 3907};
    return table_values[k];
  endfunction

  // register addresses
  function automatic int window_count_address(int flow, int kind);
    return 'h100 + 16 * flow + 4 * kind;
  endfunction
  function automatic int accepted_address(int flow);
    return 'h180 + 4 * flow;
  endfunction
  function automatic int drops_address(int kind);
    return 'h1A0 + 4 * kind;
  endfunction
  function automatic int link_count_address(int link, int kind);
    return 'h200 + 16 * link + 4 * kind;
  endfunction
  function automatic int histogram_address(int bin);
    return 'h300 + 4 * bin;
  endfunction

  localparam int COUNT_LOST = 0;
  localparam int COUNT_LATE = 1;
  localparam int COUNT_DUPLICATE = 2;
  localparam int COUNT_OUT_OF_WINDOW = 3;
  localparam int LINK_PLAYED = 0;
  localparam int LINK_FILLER = 1;
  localparam int LINK_CONTROL_MISS = 2;
  localparam int DROP_ETHERTYPE = 0;
  localparam int DROP_SUBTYPE = 1;
  localparam int DROP_FLOW = 2;
  localparam int DROP_LENGTH = 3;
  localparam int DROP_ERROR = 4;
  localparam int DROP_CONTROL_TAKEN = 5;
  localparam int INGRESS_DROPS_ADDRESS = 'h1B8;
  localparam int EGRESS_MISSED_ADDRESS = 'h1BC;
  localparam int PROTOCOL_ERRORS_ADDRESS = 'h1C0;

  typedef enum int {SLOT_EMPTY, SLOT_PENDING, SLOT_VALID} slot_state_e;
  typedef enum int {ACCEPTED, LATE, DUPLICATE, OUT_OF_WINDOW, REFUSED} accept_result_e;
  typedef enum int {RELEASED, STAY, PLAY_LATE, LOST, UNLOCKED} advance_result_e;
  typedef enum int {FRAME_FILLER, FRAME_PACKET, FRAME_EITHER, FRAME_ZERO, FRAME_ANY} frame_kind_e;

  typedef struct {
    accept_result_e result;
    bit counted;
    bit locks;
    bit [15:0] new_base;
    int slot;
  } accept_decision_t;

  // A packet whose fate the design may decide either way
  class maybe_outcome;
    roe_packet packet;
    int yes_counters[$];
    int no_counters[$];
    bit resolved;
  endclass

  class flow_window;
    bit locked;
    bit fresh;
    bit late_head;
    bit [15:0] base;
    int reject_run;
    slot_state_e state[16];
    roe_packet packet[16];
    maybe_outcome outcome[16];

    function flow_window copy();
      flow_window other;
      other = new();
      other.locked = locked;
      other.fresh = fresh;
      other.late_head = late_head;
      other.base = base;
      other.reject_run = reject_run;
      other.state = state;
      other.packet = packet;
      other.outcome = outcome;
      return other;
    endfunction

    function void clear_slots();
      for (int i = 0; i < 16; i++) begin
        state[i] = SLOT_EMPTY;
        packet[i] = null;
        outcome[i] = null;
      end
    endfunction

    function void unlock();
      locked = 0;
      reject_run = 0;
      late_head = 0;
    endfunction

    // A valid head from an earlier period sets the late-head bit, and a second one
    // in a row unlocks the flow, so that its next ACCEPT locks it to the sender again.
    function void follow_head(advance_result_e result);
      if (result == RELEASED || result == STAY) late_head = 0;
      else if (result == PLAY_LATE && state[base % 16] == SLOT_VALID) begin
        if (late_head) unlock();
        else late_head = 1;
      end
    endfunction
  endclass

  class link_expect;
    int counted[$];
    frame_kind_e kind = FRAME_ANY;
    word128_t control;
    bit control_known = 1;
    bit control_or_zero = 0;
    int control_entry = -1;
    roe_packet packet;
    maybe_outcome outcome;
  endclass

  class period_record;
    longint cycle;
    longint previous_cycle;
    realtime start_time;
    bit [31:0] start;
    int frame;
    bit first;
    bit dont_care;
    bit zero_words;
    bit skipped;
    link_expect links[8];

    function new();
      for (int n = 0; n < 8; n++) links[n] = new();
    endfunction
  endclass

  class roe_model;
    // configuration
    bit [7:0] data_subtype;
    bit [7:0] control_subtype;
    int tolerance;
    int hist_shift;
    int previous_hist_shift;
    realtime hist_shift_changed;
    bit [7:0] flow_id[8];
    bit flow_enable[8];

    // windows
    flow_window window[8];
    flow_window window_before[8];

    // time of day as the design sees it
    bit [63:0] tod_origin;
    bit core_in_reset;
    bit cpri_in_reset;
    bit mac_in_reset;
    realtime core_release_time;
    realtime core_reset_time;
    realtime cpri_release_time;
    bit have_sync;
    longint last_sync_cycle;
    longint last_period_cycle;
    int frame_number;
    bit have_start;
    bit [31:0] last_start;
    bit [31:0] previous_start;
    realtime last_event_time;
    bit have_previous;
    bit [31:0] next_start;
    realtime next_event_time;
    int hyperframe_index;
    int power_epoch;

    // control-word rings
    bit ring_valid[8][64];
    bit ring_written[8][64];
    bit ring_unknown[8][64];
    bit ring_maybe[8][64];
    bit [1:0] ring_tag[8][64];
    word128_t ring_data[8][64];

    // power bins by hyperframe since the start, by carrier
    bit power_known;
    longint unsigned power_history[int][64];
    bit power_history_known[int];
    int power_history_epoch[int];

    // counters by register address
    longint unsigned count_low[int];
    longint unsigned count_high[int];
    longint unsigned histogram_total_low;
    longint unsigned histogram_total_high;

    // starts of periods that began while the core was in reset
    realtime missed_in_reset[$];

    // flows whose ACCEPT may be sent twice after a RETRY
    bit [7:0] retry_flows;

    // last head packet sent against its ADVANCE
    maybe_outcome race_outcome;

    // last packet sent against a step's period event
    roe_packet step_packet;

    // bench failure hook
    int errors;
    string error_log[$];

    function new();
      for (int n = 0; n < 8; n++) begin
        window[n] = new();
        window[n].clear_slots();
        window_before[n] = window[n].copy();
      end
      restore_defaults(0);
      power_epoch = 0;
      hyperframe_index = 0;
      reset_core_state();
    endfunction

    function void fail(string message);
      errors++;
      error_log.push_back(message);
    endfunction

    // configuration registers
    function void restore_defaults(realtime now);
      data_subtype = 8'h10;
      control_subtype = 8'h11;
      tolerance = 16;
      set_hist_shift(6, now);
      for (int n = 0; n < 8; n++) begin
        flow_id[n] = 8'(n);
        flow_enable[n] = 1;
      end
    endfunction

    function void set_hist_shift(int value, realtime now);
      previous_hist_shift = hist_shift;
      hist_shift = value;
      hist_shift_changed = now;
    endfunction

    function void register_write(int address, bit [31:0] value, realtime now);
      case (address)
        'h10: data_subtype = value[7:0];
        'h14: control_subtype = value[7:0];
        'h18: tolerance = value[4:0];
        'h1C: set_hist_shift(value[3:0], now);
        default: begin
          if (address >= 'h20 && address < 'h40) begin
            flow_id[(address - 'h20) / 4] = value[7:0];
            flow_enable[(address - 'h20) / 4] = value[8];
          end
        end
      endcase
    endfunction

    function bit [31:0] register_value(int address);
      case (address)
        'h00: return 32'h524F_4541;
        'h10: return {24'h0, data_subtype};
        'h14: return {24'h0, control_subtype};
        'h18: return 32'(tolerance);
        'h1C: return 32'(hist_shift);
        default: begin
          if (address >= 'h20 && address < 'h40)
            return {23'h0, flow_enable[(address - 'h20) / 4], flow_id[(address - 'h20) / 4]};
          return 0;
        end
      endcase
    endfunction

    // counters
    function void count(int address, int low_step, int high_step);
      if (!count_low.exists(address)) begin
        count_low[address] = 0;
        count_high[address] = 0;
      end
      count_low[address] += longint'(low_step);
      count_high[address] += longint'(high_step);
    endfunction

    function void count_exact(int address);
      count(address, 1, 1);
      if (counting_link != null) counting_link.counted.push_back(address);
    endfunction

    // a period whose playout a cpri reset may cut short
    link_expect counting_link;
    period_record playing_record;
    period_record last_record;

    function void expected_range(int address, output longint unsigned low,
                                 output longint unsigned high);
      low = count_low.exists(address) ? count_low[address] : 0;
      high = count_high.exists(address) ? count_high[address] : 0;
    endfunction

    function void resolve(maybe_outcome outcome, bit played);
      if (outcome == null || outcome.resolved) return;
      outcome.resolved = 1;
      foreach (outcome.yes_counters[i]) begin
        if (played) count(outcome.yes_counters[i], 1, 0);
        else count(outcome.yes_counters[i], 0, -1);
      end
      foreach (outcome.no_counters[i]) begin
        if (played) count(outcome.no_counters[i], 0, -1);
        else count(outcome.no_counters[i], 1, 0);
      end
    endfunction

    function void maybe_count(maybe_outcome outcome, bit if_played, int address);
      count(address, 0, 1);
      if (if_played) outcome.yes_counters.push_back(address);
      else outcome.no_counters.push_back(address);
    endfunction

    // resets
    function void reset_core_state();
      for (int n = 0; n < 8; n++) begin
        window[n].unlock();
        window[n].fresh = 0;
        window[n].base = 0;
        window[n].clear_slots();
        window_before[n] = window[n].copy();
        for (int i = 0; i < 64; i++) ring_valid[n][i] = 0;
      end
      count_low.delete();
      count_high.delete();
      histogram_total_low = 0;
      histogram_total_high = 0;
      have_start = 0;
      have_previous = 0;
      power_known = 0;
    endfunction

    // A core reset clears every core register, INGRESS_DROPS and EGRESS_MISSED included.
    function void core_reset(realtime now);
      playing_record = null;
      core_in_reset = 1;
      core_reset_time = now;
      if (power_history_known.exists(hyperframe_index)) power_history_known[hyperframe_index] = 0;
      reset_core_state();
      missed_in_reset.delete();
    endfunction

    function void core_release(realtime now);
      core_in_reset = 0;
      core_release_time = now;
      foreach (missed_in_reset[i]) count_missed_in_reset(missed_in_reset[i], now);
      missed_in_reset.delete();
    endfunction

    // A period that starts while the core is in reset never gets its first
    // word. Its seek counts it only if the egress read side has left its own
    // reset by then, and that reset ends 4 to 5 cpri_clk cycles after the release.
    function void count_missed_in_reset(realtime start, realtime release_time);
      realtime free_early;
      realtime free_late;
      free_early = release_time + real'(FIFO_RELEASE_FIRST) * CPRI_CYCLE;
      free_late = release_time + real'(FIFO_RELEASE_LAST) * CPRI_CYCLE + 0.2;
      if (free_late < start + real'(MISS_CYCLE_FIRST) * CPRI_CYCLE) count(EGRESS_MISSED_ADDRESS, 1, 1);
      else if (free_early < start + real'(MISS_CYCLE_LAST) * CPRI_CYCLE) count(EGRESS_MISSED_ADDRESS, 0, 1);
    endfunction

    function void unlock_all();
      for (int n = 0; n < 8; n++) window[n].unlock();
    endfunction

    // Links that may not have finished playout may be cut short, counted as filler
    // and left with their control word unread
    function void cut_playout(realtime now);
      if (playing_record != null && !core_in_reset) begin
        for (int n = 0; n < 8; n++) begin
          if (now < last_event_time + link_finish_latest(n)) begin
            link_expect expect_link;
            expect_link = playing_record.links[n];
            // A link counts at most one frame and one control-word miss a period.
            foreach (expect_link.counted[i]) count(expect_link.counted[i], -1, 0);
            if (!(link_count_address(n, LINK_FILLER) inside {expect_link.counted}))
              count(link_count_address(n, LINK_FILLER), 0, 1);
            if (!(link_count_address(n, LINK_CONTROL_MISS) inside {expect_link.counted}))
              count(link_count_address(n, LINK_CONTROL_MISS), 0, 1);
            expect_link.counted.delete();
            if (expect_link.control_entry >= 0) begin
              ring_valid[n][expect_link.control_entry] = 1;
              ring_maybe[n][expect_link.control_entry] = 1;
            end
            if (power_history_known.exists(hyperframe_index)) power_history_known[hyperframe_index] = 0;
          end
        end
      end
      playing_record = null;
    endfunction

    // A cpri reset clears EGRESS_MISSED as well.
    function void cpri_reset(realtime now);
      cut_playout(now);
      last_record = null;
      cpri_in_reset = 1;
      count_low[EGRESS_MISSED_ADDRESS] = 0;
      count_high[EGRESS_MISSED_ADDRESS] = 0;
      missed_in_reset.delete();
      have_sync = 0;
      have_start = 0;
      have_previous = 0;
      unlock_all();
      power_epoch++;
      power_known = 0;
    endfunction

    function void cpri_release(realtime now);
      cpri_in_reset = 0;
      cpri_release_time = now;
    endfunction

    function void mac_reset(realtime now);
      mac_in_reset = 1;
      count_low[INGRESS_DROPS_ADDRESS] = 0;
      count_high[INGRESS_DROPS_ADDRESS] = 0;
    endfunction

    function void mac_release(realtime now);
      mac_in_reset = 0;
    endfunction

    function void fab_reset(realtime now);
      restore_defaults(now);
    endfunction

    // time of day
    function bit [31:0] tod_at(realtime when);
      longint unsigned picoseconds;
      picoseconds = longint'(when * 1000.0 + 0.5);
      return 32'(tod_origin + picoseconds / 1000);
    endfunction

    // LOCK, window compare and slot decode for one ACCEPT
    function accept_decision_t decide(flow_window w, bit [15:0] sequence_low, bit [31:0] presentation,
                                      bit [31:0] period_start);
      accept_decision_t decision;
      int d;
      decision.locks = 0;
      decision.counted = 1;
      decision.new_base = w.base;
      decision.slot = sequence_low % 16;
      if (!w.locked) begin
        int lead;
        int x;
        int q;

        // no LOCK until a period event gives S
        if (!have_start) begin
          decision.result = LATE;
          decision.counted = 0;
          return decision;
        end

        lead = int'(presentation - period_start);
        if (lead < -tolerance) begin
          decision.result = LATE;
          return decision;
        end
        x = lead + tolerance;
        if (x >= LOCK_OUT_OF_WINDOW) begin
          decision.result = OUT_OF_WINDOW;
          return decision;
        end
        q = 0;
        for (int k = 1; k < 16; k++) if (x >= lock_threshold(k)) q = k;
        decision.locks = 1;
        decision.new_base = sequence_low - 16'(q);
        decision.result = ACCEPTED;
        return decision;
      end
      d = int'($signed(16'(sequence_low - w.base)));

      // below the window: ADVANCE has already counted it, or it precedes the lock
      if (d < 0) begin
        decision.result = LATE;
        decision.counted = 0;
      end
      else if (d > 15) decision.result = OUT_OF_WINDOW;
      else if (w.state[decision.slot] != SLOT_EMPTY) decision.result = DUPLICATE;
      else decision.result = ACCEPTED;
      return decision;
    endfunction

    function bit same_decision(accept_decision_t a, accept_decision_t b);
      return a.result == b.result && a.counted == b.counted && a.locks == b.locks &&
             (!a.locks || a.new_base == b.new_base);
    endfunction

    // Outcomes of one packet judged against two different period starts. A LOCK
    // never gives the same outcome in both, because the earlier one is followed by
    // that period's ADVANCE and the later one is not.
    function bit same_across_event(accept_decision_t a, accept_decision_t b);
      return same_decision(a, b) && !a.locks;
    endfunction

    // ADVANCE of one flow over [period_a, period_b)
    function advance_result_e advance_result(flow_window w, bit [31:0] period_a, bit [31:0] period_b);
      int head;
      bit [15:0] time_low;
      if (!w.locked || w.fresh) return UNLOCKED;
      head = w.base % 16;
      if (w.state[head] == SLOT_EMPTY) return LOST;

      // a pending head after the period stays as a valid one does
      time_low = w.packet[head].presentation[15:0];
      if ($signed(16'(time_low - 16'(period_b - 32'(tolerance)))) >= 0) return STAY;
      if (w.state[head] == SLOT_PENDING) return PLAY_LATE;
      if ($signed(16'(time_low - 16'(period_a - 32'(tolerance)))) < 0) return PLAY_LATE;
      return RELEASED;
    endfunction

    function flow_window advanced_copy(flow_window w, bit [31:0] period_a, bit [31:0] period_b);
      flow_window other;
      advance_result_e result;
      other = w.copy();
      other.fresh = 0;
      result = advance_result(other, period_a, period_b);
      other.follow_head(result);
      if (result == UNLOCKED || result == STAY) return other;
      other.state[other.base % 16] = SLOT_EMPTY;
      other.packet[other.base % 16] = null;
      other.base++;
      return other;
    endfunction

    // Whether the design can only reach one outcome for this packet if it starts now
    function bit send_is_definite(roe_packet packet, realtime start, realtime finish, output string reason);
      flow_window current;
      accept_decision_t now_decision;
      accept_decision_t other;
      realtime accept_early;
      realtime accept_late;
      bit [15:0] sequence_low;
      reason = "";
      if (packet.kind != DATA_PACKET || !header_good(packet)) return 1;
      if (core_in_reset || cpri_in_reset || !have_start) begin
        reason = "no period event yet";
        return 0;
      end
      current = window[packet.flow];
      sequence_low = packet.sequence_number[15:0];
      accept_early = start + ACCEPT_DELAY_MIN;
      accept_late = start + ACCEPT_DELAY_MAX;
      now_decision = decide(current, sequence_low, packet.presentation, last_start);

      packet.lock_straddle = 0;

      // period event not yet seen by the core
      if (accept_early < last_event_time + EVENT_DELAY_MAX && !current.locked) begin
        if (!have_previous) begin
          reason = "lock before the first period event is seen";
          return 0;
        end
        other = decide(current, sequence_low, packet.presentation, previous_start);
        if (straddle_allowed(packet, other, now_decision)) packet.lock_straddle = 1;
        else if (!same_across_event(other, now_decision)) begin
          reason = "lock across a period event";
          return 0;
        end
      end

      // ADVANCE of this period not yet done; a fresh flow ignores it
      if (accept_early < last_event_time + advance_latest(packet.flow) && !current.fresh) begin
        other = decide(window_before[packet.flow], sequence_low, packet.presentation, last_start);
        if (!same_decision(other, now_decision)) begin
          reason = "accept against this period's ADVANCE";
          return 0;
        end
      end

      // next period event and ADVANCE may come first
      if (accept_late > next_event_time + EVENT_DELAY_MIN) begin
        other = decide(advanced_copy(current, last_start, next_start), sequence_low, packet.presentation,
                       next_start);
        if (!current.locked && straddle_allowed(packet, now_decision, other)) packet.lock_straddle = -1;
        else if (!(current.locked ? same_decision(other, now_decision) : same_across_event(other, now_decision))) begin
          reason = "accept against the next ADVANCE";
          return 0;
        end
      end

      // head still pending at the next ADVANCE
      if (now_decision.result == ACCEPTED) begin
        bit [15:0] base_after;
        base_after = now_decision.locks ? now_decision.new_base : current.base;
        if (sequence_low == base_after &&
            finish + ACCEPT_DELAY_MAX > next_event_time + EVENT_DELAY_MIN &&
            finish + ACCEPT_DELAY_MIN < next_event_time + advance_latest(packet.flow)) begin
          reason = "commit against the next ADVANCE";
          return 0;
        end
      end
      return 1;
    endfunction

    // A LOCK that the design may take in either of two periods. Taken in the earlier
    // one it is aligned one period lower and that period's ADVANCE counts the empty
    // head lost, so the frame plays at the same event and only the lost count moves.
    bit [7:0] straddle_flows;

    function bit straddle_allowed(roe_packet packet, accept_decision_t earlier, accept_decision_t later);
      return straddle_flows[packet.flow] && earlier.locks && later.locks &&
             16'(earlier.new_base + 16'd1) == later.new_base;
    endfunction

    // parser header checks; the drop cause is counted at the end
    function bit header_good(roe_packet packet);
      return header_drop_cause(packet) < 0;
    endfunction

    function int header_drop_cause(roe_packet packet);
      int flow;
      if (packet.ethertype != ROE_ETHERTYPE) return DROP_ETHERTYPE;
      if (packet.subtype != data_subtype && packet.subtype != control_subtype) return DROP_SUBTYPE;
      flow = lookup_flow(packet.flow_id);
      if (flow < 0) return DROP_FLOW;
      if (packet.subtype == data_subtype && packet.length != DATA_LENGTH) return DROP_LENGTH;
      if (packet.subtype == control_subtype &&
          (packet.length < 20 || packet.length > 260 || (packet.length - 4) % 16 != 0)) return DROP_LENGTH;
      return -1;
    endfunction

    function int lookup_flow(bit [7:0] id);
      for (int n = 0; n < 8; n++) if (flow_enable[n] && flow_id[n] == id) return n;
      return -1;
    endfunction

    // bytes received, from the beat count and the last beat's mac_tkeep
    function int received_bytes(roe_packet packet);
      beat_t last;
      int highest;
      last = packet.beat(packet.beat_count() - 1);
      highest = 0;
      for (int lane = 1; lane < 64; lane++) if (last.keep[lane]) highest = lane;
      return 64 * (packet.beat_count() - 1) + highest + 1;
    endfunction

    function bit body_good(roe_packet packet);
      return received_bytes(packet) == 26 + packet.payload.size() && !packet.error_last;
    endfunction

    // Only the last beat's mac_tkeep is read. Every byte of an earlier beat is
    // taken from mac_tdata whether it is kept or not, so the packet is parsed
    // from the bytes on the bus.
    function void take_bus_bytes(roe_packet packet);
      byte unsigned bytes[];
      int total;
      if (packet.keep_beat < 0 || packet.bus_read) return;
      packet.bus_read = 1;
      total = packet.byte_count();
      bytes = new[total];
      for (int k = 0; k < packet.beat_count(); k++) begin
        beat_t beat;
        beat = packet.beat(k);
        for (int lane = 0; lane < 64 && 64 * k + lane < total; lane++) bytes[64 * k + lane] = beat.data[8*lane +: 8];
      end
      packet.ethertype = {bytes[12], bytes[13]};
      packet.subtype = bytes[14];
      packet.flow_id = bytes[15];
      packet.length = {bytes[16], bytes[17]};
      packet.sequence_number = {bytes[18], bytes[19], bytes[20], bytes[21]};
      packet.presentation = {bytes[22], bytes[23], bytes[24], bytes[25]};
      for (int p = 0; 26 + p < total; p++) packet.payload[p] = bytes[26 + p];
      if (lookup_flow(packet.flow_id) >= 0) packet.flow = lookup_flow(packet.flow_id);
    endfunction

    // histogram sample for an ACCEPT that may land anywhere in [start + min, start + max]
    function void histogram_sample(roe_packet packet, realtime start, bit certain,
                                   real delay_max = ACCEPT_DELAY_MAX);
      int low_bin;
      int high_bin;
      int shift_low;
      int shift_high;
      int lead_low;
      int lead_high;
      lead_low = int'(packet.presentation - tod_at(start + delay_max));
      lead_high = int'(packet.presentation - tod_at(start + ACCEPT_DELAY_MIN)) + int'(EVENT_DELAY_MAX);
      shift_low = hist_shift;
      shift_high = hist_shift;
      if (start < hist_shift_changed + 1000.0) begin
        shift_low = (previous_hist_shift < hist_shift) ? previous_hist_shift : hist_shift;
        shift_high = (previous_hist_shift < hist_shift) ? hist_shift : previous_hist_shift;
      end
      low_bin = 31;
      high_bin = 0;
      for (int shift = shift_low; shift <= shift_high; shift++) begin
        int bin_a;
        int bin_b;
        bin_a = lead_bin(lead_low, shift);
        bin_b = lead_bin(lead_high, shift);
        if (bin_a < low_bin) low_bin = bin_a;
        if (bin_b > high_bin) high_bin = bin_b;
      end
      for (int bin = low_bin; bin <= high_bin; bin++)
        count(histogram_address(bin), (certain && low_bin == high_bin) ? 1 : 0, 1);
      if (certain) histogram_total_low++;
      histogram_total_high++;
      if (retry_flows[packet.flow]) begin
        for (int bin = low_bin; bin <= high_bin; bin++) count(histogram_address(bin), 0, 1);
        histogram_total_high++;
      end
    endfunction

    function int lead_bin(int lead, int shift);
      if (lead < 0) return 0;
      if (lead >= 30 * (1 << shift)) return 31;
      return (lead >> shift) + 1;
    endfunction

    // ACCEPT at the first beat of a packet
    // maybe_kind: 0 definite, 1 taken or out of window, 2 taken or lost whole, 3 lost whole,
    // 4 head packet against its ADVANCE, 5 taken or dropped whole by a full ingress FIFO,
    // 6 sent against a step's period event
    function accept_result_e packet_start(roe_packet packet, realtime now, int maybe_kind);
      int cause;
      int flow;
      flow_window w;
      accept_decision_t decision;
      maybe_outcome outcome;
      bit [15:0] sequence_low;
      if (maybe_kind == 3) begin
        packet.start_time = now;
        packet.verdict = REFUSED;
        return REFUSED;
      end

      cause = header_drop_cause(packet);
      packet.start_time = now;

      // A frame that starts while the ingress FIFO's write side is in reset is
      // dropped whole and not counted.
      if (core_in_reset) return REFUSED;

      // The head packet of a locked flow sent against that flow's ADVANCE. Taken
      // first, it is counted late there; taken after, the ADVANCE has counted the
      // head lost and the packet is below the window. The bench reads which.
      if (maybe_kind == 4) begin
        flow = lookup_flow(packet.flow_id);
        packet.flow = flow;
        histogram_sample(packet, now, 1);
        race_outcome = new();
        race_outcome.packet = packet;
        count(window_count_address(flow, COUNT_LOST), -1, 0);
        race_outcome.no_counters.push_back(window_count_address(flow, COUNT_LOST));
        maybe_count(race_outcome, 1, window_count_address(flow, COUNT_LATE));
        count(accepted_address(flow), 0, 1);
        packet.verdict = LATE;
        return LATE;
      end
      // The ACCEPT of a packet sent against a step's period event is settled by the
      // bench once it has read how it ended.
      if (maybe_kind == 6) begin
        flow = lookup_flow(packet.flow_id);
        packet.flow = flow;
        histogram_sample(packet, now, 1);
        count(accepted_address(flow), 0, 1);
        step_packet = packet;
        packet.verdict = REFUSED;
        return REFUSED;
      end

      if (cause >= 0 || packet.kind != DATA_PACKET || packet.subtype != data_subtype) return REFUSED;
      flow = lookup_flow(packet.flow_id);
      packet.flow = flow;
      w = window[flow];
      sequence_low = packet.sequence_number[15:0];
      decision = decide(w, sequence_low, packet.presentation, last_start);

      // A burst packet waits behind the FIFO's backlog, or never reaches the parser.
      if (maybe_kind == 5) histogram_sample(packet, now, 0, BURST_ACCEPT_DELAY_MAX);
      else histogram_sample(packet, now, maybe_kind != 2);

      if (maybe_kind == 2 && decision.result != ACCEPTED) begin
        // a rejected packet that may also have been lost whole
        case (decision.result)
          LATE: if (decision.counted) count(window_count_address(flow, COUNT_LATE), 0, 1);
          OUT_OF_WINDOW: count(window_count_address(flow, COUNT_OUT_OF_WINDOW), 0, 1);
          DUPLICATE: count(window_count_address(flow, COUNT_DUPLICATE), 0, 1);
          default: ;
        endcase
        if (decision.locks) fail($sformatf("%s: possibly lost packet that locks its flow", packet.describe()));
        packet.verdict = decision.result;
        return decision.result;
      end

      if (maybe_kind != 0) begin
        // the design may take the packet or not
        outcome = new();
        outcome.packet = packet;
        if (decision.result != ACCEPTED) begin
          fail($sformatf("%s: ambiguous packet that the model rejects", packet.describe()));
          return REFUSED;
        end
        if (decision.locks) begin
          fail($sformatf("%s: ambiguous packet that locks its flow", packet.describe()));
          return REFUSED;
        end
        if (w.outcome[decision.slot] != null || w.state[decision.slot] != SLOT_EMPTY)
          fail($sformatf("%s: ambiguous packet on an occupied slot", packet.describe()));
        maybe_count(outcome, 1, accepted_address(flow));
        if (maybe_kind == 1) maybe_count(outcome, 0, window_count_address(flow, COUNT_OUT_OF_WINDOW));
        if (maybe_kind == 5) maybe_count(outcome, 0, INGRESS_DROPS_ADDRESS);
        if (maybe_kind == 1) begin
          w.reject_run = 0;
        end
        w.state[decision.slot] = SLOT_PENDING;
        w.packet[decision.slot] = packet;
        w.outcome[decision.slot] = outcome;
        packet.verdict = ACCEPTED;
        return ACCEPTED;
      end

      if (decision.locks) begin
        w.base = decision.new_base;
        w.locked = 1;
        w.fresh = 1;
        w.late_head = 0;
        if (packet.lock_straddle != 0)
          count(window_count_address(flow, COUNT_LOST), packet.lock_straddle < 0 ? -1 : 0,
                packet.lock_straddle > 0 ? 1 : 0);
        for (int i = 0; i < 16; i++) begin
          if (w.state[i] != SLOT_EMPTY) begin
            w.state[i] = SLOT_EMPTY;
            w.packet[i] = null;
            w.outcome[i] = null;
          end
        end
      end

      case (decision.result)
        ACCEPTED: begin
          if (w.outcome[decision.slot] != null) fail($sformatf("%s: lands on an ambiguous slot", packet.describe()));
          w.state[decision.slot] = SLOT_PENDING;
          w.packet[decision.slot] = packet;
          w.outcome[decision.slot] = null;
          w.reject_run = 0;
          if (body_good(packet)) count_exact(accepted_address(flow));
          else count(accepted_address(flow), 0, 1);
        end
        LATE: if (decision.counted) count_exact(window_count_address(flow, COUNT_LATE));
        OUT_OF_WINDOW: count_exact(window_count_address(flow, COUNT_OUT_OF_WINDOW));
        DUPLICATE: begin
          if (w.outcome[decision.slot] != null) fail($sformatf("%s: duplicate of an ambiguous slot", packet.describe()));
          count_exact(window_count_address(flow, COUNT_DUPLICATE));
        end
        default: ;
      endcase
      if ((decision.result == LATE || decision.result == OUT_OF_WINDOW) && w.locked) begin
        w.reject_run++;
        if (w.reject_run >= 16) w.unlock();
      end
      packet.verdict = decision.result;
      return decision.result;
    endfunction

    // Taken before the step's period event, the packet enters the old window, which
    // the step unlocks, and the next LOCK empties its slot. Taken after the event, or
    // sent again after meeting it in the pipeline (RETRY), it locks the flow to the
    // S after the step. Call once the packet has ended and no other ACCEPT of its
    // flow has come.
    function void settle_step_accept(bit locked, bit committed);
      roe_packet packet;
      flow_window w;
      accept_decision_t decision;
      packet = step_packet;
      step_packet = null;
      if (packet == null) return;
      w = window[packet.flow];
      if (committed) count(accepted_address(packet.flow), 1, 0);
      else count(accepted_address(packet.flow), 0, -1);
      if (!locked) return;
      decision = decide(w, packet.sequence_number[15:0], packet.presentation, last_start);
      if (!decision.locks || decision.result != ACCEPTED) begin
        fail($sformatf("%s: locked its flow after a step, model result %s", packet.describe(), decision.result.name()));
        return;
      end
      w.clear_slots();
      w.base = decision.new_base;
      w.locked = 1;
      w.fresh = 1;
      w.late_head = 0;
      w.reject_run = 0;
      w.state[decision.slot] = body_good(packet) ? SLOT_VALID : SLOT_EMPTY;
      w.packet[decision.slot] = packet;
      packet.verdict = ACCEPTED;
    endfunction

    // COMMIT, CANCEL, drop counting and control-word writes at the last beat
    function void packet_end(roe_packet packet, realtime now, int maybe_kind);
      int cause;
      int flow;
      bit definite;
      packet.end_time = now;
      if (core_in_reset) return;
      // A frame lost whole to a reset of the FIFO's write side is not counted in INGRESS_DROPS.
      if (maybe_kind == 3) begin
        for (int k = 0; k < 5; k++) count(drops_address(k), 0, 1);
        return;
      end
      definite = maybe_kind != 2;
      cause = header_drop_cause(packet);
      if (cause < 0 && !body_good(packet)) cause = packet.error_last ? DROP_ERROR : DROP_LENGTH;
      if (cause >= 0) begin
        if (definite) count_exact(drops_address(cause));
        else count(drops_address(cause), 0, 1);
      end
      if (!definite) begin
        for (int k = 0; k < 5; k++) if (k != cause) count(drops_address(k), 0, 1);
      end
      flow = lookup_flow(packet.flow_id);

      if (packet.kind == CONTROL_PACKET && packet.subtype == control_subtype && cause < 0) begin
        int first;
        int words;
        first = packet.sequence_number[7:0];
        words = (packet.length - 4) / 16;
        if (definite) count_exact(drops_address(DROP_CONTROL_TAKEN));
        else count(drops_address(DROP_CONTROL_TAKEN), 0, 1);
        for (int j = 0; j < words; j++) begin
          int frame;
          frame = (first + j) % 256;
          ring_valid[flow][frame % 64] = 1;
          ring_written[flow][frame % 64] = 1;
          ring_unknown[flow][frame % 64] = !definite;
          ring_maybe[flow][frame % 64] = 0;
          ring_tag[flow][frame % 64] = 2'(frame / 64);
          ring_data[flow][frame % 64] = control_word(packet, j);
        end
        return;
      end

      // A bad control-word packet leaves the entries it reached invalid. Which of its
      // words it reached before the error was seen is the design's, so each entry
      // keeps its committed word or becomes invalid, and its stored data is unknown.
      if (packet.kind == CONTROL_PACKET && packet.subtype == control_subtype && flow >= 0 &&
          packet.ethertype == ROE_ETHERTYPE) begin
        int first;
        int received;
        first = packet.sequence_number[7:0];
        received = packet.byte_count() - 26;
        for (int j = 0; j < 16 && 16 * j < received; j++) begin
          int entry;
          entry = ((first + j) % 256) % 64;
          if (definite) ring_maybe[flow][entry] = 1;
          else ring_unknown[flow][entry] = 1;
        end
        return;
      end

      if (packet.verdict != ACCEPTED || flow < 0) return;
      begin
        flow_window w;
        int slot;
        int d;
        w = window[flow];
        slot = packet.sequence_number[3:0];
        d = int'($signed(16'(packet.sequence_number[15:0] - w.base)));
        if (w.packet[slot] != packet || w.state[slot] != SLOT_PENDING) return;
        if (d < 0 || d > 15) return;
        if (body_good(packet)) w.state[slot] = SLOT_VALID;
        else begin
          w.state[slot] = SLOT_EMPTY;
          w.packet[slot] = null;
          w.outcome[slot] = null;
        end
      end
    endfunction

    // Whether the period event at this time may or may not reach the core
    function bit core_event_uncertain(realtime now);
      return core_in_reset ||
             (now + EVENT_DELAY_MAX > core_release_time && now < core_release_time + RESET_RELEASE_DELAY);
    endfunction

    // A basic-frame start that the bench drove into the timebase
    function period_record period_event(longint cycle, realtime now, bit [31:0] start, bit sync);
      period_record record;
      bit step;
      bit uncertain;
      bit processed;
      int frame;

      record = new();
      record.cycle = cycle;
      record.previous_cycle = last_period_cycle;
      record.start_time = now;
      record.start = start;
      if (cpri_in_reset) return null;
      if (!sync && !have_sync) return null;

      // A period that a moved tod_sync ends within 6 cycles of its start gets no
      // seek and no slots. The seek takes the newest word with its tag, so the
      // next period is found by its own word even where both have b mod 16 = 0.
      if (last_record != null)
        if (cycle - last_record.cycle <= 6) last_record.skipped = 1;
      last_record = record;

      // timebase and steps
      step = 0;
      if (sync) begin
        if (have_sync && cycle != last_sync_cycle + HYPERFRAME_CYCLES) step = 1;
        have_sync = 1;
        last_sync_cycle = cycle;
        frame_number = 0;
      end
      else frame_number = (frame_number + 1) % 256;
      if (have_start) begin
        int difference;
        difference = int'(start - last_start);
        if (difference < 259 || difference > 262) step = 1;
      end
      frame = frame_number;
      record.frame = frame;
      if (frame == 0) begin
        hyperframe_index++;
        power_history[hyperframe_index] = '{default: 0};
        power_history_known[hyperframe_index] = 1;
        power_history_epoch[hyperframe_index] = power_epoch;
      end
      last_period_cycle = cycle;

      // a period event ends playout of the previous period
      if (!core_in_reset) cut_playout(now);

      uncertain = core_event_uncertain(now);
      processed = !core_in_reset;
      for (int n = 0; n < 8; n++) window[n].fresh = 0;
      if (step) begin
        unlock_all();
        have_previous = 0;
      end
      record.first = !have_previous;

      // The core plays nothing in reset, and after it only filler with no control word.
      if (!processed) begin
        record.dont_care = 1;
        record.zero_words = 1;
        record.links[0].kind = FRAME_ZERO;
        missed_in_reset.push_back(now);
        for (int n = 0; n < 8; n++) record.links[n].kind = FRAME_ZERO;
        return record;
      end

      if (uncertain) begin
        // the core may take this event as its first or miss it
        record.dont_care = 1;
        record.zero_words = 1;
        count(EGRESS_MISSED_ADDRESS, 0, 1);
        for (int n = 0; n < 8; n++) begin
          count(link_count_address(n, LINK_FILLER), 0, 1);
          count(link_count_address(n, LINK_CONTROL_MISS), 0, 1);
          record.links[n].kind = FRAME_ANY;
        end
        if (frame == 0) power_history_known[hyperframe_index] = 0;
        previous_start = last_start;
        last_start = start;
        last_event_time = now;
        have_start = 1;
        have_previous = 1;
        return record;
      end

      for (int n = 0; n < 8; n++) begin
        link_expect expect_link;
        advance_result_e result;
        flow_window w;
        int head;
        expect_link = record.links[n];
        counting_link = expect_link;
        w = window[n];
        window_before[n] = w.copy();
        result = UNLOCKED;
        if (have_previous) result = advance_result(w, last_start, start);
        head = w.base % 16;

        expect_link.kind = FRAME_FILLER;
        if (result == RELEASED) begin
          expect_link.packet = w.packet[head];
          expect_link.outcome = w.outcome[head];
          if (w.outcome[head] != null) begin
            expect_link.kind = FRAME_EITHER;
            maybe_count(w.outcome[head], 1, link_count_address(n, LINK_PLAYED));
            maybe_count(w.outcome[head], 0, link_count_address(n, LINK_FILLER));
            maybe_count(w.outcome[head], 0, window_count_address(n, COUNT_LOST));
          end
          else begin
            expect_link.kind = FRAME_PACKET;
            count_exact(link_count_address(n, LINK_PLAYED));
          end
        end
        else count_exact(link_count_address(n, LINK_FILLER));

        case (result)
          PLAY_LATE: begin
            if (w.outcome[head] != null) begin
              maybe_count(w.outcome[head], 1, window_count_address(n, COUNT_LATE));
              maybe_count(w.outcome[head], 0, window_count_address(n, COUNT_LOST));
            end
            else count_exact(window_count_address(n, COUNT_LATE));
          end
          LOST: count_exact(window_count_address(n, COUNT_LOST));
          STAY: if (w.outcome[head] != null) fail($sformatf("flow %0d: ambiguous head stays", n));
          default: ;
        endcase
        if (result == PLAY_LATE && w.state[head] == SLOT_VALID && w.outcome[head] != null)
          fail($sformatf("flow %0d: ambiguous head is late", n));
        w.follow_head(result);
        if (result != UNLOCKED && result != STAY) begin
          w.state[head] = SLOT_EMPTY;
          w.packet[head] = null;
          w.outcome[head] = null;
          w.base++;
        end

        // control word of (link, frame)
        if (ring_unknown[n][frame % 64]) begin
          expect_link.control_known = 0;
          expect_link.control = ring_data[n][frame % 64];
          count(link_count_address(n, LINK_CONTROL_MISS), 0, 1);
          ring_valid[n][frame % 64] = 0;
          ring_unknown[n][frame % 64] = 0;
        end
        else if (ring_valid[n][frame % 64] && ring_tag[n][frame % 64] == 2'(frame / 64) &&
                 ring_maybe[n][frame % 64]) begin
          expect_link.control = ring_data[n][frame % 64];
          expect_link.control_or_zero = 1;
          expect_link.control_entry = frame % 64;
          count(link_count_address(n, LINK_CONTROL_MISS), 0, 1);
          ring_valid[n][frame % 64] = 0;
          ring_maybe[n][frame % 64] = 0;
        end
        else if (ring_valid[n][frame % 64] && ring_tag[n][frame % 64] == 2'(frame / 64)) begin
          expect_link.control = ring_data[n][frame % 64];
          expect_link.control_entry = frame % 64;
          ring_valid[n][frame % 64] = 0;
        end
        else begin
          expect_link.control = '0;
          count_exact(link_count_address(n, LINK_CONTROL_MISS));
        end

        // power of the frame's containers
        for (int c = 0; c < 8; c++) begin
          longint unsigned power;
          power = (expect_link.kind == FRAME_PACKET) ? container_power(expect_link.packet, c) : 0;
          if (expect_link.kind == FRAME_EITHER && container_power(expect_link.packet, c) != 0)
            power_history_known[hyperframe_index] = 0;
          if (frame == 0) power_history[hyperframe_index][8*n + c] = power;
          else if (power_history.exists(hyperframe_index)) power_history[hyperframe_index][8*n + c] += power;
        end
      end

      counting_link = null;
      playing_record = record;
      previous_start = last_start;
      last_start = start;
      last_event_time = now;
      have_start = 1;
      have_previous = 1;
      return record;
    endfunction

    // Next basic-frame start as the bench plans it
    function void expect_next(realtime when, bit [31:0] start);
      next_event_time = when;
      next_start = start;
    endfunction

    function bit [8:0] status_expected();
      bit [8:0] value;
      for (int n = 0; n < 8; n++) value[n] = window[n].locked;
      value[8] = have_start && !cpri_in_reset;
      return value;
    endfunction
  endclass

endpackage
