`timescale 1ps/1ps

module scan_tb;
  import tatoosh_pkg::*;

`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_PORTS;
`else
  localparam int CHAINS = PORT_SCAN_CHAINS;
`endif
  localparam realtime SCAN_PERIOD = 10000.0;
  localparam int LEAD = 8;             // constant bits ahead of each signature
  localparam int MARK = 48;            // signature bits, one signature a chain
  localparam int TAIL = 16;            // constant bits behind it
  localparam int LONGEST = 65536;

  logic              clk_scan = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are left open: in shift every scan register takes SI, so they only reach logic off the
  // chains.
`ifdef SCAN_TOP
  tatoosh dut (
    .clk_core  (1'b0),
    .clk_scan  (clk_scan),
    .rst_core_n(1'b1),
    .rst_fab_n (1'b1),
    .rst_ring_n(1'b1),
    .div_sync  (1'b0),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  // In shift the top drives clk_scan onto the partition's clk_core pin.
  tatoosh_port dut (
    .clk_core  (clk_scan),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .div_sync  (1'b0),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int              length [CHAINS];
  int              inversions [CHAINS];
  bit [MARK-1:0]   signature [CHAINS];
  bit              sent [CHAINS][];
  logic            seen [CHAINS][];
  int              shifts;

  // EXPECTED CHAINS
  // One line a chain from the netlist trace: index, registers, inversions.
  task automatic read_chains(string path);
    int file;
    int index;
    int registers;
    int inverted;
    int lines = 0;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan check FAILED: no chain table %s", path);
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    while ($fscanf(file, "%d %d %d", index, registers, inverted) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "scan check FAILED: chain %0d in %s", index, path);
      length[index] = registers;
      inversions[index] = inverted;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) $fatal(1, "scan check FAILED: %0d chains in %s, the design has %0d", lines, path, CHAINS);
  endtask

  // PATTERNS
  // Each chain carries its own signature between constant bits. No signature may equal another, its
  // complement or a shifted copy of either, so that a window of output bits names exactly one chain.
  function automatic bit input_bit(int chain, int t);
    if (t < LEAD || t >= LEAD + MARK) return 1'b0;
    return signature[chain][MARK - 1 - (t - LEAD)];
  endfunction

  function automatic bit [MARK-1:0] shifted(bit [MARK-1:0] value, int by);
    return by >= 0 ? value >> by : value << -by;
  endfunction

  function automatic bit signatures_clash();
    for (int a = 0; a < CHAINS; a++) begin
      for (int b = 0; b < CHAINS; b++) begin
        for (int by = -MARK + 8; by < MARK - 8; by++) begin
          if (a == b && by == 0) continue;
          if (shifted(signature[b], by) == signature[a] || shifted(~signature[b], by) == signature[a]) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // OUTPUT SEARCH
  // The first window of MARK known output bits that matches a signature gives the chain seen and its delay.
  function automatic void find_signature(int chain, output int source, output int delay, output bit inverted);
    bit [MARK-1:0] window;
    int known = 0;

    source = -1;
    delay = -1;
    inverted = 1'b0;
    for (int k = 0; k <= shifts; k++) begin
      if ($isunknown(seen[chain][k])) begin
        known = 0;
        continue;
      end
      window = {window[MARK-2:0], seen[chain][k]};
      known++;
      if (known < MARK) continue;
      for (int c = 0; c < CHAINS; c++) begin
        if (window == signature[c] || window == ~signature[c]) begin
          source = c;
          delay = k - (MARK - 1) - LEAD;
          inverted = (window != signature[c]);
          return;
        end
      end
    end
  endfunction

  // SHIFT
  initial begin
    string chains_path;
    int seed;
    int longest;
    int failed;

    seed = 1;
    longest = 0;
    failed = 0;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "scan check FAILED: no +chains=FILE");
    read_chains(chains_path);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] > longest) longest = length[i];
    end
    if (longest > LONGEST) $fatal(1, "scan check FAILED: a chain of %0d registers", longest);
    shifts = longest + LEAD + MARK + TAIL;

    void'($urandom(seed));
    do begin
      for (int i = 0; i < CHAINS; i++) signature[i] = {$urandom, $urandom};
    end while (signatures_clash());
    for (int i = 0; i < CHAINS; i++) begin
      sent[i] = new[shifts];
      seen[i] = new[shifts + 1];
      for (int t = 0; t < shifts; t++) sent[i][t] = input_bit(i, t);
    end

    // Output k is sampled after k rising edges, with the clock low.
    #(SCAN_PERIOD / 2);
    for (int k = 0; k <= shifts; k++) begin
      for (int i = 0; i < CHAINS; i++) seen[i][k] = scan_out[i];
      if (k == shifts) break;
      for (int i = 0; i < CHAINS; i++) scan_in[i] = sent[i][k];
      #(SCAN_PERIOD / 4) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
      #(SCAN_PERIOD / 4);
    end

    // CHECK
    $display("chain  length  inversions  measured  output     result");
    for (int i = 0; i < CHAINS; i++) begin
      int source;
      int delay;
      bit inverted;
      int wrong;
      bit expect_inverted;
      string result;

      wrong = 0;
      expect_inverted = inversions[i] % 2 == 1;
      if (length[i] >= 0) begin
        for (int k = length[i]; k <= shifts; k++) begin
          if (seen[i][k] !== (sent[i][k - length[i]] ^ expect_inverted)) wrong++;
        end
      end
      find_signature(i, source, delay, inverted);
      if (length[i] < 0) result = "FAIL: the netlist gives no length";
      else if (wrong == 0) result = "ok";
      else if (source < 0) result = $sformatf("FAIL: broken, no signature comes out (%0d bits wrong)", wrong);
      else if (source != i) result = $sformatf("FAIL: crossed, gives chain %0d's signature", source);
      else if (delay > length[i]) result = $sformatf("FAIL: %0d registers too long", delay - length[i]);
      else if (delay < length[i]) result = $sformatf("FAIL: %0d registers too short", length[i] - delay);
      else if (inverted != expect_inverted) result = "FAIL: wrong polarity";
      else result = $sformatf("FAIL: %0d bits wrong", wrong);
      if (result != "ok") failed++;
      $display("%5d  %6d  %10d  %8s  %8s   %s", i, length[i], inversions[i],
               source < 0 ? "-" : $sformatf("%0d", delay), source < 0 ? "-" : inverted ? "inverted" : "true", result);
    end

    $display("FIGURE scan_chains_failed %0d", failed);
    if (failed != 0) $fatal(1, "scan check FAILED: %0d of %0d chains (%0d shifts)", failed, CHAINS, shifts);
    $display("scan check PASSED: %0d chains, %0d shifts, longest %0d (seed %0d)", CHAINS, shifts, longest, seed);
    $finish;
  end

endmodule
