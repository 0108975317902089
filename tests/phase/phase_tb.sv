`timescale 1ps/10fs

module phase_tb;
  import tatoosh_pkg::*;

  `include "top_pins.svh"

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime STROBE_DELAY = 50.0;      // clock-to-output of the switch clock controller
  localparam int CLOCKS = 6;
  localparam int SCAN_CYCLES = 120;
  localparam int REPORT_LIMIT = 12;

  typedef enum {UNCHECKED, QUIET, RUNNING} phase_state_t;

  int unsigned  seed = 1;
  int           ref_offset = 0;
  longint       core_edge = -1;
  bit           scan_clock_on = 1'b0;

  phase_state_t state = UNCHECKED;
  longint       anchor;
  bit           strobe_pending = 1'b0;
  longint       strobe_edge;

  longint       last_rise [CLOCKS];
  int           checked [CLOCKS];
  int           off_reference [CLOCKS];
  int           missed [CLOCKS];
  longint       previous_rise [CLOCKS];
  longint       shortest [CLOCKS];
  int           reports = 0;
  string        case_name = "power-up";
  int           case_checked;
  int           case_off;
  int           disagreeing = 0;
  int           scan_rises = 0;

  // WATCHED CLOCKS
`ifdef PHASE_NETLIST
  // The netlists keep the names of the divider output buffers but not of the nets behind the clock muxes, so
  // the buffers are watched. In func the muxes pass them unchanged.
  wire [CLOCKS-1:0] watched = {
    dut.u_port3.\u_ring_div.u_quarter_buf.u_buf .Y,
    dut.u_port2.\u_ring_div.u_quarter_buf.u_buf .Y,
    dut.u_port1.\u_ring_div.u_quarter_buf.u_buf .Y,
    dut.u_port0.\u_ring_div.u_quarter_buf.u_buf .Y,
    dut.\u_clk_ctrl.u_div.u_quarter_buf.u_buf .Y,
    dut.\u_clk_ctrl.u_div.g_half.u_half_buf.u_buf .Y
  };
`else
  wire [CLOCKS-1:0] watched = {
    dut.u_port3.clk_ring,
    dut.u_port2.clk_ring,
    dut.u_port1.clk_ring,
    dut.u_port0.clk_ring,
    dut.u_clk_ctrl.ring_root,
    dut.u_clk_ctrl.fab_root
  };
`endif

  function automatic string clock_name(int i);
    case (i)
      0: return "clk_fab top";
      1: return "clk_ring top";
      default: return $sformatf("clk_ring u_port%0d", i - 2);
    endcase
  endfunction

  function automatic int ratio(int i);
    return (i == 0) ? 2 : 4;
  endfunction

  function automatic void report(string text);
    reports++;
    if (reports <= REPORT_LIMIT) begin
      $error("%t, %s: %s", $realtime, case_name, text);
    end
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_edge++;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      if (scan_clock_on) clk_scan = !clk_scan;
      else clk_scan = 1'b0;
    end
  end

  // EDGE WATCH
  // Edge n of clk_core is at (n + 1/2) periods. A divided rise is taken as
  // landing on edge n only at exactly that time.
  function automatic void note_rise(int i);
    realtime now = $realtime;
    longint  n = longint'((now - CORE_PERIOD / 2) / CORE_PERIOD);
    realtime miss = now - (CORE_PERIOD / 2 + n * CORE_PERIOD);

    last_rise[i] = n;
    if (state == UNCHECKED) return;
    if ($isunknown(watched[i])) begin
      last_rise[i] = -1;
      off_reference[i]++;
      report($sformatf("%s went to %b", clock_name(i), watched[i]));
    end else if (miss > 0.001 || miss < -0.001) begin
      off_reference[i]++;
      last_rise[i] = -1;
      report($sformatf("%s rose between clk_core edges", clock_name(i)));
    end
  endfunction

  for (genvar i = 0; i < CLOCKS; i++) begin : g_watch
    always @(posedge watched[i]) note_rise(i);
  end

  // DIVIDER OUTPUTS IN SCAN
  // Ahead of the root muxes every divider output must stay low in scan mode.
`ifdef PHASE_NETLIST
  wire [5:0] divider_out = watched;
