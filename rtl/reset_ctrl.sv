// Reset synchronizers of the three domains and their distribution registers.
module reset_ctrl (
  input  logic       core_root,
  input  logic       fab_root,
  input  logic       ring_root,
  input  logic       scan_mode,
  input  logic       rst_core_n,            // asynchronous pins
  input  logic       rst_fab_n,
  input  logic       rst_ring_n,
  output logic [3:0] port_core_rst_n,       // partition n
  output logic [3:0] port_ring_rst_n,
  output logic [3:0] core_dist_n,           // slice n, which keeps its own second register
  output logic [3:0] ring_dist_n,
  output logic       rx_rst_n,              // the top's own units
  output logic       tx_rst_n,
  output logic       queue_rst_n,
  output logic       land_rst_n,
  output logic       xbar_rst_n,
  output logic [3:0] cluster_rst_n,
  output logic       fab_rst_n,
  output logic       hub_rst_n,
  output logic       cfg_rst_n
);

  logic       core_sync_n;
  logic       ring_sync_n;
  logic       core_dist_q;
  logic       ring_dist_q;
  logic [3:0] core_port_q;
  logic [3:0] ring_port_q;
  logic       core_rx_q;
  logic       core_tx_q;
  logic       core_queue_q;
  logic       core_land_q;
  logic       core_xbar_q;
  logic [3:0] core_cluster_q;
  logic       ring_hub_q;
  logic       ring_cfg_q;

  // SYNCHRONIZERS
  reset_sync u_core_sync (
    .clk        (core_root),
    .scan_mode  (scan_mode),
    .rst_n_async(rst_core_n),
    .rst_n_sync (core_sync_n)
  );

  reset_sync u_fab_sync (
    .clk        (fab_root),
    .scan_mode  (scan_mode),
    .rst_n_async(rst_fab_n),
    .rst_n_sync (fab_rst_n)
  );

  reset_sync u_ring_sync (
    .clk        (ring_root),
    .scan_mode  (scan_mode),
    .rst_n_async(rst_ring_n),
    .rst_n_sync (ring_sync_n)
  );

  // DISTRIBUTION
  // Each partition and its slice take their own copy, placed by the partition,
  // and the top's units share one more. The copies hold equal values by design.
  always_ff @(posedge core_root) begin
    core_dist_q <= core_sync_n;
    core_port_q <= {4{core_sync_n}};
  end

  always_ff @(posedge ring_root) begin
    ring_dist_q <= ring_sync_n;
    ring_port_q <= {4{ring_sync_n}};
  end

  // UNIT COPIES
  // The partitions register their reset pins once more, so each of the top's
  // units gets its own second register, placed by the unit, and every copy
  // leaves reset on the same edge. The copies hold equal values by design and
  // the synthesis keeps them apart.
  always_ff @(posedge core_root) begin
    core_rx_q <= core_dist_q;
    core_tx_q <= core_dist_q;
    core_queue_q <= core_dist_q;
    core_land_q <= core_dist_q;
    core_xbar_q <= core_dist_q;
    core_cluster_q <= {4{core_dist_q}};
  end

  always_ff @(posedge ring_root) begin
    ring_hub_q <= ring_dist_q;
    ring_cfg_q <= ring_dist_q;
  end

  // SCAN HOLD
  // Shift data passes through these registers, so scan mode holds every reset released.
  assign port_core_rst_n = core_port_q | {4{scan_mode}};
  assign port_ring_rst_n = ring_port_q | {4{scan_mode}};
  assign core_dist_n = core_port_q;
  assign ring_dist_n = ring_port_q;
  assign rx_rst_n = core_rx_q | scan_mode;
  assign tx_rst_n = core_tx_q | scan_mode;
  assign queue_rst_n = core_queue_q | scan_mode;
  assign land_rst_n = core_land_q | scan_mode;
  assign xbar_rst_n = core_xbar_q | scan_mode;
  assign cluster_rst_n = core_cluster_q | {4{scan_mode}};
  assign hub_rst_n = ring_hub_q | scan_mode;
  assign cfg_rst_n = ring_cfg_q | scan_mode;

endmodule
