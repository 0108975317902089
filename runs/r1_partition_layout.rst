R1 and R2: the partition from placement to GDS
==============================================

The partition was taken from its placement (run P2) through the clock tree,
global and detailed routing, repair on extracted wires, fill and the GDS
merge, with the flow of commit ea0d5e3 (R1). R2 repeats it with the changes
that R1, the top's first route and the partition's first whole sign-off run
called for (flow of commit 87cc1d8). Each run takes under three minutes on 4
threads, 2.7 GB at most.

.. list-table::
   :header-rows: 1

   * - run
     - signal layers
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - scan hold at FF (ps)
     - router / antenna violations
     - hold buffers
   * - R1
     - M2 to M6
     - +29.8
     - +2.5
     - -22.9
     - 0 / 0
     - 13,989
   * - R2
     - M2 to M5
     - +18.2
     - +6.1
     - +4.5
     - 0 / 0
     - 11,317

Slack is read on the final layout with propagated clocks and the extracted
parasitics, one corner a session (``reports/final_{slow,fast}.rpt``).

Clock tree
----------

The tree builder, bounded to 40 ps of skew, built 3,783 buffers over 39,158
sinks, 4 to 9 levels deep. On the routed layout the clock reaches the
registers and SRAMs 245 to 292 ps after the partition's pin at SS (136 to
170 ps at FF), with 46.5 ps of skew at SS against the limit of 60 ps; the
ring clock's crossings with ``clk_core`` see at most 45.4 ps of skew. These
figures come from ``make clock-check crossing-check`` on R1.

Hold
----

After the tree, 3,601 endpoints missed hold at FF, needing 11,092 buffers
even with no margin: 1,288 transaction-layer inputs (their least delay of 0
counts from the mean clock arrival, so registers clocked after the mean miss
it), 2,118 scan inputs of stitched neighbours that sit on other leaves of
the tree, and about 200 inputs of the tag SRAMs with their 50 ps hold.
Repair with a margin of 10 ps would have needed 27,500 buffers; we keep
2 ps. The kit's hold buffers, which the platform bars with its other small
cells, cut R2's count to 11,317.

Changes from R1 to R2
---------------------

- The partition's signals stop at M5, and its M6 carries only the supply
  straps, so that the top can route over it (see run G1).
- The tag SRAMs' grids join M5 to M6: the whole sign-off run S-P1 found all
  of an SRAM's current rising through one via.
- Four buffers behind each scan input: in scan mode the chain heads missed
  hold by 23 ps in S-P1, on paths that the functional constraints leave
  untimed.

Setup lost 11.6 ps with the sixth layer gone, and the layout still routes
without a violation.
