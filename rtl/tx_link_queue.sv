// Request beats of one partition queued beside the transmit gearbox, paid for by credits.
module tx_link_queue
  import tatoosh_pkg::*;
#(
  parameter int DEPTH = 6
)
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  // FROM THE SLICE
  input  logic                  link_valid,
  input  logic [REQ_HDR_W-1:0]  link_hdr,
  input  logic [DATA_W-1:0]     link_data,
  output logic                  link_credit,

  // TO THE GEARBOX
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [REQ_HDR_W-1:0]  tx_hdr,
  output logic [DATA_W-1:0]     tx_data
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int KEPT_W = 64 + 2 + 44;                // address, first and last, bits [43:0]

  logic [KEPT_W-1:0]    entry_hdr_n [DEPTH];
  logic [DATA_W-1:0]    entry_data_n [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [PTR_W-1:0]     wr_ptr_q;
  logic [DEPTH-1:0]     rd_sel_q;                     // head entry, one-hot
  logic [KEPT_W-1:0]    head_keep;
  logic [PTR_W:0]       count_q;
  logic [PTR_W:0]       count_kept;                   // count after this cycle's pop
  logic                 pop;
  logic                 credit_q;

  // ENTRIES
  // The slice sends only with a credit, so a beat always finds a free entry.
  // Entries are stored inverted, so no inverter stands behind the slice's
  // registers, because the kit's flops give an inverted output. Reserved header
  // bits and those that the gearbox sets are not stored.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clk_gate u_gate (
      .clk      (clk_core),
      .enable   (link_valid && wr_ptr_q == PTR_W'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [KEPT_W-1:0]    hdr_n_q;
    logic [DATA_W-1:0]    data_n_q;

    always_ff @(posedge entry_clk[i]) begin
      hdr_n_q <= ~{link_hdr[RQ_ADDR_LSB +: 64], link_hdr[RQ_LAST_BIT], link_hdr[RQ_FIRST_BIT], link_hdr[43:0]};
      data_n_q <= ~link_data;
    end

    assign entry_hdr_n[i] = hdr_n_q;
    assign entry_data_n[i] = data_n_q;
  end

  // POINTERS AND CREDIT RETURN
  // The slice's valid comes across the die, so it only selects the count at the end.
  assign pop = tx_valid && tx_ready;
  assign count_kept = count_q - (PTR_W+1)'(pop);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_ptr_q <= '0;
      rd_sel_q <= DEPTH'(1);
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (link_valid) begin
        wr_ptr_q <= wr_ptr_q == PTR_W'(DEPTH - 1) ? '0 : wr_ptr_q + PTR_W'(1);
      end
      if (pop) begin
        rd_sel_q <= {rd_sel_q[DEPTH-2:0], rd_sel_q[DEPTH-1]};
      end
      count_q <= link_valid ? count_kept + 1'b1 : count_kept;
      credit_q <= pop;
    end
  end

  // HEAD
  always_comb begin
    head_keep = '0;
    tx_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_keep = head_keep | (~entry_hdr_n[i] & {KEPT_W{rd_sel_q[i]}});
      tx_data = tx_data | (~entry_data_n[i] & {DATA_W{rd_sel_q[i]}});
    end
    tx_hdr = {head_keep[46 +: 64], 14'd0, head_keep[45], head_keep[44], 4'd0, head_keep[43:0]};
  end

  assign tx_valid = count_q != '0;
  assign link_credit = credit_q;

endmodule
