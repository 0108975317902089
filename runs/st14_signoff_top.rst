S-T14: the top's whole sign-off run on T14
==========================================

``signoff run signoff/tatoosh.toml -j 12 --record`` on layout T14 (flow of
commit 6fc04cb, RTL of commit af95464, partition views of layout R3), with
the scan-mode bench of commit 36622dd and the pending list of the commit
that holds this record. It was started at 00:49 and stopped at 03:25, so it is no sign-off.

Why it was stopped
------------------

Sign-off's timing audit, which the clocks, sdc, constrained and exceptions
checks read, re-times the design port by port. At SS in func mode it began
at 02:33 and had done 1,414 of the top's 11,628 ports 52 minutes later
(``timing/func/SS/audit.tsv``), about 31 a minute, so it would take about
six hours for that mode and as long again for scan mode. The run was
stopped at landing; macros, routing, power, ir, lvs, levels, goals and
record had not reported either. The four audit checks are open as tool
items in ``signoff/pending``; the flow's slack check (which counts
unconstrained endpoints), flat timing and the own clock and crossing checks
stand in for them.

What it reported
----------------

.. code-block:: text

   PASS  lock size design bench structure coverage equiv rtl mutants gatesim
         grid parasitics corners crossings
   PASS  mutants     all 26 of 30, control 18 of 20 (25 and 18 by the design's
                     own bench, which is what a release counts)
   FAIL  electrical  13 of 14 items passed: only "nothing fails under the pending
                     row tatoosh:electrical: remove the row"
   FAIL  drc         3 of 4 items passed: only the stale pending row; the deck ran
                     on 929 of 4,644 windows, and 401,725 markers lie in 14 rules
                     that stock blocks break too, and are not judged
   OPEN  slack       setup/func/SS: -0.073535 ns, uio_hold to g_part[2].ready_q;
                     41 of 118024 endpoints miss, by 0.9109 ns in all
                     hold/func/FF: -0.003939 ns, tl2_cpl_ready to u_port2; 3 endpoints
                     hold/scan/FF: -0.002178 ns, tl2_cpl_ready to u_port2; 2 endpoints
   FAIL  placement   legal: check_placement: region placement (43403):
                     hold295182, hold295183 and 43401 more

Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - -0.0735 (41 endpoints) / +0.0884 / +0.1637
     - +0.0117 / +0.0057 / -0.0039 (3 endpoints)
   * - scan
     - +4.496 / +5.552 / +6.144
     - +0.0092 / +0.0047 / -0.0022 (2 endpoints)

Against S-T13 on layout T13, func setup went from -85.9 to -73.5 ps, func
hold at FF from -36.1 ps on 626 endpoints to -3.9 ps on 3, scan hold at SS
from -194.5 ps on 4,637 endpoints to met and at FF to -2.2 ps on 2, and
electrical from 2,062 scan-enable pins over the slew limit and 5,644 ports
without a buffer to none. The electrical and drc rows of the pending list
were written before these checks had run on T14, and are removed.

The placement check counts the 43,403 members of the eight region groups
(the transport bands and request queues) as placed outside their regions.
A script found every member inside its region's box, both in the router's
database and in the database that sign-off reads from the DEF (three
named cells checked there: ``hold295182``, ``hold431481``,
``rebuffer460365``). Layout T13 had the same regions and passed. The cause
is not found, and the item is open.

Own checks on T14
-----------------

Run on the routed layouts of both levels while S-T14 ran (``make
floorplan-check slack-check clock-check crossing-check scan-check
phase-check-netlist equiv flat-timing``, each with its failing case).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - both levels pass every rule (the top with its 6.48 um port band); the
       failing case fails
   * - equivalence
     - the routed top equals its synthesized netlist (registers paired, 11 s),
       which equals the RTL; the routed partition equals its RTL; the
       changed gate of the failing case is not passed
   * - scan chains
     - 40 chains in the top with its partitions (7,797 to 7,798 registers in
       the six core chains), 8 in the partition, every chain shifts; the
       crossed and unbalanced chains of the failing case fail
   * - divided-clock phase on the netlists
     - 0 edges off over 8 seeds; the failing case gives 2,114
   * - crossing skew
     - at most 57.8 ps (``clk_core`` into ``clk_ring`` in the top) over
       19,628 pairs, against 120 ps; the failing case fails
   * - clock tree
     - fails: ``clk_core`` 182 to 788 ps at SS against 640, ``clk_ring`` up
       to 801 ps against 760; skew inside each partition copy 59.3 to 59.5
       ps in func mode and 63.3 to 63.5 ps in scan mode against 60;
       ``clk_fab`` 665 to 726 ps meets its 760
   * - flat timing across the hierarchy
     - func setup -81.5 ps at SS (TNS -30.0 ns), func hold -9.2 ps at FF
       (25 endpoints), scan met (``runs/flat_timing.txt``)

The clock tree's insertion and the partition copies' skew in scan mode stay
open (``clock_results`` in ``signoff/pending``).

S-T13c: a second run on T13, stopped
------------------------------------

``signoff run signoff/tatoosh.toml -j 10 --record`` on layout T13 was
started at 22:27 and stopped at 00:00 in drc, when layout T14 replaced T13.
It had passed lock, size, design, bench, structure, coverage, equiv, rtl,
grid, gatesim, placement and crossings, and power but for its stale pending
row; mutants missed at 25 of 30 (the scan-mode bench was not yet in). Of
drc's 929 windows 224 were done, at about six windows a minute on nine
workers. Their markers fell in the rules that the partition's passing run
also breaks and that sign-off does not judge, and in M5.S.5 (4,202),
V6.M7.AUX.2 (3,057), M4.S.4 (82), M4.S.2 (74), M2.A.1 (42), V1.M2.EN.2
(36), M5.W.5 (30) and M3.A.1 (9), which the partition's run did not show.
