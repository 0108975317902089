// One hardened port partition: request retagging and completion restore.
module tatoosh_port
  import tatoosh_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                            clk_core,
  input  logic                            rst_core_n,
  input  logic                            rst_ring_n,
  input  logic                            div_sync,
  input  logic                            scan_mode,
  input  logic                            scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]     scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]     scan_out,

  // TRANSACTION LAYER REQUESTS
  input  logic                            tl_req_valid,
  output logic                            tl_req_ready,
  input  logic                            tl_req_sop,
  input  logic                            tl_req_eop,
  input  logic [REQ_HDR_W-1:0]            tl_req_hdr,
  input  logic [DATA_W-1:0]               tl_req_data,
  output logic                            tl_req_credit_posted,
  output logic                            tl_req_credit_uio,

  // TRANSACTION LAYER COMPLETIONS
  output logic                            tl_cpl_valid,
  input  logic                            tl_cpl_ready,
  output logic [HDR_SLOTS-1:0]            tl_cpl_hdr_valid,
  output logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl_cpl_hdr,
  output logic                            tl_cpl_data_valid,
  output logic                            tl_cpl_data_sop,
  output logic                            tl_cpl_data_eop,
  output logic [DATA_W-1:0]               tl_cpl_data,

  // DISPATCHED HEADERS
  input  logic [HDR_SLOTS-1:0]            cpl_hdr_valid,
  input  logic [HDR_SLOTS*DISP_HDR_W-1:0] cpl_hdr,
  output logic [TAG_BANKS-1:0]            cpl_credit,

  // SHARED BUFFER PUSH
  input  logic                            xb_valid,
  input  logic [SLOT_W-1:0]               xb_slot,
  input  logic                            xb_half,
  input  logic [DATA_W-1:0]               xb_data,
  output logic [EGRESS_SLOTS-1:0]         xb_slot_release,

  // REQUESTS TO THE FABRIC
  output logic                            tx_valid,
  input  logic                            tx_ready,
  output logic [REQ_HDR_W-1:0]            tx_hdr,
  output logic [DATA_W-1:0]               tx_data,

  // RING LINK
  input  logic                            ring_dn_valid,
  input  logic [RING_W-1:0]               ring_dn_data,
  output logic                            ring_up_valid,
  output logic [RING_W-1:0]               ring_up_data,
  input  logic                            ring_up_ready
);

endmodule
