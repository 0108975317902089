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
  input  logic                            tx_uio_hold,

  // RING LINK
  input  logic                            ring_dn_valid,
  input  logic [RING_W-1:0]               ring_dn_data,
  output logic                            ring_up_valid,
  output logic [RING_W-1:0]               ring_up_data,
  input  logic                            ring_up_ready
);

  // RING CLOCK
  logic div_strobe;
  logic ring_quarter;
  logic ring_half_unused;
  logic clk_ring;

  strobe_reg u_div_strobe (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .strobe_in (div_sync),
    .strobe_out(div_strobe)
  );

  clk_div #(
    .HALF(1'b0)
  ) u_ring_div (
    .clk        (clk_core),
    .scan_mode  (scan_mode),
    .strobe     (div_strobe),
    .clk_half   (ring_half_unused),
    .clk_quarter(ring_quarter)
  );

  // In scan shift the ring registers take the clk_core pin, which then
  // carries clk_scan.
  clk_mux2 u_ring_mux (
    .clk0   (ring_quarter),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk_out(clk_ring)
  );

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_n <= rst_ring_n;
  end

  // SCAN
  // Chains are stitched in the layout flow.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // DISPATCHED HEADER LANES
  logic [HDR_SLOTS-1:0]            lane_valid;
  logic [HDR_SLOTS*DISP_HDR_W-1:0] lane_hdr;
  logic [TAG_BANKS-1:0]            bank_pop;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_valid <= '0;
      cpl_credit <= '0;
    end else begin
      lane_valid <= cpl_hdr_valid;
      cpl_credit <= bank_pop;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_hdr <= cpl_hdr;
  end

  // COMPLETION RESOLVE
  logic                           alloc_available;
  logic [7:0]                     alloc_tag;
  logic                           alloc_take;
  logic [15:0]                    alloc_reqid;
  logic [9:0]                     alloc_orig_tag;
  logic [6:0]                     alloc_lowaddr;
  logic [12:0]                    alloc_length;
  logic [2:0]                     alloc_attr;
  logic                           alloc_is_read;
  logic [TAG_BANKS-1:0]           rh_valid;
  logic [TAG_BANKS*CPL_HDR_W-1:0] rh_hdr;
  logic [TAG_BANKS-1:0]           rh_has_data;
  logic [TAG_BANKS*SLOT_W-1:0]    rh_slot;
  logic [TAG_BANKS-1:0]           rh_drop;
  logic [TAG_BANKS-1:0]           rh_line_back;
  logic [TAG_BANKS-1:0]           egress_bank_ready;
  logic [TAG_BANKS-1:0]           lines_back_valid;
  logic [TAG_BANKS*6-1:0]         lines_back_count;
  logic [TAG_BANKS-1:0]           stray_pulse;
  logic [TAG_BANKS-1:0]           error_pulse;
  logic [8:0]                     tags_in_use;

  cpl_resolve u_resolve (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_hdr         (lane_hdr),
    .bank_pop         (bank_pop),
    .alloc_available  (alloc_available),
    .alloc_tag        (alloc_tag),
    .alloc_take       (alloc_take),
    .alloc_reqid      (alloc_reqid),
    .alloc_orig_tag   (alloc_orig_tag),
    .alloc_lowaddr    (alloc_lowaddr),
    .alloc_length     (alloc_length),
    .alloc_attr       (alloc_attr),
    .alloc_is_read    (alloc_is_read),
    .rh_valid         (rh_valid),
    .rh_hdr           (rh_hdr),
    .rh_has_data      (rh_has_data),
    .rh_slot          (rh_slot),
    .rh_drop          (rh_drop),
    .rh_line_back     (rh_line_back),
    .egress_bank_ready(egress_bank_ready),
    .lines_back_valid (lines_back_valid),
    .lines_back_count (lines_back_count),
    .stray_pulse      (stray_pulse),
    .error_pulse      (error_pulse),
    .tags_in_use      (tags_in_use)
  );

  // EPOCH HOLD
  logic epoch_hold;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      epoch_hold <= 1'b0;
    end else begin
      epoch_hold <= tx_uio_hold;
    end
  end

  // REQUEST INGRESS
  logic       posted_one;
  logic       posted_two;
  logic       uio_one;
  logic       uio_two;
  logic [7:0] lines_free;
  logic [1:0] posted_taken;
  logic [1:0] uio_taken;
  logic       lines_take;
  logic [5:0] lines_need;
  logic       reserved_drop;

  req_ingress u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tl_req_valid        (tl_req_valid),
    .tl_req_ready        (tl_req_ready),
    .tl_req_sop          (tl_req_sop),
    .tl_req_eop          (tl_req_eop),
    .tl_req_hdr          (tl_req_hdr),
    .tl_req_data         (tl_req_data),
    .tl_req_credit_posted(tl_req_credit_posted),
    .tl_req_credit_uio   (tl_req_credit_uio),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_hdr              (tx_hdr),
    .tx_data             (tx_data),
    .posted_one          (posted_one),
    .posted_two          (posted_two),
    .uio_one             (uio_one),
    .uio_two             (uio_two),
    .uio_hold            (epoch_hold),
    .lines_free          (lines_free),
    .posted_taken        (posted_taken),
    .uio_taken           (uio_taken),
    .lines_take          (lines_take),
    .lines_need          (lines_need),
    .alloc_available     (alloc_available),
    .alloc_tag           (alloc_tag),
    .alloc_take          (alloc_take),
    .alloc_reqid         (alloc_reqid),
    .alloc_orig_tag      (alloc_orig_tag),
    .alloc_lowaddr       (alloc_lowaddr),
    .alloc_length        (alloc_length),
    .alloc_attr          (alloc_attr),
    .alloc_is_read       (alloc_is_read),
    .reserved_drop       (reserved_drop)
  );

  // COMPLETION EGRESS
  logic [4:0] egress_lines_back;

  cpl_egress u_egress (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .xb_valid         (xb_valid),
    .xb_slot          (xb_slot),
    .xb_half          (xb_half),
    .xb_data          (xb_data),
    .xb_slot_release  (xb_slot_release),
    .rh_valid         (rh_valid),
    .rh_hdr           (rh_hdr),
    .rh_has_data      (rh_has_data),
    .rh_slot          (rh_slot),
    .rh_drop          (rh_drop),
    .rh_line_back     (rh_line_back),
    .egress_bank_ready(egress_bank_ready),
    .lines_back       (egress_lines_back),
    .tl_cpl_valid     (tl_cpl_valid),
    .tl_cpl_ready     (tl_cpl_ready),
    .tl_cpl_hdr_valid (tl_cpl_hdr_valid),
    .tl_cpl_hdr       (tl_cpl_hdr),
    .tl_cpl_data_valid(tl_cpl_data_valid),
    .tl_cpl_data_sop  (tl_cpl_data_sop),
    .tl_cpl_data_eop  (tl_cpl_data_eop),
    .tl_cpl_data      (tl_cpl_data)
  );

  // RING NODE
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_write_data;
  logic        read_valid;
  logic [31:0] read_data;
  logic        credit_toggle;
  logic        credit_pool;
  logic [11:0] credit_limit;
  logic [11:0] credit_received;

  ring_node u_ring_node (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .core_rst_n       (core_rst_n),
    .dn_valid         (ring_dn_valid),
    .dn_data          (ring_dn_data),
    .up_valid         (ring_up_valid),
    .up_data          (ring_up_data),
    .up_ready         (ring_up_ready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_write_data(access_write_data),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .credit_toggle    (credit_toggle),
    .credit_pool      (credit_pool),
    .credit_limit     (credit_limit),
    .credit_received  (credit_received)
  );

  // FABRIC CREDITS AND LINE POOL
  credit_unit u_credit (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .packet_toggle    (credit_toggle),
    .packet_pool      (credit_pool),
    .packet_limit     (credit_limit),
    .packet_received  (credit_received),
    .posted_taken     (posted_taken),
    .uio_taken        (uio_taken),
    .lines_take       (lines_take),
    .lines_need       (lines_need),
    .posted_one       (posted_one),
    .posted_two       (posted_two),
    .uio_one          (uio_one),
    .uio_two          (uio_two),
    .lines_free       (lines_free),
    .lines_back_valid (lines_back_valid),
    .lines_back_count (lines_back_count),
    .egress_lines_back(egress_lines_back)
  );

  // STATUS COUNTERS
  // The counters count core-domain events and clear on the core reset. The
  // ring side reads them as a single-cycle path of the clock family.
  logic [2:0]  stray_add;
  logic [2:0]  error_add;
  logic [2:0]  reserved_add;
  logic [31:0] stray_count;
  logic [31:0] error_count;
  logic [31:0] reserved_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stray_add <= '0;
      error_add <= '0;
      reserved_add <= '0;
    end else begin
      stray_add <= 3'($countones(stray_pulse));
      error_add <= 3'($countones(error_pulse));
      reserved_add <= 3'(reserved_drop);
    end
  end

  status_counter u_stray_counter (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .add  (stray_add),
    .count(stray_count)
  );

  status_counter u_error_counter (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .add  (error_add),
    .count(error_count)
  );

  status_counter u_reserved_counter (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .add  (reserved_add),
    .count(reserved_count)
  );

  // CONFIGURATION REGISTERS
  localparam int STATUS_REGS = 5;

  logic [STATUS_REGS*32-1:0] status;

  assign status = {error_count, reserved_count, 32'(lines_free), 32'(tags_in_use), stray_count};

  cfg_regs #(
    .STATUS_REGS(STATUS_REGS)
  ) u_cfg_regs (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_write_data(access_write_data),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .status           (status)
  );

endmodule
