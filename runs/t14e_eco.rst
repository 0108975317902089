T14e: the top's ECO stage, and two outline trials
==================================================

Runs of this record: T14e, the new ECO stage on the routed top T14 (flow of
commit 99588e2 with its tools commit df99cb0; T14 itself is unchanged up to
its final stage); O1 and T17, trials of the outline on a grown partition,
which were not kept; the sign-off runs S-T14e, S-T14e2 and S-T14a. All
layout runs at 4 threads.

Why the routed repair did not close T14
---------------------------------------

The final stage's repair on extracted wires left T14 at -74.8 ps (flow) and
sign-off measured -73.5 ps. Two causes were found in its log and in the
flow's failing-path report.

- **Outputs that only the flow misses.** Output budgets count from the
  clock arrival at a reference register. The router's timer takes that
  register's early arrival and credits the common clock path; sign-off
  takes its late arrival. On ``tl1_cpl_data[507]`` the flow read -74.8 ps
  and sign-off +13.6 ps. The flow saw 283 such outputs of ``u_port1`` and
  about 700 of all partitions fail, and each round of the final repair
  went after them.

  .. code-block:: text

     tl1_cpl_data[507], SS          flow      sign-off
     reference register             u_tx_link_queue1...hdr_n_q[58]   u_read_xbar.near_data_n[2][238]
     reference arrival used (ps)    631.7 early, +20.3 common path   about 741 late
     slack (ps)                     -74.8     +13.6

- **Repairs that reroute far more than they mend.** The final stage's
  rounds run the slew and long-net repairs too: round 1 inserted 3,625
  buffers in 3,520 nets, and after detailed routing setup fell to -179 to
  -222 ps, so the round was undone. The repair then counted the worst ends
  as met (``-close_reachable``) and closed only the others.

Changes
-------

- A scripted ECO stage on the routed top (``flow/tatoosh/eco.tcl``, with
  its router hook): extraction first, then both modes' constraints with
  every reference-pin output budget taken as sign-off takes it (a plain
  delay less the reference register's late arrival at SS,
  ``flow/port_budgets.tcl``), repair of setup and hold only, with the
  wires of untouched nets kept.
- Useful skew (``flow/tatoosh/useful_skew.tcl``): a register that still
  misses setup gets a buffer or hold cell on its clock pin where the hold
  at its inputs (both modes, FF) and the setup of the paths it launches
  (SS) leave the delay and 5 ps.
- The routed reports of both levels read outputs the same way, and the top's
  final layout, its checks and sign-off now come from ``build/tatoosh/eco``.

Result (flow timing, one corner a session)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - router and antenna violations
   * - T14 as the final stage left it, outputs read as sign-off reads them
     - -65.9
     - -1,081
     - -11.4 (both modes)
   * - T14e
     - -65.9
     - -983
     - -6.1 (func)
     - 0 and 0

Repair kept one round (hold -11.4 to -9.9 ps over both modes) and undid
three for too little gain; useful skew moved 23 registers (17 in the
gearbox, 4 in the link slices, one each in the reset controller and the
crossbar) and rerouted their clock pins with no router violation. It found
no room for the four gearbox ``ready_q`` registers (the paths they launch
into ``u_tx_link_queue0.count_q`` have 20 ps), for twelve gearbox
``data_q`` registers (11 to 21 ps of hold at FF) or for the crossbar's
``xb_data_n`` (hold 25 ps), and it does not move clock gates.

Sign-off on T14e (S-T14e, S-T14e2)
----------------------------------

``signoff run signoff/tatoosh.toml --only ...`` on layout T14e (commit
99588e2), without the four checks that read the timing audit. The first
run (S-T14e, ``-j 8``) was killed by the kernel for memory after equiv
(the driver held 21 GB while eight compilations ran); again at ``-j 4`` it
reported up to gatesim and was then stopped, because its drc check ran 26
of 929 windows in 9 minutes (over five hours in all). S-T14e2 (``-j 6``)
ran the rest without drc, so drc was not run on T14e (it passed on T14).
Two more runs took the checks that S-T14e2 had not reported (S-T14e3 with
power and ir, S-T14e4 with lvs, levels, goals and record), each watched by
a guard that stopped the driver before the kernel would.

.. code-block:: text

   S-T14e   PASS lock size design bench structure equiv gatesim
            OPEN placement  fail legal: check_placement: region placement (43902) [tool item]
   S-T14e2  PASS bench grid crossings parasitics electrical macros corners
            OPEN slack      fail setup/func/SS: -0.072837 ns, u_fab_rx_gearbox.uio_hold to
                            u_fab_tx_gearbox.g_part[2].ready_q; 629 of 118024 endpoints miss,
                            by 3.372 ns in all
            (the driver was then killed by the kernel for memory at 49 GB,
            before routing, power, ir, lvs, levels, goals and record reported)
   S-T14e3  PASS bench power (3 of 3 items)
            ir: the driver grew from 16 to 42 GB within a minute of preparing
            the grid's analysis and was stopped by a memory guard
   S-T14e4  PASS bench
            lvs, levels, goals, record: the driver grew past 37 GB in 26
            minutes while preparing the layout, before the deck started, and
            was stopped by a memory guard

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps), T14 (S-T14)
     - setup WNS (ps), T14e
     - hold WNS (ps), T14 (S-T14)
     - hold WNS (ps), T14e
   * - func, SS
     - -73.5 (41 ends, TNS -0.91 ns)
     - -72.8 (629 ends, TNS -3.37 ns)
     - +11.7
     - +20.3
   * - func, FF
     - +163.7
     - +165.1
     - -3.9
     - +1.9
   * - scan, SS
     - +4,496
     - +4,495
     - +9.2
     - +20.3
   * - scan, FF
     - +6,144
     - +6,143
     - -2.2
     - +1.9

