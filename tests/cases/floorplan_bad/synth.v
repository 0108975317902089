module tatoosh_port(clk_core, tl_req_valid, scan_in, scan_out, scan_en);
  input clk_core;
  input tl_req_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input scan_en;
  wire link;
  DFFHQNx1_ASAP7_75t_R first_register (
    .CLK(clk_core),
    .D(scan_in[0]),
    .QN(link)
  );
  DFFHQNx1_ASAP7_75t_R last_register (
    .CLK(clk_core),
    .D(tl_req_valid),
    .QN()
  );
  INVx1_ASAP7_75t_R near_bank (
    .A(link),
    .Y()
  );
  fakeregfile_64x64 bank0 (
  );
  fakeregfile_64x64 bank1 (
  );
  fakeregfile_64x64 bank2 (
  );
  fakeregfile_64x64 bank3 (
  );
endmodule
