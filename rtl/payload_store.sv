// Payload store
module payload_store
  import roe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // parser writes
  input  logic         write,
  output logic         write_ready,
  input  logic [2:0]   write_flow,
  input  logic [3:0]   write_slot,
  input  logic [2:0]   write_beat,
  input  logic [255:0] write_data,

  // playout reads
  input  logic         read,
  input  logic [2:0]   read_flow,
  input  logic [3:0]   read_slot,
  input  logic [2:0]   read_beat,
  output logic         read_valid,
  output logic [255:0] read_data
);

  localparam int BANKS = 4;

  // give reads the bank, a write on the same bank waits
  logic read_take;
  logic write_take;
  logic [1:0] read_bank;
  logic [1:0] write_bank;

  assign read_bank = read_beat[1:0];
  assign write_bank = write_beat[1:0];
  assign read_take = read & rst_n;
  assign write_ready = rst_n & ~(read && read_bank == write_bank);
  assign write_take = write & write_ready;

  // bank requests
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [255:0]          bank_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= (read_take && read_bank == 2'(b)) || (write_take && write_bank == 2'(b));
        bank_write[b] <= ~(read_take && read_bank == 2'(b)) && write_take && write_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_take && read_bank == 2'(b)) begin
        bank_address[b] <= {read_flow, read_slot, read_beat[2]};
      end
      else begin
        bank_address[b] <= {write_flow, write_slot, write_beat[2]};
      end
    end
    bank_write_data <= write_data;
  end

  // banks
  logic [BANKS-1:0][255:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x256 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[b])
    );
  end

  // follow each read to its bank output
  logic             request_read;
  logic [BANKS-1:0] request_select;
  logic             access_read;
  logic [BANKS-1:0] access_select;
  logic [BANKS-1:0] capture_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      access_read <= 1'b0;
      read_valid <= 1'b0;
      capture_select <= '0;
    end
    else begin
      request_read <= read_take;
      access_read <= request_read;
      read_valid <= access_read;
      capture_select <= access_read ? access_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    request_select <= BANKS'(1) << read_bank;
    access_select <= request_select;
  end

  // capture every bank output, then pick the one that was read
  logic [BANKS-1:0][255:0] capture;

  always_ff @(posedge clk) begin
    capture <= bank_read_data;
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (capture_select[b]) begin
        read_data = read_data | capture[b];
      end
    end
  end

  // checks
  // Each check also requires rst_n, so that it stays vacuous while rst_n is
  // still unknown in a four-state run, before the reset synchronizer fills.
  read_latency_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> read_valid == $past(read_take, PAYLOAD_READ_LATENCY));

  write_bank_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && write_take |-> !(read_take && read_bank == write_bank));

endmodule
