// Ingress parser and payload realignment
module ingress_parser (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fifo_rst_n,
  input  logic              test_enable,
  input  logic [7:0]        data_subtype,
  input  logic [7:0]        control_subtype,
  input  logic [7:0]        flow_enable,
  input  logic [63:0]       flow_id,
  input  logic              available,
  output logic              read,
  input  logic              read_valid,
  input  logic [511:0]      read_data,
  input  logic [7:0]        read_side,
  output logic              op_valid,
  input  logic              op_ready,
  output logic [1:0]        op_code,
  output logic [2:0]        op_flow,
  output logic [15:0]       op_seq,
  output logic [31:0]       op_time,
  input  logic              op_result_valid,
  input  logic [2:0]        op_result,
  input  logic [3:0]        op_result_slot,
  output logic              payload_write,
  input  logic              payload_write_ready,
  output logic [2:0]        payload_write_flow,
  output logic [3:0]        payload_write_slot,
  output logic [2:0]        payload_write_beat,
  output logic [255:0]      payload_write_data,
  output logic              control_write,
  input  logic              control_write_ready,
  output logic [2:0]        control_write_link,
  output logic [7:0]        control_write_frame,
  output logic [127:0]      control_write_data,
  output logic              control_commit,
  output logic [2:0]        control_commit_link,
  output logic [7:0]        control_commit_frame,
  output logic [4:0]        control_commit_count,
  output logic              lead_valid,
  output logic [31:0]       lead_time,
  output logic [8*32-1:0]   accepted_counters,
  output logic [6*32-1:0]   drop_counters
);

  import roe_pkg::*;

  localparam logic [15:0] ROE_ETHERTYPE = 16'hFC3D;
  localparam logic [15:0] DATA_LENGTH = 16'd244;
  localparam int HEADER_TAIL = 21;

  // drop causes
  localparam logic [2:0] CAUSE_ETHERTYPE = 3'd0;
  localparam logic [2:0] CAUSE_SUBTYPE = 3'd1;
  localparam logic [2:0] CAUSE_FLOW = 3'd2;
  localparam logic [2:0] CAUSE_LENGTH = 3'd3;
  localparam logic [2:0] CAUSE_ERROR = 3'd4;
  localparam logic [2:0] CAUSE_CONTROL = 3'd5;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_BODY,
    PHASE_CLOSE
  } phase_t;

  // entry sideband
  logic       side_error;
  logic       side_last;
  logic [5:0] side_bytes;

  assign side_error = read_side[7];
  assign side_last = read_side[6];
  assign side_bytes = read_side[5:0];

  // packet state
  phase_t      phase;
  logic        is_control;
  logic        discard;
  logic        last_seen;
  logic        cut;
  logic        accept_wait;
  logic        accepted;
  logic        cause_valid;
  logic [2:0]  cause;
  logic [4:0]  words;
  logic [3:0]  end_index;
  logic [5:0]  end_bytes;
  logic [15:0] sequence_number;
  logic [31:0] presentation_time;

  // entry and item state
  logic         read_delayed;
  logic         slot_header;
  logic [3:0]   entry_index;
  logic         a_low;
  logic         a_high;
  logic         b_low;
  logic         b_high;
  logic         tail;
  logic [175:0] carry;
  logic [255:0] skid_data;
  logic         skid_low;
  logic         skid_high;
  logic [2:0]   skid_beat;
  logic [255:0] out_data;
  logic         out_pending;
  logic         out_second;

  // entry arrival
  logic fresh;
  logic continuing;
  logic fresh_body;
  logic fresh_head;
  logic arriving;

  assign fresh = read_valid && fifo_rst_n;
  assign continuing = (phase == PHASE_BODY) && !last_seen && !cut;
  assign fresh_body = fresh && continuing;
  assign fresh_head = fresh && !continuing;
  assign arriving = read_delayed && fifo_rst_n;

  // header fields, missing bytes of a runt read as zero
  logic [7:0] header_byte [12:25];

  always_comb begin
    for (int i = 12; i <= 25; i++) begin
      header_byte[i] = read_data[8*i+:8];
      if (side_last && (side_bytes < 6'(i))) begin
        header_byte[i] = '0;
      end
    end
  end

  logic [15:0] head_ethertype;
  logic [7:0]  head_subtype;
  logic [7:0]  head_flow_byte;
  logic [15:0] head_length;
  logic [15:0] head_sequence;
  logic [31:0] head_time;

  assign head_ethertype = {header_byte[12], header_byte[13]};
  assign head_subtype = header_byte[14];
  assign head_flow_byte = header_byte[15];
  assign head_length = {header_byte[16], header_byte[17]};
  assign head_sequence = {header_byte[20], header_byte[21]};
  assign head_time = {header_byte[22], header_byte[23], header_byte[24], header_byte[25]};

  // classify the header
  logic       head_is_data;
  logic       head_is_control;
  logic       head_flow_hit;
  logic [2:0] head_flow;
  logic [4:0] head_words;
  logic       head_length_ok;
  logic [9:0] head_end;
  logic       head_end_bad;
  logic       head_cause_valid;
  logic [2:0] head_cause;

  assign head_is_data = head_subtype == data_subtype;
  assign head_is_control = !head_is_data && (head_subtype == control_subtype);

  always_comb begin
    head_flow_hit = 1'b0;
    head_flow = '0;
    for (int n = FLOWS - 1; n >= 0; n--) begin
      if (flow_enable[n] && (flow_id[8*n+:8] == head_flow_byte)) begin
        head_flow_hit = 1'b1;
        head_flow = 3'(n);
      end
    end
  end

  assign head_words = head_length[8:4];

  always_comb begin
    if (head_is_data) begin
      head_length_ok = head_length == DATA_LENGTH;
    end
    else begin
      head_length_ok = (head_length[15:9] == '0) && (head_length[3:0] == 4'd4)
        && (head_words != '0) && (head_words <= 5'd16);
    end
  end

  assign head_end = 10'(HEADER_TAIL) + head_length[9:0];
  assign head_end_bad = side_last
    && (side_error || (head_end[9:6] != 4'd0) || (head_end[5:0] != side_bytes));

  always_comb begin
    head_cause_valid = 1'b1;
    head_cause = CAUSE_ETHERTYPE;
    if (head_ethertype != ROE_ETHERTYPE) begin
      head_cause = CAUSE_ETHERTYPE;
    end
    else if (!head_is_data && !head_is_control) begin
      head_cause = CAUSE_SUBTYPE;
    end
    else if (!head_flow_hit) begin
      head_cause = CAUSE_FLOW;
    end
    else if (!head_length_ok) begin
      head_cause = CAUSE_LENGTH;
    end
    else if (head_end_bad) begin
      head_cause = side_error ? CAUSE_ERROR : CAUSE_LENGTH;
    end
    else begin
      head_cause_valid = 1'b0;
    end
  end

  // decode a header once the previous packet is closed
  logic decode;
  logic decode_data;
  logic decode_control;

  logic closing;

  assign closing = (phase == PHASE_CLOSE) && op_valid && op_ready;
  assign decode = ((phase == PHASE_IDLE) || closing) && fifo_rst_n && (slot_header || fresh_head);
  assign decode_data = decode && !head_cause_valid && head_is_data;
  assign decode_control = decode && !head_cause_valid && head_is_control;

  // end of a continuation entry
  logic body_end_bad;
  logic suppress;

  assign body_end_bad = side_error || (entry_index != end_index) || (side_bytes != end_bytes);
  assign suppress = side_last && body_end_bad;

  // items of a fresh continuation entry
  logic [5:0] word_base;
  logic       fresh_a_low;
  logic       fresh_a_high;
  logic       fresh_b_low;
  logic       fresh_b_high;
  logic       fresh_tail;

  assign word_base = {entry_index, 2'b00};

  always_comb begin
    if (is_control) begin
      fresh_a_low = word_base < 6'(words) + 6'd3;
      fresh_a_high = word_base < 6'(words) + 6'd2;
      fresh_b_low = word_base < 6'(words) + 6'd1;
      fresh_b_high = word_base < 6'(words);
      fresh_tail = side_last && (word_base + 6'd1 < 6'(words));
    end
    else begin
      fresh_a_low = entry_index <= 4'd4;
      fresh_a_high = entry_index <= 4'd4;
      fresh_b_low = entry_index <= 4'd3;
      fresh_b_high = entry_index <= 4'd3;
      fresh_tail = 1'b0;
    end
  end

  // slot items this cycle
  logic keep_items;
  logic a_low_now;
  logic a_high_now;
  logic b_low_now;
  logic b_high_now;
  logic tail_now;
  logic a_now;
  logic b_now;
  logic skid_now;

  assign keep_items = !discard && !suppress;

  always_comb begin
    if (fresh_body) begin
      a_low_now = fresh_a_low && keep_items;
      a_high_now = fresh_a_high && keep_items;
      b_low_now = fresh_b_low && keep_items;
      b_high_now = fresh_b_high && keep_items;
      tail_now = fresh_tail && keep_items;
    end
    else begin
      a_low_now = a_low;
      a_high_now = a_high;
      b_low_now = b_low;
      b_high_now = b_high;
      tail_now = tail;
    end
  end

  assign a_now = a_low_now || a_high_now;
  assign b_now = b_low_now || b_high_now;
  assign skid_now = skid_low || skid_high;

  // item data
  logic [255:0] item_a;
  logic [255:0] item_b;
  logic [255:0] item_tail;
  logic [2:0]   beat_a;
  logic [2:0]   beat_b;

  assign item_a = {read_data[79:0], carry};
  assign item_b[255:128] = read_data[335:208];
  assign item_b[127:0] = (!is_control && (entry_index == '0)) ? '0 : read_data[207:80];
  assign item_tail = {80'b0, read_data[511:336]};
  assign beat_a = 3'({entry_index, 1'b0} - 5'd1);
  assign beat_b = 3'({entry_index, 1'b0});

  // out register handshake
  logic out_done;
  logic out_shift;
  logic out_free;

  assign out_done = (payload_write && payload_write_ready)
    || (control_write && control_write_ready && !out_second);
  assign out_shift = control_write && control_write_ready && out_second;
  assign out_free = !out_pending || out_done;

  // move the oldest item into the out register
  logic take_skid;
  logic take_a;
  logic take_b;
  logic take_tail;
  logic take_any;

  assign take_skid = out_free && skid_now;
  assign take_a = out_free && !skid_now && a_now;
  assign take_b = out_free && !skid_now && !a_now && b_now;
  assign take_tail = out_free && !skid_now && !a_now && !b_now && tail_now;
  assign take_any = take_skid || take_a || take_b || take_tail;

  // save what is left of the slot before the next entry lands
  logic save_a;
  logic save_b;
  logic save_tail;
  logic save_any;

  assign save_a = arriving && a_now && !take_a;
  assign save_b = arriving && !save_a && b_now && !take_b;
  assign save_tail = arriving && !save_a && !save_b && tail_now && !take_tail;
  assign save_any = save_a || save_b || save_tail;

  // selected item
  logic [255:0] item_data;
  logic         item_low;
  logic         item_high;
  logic [2:0]   item_beat;

  always_comb begin
    item_data = item_tail;
    item_low = tail_now;
    item_high = 1'b0;
    item_beat = '0;
    if (take_skid) begin
      item_data = skid_data;
      item_low = skid_low;
      item_high = skid_high;
      item_beat = skid_beat;
    end
    else if (take_a) begin
      item_data = item_a;
      item_low = a_low_now;
      item_high = a_high_now;
      item_beat = beat_a;
    end
    else if (take_b) begin
      item_data = item_b;
      item_low = b_low_now;
      item_high = b_high_now;
      item_beat = beat_b;
    end
  end

  // window results
  logic result_accepted;
  logic result_retry;
  logic result_rejected;

  assign result_accepted = op_result_valid && accept_wait && (op_result == RESULT_ACCEPTED);
  assign result_retry = op_result_valid && accept_wait && (op_result == RESULT_RETRY);
  assign result_rejected = op_result_valid && accept_wait && !result_accepted && !result_retry;

  // drop items of a packet that will not be written
  logic flush;

  assign flush = !fifo_rst_n || result_rejected;

  // packet complete once its last item is taken
  logic items_done;
  logic complete;

  assign items_done = (!out_pending || out_done) && !skid_now && !a_now && !b_now && !tail_now;
  assign complete = (phase == PHASE_BODY) && (last_seen || cut) && items_done
    && !op_valid && !accept_wait;

  // item registers
  logic out_pending_next;
  logic accepted_next;

  assign out_pending_next = !flush && (take_any || (out_pending && !out_done));
  assign accepted_next = (accepted || result_accepted) && !decode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pending <= 1'b0;
      payload_write <= 1'b0;
      control_write <= 1'b0;
    end
    else begin
      out_pending <= out_pending_next;
      payload_write <= out_pending_next && !is_control && accepted_next;
      control_write <= out_pending_next && is_control;
    end
  end

  // gate the out register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || take_any || out_shift),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_second <= 1'b0;
      payload_write_beat <= '0;
    end
    else begin
      if (take_any) begin
        out_second <= is_control && item_low && item_high;
        payload_write_beat <= item_beat;
      end
      else if (out_shift) begin
        out_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (take_any) begin
      out_data[255:128] <= item_data[255:128];
      out_data[127:0] <= (is_control && !item_low) ? item_data[255:128] : item_data[127:0];
    end
    else if (out_shift) begin
      out_data[127:0] <= out_data[255:128];
    end
  end

  assign payload_write_data = out_data;
  assign control_write_data = out_data[127:0];

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      skid_low <= 1'b0;
      skid_high <= 1'b0;
    end
    else if (save_any) begin
      skid_low <= save_a ? a_low_now : (save_b ? b_low_now : tail_now);
      skid_high <= save_a ? a_high_now : (save_b && b_high_now);
    end
    else if (take_skid) begin
      skid_low <= 1'b0;
      skid_high <= 1'b0;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!rst_n || save_any),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (save_any) begin
      skid_data <= save_a ? item_a : (save_b ? item_b : item_tail);
      skid_beat <= save_a ? beat_a : beat_b;
    end
  end

  // slot item flags
  always_ff @(posedge clk) begin
    if (!rst_n || flush || arriving) begin
      a_low <= 1'b0;
      a_high <= 1'b0;
      b_low <= 1'b0;
      b_high <= 1'b0;
      tail <= 1'b0;
    end
    else if (decode) begin
      a_low <= 1'b0;
      a_high <= 1'b0;
      b_low <= decode_data;
      b_high <= decode_data || decode_control;
      tail <= decode_control && side_last && (head_words > 5'd1);
    end
    else begin
      a_low <= a_low_now && !take_a;
      a_high <= a_high_now && !take_a;
      b_low <= b_low_now && !take_b;
      b_high <= b_high_now && !take_b;
      tail <= tail_now && !take_tail;
    end
  end

  // entry tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      slot_header <= 1'b0;
      entry_index <= '0;
    end
    else begin
      read_delayed <= read && fifo_rst_n;
      if (!fifo_rst_n || decode) begin
        slot_header <= 1'b0;
      end
      else if (fresh_head) begin
        slot_header <= 1'b1;
      end
      if (arriving) begin
        entry_index <= continuing ? entry_index + 4'd1 : '0;
      end
    end
  end

  // gate the carried slot bytes
  logic carry_clk;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (!rst_n || arriving),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (arriving) begin
      carry <= read_data[511:336];
    end
  end

  // issue reads
  // At most one read is in flight, and it is issued only while the out
  // register, the skid and the slot hold two items or fewer, so that what is
  // left of the slot when the entry lands always fits in the skid.
  logic [2:0] items_next;
  logic       items_fit;
  logic       read_next;

  assign items_next = 3'(out_pending_next) + 3'(skid_now && !take_skid)
    + 3'(a_now && !take_a) + 3'(b_now && !take_b) + 3'(tail_now && !take_tail);
  assign items_fit = decode || (items_next <= 3'd2);
  assign read_next = fifo_rst_n && available && !read && !read_delayed && items_fit
    && !(fresh_head && !decode) && !(slot_header && !decode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
    end
    else begin
      read <= read_next;
    end
  end

  // packet registers
  logic [3:0] count_index;
  logic       count_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      is_control <= 1'b0;
      discard <= 1'b0;
      last_seen <= 1'b0;
      cut <= 1'b0;
      accept_wait <= 1'b0;
      accepted <= 1'b0;
      cause_valid <= 1'b0;
      cause <= '0;
      op_valid <= 1'b0;
      op_code <= OP_ACCEPT;
      lead_valid <= 1'b0;
      count_valid <= 1'b0;
      count_index <= '0;
      control_commit <= 1'b0;
    end
    else begin
      lead_valid <= 1'b0;
      count_valid <= 1'b0;
      control_commit <= 1'b0;
      accepted <= accepted_next;

      // hand operations to the window
      if (op_valid && op_ready) begin
        op_valid <= 1'b0;
        if (op_code == OP_ACCEPT) begin
          accept_wait <= 1'b1;
        end
        else begin
          phase <= PHASE_IDLE;
        end
      end

      // start a packet
      if (decode) begin
        phase <= PHASE_BODY;
        is_control <= head_is_control;
        discard <= head_cause_valid;
        last_seen <= side_last;
        cut <= 1'b0;
        cause_valid <= head_cause_valid;
        cause <= head_cause;
        if (decode_data) begin
          op_valid <= 1'b1;
          op_code <= OP_ACCEPT;
          lead_valid <= 1'b1;
        end
      end

      // close a continuation entry
      if (fresh_body && side_last) begin
        last_seen <= 1'b1;
        if (body_end_bad && !cause_valid) begin
          cause_valid <= 1'b1;
          cause <= side_error ? CAUSE_ERROR : CAUSE_LENGTH;
        end
      end

      // lose the packet to a reset of the FIFO
      if (!fifo_rst_n && (phase == PHASE_BODY)) begin
        cut <= 1'b1;
        discard <= 1'b1;
        if (!cause_valid) begin
          cause_valid <= 1'b1;
          cause <= CAUSE_ERROR;
        end
      end

      // take the window result
      if (op_result_valid && accept_wait) begin
        accept_wait <= 1'b0;
        if (result_retry && !cut) begin
          op_valid <= 1'b1;
          op_code <= OP_ACCEPT;
        end
        if (result_rejected) begin
          discard <= 1'b1;
        end
      end

      // finish the packet and count it
      if (complete) begin
        if (accepted) begin
          op_valid <= 1'b1;
          op_code <= cause_valid ? OP_CANCEL : OP_COMMIT;
          phase <= PHASE_CLOSE;
        end
        else begin
          phase <= PHASE_IDLE;
        end
        // Count the cause whatever the window answered. A rejected packet
        // without one is left to the window's counters.
        count_valid <= cause_valid || accepted || is_control;
        control_commit <= is_control && !cause_valid;
        if (cause_valid) begin
          count_index <= {1'b1, cause};
        end
        else if (is_control) begin
          count_index <= {1'b1, CAUSE_CONTROL};
        end
        else begin
          count_index <= {1'b0, op_flow};
        end
      end
    end
  end

  // header fields of the packet
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (!rst_n || decode),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      op_flow <= '0;
      words <= '0;
      end_index <= '0;
      end_bytes <= '0;
    end
    else begin
      op_flow <= head_flow;
      words <= head_words;
      end_index <= head_end[9:6];
      end_bytes <= head_end[5:0];
    end
  end

  always_ff @(posedge header_clk) begin
    if (decode) begin
      sequence_number <= head_sequence;
      presentation_time <= head_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_write_slot <= '0;
      control_write_frame <= '0;
    end
    else begin
      if (decode) begin
        control_write_frame <= head_sequence[7:0];
      end
      else if (control_write && control_write_ready) begin
        control_write_frame <= control_write_frame + 8'd1;
      end
      if (result_accepted) begin
        payload_write_slot <= op_result_slot;
      end
    end
  end

  assign op_seq = sequence_number;
  assign op_time = presentation_time;
  assign lead_time = presentation_time;
  assign payload_write_flow = op_flow;
  assign control_write_link = op_flow;

  // The commit pulse comes in the cycle after completion, before any decode
  // of the next packet can load these registers.
  assign control_commit_link = op_flow;
  assign control_commit_frame = sequence_number[7:0];
  assign control_commit_count = words;

  // packet counters, one shared incrementer
  localparam int COUNTERS = FLOWS + 6;

  // Each counter is written under its own gated clock. The lint sees the
  // array as one signal with several clocks, so its warning is turned off.
  /* verilator lint_off MULTIDRIVEN */
  logic [COUNTERS-1:0][31:0] counter;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0] counter_selected;

  always_comb begin
    counter_selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_index == 4'(i)) begin
        counter_selected = counter[i];
      end
    end
  end

  // gate each counter on its own
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n || (count_valid && (count_index == 4'(i)))),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end
      else begin
        counter[i] <= counter_selected + 32'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FLOWS; i++) begin
      accepted_counters[32*i+:32] = counter[i];
    end
    for (int k = 0; k < 6; k++) begin
      drop_counters[32*k+:32] = counter[FLOWS + k];
    end
  end

  // Each check also requires rst_n, so that it stays vacuous while rst_n is
  // still unknown in a four-state run, before the reset synchronizer fills.

  // the skid never overflows
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && save_any |-> (!skid_now || take_skid));

  // one read in flight
  assert property (@(posedge clk) disable iff (!rst_n) rst_n && read |-> !read_delayed);

endmodule
