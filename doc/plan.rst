Tatoosh-UCR plan
================

Tatoosh-UCR is the unordered-I/O (UIO) completion router for one quad of
downstream ports of a CXL 3 switch. The switch has 32 x8 ports at 64 GT/s and
carries eight quads. Each of the four identical hardened partitions
(``tatoosh_port``, instances ``u_port0`` to ``u_port3``) takes peer-to-peer
UIO reads, UIO writes and posted writes from its transaction layer (TL),
swaps the requester ID and tag of each non-posted request for a port tag, and
sends the request to the fabric. Completions come back out of order. The top
(``tatoosh``) lands them in a shared buffer of 32 SRAM banks and pushes each
line to its partition, which restores the requester's header, byte count and
lower address on the way to the link.

The design is built for ASAP7 at 1.35 GHz. Everything seen at the ports and
registers of both levels is specified in the note *Tatoosh-UCR interface*,
which is part of this specification. This note gives the structure, the
clocking, the floorplan and the sizes and margins behind them.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - macros
     - planned cells
   * - top
     - ``tatoosh``
     - 1
     - 32 x ``fakeram_256x128``
     - 35,000 own
   * - partition
     - ``tatoosh_port``
     - 4
     - 4 x ``fakeregfile_64x64``
     - 64,000 each

``HDR_SLOTS`` (H) in ``rtl/tatoosh_pkg.sv`` is the number of completion
header slots of a fabric half beat. It also sets the header lanes from the
top to each partition, the write ports of each bank queue and the header
slots of the link-side completion stream. The tag table has four banks of one
read port, so a partition resolves at most four headers a cycle, and H is
chosen within 1 to 4 to bring the whole design nearest 290,000 cells. It is a
localparam, never a parameter override, because the partitions are
instantiated without one. The measured counts and the choice are recorded in
*Runs*.

Both SRAMs have a typical view only. Every figure that rests on their timing
is an estimate, and sign-off derates them by 10%. The kit's Verilog model of
``fakeregfile_64x64`` has other ports than its LEF, so the project models the
two-port pins itself (``tb/macros``).

Data flow
---------

Requests run from the link to the partition's ingress, through retagging to
the top's transmit gearbox and out to the fabric. Completions run from the
fabric (top edge) through the receive gearbox, the landing, the shared buffer
and the read crossbar to the partition's resolve pipelines and egress, and
out to the link (bottom edge).

Requests
~~~~~~~~

``req_ingress`` keeps posted and UIO TLPs in separate queues, sized by the
TL credits (12 posted beats, 8 UIO beats). A posted TLP leaves when
``credit_unit`` holds fabric posted credits for all its beats. A UIO TLP
leaves when ``tag_alloc`` has a port tag, ``credit_unit`` holds fabric UIO
credits, and, for a read, the partition's UIO completion pool holds a line for
every 128-byte block that the read touches. Leaving writes the tag-table
entry and puts the port tag into the header. ``fab_tx_gearbox`` packs the
partitions' beats into the four 512-bit lanes of a ``clk_fab`` beat, at most
two for one partition, and stamps the source partition and, on UIO requests,
the epoch.

Completions
~~~~~~~~~~~

``fab_rx_gearbox`` captures a 2,048-bit beat on ``clk_fab``, drops
completions of an old epoch and hands one half a ``clk_core`` cycle to
``cpl_land``. The landing takes a free line in a group that has no waiting
reads, writes the line into the eight banks of the group, gives the
completion an egress slot of its partition and dispatches the header on the
partition's lanes. ``read_xbar`` reads the line back as two half lines and
pushes them into the slot. In the partition, ``cpl_resolve`` queues each
header by tag bank and runs one pipeline per bank: tag-table read,
received-count update, header restore and tag release. ``cpl_egress`` joins
the restored header with its slot's data and sends both on the link.

Shared buffer
~~~~~~~~~~~~~

The buffer holds 1,024 lines of 128 bytes in 32 banks of 256 x 128 bits.
Line bits [1:0] select one of four groups of eight banks, one bank for each
16-byte slice of the line, and line bits [9:2] the row. A line write uses the
eight banks of its group. A half-line read uses four banks, slices 0 to 3 or
4 to 7. The banks are placed by slice: cluster k holds slices k and k+4 of all
four groups, so it serves bytes 16k to 16k+15 of every half line, and each
partition's 8:1 read select stays inside one cluster. A partition's 512 read
bits are four 128-bit streams, one from each cluster. A write has priority in
its group, and the landing steers new lines away from groups with waiting
reads. A line write takes all eight banks of its group for its cycle, so
reads of that group wait one cycle.

Bank instances are ``u_cpl_buffer/u_cluster<k>/u_bank_g<g>_h<h>/u_sram/u_macro``
and hold slice s = k + 4h of group g. The crossbar arbitration is repeated in
each bank rather than sent out from one arbiter. Every bank picks the same
winner from the same requests and the same priority matrix, and a write
always wins.

At most 4 x (16 slots + 32 queued headers) = 192 lines are in use at once,
because a line is free again once both halves are read and a partition holds
at most 16 egress slots and 32 credited headers (four banks of 8). The
no-line drop is therefore reached only when the fabric sends without header
credits.

