T7 to T12: the divider's strobe, the tree's depth and the partitions' trunk
===========================================================================

Runs of the top from the placement of the frozen RTL (commit af95464) with
the partition's layout R3, each from the stage that its change touched, 4
threads, 14 to 16 minutes each from the tree to the final reports. Slack is
setup at SS and hold at FF on the extracted layout
(``build/tatoosh/reports/final_slow.rpt``, ``final_fast.rpt``).

The strobe into the divider (T7)
--------------------------------

In run T6 the worst paths ran into the top's divider: from the last strobe
register (-274.6 ps) and into it from the second (-191.6 ps). Their data
paths were chains of 16 and 17 repair buffers: the root muxes, the divider
and the strobe registers were placed freely and moved to the root only when
the tree was built, which left the repair buffers of their old wires behind.
T7 places every cell of ``u_clk_ctrl`` at the root before the placement that
the rest follows, and clocks the last strobe register from the root with the
divider; the second, which feeds the partitions and the last, hangs on the
partitions' trunk.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS
     - hold WNS / TNS
   * - T6
     - (before)
     - -274.6 ps / -2.36 ns
     - -29.2 ps / -15.3 ns
   * - T7
     - root cells placed first; last strobe register at the root
     - -104.7 ps / -3.63 ns
     - -51.6 ps / -55.7 ns

The strobe paths left the list. T7's placement came out differently (placed
WNS -155.3 ps against -72.9 ps), its tree was deeper (clk_core 762 to 832
ps against 702 to 766 ps in the tree builder's report), and its worst paths
are now the transaction-layer ports, which pass straight through the top to
a partition pin: inputs ``tl*_cpl_ready`` missed setup by up to 104.7 ps and
the outputs ``tl*_cpl_hdr`` missed hold by up to 51.6 ps. Both come from
where the partitions' clock pins sit against the top's registers: the ports
count from the top's mean clock arrival (801 ps at SS, 496 ps at FF at the
reference register), the partitions' pins were reached at 308 ps (SS) and
202 ps (FF), and the partitions' own trees add 265 to 358 ps (SS) and 156 to
208 ps (FF) by their views.

Balancing the trunk (T9 to T12)
-------------------------------

At FF the partitions' pins have a window: no later than the top's mean less
the hold that the partition's fast view asks at an input (159 ps), no earlier
than the mean less its least clock-to-output (237 ps). At SS the partitions'
outputs into the top's link-slice registers bound them from above.

.. list-table::
   :header-rows: 1

   * - run
     - trunk buffers
     - partition pins
     - setup WNS / TNS
     - hold WNS / TNS
   * - T9
     - 6, counted at SS to bring the partitions' registers to the top's
       mean
     - 578 ps at SS (estimate)
     - -271.7 ps / -25.6 ns
     - -90.3 ps / -102.9 ns (inputs into ``u_port1``)
   * - T10
     - counted at FF on the estimates: none
     - as T7
     - stopped: the same as T7
     -
   * - T11
     - 7, counted at FF with the estimate corrected by T7's extraction
     - 603 ps at SS (estimate)
     - -325.9 ps / -172 ns after the tree's repair; stopped
     - -200.8 ps after the tree's repair
   * - T12
     - 4, fixed
     - 
     - -87.5 ps / -3.02 ns (crossbar transport)
     - -72.6 ps / -52.2 ns (inputs into ``u_port1``)
   * - T13
     - 2, fixed
     - 
     - -72.7 ps / -0.44 ns
     - -33.6 ps / -22.9 ns (inputs into ``u_port1``)

The trunk's long wires shrink less than the tree's cells from SS to FF, and
the placement estimate read the partitions' pins 58 ps later at FF than
extraction did, so a count taken from the estimates lands the pins outside
the window at one corner or the other. With none the outputs missed hold by
52 ps and with four the inputs by 73 ps, so the window is about 45 ps too
narrow at FF for any count: the flow keeps two buffers (T13), which leaves
the inputs 34 ps short.

T13: the layout that goes to sign-off
-------------------------------------

Flow of the commit that follows these runs (``trunk_balance_buffers 2``):
routed with no router or antenna violation; setup -72.7 ps at SS, TNS -0.44
ns, on the gearbox's ready flags (``u_fab_rx_gearbox.uio_hold`` into
``u_fab_tx_gearbox.g_part[*].ready_q``, -72.7 ps) and the ``tl*_cpl_ready``
inputs (-52.5 ps); hold -33.6 ps at FF, TNS -22.9 ns, on the
transaction-layer inputs into ``u_port1``. Its whole sign-off run is S-T13.

The tree's depth (T8)
---------------------

The tree builder's tree for clk_core is 14 to 18 cells deep: ten levels of
two-way branches above two levels of sink clusters, each level 24 to 37 ps
at SS, then the clock gate and two more levels behind it. Trials of the tree
alone from T6's placement (estimates, no repair):

.. list-table::
   :header-rows: 1

   * - settings
     - clk_core registers (min / mean / max, ps at SS)
     - clk_fab mean
   * - as T6 (clusters of 40 over 60 um, slew aim 37.5 ps)
     - 212 / 785 / 848
     - 844
   * - clusters of 64 over 100 um
     - 224 / 791 / 934
     - 931
   * - gate copies over 30 um
     - 218 / 795 / 934
     - 932
   * - clusters of 64, buffers at most 150 um apart, gate copies over 40 um
     - 224 / 790 / 840
     - 837
   * - inner nets aimed at 50 or 60 ps of slew
     - 211 / 773 / 915
     - 913
   * - clusters of 64 and inner nets at 60 ps
     - 223 / 676 / 812
     - 764
   * - clusters of 64, no slew aim
     - 225 / 837 / 894
     - 825

(The minimum is the divider's registers at the root.) T8 took the best of
these, clusters of 64 and inner nets at 60 ps, with the trunk balanced at
SS: the tree came out at 593 to 656 ps, but the gearbox's clk_core to
clk_fab crossings then missed setup by up to 137 ps and the run ended at
-175.4 ps / -36.8 ns and hold -62.5 ps / -35.2 ns. It was not taken; the
insertion limit of 640 ps stays open.
