// Tag table of one partition: four register-file banks, one read and one write port each.
module tag_table
  import tatoosh_pkg::*;
(
  input  logic                   clk,
  input  logic [TAG_BANKS-1:0]   read,
  input  logic [TAG_BANKS*6-1:0] read_row,
  output logic [TAG_BANKS*64-1:0] read_data,     // in the cycle after the read
  input  logic [TAG_BANKS-1:0]   write,
  input  logic [TAG_BANKS*6-1:0] write_row,
  input  logic [TAG_BANKS*64-1:0] write_data
);

  for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank
    regfile_64x64 u_bank (
      .clk       (clk),
      .read      (read[b]),
      .read_addr (read_row[b*6 +: 6]),
      .read_data (read_data[b*64 +: 64]),
      .write     (write[b]),
      .write_addr(write_row[b*6 +: 6]),
      .write_data(write_data[b*64 +: 64])
    );
  end

endmodule
