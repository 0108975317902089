// Header queue of one tag bank, written from every dispatch lane in lane order.
module bank_queue
  import tatoosh_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [HDR_SLOTS-1:0]            lane_valid,
  input  logic [HDR_SLOTS*DISP_HDR_W-1:0] lane_hdr,
  input  logic                            pop,
  output logic                            head_valid,
  output logic [DISP_HDR_W-3:0]           head_entry,   // dispatched header without the bank bits
  input  logic [5:0]                      probe_row,
  output logic                            probe_hit     // the row is queued or arriving
);

  localparam int ENTRY_W = DISP_HDR_W - 2;
  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [1:0] BANK_BITS = BANK[1:0];

  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]     entry_valid;
  logic [DEPTH-1:0]     write_slot;       // one-hot
  logic [PTR_W-1:0]     read_ptr;

  logic [HDR_SLOTS-1:0] lane_hit;
  logic [ENTRY_W-1:0]   lane_entry [HDR_SLOTS];
  logic [DEPTH-1:0]     lane_target [HDR_SLOTS];
  logic [DEPTH-1:0]     write_slot_next;
  logic [HDR_SLOTS-1:0] lane_select [DEPTH];
  logic [DEPTH-1:0]     entry_load;
  logic                 arriving;
  logic [DEPTH-1:0]     entry_pop;
  logic [DEPTH-1:0]     entry_row_hit;
  logic [HDR_SLOTS-1:0] lane_row_hit;

  // LANE PLACEMENT
  // A lane's header goes behind the hits of the lower lanes of the same cycle. The write slot is one-hot
  // and turns by one place at every hit, so each lane costs one mux level.
  always_comb begin
    write_slot_next = write_slot;
    for (int i = 0; i < HDR_SLOTS; i++) begin
      lane_hit[i] = lane_valid[i] && (lane_hdr[i*DISP_HDR_W+DH_TAG_LSB +: 2] == BANK_BITS);
      lane_entry[i] = lane_hdr[i*DISP_HDR_W+2 +: ENTRY_W];
      lane_target[i] = write_slot_next;
      if (lane_hit[i]) begin
        write_slot_next = {write_slot_next[DEPTH-2:0], write_slot_next[DEPTH-1]};
      end
    end
  end

  assign arriving = |lane_hit;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      for (int i = 0; i < HDR_SLOTS; i++) begin
        lane_select[k][i] = lane_hit[i] && lane_target[i][k];
      end
      entry_load[k] = |lane_select[k];
      entry_pop[k] = pop && (read_ptr == PTR_W'(k));
    end
  end

  // ENTRIES
  // Each entry has its own clock gate, so the four-lane select needs no hold path. Every free entry is
  // clocked when a header of this bank arrives, because the gate enable is then ready before the lane
  // placement is. A free entry that no lane selects loads zero.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_next;
    logic [ENTRY_W-1:0] entry_held;

    clk_gate u_gate (
      .clk      (clk),
      .enable   (!entry_valid[k] && arriving),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_comb begin
      entry_next = '0;
      for (int i = 0; i < HDR_SLOTS; i++) begin
        entry_next = entry_next | ({ENTRY_W{lane_select[k][i]}} & lane_entry[i]);
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_held <= entry_next;
    end

    assign entry[k] = entry_held;
  end

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_slot <= DEPTH'(1);
      read_ptr <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_pop) | entry_load;
      write_slot <= write_slot_next;
      read_ptr <= read_ptr + PTR_W'(pop);
    end
  end

  // HEAD
  assign head_valid = entry_valid[read_ptr];
  assign head_entry = entry[read_ptr];

  // ROW PROBE
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_row_hit[k] = entry_valid[k] && (entry[k][5:0] == probe_row);
    end
    for (int i = 0; i < HDR_SLOTS; i++) begin
      lane_row_hit[i] = lane_hit[i] && (lane_entry[i][5:0] == probe_row);
    end
  end

  assign probe_hit = |entry_row_hit || |lane_row_hit;

endmodule
