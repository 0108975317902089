P2: placement after the slices and the resized outlines
=======================================================

Both levels were placed again from the RTL of commit d696b16 (register
slices beside each partition, pipelined bank writes, local crossbar
selects, the header stage in the slice, replicated resets) and the
constraints of commit 2c3ed98, with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - placed utilization (target)
     - WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - partition
     - 210.816 x 160.110
     - 208.656 x 157.950
     - 60.5% (64%)
     - +43.3 / 0
     - -5.5
   * - top
     - 856.656 x 433.620
     - 852.336 x 429.300
     - 59.8% (62%)
     - -401.8 / -7,548
     - -8.8

The outlines were sized from the cell area after the scan swap (18,048 um2
in a partition, 27,229 um2 in the top's own logic) grown by the measured
share of stitching and repair (5% and 45%), with 3.5 and 2.0 points kept
for the clock tree and hold buffers. Run time: about 6 minutes for both
levels, 2.9 GB at the top.

The partition meets setup. Its hold misses, and those of the top, are the
SRAMs' 50 ps input hold under ideal clocks, left for hold repair after the
clock tree. The top misses on about 20 endpoints, all one-cycle wires of
350 to 560 um with logic on them:

- a slice's credit register to the gearbox's credit sum, 520 um and an
  adder (-402 ps);
- line release to the landing's free-line count, 408 ps of logic (-208 ps);
- the receive gearbox's ``second_cycle`` to the landing's per-partition
  state (-176 to -118 ps);
- the crossbar's group-waiting logic (-120 ps);
- fabric reset fan-out to the transmit gearbox (-60 ps), and ``rst_core_n``
  driven into all four partitions from one register (-52 ps).

The sign-off early check of this top found 616 unconstrained endpoints: the
reserved header bits that each partition drives as 0, on which its view has
no arcs. The top's constraints now state them by case analysis.

Next: pipeline the credit return and line release wires in the RTL, replicate
the partitions' reset register, then the clock tree.

P3: the top again, with the reserved bits stated
-------------------------------------------------

With the case analysis on the partitions' reserved bits (commit 9724041) the
top was synthesized and placed again from the same RTL. Setup at SS improved
to -111.6 ps (TNS -3,094 ps); the worst endpoints are the receive gearbox's
credit sums fed from the slices, the crossbar's group-waiting logic (-80.9 ps)
and the landing's candidate row (-74.4 ps). Hold at FF is -9.1 ps into the
bank SRAMs. We have not separated how much of the gain comes from the
constants and how much from the placement drawing otherwise.