Tag resolution
~~~~~~~~~~~~~~

The tag table is four ``fakeregfile_64x64`` banks, bank = port tag bits
[1:0], one entry a tag: requester ID, original tag, address bits [6:0],
length, received byte count, attributes and read flag. Every completion of a
tag, with data or without, passes the one pipeline of its bank in arrival
order. The received count is a one-cycle loop: a read sampled while an update
of the same tag is between its read and its write takes the newest in-flight
value by forwarding over every stage up to the write. A tag is released when
its count reaches the request's length or an error completion arrives, and a
released tag is not taken again while any queue or pipeline still holds a
header of it.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - partition
     - ``req_ingress``
     - TL request stream, header parse, posted and UIO queues, retag
   * - partition
     - ``tag_alloc``
     - 256-entry free list, round-robin over the tag banks, release hold
   * - partition
     - ``tag_table``
     - four tag banks (``regfile_64x64`` wrappers)
   * - partition
     - ``cpl_resolve``
     - bank queues, one pipeline per tag bank with forwarding, restore, release
   * - partition
     - ``cpl_egress``
     - 16 egress slots, restored-header queues, link merge
   * - partition
     - ``credit_unit``
     - fabric posted and UIO credits, UIO completion pool of lines
   * - partition
     - ``ring_node``, ``cfg_regs``
     - ring link on the partition's ``clk_ring``, configuration registers
   * - top
     - ``fab_rx_gearbox``
     - 2,048 bits on ``clk_fab`` to one half a ``clk_core`` cycle, epoch, header credits
   * - top
     - ``cpl_land``
     - header slots, line allocation, bank writes, dispatch, egress slots
   * - top
     - ``cpl_buffer``
     - 32 ``sram_256x128`` wrappers in four clusters by slice
   * - top
     - ``read_xbar``
     - half-line reads, bank-to-partition crossbar, transport
   * - top
     - ``fab_tx_gearbox``
     - four shared 512-bit lanes on ``clk_fab``
   * - top
     - ``ring_hub``, ``cfg_regs``
     - die ring node, ring links to the partitions, top registers
   * - top
     - ``clk_ctrl``, ``reset_ctrl``
     - root muxes, divider, strobe registers, reset synchronizers, distribution and unit copies

SRAMs, clock gates, clock muxes, the generated-clock buffers, the dividers
and the synchronizers stand behind wrappers (``sram_256x128``,
``regfile_64x64``, ``clk_gate``, ``clk_mux2``, ``clk_buf``, ``clk_div``,
``strobe_reg``, ``reset_sync``). Clock gates are kit ICG cells with the test
enable on ``scan_en``, except the dividers' gates, whose test enable is tied
low so that the divided clocks stay low in scan.

The ring node of a partition leaves the unit field of its read responses at
0, and the hub fills in the partition's number. Five responses can wait
for ``ring_up_ready`` in the node (the output register and four entries
behind it), and a further one is lost. The node drops
unknown kinds and credit packets of pool 2 or 3 without a count. The hub
passes kinds 1 to 4 for units 0 to 3 down to the partitions and takes kinds 1
and 2 for unit 15. It drops and counts the rest (register 0x0005). Its
response queue has 8 entries. The partitions are given ready only while
their responses in the queue and in flight stay within 4, so the other 4
entries are kept for the top's registers. A register response that finds the
queue full is lost and counted in the same register, which takes more than
four reads outstanding to the top. Each partition's ring link passes through
its slice on ``clk_ring``. The slice registers the packet going down, and
takes responses into two entries behind a ready register of its own, which
is the partition's ``ring_up_ready``. The hub takes the slices' responses one
partition at a time, so one can wait up to 4 ring cycles in its slice. A
register response goes ahead of a partition response that arrives with it.
The slices add one ring cycle each way between hub and partition and do not
touch the pass-through. The partitions'
status counters count in the core domain and clear on the core reset, not on
the ring reset.

Pipelines
---------

Completion path in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges count ``clk_core`` edges from the ``clk_fab`` edge that captures the
fabric beat. The table follows the second half's line. Half 0 runs one edge
earlier because it lands straight from the fabric registers. Headers leave
the landing at edge 2 and are on ``cpl_hdr`` from edge 3.

.. list-table::
   :header-rows: 1

   * - edge
     - line write and headers
     - first-half read
     - second-half read
   * - 0
     - fabric capture of data, header bits, accept flags and each half's line flag (slot 0 taken with data), with the epoch and core-reset state judged on the way in
     -
     -
   * - 1
     - core hold register of half 1
     -
     -
   * - 2
     - landing: cluster write registers (write, group, row), dispatch lane registers, read request push
     -
     -
   * - 3
     - slice write registers, taken from the gearbox, which still holds the half line; per-bank enable, write and address; header registers in each link slice (``cpl_hdr``)
     - crossbar current-line register
     -
   * - 4
     - SRAM write
     - bank input registers
     -
   * - 5
     -
     - SRAM read
     - bank input registers
   * - 6
     -
     - cluster 8:1 select of the SRAM outputs, by the stream's one-hot select register, into transport register 1 beside the cluster
     - SRAM read
   * - 7
     -
     - transport register 2
     - cluster 8:1 select of the SRAM outputs into transport register 1
   * - 8
     -
     - ``xb`` output registers
     - transport register 2
   * - 9
     -
     -
     - ``xb`` output registers

