// Reorder window and accept pipeline
module reorder_manager
  import roe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [4:0]              tolerance,
  input  logic                    period_valid,
  input  logic [31:0]             period_start,
  input  logic                    running,
  input  logic                    unlock_all,

  // parser operations
  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [1:0]              op_code,
  input  logic [2:0]              op_flow,
  input  logic [15:0]             op_seq,
  input  logic [31:0]             op_time,
  output logic                    op_result_valid,
  output logic [2:0]              op_result,
  output logic [3:0]              op_result_slot,

  // playout operations
  input  logic                    play_valid,
  output logic                    play_ready,
  input  logic                    play_code,
  input  logic [2:0]              play_flow,
  input  logic [3:0]              play_slot,
  input  logic [31:0]             play_start,
  input  logic [31:0]             play_end,
  output logic                    play_result_valid,
  output logic [2:0]              play_result,
  output logic [3:0]              play_result_slot,

  // counters and status
  output logic [FLOWS*4*32-1:0]   flow_counters,
  output logic [FLOWS-1:0]        flow_locked,
  output logic [31:0]             protocol_errors
);

  // slot states
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // LOCK thresholds, k periods of 260.42 ns rounded up to whole ns. S is a
  // whole-ns time of day, so k periods after S can lie up to ceil(k P) ns
  // later, and rounding up never places a packet in a later period than its
  // ADVANCE would. Entry 16 is the first lead that is out of window.
  localparam logic [16:1][12:0] PERIOD_THRESHOLD = {
    13'd4167, 13'd3907, 13'd3646, 13'd3386, 13'd3125, 13'd2865, 13'd2605, 13'd2344,
    13'd2084, 13'd1823, 13'd1563, 13'd1303, 13'd1042, 13'd782, 13'd521, 13'd261
  };

  // counter kinds
  localparam int KIND_LOST = 0;
  localparam int KIND_LATE = 1;
  localparam int KIND_DUPLICATE = 2;
  localparam int KIND_BEYOND = 3;

  // Window table. Each flow's slice is written under its own gated clock, so
  // the lint check for one register on several clocks is off here.
  /* verilator lint_off MULTIDRIVEN */
  logic [FLOWS-1:0][15:0]            window_base;
  logic [FLOWS-1:0]                  window_locked;
  logic [FLOWS-1:0]                  window_late_head;
  logic [FLOWS-1:0][3:0]             window_rejects;
  logic [FLOWS-1:0][SLOTS-1:0][1:0]  window_state;
  logic [FLOWS-1:0][SLOTS-1:0][15:0] window_time;
  /* verilator lint_on MULTIDRIVEN */

  // give playout priority
  logic take_play;
  logic take_op;

  assign play_ready = rst_n;
  assign op_ready = rst_n & ~play_valid;
  assign take_play = play_valid & play_ready;
  assign take_op = op_valid & op_ready;

  // take the differences that need no table entry
  logic [31:0] op_offset;
  logic [15:0] stay_bound;
  logic [15:0] late_bound;

  assign op_offset = op_time - period_start;
  assign stay_bound = play_end[15:0] - 16'(tolerance);
  assign late_bound = play_start[15:0] - 16'(tolerance);

  // stage 1 operation register
  logic        s1_accept;
  logic        s1_commit;
  logic        s1_cancel;
  logic        s1_advance;
  logic        s1_release;
  logic        s1_valid;
  logic [2:0]  s1_flow;
  logic [FLOWS-1:0] s1_flow_select;
  logic [15:0] s1_seq;
  logic [15:0] s1_time;
  logic [31:0] s1_offset;
  logic [15:0] s1_stay_bound;
  logic [15:0] s1_late_bound;
  logic        s1_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_accept <= 1'b0;
      s1_commit <= 1'b0;
      s1_cancel <= 1'b0;
      s1_advance <= 1'b0;
      s1_release <= 1'b0;
    end
    else begin
      s1_accept <= take_op && op_code == OP_ACCEPT;
      s1_commit <= take_op && op_code == OP_COMMIT;
      s1_cancel <= take_op && op_code == OP_CANCEL;
      s1_advance <= take_play && play_code == PLAY_ADVANCE;
      s1_release <= take_play && play_code == PLAY_RELEASE;
    end
  end

  assign s1_valid = s1_accept | s1_commit | s1_cancel | s1_advance | s1_release;

  always_ff @(posedge clk) begin
    if (take_play) begin
      s1_flow <= play_flow;
      s1_flow_select <= FLOWS'(1) << play_flow;
      s1_seq <= {12'd0, play_slot};
      s1_stay_bound <= stay_bound;
      s1_late_bound <= late_bound;
    end
    else if (take_op) begin
      s1_flow <= op_flow;
      s1_flow_select <= FLOWS'(1) << op_flow;
      s1_seq <= op_seq;
    end
  end

  // gate the fields that only the parser loads
  logic s1_op_clk;

  clock_gate u_s1_op_gate (
    .clk         (clk),
    .enable      (!rst_n || take_op),
    .test_enable (test_enable),
    .gated_clk   (s1_op_clk)
  );

  // take_op never meets take_play, because op_ready excludes play_valid
  always_ff @(posedge s1_op_clk) begin
    if (take_op) begin
      s1_time <= op_time[15:0];
      s1_offset <= op_offset;
      s1_running <= running;
    end
  end

  // stage 1: read the entry and take differences

  // stage 2 registers, declared here for the forwarding
  logic                   s2_accept;
  logic                   s2_commit;
  logic                   s2_cancel;
  logic                   s2_advance;
  logic                   s2_release;
  logic                   s2_valid;
  logic [2:0]             s2_flow;
  logic [15:0]            s2_seq;
  logic [15:0]            s2_time;
  logic [15:0]            s2_base;
  logic                   s2_locked;
  logic                   s2_late_head;
  logic [3:0]             s2_rejects;
  logic [SLOTS-1:0][1:0]  s2_state;
  logic                   s2_window_late;
  logic                   s2_window_beyond;
  logic                   s2_lock_late;
  logic                   s2_lock_beyond;
  logic [3:0]             s2_lock_steps;
  logic                   s2_stay;
  logic                   s2_time_late;
  logic                   s2_running;
  logic                   s2_same_period;
  logic                   s2_after_step;

  // stage 2 results used by stage 1
  logic                   lock_now;
  logic                   step_now;
  logic [15:0]            next_base;
  logic                   next_locked;
  logic                   next_late_head;
  logic [3:0]             next_rejects;
  logic [SLOTS-1:0][1:0]  next_state;
  logic [3:0]             slot;
  logic [3:0]             head;
  logic                   accept_taken;

  // read the flow entry
  logic [15:0]            base_read;
  logic                   locked_read;
  logic                   late_head_read;
  logic [3:0]             rejects_read;
  logic [SLOTS-1:0][1:0]  state_read;
  logic [SLOTS-1:0][15:0] time_read;

  // Select with a one-hot copy of the flow, because the select fans out to
  // every bit of the entry and decoding it first costs the stage two levels.
  always_comb begin
    base_read = '0;
    locked_read = 1'b0;
    late_head_read = 1'b0;
    rejects_read = '0;
    state_read = '0;
    time_read = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (s1_flow_select[f]) begin
        base_read = base_read | window_base[f];
        locked_read = locked_read | window_locked[f];
        late_head_read = late_head_read | window_late_head[f];
        rejects_read = rejects_read | window_rejects[f];
        state_read = state_read | window_state[f];
        time_read = time_read | window_time[f];
      end
    end
  end

  // The table already holds every operation ahead except the one in stage 2.
  // When that one has the same flow and moves the base, stage 1 takes the
  // differences against each base it can leave, and the choice is made late.
  logic forward_same;
  logic forward_lock;
  logic forward_step;

  assign forward_same = s2_valid && s2_flow == s1_flow;
  assign forward_lock = forward_same & lock_now;
  assign forward_step = forward_same & step_now;

  // window distances d = seq - base
  logic [15:0] distance_plain;
  logic [15:0] distance_step;
  logic [15:0] distance_lock;

  assign distance_plain = s1_seq - base_read;
  assign distance_step = s1_seq + ~base_read;
  assign distance_lock = s1_seq - s2_seq + 16'(s2_lock_steps);

  logic window_late;
  logic window_beyond;

  always_comb begin
    if (forward_lock) begin
      window_late = distance_lock[15];
      window_beyond = ~distance_lock[15] & (|distance_lock[14:4]);
    end
    else if (forward_step) begin
      window_late = distance_step[15];
      window_beyond = ~distance_step[15] & (|distance_step[14:4]);
    end
    else begin
      window_late = distance_plain[15];
      window_beyond = ~distance_plain[15] & (|distance_plain[14:4]);
    end
  end

  // Compare the head time against the period bounds modulo 2^16, as only the
  // low 16 bits are stored. An ACCEPT in stage 2 writes its time only at the
  // end of its cycle, so where it takes the head that stage 2 leaves, stage 1
  // compares that ACCEPT's time instead of the table's.
  logic [3:0]  head_plain;
  logic [3:0]  head_step;
  logic [15:0] time_plain;
  logic [15:0] time_step;
  logic [15:0] stay_plain;
  logic [15:0] stay_step;
  logic [15:0] late_plain;
  logic [15:0] late_step;

  logic [15:0] stay_taken;
  logic [15:0] late_taken;
  logic        forward_time;

  assign head_plain = base_read[3:0];
  assign head_step = base_read[3:0] + 4'd1;
  assign time_plain = time_read[head_plain];
  assign time_step = time_read[head_step];
  assign stay_plain = time_plain - s1_stay_bound;
  assign stay_step = time_step - s1_stay_bound;
  assign late_plain = time_plain - s1_late_bound;
  assign late_step = time_step - s1_late_bound;
  assign stay_taken = s2_time - s1_stay_bound;
  assign late_taken = s2_time - s1_late_bound;

  // The taken slot is the head that stage 2 leaves: after a LOCK when it
  // counts no period, otherwise when it is the head itself. Only an ACCEPT
  // moves the base at LOCK, and only an ADVANCE steps it.
  assign forward_time = forward_same & s2_accept & accept_taken
                      & (lock_now ? s2_lock_steps == 4'd0 : slot == head);

  logic head_stay;
  logic head_late;

  always_comb begin
    if (forward_step) begin
      head_stay = ~stay_step[15];
      head_late = late_step[15];
    end
    else if (forward_time) begin
      head_stay = ~stay_taken[15];
      head_late = late_taken[15];
    end
    else begin
      head_stay = ~stay_plain[15];
      head_late = late_plain[15];
    end
  end

  // LOCK: offset = pt - S, steps q from lead = offset + TOLERANCE. A negative
  // offset that is not late gives a lead below the first threshold.
  logic        lock_late;
  logic        lock_beyond;
  logic [3:0]  lock_steps;
  logic [5:0]  lead_low;
  logic        lead_small;
  logic [13:0] lead;
  logic [16:1] reached;

  assign lead_low = {1'b0, s1_offset[4:0]} + {1'b0, tolerance};
  assign lead_small = s1_offset[31:13] == 19'd0;
  assign lead = {1'b0, s1_offset[12:0]} + {9'd0, tolerance};

  always_comb begin
    for (int k = 1; k <= 16; k++) begin
      reached[k] = lead_small && lead >= 14'(PERIOD_THRESHOLD[k]);
    end
  end

  assign lock_late = s1_offset[31] & ~((&s1_offset[30:5]) & lead_low[5]);
  assign lock_beyond = ~s1_offset[31] & (~lead_small | reached[16]);

  // encode the thermometer of reached thresholds
  always_comb begin
    lock_steps = 4'd0;
    for (int k = 1; k <= 15; k++) begin
      if (reached[k] && !reached[k+1]) begin
        lock_steps = lock_steps | 4'(k);
      end
    end
  end

  // A period event with unlock_all is a step of the time of day
  logic step_event;

  assign step_event = period_valid & unlock_all;

  // stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_accept <= 1'b0;
      s2_commit <= 1'b0;
      s2_cancel <= 1'b0;
      s2_advance <= 1'b0;
      s2_release <= 1'b0;
    end
    else begin
      s2_accept <= s1_accept;
      s2_commit <= s1_commit;
      s2_cancel <= s1_cancel;
      s2_advance <= s1_advance;
      s2_release <= s1_release;
    end
  end

  assign s2_valid = s2_accept | s2_commit | s2_cancel | s2_advance | s2_release;

  // gate the stage 2 fields
  logic s2_clk;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (!rst_n || s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (s1_valid) begin
      s2_flow <= s1_flow;
      s2_seq <= s1_seq;
      s2_time <= s1_time;
      s2_window_late <= window_late;
      s2_window_beyond <= window_beyond;
      s2_lock_late <= lock_late;
      s2_lock_beyond <= lock_beyond;
      s2_lock_steps <= lock_steps;
      s2_stay <= head_stay;
      s2_time_late <= head_late;
      s2_running <= s1_running;
      s2_same_period <= ~period_valid;
      s2_after_step <= step_event;
      if (forward_same) begin
        s2_base <= next_base;
        s2_locked <= next_locked;
        s2_late_head <= next_late_head;
        s2_rejects <= next_rejects;
        s2_state <= next_state;
      end
      else begin
        s2_base <= base_read;
        s2_locked <= locked_read & ~unlock_all;
        s2_late_head <= late_head_read & ~unlock_all;
        s2_rejects <= rejects_read;
        s2_state <= state_read;
      end
    end
  end

  // stage 2: compare, decode the slot and write the entry

  logic [1:0] slot_state;
  logic [1:0] head_state;
  logic       in_window;

  assign slot = s2_seq[3:0];
  assign head = s2_base[3:0];
  assign slot_state = s2_state[slot];
  assign head_state = s2_state[head];
  assign in_window = ~s2_window_late & ~s2_window_beyond;

  // An ACCEPT that meets a step in stage 1 or 2 took its differences from the
  // S before the step. That step's period event plays without ADVANCE, so a
  // LOCK from it would leave the base one period low. It returns RETRY
  // instead, and the parser sends it again against the new S.
  logic step_stale;

  assign step_stale = s2_after_step | step_event;
  assign lock_now = s2_accept & ~s2_locked & s2_running & ~step_stale & ~s2_lock_late & ~s2_lock_beyond;

  // A period event acts at the start of its cycle, with the new period_start,
  // so it also clears both bits for the operation in stage 2. The differences
  // are taken at entry, so only a later event makes them stale, and stage 1
  // needs no copy of the same-period bit.
  logic [FLOWS-1:0] window_fresh;
  logic             fresh_now;
  logic             same_period_now;

  assign fresh_now = window_fresh[s2_flow] & ~period_valid;
  assign same_period_now = s2_same_period & ~period_valid;

  // ACCEPT outcome
  logic [2:0] accept_result;
  logic       accept_rejected;
  logic       accept_late;

  always_comb begin
    accept_taken = 1'b0;
    accept_rejected = 1'b0;
    accept_late = 1'b0;
    if (!s2_locked) begin
      if (!s2_running) begin
        accept_result = RESULT_LATE;
      end
      else if (step_stale) begin
        accept_result = RESULT_RETRY;
      end
      else if (s2_lock_late) begin
        accept_result = RESULT_LATE;
        accept_late = 1'b1;
      end
      else if (s2_lock_beyond) begin
        accept_result = RESULT_OUT_OF_WINDOW;
      end
      else if (slot_state == DRAINING) begin
        accept_result = RESULT_RETRY;
      end
      else begin
        accept_result = RESULT_ACCEPTED;
        accept_taken = 1'b1;
      end
    end
    else if (s2_window_late) begin
      accept_result = RESULT_LATE;
      accept_rejected = 1'b1;
    end
    else if (s2_window_beyond) begin
      accept_result = RESULT_OUT_OF_WINDOW;
      accept_rejected = 1'b1;
    end
    else if (slot_state == DRAINING) begin
      accept_result = RESULT_RETRY;
    end
    else if (slot_state == EMPTY) begin
      accept_result = RESULT_ACCEPTED;
      accept_taken = 1'b1;
    end
    else begin
      accept_result = RESULT_DUPLICATE;
    end
  end

  // COMMIT and CANCEL find their slot pending, or below the window
  logic finish_taken;
  logic finish_error;

  assign finish_taken = in_window & (slot_state == PENDING);
  assign finish_error = ~s2_window_late & ~finish_taken;

  // ADVANCE outcome
  logic [2:0] advance_result;
  logic       advance_drain;
  logic       advance_clear;
  logic       advance_late;
  logic       advance_lost;
  logic       advance_error;
  logic       advance_head_late;
  logic       advance_head_timely;

  always_comb begin
    advance_drain = 1'b0;
    advance_clear = 1'b0;
    advance_late = 1'b0;
    advance_lost = 1'b0;
    advance_error = 1'b0;
    advance_head_late = 1'b0;
    advance_head_timely = 1'b0;
    if (!s2_locked || fresh_now) begin
      advance_result = PLAY_UNLOCKED;
    end
    else begin
      case (head_state)
        VALID: begin
          if (s2_stay) begin
            advance_result = PLAY_STAY;
            advance_head_timely = 1'b1;
          end
          else if (s2_time_late) begin
            advance_result = PLAY_LATE;
            advance_clear = 1'b1;
            advance_late = 1'b1;
            advance_head_late = 1'b1;
          end
          else begin
            advance_result = PLAY_RELEASED;
            advance_drain = 1'b1;
            advance_head_timely = 1'b1;
          end
        end
        PENDING: begin
          if (s2_stay) begin
            advance_result = PLAY_STAY;
            advance_head_timely = 1'b1;
          end
          else begin
            advance_result = PLAY_LATE;
            advance_clear = 1'b1;
            advance_late = 1'b1;
          end
        end
        EMPTY: begin
          advance_result = PLAY_LOST;
          advance_lost = 1'b1;
        end
        default: begin
          advance_result = PLAY_LOST;
          advance_error = 1'b1;
        end
      endcase
    end
  end

  assign step_now = s2_advance & s2_locked & ~fresh_now & ~((head_state == VALID || head_state == PENDING) && s2_stay);

  // RELEASE finds its slot draining
  logic release_taken;

  assign release_taken = slot_state == DRAINING;

  // next entry
  logic [15:0] lock_base;
  logic        reject_count;
  logic        reject_unlock;
  logic        late_unlock;

  assign lock_base = s2_seq - 16'(s2_lock_steps);
  assign reject_count = s2_accept & s2_locked & accept_rejected;
  assign reject_unlock = reject_count && s2_rejects == 4'd15;

  // Two valid heads in a row from earlier periods show that the base is
  // behind the sender. Unlock, so that the next ACCEPT aligns it again.
  assign late_unlock = s2_advance & advance_head_late & s2_late_head;

  always_comb begin
    if (lock_now) begin
      next_base = lock_base;
    end
    else if (step_now) begin
      next_base = s2_base + 16'd1;
    end
    else begin
      next_base = s2_base;
    end
  end

  assign next_locked = (s2_locked | lock_now) & ~reject_unlock & ~late_unlock & ~unlock_all;

  // set the late-head bit on a late valid head, clear it on a timely one
  always_comb begin
    next_late_head = s2_late_head;
    if (s2_advance && advance_head_late) begin
      next_late_head = 1'b1;
    end
    if ((s2_advance && advance_head_timely) || lock_now || !next_locked) begin
      next_late_head = 1'b0;
    end
  end

  always_comb begin
    if (lock_now || (s2_accept && accept_taken)) begin
      next_rejects = 4'd0;
    end
    else if (reject_count) begin
      next_rejects = s2_rejects + 4'd1;
    end
    else begin
      next_rejects = s2_rejects;
    end
  end

  always_comb begin
    next_state = s2_state;

    // empty the pending and valid slots at LOCK
    if (lock_now) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (s2_state[i] == PENDING || s2_state[i] == VALID) begin
          next_state[i] = EMPTY;
        end
      end
    end

    // update the addressed slot
    if (s2_accept && accept_taken) begin
      next_state[slot] = PENDING;
    end
    if (s2_commit && finish_taken) begin
      next_state[slot] = VALID;
    end
    if (s2_cancel && finish_taken) begin
      next_state[slot] = EMPTY;
    end
    if (s2_release && release_taken) begin
      next_state[slot] = EMPTY;
    end

    // update the head
    if (s2_advance && advance_drain) begin
      next_state[head] = DRAINING;
    end
    if (s2_advance && advance_clear) begin
      next_state[head] = EMPTY;
    end
  end

  // write the table, through two gates a flow
  for (genvar f = 0; f < FLOWS; f++) begin : g_window
    logic window_clk;
    logic window_time_clk;

    // Open the entry gate on unlock_all as well, because a cpri reset or a
    // time-of-day step must unlock a flow that has no operation in flight.
    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (!rst_n || (s2_valid && s2_flow == 3'(f)) || unlock_all),
      .test_enable (test_enable),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (!rst_n) begin
        window_base[f] <= '0;
        window_locked[f] <= 1'b0;
        window_late_head[f] <= 1'b0;
        window_rejects[f] <= '0;
        window_state[f] <= '0;
      end
      else if (s2_valid && s2_flow == 3'(f)) begin
        window_base[f] <= next_base;
        window_locked[f] <= next_locked;
        window_late_head[f] <= next_late_head;
        window_rejects[f] <= next_rejects;
        window_state[f] <= next_state;
      end
      else if (unlock_all) begin
        window_locked[f] <= 1'b0;
        window_late_head[f] <= 1'b0;
      end
    end

    clock_gate u_window_time_gate (
      .clk         (clk),
      .enable      (!rst_n || (s2_accept && accept_taken && s2_flow == 3'(f))),
      .test_enable (test_enable),
      .gated_clk   (window_time_clk)
    );

    always_ff @(posedge window_time_clk) begin
      if (s2_accept && accept_taken && s2_flow == 3'(f)) begin
        window_time[f][slot] <= s2_time;
      end
    end
  end

  // mark fresh at LOCK, clear at every period event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_fresh <= '0;
    end
    else begin
      for (int f = 0; f < FLOWS; f++) begin
        window_fresh[f] <= (window_fresh[f] & ~period_valid) | (lock_now && same_period_now && s2_flow == 3'(f));
      end
    end
  end

  assign flow_locked = window_locked;

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_result_valid <= 1'b0;
      play_result_valid <= 1'b0;
    end
    else begin
      op_result_valid <= s2_accept;
      play_result_valid <= s2_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_accept) begin
      op_result <= accept_result;
      op_result_slot <= slot;
    end
    if (s2_advance) begin
      play_result <= advance_result;
      play_result_slot <= head;
    end
  end

  // counters, one cycle after stage 2

  logic [2:0] count_flow;
  logic [3:0] count_kind;
  logic       count_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_kind <= '0;
      count_error <= 1'b0;
    end
    else begin
      count_kind[KIND_LOST] <= s2_advance & advance_lost;
      count_kind[KIND_LATE] <= (s2_advance & advance_late) | (s2_accept & accept_late);
      count_kind[KIND_DUPLICATE] <= s2_accept && accept_result == RESULT_DUPLICATE;
      count_kind[KIND_BEYOND] <= s2_accept && accept_result == RESULT_OUT_OF_WINDOW;
      count_error <= (s2_advance & advance_error)
                   | ((s2_commit | s2_cancel) & finish_error)
                   | (s2_release & ~release_taken);
    end
  end

  always_ff @(posedge clk) begin
    count_flow <= s2_flow;
  end

  // each counter is written under its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [FLOWS*4-1:0][31:0] counter;
  /* verilator lint_on MULTIDRIVEN */

  // Each counter gate opens only to clear or to count, so the counters need
  // no hold path.
  for (genvar f = 0; f < FLOWS; f++) begin : g_flow_counter
    for (genvar k = 0; k < 4; k++) begin : g_kind
      logic counter_clk;

      clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (!rst_n || (count_kind[k] && count_flow == 3'(f))),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          counter[4*f+k] <= '0;
        end
        else begin
          counter[4*f+k] <= counter[4*f+k] + 32'd1;
        end
      end
    end
  end

  // count protocol errors
  logic protocol_errors_clk;

  clock_gate u_protocol_errors_gate (
    .clk         (clk),
    .enable      (!rst_n || count_error),
    .test_enable (test_enable),
    .gated_clk   (protocol_errors_clk)
  );

  always_ff @(posedge protocol_errors_clk) begin
    if (!rst_n) begin
      protocol_errors <= '0;
    end
    else begin
      protocol_errors <= protocol_errors + 32'd1;
    end
  end

  assign flow_counters = counter;

  // pipeline checks

  function automatic logic [SLOTS-1:0] draining_slots(input logic [SLOTS-1:0][1:0] states);
    for (int i = 0; i < SLOTS; i++) begin
      draining_slots[i] = states[i] == DRAINING;
    end
  endfunction

  // Every check below is off until rst_n is a known 1, and samples only
  // registers that reset clears or that a reset register qualifies.

  // stage 2 works on the entry that the table holds
  stage2_entry_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s2_valid |-> s2_base == window_base[s2_flow] && s2_state == window_state[s2_flow]
                 && s2_rejects == window_rejects[s2_flow] && s2_locked == window_locked[s2_flow]
                 && s2_late_head == window_late_head[s2_flow]);

  // an unlocked flow holds no late head
  for (genvar f = 0; f < FLOWS; f++) begin : g_late_head_check
    late_head_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !window_locked[f] |-> !window_late_head[f]);
  end

  // no LOCK from differences taken before a step
  lock_step_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lock_now |-> !(period_valid && unlock_all) && !$past(period_valid && unlock_all));

  // one draining slot a flow at most
  for (genvar f = 0; f < FLOWS; f++) begin : g_draining_check
    draining_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0(draining_slots(window_state[f])));
  end

  // RELEASE only to a draining slot
  release_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s2_release |-> slot_state == DRAINING);

  // ADVANCE never meets a draining head
  advance_head_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s2_advance && s2_locked && !fresh_now |-> head_state != DRAINING);

  // an accepted packet only takes an empty slot
  accept_slot_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s2_accept && accept_taken |-> slot_state != DRAINING && (lock_now || slot_state == EMPTY));

  // a period event leaves no flow fresh
  fresh_clear_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    period_valid |=> window_fresh == '0);

  // one result for each ACCEPT and each ADVANCE, three cycles after entry
  op_result_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(take_op && op_code == OP_ACCEPT, 3) |-> op_result_valid);

  op_result_source_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    op_result_valid |-> $past(take_op && op_code == OP_ACCEPT, 3));

  play_result_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(take_play && play_code == PLAY_ADVANCE, 3) |-> play_result_valid);

  play_result_source_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    play_result_valid |-> $past(take_play && play_code == PLAY_ADVANCE, 3));

  // nothing is taken in reset
  reset_ready_check: assert property (@(posedge clk)
    rst_n === 1'b0 |-> !op_ready && !play_ready);

endmodule
