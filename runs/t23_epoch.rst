T23: the epoch count mend, and the top's layout after it
=========================================================

Runs of this record: T23, the top built by ``make place`` from the RTL of
commit 33b2410 with the flow of commit 786f1b3 (its ECO stage rerun on
T23's final database for each change of that stage); the trials T23a and
T23b, and a tree trial on T22's placement, none kept; the sign-off runs on
T23; and the own checks. The partition is R4, unchanged (its RTL did not
change). All layout runs at 4 threads.

The mend
--------

The top's epoch count took one off an epoch whenever a captured completion's
byte count remaining equalled its length field. A header-only completion
(has-data clear, or cleared on arrival outside the first slot of a half)
counts 0 bytes in the partition, so its tag stays in use, but the epoch count
ended its request, and after four core resets the hold could end while a read
of the epoch's earlier use was still open. The count now compares the byte
count remaining with the bytes that the completion counts, and the interface
note says the same. The epoch run ends with the part ``header_only_last``,
which fails on the unmended RTL on seeds 1 to 7 (the new read leaves after the
first data completion, two reads of the earlier use still open) and passes
on the mended one. The synthesized top has 101,118 cells (53,822 registers).

Why T22 fell behind
-------------------

Timing the tree databases of T21 and T22 side by side showed that nearly
all of T22's later clock came from the tree of ``clk_fab``. The tree builder
gave it 15 levels where T21's had 10 to 11, with the same sinks in the same
box, and the balance step then delayed ``clk_core`` and ``clk_ring`` to match
it (7 buffers in front of clk_core's tree against 4):

.. code-block:: text

   tree of clk_fab (builder's report)   T21: depth 10 - 11, latency 483 - 493 ps
                                        T22: depth 15 - 15, latency 599 - 603 ps
   mean register clock after balance    T21: clk_core 785, clk_fab 795 ps
                                        T22: clk_core 909, clk_fab 924 ps

With the skew bound at 40 ps the builder keeps about 60 ps back for what
legalizing and routing may add, which takes up the whole bound, and on T22 it
balanced the divided clock's tree to 4.5 ps behind those extra levels. The
worst ends of T22 (the UIO hold into each transmit gearbox's ``ready_q``, and
the partitions' transaction-layer ports) all sat on the boundary between
the deep top tree and the partitions' fixed trunk.

T23 and the trials
------------------

T23 is the unchanged flow on the mended netlist. Its tree came out between
the two (clk_fab depth 14, latency 565 to 574 ps, and clk_core's mean 864 ps
after balance), and routing went far better than T22's:

.. code-block:: text

   stage                          T21 (rebuilt)       T22                  T23
   placed (ideal clocks)          -100.7 ps           -122.8 ps            -125.0 ps, -2.37 ns
   clock tree, repaired           -102.4 ps           -202.8 ps            -196.6 ps, -15.8 ns
   global route, repaired         -101.8 ps           -214.9 ps            -118.7 ps, -36.0 ns
   final                          -65.9 ps, -1.0 ns   -201.1 ps, -38.6 ns  -125.0 ps, -5.7 ns
   ECO stage (flow's timer)       -65.9 ps            -195.5 ps, -32.8 ns  -125.0 ps, -2.5 ns; hold +0.3 ps

T23's placed worst is the landing's free-slot update of partition 3
(``u_cpl_land.candidate_valid`` into ``g_partition[3].slot_free``, 484 um
apart, 17 repeaters); after routing it is one transmit gearbox's
``ready_q`` (``g_part[2].in_hdr_n_q`` into ``ready_q``), which the tree clocks
133 ps before its launch register and whose hold leaves no room for a later
clock.

Two trials raised the skew bound to 75 ps, where the builder's own report
said a bound of about 71 ps leaves room. On T22's placement that gave the
clk_fab tree T21's depth (10 to 11, 487 to 496 ps) and means of 747 ps
(clk_core) and 770 ps (clk_fab) after balance. On T23's placement:

.. code-block:: text

   run    change                          tree (clk_core skew)  global route          final
   T23a   skew bound 75 ps                152.8 ps              -131.6 ps, -27.5 ns   -162.2 ps; hold -44.4 ps at FF
   T23b   T23a and one trunk buffer       152.8 ps              -196.9 ps, -49.6 ns   stopped in detailed routing

In T23a the shallower top tree left the partitions' pins, behind two trunk
buffers, too late against the top's mean arrival: hold at FF missed by 44.4
ps on ``tl1_req_data`` into ``u_port1`` (TNS -22.1 ns), and setup at SS by
162.2 ps on ``tl1_cpl_ready``. With one trunk buffer (T23b) the clk_core tree
kept its skew of 153 ps and global routing ended 78 ps behind T23. Neither
was kept, and the bound stays at 40 ps.

The ECO stage
-------------

Three changes of the ECO stage were run on T23's final database:

- Both modes hold ``scan_mode`` constant, so no repair saw the slew on its
  buffer tree, where sign-off found two pins over 0.32 ns on T22, both
  behind hold cells that a repair had left on it. The stage now makes those
  cells plain buffers first (19 of the tree's 110 cells on T23). A design
  repair with the mode free, tried on T22's routed database, buffered 4,345
  nets and was not kept.
- The repair's hold aim and the hold trim's margin went from 2 and 5 ps to
  8 ps, since sign-off read hold 4 to 6 ps worse than the router's timer on
  T22. On T23 every repair round of the stage was undone for its cost in
  total slack, so the aims changed nothing (a copy of the stage with the old
  values ended within 0.1 ps of it).
- Sign-off's slack check on the first ECO database (S-T23-slack, ``--only
  slack,electrical``) read func setup -103.8 ps at SS, no slew or load over
  its limits, and func hold at FF -6.7 ps at five scan inputs, one of them
  behind a useful-skew buffer on its clock, where the router's timer read
  -0.8 ps or better. The stage's last step now gives each scan input under
  10 ps of hold in either mode one hold cell where its setup has room
  (scan_hold.tcl): 595 of the 53,816 scan inputs, at no cost in setup.

The stage ends with no router or antenna violation.

Sign-off runs on T23
--------------------

``--only lvs -j 4`` (S-T23-lvs), 2,518 s, alone on the machine (it peaks
near 36 GB):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2518 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
         note: traced to their pins, and not checked inside: tatoosh_port

``--only lock,design,size,structure,equiv,gatesim,crossings,rtl,grid,parasitics,electrical,macros,corners,placement,slack,bench,levels,goals
-j 4`` (S-T23):

.. code-block:: text

   PASS  lock size design structure bench equiv rtl gatesim grid crossings parasitics macros corners goals
   OPEN  slack        fail setup/func/SS: -0.10379 ns, u_fab_tx_gearbox.g_part[2].in_hdr_n_q[45]$_DFF_P_/QN to
                      u_fab_tx_gearbox.g_part[2].ready_q$_DFF_P_/D; 436 of 118014 endpoints miss, by 3.618 ns in all
   OPEN  placement    fail legal: check_placement: region placement (41435) [tool item, as before]
   FAIL  electrical   fail pending/*: nothing fails under the pending row tatoosh:electrical: remove the row
   FAIL  levels       fail tatoosh_port: build/signoff/tatoosh_port/report.json says PASS, but changed since:
                      rtl/fab_rx_gearbox.sv
   figures: synth_cells=1.0108e+05 cell_area_um2=46214 period_ns=0.7407 setup_slack_ns=-0.10379 hold_slack_ns=0.000767

Setup misses at 436 endpoints (TNS -3.62 ns) and every hold check is met
(+0.8 ps at worst, scan mode at FF). Electrical fails only on the pending
row of T22's two slew pins, which the run read before the row was taken out:
no pin is over a slew, load or fanout limit. Levels fails because the
partition's whole run S-P5 recorded the top's RTL file that the epoch mend
changed; the partition's RTL and layout are unchanged, and its whole run is
to be repeated (the pending row tatoosh:levels).

``--only drc -j 9`` (S-T23-drc), 8,113 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8113 s
         note: the deck ran on 929 of the die's 4644 windows; --seed draws others
         note: 394570 markers lie in 13 rules that stock blocks break too, and are not judged

A first start of the drc and S-T23 runs had ended with a full disk (the copies of the trial builds),
and both were started again after the copies were removed.

Not run on T23: sign-off's ir and routing, antenna and power groups (the
drc and lvs runs took the machine), and the timing audit (see the pending
rows). Every ECO script in the tree runs in T23's flow; none is left over
from an earlier layout.

The own checks on T23
---------------------

Run on the final ECO database:

.. code-block:: text

   make scan-check            PASSED: 40 chains, 53,816 scan registers, scan_en through at most 48 buffers
   make equiv                 pass (partition routed, top routed against synthesized, top synthesized against RTL)
   make phase-check-netlist   pass
   make placement-check       pass
   make crossing-check        pass: 19,612 pairs, worst 89.0 ps (clk_core to clk_ring)
   make clock-check           fail: clk_core 211 to 856 ps, clk_fab 765 to 853 ps, clk_ring 741 to 914 ps at SS;
                              partition copies 58.3 ps (func) and 69.4 to 69.5 ps (scan) of skew against 60
   make ir-check              fail: 2.98% on VDD, 3.25% on VSS (456 mW of default activity), at the clock root
   make flat-timing           fail: see runs/flat_timing.txt and the row tatoosh_flat_timing
   make slack-check           pass (each miss held by its pending row)

Against the layout before the repairs
-------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - T21 (before the repairs)
     - T22
     - T23
   * - sign-off func setup at SS
     - -72.8 ps on 283 endpoints (TNS -2.39 ns)
     - -195.2 ps on 2,722 (TNS -47.75 ns)
     - -103.8 ps on 436 endpoints (TNS -3.62 ns)
   * - sign-off hold at FF
     - met in both modes (+1.9 ps)
     - func -3.4 ps on 7, scan -5.5 ps on 17
     - met in both modes (func +1.2 ps, scan +0.8 ps)
   * - flat timing, func setup at SS
     - -81.4 ps on 4,049 endpoints
     - -195.5 ps on 5,348
     - -125.0 ps on 3,656
   * - flat timing, hold at FF
     - -8.6 ps on 19 endpoints
     - func -17.4 ps on 632, scan -16.7 ps on 631
     - func -6.7 ps on 138, scan -15.5 ps on 1,051
   * - sign-off electrical (slew at SS)
     - passes
     - 2 pins over 0.32 ns
     - no pin over its limits
   * - ``clk_fab`` insertion
     - 665 to 726 ps
     - 807 to 899 ps
     - 765 to 853 ps
   * - ``clk_core`` insertion
     - up to 789 ps
     - up to 927 ps
     - up to 856 ps
   * - ``clk_ring`` insertion
     - up to 802 ps
     - up to 945 ps
     - up to 914 ps
   * - own static drop check
     - 3.15% VDD, 3.42% VSS
     - 4.15% VDD, 4.54% VSS
     - 2.98% VDD, 3.25% VSS
   * - placed setup at SS
     - -100.7 ps
     - -122.8 ps
     - -125.0 ps
   * - sign-off drc and lvs
     - pass
     - not run
     - both pass

T23 stands behind T21 in sign-off setup, flat setup and flat scan hold, the
three insertion delays and placed setup, and ahead of it in the drop check
and flat func hold. The tree of ``clk_fab`` still has 14 levels against
T21's 10 to 11, and a shallower tree needs the partitions' trunk to move
with it (T23a and T23b show both halves of that); this is the next change
of the flow.
