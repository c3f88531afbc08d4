// Egress seek bound check
`default_nettype none

module egress_seek_check #(
  // core cycles from period_valid to link 0's first write, and the cycles a cut period takes to drain
  parameter int FIRST_MIN = 5,
  parameter int FIRST_MAX = 10,
  parameter int DRAIN_MAX = 7,
  // check entry 35 with its bound stuck at 1 instead, a state that is reachable
  parameter bit ENTRY35 = 1'b0
) (
  (* gclk *) input wire step,
  input wire       cpri_long,
  input wire       period_move,
  input wire       core_reset_pin,
  input wire [3:0] first_choice,
  input wire [3:0] drain_choice,
  input wire [1:0] gap_choice
);

  // One step is one core_clk cycle. cpri_clk rises every 4 or 5 steps, as
  // 4.069 ns puts 4 or 5 core_clk edges between two cpri_clk edges. An edge of
  // both clocks in one step lets each domain sample the other before the edge,
  // which delays a crossing into the core by up to one cycle, so the first
  // write window below starts a cycle earlier than the design's.
  wire        core_clk = step;
  logic [2:0] cpri_count;
  logic       cpri_clk;

  always_ff @(posedge step) begin
    if (cpri_count == 3'd0) begin
      cpri_count <= cpri_long ? 3'd4 : 3'd3;
    end
    else begin
      cpri_count <= cpri_count - 3'd1;
    end
  end

  assign cpri_clk = (cpri_count >= 3'd2);

  always_comb begin
    assume (cpri_count <= 3'd4);
  end

  // Core reset at the pins, held for at least 16 ns so that both sides see
  // it. Each side leaves reset 4 cycles of its own clock after the pin rises.
  logic [4:0] reset_age = 5'd0;
  logic       core_reset_held = 1'b0;

  always_ff @(posedge step) begin
    core_reset_held <= core_reset_pin;
    if (core_reset_pin) begin
      reset_age <= (reset_age == 5'd31) ? reset_age : reset_age + 5'd1;
    end
    else begin
      reset_age <= 5'd0;
    end
  end

  always_comb begin
    assume (!(core_reset_held && !core_reset_pin && reset_age < 5'd16));
  end

  logic [3:0] core_chain = 4'd0;
  logic [3:0] cpri_chain = 4'd0;
  logic       core_n;
  logic       read_n;

  always_ff @(posedge core_clk) core_chain <= core_reset_pin ? 4'd0 : {core_chain[2:0], 1'b1};
  always_ff @(posedge cpri_clk) cpri_chain <= core_reset_pin ? 4'd0 : {cpri_chain[2:0], 1'b1};

  assign core_n = core_chain[3];
  assign read_n = cpri_chain[3];

  // Basic-frame starts: every 64 cpri_clk cycles, or at once on a moved tod_sync, which starts frame 0
  logic [5:0] position = 6'd0;
  logic       frame_start;
  logic [3:0] frame_tag = 4'd0;
  logic [3:0] next_tag;
  logic       period_begin = 1'b0;
  logic       flag = 1'b0;
  logic [3:0] held_tag [2];

  assign frame_start = (position == 6'd63) || period_move;
  assign next_tag = period_move ? 4'd0 : frame_tag + 4'd1;

  always_ff @(posedge cpri_clk) begin
    position <= frame_start ? 6'd0 : position + 6'd1;
    period_begin <= frame_start;
    if (frame_start) begin
      frame_tag <= next_tag;
      flag <= !flag;
      held_tag[!flag] <= next_tag;
    end
  end

  // Period event in the core, as the timebase takes it
  logic flag_first = 1'b0;
  logic flag_synced = 1'b0;
  logic flag_last = 1'b0;
  logic period_valid = 1'b0;
  logic [3:0] period_tag;

  always_ff @(posedge core_clk) begin
    flag_first <= flag;
    flag_synced <= flag_first;
    flag_last <= flag_synced;
    period_valid <= core_n && (flag_synced != flag_last);
    period_tag <= held_tag[flag_synced];
  end

  // Playout's egress writes at 3 lanes: link 0's first word FIRST_MIN to
  // FIRST_MAX cycles after period_valid, plus a drain when it cuts a period,
  // then one word every 1 to 3 cycles, 64 in all.
  typedef enum logic [1:0] {PLAY_IDLE, PLAY_WAIT, PLAY_WRITE} play_t;

  play_t      play = PLAY_IDLE;
  logic [4:0] wait_count;
  logic [1:0] gap_count;
  logic [6:0] words;
  logic [3:0] play_tag;
  logic       write;
  logic       write_ready;

  assign write = core_n && (play == PLAY_WRITE) && (gap_count == 2'd0) && write_ready;

  always_comb begin
    assume (first_choice >= 4'(FIRST_MIN) && first_choice <= 4'(FIRST_MAX));
    assume (drain_choice <= 4'(DRAIN_MAX));
    assume (gap_choice != 2'd0);
  end

  always_ff @(posedge core_clk) begin
    if (!core_n) begin
      play <= PLAY_IDLE;
      words <= 7'd0;
      gap_count <= 2'd0;
    end
    else if (period_valid) begin
      play <= PLAY_WAIT;
      wait_count <= 5'(first_choice) + ((play == PLAY_IDLE) ? 5'd0 : 5'(drain_choice)) - 5'd1;
      play_tag <= period_tag;
      words <= 7'd0;
      gap_count <= 2'd0;
    end
    else if (play == PLAY_WAIT) begin
      if (wait_count == 5'd0) begin
        play <= PLAY_WRITE;
      end
      else begin
        wait_count <= wait_count - 5'd1;
      end
    end
    else if (play == PLAY_WRITE) begin
      if (gap_count != 2'd0) begin
        gap_count <= gap_count - 2'd1;
      end
      else if (write) begin
        words <= words + 7'd1;
        gap_count <= gap_choice - 2'd1;
        if (words == 7'd63) begin
          play <= PLAY_IDLE;
        end
      end
    end
  end

  // The egress FIFO and east port as built, the data macros stubbed. The
  // east port runs on the cpri reset alone and starts in any state, so step
  // 0 is the end of a core reset at any point of the cpri_clk timeline.
  logic       seek;
  logic [3:0] seek_tag;
  logic       seek_done;
  logic       seek_found;
  logic       read;
  logic       read_valid;

  egress_fifo u_fifo (
    .write_clk     (core_clk),
    .write_rst_n   (core_n),
    .read_clk      (cpri_clk),
    .read_rst_n    (read_n),
    .test_enable   (1'b0),
    .write         (write),
    .write_ready   (write_ready),
    .write_data    (256'd0),
    .write_first   (words == 7'd0),
    .write_tag     (play_tag),
    .seek          (seek),
    .seek_tag      (seek_tag),
    .seek_done     (seek_done),
    .seek_found    (seek_found),
    .read          (read),
    .read_valid    (read_valid),
    .read_data     (),
    .missed_gray   (16'd0),
    .missed        ()
  );

  egress_port u_port (
    .clk            (cpri_clk),
    .rst_n          (1'b1),
    .period_begin   (period_begin),
    .frame          ({4'd0, frame_tag}),
    .running        (1'b1),
    .seek           (seek),
    .seek_tag       (seek_tag),
    .seek_done      (seek_done),
    .seek_found     (seek_found),
    .read           (read),
    .read_valid     (read_valid),
    .read_data      (256'd0),
    .cpri_data      (),
    .cpri_valid     (),
    .cpri_bf_strobe (),
    .cpri_hf_strobe (),
    .missed_gray    ()
  );

  // Entry 6 as the seek would take it with bit 2 of its bound constant inverted
  logic entry6_stale_hit;

  assign entry6_stale_hit = (u_fifo.search_wrapped
      ? (u_fifo.from_start[6] || (6'd2 < u_fifo.search_stop))
      : (u_fifo.from_start[6] && (6'd2 < u_fifo.search_stop)))
    && u_fifo.entry_first[6] && (u_fifo.entry_tag[6] == seek_tag);

  // Entry 35 as the seek would take it with its bound stuck at 1
  logic entry35_stale_hit;

  assign entry35_stale_hit = (u_fifo.search_wrapped || u_fifo.from_start[35])
    && u_fifo.entry_first[35] && (u_fifo.entry_tag[35] == seek_tag);

  always_ff @(posedge cpri_clk) begin
    if (read_n) begin
      if (ENTRY35) begin
        no_stale_entry35: assert (!(seek && !u_fifo.found && entry35_stale_hit));
      end
      else begin
        no_stale_entry6: assert (!(seek && !u_fifo.found && entry6_stale_hit));
      end
    end
  end

endmodule

// data macro of the FIFO, whose words the check does not follow
module sram_regfile_64x64 #(
  parameter bit GATE_READ = 1'b1
) (
  input  wire        test_enable,
  input  wire        write_clk,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_clk,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data
);
  assign read_data = 64'd0;
endmodule
