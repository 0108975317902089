// Divides the core clock by two and by four in phase with the die strobe.
module clk_div #(
  parameter bit HALF = 1'b1           // build the divide-by-two output
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic strobe,                // registered strobe, high in the cycle before phase 0
  output logic clk_half,
  output logic clk_quarter
);

  logic [1:0] phase;
  logic       waiting;
  logic [1:0] phase_now;
  logic       running;
  logic       quarter_enable;
  logic       quarter_gated;

  // PHASE
  // A strobe marks phase 0 on this edge; otherwise the counter runs on.
  assign phase_now = strobe ? 2'd0 : phase;
  assign running = !scan_mode && !(waiting && !strobe);

  always_ff @(posedge clk) begin
    if (scan_mode) begin
      phase <= 2'd0;
      waiting <= 1'b1;
    end else if (!running) begin
      phase <= 2'd0;
    end else begin
      phase <= phase_now + 2'd1;
      waiting <= 1'b0;
    end
  end

  // GATED OUTPUTS
  // The divided clocks are the core clock gated down to every second or fourth
  // edge, so their edges coincide with core edges in zero-delay simulation and
  // share the core tree's insertion up to the gate.
  assign quarter_enable = running && phase_now == 2'd0;

  clk_gate u_quarter_gate (
    .clk      (clk),
    .enable   (quarter_enable),
    .scan_en  (1'b0),
    .gated_clk(quarter_gated)
  );

  clk_buf u_quarter_buf (
    .clk_in (quarter_gated),
    .clk_out(clk_quarter)
  );

  if (HALF) begin : g_half
    logic half_enable;
    logic half_gated;

    assign half_enable = running && !phase_now[0];

    clk_gate u_half_gate (
      .clk      (clk),
      .enable   (half_enable),
      .scan_en  (1'b0),
      .gated_clk(half_gated)
    );

    clk_buf u_half_buf (
      .clk_in (half_gated),
      .clk_out(clk_half)
    );
  end else begin : g_no_half
    assign clk_half = 1'b0;
  end

endmodule
