// Registers beside one partition's pins for its completion, request and ring links.
module port_slice
  import tatoosh_pkg::*;
#(
  parameter int TX_CREDITS = 6
)
(
  input  logic                  clk_core,
  input  logic                  clk_ring,
  input  logic                  core_dist_n,                  // reset distribution registers
  input  logic                  ring_dist_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // COMPLETION HEADERS AND RETURNS
  input  logic [HDR_SLOTS-1:0]            land_hdr_valid,
  input  logic [HDR_SLOTS*DISP_HDR_W-1:0] land_hdr,
  output logic [HDR_SLOTS-1:0]            port_hdr_valid,
  output logic [HDR_SLOTS*DISP_HDR_W-1:0] port_hdr,
  input  logic [TAG_BANKS-1:0]            port_cpl_credit,
  output logic [TAG_BANKS-1:0]            link_cpl_credit,
  input  logic [EGRESS_SLOTS-1:0]         port_slot_release,
  output logic [EGRESS_SLOTS-1:0]         link_slot_release,

  // PARTITION REQUEST PINS
  input  logic                  port_tx_valid,
  output logic                  port_tx_ready,
  input  logic [REQ_HDR_W-1:0]  port_tx_hdr,
  input  logic [DATA_W-1:0]     port_tx_data,

  // REQUEST LINK TO THE GEARBOX
  output logic                  link_tx_valid,
  output logic [REQ_HDR_W-1:0]  link_tx_hdr,
  output logic [DATA_W-1:0]     link_tx_data,
  input  logic                  link_tx_credit,

  // PARTITION RING PINS
  output logic                  port_ring_dn_valid,
  output logic [RING_W-1:0]     port_ring_dn_data,
  input  logic                  port_ring_up_valid,
  input  logic [RING_W-1:0]     port_ring_up_data,
  output logic                  port_ring_up_ready,

  // RING LINK TO THE HUB
  input  logic                  hub_dn_valid,
  input  logic [RING_W-1:0]     hub_dn_data,
  output logic                  hub_up_valid,
  output logic [RING_W-1:0]     hub_up_data,
  input  logic                  hub_up_ready
);

  localparam int CREDIT_W = $clog2(TX_CREDITS + 1);
  localparam int KEPT_W = 64 + 2 + 44;                // address, first and last, bits [43:0]
  localparam int UP_DEPTH = 2;

  logic                 core_reset_q;
  logic                 ring_reset_q;
  logic                 rst_core_n;
  logic                 rst_ring_n;

  logic [HDR_SLOTS-1:0]            hdr_valid_q;
  logic [HDR_SLOTS*DISP_HDR_W-1:0] hdr_q;
  logic [TAG_BANKS-1:0]            cpl_credit_q;
  logic [EGRESS_SLOTS-1:0]         slot_release_q;

  logic                 tx_ready_q;
  logic                 tx_valid_q;
  logic [KEPT_W-1:0]    tx_keep_q;
  logic [DATA_W-1:0]    tx_data_q;
  logic [CREDIT_W-1:0]  tx_credit_q;
  logic [CREDIT_W-1:0]  tx_credit_next;
  logic                 tx_credit_seen_q;
  logic                 tx_take;
  logic                 tx_clk;

  logic                 dn_valid_q;
  logic [RING_W-1:0]    dn_data_q;
  logic                 dn_clk;

  logic                 up_ready_q;
  logic [RING_W-1:0]    up_entry [UP_DEPTH];
  logic [UP_DEPTH-1:0]  up_clk;
  logic                 up_wr_q;
  logic                 up_rd_q;
  logic [1:0]           up_count_q;
  logic [1:0]           up_count_next;
  logic                 up_push;
  logic                 up_pop;

  // RESET COPIES
  // Each slice keeps its own copy of the top's second reset register, so the
  // reset reaches the slice from a register beside it and still ends on the
  // same edge as the partition's own.
  always_ff @(posedge clk_core) begin
    core_reset_q <= core_dist_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset_q <= ring_dist_n;
  end

  assign rst_core_n = core_reset_q | scan_mode;
  assign rst_ring_n = ring_reset_q | scan_mode;

  // COMPLETION HEADERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hdr_valid_q <= '0;
    end else begin
      hdr_valid_q <= land_hdr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    hdr_q <= land_hdr;
  end

  assign port_hdr_valid = hdr_valid_q;
  assign port_hdr = hdr_q;

  // HEADER CREDITS AND SLOT RELEASES
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cpl_credit_q <= '0;
      slot_release_q <= '0;
    end else begin
      cpl_credit_q <= port_cpl_credit;
      slot_release_q <= port_slot_release;
    end
  end

  assign link_cpl_credit = cpl_credit_q;
  assign link_slot_release = slot_release_q;

  // REQUEST INPUT
  // Credits count the free entries of the gearbox-side queue. Ready is raised
  // only with two credits left, because it covers the beat on its own edge and
  // the one after.
  assign tx_take = port_tx_valid && tx_ready_q;
  assign tx_credit_next = tx_credit_q - CREDIT_W'(tx_take) + CREDIT_W'(tx_credit_seen_q);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_ready_q <= 1'b0;
      tx_valid_q <= 1'b0;
      tx_credit_q <= CREDIT_W'(TX_CREDITS);
      tx_credit_seen_q <= 1'b0;
    end else begin
      tx_ready_q <= tx_credit_next >= CREDIT_W'(2);
      tx_valid_q <= tx_take;
      tx_credit_q <= tx_credit_next;
      tx_credit_seen_q <= link_tx_credit;
    end
  end

  clk_gate u_tx_gate (
    .clk      (clk_core),
    .enable   (tx_take),
    .scan_en  (scan_en),
    .gated_clk(tx_clk)
  );

  // Bits [63:50] are reserved and [47:44] are set by the gearbox, so they are not stored.
  always_ff @(posedge tx_clk) begin
    tx_keep_q <= {port_tx_hdr[RQ_ADDR_LSB +: 64], port_tx_hdr[RQ_LAST_BIT], port_tx_hdr[RQ_FIRST_BIT], port_tx_hdr[43:0]};
    tx_data_q <= port_tx_data;
  end

  assign port_tx_ready = tx_ready_q;
  assign link_tx_valid = tx_valid_q;
  assign link_tx_hdr = {tx_keep_q[46 +: 64], 14'd0, tx_keep_q[45], tx_keep_q[44], 4'd0, tx_keep_q[43:0]};
  assign link_tx_data = tx_data_q;

  // RING DOWN
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      dn_valid_q <= 1'b0;
    end else begin
      dn_valid_q <= hub_dn_valid;
    end
  end

  clk_gate u_dn_gate (
    .clk      (clk_ring),
    .enable   (hub_dn_valid),
    .scan_en  (scan_en),
    .gated_clk(dn_clk)
  );

  always_ff @(posedge dn_clk) begin
    dn_data_q <= hub_dn_data;
  end

  assign port_ring_dn_valid = dn_valid_q;
  assign port_ring_dn_data = dn_data_q;

  // RING UP
  // Ready is offered while an entry is free after the edge, so a response
  // taken on that edge always has room whether or not the hub drains one.
  assign up_push = port_ring_up_valid && up_ready_q;
  assign up_pop = hub_up_valid && hub_up_ready;
  assign up_count_next = up_count_q + 2'(up_push) - 2'(up_pop);

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      up_ready_q <= 1'b0;
      up_wr_q <= 1'b0;
      up_rd_q <= 1'b0;
      up_count_q <= '0;
    end else begin
      up_ready_q <= up_count_next < 2'(UP_DEPTH);
      up_wr_q <= up_wr_q ^ up_push;
      up_rd_q <= up_rd_q ^ up_pop;
      up_count_q <= up_count_next;
    end
  end

  for (genvar i = 0; i < UP_DEPTH; i++) begin : g_up
    clk_gate u_gate (
      .clk      (clk_ring),
      .enable   (up_push && up_wr_q == 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(up_clk[i])
    );

    logic [RING_W-1:0] entry_q;

    always_ff @(posedge up_clk[i]) begin
      entry_q <= port_ring_up_data;
    end

    assign up_entry[i] = entry_q;
  end

  assign port_ring_up_ready = up_ready_q;
  assign hub_up_valid = up_count_q != '0;
  assign hub_up_data = up_entry[up_rd_q];

endmodule
