// West capture into the ingress FIFO
module ingress_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_rst_n,
  input  logic [511:0] mac_tdata,
  input  logic [63:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_tvalid,
  input  logic         mac_tuser,
  output logic         write,
  output logic [511:0] write_data,
  output logic [7:0]   write_side,
  input  logic [6:0]   free,
  output logic [15:0]  drop_gray
);

  localparam int MAX_BEATS = 16;

  // input registers
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_user;

  always_ff @(posedge clk) begin
    beat_data <= mac_tdata;
    beat_keep <= mac_tkeep;
    beat_last <= mac_tlast;
    beat_user <= mac_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= mac_tvalid;
    end
  end

  // frame state
  logic       in_frame;
  logic       passing;
  logic [3:0] written;
  logic [3:0] beat_number;

  // bytes in the beat, from the highest kept byte
  logic [5:0] bytes_minus_1;

  always_comb begin
    bytes_minus_1 = '0;
    for (int i = 1; i < 64; i++) begin
      if (beat_keep[i]) begin
        bytes_minus_1 = 6'(i);
      end
    end
  end

  // admit a frame at its first beat
  // The write register holds one beat that free does not count yet.
  logic room;
  logic first;
  logic admit;
  logic drop;
  logic take;
  logic cut;

  assign room = (free > 7'(MAX_BEATS)) || ((free == 7'(MAX_BEATS)) && !write);
  assign first = beat_valid && !in_frame;
  assign admit = first && fifo_rst_n && room;
  assign drop = first && !admit;

  // pass beats of an admitted frame while the FIFO is out of reset
  assign take = beat_valid && fifo_rst_n && (admit || (in_frame && passing));
  assign beat_number = in_frame ? written : '0;
  assign cut = take && !beat_last && (beat_number == 4'(MAX_BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      passing <= 1'b0;
      written <= '0;
    end
    else if (beat_valid) begin
      in_frame <= !beat_last;
      passing <= take && !cut;
      written <= beat_number + 4'd1;
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end
    else begin
      write <= take;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= beat_data;
    write_side <= {(beat_last && beat_user) || cut, beat_last || cut, bytes_minus_1};
  end

  // count frames dropped whole
  // The count clears with the ingress FIFO's write side, whose reset follows a
  // core reset as well as the mac reset, so that INGRESS_DROPS reads 0 after
  // either. Frames dropped while that reset is asserted are not counted.
  logic [15:0] drop_count;
  logic [15:0] drop_next;

  assign drop_next = drop_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end
    else if (drop) begin
      drop_count <= drop_next;
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

endmodule