The measured worst case is edge 9, which meets the budget. The landing's
write request is registered in each cluster beside its banks, so the banks
and the crossbar's grant take a line write one cycle after the landing picks
the group. The half line is not staged with it. In that cycle half 0 is still
in the fabric capture registers and half 1 in the hold register, and the
slice write registers take it from there. The line is first read at edge 5,
after its write at edge 4, so the stage adds no latency. Because the write lands a cycle later, the crossbar
shows the landing the groups of the lines current in the next cycle and of
the line waiting behind each, and the landing also avoids the group of its
own write of the cycle before, whose line may start on that edge. The
crossbar's bank select is a one-hot register for each partition stream and
cluster (``u_read_xbar.g_stream[p].g_cluster[k].select_q``), placed by the
cluster, and the 16 copies hold the same value by design. Each partition's
read request reaches the banks as a one-hot register of its group and half
(``u_read_xbar.current_bank``), loaded from the grant's next state, so the
banks' arbitration starts without a compare.

The landing's dispatch registers stay by the landing, and each link slice
registers its partition's ``cpl_hdr_valid`` and ``cpl_hdr`` once more beside
the pins, so the wire across the die runs from register to register. A
header reaches the partition at edge 3, still 6 edges ahead of its second
half line, so the worst beat keeps its latency. The slices also hold the
top's register on ``cpl_credit`` and ``xb_slot_release``. The landing's slot
map registers the slice's pulses once more beside the landing, which
adds a cycle to the egress slot loop (see Sizes and margins). The credit pulses cross the die from the slices to the receive
gearbox, which registers them twice more before its sums, so the header
credit loop is two core cycles longer (see Sizes and margins).

In the landing
each header goes on the lane of its fabric slot within the half, so a
partition's lanes can have gaps. Headers that wait in a partition's dispatch
queue are packed from lane 0 when they leave. A data completion leaves that
queue only from its head, so at most one a partition a cycle. A has-data bit
on a slot other than the first of a half is cleared on capture. Headers that
arrive while the core is in reset, or in the ``clk_fab`` cycle in which the
epoch advances, are dropped with their credits returned.

Completion path in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
   * - 10
     - partition input registers: header lanes and the last half line
   * - 11
     - bank queue
   * - 12
     - tag-table read
   * - 13
     - restored header
   * - 14
     - egress stage
   * - 15
     - first link beat in the ``tl_cpl_*`` output registers
   * - 16
     - second link beat

A data completion waits in egress for both halves of its slot, even when it
is one beat long, and one of length 0 goes out as one beat. Egress keeps the
order of each tag bank. Each bank puts at most one header in a beat, the
header-only completions fill the slots after the data header in bank order,
and the banks with data at their head take turns. A bank pipeline may
deliver a header only while ``egress_bank_ready`` of its bank is high, which
is the case when that bank's restored-header queue (16 entries) will hold 8
or fewer after the cycle.

A slot is released when its last beat enters the output register, and the
``xb_slot_release`` pulse is registered on that edge. The slot's line is
back in the UIO completion pool 2 cycles after the pulse. Lines returned at
tag release are counted in the cycle after they reach the pool.

Request path
~~~~~~~~~~~~

In the partition only ``tx_ready``, ``tl_cpl_ready`` and ``ring_up_ready``
are used unregistered, because a valid/ready transfer on one edge cannot
wait for a registered ready. Every other port is registered inside. Fabric
credits of a two-beat TLP are checked and taken at its first beat.

In the top a beat crosses the transport band in a link slice beside the
partition's pins (``u_port_slice<n>``) and waits in a queue of 6 entries
beside the gearbox (``u_tx_link_queue<n>``), so both long wires run from
register to register. The slice's ``tx_ready`` register is raised while it
holds credits for two beats, which covers the beat on its edge and the one
after. A credit is one free queue entry and comes back through a register
at each end when the gearbox takes the entry. The credit loop is 5 cycles,
so 6 entries keep one beat a cycle flowing for one partition.

In the gearbox each partition has an input register and four slots, one for
each lane, filled in ring order. A two-beat TLP never starts in slot 3 and
starts in slot 0 instead, and slot s leaves only on lane s. The gearbox takes
a queued beat while its own ready register is high, which promises room for
that beat and the next one. The queue's read select is a one-hot register,
so the head reaches the gearbox through one level of selection. The slice,
the queue and the gearbox store the request header without its reserved
bits and the bits that the gearbox sets.

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
   * - t
     - slice register (``tx`` beat accepted)
   * - t+1
     - queue entry beside the gearbox
   * - t+2
     - gearbox input register, at the earliest
   * - t+3
     - partition slot; offer register if t+3 is a ``clk_fab`` edge, and a beat written on that edge joins the offer
   * - next ``clk_fab`` edge, t+5 at the earliest
     - grant and ``fab_tx`` lane registers

