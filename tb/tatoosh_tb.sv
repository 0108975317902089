`timescale 1ns/1ps
module tatoosh_tb;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;
  import tb_ref_model_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_tl_agent_pkg::*;
  import tb_fabric_pkg::*;
  import tb_ring_pkg::*;

  // DUT PINS
  logic clk_core;
  logic clk_scan;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_ring_n;
  logic div_sync;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;
  logic [PARTS-1:0] req_valid;
  logic [PARTS-1:0] req_ready;
  logic [PARTS-1:0] req_sop;
  logic [PARTS-1:0] req_eop;
  logic [REQ_HDR_W-1:0] req_hdr [PARTS];
  logic [DATA_W-1:0] req_data [PARTS];
  logic [PARTS-1:0] credit_posted;
  logic [PARTS-1:0] credit_uio;
  logic [PARTS-1:0] cpl_valid;
  logic [PARTS-1:0] cpl_ready;
  logic [HDR_SLOTS-1:0] cpl_hdr_valid [PARTS];
  logic [HDR_SLOTS*CPL_HDR_W-1:0] cpl_hdr [PARTS];
  logic [PARTS-1:0] cpl_data_valid;
  logic [PARTS-1:0] cpl_data_sop;
  logic [PARTS-1:0] cpl_data_eop;
  logic [DATA_W-1:0] cpl_data [PARTS];
  logic [1:0] fab_rx_valid;
  logic [2*HDR_SLOTS-1:0] fab_rx_hdr_valid;
  logic [2*HDR_SLOTS*FAB_HDR_W-1:0] fab_rx_hdr;
  logic [2*LINE_W-1:0] fab_rx_data;
  logic [16*4-1:0] fab_rx_credit;
  logic [3:0] fab_tx_valid;
  logic [4*REQ_HDR_W-1:0] fab_tx_hdr;
  logic [4*DATA_W-1:0] fab_tx_data;
  logic ring_in_valid;
  logic [RING_W-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic [7:0] ring_node_id;

  // REFERENCE CLOCKS
  logic clk_fab;
  logic clk_ring;

  tatoosh dut (
    .clk_core              (clk_core),
    .clk_scan              (clk_scan),
    .rst_core_n            (rst_core_n),
    .rst_fab_n             (rst_fab_n),
    .rst_ring_n            (rst_ring_n),
    .div_sync              (div_sync),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .tl0_req_valid         (req_valid[0]),
    .tl0_req_ready         (req_ready[0]),
    .tl0_req_sop           (req_sop[0]),
    .tl0_req_eop           (req_eop[0]),
    .tl0_req_hdr           (req_hdr[0]),
    .tl0_req_data          (req_data[0]),
    .tl0_req_credit_posted (credit_posted[0]),
    .tl0_req_credit_uio    (credit_uio[0]),
    .tl0_cpl_valid         (cpl_valid[0]),
    .tl0_cpl_ready         (cpl_ready[0]),
    .tl0_cpl_hdr_valid     (cpl_hdr_valid[0]),
    .tl0_cpl_hdr           (cpl_hdr[0]),
    .tl0_cpl_data_valid    (cpl_data_valid[0]),
    .tl0_cpl_data_sop      (cpl_data_sop[0]),
    .tl0_cpl_data_eop      (cpl_data_eop[0]),
    .tl0_cpl_data          (cpl_data[0]),
    .tl1_req_valid         (req_valid[1]),
    .tl1_req_ready         (req_ready[1]),
    .tl1_req_sop           (req_sop[1]),
    .tl1_req_eop           (req_eop[1]),
    .tl1_req_hdr           (req_hdr[1]),
    .tl1_req_data          (req_data[1]),
    .tl1_req_credit_posted (credit_posted[1]),
    .tl1_req_credit_uio    (credit_uio[1]),
    .tl1_cpl_valid         (cpl_valid[1]),
    .tl1_cpl_ready         (cpl_ready[1]),
    .tl1_cpl_hdr_valid     (cpl_hdr_valid[1]),
    .tl1_cpl_hdr           (cpl_hdr[1]),
    .tl1_cpl_data_valid    (cpl_data_valid[1]),
    .tl1_cpl_data_sop      (cpl_data_sop[1]),
    .tl1_cpl_data_eop      (cpl_data_eop[1]),
    .tl1_cpl_data          (cpl_data[1]),
    .tl2_req_valid         (req_valid[2]),
    .tl2_req_ready         (req_ready[2]),
    .tl2_req_sop           (req_sop[2]),
    .tl2_req_eop           (req_eop[2]),
    .tl2_req_hdr           (req_hdr[2]),
    .tl2_req_data          (req_data[2]),
    .tl2_req_credit_posted (credit_posted[2]),
    .tl2_req_credit_uio    (credit_uio[2]),
    .tl2_cpl_valid         (cpl_valid[2]),
    .tl2_cpl_ready         (cpl_ready[2]),
    .tl2_cpl_hdr_valid     (cpl_hdr_valid[2]),
    .tl2_cpl_hdr           (cpl_hdr[2]),
    .tl2_cpl_data_valid    (cpl_data_valid[2]),
    .tl2_cpl_data_sop      (cpl_data_sop[2]),
    .tl2_cpl_data_eop      (cpl_data_eop[2]),
    .tl2_cpl_data          (cpl_data[2]),
    .tl3_req_valid         (req_valid[3]),
    .tl3_req_ready         (req_ready[3]),
    .tl3_req_sop           (req_sop[3]),
    .tl3_req_eop           (req_eop[3]),
    .tl3_req_hdr           (req_hdr[3]),
    .tl3_req_data          (req_data[3]),
    .tl3_req_credit_posted (credit_posted[3]),
    .tl3_req_credit_uio    (credit_uio[3]),
    .tl3_cpl_valid         (cpl_valid[3]),
    .tl3_cpl_ready         (cpl_ready[3]),
    .tl3_cpl_hdr_valid     (cpl_hdr_valid[3]),
    .tl3_cpl_hdr           (cpl_hdr[3]),
    .tl3_cpl_data_valid    (cpl_data_valid[3]),
    .tl3_cpl_data_sop      (cpl_data_sop[3]),
    .tl3_cpl_data_eop      (cpl_data_eop[3]),
    .tl3_cpl_data          (cpl_data[3]),
    .fab_rx_valid          (fab_rx_valid),
    .fab_rx_hdr_valid      (fab_rx_hdr_valid),
    .fab_rx_hdr            (fab_rx_hdr),
    .fab_rx_data           (fab_rx_data),
    .fab_rx_credit         (fab_rx_credit),
    .fab_tx_valid          (fab_tx_valid),
    .fab_tx_hdr            (fab_tx_hdr),
    .fab_tx_data           (fab_tx_data),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .ring_node_id          (ring_node_id)
  );

  // BENCH OBJECTS
  tl_agent tl[PARTS];
  fabric_completer fabric;
  ring_agent ring;

  real period_ns;
  string test;
  int seed;
  longint watchdog_cycles = 0;
  bit core_pin;
  bit fab_pin;
  bit ring_pin;
  longint strobe_cycle;
  int strobe_every;
  bit phase_check;
  logic [3:0] held_tx_valid;
  logic [4*REQ_HDR_W-1:0] held_tx_hdr;
  logic [16*4-1:0] held_credit;
  logic held_ring_valid;
  logic [RING_W-1:0] held_ring_data;
  bit prompt_check;
  int trace;
  bit prompt_pending[PARTS];

  // PIN UPDATE
  function automatic void drive_pins();
    if (rst_core_n !== core_pin) begin
      rst_core_n = core_pin;
      if (!core_pin) begin
        model.core_asserted();
        board.reset_links();
      end else begin
        model.core_released();
        for (int p = 0; p < PARTS; p++)
          prompt_pending[p] = prompt_check && tl[p].queue.size() > 0;
      end
    end
    if (rst_fab_n !== fab_pin) begin
      rst_fab_n = fab_pin;
      if (!fab_pin)
        model.fab_asserted();
      else
        model.fab_released();
    end
    if (trace != 0 && (rst_core_n !== core_pin || rst_fab_n !== fab_pin || rst_ring_n !== ring_pin))
      $display("reset %0d: core %b fab %b ring %b", cycle, core_pin, fab_pin, ring_pin);
    if (rst_ring_n !== ring_pin) begin
      rst_ring_n = ring_pin;
      if (!ring_pin) begin
        model.ring_asserted();
        ring.cancel_reads();
      end else begin
        model.ring_released();
      end
    end
    div_sync = (cycle == strobe_cycle) || (strobe_every > 0 && cycle > strobe_cycle && (cycle - phase) % strobe_every == 0);

    for (int p = 0; p < PARTS; p++) begin
      bit was_idle;
      was_idle = tl[p].current == null;
      tl[p].drive();
      if (prompt_pending[p] && was_idle && tl[p].current != null) begin
        prompt_pending[p] = 0;
        if (cycle != tl[p].first_credit[tl[p].current.pool()] + 1)
          fail($sformatf("bench: tl%0d first request after reset went out %0d cycles after the first credit of its pool", p, cycle - tl[p].first_credit[tl[p].current.pool()]));
      end
      req_valid[p] = tl[p].req_valid;
      req_sop[p] = tl[p].req_sop;
      req_eop[p] = tl[p].req_eop;
      req_hdr[p] = tl[p].req_hdr;
      req_data[p] = tl[p].req_data;
      cpl_ready[p] = tl[p].cpl_ready;
    end
    if (divided_step() % 2 == 0) begin
      fabric.drive();
      fab_rx_valid = fabric.rx_valid;
      fab_rx_hdr_valid = fabric.rx_hdr_valid;
      fab_rx_hdr = fabric.rx_hdr;
      fab_rx_data = fabric.rx_data;
    end
    if (divided_step() == 0) begin
      ring.drive();
      ring_in_valid = ring.in_valid;
      ring_in_data = ring.in_data;
    end
  endfunction

  // OUTPUT SAMPLING
  function automatic void sample_pins();
    if (trace[0] && divided_step() == 0 && (ring_in_valid || ring_out_valid))
      $display("ring %0d: in %b %h out %b %h", cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (trace[1] && divided_step() % 2 == 0 && (fab_rx_valid != 0 || fab_tx_valid != 0 || fab_rx_credit != 0))
      $display("fab %0d: rx %b %b tx %b credit %h", cycle, fab_rx_valid, fab_rx_hdr_valid, fab_tx_valid, fab_rx_credit);
    if (trace[2])
      for (int p = 0; p < PARTS; p++)
        if (req_valid[p] || cpl_valid[p] || credit_posted[p] || credit_uio[p])
          $display("tl%0d %0d: req %b%b sop %b eop %b credit %b%b cpl %b%b hdr %b data %b%b%b", p, cycle, req_valid[p], req_ready[p], req_sop[p], req_eop[p],
                   credit_posted[p], credit_uio[p], cpl_valid[p], cpl_ready[p], cpl_hdr_valid[p], cpl_data_valid[p], cpl_data_sop[p], cpl_data_eop[p]);
    for (int p = 0; p < PARTS; p++)
      tl[p].sample(req_ready[p], credit_posted[p], credit_uio[p], cpl_valid[p], cpl_hdr_valid[p], cpl_hdr[p],
                   cpl_data_valid[p], cpl_data_sop[p], cpl_data_eop[p], cpl_data[p]);

    // Outputs of a divided domain may change only on the edges where its reference clock rises.
    if (divided_step() % 2 == 0) begin
      fabric.sample(fab_tx_valid, fab_tx_hdr, fab_tx_data, fab_rx_credit);
      // The fabric counts every beat it takes, also in the edges after its reset pin fell.
      if (cycle >= 40 && model.fab_reset && !model.fab_port_quiet() && fab_tx_valid != 0)
        board.check_tx(fab_tx_valid, fab_tx_hdr, fab_tx_data);
      held_tx_valid = fab_tx_valid;
      held_tx_hdr = fab_tx_hdr;
      held_credit = fab_rx_credit;
    end else if (phase_check && (fab_tx_valid !== held_tx_valid || fab_tx_hdr !== held_tx_hdr || fab_rx_credit !== held_credit)) begin
      fail("clk_fab outputs changed on an edge where clk_fab does not rise");
    end
    if (divided_step() == 0) begin
      ring.sample(ring_out_valid, ring_out_data);
      held_ring_valid = ring_out_valid;
      held_ring_data = ring_out_data;
    end else if (phase_check && (ring_out_valid !== held_ring_valid || ring_out_data !== held_ring_data)) begin
      fail("clk_ring outputs changed on an edge where clk_ring does not rise");
    end
    if (errors >= max_errors)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    $display("port-tag turns judged %0d (%0d with a bank full), banks passed over %0d", board.strict_turns, board.full_turns, board.bank_skips);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test);
    end
    $finish;
  endfunction

  // CLOCKS AND THE CYCLE LOOP
  // Inputs change on the falling edge and outputs are read there too. Every
  // output is registered, so reading after driving sees the values launched
  // by the last rising edge, and one evaluation a half period is saved.
  initial begin
    realtime half;
    period_ns = 0.7407;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    half = period_ns / 2.0;
    clk_core = 0;
    clk_fab = 0;
    clk_ring = 0;
    #(half);
    forever begin
      clk_core = 1;
      if (cycle == strobe_cycle)
        phase = int'(cycle % 4);
      clk_fab = divided_step() % 2 == 0;
      clk_ring = divided_step() < 2;
      #(half);
      clk_core = 0;
      drive_pins();
      sample_pins();
      #(period_ns - half);
      cycle++;
    end
  end

  // WATCHDOG
  always @(posedge clk_core)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_bench();
    end

  // SEQUENCE HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic [63:0] random_addr();
    return {16'h0, rng.next(), 16'(rng.next())};
  endfunction

  function automatic tb_request send(int p, logic [1:0] kind, int length, logic [63:0] addr, bit hold = 0);
    tb_request r;
    r = model.new_request(p, kind, length, addr);
    r.hold = hold;
    tl[p].queue.push_back(r);
    return r;
  endfunction

  function automatic tb_request send_random(int p, int read_max = 4096);
    int choice;
    choice = rng.range(0, 9);
    if (choice < 4)
      return send(p, REQ_POSTED, rng.range(1, 128), random_addr());
    if (choice < 6)
      return send(p, REQ_UIO_WRITE, rng.range(1, 128), random_addr());
    return send(p, REQ_UIO_READ, rng.chance(30) ? rng.range(1, read_max) : rng.range(1, 300), random_addr());
  endfunction

  task automatic traffic(int length, logic [PARTS-1:0] parts = '1, int depth = 3, int read_max = 4096);
    for (int i = 0; i < length; i++) begin
      for (int p = 0; p < PARTS; p++)
        if (parts[p] && tl[p].queue.size() < depth)
          void'(send_random(p, read_max));
      cycles(1);
    end
  endtask

  task automatic wait_on_fabric(tb_request r, int limit = 2000);
    for (int i = 0; i < limit && !r.on_fabric; i++)
      cycles(1);
    if (!r.on_fabric)
      fail($sformatf("%s never reached the fabric", r.name()));
  endtask

  function automatic bit is_quiet(output string why);
    tb_request waiting;
    why = "";
    for (int p = 0; p < PARTS; p++) begin
      if (!tl[p].idle())
        why = $sformatf("tl%0d still has %0d requests to send", p, tl[p].queue.size());
      else if (model.posted_fifo[p].size() > 0)
        why = $sformatf("%s not on the fabric", model.posted_fifo[p][0].name());
      else if (model.uio_fifo[p].size() > 0)
        why = $sformatf("%s not on the fabric", model.uio_fifo[p][0].name());
      else if (model.link_pending(p, waiting))
        why = $sformatf("%s still waits for %0d completions on the link (%0d planned)", waiting.name(),
                        waiting.expected.size(), waiting.plan.size());
      else if (!tl[p].credits_full())
        why = $sformatf("tl%0d holds %0d posted and %0d UIO credits", p, tl[p].credits[0], tl[p].credits[1]);
      if (why != "")
        return 0;
    end
    if (model.fabric_open.size() > 0) begin
      why = $sformatf("fabric still owes completions of %s", model.fabric_open[0].name());
      return 0;
    end
    for (int i = 0; i < POOLS; i++)
      if (fabric.credits[i] != BANK_QUEUE_DEPTH) begin
        why = $sformatf("fabric holds %0d header credits of pool %0d", fabric.credits[i], i);
        return 0;
      end
    return 1;
  endfunction

  // Requests that a reset may have removed are given up once everything else is done.
  function automatic void give_up_dropped();
    for (int p = 0; p < PARTS; p++) begin
      while (model.posted_fifo[p].size() > 0 && model.posted_fifo[p][0].may_drop)
        board.lose(model.posted_fifo[p].pop_front(), 0);
      while (model.uio_fifo[p].size() > 0 && model.uio_fifo[p][0].may_drop)
        board.lose(model.uio_fifo[p].pop_front(), 0);
    end
  endfunction

  task automatic wait_quiet(int limit = 4000);
    string why;
    int stable;
    stable = 0;
    for (int i = 0; i < limit; i++) begin
      cycles(1);
      if (i > 100)
        give_up_dropped();
      if (is_quiet(why))
        stable++;
      else
        stable = 0;
      if (stable >= 40)
        return;
    end
    fail($sformatf("not quiet after %0d cycles: %s", limit, why));
  endtask

  task automatic cfg_read(int unit, int addr, output logic [31:0] data);
    int id;
    id = ring.read(unit, addr);
    for (int i = 0; i < 600 && !ring.read_done[id]; i++)
      cycles(1);
    if (!ring.read_done[id]) begin
      fail($sformatf("ring: no response to a read of unit %0d address %h", unit, addr));
      ring.read_done[id] = 1;
      data = 'x;
    end else begin
      data = ring.read_data[id];
    end
  endtask

  task automatic check_reg(int unit, int addr, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(unit, addr, value);
    if (value !== expected)
      fail($sformatf("register %s (unit %0d address %h) is %0d, expected %0d", what, unit, addr, value, expected));
  endtask

  task automatic cfg_write(int unit, int addr, logic [31:0] data);
    ring.write(unit, addr, data);
    cycles(16);
  endtask

  // Gauges read back while the quad is quiet.
  task automatic check_gauges();
    int units[$];
    int addrs[$];
    logic [31:0] expected[$];
    string names[$];
    logic [31:0] values[$];
    for (int p = 0; p < PARTS; p++) begin
      units.push_back(p);
      addrs.push_back(2);
      expected.push_back(model.tags_in_use(p));
      names.push_back($sformatf("tags in use %0d", p));
      units.push_back(p);
      addrs.push_back(3);
      expected.push_back(model.pool_free(p));
      names.push_back($sformatf("free pool lines %0d", p));
    end
    units.push_back(15);
    addrs.push_back(3);
    expected.push_back(LINES);
    names.push_back("free shared lines");
    units.push_back(15);
    addrs.push_back(1);
    expected.push_back(model.epoch);
    names.push_back("epoch");
    read_block(units, addrs, values);
    foreach (values[i])
      if (values[i] !== expected[i] && (names[i] != "epoch" || model.epoch_known))
        fail($sformatf("register %s (unit %0d address %h) is %0d, expected %0d", names[i], units[i], addrs[i], values[i], expected[i]));
  endtask

  // STATUS COUNTERS, COMPARED AS CHANGES
  int base_strays[PARTS];
  int base_reserved[PARTS];
  int base_errors[PARTS];
  int base_old;
  int base_noline;
  int base_ring;
  int model_strays[PARTS];
  int model_reserved[PARTS];
  int model_errors[PARTS];
  int model_old;
  int model_ring;

  // Reads go out in waves of at most four to each unit.
  task automatic read_block(int units[$], int addrs[$], output logic [31:0] values[$]);
    int ids[$];
    bit issued[$];
    int remaining;
    values.delete();
    foreach (units[i]) begin
      ids.push_back(-1);
      issued.push_back(0);
      values.push_back('x);
    end
    remaining = units.size();
    while (remaining > 0) begin
      int unit_reads[16];
      bit done;
      int wave[$];
      for (int u = 0; u < 16; u++)
        unit_reads[u] = 0;
      foreach (units[i])
        if (!issued[i] && unit_reads[units[i]] < UNIT_READS) begin
          unit_reads[units[i]]++;
          issued[i] = 1;
          ids[i] = ring.read(units[i], addrs[i]);
          wave.push_back(i);
        end
      done = 0;
      for (int t = 0; t < 600 && !done; t++) begin
        cycles(1);
        done = 1;
        foreach (wave[k])
          if (!ring.read_done[ids[wave[k]]])
            done = 0;
      end
      foreach (wave[k]) begin
        int i;
        i = wave[k];
        remaining--;
        if (!ring.read_done[ids[i]]) begin
          fail($sformatf("ring: no response to a read of unit %0d address %h", units[i], addrs[i]));
          ring.read_done[ids[i]] = 1;
        end else
          values[i] = ring.read_data[ids[i]];
      end
    end
  endtask

  // Four reads to every unit in consecutive ring slots, followed by passing
  // packets. Each unit's responses must come back in order.
  task automatic read_burst();
    int ids[$];
    int units[$];
    int addrs[$];
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      units.delete();
      addrs.delete();
      for (int u = 0; u < 5; u++)
        for (int a = 1; a <= UNIT_READS; a++) begin
          int unit;
          unit = (u == 4) ? 15 : u;
          units.push_back(unit);
          addrs.push_back(round == 0 ? a : UNIT_READS + 1 - a);
          ids.push_back(ring.read(unit, addrs[$]));
        end
      ring.passing(20);
      ring.pass_percent = 30;
      for (int t = 0; t < 800; t++) begin
        bit done;
        done = 1;
        foreach (ids[i])
          if (!ring.read_done[ids[i]])
            done = 0;
        if (done)
          break;
        cycles(1);
      end
      ring.pass_percent = 0;
      foreach (ids[i]) begin
        logic [31:0] expected;
        if (!ring.read_done[ids[i]]) begin
          fail($sformatf("ring: no response to read %0d of a burst, unit %0d address %h", i, units[i], addrs[i]));
          ring.read_done[ids[i]] = 1;
        end else if (gauge(units[i], addrs[i], expected) && ring.read_data[ids[i]] !== expected) begin
          fail($sformatf("ring: read %0d of a burst, unit %0d address %h, is %0d, expected %0d", i, units[i], addrs[i], ring.read_data[ids[i]], expected));
        end
      end
    end
  endtask

  // Registers whose value the model knows while the quad is quiet.
  function automatic bit gauge(int unit, int addr, output logic [31:0] value);
    if (unit < PARTS && addr == 2)
      value = model.tags_in_use(unit);
    else if (unit < PARTS && addr == 3)
      value = model.pool_free(unit);
    else if (unit == 15 && addr == 3)
      value = LINES;
    else if (unit == 15 && addr == 1 && model.epoch_known)
      value = model.epoch;
    else
      return 0;
    return 1;
  endfunction

  task automatic read_counters(output logic [31:0] values[$]);
    int units[$];
    int addrs[$];
    for (int p = 0; p < PARTS; p++) begin
      units.push_back(p);
      addrs.push_back(1);
      units.push_back(p);
      addrs.push_back(4);
      units.push_back(p);
      addrs.push_back(5);
    end
    units.push_back(15);
    addrs.push_back(2);
    units.push_back(15);
    addrs.push_back(4);
    units.push_back(15);
    addrs.push_back(5);
    read_block(units, addrs, values);
  endtask

  // The fabric pauses while counters are read, so no count moves between the register and the model.
  task automatic pause_fabric(output bit was_enabled);
    was_enabled = fabric.enable;
    fabric.enable = 0;
    cycles(40);
  endtask

  task automatic counters_mark();
    logic [31:0] values[$];
    bit was_enabled;
    pause_fabric(was_enabled);
    read_counters(values);
    fabric.enable = was_enabled;
    for (int p = 0; p < PARTS; p++) begin
      base_strays[p] = values[3 * p];
      base_reserved[p] = values[3 * p + 1];
      base_errors[p] = values[3 * p + 2];
      model_strays[p] = model.strays[p];
      model_reserved[p] = model.reserved_drops[p];
      model_errors[p] = model.errors_passed[p];
    end
    base_old = values[12];
    base_noline = values[13];
    base_ring = values[14];
    model_old = model.old_epoch_drops;
    model_ring = model.ring_drops;
  endtask

  task automatic counters_check();
    logic [31:0] values[$];
    int rise;
    bit was_enabled;
    pause_fabric(was_enabled);
    read_counters(values);
    fabric.enable = was_enabled;
    for (int p = 0; p < PARTS; p++) begin
      rise = int'(values[3 * p]) - base_strays[p];
      if (rise != model.strays[p] - model_strays[p])
        fail($sformatf("register strays %0d rose by %0d, expected %0d", p, rise, model.strays[p] - model_strays[p]));
      rise = int'(values[3 * p + 1]) - base_reserved[p];
      if (rise != model.reserved_drops[p] - model_reserved[p])
        fail($sformatf("register reserved drops %0d rose by %0d, expected %0d", p, rise, model.reserved_drops[p] - model_reserved[p]));
      rise = int'(values[3 * p + 2]) - base_errors[p];
      if (rise != model.errors_passed[p] - model_errors[p])
        fail($sformatf("register errors passed %0d rose by %0d, expected %0d", p, rise, model.errors_passed[p] - model_errors[p]));
    end
    rise = int'(values[12]) - base_old;
    if (rise != model.old_epoch_drops - model_old)
      fail($sformatf("register old-epoch drops rose by %0d, expected %0d", rise, model.old_epoch_drops - model_old));
    if (values[13] != base_noline)
      fail($sformatf("register no-line drops rose by %0d", int'(values[13]) - base_noline));
    rise = int'(values[14]) - base_ring;
    if (rise != model.ring_drops - model_ring)
      fail($sformatf("register ring drops rose by %0d, expected %0d", rise, model.ring_drops - model_ring));
  endtask

  // RESETS AT THE MINIMUM LENGTH
  task automatic pulse(bit core, bit fab, bit ring_domain);
    if (core)
      core_pin = 0;
    if (fab)
      fab_pin = 0;
    if (ring_domain)
      ring_pin = 0;
    cycles(CORE_RESET_CYCLES);
    core_pin = 1;
    fab_pin = 1;
    ring_pin = 1;
    cycles(1);
  endtask

  task automatic align(int modulo, int offset);
    while (divided_step() % modulo != offset)
      cycles(1);
  endtask

  // A strobe that disagrees with the running phase gives one short divided
  // cycle, so the ring and the fabric are quiet for four ring cycles either
  // side of it and the phase check rests until the dividers have moved.
  task automatic move_phase(int shift);
    bit was_enabled;
    wait_quiet();
    for (int p = 0; p < PARTS; p++)
      for (int q = 0; q < 2; q++)
        ring.credit_enable[p][q] = 0;
    was_enabled = fabric.enable;
    fabric.enable = 0;
    cycles(16);
    phase_check = 0;
    strobe_cycle = cycle + 4 + (shift + 4 - divided_step()) % 4;
    while (cycle < strobe_cycle + 16)
      cycles(1);
    phase_check = 1;
    fabric.enable = was_enabled;
    for (int p = 0; p < PARTS; p++)
      for (int q = 0; q < 2; q++)
        ring.credit_enable[p][q] = 1;
    $display("divided clocks moved to phase %0d at cycle %0d", phase, strobe_cycle);
  endtask

  // ========================================================================
  // TESTS
  // ========================================================================

  function automatic logic [63:0] aligned_addr(int boundary);
    return random_addr() & ~64'(boundary - 1);
  endfunction

  task automatic release_all(ref tb_request list[$]);
    foreach (list[i])
      list[i].hold = 0;
  endtask

  task automatic wait_all_on_fabric(ref tb_request list[$]);
    foreach (list[i])
      wait_on_fabric(list[i]);
  endtask

  task automatic wait_directed(int limit = 2000);
    for (int i = 0; i < limit && fabric.directed.size() > 0; i++)
      cycles(1);
    if (fabric.directed.size() > 0)
      fail("bench: directed completions not sent");
  endtask

  function automatic fabric_half half_of(tb_request r0 = null, tb_request r1 = null, tb_request r2 = null,
                                         tb_request r3 = null, logic [3:0] empty = 4'b0000);
    fabric_half e;
    tb_request who[4];
    e = new();
    who[0] = r0;
    who[1] = r1;
    who[2] = r2;
    who[3] = r3;
    for (int s = 0; s < HDR_SLOTS; s++) begin
      e.who[s] = (s < 4) ? who[s] : null;
      e.empty_slot[s] = (s < 4) ? empty[s] : 0;
      e.raw_valid[s] = 0;
    end
    return e;
  endfunction

  function automatic logic [FAB_HDR_W-1:0] stray_header(int p, int tag, bit has_data, int length, int remain);
    logic [FAB_HDR_W-1:0] hdr;
    hdr = '0;
    hdr[FC_TAG_LSB +: 8] = 8'(tag);
    hdr[FC_EPOCH_LSB +: 2] = 2'(model.epoch);
    hdr[FC_PART_LSB +: 2] = 2'(p);
    hdr[FC_DATA_BIT] = has_data;
    hdr[FC_LEN_LSB +: 8] = 8'(length);
    hdr[FC_REMAIN_LSB +: 13] = 13'(remain);
    return hdr;
  endfunction

  function automatic void push_stray(int p, int tag, bit has_data, int length, int remain);
    fabric_half e;
    e = half_of();
    e.raw_valid[0] = 1;
    e.raw[0] = stray_header(p, tag, has_data, length, remain);
    fabric.directed.push_back(e);
    model.strays[p]++;
  endfunction

  function automatic int free_port_tag(int p, int start);
    for (int i = 0; i < 256; i++) begin
      int tag;
      bit used;
      tag = (start + i) % 256;
      used = 0;
      foreach (model.outstanding[p][k])
        if (model.outstanding[p][k].port_tag == tag)
          used = 1;
      foreach (model.fabric_open[k])
        if (model.fabric_open[k].part == p && model.fabric_open[k].port_tag == tag)
          used = 1;
      if (!used)
        return tag;
    end
    return start % 256;
  endfunction

  // The head of each queue becomes a one-beat request, so its start after the reset is timed exactly.
  function automatic void one_beat_heads();
    for (int p = 0; p < PARTS; p++) begin
      tb_request r;
      r = model.new_request(p, REQ_UIO_READ, 64, random_addr());
      tl[p].queue.push_front(r);
    end
  endfunction

  task automatic write_scratch(logic [31:0] salt);
    for (int p = 0; p < PARTS; p++)
      ring.write(p, 0, salt ^ 32'(p));
    cfg_write(15, 0, salt ^ 32'd15);
  endtask

  task automatic check_scratch(logic [31:0] salt, bit cleared);
    int units[$];
    int addrs[$];
    logic [31:0] values[$];
    for (int p = 0; p < PARTS; p++) begin
      units.push_back(p);
      addrs.push_back(0);
    end
    units.push_back(15);
    addrs.push_back(0);
    read_block(units, addrs, values);
    foreach (values[i]) begin
      logic [31:0] expected;
      expected = cleared ? 32'h0 : salt ^ 32'(units[i]);
      if (values[i] !== expected)
        fail($sformatf("register scratch of unit %0d is %h, expected %h", units[i], values[i], expected));
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    real fab_rate;
    real link_rate;
    real req_rate;
    real hdr_pct;
    longint mark;
    longint count;
    tb_request list[$];

    for (int p = 0; p < PARTS; p++)
      tl[p].ready_percent = 90;
    ring.pass_percent = 10;
    traffic(400);
    wait_quiet();
    for (int p = 0; p < PARTS; p++)
      tl[p].ready_percent = 100;
    ring.pass_percent = 0;

    // LATENCY, ONE FABRIC BEAT AT A TIME
    board.timing_check = 1;
    for (int i = 0; i < 8; i++) begin
      tb_request a;
      tb_request b;
      a = send(i % PARTS, REQ_UIO_READ, 256, aligned_addr(128), 1);
      b = send((i + 1) % PARTS, REQ_UIO_READ, 128, aligned_addr(128), 1);
      wait_on_fabric(a);
      wait_on_fabric(b);
      cycles(40);
      align(2, 1);
      fabric.timing = 1;
      a.hold = 0;
      b.hold = 0;
      cycles(6);
      fabric.timing = 0;
      cycles(40);
    end
    wait_quiet();
    board.timing_check = 0;
    if (model.latency_count == 0)
      fail("no line was timed");

    // FABRIC RATE, DATA FOR ALL FOUR PARTITIONS
    fabric.header_percent = 30;
    for (int i = 0; i < 1400; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        if (tl[p].queue.size() < 2)
          void'(send(p, REQ_UIO_READ, 4096, aligned_addr(4096)));
        if (rng.chance(20))
          void'(send(p, rng.chance(50) ? REQ_POSTED : REQ_UIO_WRITE, rng.range(1, 128), random_addr()));
      end
      if (i == 300)
        mark = model.data_halves;
      if (i == 1300)
        count = model.data_halves - mark;
      cycles(1);
    end
    fab_rate = real'(count) / 1000.0;
    wait_quiet(6000);

    // LINK RATE, ONE PARTITION AT A TIME
    link_rate = 10.0;
    for (int p = 0; p < PARTS; p++) begin
      real rate;
      fabric.part_mask = 4'(1 << p);
      for (int i = 0; i < 500; i++) begin
        if (tl[p].queue.size() < 2)
          void'(send(p, REQ_UIO_READ, 4096, aligned_addr(4096)));
        if (i == 150)
          mark = model.link_beats[p];
        if (i == 450)
          count = model.link_beats[p] - mark;
        cycles(1);
      end
      rate = real'(count) / 300.0;
      $display("link %0d: %0.3f beats per cycle", p, rate);
      if (rate < link_rate)
        link_rate = rate;
      fabric.part_mask = '1;
      wait_quiet(6000);
    end

    // HEADER RATE, ZERO-LENGTH COMPLETIONS IN EVERY SLOT
    fabric.header_load = 1;
    fabric.data_percent = 0;
    list.delete();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 16; i++)
        list.push_back(send(p, REQ_UIO_READ, 256, aligned_addr(128)));
    wait_all_on_fabric(list);
    cycles(100);
    mark = model.headers_resolved;
    cycles(600);
    count = model.headers_resolved - mark;
    hdr_pct = 100.0 * real'(count) / (600.0 * real'(HDR_SLOTS));
    fabric.header_load = 0;
    fabric.data_percent = 100;
    wait_quiet();

    // REQUEST RATE, ONE PARTITION ALONE STREAMING POSTED WRITES
    req_rate = 10.0;
    for (int p = 0; p < PARTS; p++) begin
      real rate;
      for (int i = 0; i < 360; i++) begin
        while (tl[p].queue.size() < 4)
          void'(send(p, REQ_POSTED, 64, aligned_addr(64)));
        if (i == 100)
          mark = model.req_beats[p];
        if (i == 350)
          count = model.req_beats[p] - mark;
        cycles(1);
      end
      rate = real'(count) / 250.0;
      $display("requests %0d: %0.3f beats per cycle", p, rate);
      if (rate < req_rate)
        req_rate = rate;
      wait_quiet();
    end

    check_gauges();
    $display("FIGURE fab_beats_per_cycle %0.4f", fab_rate);
    $display("FIGURE link_beats_per_cycle %0.4f", link_rate);
    $display("FIGURE req_beats_per_cycle %0.4f", req_rate);
    $display("FIGURE hdr_per_cycle_pct %0.2f", hdr_pct);
    $display("FIGURE cpl_latency_max_cycles %0d", model.latency_max);
  endtask

  // BASIC
  task automatic run_basic();
    tb_request list[$];
    strobe_every = 256;
    counters_mark();
    for (int p = 0; p < PARTS; p++)
      tl[p].ready_percent = 70;

    // DIRECTED REQUESTS ON EACH PARTITION
    for (int p = 0; p < PARTS; p++) begin
      void'(send(p, REQ_POSTED, 1, random_addr()));
      void'(send(p, REQ_POSTED, 64, aligned_addr(64)));
      void'(send(p, REQ_POSTED, 65, random_addr()));
      void'(send(p, REQ_POSTED, 128, aligned_addr(128)));
      void'(send(p, REQ_UIO_WRITE, 1, random_addr()));
      void'(send(p, REQ_UIO_WRITE, 100, random_addr()));
      void'(send(p, REQ_UIO_WRITE, 128, aligned_addr(128)));
      void'(send(p, REQ_UIO_READ, 1, random_addr()));
      void'(send(p, REQ_UIO_READ, 64, aligned_addr(64)));
      void'(send(p, REQ_UIO_READ, 127, aligned_addr(128) | 64'h41));
      void'(send(p, REQ_UIO_READ, 128, aligned_addr(128)));
      void'(send(p, REQ_UIO_READ, 129, aligned_addr(128) | 64'h7F));
      void'(send(p, REQ_UIO_READ, 4096, aligned_addr(4096)));
      void'(send(p, REQ_UIO_READ, 4000, aligned_addr(128) | 64'h13));
      void'(send(p, REQ_UIO_READ, 300, random_addr()));
    end
    wait_quiet();

    // HEADER-ONLY AND ERROR COMPLETIONS
    list.delete();
    for (int p = 0; p < PARTS; p++) begin
      tb_request a;
      tb_request b;
      tb_request c;
      tb_request w;
      a = send(p, REQ_UIO_READ, 512, aligned_addr(128), 1);
      b = send(p, REQ_UIO_READ, 300, aligned_addr(128) | 64'h35, 1);
      c = send(p, REQ_UIO_READ, 64, aligned_addr(64), 1);
      w = send(p, REQ_UIO_WRITE, 64, random_addr(), 1);
      wait_on_fabric(a);
      wait_on_fabric(b);
      wait_on_fabric(c);
      wait_on_fabric(w);
      a.terminate_at(2, 3'd2);
      b.terminate_at(0, 3'd1);
      c.insert_empty(0);
      c.insert_empty_data(1);
      w.terminate_at(0, 3'd4);
      list.push_back(a);
      list.push_back(b);
      list.push_back(c);
      list.push_back(w);
    end
    release_all(list);
    wait_quiet();

    // RESERVED TYPE
    for (int p = 0; p < PARTS; p++)
      void'(send(p, 2'd3, 32, random_addr()));
    wait_quiet();

    // SINGLE UIO REQUESTS AFTER IDLE CYCLES
    // Each tag is taken with the allocator idle and every pipeline empty, so each turn is judged.
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < PARTS; p++)
        void'(send(p, i % 2 ? REQ_UIO_READ : REQ_UIO_WRITE, 32, random_addr()));
      cycles(120);
    end
    wait_quiet();

    // CONFIGURATION OVER THE RING
    write_scratch(32'hC0DE_5A00);
    check_scratch(32'hC0DE_5A00, 0);
    cfg_write(1, 16'h0040, 32'h1234_5678);
    check_reg(1, 16'h0040, 0, "missing partition address");
    cfg_write(15, 16'h0123, 32'h1234_5678);
    check_reg(15, 16'h0123, 0, "missing top address");
    ring.directed.push_back(ring.packet(NODE_ID, 4'd0, 4'd1, 16'h0, 32'h0));
    ring.directed.push_back(ring.packet(NODE_ID, 4'd7, 4'd15, 16'h0, 32'h0));
    ring.directed.push_back(ring.packet(NODE_ID, RING_CFG_READ, 4'd9, 16'h0, {BENCH_NODE, 24'h0}));
    ring.directed.push_back(ring.packet(NODE_ID, RING_READ_RESP, 4'd15, 16'h3, 32'h0));
    ring.directed.push_back(ring.packet(NODE_ID, RING_CREDIT, 4'd15, 16'h0, 32'h0));
    ring.directed.push_back(ring.packet(NODE_ID, RING_CFG_WRITE, 4'd5, 16'h0, 32'h55));
    ring.directed.push_back(ring.packet(NODE_ID, 4'd6, 4'd1, 16'h0, 32'h0));
    model.ring_drops += 7;
    // Packets a partition drops without counting
    ring.directed.push_back(ring.packet(NODE_ID, RING_READ_RESP, 4'd2, 16'h3, 32'h0));
    begin
      logic [RING_W-1:0] value;
      value = ring.packet(NODE_ID, RING_CREDIT, 4'd3, 16'h0, 32'h0);
      value[RP_POOL_LSB +: 2] = 2'd2;
      value[RP_LIMIT_LSB +: 12] = 12'hFFF;
      ring.directed.push_back(value);
      value[RP_POOL_LSB +: 2] = 2'd3;
      ring.directed.push_back(value);
    end
    ring.passing(40);
    cycles(300);
    read_burst();

    // MIXED TRAFFIC WITH PASSING RING PACKETS
    ring.pass_percent = 30;
    traffic(1200);
    ring.pass_percent = 0;
    wait_quiet();
    counters_check();
    check_gauges();

    // PHASE MOVED THREE TIMES BY ONE CYCLE
    for (int k = 0; k < 3; k++) begin
      strobe_every = 0;
      move_phase(1);
      strobe_every = 256;
      counters_mark();
      write_scratch(32'h7A5E_0000 + 32'(k));
      check_scratch(32'h7A5E_0000 + 32'(k), 0);
      ring.pass_percent = 20;
      traffic(300);
      ring.pass_percent = 0;
      wait_quiet();
      read_burst();
      counters_check();
      check_gauges();
    end
  endtask

  // FORWARDING
  task automatic run_forwarding();
    tb_request list[$];
    tb_request bank[TAG_BANKS][$];

    for (int k = 0; k < 2; k++) begin
      int p;
      p = 2 * k;
      list.delete();
      for (int b = 0; b < TAG_BANKS; b++)
        bank[b].delete();
      for (int i = 0; i < 12; i++)
        list.push_back(send(p, REQ_UIO_READ, 512, aligned_addr(128), 1));
      wait_all_on_fabric(list);
      foreach (list[i])
        bank[list[i].port_tag % TAG_BANKS].push_back(list[i]);
      for (int b = 0; b < TAG_BANKS; b++)
        if (bank[b].size() < 3)
          fail($sformatf("bench: bank %0d of partition %0d has %0d of 12 reads", b, p, bank[b].size()));
      cycles(20);

      // A, B, A ACROSS HALVES
      for (int i = 0; i < 4; i++) begin
        fabric.directed.push_back(half_of(bank[0][0]));
        fabric.directed.push_back(half_of(bank[0][1]));
      end
      // A, IDLE, A AND A, IDLE, IDLE, A
      fabric.directed.push_back(half_of(bank[1][0]));
      fabric.directed.push_back(half_of());
      fabric.directed.push_back(half_of(bank[1][0]));
      fabric.directed.push_back(half_of());
      fabric.directed.push_back(half_of());
      fabric.directed.push_back(half_of(bank[1][0]));
      fabric.directed.push_back(half_of());
      fabric.directed.push_back(half_of(bank[1][0]));
      // A, B, A INSIDE ONE HALF, HEADER-ONLY ON READ TAGS
      fabric.directed.push_back(half_of(bank[2][0], bank[2][0], bank[2][1], bank[2][0], 4'b1110));
      fabric.directed.push_back(half_of(bank[2][0], bank[2][1], bank[2][1], bank[2][0], 4'b1110));
      fabric.directed.push_back(half_of(bank[2][1], bank[2][0], null, null, 4'b0010));
      fabric.directed.push_back(half_of(bank[2][0]));
      fabric.directed.push_back(half_of(bank[2][1]));
      // A, B, A WITH THE OTHER TAG FROM ANOTHER BANK BETWEEN
      fabric.directed.push_back(half_of(bank[3][0]));
      fabric.directed.push_back(half_of(bank[0][2]));
      fabric.directed.push_back(half_of(bank[3][0]));
      fabric.directed.push_back(half_of(bank[3][1], bank[3][0], bank[3][1], null, 4'b0110));
      fabric.directed.push_back(half_of(bank[3][0]));
      fabric.directed.push_back(half_of(bank[3][1]));
      wait_directed();
      cycles(40);

      // SAME-BANK BURST OF HDR_SLOTS HEADERS IN BOTH HALVES
      fabric.directed.push_back(half_of(bank[1][1], bank[1][2], bank[1][1], bank[1][2], 4'b1111));
      fabric.directed.push_back(half_of(bank[1][2], bank[1][1], bank[1][2], bank[1][1], 4'b1111));
      fabric.directed.push_back(half_of(bank[1][1], bank[1][2], bank[1][2], bank[1][1], 4'b1110));
      fabric.directed.push_back(half_of(bank[1][2], bank[1][1], bank[1][1], bank[1][2], 4'b1110));
      wait_directed();
      release_all(list);
      wait_quiet();
    end

    // RANDOM ORDER OVER FEW TAGS
    fabric.header_percent = 60;
    traffic(800, '1, 3, 600);
    wait_quiet();
    check_gauges();
  endtask

  // EPOCH
  task automatic run_epoch();
    tb_request list[$];
    tb_request delayed;
    tb_request big;
    tb_request written;
    tb_completion extra;

    // COMPLETIONS IN FLIGHT OVER A CORE RESET
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 3; i++)
        list.push_back(send(p, REQ_UIO_READ, 512, aligned_addr(128), 1));
      list.push_back(send(p, REQ_UIO_WRITE, 64, random_addr(), 1));
    end
    wait_all_on_fabric(list);
    traffic(100);
    pulse(1, 0, 0);
    cycles(20);
    counters_mark();
    release_all(list);
    wait_quiet();
    counters_check();
    traffic(400);
    wait_quiet();
    check_gauges();

    // STRAYS OF THE CURRENT EPOCH
    counters_mark();
    push_stray(1, 8'h37, 1, 64, 200);
    push_stray(2, 8'h52, 0, 0, 100);
    push_stray(0, 8'hC1, 1, 128, 4096);
    big = send(3, REQ_UIO_READ, 64, aligned_addr(128), 1);
    written = send(2, REQ_UIO_WRITE, 64, random_addr(), 1);
    wait_on_fabric(big);
    wait_on_fabric(written);
    // Too many bytes, once with status 0 and once as an error that must not end the read
    extra = new();
    extra.req = big;
    extra.length = 128;
    extra.has_data = 1;
    extra.status = 0;
    extra.remain = 256;
    big.plan.push_front(extra);
    extra = new();
    extra.req = big;
    extra.length = 128;
    extra.has_data = 1;
    extra.status = 3'd2;
    extra.remain = 256;
    big.plan.push_front(extra);
    // Data for a write tag ahead of its header-only completion
    extra = new();
    extra.req = written;
    extra.length = 32;
    extra.has_data = 1;
    extra.status = 0;
    extra.remain = 64;
    written.plan.push_front(extra);
    big.hold = 0;
    written.hold = 0;
    wait_quiet();
    traffic(200);
    wait_quiet();
    counters_check();
    check_gauges();

    // FOUR MINIMUM CORE RESETS AROUND ONE DELAYED COMPLETION
    delayed = send(0, REQ_UIO_READ, 64, aligned_addr(64), 1);
    wait_on_fabric(delayed);
    for (int i = 0; i < 4; i++) begin
      pulse(1, 0, 0);
      cycles(40);
    end
    cycles(40);
    counters_mark();
    list.delete();
    for (int p = 0; p < PARTS; p++)
      list.push_back(send(p, REQ_UIO_READ, 128, aligned_addr(128)));
    cycles(300);
    // No UIO beat leaves a partition's queue during the hold, so no UIO credit comes back.
    foreach (list[p]) begin
      if (list[p].on_fabric)
        fail($sformatf("partition %0d sent a request in an epoch that still had a request outstanding", p));
      if (tl[p].credits[1] != TL_UIO_CREDITS - list[p].beats())
        fail($sformatf("tl%0d holds %0d UIO credits during the epoch hold, expected %0d", p, tl[p].credits[1], TL_UIO_CREDITS - list[p].beats()));
    end
    delayed.hold = 0;
    wait_all_on_fabric(list);
    wait_quiet();
    counters_check();
    check_gauges();

    // HEADER-ONLY COMPLETIONS THAT END NO READ
    run_header_only_last();
  endtask

  // Header-only completions count 0 bytes whatever their length, so neither
  // kind below ends its read, and the hold lasts until all three reads have
  // their data. A quad that ends a read on either kind lets the new read out
  // after the first or the second data completion.
  task automatic run_header_only_last();
    tb_request list[$];
    tb_request fresh;
    fabric_half half;
    int part;
    int slot;

    part = rng.range(0, PARTS - 1);
    for (int i = 0; i < 3; i++)
      list.push_back(send(part, REQ_UIO_READ, 100, aligned_addr(128), 1));
    wait_all_on_fabric(list);
    cycles(20);

    // BOTH HEADER-ONLY KINDS IN ONE HALF
    slot = rng.range(1, HDR_SLOTS - 1);
    list[0].plan.push_front(header_only(list[0], 100, 100));
    list[1].plan.push_front(header_only(list[1], 100, 100));
    half = half_of();
    half.who[0] = list[0];
    half.who[slot] = list[1];
    half.data_bit[slot] = 1;
    fabric.directed.push_back(half);
    wait_directed();
    $display("header-only completions of partition %0d in slots 0 and %0d at cycle %0d", part, slot, cycle);
    for (int i = 0; i < 300 && (list[0].expected.size() > 0 || list[1].expected.size() > 0); i++)
      cycles(1);
    if (list[0].expected.size() > 0 || list[1].expected.size() > 0)
      fail($sformatf("link %0d: header-only completions with a length never reached the link", part));
    if (list[0].link_done || list[1].link_done)
      fail("bench: a header-only completion with a length ended its read");

    // EPOCH BACK TO THE SAME VALUE
    for (int i = 0; i < 4; i++) begin
      pulse(1, 0, 0);
      cycles(300);
    end
    if (!model.hold)
      fail($sformatf("bench: no epoch hold after four core resets, epoch %0d has %0d requests open", model.epoch, model.epoch_open[model.epoch]));
    counters_mark();

    // ONE READ ANSWERED AT A TIME
    fresh = null;
    for (int i = 0; i < 3; i++) begin
      fabric.directed.push_back(half_of(list[i]));
      wait_directed();
      if (fresh == null)
        fresh = send(part, REQ_UIO_READ, 64, aligned_addr(64));
      cycles(300);
      if (i < 2 && fresh.on_fabric)
        fail($sformatf("partition %0d sent a read while %0d reads of the earlier use of epoch %0d were open", part, 2 - i, model.epoch));
    end
    wait_on_fabric(fresh);
    wait_quiet();
    counters_check();
    check_gauges();
  endtask

  // RESET TESTS
  task automatic core_reset_mid_traffic();
    core_pin = 0;
    cycles(CORE_RESET_CYCLES / 2);
    one_beat_heads();
    cycles(CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2);
    core_pin = 1;
    cycles(1);
  endtask

  task automatic run_reset_core();
    prompt_check = 1;
    write_scratch(32'h00C0_0E00);
    // Passing ring packets and fabric completions go on through the reset, so a stopped divider shows.
    ring.pass_percent = 20;
    traffic(300);
    core_reset_mid_traffic();
    traffic(300);
    ring.pass_percent = 0;
    wait_quiet();
    check_scratch(32'h00C0_0E00, 0);
    check_gauges();

    traffic(150, 4'b0111);
    align(4, 3);
    core_reset_mid_traffic();
    traffic(300);
    wait_quiet();
    counters_mark();
    traffic(200);
    wait_quiet();
    counters_check();
    check_gauges();
  endtask

  task automatic fab_reset_mid_traffic(int offset);
    // The fabric pauses its completions so that none is left inside the receive gearbox.
    fabric.enable = 0;
    cycles(12);
    align(2, offset);
    fab_pin = 0;
    cycles(CORE_RESET_CYCLES);
    fab_pin = 1;
    cycles(1);
    fabric.enable = 1;
  endtask

  task automatic run_reset_fab();
    write_scratch(32'h0FAB_0000);
    counters_mark();
    traffic(300, 4'b0111, 3, 1024);
    fabric.enable = 0;
    cycles(12);
    align(2, 0);
    fab_pin = 0;
    // A stray for the idle partition is the first access after the reset.
    push_stray(3, 8'h44, 1, 64, 200);
    cycles(CORE_RESET_CYCLES);
    fab_pin = 1;
    cycles(1);
    fabric.enable = 1;
    traffic(300, 4'b0111, 3, 256);
    wait_quiet();
    counters_check();
    check_scratch(32'h0FAB_0000, 0);
    check_gauges();

    // The next core reset frees the tags and lines of the lost requests.
    pulse(1, 0, 0);
    traffic(200);
    wait_quiet();
    check_gauges();
  endtask

  task automatic run_reset_ring();
    longint goal;
    write_scratch(32'h0121_0000);
    ring.pass_percent = 20;
    traffic(200);
    ring.pass_percent = 0;
    wait_quiet();

    // THE ONLY CREDIT UPDATE AT ZERO CREDITS IS LOST IN THE RESET
    ring.automatic_limit[0][0] = 0;
    ring.credit_enable[0][0] = 0;
    for (int i = 0; i < 160; i++)
      void'(send(0, REQ_POSTED, 64, aligned_addr(64)));
    for (int i = 0; i < 2000 && model.tx_received[0][0] < model.tx_limit[0][0]; i++)
      cycles(1);
    cycles(100);
    if (model.tx_received[0][0] != model.tx_limit[0][0])
      fail("partition 0 did not use its posted credits");
    align(4, 0);
    ring_pin = 0;
    ring.first_access.push_back(ring.packet(NODE_ID, RING_CFG_WRITE, 4'd15, 16'h0, 32'hF125_7AC0));
    cycles(8);
    model.tx_limit[0][0] += 16;
    goal = model.tx_limit[0][0];
    ring.directed.push_front(ring.credit_packet(0, 0));
    cycles(CORE_RESET_CYCLES - 8);
    ring_pin = 1;
    cycles(1);
    for (int i = 0; i < 600 && model.tx_received[0][0] < goal; i++)
      cycles(1);
    if (model.tx_received[0][0] != goal)
      fail($sformatf("posted pool of partition 0 at %0d of %0d beats after the ring reset", model.tx_received[0][0], goal));
    ring.automatic_limit[0][0] = 1;
    ring.credit_enable[0][0] = 1;
    wait_quiet();
    check_reg(15, 0, 32'hF125_7AC0, "scratch top written in the first ring cycle after the reset");
    for (int p = 0; p < PARTS; p++)
      check_reg(p, 0, 32'h0, $sformatf("scratch %0d after the ring reset", p));

    // RING RESET IN MID-TRAFFIC
    write_scratch(32'h0121_1111);
    ring.pass_percent = 30;
    traffic(200);
    void'(ring.read(15, 1));
    align(4, 0);
    pulse(0, 0, 1);
    traffic(300);
    ring.pass_percent = 0;
    wait_quiet();
    check_scratch(32'h0121_1111, 1);
    check_gauges();
  endtask

  task automatic run_reset_all();
    prompt_check = 1;
    write_scratch(32'h0A11_0000);
    ring.pass_percent = 20;
    traffic(300);
    fabric.enable = 0;
    cycles(12);
    core_pin = 0;
    fab_pin = 0;
    ring_pin = 0;
    cycles(CORE_RESET_CYCLES / 2);
    one_beat_heads();
    cycles(CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2);
    core_pin = 1;
    fab_pin = 1;
    ring_pin = 1;
    cycles(1);
    fabric.enable = 1;
    traffic(300);
    ring.pass_percent = 0;
    wait_quiet();
    check_scratch(32'h0A11_0000, 1);
    check_gauges();
  endtask

  task automatic run_reset_sweep();
    ring.pass_percent = 20;
    for (int offset = 0; offset < 4; offset++) begin
      traffic(150);
      align(4, offset);
      pulse(1, 0, 0);
      traffic(100);
      wait_quiet();
    end
    // Reads stay short, because lines of lost requests are held until the next core reset.
    for (int offset = 0; offset < 2; offset++) begin
      traffic(150, '1, 3, 512);
      fab_reset_mid_traffic(offset);
      traffic(100, '1, 3, 256);
      wait_quiet();
    end
    pulse(1, 0, 0);
    for (int offset = 0; offset < 4; offset++) begin
      traffic(100);
      align(4, offset);
      pulse(0, 0, 1);
      traffic(100);
      wait_quiet();
    end
    ring.pass_percent = 0;
    pulse(1, 0, 0);
    traffic(100);
    wait_quiet();
    check_gauges();
  endtask

  // CREDITS
  task automatic run_credits();
    tb_request list[$];
    tb_request late;
    longint mark;
    int on_fabric;

    // ONE PARTITION ALONE STREAMING POSTED WRITES
    for (int i = 0; i < 400; i++) begin
      while (tl[1].queue.size() < 4)
        void'(send(1, REQ_POSTED, 64, aligned_addr(64)));
      if (i == 100)
        mark = model.req_beats[1];
      cycles(1);
    end
    $display("requests 1: %0.3f beats per cycle", real'(model.req_beats[1] - mark) / 300.0);
    wait_quiet();

    // UIO WRITES WAITING FOR TAGS WHILE POSTED WRITES PASS
    fabric.part_mask = 4'b1011;
    list.delete();
    for (int i = 0; i < PORT_TAGS + 8; i++)
      list.push_back(send(2, REQ_UIO_WRITE, 64, random_addr()));
    for (int i = 0; i < 3000; i++) begin
      on_fabric = 0;
      foreach (list[k])
        on_fabric += list[k].on_fabric;
      if (on_fabric >= PORT_TAGS)
        break;
      cycles(1);
    end
    cycles(100);
    on_fabric = 0;
    foreach (list[k])
      on_fabric += list[k].on_fabric;
    if (on_fabric != PORT_TAGS)
      fail($sformatf("%0d UIO writes of partition 2 on the fabric with no completion returned", on_fabric));
    check_reg(2, 2, PORT_TAGS, "tags in use 2");
    for (int i = 0; i < 24; i++) begin
      late = send(2, REQ_POSTED, 64, aligned_addr(64));
      wait_on_fabric(late, 200);
    end
    fabric.part_mask = '1;
    wait_quiet();

    // UIO READS WAITING FOR LINES WHILE POSTED WRITES PASS
    fabric.part_mask = 4'b0111;
    list.delete();
    for (int i = 0; i < 8; i++)
      list.push_back(send(3, REQ_UIO_READ, 4096, aligned_addr(4096)));
    wait_on_fabric(list[6]);
    for (int i = 0; i < 16; i++) begin
      late = send(3, REQ_POSTED, 64, aligned_addr(64));
      wait_on_fabric(late, 200);
    end
    cycles(100);
    if (list[7].on_fabric)
      fail("a 4 KB read went out with 16 free lines in its pool");
    check_reg(3, 3, POOL_LINES - 7 * 32, "free pool lines 3");
    fabric.part_mask = '1;
    wait_quiet();

    // LOST AND REPEATED CREDIT PACKETS WITH NARROW WINDOWS
    ring.window[0] = 24;
    ring.window[1] = 12;
    ring.drop_percent = 30;
    ring.repeat_percent = 30;
    traffic(1000, '1, 3, 1024);
    ring.drop_percent = 0;
    ring.repeat_percent = 0;
    ring.window[0] = 128;
    ring.window[1] = 128;
    wait_quiet();
    check_gauges();

    // TWO-BEAT UIO WRITES AGAINST A TIGHT UIO LIMIT
    // Only the UIO pools get packets, so each arrives every fourth ring cycle
    // and often lands in the cycle of a send, where the limit is easiest to overrun.
    for (int p = 0; p < PARTS; p++)
      ring.credit_enable[p][0] = 0;
    ring.window[1] = 6;
    for (int i = 0; i < 600; i++) begin
      for (int p = 0; p < PARTS; p++)
        if (tl[p].queue.size() < 3)
          void'(send(p, REQ_UIO_WRITE, rng.range(65, 128), random_addr()));
      cycles(1);
    end
    wait_quiet();

    // A window of two leaves the limit at the sent count when a packet comes in with no send.
    ring.window[1] = 2;
    for (int i = 0; i < 400; i++) begin
      for (int p = 0; p < PARTS; p++)
        if (tl[p].queue.size() < 3)
          void'(send(p, REQ_UIO_WRITE, rng.chance(50) ? rng.range(1, 64) : rng.range(65, 128), random_addr()));
      cycles(1);
    end
    wait_quiet();
    ring.window[1] = 128;
    for (int p = 0; p < PARTS; p++)
      ring.credit_enable[p][0] = 1;
    wait_quiet();
    check_gauges();

    // REPEATED UIO PACKET DURING TWO-BEAT SENDS
    // Each UIO pool hears a packet and the same packet again four ring cycles
    // later, while one partition at a time still sends writes on it, then
    // nothing until the next round. No new limit comes out between them, so a
    // repeat that gives credit twice shows as beats past the limit. The
    // partition sends alone and mixes one-beat writes among the two-beat ones
    // so that its sends do not lock to the ring phase.
    for (int p = 0; p < PARTS; p++)
      ring.credit_enable[p][1] = 0;
    ring.window[1] = 40;
    for (int i = 0; i < 2000; i++) begin
      bit spent;
      spent = 1;
      for (int p = 0; p < PARTS; p++) begin
        if (model.tx_received[p][1] < model.tx_limit[p][1])
          spent = 0;
        if (tl[p].queue.size() < 3)
          void'(send(p, REQ_UIO_WRITE, rng.range(65, 128), random_addr()));
      end
      if (spent)
        break;
      cycles(1);
    end
    for (int round = 0; round < 3 * PARTS; round++) begin
      logic [RING_W-1:0] first[PARTS];
      for (int p = 0; p < PARTS; p++) begin
        first[p] = ring.credit_packet(p, 1);
        ring.directed.push_back(first[p]);
      end
      for (int i = 0; i < 112; i++) begin
        if (i == 16)
          for (int p = 0; p < PARTS; p++)
            ring.directed.push_back(first[p]);
        if (tl[round % PARTS].queue.size() < 3)
          void'(send(round % PARTS, REQ_UIO_WRITE, rng.chance(30) ? rng.range(1, 64) : rng.range(65, 128), random_addr()));
        cycles(1);
      end
    end
    ring.window[1] = 128;
    for (int p = 0; p < PARTS; p++)
      ring.credit_enable[p][1] = 1;
    wait_quiet();
    check_gauges();

    // TAG BANKS 1 AND 3 FULL
    // Every partition takes all its port tags, then only the tags of banks 0
    // and 2 come back, so single requests must alternate between those two.
    list.delete();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < PORT_TAGS; i++)
        list.push_back(send(p, REQ_UIO_WRITE, 64, random_addr(), 1));
    wait_all_on_fabric(list);
    foreach (list[i])
      if (list[i].port_tag % 2 == 0)
        list[i].hold = 0;
    for (int i = 0; i < 4000; i++) begin
      bit done;
      done = 1;
      foreach (list[k])
        if (list[k].port_tag % 2 == 0 && !list[k].link_done)
          done = 0;
      if (done)
        break;
      cycles(1);
    end
    cycles(40);
    mark = board.full_turns;
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PARTS; p++)
        void'(send(p, i % 2 ? REQ_UIO_READ : REQ_UIO_WRITE, 32, random_addr()));
      cycles(100);
    end
    if (board.full_turns - mark < 6 * PARTS)
      fail($sformatf("bench: %0d of %0d turns with banks 1 and 3 full were judged", board.full_turns - mark, 8 * PARTS));
    release_all(list);
    wait_quiet(8000);
    check_gauges();
  endtask

  // ERRORS
  task automatic run_errors();
    tb_request list[$];
    counters_mark();
    for (int round = 0; round < 3; round++) begin
      list.delete();
      for (int p = 0; p < PARTS; p++) begin
        for (int i = 0; i < 7; i++)
          list.push_back(send(p, REQ_UIO_READ, 4096, aligned_addr(4096), 1));
        list.push_back(send(p, REQ_UIO_WRITE, 128, random_addr(), 1));
      end
      wait_all_on_fabric(list);
      foreach (list[i])
        list[i].terminate_at(rng.range(0, list[i].plan.size() - 1), 3'(rng.range(1, 7)));
      release_all(list);
      wait_quiet();
      check_gauges();
    end

    // ZERO-BYTE DATA AND STRAYS WITH THE EGRESS SLOTS BACKED UP
    // A slow link keeps most slots busy, so these completions land on high slots too.
    for (int round = 0; round < 2; round++) begin
      list.delete();
      for (int p = 0; p < PARTS; p++) begin
        tl[p].ready_percent = 6;
        for (int i = 0; i < 4; i++)
          list.push_back(send(p, REQ_UIO_READ, 512, aligned_addr(128), 1));
      end
      wait_all_on_fabric(list);
      foreach (list[i]) begin
        list[i].insert_empty_data(rng.range(0, 4));
        list[i].insert_empty_data(rng.range(0, 5));
      end
      release_all(list);
      for (int k = 0; k < 6; k++) begin
        cycles(rng.range(4, 30));
        for (int p = 0; p < PARTS; p++)
          push_stray(p, free_port_tag(p, rng.range(0, 255)), 1, rng.range(1, 128), 4000);
      end
      wait_quiet();
      for (int p = 0; p < PARTS; p++)
        tl[p].ready_percent = 100;
      check_gauges();
    end

    // FULL READS AFTERWARDS
    list.delete();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 7; i++)
        list.push_back(send(p, REQ_UIO_READ, 4096, aligned_addr(4096)));
    wait_all_on_fabric(list);
    wait_quiet();
    counters_check();
    check_gauges();

    // HAS-DATA CLEARED AND HEADER-ONLY LENGTHS
    run_cleared_data();
  endtask

  // FABRIC RESET AND COMPLETION COUNT RUNS
  // Every completion the fabric sent for these requests must reach the link.
  task automatic wait_delivered(ref tb_request list[$], input string when, input int limit = 3000);
    int missing;
    for (int i = 0; i < limit; i++) begin
      missing = 0;
      foreach (list[k])
        if (list[k].is_uio() && list[k].on_fabric && (list[k].expected.size() > 0 || (!list[k].lost && !list[k].fabric_done)))
          missing++;
      if (missing == 0)
        break;
      cycles(1);
    end
    foreach (list[k]) begin
      tb_request r;
      r = list[k];
      if (!r.is_uio() || !r.on_fabric)
        continue;
      if (r.expected.size() > 0)
        fail($sformatf("link %0d: %0d completions of %s sent %s never reached the link, the first after %0d bytes in bank %0d",
                       r.part, r.expected.size(), r.name(), when, r.expected[0].counted, r.port_tag % TAG_BANKS));
      else if (!r.lost && !r.fabric_done)
        fail($sformatf("fabric: %s sent %s still unanswered, pool %0d holds %0d header credits",
                       r.name(), when, fabric.pool_of(r), fabric.credits[fabric.pool_of(r)]));
    end
  endtask

  task automatic run_fab_reset_held();
    tb_request early[$];
    tb_request late[$];
    tb_request sent[$];
    longint returned[TAG_BANKS];
    int waiting[TAG_BANKS];
    int answered;
    int stable;

    // POOLS OF PARTITION 0 FILLED BEHIND A STOPPED LINK
    tl[0].ready_percent = 0;
    fabric.header_percent = 100;
    for (int i = 0; i < 120; i++)
      early.push_back(send(0, REQ_UIO_WRITE, rng.range(1, 64), random_addr()));
    wait_all_on_fabric(early);
    answered = -1;
    stable = 0;
    for (int i = 0; i < 2000 && stable < 100; i++) begin
      int count;
      count = 0;
      foreach (early[k])
        count += int'(early[k].fabric_done);
      stable = (count == answered) ? stable + 1 : 0;
      answered = count;
      cycles(1);
    end
    for (int b = 0; b < TAG_BANKS; b++) begin
      waiting[b] = model.bank_order[0][b].size();
      if (fabric.credits[b] != 0)
        fail($sformatf("bench: pool %0d holds %0d header credits with link 0 stopped", b, fabric.credits[b]));
    end
    $display("%0d of %0d writes answered, headers inside by bank %0d %0d %0d %0d", answered, early.size(),
             waiting[0], waiting[1], waiting[2], waiting[3]);

    // FABRIC RESET WITH NO CREDIT LEFT
    fab_pin = 0;
    cycles(40);
    fab_pin = 1;
    cycles(1);
    for (int b = 0; b < TAG_BANKS; b++)
      returned[b] = fabric.returned[b];

    // NEW WRITES WHILE THE LINK STAYS STOPPED
    // No header can leave a bank queue behind the stopped link, so the top
    // has no credit of partition 0 to give back until the link runs again.
    for (int i = 0; i < 40; i++)
      late.push_back(send(0, REQ_UIO_WRITE, rng.range(1, 64), random_addr()));
    wait_all_on_fabric(late);
    cycles(100);
    for (int b = 0; b < TAG_BANKS; b++)
      if (fabric.returned[b] != returned[b])
        fail($sformatf("fab_rx_credit: pool %0d gave %0d credits after the fabric reset with link 0 stopped since before it",
                       b, fabric.returned[b] - returned[b]));
    for (int i = TAG_BANKS; i < POOLS; i++)
      if (fabric.credits[i] != BANK_QUEUE_DEPTH)
        fail($sformatf("fab_rx_credit: pool %0d holds %0d header credits after the fabric reset with no header inside", i, fabric.credits[i]));

    // LINK RUNNING AGAIN
    tl[0].ready_percent = 100;
    wait_delivered(early, "before the fabric reset");
    wait_delivered(late, "after the fabric reset");
    wait_quiet();
    check_gauges();
    pulse(1, 0, 0);
    traffic(200);
    wait_quiet();
    check_gauges();

    // LINKS STOPPING AROUND FABRIC RESETS IN MID-TRAFFIC
    // Every link stops shortly before each reset, so the bank queues are full
    // when it comes, and stays stopped for a while after the fabric starts
    // spending its fresh credits.
    for (int round = 0; round < 3; round++) begin
      int stop_left[PARTS];
      int reset_at;
      sent.delete();
      reset_at = rng.range(200, 300);
      for (int p = 0; p < PARTS; p++) begin
        stop_left[p] = rng.range(20, 200);
        tl[p].ready_percent = 100;
      end
      for (int i = 0; i < 700; i++) begin
        if (i == reset_at - 120)
          for (int p = 0; p < PARTS; p++) begin
            tl[p].ready_percent = 0;
            stop_left[p] = rng.range(140, 200);
          end
        if (i == reset_at) begin
          int headers[PARTS];
          int held[PARTS];
          for (int p = 0; p < PARTS; p++) begin
            headers[p] = 0;
            held[p] = 0;
            for (int b = 0; b < TAG_BANKS; b++) begin
              headers[p] += model.bank_order[p][b].size();
              held[p] += fabric.credits[p * TAG_BANKS + b];
            end
          end
          $display("fabric reset %0d at cycle %0d: headers inside %0d %0d %0d %0d, header credits at the fabric %0d %0d %0d %0d",
                   round, cycle, headers[0], headers[1], headers[2], headers[3], held[0], held[1], held[2], held[3]);
          fab_reset_mid_traffic(round % 2);
        end
        for (int p = 0; p < PARTS; p++) begin
          stop_left[p]--;
          if (stop_left[p] == 0) begin
            tl[p].ready_percent = (tl[p].ready_percent == 0) ? 100 : 0;
            stop_left[p] = rng.range(20, 200);
          end
          if (i < 500 && tl[p].queue.size() < 2 && rng.chance(40))
            sent.push_back(send_random(p, 512));
        end
        cycles(1);
      end
      for (int p = 0; p < PARTS; p++)
        tl[p].ready_percent = 100;
      wait_delivered(sent, $sformatf("around fabric reset %0d", round));
      wait_quiet();
      check_gauges();
      pulse(1, 0, 0);
      wait_quiet();
    end
    check_gauges();
  endtask

  function automatic tb_completion header_only(tb_request r, int length, int remain, logic [2:0] status = 3'd0);
    tb_completion c;
    c = new();
    c.req = r;
    c.length = length;
    c.has_data = 0;
    c.status = status;
    c.remain = remain;
    return c;
  endfunction

  task automatic run_cleared_data();
    tb_request list[$];
    tb_request r;
    tb_completion c;
    fabric_half e;
    int on_fabric[PARTS];
    counters_mark();

    // HAS-DATA CLEARED IN SLOT 1 OF HALF 0
    r = send(0, REQ_UIO_READ, 100, aligned_addr(128), 1);
    wait_on_fabric(r);
    cycles(20);
    c = header_only(r, 40, 100);
    r.plan.push_front(c);
    e = half_of(null, r);
    e.data_bit[1] = 1;
    fabric.directed.push_back(e);
    repeat (7)
      fabric.directed.push_back(half_of());
    fabric.directed.push_back(half_of(r));
    wait_directed();
    if (fabric.directed.size() == 0 && c.slot != 1)
      fail($sformatf("bench: cleared completion of %s went in slot %0d", r.name(), c.slot));
    list.push_back(r);
    wait_delivered(list, "after a cleared has-data bit");

    // HEADER-ONLY WITH A LENGTH, SLOT 2 OF HALF 1
    r = send(0, REQ_UIO_READ, 100, aligned_addr(128), 1);
    wait_on_fabric(r);
    cycles(20);
    c = header_only(r, 40, 100);
    r.plan.push_front(c);
    fabric.directed.push_back(half_of());
    fabric.directed.push_back(half_of(null, null, r));
    repeat (5)
      fabric.directed.push_back(half_of());
    fabric.directed.push_back(half_of(r));
    wait_directed();
    if (fabric.directed.size() == 0 && c.slot != HDR_SLOTS + 2)
      fail($sformatf("bench: header-only completion of %s went in slot %0d", r.name(), c.slot));
    list.delete();
    list.push_back(r);
    wait_delivered(list, "after a header-only completion with a length");

    // ERROR WITH A LENGTH PAST THE REQUEST
    // It carries no data, so it counts 0 bytes and ends the read.
    r = send(1, REQ_UIO_READ, 100, aligned_addr(128), 1);
    wait_on_fabric(r);
    cycles(20);
    r.terminate_at(0, 3'd2);
    r.plan[0].length = 128;
    fabric.directed.push_back(half_of(null, r));
    wait_directed();
    list.delete();
    list.push_back(r);
    wait_delivered(list, "as an error with a length");
    wait_quiet();
    counters_check();
    check_gauges();

    // EVERY PARTITION, BOTH HALVES AND EVERY HEADER-ONLY SLOT
    counters_mark();
    list.delete();
    for (int p = 0; p < PARTS; p++)
      list.push_back(send(p, REQ_UIO_READ, 256, aligned_addr(128), 1));
    wait_all_on_fabric(list);
    cycles(20);
    foreach (list[p]) begin
      list[p].plan.insert(1, header_only(list[p], 64, 128));
      list[p].plan.push_front(header_only(list[p], 128, 256));
    end
    e = half_of(null, list[1], list[2], list[3]);
    e.data_bit[1] = 1;
    e.data_bit[2] = 1;
    e.data_bit[3] = 1;
    fabric.directed.push_back(e);
    e = half_of(null, list[0]);
    e.data_bit[1] = 1;
    fabric.directed.push_back(e);
    repeat (4)
      fabric.directed.push_back(half_of());
    foreach (list[p])
      fabric.directed.push_back(half_of(list[p]));
    fabric.directed.push_back(half_of(list[3], list[0], list[1], list[2]));
    fabric.directed.push_back(half_of());
    foreach (list[p])
      fabric.directed.push_back(half_of(list[p]));
    wait_directed();
    wait_delivered(list, "around cleared and header-only completions");
    wait_quiet();
    counters_check();
    check_gauges();

    // EVERY PORT TAG FREE AGAIN
    list.delete();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < PORT_TAGS; i++)
        list.push_back(send(p, REQ_UIO_WRITE, 64, random_addr(), 1));
    for (int i = 0; i < 3000; i++) begin
      bit done;
      done = 1;
      for (int p = 0; p < PARTS; p++)
        on_fabric[p] = 0;
      foreach (list[k])
        on_fabric[list[k].part] += int'(list[k].on_fabric);
      for (int p = 0; p < PARTS; p++)
        if (on_fabric[p] < PORT_TAGS)
          done = 0;
      if (done)
        break;
      cycles(1);
    end
    for (int p = 0; p < PARTS; p++)
      if (on_fabric[p] != PORT_TAGS)
        fail($sformatf("tl%0d: %0d of %0d port tags could be taken again", p, on_fabric[p], PORT_TAGS));
    release_all(list);
    wait_quiet(8000);
    check_gauges();
  endtask

  // CREDIT PACKET RUNS
  // Posted writes of one length kept queued on every partition of the mask, for one cycle.
  task automatic stream_cycle(logic [PARTS-1:0] parts, int length);
    for (int p = 0; p < PARTS; p++)
      if (parts[p])
        while (tl[p].queue.size() < 4)
          void'(send(p, REQ_POSTED, length, aligned_addr(64)));
    cycles(1);
  endtask

  // One credit packet in the next free ring slot
  task automatic credit_now(int p, int q, logic [PARTS-1:0] parts, output longint sent);
    ring.directed.push_back(ring.credit_packet(p, q));
    while (ring.directed.size() > 0)
      stream_cycle(parts, 64);
    sent = cycle;
  endtask

  task automatic run_core_reset_late_beat();
    longint mark;
    longint fall_count;
    int late_resets;

    // Partition 0 alone, its posted packet in every other ring slot. Each
    // packet counts beats 8 ring cycles late and takes 25 ring cycles to
    // ring_in, so it leaves out every beat of the last 137 core cycles before
    // ring_in samples it. That is the oldest count the interface allows in
    // the agent's steps of one ring cycle.
    for (int p = 1; p < PARTS; p++)
      for (int q = 0; q < 2; q++)
        ring.credit_enable[p][q] = 0;
    ring.window[0] = 2;
    ring.late_count = 8;
    ring.packet_delay = 25;
    late_resets = 0;
    for (int offset = 0; offset < 32; offset++) begin
      mark = model.tx_received[0][0];
      for (int i = 0; i < 800 && model.tx_received[0][0] == mark; i++)
        stream_cycle(4'b0001, 64);
      if (model.tx_received[0][0] == mark)
        fail($sformatf("partition 0 sent no posted beat in 800 cycles before core reset %0d", offset));

      // CORE RESET AT AN OFFSET FROM A NEW LIMIT
      mark = model.tx_limit[0][0];
      for (int i = 0; i < 800 && model.tx_limit[0][0] == mark; i++)
        stream_cycle(4'b0001, 64);
      for (int i = 0; i < offset; i++)
        stream_cycle(4'b0001, 64);
      core_pin = 0;
      stream_cycle(4'b0001, 64);
      fall_count = model.tx_received[0][0];
      for (int i = 1; i < CORE_RESET_CYCLES; i++)
        stream_cycle(4'b0001, 64);
      core_pin = 1;
      for (int i = 0; i < 40; i++)
        stream_cycle(4'b0001, 64);
      if (model.tx_received[0][0] > fall_count)
        late_resets++;
    end
    $display("core resets with a posted beat on fab_tx after the pin fell: %0d of 32", late_resets);
    if (late_resets == 0)
      fail("bench: no core reset fell while a TLP was on its way to fab_tx");

    ring.late_count = 0;
    ring.packet_delay = 0;
    ring.window[0] = 128;
    for (int p = 1; p < PARTS; p++)
      for (int q = 0; q < 2; q++)
        ring.credit_enable[p][q] = 1;
    wait_quiet();
    check_gauges();
  endtask

  task automatic run_fab_reset_offer();
    longint mark[PARTS][2];
    int gaps[49];

    // Gaps of 300 to 347 cycles in an order drawn from the seed
    for (int i = 0; i < 48; i++)
      gaps[i] = 300 + i;
    for (int i = 47; i > 0; i--) begin
      int j;
      int swap;
      j = rng.range(0, i);
      swap = gaps[i];
      gaps[i] = gaps[j];
      gaps[j] = swap;
    end
    gaps[48] = 300;

    // TWO-BEAT POSTED WRITES, ONE TLP OF CREDIT AT A TIME
    ring.window[0] = 2;
    for (int p = 0; p < PARTS; p++)
      mark[p][0] = model.tx_received[p][0];
    for (int pulse_index = 0; pulse_index <= 48; pulse_index++) begin
      for (int i = 0; i < gaps[pulse_index]; i++)
        stream_cycle('1, 128);
      for (int p = 0; p < PARTS; p++)
        if (model.tx_received[p][0] == mark[p][0])
          fail($sformatf("partition %0d sent no posted beat in %0d cycles after fabric reset %0d, fabric count %0d, limit %0d",
                         p, gaps[pulse_index], pulse_index, model.tx_received[p][0], model.tx_limit[p][0]));
      if (pulse_index == 48)
        break;
      fab_pin = 0;
      for (int i = 0; i < CORE_RESET_CYCLES; i++)
        stream_cycle('1, 128);
      fab_pin = 1;
      stream_cycle('1, 128);
      for (int p = 0; p < PARTS; p++)
        mark[p][0] = model.tx_received[p][0];
    end
    ring.window[0] = 128;

    // TWO-BEAT UIO WRITES AGAINST A WINDOW OF TWO BEATS
    // The fabric pauses its completions first, so none is inside the receive gearbox at the reset.
    ring.window[1] = 2;
    for (int p = 0; p < PARTS; p++)
      mark[p][1] = model.tx_received[p][1];
    for (int pulse_index = 0; pulse_index <= 12; pulse_index++) begin
      for (int i = 0; i < gaps[pulse_index]; i++) begin
        for (int p = 0; p < PARTS; p++)
          if (tl[p].queue.size() < 3)
            void'(send(p, REQ_UIO_WRITE, rng.range(65, 128), random_addr()));
        cycles(1);
      end
      for (int p = 0; p < PARTS; p++)
        if (model.tx_received[p][1] == mark[p][1])
          fail($sformatf("partition %0d sent no UIO beat in %0d cycles after fabric reset %0d, fabric count %0d, limit %0d",
                         p, gaps[pulse_index], 48 + pulse_index, model.tx_received[p][1], model.tx_limit[p][1]));
      if (pulse_index == 12)
        break;
      fabric.enable = 0;
      cycles(12);
      fab_pin = 0;
      cycles(CORE_RESET_CYCLES);
      fab_pin = 1;
      cycles(1);
      fabric.enable = 1;
      for (int p = 0; p < PARTS; p++)
        mark[p][1] = model.tx_received[p][1];
    end
    ring.window[1] = 128;

    // Tags of requests lost in the fabric come back at the next core reset.
    wait_quiet();
    pulse(1, 0, 0);
    wait_quiet();
    check_gauges();
  endtask

  task automatic run_ring_reset_credit();
    int delays[2] = '{56, 136};
    longint sent;
    longint lead;
    longint mark;
    longint stale;
    longint settled;
    longint released;

    // Each case starts with a ring reset while partition 0 hears no packet, so
    // its packets are counted from there. Each delay is run with four packets
    // of partition 0 before the second ring reset and with five, the fifth a
    // repeat of the posted packet in the quiet time, so that the ring reset
    // meets an even and an odd count of packets.
    ring.window[0] = 6;
    ring.late_count = 8;
    for (int k = 0; k < 4; k++) begin
      for (int i = 200 + rng.range(0, 31); i > 0; i--)
        stream_cycle(4'b0001, 64);

      // PARTITION 0 AT ITS LIMIT WITH NO PACKET OF ITS OWN
      for (int q = 0; q < 2; q++) begin
        ring.credit_enable[0][q] = 0;
        ring.reset_rounds[0][q] = 0;
      end
      for (int i = 0; i < 600 && model.tx_received[0][0] != model.tx_limit[0][0]; i++)
        stream_cycle(4'b0001, 64);
      for (int i = 0; i < 64; i++)
        stream_cycle(4'b0001, 64);
      ring_pin = 0;
      for (int i = 0; i < 40; i++)
        stream_cycle(4'b0001, 64);
      ring_pin = 1;
      for (int i = 0; i < 100; i++)
        stream_cycle(4'b0001, 64);

      // ONE NEW LIMIT, TIMED FROM RING_IN TO ITS FIRST BEAT ON FAB_TX
      mark = model.tx_received[0][0];
      credit_now(0, 0, 4'b0001, sent);
      while (model.tx_received[0][0] == mark && cycle < sent + 200)
        stream_cycle(4'b0001, 64);
      lead = cycle - sent;
      for (int i = 0; i < 600 && model.tx_received[0][0] != model.tx_limit[0][0]; i++)
        stream_cycle(4'b0001, 64);
      for (int i = 0; i < 64; i++)
        stream_cycle(4'b0001, 64);

      // THE NEXT LIMIT, WITH THE CORE PIN FALLING FOUR CYCLES AHEAD OF ITS FIRST BEAT
      credit_now(0, 0, 4'b0001, sent);
      while (cycle < sent + lead - 4)
        stream_cycle(4'b0001, 64);
      core_pin = 0;
      for (int i = 0; i < CORE_RESET_CYCLES; i++)
        stream_cycle(4'b0001, 64);
      core_pin = 1;
      stream_cycle(4'b0001, 64);
      released = model.core_release_cycle;

      // UIO AND POSTED PACKETS IN THE QUIET TIME, THE POSTED ONE COUNTING AS OF THE FALL
      ring.directed.push_back(ring.credit_packet(0, 1));
      stale = ring.counted(0, 0);
      ring.directed.push_back(ring.credit_packet(0, 0));
      if (k % 2 == 1)
        ring.directed.push_back(ring.credit_packet(0, 0));

      // RING RESET, THEN NO PACKET OF PARTITION 0
      while (cycle < released + delays[k / 2])
        stream_cycle(4'b0001, 64);
      settled = model.tx_received[0][0];
      $display("ring reset %0d cycles after the core reset, the posted packet in the quiet time %0d beats behind the fabric",
               delays[k / 2], settled - stale);
      if (settled == stale)
        fail($sformatf("bench: the packet in the quiet time counts every beat sent, %0d", stale));
      ring_pin = 0;
      for (int i = 0; i < 40; i++)
        stream_cycle(4'b0001, 64);
      ring_pin = 1;
      for (int i = 0; i < 240; i++)
        stream_cycle(4'b0001, 64);
      if (model.tx_received[0][0] != settled)
        fail($sformatf("partition 0 sent %0d posted beats after the ring reset %0d cycles after its core reset, with no credit packet taken",
                       model.tx_received[0][0] - settled, delays[k / 2]));

      // A REAL PACKET, THEN PACKETS AS USUAL
      ring.directed.push_back(ring.credit_packet(0, 1));
      credit_now(0, 0, 4'b0001, sent);
      for (int i = 0; i < 300 && model.tx_received[0][0] != model.tx_limit[0][0]; i++)
        stream_cycle(4'b0001, 64);
      if (model.tx_received[0][0] != model.tx_limit[0][0])
        fail($sformatf("partition 0 at %0d of a limit of %0d after its first credit packet", model.tx_received[0][0], model.tx_limit[0][0]));
      for (int q = 0; q < 2; q++) begin
        ring.credit_enable[0][q] = 1;
        ring.reset_rounds[0][q] = 1;
      end
      mark = model.tx_received[0][0];
      for (int i = 0; i < 200; i++)
        stream_cycle(4'b0001, 64);
      if (model.tx_received[0][0] < mark + 12)
        fail($sformatf("partition 0 sent %0d posted beats in 200 cycles after its credit packets resumed", model.tx_received[0][0] - mark));
    end
    ring.late_count = 0;
    ring.window[0] = 128;
    wait_quiet();
    check_gauges();
  endtask

  // CREDITS ACROSS RESETS
  // Each part starts from every domain reset at once, as at power-up, since each sets up its own
  // pools, windows and link stops.
  task automatic restart();
    wait_quiet();
    pulse(1, 1, 1);
    cycles(80);
  endtask

  task automatic run_reset_credits();
    run_fab_reset_held();
    restart();
    run_fab_reset_offer();
    restart();
    run_core_reset_late_beat();
    restart();
    run_ring_reset_credit();
  endtask

  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    clk_scan = 0;
    ring_node_id = NODE_ID;
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_ring_n = 0;
    core_pin = 0;
    fab_pin = 0;
    ring_pin = 0;
    div_sync = 0;
    strobe_cycle = 8;
    strobe_every = 0;
    phase_check = 0;
    prompt_check = 0;
    for (int p = 0; p < PARTS; p++) begin
      req_valid[p] = 0;
      req_sop[p] = 0;
      req_eop[p] = 0;
      req_hdr[p] = '0;
      req_data[p] = '0;
      cpl_ready[p] = 1;
      prompt_pending[p] = 0;
    end
    fab_rx_valid = 0;
    fab_rx_hdr_valid = 0;
    fab_rx_hdr = '0;
    fab_rx_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;

    if (!$value$plusargs("test=%s", test))
      test = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    watchdog_cycles = 30000;
    if (test == "workload")
      watchdog_cycles = 40000;
    if (test == "reset_credits")
      watchdog_cycles = 60000;

    rng = new(seed);
    model = new();
    board = new();
    board.trace_tags = trace[3];
    fabric = new();
    ring = new();
    for (int p = 0; p < PARTS; p++)
      tl[p] = new(p);
    model.core_asserted();
    model.fab_asserted();
    model.ring_asserted();
    // The pins are low from the start, and the divided clocks keep phase from the strobe's fourth edge.
    model.core_assert_cycle = 0;
    model.fab_assert_cycle = strobe_cycle + 3;
    model.ring_assert_cycle = strobe_cycle + 3;
    $display("test %s seed %0d period %0.4f ns", test, seed, period_ns);

    // Strobe first, then release every reset at once after the minimum length.
    // The phase of the divided outputs is judged once every reset has acted.
    cycles(40);
    phase_check = 1;
    cycles(8);
    core_pin = 1;
    fab_pin = 1;
    ring_pin = 1;
    cycles(80);

    case (test)
      "workload":    run_workload();
      "basic":       run_basic();
      "forwarding":  run_forwarding();
      "epoch":       run_epoch();
      "reset_core":  run_reset_core();
      "reset_fab":   run_reset_fab();
      "reset_ring":  run_reset_ring();
      "reset_all":   run_reset_all();
      "reset_sweep": run_reset_sweep();
      "credits":     run_credits();
      "errors":      run_errors();
      "reset_credits":        run_reset_credits();
      "fab_reset_held":       run_fab_reset_held();
      "fab_reset_offer":      run_fab_reset_offer();
      "cleared_data":         run_cleared_data();
      "core_reset_late_beat": run_core_reset_late_beat();
      "ring_reset_credit":    run_ring_reset_credit();
      "header_only_last":     run_header_only_last();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    $display("test %s done at cycle %0d", test, cycle);
    finish_bench();
  end

endmodule