`else
  wire [5:0] divider_out = {
    dut.u_port3.u_ring_div.clk_quarter,
    dut.u_port2.u_ring_div.clk_quarter,
    dut.u_port1.u_ring_div.clk_quarter,
    dut.u_port0.u_ring_div.clk_quarter,
    dut.u_clk_ctrl.u_div.clk_quarter,
    dut.u_clk_ctrl.u_div.clk_half
  };
`endif

  always @(divider_out) begin
    if (scan_mode === 1'b1 && divider_out !== '0) begin
      scan_rises++;
      report($sformatf("divider outputs are %b in scan mode", divider_out));
    end
  end

  // REFERENCE CHECK
  // A strobe at edge E moves the reference to E from edge E+4 on. Until then
  // the edges keep the state they had before the strobe.
  function automatic void check_edge(longint n);
    bit expected;
    bit rose;
    bit [CLOCKS-1:0] rises;

    if (strobe_pending && n >= strobe_edge + 4) begin
      state = RUNNING;
      anchor = strobe_edge + ref_offset;
      strobe_pending = 1'b0;
    end
    if (state == UNCHECKED) return;

    for (int i = 0; i < CLOCKS; i++) begin
      expected = (state == RUNNING) && (((n - anchor) % ratio(i) + ratio(i)) % ratio(i) == 0);
      rose = (last_rise[i] == n);
      rises[i] = rose;
      if ($isunknown(watched[i])) begin
        off_reference[i]++;
        report($sformatf("%s is %b after edge %0d", clock_name(i), watched[i], n));
      end
      if (expected) checked[i]++;
      if (rose && state == RUNNING) begin
        if (previous_rise[i] >= 0 && n - previous_rise[i] < shortest[i]) shortest[i] = n - previous_rise[i];
        previous_rise[i] = n;
      end
      if (rose && !expected) begin
        off_reference[i]++;
        report($sformatf("%s rose on edge %0d, off the reference (%s)", clock_name(i), n,
                         state == QUIET ? "held low after scan" : "wrong phase"));
      end else if (!rose && expected) begin
        missed[i]++;
        report($sformatf("%s did not rise on reference edge %0d", clock_name(i), n));
      end
    end
    if (rises[CLOCKS-1:1] != '0 && rises[CLOCKS-1:1] != '1) begin
      disagreeing++;
      report($sformatf("ring clocks disagree on edge %0d (%b)", n, rises[CLOCKS-1:1]));
    end
  endfunction

  always @(posedge clk_core) begin
    longint n;
    n = core_edge;
    #(CORE_PERIOD / 4);
    check_edge(n);
  end

  // CASE SUMMARY
  function automatic void begin_case(string name);
    int all_checked = 0;
    int all_off = 0;

    for (int i = 0; i < CLOCKS; i++) begin
      all_checked += checked[i];
      all_off += off_reference[i] + missed[i];
    end
    $display("case %s %6d edges checked %6d off", pad(case_name, 18), all_checked - case_checked, all_off - case_off);
    case_checked = all_checked;
    case_off = all_off;
    case_name = name;
  endfunction

  // STIMULUS HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 2);
  endtask

  task automatic strobe();
    @(posedge clk_core);
    #(STROBE_DELAY);
    div_sync = 1'b1;
    strobe_edge = core_edge;
    strobe_pending = 1'b1;
    @(posedge clk_core);
    #(STROBE_DELAY);
    div_sync = 1'b0;
    #(CORE_PERIOD / 2 - STROBE_DELAY);
  endtask

  // Moves the die's phase by a number of core cycles against the running one.
  task automatic strobe_at_offset(int offset);
    @(posedge clk_core);
    while (((core_edge + 1 - anchor + ref_offset) % 4 + 4) % 4 != offset) @(posedge clk_core);
    #(CORE_PERIOD / 2);
    strobe();
  endtask

  task automatic pulse_reset(ref logic pin, input int low_cycles);
    #($urandom_range(0, 700) * 1.0);
    pin = 1'b0;
    cycles(low_cycles);
    #($urandom_range(0, 700) * 1.0);
    pin = 1'b1;
  endtask

  // RANDOM START STATE
