// Carrier power lanes
module power_lanes #(
  parameter int POWER_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // IQ beats from playout
  input  logic         lane_valid,
  output logic         lane_ready,
  input  logic [255:0] lane_data,
  input  logic [2:0]   lane_beat,
  input  logic [2:0]   lane_link,
  input  logic [7:0]   lane_frame,
  input  logic [3:0]   lane_hyperframe,

  // bin updates
  output logic         update,
  output logic [5:0]   update_carrier,
  output logic [3:0]   update_index,
  output logic         update_overwrite,
  output logic [63:0]  update_value
);

  localparam int LANES = POWER_LANES;
  localparam int SAMPLE_BITS = 30;
  localparam int WINDOW_BITS = SAMPLE_BITS * LANES;

  // A frame is played in FRAME_CYCLES cycles and never shares a cycle with
  // the next one, so the last cycle carries LAST_COUNT samples.
  localparam int FRAME_CYCLES = (64 + LANES - 1) / LANES;
  localparam int LAST_COUNT = 64 - LANES * (FRAME_CYCLES - 1);

  // Window offsets are multiples of STEP bits, so the shifter has no
  // stages below it.
  localparam int STEP_LOG = (LANES % 8 == 0) ? 4 : (LANES % 4 == 0) ? 3 : (LANES % 2 == 0) ? 2 : 1;
  localparam int STEP = 1 << STEP_LOG;
  localparam int OFFSET_BITS = 8 - STEP_LOG;

  // containers never straddle a cycle when the lane count divides 8
  localparam bit SPLIT = (8 % LANES) != 0;
  localparam int TREE_LEVELS = $clog2(LANES);

  // window position of frame cycle j: beat 0 holds IQ in its upper half
  function automatic logic [8:0] window_start(input logic [4:0] j);
    return 9'((128 + SAMPLE_BITS * LANES * int'(j)) % 256);
  endfunction

  function automatic logic [3:0] window_count(input logic [4:0] j);
    return (int'(j) == FRAME_CYCLES - 1) ? 4'(LAST_COUNT) : 4'(LANES);
  endfunction

  function automatic logic [9:0] window_end(input logic [4:0] j);
    return 10'(window_start(j)) + 10'(SAMPLE_BITS * int'(window_count(j)));
  endfunction

  // gearbox slots
  logic         current_valid;
  logic [255:0] current_data;
  logic [7:0]   current_tag;
  logic         next_valid;
  logic [255:0] next_data;
  logic [7:0]   next_tag;
  logic [7:0]   lane_tag;
  logic [2:0]   expect_beat;

  // decoded state of the frame cycle
  logic [4:0]   cycle;
  logic [4:0]   cycle_next;
  logic [7:STEP_LOG] offset;
  logic         window_crosses;
  logic         window_frees;
  logic         window_last;

  logic         accept;
  logic         restart;
  logic         step;
  logic         frees;
  logic         advance_cycle;

  // log shifter, largest shift first
  logic [511:0] shift_stage [STEP_LOG:8];
  logic [WINDOW_BITS-1:0] window;

  // sample position of the cycle
  logic [5:0]   sample_first;
  logic [3:0]   sample_count;
  logic [3:0]   room;
  logic [3:0]   first_count;

  // stage 1: samples and their container
  logic                   sample_valid;
  logic [WINDOW_BITS-1:0] sample_window;
  logic [20:0]            sample_control;

  // control follows the squarer and the tree
  localparam int CONTROL_STAGES = 3 + TREE_LEVELS;
  logic [20:0]  control_delay [CONTROL_STAGES+1];
  logic [CONTROL_STAGES:0] valid_delay;

  logic [29:0]  power [LANES];

  // adder trees for the container that closes and the one that opens
  logic [32:0]  first_tree [TREE_LEVELS+1][LANES];
  logic [32:0]  second_tree [TREE_LEVELS+1][LANES];

  logic         sum_valid;
  logic [20:0]  sum_control;
  logic [32:0]  first_sum;
  logic [32:0]  second_sum;
  logic [3:0]   tree_count;
  logic [3:0]   tree_first;

  logic [32:0]  accumulator;
  logic [32:0]  container_total;
  logic         sum_complete;
  logic         sum_fresh;
  logic [32:0]  update_sum;

  // accept a beat while a slot is or becomes free
  assign lane_tag = {lane_link, (lane_frame == 8'd0), lane_hyperframe};
  assign step = current_valid && (!window_crosses || next_valid);
  assign frees = step && window_frees;
  assign lane_ready = !next_valid || frees;
  assign accept = lane_valid && lane_ready;

  // A beat 0 in the middle of a frame means playout cut that frame short.
  // Drop the rest of it and start the new frame at once.
  assign restart = accept && (lane_beat == 3'd0) && (expect_beat != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_beat <= 3'd0;
    end
    else if (accept) begin
      expect_beat <= lane_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end
    else if (restart) begin
      current_valid <= 1'b1;
      next_valid <= 1'b0;
    end
    else if (frees) begin
      current_valid <= next_valid || accept;
      next_valid <= next_valid && accept;
    end
    else if (accept) begin
      current_valid <= 1'b1;
      next_valid <= current_valid;
    end
  end

  // gate each slot on its own loads
  logic current_clk;
  logic next_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (!rst_n || restart || frees || (accept && !current_valid)),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (!rst_n || accept),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge current_clk) begin
    if (restart || (accept && (frees ? !next_valid : !current_valid))) begin
      current_data <= lane_data;
      current_tag <= lane_tag;
    end
    else if (frees) begin
      current_data <= next_data;
      current_tag <= next_tag;
    end
  end

  always_ff @(posedge next_clk) begin
    if (accept) begin
      next_data <= lane_data;
      next_tag <= lane_tag;
    end
  end

  // frame cycle and its decoded window
  assign advance_cycle = step || restart;
  assign cycle_next = (restart || window_last) ? 5'd0 : cycle + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 5'd0;
      offset <= OFFSET_BITS'(window_start(5'd0) >> STEP_LOG);
      window_crosses <= window_end(5'd0) > 10'd256;
      window_frees <= window_end(5'd0) >= 10'd256;
      window_last <= 1'b0;
    end
    else if (advance_cycle) begin
      cycle <= cycle_next;
      offset <= OFFSET_BITS'(window_start(cycle_next) >> STEP_LOG);
      window_crosses <= window_end(cycle_next) > 10'd256;
      window_frees <= window_end(cycle_next) >= 10'd256;
      window_last <= (int'(cycle_next) == FRAME_CYCLES - 1);
    end
  end

  // shift the slot pair right by the offset
  assign shift_stage[8] = {next_data, current_data};

  for (genvar k = 7; k >= STEP_LOG; k--) begin : g_shift
    localparam int WIDTH = WINDOW_BITS + (1 << k) - STEP;
    assign shift_stage[k][WIDTH-1:0] = offset[k] ? shift_stage[k+1][WIDTH-1+(1<<k):(1<<k)] : shift_stage[k+1][WIDTH-1:0];
    assign shift_stage[k][511:WIDTH] = '0;
  end

  assign window = shift_stage[STEP_LOG][WINDOW_BITS-1:0];

  // lanes that fall in the first container of the cycle
  assign sample_first = 6'(int'(cycle) * LANES);
  assign sample_count = window_count(cycle);
  assign room = 4'd8 - {1'b0, sample_first[2:0]};
  assign first_count = (room < sample_count) ? room : sample_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end
    else begin
      sample_valid <= step;
    end
  end

  // control: count, first count, complete, fresh, carrier, index, overwrite
  always_ff @(posedge clk) begin
    sample_window <= window;
    sample_control <= {sample_count,
                       first_count,
                       (room <= sample_count),
                       (sample_first[2:0] == 3'd0),
                       current_tag[7:5],
                       sample_first[5:3],
                       current_tag[3:0],
                       current_tag[4]};
  end

  // square each sample
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    power_squarer u_squarer (
      .clk    (clk),
      .sample (sample_window[SAMPLE_BITS*i +: SAMPLE_BITS]),
      .power  (power[i])
    );
  end

  assign control_delay[0] = sample_control;
  assign valid_delay[0] = sample_valid;

  always_ff @(posedge clk) begin
    for (int s = 1; s <= CONTROL_STAGES; s++) begin
      control_delay[s] <= control_delay[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay[CONTROL_STAGES:1] <= '0;
    end
    else begin
      valid_delay[CONTROL_STAGES:1] <= valid_delay[CONTROL_STAGES-1:0];
    end
  end

  // mask the lanes into the two containers
  assign tree_count = control_delay[3][20:17];
  assign tree_first = control_delay[3][16:13];

  for (genvar i = 0; i < LANES; i++) begin : g_mask
    assign first_tree[0][i] = (4'(i) < tree_first) ? 33'(power[i]) : '0;
    if (SPLIT) begin : g_split
      assign second_tree[0][i] = ((4'(i) >= tree_first) && (4'(i) < tree_count)) ? 33'(power[i]) : '0;
    end
    else begin : g_whole
      assign second_tree[0][i] = '0;
    end
  end

  // pairwise sums, one level a cycle
  for (genvar level = 1; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int INPUTS = (LANES + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int OUTPUTS = (INPUTS + 1) / 2;
    for (genvar i = 0; i < LANES; i++) begin : g_node
      if (i < OUTPUTS && 2 * i + 1 < INPUTS) begin : g_pair
        always_ff @(posedge clk) begin
          first_tree[level][i] <= first_tree[level-1][2*i] + first_tree[level-1][2*i+1];
        end
        if (SPLIT) begin : g_second
          always_ff @(posedge clk) begin
            second_tree[level][i] <= second_tree[level-1][2*i] + second_tree[level-1][2*i+1];
          end
        end
        else begin : g_none
          assign second_tree[level][i] = '0;
        end
      end
      else if (i < OUTPUTS) begin : g_single
        always_ff @(posedge clk) begin
          first_tree[level][i] <= first_tree[level-1][2*i];
        end
        if (SPLIT) begin : g_second
          always_ff @(posedge clk) begin
            second_tree[level][i] <= second_tree[level-1][2*i];
          end
        end
        else begin : g_none
          assign second_tree[level][i] = '0;
        end
      end
      else begin : g_unused
        assign first_tree[level][i] = '0;
        assign second_tree[level][i] = '0;
      end
    end
  end

  assign sum_valid = valid_delay[CONTROL_STAGES];
  assign sum_control = control_delay[CONTROL_STAGES];
  assign first_sum = first_tree[TREE_LEVELS][0];
  assign second_sum = second_tree[TREE_LEVELS][0];
  assign sum_complete = sum_control[12];
  assign sum_fresh = sum_control[11];

  // close the container or carry its partial sum
  assign container_total = (sum_fresh ? 33'd0 : accumulator) + first_sum;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator <= sum_complete ? second_sum : container_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end
    else begin
      update <= sum_valid && sum_complete;
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (!rst_n || (sum_valid && sum_complete)),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (sum_valid && sum_complete) begin
      update_carrier <= sum_control[10:5];
      update_index <= sum_control[4:1];
      update_overwrite <= sum_control[0];
      update_sum <= container_total;
    end
  end

  assign update_value = {31'd0, update_sum};

endmodule
