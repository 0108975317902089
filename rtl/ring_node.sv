// Ring link of one partition: configuration access, read responses and credit packets.
module ring_node
  import tatoosh_pkg::*;
(
  input  logic              clk,            // partition ring clock
  input  logic              rst_n,
  input  logic              core_rst_n,     // partition core reset, for the credit toggle

  // LINK TO THE HUB
  input  logic              dn_valid,
  input  logic [RING_W-1:0] dn_data,
  output logic              up_valid,
  output logic [RING_W-1:0] up_data,
  input  logic              up_ready,

  // CONFIGURATION REGISTERS
  output logic              access_valid,
  output logic              access_write,
  output logic [15:0]       access_addr,
  output logic [31:0]       access_write_data,
  input  logic              read_valid,
  input  logic [31:0]       read_data,

  // CREDIT PACKETS TO THE CORE DOMAIN
  output logic              credit_toggle,
  output logic              credit_pool,
  output logic [11:0]       credit_limit,
  output logic [11:0]       credit_received
);

  localparam int WAIT_DEPTH = 4;

  logic              in_valid;
  logic [RING_W-1:0] in_data;
  logic [3:0]        in_kind;
  logic              credit_accept;

  logic [7:0]        read_source;
  logic [15:0]       read_addr;
  logic [RING_W-1:0] response;
  logic [RING_W-1:0] waiting_q [WAIT_DEPTH];
  logic [1:0]        wait_wr_q;
  logic [1:0]        wait_rd_q;
  logic [2:0]        wait_count_q;
  logic              waiting_any;
  logic              wait_push;
  logic              wait_pop;
  logic              up_free;
  logic              fields_unused;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dn_data;
  end

  assign in_kind = in_data[RP_KIND_LSB +: 4];

  // The hub has matched destination and unit already.
  assign fields_unused = ^{in_data[RP_DEST_LSB +: 8], in_data[RP_UNIT_LSB +: 4]};

  // CONFIGURATION ACCESS
  assign access_valid = in_valid && (in_kind == RING_CFG_WRITE || in_kind == RING_CFG_READ);
  assign access_write = in_kind == RING_CFG_WRITE;
  assign access_addr = in_data[RP_ADDR_LSB +: 16];
  assign access_write_data = in_data[RP_DATA_LSB +: 32];

  always_ff @(posedge clk) begin
    if (in_valid && in_kind == RING_CFG_READ) begin
      read_source <= in_data[RP_SOURCE_LSB +: 8];
      read_addr <= in_data[RP_ADDR_LSB +: 16];
    end
  end

  // READ RESPONSE
  // The unit field is left 0 because the hub knows which partition it serves
  // and fills it in on the way to the die ring.
  assign response = {read_source, RING_READ_RESP, 4'd0, read_addr, read_data};

  assign up_free = !up_valid || up_ready;
  assign waiting_any = wait_count_q != 3'd0;
  assign wait_pop = up_free && waiting_any;

  // A response goes straight to the output register when nothing waits ahead
  // of it. One that finds the output register and every waiting entry full is
  // lost, which takes more than four reads outstanding.
  assign wait_push = read_valid && !(up_free && !waiting_any) && wait_count_q != 3'(WAIT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else if (up_free) begin
      up_valid <= waiting_any || read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_pop) begin
      up_data <= waiting_q[wait_rd_q];
    end else if (up_free && read_valid) begin
      up_data <= response;
    end
  end

  // WAITING RESPONSES
  always_ff @(posedge clk) begin
    if (wait_push) begin
      waiting_q[wait_wr_q] <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_wr_q <= '0;
      wait_rd_q <= '0;
      wait_count_q <= '0;
    end else begin
      wait_wr_q <= wait_wr_q + 2'(wait_push);
      wait_rd_q <= wait_rd_q + 2'(wait_pop);
      wait_count_q <= wait_count_q + 3'(wait_push) - 3'(wait_pop);
    end
  end

  // CREDIT PACKETS
  // Each packet flips the toggle and stays in place until the next one, so
  // the core side sees it stable for a whole ring cycle at least.
  assign credit_accept = in_valid && in_kind == RING_CREDIT && !in_data[RP_POOL_LSB + 1];

  // The core side takes every change of the toggle for a packet, so the ring
  // reset leaves it alone. The core reset clears it instead, and the change
  // falls in the quiet time that follows that reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_toggle <= 1'b0;
    end else if (credit_accept) begin
      credit_toggle <= !credit_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_accept) begin
      credit_pool <= in_data[RP_POOL_LSB];
      credit_limit <= in_data[RP_LIMIT_LSB +: 12];
      credit_received <= in_data[RP_RECEIVED_LSB +: 12];
    end
  end

endmodule