The ECO met hold in both modes, where sign-off had found it 3.9 and 2.2 ps
short, but 590 of its 629 setup misses are partition inputs
(``tl_req_data``, ``tl_req_hdr``; 220 on ``u_port1``, at most -22 ps) that
its hold cells pushed past setup at SS: the flow's timer read those inputs
about 10 ps more kindly than sign-off, and its hold margin of 2 ps took the
rest. The worst misses are those of T14. We keep T14e, since a hold miss
cannot be traded for frequency.

The own checks on T14e (``make slack-check placement-check
placement-check-bad floorplan-check clock-check crossing-check flat-timing
scan-check phase-check-netlist equiv``) all ran; clock-check fails as on T14
(``clk_core`` insertion up to 788.8 ps against 640, ``clk_ring`` 802.0
against 760, skew in each partition copy 63.3 to 63.5 ps in scan mode), and
the others pass. Flat timing reads func setup -81.4 ps at SS over 4,466
endpoints inside the partitions (1,080 on T14), almost all behind
``tl1_cpl_ready`` and the padded request inputs, and hold -8.6 ps at FF on
19 (25 on T14); it reads the outputs' budgets as the router's timer does.

Timing audit, tried again
-------------------------

``--only clocks,sdc,constrained,exceptions -j 4`` on layout T14 (S-T14a):
the six timing runs took 58 minutes, then the audit of func mode at SS did
658 of 11,628 ports in 18 minutes, about 36 a minute, as in S-T14. It was
stopped at 06:11; the four checks stay open as tool items.

Fault of the legality check
---------------------------

Sign-off's placement check runs the legalizer's ``check_placement`` on a
database read from the DEF, and counted every member of the eight region
groups as outside its region (43,403 on T14, 43,902 on T14e), although
each lies inside by geometry. The check turns a cell's height into a row
index by division and back into a height through the table of rows that
exist. The top has rows at 1,359 of its 1,960 heights: beside the
partitions the channels are 3 um wide and hold no row, so the table skips
601 heights, and every index above them points 601 rows too high. With one
row of one site added at each missing height (in the session only) the same
check passes. ``scripts/check_placement.tcl`` (``make placement-check``)
runs the check that way and judges the regions by geometry; it passes on
T14e and fails on a region member moved out of its region
(``make placement-check-bad``).

What stays open, and why
------------------------

- ``u_fab_tx_gearbox.g_part[*].ready_q`` (-39 to -66 ps): 14 gates and 9
  buffers over 173 um with a detour of 1.7, from ``in_hdr_n_q[0]`` and from
  ``u_fab_rx_gearbox.uio_hold``, whose ``clk_fab`` leaf arrives 117 ps
  after the ``clk_core`` leaf of ``ready_q``.
- The link slices' clock gates (``u_tx_gate.u_icg_copy3``, -38 to -60 ps):
  ``tx_valid`` leaves the partition 637 ps after its clock pin and the gate
  needs 65 ps of setup before its own, early, clock.
- ``u_port1/tl_cpl_ready`` misses setup by 47 ps and hold by 10 ps at once.
  The partition's view asks 33 ps of setup at SS and 116 ps of hold at FF
  at that pin, so hold cells that pass hold at FF break setup at SS; no
  delay on the top's side meets both. Only a change inside the partition
  (a register or a shorter clock path behind the pin) opens the window.

Outline trials O1 and T17 (not kept)
------------------------------------

The partition was sized with 6.0 points kept for taps, tree and hold in
place of 3.5 (die 215.136 x 163.350 um, 57.9% as placed), which brings the
routed partition under its 64% target. Its flow met setup (+34.7 ps) and
hold (+4.1 ps) with no router violation.

- O1: the top at 62% (sizing utilization 60% as placed; die 873.936 x
  430.110 um, 2.03 to one) placed at -282.9 ps (TNS -7.5 ns), on paths from
  the banks through the crossbar's first mux to ``near_data_n`` with two
  wires of 135 and 145 ps. Stopped at the tree.
- T17: the top at 50% (die 873.936 x 536.490 um) with the grown partition,
  and the outputs read as sign-off reads them from the tree on, placed at
  -190.0 ps, reached -140.3 ps after the tree (T14: -102.4) and -163.3 ps at
  global routing (T14: -101.8). The partition's inputs (``tl1_cpl_ready``,
  ``tl1_req_data``) took 250 ps of hold cells at the tree. Stopped there.

The outline stays as in T14, open in ``signoff/pending``.
