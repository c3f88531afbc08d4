// Playout payload reads across link boundaries
`timescale 1ns/1ps

module payload_link_tb;
  import roe_pkg::*;

  parameter int POWER_LANES = 4;

  localparam int PERIOD_CYCLES = 260;
  localparam int PERIODS = 10;
  localparam int RESULT_DELAY_MAX = 3;

  // The window answers an ADVANCE one cycle after the handshake in most
  // periods, two cycles sooner than the reorder manager. Only then can the
  // next link's beat 0 be read right after beat 7 of the link before.
  function automatic int result_delay(int period);
    return (period == 5 || period == 6) ? 3 : 1;
  endfunction

  // lanes take a beat in every cycle, or at POWER_LANES x 30 bits a cycle
  function automatic bit lanes_paced(int period);
    return period >= 7;
  endfunction

  // RELEASED on most links, a filler result on a few
  function automatic logic [2:0] planned_result(int period, int link);
    case ((period * 3 + link) % 11)
      4: return PLAY_LOST;
      7: return PLAY_STAY;
      default: return PLAY_RELEASED;
    endcase
  endfunction

  function automatic logic [3:0] planned_slot(int period, int link);
    return 4'((period * 5 + link * 3) % 16);
  endfunction

  // control words miss on a few links
  function automatic bit planned_hit(int period, int link);
    return ((period + link) % 9) != 3;
  endfunction

  function automatic logic [255:0] store_word(logic [2:0] flow, logic [3:0] slot, logic [2:0] beat);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = {8'hA5, 5'(i), flow, slot, beat, 9'(flow * 37 + slot * 11 + beat * 5 + i)};
    end
    if (beat == 3'd0) word[127:0] = '0;
    return word;
  endfunction

  function automatic logic [127:0] control_content(logic [2:0] link, logic [7:0] frame);
    return {32'hC0DE_0000 | 32'(link), 24'(frame), 8'(link), 64'h0123_4567_89AB_CDEF ^ {8{frame}}};
  endfunction

  logic clk = 0;
  logic rst_n = 0;
  logic cpri_rst_n = 1;

  logic               period_valid = 0;
  logic               period_first = 0;
  logic [31:0]        period_start = '0;
  logic [7:0]         period_frame = '0;
  logic [3:0]         period_hyperframe = '0;

  logic               play_valid;
  logic               play_ready;
  logic               play_code;
  logic [2:0]         play_flow;
  logic [3:0]         play_slot;
  logic [31:0]        play_start;
  logic [31:0]        play_end;
  logic               play_result_valid;
  logic [2:0]         play_result;
  logic [3:0]         play_result_slot;

  logic               payload_read;
  logic [2:0]         payload_read_flow;
  logic [3:0]         payload_read_slot;
  logic [2:0]         payload_read_beat;
  logic               payload_read_valid;
  logic [255:0]       payload_read_data;

  logic               control_read;
  logic [2:0]         control_read_link;
  logic [7:0]         control_read_frame;
  logic               control_read_valid;
  logic               control_read_hit;
  logic [127:0]       control_read_data;

  logic               egress_write;
  logic               egress_write_ready;
  logic [255:0]       egress_write_data;
  logic               egress_write_first;
  logic [3:0]         egress_write_tag;

  logic               lane_valid;
  logic               lane_ready;
  logic [255:0]       lane_data;
  logic [2:0]         lane_beat;
  logic [2:0]         lane_link;
  logic [7:0]         lane_frame;
  logic [3:0]         lane_hyperframe;

  logic [8*3*32-1:0]  link_counters;

  playout #(
    .POWER_LANES (POWER_LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cpri_rst_n          (cpri_rst_n),
    .test_enable         (1'b0),
    .period_valid        (period_valid),
    .period_first        (period_first),
    .period_start        (period_start),
    .period_frame        (period_frame),
    .period_hyperframe   (period_hyperframe),
    .play_valid          (play_valid),
    .play_ready          (play_ready),
    .play_code           (play_code),
    .play_flow           (play_flow),
    .play_slot           (play_slot),
    .play_start          (play_start),
    .play_end            (play_end),
    .play_result_valid   (play_result_valid),
    .play_result         (play_result),
    .play_result_slot    (play_result_slot),
    .payload_read        (payload_read),
    .payload_read_flow   (payload_read_flow),
    .payload_read_slot   (payload_read_slot),
    .payload_read_beat   (payload_read_beat),
    .payload_read_valid  (payload_read_valid),
    .payload_read_data   (payload_read_data),
    .control_read        (control_read),
    .control_read_link   (control_read_link),
    .control_read_frame  (control_read_frame),
    .control_read_valid  (control_read_valid),
    .control_read_hit    (control_read_hit),
    .control_read_data   (control_read_data),
    .egress_write        (egress_write),
    .egress_write_ready  (egress_write_ready),
    .egress_write_data   (egress_write_data),
    .egress_write_first  (egress_write_first),
    .egress_write_tag    (egress_write_tag),
    .lane_valid          (lane_valid),
    .lane_ready          (lane_ready),
    .lane_data           (lane_data),
    .lane_beat           (lane_beat),
    .lane_link           (lane_link),
    .lane_frame          (lane_frame),
    .lane_hyperframe     (lane_hyperframe),
    .link_counters       (link_counters)
  );

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("PAYLOAD LINK FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] payload-link: %s", $realtime, message);
  endfunction

  always #0.5 clk = ~clk;

  // plan of the current period
  int period = -1;
  logic [31:0] period_begin_time;
  logic [31:0] period_end_time;
  logic [2:0] next_advance;
  logic [2:0] next_control;
  bit [7:0] played_planned;
  int played_total[8];
  int fillers_total[8];
  int misses_total[8];

  typedef struct {
    logic [2:0] flow;
    logic [3:0] slot;
    logic [2:0] beat;
  } read_t;

  typedef struct {
    logic [255:0] data;
    logic [2:0] link;
    logic [2:0] beat;
  } word_t;

  read_t expected_reads[$];
  word_t expected_words[$];
  read_t awaiting_release[$];

  // words of one link, as the egress FIFO must receive them
  task automatic plan_link(int link, bit released, logic [3:0] slot);
    logic [127:0] control;
    control = planned_hit(period, link) ? control_content(3'(link), period_frame) : '0;
    for (int beat = 0; beat < 8; beat++) begin
      word_t word;
      word.link = 3'(link);
      word.beat = 3'(beat);
      word.data = released ? store_word(3'(link), slot, 3'(beat)) : '0;
      if (beat == 0) word.data[127:0] = control;
      expected_words.push_back(word);
      if (released) expected_reads.push_back('{flow: 3'(link), slot: slot, beat: 3'(beat)});
    end
    if (released) begin
      played_total[link]++;
      awaiting_release.push_back('{flow: 3'(link), slot: slot, beat: 3'd7});
    end
    else begin
      fillers_total[link]++;
    end
    if (!planned_hit(period, link)) misses_total[link]++;
  endtask

  // window: ADVANCE results after the period's delay, RELEASE checked
  logic [RESULT_DELAY_MAX-1:0] result_pipe = '0;
  logic [2:0] result_kind [RESULT_DELAY_MAX];
  logic [3:0] result_slot [RESULT_DELAY_MAX];
  int delay_now;

  assign play_ready = rst_n;
  assign delay_now = (period > 0) ? result_delay(period) : 1;
  assign play_result_valid = result_pipe[delay_now-1];
  assign play_result = result_kind[delay_now-1];
  assign play_result_slot = result_slot[delay_now-1];

  always @(posedge clk) begin
    logic advance;
    logic [2:0] kind;
    logic [3:0] slot;
    advance = 0;
    kind = PLAY_LOST;
    slot = '0;
    if (rst_n && play_valid && play_ready && play_code == PLAY_ADVANCE) begin
      advance = 1;
      kind = planned_result(period, play_flow);
      slot = planned_slot(period, play_flow);
      if (play_flow != next_advance)
        fail($sformatf("ADVANCE of flow %0d, expected flow %0d", play_flow, next_advance));
      if (play_start !== period_begin_time || play_end !== period_end_time)
        fail($sformatf("ADVANCE of flow %0d over [%0d, %0d), expected [%0d, %0d)", play_flow, play_start, play_end,
                       period_begin_time, period_end_time));
      plan_link(play_flow, kind == PLAY_RELEASED, slot);
      next_advance <= play_flow + 3'd1;
    end
    if (rst_n && play_valid && play_ready && play_code == PLAY_RELEASE) begin
      if (awaiting_release.size() == 0 || awaiting_release[0].flow != play_flow || awaiting_release[0].slot != play_slot)
        fail($sformatf("RELEASE of flow %0d slot %0d, none expected there", play_flow, play_slot));
      else
        void'(awaiting_release.pop_front());
    end
    result_pipe <= {result_pipe[RESULT_DELAY_MAX-2:0], advance};
    result_kind[0] <= kind;
    result_slot[0] <= slot;
    for (int i = 1; i < RESULT_DELAY_MAX; i++) begin
      result_kind[i] <= result_kind[i-1];
      result_slot[i] <= result_slot[i-1];
    end
  end

  // payload store, data PAYLOAD_READ_LATENCY cycles after the read
  logic [PAYLOAD_READ_LATENCY-1:0] read_pipe = '0;
  logic [255:0] read_data_pipe [PAYLOAD_READ_LATENCY];
  logic last_read = 0;
  logic [2:0] last_read_flow;
  logic [2:0] last_read_beat;

  assign payload_read_valid = read_pipe[PAYLOAD_READ_LATENCY-1];
  assign payload_read_data = read_data_pipe[PAYLOAD_READ_LATENCY-1];

  always @(posedge clk) begin
    read_t wanted;
    if (rst_n && payload_read) begin
      if (expected_reads.size() == 0) begin
        fail($sformatf("payload read of flow %0d slot %0d beat %0d, none expected", payload_read_flow,
                       payload_read_slot, payload_read_beat));
      end
      else begin
        wanted = expected_reads.pop_front();
        if (payload_read_flow !== wanted.flow || payload_read_slot !== wanted.slot || payload_read_beat !== wanted.beat)
          fail($sformatf("payload read of flow %0d slot %0d beat %0d, expected flow %0d slot %0d beat %0d%s",
                         payload_read_flow, payload_read_slot, payload_read_beat, wanted.flow, wanted.slot,
                         wanted.beat, (last_read && last_read_beat == 3'd7 && wanted.beat == 3'd0)
                         ? $sformatf(", right after beat 7 of flow %0d", last_read_flow) : ""));
      end
    end
    last_read <= rst_n && payload_read;
    last_read_flow <= payload_read_flow;
    last_read_beat <= payload_read_beat;
    read_pipe <= {read_pipe[PAYLOAD_READ_LATENCY-2:0], rst_n && payload_read};
    read_data_pipe[0] <= store_word(payload_read_flow, payload_read_slot, payload_read_beat);
    for (int i = 1; i < PAYLOAD_READ_LATENCY; i++) read_data_pipe[i] <= read_data_pipe[i-1];
  end

  // control-word store, CONTROL_READ_LATENCY cycles after the read
  logic [CONTROL_READ_LATENCY-1:0] control_pipe = '0;
  logic control_hit_pipe [CONTROL_READ_LATENCY];
  logic [127:0] control_data_pipe [CONTROL_READ_LATENCY];

  assign control_read_valid = control_pipe[CONTROL_READ_LATENCY-1];
  assign control_read_hit = control_hit_pipe[CONTROL_READ_LATENCY-1];
  assign control_read_data = control_data_pipe[CONTROL_READ_LATENCY-1];

  always @(posedge clk) begin
    if (rst_n && control_read) begin
      if (control_read_link != next_control || control_read_frame != period_frame)
        fail($sformatf("control word read of link %0d frame %0d, expected link %0d frame %0d", control_read_link,
                       control_read_frame, next_control, period_frame));
      next_control <= control_read_link + 3'd1;
    end
    control_pipe <= {control_pipe[CONTROL_READ_LATENCY-2:0], rst_n && control_read};
    control_hit_pipe[0] <= planned_hit(period, control_read_link);
    control_data_pipe[0] <= planned_hit(period, control_read_link) ? control_content(control_read_link, control_read_frame)
                                                                    : 128'(32'hDEAD_BEEF);
    for (int i = 1; i < CONTROL_READ_LATENCY; i++) begin
      control_hit_pipe[i] <= control_hit_pipe[i-1];
      control_data_pipe[i] <= control_data_pipe[i-1];
    end
  end

  // Count the payload reads at which the two line stages hold different
  // links. This is the only probe inside playout, and it checks nothing.
  int links_differ = 0;

  always @(posedge clk) begin
    if (rst_n && payload_read && dut.line_link[0] != dut.line_link[1]) links_differ++;
  end

  // lanes, paced by a bit budget in some periods
  int lane_bits = 0;

  assign egress_write_ready = 1'b1;
  assign lane_ready = !lanes_paced(period) || lane_bits >= 256;

  always @(posedge clk) begin
    int bits;
    bits = lane_bits + 30 * POWER_LANES;
    if (lane_valid && lane_ready) bits -= 256;
    lane_bits <= (bits > 512) ? 512 : bits;
  end

  // egress FIFO, every word against the plan
  int words_seen = 0;

  always @(posedge clk) begin
    word_t wanted;
    if (rst_n && egress_write && egress_write_ready) begin
      words_seen++;
      if (expected_words.size() == 0) begin
        fail($sformatf("egress word of link %0d beat %0d, none expected", lane_link, lane_beat));
      end
      else begin
        wanted = expected_words.pop_front();
        if (lane_link !== wanted.link || lane_beat !== wanted.beat)
          fail($sformatf("egress word of link %0d beat %0d, expected link %0d beat %0d", lane_link, lane_beat,
                         wanted.link, wanted.beat));
        else if (egress_write_data !== wanted.data)
          fail($sformatf("egress word of link %0d beat %0d holds %h in bits 255:224, expected %h", lane_link,
                         lane_beat, egress_write_data[255:224], wanted.data[255:224]));
        if (egress_write_first !== (wanted.link == 3'd0 && wanted.beat == 3'd0))
          fail($sformatf("first-word mark %b on link %0d beat %0d", egress_write_first, wanted.link, wanted.beat));
        if (egress_write_tag !== period_frame[3:0])
          fail($sformatf("tag %0d on a word of frame %0d", egress_write_tag, period_frame));
      end
    end
  end

  // read the three counters of one link
  function automatic logic [31:0] link_count(int link, int index);
    return link_counters[32*(3*link+index) +: 32];
  endfunction

  initial begin
    int timestamp;
    note($sformatf("playout at %0d lanes, %0d periods of %0d cycles", POWER_LANES, PERIODS, PERIOD_CYCLES));
    repeat (8) @(posedge clk);
    rst_n <= 1;
    repeat (4) @(posedge clk);

    timestamp = 1000;
    for (int p = 0; p < PERIODS; p++) begin
      int words_before;
      int differ_before;
      words_before = words_seen;
      differ_before = links_differ;
      if (expected_words.size() != 0 || expected_reads.size() != 0 || awaiting_release.size() != 0)
        fail($sformatf("%0d words, %0d reads and %0d RELEASEs of period %0d still missing at the next period event",
                       expected_words.size(), expected_reads.size(), awaiting_release.size(), period));
      expected_words.delete();
      expected_reads.delete();
      awaiting_release.delete();

      // period event
      period <= p;
      period_valid <= 1;
      period_first <= (p == 0);
      period_start <= 32'(timestamp);
      period_frame <= 8'(p + 40);
      period_hyperframe <= 4'd2;
      period_begin_time <= period_end_time;
      period_end_time <= 32'(timestamp);
      next_advance <= 3'd0;
      next_control <= 3'd0;
      @(posedge clk);
      period_valid <= 0;
      period_first <= 0;

      // the first period after a reset plays filler without ADVANCE
      if (p == 0) begin
        for (int link = 0; link < 8; link++) plan_link(link, 0, '0);
      end

      repeat (PERIOD_CYCLES - 1) @(posedge clk);
      timestamp += PERIOD_CYCLES;
      note($sformatf("period %0d: result delay %0d, lanes %s, %0d words written, %0d payload reads with the line stages on different links",
                     p, (p > 0) ? result_delay(p) : 0, lanes_paced(p) ? "paced" : "always ready",
                     words_seen - words_before, links_differ - differ_before));
    end

    if (expected_words.size() != 0 || expected_reads.size() != 0 || awaiting_release.size() != 0)
      fail($sformatf("%0d words, %0d reads and %0d RELEASEs of the last period missing", expected_words.size(),
                     expected_reads.size(), awaiting_release.size()));

    // counters of every link
    for (int link = 0; link < 8; link++) begin
      if (link_count(link, 0) != played_total[link] || link_count(link, 1) != fillers_total[link] ||
          link_count(link, 2) != misses_total[link])
        fail($sformatf("link %0d counts %0d played, %0d filler, %0d missed, expected %0d, %0d, %0d", link,
                       link_count(link, 0), link_count(link, 1), link_count(link, 2), played_total[link],
                       fillers_total[link], misses_total[link]));
    end

    // the case must have been reached
    note($sformatf("%0d words written, %0d payload reads with the line stages on different links", words_seen,
                   links_differ));
    if (links_differ == 0) fail("no payload read came with the line stages on different links");

    if (failures > 0) $display("PAYLOAD LINK FAIL (%0d failures)", failures);
    else $display("PAYLOAD LINK PASS");
    $finish;
  end

  initial begin
    #(PERIOD_CYCLES * (PERIODS + 2) + 100);
    $display("PAYLOAD LINK FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
