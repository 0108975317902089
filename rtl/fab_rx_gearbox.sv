// Fabric receive gearbox: beat capture, epoch check and header credits on clk_fab, one half a cycle to clk_core.
module fab_rx_gearbox
  import tatoosh_pkg::*;
#(
  localparam int LANE_HDR_W = 22                                 // tag, status, length, has data, partition
) (
  // CLOCKS, RESETS, TEST
  input  logic                            clk_core,
  input  logic                            clk_fab,
  input  logic                            rst_core_n,            // synchronized core reset
  input  logic                            rst_fab_n,             // synchronized fabric reset

  // FABRIC RECEIVE (clk_fab)
  input  logic [1:0]                      fab_rx_valid,
  input  logic [2*HDR_SLOTS-1:0]          fab_rx_hdr_valid,
  input  logic [2*HDR_SLOTS*FAB_HDR_W-1:0] fab_rx_hdr,
  input  logic [2*LINE_W-1:0]             fab_rx_data,
  output logic [16*4-1:0]                 fab_rx_credit,

  // EPOCH (clk_fab)
  input  logic [2:0]                      tx_uio_sent,           // UIO TLPs sent to the fabric this cycle
  output logic [1:0]                      epoch,
  output logic                            uio_hold,

  // HEADER CREDITS (clk_core)
  input  logic [4*TAG_BANKS-1:0]          cpl_credit,            // u_port<n>.cpl_credit at [4n +: 4], registered in the slice
  input  logic [4*TAG_BANKS-1:0]          drop_credit,           // headers dropped for want of a line, pool 4n+b

  // HALF LINES TO THE LANDING AND THE BUFFER (clk_core)
  output logic [HDR_SLOTS-1:0]            land_hdr_valid,
  output logic [HDR_SLOTS*LANE_HDR_W-1:0] land_hdr,
  output logic [3:0]                      land_line,             // slot 0 of the half holds a data completion for partition n
  output logic [LINE_W-1:0]               line_data,             // line of the last cycle's landing

  // STATUS
  output logic [31:0]                     status_epoch,          // register 0x0001, clk_fab
  output logic [31:0]                     status_old_drops       // register 0x0002, clk_fab
);

  localparam int SLOTS = 2 * HDR_SLOTS;
  localparam int KEPT_W = FC_REMAIN_LSB + 13;                    // header bits that are used
  localparam int POOLS = 4 * TAG_BANKS;
  localparam int OUTSTANDING_W = 11;                             // up to 1,024 port tags of the quad

  // FABRIC CAPTURE
  logic [SLOTS-1:0]        capture_live;
  logic [SLOTS-1:0]        capture_accept;
  logic [SLOTS-1:0]        capture_old;
  logic [3:0]              capture_line [2];                     // first slot of each half is taken with data, by partition
  logic [KEPT_W-1:0]       capture_hdr [SLOTS];
  logic [2*LINE_W-1:0]     capture_data;
  logic                    fab_toggle;

  // FABRIC STATE
  logic                    core_in_reset;                        // core reset as last sampled
  logic                    held_clear;                           // the same, kept through a fabric reset
  logic                    fab_in_reset;                         // fabric reset as last sampled
  logic [3:0]              held [POOLS];
  logic [2:0]              credit_seen [POOLS];                  // core-side sums as sampled
  logic [OUTSTANDING_W-1:0] outstanding [4];
  logic [31:0]             old_drops;

  // CORE SIDE
  logic                    toggle_seen;
  logic                    toggle_last;
  logic                    second_cycle;
  logic                    hdr_phase;                            // copies of second_cycle, one for each select
  logic [3:0]              line_phase;                           // one copy for each partition's flag
  logic                    data_phase;
  logic [HDR_SLOTS-1:0]    hold_valid;
  logic [3:0]              hold_line;
  logic [LANE_HDR_W-1:0]   hold_hdr [HDR_SLOTS];
  logic [LINE_W-1:0]       hold_data_n;                          // stored inverted
  logic [POOLS-1:0]        credit_far;                           // cpl_credit, registered twice more on its way
  logic [POOLS-1:0]        credit_in;
  logic [2:0]              credit_sum [POOLS];

  // CAPTURE
  // The epoch and the core-reset state are judged on the way in, so the landing takes a ready accept flag.
  // A beat is also refused on the edge that advances the epoch, since it was judged against the old one.
  // While the hold is on no request of the current epoch has been sent, so every completion is dropped
  // and counted as old, even when its epoch field matches.
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      capture_live <= '0;
      capture_accept <= '0;
      capture_old <= '0;
      capture_line[0] <= '0;
      capture_line[1] <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        capture_live[s] <= fab_rx_valid[s / HDR_SLOTS] && fab_rx_hdr_valid[s];
        capture_accept[s] <= fab_rx_valid[s / HDR_SLOTS] && fab_rx_hdr_valid[s]
                             && fab_rx_hdr[s*FAB_HDR_W + FC_EPOCH_LSB +: 2] == epoch
                             && !uio_hold && rst_core_n && !core_in_reset;
        capture_old[s] <= fab_rx_valid[s / HDR_SLOTS] && fab_rx_hdr_valid[s]
                          && (fab_rx_hdr[s*FAB_HDR_W + FC_EPOCH_LSB +: 2] != epoch || uio_hold);
      end
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < 4; p++) begin
          capture_line[h][p] <= fab_rx_valid[h] && fab_rx_hdr_valid[h*HDR_SLOTS]
                                && fab_rx_hdr[h*HDR_SLOTS*FAB_HDR_W + FC_EPOCH_LSB +: 2] == epoch
                                && !uio_hold && rst_core_n && !core_in_reset
                                && fab_rx_hdr[h*HDR_SLOTS*FAB_HDR_W + FC_DATA_BIT]
                                && fab_rx_hdr[h*HDR_SLOTS*FAB_HDR_W + FC_PART_LSB +: 2] == 2'(p);
        end
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int s = 0; s < SLOTS; s++) begin
      capture_hdr[s] <= fab_rx_hdr[s*FAB_HDR_W +: KEPT_W];
    end
    capture_data <= fab_rx_data;
  end

  // The toggle keeps running through a fabric reset, so the core side keeps its phase and
  // the credit sums below take every release of the headers still inside.
  always_ff @(posedge clk_fab) begin
    if (!rst_core_n) begin
      fab_toggle <= 1'b0;
    end else begin
      fab_toggle <= !fab_toggle;
    end
  end

  // HEADER CREDITS
  // The core-side sums cross into plain registers first, so the crossing carries no logic.
  always_ff @(posedge clk_fab) begin
    for (int q = 0; q < POOLS; q++) begin
      credit_seen[q] <= credit_sum[q];
    end
  end

  // The count of headers inside is kept through a fabric reset, because those headers still go
  // on to the link. The fabric holds no credit after its reset, so the first cycle after it
  // returns for each pool the room that its headers inside leave in the bank queue.
  always_ff @(posedge clk_fab) begin
    for (int q = 0; q < POOLS; q++) begin
      logic [3:0] taken;
      logic [3:0] dropped;
      logic [3:0] released;
      logic [3:0] room;
      logic [3:0] returned;
      taken = '0;
      dropped = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if ({capture_hdr[s][FC_PART_LSB +: 2], capture_hdr[s][FC_TAG_LSB +: 2]} == 4'(q)) begin
          taken = taken + 4'(capture_accept[s]);
          dropped = dropped + 4'(capture_live[s] && !capture_accept[s]);
        end
      end
      released = 4'(credit_seen[q]) < held[q] ? 4'(credit_seen[q]) : held[q];
      room = fab_in_reset ? 4'(BANK_QUEUE_DEPTH) - held[q] : '0;
      if (held_clear) begin
        returned = held[q];
        held[q] <= '0;
      end else begin
        returned = released;
        held[q] <= held[q] + taken - released;
      end
      if (!rst_fab_n) begin
        fab_rx_credit[4*q +: 4] <= '0;
      end else begin
        fab_rx_credit[4*q +: 4] <= room + returned + dropped;
      end
    end
    held_clear <= !rst_core_n;
    fab_in_reset <= !rst_fab_n;
  end

  // EPOCH
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      core_in_reset <= 1'b0;
      epoch <= '0;
      uio_hold <= 1'b0;
      old_drops <= '0;
      for (int e = 0; e < 4; e++) begin
        outstanding[e] <= '0;
      end
    end else begin
      logic                     advance;
      logic [1:0]               epoch_next;
      logic [OUTSTANDING_W+1:0] count;
      logic [OUTSTANDING_W-1:0] outstanding_next [4];
      logic [5:0]               old_seen;
      advance = core_in_reset && rst_core_n;
      epoch_next = epoch + 2'(advance);
      core_in_reset <= !rst_core_n;
      epoch <= epoch_next;
      for (int e = 0; e < 4; e++) begin
        count = (OUTSTANDING_W+2)'(outstanding[e]);
        if (2'(e) == epoch) begin
          count = count + (OUTSTANDING_W+2)'(tx_uio_sent);
        end
        // A completion without data counts 0 bytes, and only the first slot of a half carries data.
        for (int s = 0; s < SLOTS; s++) begin
          logic [12:0] counted;
          counted = (s % HDR_SLOTS == 0 && capture_hdr[s][FC_DATA_BIT]) ? 13'(capture_hdr[s][FC_LEN_LSB +: 8]) : '0;
          if (capture_live[s] && capture_hdr[s][FC_EPOCH_LSB +: 2] == 2'(e)
              && (capture_hdr[s][FC_STATUS_LSB +: 3] != 3'd0
                  || capture_hdr[s][FC_REMAIN_LSB +: 13] == counted)) begin
            count = count - 1'b1;
          end
        end
        outstanding_next[e] = count[OUTSTANDING_W+1] ? '0 : count[OUTSTANDING_W-1:0];
        outstanding[e] <= outstanding_next[e];
      end
      uio_hold <= (advance || uio_hold) && outstanding_next[epoch_next] != '0;
      old_seen = 6'($countones(capture_old));
      if (old_drops > 32'hFFFF_FFFF - 32'(old_seen)) begin
        old_drops <= '1;
      end else begin
        old_drops <= old_drops + 32'(old_seen);
      end
    end
  end

  assign status_epoch = {30'd0, epoch};
  assign status_old_drops = old_drops;

  // CORE PHASE
  // The toggle is sampled one core edge after each clk_fab edge, so equal samples mark the first
  // core cycle of a clk_fab cycle and the register below is high in the second one.
  always_ff @(posedge clk_core) begin
    toggle_seen <= fab_toggle;
    toggle_last <= toggle_seen;
    second_cycle <= toggle_seen == toggle_last;
    hdr_phase <= toggle_seen == toggle_last;
    line_phase <= {4{toggle_seen == toggle_last}};
    data_phase <= toggle_seen == toggle_last;
  end

  // HALF 1 HOLD
  // Half 1 is taken on the first clk_core edge after capture, as every crossing is, and waits here a cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hold_valid <= '0;
      hold_line <= '0;
    end else begin
      hold_valid <= capture_accept[HDR_SLOTS +: HDR_SLOTS];
      hold_line <= capture_line[1];
    end
  end

  // The hold is stored inverted, which spares an inverter behind each capture
  // register, because the kit's flops give an inverted output.
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < HDR_SLOTS; s++) begin
      hold_hdr[s] <= lane_header(capture_hdr[HDR_SLOTS + s]);
    end
    hold_data_n <= ~capture_data[LINE_W +: LINE_W];
  end

  // HALF TO THE LANDING
  // Each select has its own copy of the phase, and the line flag is prepared on
  // capture, so the landing's allocation starts from registers.
  assign land_line = (line_phase & hold_line) | (~line_phase & capture_line[0]);

  always_comb begin
    for (int s = 0; s < HDR_SLOTS; s++) begin
      if (hdr_phase) begin
        land_hdr_valid[s] = hold_valid[s];
        land_hdr[s*LANE_HDR_W +: LANE_HDR_W] = hold_hdr[s];
      end else begin
        land_hdr_valid[s] = capture_accept[s];
        land_hdr[s*LANE_HDR_W +: LANE_HDR_W] = lane_header(capture_hdr[s]);
      end
    end
  end

  // LINE TO THE BUFFER
  // The clusters write a line from their slice registers one cycle after its
  // landing. Half 0 is then still in the capture registers and half 1 in the hold.
  assign line_data = data_phase ? capture_data[0 +: LINE_W] : ~hold_data_n;

  // CREDIT PULSES TO THE FABRIC SIDE
  // The partitions' pulses come from the slices across the die, so they pass two
  // more registers before the sum, which adds two core cycles to the credit loop.
  // Each sum covers the two core cycles of one clk_fab cycle and is read on the
  // clk_fab edge.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_far <= '0;
      credit_in <= '0;
      for (int q = 0; q < POOLS; q++) begin
        credit_sum[q] <= '0;
      end
    end else begin
      credit_far <= cpl_credit;
      credit_in <= credit_far;
      for (int q = 0; q < POOLS; q++) begin
        if (second_cycle) begin
          credit_sum[q] <= 3'(credit_in[q]) + 3'(drop_credit[q]);
        end else begin
          credit_sum[q] <= credit_sum[q] + 3'(credit_in[q]) + 3'(drop_credit[q]);
        end
      end
    end
  end

  function automatic logic [LANE_HDR_W-1:0] lane_header(input logic [KEPT_W-1:0] hdr);
    lane_header = {hdr[FC_PART_LSB +: 2], hdr[FC_DATA_BIT], hdr[FC_LEN_LSB +: 8],
                   hdr[FC_STATUS_LSB +: 3], hdr[FC_TAG_LSB +: 8]};
  endfunction

endmodule
