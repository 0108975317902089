// Port tag free list of one partition, allocated round-robin over the four tag banks.
module tag_alloc
  import tatoosh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // REQUEST SIDE
  output logic                   alloc_available,
  output logic [7:0]             alloc_tag,
  input  logic                   alloc_take,
  output logic [TAG_BANKS-1:0]   bank_take,         // the take goes to bank b
  output logic [TAG_BANKS*6-1:0] take_row,          // row of the offered tag of bank b

  // BANK CHECKS
  output logic [TAG_BANKS*6-1:0] candidate_row,
  input  logic [TAG_BANKS-1:0]   candidate_held,    // a header of the candidate is queued or in the pipeline
  input  logic [TAG_BANKS-1:0]   port_busy,         // the bank's write port is taken in the next cycle

  // RELEASES
  input  logic [TAG_BANKS-1:0]   release_valid,
  input  logic [TAG_BANKS*6-1:0] release_row,

  // STATE
  output logic [PORT_TAGS-1:0]   in_use,            // by port tag
  output logic [8:0]             tags_in_use
);

  localparam int ROWS = PORT_TAGS / TAG_BANKS;

  logic [TAG_BANKS-1:0] candidate_any;
  logic [TAG_BANKS-1:0] candidate_stale;
  logic [TAG_BANKS-1:0] offer_open;        // the bank can offer in the next cycle
  logic [1:0]           next_bank;
  logic                 taken;
  logic [TAG_BANKS-1:0] pick_idle;
  logic [TAG_BANKS-1:0] pick_taken;

  logic [TAG_BANKS-1:0] chosen;
  logic [1:0]           chosen_bank;
  logic [5:0]           chosen_row;
  logic [8:0]           release_count;

  function automatic logic [TAG_BANKS-1:0] first_from(input logic [TAG_BANKS-1:0] ready, input logic [1:0] start);
    first_from = '0;
    for (int step = TAG_BANKS - 1; step >= 0; step--) begin
      if (ready[2'(start + 2'(step))]) begin
        first_from = TAG_BANKS'(1) << (2'(start + 2'(step)));
      end
    end
  endfunction

  // CANDIDATE AND OFFER PER BANK
  // The candidate is the lowest free row. It is checked for queued headers one cycle and offered the next,
  // and a bank that was just taken waits until its candidate is found again from the updated in-use bits.
  for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank
    logic [ROWS-1:0] free_row;
    logic [7:0]      group_free;
    logic [2:0]      group_first [8];
    logic [2:0]      lowest_group;
    logic [5:0]      lowest_index;
    logic [5:0]      candidate;
    logic [5:0]      offer;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign free_row[r] = !in_use[r*TAG_BANKS+b];
    end

    // Lowest free row, found in groups of eight rows.
    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_free[g] = |free_row[g*8 +: 8];
        group_first[g] = '0;
        for (int r = 7; r >= 0; r--) begin
          if (free_row[g*8+r]) begin
            group_first[g] = 3'(r);
          end
        end
      end
      lowest_group = '0;
      for (int g = 7; g >= 0; g--) begin
        if (group_free[g]) begin
          lowest_group = 3'(g);
        end
      end
      lowest_index = {lowest_group, group_first[lowest_group]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate <= '0;
        candidate_any[b] <= 1'b0;
        candidate_stale[b] <= 1'b0;
        offer <= '0;
      end else begin
        candidate <= lowest_index;
        candidate_any[b] <= |group_free;
        candidate_stale[b] <= bank_take[b];
        offer <= candidate;
      end
    end

    assign offer_open[b] = candidate_any[b] && !candidate_stale[b] && !candidate_held[b] && !port_busy[b];

    assign candidate_row[b*6 +: 6] = candidate;
    assign take_row[b*6 +: 6] = offer;
  end

  // ROUND-ROBIN PICK
  // The first offering bank from the pointer on is given, so a bank whose write port is busy is passed over.
  // The picks after a take and after none are both registered, so the offer leaves through one mux.
  assign chosen = taken ? pick_taken : pick_idle;

  always_comb begin
    chosen_bank = '0;
    chosen_row = '0;
    for (int b = 0; b < TAG_BANKS; b++) begin
      chosen_bank = chosen_bank | ({2{chosen[b]}} & 2'(b));
      chosen_row = chosen_row | ({6{chosen[b]}} & take_row[b*6 +: 6]);
    end
  end

  assign alloc_available = |chosen;
  assign alloc_tag = {chosen_row, chosen_bank};
  assign bank_take = {TAG_BANKS{alloc_take}} & chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      pick_idle <= '0;
      pick_taken <= '0;
    end else begin
      taken <= |bank_take;
      pick_idle <= first_from(offer_open, next_bank);
      pick_taken <= first_from(offer_open & ~chosen, chosen_bank + 2'd1);
    end
  end

  // IN-USE BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      for (int t = 0; t < PORT_TAGS; t++) begin
        if (bank_take[t%TAG_BANKS] && (take_row[(t%TAG_BANKS)*6 +: 6] == 6'(t/TAG_BANKS))) begin
          in_use[t] <= 1'b1;
        end else if (release_valid[t%TAG_BANKS] && (release_row[(t%TAG_BANKS)*6 +: 6] == 6'(t/TAG_BANKS))) begin
          in_use[t] <= 1'b0;
        end
      end
    end
  end

  // POINTER AND COUNT
  always_comb begin
    release_count = '0;
    for (int b = 0; b < TAG_BANKS; b++) begin
      release_count = release_count + 9'(release_valid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= '0;
      tags_in_use <= '0;
    end else begin
      if (|bank_take) begin
        next_bank <= chosen_bank + 2'd1;
      end
      tags_in_use <= tags_in_use + 9'(|bank_take) - release_count;
    end
  end

endmodule
