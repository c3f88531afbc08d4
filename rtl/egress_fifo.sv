// Egress FIFO
module egress_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         test_enable,

  input  logic         write,
  output logic         write_ready,
  input  logic [255:0] write_data,
  input  logic         write_first,
  input  logic [3:0]   write_tag,

  input  logic         seek,
  input  logic [3:0]   seek_tag,
  output logic         seek_done,
  output logic         seek_found,
  input  logic         read,
  output logic         read_valid,
  output logic [255:0] read_data,

  input  logic [15:0]  missed_gray,
  output logic [15:0]  missed
);

  localparam int ENTRIES = 64;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    for (int i = 0; i < 7; i++) begin
      result[i] = ^(value >> i);
    end
    return result;
  endfunction

  // sideband, written on the write side
  logic [ENTRIES-1:0] entry_first;
  logic [3:0]         entry_tag [ENTRIES];

  // write side

  // accept a word and reserve its entry
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] read_pointer_seen;
  logic [6:0] fill_next;
  logic       accept;

  assign accept = write && write_ready;
  assign write_pointer_next = write_pointer + {6'd0, accept};
  assign fill_next = write_pointer_next - read_pointer_seen;

  // register the macro inputs
  logic         bank_write;
  logic [5:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic         bank_write_first;
  logic [3:0]   bank_write_tag;
  logic [6:0]   write_gray;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_ready <= 1'b0;
      bank_write <= 1'b0;
      write_gray <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_ready <= !fill_next[6];
      bank_write <= accept;
      write_gray <= to_gray(write_pointer);
    end
  end

  always_ff @(posedge write_clk) begin
    bank_write_address <= write_pointer[5:0];
    bank_write_data <= write_data;
    bank_write_first <= write_first;
    bank_write_tag <= write_tag;
  end

  // write the sideband with the macros
  // The Gray pointer moves on the same edge, so the read side never sees an
  // entry before its sideband and data are written.
  always_ff @(posedge write_clk) begin
    if (bank_write) begin
      entry_first[bank_write_address] <= bank_write_first;
      entry_tag[bank_write_address] <= bank_write_tag;
    end
  end

  // take the read pointer from its held copy
  // The read pointer jumps at a seek, so it crosses as a held value with a
  // toggling flag rather than in Gray code. The synchronizer is never reset,
  // so that a reset cannot fake a flag change while the held value moves.
  logic read_flag;
  logic read_flag_synced;
  logic read_flag_last;
  logic [6:0] read_hold;

  sync_cell #(
    .WIDTH (1)
  ) u_read_flag_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_flag),
    .q     (read_flag_synced)
  );

  always_ff @(posedge write_clk) begin
    read_flag_last <= read_flag_synced;
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
    end
    else if (read_flag_synced != read_flag_last) begin
      read_pointer_seen <= read_hold;
    end
  end

  // bring the missed-period count into the write domain
  logic [15:0] missed_synced;

  sync_cell #(
    .WIDTH (16)
  ) u_missed_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (missed_gray),
    .q     (missed_synced)
  );

  logic [15:0] missed_binary;
  logic        missed_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      missed_binary[i] = ^(missed_synced >> i);
    end
  end

  // The count has no load strobe on this side, so clock it only when its
  // synchronized value differs from the register.
  clock_gate u_missed_gate (
    .clk         (write_clk),
    .enable      (!write_rst_n || (missed_binary != missed)),
    .test_enable (test_enable),
    .gated_clk   (missed_clk)
  );

  always_ff @(posedge missed_clk) begin
    if (!write_rst_n) begin
      missed <= '0;
    end
    else begin
      missed <= missed_binary;
    end
  end

  // read side

  // bring the write pointer into the read domain
  logic [6:0] write_synced;
  logic [6:0] write_pointer_seen;

  sync_cell #(
    .WIDTH (7)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_synced)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      write_pointer_seen <= '0;
    end
    else begin
      write_pointer_seen <= from_gray(write_synced);
    end
  end

  // pop a word
  // After a seek that found its word, reads deliver words in order but never
  // pass the next period's first word. After a seek that found nothing, reads
  // drop the late words of the missing period as they arrive and stop at any
  // other period's first word, so that late words cannot fill the FIFO.
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_after;
  logic       open;
  logic       after_seek;
  logic [3:0] closed_tag;
  logic       empty;
  logic       head_first;
  logic [3:0] head_tag;
  logic       deliver;
  logic       drop;
  logic       take;

  assign empty = (read_pointer == write_pointer_seen);
  assign head_first = entry_first[read_pointer[5:0]];
  assign head_tag = entry_tag[read_pointer[5:0]];
  assign deliver = open && (!head_first || after_seek);
  assign drop = !open && (!head_first || (head_tag == closed_tag));
  assign take = read && !empty && (deliver || drop);
  assign read_pointer_after = read_pointer + {6'd0, take};

  // find the period's first word between the pointers
  logic [5:0]         search_start;
  logic [5:0]         search_stop;
  logic               search_wrapped;
  logic [ENTRIES-1:0] from_start;
  logic [ENTRIES-1:0] before_stop;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] candidate_lower;
  logic               found;
  logic [5:0]         found_index;
  logic [6:0]         found_pointer;

  assign search_start = read_pointer_after[5:0];
  assign search_stop = write_pointer_seen[5:0];
  assign search_wrapped = (read_pointer_after[6] != write_pointer_seen[6]);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      from_start[i] = (6'(i) >= search_start);
      before_stop[i] = (6'(i) < search_stop);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (search_wrapped) begin
        candidate[i] = (from_start[i] || before_stop[i]) && entry_first[i] && (entry_tag[i] == seek_tag);
      end
      else begin
        candidate[i] = from_start[i] && before_stop[i] && entry_first[i] && (entry_tag[i] == seek_tag);
      end
    end
  end

  assign candidate_lower = candidate & before_stop;
  assign found = |candidate;

  // take the newest candidate, counting back from the write pointer
  // A period cut before its seek leaves its marked word behind, and after a
  // moved tod_sync the next period can carry the same tag. The newest word
  // is the later period's, and the seek discards the older one with the
  // words before it.
  always_comb begin
    found_index = '0;
    if (|candidate_lower) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (candidate_lower[i]) begin
          found_index = 6'(i);
        end
      end
    end
    else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (candidate[i]) begin
          found_index = 6'(i);
        end
      end
    end
  end

  assign found_pointer[5:0] = found_index;
  assign found_pointer[6] = (found_index >= search_start) ? read_pointer_after[6] : !read_pointer_after[6];

  // move the read pointer
  // The read side leaves reset open, as at the end of a period that was found
  // and read whole, so that reads stop at the next first word and leave it for
  // its seek. The east port goes on reading through a core reset.
  logic taken;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      open <= 1'b1;
      after_seek <= 1'b0;
      closed_tag <= '0;
      seek_done <= 1'b0;
      seek_found <= 1'b0;
      taken <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      seek_done <= seek;
      seek_found <= seek && found;
      taken <= take && open;
      read_valid <= taken;
      if (seek) begin
        read_pointer <= found ? found_pointer : write_pointer_seen;
        open <= found;
        after_seek <= found;
        closed_tag <= seek_tag;
      end
      else if (take) begin
        read_pointer <= read_pointer_after;
        after_seek <= 1'b0;
      end
    end
  end

  // publish the read pointer every second cycle
  // Each held value then stays for two read cycles, longer than the write
  // side needs to see the flag change and capture it.
  logic publish;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      publish <= 1'b0;
      read_flag <= 1'b0;
      read_hold <= '0;
    end
    else begin
      publish <= !publish;
      if (publish) begin
        read_flag <= !read_flag;
        read_hold <= read_pointer;
      end
    end
  end

  // Storage macros. The read side reads in every cpri_clk cycle while the
  // east bus runs, so its clock is left ungated.
  logic [255:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_regfile_64x64 #(
      .GATE_READ (1'b0)
    ) u_bank (
      .test_enable   (test_enable),
      .write_clk     (write_clk),
      .write_enable  (bank_write),
      .write_address (bank_write_address),
      .write_data    (bank_write_data[64*bank +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read),
      .read_address  (read_pointer[5:0]),
      .read_data     (bank_read_data[64*bank +: 64])
    );
  end

  // register the read data
  always_ff @(posedge read_clk) begin
    read_data <= bank_read_data;
  end

endmodule
