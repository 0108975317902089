// Request beats of the four partitions onto the four shared fabric transmit lanes.
module fab_tx_gearbox
  import tatoosh_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      fab_clk,
  input  logic                      core_rst_n,
  input  logic                      fab_rst_n,
  input  logic                      scan_en,

  // PARTITION REQUESTS (core)
  input  logic [3:0]                tx_valid,
  output logic [3:0]                tx_ready,
  input  logic [4*REQ_HDR_W-1:0]    tx_hdr,
  input  logic [4*DATA_W-1:0]       tx_data,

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
  localparam int KEPT_W = 64 + 2 + 44;                // address, first and last, bits [43:0]

  logic                   fab_live_q;
  logic                   fab_tick_q;
  logic                   tick_seen_q;
  logic                   phase_next_q;
  logic                   planning;
  logic                   applying;

  logic [LANES-1:0]       offer [PARTS];
  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       used_q_all [PARTS];
  logic [PARTS-1:0]       in_valid_all;
  logic [PARTS-1:0]       offer_q_any;
  logic [LANES-1:0]       offer_q [PARTS];
  logic [PARTS-1:0]       grant;
  logic [LANES-1:0]       granted [PARTS];
  logic [1:0]             turn_q;
  logic [KEPT_W-1:0]      slot_hdr [PARTS][LANES];
  logic [DATA_W-1:0]      slot_data [PARTS][LANES];

  // Slots a partition would send from the given head, as a lane mask. The
  // oldest TLP leaves whole, and a second single-beat TLP joins it when the
  // next slot holds one and the pair does not wrap from lane 3 to lane 0.
  function automatic logic [LANES-1:0] window_of(
    input logic [1:0]       head,
    input logic [LANES-1:0] have,
    input logic [LANES-1:0] first,
    input logic [LANES-1:0] last,
    input logic [LANES-1:0] held
  );
    logic [1:0]       next;
    logic             take_one;
    logic             take_two;
    logic [LANES-1:0] mask;
    next = head + 2'd1;
    take_one = have[head] && last[head] && !held[head];
    take_two = have[head] && !held[head] && head != 2'd3 && have[next] && !held[next] && (!last[head] || (first[next] && last[next]));
    mask = '0;
    mask[head] = take_one || take_two;
    mask[next] = take_two;
    return mask;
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

  // PARTITION QUEUES
  // Each partition has one slot per lane and fills them in ring order, so a
  // beat in slot s can only leave on lane s. A two-beat TLP that would start
  // in slot 3 starts in slot 0 instead and leaves slot 3 empty.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                   ready_q;
    logic                   in_valid_q;
    logic [KEPT_W-1:0]      in_hdr_n_q;               // stored inverted
    logic [DATA_W-1:0]      in_data_n_q;
    logic [KEPT_W-1:0]      in_hdr;
    logic [LANES-1:0]       used_q;
    logic [1:0]             wr_q;
    logic [1:0]             rd_q;
    logic [1:0]             rd_granted_q;               // head after the offer leaves
    logic                   skip_q;

    logic                   in_first;
    logic                   in_last;
    logic                   in_uio;
    logic                   in_skip;
    logic [1:0]             land;
    logic [1:0]             wr_next;
    logic [1:0]             head;
    logic [LANES-1:0]       place;
    logic [LANES-1:0]       have;
    logic [LANES-1:0]       slot_first;
    logic [LANES-1:0]       slot_last;
    logic [LANES-1:0]       slot_held;
    logic [LANES-1:0]       beat_first;
    logic [LANES-1:0]       beat_last;
    logic [LANES-1:0]       beat_held;
    logic [LANES-1:0]       window;
    logic                   others_idle;
    logic                   others_silent;
    logic [LANES-1:0]       leaving;
    logic [LANES-1:0]       free_next;
    logic [LANES-1:0]       free_after;
    logic                   room_streaming;
    logic                   room_starting;

    // INPUT REGISTERS
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        in_valid_q <= 1'b0;
      end else begin
        in_valid_q <= tx_valid[p] && ready_q;
      end
    end

    always_ff @(posedge core_clk) begin
      in_hdr_n_q <= ~keep_of(tx_hdr[p*REQ_HDR_W +: REQ_HDR_W]);
      in_data_n_q <= ~tx_data[p*DATA_W +: DATA_W];
    end

    assign tx_ready[p] = ready_q;
    // The input register is stored inverted and the slots true, so no inverter
    // stands between them, because the kit's flops give an inverted output.
    assign in_hdr = ~in_hdr_n_q;
    assign in_first = in_hdr[44];
    assign in_last = in_hdr[45];
    assign in_uio = is_uio(in_hdr[RQ_TYPE_LSB +: 2]);

    // PLACEMENT
    assign in_skip = in_valid_q && in_first && !in_last && wr_q == 2'd3;
    assign land = in_skip ? 2'd0 : wr_q;
    assign wr_next = in_valid_q ? land + 2'd1 : wr_q;

    for (genvar s = 0; s < LANES; s++) begin : g_slot
      logic                 slot_clk;
      logic [KEPT_W-1:0]    hdr_q;
      logic [DATA_W-1:0]    data_q;

      assign place[s] = in_valid_q && land == 2'(s);

      clk_gate u_gate (
        .clk      (core_clk),
        .enable   (place[s]),
        .scan_en  (scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        hdr_q <= in_hdr;
        data_q <= ~in_data_n_q;
      end

      assign slot_hdr[p][s] = hdr_q;
      assign slot_data[p][s] = data_q;
      assign slot_first[s] = hdr_q[44];
      assign slot_last[s] = hdr_q[45];
      // The partitions hold UIO TLPs themselves and send none while the hold is high, so this
      // check never stops a beat. It stays to guard the offer rule of the epoch.
      assign slot_held[s] = is_uio(hdr_q[RQ_TYPE_LSB +: 2]) && uio_hold;

      // A beat written on the edge of the offer can join it, because the
      // fabric side reads the slot only on the clk_fab edge after.
      assign beat_first[s] = place[s] ? in_first : slot_first[s];
      assign beat_last[s] = place[s] ? in_last : slot_last[s];
      assign beat_held[s] = place[s] ? in_uio && uio_hold : slot_held[s];
    end

    // OFFER
    assign head = (rd_q == 2'd3 && skip_q) ? 2'd0 : rd_q;
    assign have = used_q | place;
    assign window = window_of(head, have, beat_first, beat_last, beat_held);
    assign offer[p] = planning ? window : '0;

    // STATE
    // Grants of the last offer are taken on the core edge that is not a clk_fab
    // edge. The granted slots stay marked until then, so none is written before
    // the fabric side has read it.
    assign leaving = applying ? granted[p] : '0;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        used_q <= '0;
        wr_q <= '0;
        rd_q <= '0;
        rd_granted_q <= '0;
        skip_q <= 1'b0;
      end else begin
        used_q <= have & ~leaving;
        wr_q <= wr_next;
        if (applying && grant[p]) begin
          rd_q <= rd_granted_q;
        end else begin
          rd_q <= head;
        end
        if (planning) begin
          rd_granted_q <= window[head + 2'd1] ? head + 2'd2 : head + 2'd1;
        end
        skip_q <= in_skip || (skip_q && rd_q != 2'd3);
      end
    end

    // READY
    // The ready register cannot see the beat that arrives on its own edge, so
    // it is raised only when slots are free for that beat and the one after it,
    // whatever their lengths. Slots count as leaving only where no other
    // partition competes for the lanes, which keeps the logic short.
    always_comb begin
      others_idle = 1'b1;
      others_silent = 1'b1;
      for (int q = 0; q < PARTS; q++) begin
        if (q != p) begin
          others_idle = others_idle && used_q_all[q] == '0 && !in_valid_all[q];
          others_silent = others_silent && !offer_q_any[q];
        end
      end
    end

    always_comb begin
      if (applying) begin
        free_next = ~(have & ~(others_silent ? offer_q[p] : '0));
        free_after = free_next;
      end else begin
        free_next = ~have;
        free_after = ~(have & ~(planning && others_idle ? window : '0));
      end
    end

    always_comb begin
      case (wr_next)
        2'd0: room_streaming = free_next[0] && free_after[1];
        2'd1: room_streaming = free_next[1] && free_after[2];
        2'd2: room_streaming = free_next[2] && free_after[3] && free_after[0];
        default: room_streaming = free_next[3] && free_next[0] && free_after[0] && free_after[1];
      endcase
    end

    assign room_starting = wr_next == 2'd3 ? free_after[3] && free_after[0] : free_after[wr_next];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= ready_q ? room_streaming : room_starting;
      end
    end

    assign used_q_all[p] = used_q;
    assign in_valid_all[p] = in_valid_q;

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
        if (granted[p][l]) begin
          keep = keep | slot_hdr[p][l];
          lane_data[l] = lane_data[l] | slot_data[p][l];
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

  // The lane valid bits take the fabric reset one edge late, from the cleared offer register, so
  // a TLP granted in the cycle before the reset still goes out whole. Its slots were freed on the
  // core edge inside that cycle, before the reset could be seen there.
  always_ff @(posedge fab_clk) begin
    fab_tx_valid <= busy;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      tx_uio_sent <= '0;
    end else begin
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
