// One cluster of the shared buffer: slices k and k+4 of all four groups.
module buffer_cluster
  import tatoosh_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // REQUESTS
  input  logic                  write_valid,
  input  logic [1:0]            write_group,
  input  logic [7:0]            write_row,
  input  logic [2*128-1:0]      write_data,                      // slice k, then slice k+4, one cycle after the request
  input  logic [4*8-1:0]        read_bank,                       // [8p + 2g + h], one-hot per partition
  input  logic [4*4-1:0]        read_ahead,
  input  logic [4*8-1:0]        read_row,

  // SRAM OUTPUTS
  output logic [8*128-1:0]      read_data                        // group g, half h at [(2g+h)*128 +: 128]
);

  logic         write_valid_q;
  logic [1:0]   write_group_q;
  logic [7:0]   write_row_q;
  logic         slice_clock;
  logic [127:0] slice_low_n;                                     // stored inverted
  logic [127:0] slice_high_n;

  // WRITE STAGE
  // The landing's write request is registered here beside the banks, so the
  // banks and the crossbar take the write one cycle after the landing. The
  // gearbox still holds the line in that cycle, and the slice registers take it
  // straight from there. They store it inverted, so that the SRAM inputs need
  // no inverter behind the kit's flops, whose output is inverted.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    write_group_q <= write_group;
    write_row_q <= write_row;
  end

  clk_gate u_slice_gate (
    .clk      (clk_core),
    .enable   (write_valid_q),
    .scan_en  (scan_en),
    .gated_clk(slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    slice_low_n <= ~write_data[0 +: 128];
    slice_high_n <= ~write_data[128 +: 128];
  end

  // BANKS
  buffer_bank #(.GROUP(0), .HALF(0)) u_bank_g0_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_low_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[0*128 +: 128])
  );

  buffer_bank #(.GROUP(0), .HALF(1)) u_bank_g0_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_high_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[1*128 +: 128])
  );

  buffer_bank #(.GROUP(1), .HALF(0)) u_bank_g1_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_low_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[2*128 +: 128])
  );

  buffer_bank #(.GROUP(1), .HALF(1)) u_bank_g1_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_high_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[3*128 +: 128])
  );

  buffer_bank #(.GROUP(2), .HALF(0)) u_bank_g2_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_low_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[4*128 +: 128])
  );

  buffer_bank #(.GROUP(2), .HALF(1)) u_bank_g2_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_high_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[5*128 +: 128])
  );

  buffer_bank #(.GROUP(3), .HALF(0)) u_bank_g3_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_low_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[6*128 +: 128])
  );

  buffer_bank #(.GROUP(3), .HALF(1)) u_bank_g3_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(~slice_high_n),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(read_data[7*128 +: 128])
  );

endmodule
