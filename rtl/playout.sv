// Basic-frame playout
module playout
  import roe_pkg::*;
#(
  parameter int POWER_LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cpri_rst_n,
  input  logic               test_enable,

  // period events
  input  logic               period_valid,
  input  logic               period_first,
  input  logic [31:0]        period_start,
  input  logic [7:0]         period_frame,
  input  logic [3:0]         period_hyperframe,

  // window operations
  output logic               play_valid,
  input  logic               play_ready,
  output logic               play_code,
  output logic [2:0]         play_flow,
  output logic [3:0]         play_slot,
  output logic [31:0]        play_start,
  output logic [31:0]        play_end,
  input  logic               play_result_valid,
  input  logic [2:0]         play_result,
  input  logic [3:0]         play_result_slot,

  // payload store read
  output logic               payload_read,
  output logic [2:0]         payload_read_flow,
  output logic [3:0]         payload_read_slot,
  output logic [2:0]         payload_read_beat,
  input  logic               payload_read_valid,
  input  logic [255:0]       payload_read_data,

  // control-word store read
  output logic               control_read,
  output logic [2:0]         control_read_link,
  output logic [7:0]         control_read_frame,
  input  logic               control_read_valid,
  input  logic               control_read_hit,
  input  logic [127:0]       control_read_data,

  // egress FIFO write
  output logic               egress_write,
  input  logic               egress_write_ready,
  output logic [255:0]       egress_write_data,
  output logic               egress_write_first,
  output logic [3:0]         egress_write_tag,

  // IQ beats to the power lanes
  output logic               lane_valid,
  input  logic               lane_ready,
  output logic [255:0]       lane_data,
  output logic [2:0]         lane_beat,
  output logic [2:0]         lane_link,
  output logic [7:0]         lane_frame,
  output logic [3:0]         lane_hyperframe,

  output logic [8*3*32-1:0]  link_counters
);

  // The next link's ADVANCE goes out when this beat of the current link is
  // written. The beat is chosen per lane count so that the result lands at
  // most 7 cycles before the next link's first write and early enough that
  // the lanes never wait at 3 lanes.
  function automatic int advance_beat(input int lanes);
    return (lanes == 3 || lanes == 8) ? 5 : 4;
  endfunction

  localparam int ADVANCE_BEAT = advance_beat(POWER_LANES);

  // output buffer entries, which keep up with the lanes at every lane count
  localparam int DEPTH = 3;
  localparam int LINE_STAGES = PAYLOAD_READ_LATENCY + 1;

  // period state
  logic [31:0] time_begin;
  logic [31:0] time_end;
  logic [7:0]  frame_number;
  logic [3:0]  hyperframe;
  logic        filler_period;
  logic        start_pending;
  logic        stopping;
  logic        work;
  logic        period_end;
  logic        period_begin;
  logic        period_stop;
  logic        halt;

  // link scheduling
  logic [2:0]  serve_link;
  logic        serve_more;
  logic        trigger;
  logic        issue;
  logic [2:0]  issue_link;
  logic        issue_filler;
  logic        issue_advance;

  // window requests
  logic        request_free;
  logic        advance_want;
  logic [2:0]  advance_link;
  logic        load_advance;
  logic [2:0]  load_advance_flow;
  logic        load_release;
  logic        release_want;
  logic [2:0]  release_flow;
  logic [3:0]  release_slot;
  logic [1:0]  advance_outstanding;
  logic        advance_taken;

  // release decisions
  logic        decision_valid;
  logic        decision_released;
  logic [3:0]  decision_slot;
  logic [2:0]  decision_link;
  logic        result_released;
  logic        decision_available;
  logic        decision_pick_released;
  logic [3:0]  decision_pick_slot;
  logic        take;
  logic        discard;

  // stopped link awaiting its RELEASE
  logic        stop_release_valid;
  logic [2:0]  stop_release_flow;
  logic [3:0]  stop_release_slot;
  logic        stop_current;

  // beat reader
  logic        read_active;
  logic [2:0]  read_link;
  logic        read_released;
  logic [3:0]  read_slot;
  logic [2:0]  read_beat;
  logic        active_now;
  logic [2:0]  link_now;
  logic        released_now;
  logic [3:0]  slot_now;
  logic [2:0]  beat_now;
  logic        issue_read;
  logic        credit;
  logic [3:0]  fill;

  // read pipeline, stage 0 drives the store
  logic [LINE_STAGES-1:0] line_valid;
  logic [LINE_STAGES-1:0] line_filler;
  logic [LINE_STAGES-1:0] line_release;
  logic [2:0]  line_link [LINE_STAGES];
  logic [2:0]  line_beat [LINE_STAGES];
  logic [3:0]  line_slot [LINE_STAGES];
  logic        line_return;
  logic        line_push;
  logic [255:0] merged;

  // control word
  logic [2:0]  control_link;
  logic [127:0] control_word;
  logic [CONTROL_READ_LATENCY-2:0] control_flight;
  logic [2:0]  control_flight_link [CONTROL_READ_LATENCY];

  // output buffer, entry 0 drives the egress FIFO and the lanes
  // Entries and link counters are written under one gated clock each, so
  // these arrays have several driving blocks.
  logic [DEPTH-1:0] entry_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0][2:0] entry_link;
  logic [DEPTH-1:0][2:0] entry_beat;
  /* verilator lint_on MULTIDRIVEN */
  logic [DEPTH:0] shift_valid;
  logic [DEPTH-1:0] push_at;
  logic        fire;

  // counters
  logic        count_event;
  logic [2:0]  count_link;
  logic        count_played;
  logic        miss_event;
  logic [2:0]  miss_link;
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][31:0] played;
  logic [7:0][31:0] fillers;
  logic [7:0][31:0] misses;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0] frame_count;
  logic [31:0] frame_count_next;
  logic [31:0] miss_count_next;

  // period start and stop
  // A cpri reset clears the egress FIFO's write side. It ends the period as
  // an event does and holds off the next, because a period left waiting
  // would be written into the empty FIFO once the reset is released.
  assign period_end = period_valid || !cpri_rst_n;
  assign period_begin = (period_valid || start_pending) && !work && cpri_rst_n;
  assign period_stop = period_end && work;
  assign halt = stopping || period_stop;

  assign work = serve_more
             || advance_want
             || play_valid
             || (advance_outstanding != 2'd0)
             || decision_valid
             || read_active
             || (line_valid != '0)
             || (entry_valid != '0)
             || release_want
             || stop_release_valid;

  always_ff @(posedge clk) begin
    if (period_valid) begin
      time_begin <= time_end;
      time_end <= period_start;
      frame_number <= period_frame;
      hyperframe <= period_hyperframe;
      filler_period <= period_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stopping <= 1'b0;
    end
    else begin
      start_pending <= cpri_rst_n && (period_stop || (start_pending && work));
      stopping <= period_stop || (stopping && work);
    end
  end

  // issue one link at the period start, the rest at a beat of the link before
  assign fire = entry_valid[0] && egress_write_ready && lane_ready;
  assign trigger = fire && (entry_beat[0] == 3'(ADVANCE_BEAT)) && serve_more;
  assign issue = period_begin || (trigger && !halt);
  assign issue_link = period_begin ? 3'd0 : serve_link;
  assign issue_filler = period_valid ? period_first : filler_period;
  assign issue_advance = issue && !issue_filler;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_link <= 3'd0;
      serve_more <= 1'b0;
    end
    else if (period_stop) begin
      serve_more <= 1'b0;
    end
    else if (issue) begin
      serve_link <= issue_link + 3'd1;
      serve_more <= (issue_link != 3'd7);
    end
  end

  // control-word read with each link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_read <= 1'b0;
    end
    else begin
      control_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      control_link <= issue_link;
    end
  end

  assign control_read_link = control_link;
  assign control_read_frame = frame_number;

  // carry each read's link to its result
  // A period cut can issue the next link before the last read returns, so
  // the miss must not take the link from control_link.
  logic control_flight_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_flight <= '0;
    end
    else begin
      control_flight <= {control_flight[CONTROL_READ_LATENCY-3:0], control_read};
    end
  end

  clock_gate u_control_flight_gate (
    .clk         (clk),
    .enable      (!rst_n || control_read || (control_flight != '0)),
    .test_enable (test_enable),
    .gated_clk   (control_flight_clk)
  );

  always_ff @(posedge control_flight_clk) begin
    control_flight_link[0] <= control_link;
    for (int i = 1; i < CONTROL_READ_LATENCY; i++) begin
      control_flight_link[i] <= control_flight_link[i-1];
    end
  end

  // keep the word, or zeros on a miss
  logic control_word_clk;

  clock_gate u_control_word_gate (
    .clk         (clk),
    .enable      (!rst_n || control_read_valid),
    .test_enable (test_enable),
    .gated_clk   (control_word_clk)
  );

  always_ff @(posedge control_word_clk) begin
    if (control_read_valid) begin
      control_word <= control_read_hit ? control_read_data : '0;
      miss_link <= control_flight_link[CONTROL_READ_LATENCY-1];
    end
  end

  // window request register, ADVANCE ahead of RELEASE
  assign request_free = !play_valid || play_ready;
  assign load_advance = (issue_advance || (advance_want && !period_end)) && request_free;
  assign load_advance_flow = advance_want ? advance_link : issue_link;
  assign load_release = !load_advance && release_want && request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      play_valid <= 1'b0;
    end
    else if (request_free) begin
      play_valid <= load_advance || load_release;
    end
  end

  always_ff @(posedge clk) begin
    if (load_advance) begin
      play_code <= PLAY_ADVANCE;
      play_flow <= load_advance_flow;
      play_start <= period_valid ? time_end : time_begin;
      play_end <= period_valid ? period_start : time_end;
    end
    else if (load_release) begin
      play_code <= PLAY_RELEASE;
      play_flow <= release_flow;
      play_slot <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_want <= 1'b0;
    end
    else if (period_stop || load_advance) begin
      advance_want <= 1'b0;
    end
    else if (issue_advance) begin
      advance_want <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      advance_link <= issue_link;
    end
  end

  // count ADVANCEs awaiting their result
  assign advance_taken = play_valid && play_ready && (play_code == PLAY_ADVANCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_outstanding <= 2'd0;
    end
    else begin
      advance_outstanding <= advance_outstanding + 2'(advance_taken) - 2'(play_result_valid);
    end
  end

  // hold a decision until the reader takes it
  assign result_released = (play_result == PLAY_RELEASED);
  assign decision_available = decision_valid || play_result_valid;
  assign decision_pick_released = decision_valid ? decision_released : result_released;
  assign decision_pick_slot = decision_valid ? decision_slot : play_result_slot;

  assign stop_current = period_stop && read_active && read_released;
  assign take = decision_available && !read_active && !halt;
  assign discard = decision_available
                && halt
                && !stop_current
                && !(decision_pick_released && stop_release_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end
    else if (take || discard) begin
      decision_valid <= 1'b0;
    end
    else if (play_result_valid || (issue && issue_filler)) begin
      decision_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_filler) begin
      decision_released <= 1'b0;
      decision_link <= issue_link;
    end
    else if (play_result_valid && !decision_valid) begin
      decision_released <= result_released;
      decision_slot <= play_result_slot;
    end
    else if (load_advance) begin
      decision_link <= load_advance_flow;
    end
  end

  // the reader serves one link at a time, beats 0 to 7
  assign active_now = read_active || take;
  assign link_now = read_active ? read_link : decision_link;
  assign released_now = read_active ? read_released : decision_pick_released;
  assign slot_now = read_active ? read_slot : decision_pick_slot;
  assign beat_now = read_active ? read_beat : 3'd0;

  always_comb begin
    fill = '0;
    for (int i = 0; i < LINE_STAGES; i++) begin
      fill = fill + 4'(line_valid[i]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      fill = fill + 4'(entry_valid[i]);
    end
  end

  assign credit = fill < 4'(DEPTH);
  assign issue_read = active_now && !halt && credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end
    else if (halt) begin
      read_active <= 1'b0;
    end
    else if (active_now) begin
      read_active <= !(issue_read && (beat_now == 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (active_now) begin
      read_link <= link_now;
      read_released <= released_now;
      read_slot <= slot_now;
      read_beat <= issue_read ? beat_now + 3'd1 : beat_now;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end
    else begin
      line_valid <= {line_valid[LINE_STAGES-2:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    line_filler[0] <= !released_now;
    line_release[0] <= released_now && (beat_now == 3'd7);
    line_link[0] <= link_now;
    line_beat[0] <= beat_now;
    line_slot[0] <= slot_now;
    for (int i = 1; i < LINE_STAGES; i++) begin
      line_filler[i] <= line_filler[i-1];
      line_release[i] <= line_release[i-1];
      line_link[i] <= line_link[i-1];
      line_beat[i] <= line_beat[i-1];
      line_slot[i] <= line_slot[i-1];
    end
  end

  assign payload_read = line_valid[0] && !line_filler[0];
  assign payload_read_flow = line_link[0];
  assign payload_read_slot = line_slot[0];
  assign payload_read_beat = line_beat[0];

  // merge the control word into beat 0, zero IQ for filler
  assign line_return = line_valid[LINE_STAGES-1];
  assign line_push = line_return && !halt;

  always_comb begin
    merged = line_filler[LINE_STAGES-1] ? '0 : payload_read_data;
    if (line_beat[LINE_STAGES-1] == 3'd0) begin
      merged[127:0] = control_word;
    end
  end

  // RELEASE after the last beat is back, or after a stop once reads drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_want <= 1'b0;
    end
    else if (line_return && line_release[LINE_STAGES-1]) begin
      release_want <= 1'b1;
    end
    else if (stop_release_valid && (line_valid == '0) && !release_want) begin
      release_want <= 1'b1;
    end
    else if (load_release) begin
      release_want <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_return && line_release[LINE_STAGES-1]) begin
      release_flow <= line_link[LINE_STAGES-1];
      release_slot <= line_slot[LINE_STAGES-1];
    end
    else if (stop_release_valid && (line_valid == '0) && !release_want) begin
      release_flow <= stop_release_flow;
      release_slot <= stop_release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_release_valid <= 1'b0;
    end
    else if (stop_current || (discard && decision_pick_released)) begin
      stop_release_valid <= 1'b1;
    end
    else if (stop_release_valid && (line_valid == '0) && !release_want) begin
      stop_release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stop_current) begin
      stop_release_flow <= read_link;
      stop_release_slot <= read_slot;
    end
    else if (discard && decision_pick_released) begin
      stop_release_flow <= decision_link;
      stop_release_slot <= decision_pick_slot;
    end
  end

  // output buffer, shifted toward entry 0
  assign shift_valid = {1'b0, entry_valid} >> fire;
  assign push_at = {DEPTH{line_push}} & ~shift_valid[DEPTH-1:0] & {shift_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n || period_stop) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= shift_valid[DEPTH-1:0] | push_at;
    end
  end

  // gate each entry on its push or shift
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!rst_n || entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      assign entry_load = push_at[i] || fire;

      always_ff @(posedge entry_clk) begin
        if (push_at[i]) begin
          entry_data[i] <= merged;
          entry_link[i] <= line_link[LINE_STAGES-1];
          entry_beat[i] <= line_beat[LINE_STAGES-1];
        end
        else if (fire) begin
          entry_data[i] <= entry_data[i+1];
          entry_link[i] <= entry_link[i+1];
          entry_beat[i] <= entry_beat[i+1];
        end
      end
    end
    else begin : g_last
      assign entry_load = push_at[i];

      always_ff @(posedge entry_clk) begin
        if (push_at[i]) begin
          entry_data[i] <= merged;
          entry_link[i] <= line_link[LINE_STAGES-1];
          entry_beat[i] <= line_beat[LINE_STAGES-1];
        end
      end
    end
  end

  // write a beat only when both the FIFO and the lanes take it
  assign egress_write = entry_valid[0] && lane_ready;
  assign egress_write_data = entry_data[0];
  assign egress_write_first = (entry_link[0] == 3'd0) && (entry_beat[0] == 3'd0);
  assign egress_write_tag = frame_number[3:0];

  assign lane_valid = entry_valid[0] && egress_write_ready;
  assign lane_data = entry_data[0];
  assign lane_beat = entry_beat[0];
  assign lane_link = entry_link[0];
  assign lane_frame = frame_number;
  assign lane_hyperframe = hyperframe;

  // count frames at the start of each link, misses at the control word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= 1'b0;
      miss_event <= 1'b0;
    end
    else begin
      count_event <= take;
      miss_event <= control_read_valid && !control_read_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      count_link <= decision_link;
      count_played <= decision_pick_released;
    end
  end

  assign frame_count = count_played ? played[count_link] : fillers[count_link];
  assign frame_count_next = frame_count + 32'd1;
  assign miss_count_next = misses[miss_link] + 32'd1;

  // gate each link's counters on their own events
  for (genvar n = 0; n < 8; n++) begin : g_link
    logic played_clk;
    logic fillers_clk;
    logic misses_clk;

    clock_gate u_played_gate (
      .clk         (clk),
      .enable      (!rst_n || (count_event && count_played && (count_link == 3'(n)))),
      .test_enable (test_enable),
      .gated_clk   (played_clk)
    );

    clock_gate u_fillers_gate (
      .clk         (clk),
      .enable      (!rst_n || (count_event && !count_played && (count_link == 3'(n)))),
      .test_enable (test_enable),
      .gated_clk   (fillers_clk)
    );

    clock_gate u_misses_gate (
      .clk         (clk),
      .enable      (!rst_n || (miss_event && (miss_link == 3'(n)))),
      .test_enable (test_enable),
      .gated_clk   (misses_clk)
    );

    always_ff @(posedge played_clk) begin
      if (!rst_n) begin
        played[n] <= '0;
      end
      else begin
        played[n] <= frame_count_next;
      end
    end

    always_ff @(posedge fillers_clk) begin
      if (!rst_n) begin
        fillers[n] <= '0;
      end
      else begin
        fillers[n] <= frame_count_next;
      end
    end

    always_ff @(posedge misses_clk) begin
      if (!rst_n) begin
        misses[n] <= '0;
      end
      else begin
        misses[n] <= miss_count_next;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      link_counters[32*(3*n) +: 32] = played[n];
      link_counters[32*(3*n+1) +: 32] = fillers[n];
      link_counters[32*(3*n+2) +: 32] = misses[n];
    end
  end

  // Cycles from a link's decision to its last write, leaving out cycles in
  // which the egress FIFO is full. These registers feed assertions only.
  logic [5:0] check_time;
  logic [5:0] check_stamp [2];
  logic [5:0] check_elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_time <= '0;
    end
    else if (egress_write_ready) begin
      check_time <= check_time + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_filler) begin
      check_stamp[issue_link[0]] <= check_time;
    end
    else if (play_result_valid) begin
      check_stamp[decision_link[0]] <= check_time;
    end
  end

  assign check_elapsed = check_time - check_stamp[entry_link[0][0]];

  // Each check also requires rst_n, so that it stays vacuous while rst_n is
  // still unknown in a four-state run, before the reset synchronizer fills.

  link_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && fire && (entry_beat[0] == 3'd7) |-> check_elapsed < 6'd32);

  read_return: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> payload_read_valid == (line_return && !line_filler[LINE_STAGES-1]));

  one_advance: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> advance_outstanding < 2'd2);

  one_release: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && line_return && line_release[LINE_STAGES-1] |-> !release_want);

  one_decision: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && load_advance |-> !decision_valid);

  request_stable: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && play_valid && !play_ready |=> play_valid && $stable(play_code) && $stable(play_flow));

endmodule
