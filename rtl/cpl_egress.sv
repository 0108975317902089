// Completion egress: slot lines, restored-header queues and the merge onto the link.
module cpl_egress
  import tatoosh_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // SHARED BUFFER PUSH
  input  logic                            xb_valid,
  input  logic [SLOT_W-1:0]               xb_slot,
  input  logic                            xb_half,
  input  logic [DATA_W-1:0]               xb_data,
  output logic [EGRESS_SLOTS-1:0]         xb_slot_release,

  // RESTORED HEADERS
  input  logic [TAG_BANKS-1:0]            rh_valid,
  input  logic [TAG_BANKS*CPL_HDR_W-1:0]  rh_hdr,
  input  logic [TAG_BANKS-1:0]            rh_has_data,
  input  logic [TAG_BANKS*SLOT_W-1:0]     rh_slot,
  input  logic [TAG_BANKS-1:0]            rh_drop,
  input  logic [TAG_BANKS-1:0]            rh_line_back,
  output logic [TAG_BANKS-1:0]            egress_bank_ready,
  output logic [4:0]                      lines_back,

  // LINK
  output logic                            tl_cpl_valid,
  input  logic                            tl_cpl_ready,
  output logic [HDR_SLOTS-1:0]            tl_cpl_hdr_valid,
  output logic [HDR_SLOTS*CPL_HDR_W-1:0]  tl_cpl_hdr,
  output logic                            tl_cpl_data_valid,
  output logic                            tl_cpl_data_sop,
  output logic                            tl_cpl_data_eop,
  output logic [DATA_W-1:0]               tl_cpl_data
);

  localparam int BANK_W = $clog2(TAG_BANKS);
  localparam int HALVES = 2 * EGRESS_SLOTS;
  localparam int KEEP_W = CH_DATA_BIT + 1;    // header bits [60:0], the rest is reserved
  localparam int ENTRY_W = KEEP_W + SLOT_W;
  localparam int BODY_DEPTH = 15;             // with the head register, 16 a bank
  localparam int READY_FILL = 8;              // ready while at least 8 entries are free
  localparam int QUEUE_DEPTH = BODY_DEPTH + 1;

  // INPUT REGISTERS
  logic              in_valid;
  logic [SLOT_W-1:0] in_slot;
  logic              in_half;
  logic [DATA_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= xb_slot;
    in_half <= xb_half;
    in_data <= xb_data;
  end

  // SLOT LINES
  // Half h of slot s is line[2s+h].
  logic [DATA_W-1:0]       line [HALVES];
  logic [HALVES-1:0]       present;
  logic [EGRESS_SLOTS-1:0] slot_drop;
  logic [EGRESS_SLOTS-1:0] slot_back;
  logic [EGRESS_SLOTS-1:0] slot_full;
  logic [EGRESS_SLOTS-1:0] release_slot;
  logic [HALVES-1:0]       write_half;

  for (genvar k = 0; k < HALVES; k++) begin : g_line
    logic              line_clk;
    logic [DATA_W-1:0] half_line;

    assign write_half[k] = in_valid && {in_slot, in_half} == (SLOT_W + 1)'(k);

    clk_gate u_gate (
      .clk      (clk),
      .enable   (write_half[k]),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      half_line <= in_data;
    end

    assign line[k] = half_line;
  end

  for (genvar s = 0; s < EGRESS_SLOTS; s++) begin : g_slot
    assign slot_full[s] = present[2*s] && present[2*s+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int s = 0; s < EGRESS_SLOTS; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (release_slot[s]) begin
            present[2*s+h] <= 1'b0;
          end else if (write_half[2*s+h]) begin
            present[2*s+h] <= 1'b1;
          end
        end
      end
    end
  end

  // DROPS AND LINE RETURNS
  // A stray's slot is released only after both halves are in, because the
  // top may hand the slot out again as soon as it sees the release.
  logic [TAG_BANKS-1:0]    mark;
  logic [EGRESS_SLOTS-1:0] data_release;
  logic [EGRESS_SLOTS-1:0] drop_release;
  logic [4:0]              back_count;

  assign mark = rh_drop | (rh_valid & rh_has_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_drop <= '0;
    end else begin
      for (int s = 0; s < EGRESS_SLOTS; s++) begin
        if (release_slot[s]) begin
          slot_drop[s] <= 1'b0;
        end
      end
      for (int b = 0; b < TAG_BANKS; b++) begin
        if (rh_drop[b]) begin
          slot_drop[rh_slot[b*SLOT_W +: SLOT_W]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TAG_BANKS; b++) begin
      if (mark[b]) begin
        slot_back[rh_slot[b*SLOT_W +: SLOT_W]] <= rh_line_back[b];
      end
    end
  end

  assign drop_release = slot_drop & slot_full;
  assign release_slot = data_release | drop_release;

  // Lines are counted from the registered release, one cycle after it. The
  // flag of a released slot cannot be marked again before the top has seen
  // the release.
  always_comb begin
    back_count = '0;
    for (int s = 0; s < EGRESS_SLOTS; s++) begin
      back_count = back_count + 5'(xb_slot_release[s] && slot_back[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_slot_release <= '0;
      lines_back <= '0;
    end else begin
      xb_slot_release <= release_slot;
      lines_back <= back_count;
    end
  end

  // BANK QUEUES
  // The head register of each bank is a merge candidate, or the arriving
  // header is when the queue is empty, so a header can go on the link in
  // the cycle after it is restored.
  logic [TAG_BANKS-1:0] take;
  logic [ENTRY_W-1:0]   candidate [TAG_BANKS];
  logic [TAG_BANKS-1:0] header_only;
  logic [TAG_BANKS-1:0] data_ready;
  logic                 header_unused;

  assign header_unused = ^rh_hdr;

  for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank
    logic                  arrive;
    logic [ENTRY_W-1:0]    arrive_entry;
    logic                  arrive_data;
    logic                  arrive_full;
    logic                  head_valid;
    logic [ENTRY_W-1:0]    head;
    logic                  head_data;
    logic                  head_full;
    logic [ENTRY_W-1:0]    body [BODY_DEPTH];
    logic [BODY_DEPTH-1:0] body_write;
    logic [BODY_DEPTH-1:0] body_read;
    logic [3:0]            body_count;
    logic                  body_busy;
    logic [ENTRY_W-1:0]    body_head;
    logic                  head_load;
    logic                  body_push;
    logic                  body_pop;
    logic [4:0]            occupancy;
    logic [3:0]            count_taken;
    logic [3:0]            count_kept;

    assign arrive = rh_valid[b] && !rh_drop[b];
    assign arrive_data = rh_has_data[b];
    assign arrive_entry = {rh_slot[b*SLOT_W +: SLOT_W], arrive_data, rh_hdr[b*CPL_HDR_W +: KEEP_W-1]};
    assign arrive_full = slot_full[rh_slot[b*SLOT_W +: SLOT_W]];
    assign head_data = head[CH_DATA_BIT];
    assign head_full = slot_full[head[KEEP_W +: SLOT_W]];
    assign body_busy = body_count != 4'd0;

    // Head and arrival are judged apart and chosen last, which keeps the
    // head flag off the slot lookup.
    assign candidate[b] = head_valid ? head : arrive_entry;
    assign data_ready[b] = head_valid ? (head_data && head_full) : (arrive && arrive_data && arrive_full);
    assign header_only[b] = head_valid ? !head_data : (arrive && !arrive_data);

    always_comb begin
      body_head = '0;
      for (int i = 0; i < BODY_DEPTH; i++) begin
        body_head = body_head | ({ENTRY_W{body_read[i]}} & body[i]);
      end
    end

    assign body_pop = head_valid && take[b] && body_busy;
    assign body_push = arrive && head_valid && (!take[b] || body_busy);
    assign head_load = head_valid ? (take[b] && (body_busy || arrive)) : (arrive && !take[b]);

    always_ff @(posedge clk) begin
      if (head_load) begin
        head <= (head_valid && body_busy) ? body_head : arrive_entry;
      end
    end

    // An entry is written at the write pointer whenever a header arrives
    // behind a valid head, which keeps the gate enable early. The pointer
    // moves only for a real push.
    for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_entry
      logic               entry_clk;
      logic [ENTRY_W-1:0] entry;

      clk_gate u_gate (
        .clk      (clk),
        .enable   (arrive && head_valid && body_write[i]),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= arrive_entry;
      end

      assign body[i] = entry;
    end

    assign occupancy = 5'(head_valid) + 5'(body_count);

    // The take is the latest input, so both counts are formed ahead of it.
    assign count_taken = body_busy ? body_count + 4'(arrive) - 4'd1 : 4'd0;
    assign count_kept = body_busy ? body_count + 4'(arrive) : 4'(arrive && head_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        body_count <= '0;
        body_write <= BODY_DEPTH'(1);
        body_read <= BODY_DEPTH'(1);
        egress_bank_ready[b] <= 1'b0;
      end else begin
        head_valid <= head_valid ? (!take[b] || body_busy || arrive) : (arrive && !take[b]);
        body_count <= take[b] ? count_taken : count_kept;
        if (body_push) begin
          body_write <= {body_write[BODY_DEPTH-2:0], body_write[BODY_DEPTH-1]};
        end
        if (body_pop) begin
          body_read <= {body_read[BODY_DEPTH-2:0], body_read[BODY_DEPTH-1]};
        end
        if (arrive && !take[b]) begin
          egress_bank_ready[b] <= occupancy < 5'(QUEUE_DEPTH - READY_FILL);
        end else if (take[b] && !arrive) begin
          egress_bank_ready[b] <= occupancy <= 5'(QUEUE_DEPTH - READY_FILL + 1);
        end else begin
          egress_bank_ready[b] <= occupancy <= 5'(QUEUE_DEPTH - READY_FILL);
        end
      end
    end
  end

  // MERGE DECISION
  logic                           stage_valid;
  logic [KEEP_W-1:0]              stage_header [TAG_BANKS];
  logic [HDR_SLOTS*TAG_BANKS-1:0] stage_source;
  logic [HALVES-1:0]              stage_half;
  logic                           stage_data;
  logic                           stage_sop;
  logic                           stage_eop;
  logic                           stage_clk;
  logic [TAG_BANKS-1:0]           data_pick;
  logic [TAG_BANKS-1:0]           header_pick;
  logic [BANK_W-1:0]              rotate;
  logic                           second_valid;
  logic [SLOT_W-1:0]              second_slot;
  logic                           first_data;
  logic [SLOT_W-1:0]              pick_slot;
  logic                           pick_two;
  logic                           beat_valid;
  logic                           advance;
  logic                           load;
  logic [2:0]                     position [TAG_BANKS];
  logic [TAG_BANKS-1:0]           slot_source [HDR_SLOTS];
  logic [HALVES-1:0]              half_select;

  always_comb begin
    logic found;
    logic [BANK_W-1:0] bank;
    data_pick = '0;
    found = 1'b0;
    for (int k = 0; k < TAG_BANKS; k++) begin
      bank = rotate + BANK_W'(k);
      if (!found && !second_valid && data_ready[bank]) begin
        data_pick[bank] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign first_data = |data_pick;

  always_comb begin
    pick_slot = '0;
    pick_two = 1'b0;
    for (int b = 0; b < TAG_BANKS; b++) begin
      if (data_pick[b]) begin
        pick_slot = candidate[b][KEEP_W +: SLOT_W];
        pick_two = candidate[b][CH_LEN_LSB +: 8] > 8'd64;
      end
    end
  end

  // Header-only completions fill the slots after the data header, in bank order.
  always_comb begin
    logic [2:0] next;
    next = 3'(first_data);
    for (int b = 0; b < TAG_BANKS; b++) begin
      position[b] = data_pick[b] ? 3'd0 : next;
      if (header_only[b]) begin
        next = next + 3'd1;
      end
    end
  end

  // With a slot for every bank, each header-only head fits in the beat.
  if (HDR_SLOTS >= TAG_BANKS) begin : g_all_fit
    assign header_pick = header_only;
  end else begin : g_limit
    for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank
      assign header_pick[b] = header_only[b] && int'(position[b]) < HDR_SLOTS;
    end
  end

  always_comb begin
    for (int j = 0; j < HDR_SLOTS; j++) begin
      for (int b = 0; b < TAG_BANKS; b++) begin
        slot_source[j][b] = (data_pick[b] || header_pick[b]) && int'(position[b]) == j;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < HALVES; k++) begin
      if (second_valid) begin
        half_select[k] = k == 2 * int'(second_slot) + 1;
      end else begin
        half_select[k] = first_data && k == 2 * int'(pick_slot);
      end
    end
  end

  assign beat_valid = second_valid || first_data || |header_only;
  assign load = !tl_cpl_valid || tl_cpl_ready;
  assign advance = !stage_valid || load;
  assign take = advance ? (data_pick | header_pick) : '0;

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      second_valid <= 1'b0;
      rotate <= '0;
    end else if (advance) begin
      stage_valid <= beat_valid;
      second_valid <= first_data && pick_two;
      for (int b = 0; b < TAG_BANKS; b++) begin
        if (data_pick[b]) begin
          rotate <= BANK_W'(b + 1);
        end
      end
    end
  end

  clk_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int b = 0; b < TAG_BANKS; b++) begin
      stage_header[b] <= candidate[b][KEEP_W-1:0];
    end
    stage_half <= half_select;
    stage_data <= second_valid || first_data;
    stage_sop <= first_data;
    stage_eop <= second_valid || (first_data && !pick_two);
    second_slot <= pick_slot;
  end

  // Bank b can reach header slot b + 1 at most, so only those selects are kept.
  for (genvar j = 0; j < HDR_SLOTS; j++) begin : g_source
    for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank
      if (j <= b + 1) begin : g_reach
        logic source;

        always_ff @(posedge stage_clk) begin
          source <= slot_source[j][b];
        end

        assign stage_source[j*TAG_BANKS+b] = source;
      end else begin : g_never
        assign stage_source[j*TAG_BANKS+b] = 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  logic                 out_load;
  logic [KEEP_W-1:0]    out_header [HDR_SLOTS];
  logic [KEEP_W-1:0]    slot_header [HDR_SLOTS];
  logic [DATA_W-1:0]    beat_data;
  logic                 header_clk;
  logic                 data_clk;

  assign out_load = load && stage_valid;

  always_comb begin
    for (int j = 0; j < HDR_SLOTS; j++) begin
      slot_header[j] = '0;
      for (int b = 0; b < TAG_BANKS; b++) begin
        slot_header[j] = slot_header[j] | ({KEEP_W{stage_source[j*TAG_BANKS+b]}} & stage_header[b]);
      end
    end
  end

  always_comb begin
    beat_data = '0;
    for (int k = 0; k < HALVES; k++) begin
      beat_data = beat_data | ({DATA_W{stage_half[k]}} & line[k]);
    end
  end

  for (genvar s = 0; s < EGRESS_SLOTS; s++) begin : g_release
    assign data_release[s] = out_load && stage_data && stage_eop && (stage_half[2*s] || stage_half[2*s+1]);
  end

  clk_gate u_header_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  clk_gate u_data_gate (
    .clk      (clk),
    .enable   (out_load && stage_data),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge header_clk) begin
    out_header <= slot_header;
  end

  always_ff @(posedge data_clk) begin
    tl_cpl_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_cpl_valid <= 1'b0;
      tl_cpl_hdr_valid <= '0;
      tl_cpl_data_valid <= 1'b0;
      tl_cpl_data_sop <= 1'b0;
      tl_cpl_data_eop <= 1'b0;
    end else if (load) begin
      tl_cpl_valid <= stage_valid;
      for (int j = 0; j < HDR_SLOTS; j++) begin
        tl_cpl_hdr_valid[j] <= stage_valid && |stage_source[j*TAG_BANKS +: TAG_BANKS];
      end
      tl_cpl_data_valid <= stage_valid && stage_data;
      tl_cpl_data_sop <= stage_valid && stage_sop;
      tl_cpl_data_eop <= stage_valid && stage_eop;
    end
  end

  for (genvar j = 0; j < HDR_SLOTS; j++) begin : g_link_header
    assign tl_cpl_hdr[j*CPL_HDR_W +: CPL_HDR_W] = {(CPL_HDR_W - KEEP_W)'(0), out_header[j]};
  end

endmodule
