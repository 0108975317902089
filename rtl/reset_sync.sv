// Two-register reset synchronizer, held released in scan mode.
module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_async};
  end

  assign rst_n_sync = stage[1] | scan_mode;

endmodule
