// TOP PINS
logic                            clk_core;
logic                            clk_scan;
logic                            rst_core_n;
logic                            rst_fab_n;
logic                            rst_ring_n;
logic                            div_sync;
logic                            scan_mode;
logic                            scan_en;
logic [SCAN_PORTS-1:0]           scan_in;
logic [SCAN_PORTS-1:0]           scan_out;

logic                            tl0_req_valid;
logic                            tl0_req_ready;
logic                            tl0_req_sop;
logic                            tl0_req_eop;
logic [REQ_HDR_W-1:0]            tl0_req_hdr;
logic [DATA_W-1:0]               tl0_req_data;
logic                            tl0_req_credit_posted;
logic                            tl0_req_credit_uio;
logic                            tl0_cpl_valid;
logic                            tl0_cpl_ready;
logic [HDR_SLOTS-1:0]            tl0_cpl_hdr_valid;
logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl0_cpl_hdr;
logic                            tl0_cpl_data_valid;
logic                            tl0_cpl_data_sop;
logic                            tl0_cpl_data_eop;
logic [DATA_W-1:0]               tl0_cpl_data;

logic                            tl1_req_valid;
logic                            tl1_req_ready;
logic                            tl1_req_sop;
logic                            tl1_req_eop;
logic [REQ_HDR_W-1:0]            tl1_req_hdr;
logic [DATA_W-1:0]               tl1_req_data;
logic                            tl1_req_credit_posted;
logic                            tl1_req_credit_uio;
logic                            tl1_cpl_valid;
logic                            tl1_cpl_ready;
logic [HDR_SLOTS-1:0]            tl1_cpl_hdr_valid;
logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl1_cpl_hdr;
logic                            tl1_cpl_data_valid;
logic                            tl1_cpl_data_sop;
logic                            tl1_cpl_data_eop;
logic [DATA_W-1:0]               tl1_cpl_data;

logic                            tl2_req_valid;
logic                            tl2_req_ready;
logic                            tl2_req_sop;
logic                            tl2_req_eop;
logic [REQ_HDR_W-1:0]            tl2_req_hdr;
logic [DATA_W-1:0]               tl2_req_data;
logic                            tl2_req_credit_posted;
logic                            tl2_req_credit_uio;
logic                            tl2_cpl_valid;
logic                            tl2_cpl_ready;
logic [HDR_SLOTS-1:0]            tl2_cpl_hdr_valid;
logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl2_cpl_hdr;
logic                            tl2_cpl_data_valid;
logic                            tl2_cpl_data_sop;
logic                            tl2_cpl_data_eop;
logic [DATA_W-1:0]               tl2_cpl_data;

logic                            tl3_req_valid;
logic                            tl3_req_ready;
logic                            tl3_req_sop;
logic                            tl3_req_eop;
logic [REQ_HDR_W-1:0]            tl3_req_hdr;
logic [DATA_W-1:0]               tl3_req_data;
logic                            tl3_req_credit_posted;
logic                            tl3_req_credit_uio;
logic                            tl3_cpl_valid;
logic                            tl3_cpl_ready;
logic [HDR_SLOTS-1:0]            tl3_cpl_hdr_valid;
logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl3_cpl_hdr;
logic                            tl3_cpl_data_valid;
logic                            tl3_cpl_data_sop;
logic                            tl3_cpl_data_eop;
logic [DATA_W-1:0]               tl3_cpl_data;

logic [1:0]                      fab_rx_valid;
logic [2*HDR_SLOTS-1:0]          fab_rx_hdr_valid;
logic [2*HDR_SLOTS*FAB_HDR_W-1:0] fab_rx_hdr;
logic [2*LINE_W-1:0]             fab_rx_data;
logic [16*4-1:0]                 fab_rx_credit;

logic [3:0]                      fab_tx_valid;
logic [4*REQ_HDR_W-1:0]          fab_tx_hdr;
logic [4*DATA_W-1:0]             fab_tx_data;

logic                            ring_in_valid;
logic [RING_W-1:0]               ring_in_data;
logic                            ring_out_valid;
logic [RING_W-1:0]               ring_out_data;
logic [7:0]                      ring_node_id;

tatoosh dut (.*);
