// Core register reads for the fabric bridge
module core_register_read (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // requests from the fab side
  input  logic               fab_phase,
  input  logic               request,
  input  logic [15:0]        request_address,
  output logic               response_busy,
  output logic               response_valid,
  output logic [31:0]        response_data,

  // counters and status
  input  logic [7:0]         flow_locked,
  input  logic               timebase_running,
  input  logic [8*4*32-1:0]  flow_counters,
  input  logic [31:0]        protocol_errors,
  input  logic [8*32-1:0]    accepted_counters,
  input  logic [6*32-1:0]    drop_counters,
  input  logic [15:0]        ingress_drops,
  input  logic [15:0]        egress_missed,
  input  logic [8*3*32-1:0]  link_counters,
  input  logic [32*32-1:0]   histogram,

  // store reads
  output logic               control_read,
  output logic [2:0]         control_link,
  output logic [5:0]         control_index,
  input  logic               control_done,
  input  logic [127:0]       control_data,
  output logic               bin_read,
  output logic [5:0]         bin_carrier,
  output logic [3:0]         bin_index,
  input  logic               bin_done,
  input  logic [63:0]        bin_data
);

  // capture the fab side
  logic        phase_capture;
  logic        phase_previous;
  logic        launch;
  logic        request_capture;
  logic [15:0] address;

  always_ff @(posedge clk) begin
    phase_capture <= fab_phase;
    phase_previous <= phase_capture;
    launch <= phase_capture ^ phase_previous;
    request_capture <= request;
    address <= request_address;
  end

  // decode the register kind
  logic control_kind;
  logic bin_kind;

  assign control_kind = (address[15:12] == 4'h1) || (address[15:12] == 4'h2);
  assign bin_kind = (address[15:13] == 3'b010);

  // arrange the counters by address page
  logic [31:0] counter_word [4][32];

  always_comb begin
    for (int page = 0; page < 4; page++) begin
      for (int word = 0; word < 32; word++) begin
        counter_word[page][word] = '0;
      end
    end
    for (int word = 0; word < 32; word++) begin
      counter_word[0][word] = flow_counters[32*word +: 32];
      counter_word[3][word] = histogram[32*word +: 32];
    end
    for (int n = 0; n < 8; n++) begin
      counter_word[1][n] = accepted_counters[32*n +: 32];
      for (int k = 0; k < 3; k++) begin
        counter_word[2][4*n+k] = link_counters[32*(3*n+k) +: 32];
      end
    end
    for (int k = 0; k < 6; k++) begin
      counter_word[1][8+k] = drop_counters[32*k +: 32];
    end
    counter_word[1][14] = {16'd0, ingress_drops};
    counter_word[1][15] = {16'd0, egress_missed};
    counter_word[1][16] = protocol_errors;
  end

  // select a word in three stages
  // Every stage loads in each cycle but its word seldom changes, so each
  // gate opens only when the word arriving differs from the word held.
  // The lint sees each array as one signal with several clocks, so its
  // warning is turned off.
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][3:0][31:0] group_word;
  logic [3:0][31:0] page_word;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0] counter_value;

  for (genvar page = 0; page < 4; page++) begin : g_page
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic [31:0] group_word_next;
      logic        group_word_clk;

      assign group_word_next = counter_word[page][{2'(group), address[4:2]}];

      clock_gate u_group_word_gate (
        .clk         (clk),
        .enable      (!rst_n || (group_word_next != group_word[page][group])),
        .test_enable (test_enable),
        .gated_clk   (group_word_clk)
      );

      always_ff @(posedge group_word_clk) begin
        group_word[page][group] <= group_word_next;
      end
    end

    logic [31:0] page_word_next;
    logic        page_word_clk;

    assign page_word_next = group_word[page][address[6:5]];

    clock_gate u_page_word_gate (
      .clk         (clk),
      .enable      (!rst_n || (page_word_next != page_word[page])),
      .test_enable (test_enable),
      .gated_clk   (page_word_clk)
    );

    always_ff @(posedge page_word_clk) begin
      page_word[page] <= page_word_next;
    end
  end

  logic [31:0] counter_value_next;
  logic        counter_value_clk;

  always_comb begin
    case (address[9:7])
      3'd2: counter_value_next = page_word[0];
      3'd3: counter_value_next = page_word[1];
      3'd4: counter_value_next = page_word[2];
      3'd6: counter_value_next = page_word[3];
      default: counter_value_next = {23'd0, timebase_running, flow_locked};
    endcase
  end

  clock_gate u_counter_value_gate (
    .clk         (clk),
    .enable      (!rst_n || (counter_value_next != counter_value)),
    .test_enable (test_enable),
    .gated_clk   (counter_value_clk)
  );

  always_ff @(posedge counter_value_clk) begin
    counter_value <= counter_value_next;
  end

  // serve one request at a time
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_COUNTER,
    READ_STORE,
    READ_READY,
    READ_DONE
  } read_state_t;

  read_state_t state;
  logic [1:0]  delay;
  logic        store_kind;
  logic [31:0] store_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READ_IDLE;
      delay <= '0;
      store_kind <= 1'b0;
      control_read <= 1'b0;
      bin_read <= 1'b0;
    end
    else begin
      case (state)
        READ_IDLE: begin
          if (request_capture) begin
            store_kind <= control_kind || bin_kind;
            control_read <= control_kind;
            bin_read <= bin_kind;
            delay <= 2'd1;
            state <= (control_kind || bin_kind) ? READ_STORE : READ_COUNTER;
          end
        end
        READ_COUNTER: begin
          delay <= delay - 2'd1;
          if (delay == 2'd0) begin
            state <= READ_READY;
          end
        end
        READ_STORE: begin
          if ((control_read && control_done) || (bin_read && bin_done)) begin
            control_read <= 1'b0;
            bin_read <= 1'b0;
            state <= READ_READY;
          end
        end
        READ_READY: begin
          if (launch) begin
            state <= READ_DONE;
          end
        end
        default: begin
          if (launch && !request_capture) begin
            state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // hold the store address with the request
  always_ff @(posedge clk) begin
    if (state == READ_IDLE) begin
      control_link <= {address[13], address[11:10]};
      control_index <= address[9:4];
      bin_carrier <= address[12:7];
      bin_index <= address[6:3];
    end
  end

  // capture the store word
  logic store_clk;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (!rst_n || (control_read && control_done) || (bin_read && bin_done)),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (control_read && control_done) begin
      store_value <= control_data[32*address[3:2] +: 32];
    end
    else if (bin_read && bin_done) begin
      store_value <= bin_data[32*address[2] +: 32];
    end
  end

  // Change what the fab side sees only in the core cycle before a fab edge,
  // so that every value it captures was launched one core cycle earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_busy <= 1'b0;
      response_valid <= 1'b0;
    end
    else if (launch) begin
      response_busy <= request_capture || (state != READ_IDLE && state != READ_DONE);
      response_valid <= (state == READ_READY) || (state == READ_DONE && request_capture);
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || (launch && state == READ_READY)),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (launch && state == READ_READY) begin
      response_data <= store_kind ? store_value : counter_value;
    end
  end

endmodule
