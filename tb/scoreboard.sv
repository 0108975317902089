`timescale 1ns/1ps
package tb_scoreboard_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;
  import tb_ref_model_pkg::*;

  class scoreboard;
    // OPEN DATA COMPLETION ON EACH LINK
    tb_completion open_cpl[PARTS];
    int open_beat[PARTS];
    bit timing_check;                           // fail a timed line over the latency limit
    bit trace_tags;
    int rotation_misses;

    // REQUESTS AT THE FABRIC
    function void check_tx(logic [LANES-1:0] valid, logic [LANES*REQ_HDR_W-1:0] hdrs,
                           logic [LANES*DATA_W-1:0] datas);
      int per_part[PARTS];
      bit used[LANES];
      for (int p = 0; p < PARTS; p++)
        per_part[p] = 0;
      for (int l = 0; l < LANES; l++)
        used[l] = 0;

      for (int l = 0; l < LANES; l++) begin
        logic [REQ_HDR_W-1:0] hdr;
        logic [DATA_W-1:0] beats[$];
        int p;
        if (!valid[l] || used[l])
          continue;
        hdr = hdrs[REQ_HDR_W*l +: REQ_HDR_W];
        p = int'(hdr[RQ_PART_LSB +: 2]);
        per_part[p]++;
        used[l] = 1;
        beats.push_back(datas[DATA_W*l +: DATA_W]);
        if (hdr[63:50] != 0)
          fail($sformatf("fab_tx lane %0d: reserved header bits %h", l, hdr[63:50]));
        if (!hdr[RQ_FIRST_BIT]) begin
          fail($sformatf("fab_tx lane %0d: beat without first flag outside a TLP, header %h", l, hdr));
          continue;
        end
        if (!hdr[RQ_LAST_BIT]) begin
          int m;
          m = -1;
          for (int k = l + 1; k < LANES; k++)
            if (valid[k] && !used[k] && hdrs[REQ_HDR_W*k + RQ_PART_LSB +: 2] == 2'(p)) begin
              m = k;
              break;
            end
          if (m < 0) begin
            fail($sformatf("fab_tx lane %0d: two-beat TLP of partition %0d without its second lane in the beat", l, p));
            continue;
          end
          used[m] = 1;
          per_part[p]++;
          begin
            logic [REQ_HDR_W-1:0] second;
            second = hdrs[REQ_HDR_W*m +: REQ_HDR_W];
            if (second[RQ_FIRST_BIT] || !second[RQ_LAST_BIT])
              fail($sformatf("fab_tx lane %0d: second beat flags first %b last %b", m, second[RQ_FIRST_BIT], second[RQ_LAST_BIT]));
            second[RQ_FIRST_BIT] = 1;
            second[RQ_LAST_BIT] = 0;
            if (second != hdr)
              fail($sformatf("fab_tx lanes %0d and %0d: headers of one TLP differ", l, m));
          end
          beats.push_back(datas[DATA_W*m +: DATA_W]);
        end
        match_tlp(p, hdr, beats);
      end

      for (int p = 0; p < PARTS; p++)
        if (per_part[p] > 2)
          fail($sformatf("fab_tx: partition %0d holds %0d lanes of one beat", p, per_part[p]));
    endfunction

    function bit same_request(tb_request r, logic [REQ_HDR_W-1:0] hdr);
      return hdr[RQ_TYPE_LSB +: 2] == r.kind && hdr[RQ_LEN_LSB +: 13] == 13'(r.length) &&
             hdr[RQ_REQID_LSB +: 16] == r.reqid && hdr[RQ_ADDR_LSB +: 64] == r.addr;
    endfunction

    function void match_tlp(int p, logic [REQ_HDR_W-1:0] hdr, logic [DATA_W-1:0] beats[$]);
      tb_request r;
      logic [1:0] kind;
      int index;
      int pool;
      kind = hdr[RQ_TYPE_LSB +: 2];
      if (kind == 2'd3) begin
        fail($sformatf("fab_tx: reserved-type request of partition %0d reached the fabric", p));
        return;
      end

      // FIND IT IN ITS QUEUE
      index = -1;
      if (kind == REQ_POSTED) begin
        for (int i = 0; i < model.posted_fifo[p].size(); i++)
          if (same_request(model.posted_fifo[p][i], hdr)) begin
            index = i;
            break;
          end
      end else begin
        for (int i = 0; i < model.uio_fifo[p].size(); i++)
          if (same_request(model.uio_fifo[p][i], hdr)) begin
            index = i;
            break;
          end
      end
      if (index < 0) begin
        fail($sformatf("fab_tx: unexpected request of partition %0d, header %h", p, hdr));
        return;
      end
      for (int i = 0; i < index; i++) begin
        tb_request skipped;
        skipped = (kind == REQ_POSTED) ? model.posted_fifo[p][i] : model.uio_fifo[p][i];
        if (!skipped.may_drop)
          fail($sformatf("fab_tx: %s overtaken by request %0d of its queue", skipped.name(), (kind == REQ_POSTED) ? model.posted_fifo[p][index].id : model.uio_fifo[p][index].id));
        else
          lose(skipped);
      end
      if (kind == REQ_POSTED) begin
        r = model.posted_fifo[p][index];
        for (int i = 0; i <= index; i++)
          void'(model.posted_fifo[p].pop_front());
      end else begin
        r = model.uio_fifo[p][index];
        for (int i = 0; i <= index; i++)
          void'(model.uio_fifo[p].pop_front());
      end

      // HEADER AND DATA
      if (hdr[RQ_ATTR_LSB +: 3] != r.attr)
        fail($sformatf("fab_tx: %s attributes %h", r.name(), hdr[RQ_ATTR_LSB +: 3]));
      if (!r.is_uio() && hdr[RQ_TAG_LSB +: 10] != r.tag)
        fail($sformatf("fab_tx: %s posted tag changed to %h", r.name(), hdr[RQ_TAG_LSB +: 10]));
      if (r.is_uio() && hdr[RQ_TAG_LSB + 8 +: 2] != 0)
        fail($sformatf("fab_tx: %s port tag field %h", r.name(), hdr[RQ_TAG_LSB +: 10]));
      if (beats.size() != r.beats())
        fail($sformatf("fab_tx: %s in %0d beats", r.name(), beats.size()));
      if (r.kind != REQ_UIO_READ)
        for (int b = 0; b < beats.size() && b < r.beats(); b++)
          for (int i = 0; i < 64 && 64 * b + i < r.length; i++)
            if (beats[b][8*i +: 8] != r.data[b][8*i +: 8]) begin
              fail($sformatf("fab_tx: %s data byte %0d is %h, expected %h", r.name(), 64 * b + i, beats[b][8*i +: 8], r.data[b][8*i +: 8]));
              break;
            end

      // RESTART AFTER A CORE RESET
      if (r.generation == model.generation && cycle < model.core_release_cycle + 64)
        fail($sformatf("fab_tx: %s sent %0d cycles after the core reset ended", r.name(), cycle - model.core_release_cycle));

      // FABRIC TRANSMIT CREDITS
      pool = r.pool();
      model.tx_received[p][pool] += beats.size();
      if (model.tx_received[p][pool] > model.tx_limit[p][pool])
        fail($sformatf("fab_tx: partition %0d pool %0d received %0d beats against a limit of %0d", p, pool, model.tx_received[p][pool], model.tx_limit[p][pool]));

      r.on_fabric = 1;
      if (r.is_uio())
        accept_uio(r, hdr);
    endfunction

    function void lose(tb_request r, bit holds_tag = 1);
      r.lost = 1;
      if (holds_tag && r.is_uio() && r.generation == model.generation) begin
        model.lost_tags[r.part]++;
        model.lost_lines[r.part] += r.lines() - r.data_sent;
      end
    endfunction

    function void accept_uio(tb_request r, logic [REQ_HDR_W-1:0] hdr);
      int tag;
      int epoch;
      int p;
      p = r.part;
      tag = int'(hdr[RQ_TAG_LSB +: 8]);
      epoch = int'(hdr[RQ_EPOCH_LSB +: 2]);
      r.port_tag = tag;
      r.epoch = epoch;
      if (trace_tags)
        $display("tag %0d: part %0d request %0d type %0d port tag %h epoch %0d", cycle, p, r.id, r.kind, tag, epoch);

      if (r.generation == model.generation && !model.core_reset) begin
        int open_in_bank[TAG_BANKS];
        bit relaxed;
        // EPOCH
        if (!model.epoch_known && epoch <= 1) begin
          model.epoch = epoch;
          model.epoch_known = 1;
        end
        if (epoch != model.epoch)
          fail($sformatf("fab_tx: %s carries epoch %0d, expected %0d", r.name(), epoch, model.epoch));
        foreach (model.fabric_open[i])
          if (model.fabric_open[i].epoch == epoch && model.fabric_open[i].generation < r.generation)
            fail($sformatf("fab_tx: %s sent in epoch %0d while request %0d of an earlier use of it is outstanding", r.name(), epoch, model.fabric_open[i].id));

        // PORT TAG
        for (int b = 0; b < TAG_BANKS; b++)
          open_in_bank[b] = 0;
        foreach (model.fabric_open[i])
          if (model.fabric_open[i].part == p && model.fabric_open[i].generation == r.generation) begin
            open_in_bank[model.fabric_open[i].port_tag % TAG_BANKS]++;
            if (model.fabric_open[i].port_tag == tag)
              fail($sformatf("fab_tx: %s got port tag %h still held by request %0d", r.name(), tag, model.fabric_open[i].id));
          end
        relaxed = model.lost_tags[p] > 0;
        for (int b = 0; b < TAG_BANKS; b++)
          if (open_in_bank[b] > 40)
            relaxed = 1;
        // A miss is reported once and counted, so the checks after it still run.
        if (model.bank_known[p] && !relaxed && tag % TAG_BANKS != (model.last_bank[p] + 1) % TAG_BANKS) begin
          if (rotation_misses == 0)
            fail($sformatf("fab_tx: %s got port tag %h, bank %0d after bank %0d, with %0d %0d %0d %0d tags open in banks 0 to 3",
                           r.name(), tag, tag % TAG_BANKS, model.last_bank[p], open_in_bank[0], open_in_bank[1], open_in_bank[2], open_in_bank[3]));
          rotation_misses++;
        end
        model.last_bank[p] = tag % TAG_BANKS;
        model.bank_known[p] = 1;
        model.outstanding[p].push_back(r);
      end else begin
        r.lost = 1;
      end
      r.make_plan();
      model.fabric_open.push_back(r);
    endfunction

    // COMPLETIONS ON THE LINK
    function void check_link(int p, logic [HDR_SLOTS-1:0] hdr_valid, logic [HDR_SLOTS*CPL_HDR_W-1:0] hdrs,
                             logic data_valid, logic sop, logic eop, logic [DATA_W-1:0] data);
      int first_slot;
      first_slot = 0;
      if (!data_valid && (sop || eop))
        fail($sformatf("link %0d: sop %b eop %b without data", p, sop, eop));

      if (data_valid) begin
        tb_completion c;
        if (sop) begin
          if (open_cpl[p] != null)
            fail($sformatf("link %0d: sop while a data completion of %s is open", p, open_cpl[p].req.name()));
          open_cpl[p] = null;
          if (!hdr_valid[0]) begin
            fail($sformatf("link %0d: sop without a header in slot 0", p));
          end else begin
            open_cpl[p] = check_header(p, hdrs[0 +: CPL_HDR_W], 1);
            open_beat[p] = 0;
          end
          first_slot = 1;
        end else if (open_cpl[p] == null) begin
          fail($sformatf("link %0d: data beat outside a completion", p));
        end
        c = open_cpl[p];
        if (c != null) begin
          int beat;
          beat = open_beat[p];
          for (int i = 0; i < 64; i++) begin
            int offset;
            offset = 64 * beat + i;
            if (offset >= c.length)
              break;
            if (data[8*i +: 8] != c.req.data_byte(c.counted + offset)) begin
              fail($sformatf("link %0d: %s data byte %0d of completion at offset %0d is %h, expected %h", p, c.req.name(), offset, c.counted, data[8*i +: 8], c.req.data_byte(c.counted + offset)));
              break;
            end
          end
          if (eop) begin
            if (beat != beats_of(c.length) - 1)
              fail($sformatf("link %0d: %s completion of %0d bytes ends at beat %0d", p, c.req.name(), c.length, beat));
            if (c.timed) begin
              int latency;
              latency = int'(cycle - c.capture);
              if (latency > model.latency_max)
                model.latency_max = latency;
              model.latency_count++;
              if (timing_check && latency > LATENCY_LIMIT)
                fail($sformatf("link %0d: %s line took %0d cycles from fabric capture", p, c.req.name(), latency));
            end
            open_cpl[p] = null;
          end else begin
            open_beat[p]++;
            if (open_beat[p] >= beats_of(c.length))
              fail($sformatf("link %0d: %s completion of %0d bytes has no eop", p, c.req.name(), c.length));
          end
        end
      end

      for (int s = first_slot; s < HDR_SLOTS; s++)
        if (hdr_valid[s])
          void'(check_header(p, hdrs[CPL_HDR_W*s +: CPL_HDR_W], 0));
    endfunction

    function tb_completion check_header(int p, logic [CPL_HDR_W-1:0] hdr, bit with_data);
      tb_request r;
      tb_completion c;
      logic [15:0] reqid;
      logic [9:0] tag;
      int count;
      int low;
      reqid = hdr[CH_REQID_LSB +: 16];
      tag = hdr[CH_TAG_LSB +: 10];
      r = null;
      for (int i = 0; i < model.outstanding[p].size(); i++)
        if (model.outstanding[p][i].reqid == reqid && model.outstanding[p][i].tag == tag) begin
          r = model.outstanding[p][i];
          break;
        end
      if (r == null) begin
        fail($sformatf("link %0d: completion for no outstanding request, header %h", p, hdr));
        return null;
      end
      if (r.expected.size() == 0) begin
        fail($sformatf("link %0d: %s completion that the fabric did not send or out of order, header %h", p, r.name(), hdr));
        return null;
      end
      c = r.expected.pop_front();

      count = r.length - c.counted;
      low = (int'(r.addr[6:0]) + c.counted) % 128;
      if (hdr[CH_STATUS_LSB +: 3] != c.status || hdr[CH_LEN_LSB +: 8] != 8'(c.length) ||
          hdr[CH_DATA_BIT] != c.has_data || hdr[CH_ATTR_LSB +: 3] != r.attr || hdr[95:61] != 0 ||
          (c.check_count && (hdr[CH_COUNT_LSB +: 13] != 13'(count) || hdr[CH_LOWADDR_LSB +: 7] != 7'(low))))
        fail($sformatf("link %0d: %s completion after %0d bytes: status %0d len %0d data %b attr %0d count %0d low %0h, expected status %0d len %0d data %b attr %0d count %0d low %0h",
                       p, r.name(), c.counted, hdr[CH_STATUS_LSB +: 3], hdr[CH_LEN_LSB +: 8], hdr[CH_DATA_BIT],
                       hdr[CH_ATTR_LSB +: 3], hdr[CH_COUNT_LSB +: 13], hdr[CH_LOWADDR_LSB +: 7],
                       c.status, c.length, c.has_data, r.attr, count, low));
      if (with_data != c.has_data)
        fail($sformatf("link %0d: %s completion with data %b in a %s slot", p, r.name(), c.has_data, with_data ? "data" : "header-only"));
      if (c.status != 0)
        model.errors_passed[p]++;
      if (c.is_last()) begin
        r.link_done = 1;
        for (int i = 0; i < model.outstanding[p].size(); i++)
          if (model.outstanding[p][i] == r) begin
            model.outstanding[p].delete(i);
            break;
          end
      end
      return with_data ? c : null;
    endfunction

    function void reset_links();
      for (int p = 0; p < PARTS; p++)
        open_cpl[p] = null;
    endfunction
  endclass

  scoreboard board;

endpackage
