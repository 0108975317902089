`timescale 1ns/1ps
package tb_ring_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;
  import tb_ref_model_pkg::*;

  class ring_agent;
    // PINS
    logic in_valid;
    logic [RING_W-1:0] in_data;

    // CREDIT RETURNS
    int window[2] = '{default: 0};
    bit automatic_limit[PARTS][2];
    bit credit_enable[PARTS][2];
    int drop_percent = 0;
    int repeat_percent = 0;
    int pointer = 0;
    bit dropped[PARTS][2];
    logic [RING_W-1:0] repeat_packet;
    bit repeat_pending = 0;
    int burst = 0;                              // pools still owed a packet after a ring reset
    bit was_in_reset = 0;
    bit reset_rounds[PARTS][2];                 // pool is heard in the rounds after a ring reset
    int late_count = 0;                         // clk_ring cycles the fabric's count trails fab_tx
    int packet_delay = 0;                       // clk_ring cycles from the fabric to ring_in
    longint received_history[PARTS][2][$];      // fabric's count in past ring cycles, newest first

    // OTHER TRAFFIC
    logic [RING_W-1:0] directed[$];
    logic [RING_W-1:0] first_access[$];         // sent in the first ring cycle after a reset ends
    int pass_percent = 0;
    logic hist_valid[3];
    logic [RING_W-1:0] hist_data[3];

    // CONFIGURATION READS
    int next_read = 0;
    int read_unit[int];
    int read_addr[int];
    logic [31:0] read_data[int];
    bit read_done[int];
    longint read_sent[int];

    function new();
      window[0] = 128;
      window[1] = 128;
      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < 2; q++) begin
          automatic_limit[p][q] = 1;
          credit_enable[p][q] = 1;
          reset_rounds[p][q] = 1;
          dropped[p][q] = 0;
        end
      in_valid = 0;
      in_data = '0;
      for (int i = 0; i < 3; i++) begin
        hist_valid[i] = 0;
        hist_data[i] = '0;
      end
    endfunction

    // PACKETS
    function logic [RING_W-1:0] packet(logic [7:0] dest, logic [3:0] kind, logic [3:0] unit,
                                       logic [15:0] addr, logic [31:0] data);
      logic [RING_W-1:0] value;
      value = '0;
      value[RP_DEST_LSB +: 8] = dest;
      value[RP_KIND_LSB +: 4] = kind;
      value[RP_UNIT_LSB +: 4] = unit;
      value[RP_ADDR_LSB +: 16] = addr;
      value[RP_DATA_LSB +: 32] = data;
      return value;
    endfunction

    // A packet carries the count as the fabric held it when the packet left,
    // late_count + packet_delay ring cycles before it is on ring_in.
    function longint counted(int p, int q);
      int age;
      age = late_count + packet_delay;
      if (age == 0 || received_history[p][q].size() == 0)
        return model.tx_received[p][q];
      if (age >= received_history[p][q].size())
        return received_history[p][q][$];
      return received_history[p][q][age];
    endfunction

    function logic [RING_W-1:0] credit_packet(int p, int q);
      logic [RING_W-1:0] value;
      longint received;
      received = counted(p, q);
      if (automatic_limit[p][q] && received + window[q] > model.tx_limit[p][q])
        model.tx_limit[p][q] = received + window[q];
      value = packet(NODE_ID, RING_CREDIT, 4'(p), 16'h0, 32'h0);
      value[RP_POOL_LSB +: 2] = 2'(q);
      value[RP_LIMIT_LSB +: 12] = 12'(model.tx_limit[p][q]);
      value[RP_RECEIVED_LSB +: 12] = 12'(received);
      return value;
    endfunction

    function void write(int unit, int addr, logic [31:0] data);
      directed.push_back(packet(NODE_ID, RING_CFG_WRITE, 4'(unit), 16'(addr), data));
    endfunction

    function int read(int unit, int addr);
      int id;
      id = next_read++;
      read_unit[id] = unit;
      read_addr[id] = addr;
      read_done[id] = 0;
      read_sent[id] = -1;
      directed.push_back(packet(NODE_ID, RING_CFG_READ, 4'(unit), 16'(addr), {BENCH_NODE, 24'(id)}));
      return id;
    endfunction

    function void passing(int count);
      for (int i = 0; i < count; i++) begin
        logic [RING_W-1:0] value;
        value = {rng.next(), rng.next()};
        while (value[RP_DEST_LSB +: 8] == NODE_ID || value[RP_DEST_LSB +: 8] == BENCH_NODE)
          value[RP_DEST_LSB +: 8] = 8'(rng.next());
        directed.push_back(value);
      end
    endfunction

    function bit next_credit(output logic [RING_W-1:0] value, input bit every);
      for (int i = 0; i < 2 * PARTS; i++) begin
        int p;
        int q;
        p = pointer / 2;
        q = pointer % 2;
        pointer = (pointer + 1) % (2 * PARTS);
        if (every ? !reset_rounds[p][q] : !credit_enable[p][q])
          continue;
        value = credit_packet(p, q);
        return 1;
      end
      return 0;
    endfunction

    // ONE RING CYCLE
    function void drive();
      logic [RING_W-1:0] value;
      bit any;
      any = 0;
      for (int p = 0; p < PARTS; p++)
        for (int q = 0; q < 2; q++) begin
          received_history[p][q].push_front(model.tx_received[p][q]);
          while (received_history[p][q].size() > late_count + packet_delay + 1)
            void'(received_history[p][q].pop_back());
        end
      if (model.ring_reset) begin
        was_in_reset = 1;
        burst = 0;
      end else if (was_in_reset && cycle >= model.edge_after(model.ring_release_cycle, 4, 4)) begin
        // Credit rounds start on the edge where the reset ends and run for
        // two rounds, so a pool whose packet fell inside the reset window is
        // heard again within 8 ring cycles of the window's end.
        was_in_reset = 0;
        burst = 4 * PARTS;
        pointer = 0;
      end

      if (first_access.size() > 0 && !model.ring_reset &&
          cycle == model.edge_after(model.ring_release_cycle, 4, RESET_WINDOW_EDGES)) begin
        value = first_access.pop_front();
        any = 1;
      end else if (burst > 0) begin
        any = next_credit(value, 1);
        burst--;
      end else if (repeat_pending) begin
        value = repeat_packet;
        repeat_pending = 0;
        any = 1;
      end else if (directed.size() > 0) begin
        value = directed.pop_front();
        any = 1;
        if (value[RP_KIND_LSB +: 4] == RING_CFG_READ && read_sent.exists(int'(value[23:0]))) begin
          int id;
          id = int'(value[23:0]);
          if (outstanding_reads(read_unit[id]) >= UNIT_READS)
            fail($sformatf("bench: read %0d would be the fifth outstanding to unit %0d", id, read_unit[id]));
          read_sent[id] = cycle;
        end
      end else if (pass_percent > 0 && rng.chance(pass_percent)) begin
        passing(1);
        value = directed.pop_front();
        any = 1;
      end else begin
        any = next_credit(value, 0);
        if (any && drop_percent > 0 && rng.chance(drop_percent) &&
            !dropped[int'(value[RP_UNIT_LSB +: 4])][int'(value[RP_POOL_LSB +: 2])]) begin
          // Never two losses in a row, so each pool still hears within 32 ring cycles.
          dropped[int'(value[RP_UNIT_LSB +: 4])][int'(value[RP_POOL_LSB +: 2])] = 1;
          any = 0;
        end else begin
          if (any)
            dropped[int'(value[RP_UNIT_LSB +: 4])][int'(value[RP_POOL_LSB +: 2])] = 0;
          if (any && repeat_percent > 0 && rng.chance(repeat_percent)) begin
            repeat_packet = value;
            repeat_pending = 1;
          end
        end if (any && repeat_percent > 0 && rng.chance(repeat_percent)) begin
          repeat_packet = value;
          repeat_pending = 1;
        end
      end

      in_valid = any;
      if (any)
        in_data = value;
      for (int i = 2; i > 0; i--) begin
        hist_valid[i] = hist_valid[i - 1];
        hist_data[i] = hist_data[i - 1];
      end
      hist_valid[0] = in_valid;
      hist_data[0] = in_data;
    endfunction

    function int outstanding_reads(int unit);
      int count;
      count = 0;
      foreach (read_done[id])
        if (!read_done[id] && read_sent[id] >= 0 && read_unit[id] == unit)
          count++;
      return count;
    endfunction

    // Packets that enter inside a reset window may be lost, and leave two ring cycles later.
    function bit near_reset();
      return model.ring_reset || !model.ring_settled() ||
             cycle <= model.edge_after(model.ring_release_cycle, 4, RESET_WINDOW_EDGES) + 12;
    endfunction

    function void sample(logic out_valid, logic [RING_W-1:0] out_data);
      bit passes;
      passes = hist_valid[2] && hist_data[2][RP_DEST_LSB +: 8] != NODE_ID;
      if (cycle >= 40 && $isunknown(out_valid)) begin
        fail("ring: ring_out_valid unknown");
        return;
      end
      if (model.ring_port_quiet()) begin
        if (out_valid)
          fail($sformatf("ring in reset: ring_out %h", out_data));
        return;
      end
      if (model.ring_reset)
        return;
      if (passes && (!out_valid || out_data != hist_data[2])) begin
        if (!(near_reset() && !out_valid))
          fail($sformatf("ring: passing packet %h left as %b %h", hist_data[2], out_valid, out_data));
        return;
      end
      if (passes || !out_valid)
        return;

      // OWN PACKETS
      if (out_data[RP_DEST_LSB +: 8] != BENCH_NODE || out_data[RP_KIND_LSB +: 4] != RING_READ_RESP) begin
        fail($sformatf("ring: unexpected packet %h", out_data));
        return;
      end
      // Each unit answers in the order its reads were sent.
      begin
        int found;
        int unit;
        unit = int'(out_data[RP_UNIT_LSB +: 4]);
        found = -1;
        foreach (read_done[id])
          if (!read_done[id] && read_sent[id] >= 0 && read_unit[id] == unit) begin
            found = id;
            break;
          end
        if (found < 0) begin
          if (!near_reset())
            fail($sformatf("ring: read response %h without a read", out_data));
          return;
        end
        if (read_addr[found] != int'(out_data[RP_ADDR_LSB +: 16])) begin
          int later;
          later = -1;
          foreach (read_done[id])
            if (id > found && !read_done[id] && read_sent[id] >= 0 && read_unit[id] == unit &&
                read_addr[id] == int'(out_data[RP_ADDR_LSB +: 16])) begin
              later = id;
              break;
            end
          fail($sformatf("ring: unit %0d answered address %h while its oldest read (address %h, sent at cycle %0d) is open",
                         unit, out_data[RP_ADDR_LSB +: 16], read_addr[found], read_sent[found]));
          if (later < 0)
            return;
          found = later;
        end
        read_done[found] = 1;
        read_data[found] = out_data[RP_DATA_LSB +: 32];
      end
    endfunction

    // Reads in flight during a ring reset get no response.
    function void cancel_reads();
      foreach (read_done[id])
        if (!read_done[id]) begin
          read_done[id] = 1;
          read_data[id] = 32'hDEAD_0000;
        end
    endfunction
  endclass

endpackage
