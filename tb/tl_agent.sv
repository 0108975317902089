`timescale 1ns/1ps
package tb_tl_agent_pkg;
  import tatoosh_pkg::*;
  import tb_common_pkg::*;
  import tb_ref_model_pkg::*;
  import tb_scoreboard_pkg::*;

  class tl_agent;
    int part = 0;
    tb_request queue[$];                        // waiting for credits
    tb_request current;
    int beat = 0;
    int credits[2] = '{default: 0};             // posted, UIO
    int ready_percent = 100;
    tb_request busy[int];                       // original tags of open UIO requests
    longint first_credit[2] = '{default: 0};
    bit stalled = 0;                            // last completion beat not taken
    logic [HDR_SLOTS-1:0] held_hdr_valid;
    logic [HDR_SLOTS*CPL_HDR_W-1:0] held_hdrs;
    logic [2:0] held_flags;
    logic [DATA_W-1:0] held_data;
    bit waiting_credit[2] = '{default: 0};
    tb_random noise;                            // header bits outside a first beat

    // PINS
    logic req_valid;
    logic req_sop;
    logic req_eop;
    logic [REQ_HDR_W-1:0] req_hdr;
    logic [DATA_W-1:0] req_data;
    logic cpl_ready;

    function new(int p);
      part = p;
      req_valid = 0;
      req_sop = 0;
      req_eop = 0;
      req_hdr = '0;
      req_data = '0;
      cpl_ready = 1;
      credits[0] = 0;
      credits[1] = 0;
      noise = new(64'(p) * 64'h1000_0001 + 64'(rng.state));
    endfunction

    // tl_req_hdr is only valid with sop, so all other cycles carry random bits there.
    function logic [REQ_HDR_W-1:0] junk_header();
      logic [REQ_HDR_W-1:0] value;
      for (int i = 0; i < (REQ_HDR_W + 31) / 32; i++)
        value[32*i +: 32] = noise.next();
      return value;
    endfunction

    function int max_credits(int pool);
      return pool == 0 ? TL_POSTED_CREDITS : TL_UIO_CREDITS;
    endfunction

    function bit tag_free(int tag);
      if (!busy.exists(tag))
        return 1;
      return busy[tag].link_done || busy[tag].lost || busy[tag].generation != model.generation;
    endfunction

    // Stamp the request when its first beat goes out, so a reset before that renews it.
    function void start(tb_request r);
      int tag;
      r.generation = model.generation;
      r.reqid[15:14] = 2'(part);
      r.reqid[13:10] = 4'(model.generation);
      if (r.is_uio() || r.kind == 2'd3) begin
        tag = int'(r.tag);
        for (int tries = 0; tries < 2048 && !tag_free(tag); tries++)
          tag = (tag + 1) % 1024;
        r.tag = 10'(tag);
        busy[tag] = r;
      end
    endfunction

    function void drive();
      if (model.core_reset) begin
        req_valid = 0;
        req_hdr = junk_header();
        current = null;
        credits[0] = 0;
        credits[1] = 0;
        waiting_credit[0] = 1;
        waiting_credit[1] = 1;
        cpl_ready = rng.chance(ready_percent);
        return;
      end
      if (current == null && queue.size() > 0) begin
        tb_request r;
        int pool;
        r = queue[0];
        pool = r.pool();
        if (credits[pool] >= r.beats()) begin
          void'(queue.pop_front());
          credits[pool] -= r.beats();
          start(r);
          current = r;
          beat = 0;
        end
      end
      if (current != null) begin
        req_valid = 1;
        req_sop = beat == 0;
        req_eop = beat == current.beats() - 1;
        req_hdr = (beat == 0) ? current.header() : junk_header();
        req_data = current.data[beat];
      end else begin
        req_valid = 0;
        req_sop = 0;
        req_eop = 0;
        req_hdr = junk_header();
      end
      cpl_ready = rng.chance(ready_percent);
    endfunction

    function void sample(logic ready, logic credit_posted, logic credit_uio, logic cpl_valid,
                         logic [HDR_SLOTS-1:0] hdr_valid, logic [HDR_SLOTS*CPL_HDR_W-1:0] hdrs,
                         logic data_valid, logic sop, logic eop, logic [DATA_W-1:0] data);
      if (cycle >= 30 && ($isunknown({ready, credit_posted, credit_uio, cpl_valid}) ||
                          (cpl_valid === 1'b1 && $isunknown({hdr_valid, data_valid, sop, eop})))) begin
        fail($sformatf("tl%0d: unknown control output: ready %b credits %b%b cpl_valid %b hdr_valid %b data %b%b%b", part, ready, credit_posted, credit_uio, cpl_valid, hdr_valid, data_valid, sop, eop));
        return;
      end
      if (model.core_port_quiet()) begin
        if (ready || credit_posted || credit_uio || cpl_valid)
          fail($sformatf("tl%0d in core reset: ready %b credits %b%b cpl_valid %b", part, ready, credit_posted, credit_uio, cpl_valid));
      end
      if (model.core_reset) begin
        board.open_cpl[part] = null;
        stalled = 0;
        return;
      end
      if (model.core_settled() && !ready)
        fail($sformatf("tl%0d: tl_req_ready low out of reset", part));

      // A beat that was not taken must be held
      if (stalled && (cpl_valid !== 1'b1 || hdr_valid !== held_hdr_valid || hdrs !== held_hdrs ||
                      {data_valid, sop, eop} !== held_flags || (data_valid && data !== held_data)))
        fail($sformatf("tl%0d: completion beat changed while tl_cpl_ready was low", part));
      stalled = cpl_valid && !cpl_ready;
      held_hdr_valid = hdr_valid;
      held_hdrs = hdrs;
      held_flags = {data_valid, sop, eop};
      held_data = data;

      // CREDITS
      if (credit_posted) begin
        credits[0]++;
        if (credits[0] > TL_POSTED_CREDITS)
          fail($sformatf("tl%0d: %0d posted credits held", part, credits[0]));
      end
      if (credit_uio) begin
        credits[1]++;
        if (credits[1] > TL_UIO_CREDITS)
          fail($sformatf("tl%0d: %0d UIO credits held", part, credits[1]));
      end
      if (credit_posted && waiting_credit[0]) begin
        waiting_credit[0] = 0;
        first_credit[0] = cycle;
      end
      if (credit_uio && waiting_credit[1]) begin
        waiting_credit[1] = 0;
        first_credit[1] = cycle;
      end

      // REQUEST BEATS
      if (req_valid && ready) begin
        model.req_beats[part]++;
        beat++;
        if (beat == current.beats()) begin
          current.accepted = cycle;
          if (current.kind == REQ_POSTED)
            model.posted_fifo[part].push_back(current);
          else if (current.is_uio())
            model.uio_fifo[part].push_back(current);
          else
            model.reserved_drops[part]++;
          current = null;
        end
      end

      // COMPLETIONS
      if (cpl_valid && cpl_ready) begin
        if (data_valid)
          model.link_beats[part]++;
        board.check_link(part, hdr_valid, hdrs, data_valid, sop, eop, data);
      end
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction

    function bit credits_full();
      return credits[0] == TL_POSTED_CREDITS && credits[1] == TL_UIO_CREDITS;
    endfunction
  endclass

endpackage
