// Presentation-time lead histogram
module timing_checker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       histogram_shift,
  input  logic [31:0]      now,
  input  logic             lead_valid,
  input  logic [31:0]      lead_time,
  // every bin is written under its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  output logic [32*32-1:0] histogram
  /* verilator lint_on MULTIDRIVEN */
);

  // take the lead
  logic        lead_stage_valid;
  logic [31:0] lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_stage_valid <= 1'b0;
    end
    else begin
      lead_stage_valid <= lead_valid;
    end
  end

  always_ff @(posedge clk) begin
    lead <= lead_time - now;
  end

  // scale it to bin widths
  logic        scale_stage_valid;
  logic        early;
  logic        beyond;
  logic [4:0]  scaled_low;
  logic [30:0] scaled;

  assign scaled = lead[30:0] >> histogram_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_stage_valid <= 1'b0;
    end
    else begin
      scale_stage_valid <= lead_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    early <= lead[31];
    beyond <= |scaled[30:5];
    scaled_low <= scaled[4:0];
  end

  // pick the bin
  logic [31:0] hit;
  logic        hit_clk;

  // open while a bin is picked or the last pick clears
  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (!rst_n || scale_stage_valid || (hit != '0)),
    .test_enable (test_enable),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (!rst_n) begin
      hit <= '0;
    end
    else begin
      hit[0] <= scale_stage_valid && early;
      hit[31] <= scale_stage_valid && !early && (beyond || (scaled_low >= 5'd30));
      for (int i = 1; i < 31; i++) begin
        hit[i] <= scale_stage_valid && !early && !beyond && (scaled_low == 5'(i - 1));
      end
    end
  end

  // count, one gate a bin
  for (genvar i = 0; i < 32; i++) begin : g_bin
    logic histogram_clk;

    clock_gate u_histogram_gate (
      .clk         (clk),
      .enable      (!rst_n || hit[i]),
      .test_enable (test_enable),
      .gated_clk   (histogram_clk)
    );

    always_ff @(posedge histogram_clk) begin
      if (!rst_n) begin
        histogram[32*i +: 32] <= '0;
      end
      else begin
        histogram[32*i +: 32] <= histogram[32*i +: 32] + 32'd1;
      end
    end
  end

endmodule
