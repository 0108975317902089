// Request ingress: posted and UIO queues, send decision, retagging and the fabric beat.
module req_ingress
  import tatoosh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // TRANSACTION LAYER
  input  logic                  tl_req_valid,
  output logic                  tl_req_ready,
  input  logic                  tl_req_sop,
  input  logic                  tl_req_eop,
  input  logic [REQ_HDR_W-1:0]  tl_req_hdr,
  input  logic [DATA_W-1:0]     tl_req_data,
  output logic                  tl_req_credit_posted,
  output logic                  tl_req_credit_uio,

  // TO THE FABRIC
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [REQ_HDR_W-1:0]  tx_hdr,
  output logic [DATA_W-1:0]     tx_data,

  // CREDITS AND LINES
  input  logic                  posted_one,
  input  logic                  posted_two,
  input  logic                  uio_one,
  input  logic                  uio_two,
  input  logic                  uio_hold,                 // epoch hold, blocks UIO like a missing credit
  input  logic [7:0]            lines_free,
  output logic [1:0]            posted_taken,
  output logic [1:0]            uio_taken,
  output logic                  lines_take,
  output logic [5:0]            lines_need,

  // TAG ALLOCATION
  input  logic                  alloc_available,
  input  logic [7:0]            alloc_tag,
  output logic                  alloc_take,
  output logic [15:0]           alloc_reqid,
  output logic [9:0]            alloc_orig_tag,
  output logic [6:0]            alloc_lowaddr,
  output logic [12:0]           alloc_length,
  output logic [2:0]            alloc_attr,
  output logic                  alloc_is_read,

  // STATUS
  output logic                  reserved_drop
);

  // Header bits [63:44] are reserved or set by the top, so they are not stored.
  localparam int KEEP_W = REQ_HDR_W - 20;     // {addr, header[43:0]}
  localparam int POSTED_DEPTH = TL_POSTED_CREDITS;
  localparam int UIO_DEPTH = TL_UIO_CREDITS;
  localparam int SOURCES = POSTED_DEPTH + UIO_DEPTH;
  localparam int UIO_META_W = KEEP_W + 7;     // {lines, two beats, kept header}
  localparam int HEAD_KEEP_W = 51;            // kept header up to address bit 6
  localparam int HEAD_W = HEAD_KEEP_W + 7;

  typedef struct packed {
    logic               uio;
    logic               first;
    logic               last;
    logic [7:0]         tag;
    logic [SOURCES-1:0] select;               // one-hot entry, posted entries first
  } grant_t;

  // INPUT REGISTERS
  logic                 in_valid;
  logic                 in_sop;
  logic                 in_eop;
  logic [KEEP_W-1:0]    in_keep;
  logic [DATA_W-1:0]    in_data;
  logic                 header_unused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tl_req_valid && tl_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_sop <= tl_req_sop;
    in_eop <= tl_req_eop;
    in_keep <= {tl_req_hdr[RQ_ADDR_LSB +: 64], tl_req_hdr[43:0]};
    in_data <= tl_req_data;
  end

  assign header_unused = ^tl_req_hdr[63:44];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_req_ready <= 1'b0;
    end else begin
      tl_req_ready <= 1'b1;
    end
  end

  // CLASSIFY
  logic [1:0]  packet_type;
  logic [1:0]  beat_type;
  logic        to_posted;
  logic        to_uio;
  logic        to_drop;
  logic [5:0]  read_blocks;
  logic [5:0]  read_lines;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_type <= REQ_POSTED;
    end else if (in_valid && in_sop) begin
      packet_type <= in_keep[RQ_TYPE_LSB +: 2];
    end
  end

  assign beat_type = in_sop ? in_keep[RQ_TYPE_LSB +: 2] : packet_type;
  assign to_posted = in_valid && beat_type == REQ_POSTED;
  assign to_uio = in_valid && (beat_type == REQ_UIO_WRITE || beat_type == REQ_UIO_READ);
  assign to_drop = in_valid && beat_type == 2'd3;
  assign reserved_drop = to_drop && in_sop;

  // Lines touched by a read: ((addr[6:0] + length - 1) >> 7) + 1.
  assign read_blocks = 6'((14'(in_keep[RQ_ADDR_LSB - 20 +: 7]) + 14'(in_keep[RQ_LEN_LSB +: 13]) - 14'd1) >> 7);
  assign read_lines = 6'(read_blocks) + 6'd1;

  // POSTED QUEUE
  logic [POSTED_DEPTH-1:0] posted_write_slot;
  logic [POSTED_DEPTH-1:0] posted_read_slot;
  logic [3:0]              posted_ready_count;
  logic [KEEP_W-1:0]       posted_keep [POSTED_DEPTH];
  logic [POSTED_DEPTH-1:0] posted_pair;
  logic [DATA_W-1:0]       posted_data [POSTED_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_write_slot <= POSTED_DEPTH'(1);
    end else if (to_posted) begin
      posted_write_slot <= {posted_write_slot[POSTED_DEPTH-2:0], posted_write_slot[POSTED_DEPTH-1]};
    end
  end

  for (genvar i = 0; i < POSTED_DEPTH; i++) begin : g_posted
    logic              header_clk;
    logic              data_clk;
    logic [KEEP_W-1:0] keep;
    logic              pair;
    logic [DATA_W-1:0] data;

    clk_gate u_header_gate (
      .clk      (clk),
      .enable   (to_posted && in_sop && posted_write_slot[i]),
      .scan_en  (scan_en),
      .gated_clk(header_clk)
    );

    clk_gate u_data_gate (
      .clk      (clk),
      .enable   (to_posted && posted_write_slot[i]),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge header_clk) begin
      keep <= in_keep;
      pair <= !in_eop;
    end

    always_ff @(posedge data_clk) begin
      data <= in_data;
    end

    assign posted_keep[i] = keep;
    assign posted_pair[i] = pair;
    assign posted_data[i] = data;
  end

  // UIO QUEUE
  logic [UIO_DEPTH-1:0]  uio_write_slot;
  logic [UIO_DEPTH-1:0]  uio_read_slot;
  logic [3:0]            uio_ready_count;
  logic [UIO_META_W-1:0] uio_meta [UIO_DEPTH];
  logic [DATA_W-1:0]     uio_data [UIO_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uio_write_slot <= UIO_DEPTH'(1);
    end else if (to_uio) begin
      uio_write_slot <= {uio_write_slot[UIO_DEPTH-2:0], uio_write_slot[UIO_DEPTH-1]};
    end
  end

  for (genvar i = 0; i < UIO_DEPTH; i++) begin : g_uio
    logic                  header_clk;
    logic                  data_clk;
    logic [UIO_META_W-1:0] meta;
    logic [DATA_W-1:0]     data;

    clk_gate u_header_gate (
      .clk      (clk),
      .enable   (to_uio && in_sop && uio_write_slot[i]),
      .scan_en  (scan_en),
      .gated_clk(header_clk)
    );

    clk_gate u_data_gate (
      .clk      (clk),
      .enable   (to_uio && uio_write_slot[i]),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge header_clk) begin
      meta <= {read_lines, !in_eop, in_keep};
    end

    always_ff @(posedge data_clk) begin
      data <= in_data;
    end

    assign uio_meta[i] = meta;
    assign uio_data[i] = data;
  end

  // HEADS
  // Every entry is judged against the credits and the pool, and the head's
  // result is selected last, so the read pointer only drives a one-bit select.
  logic                   posted_head_two;
  logic                   posted_head_fits;
  logic [HEAD_W-1:0]      uio_head;
  logic [HEAD_KEEP_W-1:0] uio_head_keep;
  logic                   uio_head_two;
  logic [5:0]             uio_head_lines;
  logic                   uio_head_read;
  logic                   uio_head_fits;
  logic [POSTED_DEPTH-1:0] posted_fits;
  logic [UIO_DEPTH-1:0]    uio_fits;

  for (genvar i = 0; i < POSTED_DEPTH; i++) begin : g_posted_fits
    assign posted_fits[i] = posted_pair[i] ? posted_two : posted_one;
  end

  for (genvar i = 0; i < UIO_DEPTH; i++) begin : g_uio_fits
    logic       two;
    logic       read;
    logic [5:0] lines;

    assign two = uio_meta[i][KEEP_W];
    assign lines = uio_meta[i][KEEP_W+1 +: 6];
    assign read = uio_meta[i][RQ_TYPE_LSB +: 2] == REQ_UIO_READ;
    assign uio_fits[i] = (two ? uio_two : uio_one) && (!read || lines_free >= 8'(lines));
  end

  always_comb begin
    posted_head_two = 1'b0;
    posted_head_fits = 1'b0;
    for (int i = 0; i < POSTED_DEPTH; i++) begin
      posted_head_two = posted_head_two | (posted_read_slot[i] & posted_pair[i]);
      posted_head_fits = posted_head_fits | (posted_read_slot[i] & posted_fits[i]);
    end
  end

  always_comb begin
    uio_head = '0;
    uio_head_fits = 1'b0;
    for (int i = 0; i < UIO_DEPTH; i++) begin
      uio_head = uio_head | ({HEAD_W{uio_read_slot[i]}} & {uio_meta[i][UIO_META_W-1:KEEP_W], uio_meta[i][HEAD_KEEP_W-1:0]});
      uio_head_fits = uio_head_fits | (uio_read_slot[i] & uio_fits[i]);
    end
  end

  assign uio_head_keep = uio_head[HEAD_KEEP_W-1:0];
  assign uio_head_two = uio_head[HEAD_KEEP_W];
  assign uio_head_lines = uio_head[HEAD_KEEP_W+1 +: 6];
  assign uio_head_read = uio_head_keep[RQ_TYPE_LSB +: 2] == REQ_UIO_READ;

  // SEND DECISION
  logic       grant_space;
  logic       second_valid;
  logic       second_uio;
  logic [7:0] second_tag;
  logic       posted_can;
  logic       uio_can;
  logic       pick_posted;
  logic       pick_uio;
  logic       push_second;
  logic       push;
  logic       push_uio;
  logic       pick_two;
  logic       turn_uio;
  grant_t     push_grant;
  grant_t     grant_head;
  grant_t     grant_next;
  logic       grant_head_valid;
  logic       grant_next_valid;

  assign grant_space = !grant_next_valid;

  assign posted_can = posted_ready_count != 4'd0
                   && !second_valid
                   && grant_space
                   && posted_head_fits;

  assign uio_can = uio_ready_count != 4'd0
                && !second_valid
                && grant_space
                && alloc_available
                && !uio_hold
                && uio_head_fits;

  assign pick_uio = uio_can && (!posted_can || turn_uio);
  assign pick_posted = posted_can && !pick_uio;
  assign pick_two = pick_uio ? uio_head_two : posted_head_two;
  assign push_second = second_valid && grant_space;
  assign push = pick_posted || pick_uio || push_second;
  assign push_uio = push_second ? second_uio : pick_uio;

  assign push_grant.uio = push_uio;
  assign push_grant.first = !push_second;
  assign push_grant.last = push_second || !pick_two;
  assign push_grant.tag = push_second ? second_tag : alloc_tag;
  assign push_grant.select = push_uio ? {uio_read_slot, POSTED_DEPTH'(0)} : {UIO_DEPTH'(0), posted_read_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_uio <= 1'b0;
    end else if (pick_posted) begin
      turn_uio <= 1'b1;
    end else if (pick_uio) begin
      turn_uio <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if ((pick_posted || pick_uio) && pick_two) begin
      second_valid <= 1'b1;
    end else if (push_second) begin
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_posted || pick_uio) begin
      second_uio <= pick_uio;
      second_tag <= alloc_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_read_slot <= POSTED_DEPTH'(1);
    end else if (pick_posted || (push_second && !second_uio)) begin
      posted_read_slot <= {posted_read_slot[POSTED_DEPTH-2:0], posted_read_slot[POSTED_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uio_read_slot <= UIO_DEPTH'(1);
    end else if (pick_uio || (push_second && second_uio)) begin
      uio_read_slot <= {uio_read_slot[UIO_DEPTH-2:0], uio_read_slot[UIO_DEPTH-1]};
    end
  end

  // Whole TLPs waiting in each queue, counted at their last beat. The
  // counts with and without a pick are formed ahead of the decision.
  logic [3:0] posted_count_added;
  logic [3:0] uio_count_added;

  assign posted_count_added = posted_ready_count + 4'(to_posted && in_eop);
  assign uio_count_added = uio_ready_count + 4'(to_uio && in_eop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_ready_count <= '0;
      uio_ready_count <= '0;
    end else begin
      posted_ready_count <= pick_posted ? posted_count_added - 4'd1 : posted_count_added;
      uio_ready_count <= pick_uio ? uio_count_added - 4'd1 : uio_count_added;
    end
  end

  assign posted_taken = pick_posted ? (posted_head_two ? 2'd2 : 2'd1) : 2'd0;
  assign uio_taken = pick_uio ? (uio_head_two ? 2'd2 : 2'd1) : 2'd0;
  assign lines_take = pick_uio && uio_head_read;
  assign lines_need = uio_head_lines;

  assign alloc_take = pick_uio;
  assign alloc_reqid = uio_head_keep[RQ_REQID_LSB +: 16];
  assign alloc_orig_tag = uio_head_keep[RQ_TAG_LSB +: 10];
  assign alloc_lowaddr = uio_head_keep[RQ_ADDR_LSB - 20 +: 7];
  assign alloc_length = uio_head_keep[RQ_LEN_LSB +: 13];
  assign alloc_attr = uio_head_keep[RQ_ATTR_LSB +: 3];
  assign alloc_is_read = uio_head_read;

  // GRANTS
  // Two grants are held between the decision and the output register, so
  // the decision sees only registered space and never the tx_ready pin.
  logic load;
  logic pop;

  assign load = !tx_valid || tx_ready;
  assign pop = grant_head_valid && load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_head_valid <= 1'b0;
      grant_next_valid <= 1'b0;
    end else begin
      grant_head_valid <= pop ? (grant_next_valid || push) : (grant_head_valid || push);
      grant_next_valid <= pop ? (grant_next_valid && push) : (grant_next_valid || (grant_head_valid && push));
    end
  end

  always_ff @(posedge clk) begin
    if (pop && grant_next_valid) begin
      grant_head <= grant_next;
    end else if (push && (pop || !grant_head_valid)) begin
      grant_head <= push_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (push && grant_head_valid && !pop) begin
      grant_next <= push_grant;
    end
  end

  // OUTPUT REGISTER
  logic [KEEP_W-1:0] source_keep;
  logic [DATA_W-1:0] source_data;
  logic [KEEP_W-1:0] retagged_keep;
  logic [KEEP_W-1:0] tx_keep;
  logic              tx_first;
  logic              tx_last;
  logic              header_clk;
  logic              data_clk;

  always_comb begin
    source_keep = '0;
    source_data = '0;
    for (int i = 0; i < POSTED_DEPTH; i++) begin
      source_keep = source_keep | ({KEEP_W{grant_head.select[i]}} & posted_keep[i]);
      source_data = source_data | ({DATA_W{grant_head.select[i]}} & posted_data[i]);
    end
    for (int i = 0; i < UIO_DEPTH; i++) begin
      source_keep = source_keep | ({KEEP_W{grant_head.select[POSTED_DEPTH+i]}} & uio_meta[i][KEEP_W-1:0]);
      source_data = source_data | ({DATA_W{grant_head.select[POSTED_DEPTH+i]}} & uio_data[i]);
    end
  end

  always_comb begin
    retagged_keep = source_keep;
    if (grant_head.uio) begin
      retagged_keep[RQ_TAG_LSB +: 10] = {2'b00, grant_head.tag};
    end
  end

  // The header register loads on first beats only, so a second beat repeats
  // the header after its entry may already hold the next TLP.
  clk_gate u_header_gate (
    .clk      (clk),
    .enable   (pop && grant_head.first),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  clk_gate u_data_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge header_clk) begin
    tx_keep <= retagged_keep;
  end

  always_ff @(posedge data_clk) begin
    tx_data <= source_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (load) begin
      tx_valid <= grant_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_first <= 1'b0;
      tx_last <= 1'b0;
    end else if (pop) begin
      tx_first <= grant_head.first;
      tx_last <= grant_head.last;
    end
  end

  assign tx_hdr = {tx_keep[KEEP_W-1:44], 14'd0, tx_last, tx_first, 4'd0, tx_keep[43:0]};

  // TRANSACTION LAYER CREDITS
  // The owed counts start at the full queue depth, which gives the initial
  // grant after reset one pulse a cycle.
  logic [3:0] posted_owed;
  logic [3:0] uio_owed;
  logic       posted_give;
  logic       uio_give;

  assign posted_give = posted_owed != 4'd0;
  assign uio_give = uio_owed != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_owed <= 4'(TL_POSTED_CREDITS);
      uio_owed <= 4'(TL_UIO_CREDITS);
      tl_req_credit_posted <= 1'b0;
      tl_req_credit_uio <= 1'b0;
    end else begin
      posted_owed <= posted_owed - 4'(posted_give) + 4'(pop && !grant_head.uio) + 4'(to_drop);
      uio_owed <= uio_owed - 4'(uio_give) + 4'(pop && grant_head.uio);
      tl_req_credit_posted <= posted_give;
      tl_req_credit_uio <= uio_give;
    end
  end

endmodule
