P1: first placement of both levels
==================================

The flow ran floorplan, power grid, scan swap, chain stitching, timing-driven
placement and repair at both levels on the netlists of commit 1dd5688 with
the first constraints, the top with the partition's estimated views. Clocks
were ideal and wires estimated.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization, synthesized
     - utilization, placed
     - WNS / TNS (ps)
     - hold WNS (ps)
     - run time
   * - partition
     - 184.9 x 140.4
     - 63.9%
     - 78.4%
     - -20.7 / -38.9
     - -5.5
     - 55 s, 1.3 GB
   * - top
     - 753.0 x 358.6
     - 62.0%
     - 66.5%
     - -416 / -53,210
     - -8.4
     - 2.5 min, 1.9 GB

Failing paths and causes
------------------------

- Partition, one endpoint: ``tx_ready`` to ``u_ingress.posted_owed``, 450 ps
  of input delay plus 213 ps of logic. The budget assumed up to 450 um of
  boundary wire.
- Top, scan outputs: ``u_port3`` to ``scan_out`` at -416 ps. Scan outputs
  were timed on ``clk_core`` in func mode, where they carry no data.
- Top, landing: ``u_cpl_land.candidate_valid`` drives every cluster's bank
  address in one cycle, about 400 ps of logic over 250 to 400 um (-360 ps).
- Top, crossbar: the ``u_read_xbar`` bank select fans out through a 680 ps
  buffer tree (-281 ps).
- Top, request link: the transmit gearbox's handshake with ``u_port3`` spans
  about 520 um each way in one cycle (-350 ps).
- Top, ring link: ``u_ring_hub`` to ``u_port*/ring_up_ready`` (-291 ps) is
  timed against ``clk_core``, because the partition's view relates its ring
  pins to its only clock pin.
- Hold misses are into the tag SRAMs' 50 ps hold, left for the clock tree and
  hold repair.

Fixes that followed
-------------------

- Constraints: scan outputs are false paths in func mode, with the reason
  written; the partition's link budgets fall to 250 ps because the top keeps
  its register beside each pin; the partition's ring pins are held within a
  core period.
- RTL of the top: register slices beside each partition for the request and
  ring links, a pipelined bank address, replicated crossbar selects and a
  shorter dispatch count.
- Floorplan: the placed utilization was above both targets because the scan
  swap, taps and repair add about 9 points in the partition. The outlines are
  now sized from the placed area.

Not checked in this run: clock tree, routing, IR drop and any sign-off
figure.
