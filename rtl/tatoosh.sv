// Completion router for one quad of ports: fabric gearboxes, shared buffer and ring hub.
module tatoosh
  import tatoosh_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                            clk_core,
  input  logic                            clk_scan,
  input  logic                            rst_core_n,
  input  logic                            rst_fab_n,
  input  logic                            rst_ring_n,
  input  logic                            div_sync,
  input  logic                            scan_mode,
  input  logic                            scan_en,
  input  logic [SCAN_PORTS-1:0]           scan_in,
  output logic [SCAN_PORTS-1:0]           scan_out,

  // TRANSACTION LAYER 0
  input  logic                            tl0_req_valid,
  output logic                            tl0_req_ready,
  input  logic                            tl0_req_sop,
  input  logic                            tl0_req_eop,
  input  logic [REQ_HDR_W-1:0]            tl0_req_hdr,
  input  logic [DATA_W-1:0]               tl0_req_data,
  output logic                            tl0_req_credit_posted,
  output logic                            tl0_req_credit_uio,
  output logic                            tl0_cpl_valid,
  input  logic                            tl0_cpl_ready,
  output logic [HDR_SLOTS-1:0]            tl0_cpl_hdr_valid,
  output logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl0_cpl_hdr,
  output logic                            tl0_cpl_data_valid,
  output logic                            tl0_cpl_data_sop,
  output logic                            tl0_cpl_data_eop,
  output logic [DATA_W-1:0]               tl0_cpl_data,

  // TRANSACTION LAYER 1
  input  logic                            tl1_req_valid,
  output logic                            tl1_req_ready,
  input  logic                            tl1_req_sop,
  input  logic                            tl1_req_eop,
  input  logic [REQ_HDR_W-1:0]            tl1_req_hdr,
  input  logic [DATA_W-1:0]               tl1_req_data,
  output logic                            tl1_req_credit_posted,
  output logic                            tl1_req_credit_uio,
  output logic                            tl1_cpl_valid,
  input  logic                            tl1_cpl_ready,
  output logic [HDR_SLOTS-1:0]            tl1_cpl_hdr_valid,
  output logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl1_cpl_hdr,
  output logic                            tl1_cpl_data_valid,
  output logic                            tl1_cpl_data_sop,
  output logic                            tl1_cpl_data_eop,
  output logic [DATA_W-1:0]               tl1_cpl_data,

  // TRANSACTION LAYER 2
  input  logic                            tl2_req_valid,
  output logic                            tl2_req_ready,
  input  logic                            tl2_req_sop,
  input  logic                            tl2_req_eop,
  input  logic [REQ_HDR_W-1:0]            tl2_req_hdr,
  input  logic [DATA_W-1:0]               tl2_req_data,
  output logic                            tl2_req_credit_posted,
  output logic                            tl2_req_credit_uio,
  output logic                            tl2_cpl_valid,
  input  logic                            tl2_cpl_ready,
  output logic [HDR_SLOTS-1:0]            tl2_cpl_hdr_valid,
  output logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl2_cpl_hdr,
  output logic                            tl2_cpl_data_valid,
  output logic                            tl2_cpl_data_sop,
  output logic                            tl2_cpl_data_eop,
  output logic [DATA_W-1:0]               tl2_cpl_data,

  // TRANSACTION LAYER 3
  input  logic                            tl3_req_valid,
  output logic                            tl3_req_ready,
  input  logic                            tl3_req_sop,
  input  logic                            tl3_req_eop,
  input  logic [REQ_HDR_W-1:0]            tl3_req_hdr,
  input  logic [DATA_W-1:0]               tl3_req_data,
  output logic                            tl3_req_credit_posted,
  output logic                            tl3_req_credit_uio,
  output logic                            tl3_cpl_valid,
  input  logic                            tl3_cpl_ready,
  output logic [HDR_SLOTS-1:0]            tl3_cpl_hdr_valid,
  output logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl3_cpl_hdr,
  output logic                            tl3_cpl_data_valid,
  output logic                            tl3_cpl_data_sop,
  output logic                            tl3_cpl_data_eop,
  output logic [DATA_W-1:0]               tl3_cpl_data,

  // FABRIC RECEIVE
  input  logic [1:0]                      fab_rx_valid,
  input  logic [2*HDR_SLOTS-1:0]          fab_rx_hdr_valid,
  input  logic [2*HDR_SLOTS*FAB_HDR_W-1:0] fab_rx_hdr,
  input  logic [2*LINE_W-1:0]             fab_rx_data,
  output logic [16*4-1:0]                 fab_rx_credit,

  // FABRIC TRANSMIT
  output logic [3:0]                      fab_tx_valid,
  output logic [4*REQ_HDR_W-1:0]          fab_tx_hdr,
  output logic [4*DATA_W-1:0]             fab_tx_data,

  // DIE RING
  input  logic                            ring_in_valid,
  input  logic [RING_W-1:0]               ring_in_data,
  output logic                            ring_out_valid,
  output logic [RING_W-1:0]               ring_out_data,
  input  logic [7:0]                      ring_node_id
);


  localparam int LANE_HDR_W = 22;               // landing header, as the gearbox packs it
  localparam int TX_LINK_DEPTH = 6;             // gearbox-side request entries per partition

  logic                                core_root;
  logic                                fab_root;
  logic                                ring_root;
  logic                                port_div_sync;
  logic [3:0]                          port_core_rst_n;
  logic [3:0]                          port_ring_rst_n;
  logic [3:0]                          core_dist_n;
  logic [3:0]                          ring_dist_n;
  logic                                rx_rst_n;
  logic                                tx_rst_n;
  logic                                queue_rst_n;
  logic                                land_rst_n;
  logic                                xbar_rst_n;
  logic [3:0]                          cluster_rst_n;
  logic                                fab_rst_n;
  logic                                hub_rst_n;
  logic                                cfg_rst_n;

  logic [1:0]                          epoch;
  logic                                uio_hold;
  logic                                uio_hold_far;
  logic [3:0]                          port_uio_hold;
  logic [2:0]                          tx_uio_sent;
  logic [4*TAG_BANKS-1:0]              cpl_credit;
  logic [4*TAG_BANKS-1:0]              port_cpl_credit;
  logic [4*TAG_BANKS-1:0]              drop_credit;
  logic [HDR_SLOTS-1:0]                land_hdr_valid;
  logic [HDR_SLOTS*LANE_HDR_W-1:0]     land_hdr;
  logic [3:0]                          land_line;
  logic [LINE_W-1:0]                   line_data;
  logic                                write_valid;
  logic [1:0]                          write_group;
  logic [7:0]                          write_row;
  logic [4*HDR_SLOTS-1:0]              cpl_hdr_valid;
  logic [4*HDR_SLOTS*DISP_HDR_W-1:0]   cpl_hdr;
  logic [4*HDR_SLOTS-1:0]              port_hdr_valid;
  logic [4*HDR_SLOTS*DISP_HDR_W-1:0]   port_hdr;
  logic [4*EGRESS_SLOTS-1:0]           xb_slot_release;
  logic [4*EGRESS_SLOTS-1:0]           port_slot_release;
  logic [3:0]                          read_push;
  logic [4*LINE_IDX_W-1:0]             read_line;
  logic [4*SLOT_W-1:0]                 read_slot;
  logic [BUFFER_GROUPS-1:0]            group_waiting;
  logic [1:0]                          line_release;
  logic [2*LINE_IDX_W-1:0]             line_release_index;
  logic [4*8-1:0]                      read_bank;
  logic [4*4-1:0]                      read_ahead;
  logic [4*8-1:0]                      read_row;
  logic [32*128-1:0]                   bank_data;
  logic [3:0]                          xb_valid;
  logic [4*SLOT_W-1:0]                 xb_slot;
  logic [3:0]                          xb_half;
  logic [4*DATA_W-1:0]                 xb_data;

  logic [3:0]                          tx_valid;
  logic [3:0]                          tx_ready;
  logic [4*REQ_HDR_W-1:0]              tx_hdr;
  logic [4*DATA_W-1:0]                 tx_data;
  logic [3:0]                          port_tx_valid;
  logic [3:0]                          port_tx_ready;
  logic [4*REQ_HDR_W-1:0]              port_tx_hdr;
  logic [4*DATA_W-1:0]                 port_tx_data;
  logic [3:0]                          link_tx_valid;
  logic [4*REQ_HDR_W-1:0]              link_tx_hdr;
  logic [4*DATA_W-1:0]                 link_tx_data;
  logic [3:0]                          link_tx_credit;

  logic [3:0]                          ring_dn_valid;
  logic [RING_W-1:0]                   ring_dn_data;
  logic [3:0]                          ring_up_valid;
  logic [4*RING_W-1:0]                 ring_up_data;
  logic [3:0]                          ring_up_ready;
  logic [3:0]                          port_ring_dn_valid;
  logic [4*RING_W-1:0]                 port_ring_dn_data;
  logic [3:0]                          port_ring_up_valid;
  logic [4*RING_W-1:0]                 port_ring_up_data;
  logic [3:0]                          port_ring_up_ready;
  logic                                access_valid;
  logic                                access_write;
  logic [15:0]                         access_addr;
  logic [31:0]                         access_write_data;
  logic                                read_resp_valid;
  logic [31:0]                         read_resp_data;
  logic [31:0]                         status_epoch;
  logic [31:0]                         status_old_drops;
  logic [31:0]                         status_free_lines;
  logic [31:0]                         status_no_line_drops;
  logic [31:0]                         status_ring_drops;
  logic [TOP_SCAN_CHAINS-1:0]          scan_top_unused;

  // CLOCKS
  clk_ctrl u_clk_ctrl (
    .clk_core     (clk_core),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .div_sync     (div_sync),
    .core_root    (core_root),
    .fab_root     (fab_root),
    .ring_root    (ring_root),
    .port_div_sync(port_div_sync)
  );

  // RESETS
  reset_ctrl u_reset_ctrl (
    .core_root      (core_root),
    .fab_root       (fab_root),
    .ring_root      (ring_root),
    .scan_mode      (scan_mode),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_ring_n     (rst_ring_n),
    .port_core_rst_n(port_core_rst_n),
    .port_ring_rst_n(port_ring_rst_n),
    .core_dist_n    (core_dist_n),
    .ring_dist_n    (ring_dist_n),
    .rx_rst_n       (rx_rst_n),
    .tx_rst_n       (tx_rst_n),
    .queue_rst_n    (queue_rst_n),
    .land_rst_n     (land_rst_n),
    .xbar_rst_n     (xbar_rst_n),
    .cluster_rst_n  (cluster_rst_n),
    .fab_rst_n      (fab_rst_n),
    .hub_rst_n      (hub_rst_n),
    .cfg_rst_n      (cfg_rst_n)
  );

  // SCAN
  // The top's own chains are stitched in the layout flow, so their ports are
  // tied off here.
  assign scan_top_unused = scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // FABRIC RECEIVE
  fab_rx_gearbox u_fab_rx_gearbox (
    .clk_core        (core_root),
    .clk_fab         (fab_root),
    .rst_core_n      (rx_rst_n),
    .rst_fab_n       (fab_rst_n),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_hdr_valid(fab_rx_hdr_valid),
    .fab_rx_hdr      (fab_rx_hdr),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_credit   (fab_rx_credit),
    .tx_uio_sent     (tx_uio_sent),
    .epoch           (epoch),
    .uio_hold        (uio_hold),
    .cpl_credit      (cpl_credit),
    .drop_credit     (drop_credit),
    .land_hdr_valid  (land_hdr_valid),
    .land_hdr        (land_hdr),
    .land_line       (land_line),
    .line_data       (line_data),
    .status_epoch    (status_epoch),
    .status_old_drops(status_old_drops)
  );

  // LANDING
  cpl_land u_cpl_land (
    .clk_core            (core_root),
    .rst_core_n          (land_rst_n),
    .scan_en             (scan_en),
    .land_hdr_valid      (land_hdr_valid),
    .land_hdr            (land_hdr),
    .land_line           (land_line),
    .write_valid         (write_valid),
    .write_group         (write_group),
    .write_row           (write_row),
    .cpl_hdr_valid       (cpl_hdr_valid),
    .cpl_hdr             (cpl_hdr),
    .xb_slot_release     (xb_slot_release),
    .read_push           (read_push),
    .read_line           (read_line),
    .read_slot           (read_slot),
    .group_waiting       (group_waiting),
    .line_release        (line_release),
    .line_release_index  (line_release_index),
    .drop_credit         (drop_credit),
    .status_free_lines   (status_free_lines),
    .status_no_line_drops(status_no_line_drops)
  );

  // SHARED BUFFER
  cpl_buffer u_cpl_buffer (
    .clk_core    (core_root),
    .rst_core_n  (cluster_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_group (write_group),
    .write_row   (write_row),
    .write_data  (line_data),
    .read_bank   (read_bank),
    .read_ahead  (read_ahead),
    .read_row    (read_row),
    .bank_data   (bank_data)
  );

  // READ CROSSBAR
  read_xbar u_read_xbar (
    .clk_core          (core_root),
    .rst_core_n        (xbar_rst_n),
    .scan_en           (scan_en),
    .read_push         (read_push),
    .read_line         (read_line),
    .read_slot         (read_slot),
    .group_waiting     (group_waiting),
    .line_release      (line_release),
    .line_release_index(line_release_index),
    .write_valid       (write_valid),
    .write_group       (write_group),
    .read_bank         (read_bank),
    .read_ahead        (read_ahead),
    .read_row          (read_row),
    .bank_data         (bank_data),
    .xb_valid          (xb_valid),
    .xb_slot           (xb_slot),
    .xb_half           (xb_half),
    .xb_data           (xb_data)
  );

  // FABRIC TRANSMIT
  fab_tx_gearbox u_fab_tx_gearbox (
    .core_clk    (core_root),
    .fab_clk     (fab_root),
    .core_rst_n  (tx_rst_n),
    .fab_rst_n   (fab_rst_n),
    .scan_en     (scan_en),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_hdr      (tx_hdr),
    .tx_data     (tx_data),
    .epoch       (epoch),
    .uio_hold    (uio_hold),
    .tx_uio_sent (tx_uio_sent),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_hdr  (fab_tx_hdr),
    .fab_tx_data (fab_tx_data)
  );

  // EPOCH HOLD TO THE PARTITIONS
  // The hold crosses the die through a clk_fab register on the way and then into a clk_core copy
  // for each partition, placed by its port. The hold rises only while the partitions keep their
  // credit quiet time, so the extra clk_fab cycle delays no decision.
  always_ff @(posedge fab_root) begin
    uio_hold_far <= uio_hold;
  end

  always_ff @(posedge core_root) begin
    port_uio_hold <= {4{uio_hold_far}};
  end

  // DIE RING
  ring_hub u_ring_hub (
    .clk              (ring_root),
    .rst_n            (hub_rst_n),
    .scan_en          (scan_en),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_dn_valid    (ring_dn_valid),
    .ring_dn_data     (ring_dn_data),
    .ring_up_valid    (ring_up_valid),
    .ring_up_data     (ring_up_data),
    .ring_up_ready    (ring_up_ready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_write_data(access_write_data),
    .read_valid       (read_resp_valid),
    .read_data        (read_resp_data),
    .drop_count       (status_ring_drops)
  );

  // CONFIGURATION REGISTERS
  // The status values come from the core and fabric domains and are read on
  // clk_ring edges, which are edges of both.
  cfg_regs #(
    .STATUS_REGS(5)
  ) u_cfg_regs (
    .clk              (ring_root),
    .rst_n            (cfg_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_write_data(access_write_data),
    .read_valid       (read_resp_valid),
    .read_data        (read_resp_data),
    .status           ({status_ring_drops, status_no_line_drops, status_free_lines, status_old_drops, status_epoch})
  );

  // PARTITION LINK SLICES
  // Each slice is placed beside its partition's pins and each queue beside the
  // gearbox, so the long wires between them run from register to register.
  port_slice #(
    .TX_CREDITS(TX_LINK_DEPTH)
  ) u_port_slice0 (
    .clk_core          (core_root),
    .clk_ring          (ring_root),
    .core_dist_n       (core_dist_n[0]),
    .ring_dist_n       (ring_dist_n[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .land_hdr_valid    (cpl_hdr_valid[0*HDR_SLOTS +: HDR_SLOTS]),
    .land_hdr          (cpl_hdr[0*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_hdr_valid    (port_hdr_valid[0*HDR_SLOTS +: HDR_SLOTS]),
    .port_hdr          (port_hdr[0*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_cpl_credit   (port_cpl_credit[0*TAG_BANKS +: TAG_BANKS]),
    .link_cpl_credit   (cpl_credit[0*TAG_BANKS +: TAG_BANKS]),
    .port_slot_release (port_slot_release[0*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .link_slot_release (xb_slot_release[0*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .port_tx_valid     (port_tx_valid[0]),
    .port_tx_ready     (port_tx_ready[0]),
    .port_tx_hdr       (port_tx_hdr[0*REQ_HDR_W +: REQ_HDR_W]),
    .port_tx_data      (port_tx_data[0*DATA_W +: DATA_W]),
    .link_tx_valid     (link_tx_valid[0]),
    .link_tx_hdr       (link_tx_hdr[0*REQ_HDR_W +: REQ_HDR_W]),
    .link_tx_data      (link_tx_data[0*DATA_W +: DATA_W]),
    .link_tx_credit    (link_tx_credit[0]),
    .port_ring_dn_valid(port_ring_dn_valid[0]),
    .port_ring_dn_data (port_ring_dn_data[0*RING_W +: RING_W]),
    .port_ring_up_valid(port_ring_up_valid[0]),
    .port_ring_up_data (port_ring_up_data[0*RING_W +: RING_W]),
    .port_ring_up_ready(port_ring_up_ready[0]),
    .hub_dn_valid      (ring_dn_valid[0]),
    .hub_dn_data       (ring_dn_data),
    .hub_up_valid      (ring_up_valid[0]),
    .hub_up_data       (ring_up_data[0*RING_W +: RING_W]),
    .hub_up_ready      (ring_up_ready[0])
  );

  tx_link_queue #(
    .DEPTH(TX_LINK_DEPTH)
  ) u_tx_link_queue0 (
    .clk_core   (core_root),
    .rst_core_n (queue_rst_n),
    .scan_en    (scan_en),
    .link_valid (link_tx_valid[0]),
    .link_hdr   (link_tx_hdr[0*REQ_HDR_W +: REQ_HDR_W]),
    .link_data  (link_tx_data[0*DATA_W +: DATA_W]),
    .link_credit(link_tx_credit[0]),
    .tx_valid   (tx_valid[0]),
    .tx_ready   (tx_ready[0]),
    .tx_hdr     (tx_hdr[0*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data    (tx_data[0*DATA_W +: DATA_W])
  );


  port_slice #(
    .TX_CREDITS(TX_LINK_DEPTH)
  ) u_port_slice1 (
    .clk_core          (core_root),
    .clk_ring          (ring_root),
    .core_dist_n       (core_dist_n[1]),
    .ring_dist_n       (ring_dist_n[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .land_hdr_valid    (cpl_hdr_valid[1*HDR_SLOTS +: HDR_SLOTS]),
    .land_hdr          (cpl_hdr[1*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_hdr_valid    (port_hdr_valid[1*HDR_SLOTS +: HDR_SLOTS]),
    .port_hdr          (port_hdr[1*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_cpl_credit   (port_cpl_credit[1*TAG_BANKS +: TAG_BANKS]),
    .link_cpl_credit   (cpl_credit[1*TAG_BANKS +: TAG_BANKS]),
    .port_slot_release (port_slot_release[1*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .link_slot_release (xb_slot_release[1*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .port_tx_valid     (port_tx_valid[1]),
    .port_tx_ready     (port_tx_ready[1]),
    .port_tx_hdr       (port_tx_hdr[1*REQ_HDR_W +: REQ_HDR_W]),
    .port_tx_data      (port_tx_data[1*DATA_W +: DATA_W]),
    .link_tx_valid     (link_tx_valid[1]),
    .link_tx_hdr       (link_tx_hdr[1*REQ_HDR_W +: REQ_HDR_W]),
    .link_tx_data      (link_tx_data[1*DATA_W +: DATA_W]),
    .link_tx_credit    (link_tx_credit[1]),
    .port_ring_dn_valid(port_ring_dn_valid[1]),
    .port_ring_dn_data (port_ring_dn_data[1*RING_W +: RING_W]),
    .port_ring_up_valid(port_ring_up_valid[1]),
    .port_ring_up_data (port_ring_up_data[1*RING_W +: RING_W]),
    .port_ring_up_ready(port_ring_up_ready[1]),
    .hub_dn_valid      (ring_dn_valid[1]),
    .hub_dn_data       (ring_dn_data),
    .hub_up_valid      (ring_up_valid[1]),
    .hub_up_data       (ring_up_data[1*RING_W +: RING_W]),
    .hub_up_ready      (ring_up_ready[1])
  );

  tx_link_queue #(
    .DEPTH(TX_LINK_DEPTH)
  ) u_tx_link_queue1 (
    .clk_core   (core_root),
    .rst_core_n (queue_rst_n),
    .scan_en    (scan_en),
    .link_valid (link_tx_valid[1]),
    .link_hdr   (link_tx_hdr[1*REQ_HDR_W +: REQ_HDR_W]),
    .link_data  (link_tx_data[1*DATA_W +: DATA_W]),
    .link_credit(link_tx_credit[1]),
    .tx_valid   (tx_valid[1]),
    .tx_ready   (tx_ready[1]),
    .tx_hdr     (tx_hdr[1*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data    (tx_data[1*DATA_W +: DATA_W])
  );


  port_slice #(
    .TX_CREDITS(TX_LINK_DEPTH)
  ) u_port_slice2 (
    .clk_core          (core_root),
    .clk_ring          (ring_root),
    .core_dist_n       (core_dist_n[2]),
    .ring_dist_n       (ring_dist_n[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .land_hdr_valid    (cpl_hdr_valid[2*HDR_SLOTS +: HDR_SLOTS]),
    .land_hdr          (cpl_hdr[2*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_hdr_valid    (port_hdr_valid[2*HDR_SLOTS +: HDR_SLOTS]),
    .port_hdr          (port_hdr[2*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_cpl_credit   (port_cpl_credit[2*TAG_BANKS +: TAG_BANKS]),
    .link_cpl_credit   (cpl_credit[2*TAG_BANKS +: TAG_BANKS]),
    .port_slot_release (port_slot_release[2*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .link_slot_release (xb_slot_release[2*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .port_tx_valid     (port_tx_valid[2]),
    .port_tx_ready     (port_tx_ready[2]),
    .port_tx_hdr       (port_tx_hdr[2*REQ_HDR_W +: REQ_HDR_W]),
    .port_tx_data      (port_tx_data[2*DATA_W +: DATA_W]),
    .link_tx_valid     (link_tx_valid[2]),
    .link_tx_hdr       (link_tx_hdr[2*REQ_HDR_W +: REQ_HDR_W]),
    .link_tx_data      (link_tx_data[2*DATA_W +: DATA_W]),
    .link_tx_credit    (link_tx_credit[2]),
    .port_ring_dn_valid(port_ring_dn_valid[2]),
    .port_ring_dn_data (port_ring_dn_data[2*RING_W +: RING_W]),
    .port_ring_up_valid(port_ring_up_valid[2]),
    .port_ring_up_data (port_ring_up_data[2*RING_W +: RING_W]),
    .port_ring_up_ready(port_ring_up_ready[2]),
    .hub_dn_valid      (ring_dn_valid[2]),
    .hub_dn_data       (ring_dn_data),
    .hub_up_valid      (ring_up_valid[2]),
    .hub_up_data       (ring_up_data[2*RING_W +: RING_W]),
    .hub_up_ready      (ring_up_ready[2])
  );

  tx_link_queue #(
    .DEPTH(TX_LINK_DEPTH)
  ) u_tx_link_queue2 (
    .clk_core   (core_root),
    .rst_core_n (queue_rst_n),
    .scan_en    (scan_en),
    .link_valid (link_tx_valid[2]),
    .link_hdr   (link_tx_hdr[2*REQ_HDR_W +: REQ_HDR_W]),
    .link_data  (link_tx_data[2*DATA_W +: DATA_W]),
    .link_credit(link_tx_credit[2]),
    .tx_valid   (tx_valid[2]),
    .tx_ready   (tx_ready[2]),
    .tx_hdr     (tx_hdr[2*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data    (tx_data[2*DATA_W +: DATA_W])
  );


  port_slice #(
    .TX_CREDITS(TX_LINK_DEPTH)
  ) u_port_slice3 (
    .clk_core          (core_root),
    .clk_ring          (ring_root),
    .core_dist_n       (core_dist_n[3]),
    .ring_dist_n       (ring_dist_n[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .land_hdr_valid    (cpl_hdr_valid[3*HDR_SLOTS +: HDR_SLOTS]),
    .land_hdr          (cpl_hdr[3*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_hdr_valid    (port_hdr_valid[3*HDR_SLOTS +: HDR_SLOTS]),
    .port_hdr          (port_hdr[3*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .port_cpl_credit   (port_cpl_credit[3*TAG_BANKS +: TAG_BANKS]),
    .link_cpl_credit   (cpl_credit[3*TAG_BANKS +: TAG_BANKS]),
    .port_slot_release (port_slot_release[3*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .link_slot_release (xb_slot_release[3*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .port_tx_valid     (port_tx_valid[3]),
    .port_tx_ready     (port_tx_ready[3]),
    .port_tx_hdr       (port_tx_hdr[3*REQ_HDR_W +: REQ_HDR_W]),
    .port_tx_data      (port_tx_data[3*DATA_W +: DATA_W]),
    .link_tx_valid     (link_tx_valid[3]),
    .link_tx_hdr       (link_tx_hdr[3*REQ_HDR_W +: REQ_HDR_W]),
    .link_tx_data      (link_tx_data[3*DATA_W +: DATA_W]),
    .link_tx_credit    (link_tx_credit[3]),
    .port_ring_dn_valid(port_ring_dn_valid[3]),
    .port_ring_dn_data (port_ring_dn_data[3*RING_W +: RING_W]),
    .port_ring_up_valid(port_ring_up_valid[3]),
    .port_ring_up_data (port_ring_up_data[3*RING_W +: RING_W]),
    .port_ring_up_ready(port_ring_up_ready[3]),
    .hub_dn_valid      (ring_dn_valid[3]),
    .hub_dn_data       (ring_dn_data),
    .hub_up_valid      (ring_up_valid[3]),
    .hub_up_data       (ring_up_data[3*RING_W +: RING_W]),
    .hub_up_ready      (ring_up_ready[3])
  );

  tx_link_queue #(
    .DEPTH(TX_LINK_DEPTH)
  ) u_tx_link_queue3 (
    .clk_core   (core_root),
    .rst_core_n (queue_rst_n),
    .scan_en    (scan_en),
    .link_valid (link_tx_valid[3]),
    .link_hdr   (link_tx_hdr[3*REQ_HDR_W +: REQ_HDR_W]),
    .link_data  (link_tx_data[3*DATA_W +: DATA_W]),
    .link_credit(link_tx_credit[3]),
    .tx_valid   (tx_valid[3]),
    .tx_ready   (tx_ready[3]),
    .tx_hdr     (tx_hdr[3*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data    (tx_data[3*DATA_W +: DATA_W])
  );


  // PARTITIONS
  tatoosh_port u_port0 (
    .clk_core            (core_root),
    .rst_core_n          (port_core_rst_n[0]),
    .rst_ring_n          (port_ring_rst_n[0]),
    .div_sync            (port_div_sync),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8]),
    .tl_req_valid        (tl0_req_valid),
    .tl_req_ready        (tl0_req_ready),
    .tl_req_sop          (tl0_req_sop),
    .tl_req_eop          (tl0_req_eop),
    .tl_req_hdr          (tl0_req_hdr),
    .tl_req_data         (tl0_req_data),
    .tl_req_credit_posted(tl0_req_credit_posted),
    .tl_req_credit_uio   (tl0_req_credit_uio),
    .tl_cpl_valid        (tl0_cpl_valid),
    .tl_cpl_ready        (tl0_cpl_ready),
    .tl_cpl_hdr_valid    (tl0_cpl_hdr_valid),
    .tl_cpl_hdr          (tl0_cpl_hdr),
    .tl_cpl_data_valid   (tl0_cpl_data_valid),
    .tl_cpl_data_sop     (tl0_cpl_data_sop),
    .tl_cpl_data_eop     (tl0_cpl_data_eop),
    .tl_cpl_data         (tl0_cpl_data),
    .cpl_hdr_valid       (port_hdr_valid[0*HDR_SLOTS +: HDR_SLOTS]),
    .cpl_hdr             (port_hdr[0*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .cpl_credit          (port_cpl_credit[0*TAG_BANKS +: TAG_BANKS]),
    .xb_valid            (xb_valid[0]),
    .xb_slot             (xb_slot[0*SLOT_W +: SLOT_W]),
    .xb_half             (xb_half[0]),
    .xb_data             (xb_data[0*DATA_W +: DATA_W]),
    .xb_slot_release     (port_slot_release[0*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .tx_valid            (port_tx_valid[0]),
    .tx_ready            (port_tx_ready[0]),
    .tx_hdr              (port_tx_hdr[0*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data             (port_tx_data[0*DATA_W +: DATA_W]),
    .tx_uio_hold         (port_uio_hold[0]),
    .ring_dn_valid       (port_ring_dn_valid[0]),
    .ring_dn_data        (port_ring_dn_data[0*RING_W +: RING_W]),
    .ring_up_valid       (port_ring_up_valid[0]),
    .ring_up_data        (port_ring_up_data[0*RING_W +: RING_W]),
    .ring_up_ready       (port_ring_up_ready[0])
  );

  tatoosh_port u_port1 (
    .clk_core            (core_root),
    .rst_core_n          (port_core_rst_n[1]),
    .rst_ring_n          (port_ring_rst_n[1]),
    .div_sync            (port_div_sync),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16]),
    .tl_req_valid        (tl1_req_valid),
    .tl_req_ready        (tl1_req_ready),
    .tl_req_sop          (tl1_req_sop),
    .tl_req_eop          (tl1_req_eop),
    .tl_req_hdr          (tl1_req_hdr),
    .tl_req_data         (tl1_req_data),
    .tl_req_credit_posted(tl1_req_credit_posted),
    .tl_req_credit_uio   (tl1_req_credit_uio),
    .tl_cpl_valid        (tl1_cpl_valid),
    .tl_cpl_ready        (tl1_cpl_ready),
    .tl_cpl_hdr_valid    (tl1_cpl_hdr_valid),
    .tl_cpl_hdr          (tl1_cpl_hdr),
    .tl_cpl_data_valid   (tl1_cpl_data_valid),
    .tl_cpl_data_sop     (tl1_cpl_data_sop),
    .tl_cpl_data_eop     (tl1_cpl_data_eop),
    .tl_cpl_data         (tl1_cpl_data),
    .cpl_hdr_valid       (port_hdr_valid[1*HDR_SLOTS +: HDR_SLOTS]),
    .cpl_hdr             (port_hdr[1*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .cpl_credit          (port_cpl_credit[1*TAG_BANKS +: TAG_BANKS]),
    .xb_valid            (xb_valid[1]),
    .xb_slot             (xb_slot[1*SLOT_W +: SLOT_W]),
    .xb_half             (xb_half[1]),
    .xb_data             (xb_data[1*DATA_W +: DATA_W]),
    .xb_slot_release     (port_slot_release[1*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .tx_valid            (port_tx_valid[1]),
    .tx_ready            (port_tx_ready[1]),
    .tx_hdr              (port_tx_hdr[1*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data             (port_tx_data[1*DATA_W +: DATA_W]),
    .tx_uio_hold         (port_uio_hold[1]),
    .ring_dn_valid       (port_ring_dn_valid[1]),
    .ring_dn_data        (port_ring_dn_data[1*RING_W +: RING_W]),
    .ring_up_valid       (port_ring_up_valid[1]),
    .ring_up_data        (port_ring_up_data[1*RING_W +: RING_W]),
    .ring_up_ready       (port_ring_up_ready[1])
  );

  tatoosh_port u_port2 (
    .clk_core            (core_root),
    .rst_core_n          (port_core_rst_n[2]),
    .rst_ring_n          (port_ring_rst_n[2]),
    .div_sync            (port_div_sync),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24]),
    .tl_req_valid        (tl2_req_valid),
    .tl_req_ready        (tl2_req_ready),
    .tl_req_sop          (tl2_req_sop),
    .tl_req_eop          (tl2_req_eop),
    .tl_req_hdr          (tl2_req_hdr),
    .tl_req_data         (tl2_req_data),
    .tl_req_credit_posted(tl2_req_credit_posted),
    .tl_req_credit_uio   (tl2_req_credit_uio),
    .tl_cpl_valid        (tl2_cpl_valid),
    .tl_cpl_ready        (tl2_cpl_ready),
    .tl_cpl_hdr_valid    (tl2_cpl_hdr_valid),
    .tl_cpl_hdr          (tl2_cpl_hdr),
    .tl_cpl_data_valid   (tl2_cpl_data_valid),
    .tl_cpl_data_sop     (tl2_cpl_data_sop),
    .tl_cpl_data_eop     (tl2_cpl_data_eop),
    .tl_cpl_data         (tl2_cpl_data),
    .cpl_hdr_valid       (port_hdr_valid[2*HDR_SLOTS +: HDR_SLOTS]),
    .cpl_hdr             (port_hdr[2*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .cpl_credit          (port_cpl_credit[2*TAG_BANKS +: TAG_BANKS]),
    .xb_valid            (xb_valid[2]),
    .xb_slot             (xb_slot[2*SLOT_W +: SLOT_W]),
    .xb_half             (xb_half[2]),
    .xb_data             (xb_data[2*DATA_W +: DATA_W]),
    .xb_slot_release     (port_slot_release[2*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .tx_valid            (port_tx_valid[2]),
    .tx_ready            (port_tx_ready[2]),
    .tx_hdr              (port_tx_hdr[2*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data             (port_tx_data[2*DATA_W +: DATA_W]),
    .tx_uio_hold         (port_uio_hold[2]),
    .ring_dn_valid       (port_ring_dn_valid[2]),
    .ring_dn_data        (port_ring_dn_data[2*RING_W +: RING_W]),
    .ring_up_valid       (port_ring_up_valid[2]),
    .ring_up_data        (port_ring_up_data[2*RING_W +: RING_W]),
    .ring_up_ready       (port_ring_up_ready[2])
  );

  tatoosh_port u_port3 (
    .clk_core            (core_root),
    .rst_core_n          (port_core_rst_n[3]),
    .rst_ring_n          (port_ring_rst_n[3]),
    .div_sync            (port_div_sync),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32]),
    .tl_req_valid        (tl3_req_valid),
    .tl_req_ready        (tl3_req_ready),
    .tl_req_sop          (tl3_req_sop),
    .tl_req_eop          (tl3_req_eop),
    .tl_req_hdr          (tl3_req_hdr),
    .tl_req_data         (tl3_req_data),
    .tl_req_credit_posted(tl3_req_credit_posted),
    .tl_req_credit_uio   (tl3_req_credit_uio),
    .tl_cpl_valid        (tl3_cpl_valid),
    .tl_cpl_ready        (tl3_cpl_ready),
    .tl_cpl_hdr_valid    (tl3_cpl_hdr_valid),
    .tl_cpl_hdr          (tl3_cpl_hdr),
    .tl_cpl_data_valid   (tl3_cpl_data_valid),
    .tl_cpl_data_sop     (tl3_cpl_data_sop),
    .tl_cpl_data_eop     (tl3_cpl_data_eop),
    .tl_cpl_data         (tl3_cpl_data),
    .cpl_hdr_valid       (port_hdr_valid[3*HDR_SLOTS +: HDR_SLOTS]),
    .cpl_hdr             (port_hdr[3*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]),
    .cpl_credit          (port_cpl_credit[3*TAG_BANKS +: TAG_BANKS]),
    .xb_valid            (xb_valid[3]),
    .xb_slot             (xb_slot[3*SLOT_W +: SLOT_W]),
    .xb_half             (xb_half[3]),
    .xb_data             (xb_data[3*DATA_W +: DATA_W]),
    .xb_slot_release     (port_slot_release[3*EGRESS_SLOTS +: EGRESS_SLOTS]),
    .tx_valid            (port_tx_valid[3]),
    .tx_ready            (port_tx_ready[3]),
    .tx_hdr              (port_tx_hdr[3*REQ_HDR_W +: REQ_HDR_W]),
    .tx_data             (port_tx_data[3*DATA_W +: DATA_W]),
    .tx_uio_hold         (port_uio_hold[3]),
    .ring_dn_valid       (port_ring_dn_valid[3]),
    .ring_dn_data        (port_ring_dn_data[3*RING_W +: RING_W]),
    .ring_up_valid       (port_ring_up_valid[3]),
    .ring_up_data        (port_ring_up_data[3*RING_W +: RING_W]),
    .ring_up_ready       (port_ring_up_ready[3])
  );

endmodule
