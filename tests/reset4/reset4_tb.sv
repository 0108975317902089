`timescale 1ps/10fs

module reset4_tb;
  import tatoosh_pkg::*;

  `include "top_pins.svh"

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime STROBE_DELAY = 50.0;
  localparam int CORE_RESET_CYCLES = 32;        // minimum low times of the specification
  localparam int FAB_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 400;
  localparam int GROUPS = 11;
  localparam int REPORT_LIMIT = 12;

  bit    early = 1'b0;
  int    low_edges [3];
  bit    checking = 1'b0;
  int    samples [GROUPS];
  int    unknown [GROUPS];
  int    reports = 0;
  string phase_name = "before reset";

  // CONTROL OUTPUTS
  wire [3:0] req_ready = {tl3_req_ready, tl2_req_ready, tl1_req_ready, tl0_req_ready};
  wire [3:0] credit_posted = {tl3_req_credit_posted, tl2_req_credit_posted,
                              tl1_req_credit_posted, tl0_req_credit_posted};
  wire [3:0] credit_uio = {tl3_req_credit_uio, tl2_req_credit_uio, tl1_req_credit_uio, tl0_req_credit_uio};
  wire [3:0] cpl_valid = {tl3_cpl_valid, tl2_cpl_valid, tl1_cpl_valid, tl0_cpl_valid};
  wire [4*HDR_SLOTS-1:0] cpl_hdr_valid = {tl3_cpl_hdr_valid, tl2_cpl_hdr_valid,
                                          tl1_cpl_hdr_valid, tl0_cpl_hdr_valid};
  wire [3:0] cpl_data_valid = {tl3_cpl_data_valid, tl2_cpl_data_valid, tl1_cpl_data_valid, tl0_cpl_data_valid};
  wire [7:0] cpl_sop_eop = {tl3_cpl_data_sop, tl3_cpl_data_eop, tl2_cpl_data_sop, tl2_cpl_data_eop,
                            tl1_cpl_data_sop, tl1_cpl_data_eop, tl0_cpl_data_sop, tl0_cpl_data_eop};

  function automatic string group_name(int g);
    case (g)
      0: return "tl<n>_req_ready";
      1: return "tl<n>_req_credit_posted";
      2: return "tl<n>_req_credit_uio";
      3: return "tl<n>_cpl_valid";
      4: return "tl<n>_cpl_hdr_valid";
      5: return "tl<n>_cpl_data_valid";
      6: return "tl<n>_cpl_data_sop/eop";
      7: return "fab_rx_credit";
      8: return "fab_tx_valid";
      9: return "ring_out_valid";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [63:0] group_value(int g);
    case (g)
      0: return 64'(req_ready);
      1: return 64'(credit_posted);
      2: return 64'(credit_uio);
      3: return 64'(cpl_valid);
      4: return 64'(cpl_hdr_valid);
      5: return 64'(cpl_data_valid);
      6: return 64'(cpl_sop_eop);
      7: return fab_rx_credit;
      8: return 64'(fab_tx_valid);
      9: return 64'(ring_out_valid);
      default: return 64'(scan_out);
    endcase
  endfunction

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  // SAMPLING
  // Outputs are sampled in the middle of each clk_core cycle, which is also
  // the middle of a clk_fab or clk_ring high phase.
  always @(negedge clk_core) begin
    if (checking) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [63:0] value;
        value = group_value(g);
        samples[g]++;
        if ($isunknown(value)) begin
          unknown[g]++;
          reports++;
          if (reports <= REPORT_LIMIT) begin
            $error("%t, %s: %s is %0h", $realtime, phase_name, group_name(g), value);
          end
        end
      end
    end
  end

  // EDGES SEEN IN RESET
  always @(posedge dut.u_clk_ctrl.core_root) if (rst_core_n === 1'b0) low_edges[0]++;
  always @(posedge dut.u_clk_ctrl.fab_root) if (rst_fab_n === 1'b0) low_edges[1]++;
  always @(posedge dut.u_clk_ctrl.ring_root) if (rst_ring_n === 1'b0) low_edges[2]++;

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #(CORE_PERIOD / 2);
  endtask

  // SEQUENCE
  // Data inputs are left unknown throughout, so that only their valids keep
  // them out of the control outputs.
  initial begin
    $timeformat(-12, 2, " ps", 0);
    early = $test$plusargs("early");
    clk_scan = 1'bx;

    cycles(4);
    if (early) checking = 1'b1;
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    div_sync = 1'b0;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_node_id = 8'h21;
    ring_in_valid = 1'b0;
    fab_rx_valid = '0;
    fab_rx_hdr_valid = '0;
    {tl0_req_valid, tl1_req_valid, tl2_req_valid, tl3_req_valid} = '0;
    {tl0_req_sop, tl1_req_sop, tl2_req_sop, tl3_req_sop} = '0;
    {tl0_req_eop, tl1_req_eop, tl2_req_eop, tl3_req_eop} = '0;
    {tl0_cpl_ready, tl1_cpl_ready, tl2_cpl_ready, tl3_cpl_ready} = '1;
    cycles(8);

    phase_name = "strobe";
    @(posedge clk_core);
    #(STROBE_DELAY) div_sync = 1'b1;
    @(posedge clk_core);
    #(STROBE_DELAY) div_sync = 1'b0;
    cycles(8);

    phase_name = "in reset";
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
      #(FAB_RESET_CYCLES * 2 * CORE_PERIOD) rst_fab_n = 1'b1;
      #(RING_RESET_CYCLES * 4 * CORE_PERIOD) rst_ring_n = 1'b1;
    join
    $display("resets released at %t after %0d clk_core, %0d clk_fab and %0d clk_ring edges",
             $realtime, low_edges[0], low_edges[1], low_edges[2]);

    phase_name = "after reset";
    checking = 1'b1;
    cycles(AFTER_CYCLES);
    checking = 1'b0;
    finish_run();
  end

  // RESULT
  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic finish_run();
    int total = 0;

    $display("");
    $display("%s %8s %8s", pad("outputs", 24), "samples", "unknown");
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s %8d %8d", pad(group_name(g), 24), samples[g], unknown[g]);
      total += unknown[g];
    end
    $display("");
    if (reports > REPORT_LIMIT) $display("%0d further reports not shown", reports - REPORT_LIMIT);

    if (low_edges[0] < CORE_RESET_CYCLES || low_edges[1] < FAB_RESET_CYCLES
        || low_edges[2] < RING_RESET_CYCLES) begin
      $fatal(1, "reset4 check FAILED: a reset was shorter than its minimum");
    end
    if (total != 0 || samples[0] == 0) begin
      $fatal(1, "reset4 check FAILED: %0d unknown samples", total);
    end
    $display("reset4 check PASSED");
    $finish;
  endtask

endmodule
