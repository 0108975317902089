T14 to T16: the port band, clk_scan at the root and both modes in repair
========================================================================

Runs of the top from the floorplan (T14) or the tree (T15, T16), RTL of
commit af95464, partition layout R3, 4 threads, about 25 minutes from the
floorplan to the final reports. They answer the misses of the whole
sign-off run S-T13 on layout T13. Slack below is the flow's own timing of
the extracted layout, one corner a session (setup at SS, hold at FF); scan
mode was timed the same way with the scan constraints.

Causes found in S-T13
---------------------

- **Ports without a buffer, and the inputs' hold at FF.** The
  transaction-layer ports ran straight from the die edge to the partition
  pins, with no row between them, so sign-off counted 5,644 ports without a
  buffer, and nothing could pad the inputs into ``u_port1`` (-36.1 ps at FF).
- **Scan-mode hold at every input port.** ``clk_scan`` entered on the left
  edge and reached the root muxes through 430 ps of buffers at FF (900 ps at
  SS) that no other path shares. The port delays count from a register's
  clock arrival, with no pessimism removal against the capture clock, so the
  5% derates on that chain cost about 45 ps at FF and 90 ps at SS.
- **Scan-mode hold in the gearbox.** In scan mode ``clk_scan`` reaches the
  roots of the divided clocks without the divider that ``clk_core`` passes
  in func mode. The ``clk_fab`` registers then came 87 ps earlier against
  ``clk_core``'s than in func mode at FF, and 2,100 gearbox and buffer-bank
  endpoints missed hold.

  .. code-block:: text

     mean clock arrival at FF (ps)   func    scan    shift
     clk_core registers              470.5   867.6   +397.0
     clk_fab registers               489.7   799.8   +310.0
     clk_ring registers              482.6   792.0   +309.5

- **Scan-enable slew.** Both modes hold ``scan_en`` constant, so the flow's
  timer computed no slew on its tree, and repair had left hold cells
  (HB1xp67) driving parts of it: 0.47 ns at SS against 0.32 with the case
  analysis lifted, as sign-off reads it.
- **No scan-mode repair.** The flow repaired hold in func mode only.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - a port band of 6.48 um (24 rows) under the partitions; every
       transaction-layer port gets a buffer and its inputs hold cells there
     - floorplan and settings of the top, floorplan check
   * - ``clk_scan`` enters beside ``clk_core`` in the channel between
       ``u_port1`` and ``u_port2``
     - pin placement, floorplan check
   * - eight buffers ahead of the ``clk_scan`` input of the ``clk_fab`` and
       ``clk_ring`` root muxes, counted from the divider's delay (181 ps at
       SS)
     - clock balance after the tree
   * - the scan-enable tree's hold cells become plain buffers, the tree is
       repaired with the enable free, then kept from later repair
     - router hook at global routing
   * - from global routing on, scan mode is timed beside func mode, so hold
       repair covers both
     - router hook at global routing

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func setup WNS / TNS
     - func hold WNS / TNS (FF)
     - scan hold WNS / TNS (FF)
   * - T13
     - (before, sign-off run S-T13)
     - -85.9 ps / -0.54 ns
     - -36.1 ps / -12.8 ns
     - -108.1 ps / -216.7 ns (-194.5 ps at SS)
   * - T14
     - all of the above, two trunk buffers
     - -74.8 ps / -21.6 ns
     - -7.4 ps / -0.97 ns
     - -7.1 ps / -0.89 ns (SS met)
   * - T15
     - T14, and the transaction-layer inputs kept from the tree's hold repair
     - -92.7 ps / -38.4 ns
     - -12.1 ps / -7.60 ns
     - not timed
   * - T16
     - T14 with one trunk buffer
     - -149.7 ps / -26.6 ns
     - -11.9 ps / -2.82 ns
     - not timed

Every run routed with no router or antenna violation. The placement of T14
met setup but for the strobe into ``u_port0`` (-100.7 ps, TNS -0.13 ns,
ideal clocks), against -155.3 ps and -7.77 ns for T13.

The transaction-layer window
----------------------------

With the ports buffered the partitions' outputs became the worst paths:
``tl1_cpl_data`` missed setup by 74.8 ps at SS in T14. The output leaves the
partition 645 ps after its clock pin at SS (its own tree and the register),
and the top's mean clock arrival, which the port budget counts from, was
159 ps after that pin. The inputs pull the other way: ``tl*_cpl_ready`` has
a long path inside the partition and met setup by only 7 ps, with hold cells
that FF asks for. A trunk buffer moves both by about 35 ps at SS. Each port
buffer costs about 26 ps at SS on both sides, and the hold cells that the
inputs need at FF cost twice their FF delay at SS, so no trunk position
meets the outputs' and the inputs' setup together with the buffers in.

T15 kept the inputs from the hold repair of the tree stage, whose estimate
reads the trunk about 58 ps late at FF (runs T9, T11), in the hope of less
padding. Global routing's repair then left more to the routed repair, which
padded them less evenly: setup and hold both came out worse, and the change
was dropped.

T16 took one trunk buffer out, for the outputs' 35 ps. The tree came out as
in T14 and the partitions' pins 25 ps earlier on the estimates, but the
repairs that followed did not: ``u_port0/tx_valid`` reached the link
slice's clock-gate enable through a chain of eight repair buffers and missed
by 149.7 ps, and the gearbox's ready flags and the crossbar's transport
missed by 107 and 92 ps. The flow keeps two trunk buffers. T14 was then
built again from the committed flow (commit 6fc04cb, from the tree on): its
figures repeated to the last digit, and it is the layout of the whole
sign-off run S-T14.

What stays open
---------------

- The window at the transaction-layer ports needs the partition: an
  output register nearer its pins, or a shorter path behind
  ``tl_cpl_ready``.
- The gearbox's ready flags (``u_fab_rx_gearbox.uio_hold`` into
  ``g_part[*].ready_q``, 16 gates, -65.9 ps in T14) and the link slices'
  clock-gate enables from ``u_port*/tx_valid`` (-60.0 ps), which vary by 40
  to 90 ps from run to run with the repairs.
- 561 ports still meet logic without a buffer: the reserved bits of the
  restored completion headers, which the constraints hold at 0, and
  ``scan_mode``. The flow's port buffering skips ports under case analysis.
- ``clk_core`` insertion stays over the 640 ps limit (mean register arrival
  785 ps at SS after balance in T14).
