// IQ sample power
module power_squarer (
  input  logic        clk,
  input  logic [29:0] sample,
  output logic [29:0] power
);

  // split each component into a signed high part and an unsigned low byte
  logic signed [6:0]  i_high;
  logic signed [6:0]  q_high;
  logic [7:0]         i_low;
  logic [7:0]         q_low;

  logic signed [13:0] i_high_square;
  logic signed [13:0] q_high_square;
  logic signed [15:0] i_cross;
  logic signed [15:0] q_cross;
  logic [15:0]        i_low_square;
  logic [15:0]        q_low_square;

  logic [13:0]        high_sum;
  logic signed [16:0] cross_sum;
  logic [16:0]        low_sum;
  logic signed [31:0] total;

  assign i_high = sample[14:8];
  assign i_low = sample[7:0];
  assign q_high = sample[29:23];
  assign q_low = sample[22:15];

  // partial products
  always_ff @(posedge clk) begin
    i_high_square <= i_high * i_high;
    q_high_square <= q_high * q_high;
    i_cross <= i_high * $signed({1'b0, i_low});
    q_cross <= q_high * $signed({1'b0, q_low});
    i_low_square <= i_low * i_low;
    q_low_square <= q_low * q_low;
  end

  // add I and Q terms of equal weight
  always_ff @(posedge clk) begin
    high_sum <= 14'(i_high_square) + 14'(q_high_square);
    cross_sum <= i_cross + q_cross;
    low_sum <= i_low_square + q_low_square;
  end

  // I^2 + Q^2 = high * 2^16 + cross * 2^9 + low
  assign total = $signed({2'b00, high_sum, 16'h0000}) + (32'(cross_sum) <<< 9) + $signed({15'h0000, low_sum});

  always_ff @(posedge clk) begin
    power <= total[29:0];
  end

endmodule
