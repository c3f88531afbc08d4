// Shared sizes and codes
package roe_pkg;

  // sizes
  localparam int FLOWS = 8;
  localparam int SLOTS = 16;

  // fixed read latencies in core cycles
  localparam int PAYLOAD_READ_LATENCY = 3;
  localparam int CONTROL_READ_LATENCY = 3;

  // reorder manager operations from the parser
  localparam logic [1:0] OP_ACCEPT = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_CANCEL = 2'd2;

  // parser operation results
  localparam logic [2:0] RESULT_ACCEPTED = 3'd0;
  localparam logic [2:0] RESULT_LATE = 3'd1;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd2;
  localparam logic [2:0] RESULT_OUT_OF_WINDOW = 3'd3;
  localparam logic [2:0] RESULT_RETRY = 3'd4;

  // reorder manager operations from playout
  localparam logic PLAY_ADVANCE = 1'b0;
  localparam logic PLAY_RELEASE = 1'b1;

  // playout operation results
  localparam logic [2:0] PLAY_RELEASED = 3'd0;
  localparam logic [2:0] PLAY_STAY = 3'd1;
  localparam logic [2:0] PLAY_LATE = 3'd2;
  localparam logic [2:0] PLAY_LOST = 3'd3;
  localparam logic [2:0] PLAY_UNLOCKED = 3'd4;

  // register defaults
  localparam logic [7:0] DEFAULT_DATA_SUBTYPE = 8'h10;
  localparam logic [7:0] DEFAULT_CONTROL_SUBTYPE = 8'h11;
  localparam logic [4:0] DEFAULT_TOLERANCE = 5'd16;
  localparam logic [3:0] DEFAULT_HISTOGRAM_SHIFT = 4'd6;

  // playout
  // Worst case from period_valid to link 0's first egress write, with the
  // window answering within 4 cycles and the egress FIFO and lanes ready.
  localparam int PLAYOUT_FIRST_WRITE_MAX = 10;

  // timebase and egress
  // cycles from a basic-frame start at the time-of-day pins to cpri_period_begin
  localparam int PERIOD_BEGIN_DELAY = 2;
  // ns from the period flag toggle to the egress FIFO write pointer moving:
  // flag into the core (4), first write, write register and pointer (2)
  localparam int EGRESS_POINTER_NS = 4 + PLAYOUT_FIRST_WRITE_MAX + 2;
  // cpri_clk edge after the toggle by which the pointer's first synchronizer
  // stage has it, with one cycle kept for skew and metastability
  localparam int EGRESS_CAPTURE_EDGE = (EGRESS_POINTER_NS * 1000 + 4068) / 4069 + 1;
  // D, from the basic-frame start at the pins to the cycle in which
  // egress_port loads the period's first word into its output register:
  // second stage and binary register (2), seek and read (3)
  localparam int EGRESS_LATENCY = PERIOD_BEGIN_DELAY + EGRESS_CAPTURE_EDGE + 2 + 3;

endpackage
