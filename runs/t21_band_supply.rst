T21: the port band's supply in the top's ECO stage, and the trial T20
=====================================================================

Runs of this record: T20, a trial that built the reinforced grid of T19 on
T14f's clock tree database before routing (flow of commit 1e47060 with the
grid change of *T19: a reinforced grid for the top*, not committed); T21, the
top's ECO stage with the port band's supply added on the routed layout
(flow of commit 9458a92 with its tools commit 611554b); and the sign-off runs
on T21. All layout runs at 4 threads. The placement, the tree, the routes and
the repair of T21 are those of T14f, which the flow rebuilds unchanged up to
the ECO stage's repair.

The fault
---------

Sign-off's ir check on T14f (S-T14f-ir) read 26.5% on VDD and 30.1% on VSS
against the top's 2%, at the far ends of the port band, the strip of rows
under the partitions whose supply joined the grid only in the channels
between them. T19 fixed the band with M7 straps run down from the
partitions, and the rest of the top with wider M5 straps and three times
the M6 straps, but it was built with that grid before placement, and its
placement and tree came out far behind T14f in timing.

T20: the whole grid after the tree
----------------------------------

T20 kept T14f's placement and tree and built the grid of T19 on them just
before global routing. Routing and its repair then went their own way:

.. code-block:: text

   stage                               T14f                  T20
   global route, before repair         -135.3 ps             -141.8 ps
   global route, after repair          -101.8 ps, -20.5 ns   -243.0 ps, -92.0 ns
   edges over adjusted capacity        46                    555
   hold cells added in the repair      28,694                28,600 (8,843 of them inside the setup repair)
   router faults after detailed route  0                     213
   final stage                         -65.9 ps (ECO)        -234.0 ps, its repair round undone

With the grid taking about 9% of the M5 and M6 tracks, the router's repair
took another path: its
interleaved hold repair put 8,843 hold cells on paths halfway through the
setup repair, which took the worst setup from -69.4 to -211.8 ps. T20 was
stopped in its ECO stage and is not kept. The whole grid needs a layout
whose timing does not swing this far with the router's room, so it stays
held back.

T21: the band's supply alone, on the routed layout
--------------------------------------------------

``flow/tatoosh/band_supply.tcl`` (the step of T19) now runs in the ECO
stage after the repair: each M7 strap over a partition runs down through
the band to its M6 pair with the grid's own M6 to M7 via (86 straps, 66 new
vias; 2 straps at the die's right edge are left short, where they would come
within the spacing of the band's stubs of the other supply). The router's
checker then finds the signal wires that the new straps cut, which are
taken up and routed again, and the stage fails if one is left without
wires.

.. code-block:: text

   port band supply: 86 M7 strap extensions, 86 joined to a rail, 66 new M6 to M7 vias, 2 straps left short beside the band's own stubs
   Violations left: 18 Short on M7, 2 Metal Spacing on M7.
   port band supply: 20 nets routed again: overflow 0.0 edges 0 violations 0 setup -65.87948608398438 hold -9.930450439453125 tns -1286.858139038086

