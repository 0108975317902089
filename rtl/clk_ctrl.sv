// Root clock muxes, the top's divider and the phase-strobe registers.
module clk_ctrl (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic div_sync,
  output logic core_root,
  output logic fab_root,
  output logic ring_root,
  output logic port_div_sync                // second strobe register, to every partition
);

  logic clk_half;
  logic clk_quarter;
  logic strobe_first;
  logic strobe_matched;

  // CORE ROOT
  clk_mux2 u_core_mux (
    .clk0   (clk_core),
    .clk1   (clk_scan),
    .select (scan_mode),
    .clk_out(core_root)
  );

  // PHASE STROBE
  // Three registers ahead of every divider: the partitions add their own input
  // register after the second, so the top matches it with the third.
  strobe_reg u_strobe_in (
    .clk       (core_root),
    .scan_mode (scan_mode),
    .strobe_in (div_sync),
    .strobe_out(strobe_first)
  );

  strobe_reg u_strobe_part (
    .clk       (core_root),
    .scan_mode (scan_mode),
    .strobe_in (strobe_first),
    .strobe_out(port_div_sync)
  );

  strobe_reg u_strobe_match (
    .clk       (core_root),
    .scan_mode (scan_mode),
    .strobe_in (port_div_sync),
    .strobe_out(strobe_matched)
  );

  // DIVIDER
  clk_div #(
    .HALF(1'b1)
  ) u_div (
    .clk        (core_root),
    .scan_mode  (scan_mode),
    .strobe     (strobe_matched),
    .clk_half   (clk_half),
    .clk_quarter(clk_quarter)
  );

  // DIVIDED ROOTS
  clk_mux2 u_fab_mux (
    .clk0   (clk_half),
    .clk1   (clk_scan),
    .select (scan_mode),
    .clk_out(fab_root)
  );

  clk_mux2 u_ring_mux (
    .clk0   (clk_quarter),
    .clk1   (clk_scan),
    .select (scan_mode),
    .clk_out(ring_root)
  );

endmodule
