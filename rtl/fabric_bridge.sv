// AHB-Lite slave and register file
module fabric_bridge (
  input  logic               fab_clk,
  input  logic               fab_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               test_enable,

  // AHB-Lite slave
  input  logic               ahb_hsel,
  input  logic [15:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [2:0]         ahb_hburst,
  input  logic [3:0]         ahb_hprot,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // configuration
  output logic [7:0]         data_subtype,
  output logic [7:0]         control_subtype,
  output logic [4:0]         tolerance,
  output logic [3:0]         histogram_shift,
  output logic [7:0]         flow_enable,
  output logic [63:0]        flow_id,

  // core status and counters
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

  // core side as seen on fab_clk
  logic        core_reset_seen;
  logic        core_busy_seen;
  logic        core_valid_seen;
  logic [31:0] core_data_seen;
  logic        core_idle;

  assign core_idle = !core_busy_seen && !core_valid_seen;

  // decode the address phase
  logic       transfer;
  logic       word_access;
  logic       identifier_hit;
  logic       config_hit;
  logic       core_hit;
  logic       transfer_error;
  logic       core_in_reset;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign identifier_hit = (ahb_haddr[15:2] == 14'h0000);
  assign config_hit = (ahb_haddr[15:6] == 10'h000) && (ahb_haddr[5:4] != 2'b00);

  always_comb begin
    core_hit = 1'b0;
    if (ahb_haddr[15:2] == 14'h0001) begin
      core_hit = 1'b1;
    end
    if (ahb_haddr[15:10] == 6'h00) begin
      case (ahb_haddr[9:7])
        3'd2: core_hit = 1'b1;
        3'd3: core_hit = (ahb_haddr[6:2] <= 5'd16);
        3'd4: core_hit = (ahb_haddr[3:2] != 2'b11);
        3'd6: core_hit = 1'b1;
        default: ;
      endcase
    end
    if ((ahb_haddr[15:12] == 4'h1) || (ahb_haddr[15:12] == 4'h2) || (ahb_haddr[15:13] == 3'b010)) begin
      core_hit = 1'b1;
    end
  end

  assign core_in_reset = !core_reset_seen;
  assign transfer_error = !word_access
                       || !(identifier_hit || config_hit || core_hit)
                       || (ahb_hwrite && !config_hit)
                       || (core_hit && core_in_reset);

  // slave states
  typedef enum logic [2:0] {
    SLAVE_READY,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND,
    SLAVE_FAB_READ,
    SLAVE_CORE_ISSUE,
    SLAVE_CORE_WAIT
  } slave_state_t;

  slave_state_t state;
  logic [15:0]  transfer_address;
  logic [11:0]  write_select;
  logic         core_request;
  logic         fab_phase;

  // register write data and the core side
  logic [31:0] write_data;
  logic [11:0] write_strobe;
  logic        response_busy;
  logic        response_valid;
  logic [31:0] response_data;

  always_ff @(posedge fab_clk) begin
    write_data <= ahb_hwdata;
    core_reset_seen <= core_rst_n;
    core_busy_seen <= response_busy;
    core_valid_seen <= response_valid;
    core_data_seen <= response_data;
  end

  // The fab phase toggles every fab cycle and tells the core which of its
  // cycles ends at a fab edge.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_phase <= 1'b0;
      write_strobe <= '0;
    end
    else begin
      fab_phase <= !fab_phase;
      write_strobe <= write_select;
    end
  end

  // fab register read data
  logic [31:0] register_data;

  fabric_registers u_registers (
    .clk             (fab_clk),
    .rst_n           (fab_rst_n),
    .test_enable     (test_enable),
    .write_strobe    (write_strobe),
    .write_data      (write_data),
    .read_word       (transfer_address[5:2]),
    .read_data       (register_data),
    .data_subtype    (data_subtype),
    .control_subtype (control_subtype),
    .tolerance       (tolerance),
    .histogram_shift (histogram_shift),
    .flow_enable     (flow_enable),
    .flow_id         (flow_id)
  );

  // step the slave
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= SLAVE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      transfer_address <= '0;
      write_select <= '0;
      core_request <= 1'b0;
    end
    else begin
      write_select <= '0;
      case (state)
        SLAVE_READY,
        SLAVE_ERROR_SECOND: begin
          state <= SLAVE_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            transfer_address <= ahb_haddr;
            if (transfer_error) begin
              state <= SLAVE_ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end
            else if (ahb_hwrite) begin
              write_select <= 12'(1) << (ahb_haddr[5:2] - 4'd4);
            end
            else if (core_hit) begin
              ahb_hreadyout <= 1'b0;
              if (core_idle) begin
                state <= SLAVE_CORE_WAIT;
                core_request <= 1'b1;
              end
              else begin
                state <= SLAVE_CORE_ISSUE;
              end
            end
            else begin
              state <= SLAVE_FAB_READ;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
        SLAVE_ERROR_FIRST: begin
          state <= SLAVE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        SLAVE_FAB_READ: begin
          state <= SLAVE_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata <= register_data;
        end
        SLAVE_CORE_ISSUE: begin
          if (core_in_reset) begin
            state <= SLAVE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
          else if (core_idle) begin
            state <= SLAVE_CORE_WAIT;
            core_request <= 1'b1;
          end
        end
        default: begin
          if (core_in_reset) begin
            state <= SLAVE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
            core_request <= 1'b0;
          end
          else if (core_valid_seen) begin
            state <= SLAVE_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= core_data_seen;
            core_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // core side
  core_register_read u_core_read (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .fab_phase         (fab_phase),
    .request           (core_request),
    .request_address   (transfer_address),
    .response_busy     (response_busy),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .flow_locked       (flow_locked),
    .timebase_running  (timebase_running),
    .flow_counters     (flow_counters),
    .protocol_errors   (protocol_errors),
    .accepted_counters (accepted_counters),
    .drop_counters     (drop_counters),
    .ingress_drops     (ingress_drops),
    .egress_missed     (egress_missed),
    .link_counters     (link_counters),
    .histogram         (histogram),
    .control_read      (control_read),
    .control_link      (control_link),
    .control_index     (control_index),
    .control_done      (control_done),
    .control_data      (control_data),
    .bin_read          (bin_read),
    .bin_carrier       (bin_carrier),
    .bin_index         (bin_index),
    .bin_done          (bin_done),
    .bin_data          (bin_data)
  );

endmodule
