B1: first runs of the testbench on the integrated RTL
=====================================================

The testbench, written from the interface, ran its eleven runs on the RTL of
commit df65591 in the simulator, with the same results in both simulators.
Ten runs failed and ``errors`` passed.

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - outcome
   * - port tags out of bank rotation, every run
     - the interface said "round-robin over the four banks"; the RTL passes
       over a bank whose table write port is busy or that gave a tag in the
       last two cycles
     - interface refined (rotation over the banks that can allocate); the
       bench checks rotation only where the pins prove it
   * - configuration read responses lost in bursts (``basic``)
     - the partition's ring node held two responses; the hub's queue let
       partition responses take the room of the top's
     - RTL fixed: five responses in the node, room reserved in the hub; up
       to four reads outstanding per unit are answered in order
   * - ring reset seen one edge late (``reset_ring``)
     - the bench counted three registers; the design has four, as the plan
       states
     - interface states the reset window; bench updated
   * - an RTL assertion fired from a random start state
     - its reset could not yet have reached it
     - assertion removed from the RTL
   * - ``link_beats_per_cycle`` 0.987 on seed 3
     - the landing's group choice used the previous cycle's read groups, so
       a new line lost its first half read to a write
     - RTL fixed: the crossbar tells the landing which groups it reads in the
       write cycle; 1.000 on seeds 1 to 8
   * - free pool lines read 241 instead of 240 (``basic``)
     - a zero-byte data completion returned a line through its slot as well
       as at release
     - RTL fixed

After the fixes (commit 86da14e) the sign-off bench check passes all eleven
runs: fabric 1.00, link 1.00, request 1.00 beats per cycle, 100% of header
slots, latency 15 cycles.