On the core cycle that ends on a ``clk_fab`` edge each partition offers its
oldest TLP whole, plus a second one-beat TLP if it is in the next slot and
the pair does not wrap from lane 3 to lane 0. The offer cycle reads a copy of
the fabric reset that the gearbox keeps on ``clk_core``, which equals the
synchronizer output in that cycle because the reset changes only on
``clk_fab`` edges. The offers are registered on ``clk_fab``, and the fabric
side grants windows that do not overlap, in a priority order that rotates
every ``clk_fab`` cycle. So a partition's TLPs keep their order and use at
most two lanes of a beat, in lane order. The epoch hold acts in the
partition: ``uio_hold`` reaches each partition's ``tx_uio_hold`` through a
``clk_fab`` register on the way and the top's port register, and stops UIO
grants in ``req_ingress`` as a missing credit would, so posted writes keep
flowing. The hold rises only when a core reset ends, and the partition sends
nothing for its 128-cycle credit quiet time after that reset, so it sees the
hold before it can send a UIO TLP. The gearbox keeps a copy of the hold as a
second guard, which then never fires. The epoch is stamped from the
``clk_fab`` cycle in which the lane registers load, and posted TLPs carry
[47:46] = 0. On a core reset the TLPs not yet offered are dropped, and a TLP
already in the offer register goes out whole. The ``fab_tx`` valid bits have
no reset of their own and fall one edge after the fabric reset clears the
offer register, so an offer granted in the last ``clk_fab`` cycle before a
fabric reset still goes out whole on the first edge of the reset. Its slots
were freed on the core edge inside that cycle, which cannot yet see the
reset. TLPs still in the slots stay there and are offered once the reset
ends.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion cap at SS
   * - ``clk_core``
     - port, bottom edge between ``u_port1`` and ``u_port2``
     - 740.7 ps
     - 22 / 8 ps
     - 640 ps
   * - ``clk_fab``
     - ``clk_core`` / 2 in the top
     - 1,481.4 ps
     - 44 / 8 ps
     - 760 ps
   * - ``clk_ring``
     - ``clk_core`` / 4, in the top and in each partition
     - 2,962.8 ps
     - 89 / 8 ps
     - 760 ps
   * - ``clk_scan``
     - port, bottom edge beside ``clk_core``, scan mode only
     - 10,000 ps
     - 300 / 8 ps
     - none

The three functional clocks are one synchronous family. Every path between
them is timed as a single-cycle synchronous path, and no false path,
asynchronous group or clock-group exception is written between them. There
are thousands of such paths: the 2,048-bit receive gearbox, the transmit
lanes and the ring crossings in each partition, whose ``clk_ring`` comes from
the partition's own divider.

Dividers and the phase strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each divider (``clk_div``) counts phases on the root of ``clk_core`` and
gates that root with a kit clock gate, so the divided clock passes every
second or fourth rising edge of ``clk_core`` and is high for half a core
period. The generated clock is defined on a kit buffer after the gate. We
gate rather than drive the divided clock from a register for two reasons. Its
edges then coincide with ``clk_core`` edges in zero-delay simulation, where a
register-driven divided clock made every crossing register take the new value
of a ``clk_core`` register on the shared edge. And the divided clock shares
the core tree up to the gate, which helps the 120 ps skew limit between
``clk_core`` and a divided clock at the crossings. The dividers free-run
through every reset, because the fabric and the ring neighbours keep clocking
from the same PLL and would see our divided clocks stop or come back at
another phase.

The chip-wide strobe ``div_sync`` marks an edge E on which every divided
clock of the die rises. Every divider of both levels sees it through exactly
three registers: in the top ``u_strobe_in``, ``u_strobe_part`` and
``u_strobe_match``; for a partition ``u_strobe_in``, ``u_strobe_part`` in
the top and the partition's own input register. Each divider therefore loads
phase 0 at E+4. Four is a multiple of both divide ratios, so the divided
clocks of the quad rise on edges on which the die's divided clocks rise too,
and not only in step with each other. The strobe registers and dividers are
off the scan chains and are cleared while ``scan_mode`` is high, so shifted
data cannot act as a strobe. After scan a divider waits for the next strobe.

Clock tree budget
~~~~~~~~~~~~~~~~~

``clk_core`` runs from the pin up the channel between ``u_port1`` and
``u_port2``, which has no rows, to a buffer at the channel's head. That
buffer drives the root muxes, which stand with the divider in the transport
band just above it. From the root mux a trunk of two levels feeds the four
partitions' clock pins at the middle of their top edges, so that the
partitions, whose own trees take about 290 ps at SS, see the clock as early
as the wires allow. The divider's registers and gates hang on a short net
of their own at the root, so that the divider's enable reaches its gates
within the cycle. The tree builder builds the rest from the root with
bounded skew: the top's registers and SRAMs, the gated branches and the two
divided clocks. Buffers in front of the tree roots then bring the mean
arrivals of ``clk_core`` and ``clk_fab`` together, with ``clk_fab`` 25 ps
later for the hold of the gearbox crossings, and ``clk_ring`` up to them if
it ends earlier.

