// Clock roots and reset synchronizers
module clock_reset (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic mac_clk,
  input  logic cpri_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic mac_rst_n,
  input  logic cpri_rst_n,
  output logic core_clk_root,
  output logic fab_clk_root,
  output logic mac_clk_root,
  output logic cpri_clk_root,
  output logic core_reset_n,
  output logic fab_reset_n,
  output logic mac_reset_n,
  output logic cpri_reset_n,
  output logic mac_ingress_reset_n,
  output logic core_ingress_reset_n,
  output logic core_egress_reset_n,
  output logic cpri_egress_reset_n,
  output logic core_cpri_reset_n
);

  // select scan_clk into every tree in shift
  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk_root)
  );

  clock_mux u_fab_clock_mux (
    .clk0    (fab_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (fab_clk_root)
  );

  clock_mux u_mac_clock_mux (
    .clk0    (mac_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (mac_clk_root)
  );

  clock_mux u_cpri_clock_mux (
    .clk0    (cpri_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cpri_clk_root)
  );

  // Each FIFO reset combines both of its domains, so that the FIFO clears
  // as a unit when either side is reset.
  logic mac_ingress_raw_n;
  logic core_ingress_raw_n;
  logic core_egress_raw_n;
  logic cpri_egress_raw_n;

  assign mac_ingress_raw_n = mac_rst_n & core_rst_n;
  assign core_ingress_raw_n = core_rst_n & mac_rst_n;
  assign core_egress_raw_n = core_rst_n & cpri_rst_n;
  assign cpri_egress_raw_n = cpri_rst_n & core_rst_n;

  // core reset
  logic core_synced_n;
  logic core_delayed_n;

  reset_sync u_core_reset_sync (
    .clk     (core_clk_root),
    .rst_n   (core_rst_n),
    .bypass  (scan_mode),
    .reset_n (core_synced_n)
  );

  always_ff @(posedge core_clk_root) begin
    core_delayed_n <= core_synced_n;
    core_reset_n <= core_delayed_n;
  end

  // fab reset
  logic fab_synced_n;
  logic fab_delayed_n;

  reset_sync u_fab_reset_sync (
    .clk     (fab_clk_root),
    .rst_n   (fab_rst_n),
    .bypass  (scan_mode),
    .reset_n (fab_synced_n)
  );

  always_ff @(posedge fab_clk_root) begin
    fab_delayed_n <= fab_synced_n;
    fab_reset_n <= fab_delayed_n;
  end

  // mac reset
  logic mac_synced_n;
  logic mac_delayed_n;

  reset_sync u_mac_reset_sync (
    .clk     (mac_clk_root),
    .rst_n   (mac_rst_n),
    .bypass  (scan_mode),
    .reset_n (mac_synced_n)
  );

  always_ff @(posedge mac_clk_root) begin
    mac_delayed_n <= mac_synced_n;
    mac_reset_n <= mac_delayed_n;
  end

  // cpri reset
  logic cpri_synced_n;
  logic cpri_delayed_n;

  reset_sync u_cpri_reset_sync (
    .clk     (cpri_clk_root),
    .rst_n   (cpri_rst_n),
    .bypass  (scan_mode),
    .reset_n (cpri_synced_n)
  );

  always_ff @(posedge cpri_clk_root) begin
    cpri_delayed_n <= cpri_synced_n;
    cpri_reset_n <= cpri_delayed_n;
  end

  // mac ingress reset
  logic mac_ingress_synced_n;
  logic mac_ingress_delayed_n;

  reset_sync u_mac_ingress_reset_sync (
    .clk     (mac_clk_root),
    .rst_n   (mac_ingress_raw_n),
    .bypass  (scan_mode),
    .reset_n (mac_ingress_synced_n)
  );

  always_ff @(posedge mac_clk_root) begin
    mac_ingress_delayed_n <= mac_ingress_synced_n;
    mac_ingress_reset_n <= mac_ingress_delayed_n;
  end

  // core ingress reset
  logic core_ingress_synced_n;
  logic core_ingress_delayed_n;

  reset_sync u_core_ingress_reset_sync (
    .clk     (core_clk_root),
    .rst_n   (core_ingress_raw_n),
    .bypass  (scan_mode),
    .reset_n (core_ingress_synced_n)
  );

  always_ff @(posedge core_clk_root) begin
    core_ingress_delayed_n <= core_ingress_synced_n;
    core_ingress_reset_n <= core_ingress_delayed_n;
  end

  // core egress reset
  logic core_egress_synced_n;
  logic core_egress_delayed_n;

  reset_sync u_core_egress_reset_sync (
    .clk     (core_clk_root),
    .rst_n   (core_egress_raw_n),
    .bypass  (scan_mode),
    .reset_n (core_egress_synced_n)
  );

  always_ff @(posedge core_clk_root) begin
    core_egress_delayed_n <= core_egress_synced_n;
    core_egress_reset_n <= core_egress_delayed_n;
  end

  // cpri egress reset
  logic cpri_egress_synced_n;
  logic cpri_egress_delayed_n;

  reset_sync u_cpri_egress_reset_sync (
    .clk     (cpri_clk_root),
    .rst_n   (cpri_egress_raw_n),
    .bypass  (scan_mode),
    .reset_n (cpri_egress_synced_n)
  );

  always_ff @(posedge cpri_clk_root) begin
    cpri_egress_delayed_n <= cpri_egress_synced_n;
    cpri_egress_reset_n <= cpri_egress_delayed_n;
  end

  // core cpri reset
  logic core_cpri_synced_n;
  logic core_cpri_delayed_n;

  reset_sync u_core_cpri_reset_sync (
    .clk     (core_clk_root),
    .rst_n   (cpri_rst_n),
    .bypass  (scan_mode),
    .reset_n (core_cpri_synced_n)
  );

  always_ff @(posedge core_clk_root) begin
    core_cpri_delayed_n <= core_cpri_synced_n;
    core_cpri_reset_n <= core_cpri_delayed_n;
  end

endmodule
