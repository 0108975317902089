// Completion resolve of one partition: bank queues, tag table, tag free list and the four bank pipelines.
module cpl_resolve
  import tatoosh_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // DISPATCHED HEADERS
  input  logic [HDR_SLOTS-1:0]            lane_valid,
  input  logic [HDR_SLOTS*DISP_HDR_W-1:0] lane_hdr,
  output logic [TAG_BANKS-1:0]            bank_pop,

  // TAG ALLOCATION
  output logic                            alloc_available,
  output logic [7:0]                      alloc_tag,
  input  logic                            alloc_take,
  input  logic [15:0]                     alloc_reqid,
  input  logic [9:0]                      alloc_orig_tag,
  input  logic [6:0]                      alloc_lowaddr,
  input  logic [12:0]                     alloc_length,
  input  logic [2:0]                      alloc_attr,
  input  logic                            alloc_is_read,

  // RESTORED HEADERS TO THE EGRESS
  output logic [TAG_BANKS-1:0]            rh_valid,
  output logic [TAG_BANKS*CPL_HDR_W-1:0]  rh_hdr,
  output logic [TAG_BANKS-1:0]            rh_has_data,
  output logic [TAG_BANKS*SLOT_W-1:0]     rh_slot,
  output logic [TAG_BANKS-1:0]            rh_drop,
  output logic [TAG_BANKS-1:0]            rh_line_back,
  input  logic [TAG_BANKS-1:0]            egress_bank_ready,

  // UNUSED LINES TO THE CREDIT UNIT
  output logic [TAG_BANKS-1:0]            lines_back_valid,
  output logic [TAG_BANKS*6-1:0]          lines_back_count,

  // STATUS
  output logic [TAG_BANKS-1:0]            stray_pulse,
  output logic [TAG_BANKS-1:0]            error_pulse,
  output logic [8:0]                      tags_in_use
);

  logic [TAG_BANKS-1:0]           bank_take;
  logic [TAG_BANKS*6-1:0]         take_row;
  logic [TAG_BANKS*6-1:0]         candidate_row;
  logic [TAG_BANKS-1:0]           candidate_held;
  logic [TAG_BANKS-1:0]           port_busy;
  logic [TAG_BANKS-1:0]           release_valid;
  logic [TAG_BANKS*6-1:0]         release_row;
  logic [PORT_TAGS-1:0]           in_use;

  logic [TAG_BANKS-1:0]           table_read;
  logic [TAG_BANKS*6-1:0]         table_read_row;
  logic [TAG_BANKS*64-1:0]        table_read_data;
  logic [TAG_BANKS-1:0]           table_write;
  logic [TAG_BANKS*6-1:0]         table_write_row;
  logic [TAG_BANKS*64-1:0]        table_write_data;

  // FREE LIST
  tag_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_available(alloc_available),
    .alloc_tag      (alloc_tag),
    .alloc_take     (alloc_take),
    .bank_take      (bank_take),
    .take_row       (take_row),
    .candidate_row  (candidate_row),
    .candidate_held (candidate_held),
    .port_busy      (port_busy),
    .release_valid  (release_valid),
    .release_row    (release_row),
    .in_use         (in_use),
    .tags_in_use    (tags_in_use)
  );

  // TAG TABLE
  tag_table u_table (
    .clk       (clk),
    .read      (table_read),
    .read_row  (table_read_row),
    .read_data (table_read_data),
    .write     (table_write),
    .write_row (table_write_row),
    .write_data(table_write_data)
  );

  // BANK QUEUES AND PIPELINES
  for (genvar b = 0; b < TAG_BANKS; b++) begin : g_bank
    logic                  head_valid;
    logic [DISP_HDR_W-3:0] head_entry;
    logic                  queue_hit;
    logic                  stage_hit;
    logic [63:0]           bank_in_use;

    for (genvar r = 0; r < PORT_TAGS / TAG_BANKS; r++) begin : g_row
      assign bank_in_use[r] = in_use[r*TAG_BANKS+b];
    end

    bank_queue #(
      .BANK(b)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .lane_valid(lane_valid),
      .lane_hdr  (lane_hdr),
      .pop       (bank_pop[b]),
      .head_valid(head_valid),
      .head_entry(head_entry),
      .probe_row (candidate_row[b*6 +: 6]),
      .probe_hit (queue_hit)
    );

    bank_pipeline u_pipeline (
      .clk             (clk),
      .rst_n           (rst_n),
      .head_valid      (head_valid),
      .head_entry      (head_entry),
      .egress_ready    (egress_bank_ready[b]),
      .pop             (bank_pop[b]),
      .bank_in_use     (bank_in_use),
      .release_valid   (release_valid[b]),
      .release_row     (release_row[b*6 +: 6]),
      .probe_row       (candidate_row[b*6 +: 6]),
      .probe_hit       (stage_hit),
      .port_busy       (port_busy[b]),
      .take            (bank_take[b]),
      .take_row        (take_row[b*6 +: 6]),
      .alloc_reqid     (alloc_reqid),
      .alloc_orig_tag  (alloc_orig_tag),
      .alloc_lowaddr   (alloc_lowaddr),
      .alloc_length    (alloc_length),
      .alloc_attr      (alloc_attr),
      .alloc_is_read   (alloc_is_read),
      .table_read      (table_read[b]),
      .table_read_row  (table_read_row[b*6 +: 6]),
      .table_read_data (table_read_data[b*64 +: 64]),
      .table_write     (table_write[b]),
      .table_write_row (table_write_row[b*6 +: 6]),
      .table_write_data(table_write_data[b*64 +: 64]),
      .rh_valid        (rh_valid[b]),
      .rh_hdr          (rh_hdr[b*CPL_HDR_W +: CPL_HDR_W]),
      .rh_has_data     (rh_has_data[b]),
      .rh_slot         (rh_slot[b*SLOT_W +: SLOT_W]),
      .rh_drop         (rh_drop[b]),
      .rh_line_back    (rh_line_back[b]),
      .lines_back_valid(lines_back_valid[b]),
      .lines_back_count(lines_back_count[b*6 +: 6]),
      .stray_pulse     (stray_pulse[b]),
      .error_pulse     (error_pulse[b])
    );

    assign candidate_held[b] = queue_hit || stage_hit;
  end

endmodule
