// Time-of-day timebase
module timebase (
  input  logic        cpri_clk,
  input  logic        cpri_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_cpri_rst_n,
  input  logic        test_enable,

  input  logic [63:0] tod_value,
  input  logic        tod_sync,

  output logic        cpri_period_begin,
  output logic [7:0]  cpri_frame,
  output logic        cpri_running,

  output logic        period_valid,
  output logic        period_first,
  output logic [31:0] period_start,
  output logic [7:0]  period_frame,
  output logic [3:0]  period_hyperframe,
  output logic [31:0] now,
  output logic        running,
  output logic        unlock_all
);

  localparam logic [13:0] LAST_POSITION = 14'h3FFF;
  localparam logic [63:0] STEP_MIN = 64'd259;
  localparam logic [63:0] STEP_MAX = 64'd262;

  // period held for the core
  typedef struct packed {
    logic        step;
    logic [3:0]  hyperframe;
    logic [7:0]  frame;
    logic [31:0] time_low;
  } held_t;

  // register the time-of-day inputs
  logic [63:0] tod_value_q;
  logic        tod_sync_q;

  always_ff @(posedge cpri_clk) begin
    if (!cpri_rst_n) begin
      tod_sync_q <= 1'b0;
    end
    else begin
      tod_sync_q <= tod_sync;
    end
  end

  always_ff @(posedge cpri_clk) begin
    tod_value_q <= tod_value;
  end

  // count the position in the hyperframe
  // position holds the previous cycle, so the cycle in the input registers
  // is at position + 1, or at 0 when it carries tod_sync.
  logic [13:0] position;
  logic [13:0] position_now;
  logic [3:0]  hyperframe;
  logic [3:0]  hyperframe_now;
  logic        counting;
  logic        frame_start;
  logic        sync_moved;

  assign position_now = tod_sync_q ? 14'd0 : position + 14'd1;
  assign counting = cpri_running || tod_sync_q;
  assign frame_start = counting && (position_now[5:0] == 6'd0);
  assign sync_moved = tod_sync_q && cpri_running && (position != LAST_POSITION);

  always_comb begin
    hyperframe_now = hyperframe;
    if (!cpri_running) begin
      hyperframe_now = 4'd0;
    end
    else if (position_now == 14'd0) begin
      hyperframe_now = hyperframe + 4'd1;
    end
  end

  always_ff @(posedge cpri_clk) begin
    if (!cpri_rst_n) begin
      position <= '0;
      hyperframe <= '0;
      cpri_running <= 1'b0;
    end
    else begin
      position <= position_now;
      hyperframe <= hyperframe_now;
      cpri_running <= counting;
    end
  end

  // check the spacing of period start times
  logic [63:0] previous_time;
  logic        previous_valid;
  logic [63:0] spacing;
  logic        time_jump;

  assign spacing = tod_value_q - previous_time;
  assign time_jump = previous_valid && ((spacing < STEP_MIN) || (spacing > STEP_MAX));

  always_ff @(posedge cpri_clk) begin
    if (!cpri_rst_n) begin
      previous_valid <= 1'b0;
    end
    else if (frame_start) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge cpri_clk) begin
    if (frame_start) begin
      previous_time <= tod_value_q;
    end
  end

  // hold the period in alternate entries and toggle the flag
  // Two entries keep each value stable for two frame starts. A moved tod_sync
  // can start a period one cycle after the last, and the core must still
  // capture the entry that its flag change points to.
  held_t held [2];
  held_t held_next;
  logic  flag;

  assign held_next.step = sync_moved || time_jump;
  assign held_next.hyperframe = hyperframe_now;
  assign held_next.frame = position_now[13:6];
  assign held_next.time_low = tod_value_q[31:0];

  always_ff @(posedge cpri_clk) begin
    if (!cpri_rst_n) begin
      flag <= 1'b0;
      cpri_period_begin <= 1'b0;
      cpri_frame <= '0;
    end
    else begin
      cpri_period_begin <= frame_start;
      if (frame_start) begin
        flag <= !flag;
        cpri_frame <= position_now[13:6];
      end
    end
  end

  always_ff @(posedge cpri_clk) begin
    if (frame_start) begin
      held[!flag] <= held_next;
    end
  end

  // bring the flag into the core
  // The synchronizer is never reset. A flag change during either reset is
  // then absorbed while the event is masked, and is never released late.
  logic flag_synced;
  logic flag_last;

  sync_cell #(
    .WIDTH (1)
  ) u_flag_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (flag),
    .q     (flag_synced)
  );

  always_ff @(posedge core_clk) begin
    flag_last <= flag_synced;
  end

  // take the period at a flag change
  logic  period_event;
  held_t captured;
  logic  seen;

  assign period_event = core_cpri_rst_n && (flag_synced != flag_last);
  assign captured = held[flag_synced];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      period_valid <= 1'b0;
      now <= '0;
      seen <= 1'b0;
      running <= 1'b0;
      unlock_all <= 1'b1;
    end
    else if (!core_cpri_rst_n) begin
      period_valid <= 1'b0;
      now <= now + 32'd1;
      seen <= 1'b0;
      running <= 1'b0;
      unlock_all <= 1'b1;
    end
    else if (period_event) begin
      period_valid <= 1'b1;
      now <= captured.time_low;
      seen <= 1'b1;
      running <= 1'b1;
      unlock_all <= captured.step;
    end
    else begin
      period_valid <= 1'b0;
      now <= now + 32'd1;
      unlock_all <= 1'b0;
    end
  end

  // gate the period fields
  // The fields hold through a cpri reset as the core sees it, so the enable
  // needs no term for that reset.
  logic period_clk;

  clock_gate u_period_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || period_event),
    .test_enable (test_enable),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (!core_rst_n) begin
      period_first <= 1'b0;
      period_start <= '0;
      period_frame <= '0;
      period_hyperframe <= '0;
    end
    else begin
      period_first <= captured.step || !seen;
      period_start <= captured.time_low;
      period_frame <= captured.frame;
      period_hyperframe <= captured.hyperframe;
    end
  end

endmodule
