Runs
====

Every run below was made from the commit named in its record, on the
project's machine (15 cores, 48 GB), with 4 threads. Slack is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, in
func mode, with 5% OCV and the specification's uncertainty. Placement slack
uses ideal clocks and estimated wires, so it is a step towards sign-off, not
a sign-off figure. Figures that rest on the SRAM views are estimates, since
both SRAMs have a typical view only.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
   * - S1
     - partition
     - synthesis
     - -191
     - -17,493
     - n/a
     - n/a
     - n/a
     - 16,120
   * - S1
     - top
     - synthesis
     - -241
     - -51,204
     - n/a
     - n/a
     - n/a
     - 59,665 (with banks)
   * - P1
     - partition
     - placement
     - -20.7
     - -38.9
     - -5.5
     - not routed
     - not routed
     - 19,736
   * - P1
     - top
     - placement
     - -416
     - -53,210
     - -8.4
     - not routed
     - not routed
     - see record

   * - P2
     - partition
     - placement
     - +43.3
     - 0
     - -5.5
     - not routed
     - not routed
     - see record
   * - P2
     - top
     - placement
     - -402
     - -7,548
     - -8.8
     - not routed
     - not routed
     - see record

   * - P3
     - top
     - placement
     - -111.6
     - -3,094
     - -9.1
     - not routed
     - not routed
     - see P2 record
   * - R1
     - partition
     - routed, GDS
     - +29.8
     - 0
     - +2.5
     - 0
     - 0
     - 20,928
   * - S-P1
     - partition
     - whole sign-off
     - +34.5
     - 0
     - -25.5 (scan)
     - 0
     - 0
     - 20,928
   * - R2
     - partition
     - routed, GDS
     - +18.2
     - 0
     - +6.1
     - 0
     - 0
     - see record
   * - S-P2
     - partition
     - whole sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - see record
   * - T5
     - top
     - detailed routing, stopped
     - -543.5 (after the tree)
     - -14,261
     - met
     - none at global routing
     - 653,787 after three passes
     - see record
   * - T6
     - top
     - GDS
     - -274.6
     - -2,356
     - -29.2
     - none
     - 0
     - 219,767 (with banks)
   * - T7
     - top
     - GDS
     - -104.7
     - -3,633
     - -51.6
     - none
     - 0
     - see record
   * - T8, T9, T11, T12
     - top
     - GDS (T11 stopped after the tree)
     - -175.4, -271.7, -325.9, -87.5
     - see record
     - see record
     - none
     - 0
     - see record
   * - T13
     - top
     - GDS, whole sign-off S-T13
     - -72.7
     - -445
     - -33.6
     - none
     - 0
     - 223,416 after the tree (with banks)
   * - T14
     - top
     - GDS, whole sign-off S-T14
     - -74.8
     - -21,565
     - -7.4 (func), -7.1 (scan)
     - none
     - 0
     - 221,645 after the tree (with banks)
   * - T15, T16
     - top
     - GDS
     - -92.7, -149.7
     - -38,409, -26,609
     - -12.1, -11.9
     - none
     - 0
     - see record
   * - T14e
     - top
     - ECO on T14 to GDS, sign-off S-T14e and S-T14e2 without the audit
     - -72.8 (sign-off)
     - -3,372 (sign-off)
     - +1.9 (func and scan, sign-off)
     - none
     - 0
     - see record
   * - O1
     - top
     - placement (62% top, grown partition; not kept)
     - -282.9
     - -7,512
     - n/a
     - n/a
     - n/a
     - n/a
   * - T17
     - top
     - global routing (grown partition; not kept)
     - -163.3
     - n/a
     - -23.8
     - n/a
     - n/a
     - n/a
   * - T14f
     - top
     - ECO with hold trim on T14 to GDS, sign-off S-T14f to S-T14f3,
       S-T14f-drc, S-T14f-ir, S-T14f-lvs, S-T14f-place and the stopped S-T14f-audit
     - -72.8 (sign-off)
     - -2,388 (sign-off)
     - +1.9 (func and scan, sign-off)
     - none
     - 0
     - see record
   * - T18a
     - top
     - placement (pipeline registers at their midpoints; not kept)
     - -6.8
     - -9.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - T18b
     - top
     - routing stopped in its first repair (midpoints and the slice gate's
       enable; not kept)
     - -149.5 (global route, before repair)
     - n/a
     - -13.4
     - n/a
     - n/a
     - n/a
   * - T18c
     - top
     - routing stopped in its first repair (midpoints on the frozen RTL; not
       kept)
     - -105.7 (global route, before repair)
     - n/a
     - -8.5
     - n/a
     - n/a
     - n/a
   * - T19a
     - top
     - routing (reinforced grid; 47 router faults at the die's right edge;
       not kept)
     - -112.7 (global route, after repair)
     - -11,869
     - n/a
     - none
     - 47
     - n/a
   * - T19
     - top
     - ECO to GDS (reinforced grid; own drop check passes, sign-off's ir
       4.8% and 5.4% in S-T19-ir; not kept)
     - -165.7 (flow)
     - -126,423 (flow)
     - +0.3 (flow)
     - none
     - 0
     - n/a
   * - T19m
     - top
     - routing (reinforced grid, pipeline registers moved to their midpoints
       after global placement; not kept)
     - -298.0 (global route, after repair)
     - -139,324
     - n/a
     - n/a
     - n/a
     - n/a
   * - T20
     - top
     - final (the grid of T19 built again on T14f's clock tree database
       before routing; 213 router faults; not kept)
     - -243.0 (global route, after repair); -234.0 (final)
     - -91,998 (global route)
     - n/a
     - none (555 edges over the adjusted capacity)
     - 213
     - n/a
   * - T21
     - top
     - ECO to GDS (T14f with the port band fed from the partitions' M7 straps
       in the ECO stage), sign-off S-T21, S-T21-ir, S-T21-route, S-T21-drc,
       S-T21-lvs and S-T21-goals
     - -72.8 (sign-off; flow -65.9)
     - -2,390 (sign-off; flow -972)
     - +1.9 (func and scan, sign-off; flow -6.1)
     - none
     - 0
     - see record
   * - S-P3, S-P4
     - partition
     - whole sign-off (S-P4: SIGNOFF PASS)
     - +38.6
     - 0
     - +0.7
     - 0
     - 0
     - 20,812
   * - R4
     - partition
     - routed, GDS (RTL repairs of commit b423aac)
     - +33.7
     - 0
     - +2.1
     - 0
     - 0
     - see record
   * - S-P5
     - partition
     - whole sign-off on R4: SIGNOFF PASS
     - +37.1
     - 0
     - +2.8
     - 0
     - 0
     - 21,004
   * - T22
     - top
     - ECO to GDS (RTL repairs of commit b423aac, flow of commit c417eba),
       sign-off S-T22, S-T22-ir, S-T22-route
     - -195.5 (flow)
     - -32,776 (flow)
     - +0.6 (flow)
     - none
     - 0
     - see record
   * - T23a, T23b
     - top
     - final (T23a), global route (T23b): the tree's skew bound at 75 ps
       (T23b with one trunk buffer); not kept
     - -162.2, -196.9
     - -5,069, -49,593
     - -44.4, -9.1
     - none
     - 0 (T23a)
     - see record
   * - T23
     - top
     - ECO to GDS (epoch count mend of commit 33b2410, flow of commit
       786f1b3), sign-off S-T23, S-T23-slack, S-T23-drc, S-T23-lvs
     - -125.0 (flow)
     - -2,494 (flow)
     - +0.3 (flow)
     - none
     - 0
     - see record

