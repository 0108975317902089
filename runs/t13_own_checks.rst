T13: the project's own checks on the routed top
===============================================

Run on layout T13 (flow of commit c4bfdbd) with the partition's layout R3,
while the top's whole sign-off run S-T13 ran beside them (its record is
``st13_signoff_top.rst``). Each line below names the make target that was
run; reports stand in ``build/sta/`` and ``build/equiv/``.

Equivalence (``make equiv-chain-tatoosh``)
------------------------------------------

.. code-block:: text

   tatoosh_port synth: exit 0   EQUIVALENT, mode replace, registers free (hints served)
   tatoosh synth:      exit 0   EQUIVALENT, mode replace, registers free, 36 boxes at their pins
   tatoosh layout against synthesis: exit 0, wall 8.6 s
                                EQUIVALENT, mode strict, register by register, cloned_gates: allow

The routed top is thus equal to its RTL through its synthesized netlist,
with ``scan_en`` and ``scan_mode`` held at 0 and the partitions and SRAMs
compared at their pins (the partition's own routed netlist is proven
against its RTL by ``make equiv-layout-tatoosh_port``). The direct proof of
the routed top against the RTL with free registers stayed undecided in 900 s
(and in 1,800 s with the clock gates read as enables): its 473 copies of
clock gates leave that search no relation between the registers. The
register-by-register step does not pass a changed gate (``make
equiv-pair-bad``), but it ends undecided (exit 2) rather than naming the
difference.

Clock trees (``make clock-check``)
----------------------------------

At SS in func mode (``build/sta/clock/tatoosh_slow_func.rpt``):

.. code-block:: text

   clock      place        sinks  SRAM  earliest    latest  limit   over    skew  limit   over
   clk_core   all         201463    64     175.3     787.8    640 201458   612.5    120 201459
   clk_core   tatoosh      46823    32     175.3     787.8    640  46818   612.5      -      -
   clk_core   u_port0      38660     8     657.1     717.9    640  38660    60.9     60     11
   clk_core   u_port1      38660     8     693.6     754.6    640  38660    60.9     60     13
   clk_core   u_port2      38660     8     642.8     703.9    640  38660    61.1     60     14
   clk_core   u_port3      38660     8     642.6     703.8    640  38660    61.1     60     14
   clk_fab    all           5160     0     741.1     805.9    760   5160    64.9    120      0
   clk_ring   all           3857     0     681.8     830.8    760   2366   149.0    120   1276

The check fails: insertion is over the limit in every domain (clk_core up
to 787.8 ps against 640, clk_fab 805.9 and clk_ring 830.8 against 760), the
skew of clk_core across the hierarchy counts the divider's and strobe
registers at the root (175 ps) with the leaves, each partition copy's tree
is 0.9 to 1.1 ps over its 60 ps, and clk_ring spreads 149 ps between the
top and the partitions. The partition alone passes every part (R3). The
cause is the depth of the top's tree (``t7_top_strobe_trunk.rst``).

Crossing skew (``make crossing-check``): passed
-----------------------------------------------

Every crossing register pair between clk_core and a divided clock, in the
top and in the four partition copies, at SS and FF: 19,628 pairs at the
top, worst -84.0 ps (clk_fab to clk_core) and 75.5 ps (clk_core to
clk_ring) at FF, against 120 ps.

Scan and phase
--------------

- ``make scan-check``: passed; 8 chains in the routed partition, 40 chains
  and 7,870 shifts in the routed top with its partitions.
- ``make phase-check-netlist``: passed; no divided-clock edge of the top or
  of the four partitions off the die's phase after reset and after leaving
  scan shift, on the final netlists, and no divider output change in scan
  mode.

Flat timing (``make flat-timing``)
----------------------------------

The table is ``runs/flat_timing.txt`` (written by the target). Flat across
the hierarchy in func mode: setup -72.7 ps at SS (146 endpoints), hold -57.0
ps at SS and -51.0 ps at FF (1,283 endpoints); the partitions inside the top
lose their own hold margin to the transaction-layer inputs. In scan mode the
top misses hold by up to 209 ps at SS (6,523 endpoints flat); the worst of
the top's own report are input ports: ``rst_core_n`` into its synchronizer
(-190.4 ps) and the transaction-layer inputs into ``u_port1`` (-153.4 ps).
In scan mode every port counts from the mean arrival of ``clk_scan`` with a
least delay of 0, and the flow repairs hold against the functional
constraints only, where these inputs are timed on ``clk_core`` (and the
resets by a maximum delay alone).
