Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in writing it. Each finding below was shown with a failing case. The
first round (DR1 to DR9) was folded into the plan before any RTL was written.
The second round (SR1 to SR6) came after the interface was fixed. No
requirement was eased to answer a finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - A core reset alone stopped the dividers, so the fabric and the ring saw
       ``clk_fab`` and ``clk_ring`` stop and restart up to one core cycle
       late, which fails the 740 ps fabric input budget before any logic.
     - critical
     - Dividers free-run through every reset and are held only in scan mode
       and until a strobe. The chip-wide ``div_sync`` sets the phase at both
       levels through matched registers.
     - bench runs ``reset_core`` and ``reset_ring`` with fabric and ring
       traffic; the divided-clock phase simulation (not built yet)
   * - DR2
     - Completions A0, B0, A1 on one bank pipeline: A1's table read falls on
       the edge that writes A0's count, and forwarding from the previous
       cycle alone misses it, so A1 is restored with the wrong byte count and
       lower address and the tag leaks.
     - critical
     - Forwarding from every update between read and write, newest first.
     - resolve-pipeline model (short forwarding variant fails); bench run
       ``forwarding`` (A,B,A and A,idle,A)
   * - DR3
     - Tag 5 is freed by a core reset and given to a new requester while the
       old requester's completions are still in the fabric, so the new
       requester gets the old data. Strays also took lines no pool reserved.
     - critical
     - A 2-bit epoch in each port tag, kept in the fabric domain and advanced
       on each core reset. Old-epoch completions are dropped before they take
       a line. Spare lines outside the pools take current-epoch strays, which
       the partition drops, counts and releases.
     - protocol model; bench run ``epoch``
   * - DR4
     - Scan mode held the partition divider and the clock mux stood only in
       the top, so the partitions' ring registers never shifted.
     - major
     - A wrapped clock mux after each partition divider selects the partition's
       ``clk_core`` pin in scan mode.
     - scan shift simulation through every chain (not built yet)
   * - DR5
     - Four lanes into four single-read tag banks reach 2.7 distinct banks a
       cycle with random tags (68%), and a header-only completion on a read
       tag skipped the byte-count loop.
     - major
     - Per-bank header queues and one pipeline per bank for every completion
       of its tags; header credits per partition and bank; ``HDR_SLOTS`` kept
       within 1 to 4.
     - bench figure ``hdr_per_cycle_pct``; bench run ``forwarding``
       (same-bank burst, header-only completion on a read tag)
   * - DR6
     - One fixed TX lane per partition gives 32 bytes a core cycle, so a
       partition streaming posted writes runs at half rate.
     - major
     - The four TX lanes of a fabric beat are shared by arbitration, at most
       two for one partition, with the source partition in each lane header.
     - bench figure ``req_beats_per_cycle``; bench run ``credits``
   * - DR7
     - The latency budget left out the read request from a partition to a far
       cluster and added up to 13, giving 17 cycles against 16 for the worst
       beat.
     - major
     - The top pushes each landed line to its partition's egress slot, so no
       request travels. The budget is counted stage by stage.
     - bench figure ``cpl_latency_max_cycles``
   * - DR8
     - A 148 x 105 um partition holds its cells at 67.8%, above the 64% limit,
       and the first-cut stack of rows did not fit the first-cut die height.
     - major
     - Partition outline and die derived from the measured areas at 64% and
       62%, frozen at RTL freeze.
     - floorplan target check in CI
   * - DR9
     - The partition's run fed its M6 straps along their length and the top's
       run stopped at its M7 drops, so the drop along M6 between two M7 drops
       (about 0.9%) was seen by neither.
     - minor
     - The partition's IR sources sit on its M6 at the top's M7 strap
       positions, and the integration notes state that pitch.
     - partition IR check with those sources: 0.94% against 1% (S-P4); the
       top's own run fails at the port band, see the pending list (S-T14f-ir)
   * - SR1
     - Equal register counts align the quad's dividers with each other but
       not with the die: three registers to the divider put ``clk_fab`` in
       antiphase to the fabric's clock and ``clk_ring`` three cycles late.
     - critical
     - Every divider sees the strobe through exactly three registers and
       loads phase 0 on the fourth edge after the marked edge, a multiple of
       both ratios. The phase check compares with a reference clock that
       rises on the marked edge.
     - bench drives the fabric and ring from its own strobe-locked clocks;
       the divided-clock phase simulation (not built yet)
   * - SR2
     - A core reset cleared the partition's count of fabric credits used
       while the fabric kept its cumulative limit, so the partition saw up to
       the whole limit as free and overran the fabric's buffer.
     - critical
     - Credit packets carry the fabric's received count too. After a core
       reset the partition waits 32 ring cycles and loads its sent count from
       the next packet of each pool.
     - protocol model; bench run ``reset_core`` with a fabric model that is
       not reset
   * - SR3
     - A read answered by an error, or never answered, kept its tag and its
       reserved lines, so after seven 4 KB reads the pool could no longer
       take one.
     - major
     - A completion with a status other than 0 terminates its request and
       returns its tag and unused lines. A completion timeout is not built.
     - bench run ``errors``; the timeout stays open (listed)
   * - SR4
     - Shifted data left in a strobe register started one divider at a wrong
       phase when scan mode fell.
     - major
     - Dividers, their wait flags and the strobe registers are kept off the
       chains and cleared while ``scan_mode`` is high; a divider restarts only
       on the next strobe.
     - divided-clock phase simulation after scan with random chain contents
       (not built yet)
   * - SR5
     - A ring reset destroyed the only credit update while the partition had
       no credit, and nothing ever sent another.
     - major
     - Each credit sender repeats its current limits at least every 32 ring
       cycles and within 8 ring cycles after a ring reset.
     - bench run ``reset_ring``; protocol model
   * - SR6
     - Four short core resets wrapped the 2-bit epoch and a delayed completion
       of the first epoch was accepted for a new request.
     - major
     - The top counts requests outstanding in each epoch and holds UIO
       requests after an advance until the new epoch has none outstanding.
     - protocol model; bench run ``epoch`` (four minimum-length resets with
       one delayed completion)
