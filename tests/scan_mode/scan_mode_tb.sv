`timescale 1ns/1ps

module scan_mode_tb;
  import tatoosh_pkg::*;

  `include "top_pins.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam logic [7:0] NODE = 8'h5A;
  localparam logic [7:0] BENCH_NODE = 8'h21;
  localparam logic [7:0] FAR_NODE = 8'h33;
  localparam int PARTS = 4;
  localparam int UNITS = PARTS + 1;             // partitions, then the top
  localparam int STROBE_EDGE = 8;
  localparam int FAB_RING_RELEASE_EDGE = 56;
  localparam int CORE_RELEASE_EDGE = 96;        // 40 core cycles after the fabric, so the epoch ends at 1
  localparam int SCAN_RESET_CYCLES = 32;        // longest minimum low time, in clk_scan cycles
  localparam int EXIT_EDGES = 3;                // clk_scan edges from the pins rising to scan exit
  localparam int RESPONSE_LIMIT = 96;           // ring cycles
  localparam int CREDIT_LIMIT = 32;             // clk_scan cycles
  localparam int PASSING = 12;
  localparam longint WATCHDOG_NS = 40000;

  localparam logic [15:0] SCRATCH = 16'h0000;
  localparam logic [15:0] PART_RESERVED = 16'h0004;
  localparam logic [15:0] TOP_EPOCH = 16'h0001;
  localparam logic [15:0] TOP_OLD_DROPS = 16'h0002;

  real         core_period = 0.7407;
  int unsigned seed = 1;
  bit          core_clock_on = 1'b1;
  bit          scan_clock_on = 1'b0;
  longint      core_edge = -1;
  longint      strobe_edge = -1;
  int unsigned errors = 0;
  string       step_name = "power-up";

  // MODEL
  logic [31:0] scratch [UNITS];
  int          reserved [PARTS];
  int          epoch = 1;
  int          old_drops = 0;

  // RING HISTORY
  logic        hist_valid [2];
  logic [63:0] hist_data [2];
  int          read_unit [$];
  logic [15:0] read_addr [$];
  logic [31:0] read_expect [$];
  bit          read_done [$];

  // COUNTS
  int          posted_credits [PARTS];
  int          uio_credits [PARTS];
  int          header_credits [16];
  bit          ready_expected = 1'b0;

  // TL AND FABRIC PINS
  logic [PARTS-1:0] req_valid;
  logic [REQ_HDR_W-1:0] req_hdr [PARTS];
  logic [DATA_W-1:0] req_data [PARTS];

  assign {tl3_req_valid, tl2_req_valid, tl1_req_valid, tl0_req_valid} = req_valid;
  assign {tl3_req_sop, tl2_req_sop, tl1_req_sop, tl0_req_sop} = req_valid;
  assign {tl3_req_eop, tl2_req_eop, tl1_req_eop, tl0_req_eop} = req_valid;
  assign tl0_req_hdr = req_hdr[0];
  assign tl1_req_hdr = req_hdr[1];
  assign tl2_req_hdr = req_hdr[2];
  assign tl3_req_hdr = req_hdr[3];
  assign tl0_req_data = req_data[0];
  assign tl1_req_data = req_data[1];
  assign tl2_req_data = req_data[2];
  assign tl3_req_data = req_data[3];
  assign {tl3_cpl_ready, tl2_cpl_ready, tl1_cpl_ready, tl0_cpl_ready} = '1;

  wire [PARTS-1:0] req_ready = {tl3_req_ready, tl2_req_ready, tl1_req_ready, tl0_req_ready};
  wire [PARTS-1:0] credit_posted = {tl3_req_credit_posted, tl2_req_credit_posted,
                                    tl1_req_credit_posted, tl0_req_credit_posted};
  wire [PARTS-1:0] credit_uio = {tl3_req_credit_uio, tl2_req_credit_uio, tl1_req_credit_uio, tl0_req_credit_uio};

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %t, %s: %s", $realtime, step_name, text);
  endfunction

  // CLOCKS
  // Each clock is stopped low, and scan_mode changes only while both are low.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever begin
      #(core_period / 2);
      if (core_clock_on) begin
        core_edge++;
        clk_core = 1'b1;
      end
      #(core_period / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      if (scan_clock_on) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %t in %s", $realtime, step_name);
    $fatal(1, "watchdog");
  end

  // STEPPING
  // In func the ring clock rises on every fourth core edge from the strobe
  // edge plus 4; in scan every register takes clk_scan.
  function automatic bit ring_edge_now();
    return strobe_edge >= 0 && core_edge >= strobe_edge + 4 && (core_edge - strobe_edge) % 4 == 0;
  endfunction

  task automatic settle();
    if (scan_mode) @(negedge clk_scan);
    else @(negedge clk_core);
  endtask

  task automatic next_ring_edge();
    if (scan_mode) begin
      @(posedge clk_scan);
    end else begin
      do @(posedge clk_core); while (!ring_edge_now());
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  // TL SAMPLING
  // Outputs are read in the middle of each cycle of the clock that runs.
  function automatic void sample_tl();
    for (int p = 0; p < PARTS; p++) begin
      if (credit_posted[p] === 1'b1) posted_credits[p]++;
      if (credit_uio[p] === 1'b1) uio_credits[p]++;
      if (ready_expected && req_ready[p] !== 1'b1) fail($sformatf("tl%0d_req_ready is %b", p, req_ready[p]));
    end
  endfunction

  always @(negedge clk_core) sample_tl();

  always @(negedge clk_scan) begin
    sample_tl();
    if (scan_mode === 1'b1) begin
      for (int i = 0; i < 16; i++)
        if (!$isunknown(fab_rx_credit[4*i +: 4])) header_credits[i] += int'(fab_rx_credit[4*i +: 4]);
    end
  end

  // RING
  function automatic logic [63:0] packet(logic [7:0] dest, logic [3:0] kind, logic [3:0] unit,
                                         logic [15:0] addr, logic [31:0] data);
    return {dest, kind, unit, addr, data};
  endfunction

  function automatic logic [3:0] unit_field(int unit);
    return (unit == PARTS) ? 4'd15 : 4'(unit);
  endfunction

  function automatic void clear_history();
    hist_valid = '{default: 1'b0};
    hist_data = '{default: '0};
  endfunction

  // A passing packet leaves two ring cycles after it arrived; anything else
  // must answer an open read, in the order each unit received them.
  function automatic void check_ring_out();
    bit passes;
    int unit;
    int found;

    passes = hist_valid[1] && hist_data[1][63:56] != NODE;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (passes) begin
      if (!ring_out_valid || ring_out_data !== hist_data[1])
        fail($sformatf("passing packet %h left as %b %h", hist_data[1], ring_out_valid, ring_out_data));
      return;
    end
    if (!ring_out_valid) return;

    if (ring_out_data[63:56] != BENCH_NODE || ring_out_data[55:52] != 4'd3) begin
      fail($sformatf("unexpected ring packet %h", ring_out_data));
      return;
    end
    unit = (ring_out_data[51:48] == 4'd15) ? PARTS : int'(ring_out_data[51:48]);
    found = -1;
    foreach (read_unit[i]) begin
      if (!read_done[i] && read_unit[i] == unit) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("read response %h without a read", ring_out_data));
      return;
    end
    read_done[found] = 1'b1;
    if (ring_out_data[47:32] != read_addr[found] || ring_out_data[31:0] !== read_expect[found])
      fail($sformatf("unit %0d address %h read %h, expected address %h value %h", unit, ring_out_data[47:32],
                     ring_out_data[31:0], read_addr[found], read_expect[found]));
  endfunction

  task automatic ring_cycle(bit valid = 1'b0, logic [63:0] data = '0);
    check_ring_out();
    hist_valid[1] = hist_valid[0];
    hist_data[1] = hist_data[0];
    hist_valid[0] = valid;
    hist_data[0] = data;
    ring_in_valid = valid;
    ring_in_data = valid ? data : '0;
    next_ring_edge();
    settle();
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_cycle();
  endtask

  task automatic pass_packets(int count);
    for (int i = 0; i < count; i++)
      ring_cycle(1'b1, packet(FAR_NODE, 4'($urandom_range(1, 4)), 4'($urandom), 16'($urandom), $urandom));
    ring_idle(2);
  endtask

  task automatic write_scratch();
    for (int u = 0; u < UNITS; u++) begin
      scratch[u] = $urandom;
      ring_cycle(1'b1, packet(NODE, 4'd1, unit_field(u), SCRATCH, scratch[u]));
    end
  endtask

  function automatic void add_read(int unit, logic [15:0] addr, logic [31:0] value);
    read_unit.push_back(unit);
    read_addr.push_back(addr);
    read_expect.push_back(value);
    read_done.push_back(1'b0);
  endfunction

  // Two or three reads to each unit, all answered within the limit.
  task automatic read_registers();
    int waited = 0;
    bit open;

    read_unit.delete();
    read_addr.delete();
    read_expect.delete();
    read_done.delete();
    for (int u = 0; u < UNITS; u++) add_read(u, SCRATCH, scratch[u]);
    for (int p = 0; p < PARTS; p++) add_read(p, PART_RESERVED, 32'(reserved[p]));
    add_read(PARTS, TOP_EPOCH, 32'(epoch));
    add_read(PARTS, TOP_OLD_DROPS, 32'(old_drops));

    foreach (read_unit[i])
      ring_cycle(1'b1, packet(NODE, 4'd2, unit_field(read_unit[i]), read_addr[i], {BENCH_NODE, 24'h0}));
    do begin
      ring_cycle();
      waited++;
      open = 1'b0;
      foreach (read_done[i]) open |= !read_done[i];
    end while (open && waited < RESPONSE_LIMIT);
    foreach (read_done[i])
      if (!read_done[i]) fail($sformatf("no response to the read of unit %0d address %h", read_unit[i], read_addr[i]));
  endtask

  // TL AND FABRIC STIMULUS
  // A one-beat TLP of reserved type 3 is dropped and counted by its
  // partition, which returns its posted credit.
  task automatic reserved_requests();
    int earlier [PARTS];

    for (int p = 0; p < PARTS; p++) begin
      earlier[p] = posted_credits[p];
      req_hdr[p] = '0;
      req_hdr[p][1:0] = 2'd3;
      req_hdr[p][17:5] = 13'd4;
      req_hdr[p][127:64] = {$urandom, $urandom};
      req_data[p] = {16{$urandom}};
    end
    req_valid = '1;
    ring_cycle();
    req_valid = '0;
    ring_idle(CREDIT_LIMIT);
    for (int p = 0; p < PARTS; p++) begin
      reserved[p]++;
      if (posted_credits[p] != earlier[p] + 1)
        fail($sformatf("tl%0d returned %0d posted credits for one reserved-type beat", p,
                       posted_credits[p] - earlier[p]));
    end
  endtask

  // A header-only completion whose epoch field is not the current epoch is
  // dropped and counted by the top, and its header credit comes back.
  task automatic old_epoch_completion(int part, int bank);
    int earlier [16];
    logic [63:0] header;

    earlier = header_credits;
    header = '0;
    header[7:0] = 8'(16 * $urandom_range(1, 15) + bank);
    header[9:8] = 2'(epoch + 2);
    header[11:10] = 2'(part);
    header[23:16] = 8'd0;
    header[36:24] = 13'd64;
    fab_rx_valid = 2'b01;
    fab_rx_hdr_valid = '0;
    fab_rx_hdr_valid[0] = 1'b1;
    fab_rx_hdr = '0;
    fab_rx_hdr[63:0] = header;
    ring_cycle();
    fab_rx_valid = '0;
    fab_rx_hdr_valid = '0;
    fab_rx_hdr = '0;
    ring_idle(CREDIT_LIMIT);
    old_drops++;
    for (int i = 0; i < 16; i++) begin
      if (header_credits[i] != earlier[i] + ((i == 4 * part + bank) ? 1 : 0))
        fail($sformatf("fab_rx_credit returned %0d credits to pool %0d after one old-epoch header of pool %0d",
                       header_credits[i] - earlier[i], i, 4 * part + bank));
    end
  endtask

  // Every pin low for the longest minimum time in clk_scan cycles. Passing
  // packets and the TL ready are watched throughout.
  task automatic pins_low_in_scan();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    pass_packets(SCAN_RESET_CYCLES / 2 - 2);
    ring_idle(SCAN_RESET_CYCLES / 2);
  endtask

  function automatic void check_credit_totals(int posted);
    for (int p = 0; p < PARTS; p++) begin
      if (posted_credits[p] != posted || uio_credits[p] != TL_UIO_CREDITS)
        fail($sformatf("tl%0d has had %0d posted and %0d UIO credit pulses, expected %0d and %0d", p,
                       posted_credits[p], uio_credits[p], posted, TL_UIO_CREDITS));
    end
  endfunction

  // INPUTS AT REST
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    div_sync = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_node_id = NODE;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fab_rx_valid = '0;
    fab_rx_hdr_valid = '0;
    fab_rx_hdr = '0;
    fab_rx_data = '0;
    req_valid = '0;
    req_hdr = '{default: '0};
    req_data = '{default: '0};
    posted_credits = '{default: 0};
    uio_credits = '{default: 0};
    header_credits = '{default: 0};
    reserved = '{default: 0};
    scratch = '{default: '0};
    clear_history();
  end

  // SEQUENCE
  initial begin
    int posted_total;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Func power-up: strobe, then the fabric and ring pins, then the core pin.
    core_cycles(STROBE_EDGE);
    div_sync = 1'b1;
    strobe_edge = core_edge;
    core_cycles(1);
    div_sync = 1'b0;
    core_cycles(FAB_RING_RELEASE_EDGE - STROBE_EDGE - 1);
    rst_ring_n = 1'b1;
    rst_fab_n = 1'b1;

    // Credit pulses count only once the core reset has acted.
    posted_credits = '{default: 0};
    uio_credits = '{default: 0};
    core_cycles(CORE_RELEASE_EDGE - FAB_RING_RELEASE_EDGE);
    rst_core_n = 1'b1;
    core_cycles(16);
    ready_expected = 1'b1;
    core_cycles(80);
    posted_total = TL_POSTED_CREDITS;
    check_credit_totals(posted_total);

    // Scan mode with scan_en low: every domain on clk_scan.
    step_name = "scan entry";
    core_clock_on = 1'b0;
    #(SCAN_PERIOD / 2);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_on = 1'b1;
    clear_history();
    settle();

    step_name = "scan, ring";
    pass_packets(PASSING);
    write_scratch();
    ring_idle(8);
    read_registers();

    step_name = "scan, core";
    reserved_requests();
    posted_total++;

    step_name = "scan, fabric";
    old_epoch_completion(1, 2);
    read_registers();

    // Pins low in scan mode: every synchronized reset is held released.
    step_name = "scan, pins low";
    pins_low_in_scan();
    old_epoch_completion(3, 0);
    read_registers();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_idle(16);
    step_name = "scan, pins released";
    read_registers();
    check_credit_totals(posted_total);

    // Pins low again, released three clk_scan edges before the exit. Both
    // synchronizer registers then hold the released pin, and the registers
    // behind them took the held value, so no reset may follow the exit.
    step_name = "scan, pins low before exit";
    pins_low_in_scan();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b0;
    repeat (EXIT_EDGES) @(posedge clk_scan);
    @(negedge clk_scan);
    scan_clock_on = 1'b0;
    #(SCAN_PERIOD / 2);
    scan_mode = 1'b0;
    strobe_edge = -1;
    core_clock_on = 1'b1;

    // The dividers wait for the strobe after scan.
    step_name = "after scan";
    core_cycles(16);
    div_sync = 1'b1;
    strobe_edge = core_edge;
    core_cycles(1);
    div_sync = 1'b0;
    clear_history();
    next_ring_edge();
    settle();
    pass_packets(PASSING);
    read_registers();
    core_cycles(64);
    check_credit_totals(posted_total);

    // A func ring reset must clear what the reads above found kept.
    step_name = "func ring reset";
    rst_ring_n = 1'b0;
    ring_idle(10);
    rst_ring_n = 1'b1;
    ring_idle(12);
    scratch = '{default: '0};
    read_registers();

    if (header_credits.sum() != 2)
      fail($sformatf("%0d header credits returned in scan mode for 2 old-epoch headers", header_credits.sum()));
    $display("scan mode: %0d errors, posted credits %0d %0d %0d %0d, header credits returned %0d", errors,
             posted_credits[0], posted_credits[1], posted_credits[2], posted_credits[3],
             header_credits.sum());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan mode bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
