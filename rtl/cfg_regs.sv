// Configuration registers behind a ring node: a scratch register and read-only status.
module cfg_regs #(
  parameter int STATUS_REGS = 5       // status at addresses 1 to STATUS_REGS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [15:0]               access_addr,
  input  logic [31:0]               access_write_data,
  output logic                      read_valid,     // cycle after a read access
  output logic [31:0]               read_data,
  input  logic [STATUS_REGS*32-1:0] status
);

  logic [31:0] scratch;

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access_valid && access_write && access_addr == 16'd0) begin
      scratch <= access_write_data;
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= access_valid && !access_write;
      if (access_valid && !access_write) begin
        if (access_addr == 16'd0) begin
          read_data <= scratch;
        end else if (access_addr <= 16'(STATUS_REGS)) begin
          read_data <= status[(access_addr - 16'd1) * 32 +: 32];
        end else begin
          read_data <= '0;
        end
      end
    end
  end

endmodule
