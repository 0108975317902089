`timescale 1ns/1ps
package tb_ref_model_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;

  class ref_model;
    // RESET STATE
    bit core_reset;                             // pin low
    bit fab_reset;
    bit ring_reset;
    longint core_assert_cycle = -1000;
    longint core_release_cycle = -1000;
    longint fab_assert_cycle = -1000;
    longint fab_release_cycle = -1000;
    longint ring_assert_cycle = -1000;
    longint ring_release_cycle = -1000;
    int generation;                             // core resets asserted so far
    int epoch;
    bit epoch_known;

    // REQUESTS
    int next_id;
    tb_request posted_fifo[PARTS][$];           // taken by the partition, not yet on the fabric
    tb_request uio_fifo[PARTS][$];
    tb_request outstanding[PARTS][$];           // UIO on the fabric, last completion not yet seen on the link
    tb_request fabric_open[$];                  // UIO on the fabric, last completion not yet sent
    int lost_tags[PARTS];                       // tags the partition holds until the next core reset
    int lost_lines[PARTS];
    int last_bank[PARTS];
    bit bank_known[PARTS];

    // FABRIC TRANSMIT CREDITS
    longint tx_received[PARTS][2];
    longint tx_limit[PARTS][2];                 // highest limit put on the ring

    // EVENT COUNTS FOR THE STATUS REGISTERS
    int strays[PARTS];
    int reserved_drops[PARTS];
    int errors_passed[PARTS];
    int old_epoch_drops;
    int ring_drops;

    // MEASURED
    longint link_beats[PARTS];
    longint req_beats[PARTS];
    longint headers_resolved;
    longint data_halves;
    int latency_max;
    int latency_count;

    function new();
      epoch = 0;
      epoch_known = 0;
      for (int p = 0; p < PARTS; p++) begin
        for (int q = 0; q < 2; q++) begin
          tx_received[p][q] = 0;
          tx_limit[p][q] = 0;
        end
        last_bank[p] = 0;
        bank_known[p] = 0;
      end
    endfunction

    // RESET EVENTS
    function void core_asserted();
      core_reset = 1;
      core_assert_cycle = cycle;
      generation++;
      for (int p = 0; p < PARTS; p++) begin
        for (int i = 0; i < posted_fifo[p].size(); i++)
          posted_fifo[p][i].may_drop = 1;
        for (int i = 0; i < uio_fifo[p].size(); i++)
          uio_fifo[p][i].may_drop = 1;
        for (int i = 0; i < outstanding[p].size(); i++)
          outstanding[p][i].lost = 1;
        outstanding[p].delete();
        bank_known[p] = 0;
      end
    endfunction

    function void core_released();
      core_reset = 0;
      core_release_cycle = cycle;
      // An advance that crosses into a fabric domain still in reset may be lost.
      if (fab_reset || cycle - fab_release_cycle < 16) begin
        epoch_known = 0;
        epoch = 0;
      end else begin
        epoch = (epoch + 1) % 4;
      end
      for (int p = 0; p < PARTS; p++) begin
        lost_tags[p] = 0;
        lost_lines[p] = 0;
      end
    endfunction

    function void fab_asserted();
      fab_reset = 1;
      fab_assert_cycle = cycle;
      epoch = 0;
      epoch_known = 1;
      for (int p = 0; p < PARTS; p++) begin
        for (int i = 0; i < posted_fifo[p].size(); i++)
          posted_fifo[p][i].may_drop = 1;
        for (int i = 0; i < uio_fifo[p].size(); i++)
          uio_fifo[p][i].may_drop = 1;
      end
      // The fabric loses every completion it still owes.
      foreach (fabric_open[i]) begin
        tb_request r;
        r = fabric_open[i];
        r.lost = 1;
        r.fabric_done = 1;
        r.plan.delete();
        // Completions it already sent may still reach the link, so it stays listed.
        if (r.generation == generation) begin
          lost_tags[r.part]++;
          lost_lines[r.part] += r.lines() - r.data_sent;
        end
      end
      fabric_open.delete();
    endfunction

    function void fab_released();
      fab_reset = 0;
      fab_release_cycle = cycle;
      if (core_reset)
        epoch_known = 0;
    endfunction

    function void ring_asserted();
      ring_reset = 1;
      ring_assert_cycle = cycle;
    endfunction

    function void ring_released();
      ring_reset = 0;
      ring_release_cycle = cycle;
    endfunction

    // WINDOWS IN WHICH A PORT IS CERTAINLY IN RESET
    // Two synchronizer stages, one distribution register and one port register give the margins.
    function bit core_port_quiet();
      return (core_reset && cycle >= core_assert_cycle + 6) ||
             (!core_reset && cycle <= core_release_cycle + 2);
    endfunction

    function bit fab_port_quiet();
      return (fab_reset && cycle >= fab_assert_cycle + 8) ||
             (!fab_reset && cycle <= fab_release_cycle + 3);
    endfunction

    function bit ring_port_quiet();
      return (ring_reset && cycle >= ring_assert_cycle + 16) ||
             (!ring_reset && cycle <= ring_release_cycle + 8);
    endfunction

    // The fabric side of a reset ends on the third clk_fab edge after the pin rises.
    function bit fabric_running();
      return !fab_reset && cycle >= fab_release_cycle + 6;
    endfunction

    function bit core_settled();
      return !core_reset && cycle > core_release_cycle + 8;
    endfunction

    // EXPECTED REGISTER VALUES
    function int tags_in_use(int p);
      int used;
      used = lost_tags[p];
      for (int i = 0; i < outstanding[p].size(); i++)
        if (!outstanding[p][i].lost)
          used++;
      return used;
    endfunction

    function int pool_free(int p);
      int used;
      used = lost_lines[p];
      for (int i = 0; i < outstanding[p].size(); i++)
        if (!outstanding[p][i].lost)
          used += outstanding[p][i].lines();
      return POOL_LINES - used;
    endfunction

    function bit link_pending(int p, output tb_request r);
      for (int i = 0; i < outstanding[p].size(); i++)
        if (!outstanding[p][i].lost || outstanding[p][i].expected.size() > 0) begin
          r = outstanding[p][i];
          return 1;
        end
      return 0;
    endfunction

    function tb_request new_request(int p, logic [1:0] kind, int length, logic [63:0] addr);
      tb_request r;
      r = new();
      r.id = next_id++;
      r.part = p;
      r.kind = kind;
      r.attr = 3'(rng.next());
      r.length = length;
      r.addr = addr;
      r.tag = 10'(rng.next());
      r.reqid = 16'(rng.next());
      if (kind != REQ_UIO_READ)
        for (int i = 0; i < beats_of(length); i++)
          r.data.push_back(rng.beat());
      else
        r.data.push_back(rng.beat());
      return r;
    endfunction
  endclass

  ref_model model;

endpackage
