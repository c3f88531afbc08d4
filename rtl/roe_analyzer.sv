// RoE fronthaul analyzer
module roe_analyzer #(
  parameter int POWER_LANES = 3
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         mac_clk,
  input  logic         cpri_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         mac_rst_n,
  input  logic         cpri_rst_n,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // MAC AXI4-Stream
  input  logic [511:0] mac_tdata,
  input  logic [63:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_tvalid,
  input  logic         mac_tuser,

  // CPRI word bus
  output logic [255:0] cpri_data,
  output logic         cpri_valid,
  output logic         cpri_bf_strobe,
  output logic         cpri_hf_strobe,

  // time of day
  input  logic [63:0]  tod_value,
  input  logic         tod_sync,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  import roe_pkg::*;

  // clock roots and domain resets
  logic core_clk_root;
  logic fab_clk_root;
  logic mac_clk_root;
  logic cpri_clk_root;
  logic core_reset_n;
  logic fab_reset_n;
  logic mac_reset_n;
  logic cpri_reset_n;
  logic mac_ingress_reset_n;
  logic core_ingress_reset_n;
  logic core_egress_reset_n;
  logic cpri_egress_reset_n;
  logic core_cpri_reset_n;

  clock_reset u_clock_reset (
    .core_clk             (core_clk),
    .fab_clk              (fab_clk),
    .mac_clk              (mac_clk),
    .cpri_clk             (cpri_clk),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .core_rst_n           (core_rst_n),
    .fab_rst_n            (fab_rst_n),
    .mac_rst_n            (mac_rst_n),
    .cpri_rst_n           (cpri_rst_n),
    .core_clk_root        (core_clk_root),
    .fab_clk_root         (fab_clk_root),
    .mac_clk_root         (mac_clk_root),
    .cpri_clk_root        (cpri_clk_root),
    .core_reset_n         (core_reset_n),
    .fab_reset_n          (fab_reset_n),
    .mac_reset_n          (mac_reset_n),
    .cpri_reset_n         (cpri_reset_n),
    .mac_ingress_reset_n  (mac_ingress_reset_n),
    .core_ingress_reset_n (core_ingress_reset_n),
    .core_egress_reset_n  (core_egress_reset_n),
    .cpri_egress_reset_n  (cpri_egress_reset_n),
    .core_cpri_reset_n    (core_cpri_reset_n)
  );

  // configuration from the register file
  logic [7:0]  data_subtype;
  logic [7:0]  control_subtype;
  logic [4:0]  tolerance;
  logic [3:0]  histogram_shift;
  logic [7:0]  flow_enable;
  logic [63:0] flow_id;

  // ingress capture to FIFO
  logic         ingress_write;
  logic [511:0] ingress_write_data;
  logic [7:0]   ingress_write_side;
  logic [6:0]   ingress_free;
  logic [15:0]  ingress_drop_gray;

  ingress_mac u_ingress_mac (
    .clk           (mac_clk_root),
    .rst_n         (mac_reset_n),
    .fifo_rst_n    (mac_ingress_reset_n),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .mac_tvalid    (mac_tvalid),
    .mac_tuser     (mac_tuser),
    .write         (ingress_write),
    .write_data    (ingress_write_data),
    .write_side    (ingress_write_side),
    .free          (ingress_free),
    .drop_gray     (ingress_drop_gray)
  );

  // ingress FIFO
  logic         ingress_available;
  logic         ingress_read;
  logic         ingress_read_valid;
  logic [511:0] ingress_read_data;
  logic [7:0]   ingress_read_side;
  logic [15:0]  ingress_drops;

  ingress_fifo u_ingress_fifo (
    .write_clk       (mac_clk_root),
    .write_rst_n     (mac_ingress_reset_n),
    .read_clk        (core_clk_root),
    .read_rst_n      (core_ingress_reset_n),
    .test_enable     (scan_en),
    .write           (ingress_write),
    .write_data      (ingress_write_data),
    .write_side      (ingress_write_side),
    .free            (ingress_free),
    .drop_gray       (ingress_drop_gray),
    .available       (ingress_available),
    .read            (ingress_read),
    .read_valid      (ingress_read_valid),
    .read_data       (ingress_read_data),
    .read_side       (ingress_read_side),
    .drops           (ingress_drops)
  );

  // parser operations into the window
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_code;
  logic [2:0]  op_flow;
  logic [15:0] op_seq;
  logic [31:0] op_time;
  logic        op_result_valid;
  logic [2:0]  op_result;
  logic [3:0]  op_result_slot;

  // payload store write
  logic         payload_write;
  logic         payload_write_ready;
  logic [2:0]   payload_write_flow;
  logic [3:0]   payload_write_slot;
  logic [2:0]   payload_write_beat;
  logic [255:0] payload_write_data;

  // control-word store write
  logic         control_write;
  logic         control_write_ready;
  logic [2:0]   control_write_link;
  logic [7:0]   control_write_frame;
  logic [127:0] control_write_data;
  logic         control_commit;
  logic [2:0]   control_commit_link;
  logic [7:0]   control_commit_frame;
  logic [4:0]   control_commit_count;

  // timing checker samples
  logic        lead_valid;
  logic [31:0] lead_time;

  // parser counters
  logic [8*32-1:0] accepted_counters;
  logic [6*32-1:0] drop_counters;

  ingress_parser u_ingress_parser (
    .clk                 (core_clk_root),
    .rst_n               (core_reset_n),
    .fifo_rst_n          (core_ingress_reset_n),
    .test_enable         (scan_en),
    .data_subtype        (data_subtype),
    .control_subtype     (control_subtype),
    .flow_enable         (flow_enable),
    .flow_id             (flow_id),
    .available           (ingress_available),
    .read                (ingress_read),
    .read_valid          (ingress_read_valid),
    .read_data           (ingress_read_data),
    .read_side           (ingress_read_side),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_code             (op_code),
    .op_flow             (op_flow),
    .op_seq              (op_seq),
    .op_time             (op_time),
    .op_result_valid     (op_result_valid),
    .op_result           (op_result),
    .op_result_slot      (op_result_slot),
    .payload_write       (payload_write),
    .payload_write_ready (payload_write_ready),
    .payload_write_flow  (payload_write_flow),
    .payload_write_slot  (payload_write_slot),
    .payload_write_beat  (payload_write_beat),
    .payload_write_data  (payload_write_data),
    .control_write       (control_write),
    .control_write_ready (control_write_ready),
    .control_write_link  (control_write_link),
    .control_write_frame (control_write_frame),
    .control_write_data  (control_write_data),
    .control_commit      (control_commit),
    .control_commit_link (control_commit_link),
    .control_commit_frame (control_commit_frame),
    .control_commit_count (control_commit_count),
    .lead_valid          (lead_valid),
    .lead_time           (lead_time),
    .accepted_counters   (accepted_counters),
    .drop_counters       (drop_counters)
  );

  // period events from the timebase
  logic        period_valid;
  logic        period_first;
  logic [31:0] period_start;
  logic [7:0]  period_frame;
  logic [3:0]  period_hyperframe;
  logic [31:0] core_now;
  logic        core_running;
  logic        unlock_all;

  // playout operations into the window
  logic        play_valid;
  logic        play_ready;
  logic        play_code;
  logic [2:0]  play_flow;
  logic [3:0]  play_slot;
  logic [31:0] play_start;
  logic [31:0] play_end;
  logic        play_result_valid;
  logic [2:0]  play_result;
  logic [3:0]  play_result_slot;

  // window counters
  logic [8*4*32-1:0] flow_counters;
  logic [7:0]        flow_locked;
  logic [31:0]       protocol_errors;

  reorder_manager u_reorder_manager (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .tolerance         (tolerance),
    .period_valid      (period_valid),
    .period_start      (period_start),
    .running           (core_running),
    .unlock_all        (unlock_all),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_code           (op_code),
    .op_flow           (op_flow),
    .op_seq            (op_seq),
    .op_time           (op_time),
    .op_result_valid   (op_result_valid),
    .op_result         (op_result),
    .op_result_slot    (op_result_slot),
    .play_valid        (play_valid),
    .play_ready        (play_ready),
    .play_code         (play_code),
    .play_flow         (play_flow),
    .play_slot         (play_slot),
    .play_start        (play_start),
    .play_end          (play_end),
    .play_result_valid (play_result_valid),
    .play_result       (play_result),
    .play_result_slot  (play_result_slot),
    .flow_counters     (flow_counters),
    .flow_locked       (flow_locked),
    .protocol_errors   (protocol_errors)
  );

  // payload store read
  logic         payload_read;
  logic [2:0]   payload_read_flow;
  logic [3:0]   payload_read_slot;
  logic [2:0]   payload_read_beat;
  logic         payload_read_valid;
  logic [255:0] payload_read_data;

  payload_store u_payload_store (
    .clk                 (core_clk_root),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .write               (payload_write),
    .write_ready         (payload_write_ready),
    .write_flow          (payload_write_flow),
    .write_slot          (payload_write_slot),
    .write_beat          (payload_write_beat),
    .write_data          (payload_write_data),
    .read                (payload_read),
    .read_flow           (payload_read_flow),
    .read_slot           (payload_read_slot),
    .read_beat           (payload_read_beat),
    .read_valid          (payload_read_valid),
    .read_data           (payload_read_data)
  );

  // control-word store read
  logic         control_read;
  logic [2:0]   control_read_link;
  logic [7:0]   control_read_frame;
  logic         control_read_valid;
  logic         control_read_hit;
  logic [127:0] control_read_data;

  // register reads of stores
  logic         register_control_read;
  logic [2:0]   register_control_link;
  logic [5:0]   register_control_index;
  logic         register_control_done;
  logic [127:0] register_control_data;
  logic         register_bin_read;
  logic [5:0]   register_bin_carrier;
  logic [3:0]   register_bin_index;
  logic         register_bin_done;
  logic [63:0]  register_bin_data;

  control_word_store u_control_word_store (
    .clk                 (core_clk_root),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .write               (control_write),
    .write_ready         (control_write_ready),
    .write_link          (control_write_link),
    .write_frame         (control_write_frame),
    .write_data          (control_write_data),
    .commit              (control_commit),
    .commit_link         (control_commit_link),
    .commit_frame        (control_commit_frame),
    .commit_count        (control_commit_count),
    .read                (control_read),
    .read_link           (control_read_link),
    .read_frame          (control_read_frame),
    .read_valid          (control_read_valid),
    .read_hit            (control_read_hit),
    .read_data           (control_read_data),
    .register_read       (register_control_read),
    .register_link       (register_control_link),
    .register_index      (register_control_index),
    .register_done       (register_control_done),
    .register_data       (register_control_data)
  );

  // egress FIFO write
  logic         egress_write;
  logic         egress_write_ready;
  logic [255:0] egress_write_data;
  logic         egress_write_first;
  logic [3:0]   egress_write_tag;

  // IQ beats to the power lanes
  logic         lane_valid;
  logic         lane_ready;
  logic [255:0] lane_data;
  logic [2:0]   lane_beat;
  logic [2:0]   lane_link;
  logic [7:0]   lane_frame;
  logic [3:0]   lane_hyperframe;

  // playout counters
  logic [8*3*32-1:0] link_counters;

  playout #(
    .POWER_LANES (POWER_LANES)
  ) u_playout (
    .clk                 (core_clk_root),
    .rst_n               (core_reset_n),
    .cpri_rst_n          (core_cpri_reset_n),
    .test_enable         (scan_en),
    .period_valid        (period_valid),
    .period_first        (period_first),
    .period_start        (period_start),
    .period_frame        (period_frame),
    .period_hyperframe   (period_hyperframe),
    .play_valid          (play_valid),
    .play_ready          (play_ready),
    .play_code           (play_code),
    .play_flow           (play_flow),
    .play_slot           (play_slot),
    .play_start          (play_start),
    .play_end            (play_end),
    .play_result_valid   (play_result_valid),
    .play_result         (play_result),
    .play_result_slot    (play_result_slot),
    .payload_read        (payload_read),
    .payload_read_flow   (payload_read_flow),
    .payload_read_slot   (payload_read_slot),
    .payload_read_beat   (payload_read_beat),
    .payload_read_valid  (payload_read_valid),
    .payload_read_data   (payload_read_data),
    .control_read        (control_read),
    .control_read_link   (control_read_link),
    .control_read_frame  (control_read_frame),
    .control_read_valid  (control_read_valid),
    .control_read_hit    (control_read_hit),
    .control_read_data   (control_read_data),
    .egress_write        (egress_write),
    .egress_write_ready  (egress_write_ready),
    .egress_write_data   (egress_write_data),
    .egress_write_first  (egress_write_first),
    .egress_write_tag    (egress_write_tag),
    .lane_valid          (lane_valid),
    .lane_ready          (lane_ready),
    .lane_data           (lane_data),
    .lane_beat           (lane_beat),
    .lane_link           (lane_link),
    .lane_frame          (lane_frame),
    .lane_hyperframe     (lane_hyperframe),
    .link_counters       (link_counters)
  );

  // egress FIFO and east port
  logic        cpri_period_begin;
  logic [7:0]  cpri_frame;
  logic        cpri_running;
  logic [15:0] egress_missed_gray;
  logic [15:0] egress_missed;

  logic         egress_seek;
  logic [3:0]   egress_seek_tag;
  logic         egress_seek_done;
  logic         egress_seek_found;
  logic         egress_read;
  logic         egress_read_valid;
  logic [255:0] egress_read_data;

  egress_fifo u_egress_fifo (
    .write_clk          (core_clk_root),
    .write_rst_n        (core_egress_reset_n),
    .read_clk           (cpri_clk_root),
    .read_rst_n         (cpri_egress_reset_n),
    .test_enable        (scan_en),
    .write              (egress_write),
    .write_ready        (egress_write_ready),
    .write_data         (egress_write_data),
    .write_first        (egress_write_first),
    .write_tag          (egress_write_tag),
    .seek               (egress_seek),
    .seek_tag           (egress_seek_tag),
    .seek_done          (egress_seek_done),
    .seek_found         (egress_seek_found),
    .read               (egress_read),
    .read_valid         (egress_read_valid),
    .read_data          (egress_read_data),
    .missed_gray        (egress_missed_gray),
    .missed             (egress_missed)
  );

  // The east bus runs on the cpri reset alone, so a core reset sends zero
  // periods instead of stopping the stream.
  egress_port u_egress_port (
    .clk                (cpri_clk_root),
    .rst_n              (cpri_reset_n),
    .count_rst_n        (cpri_egress_reset_n),
    .period_begin       (cpri_period_begin),
    .frame              (cpri_frame),
    .running            (cpri_running),
    .seek               (egress_seek),
    .seek_tag           (egress_seek_tag),
    .seek_done          (egress_seek_done),
    .seek_found         (egress_seek_found),
    .read               (egress_read),
    .read_valid         (egress_read_valid),
    .read_data          (egress_read_data),
    .cpri_data          (cpri_data),
    .cpri_valid         (cpri_valid),
    .cpri_bf_strobe     (cpri_bf_strobe),
    .cpri_hf_strobe     (cpri_hf_strobe),
    .missed_gray        (egress_missed_gray)
  );

  timebase u_timebase (
    .cpri_clk           (cpri_clk_root),
    .cpri_rst_n         (cpri_reset_n),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_reset_n),
    .core_cpri_rst_n    (core_cpri_reset_n),
    .test_enable        (scan_en),
    .tod_value          (tod_value),
    .tod_sync           (tod_sync),
    .cpri_period_begin  (cpri_period_begin),
    .cpri_frame         (cpri_frame),
    .cpri_running       (cpri_running),
    .period_valid       (period_valid),
    .period_first       (period_first),
    .period_start       (period_start),
    .period_frame       (period_frame),
    .period_hyperframe  (period_hyperframe),
    .now                (core_now),
    .running            (core_running),
    .unlock_all         (unlock_all)
  );

  // timing checker
  logic [32*32-1:0] histogram;

  timing_checker u_timing_checker (
    .clk             (core_clk_root),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .histogram_shift (histogram_shift),
    .now             (core_now),
    .lead_valid      (lead_valid),
    .lead_time       (lead_time),
    .histogram       (histogram)
  );

  // power lanes and bins
  logic        bin_update;
  logic [5:0]  bin_update_carrier;
  logic [3:0]  bin_update_index;
  logic        bin_update_overwrite;
  logic [63:0] bin_update_value;

  power_lanes #(
    .POWER_LANES (POWER_LANES)
  ) u_power_lanes (
    .clk                (core_clk_root),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .lane_data          (lane_data),
    .lane_beat          (lane_beat),
    .lane_link          (lane_link),
    .lane_frame         (lane_frame),
    .lane_hyperframe    (lane_hyperframe),
    .update             (bin_update),
    .update_carrier     (bin_update_carrier),
    .update_index       (bin_update_index),
    .update_overwrite   (bin_update_overwrite),
    .update_value       (bin_update_value)
  );

  power_bins u_power_bins (
    .clk                (core_clk_root),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .update             (bin_update),
    .update_carrier     (bin_update_carrier),
    .update_index       (bin_update_index),
    .update_overwrite   (bin_update_overwrite),
    .update_value       (bin_update_value),
    .register_read      (register_bin_read),
    .register_carrier   (register_bin_carrier),
    .register_index     (register_bin_index),
    .register_done      (register_bin_done),
    .register_data      (register_bin_data)
  );

  // AHB-Lite slave and register file
  fabric_bridge u_fabric_bridge (
    .fab_clk                (fab_clk_root),
    .fab_rst_n              (fab_reset_n),
    .core_clk               (core_clk_root),
    .core_rst_n             (core_reset_n),
    .test_enable            (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hburst             (ahb_hburst),
    .ahb_hprot              (ahb_hprot),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .data_subtype           (data_subtype),
    .control_subtype        (control_subtype),
    .tolerance              (tolerance),
    .histogram_shift        (histogram_shift),
    .flow_enable            (flow_enable),
    .flow_id                (flow_id),
    .flow_locked            (flow_locked),
    .timebase_running       (core_running),
    .flow_counters          (flow_counters),
    .protocol_errors        (protocol_errors),
    .accepted_counters      (accepted_counters),
    .drop_counters          (drop_counters),
    .ingress_drops          (ingress_drops),
    .egress_missed          (egress_missed),
    .link_counters          (link_counters),
    .histogram              (histogram),
    .control_read           (register_control_read),
    .control_link           (register_control_link),
    .control_index          (register_control_index),
    .control_done           (register_control_done),
    .control_data           (register_control_data),
    .bin_read               (register_bin_read),
    .bin_carrier            (register_bin_carrier),
    .bin_index              (register_bin_index),
    .bin_done               (register_bin_done),
    .bin_data               (register_bin_data)
  );

  // scan outputs stay low until the chains are stitched
  assign scan_out = '0;

endmodule