Of the 20 nets, 19 are completion header outputs of ``u_port2`` and
``u_port3`` (``tl2_cpl_hdr``, ``tl3_cpl_hdr``) on M7 in the band, and one an
internal net there. The netlist is unchanged (the routed netlist
has the same SHA-256 as T14f's), and so is the flow's timing:

.. code-block:: text

   flow, ECO stage            T14f        T21
   setup WNS, SS              -65.86 ps   -65.86 ps
   setup TNS, SS              -971.85 ps  -972.04 ps
   hold WNS, FF               -6.10 ps    -6.10 ps
   router, antenna faults     0, 0        0, 0

The own drop check (``make ir-check``, default activity, 462 mW) moves from
the band's ends to the clock root in the transport band:

.. code-block:: text

   T14f   FAIL ir_drop VDD 10.8%   FAIL ir_drop VSS 13.9%   (ends of the port band)
   T21    FAIL ir_drop VDD 22.03 mV 3.147% at clk_trunk_pin (427.4640, 211.4100)
          FAIL ir_drop VSS 23.90 mV 3.415% at clk_trunk_pin (427.4640, 211.6800)

Cells over 2% on T21 cover most of the middle of the top (156,150 pins on
VDD, 188,972 on VSS, x 150 to 680 um, y 200 to 385 um), so what is left is
the strength of the grid as a whole, which only the wider M5 and denser M6
straps of T19 mend (1.40% and 1.73% there), not a local spot that an ECO
could reinforce.

Sign-off's ir check on T21 (S-T21-ir)
-------------------------------------

``--only ir -j 4``, 3,474 s, at most 10.7 GB:

.. code-block:: text

   OPEN  ir  0 of 2 items passed
         fail drop/VDD: 4.901 % (at most 2), 34.3 mV at u_port0 (107.568, 88.917)
         fail drop/VSS: 5.5776 % (at most 2), 39 mV at u_port3 (749.088, 88.533)

.. code-block:: text

   worst drop (sign-off)                          T14f (S-T14f-ir)   T19 (S-T19-ir)   T21 (S-T21-ir)
   VDD, partition node                            4.90%              4.79%            4.90%
   VSS, partition node                            5.60%              5.44%            5.58%
   VDD, the top's own pins                        26.5% (band end)   1.27%            3.39% (bank SRAM)
   VSS, the top's own pins                        30.1% (band end)   3.32% (band)     3.42% (bank SRAM)
   VDD, port band                                 26.5%              at most 1.27%    0.30%
   VSS, port band                                 30.1%              3.32%            3.40%

The check puts each partition's whole power on one node at the middle of
its supply pins. That node reads within 1.2 mV across three very different
grids, so its drop comes from how the check joins the partition to the grid
and not from the top's straps; the partition's own run judges its grid
(0.94%, S-P4). Of the top's own pins, 53,024 on VDD and 66,717 on VSS are
over 2%, over the bank rows (y 254 to 467 um), where the banks' SRAMs read
3.4%; the port band is mended on VDD and reads 3.4% on VSS at its lowest
row under ``u_port1`` (326.4, 2.16 um), about what T19's whole grid left
there. The ir row of ``signoff/pending`` carries these figures.

Other sign-off runs on T21
--------------------------

``--only placement,macros,grid,corners,parasitics,slack,electrical -j 4``
(S-T21, 5,027 s, at most 8.4 GB) gives the same timing as T14f to the
femtosecond:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 960 s
   OPEN  placement    3 of 4 items passed, 3651 s
         fail legal: check_placement: region placement (43902): hold295182, hold295183 and 43900 more
   PASS  electrical   13 of 13 items passed, 5001 s
   PASS  parasitics   3 of 3 items passed, 5001 s
   PASS  macros       11 of 11 items passed, 5013 s
   OPEN  slack        35 of 36 items passed, 5021 s
         fail setup/func/SS: -0.072837 ns (at least 0), u_fab_rx_gearbox.uio_hold$_DFF_P_/QN to
         u_fab_tx_gearbox.g_part[2].ready_q$_DFF_P_/D; 283 of 118024 endpoints miss, by 2.39 ns in all
   PASS  corners      11 of 11 items passed, 5022 s
   figures: setup_slack_ns=-0.072837 hold_slack_ns=0.001915

``--only bench,levels,goals -j 2`` (S-T21-goals, 128 s) passes all three.
A first try with ``--only levels,goals`` failed goals, since the goals read
the bench's figures of the same run. The own checks on T21 gave the same
results as on T14f: ``make slack-check`` and ``make placement-check`` pass,
``make crossing-check`` passes, ``make clock-check`` fails on the insertion
and skew limits that ``signoff/pending`` lists (``clock_results``), and
``make flat-timing`` reads the same worst slacks (flat, SS, func: -81.4 ps
on 4,049 endpoints, TNS -88.09 ns against -88.02 ns on T14f).

``--only drc -j 6`` (S-T21-drc, 9,351 s, at most 19.4 GB) passes: the GDS
holds every wire, via and pin of the database, and the deck's judged rules
find nothing. As on T14f, the deck ran on 929 of the die's 4,644 windows,
drawn by the check, and 401,518 markers in 14 rules that stock blocks break
too were not judged; the check does not say whether the windows over the
port band's new straps were among those drawn, and the router's own check of
the stage found no fault there. The first ``--only routing,antenna,power``
run was stopped by the machine's out-of-memory killer after 612 s (24.9 GB,
beside S-T21 and S-T21-goals) and was started again alone beside the drc run.

``--only routing,antenna,power -j 4`` (S-T21-route, 5,401 s, at most
25.4 GB) passes routing (0 of 338,062 signal nets open, 0 shorts, 0 rule
violations, nothing above M7) and power (618.6 mW on the workload at TT, as
on T14f); antenna is not applicable, since the kit has no antenna rules.

``--only lvs -j 4`` (S-T21-lvs, 1,936 s, at most 45.0 GB, alone on the
machine) passes all seven items. The kit has no LVS deck, so the check
traces the GDS's metal and vias to the cells' pins; the banks are black
boxes taken as their LEF pins, and the partitions are traced to their pins.

Not run on T21: gatesim, equiv, structure and crossings, which read the
netlist, since the routed netlist is the same file as T14f's, where they
passed (S-T14f2); and the timing audit's four checks (clocks, sdc,
constrained, exceptions), for the reason in ``signoff/pending``.
