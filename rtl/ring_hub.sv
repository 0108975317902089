// Die ring node of the quad: pass-through, take-off to the partitions and registers, response queue.
module ring_hub
  import tatoosh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            ring_node_id,

  // DIE RING
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  // PARTITION LINKS
  output logic [3:0]            ring_dn_valid,
  output logic [RING_W-1:0]     ring_dn_data,       // shared by the four partitions
  input  logic [3:0]            ring_up_valid,
  input  logic [4*RING_W-1:0]   ring_up_data,
  output logic [3:0]            ring_up_ready,

  // TOP REGISTERS
  output logic                  access_valid,
  output logic                  access_write,
  output logic [15:0]           access_addr,
  output logic [31:0]           access_write_data,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  output logic [31:0]           drop_count
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PTR_W = 3;
  localparam int PART_ROOM = 4;                     // entries the partitions may fill

  logic                 in_valid_q;
  logic [RING_W-1:0]    in_data_q;
  logic                 in_here_q;                  // destination is this node
  logic [3:0]           in_kind;
  logic [3:0]           in_unit;
  logic                 for_node;
  logic                 kind_known;
  logic                 to_port;
  logic                 to_top;
  logic                 dropped;
  logic                 pass;

  logic [7:0]           resp_dest_q;
  logic [15:0]          resp_addr_q;
  logic [RING_W-1:0]    resp_packet;

  logic [3:0]           up_valid_q;
  logic [RING_W-1:0]    up_data_q [4];
  logic                 up_any;
  logic [RING_W-1:0]    up_packet;
  logic [1:0]           turn_q;

  logic [RING_W-1:0]    queue [QUEUE_DEPTH];
  logic [PTR_W-1:0]     wr_ptr_q;
  logic [PTR_W-1:0]     rd_ptr_q;
  logic [PTR_W:0]       count_q;
  logic [PTR_W:0]       count_next;
  logic                 pop;
  logic                 pop_part;
  logic [PTR_W:0]       part_count_q;
  logic [PTR_W:0]       part_next;
  logic                 resp_fits;
  logic                 resp_write;
  logic                 resp_lost;
  logic [PTR_W-1:0]     up_ptr;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic                 space_ok;
  logic                 dn_clk;
  logic [1:0]           drop_step;
  logic [32:0]          drop_sum;                   // carry out saturates the count

  // INPUT REGISTER
  // The destination is compared on the way in, because ring_node_id is timed
  // with the ring's input budget and the rest of the cycle is left to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
    in_here_q <= ring_in_data[RP_DEST_LSB +: 8] == ring_node_id;
  end

  // DECODE
  assign in_kind = in_data_q[RP_KIND_LSB +: 4];
  assign in_unit = in_data_q[RP_UNIT_LSB +: 4];
  assign for_node = in_valid_q && in_here_q;
  assign pass = in_valid_q && !in_here_q;
  assign kind_known = in_kind >= RING_CFG_WRITE && in_kind <= RING_CREDIT;
  assign to_port = for_node && kind_known && in_unit <= 4'd3;
  assign to_top = for_node && in_unit == RING_UNIT_TOP && (in_kind == RING_CFG_WRITE || in_kind == RING_CFG_READ);
  assign dropped = for_node && !to_port && !to_top;

  // TOP REGISTER ACCESS
  assign access_valid = to_top;
  assign access_write = in_kind == RING_CFG_WRITE;
  assign access_addr = in_data_q[RP_ADDR_LSB +: 16];
  assign access_write_data = in_data_q[RP_DATA_LSB +: 32];

  // The registers answer one cycle after the access, so the requester's node and
  // the address are kept from the input register of that cycle.
  always_ff @(posedge clk) begin
    resp_dest_q <= in_data_q[RP_SOURCE_LSB +: 8];
    resp_addr_q <= in_data_q[RP_ADDR_LSB +: 16];
  end

  assign resp_packet = {resp_dest_q, RING_READ_RESP, RING_UNIT_TOP, resp_addr_q, read_data};

  // PARTITION DOWN LINKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_dn_valid <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        ring_dn_valid[n] <= to_port && in_unit == 4'(n);
      end
    end
  end

  clk_gate u_dn_gate (
    .clk      (clk),
    .enable   (to_port),
    .scan_en  (scan_en),
    .gated_clk(dn_clk)
  );

  always_ff @(posedge dn_clk) begin
    ring_dn_data <= in_data_q;
  end

  // PARTITION UP LINKS
  // One partition at a time is offered ready, in turn, so at most one response
  // from the partitions enters the queue each cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid_q <= '0;
      ring_up_ready <= '0;
      turn_q <= '0;
    end else begin
      up_valid_q <= ring_up_valid & ring_up_ready;
      turn_q <= turn_q + 2'd1;
      for (int n = 0; n < 4; n++) begin
        ring_up_ready[n] <= space_ok && turn_q == 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      up_data_q[n] <= ring_up_data[n*RING_W +: RING_W];
    end
  end

  assign up_any = |up_valid_q;

  always_comb begin
    up_packet = '0;
    for (int n = 0; n < 4; n++) begin
      if (up_valid_q[n]) begin
        up_packet = up_data_q[n];
        up_packet[RP_UNIT_LSB +: 4] = 4'(n);
      end
    end
  end

  // RESPONSE QUEUE
  // Responses from the registers cannot wait, so four entries are kept for them.
  // The partitions are offered ready only while their own share stays within
  // PART_ROOM after every transfer in flight, and otherwise wait in their nodes.
  assign pop = !pass && count_q != '0;
  assign pop_part = pop && queue[rd_ptr_q][RP_UNIT_LSB +: 4] != RING_UNIT_TOP;
  assign resp_fits = count_q - (PTR_W+1)'(pop) + (PTR_W+1)'(up_any) < (PTR_W+1)'(QUEUE_DEPTH);
  assign resp_write = read_valid && resp_fits;
  assign resp_lost = read_valid && !resp_fits;
  assign up_ptr = wr_ptr_q + PTR_W'(resp_write);
  assign count_next = count_q + (PTR_W+1)'(resp_write) + (PTR_W+1)'(up_any) - (PTR_W+1)'(pop);
  assign part_next = part_count_q + (PTR_W+1)'(up_any) - (PTR_W+1)'(pop_part);
  assign space_ok = part_next + (PTR_W+1)'(|ring_up_ready) <= (PTR_W+1)'(PART_ROOM - 1);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_load[i] = (resp_write && wr_ptr_q == PTR_W'(i)) || (up_any && up_ptr == PTR_W'(i));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    clk_gate u_gate (
      .clk      (clk),
      .enable   (entry_load[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [RING_W-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      if (resp_write && wr_ptr_q == PTR_W'(i)) begin
        entry_q <= resp_packet;
      end else begin
        entry_q <= up_packet;
      end
    end

    assign queue[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
      part_count_q <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_q + PTR_W'(resp_write) + PTR_W'(up_any);
      rd_ptr_q <= rd_ptr_q + PTR_W'(pop);
      count_q <= count_next;
      part_count_q <= part_next;
    end
  end

  // RING OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      ring_out_data <= in_data_q;
    end else begin
      ring_out_data <= queue[rd_ptr_q];
    end
  end

  // DROP COUNT
  assign drop_step = 2'(dropped) + 2'(resp_lost);
  assign drop_sum = {1'b0, drop_count} + 33'(drop_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_step != 2'd0) begin
      if (drop_sum[32]) begin
        drop_count <= 32'hFFFF_FFFF;
      end else begin
        drop_count <= drop_sum[31:0];
      end
    end
  end

endmodule
