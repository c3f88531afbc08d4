// RoE packet building
`timescale 1ns/1ps

// Turn off width and delay lint for the bench, which mixes widths and uses variable delays.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
/* verilator lint_off SIDEEFFECT */
package packet_pkg;

  localparam bit [15:0] ROE_ETHERTYPE = 16'hFC3D;
  localparam int DATA_LENGTH = 244;
  localparam int DATA_BYTES = 266;
  localparam int IQ_BYTES = 240;

  typedef bit [127:0] word128_t;
  typedef bit [255:0] word256_t;

  // xorshift64* generator, the same sequence in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next32());
    endfunction

    function bit [31:0] next32();
      bit [127:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {DATA_PACKET, CONTROL_PACKET} packet_kind_e;

  // One AXI4-Stream beat
  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    bit         user;
  } beat_t;

  class roe_packet;
    static int next_id = 0;

    int id;
    packet_kind_e kind;
    int flow;
    bit [15:0] ethertype = ROE_ETHERTYPE;
    bit [7:0] subtype;
    bit [7:0] flow_id;
    bit [15:0] length;
    bit [31:0] sequence_number;
    bit [31:0] presentation;
    byte unsigned payload[];
    int truncate_bytes = 0;
    int extra_bytes = 0;
    bit error_last = 0;

    // mac_tkeep of one beat before the last cut to its low bytes, which the
    // interface does not allow; the lanes above may carry zero data or not
    int keep_beat = -1;
    int keep_bytes = 64;
    bit keep_zero_data = 0;
    bit bus_read = 0;

    // idle mac cycles inserted after the given beat
    int pause_after_beat = -1;
    int pause_cycles = 0;

    // scheduling and bookkeeping
    realtime earliest_start = 0;
    real send_offset = -1;
    realtime start_time = -1;
    realtime end_time = -1;
    bit allow_maybe = 0;
    bit expect_drop = 0;
    bit send_in_reset = 0;
    bit race_advance = 0;
    bit lock_across_step = 0;
    bit pending_at_event = 0;
    int verdict = 0;
    int lock_straddle = 0;

    function new();
      id = next_id;
      next_id++;
    endfunction

    function int byte_count();
      return 26 + payload.size() - truncate_bytes + extra_bytes;
    endfunction

    function int beat_count();
      return (byte_count() + 63) / 64;
    endfunction

    // frame byte i
    function byte unsigned frame_byte(int i);
      case (i)
        12: return ethertype[15:8];
        13: return ethertype[7:0];
        14: return subtype;
        15: return flow_id;
        16: return length[15:8];
        17: return length[7:0];
        18: return sequence_number[31:24];
        19: return sequence_number[23:16];
        20: return sequence_number[15:8];
        21: return sequence_number[7:0];
        22: return presentation[31:24];
        23: return presentation[23:16];
        24: return presentation[15:8];
        25: return presentation[7:0];
        default: begin
          if (i < 6) return 8'h02 + i;
          if (i < 12) return 8'h40 + i;
          if (i >= 26 + payload.size()) return 8'hA5;
          return payload[i - 26];
        end
      endcase
    endfunction

    function beat_t beat(int index);
      beat_t result;
      int total;
      total = byte_count();
      result = '0;
      for (int lane = 0; lane < 64; lane++) begin
        int position;
        position = index * 64 + lane;
        if (position < total) begin
          result.data[8*lane +: 8] = frame_byte(position);
          result.keep[lane] = 1'b1;
        end
      end
      result.last = (index == beat_count() - 1);
      if (index == keep_beat && !result.last) begin
        for (int lane = keep_bytes; lane < 64; lane++) begin
          result.keep[lane] = 1'b0;
          if (keep_zero_data) result.data[8*lane +: 8] = 8'h00;
        end
      end
      result.user = result.last && error_last;
      return result;
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s flow %0d seq 0x%08h pt 0x%08h, sent %0.1f to %0.1f ns)", id,
                       kind == DATA_PACKET ? "data" : "control", flow, sequence_number, presentation,
                       start_time, end_time);
    endfunction
  endclass

  // Build a data packet with random IQ
  function automatic roe_packet make_data(random_source source, int flow, bit [7:0] flow_id,
                                          bit [7:0] subtype, bit [31:0] sequence_number,
                                          bit [31:0] presentation);
    roe_packet packet;
    packet = new();
    packet.kind = DATA_PACKET;
    packet.flow = flow;
    packet.flow_id = flow_id;
    packet.subtype = subtype;
    packet.length = DATA_LENGTH;
    packet.sequence_number = sequence_number;
    packet.presentation = presentation;
    packet.payload = new[IQ_BYTES];
    for (int i = 0; i < IQ_BYTES; i++) packet.payload[i] = source.next32() & 8'hFF;
    return packet;
  endfunction

  // Build a control-word packet for frames first_frame onwards
  function automatic roe_packet make_control(random_source source, int link, bit [7:0] flow_id,
                                             bit [7:0] subtype, bit [31:0] sequence_number,
                                             int words);
    roe_packet packet;
    packet = new();
    packet.kind = CONTROL_PACKET;
    packet.flow = link;
    packet.flow_id = flow_id;
    packet.subtype = subtype;
    packet.length = 16'(4 + 16 * words);
    packet.sequence_number = sequence_number;
    packet.presentation = source.next32();
    packet.payload = new[16 * words];
    for (int i = 0; i < 16 * words; i++) packet.payload[i] = source.next32() & 8'hFF;
    return packet;
  endfunction

  // IQ word w (1 to 15) of a data packet
  function automatic word128_t iq_word(roe_packet packet, int w);
    word128_t word;
    for (int k = 0; k < 16; k++) word[8*k +: 8] = packet.payload[16*(w-1) + k];
    return word;
  endfunction

  // Control word j of a control-word packet
  function automatic word128_t control_word(roe_packet packet, int j);
    word128_t word;
    for (int k = 0; k < 16; k++) word[8*k +: 8] = packet.payload[16*j + k];
    return word;
  endfunction

  // East word j (0 to 7) of a basic frame; a null packet gives zero IQ
  function automatic word256_t east_word(word128_t control, roe_packet packet, int j);
    word128_t low;
    word128_t high;
    low = '0;
    high = '0;
    if (j == 0) low = control;
    if (packet != null) begin
      if (j != 0) low = iq_word(packet, 2*j);
      high = iq_word(packet, 2*j + 1);
    end
    return {high, low};
  endfunction

  // Power of container c (samples 8c to 8c+7) of a data packet
  function automatic longint unsigned container_power(roe_packet packet, int container);
    longint unsigned total;
    total = 0;
    if (packet == null) return 0;
    for (int s = 8 * container; s < 8 * container + 8; s++) begin
      bit [29:0] sample;
      logic signed [14:0] in_phase;
      logic signed [14:0] quadrature;
      longint signed i_value;
      longint signed q_value;
      for (int bit_index = 0; bit_index < 30; bit_index++) begin
        int position;
        position = 30 * s + bit_index;
        sample[bit_index] = packet.payload[position / 8][position % 8];
      end
      in_phase = sample[14:0];
      quadrature = sample[29:15];
      i_value = in_phase;
      q_value = quadrature;
      total += longint'(i_value * i_value + q_value * q_value);
    end
    return total;
  endfunction

endpackage
