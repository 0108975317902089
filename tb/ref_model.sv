`timescale 1ns/1ps
package tb_ref_model_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;

  class ref_model;
    // RESET STATE
    bit core_reset = 0;                         // pin low
    bit fab_reset = 0;
    bit ring_reset = 0;
    longint core_assert_cycle = -1000;
    longint core_release_cycle = -1000;
    longint fab_assert_cycle = -1000;
    longint fab_release_cycle = -1000;
    longint ring_assert_cycle = -1000;
    longint ring_release_cycle = -1000;
    int generation = 0;                         // core resets asserted so far
    int epoch = 0;
    bit epoch_known = 0;
    int epoch_open[4] = '{default: 0};          // UIO requests on the fabric less last completions
    bit hold = 0;                               // UIO requests held after an advance

    // REQUESTS
    int next_id = 0;
    tb_request posted_fifo[PARTS][$];           // taken by the partition, not yet on the fabric
    tb_request uio_fifo[PARTS][$];
    tb_request outstanding[PARTS][$];           // UIO on the fabric, last completion not yet seen on the link
    tb_request fabric_open[$];                  // UIO on the fabric, last completion not yet sent
    int lost_tags[PARTS] = '{default: 0};       // tags the partition holds until the next core reset
    int lost_lines[PARTS] = '{default: 0};
    int last_bank[PARTS] = '{default: 0};
    longint last_tag_cycle[PARTS] = '{default: 0}; // last UIO request of the partition on the fabric
    bit bank_known[PARTS] = '{default: 0};
    longint busy_until[PARTS] = '{default: 0};  // last cycle a completion may have been in a bank pipeline
    tb_completion bank_order[PARTS][TAG_BANKS][$];

    // FABRIC TRANSMIT CREDITS
    longint tx_received[PARTS][2];
    longint tx_limit[PARTS][2];                 // highest limit put on the ring

    // EVENT COUNTS FOR THE STATUS REGISTERS
    int strays[PARTS] = '{default: 0};
    int reserved_drops[PARTS] = '{default: 0};
    int errors_passed[PARTS] = '{default: 0};
    int old_epoch_drops = 0;
    int ring_drops = 0;

    // MEASURED
    longint link_beats[PARTS] = '{default: 0};
    longint req_beats[PARTS] = '{default: 0};
    longint headers_resolved = 0;
    longint data_halves = 0;
    int latency_max = 0;
    int latency_count = 0;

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
        for (int b = 0; b < TAG_BANKS; b++)
          bank_order[p][b].delete();
      end
    endfunction

    function void core_released();
      core_reset = 0;
      core_release_cycle = cycle;
      // An advance that crosses into a fabric domain still in reset may be lost.
      if (fab_reset || cycle - fab_release_cycle < 16) begin
        epoch_known = 0;
        epoch = 0;
        hold = 0;
      end else begin
        epoch = (epoch + 1) % 4;
        hold = epoch_open[epoch] > 0;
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
      hold = 0;
      for (int e = 0; e < 4; e++)
        epoch_open[e] = 0;
      for (int p = 0; p < PARTS; p++)
        bank_known[p] = 0;
      // Requests not yet on fab_tx stay queued, because they are offered after
      // the reset. The fabric loses every completion it still owes.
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

    // RESET WINDOWS
    // A pin change reaches the logic on the fourth edge of its domain, and a
    // port may show either behaviour up to the sixth, so the bench judges a
    // port only outside that window.
    function longint edge_after(longint pin_cycle, int period, int count);
      longint first;
      first = pin_cycle + 1;
      while ((first + 4 - longint'(phase)) % period != 0)
        first++;
      return first + longint'(period * (count - 1));
    endfunction

    function bit core_port_quiet();
      return core_reset && cycle >= edge_after(core_assert_cycle, 1, RESET_WINDOW_EDGES);
    endfunction

    function bit fab_port_quiet();
      return fab_reset && cycle >= edge_after(fab_assert_cycle, 2, RESET_WINDOW_EDGES);
    endfunction

    function bit ring_port_quiet();
      return ring_reset && cycle >= edge_after(ring_assert_cycle, 4, RESET_WINDOW_EDGES);
    endfunction

    function bit fabric_running();
      return !fab_reset && cycle >= edge_after(fab_release_cycle, 2, RESET_WINDOW_EDGES);
    endfunction

    function bit core_settled();
      return !core_reset && cycle >= edge_after(core_release_cycle, 1, RESET_WINDOW_EDGES);
    endfunction

    function bit ring_settled();
      return !ring_reset && cycle >= edge_after(ring_release_cycle, 4, RESET_WINDOW_EDGES);
    endfunction

    // The epoch advance crosses from the core into the fabric domain after the core reset ends.
    function bit epoch_settled();
      return !core_reset && cycle >= core_release_cycle + EPOCH_SETTLE_CYCLES;
    endfunction

    // EPOCH COUNTS
    function void uio_sent(int request_epoch);
      epoch_open[request_epoch]++;
    endfunction

    function void last_arrived(int completion_epoch);
      if (epoch_open[completion_epoch] > 0)
        epoch_open[completion_epoch]--;
      if (hold && epoch_open[epoch] == 0)
        hold = 0;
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

    function bit completions_inside(int p);
      for (int i = 0; i < outstanding[p].size(); i++)
        if (outstanding[p][i].expected.size() > 0)
          return 1;
      return 0;
    endfunction

    function int bank_tags_in_use(int p, int b);
      int used;
      used = lost_tags[p];
      for (int i = 0; i < outstanding[p].size(); i++)
        if (!outstanding[p][i].lost && outstanding[p][i].port_tag % TAG_BANKS == b)
          used++;
      return used;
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
