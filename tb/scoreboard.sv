`timescale 1ns/1ps
package tb_scoreboard_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;
  import tb_ref_model_pkg::*;

  class scoreboard;
    // OPEN DATA COMPLETION ON EACH LINK
    tb_completion open_cpl[PARTS];
    int open_beat[PARTS] = '{default: 0};
    bit timing_check = 0;                       // fail a timed line over the latency limit
    bit trace_tags = 0;
    int bank_skips = 0;                         // turns that left a bank out, allowed
    int strict_turns = 0;                       // turns judged against exact rotation
    int full_turns = 0;                         // of those, turns with a bank full

    // REQUESTS AT THE FABRIC
    function void check_tx(logic [LANES-1:0] valid, logic [LANES*REQ_HDR_W-1:0] hdrs,
                           logic [LANES*DATA_W-1:0] datas);
      int per_part[PARTS];
      int low_lane[PARTS];
      int high_lane[PARTS];
      for (int p = 0; p < PARTS; p++)
        per_part[p] = 0;

      for (int l = 0; l < LANES; l++) begin
        logic [REQ_HDR_W-1:0] hdr;
        logic [DATA_W-1:0] beats[$];
        int p;
        if (!valid[l])
          continue;
        hdr = hdrs[REQ_HDR_W*l +: REQ_HDR_W];
        p = int'(hdr[RQ_PART_LSB +: 2]);
        if (per_part[p] == 0)
          low_lane[p] = l;
        high_lane[p] = l;
        per_part[p]++;
        beats.push_back(datas[DATA_W*l +: DATA_W]);
        if (hdr[63:50] != 0)
          fail($sformatf("fab_tx lane %0d: reserved header bits %h", l, hdr[63:50]));
        if (!hdr[RQ_FIRST_BIT]) begin
          fail($sformatf("fab_tx lane %0d: beat without first flag outside a TLP, header %h", l, hdr));
          continue;
        end

        // TWO-BEAT TLP ON THE NEXT LANE
        if (!hdr[RQ_LAST_BIT]) begin
          logic [REQ_HDR_W-1:0] second;
          int m;
          m = l + 1;
          second = hdrs[REQ_HDR_W*m +: REQ_HDR_W];
          if (m >= LANES || !valid[m] || second[RQ_PART_LSB +: 2] != 2'(p)) begin
            fail($sformatf("fab_tx lane %0d: two-beat TLP of partition %0d without its second beat on lane %0d", l, p, m));
            continue;
          end
          high_lane[p] = m;
          per_part[p]++;
          if (second[RQ_FIRST_BIT] || !second[RQ_LAST_BIT])
            fail($sformatf("fab_tx lane %0d: second beat flags first %b last %b", m, second[RQ_FIRST_BIT], second[RQ_LAST_BIT]));
          second[RQ_FIRST_BIT] = 1;
          second[RQ_LAST_BIT] = 0;
          if (second != hdr)
            fail($sformatf("fab_tx lanes %0d and %0d: headers of one TLP differ", l, m));
          beats.push_back(datas[DATA_W*m +: DATA_W]);
          l = m;
        end
        match_tlp(p, hdr, beats);
      end

      for (int p = 0; p < PARTS; p++) begin
        if (per_part[p] > 2)
          fail($sformatf("fab_tx: partition %0d holds %0d lanes of one beat", p, per_part[p]));
        else if (per_part[p] == 2 && high_lane[p] != low_lane[p] + 1)
          fail($sformatf("fab_tx: partition %0d on lanes %0d and %0d, which are not adjacent", p, low_lane[p], high_lane[p]));
      end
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
      if (r.generation == model.generation && cycle < model.core_release_cycle + CREDIT_QUIET_CYCLES)
        fail($sformatf("fab_tx: %s sent %0d cycles after the core reset ended", r.name(), cycle - model.core_release_cycle));

      // FABRIC TRANSMIT CREDITS
      pool = r.pool();
      model.tx_received[p][pool] += beats.size();
      if (model.tx_received[p][pool] > model.tx_limit[p][pool])
        fail($sformatf("fab_tx: partition %0d pool %0d received %0d beats against a limit of %0d", p, pool, model.tx_received[p][pool], model.tx_limit[p][pool]));

      // A UIO request taken after the fabric's reset pin fell is lost with the fabric's other traffic.
      r.on_fabric = 1;
      if (r.is_uio() && model.fab_reset) begin
        lose(r);
      end else if (r.is_uio()) begin
        model.uio_sent(int'(hdr[RQ_EPOCH_LSB +: 2]));
        accept_uio(r, hdr);
      end else if (hdr[RQ_EPOCH_LSB +: 2] != 0) begin
        fail($sformatf("fab_tx: %s posted write with epoch field %0d", r.name(), hdr[RQ_EPOCH_LSB +: 2]));
      end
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
        int next_bank;
        bit bank_full;
        bit strict;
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

        if (model.hold && model.epoch_known)
          fail($sformatf("fab_tx: %s sent while the epoch hold is on (epoch %0d has %0d requests open)", r.name(), model.epoch, model.epoch_open[model.epoch]));

        // PORT TAG
        for (int b = 0; b < TAG_BANKS; b++)
          open_in_bank[b] = model.bank_tags_in_use(p, b);
        foreach (model.fabric_open[i])
          if (model.fabric_open[i].part == p && model.fabric_open[i].generation == r.generation &&
              model.fabric_open[i].port_tag == tag)
            fail($sformatf("fab_tx: %s got port tag %h still held by request %0d", r.name(), tag, model.fabric_open[i].id));

        // BANK ORDER
        // Rotation is exact only while no completion can be writing back a
        // count, from the request's arrival to its appearance here. The next
        // bank with a free tag is expected. With a bank full, the turn is
        // judged only when the partition's previous tag was on the fabric
        // before this request arrived, so that no bank still rests after
        // giving a tag. Other turns are counted, not judged.
        strict = model.bank_known[p] && model.lost_tags[p] == 0 &&
                 r.accepted > model.busy_until[p] && !model.completions_inside(p);
        bank_full = 0;
        next_bank = -1;
        for (int i = 1; i <= TAG_BANKS; i++) begin
          int b;
          b = (model.last_bank[p] + i) % TAG_BANKS;
          if (open_in_bank[b] >= PORT_TAGS / TAG_BANKS)
            bank_full = 1;
          else if (next_bank < 0)
            next_bank = b;
        end
        if (bank_full && r.accepted <= model.last_tag_cycle[p])
          strict = 0;
        if (model.bank_known[p] && tag % TAG_BANKS != next_bank) begin
          if (strict)
            fail($sformatf("fab_tx: %s got port tag %h, bank %0d after bank %0d where bank %0d was expected, with %0d %0d %0d %0d tags in use in banks 0 to 3 and no completion inside since cycle %0d",
                           r.name(), tag, tag % TAG_BANKS, model.last_bank[p], next_bank, open_in_bank[0], open_in_bank[1], open_in_bank[2], open_in_bank[3], r.accepted));
          else
            bank_skips++;
        end
        if (strict)
          strict_turns++;
        if (strict && bank_full)
          full_turns++;
        model.last_bank[p] = tag % TAG_BANKS;
        model.last_tag_cycle[p] = cycle;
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
      bit bank_seen[TAG_BANKS];
      int last_bank;
      first_slot = 0;
      last_bank = -1;
      for (int b = 0; b < TAG_BANKS; b++)
        bank_seen[b] = 0;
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
            if (open_cpl[p] != null)
              bank_seen[open_cpl[p].req.port_tag % TAG_BANKS] = 1;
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
            if (beat != link_beats_of(c.length) - 1)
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
            if (open_beat[p] >= link_beats_of(c.length))
              fail($sformatf("link %0d: %s completion of %0d bytes has no eop", p, c.req.name(), c.length));
          end
        end
      end

      // HEADER-ONLY SLOTS
      for (int s = first_slot; s < HDR_SLOTS; s++)
        if (hdr_valid[s]) begin
          tb_completion c;
          int bank;
          c = check_header(p, hdrs[CPL_HDR_W*s +: CPL_HDR_W], 0);
          if (c == null)
            continue;
          bank = c.req.port_tag % TAG_BANKS;
          if (bank_seen[bank])
            fail($sformatf("link %0d: two headers of bank %0d in one beat, slot %0d holds %s", p, bank, s, c.req.name()));
          if (sop && bank <= last_bank)
            fail($sformatf("link %0d: header-only completions of a sop beat not in ascending bank order, bank %0d in slot %0d after bank %0d", p, bank, s, last_bank));
          bank_seen[bank] = 1;
          last_bank = bank;
        end
    endfunction

    function tb_completion check_header(int p, logic [CPL_HDR_W-1:0] hdr, bit with_data);
      tb_request r;
      tb_completion c;
      logic [15:0] reqid;
      logic [9:0] tag;
      int count;
      int low;
      int bank;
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
      if (model.busy_until[p] < cycle)
        model.busy_until[p] = cycle;

      // ARRIVAL ORDER OF THE BANK
      bank = r.port_tag % TAG_BANKS;
      if (model.bank_order[p][bank].size() > 0 && model.bank_order[p][bank][0] != c)
        fail($sformatf("link %0d: %s completion after %0d bytes overtook an earlier completion of bank %0d (%s)",
                       p, r.name(), c.counted, bank, model.bank_order[p][bank][0].req.name()));
      for (int i = 0; i < model.bank_order[p][bank].size(); i++)
        if (model.bank_order[p][bank][i] == c) begin
          model.bank_order[p][bank].delete(i);
          break;
        end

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
      if (c.is_last() || r.kind == REQ_UIO_WRITE) begin
        r.link_done = 1;
        for (int i = 0; i < model.outstanding[p].size(); i++)
          if (model.outstanding[p][i] == r) begin
            model.outstanding[p].delete(i);
            break;
          end
      end
      return c;
    endfunction

    function void reset_links();
      for (int p = 0; p < PARTS; p++)
        open_cpl[p] = null;
    endfunction
  endclass

  scoreboard board;

endpackage
