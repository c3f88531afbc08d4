// Control-word store
module control_word_store
  import roe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // parser writes
  input  logic         write,
  output logic         write_ready,
  input  logic [2:0]   write_link,
  input  logic [7:0]   write_frame,
  input  logic [127:0] write_data,

  // parser commits
  input  logic         commit,
  input  logic [2:0]   commit_link,
  input  logic [7:0]   commit_frame,
  input  logic [4:0]   commit_count,

  // playout reads
  input  logic         read,
  input  logic [2:0]   read_link,
  input  logic [7:0]   read_frame,
  output logic         read_valid,
  output logic         read_hit,
  output logic [127:0] read_data,

  // register reads
  input  logic         register_read,
  input  logic [2:0]   register_link,
  input  logic [5:0]   register_index,
  output logic         register_done,
  output logic [127:0] register_data
);

  localparam int BANKS = 2;
  localparam int ENTRIES = 512;

  // arbitrate each bank: playout, then parser, then registers
  logic read_take;
  logic write_take;
  logic register_take;
  logic register_busy;

  assign read_take = read & rst_n;
  assign write_ready = rst_n & ~(read && read_link[0] == write_link[0]);
  assign write_take = write & write_ready;
  assign register_take = register_read & rst_n & ~register_busy
                         & ~(read && read_link[0] == register_link[0])
                         & ~(write_take && write_link[0] == register_link[0]);

  // bank requests
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [127:0]          bank_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= (read_take && read_link[0] == 1'(b))
                        || (write_take && write_link[0] == 1'(b))
                        || (register_take && register_link[0] == 1'(b));
        bank_write[b] <= ~(read_take && read_link[0] == 1'(b)) && write_take && write_link[0] == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_take && read_link[0] == 1'(b)) begin
        bank_address[b] <= {read_link[2:1], read_frame[5:0]};
      end
      else if (write_take && write_link[0] == 1'(b)) begin
        bank_address[b] <= {write_link[2:1], write_frame[5:0]};
      end
      else begin
        bank_address[b] <= {register_link[2:1], register_index};
      end
    end
    bank_write_data <= write_data;
  end

  // banks
  logic [BANKS-1:0][127:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[b])
    );
  end

  // requests at the bank
  logic       request_read;
  logic [8:0] request_read_entry;
  logic [1:0] request_read_tag;
  logic       request_write;
  logic [8:0] request_write_entry;
  logic       request_commit;
  logic [2:0] request_commit_link;
  logic [7:0] request_commit_frame;
  logic [4:0] request_commit_count;
  logic       request_register;
  logic       request_register_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_write <= 1'b0;
      request_register <= 1'b0;
      request_commit <= 1'b0;
    end
    else begin
      request_read <= read_take;
      request_write <= write_take;
      request_register <= register_take;
      request_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    request_read_entry <= {read_link, read_frame[5:0]};
    request_read_tag <= read_frame[7:6];
    request_write_entry <= {write_link, write_frame[5:0]};
    request_commit_link <= commit_link;
    request_commit_frame <= commit_frame;
    request_commit_count <= commit_count;
    request_register_bank <= register_link[0];
  end

  // hold a register read until its word is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_busy <= 1'b0;
    end
    else if (register_take) begin
      register_busy <= 1'b1;
    end
    else if (register_done) begin
      register_busy <= 1'b0;
    end
  end

  // Valid bits and tags. Each link's slice is written under its own gated
  // clock, so the lint check for one register on several clocks is off here.
  /* verilator lint_off MULTIDRIVEN */
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][1:0] entry_tag;
  /* verilator lint_on MULTIDRIVEN */

  // A hit clears its valid bit one cycle after the lookup, to keep the
  // lookup and the clear out of one cycle. A read of the same entry in that
  // cycle must not hit again.
  logic       clear_pending;
  logic [8:0] clear_entry;
  logic       lookup_hit;

  // A lookup in the cycle of a commit sees the entries as they were before
  // it, so playout comes first here as it does against a write.
  assign lookup_hit = entry_valid[request_read_entry]
                      && entry_tag[request_read_entry] == request_read_tag
                      && !(clear_pending && clear_entry == request_read_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end
    else begin
      clear_pending <= request_read & lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    clear_entry <= request_read_entry;
  end

  // mark the committed run of a link
  logic [63:0][5:0] commit_offset;
  logic [63:0]      commit_index;
  logic [63:0]      commit_wrap;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      commit_offset[i] = 6'(i) - request_commit_frame[5:0];
      commit_index[i] = request_commit && (commit_offset[i] < 6'(request_commit_count));
      commit_wrap[i] = 6'(i) < request_commit_frame[5:0];
    end
  end

  // update the entries of each link through two gates
  for (genvar link = 0; link < 8; link++) begin : g_link
    logic entry_valid_clk;
    logic entry_tag_clk;
    logic link_commit;

    assign link_commit = request_commit && request_commit_link == 3'(link);

    clock_gate u_entry_valid_gate (
      .clk         (clk),
      .enable      (!rst_n || link_commit
                    || (clear_pending && clear_entry[8:6] == 3'(link))
                    || (request_write && request_write_entry[8:6] == 3'(link))),
      .test_enable (test_enable),
      .gated_clk   (entry_valid_clk)
    );

    // Clears override a commit of the same cycle. A write that meets a commit
    // belongs to a later packet, so its entry must stay invalid.
    always_ff @(posedge entry_valid_clk) begin
      if (!rst_n) begin
        entry_valid[64*link +: 64] <= '0;
      end
      else begin
        for (int i = 0; i < 64; i++) begin
          if (commit_index[i] && (request_commit_link == 3'(link))) begin
            entry_valid[64*link+i] <= 1'b1;
          end
          if (clear_pending && clear_entry == 9'(64*link+i)) begin
            entry_valid[64*link+i] <= 1'b0;
          end
          if (request_write && request_write_entry == 9'(64*link+i)) begin
            entry_valid[64*link+i] <= 1'b0;
          end
        end
      end
    end

    clock_gate u_entry_tag_gate (
      .clk         (clk),
      .enable      (!rst_n || link_commit),
      .test_enable (test_enable),
      .gated_clk   (entry_tag_clk)
    );

    // tag each entry with its own frame / 64, one more where the run wraps
    always_ff @(posedge entry_tag_clk) begin
      for (int i = 0; i < 64; i++) begin
        if (commit_index[i] && (request_commit_link == 3'(link))) begin
          entry_tag[64*link+i] <= request_commit_frame[7:6] + 2'(commit_wrap[i]);
        end
      end
    end
  end

  // follow reads to the bank outputs
  logic       access_read;
  logic       access_hit;
  logic       access_read_bank;
  logic       access_register;
  logic       access_register_bank;
  logic       output_read_bank;
  logic       output_register_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_register <= 1'b0;
      read_valid <= 1'b0;
      register_done <= 1'b0;
    end
    else begin
      access_read <= request_read;
      access_register <= request_register;
      read_valid <= access_read;
      register_done <= access_register;
    end
  end

  always_ff @(posedge clk) begin
    access_hit <= lookup_hit;
    access_read_bank <= request_read_entry[6];
    access_register_bank <= request_register_bank;
    read_hit <= access_hit;
    output_read_bank <= access_read_bank;
    output_register_bank <= access_register_bank;
  end

  // capture both bank outputs, then pick
  logic [BANKS-1:0][127:0] capture;

  always_ff @(posedge clk) begin
    capture <= bank_read_data;
  end

  assign read_data = capture[output_read_bank];
  assign register_data = capture[output_register_bank];

  // checks
  // Each check also requires rst_n, so that it stays vacuous while rst_n is
  // still unknown in a four-state run, before the reset synchronizer fills.
  read_latency_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n |-> read_valid == $past(read_take, CONTROL_READ_LATENCY));

  write_bank_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && write_take |-> !(read_take && read_link[0] == write_link[0]));

  register_bank_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && register_take |-> !(read_take && read_link[0] == register_link[0])
                      && !(write_take && write_link[0] == register_link[0]));

  register_done_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && register_done |-> register_busy);

  commit_count_check: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && commit |-> (commit_count != '0) && (commit_count <= 5'd16));

endmodule
