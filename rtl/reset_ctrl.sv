// Reset synchronizers of the three domains and their distribution registers.
module reset_ctrl (
  input  logic core_root,
  input  logic fab_root,
  input  logic ring_root,
  input  logic scan_mode,
  input  logic rst_core_n,                  // asynchronous pins
  input  logic rst_fab_n,
  input  logic rst_ring_n,
  output logic port_core_rst_n,             // to every partition
  output logic port_ring_rst_n,
  output logic core_rst_n,                  // the top's own logic
  output logic fab_rst_n,
  output logic ring_rst_n
);

  logic core_sync_n;
  logic ring_sync_n;
  logic core_dist_q;
  logic core_match_q;
  logic ring_dist_q;
  logic ring_match_q;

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
  // The partitions register their reset pins once more, so the top's own copy
  // goes through a matching second register and every copy leaves reset together.
  always_ff @(posedge core_root) begin
    core_dist_q <= core_sync_n;
    core_match_q <= core_dist_q;
  end

  always_ff @(posedge ring_root) begin
    ring_dist_q <= ring_sync_n;
    ring_match_q <= ring_dist_q;
  end

  // SCAN HOLD
  // Shift data passes through these registers, so scan mode holds every reset released.
  assign port_core_rst_n = core_dist_q | scan_mode;
  assign port_ring_rst_n = ring_dist_q | scan_mode;
  assign core_rst_n = core_match_q | scan_mode;
  assign ring_rst_n = ring_match_q | scan_mode;

endmodule
