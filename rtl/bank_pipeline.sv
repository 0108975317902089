// Resolve pipeline of one tag bank: tag-table read, byte-count update with forwarding, header restore and release.
module bank_pipeline
  import tatoosh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // QUEUE HEAD
  input  logic                  head_valid,
  input  logic [DISP_HDR_W-3:0] head_entry,
  input  logic                  egress_ready,
  output logic                  pop,

  // TAG STATE
  input  logic [63:0]           bank_in_use,        // by row
  output logic                  release_valid,
  output logic [5:0]            release_row,
  input  logic [5:0]            probe_row,
  output logic                  probe_hit,          // the row is in a stage
  output logic                  port_busy,          // a write-back may take the write port in the next cycle

  // ALLOCATION WRITE
  input  logic                  take,
  input  logic [5:0]            take_row,
  input  logic [15:0]           alloc_reqid,
  input  logic [9:0]            alloc_orig_tag,
  input  logic [6:0]            alloc_lowaddr,
  input  logic [12:0]           alloc_length,
  input  logic [2:0]            alloc_attr,
  input  logic                  alloc_is_read,

  // TAG TABLE BANK
  output logic                  table_read,
  output logic [5:0]            table_read_row,
  input  logic [63:0]           table_read_data,
  output logic                  table_write,
  output logic [5:0]            table_write_row,
  output logic [63:0]           table_write_data,

  // RESTORED HEADER
  output logic                  rh_valid,
  output logic [CPL_HDR_W-1:0]  rh_hdr,
  output logic                  rh_has_data,
  output logic [SLOT_W-1:0]     rh_slot,
  output logic                  rh_drop,
  output logic                  rh_line_back,

  // LINES AND STATUS
  output logic                  lines_back_valid,
  output logic [5:0]            lines_back_count,
  output logic                  stray_pulse,
  output logic                  error_pulse
);

  localparam int ENTRY_W = DISP_HDR_W - 2;
  localparam int COUNT_W = 13;

  // Queue entry: the dispatched header above the bank bits.
  localparam int QE_STATUS_LSB = DH_STATUS_LSB - 2;
  localparam int QE_LEN_LSB = DH_LEN_LSB - 2;
  localparam int QE_DATA_BIT = DH_DATA_BIT - 2;
  localparam int QE_SLOT_LSB = DH_SLOT_LSB - 2;

  // Tag-table entry. The count is kept as the bytes still expected, which is 0 for a write, and the
  // address as its low bits after those bytes, so the restored lower address is one subtraction.
  localparam int TE_REQID_LSB = 0;              // 16 bits
  localparam int TE_TAG_LSB = 16;               // 10 bits
  localparam int TE_ATTR_LSB = 26;              // 3 bits
  localparam int TE_END_LSB = 29;               // 7 bits, address plus bytes expected
  localparam int TE_LENGTH_LSB = 36;            // 13 bits
  localparam int TE_REMAIN_LSB = 49;            // 13 bits
  localparam int TE_READ_BIT = 62;

  // STAGE 1: TABLE READ
  logic               s1_valid;
  logic [ENTRY_W-1:0] s1_entry;
  logic [5:0]         s1_row;
  logic [7:0]         s1_len;
  logic [7:0]         s1_bytes;
  logic               s1_after_s2;
  logic               s1_after_s3;

  // STAGE 2: COUNT LOOP
  logic               s2_valid;
  logic [ENTRY_W-1:0] s2_entry;
  logic               s2_in_use;
  logic               s2_pick_s3;
  logic               s2_pick_s4;
  logic               s2_pick_table;
  logic               s2_claim;
  logic [5:0]         s2_row;
  logic [2:0]         s2_status;
  logic [7:0]         s2_len;
  logic [7:0]         s2_bytes;           // bytes counted, 0 without data

  logic [15:0]        table_reqid;
  logic [9:0]         table_tag;
  logic [2:0]         table_attr;
  logic [6:0]         table_end;
  logic [12:0]        table_length;
  logic [12:0]        table_remaining;
  logic               table_is_read;
  logic               unused_spare;

  logic [12:0]        remaining_before;
  logic               alive_before;
  logic [12:0]        remaining_after;
  logic               over;
  logic               done;
  logic               counted;
  logic               finished;
  logic [12:0]        byte_count;
  logic [6:0]         lowaddr_out;
  logic [6:0]         alloc_end;
  logic [6:0]         last_byte_low;
  logic               no_bytes;
  logic               lowaddr_zero;
  logic [62:0]        writeback_entry;
  logic [62:0]        alloc_entry;

  // STAGE 3: WRITE-BACK, RELEASE, RESTORED HEADER
  logic               s3_valid;
  logic               s3_over;
  logic               s3_alive;
  logic               s3_release;
  logic               s3_is_read;
  logic [5:0]         s3_row;
  logic [12:0]        s3_remaining_before;
  logic [12:0]        s3_remaining_new;
  logic [12:0]        s3_remaining_after;
  logic [7:0]         s3_line_bias;
  logic [15:0]        s3_reqid;
  logic [9:0]         s3_tag;
  logic [2:0]         s3_attr;
  logic [2:0]         s3_status;
  logic [12:0]        s3_byte_count;
  logic [6:0]         s3_lowaddr;
  logic [7:0]         s3_len;
  logic [5:0]         write_row;
  logic [62:0]        write_entry;
  logic [5:0]         lines_unused;
  logic [6:0]         unused_line_offset;

  // STAGE 4: LAST FORWARDING TAP
  logic [12:0]        s4_remaining;
  logic               s4_alive;

  // ISSUE
  assign pop = head_valid && egress_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry <= head_entry;
  end

  // STAGE 1
  assign s1_row = s1_entry[5:0];
  assign s1_len = s1_entry[QE_LEN_LSB +: 8];

  // A header-only completion counts no bytes, whatever its length field says, and the restored
  // header still carries that field.
  assign s1_bytes = s1_entry[QE_DATA_BIT] ? s1_len : 8'd0;

  assign table_read = s1_valid;
  assign table_read_row = s1_row;

  // A header without bytes never changes the count, so it leaves the write port to an allocation.
  assign port_busy = s1_valid && (s1_bytes != 8'd0);

  // Forwarding selects are found here, one cycle ahead of the loop.
  assign s1_after_s2 = s2_valid && (s2_row == s1_row);
  assign s1_after_s3 = s3_valid && (s3_row == s1_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_claim <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_claim <= port_busy;
    end
  end

  always_ff @(posedge clk) begin
    s2_entry <= s1_entry;
    s2_bytes <= s1_bytes;
    s2_in_use <= bank_in_use[s1_row];
    s2_pick_s3 <= s1_after_s2;
    s2_pick_s4 <= !s1_after_s2 && s1_after_s3;
    s2_pick_table <= !s1_after_s2 && !s1_after_s3;
  end

  // STAGE 2
  assign s2_row = s2_entry[5:0];
  assign s2_status = s2_entry[QE_STATUS_LSB +: 3];
  assign s2_len = s2_entry[QE_LEN_LSB +: 8];

  assign table_reqid = table_read_data[TE_REQID_LSB +: 16];
  assign table_tag = table_read_data[TE_TAG_LSB +: 10];
  assign table_attr = table_read_data[TE_ATTR_LSB +: 3];
  assign table_end = table_read_data[TE_END_LSB +: 7];
  assign table_length = table_read_data[TE_LENGTH_LSB +: COUNT_W];
  assign table_remaining = table_read_data[TE_REMAIN_LSB +: COUNT_W];
  assign table_is_read = table_read_data[TE_READ_BIT];
  assign unused_spare = table_read_data[63];

  // Count loop
  // The table row was read on the edge that wrote the stage-4 update, so stages 3 and 4 are forwarded.
  assign remaining_before = ({COUNT_W{s2_pick_s3}} & s3_remaining_after)
                          | ({COUNT_W{s2_pick_s4}} & s4_remaining)
                          | ({COUNT_W{s2_pick_table}} & table_remaining);
  assign alive_before = (s2_pick_s3 && s3_alive) || (s2_pick_s4 && s4_alive) || (s2_pick_table && s2_in_use);

  assign {over, remaining_after} = {1'b0, remaining_before} - {6'd0, s2_bytes};
  assign done = remaining_before == {5'd0, s2_bytes};
  assign counted = alive_before && !over;
  assign finished = counted && (done || (s2_status != 3'd0));

  // Restore
  assign byte_count = table_is_read ? remaining_before : table_length;
  assign lowaddr_out = table_end - remaining_before[6:0];

  // Unused lines at release: the 128-byte boundaries between the last byte counted and the last byte of the read.
  assign last_byte_low = table_end - 7'd1;
  assign no_bytes = (remaining_before == table_length) && (s2_bytes == 8'd0);
  assign lowaddr_zero = table_end == table_length[6:0];

  // Entries
  assign alloc_end = alloc_is_read ? (alloc_lowaddr + alloc_length[6:0]) : alloc_lowaddr;
  assign writeback_entry = {table_is_read, remaining_after, table_length, table_end, table_attr, table_tag, table_reqid};
  assign alloc_entry = {alloc_is_read, alloc_is_read ? alloc_length : 13'd0, alloc_length, alloc_end, alloc_attr, alloc_orig_tag, alloc_reqid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_release <= 1'b0;
      rh_valid <= 1'b0;
      rh_drop <= 1'b0;
      rh_line_back <= 1'b0;
      stray_pulse <= 1'b0;
      error_pulse <= 1'b0;
      table_write <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_release <= s2_valid && finished;
      rh_valid <= s2_valid && counted;
      rh_drop <= s2_valid && !counted && s2_entry[QE_DATA_BIT];
      rh_line_back <= s2_valid && counted && s2_entry[QE_DATA_BIT] && (s2_len != 8'd0);
      stray_pulse <= s2_valid && !counted;
      error_pulse <= s2_valid && counted && (s2_status != 3'd0);
      table_write <= s2_claim ? counted : take;
    end
  end

  always_ff @(posedge clk) begin
    s3_over <= over;
    s3_alive <= alive_before && !finished;
    s3_is_read <= table_is_read;
    s3_row <= s2_row;
    s3_remaining_before <= remaining_before;
    s3_remaining_new <= remaining_after;
    s3_line_bias <= {no_bytes && !lowaddr_zero, ~last_byte_low};
    s3_reqid <= table_reqid;
    s3_tag <= table_tag;
    s3_attr <= table_attr;
    s3_status <= s2_status;
    s3_byte_count <= byte_count;
    s3_lowaddr <= lowaddr_out;
    s3_len <= s2_len;
    rh_has_data <= s2_entry[QE_DATA_BIT];
    rh_slot <= s2_entry[QE_SLOT_LSB +: SLOT_W];
    write_row <= s2_claim ? s2_row : take_row;
    write_entry <= s2_claim ? writeback_entry : alloc_entry;
  end

  // STAGE 3
  assign table_write_row = write_row;
  assign table_write_data = {1'b0, write_entry};

  // An over-length stray keeps the count it read.
  assign s3_remaining_after = s3_over ? s3_remaining_before : s3_remaining_new;

  assign release_valid = s3_release;
  assign release_row = s3_row;

  always_comb begin
    rh_hdr = '0;
    rh_hdr[CH_REQID_LSB +: 16] = s3_reqid;
    rh_hdr[CH_TAG_LSB +: 10] = s3_tag;
    rh_hdr[CH_STATUS_LSB +: 3] = s3_status;
    rh_hdr[CH_COUNT_LSB +: COUNT_W] = s3_byte_count;
    rh_hdr[CH_LOWADDR_LSB +: 7] = s3_lowaddr;
    rh_hdr[CH_LEN_LSB +: 8] = s3_len;
    rh_hdr[CH_ATTR_LSB +: 3] = s3_attr;
    rh_hdr[CH_DATA_BIT] = rh_has_data;
  end

  assign {lines_unused, unused_line_offset} = s3_remaining_after + {5'd0, s3_line_bias};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_back_valid <= 1'b0;
    end else begin
      lines_back_valid <= s3_release && s3_is_read;
    end
  end

  always_ff @(posedge clk) begin
    s4_remaining <= s3_remaining_after;
    s4_alive <= s3_alive;
    lines_back_count <= lines_unused;
  end

  // ROW PROBE
  assign probe_hit = (s1_valid && (s1_row == probe_row))
                  || (s2_valid && (s2_row == probe_row))
                  || (s3_valid && (s3_row == probe_row));

endmodule
