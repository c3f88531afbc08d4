// Carrier power bins
module power_bins (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // bin updates from the lanes
  input  logic        update,
  input  logic [5:0]  update_carrier,
  input  logic [3:0]  update_index,
  input  logic        update_overwrite,
  input  logic [63:0] update_value,

  // register reads
  input  logic        register_read,
  input  logic [5:0]  register_carrier,
  input  logic [3:0]  register_index,
  output logic        register_done,
  output logic [63:0] register_data
);

  localparam int BANKS = 4;

  // macro inputs, one register set a bank
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];
  logic [63:0]      write_data;
  logic [63:0]      bank_read_data [BANKS];
  logic [63:0]      bank_read [BANKS];

  // update pipeline: read, read data, add
  logic [2:0]       stage_valid;
  logic             stage_overwrite [3];
  logic [1:0]       stage_bank [3];
  logic [7:0]       stage_address [3];
  logic [63:0]      stage_value [3];

  logic [1:0]       update_bank;
  logic [7:0]       update_address;
  logic             update_reads;
  logic [63:0]      sum;

  // register read
  logic [1:0]       register_bank;
  logic [7:0]       register_address;
  logic             register_busy;
  logic             register_issue;
  logic [2:0]       register_stage;
  logic [1:0]       register_bank_stage [3];
  logic [BANKS-1:0] bank_taken;

  assign update_bank = update_carrier[1:0];
  assign update_address = {update_carrier[5:2], update_index};
  assign update_reads = update && !update_overwrite;

  assign register_bank = register_carrier[1:0];
  assign register_address = {register_carrier[5:2], register_index};

  // banks used by update reads and writes in the next cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_taken[b] = (update_reads && (update_bank == 2'(b)))
                   || (stage_valid[2] && (stage_bank[2] == 2'(b)));
    end
  end

  // A register read takes a bank cycle that no update needs.
  assign register_issue = register_read
                       && !register_busy
                       && !register_done
                       && !bank_taken[register_bank];

  // drive the macros, a write ahead of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= bank_taken[b] || (register_issue && (register_bank == 2'(b)));
        bank_write[b] <= stage_valid[2] && (stage_bank[2] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (stage_valid[2] && (stage_bank[2] == 2'(b))) begin
        bank_address[b] <= stage_address[2];
      end
      else if (update_reads && (update_bank == 2'(b))) begin
        bank_address[b] <= update_address;
      end
      else begin
        bank_address[b] <= register_address;
      end
    end
  end

  // add the stored sum unless the update opens a new hyperframe
  assign sum = (stage_overwrite[2] ? 64'd0 : bank_read[stage_bank[2]]) + stage_value[2];

  always_ff @(posedge clk) begin
    write_data <= sum;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (bank_read_data[b])
    );
  end

  // register every macro output
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] <= bank_read_data[b];
    end
  end

  // carry each update to its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[1:0], update};
    end
  end

  always_ff @(posedge clk) begin
    stage_overwrite[0] <= update_overwrite;
    stage_bank[0] <= update_bank;
    stage_address[0] <= update_address;
    stage_value[0] <= update_value;
    for (int s = 1; s < 3; s++) begin
      stage_overwrite[s] <= stage_overwrite[s-1];
      stage_bank[s] <= stage_bank[s-1];
      stage_address[s] <= stage_address[s-1];
      stage_value[s] <= stage_value[s-1];
    end
  end

  // register read: issue, macro, output register, result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_busy <= 1'b0;
      register_stage <= '0;
      register_done <= 1'b0;
    end
    else begin
      register_stage <= {register_stage[1:0], register_issue};
      register_done <= register_stage[2];
      if (register_issue) begin
        register_busy <= 1'b1;
      end
      else if (register_stage[2]) begin
        register_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    register_bank_stage[0] <= register_bank;
    register_bank_stage[1] <= register_bank_stage[0];
    register_bank_stage[2] <= register_bank_stage[1];
  end

  // hold the result until the next read
  logic register_data_clk;

  clock_gate u_register_data_gate (
    .clk         (clk),
    .enable      (!rst_n || register_stage[2]),
    .test_enable (test_enable),
    .gated_clk   (register_data_clk)
  );

  always_ff @(posedge register_data_clk) begin
    if (register_stage[2]) begin
      register_data <= bank_read[register_bank_stage[2]];
    end
  end

  // Each check also requires rst_n, so that it stays vacuous while rst_n is
  // still unknown in a four-state run, before the reset synchronizer fills.

  // The lanes send one update a carrier a basic frame. An update that
  // reaches a bank while an earlier one still writes it would lose a sum.
  bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> !(update_reads && stage_valid[2] && (stage_bank[2] == update_bank)));

  bin_free: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && update |-> !(stage_valid[0] && (stage_bank[0] == update_bank) && (stage_address[0] == update_address))
            && !(stage_valid[1] && (stage_bank[1] == update_bank) && (stage_address[1] == update_address))
            && !(stage_valid[2] && (stage_bank[2] == update_bank) && (stage_address[2] == update_address)));

endmodule
