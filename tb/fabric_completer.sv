`timescale 1ns/1ps
package tb_fabric_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;
  import tb_ref_model_pkg::*;
  import tb_scoreboard_pkg::*;

  // ONE DIRECTED HALF BEAT
  class fabric_half;
    tb_request who[HDR_SLOTS];                  // next planned completion of this request
    bit empty_slot[HDR_SLOTS] = '{default: 0};  // zero-length completion instead of the plan
    bit raw_valid[HDR_SLOTS] = '{default: 0};
    logic [FAB_HDR_W-1:0] raw[HDR_SLOTS];       // stray header
    bit data_bit[HDR_SLOTS] = '{default: 0};    // has-data set on a header-only completion
  endclass

  class fabric_completer;
    int credits[POOLS] = '{default: 0};
    longint returned[POOLS] = '{default: 0};    // header credits seen on fab_rx_credit

    // PINS
    logic [1:0] rx_valid;
    logic [2*HDR_SLOTS-1:0] rx_hdr_valid;
    logic [2*HDR_SLOTS*FAB_HDR_W-1:0] rx_hdr;
    logic [2*LINE_W-1:0] rx_data;

    // BEHAVIOUR
    bit enable = 1;
    logic [PARTS-1:0] part_mask = '1;
    int data_percent = 100;
    int header_percent = 40;
    bit header_load = 0;                        // zero-length completions in every slot
    bit timing = 0;                             // mark sent lines for the latency figure
    fabric_half directed[$];
    tb_completion arrivals[$];                  // expected completions of the beat being built

    function new();
      rx_valid = 0;
      rx_hdr_valid = 0;
      rx_hdr = '0;
      rx_data = '0;
    endfunction

    function int pool_of(tb_request r);
      return r.part * TAG_BANKS + r.port_tag % TAG_BANKS;
    endfunction

    function bit eligible(tb_request r);
      return !r.hold && r.plan.size() > 0 && part_mask[r.part] && credits[pool_of(r)] > 0;
    endfunction

    function logic [FAB_HDR_W-1:0] fabric_header(tb_request r, tb_completion c);
      logic [FAB_HDR_W-1:0] hdr;
      hdr = '0;
      hdr[FC_TAG_LSB +: 8] = 8'(r.port_tag);
      hdr[FC_EPOCH_LSB +: 2] = 2'(r.epoch);
      hdr[FC_PART_LSB +: 2] = 2'(r.part);
      hdr[FC_DATA_BIT] = c.has_data;
      hdr[FC_STATUS_LSB +: 3] = c.status;
      hdr[FC_LEN_LSB +: 8] = 8'(c.length);
      hdr[FC_REMAIN_LSB +: 13] = 13'(c.remain);
      return hdr;
    endfunction

    function void place(int h, int s, logic [FAB_HDR_W-1:0] hdr);
      rx_hdr_valid[h * HDR_SLOTS + s] = 1;
      rx_hdr[FAB_HDR_W * (h * HDR_SLOTS + s) +: FAB_HDR_W] = hdr;
    endfunction

    // SEND ONE COMPLETION
    function void send(tb_request r, tb_completion c, int h, int s);
      int pool;
      int bytes;
      pool = pool_of(r);
      credits[pool]--;
      place(h, s, fabric_header(r, c));
      if (c.has_data) begin
        for (int i = 0; i < 128; i++)
          rx_data[LINE_W * h + 8 * i +: 8] = (i < c.length) ? r.data_byte(r.fabric_counted + i) : 8'(rng.next());
        model.data_halves++;
      end
      c.counted = r.fabric_counted;
      c.capture = cycle + 2;
      c.timed = timing;
      c.check_count = 1;
      c.slot = h * HDR_SLOTS + s;
      // A completion without data counts 0 bytes, whatever its length field.
      bytes = c.has_data ? c.length : 0;
      c.stray = r.fabric_counted + bytes > r.length || (r.kind == REQ_UIO_WRITE && c.has_data);
      if (!c.stray)
        r.fabric_counted += bytes;

      // While the hold is on every completion is dropped as one of an old epoch.
      if (r.lost || model.hold) begin
        if (model.epoch_settled()) begin
          if (!model.hold && model.epoch_known && r.epoch == model.epoch)
            model.strays[r.part]++;
          else
            model.old_epoch_drops++;
        end
        mark_busy(r.part);
      end else if (c.stray) begin
        model.strays[r.part]++;
        mark_busy(r.part);
      end else begin
        arrivals.push_back(c);
        if (c.has_data)
          r.data_sent++;
      end
      if (c.is_last())
        model.last_arrived(r.epoch);
      if ((c.is_last() || r.kind == REQ_UIO_WRITE) && !c.stray)
        finish(r);
    endfunction

    // A dropped completion may still pass a bank pipeline, with no trace on the link.
    function void mark_busy(int p);
      if (model.busy_until[p] < cycle + 400)
        model.busy_until[p] = cycle + 400;
    endfunction

    // Completions of a fabric beat arrive half 0 first, then in slot order,
    // which is not the order in which the slots were filled.
    function void record_arrivals();
      for (int slot = 0; slot < 2 * HDR_SLOTS; slot++)
        foreach (arrivals[i])
          if (arrivals[i].slot == slot) begin
            arrivals[i].req.expected.push_back(arrivals[i]);
            model.bank_order[arrivals[i].req.part][arrivals[i].req.port_tag % TAG_BANKS].push_back(arrivals[i]);
          end
      arrivals.delete();
    endfunction

    function void finish(tb_request r);
      r.fabric_done = 1;
      r.plan.delete();
      foreach (model.fabric_open[i])
        if (model.fabric_open[i] == r) begin
          model.fabric_open.delete(i);
          break;
        end
    endfunction

    function tb_completion empty_for(tb_request r);
      tb_completion c;
      c = new();
      c.req = r;
      c.length = 0;
      c.has_data = 0;
      c.status = 0;
      c.remain = r.length - r.fabric_counted;
      return c;
    endfunction

    function tb_request pick(bit want_data, bit any_read);
      tb_request found[$];
      foreach (model.fabric_open[i]) begin
        tb_request r;
        r = model.fabric_open[i];
        if (!eligible(r))
          continue;
        if (any_read) begin
          if (r.is_read() && r.plan[0].has_data)
            found.push_back(r);
        end else if (r.plan[0].has_data == want_data) begin
          found.push_back(r);
        end
      end
      if (found.size() == 0)
        return null;
      return found[rng.range(0, found.size() - 1)];
    endfunction

    function void fill_random(int h);
      int s;
      s = 0;
      if (rng.chance(data_percent)) begin
        tb_request r;
        r = pick(1, 0);
        if (r != null) begin
          send(r, r.plan.pop_front(), h, 0);
        end
      end
      for (s = 1; s < HDR_SLOTS; s++) begin
        tb_request r;
        if (header_load) begin
          r = pick(0, 1);
          if (r != null)
            send(r, empty_for(r), h, s);
        end else if (rng.chance(header_percent)) begin
          r = pick(0, 0);
          if (r != null)
            send(r, r.plan.pop_front(), h, s);
        end
      end
      if (header_load && !rx_hdr_valid[h * HDR_SLOTS]) begin
        tb_request r;
        r = pick(0, 1);
        if (r != null)
          send(r, empty_for(r), h, 0);
      end
    endfunction

    // A directed half waits whole until every pool it needs has credit.
    function bit fill_directed(int h);
      fabric_half e;
      int need[POOLS];
      e = directed[0];
      for (int i = 0; i < POOLS; i++)
        need[i] = 0;
      for (int s = 0; s < HDR_SLOTS; s++) begin
        if (e.who[s] != null)
          need[pool_of(e.who[s])]++;
        if (e.raw_valid[s])
          need[int'(e.raw[s][FC_PART_LSB +: 2]) * TAG_BANKS + int'(e.raw[s][1:0])]++;
      end
      for (int i = 0; i < POOLS; i++)
        if (need[i] > credits[i])
          return 0;
      void'(directed.pop_front());
      for (int s = 0; s < HDR_SLOTS; s++) begin
        if (e.who[s] != null) begin
          tb_request r;
          r = e.who[s];
          if (e.empty_slot[s])
            send(r, empty_for(r), h, s);
          else if (s != 0 && r.plan.size() > 0 && r.plan[0].has_data)
            fail($sformatf("bench: directed data completion of %s in slot %0d", r.name(), s));
          else if (r.plan.size() > 0)
            send(r, r.plan.pop_front(), h, s);
          else
            fail($sformatf("bench: directed slot for %s with nothing planned", r.name()));
          // The quad clears this bit on arrival, so the completion stays header-only.
          if (e.data_bit[s] && s == 0)
            fail($sformatf("bench: has-data bit forced on slot 0 for %s", r.name()));
          else if (e.data_bit[s])
            rx_hdr[FAB_HDR_W * (h * HDR_SLOTS + s) + FC_DATA_BIT] = 1;
        end
        if (e.raw_valid[s]) begin
          int pool;
          pool = int'(e.raw[s][FC_PART_LSB +: 2]) * TAG_BANKS + int'(e.raw[s][1:0]);
          credits[pool]--;
          place(h, s, e.raw[s]);
          mark_busy(int'(e.raw[s][FC_PART_LSB +: 2]));
          if (e.raw[s][FC_DATA_BIT])
            for (int i = 0; i < 128; i++)
              rx_data[LINE_W * h + 8 * i +: 8] = 8'(rng.next());
        end
      end
      return 1;
    endfunction

    function void drive();
      rx_valid = 0;
      rx_hdr_valid = 0;
      if (!model.fabric_running())
        return;
      for (int h = 0; h < 2; h++) begin
        if (directed.size() > 0)
          void'(fill_directed(h));
        else if (enable)
          fill_random(h);
        rx_valid[h] = |rx_hdr_valid[h * HDR_SLOTS +: HDR_SLOTS];
      end
      record_arrivals();
    endfunction

    function void sample(logic [LANES-1:0] tx_valid, logic [LANES*REQ_HDR_W-1:0] tx_hdr,
                         logic [LANES*DATA_W-1:0] tx_data, logic [16*4-1:0] credit);
      if (cycle >= 40 && $isunknown({tx_valid, credit})) begin
        fail($sformatf("fabric: unknown control output: fab_tx_valid %b fab_rx_credit %h", tx_valid, credit));
        return;
      end
      if (model.fab_port_quiet()) begin
        if (tx_valid != 0 || credit != 0)
          fail($sformatf("fabric in reset: fab_tx_valid %b fab_rx_credit %h", tx_valid, credit));
      end
      // The fabric holds no header credit after its reset, at power-up too,
      // and counts only what the top returns after the reset ends.
      if (model.fab_reset) begin
        for (int i = 0; i < POOLS; i++)
          credits[i] = 0;
        return;
      end
      for (int i = 0; i < POOLS; i++) begin
        int count;
        count = int'(credit[4*i +: 4]);
        credits[i] += count;
        returned[i] += count;
        model.headers_resolved += count;
        if (credits[i] > BANK_QUEUE_DEPTH)
          fail($sformatf("fab_rx_credit: pool %0d holds %0d header credits", i, credits[i]));
      end
      if (tx_valid != 0)
        board.check_tx(tx_valid, tx_hdr, tx_data);
    endfunction

    function bit credits_full();
      for (int i = 0; i < POOLS; i++)
        if (credits[i] != BANK_QUEUE_DEPTH)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
