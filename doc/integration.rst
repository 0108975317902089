Tatoosh-UCR integration notes
=============================

These notes are for the owners of the blocks around Tatoosh-UCR and for chip
integration. They list the views that the build hands over, the supply grid
that the sign-off configuration assumes, the clock insertion at the block
pins, and the port timing that the neighbours must meet. The ports
themselves are specified in *Tatoosh-UCR interface*.

Hand-off views
--------------

``make pnr`` builds every view from a clean checkout. Paths are under
``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - top (``tatoosh``)
     - partition (``tatoosh_port``)
   * - layout (GDS, with the kit's cells merged)
     - ``tatoosh/eco/final.gds``
     - ``tatoosh_port/layout/final.gds``
   * - placed and routed DEF and database
     - ``tatoosh/eco/final.def``, ``final.odb``
     - ``tatoosh_port/layout/final.def``, ``final.odb``
   * - netlist, and with supply pins
     - ``tatoosh/eco/final.v``, ``final_pg.v``
     - ``tatoosh_port/layout/final.v``, ``final_pg.v``
   * - parasitics (the kit's one set of extraction rules)
     - ``tatoosh/eco/final.spef``
     - ``tatoosh_port/layout/final.spef``
   * - abstract
     - none
     - ``tatoosh_port/abstract/tatoosh_port.lef``
   * - timing views
     - none
     - ``tatoosh_port/abstract/tatoosh_port_{slow,fast,typical}.lib``
   * - constraints
     - ``constraints/tatoosh.{func,scan}.sdc``
     - ``constraints/tatoosh_port.{func,scan}.sdc``

Each timing view of the partition is written in a session that loads one
corner only, from the functional constraints without their port drivers, so
that no view carries another corner's clock-to-output or the driver's delay.
Both SRAMs have a typical view only, so every figure that rests on their
timing is an estimate.

Layers
------

The top routes to M7 and its supply ends on M7. The partition routes its
signals on M2 to M5. Its M6 holds only its supply straps, which are the
partition's supply pins, and its view leaves M6 open, so the top runs
horizontal wires over the partitions between those straps. A block placed
over Tatoosh-UCR must leave M7 and below to it.

Supply grid
-----------

The top's grid has M1 and M2 rails, M5 straps at a 5.4 um pitch, M6 straps
at a 21.6 um pitch (sparse, to leave M6 to the horizontal wires) and M7
straps of 0.544 um at a 21.6 um pitch. The chip's grid is assumed to run
horizontal M8 straps at a 43.2 um pitch, VDD from 10.8 um above the die's
lower edge and VSS half a pitch above it. The top's sign-off feeds each
supply where those M8 straps cross its M7 straps of the same supply. The
M7 straps over the partitions also run down through the port band under
them to the band's M6 pair, so that the band is fed along its length.

Each partition is fed on its M6 straps where the top's M7 straps of the same
supply cross them. Over each partition copy the top's M7 straps belong to a
grid of that copy: the same 21.6 um pitch counted from the partition's left
edge (4.0 um for VSS, 4.8 um for VDD), and one more pair over its right-hand
tag SRAMs (205.156 and 205.956 um), so all four copies are fed at the same
points. The sign-off configuration of the partition takes those crossings at
``u_port0``'s place.

The static drop limit is shared between the levels, since their drops add:
1% in the partition and 2% in the top.

Clock insertion at the block pins
---------------------------------

``clk_core`` enters at the middle of the lower edge, in the channel between
``u_port1`` and ``u_port2``, with ``clk_scan`` beside it. The divided clocks ``clk_fab`` and ``clk_ring``
are made inside the top (and ``clk_ring`` again inside each partition), so
their insertion counts from the ``clk_core`` pin. The fabric and ring ports
are timed against the mean arrival of their clock at the registers, as the
constraints state.

.. list-table::
   :header-rows: 1

   * - clock
     - from
     - to
     - SS
     - FF
     - run
   * - ``clk_core``
     - partition pin
     - partition registers and SRAMs
     - 278 to 326 ps
     - 159 to 199 ps
     - R4, routed
   * - ``clk_core``
     - top pin
     - registers and SRAMs of the top and of the partition copies
     - 208 to 927 ps (partition copies 714 to 816 ps)
     - 116 to 569 ps (partition copies 437 to 518 ps)
     - T22, routed
   * - ``clk_fab``
     - top pin
     - registers
     - 807 to 899 ps
     - 489 to 537 ps
     - T22, routed
   * - ``clk_ring``
     - top pin
     - registers of the top and of the partition copies
     - 756 to 945 ps
     - 467 to 563 ps
     - T22, routed

The routed figures are from ``make clock-check`` on layouts R4 and T22,
flat across the hierarchy and without derates, since the clock check takes
them off before it reads a latency, so they are the tree as built.
``u_port1`` is clocked 35 to 44 ps after the other copies, since its pin lies
farther from the trunk buffer that it shares with ``u_port0``. The earliest
``clk_core`` sinks are the divider's and the strobe registers at the root,
and the latest the link slices' transmit registers. At SS they exceed the
640 ps that the specification allows for ``clk_core`` and the 760 ps for
the divided clocks, which is open.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers behind the
ports. The top's budgets are the specification's: 300 ps for the transaction
layer ports and ``div_sync``, 740 ps for the fabric ports on ``clk_fab``, and
the ring link on ``clk_ring``. Every input is given with a least delay of 0,
so a neighbour's output must hold for its own clock-to-output past the edge.
