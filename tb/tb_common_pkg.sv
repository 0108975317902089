`timescale 1ns/1ps
package tb_common_pkg;
  import tatoosh_pkg::*;

  // BENCH CONSTANTS
  localparam int PARTS = 4;
  localparam int POOLS = PARTS * TAG_BANKS;
  localparam int LANES = 4;
  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam logic [7:0] BENCH_NODE = 8'h21;
  localparam int CORE_RESET_CYCLES = 32;        // clk_core
  localparam int FAB_RESET_CYCLES = 16;         // clk_fab
  localparam int RING_RESET_CYCLES = 8;         // clk_ring
  localparam int LATENCY_LIMIT = 16;
  localparam int RESET_WINDOW_EDGES = 6;        // edges of the domain after a pin change
  localparam int EPOCH_SETTLE_CYCLES = 20;      // clk_core, core reset pin rise to epoch advance
  localparam int UNIT_READS = 4;                // configuration reads outstanding to one unit
  localparam int CREDIT_QUIET_CYCLES = 128;     // clk_core, no fabric request after a core reset

  // ERRORS AND TIME
  int unsigned errors = 0;
  longint cycle = 0;                            // clk_core cycles since the first edge
  int phase = 0;                                // cycle modulo 4 on which the divided clocks rise
  int unsigned max_errors = 20;

  // Cycles since the divided clocks last rose together
  function automatic int divided_step();
    return int'((cycle + 4 - longint'(phase)) % 4);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps every simulator on the same stimulus for a seed.
  class tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [DATA_W-1:0] beat();
      logic [DATA_W-1:0] value;
      for (int i = 0; i < DATA_W / 32; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  tb_random rng;

  // DATA PATTERN
  function automatic logic [7:0] read_byte(logic [63:0] addr, logic [15:0] reqid);
    logic [31:0] mix;
    mix = (addr[31:0] ^ {addr[47:32], reqid}) * 32'h9E37_79B1;
    mix = mix ^ (mix >> 15);
    return mix[7:0] ^ mix[23:16];
  endfunction

  function automatic int blocks_of(logic [63:0] addr, int length);
    return ((int'(addr[6:0]) + length - 1) >> 7) + 1;
  endfunction

  function automatic int beats_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int link_beats_of(int length);
    return length == 0 ? 1 : beats_of(length);
  endfunction

  typedef class tb_request;

  // ONE FABRIC COMPLETION
  class tb_completion;
    tb_request req;
    int length;
    bit has_data;                               // as the quad reads it, after clearing past slot 0
    logic [2:0] status;
    int remain;                                 // byte count remaining, this one included
    int counted;                                // bytes counted before it
    bit stray;                                  // the partition must drop it
    bit check_count;                            // byte count and lower address are defined
    longint capture;                            // clk_core edge of fabric capture
    bit timed;
    int slot;                                   // header slot of the fabric beat, both halves

    // A header-only completion counts 0 bytes, so its length field never ends its request.
    function bit is_last();
      return status != 0 || remain == (has_data ? length : 0);
    endfunction
  endclass

  // ONE TRANSACTION-LAYER REQUEST
  class tb_request;
    int id;
    int part;
    logic [1:0] kind;
    logic [2:0] attr;
    int length;
    logic [9:0] tag;
    logic [15:0] reqid;
    logic [63:0] addr;
    logic [DATA_W-1:0] data[$];
    int generation;                             // core-reset generation at presentation
    longint accepted;                           // cycle of its last beat on tl_req

    bit may_drop;                               // a reset may have removed it
    bit on_fabric;
    int port_tag;
    int epoch;
    bit lost;                                   // its completions will never come

    tb_completion plan[$];                      // still to be sent by the fabric
    tb_completion expected[$];                  // sent, still to reach the link
    int fabric_counted;
    int data_sent;                              // data completions the quad must land
    bit fabric_done;                            // last completion sent
    bit link_done;                              // last completion seen on the link
    bit hold;                                   // the fabric keeps its completions back

    function int beats();
      if (kind == REQ_UIO_READ)
        return 1;
      return beats_of(length);
    endfunction

    function bit is_uio();
      return kind == REQ_UIO_WRITE || kind == REQ_UIO_READ;
    endfunction

    function bit is_read();
      return kind == REQ_UIO_READ;
    endfunction

    // Reserved-type requests travel on posted credits.
    function int pool();
      return is_uio() ? 1 : 0;
    endfunction

    function int lines();
      return is_read() ? blocks_of(addr, length) : 0;
    endfunction

    function logic [REQ_HDR_W-1:0] header();
      logic [REQ_HDR_W-1:0] value;
      value = '0;
      value[RQ_TYPE_LSB +: 2] = kind;
      value[RQ_ATTR_LSB +: 3] = attr;
      value[RQ_LEN_LSB +: 13] = 13'(length);
      value[RQ_TAG_LSB +: 10] = tag;
      value[RQ_REQID_LSB +: 16] = reqid;
      value[RQ_ADDR_LSB +: 64] = addr;
      return value;
    endfunction

    function logic [7:0] data_byte(int offset);
      if (kind == REQ_UIO_READ)
        return read_byte(addr + 64'(offset), reqid);
      return data[offset / 64][8 * (offset % 64) +: 8];
    endfunction

    function string name();
      return $sformatf("request %0d (part %0d type %0d len %0d addr %h reqid %h tag %h)",
                       id, part, kind, length, addr, reqid, tag);
    endfunction

    // Reads split at 128-byte address boundaries, writes get one header-only completion.
    function void make_plan();
      tb_completion c;
      int offset;
      plan.delete();
      fabric_counted = 0;
      if (kind == REQ_UIO_WRITE) begin
        c = new();
        c.req = this;
        c.length = 0;
        c.has_data = 0;
        c.status = 0;
        c.remain = 0;
        plan.push_back(c);
        return;
      end
      offset = 0;
      while (offset < length) begin
        int chunk;
        chunk = 128 - int'((addr + 64'(offset)) & 64'h7F);
        if (chunk > length - offset)
          chunk = length - offset;
        c = new();
        c.req = this;
        c.length = chunk;
        c.has_data = 1;
        c.status = 0;
        c.remain = length - offset;
        plan.push_back(c);
        offset += chunk;
      end
    endfunction

    // Header-only completion of zero length, placed before plan entry index.
    function void insert_empty(int index);
      tb_completion c;
      int prior;
      if (index > plan.size())
        index = plan.size();
      prior = 0;
      for (int i = 0; i < index; i++)
        prior += plan[i].length;
      c = new();
      c.req = this;
      c.length = 0;
      c.has_data = 0;
      c.status = 0;
      c.remain = length - prior;
      plan.insert(index, c);
    endfunction

    // Data completion of zero bytes, placed before plan entry index.
    function void insert_empty_data(int index);
      insert_empty(index);
      plan[index].has_data = 1;
    endfunction

    // Error completion replacing plan entries from index on.
    function void terminate_at(int index, logic [2:0] status);
      tb_completion c;
      int prior;
      if (index > plan.size())
        index = plan.size();
      prior = 0;
      for (int i = 0; i < index; i++)
        prior += plan[i].length;
      while (plan.size() > index)
        void'(plan.pop_back());
      c = new();
      c.req = this;
      c.length = 0;
      c.has_data = 0;
      c.status = status;
      c.remain = length - prior;
      plan.push_back(c);
    endfunction
  endclass

endpackage
