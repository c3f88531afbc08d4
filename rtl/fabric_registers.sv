// Configuration registers
module fabric_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [11:0] write_strobe,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_word,
  output logic [31:0] read_data,
  output logic [7:0]  data_subtype,
  output logic [7:0]  control_subtype,
  output logic [4:0]  tolerance,
  output logic [3:0]  histogram_shift,
  output logic [7:0]  flow_enable,
  output logic [63:0] flow_id
);

  import roe_pkg::*;

  localparam logic [31:0] IDENTIFIER = 32'h524F_4541;

  logic [7:0]  data_subtype_next;
  logic [7:0]  control_subtype_next;
  logic [4:0]  tolerance_next;
  logic [3:0]  histogram_shift_next;
  logic [7:0]  flow_enable_next;
  logic [63:0] flow_id_next;

  // apply the pending write
  always_comb begin
    data_subtype_next = write_strobe[0] ? write_data[7:0] : data_subtype;
    control_subtype_next = write_strobe[1] ? write_data[7:0] : control_subtype;
    tolerance_next = write_strobe[2] ? write_data[4:0] : tolerance;
    histogram_shift_next = write_strobe[3] ? write_data[3:0] : histogram_shift;
    for (int n = 0; n < FLOWS; n++) begin
      flow_id_next[8*n +: 8] = write_strobe[4+n] ? write_data[7:0] : flow_id[8*n +: 8];
      flow_enable_next[n] = write_strobe[4+n] ? write_data[8] : flow_enable[n];
    end
  end

  // clock the registers only for a write
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe != '0)),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      data_subtype <= DEFAULT_DATA_SUBTYPE;
      control_subtype <= DEFAULT_CONTROL_SUBTYPE;
      tolerance <= DEFAULT_TOLERANCE;
      histogram_shift <= DEFAULT_HISTOGRAM_SHIFT;
      flow_enable <= '1;
      for (int n = 0; n < FLOWS; n++) begin
        flow_id[8*n +: 8] <= 8'(n);
      end
    end
    else begin
      data_subtype <= data_subtype_next;
      control_subtype <= control_subtype_next;
      tolerance <= tolerance_next;
      histogram_shift <= histogram_shift_next;
      flow_enable <= flow_enable_next;
      flow_id <= flow_id_next;
    end
  end

  // Read the values as they stand after the pending write, because a read
  // can follow a write to the same register in the next address phase.
  always_comb begin
    read_data = '0;
    case (read_word)
      4'd0: read_data = IDENTIFIER;
      4'd4: read_data[7:0] = data_subtype_next;
      4'd5: read_data[7:0] = control_subtype_next;
      4'd6: read_data[4:0] = tolerance_next;
      4'd7: read_data[3:0] = histogram_shift_next;
      default: begin
        if (read_word[3]) begin
          read_data[7:0] = flow_id_next[8*read_word[2:0] +: 8];
          read_data[8] = flow_enable_next[read_word[2:0]];
        end
      end
    endcase
  end

endmodule
