// One bank of the shared buffer with its input arbitration.
module buffer_bank
  import tatoosh_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int HALF = 0
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // REQUESTS
  input  logic                  write_valid,
  input  logic [1:0]            write_group,
  input  logic [7:0]            write_row,
  input  logic [127:0]          write_data,                      // slice register of the cluster
  input  logic [4*8-1:0]        read_bank,                       // [8p + 2g + h], one-hot per partition
  input  logic [4*4-1:0]        read_ahead,
  input  logic [4*8-1:0]        read_row,

  // READ DATA
  output logic [127:0]          read_data                        // SRAM output
);

  logic         write_here;
  logic [3:0]   read_here;
  logic [3:0]   read_winner;
  logic [7:0]   read_row_here;
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_addr;
  logic [127:0] macro_data;

  // ARBITRATION
  // The first partition in the crossbar's order wins, as in the crossbar's own grant, and the
  // write wins over every read.
  always_comb begin
    write_here = write_valid && write_group == 2'(GROUP);
    for (int p = 0; p < 4; p++) begin
      read_here[p] = read_bank[8*p + 2*GROUP + HALF];
    end
    read_row_here = '0;
    for (int p = 0; p < 4; p++) begin
      read_winner[p] = read_here[p] && (read_here & read_ahead[4*p +: 4]) == '0;
      read_row_here = read_row_here | (read_row[8*p +: 8] & {8{read_winner[p]}});
    end
  end

  // BANK INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= write_here || read_here != '0;
      bank_write <= write_here;
    end
  end

  always_ff @(posedge clk_core) begin
    bank_addr <= write_here ? write_row : read_row_here;
  end

  // MACRO
  sram_256x128 u_sram (
    .clk       (clk_core),
    .enable    (bank_enable),
    .write     (bank_write),
    .addr      (bank_addr),
    .write_data(write_data),
    .read_data (macro_data)
  );

  assign read_data = macro_data;

endmodule