Records
-------

- ``s1_synthesis.rst``: first synthesis at full size, cell counts by level
  and unit, and the choice of ``HDR_SLOTS``.
- ``p1_placement.rst``: first placement of both levels and what it decided.
- ``b1_bench.rst``: first runs of the testbench on the integrated RTL.
- ``p2_placement.rst``: placement after the slices, resized outlines and port budgets.
- ``p4_top_rtl.rst``: the top's RTL changes for timing and size, and their placements.
- ``r1_partition_layout.rst``: the partition from placement to GDS (R1, R2).
- ``sp1_signoff_partition.rst``: the partition's whole sign-off runs (S-P1, S-P2).
- ``c1_top_clock.rst``: the top's clock tree trials.
- ``g1_top_route.rst``: the top's first routes and why the partition leaves M6 open.
- ``t5_top_layout.rst``: the frozen RTL's top, placed in three outlines, its tree and its routing.
- ``t6_top_routed.rst``: the top routed to GDS, the trials that closed its routing, and the partitions' M7 grid.
- ``t7_top_strobe_trunk.rst``: the divider's strobe, the tree's depth and
  the partitions' trunk (T7 to T13).
- ``t13_own_checks.rst``: equivalence, clock, crossing, scan, phase and flat
  timing checks on the routed top T13.
- ``st13_signoff_top.rst``: the top's whole sign-off run on T13.
- ``t14_port_band.rst``: the port band, ``clk_scan`` at the root and both
  modes in repair (T14 to T16).
- ``st14_signoff_top.rst``: the top's whole sign-off run on T14, the own
  checks on T14, and the stopped run S-T13c.
- ``t14e_eco.rst``: the top's ECO stage with useful skew (T14e), its
  sign-off runs S-T14e and S-T14e2, the retried timing audit, the fault of
  the legality check, and the outline trials O1 and T17.
- ``t14f_trim.rst``: the hold trim in the top's ECO stage (T14f) and its
  sign-off, the trials T18a to T18c (pipeline registers at their midpoints,
  the slice gate's enable), and the own drop check of the top.
- ``t19_grid.rst``: the reinforced grid that fixes the top's drop (T19a,
  T19, T19m), and why it is held back.
- ``t21_band_supply.rst``: the port band's supply added in the top's ECO
  stage (T21), the trial of the whole reinforced grid after the tree (T20),
  and the sign-off runs on T21.
- ``t22_repairs.rst``: the layouts of the RTL repairs (R4, T22), the
  partition's sign-off S-P5, the top's sign-off runs on T22, and the slack
  and flat-timing gates with the flat misses of T21 and T22.
- ``t23_epoch.rst``: the epoch count mend, why T22's tree came out deep,
  the top's layout T23 and the trials T23a and T23b, the ECO stage's scan
  fixes, and the sign-off runs on T23.
- ``signoff.csv``: the figures of the last recorded whole sign-off run of each
  level, written by ``signoff run --record`` (``make signoff``).
