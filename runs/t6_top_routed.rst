T6: the top routed to GDS
=========================

The top of the frozen RTL (commit af95464, 100,805 cells), with the
partition's layout R3 and its views, taken from the floorplan to the GDS by
the flow of commit 5655db0, 4 threads. The whole flow of the top ran in
about 20 minutes.

Trials before the run
---------------------

In every route of run T5 most faults were M6 shorts above the request-queue
regions. The 6,674 nets that the first placement left longer than 150 um
were held to M5-M7, where M6 is the only horizontal layer, and after
buffering they ran in rows of chained buffers just above the regions: the
fabric transmit gearbox's per-partition registers to its lane slots (about
300 um across) and the ring hub's data. Three trials started from the
stitched placement of T5 (flow of commit 4dae713 with the change named):

.. list-table::
   :header-rows: 1

   * - long nets held to
     - placed WNS / TNS at SS
     - detailed routing
   * - M4-M7
     - -159.3 ps / -3.29 ns
     - 431,173 faults on pass 0, none after 22 minutes
   * - no layers held
     - -150.7 ps / -3.87 ns
     - 29,690 on pass 0, none after 72 s
   * - M4-M7, and M5-M7 over 400 um (1,202 nets)
     - -198.8 ps / -5.25 ns
     - 114,762 after 25 minutes, not closing

Both closing trials then left 8,960 V6 cut-spacing faults: the core grid's
and the partition grid's M6-M7 via arrays stood 8 nm apart where the core's
M7 crossed the partitions. With M7 straps of the partitions' own grid (the
next section) the core's M7 no longer crosses them, and the doubled arrays
are gone.

Supply over the partitions
--------------------------

Each partition copy gets M7 straps of its own grid at the core's pitch from
its edge, and one pair over its right-hand tag SRAMs. The partition's feed
points were generated anew from the top's power grid; ``signoff run --only
power,ir`` on layout R3 with them read 0.94% (VDD) and 0.86% (VSS) static
drop, limit 1% (it was 2.61% and 2.93%); the worst point moved from the SRAM
to a clock buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - routing
   * - placed
     - -72.9 ps / -1.89 ns
     - -11.4 ps
     -
   * - clock tree
     - -415.6 ps / -10.9 ns
     - -59.2 ps
     -
   * - global routes, repaired
     - -327.6 ps / -8.38 ns
     - -17.6 ps
     - no overflow
   * - routed and extracted
     - -274.6 ps / -2.36 ns
     - -29.2 ps (TNS -15.3 ns)
     - 20,109 faults on pass 0, none at the end (64 s); no antenna fault

The worst paths after extraction (``build/tatoosh/reports/final_slow.rpt``):

.. code-block:: text

   u_clk_ctrl.u_strobe_match.strobe_out -> u_clk_ctrl.u_div.g_half.u_half_gate.u_icg   -274.6
   u_clk_ctrl.u_strobe_part.strobe_out  -> u_clk_ctrl.u_strobe_match.strobe_out        -191.6
   u_read_xbar.transport_data[3][124]   -> u_read_xbar.xb_data_n[1660]                  -126.7
   u_port_slice3.cpl_credit_q[3]        -> u_fab_rx_gearbox.credit_far[15]               -120.2

The last strobe register now hangs on the partitions' clock trunk, which
splits the root-to-leaf skew of ``clk_core`` between its two hops; the clock
tree report gives that skew as 768 ps (100 ps at the divider's registers,
868 ps at the latest register, SS), so neither hop fits a cycle yet. The
tree is over the 640 ps insertion limit for the same reason. Hold at FF
misses on the transaction-layer feedthrough inputs into ``u_port1``, whose
nets run straight to the partition pins and take no buffer at the top. Cell
area 219,767 um2, 49% of the core as placed.

Not done on this layout: the top's whole sign-off run, the project's clock,
crossing and flat-timing scripts, and the scan and phase checks on its
final netlist. Equivalence of its final netlist runs in CI.
