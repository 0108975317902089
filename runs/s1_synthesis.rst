S1: first synthesis at full size
================================

Both levels were synthesized at the slow corner from the full RTL
(commit 5e4b3d0, rerun at 86da14e with the same counts within 0.5%), with
registers and clock gates kept, the partition as a black box in the top.

Counts
------

.. list-table::
   :header-rows: 1

   * - ``HDR_SLOTS``
     - partition
     - top (own logic)
     - total (top + 4 partitions)
   * - 4
     - 71,820
     - 86,700
     - 374,000
   * - 2
     - 70,252
     - 82,727
     - 363,700
   * - 1
     - 69,775
     - 81,730
     - 360,800

Units at ``HDR_SLOTS`` = 4, from a build that keeps unit borders:

.. list-table::
   :header-rows: 1

   * - partition unit
     - cells
     - top unit
     - cells
   * - ``cpl_egress``
     - 36,903
     - ``fab_tx_gearbox``
     - 26,531
   * - ``req_ingress``
     - 22,238
     - ``read_xbar``
     - 19,325
   * - ``cpl_resolve``
     - 9,128
     - ``cpl_land``
     - 19,238
   * - ``ring_node``
     - 1,411
     - ``cpl_buffer``
     - 11,340
   * - ``credit_unit``
     - 693
     - ``fab_rx_gearbox``
     - 8,868
   * - ``cfg_regs``
     - 264
     - ``ring_hub``
     - 2,514

Registers are 39,149 in a partition and 36,826 in the top. SLVT is 3.3% and
2.1% of the cells.

What it decided
---------------

The size is set by registers that do not scale with ``HDR_SLOTS``: the 16
egress slots of 128 bytes (16,384 flops), the request queues (12 and 8 beats
of 620 bits), the transmit lane slots and the crossbar's transport stages.
``HDR_SLOTS`` moves the total by only 3.5% between 4 and 1. Every setting is
far above 290,000, about 25% at the nearest, so we report the counts and
neither pad nor cut function.

The rule is to take the setting nearest 290,000 cells, which is 1. The
testbench fails at 1 (run on a copy with ``HDR_SLOTS`` = 1 at commit 86da14e):
every run stops with a UIO write whose completion never reaches the link
(workload: request 24 of partition 0, reported at cycle 4527). The cause is
not found yet. We keep 4, which passes every run, and list the setting as
open until the design runs at 1.

The SRAM timing views are typical only, so the slack here is an estimate.