``clk_scan`` enters beside ``clk_core`` and reaches the same root muxes. From
the left edge it ran through 430 ps of buffers at FF that no other path
shares, and the derates on them took about 45 ps from the hold of every port
in scan mode (run S-T13). In scan mode ``clk_scan`` reaches the roots of the
divided clocks without the divider that ``clk_core`` passes in func mode, so
their registers came 87 ps earlier against ``clk_core``'s than in func mode
at FF, and the gearbox crossings missed hold. Buffers ahead of those two
muxes' ``clk_scan`` inputs take up the divider's delay (181 ps at SS, eight
buffers, run T14).

A clock gate whose registers spread over more than 80 um gets copies, one
for each group of its registers, each at the middle of its group. The lane
slots of the gearbox and the request queues gate up to 636 registers with
one enable each, spread over 400 to 500 um, and without copies the tree
builder delayed every other register to the end of those gated trees.

The spine and H-tree of 32 taps first planned for the top were built and
measured (run C1): below fixed taps the tree builder does not balance the
branches behind clock gates, and gated registers came 300 to 500 ps after
the others. The measured insertion at the top stays above the 640 ps cap
(run C1 and the final layout); it is open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
   * - ``clk_core`` pin to a partition's clock pin
     - 300 ps
   * - inside a partition
     - 250 ps
   * - margin under the 640 ps cap
     - 90 ps
   * - divided clocks: root to divider output (clock gate and buffer)
     - 120 ps
   * - divided clocks: buffer to sinks, top and partitions
     - 550 ps
   * - margin under the 760 ps cap
     - 90 ps

The skew limits are 60 ps inside a partition, 120 ps for a domain across the
hierarchy and 120 ps between ``clk_core`` and a divided clock at every
crossing register. SRAM clock pins count as sinks of the same balance.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Both sides of every partition port are registered, and the top keeps its
register for each partition port beside the pin (a register slice per
partition in the transport band for the header, credit, slot release,
request and ring links), so the boundary wire is short. A budget is the top's share of the cycle at the
partition pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - top's share
     - derivation
     - partition's share
   * - ``cpl_*``, ``xb_*``, ``tx_ready``, ``tx_uio_hold``, ``div_sync``, ``rst_core_n`` (in)
     - ``clk_core``
     - 250 ps
     - clock-to-output 95 ps, under 40 um of wire 20 ps, derate 6 ps, skew
       between the levels up to 120 ps
     - 468 ps
   * - ``cpl_credit``, ``xb_slot_release``, ``tx_valid``, ``tx_hdr``, ``tx_data`` (out)
     - ``clk_core``
     - 250 ps
     - wire 20 ps, setup 25 ps, derate 3 ps, skew up to 120 ps, margin
     - 468 ps
   * - ``tl_*``
     - ``clk_core``
     - 300 ps
     - the transaction layer's budget, across the abutted edge
     - 418 ps
   * - ``ring_*``, ``rst_ring_n``
     - ``clk_ring``
     - 2,450 ps
     - the partition's timing view relates its ring pins to its ``clk_core``
       pin, because ``clk_ring`` is made inside it, so the top times the ring
       link against one core period; the partition keeps its side within
       that
     - 424 ps

Modes
-----

There are two modes, ``func`` and ``scan`` (scan shift). In ``scan``,
``scan_mode`` = 1 selects ``clk_scan`` at the mux ahead of each root in the
top, so every register of both levels shifts on ``clk_scan``. The partitions
see it on their ``clk_core`` pin, and each partition's own ring-clock mux
selects that pin. Synchronized resets are held released, and the
partitions' reset pins are the distribution registers ORed with
``scan_mode``. Clock gates other than the dividers' are open while
``scan_en`` is high. Chains stay within one level and one clock
domain, and each partition's chains go to top ports of their own (8 chains a
level). The constraints of each mode are in ``constraints/``.

Resets
------

