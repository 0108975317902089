// Read crossbar: bank scheduling of landed lines and half-line push to each partition's egress slot.
module read_xbar
  import tatoosh_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic                            clk_core,
  input  logic                            rst_core_n,
  input  logic                            scan_en,

  // READ REQUESTS FROM THE LANDING
  input  logic [3:0]                      read_push,
  input  logic [4*LINE_IDX_W-1:0]         read_line,
  input  logic [4*SLOT_W-1:0]             read_slot,
  output logic [BUFFER_GROUPS-1:0]        group_waiting,
  output logic [1:0]                      line_release,          // port r serves partitions 2r and 2r+1
  output logic [2*LINE_IDX_W-1:0]         line_release_index,

  // LINE WRITE OF THE LANDING
  input  logic                            write_valid,
  input  logic [1:0]                      write_group,

  // BANK READS
  output logic [4*8-1:0]                  read_bank,             // [8p + 2g + h]: partition p reads group g, half h
  output logic [4*4-1:0]                  read_ahead,            // [4p+q]: partition q goes before p
  output logic [4*8-1:0]                  read_row,
  input  logic [32*128-1:0]               bank_data,

  // PUSH TO THE PARTITIONS
  output logic [3:0]                      xb_valid,              // u_port<n>.xb_valid at [n]
  output logic [4*SLOT_W-1:0]             xb_slot,               // at [4n +: 4]
  output logic [3:0]                      xb_half,               // at [n]
  output logic [4*DATA_W-1:0]             xb_data                // at [512n +: 512]
);

  localparam int PENDING = EGRESS_SLOTS;                         // lines waiting behind the current one
  localparam int PTR_W = $clog2(PENDING);
  localparam int ENTRY_W = LINE_IDX_W + SLOT_W;

  // PENDING LINES
  logic [PTR_W-1:0]        pending_head [4];
  logic [PTR_W-1:0]        pending_second [4];                   // pending_head + 1
  logic [PTR_W-1:0]        pending_tail [4];
  logic [PTR_W:0]          pending_count [4];

  // CURRENT LINE OF EACH PARTITION
  logic [3:0]              current_valid;
  logic [LINE_IDX_W-1:0]   current_line [4];
  logic [SLOT_W-1:0]       current_slot [4];
  logic [1:0]              current_done [4];                     // halves already read
  logic [3:0]              current_lost;                         // lost its bank last cycle
  logic [7:0]              current_bank [4];                     // one-hot {group, half} of the request, 0 when idle
  logic [BUFFER_GROUPS-1:0] group_if_load [4];                   // group of the current line after a load
  logic [BUFFER_GROUPS-1:0] group_if_hold [4];
  logic [BUFFER_GROUPS-1:0] wait_if_load [4];                    // group of the line behind the current one
  logic [BUFFER_GROUPS-1:0] wait_if_hold [4];
  logic [BUFFER_GROUPS-1:0] group_next;

  // LINE RELEASE
  logic [3:0]              release_waiting;
  logic [LINE_IDX_W-1:0]   release_line [4];

  // ARBITRATION
  logic                    bank_write_valid;                     // line write the banks take this cycle
  logic [1:0]              bank_write_group;
  logic [1:0]              turn;
  logic [5:0]              lower_first;                          // per pair of partitions
  logic [3:0]              ahead [4];                            // ahead[p][q]: q goes before p
  logic [3:0]              request;
  logic [3:0]              request_half;
  logic [2:0]              resource [4];
  logic [3:0]              same_bank [4];                        // same_bank[p][q]: p and q want one bank
  logic [3:0]              grant;
  logic [3:0]              finish;
  logic [3:0]              load_current;

  // READ PIPELINE CONTROL
  logic [3:0]              issue_valid;
  logic [2:0]              issue_bank [4];                       // {group, half}
  logic [SLOT_W-1:0]       issue_slot [4];
  logic [3:0]              access_valid;
  logic [2:0]              access_bank [4];
  logic [SLOT_W-1:0]       access_slot [4];
  logic [3:0]              output_valid;
  logic [3:0]              output_half;
  logic [SLOT_W-1:0]       output_slot [4];

  // DATA STAGES
  logic [127:0]            select_data [4][4];                   // [partition][cluster]
  logic [DATA_W-1:0]       near_data_n [4];                      // by the clusters, stored inverted
  logic [3:0]              transport_valid;
  logic [SLOT_W-1:0]       transport_slot [4];
  logic [3:0]              transport_half;
  logic [DATA_W-1:0]       transport_data [4];
  logic [4*DATA_W-1:0]     xb_data_n;                            // stored inverted, so the pins need no inverter

  // REQUESTS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = current_valid[p];
      if (current_done[p] == 2'b00) begin
        request_half[p] = current_lost[p];
      end else begin
        request_half[p] = current_done[p][0];
      end
      resource[p] = {current_line[p][1:0], request_half[p]};
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        same_bank[p][q] = (current_bank[p] & current_bank[q]) != '0;
      end
    end
  end

  // BANK WRITE
  // The clusters register the landing's write before their banks, and this copy
  // follows them so the grant sees the write in the cycle the banks take it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bank_write_valid <= 1'b0;
    end else begin
      bank_write_valid <= write_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    bank_write_group <= write_group;
  end

  // GRANTS
  // A partition gives way to a higher-ranked one on the same group and half, and every read
  // gives way to the line write of this cycle in its group. Each bank finds the same winner
  // from the requests and gives the write priority itself, so the grant stays off the bank path.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant[p] = request[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && ahead[p][q] && same_bank[p][q]) begin
          grant[p] = 1'b0;
        end
      end
      if (bank_write_valid && bank_write_group == current_line[p][1:0]) begin
        grant[p] = 1'b0;
      end
      finish[p] = grant[p] && current_done[p] != 2'b00;
      load_current[p] = !current_valid[p] || finish[p];
    end
  end

  // BANK READ REQUESTS
  // The banks see each request as a one-hot register, so that their
  // arbitration needs no compare behind the wire.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_bank[8*p +: 8] = current_bank[p];
      read_ahead[4*p +: 4] = ahead[p];
      read_row[8*p +: 8] = current_line[p][LINE_IDX_W-1:2];
    end
  end

  // The banks take a landing write one cycle after the landing picks its group, so the landing
  // is shown every group that can be read in that later cycle: the lines current in the next
  // cycle and the line that waits behind each. A write into the group of a line that starts on
  // that edge would hold back its first half, and a streaming link would lose the beat. The
  // line the landing has just pushed is left to the landing, which keeps its last group.
  // Both outcomes are prepared from registers, so the grant only selects at the end.
  always_comb begin
    group_next = '0;
    for (int p = 0; p < 4; p++) begin
      group_next = group_next | (load_current[p] ? group_if_load[p] | wait_if_load[p]
                                                 : group_if_hold[p] | wait_if_hold[p]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      group_waiting <= '0;
    end else begin
      group_waiting <= group_next;
    end
  end

  // TURN
  // The order of the partitions rotates every cycle, and the matrix of who goes first is kept
  // in registers to keep the rank arithmetic out of the grant.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      turn <= '0;
      lower_first <= '1;
    end else begin
      turn <= turn + 2'd1;
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          lower_first[pair(a, b)] <= 2'(a) - turn - 2'd1 < 2'(b) - turn - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (q < p) begin
          ahead[p][q] = lower_first[pair(q, p)];
        end else if (q > p) begin
          ahead[p][q] = !lower_first[pair(p, q)];
        end else begin
          ahead[p][q] = 1'b0;
        end
      end
    end
  end

  function automatic int pair(input int a, input int b);
    pair = a == 0 ? b - 1 : a + b;
  endfunction

  // CURRENT LINES AND PENDING QUEUES
  // Both outcomes of the grant are prepared from registers, so the grant only selects at the end.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic                     pending_empty;
    logic [ENTRY_W-1:0]       push_entry;
    logic [ENTRY_W-1:0]       next_entry;
    logic [PTR_W:0]           count_if_load;
    logic [PTR_W:0]           count_if_hold;
    logic [PTR_W-1:0]         tail_if_load;
    logic [PTR_W-1:0]         tail_if_hold;
    logic [PTR_W-1:0]         head_if_load;
    logic [1:0]               wait_group_load;
    logic [1:0]               wait_group_hold;
    logic                     valid_next;
    logic [1:0]               done_next;
    logic                     lost_next;
    logic [1:0]               group_after;
    logic                     half_next;
    logic [PENDING-1:0]       entry_clock;
    logic [ENTRY_W-1:0]       pending [PENDING];

    always_comb begin
      pending_empty = pending_count[p] == '0;
      push_entry = {read_slot[SLOT_W*p +: SLOT_W], read_line[LINE_IDX_W*p +: LINE_IDX_W]};
      next_entry = pending_empty ? push_entry : pending[pending_head[p]];
      count_if_hold = pending_count[p] + (PTR_W+1)'(read_push[p]);
      count_if_load = pending_empty ? '0 : count_if_hold - 1'b1;
      tail_if_hold = pending_tail[p] + PTR_W'(read_push[p]);
      tail_if_load = pending_empty ? pending_tail[p] : tail_if_hold;
      head_if_load = pending_empty ? pending_head[p] : pending_second[p];
      group_if_load[p] = (!pending_empty || read_push[p]) ? BUFFER_GROUPS'(1) << next_entry[1:0] : '0;
      group_if_hold[p] = current_valid[p] ? BUFFER_GROUPS'(1) << current_line[p][1:0] : '0;
    end

    // The line behind the current one: after a load the second pending entry, or the push when
    // only one waits; otherwise the first pending entry, or the push when none waits.
    always_comb begin
      wait_group_load = pending_count[p] == (PTR_W+1)'(1) ? push_entry[1:0] : pending[pending_second[p]][1:0];
      wait_group_hold = pending_empty ? push_entry[1:0] : pending[pending_head[p]][1:0];
      wait_if_load[p] = pending_count[p] > (PTR_W+1)'(1) || (pending_count[p] == (PTR_W+1)'(1) && read_push[p])
                        ? BUFFER_GROUPS'(1) << wait_group_load : '0;
      wait_if_hold[p] = !pending_empty || read_push[p] ? BUFFER_GROUPS'(1) << wait_group_hold : '0;
    end

    // NEXT REQUEST
    always_comb begin
      lost_next = current_valid[p] && !grant[p] && !current_lost[p];
      if (load_current[p]) begin
        valid_next = !pending_empty || read_push[p];
        done_next = '0;
        group_after = next_entry[1:0];
      end else begin
        valid_next = current_valid[p];
        done_next = grant[p] ? current_done[p] | (2'b01 << request_half[p]) : current_done[p];
        group_after = current_line[p][1:0];
      end
      half_next = done_next == 2'b00 ? lost_next : done_next[0];
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        current_valid[p] <= 1'b0;
        current_done[p] <= '0;
        current_lost[p] <= 1'b0;
        current_bank[p] <= '0;
        pending_head[p] <= '0;
        pending_second[p] <= PTR_W'(1);
        pending_tail[p] <= '0;
        pending_count[p] <= '0;
      end else begin
        current_valid[p] <= valid_next;
        current_done[p] <= done_next;
        current_lost[p] <= lost_next;
        current_bank[p] <= valid_next ? 8'b1 << {group_after, half_next} : '0;
        if (load_current[p]) begin
          pending_head[p] <= head_if_load;
          pending_second[p] <= head_if_load + 1'b1;
          pending_tail[p] <= tail_if_load;
          pending_count[p] <= count_if_load;
        end else begin
          pending_tail[p] <= tail_if_hold;
          pending_count[p] <= count_if_hold;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (load_current[p]) begin
        {current_slot[p], current_line[p]} <= next_entry;
      end
    end

    // The tail entry takes every push, and the tail moves only when the current line did not take it.
    for (genvar e = 0; e < PENDING; e++) begin : g_entry
      logic [ENTRY_W-1:0]     entry;

      clk_gate u_entry_gate (
        .clk      (clk_core),
        .enable   (read_push[p] && pending_tail[p] == PTR_W'(e)),
        .scan_en  (scan_en),
        .gated_clk(entry_clock[e])
      );

      always_ff @(posedge entry_clock[e]) begin
        entry <= push_entry;
      end

      assign pending[e] = entry;
    end
  end

  // LINE RELEASE
  // Two release ports, each shared by a pair of partitions. A partition finishes a line at most
  // every second cycle, so one waiting release per partition is enough.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_waiting <= '0;
      line_release <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic serve_high;
        serve_high = release_waiting[2*r + 1] && (turn[0] || !release_waiting[2*r]);
        line_release[r] <= release_waiting[2*r +: 2] != '0;
        for (int i = 0; i < 2; i++) begin
          if (finish[2*r + i]) begin
            release_waiting[2*r + i] <= 1'b1;
          end else if (serve_high == (i == 1)) begin
            release_waiting[2*r + i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (finish[p]) begin
        release_line[p] <= current_line[p];
      end
    end
    for (int r = 0; r < 2; r++) begin
      if (release_waiting[2*r + 1] && (turn[0] || !release_waiting[2*r])) begin
        line_release_index[LINE_IDX_W*r +: LINE_IDX_W] <= release_line[2*r + 1];
      end else begin
        line_release_index[LINE_IDX_W*r +: LINE_IDX_W] <= release_line[2*r];
      end
    end
  end

  // READ PIPELINE CONTROL
  // The bank registers are loaded with the grant and the banks read on the next edge, so the
  // select of the SRAM outputs runs from the second control stage.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issue_valid <= '0;
      access_valid <= '0;
      output_valid <= '0;
    end else begin
      issue_valid <= grant;
      access_valid <= issue_valid;
      output_valid <= access_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      issue_bank[p] <= resource[p];
      issue_slot[p] <= current_slot[p];
      access_bank[p] <= issue_bank[p];
      access_slot[p] <= issue_slot[p];
      output_half[p] <= access_bank[p][0];
      output_slot[p] <= access_slot[p];
    end
  end

  // CLUSTER SELECT AND TRANSPORT
  // Cluster k holds slices k and k+4 of every group, so each partition picks one of the eight
  // banks of each cluster. Each stream of each cluster has its own one-hot select register
  // beside the cluster, so no select drives more than its own 128 bits. These copies hold the
  // same value and must be kept apart by synthesis. The select takes the SRAM outputs into the
  // first transport register beside the cluster, and two more registers carry the line across
  // the die to the partition port.
  for (genvar p = 0; p < 4; p++) begin : g_stream
    for (genvar k = 0; k < 4; k++) begin : g_cluster
      logic [7:0] select_q;                                      // one-hot bank of the cluster

      always_ff @(posedge clk_core) begin
        select_q <= 8'b1 << issue_bank[p];
      end

      always_comb begin
        select_data[p][k] = '0;
        for (int b = 0; b < 8; b++) begin
          select_data[p][k] = select_data[p][k] | (bank_data[(8*(b/2) + 4*(b%2) + k)*128 +: 128] & {128{select_q[b]}});
        end
      end
    end
  end

  // The port register takes no reset of its own. It follows transport_valid, which is
  // reset, so it is low from the second edge of the reset, and the far reset net stays
  // off the pins.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= output_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    xb_valid <= transport_valid;
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      near_data_n[p] <= ~{select_data[p][3], select_data[p][2], select_data[p][1], select_data[p][0]};
      transport_slot[p] <= output_slot[p];
      transport_half[p] <= output_half[p];
      transport_data[p] <= ~near_data_n[p];
      xb_slot[SLOT_W*p +: SLOT_W] <= transport_slot[p];
      xb_half[p] <= transport_half[p];
      xb_data_n[DATA_W*p +: DATA_W] <= ~transport_data[p];
    end
  end

  assign xb_data = ~xb_data_n;

endmodule
