T5: the top of the frozen RTL, placed, with its tree, to global routing
======================================================================

The top of commit af95464 (100,805 cells, 53,820 registers) was placed with
the partition's view of run R2, request-queue regions in the transport band
and three outlines, then taken through the clock tree and routing. Flow of
commit c2d3662, 4 threads.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - placed setup WNS / TNS at SS
     - after the tree
     - detailed routing
   * - sized for 60% as placed, transport band 59 um
     - 856.656 x 427.680
     - -246.6 ps / -4.5 ns
     - not built
     - not run
   * - transport band 90 um, gearbox band 30 um
     - 856.656 x 454.680
     - -118.5 ps / -0.75 ns
     - clock target 894 ps; stopped
     - not run
   * - sized for 50% as placed (band 126 um)
     - 856.656 x 533.520
     - -69.7 ps / -1.33 ns
     - -543.5 ps / -14.3 ns; hold met after 18,315 buffers
     - 4,052,040, 869,226, 653,787 violations after passes 0 to 2

The more room the top had, the better it placed: the worst paths at 50%
are the landing's header from the receive gearbox (-69.6 ps), the
crossbar's last transport hop (636 um, -66.2 ps), the gearbox's ready
(-63.4 ps) and the strobe to ``u_port0`` (-62.9 ps). The 50% outline is
kept.

After the tree
--------------

The tree brings the three clocks' mean arrivals at the registers to about
745 ps with derates at SS (clk_core 745, clk_fab 770, clk_ring 745), with
the partitions' pins at about 390 ps. The worst paths then run from the last
strobe register, a leaf of the tree, into the divider's registers and
gates, which are clocked from the root about 500 ps earlier:

.. code-block:: text

   u_clk_ctrl.u_strobe_match.strobe_out -> u_clk_ctrl.u_div.u_quarter_gate.u_icg   -543.50
   u_clk_ctrl.u_strobe_match.strobe_out -> u_clk_ctrl.u_div.phase[1]                -528.33
   u_clk_ctrl.u_strobe_match.strobe_out -> u_clk_ctrl.u_div.g_half.u_half_gate.u_icg -517.35

With the strobe registers on the root net as well (an earlier trial), the
strobe from the second register to the partitions failed instead. The fix
is in the RTL: a strobe register of the divider's own, fed from the second
strobe register and clocked at the root with the divider, so that the only
path from the tree into the root's registers is one short register hop.

Routing
-------

Global routing finished without overflow. Detailed routing did not converge
and was stopped after three passes. Most of the faults are shorts on M6
between 200 and 300 um, in the transport band, where the router reported
more nets than tracks in strips one gcell high along the top's M6 supply
straps (for example 188 faults between x = 512 and 542 um at y = 213 um).
Later trials on the 50% outline (flow of commit 98fb936):

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS / TNS at SS
     - detailed routing violations, passes 0, 1, 2
   * - M6 reserve raised to 45%
     - as above
     - 1,847,510, 520,679
   * - the top's M6 straps at 21.6 um in place of 5.4 um
     - -47.9 ps / -1.16 ns
     - 3,317,524, 815,782
   * - as that, with a placement density of 0.40 in place of 0.55
     - -65.8 ps / -0.13 ns
     - 3,352,057, 750,058, 555,677
   * - as that, M6 reserve 60% (M2 20%, M4 10%)
     - -65.8 ps / -0.13 ns
     - 1,433,018, 441,252
   * - as that, reserves of 25% to 50% on every layer
     - -65.8 ps / -0.13 ns
     - 1,417,337, 441,409
   * - no request-queue regions
     - -367.9 ps / -106 ns
     - 1,345,692

Every trial left most of its faults as M6 shorts between 204 and 224 um,
just above the slice and queue regions, where the router reported more nets
than tracks in strips one gcell high (for example 215 faults between x = 418
and 444 um at y = 217 um), although global routing reported free tracks on
every gcell edge. The router's line-end and cut rules on M6 take more of a
gcell's tracks than global routing allows for when the wires are short hops
between dense cells. Without the queue regions the first pass had fewer
faults, but the queues then stood far from their slices again. The next
step is to spread the cells above the regions (a lower density there, or
regions that leave channels), and to weigh moving the crossbar transport
off the band's lower edge.