Each functional domain has its own asynchronous reset pin at the top
(``rst_core_n``, ``rst_fab_n``, ``rst_ring_n``). The top synchronizes each
into its domain with two registers and distributes the core and ring resets
through one register. That register has a copy for each partition
(``u_reset_ctrl.core_port_q[n]`` and ``ring_port_q[n]``), which drives the
partition's pin and its slice, and one for the top's units. The partition
registers each reset once more. The top's own logic matches that depth with a
second register of its own per unit or region, fed from a distribution
register and placed by its unit, so every copy of a domain leaves reset on
the same edge and no reset leaves a single register for the far side of the
die. The copies hold
equal values by design, and the synthesis keeps them apart. The fabric reset
serves only the two gearboxes at the fabric edge and is taken straight from
its synchronizer. Logic uses synchronous resets, because no ASAP7 scan flop
has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - second register
     - clock
     - resets
   * - ``u_reset_ctrl.core_rx_q``
     - ``clk_core``
     - core side of ``u_fab_rx_gearbox``
   * - ``u_reset_ctrl.core_tx_q``
     - ``clk_core``
     - core side of ``u_fab_tx_gearbox``
   * - ``u_reset_ctrl.core_queue_q``
     - ``clk_core``
     - ``u_tx_link_queue0`` to ``u_tx_link_queue3``, beside the gearbox
   * - ``u_reset_ctrl.core_land_q``
     - ``clk_core``
     - ``u_cpl_land``
   * - ``u_reset_ctrl.core_xbar_q``
     - ``clk_core``
     - ``u_read_xbar``
   * - ``u_reset_ctrl.core_cluster_q[k]``
     - ``clk_core``
     - ``u_cpl_buffer.u_cluster<k>``
   * - ``u_port_slice<n>.core_reset_q``
     - ``clk_core``
     - core side of the slice
   * - ``u_reset_ctrl.ring_hub_q``
     - ``clk_ring``
     - ``u_ring_hub``
   * - ``u_reset_ctrl.ring_cfg_q``
     - ``clk_ring``
     - ``u_cfg_regs``
   * - ``u_port_slice<n>.ring_reset_q``
     - ``clk_ring``
     - ring side of the slice

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the partitions' queues, tag free lists, in-use bits and
pools, the egress, and in the top the landing, line free list, dispatch
queues, slot state and crossbar. Completions may still be in the fabric. The
epoch advances by one when the core reset ends, so they are dropped on
arrival, and the top holds UIO requests until the new epoch has no request
outstanding. Header credits held inside are returned to the fabric. The
fabric is not reset, so the partition reloads its fabric credit count from
the fabric's received count after a quiet time of 32 ring cycles. The transaction
layers share the core reset and restart their credit counts. The minimum low
time is 32 ``clk_core`` cycles: the synchronizer and two distribution
registers take 4, the fabric side returns the credits of everything held
inside within 2 ``clk_fab`` cycles, and the ring side needs one ``clk_ring``
cycle to see the reset. 32 leaves margin for the reset to be seen on at
least two edges of every divided clock.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset clears the fabric side of both gearboxes, the epoch and its
counts, together with the fabric's own interface. The receive gearbox keeps
its count of the headers held inside, because those headers still go on to
the link, and its phase toggle runs on, so the core side keeps summing their
releases. Both are cleared by the core reset instead. The fabric holds no
header credit after its reset, and the first ``clk_fab`` cycle after it
returns 8 less the headers inside for each pool. Completions in flight in
the fabric are lost. Their tags stay in use until the next core reset, which
is the stated recovery. Minimum low time: 16 ``clk_fab`` cycles.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset is die-wide, since a slotted ring node in reset passes nothing.
It clears the ring hub, the ring nodes and the configuration registers.
The credit toggle of each ring node is cleared by the core reset instead,
because the credit unit takes every change of it for a new packet, so a ring
reset never loads a pool. Packets in flight are lost. Credit packets carry
cumulative values and are repeated by their senders at least every 32 ring
cycles and after every ring reset, so a lost or repeated packet corrupts no
pool and a lost last update is replaced. Minimum low time: 8 ``clk_ring`` cycles.

Resets together
~~~~~~~~~~~~~~~

Resets asserted together act as each would alone. The divided clocks keep
running throughout, so the order in which they are released is free.

Floorplan
---------

Utilization is counted as in the requirements, on the placed design: in a
partition, cells and macros over the partition core (at most 64%); in the
top, the top's cells, the banks and the partition outlines over the top core
(at most 62%). Taps and the buffers of repair count as cells. Plain channels
are at most 10 um.

Each outline is sized from the netlist as it will be placed, not as it is
synthesized. The scan swap (``DFFHQN`` to ``SDFH``) adds about 19% to a
partition's cell area, and stitching and repair add a share that we measure
in each placement and carry into the next outline. A few points of the
target are kept for the taps, the clock tree and the hold buffers that come
later. ``scripts/check_floorplan.tcl`` judges the placed figure and fails
above the target or more than 10 points under it.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - synthesized cells
     - 15,194 um2
     - 23,046 um2
   * - after the scan swap
     - 18,048 um2
     - 27,229 um2
   * - stitching and repair, from the last placement
     - 5%
     - 45%
   * - cells as placed
     - 18,950 um2
     - 39,481 um2
   * - macros, or banks and partitions
     - 936 um2
     - 179,958 um2
   * - points kept for taps, tree and hold
     - 3.5
     - 2.0
   * - sizing utilization
     - 60.5%
     - 60.0%
   * - core
     - 208.656 x 157.950 um
     - 852.336 x 429.300 um
   * - die
     - 210.816 x 160.110 um
     - 856.656 x 433.620 um
   * - placed utilization
     - 60.5%
     - 59.8%
   * - stitching and repair, measured in this placement
     - 4.7%
     - 40.5%

The outlines before these (partition core 182.7 x 138.2 um, top core 748.7 x
354.2 um) were sized from the synthesized area and came out at 78.7% and
66.6% as placed.

Partition
~~~~~~~~~

