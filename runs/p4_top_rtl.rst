P4: the top's RTL for placed timing and size
============================================

The top was changed in its RTL only, with the partition, the constraints and
the flow left as they were, and placed ten times at 4 threads with ideal
clocks, from the partition's placed views. Each run below is one commit of
the top's RTL, except R4, whose extra data register was dropped before it
was committed. The bench of both levels passed at every commit with the same
figures (fab, link and request 1.00 beats a cycle, headers 100%, latency 15
cycles), and so did the phase and four-state reset checks.

Size
----

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
   * - before (commit 4471220)
     - 120,539
     - 57,375
   * - after (request queues kept)
     - 100,778
     - 53,820

Most of the saving is inverters. The kit's flops give an inverted output and
synthesis keeps each register's stored polarity, so every register that
copies another needs an inverter. About 20,000 of the 120,539 cells were
such inverters. The long copy chains (request queues, gearbox input
registers and lanes, the hold of half 1, the clusters' write registers, the
crossbar's transport and port registers) now store every other register
inverted. The clusters' write stage (1,024 flops) and the bank read registers
(4,096) are gone, one transport register (2,048) was added, and the reserved
request header bits are no longer stored.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
   * - P3
     - before
     - -111.6
     - -3.09
     - -9.1
   * - R1
     - request queues merged into 8 gearbox entries a partition; credit, crossbar, reset copies
     - -493.8
     - -18.68
     - not kept
   * - R2
     - a link register before the entries, early credit for a partition alone
     - -143.3
     - -1.67
     - -11.7
   * - R3
     - early credit from the offer register, landing search by nibbles
     - -612.8
     - -6.16
     - -13.9
   * - R4
     - one more register for the request data
     - -588.4
     - -158.07
     - -8.6
   * - R5
     - request queues restored, stored compact and inverted
     - -192.2
     - -20.40
     - -12.0
   * - R6
     - crossbar select from the SRAM outputs, slot releases registered
     - -120.3
     - -1.29
     - -12.0
   * - R7
     - one-hot group pick
     - -206.1
     - -8.66
     - -12.2
   * - R8
     - dispatch from the partition's own line flag
     - -136.2
     - -8.49
     - -8.9
   * - R9
     - drop count a cycle late, queue count selected late
     - -138.4
     - -3.41
     - -14.5
   * - R10
     - landing's slot take gated last by the line flag
     - -569.5
     - -255.32
     - -13.0

Merging the queues into the gearbox saved about 10,000 cells more, but every
placement of it missed by 143 to 613 ps on the request data. With the
entries beside the lanes the data crosses up to 880 um from a slice, and the
registers between have one input and one output, so the placement left them
near either end of the run (R3: 613 um from the slice, 1,504 um of wire).
A miss of that size also makes the repair stop early ("the target was taken
to be out of reach"), after which all other paths lose their buffering, as
in R4. The queues, with their six entries beside the gearbox, were placed
where the run is split, so they came back in R5.

The families of the starting report are fixed in R6 and later: the credit
sums (two registers beside the receive gearbox), the crossbar's wait-group
logic, the landing's row search, the bank requests, the fabric reset into the
gearbox and the queue's head select. From run to run the placement moves the
landing and the crossbar's transport registers by 100 to 300 um, and the
worst endpoint moves with them between the landing's dispatch state behind
the gearbox's line flag, the clusters' write row and the slice-to-queue data.
In R9 the worst are a slot map of the landing pulled 416 um towards its
partition (-138 ps), a bank's enable behind the crossbar's request register
(-101 ps) and the dispatch registers behind the header phase (-81 ps):

.. code-block:: text

   -138.4  u_cpl_land.g_partition[3].slot_free  <- u_cpl_land.candidate_valid  10 gates, 416 um
   -101.0  u_cpl_buffer.u_cluster3.u_bank_g1_h1.bank_enable  <- u_read_xbar.current_bank[3]
    -81.3  u_cpl_land.cpl_hdr  <- u_fab_rx_gearbox.hdr_phase  4 gates, 373 um

R10 changed only two gates of the landing, yet its placement put the queues
of partitions 0 and 3 up to 654 um from their slices, with 1,350 um of wire
(-569.5 ps), and the repair stopped early again. The request path from the
outer slices is therefore the open risk of every run, with the six-entry
queues as well as with the merged entries, and the spread between runs of
nearly the same netlist (R9 and R10) is larger than any gain measured here.
It wants a placement bound for the queues (a region between each slice and
the gearbox band), which is a floorplan change outside this work.

Not reached: the -20 ps aim. Open: the strobe to the partitions
(``u_clk_ctrl.u_strobe_part``, -10 to -130 ps, one register for four pins
850 um apart), which needs a copy a partition and a change of the phase
check that names the strobe registers; the landing's distance from the
receive gearbox; the request data from the outer slices into the queues.
Hold at the fast corner stays at -9 to -12 ps into the bank SRAMs, for the
hold repair after the clock tree.
