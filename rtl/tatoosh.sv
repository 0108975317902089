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

endmodule