The four tag SRAMs (8.36 x 28 um) stand in the middle of the side edges. The
core keeps the height-to-width ratio 112 / 148 of the first estimate, and its
width is a whole number of track steps. The taps take 0.3 points. The
partition has about 39,000 registers, so the tree takes some 2,000 buffers
(about 1.2 points), and the hold buffers on the SRAM inputs and short paths
take most of the rest of the 3.5 points. TL pins are on the bottom edge, and
all pins towards the top on the top edge in the order of the top's clusters,
on M3 and M5. The partition routes its signals on M2 to M5 and keeps M6 for
its supply straps, and its view leaves M6 open, so that the top runs
horizontal wires over the partitions between the straps: the top has no
horizontal layer above M6, and with M6 blocked over the partitions its first
detailed route did not converge in the transport band (run G1).

Top
~~~

The partitions stand in a row along the bottom edge with plain channels of 3
to 8 um, ``clk_core`` and ``clk_scan`` entering in the channel between
``u_port1`` and ``u_port2``. A port band of 6.48 um (24 rows, of which the
macro halo takes four) lies between the partitions and the core's bottom edge.
Every transaction-layer port gets its buffer there, and the partitions' inputs
their hold cells: without the band those ports ran straight to the partition
pins, sign-off counted 5,644 ports without a buffer, and their inputs missed
hold by 36 ps at FF (run S-T13). Above the partitions lies the transport band.
The bank array has two rows of 16 banks (16.72 x 84 um), R0 and MY in facing
pairs with a logic channel of at least 35 um between the pin edges and
back-to-back pairs at most 10 um apart. A cluster is two facing pairs in each
row and stands above its partition (cluster k above ``u_port<k>``). A gearbox
band lies under the fabric pins along the top edge, which are ordered so that
the bytes of cluster k lie above cluster k. Ring hub, reset and scan data pins
are on the left edge. The top routes to M7, with pins on M5 and M7 on the top
edge and M4 and M6 on the left edge.

The width is four partitions at a pitch of 213.84 um (3.02 um channels). The
height is what the area needs at 50% as placed, 529.2 um of core, which is
more than the stack of 6.48 + 160.1 + 24 + 2 x 84 + 2.2 + 14 = 374.8 um. The
154.5 um beyond the stack go to the transport band (121.5 um) and the
gearbox band (70.9 um) in proportion to their least heights of 24 and 14
um. The logic channels come out at 63.5 um. The taps take 0.2 points, and
the rest of the 2 points is kept for the tree of about 57,000 registers and
the hold buffers on the bank inputs.

Each partition's link slice (``u_port_slice<k>``) and every register of the
top on one of its ports is held in a placement region 16 um high along the
partition's top edge, which leaves 24 um of the 40 um budget for the run
along the edge. Port registers are found from the partition pins, back
through buffers and inverters to the driving register and forward through
buffers, inverters and one gate (the synchronous reset or enable) to the
registers they feed. Registers that serve all four partitions (the reset and
strobe fan-outs) are left free. The query finds about 1,480 cells for each
partition. In the last placement 75% of the pin-to-register pairs were
within 40 um and the rest within 110 um, and every port path met its budget
but ``rst_core_n``, which one register drives into all four partitions.

Power grid
----------

The partition grid is M1 and M2 rails with M5 and M6 straps, and the M6
straps are its supply pins. The top adds M7 straps over everything, dropping
onto the partitions' M6 and onto the banks' M4 supply pins. The 3% static IR
drop of a rail (18.9 mV at 0.63 V) is split as 2% in the top and 1% in a
partition, because the drops of the two levels add. The top is fed at its M7
straps where an assumed chip M8 grid crosses them, and a partition on its M6
only at the positions of the top's M7 straps, so the drop along an M6 strap
between two M7 drops is counted. Macro power is 4 mW a bank and 1.5 mW a tag
SRAM.

The port band under the partitions lies outside the M8 feeds' reach and
between the partitions' outlines, so its own M6 pair would join the grid
only in the channels, up to 200 um from the band's ends. Instead each M7
strap over a partition runs down through the band to that pair, which feeds
the band every 21.6 um along its length. The extensions are added in the
top's ECO stage on the routed layout, and the few transaction-layer wires
that they cut are routed again.

RTL freeze and outline
----------------------

The RTL is frozen at commit af95464. Every later change to ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit.

The outlines are frozen as laid out in the partition's layout R3 and the
top's layout T14:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - utilization as placed (target)
     - aspect
   * - partition
     - 210.816 x 160.110 um
     - 208.656 x 157.950 um
     - 60.5% (64%, with 3.5 points kept for taps, tree and hold)
     - 1.32 to one
   * - top
     - 856.656 x 533.520 um
     - 852.336 x 529.200 um
     - 50% (62% at most)
     - 1.61 to one

The partition's outline is the one derived under Floorplan from its 64%
target. Routed, it holds its cells, taps and SRAMs at 66% of its core: the
tree and the hold buffers took more than the 3.5 points kept for them. It
stays, because the partition is signed off in it (S-P4), and because the
larger outline with 6.0 points kept (die 215.136 x 163.350 um, run T17), which
met its own flow timing, cost the top about 60 ps at global routing: its
inputs took 250 ps of hold cells at the tree.

