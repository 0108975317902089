G1: the top's first routes
==========================

The top of RTL commit f21d731 (120,539 cells) was taken through the clock
tree to routing twice, with the partition's view of run R1.

First global route (transport band 41 um, reserves of 35% on M2 down to 15%
on M6): it stopped with overflow.

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 161% near (433.2, 185.8) um.
   [WARNING GRT-1285] 4186 nets must cross the edge of the area from (433.8, 0.0) to (449.2, 204.1) um,
   but at these settings the router counts 3803 tracks across it

The crowding sat in the middle of the transport band, where every wire
between the left and right halves of the die must pass: below it the
partitions' view blocked M1 to M6 whole, and the top has no horizontal layer
above M6 (M7 runs vertically, and the specification holds the top to M7).

Second route (transport band widened to 59 um, reserves of 25% on M2 down to
10% on M5 to M7): global routing finished, but detailed routing did not
converge.

.. list-table::
   :header-rows: 1

   * - detailed routing pass
     - violations
   * - 0
     - 3,333,880
   * - 1
     - 718,897
   * - 2
     - 559,538

The sample of the last pass held mostly same-net and short faults on M6
between 170 and 204 um, the transport band, across the die's middle three
fifths. The run was stopped there.

Fix: the partition now routes its signals on M2 to M5 (it had used 80 mm of
its M6, of about 400 mm), leaves M6 to its supply straps, and its view
leaves M6 open (run R2). Over the four partitions the top gains M6 tracks
between the straps across 160 um of the die's height, which is more than
the transport band holds.
