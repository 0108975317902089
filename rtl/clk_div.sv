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
  logic       quarter_q;
  logic [1:0] phase_now;

  // PHASE
  // A strobe marks phase 0 on this edge; otherwise the counter runs on.
  assign phase_now = strobe ? 2'd0 : phase;

  always_ff @(posedge clk) begin
    if (scan_mode) begin
      phase <= 2'd0;
      waiting <= 1'b1;
      quarter_q <= 1'b0;
    end else if (waiting && !strobe) begin
      phase <= 2'd0;
      quarter_q <= 1'b0;
    end else begin
      phase <= phase_now + 2'd1;
      waiting <= 1'b0;
      quarter_q <= ~phase_now[1];
    end
  end

  // OUTPUTS
  clk_buf u_quarter_buf (
    .clk_in (quarter_q),
    .clk_out(clk_quarter)
  );

  if (HALF) begin : g_half
    logic half_q;

    always_ff @(posedge clk) begin
      if (scan_mode || (waiting && !strobe)) begin
        half_q <= 1'b0;
      end else begin
        half_q <= ~phase_now[0];
      end
    end

    clk_buf u_half_buf (
      .clk_in (half_q),
      .clk_out(clk_half)
    );
  end else begin : g_no_half
    assign clk_half = 1'b0;
  end

endmodule
