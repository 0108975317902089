S-P1 and S-P2: the partition's whole sign-off runs
==================================================

``signoff run signoff/tatoosh_port.toml -j 4`` on layout R1 (flow of commit
ea0d5e3, configuration of that commit with the supply feed points added):
83 minutes on this machine. The verdict was FAIL, but all but three of its
failures were rows of ``signoff/pending`` written before the layout existed,
for checks that now pass. The three real misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - slack (scan)
     - hold -25.5 ps at SS, -23.8 ps at TT, -22.9 ps at FF, on 4 of 78,765
       endpoints: ``scan_in[7]`` to ``u_ring_node.up_data[54]`` and three
       other chain heads
     - scan inputs count from the mean clock arrival with no least delay,
       and these heads are clocked after the mean; the functional
       constraints, which the flow repairs against, leave scan inputs untimed
     - four buffers behind each scan input (R2: +4.5 ps at FF)
   * - ir
     - 5.05% on VDD, 4.97% on VSS, against 1%, at the right-hand tag SRAMs;
       the logic itself dropped under 3 mV
     - the SRAM's whole current (2.2 mA) rose through one M5-M6 via
     - the SRAM grids join M5 to M6 (R2: 10 such vias over each SRAM)
   * - structure
     - 158 constant outputs and 32 unread inputs
     - reserved and top-owned header bits, and the ring fields that the hub
       has already used
     - listed under ``[[allow]]`` with their reasons

Figures of the run:

.. code-block:: text

   PASS  bench        14 of 14    PASS  coverage    3 of 3     PASS  mutants   2 of 2
   PASS  design       14 of 14    PASS  size        2 of 2     PASS  sdc      22 of 22
   PASS  constrained  19 of 19    PASS  exceptions  3 of 3
   synth_cells=72103 die_area_um2=33754 core_area_um2=32957 cell_area_um2=20928
   wire_length_um=8.2767e+05 power_mw=59.608 setup_slack_ns=0.034491 hold_slack_ns=-0.025511

The drc check ran the deck on 75 of the die's 374 windows and judged none of
its 40,711 markers, which lie in 13 rules that the kit's own blocks break
too. The lvs check traced metal and vias to the cells' pins; the kit has no
LVS deck.

S-P2
----

``signoff run signoff/tatoosh_port.toml -j 3 --record`` on layout R2 (flow of
commit 87cc1d8, configuration with the ``[[allow]]`` lists): 138 minutes, of
which the timing audit of scan mode at SS took 48 on one thread. Every check
passed but ir, and the two failures of the verdict were rows of
``signoff/pending`` written before the run for checks that it then passed
(slack and record), now removed.

.. code-block:: text

   PASS  lock placement size structure design grid lvs macros equiv crossings rtl coverage bench
   PASS  parasitics electrical corners routing power gatesim drc mutants exceptions clocks constrained sdc
   OPEN  ir   drop/VDD: 5.0493 % (at most 1), 35.3 mV at u_resolve.u_table.g_bank[3].u_bank.u_macro (205.556, 95.52)
   synth_cells=72103 die_area_um2=33754 core_area_um2=32957 cell_area_um2=20914 wire_length_um=8.3559e+05
   power_mw=59.002 period_ns=0.7407 setup_slack_ns=0.030953 hold_slack_ns=0.005879

The static drop did not move with the SRAM grids' new M5-M6 vias: the
SRAM's current still reaches the grid through one M5 strap column over the
SRAM, out of its M4 supply stripes (``ir/VDD.current.csv``), and the logic
around the SRAMs drops under 3 mV. The figures are in ``runs/signoff.csv``.

R3: the SRAM grids' own straps
------------------------------

Layout R3 (commit 440e363) gives each tag SRAM's grid M5 straps of its own at
a 1.08 um pitch. It routes without a violation, at +41.2 ps of setup (SS)
and +2.8 ps of hold (FF). ``signoff run --only power,ir`` on it (48 minutes)
read:

.. code-block:: text

   PASS  power        3 of 3 items passed     power_mw=58.558
   OPEN  ir           drop/VDD: 2.6071 % (at most 1), 18.2 mV at u_resolve.u_table.g_bank[2].u_bank.u_macro
                      drop/VSS: 2.929 % (at most 1), 20.5 mV at u_resolve.u_table.g_bank[2].u_bank.u_macro

The drop halved and still misses. R3 has had no whole sign-off run.

S-P3: layout R3 with the top's feed points
------------------------------------------

``signoff run signoff/tatoosh_port.toml -j 4 --record`` on layout R3, rebuilt
from a clean checkout of commit 1e00841 (the flow's result was the same as
before, +41.23 ps of setup at SS and +2.83 ps of hold at FF), with the feed
points that the top's grid gives (commit 4d79119): 58 minutes. Every check
passed. The verdict was FAIL for one reason only: the pending row
``tatoosh_port:slack``, written for the placed hold before the tree, had
nothing left to hold, and sign-off asks for such a row to go. The placed
stage's rows now stand under ``LEVEL:place_slack``, which the project's own
slack check reads and sign-off leaves alone.

.. code-block:: text

   PASS  lock size placement structure grid design lvs crossings equiv macros parasitics electrical coverage
   PASS  corners rtl bench routing power exceptions constrained clocks sdc gatesim ir drc mutants
   FAIL  slack   fail pending/*: nothing fails under the pending row tatoosh_port:slack: remove the row
   synth_cells=72103 die_area_um2=33754 core_area_um2=32957 cell_area_um2=20812 wire_length_um=8.3149e+05
   power_mw=58.558 period_ns=0.7407 setup_slack_ns=0.038551 hold_slack_ns=0.000678

Slack by mode and corner (ns), and the other figures that the report gives:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - 0.0386 / 0.1613 / 0.2135
     - 0.0182 / 0.0105 / 0.0007
   * - scan
     - 7.238 / 7.395 / 7.482
     - 0.0182 / 0.0109 / 0.0011

Static IR drop 0.94% (6.6 mV, limit 1%); clock latency 0.321 ns (clk_ring at
SS), skew 28.2 ps, clock slew 26.0 ps; mutants 2 of 2 items (survivors listed
in the report: a clock gate's clock inverted, a status counter's saturation
bit, the strobe register's scan clear and a request header gate's start of
packet). The drc check ran the deck on 75 of 374 windows and did not judge
33,363 markers in 11 rules that the kit's own blocks break too.

S-P4: SIGNOFF PASS
------------------

``signoff run signoff/tatoosh_port.toml -j 4 --record`` on the same layout R3
with the pending list of commit 63b2bd4 (no slack row for the partition): 62
minutes. The verdict is ``SIGNOFF PASS tatoosh_port: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record``. Its
figures are those of S-P3 (setup +38.6 ps at SS, hold +0.7 ps at FF in
func; scan +7.238 ns / +1.1 ps; static drop 0.94%), and they stand in
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock placement size structure grid design lvs equiv crossings macros bench parasitics electrical
   PASS  corners slack coverage rtl routing power exceptions clocks constrained sdc ir gatesim drc mutants
   N/A   rebuilt frozen antenna levels goals faults record
   SIGNOFF PASS tatoosh_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
