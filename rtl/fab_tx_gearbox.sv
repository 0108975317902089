// Request beats of the four partitions onto the four shared fabric transmit lanes.
module fab_tx_gearbox
  import tatoosh_pkg::*;
#(
  parameter int ENTRIES = 8                           // per partition, a whole number of lane rows
) (
  input  logic                      core_clk,
  input  logic                      fab_clk,
  input  logic                      core_rst_n,
  input  logic                      fab_rst_n,
  input  logic                      scan_en,

  // LINKS FROM THE SLICES (core)
  input  logic [3:0]                link_valid,
  input  logic [4*REQ_HDR_W-1:0]    link_hdr,
  input  logic [4*DATA_W-1:0]       link_data,
  output logic [4*2-1:0]            link_credit,      // entries freed this cycle, 0 to 3
  output logic [4*2-1:0]            link_early,       // entries of the offer on this edge, counted early

  // EPOCH (fab)
  input  logic [1:0]                epoch,
  input  logic                      uio_hold,
  output logic [2:0]                tx_uio_sent,

  // FABRIC TRANSMIT (fab)
  output logic [3:0]                fab_tx_valid,
  output logic [4*REQ_HDR_W-1:0]    fab_tx_hdr,
  output logic [4*DATA_W-1:0]       fab_tx_data
);

  localparam int PARTS = 4;
  localparam int LANES = 4;
  localparam int ROWS = ENTRIES / LANES;
  localparam int PTR_W = $clog2(ENTRIES);
  localparam int KEPT_W = 64 + 2 + 44;                // address, first and last, bits [43:0]

  logic                   fab_live_q;
  logic                   fab_tick_q;
  logic                   tick_seen_q;
  logic                   phase_next_q;
  logic                   planning;
  logic                   applying;

  logic [LANES-1:0]       offer [PARTS];
  logic [LANES-1:0]       offer_row [PARTS];
  logic [1:0]             offer_count [PARTS];
  logic [LANES-1:0]       busy;
  logic [PARTS-1:0]       offer_q_any;
  logic [LANES-1:0]       offer_q [PARTS];
  logic [LANES-1:0]       offer_row_q [PARTS];
  logic [1:0]             offer_count_q [PARTS];
  logic [PARTS-1:0]       active;                   // partition holds or receives a beat
  logic [PARTS-1:0]       grant;
  logic [LANES-1:0]       granted [PARTS];
  logic [1:0]             turn_q;
  logic [KEPT_W-1:0]      entry_hdr [PARTS][ENTRIES];
  logic [DATA_W-1:0]      entry_data [PARTS][ENTRIES];

  // Beats a partition would send from the given head: the oldest TLP leaves
  // whole, and a second single-beat TLP joins it when the next entry holds one
  // and the pair does not wrap from lane 3 to lane 0. The result is the count,
  // 0 to 2, with the window at head and head + 1.
  function automatic logic [1:0] take_of(
    input logic [PTR_W-1:0]   head,
    input logic [ENTRIES-1:0] have,
    input logic [ENTRIES-1:0] first,
    input logic [ENTRIES-1:0] last,
    input logic [ENTRIES-1:0] held
  );
    logic [PTR_W-1:0]   next;
    logic               take_one;
    logic               take_two;
    next = head + 1'b1;
    take_one = have[head] && last[head] && !held[head];
    take_two = have[head] && !held[head] && head[1:0] != 2'd3 && have[next] && !held[next]
               && (!last[head] || (first[next] && last[next]));
    return {take_two, take_one && !take_two};
  endfunction

  function automatic logic is_uio(input logic [1:0] kind);
    return kind == REQ_UIO_WRITE || kind == REQ_UIO_READ;
  endfunction

  // Bits [63:50] are reserved and [47:44] are set here, so they are not stored.
  function automatic logic [KEPT_W-1:0] keep_of(input logic [REQ_HDR_W-1:0] hdr);
    return {hdr[RQ_ADDR_LSB +: 64], hdr[RQ_LAST_BIT], hdr[RQ_FIRST_BIT], hdr[43:0]};
  endfunction

  // FABRIC PHASE
  // The fabric side toggles a register on every clk_fab edge. The core side
  // compares it with its own copy to learn which core edges are fabric edges.
  always_ff @(posedge fab_clk) begin
    if (!core_rst_n) begin
      fab_tick_q <= 1'b0;
    end else begin
      fab_tick_q <= ~fab_tick_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tick_seen_q <= 1'b0;
      phase_next_q <= 1'b0;
    end else begin
      tick_seen_q <= fab_tick_q;
      phase_next_q <= fab_tick_q ^ tick_seen_q;
    end
  end

  // The fabric reset is copied beside the gearbox on clk_core. It changes only on
  // clk_fab edges, so in the offer cycle, which follows a core edge inside the
  // clk_fab cycle, the copy equals the synchronizer output.
  always_ff @(posedge core_clk) begin
    fab_live_q <= fab_rst_n;
  end

  // Offers are made in a core cycle that ends on a clk_fab edge, and only while
  // both sides are out of reset. The fabric side grants them during its next
  // cycle, and the core side takes the grants on the core edge in between.
  assign planning = phase_next_q && fab_live_q && core_rst_n;
  assign applying = !phase_next_q;

  // PARTITION ENTRIES
  // The slice sends a beat only with a credit for each entry it fills, so a beat
  // always finds its entry free. Entry e leaves only on lane e mod 4, filled in
  // ring order. A two-beat TLP that would start on lane 3 starts on lane 0 of
  // the next row, and the lane-3 entry it passes is marked as skipped.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                   link_valid_q;
    logic [KEPT_W-1:0]      link_hdr_n_q;             // stored inverted
    logic [DATA_W-1:0]      link_data_n_q;
    logic                   in_valid_q;
    logic [KEPT_W-1:0]      in_hdr_q;
    logic [DATA_W-1:0]      in_data_q;
    logic                   early_q;                  // the last offer's entries go back early
    logic [ENTRIES-1:0]     used_q;
    logic [ROWS-1:0]        skipped_q;                // lane-3 entry of the row was passed over
    logic [PTR_W-1:0]       wr_q;
    logic [PTR_W-1:0]       rd_q;
    logic [PTR_W-1:0]       rd_granted_q;             // head after the offer leaves
    logic [1:0]             credit_q;

    logic                   in_first;
    logic                   in_last;
    logic                   in_uio;
    logic                   in_skip;
    logic [PTR_W-1:0]       land;
    logic [ROWS-1:0]        skipped;
    logic                   pass;
    logic [PTR_W-1:0]       head;
    logic [ENTRIES-1:0]     place;
    logic [ENTRIES-1:0]     have;
    logic [ENTRIES-1:0]     beat_first;
    logic [ENTRIES-1:0]     beat_last;
    logic [ENTRIES-1:0]     beat_held;
    logic [ENTRIES-1:0]     window;
    logic [1:0]             take;
    logic [ENTRIES-1:0]     leaving;
    logic                   others_idle;
    logic                   early;

    // LINK AND INPUT REGISTERS
    // Two registers carry the beat across the die from the slice, and the
    // placement spreads them along the way. Every other register of the beat's
    // way is stored inverted, so no inverter stands between them, because the
    // kit's flops give an inverted output.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        link_valid_q <= 1'b0;
        in_valid_q <= 1'b0;
      end else begin
        link_valid_q <= link_valid[p];
        in_valid_q <= link_valid_q;
      end
    end

    always_ff @(posedge core_clk) begin
      link_hdr_n_q <= ~keep_of(link_hdr[p*REQ_HDR_W +: REQ_HDR_W]);
      link_data_n_q <= ~link_data[p*DATA_W +: DATA_W];
      in_hdr_q <= ~link_hdr_n_q;
      in_data_q <= ~link_data_n_q;
    end

    assign in_first = in_hdr_q[44];
    assign in_last = in_hdr_q[45];
    assign in_uio = is_uio(in_hdr_q[RQ_TYPE_LSB +: 2]);

    // PLACEMENT
    assign in_skip = in_valid_q && in_first && !in_last && wr_q[1:0] == 2'd3;
    assign land = in_skip ? wr_q + 1'b1 : wr_q;

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        skipped[r] = skipped_q[r] || (in_skip && wr_q[PTR_W-1:2] == (PTR_W-2)'(r));
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                 entry_clk;
      logic [KEPT_W-1:0]    hdr_n_q;                  // stored inverted
      logic [DATA_W-1:0]    data_n_q;
      logic [KEPT_W-1:0]    hdr;

      assign place[e] = in_valid_q && land == PTR_W'(e);

      clk_gate u_gate (
        .clk      (core_clk),
        .enable   (place[e]),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        hdr_n_q <= ~in_hdr_q;
        data_n_q <= ~in_data_q;
      end

      assign hdr = ~hdr_n_q;
      assign entry_hdr[p][e] = hdr;
      assign entry_data[p][e] = ~data_n_q;

      // A beat written on the edge of the offer can join it, because the
      // fabric side reads the entry only on the clk_fab edge after. The
      // partitions send no UIO TLP while the hold is high, so the held check
      // never stops a beat and only guards the offer rule of the epoch.
      assign beat_first[e] = place[e] ? in_first : hdr[44];
      assign beat_last[e] = place[e] ? in_last : hdr[45];
      assign beat_held[e] = uio_hold && (place[e] ? in_uio : is_uio(hdr[RQ_TYPE_LSB +: 2]));
    end

    // OFFER
    // The head steps over a skipped lane-3 entry, which frees it.
    assign pass = rd_q[1:0] == 2'd3 && skipped[rd_q[PTR_W-1:2]];
    assign head = pass ? rd_q + 1'b1 : rd_q;
    assign have = used_q | place;
    assign take = take_of(head, have, beat_first, beat_last, beat_held);

    always_comb begin
      window = '0;
      window[head] = take != '0;
      window[head + 1'b1] = take[1];
    end

    assign offer_count[p] = take;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        offer[p][l] = 1'b0;
        offer_row[p][l] = 1'b0;
        for (int r = 0; r < ROWS; r++) begin
          if (planning && window[LANES*r + l]) begin
            offer[p][l] = 1'b1;
            offer_row[p][l] = offer_row[p][l] | 1'(r);
          end
        end
      end
    end

    // STATE
    // Grants of the last offer are taken on the core edge that is not a clk_fab
    // edge. The granted entries stay marked until then, so none is written
    // before the fabric side has read it. Their credits go back on that edge,
    // or one cycle earlier when no other partition held or received a beat in
    // the offer's cycle, because the offer is then granted whole. A partition
    // streaming alone needs that earlier return to keep one beat a cycle.
    always_comb begin
      others_idle = 1'b1;
      for (int q = 0; q < PARTS; q++) begin
        if (q != p && active[q]) begin
          others_idle = 1'b0;
        end
      end
      early = planning && others_idle;
    end

    always_comb begin
      leaving = '0;
      if (applying) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int l = 0; l < LANES; l++) begin
            leaving[LANES*r + l] = granted[p][l] && offer_row_q[p][l] == 1'(r);
          end
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        used_q <= '0;
        skipped_q <= '0;
        wr_q <= '0;
        rd_q <= '0;
        rd_granted_q <= '0;
        credit_q <= '0;
        early_q <= 1'b0;
      end else begin
        used_q <= have & ~leaving;
        for (int r = 0; r < ROWS; r++) begin
          skipped_q[r] <= skipped[r] && !(pass && rd_q[PTR_W-1:2] == (PTR_W-2)'(r));
        end
        if (in_valid_q) begin
          wr_q <= land + 1'b1;
        end
        if (applying && grant[p]) begin
          rd_q <= rd_granted_q;
        end else begin
          rd_q <= head;
        end
        if (planning) begin
          rd_granted_q <= take[1] ? head + 2'd2 : head + 1'b1;
        end
        early_q <= early;
        credit_q <= (applying && grant[p] && !early_q ? offer_count_q[p] : 2'd0) + 2'(pass);
      end
    end

    // The early count comes straight from the offer register, so it reaches the
    // slice on the same edge as a count registered on the offer's edge would.
    assign active[p] = used_q != '0 || in_valid_q;
    assign link_credit[2*p +: 2] = credit_q;
    assign link_early[2*p +: 2] = early_q ? offer_count_q[p] : 2'd0;
  end

  // OFFER REGISTER
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        offer_q[p] <= '0;
      end
      turn_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        offer_q[p] <= offer[p];
      end
      turn_q <= turn_q + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      offer_row_q[p] <= offer_row[p];
      offer_count_q[p] <= offer_count[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      offer_q_any[p] = |offer_q[p];
    end
  end

  // LANE ARBITRATION
  // Partitions are served in an order that rotates each clk_fab cycle. Each
  // is granted its offer if none of its lanes is already taken. The four
  // orders are resolved side by side and the turn register picks one.
  logic [PARTS-1:0] order_grant [PARTS];
  logic [LANES-1:0] order_busy [PARTS];

  always_comb begin
    for (int t = 0; t < PARTS; t++) begin
      logic [LANES-1:0] taken;
      taken = '0;
      order_grant[t] = '0;
      for (int i = 0; i < PARTS; i++) begin
        if (offer_q_any[(t+i)%PARTS] && (offer_q[(t+i)%PARTS] & taken) == '0) begin
          order_grant[t][(t+i)%PARTS] = 1'b1;
          taken = taken | offer_q[(t+i)%PARTS];
        end
      end
      order_busy[t] = taken;
    end
  end

  assign grant = order_grant[turn_q];
  assign busy = order_busy[turn_q];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      granted[p] = grant[p] ? offer_q[p] : '0;
    end
  end

  // LANE OUTPUTS
  // The lane registers hold every header bit but the reserved ones, which are
  // driven as 0, and they store the lane inverted, so the pins need no inverter.
  localparam int LANE_W = KEPT_W + 4;                 // kept bits, epoch and source partition

  logic [LANE_W-1:0]    lane_fields [LANES];
  logic [LANE_W-1:0]    lane_n_q [LANES];
  logic [DATA_W-1:0]    lane_data [LANES];
  logic [DATA_W-1:0]    lane_data_n_q [LANES];
  logic [LANES-1:0]     lane_uio_first;
  logic [2:0]           uio_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [KEPT_W-1:0] keep;
      logic [1:0]        source;
      logic              uio;
      keep = '0;
      lane_data[l] = '0;
      source = '0;
      for (int p = 0; p < PARTS; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (granted[p][l] && offer_row_q[p][l] == 1'(r)) begin
            keep = keep | entry_hdr[p][LANES*r + l];
            lane_data[l] = lane_data[l] | entry_data[p][LANES*r + l];
          end
        end
        if (granted[p][l]) begin
          source = source | 2'(p);
        end
      end
      uio = is_uio(keep[RQ_TYPE_LSB +: 2]);
      lane_uio_first[l] = busy[l] && uio && keep[44];
      lane_fields[l] = {keep[KEPT_W-1:44], uio ? epoch : 2'd0, source, keep[43:0]};
    end
  end

  always_comb begin
    uio_count = '0;
    for (int l = 0; l < LANES; l++) begin
      uio_count = uio_count + 3'(lane_uio_first[l]);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_tx_valid <= '0;
      tx_uio_sent <= '0;
    end else begin
      fab_tx_valid <= busy;
      tx_uio_sent <= uio_count;
    end
  end

  always_ff @(posedge fab_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_n_q[l] <= ~lane_fields[l];
      lane_data_n_q[l] <= ~lane_data[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LANE_W-1:0] fields;
      fields = ~lane_n_q[l];
      fab_tx_hdr[l*REQ_HDR_W +: REQ_HDR_W] = {fields[LANE_W-1 -: 64], 14'd0, fields[LANE_W-65 -: 2], fields[47:0]};
      fab_tx_data[l*DATA_W +: DATA_W] = ~lane_data_n_q[l];
    end
  end

endmodule
