// Shared completion buffer: 32 banks in four slice clusters with per-bank arbitration.
module cpl_buffer
  import tatoosh_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                            clk_core,
  input  logic [3:0]                      rst_core_n,            // one copy per cluster
  input  logic                            scan_en,

  // LINE WRITE
  input  logic                            write_valid,
  input  logic [1:0]                      write_group,
  input  logic [7:0]                      write_row,
  input  logic [LINE_W-1:0]               write_data,            // one cycle after the request

  // HALF-LINE READS, ONE PER PARTITION
  input  logic [4*8-1:0]                  read_bank,             // [8p + 2g + h], one-hot per partition
  input  logic [4*4-1:0]                  read_ahead,
  input  logic [4*8-1:0]                  read_row,

  // SRAM OUTPUTS
  output logic [32*128-1:0]               bank_data              // bank of group g, slice s at [(8g+s)*128 +: 128]
);

  logic [8*128-1:0] cluster_data [4];

  // CLUSTERS
  buffer_cluster u_cluster0 (
    .clk_core(clk_core), .rst_core_n(rst_core_n[0]), .scan_en(scan_en),
    .write_valid(write_valid), .write_group(write_group), .write_row(write_row),
    .write_data({write_data[4*128 +: 128], write_data[0*128 +: 128]}),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(cluster_data[0])
  );

  buffer_cluster u_cluster1 (
    .clk_core(clk_core), .rst_core_n(rst_core_n[1]), .scan_en(scan_en),
    .write_valid(write_valid), .write_group(write_group), .write_row(write_row),
    .write_data({write_data[5*128 +: 128], write_data[1*128 +: 128]}),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(cluster_data[1])
  );

  buffer_cluster u_cluster2 (
    .clk_core(clk_core), .rst_core_n(rst_core_n[2]), .scan_en(scan_en),
    .write_valid(write_valid), .write_group(write_group), .write_row(write_row),
    .write_data({write_data[6*128 +: 128], write_data[2*128 +: 128]}),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(cluster_data[2])
  );

  buffer_cluster u_cluster3 (
    .clk_core(clk_core), .rst_core_n(rst_core_n[3]), .scan_en(scan_en),
    .write_valid(write_valid), .write_group(write_group), .write_row(write_row),
    .write_data({write_data[7*128 +: 128], write_data[3*128 +: 128]}),
    .read_bank(read_bank), .read_ahead(read_ahead), .read_row(read_row),
    .read_data(cluster_data[3])
  );

  // BANK ORDER
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 4; g++) begin
        for (int h = 0; h < 2; h++) begin
          bank_data[(8*g + 4*h + k)*128 +: 128] = cluster_data[k][(2*g + h)*128 +: 128];
        end
      end
    end
  end

endmodule
