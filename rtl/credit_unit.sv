// Fabric transmit credits and the UIO completion line pool of one partition.
module credit_unit
  import tatoosh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CREDIT PACKETS FROM THE RING NODE
  input  logic        packet_toggle,          // flips once for every credit packet
  input  logic        packet_pool,            // 0 posted, 1 UIO request
  input  logic [11:0] packet_limit,
  input  logic [11:0] packet_received,

  // SENDS
  input  logic [1:0]  posted_taken,           // beats sent this cycle
  input  logic [1:0]  uio_taken,
  input  logic        lines_take,             // a read takes its lines this cycle
  input  logic [5:0]  lines_need,
  output logic        posted_one,             // at least one posted beat may go
  output logic        posted_two,
  output logic        uio_one,
  output logic        uio_two,
  output logic [7:0]  lines_free,

  // LINES BACK
  input  logic [TAG_BANKS-1:0]   lines_back_valid,
  input  logic [TAG_BANKS*6-1:0] lines_back_count,
  input  logic [4:0]             egress_lines_back
);

  localparam int QUIET_CYCLES_LOG2 = 7;      // 128 core cycles are 32 ring cycles

  logic                       toggle_capture;
  logic                       pool_capture;
  logic [11:0]                limit_capture;
  logic [11:0]                received_capture;
  logic                       toggle_seen;
  logic                       packet_new;
  logic [QUIET_CYCLES_LOG2:0] quiet_count;
  logic                       quiet;
  logic                       posted_packet;
  logic                       uio_packet;

  logic [11:0] posted_sent;
  logic [11:0] posted_avail;
  logic        posted_loaded;
  logic [11:0] uio_sent;
  logic [11:0] uio_avail;
  logic        uio_loaded;
  logic [11:0] posted_sent_next;
  logic [11:0] posted_avail_next;
  logic [11:0] posted_fresh;
  logic [11:0] posted_fresh_next;
  logic [11:0] uio_sent_next;
  logic [11:0] uio_avail_next;
  logic [11:0] uio_fresh;
  logic [11:0] uio_fresh_next;

  // RING CROSSING
  // The ring node holds a packet for at least one ring cycle, so these
  // registers take it on the next core edge as a single-cycle path.
  always_ff @(posedge clk) begin
    toggle_capture <= packet_toggle;
    pool_capture <= packet_pool;
    limit_capture <= packet_limit;
    received_capture <= packet_received;
  end

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_capture;
  end

  assign packet_new = toggle_capture ^ toggle_seen;

  // QUIET TIME AFTER CORE RESET
  // The first packet taken after the quiet time must count the TLP that the
  // gearbox still sends after the reset is asserted. This sets the oldest
  // count that a credit packet may carry when it reaches the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!quiet_count[QUIET_CYCLES_LOG2]) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  assign quiet = !quiet_count[QUIET_CYCLES_LOG2];
  assign posted_packet = packet_new && !quiet && !pool_capture;
  assign uio_packet = packet_new && !quiet && pool_capture;

  // POSTED POOL
  // The taken count arrives late, so every result is formed for 0, 1 and 2
  // beats and chosen last.
  assign posted_fresh = limit_capture - posted_sent;

  always_comb begin
    case (posted_taken)
      2'd1: begin
        posted_sent_next = posted_sent + 12'd1;
        posted_avail_next = posted_avail - 12'd1;
        posted_fresh_next = posted_fresh - 12'd1;
      end
      2'd2: begin
        posted_sent_next = posted_sent + 12'd2;
        posted_avail_next = posted_avail - 12'd2;
        posted_fresh_next = posted_fresh - 12'd2;
      end
      default: begin
        posted_sent_next = posted_sent;
        posted_avail_next = posted_avail;
        posted_fresh_next = posted_fresh;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_sent <= '0;
      posted_avail <= '0;
      posted_loaded <= 1'b0;
    end else if (posted_packet && !posted_loaded) begin
      posted_sent <= received_capture;
      posted_avail <= limit_capture - received_capture;
      posted_loaded <= 1'b1;
    end else if (posted_packet) begin
      posted_sent <= posted_sent_next;
      posted_avail <= posted_fresh_next;
    end else begin
      posted_sent <= posted_sent_next;
      posted_avail <= posted_avail_next;
    end
  end

  assign posted_one = |posted_avail;
  assign posted_two = |posted_avail[11:1];

  // UIO REQUEST POOL
  assign uio_fresh = limit_capture - uio_sent;

  always_comb begin
    case (uio_taken)
      2'd1: begin
        uio_sent_next = uio_sent + 12'd1;
        uio_avail_next = uio_avail - 12'd1;
        uio_fresh_next = uio_fresh - 12'd1;
      end
      2'd2: begin
        uio_sent_next = uio_sent + 12'd2;
        uio_avail_next = uio_avail - 12'd2;
        uio_fresh_next = uio_fresh - 12'd2;
      end
      default: begin
        uio_sent_next = uio_sent;
        uio_avail_next = uio_avail;
        uio_fresh_next = uio_fresh;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uio_sent <= '0;
      uio_avail <= '0;
      uio_loaded <= 1'b0;
    end else if (uio_packet && !uio_loaded) begin
      uio_sent <= received_capture;
      uio_avail <= limit_capture - received_capture;
      uio_loaded <= 1'b1;
    end else if (uio_packet) begin
      uio_sent <= uio_sent_next;
      uio_avail <= uio_fresh_next;
    end else begin
      uio_sent <= uio_sent_next;
      uio_avail <= uio_avail_next;
    end
  end

  assign uio_one = |uio_avail;
  assign uio_two = |uio_avail[11:1];

  // COMPLETION LINE POOL
  // The pool is summed with and without the head read's lines, and the late
  // take only selects.
  logic [5:0] bank_back [TAG_BANKS];
  logic [7:0] lines_kept;
  logic [7:0] lines_left;

  for (genvar b = 0; b < TAG_BANKS; b++) begin : g_back
    assign bank_back[b] = lines_back_valid[b] ? lines_back_count[b*6 +: 6] : 6'd0;
  end

  assign lines_kept = lines_free + 8'(egress_lines_back) + 8'(bank_back[0]) + 8'(bank_back[1]) + 8'(bank_back[2]) + 8'(bank_back[3]);
  assign lines_left = lines_kept - 8'(lines_need);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_free <= 8'(POOL_LINES);
    end else begin
      lines_free <= lines_take ? lines_left : lines_kept;
    end
  end

endmodule
