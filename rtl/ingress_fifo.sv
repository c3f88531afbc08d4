// Ingress FIFO, mac to core
module ingress_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         test_enable,
  input  logic         write,
  input  logic [511:0] write_data,
  input  logic [7:0]   write_side,
  output logic [6:0]   free,
  input  logic [15:0]  drop_gray,
  output logic         available,
  input  logic         read,
  output logic         read_valid,
  output logic [511:0] read_data,
  output logic [7:0]   read_side,
  output logic [15:0]  drops
);

  localparam int DEPTH = 64;

  // write pointer
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;

  assign write_pointer_next = write_pointer + 7'(write);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read pointer seen by the write side
  logic [6:0] read_gray;
  logic [6:0] read_gray_synced;
  logic [6:0] read_pointer_synced;

  sync_cell #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= 6; i++) begin
      read_pointer_synced[i] = ^(read_gray_synced >> i);
    end
  end

  // free entries
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      free <= 7'(DEPTH);
    end
    else begin
      free <= 7'(DEPTH) - (write_pointer_next - read_pointer_synced);
    end
  end

  // data macros, one byte lane group each
  logic [511:0] macro_data;
  logic [6:0]   read_pointer;
  logic [6:0]   read_pointer_next;

  for (genvar i = 0; i < 8; i++) begin : g_macro
    sram_regfile_64x64 u_regfile (
      .test_enable   (test_enable),
      .write_clk     (write_clk),
      .write_enable  (write),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*i+63:64*i]),
      .read_clk      (read_clk),
      .read_enable   (read),
      .read_address  (read_pointer[5:0]),
      .read_data     (macro_data[64*i+63:64*i])
    );
  end

  // sideband entries, one gated bank each
  logic [7:0] side_entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_side
    logic       side_clk;
    logic [7:0] entry;

    clock_gate u_side_gate (
      .clk         (write_clk),
      .enable      (write && (write_pointer[5:0] == 6'(i))),
      .test_enable (test_enable),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      entry <= write_side;
    end

    assign side_entry[i] = entry;
  end

  // write pointer seen by the read side
  logic [6:0] write_gray_synced;
  logic [6:0] write_pointer_synced;

  sync_cell #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= 6; i++) begin
      write_pointer_synced[i] = ^(write_gray_synced >> i);
    end
  end

  // read pointer and occupancy
  assign read_pointer_next = read_pointer + 7'(read);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      available <= 1'b0;
    end
    else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      available <= read_pointer_next != write_pointer_synced;
    end
  end

  // read pipeline
  // The sideband is sampled only at an entry that the synchronized write
  // pointer already shows as written, so its flops are stable here.
  logic       macro_valid;
  logic [7:0] macro_side;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      macro_valid <= read;
      read_valid <= macro_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    macro_side <= side_entry[read_pointer[5:0]];
  end

  // output register, held until the next entry
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (read_clk),
    .enable      (macro_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
    read_side <= macro_side;
  end

  // ingress drop count into the core
  logic [15:0] drop_gray_synced;
  logic [15:0] drop_binary;

  sync_cell #(
    .WIDTH (16)
  ) u_drop_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (drop_gray),
    .q     (drop_gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= 15; i++) begin
      drop_binary[i] = ^(drop_gray_synced >> i);
    end
  end

  // clock the count only when the synchronized value moves
  logic drops_clk;

  clock_gate u_drops_gate (
    .clk         (read_clk),
    .enable      (!read_rst_n || (drop_binary != drops)),
    .test_enable (test_enable),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!read_rst_n) begin
      drops <= '0;
    end
    else begin
      drops <= drop_binary;
    end
  end

endmodule
