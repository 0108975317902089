// One cluster of the shared buffer: slices k and k+4 of all four groups.
module buffer_cluster
  import tatoosh_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // REQUESTS
  input  logic                  line_valid,                      // a half line that may need a write
  input  logic                  write_valid,
  input  logic [1:0]            write_group,
  input  logic [7:0]            write_row,
  input  logic [2*128-1:0]      write_data,                      // slice k, then slice k+4
  input  logic [3:0]            read_request,
  input  logic [4*4-1:0]        read_ahead,
  input  logic [4*2-1:0]        read_group,
  input  logic [3:0]            read_half,
  input  logic [4*8-1:0]        read_row,

  // READ REGISTERS
  output logic [8*128-1:0]      read_data                        // group g, half h at [(2g+h)*128 +: 128]
);

  logic         write_valid_q;
  logic [1:0]   write_group_q;
  logic [7:0]   write_row_q;
  logic         stage_clock;
  logic [127:0] stage_low;
  logic [127:0] stage_high;
  logic         slice_clock;
  logic [127:0] slice_low;
  logic [127:0] slice_high;

  // WRITE STAGE
  // The landing's write request is registered here beside the banks, so the
  // banks and the crossbar take the write one cycle after the landing. The data
  // is staged on every half line that may need a line.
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

  clk_gate u_stage_gate (
    .clk      (clk_core),
    .enable   (line_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_low <= write_data[0 +: 128];
    stage_high <= write_data[128 +: 128];
  end

  // SLICE WRITE REGISTERS
  clk_gate u_slice_gate (
    .clk      (clk_core),
    .enable   (write_valid_q),
    .scan_en  (scan_en),
    .gated_clk(slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    slice_low <= stage_low;
    slice_high <= stage_high;
  end

  // BANKS
  buffer_bank #(.GROUP(0), .HALF(0)) u_bank_g0_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_low),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[0*128 +: 128])
  );

  buffer_bank #(.GROUP(0), .HALF(1)) u_bank_g0_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_high),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[1*128 +: 128])
  );

  buffer_bank #(.GROUP(1), .HALF(0)) u_bank_g1_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_low),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[2*128 +: 128])
  );

  buffer_bank #(.GROUP(1), .HALF(1)) u_bank_g1_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_high),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[3*128 +: 128])
  );

  buffer_bank #(.GROUP(2), .HALF(0)) u_bank_g2_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_low),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[4*128 +: 128])
  );

  buffer_bank #(.GROUP(2), .HALF(1)) u_bank_g2_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_high),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[5*128 +: 128])
  );

  buffer_bank #(.GROUP(3), .HALF(0)) u_bank_g3_h0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_low),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[6*128 +: 128])
  );

  buffer_bank #(.GROUP(3), .HALF(1)) u_bank_g3_h1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .write_valid(write_valid_q), .write_group(write_group_q), .write_row(write_row_q), .write_data(slice_high),
    .read_request(read_request), .read_ahead(read_ahead), .read_group(read_group), .read_half(read_half), .read_row(read_row),
    .read_data(read_data[7*128 +: 128])
  );

endmodule