`ifdef PHASE_NETLIST
  // A gate-level register takes no deposit, so its D pin is forced from time 0 across the first clk_core
  // edge, which every divider and strobe register sees. Draws keep the order of the RTL run.
  `define FORCE_D(register, value) force register .D = value;
  `define RELEASE_D(register) release register .D;

  bit [1:0] start_phase [5];            // top, then u_port0 to u_port3
  bit       start_waiting [5];
  bit       start_strobe [7];           // u_strobe_in, u_strobe_part, u_strobe_match, then u_port0 to u_port3
`else
  `define DEPOSIT(path, value) \
    force path = value; \
    #1 release path; \
    $display("start %s %0d", `"path`", path);
`endif

  initial begin
    $timeformat(-12, 2, " ps", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ref_offset=%d", ref_offset));
    void'($urandom(seed));
    for (int i = 0; i < CLOCKS; i++) begin
      last_rise[i] = -1;
      previous_rise[i] = -1;
      shortest[i] = 1000;
    end
`ifdef PHASE_NETLIST
    start_phase[0] = 2'($urandom);
    start_waiting[0] = 1'($urandom);
    for (int i = 0; i < 3; i++) start_strobe[i] = 1'($urandom);
    for (int p = 1; p < 5; p++) begin
      start_phase[p] = 2'($urandom);
      start_waiting[p] = 1'($urandom);
      start_strobe[p + 2] = 1'($urandom);
    end
    `FORCE_D(dut.\u_clk_ctrl.u_div.phase[0]$_SDFF_PP0_ , start_phase[0][0])
    `FORCE_D(dut.\u_clk_ctrl.u_div.phase[1]$_SDFF_PP0_ , start_phase[0][1])
    `FORCE_D(dut.\u_clk_ctrl.u_div.waiting$_SDFFE_PP1P_ , start_waiting[0])
    `FORCE_D(dut.\u_clk_ctrl.u_strobe_in.strobe_out$_SDFF_PP0_ , start_strobe[0])
    `FORCE_D(dut.\u_clk_ctrl.u_strobe_part.strobe_out$_SDFF_PP0_ , start_strobe[1])
    `FORCE_D(dut.\u_clk_ctrl.u_strobe_match.strobe_out$_SDFF_PP0_ , start_strobe[2])
    `FORCE_D(dut.u_port0.\u_ring_div.phase[0]$_SDFF_PP0_ , start_phase[1][0])
    `FORCE_D(dut.u_port0.\u_ring_div.phase[1]$_SDFF_PP0_ , start_phase[1][1])
    `FORCE_D(dut.u_port0.\u_ring_div.waiting$_SDFFE_PP1P_ , start_waiting[1])
    `FORCE_D(dut.u_port0.\u_div_strobe.strobe_out$_SDFF_PP0_ , start_strobe[3])
    `FORCE_D(dut.u_port1.\u_ring_div.phase[0]$_SDFF_PP0_ , start_phase[2][0])
    `FORCE_D(dut.u_port1.\u_ring_div.phase[1]$_SDFF_PP0_ , start_phase[2][1])
    `FORCE_D(dut.u_port1.\u_ring_div.waiting$_SDFFE_PP1P_ , start_waiting[2])
    `FORCE_D(dut.u_port1.\u_div_strobe.strobe_out$_SDFF_PP0_ , start_strobe[4])
    `FORCE_D(dut.u_port2.\u_ring_div.phase[0]$_SDFF_PP0_ , start_phase[3][0])
    `FORCE_D(dut.u_port2.\u_ring_div.phase[1]$_SDFF_PP0_ , start_phase[3][1])
    `FORCE_D(dut.u_port2.\u_ring_div.waiting$_SDFFE_PP1P_ , start_waiting[3])
    `FORCE_D(dut.u_port2.\u_div_strobe.strobe_out$_SDFF_PP0_ , start_strobe[5])
    `FORCE_D(dut.u_port3.\u_ring_div.phase[0]$_SDFF_PP0_ , start_phase[4][0])
    `FORCE_D(dut.u_port3.\u_ring_div.phase[1]$_SDFF_PP0_ , start_phase[4][1])
    `FORCE_D(dut.u_port3.\u_ring_div.waiting$_SDFFE_PP1P_ , start_waiting[4])
    `FORCE_D(dut.u_port3.\u_div_strobe.strobe_out$_SDFF_PP0_ , start_strobe[6])
    $display("start u_clk_ctrl.u_div phase %0d waiting %0d, strobes %0d %0d %0d", start_phase[0], start_waiting[0],
             start_strobe[0], start_strobe[1], start_strobe[2]);
    for (int p = 1; p < 5; p++) begin
      $display("start u_port%0d.u_ring_div phase %0d waiting %0d, strobe %0d", p - 1, start_phase[p],
               start_waiting[p], start_strobe[p + 2]);
    end
    @(posedge clk_core);
    #1;
    `RELEASE_D(dut.\u_clk_ctrl.u_div.phase[0]$_SDFF_PP0_ )
    `RELEASE_D(dut.\u_clk_ctrl.u_div.phase[1]$_SDFF_PP0_ )
    `RELEASE_D(dut.\u_clk_ctrl.u_div.waiting$_SDFFE_PP1P_ )
    `RELEASE_D(dut.\u_clk_ctrl.u_strobe_in.strobe_out$_SDFF_PP0_ )
    `RELEASE_D(dut.\u_clk_ctrl.u_strobe_part.strobe_out$_SDFF_PP0_ )
    `RELEASE_D(dut.\u_clk_ctrl.u_strobe_match.strobe_out$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port0.\u_ring_div.phase[0]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port0.\u_ring_div.phase[1]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port0.\u_ring_div.waiting$_SDFFE_PP1P_ )
    `RELEASE_D(dut.u_port0.\u_div_strobe.strobe_out$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port1.\u_ring_div.phase[0]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port1.\u_ring_div.phase[1]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port1.\u_ring_div.waiting$_SDFFE_PP1P_ )
    `RELEASE_D(dut.u_port1.\u_div_strobe.strobe_out$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port2.\u_ring_div.phase[0]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port2.\u_ring_div.phase[1]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port2.\u_ring_div.waiting$_SDFFE_PP1P_ )
    `RELEASE_D(dut.u_port2.\u_div_strobe.strobe_out$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port3.\u_ring_div.phase[0]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port3.\u_ring_div.phase[1]$_SDFF_PP0_ )
    `RELEASE_D(dut.u_port3.\u_ring_div.waiting$_SDFFE_PP1P_ )
    `RELEASE_D(dut.u_port3.\u_div_strobe.strobe_out$_SDFF_PP0_ )
`else
    `DEPOSIT(dut.u_clk_ctrl.u_div.phase, 2'($urandom))
    `DEPOSIT(dut.u_clk_ctrl.u_div.waiting, 1'($urandom))
    `DEPOSIT(dut.u_clk_ctrl.u_strobe_in.strobe_out, 1'($urandom))
    `DEPOSIT(dut.u_clk_ctrl.u_strobe_part.strobe_out, 1'($urandom))
    `DEPOSIT(dut.u_clk_ctrl.u_strobe_match.strobe_out, 1'($urandom))
    `DEPOSIT(dut.u_port0.u_ring_div.phase, 2'($urandom))
    `DEPOSIT(dut.u_port0.u_ring_div.waiting, 1'($urandom))
    `DEPOSIT(dut.u_port0.u_div_strobe.strobe_out, 1'($urandom))
    `DEPOSIT(dut.u_port1.u_ring_div.phase, 2'($urandom))
    `DEPOSIT(dut.u_port1.u_ring_div.waiting, 1'($urandom))
    `DEPOSIT(dut.u_port1.u_div_strobe.strobe_out, 1'($urandom))
    `DEPOSIT(dut.u_port2.u_ring_div.phase, 2'($urandom))
    `DEPOSIT(dut.u_port2.u_ring_div.waiting, 1'($urandom))
    `DEPOSIT(dut.u_port2.u_div_strobe.strobe_out, 1'($urandom))
    `DEPOSIT(dut.u_port3.u_ring_div.phase, 2'($urandom))
    `DEPOSIT(dut.u_port3.u_ring_div.waiting, 1'($urandom))
    `DEPOSIT(dut.u_port3.u_div_strobe.strobe_out, 1'($urandom))
`endif
  end

  // INPUTS AT REST
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    div_sync = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_node_id = 8'h21;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fab_rx_valid = '0;
    fab_rx_hdr_valid = '0;
    fab_rx_hdr = '0;
    fab_rx_data = '0;
    {tl0_req_valid, tl1_req_valid, tl2_req_valid, tl3_req_valid} = '0;
    {tl0_req_sop, tl1_req_sop, tl2_req_sop, tl3_req_sop} = '0;
    {tl0_req_eop, tl1_req_eop, tl2_req_eop, tl3_req_eop} = '0;
    {tl0_req_hdr, tl1_req_hdr, tl2_req_hdr, tl3_req_hdr} = '0;
    {tl0_req_data, tl1_req_data, tl2_req_data, tl3_req_data} = '0;
    {tl0_cpl_ready, tl1_cpl_ready, tl2_cpl_ready, tl3_cpl_ready} = '1;
  end

  // CASES
  initial begin
    #1;

    // Power-up from the deposited phases, resets low until after the strobe.
    cycles(8 + $urandom_range(0, 7));
    strobe();
    cycles(40);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    cycles(64);

    begin_case("core reset");
    pulse_reset(rst_core_n, 32);
    cycles(48);

    begin_case("fabric reset");
    pulse_reset(rst_fab_n, 32);
    cycles(48);

    begin_case("ring reset");
    pulse_reset(rst_ring_n, 32);
    cycles(48);

    begin_case("all resets");
    fork
      pulse_reset(rst_core_n, 32 + $urandom_range(0, 8));
      pulse_reset(rst_fab_n, 32 + $urandom_range(0, 8));
      pulse_reset(rst_ring_n, 32 + $urandom_range(0, 8));
    join
    cycles(48);

    // Shifted data and a toggling div_sync must not reach any divider.
    begin_case("scan shift");
    state = UNCHECKED;
    strobe_pending = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_on = 1'b1;
    fork
      repeat (SCAN_CYCLES) begin
        @(negedge clk_scan);
        scan_in = {$urandom, $urandom};
      end
      repeat (SCAN_CYCLES * 13) begin
        @(posedge clk_core);
        #(STROBE_DELAY);
        div_sync = 1'($urandom);
      end
    join
    div_sync = 1'b0;
    scan_clock_on = 1'b0;
    wait (clk_scan == 1'b0);
    cycles(2);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    state = QUIET;

    begin_case("after scan");
    cycles(20 + $urandom_range(0, 20));
    strobe();
    cycles(48);

    begin_case("strobe in phase");
    strobe_at_offset(0);
    cycles(24);

    for (int offset = 1; offset < 4; offset++) begin
      begin_case($sformatf("strobe off by %0d", offset));
      strobe_at_offset(offset);
      cycles(24);
    end

    cycles(8);
    begin_case("");
    finish_run();
  end

  // RESULT
  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic finish_run();
    int total = 0;
    bit stopped = 1'b0;

    $display("");
    $display("%s %6s %14s %14s %8s %9s", pad("clock", 18), "ratio", "edges checked", "off reference", "missed",
             "shortest");
    for (int i = 0; i < CLOCKS; i++) begin
      $display("%s %6d %14d %14d %8d %9d", pad(clock_name(i), 18), ratio(i), checked[i], off_reference[i], missed[i],
               shortest[i]);
      total += off_reference[i] + missed[i];
      if (checked[i] == 0) stopped = 1'b1;
    end
    $display("");
    $display("edges on which the ring clocks disagree: %0d", disagreeing);
    $display("divider output changes in scan mode: %0d", scan_rises);
    $display("FIGURE phase_edges_off %0d", total);
    if (reports > REPORT_LIMIT) $display("%0d further reports not shown", reports - REPORT_LIMIT);

    if (total != 0 || disagreeing != 0 || scan_rises != 0 || stopped) begin
      $fatal(1, "phase check FAILED");
    end
    $display("phase check PASSED (seed %0d)", seed);
    $finish;
  endtask

endmodule
