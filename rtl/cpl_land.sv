// Completion landing: line allocation, bank write requests, egress slots and header dispatch to the partitions.
module cpl_land
  import tatoosh_pkg::*;
#(
  localparam int LANE_HDR_W = 22                                 // tag, status, length, has data, partition
) (
  // CLOCKS, RESETS, TEST
  input  logic                            clk_core,
  input  logic                            rst_core_n,
  input  logic                            scan_en,

  // HALF LINES FROM THE GEARBOX
  input  logic [HDR_SLOTS-1:0]            land_hdr_valid,
  input  logic [HDR_SLOTS*LANE_HDR_W-1:0] land_hdr,
  input  logic [3:0]                      land_line,             // lane 0 holds a data completion for partition n

  // LINE WRITE TO THE BUFFER
  output logic                            write_valid,
  output logic [1:0]                      write_group,
  output logic [7:0]                      write_row,

  // DISPATCH TO THE PARTITIONS
  output logic [4*HDR_SLOTS-1:0]          cpl_hdr_valid,         // u_port<n>.cpl_hdr_valid at [n*HDR_SLOTS +: HDR_SLOTS]
  output logic [4*HDR_SLOTS*DISP_HDR_W-1:0] cpl_hdr,             // u_port<n>.cpl_hdr at [n*HDR_SLOTS*DISP_HDR_W +: HDR_SLOTS*DISP_HDR_W]
  input  logic [4*EGRESS_SLOTS-1:0]       xb_slot_release,       // u_port<n>.xb_slot_release at [16n +: 16], registered in the slice

  // READ REQUESTS TO THE CROSSBAR
  output logic [3:0]                      read_push,
  output logic [4*LINE_IDX_W-1:0]         read_line,
  output logic [4*SLOT_W-1:0]             read_slot,
  input  logic [BUFFER_GROUPS-1:0]        group_waiting,
  input  logic [1:0]                      line_release,
  input  logic [2*LINE_IDX_W-1:0]         line_release_index,

  // HEADER CREDITS
  output logic [4*TAG_BANKS-1:0]          drop_credit,

  // STATUS
  output logic [31:0]                     status_free_lines,     // register 0x0003
  output logic [31:0]                     status_no_line_drops   // register 0x0004
);

  localparam int H = HDR_SLOTS;
  localparam int FIELDS_W = 20;                                  // dispatched header below the slot
  localparam int ENTRY_W = LINE_IDX_W + FIELDS_W;
  localparam int QUEUE_DEPTH = TAG_BANKS * BANK_QUEUE_DEPTH;     // headers one partition can have inside
  localparam int QUEUE_ROWS = (QUEUE_DEPTH + H - 1) / H;
  localparam int ROW_W = QUEUE_ROWS > 1 ? $clog2(QUEUE_ROWS) : 1;
  localparam int BANK_W = H > 1 ? $clog2(H) : 1;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int LANE_W = $clog2(H + 1);
  localparam int ROWS = LINES / BUFFER_GROUPS;

  // LANE FIELDS
  logic [H-1:0]            lane_valid;
  logic [FIELDS_W-1:0]     lane_fields [H];
  logic [1:0]              lane_partition [H];

  // LINE ALLOCATION
  logic [ROWS-1:0]         free_map [BUFFER_GROUPS];
  logic [3:0]              candidate_valid;
  logic [7:0]              candidate_row [BUFFER_GROUPS];
  logic [3:0]              turn_from;                            // groups from the turn on, after the last group written
  logic [3:0]              group_written;                        // one-hot group of the last cycle's write
  logic [3:0]              preferred;
  logic [3:0]              eligible;
  logic [1:0]              pick;
  logic [3:0]              pick_onehot;
  logic [3:0]              later;
  logic                    need_line;
  logic                    allocate;
  logic                    drop_line;
  logic [LINE_IDX_W-1:0]   new_line;
  logic [10:0]             free_lines;
  logic [1:0]              free_step;                            // last cycle's change of the count, -1 to 2
  logic [31:0]             no_line_drops;
  logic                    no_line_full;                         // the drop count has saturated
  logic                    drop_seen;                            // drop_line, counted a cycle later
  logic [4*EGRESS_SLOTS-1:0] slot_release;                       // xb_slot_release, registered again here

  // LANES
  always_comb begin
    for (int s = 0; s < H; s++) begin
      lane_valid[s] = land_hdr_valid[s];
      lane_fields[s] = land_hdr[s*LANE_HDR_W +: FIELDS_W];
      lane_partition[s] = land_hdr[s*LANE_HDR_W + FIELDS_W +: 2];
      if (s != 0) begin
        lane_fields[s][DH_DATA_BIT] = 1'b0;
      end
    end
  end

  // GROUP PICK
  // Reads wait only on the groups of the lines being read, so the write goes elsewhere when it can.
  // The search starts after the last group written, so that writes that cannot avoid reads
  // spread their collisions over the groups. That turn is kept as a mask of the groups from it
  // on, so the pick is one-hot after a few gates and selects the row without decoding.
  always_comb begin
    preferred = candidate_valid & ~group_waiting & ~group_written;
    eligible = preferred != '0 ? preferred : candidate_valid;
    later = eligible & turn_from;
    pick_onehot = later != '0 ? later & ~(later << 1) & ~(later << 2) & ~(later << 3)
                              : eligible & ~(eligible << 1) & ~(eligible << 2) & ~(eligible << 3);
    pick = {pick_onehot[3] | pick_onehot[2], pick_onehot[3] | pick_onehot[1]};
    write_row = '0;
    for (int g = 0; g < BUFFER_GROUPS; g++) begin
      write_row = write_row | (candidate_row[g] & {8{pick_onehot[g]}});
    end
    need_line = land_line != '0;
    allocate = need_line && candidate_valid != '0;
    drop_line = need_line && candidate_valid == '0;
    new_line = {write_row, pick};
    write_valid = allocate;
    write_group = pick;
  end

  // FREE LINES
  for (genvar g = 0; g < BUFFER_GROUPS; g++) begin : g_group
    logic [15:0]     word_any;                                   // word of the map has a free row
    logic [ROWS-1:0] map_next;
    logic [15:0]     word_first [16];                            // lowest free row of each word, one-hot
    logic [3:0]      word_index [16];
    logic [15:0]     first_word;                                 // one-hot
    logic [7:0]      first_row;
    logic            refill;
    logic [ROWS-1:0] taken;
    logic [ROWS-1:0] returned;

    // LOWEST FREE ROW
    // The search gives one-hot words first, so the map update does not wait for the row index.
    // Which words have a free row is kept in a register of its own beside the map, and each
    // word is searched by nibbles, which keeps the search short.
    always_comb begin
      logic       any_before;
      logic [3:0] nibble_any;
      logic [1:0] nibble_low [4];
      logic [3:0] nibble_first;
      logic       nibble_before;
      for (int w = 0; w < 16; w++) begin
        for (int n = 0; n < 4; n++) begin
          nibble_any[n] = free_map[g][16*w + 4*n +: 4] != '0;
          nibble_low[n] = lowest_of_four(free_map[g][16*w + 4*n +: 4]);
        end
        nibble_before = 1'b0;
        word_index[w] = '0;
        for (int n = 0; n < 4; n++) begin
          nibble_first[n] = nibble_any[n] && !nibble_before;
          nibble_before = nibble_before || nibble_any[n];
          word_index[w] = word_index[w] | ({2'(n), nibble_low[n]} & {4{nibble_first[n]}});
        end
        word_first[w] = 16'b1 << word_index[w];
      end
      any_before = 1'b0;
      for (int w = 0; w < 16; w++) begin
        first_word[w] = word_any[w] && !any_before;
        any_before = any_before || word_any[w];
      end
      first_row = '0;
      for (int w = 0; w < 16; w++) begin
        first_row = first_row | ({4'(w), word_index[w]} & {8{first_word[w]}});
      end
    end

    always_comb begin
      refill = !candidate_valid[g] || (allocate && pick == 2'(g));
      for (int w = 0; w < 16; w++) begin
        taken[16*w +: 16] = word_first[w] & {16{refill && first_word[w]}};
      end
      returned = '0;
      for (int r = 0; r < 2; r++) begin
        if (line_release[r] && line_release_index[LINE_IDX_W*r +: 2] == 2'(g)) begin
          returned[line_release_index[LINE_IDX_W*r + 2 +: 8]] = 1'b1;
        end
      end
    end

    assign map_next = (free_map[g] & ~taken) | returned;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        free_map[g] <= '1;
        word_any <= '1;
        candidate_valid[g] <= 1'b0;
      end else begin
        free_map[g] <= map_next;
        for (int w = 0; w < 16; w++) begin
          word_any[w] <= map_next[16*w +: 16] != '0;
        end
        if (refill) begin
          candidate_valid[g] <= word_any != '0;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (refill) begin
        candidate_row[g] <= first_row;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      turn_from <= '1;
      group_written <= '0;
      free_lines <= 11'(LINES);
      free_step <= '0;
      no_line_drops <= '0;
      no_line_full <= 1'b0;
      drop_seen <= 1'b0;
      drop_credit <= '0;
    end else begin
      if (allocate) begin
        turn_from <= pick_onehot[3] ? 4'b1111 : {pick_onehot[2:0] != '0, pick_onehot[1:0] != '0, pick_onehot[0], 1'b0};
      end
      group_written <= allocate ? 4'b1 << pick : '0;
      free_step <= 2'($countones(line_release)) - 2'(allocate);
      free_lines <= free_lines + {{9{free_step == 2'b11}}, free_step};
      drop_seen <= drop_line;
      if (drop_seen && !no_line_full) begin
        no_line_drops <= no_line_drops + 32'd1;
      end
      no_line_full <= no_line_full || (drop_seen && no_line_drops == 32'hFFFF_FFFE);
      drop_credit <= '0;
      if (drop_line) begin
        drop_credit[{lane_partition[0], lane_fields[0][DH_TAG_LSB +: 2]}] <= 1'b1;
      end
    end
  end

  // Both counts are status values only, so they take each cycle's change one cycle late.
  assign status_free_lines = {21'd0, free_lines};
  assign status_no_line_drops = no_line_drops;

  // SLOT RELEASES
  // The pulses come from the slices across the die, so they are registered here before the
  // slot maps, which keeps the maps by the landing. A slot comes back one cycle later.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= xb_slot_release;
    end
  end

  // QUEUE STAGE
  logic [ENTRY_W-1:0]      stage_entry [H];

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < H; s++) begin
      stage_entry[s] <= {new_line, lane_fields[s]};
    end
  end

  // DISPATCH, ONE QUEUE PER PARTITION
  for (genvar p = 0; p < 4; p++) begin : g_partition
    // LANES OF THIS HALF
    logic [H-1:0]             mine;
    logic                     data_new;

    // EGRESS SLOTS
    logic [EGRESS_SLOTS-1:0]  slot_free;
    logic [SLOT_W-1:0]        free_slot;
    logic [EGRESS_SLOTS-1:0]  slot_lowest;                       // free_slot, one-hot
    logic [EGRESS_SLOTS-1:0]  slot_free_kept;                    // next map without and with a slot taken
    logic [EGRESS_SLOTS-1:0]  slot_free_taken;
    logic                     slot_ready;
    logic                     slot_taken;

    // QUEUE
    logic [BANK_W-1:0]        head_bank;
    logic [ROW_W-1:0]         head_row;
    logic [ROW_W-1:0]         head_row_next;                     // kept beside head_row for the bank select
    logic [BANK_W-1:0]        tail_bank;
    logic [ROW_W-1:0]         tail_row;
    logic [ROW_W-1:0]         tail_row_next;
    logic [COUNT_W-1:0]       count;
    logic [H-1:0]             head_onehot;                       // head_bank, one-hot
    logic [QUEUE_ROWS-1:0]    bank_row [H];                      // row each bank reads at the head, one-hot
    logic [H-1:0]             drain_onehot;                      // copy of head_onehot for the drain
    logic [QUEUE_ROWS-1:0]    drain_row [H];                     // copy of bank_row for the drain
    logic [H-1:0]             bank_has_data;
    logic [H-1:0]             head_has_data;
    logic [H:0]               step;                              // one-hot number of entries drained
    logic [BANK_W-1:0]        bank_after [H+1];
    logic [ROW_W-1:0]         row_after [H+1];
    logic [ROW_W-1:0]         row_next_after [H+1];
    logic [COUNT_W-1:0]       count_after [H+1];
    logic [H-1:0]             onehot_after [H+1];
    logic [QUEUE_ROWS-1:0]    bank_row_after [H+1][H];
    logic [BANK_W-1:0]        head_bank_next;
    logic [ROW_W-1:0]         head_row_new;
    logic [ROW_W-1:0]         head_row_next_new;
    logic [COUNT_W-1:0]       count_next;
    logic [H-1:0]             head_onehot_next;
    logic [QUEUE_ROWS-1:0]    bank_row_next [H];
    logic [ENTRY_W-1:0]       bank_out [H];
    logic [ENTRY_W-1:0]       head_entry [H];
    logic [H-1:0]             drain;
    logic                     drain_data;
    logic [LINE_IDX_W-1:0]    drain_line;
    logic                     bypass;
    logic                     enqueue;
    logic [H-1:0]             bank_write;
    logic [ROW_W-1:0]         bank_write_row [H];
    logic [ENTRY_W-1:0]       bank_write_entry [H];
    logic [ENTRY_W-1:0]       storage [H][QUEUE_ROWS];
    logic [H-1:0]             staged;                            // lanes waiting to be written
    logic [LANE_W-1:0]        staged_position [H];
    logic [LANE_W-1:0]        staged_count;
    logic [LANE_W-1:0]        staged_total;                      // staged lanes, counted when they are staged
    logic [COUNT_W-1:0]       count_base;

    // ARRIVALS
    always_comb begin
      for (int s = 0; s < H; s++) begin
        mine[s] = lane_valid[s] && lane_partition[s] == 2'(p);
      end
      // Lane 0 is dropped only when it is this partition's data completion, so its own line flag is
      // enough to decide.
      if (land_line[p] && candidate_valid == '0) begin
        mine[0] = 1'b0;
      end
      data_new = land_line[p] && candidate_valid != '0;
    end

    // FREE SLOT
    always_comb begin
      free_slot = '0;
      for (int s = EGRESS_SLOTS - 1; s >= 0; s--) begin
        if (slot_free[s]) begin
          free_slot = SLOT_W'(s);
        end
      end
      slot_ready = slot_free != '0;
      slot_lowest = slot_free & (~slot_free + 1'b1);
      slot_free_kept = slot_free | slot_release[EGRESS_SLOTS*p +: EGRESS_SLOTS];
      slot_free_taken = (slot_free & ~slot_lowest) | slot_release[EGRESS_SLOTS*p +: EGRESS_SLOTS];
    end

    // QUEUE HEAD
    // Entry n of the queue sits in bank n mod H, so the H oldest entries are in distinct banks.
    // The head is read through one-hot row and bank registers, which keeps the pointer decode
    // out of the drain.
    always_comb begin
      for (int b = 0; b < H; b++) begin
        bank_out[b] = '0;
        for (int r = 0; r < QUEUE_ROWS; r++) begin
          bank_out[b] = bank_out[b] | (storage[b][r] & {ENTRY_W{bank_row[b][r]}});
        end
      end
      for (int i = 0; i < H; i++) begin
        head_entry[i] = '0;
        for (int b = 0; b < H; b++) begin
          head_entry[i] = head_entry[i] | (bank_out[add_bank(BANK_W'(b), i)] & {ENTRY_W{head_onehot[b]}});
        end
      end
    end

    // The drain needs only the has-data bits. They are read through their own copies of the
    // one-hot registers, which must stay separate in synthesis, so that the wide header select
    // does not load the start of the drain.
    always_comb begin
      for (int b = 0; b < H; b++) begin
        bank_has_data[b] = 1'b0;
        for (int r = 0; r < QUEUE_ROWS; r++) begin
          bank_has_data[b] = bank_has_data[b] | (storage[b][r][DH_DATA_BIT] && drain_row[b][r]);
        end
      end
      for (int i = 0; i < H; i++) begin
        head_has_data[i] = 1'b0;
        for (int b = 0; b < H; b++) begin
          head_has_data[i] = head_has_data[i] | (bank_has_data[add_bank(BANK_W'(b), i)] && drain_onehot[b]);
        end
      end
    end

    // DRAIN
    // A data completion leaves only from the head of the queue and only with a free slot, so at
    // most one leaves a cycle and its line needs no select.
    always_comb begin
      logic run;
      run = 1'b1;
      for (int i = 0; i < H; i++) begin
        if (COUNT_W'(i) >= count) begin
          run = 1'b0;
        end
        if (head_has_data[i] && (i != 0 || !slot_ready)) begin
          run = 1'b0;
        end
        drain[i] = run;
      end
      drain_data = drain[0] && head_has_data[0];
      drain_line = head_entry[0][FIELDS_W +: LINE_IDX_W];
      step[0] = !drain[0];
      for (int i = 1; i < H; i++) begin
        step[i] = drain[i-1] && !drain[i];
      end
      step[H] = drain[H-1];
    end

    // HEAD AFTER THE DRAIN
    // Every outcome is prepared from registers, and the drain only picks one of them.
    always_comb begin
      for (int i = 0; i <= H; i++) begin
        bank_after[i] = add_bank(head_bank, i);
        row_after[i] = bank_carry(head_bank, i) ? head_row_next : head_row;
        row_next_after[i] = bank_carry(head_bank, i) ? next_row(head_row_next) : head_row_next;
        count_after[i] = count_base - COUNT_W'(i);
        onehot_after[i] = H'(1) << bank_after[i];
        for (int b = 0; b < H; b++) begin
          bank_row_after[i][b] = QUEUE_ROWS'(1) << (BANK_W'(b) < bank_after[i] ? row_next_after[i] : row_after[i]);
        end
      end
      head_bank_next = '0;
      head_row_new = '0;
      head_row_next_new = '0;
      count_next = '0;
      head_onehot_next = '0;
      for (int b = 0; b < H; b++) begin
        bank_row_next[b] = '0;
      end
      for (int i = 0; i <= H; i++) begin
        head_bank_next = head_bank_next | (bank_after[i] & {BANK_W{step[i]}});
        head_row_new = head_row_new | (row_after[i] & {ROW_W{step[i]}});
        head_row_next_new = head_row_next_new | (row_next_after[i] & {ROW_W{step[i]}});
        count_next = count_next | (count_after[i] & {COUNT_W{step[i]}});
        head_onehot_next = head_onehot_next | (onehot_after[i] & {H{step[i]}});
        for (int b = 0; b < H; b++) begin
          bank_row_next[b] = bank_row_next[b] | (bank_row_after[i][b] & {QUEUE_ROWS{step[i]}});
        end
      end
    end

    // The line flag arrives last, so it only gates a slot that is already known to be free.
    always_comb begin
      bypass = count == '0 && staged == '0 && (!data_new || slot_ready);
      enqueue = !bypass && mine != '0;
      slot_taken = (count != '0 && drain_data)
                   || (count == '0 && staged == '0 && slot_ready && candidate_valid != '0 && land_line[p]);
    end

    // QUEUE WRITE
    // Arrivals are written from a stage register one cycle later, which keeps the lane decode
    // away from the clock-gate enables. Staged entries are not drained before they are written.
    // Bank b takes the staged lane whose place behind the tail is b's distance from the tail bank.
    always_comb begin
      staged_count = '0;
      for (int s = 0; s < H; s++) begin
        staged_position[s] = staged_count;
        staged_count = staged_count + LANE_W'(staged[s]);
      end
      count_base = count + COUNT_W'(staged_total);
      for (int b = 0; b < H; b++) begin
        logic [BANK_W-1:0] offset;
        offset = sub_bank(BANK_W'(b), tail_bank);
        bank_write[b] = 1'b0;
        bank_write_row[b] = BANK_W'(b) < tail_bank ? tail_row_next : tail_row;
        bank_write_entry[b] = '0;
        for (int s = 0; s < H; s++) begin
          if (staged[s] && staged_position[s] == LANE_W'(offset)) begin
            bank_write[b] = 1'b1;
            bank_write_entry[b] = stage_entry[s];
          end
        end
      end
    end

    for (genvar b = 0; b < H; b++) begin : g_bank
      for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_row
        logic               entry_clock;
        logic [ENTRY_W-1:0] entry;

        clk_gate u_entry_gate (
          .clk      (clk_core),
          .enable   (bank_write[b] && bank_write_row[b] == ROW_W'(r)),
          .scan_en  (scan_en),
          .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry <= bank_write_entry[b];
        end

        assign storage[b][r] = entry;
      end
    end

    // QUEUE POINTERS
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        head_bank <= '0;
        head_row <= '0;
        head_row_next <= ROW_W'(QUEUE_ROWS > 1 ? 1 : 0);
        head_onehot <= H'(1);
        drain_onehot <= H'(1);
        for (int b = 0; b < H; b++) begin
          bank_row[b] <= QUEUE_ROWS'(1);
          drain_row[b] <= QUEUE_ROWS'(1);
        end
        tail_bank <= '0;
        tail_row <= '0;
        tail_row_next <= ROW_W'(QUEUE_ROWS > 1 ? 1 : 0);
        count <= '0;
        staged <= '0;
        staged_total <= '0;
        slot_free <= '1;
      end else begin
        head_bank <= head_bank_next;
        head_row <= head_row_new;
        head_row_next <= head_row_next_new;
        head_onehot <= head_onehot_next;
        drain_onehot <= head_onehot_next;
        for (int b = 0; b < H; b++) begin
          bank_row[b] <= bank_row_next[b];
          drain_row[b] <= bank_row_next[b];
        end
        staged <= enqueue ? mine : '0;
        staged_total <= enqueue ? LANE_W'($countones(mine)) : '0;
        tail_bank <= add_bank(tail_bank, int'(staged_count));
        if (bank_carry(tail_bank, int'(staged_count))) begin
          tail_row <= tail_row_next;
          tail_row_next <= next_row(tail_row_next);
        end
        count <= count_next;
        slot_free <= slot_taken ? slot_free_taken : slot_free_kept;
      end
    end

    // LANE OUTPUT REGISTERS
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        cpl_hdr_valid[H*p +: H] <= '0;
        read_push[p] <= 1'b0;
      end else begin
        cpl_hdr_valid[H*p +: H] <= count != '0 ? drain : (bypass ? mine : '0);
        read_push[p] <= slot_taken;
      end
    end

    always_ff @(posedge clk_core) begin
      for (int i = 0; i < H; i++) begin
        if (count != '0) begin
          cpl_hdr[(H*p + i)*DISP_HDR_W +: DISP_HDR_W] <= {head_entry[i][DH_DATA_BIT] ? free_slot : '0, head_entry[i][FIELDS_W-1:0]};
        end else begin
          cpl_hdr[(H*p + i)*DISP_HDR_W +: DISP_HDR_W] <= {lane_fields[i][DH_DATA_BIT] ? free_slot : '0, lane_fields[i]};
        end
      end
      read_line[LINE_IDX_W*p +: LINE_IDX_W] <= count != '0 ? drain_line : new_line;
      read_slot[SLOT_W*p +: SLOT_W] <= free_slot;
    end
  end

  // ROW SEARCH
  function automatic logic [1:0] lowest_of_four(input logic [3:0] bits);
    lowest_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  // QUEUE ARITHMETIC
  function automatic logic [BANK_W-1:0] add_bank(input logic [BANK_W-1:0] bank, input int step);
    int sum;
    sum = int'(bank) + step;
    add_bank = BANK_W'(sum >= H ? sum - H : sum);
  endfunction

  function automatic logic [BANK_W-1:0] sub_bank(input logic [BANK_W-1:0] bank, input logic [BANK_W-1:0] base);
    sub_bank = bank >= base ? bank - base : BANK_W'(int'(bank) + H - int'(base));
  endfunction

  function automatic logic bank_carry(input logic [BANK_W-1:0] bank, input int step);
    bank_carry = int'(bank) + step >= H;
  endfunction

  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] row);
    next_row = int'(row) == QUEUE_ROWS - 1 ? '0 : row + 1'b1;
  endfunction

endmodule