The top's outline is not the one that the 62% target and about two to one
give. Sized for 60% as placed at about two to one, the top placed at
-246.6 ps (run T5) and -282.9 ps (run O1), on the paths from the banks
through the read crossbar, whose wires need the height between the bank
rows and the transport band. At 50% and 1.6 to one it routes with no
overflow and reaches -72.8 ps after its ECO stage (T14e). The top's
utilization and aspect stay open in ``signoff/pending`` against the
specification's 62% and two to one.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - TL posted credits
     - 12 beats
     - the credit loop (TL beat, input register, queue, departure, credit
       pulse, TL) is about 6 cycles, so one beat a cycle needs 6; twice that
       covers waits for fabric credits
   * - TL UIO credits
     - 8 beats
     - UIO requests wait for tags and lines and need no full rate alone
   * - bank queue depth, header credits per partition and bank
     - 8
     - the header credit loop through both gearboxes and back is about 14
       core cycles, at H/16 headers a cycle per pool on random tags
   * - egress slots per partition
     - 16
     - a slot's loop (dispatch, line read, transport, egress, two link beats,
       release) is about 15 cycles and the link drains a line every 2, so 8
       are needed; 16 cover bank conflicts and the header path
   * - UIO completion pool
     - 240 lines a partition
     - (1,024 - 64 spare) / 4; it bounds the read data outstanding in the
       fabric for each partition (30 KB, seven 4 KB reads at once, which
       covers a fabric round trip of 480 core cycles at full link rate)
   * - port tags
     - 256 a partition
     - four banks of 64, round-robin
   * - fabric credit counters
     - 12 bits
     - cumulative modulo 4096, far above any limit in flight
   * - credit quiet time after a core reset
     - 128 core cycles
     - in core cycles from the edge P that first samples the pin low, the
       TLP already offered goes out on ``fab_tx`` by P + 5 and the fabric
       counts it by P + 37. With the minimum low time the pin is sampled
       high from P + 32 and the credit unit takes packets from P + 164. A
       packet reaches it 18 cycles after ``ring_in`` samples it (hub input
       and output registers, slice, node input register, toggle and
       capture), so the first packet taken is sampled at P + 146 or later.
       Its counts include the late beat if they are at most 109 core cycles
       old there, and the interface note allows 27 ring cycles
   * - restored-header queue per tag bank in egress
     - 16 entries
     - ready to the bank pipeline while 8 or fewer will be held after the
       cycle, so 8 entries stay free for headers already past the check
   * - shared-buffer lines in use
     - at most 192
     - 4 x (16 slots + 32 credited headers). A line is held only from
       landing until it is pushed to its egress slot, so the header credits,
       not the pools, bound the buffer. The 1,024 lines that the requirements
       give are therefore far more than the present credits use; deeper
       header credits could use them, at the cost of larger dispatch queues.
       The pools stay as the bound on data outstanding in the fabric, and
       the 64 spare lines as room for strays

Latency
~~~~~~~

The worst beat is the second half of a fabric beat, and its last link beat.
Counting from the edge that captures the fabric beat (edge 0), the top's
budget is 9 edges to its registers on the partition ports and the
partition's is 7 more to the link-side output register, 16 in all. The RTL
meets both with no edge to spare: the second half line is in the ``xb``
output registers at edge 9, in the partition input registers at edge 10, and
its last link beat at edge 16 (stages under Pipelines). The workload run
measures it (``cpl_latency_max_cycles``). On the request side a beat needs at
least 5 core cycles from its ``tx`` transfer to the ``fab_tx`` register.

Verification
------------

The specification comes first, then a reference model in SystemVerilog, the
two Murphi models (tag and credit protocol; resolve pipeline with its
forwarding), the RTL and a self-checking top-level testbench written from the
specification by another engineer. One testbench run is a sustained workload
that prints the figures of the table below and gives the activity for power.

.. list-table::
   :header-rows: 1

   * - figure
     - what it counts
     - limit
   * - ``fab_beats_per_cycle``
     - 128-byte fabric beats taken by the quad per core cycle, data
       completions spread over the four partitions
     - at least 0.99
   * - ``link_beats_per_cycle``
     - the lowest over the partitions of link beats per core cycle, in a
       window where that partition's completions fill its link
     - at least 0.99
   * - ``req_beats_per_cycle``
     - the lowest over the partitions of request beats taken per core cycle,
       while that partition alone streams posted writes with credits
     - at least 0.99
   * - ``hdr_per_cycle_pct``
     - headers resolved by the quad per core cycle as a share of H,
       header-only completions on every slot, random tags over credited pools
     - at least 99
   * - ``cpl_latency_max_cycles``
     - the most core cycles from fabric capture to link-side output over an
       uncontended window, worst beat included
     - at most 16

Own scripts measure what the sign-off command does not: scan shift through
every chain, a four-state reset simulation, flat timing across the
hierarchy, utilization, skew and insertion delay, the SLVT share (at most 25%
of instances), clock-tree slew, and the two results asked for (clock arrival
skew at every crossing register against 120 ps, and the divided-clock phase
simulation after reset and after leaving scan shift).
