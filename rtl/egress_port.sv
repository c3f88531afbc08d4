// East CPRI word port
module egress_port
  import roe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         count_rst_n,

  input  logic         period_begin,
  input  logic [7:0]   frame,
  input  logic         running,

  output logic         seek,
  output logic [3:0]   seek_tag,
  input  logic         seek_done,
  input  logic         seek_found,
  output logic         read,
  input  logic         read_valid,
  input  logic [255:0] read_data,

  output logic [255:0] cpri_data,
  output logic         cpri_valid,
  output logic         cpri_bf_strobe,
  output logic         cpri_hf_strobe,
  output logic [15:0]  missed_gray
);

  // The seek is answered in the next cycle, the first read follows it, and
  // its word reaches read_data two cycles later.
  localparam int SEEK_CYCLE = EGRESS_LATENCY - PERIOD_BEGIN_DELAY - 3;

  // count cycles from the period start
  logic [5:0] cycle;
  logic       started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      started <= 1'b0;
    end
    else begin
      cycle <= period_begin ? 6'd1 : cycle + 6'd1;
      if (period_begin && running) begin
        started <= 1'b1;
      end
    end
  end

  // seek the period's first word, then read every cycle
  logic       frame_zero;
  logic [2:0] seek_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seek <= 1'b0;
      read <= 1'b0;
      seek_delay <= '0;
    end
    else begin
      seek <= started && !period_begin && (cycle == 6'(SEEK_CYCLE - 1));
      read <= read || seek;
      seek_delay <= {seek_delay[1:0], seek};
    end
  end

  always_ff @(posedge clk) begin
    if (!period_begin && (cycle == 6'(SEEK_CYCLE - 1))) begin
      seek_tag <= frame[3:0];
      frame_zero <= (frame == 8'd0);
    end
  end

  // drive the east bus
  // A word that the FIFO did not deliver goes out as zero, so a period whose
  // first word was missing is sent as 64 zero words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpri_valid <= 1'b0;
      cpri_bf_strobe <= 1'b0;
      cpri_hf_strobe <= 1'b0;
    end
    else begin
      cpri_valid <= cpri_valid || seek_delay[2];
      cpri_bf_strobe <= seek_delay[2];
      cpri_hf_strobe <= seek_delay[2] && frame_zero;
    end
  end

  always_ff @(posedge clk) begin
    cpri_data <= read_valid ? read_data : '0;
  end

  // count missed periods in Gray code
  // The count clears with the egress FIFO's read side, whose reset follows a
  // core reset as well as the cpri reset, so that EGRESS_MISSED reads 0 after
  // either, like every other core register.
  logic [15:0] missed_count;
  logic [15:0] missed_next;

  assign missed_next = missed_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      missed_count <= '0;
      missed_gray <= '0;
    end
    else if (seek_done && !seek_found) begin
      missed_count <= missed_next;
      missed_gray <= missed_next ^ (missed_next >> 1);
    end
  end

endmodule
