Tatoosh-UCR interface
=====================

Tatoosh-UCR routes unordered-I/O (UIO) completions for one quad of downstream
ports. This note gives everything that is seen at the ports and registers of
both levels: the top ``tatoosh`` and the four copies of the partition
``tatoosh_port`` (``u_port0`` to ``u_port3``). The testbench is written from
it. Sizes that depend on ``HDR_SLOTS`` (written H below) are given as
formulas. All other constants live in ``rtl/tatoosh_pkg.sv``.

Conventions
-----------

- Every port of both levels is synchronous to one clock, given in each table.
  Inputs are sampled on the rising edge, outputs change after it.
- A bus of several headers or lanes packs element ``i`` in bits
  ``[i*W +: W]``.
- A pulse is high for one cycle of its clock and counts one event.
- ``valid``/``ready`` transfers happen on an edge where both are high.
  A ``valid`` that is not accepted holds its payload.
- Reserved header bits are driven as 0 and ignored on input.
- "In reset" for a port means that the reset of the logic behind it is
  asserted. A reset pin of the top reaches the logic of its domain through
  two synchronizer registers, one distribution register and, in a partition,
  the partition's input register, so the logic is in reset from the fourth
  edge of its clock after the pin is first sampled low until the fourth edge
  after it is first sampled high. The fabric domain takes its reset straight
  from the synchronizer, so its logic is in reset two edges earlier at both
  ends, from the second ``clk_fab`` edge after the pin is first sampled low
  until the second edge after it is first sampled high, and a completion is
  taken on the third ``clk_fab`` edge after the pin is first sampled high.
  A port in reset accepts nothing: its
  ``ready`` is low, it issues no credit and drives no ``valid``. Beats that
  a port accepted in the edges before the reset reached its logic are lost
  with the queues that hold them. The fabric side has two exceptions: a TLP
  granted before its reset still leaves on ``fab_tx`` (see Fabric, transmit
  side), and completion headers taken before its reset are kept (see
  Credits). A testbench should expect a window of up to
  six edges around each pin change in which either behaviour is seen.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk_core``
     - top pin, bottom edge between ``u_port1`` and ``u_port2``
     - 740.7 ps (1,350 MHz)
     - TL ports, partition links, landing, buffer, crossbar
   * - ``clk_fab``
     - ``clk_core`` divided by 2 in the top
     - 1,481.4 ps
     - fabric ports
   * - ``clk_ring``
     - ``clk_core`` divided by 4, in the top and in each partition
     - 2,962.8 ps
     - die ring, partition ring links, configuration registers
   * - ``clk_scan``
     - top pin, bottom edge beside ``clk_core``
     - 10,000 ps
     - scan shift only

The three functional clocks are one synchronous family. Every path between
them is a single-cycle synchronous path, so data launched on a ``clk_core``
edge into a ``clk_fab`` or ``clk_ring`` register is captured on the next
divided edge, and data launched on a divided edge is captured on the next
``clk_core`` edge.

Divided clocks and the phase strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``div_sync`` is a one-cycle ``clk_core`` pulse from the switch clock
controller. It is high in the cycle that begins at edge E, where E is a
``clk_core`` edge on which every divided clock of the die rises. The divided
clocks of the die rise again on every second (``clk_fab``) and every fourth
(``clk_ring``) edge after E.

Each divided clock is ``clk_core`` gated down to every second or fourth
rising edge. Its rising edges are therefore ``clk_core`` rising edges, and it
is high for half a ``clk_core`` period.

Every divider of both levels sees the strobe through exactly three registers
(the top's input register, the top's register towards the partitions or its
matched copy, and the partition's input register or the top's matched copy),
so the strobe reaches each divider's input in the cycle that begins at E+3
and the divider loads phase 0 at edge E+4. Because 4 is a multiple of both
divide ratios, every divided clock of the quad rises on E+4, which is an edge
on which the die's divided clocks rise too.

- Each strobe loads phase 0. A strobe that agrees with the running phase
  changes nothing.
- While ``scan_mode`` is high every divider, its wait flag and every strobe
  register are cleared on each edge of the clock they see (which is
  ``clk_scan`` then), and the divided outputs are low (the gate enables are
  held low, and the dividers' gates take no test enable). These registers are
  not on a scan chain, so shifted data can never act as a strobe.
- After ``scan_mode`` falls a divider holds its output low until the next
  strobe, then runs.
- At power-up a divider runs from an undefined phase until the first
  strobe. The switch clock controller gives a strobe before it releases any
  reset, and after every exit from scan shift.
- No reset stops, holds or moves a divider.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_fab``, ``clk_ring``
   * - ``scan`` (shift)
     - 1
     - 1
     - ``clk_scan`` on every register of both levels

In ``scan`` mode one clock mux ahead of each root in the top selects
``clk_scan``, the partitions receive it on their ``clk_core`` pin, and each
partition's own ring-clock mux selects its ``clk_core`` pin. Every
synchronized reset is held released while ``scan_mode`` is high, and the
partitions' reset pins are the top's distribution registers ORed with
``scan_mode``. Clock gates other than the dividers' are open while
``scan_en`` is high. Chains stay within one level and one
clock domain.

Top ports (``tatoosh``)
-----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric-interface reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low, die-wide
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - divided-clock phase strobe
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``clk_scan`` everywhere
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - ``clk_scan``
     - chain inputs: [7:0] top, [8n+15:8n+8] ``u_port<n>``
   * - ``scan_out``
     - out
     - 40
     - ``clk_scan``
     - chain outputs, numbered as ``scan_in``
   * - ``ring_node_id``
     - in
     - 8
     - static
     - this quad's node number on the die ring

Transaction layer, four copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the top's ``tl<n>_*`` ports passes through a buffer (and on inputs
the hold cells that the layout needs) to the ``tl_*`` port of
``u_port<n>``, and behaves in every cycle as the partition's port below.

Fabric, receive side (``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fab_rx_valid``
     - in
     - 2
     - half ``h`` of the beat is present
   * - ``fab_rx_hdr_valid``
     - in
     - 2H
     - header slot ``s`` holds a completion header; slots 0 to H-1 belong to half 0, H to 2H-1 to half 1. A slot counts only while its half's ``fab_rx_valid`` bit is high
   * - ``fab_rx_hdr``
     - in
     - 2H x 64
     - completion headers (format below)
   * - ``fab_rx_data``
     - in
     - 2048
     - half ``h`` is the 128-byte line in bits ``[1024h +: 1024]``, byte ``b`` in bits ``[8b +: 8]``
   * - ``fab_rx_credit``
     - out
     - 16 x 4
     - header credits returned this ``clk_fab`` cycle, a 4-bit count for each pool ``p = 4*partition + bank``

Only the first slot of a half (slot 0 or slot H) may carry data, and then the
data is that half's line. A has-data bit in any other slot is cleared on
arrival, and that completion is handled as header-only. A half marked in
``fab_rx_valid`` with no header slot valid is ignored. Half 0 is taken by
the core side one ``clk_core`` cycle ahead of half 1. A completion carries at
most 128 bytes. The fabric splits a read's completions at 128-byte address
boundaries only, so each completion with data covers one 128-byte block of
the read, and no two completions of a read share a block. Completions of
one tag arrive in address order, completions of different tags in any order.
The receive side has no back-pressure: the fabric sends a header only with a
credit of its pool (partition, tag bank). The fabric holds no credit after
``rst_fab_n`` and is given its credits on ``fab_rx_credit`` (see Credits).

Fabric completion header (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - port tag; bits [1:0] are the tag bank
   * - [9:8]
     - epoch of the port tag
   * - [11:10]
     - partition
   * - [12]
     - has data (allowed only in the first slot of a half)
   * - [15:13]
     - status: 0 successful, any other value terminates the request
   * - [23:16]
     - length in bytes, 0 to 128, counted only with data (see Completions)
   * - [36:24]
     - byte count remaining, this completion included (PCIe meaning)
   * - [63:37]
     - reserved

A completion is the last of its request when its status is not 0 or when its
byte count remaining equals the bytes that it counts (its length with data, 0
without).

Fabric, transmit side (``clk_fab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fab_tx_valid``
     - out
     - 4
     - lane ``l`` carries a request beat
   * - ``fab_tx_hdr``
     - out
     - 4 x 128
     - request header of the lane's TLP (format under Requests)
   * - ``fab_tx_data``
     - out
     - 4 x 512
     - the lane's 64-byte beat

The four lanes are shared by arbitration, with at most two lanes of a beat
for one partition. A TLP of two beats takes two lanes of one beat, the lower
lane first, so the fabric never sees part of a TLP. A two-beat TLP never
starts on lane 3. The lanes that one partition uses in a beat are adjacent
and never wrap from lane 3 to lane 0. Each partition's TLPs reach the fabric
in the order in which its ``tx`` transfers were accepted, lower lanes first
within a beat. The priority between partitions rotates every ``clk_fab``
cycle. The transmit side has no
back-pressure: each partition sends only with fabric credits that arrive on
the ring (see Credits).

A fabric reset loses no TLP that a partition has sent on ``tx``. A TLP that
the top granted before its fabric side entered reset is still put on
``fab_tx``, so ``fab_tx_valid`` can be high up to the third ``clk_fab`` edge
after ``rst_fab_n`` is first sampled low. From the fourth edge until the reset
ends ``fab_tx_valid`` is low, and every TLP that has not reached ``fab_tx``
waits in the top and is offered after the reset, with the epoch current then.
The fabric must count every beat on a ``clk_fab`` edge on which a
``fab_tx_valid`` bit is high, whatever the state of its own reset, and must
keep its cumulative received counts and its credit limits through
``rst_fab_n``. A TLP that the fabric took can still be lost inside the fabric.

Die ring (``clk_ring``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - the arriving slot holds a packet
   * - ``ring_in_data``
     - in
     - 64
     - packet
   * - ``ring_out_valid``
     - out
     - 1
     - the departing slot holds a packet
   * - ``ring_out_data``
     - out
     - 64
     - packet

The ring is slotted with one slot per ``clk_ring`` cycle and no
back-pressure. A packet on ``ring_in`` in ring cycle n whose destination is
not ``ring_node_id`` is on ``ring_out`` in cycle n + 2, unchanged. A
packet for this node is taken off and its slot leaves empty, unless a packet
of this node's own is waiting, which then takes that slot. Own packets
(read responses) go only into empty slots, oldest first.

A packet for this node is handled by its kind and unit:

.. list-table::
   :header-rows: 1

   * - kind
     - unit
     - outcome
   * - 1 to 4
     - 0 to 3
     - passed down to ``u_port<unit>``
   * - 1, 2
     - 15
     - taken by the top's registers
   * - 3, 4
     - 15
     - dropped and counted (register 0x0005)
   * - other
     - any
     - dropped and counted
   * - any
     - 4 to 14
     - dropped and counted

Each unit (a partition or the top's registers) answers up to four
configuration reads outstanding to it, in the order received, and at most
four reads are outstanding to one unit from all requesters together. Within that
limit no response is lost, however full the ring is. A read beyond the limit
may be lost, and a lost response of the top's registers is counted in
register 0x0005. A partition's responses are taken with ``ring_up_ready``, a
register of the top that is high while the top has room for the response on
that edge. The top passes them on to the hub one partition at a time, so a
response can wait up to 4 ``clk_ring`` cycles inside the top. A
response of the top's registers enters the queue ahead of a partition's
response that arrives in the same cycle. The hub sets [51:48] of a
partition's response to that partition's number.

Ring packet (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - destination node
   * - [55:52]
     - kind: 1 configuration write, 2 configuration read, 3 read response, 4 credit return; others are dropped and counted
   * - [51:48]
     - unit: 0 to 3 partition ``n``, 15 the top; others are dropped and counted
   * - [47:32]
     - register address (kinds 1 to 3)
   * - [31:0]
     - write data (kind 1), read data (kind 3)
   * - [31:24]
     - source node, to which the response goes (kind 2)

Credit-return packet (kind 4, unit = partition):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:46]
     - pool: 0 posted, 1 UIO request; others dropped
   * - [45:34]
     - credit limit, cumulative beats modulo 4096
   * - [33:22]
     - beats received by the fabric, cumulative modulo 4096
   * - [21:0]
     - reserved

A read response has the requester as destination, the responding unit in
[51:48] and the register address in [47:32]. A read of an address that does
not exist returns 0; a write to it is ignored.

Partition ports (``tatoosh_port``)
----------------------------------

All are on ``clk_core`` except the ring links (``clk_ring``) and scan.
``clk_ring`` of the partition is made inside it from ``clk_core`` and
``div_sync``. Every input is registered before use and every output comes
from a register, except ``tx_ready``, ``tl_cpl_ready`` and
``ring_up_ready``, which act on the edge on which they are sampled.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock (``clk_scan`` in shift)
   * - ``rst_core_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``rst_ring_n``
     - in
     - 1
     - synchronous ring reset from the top, active low, timed on ``clk_ring``
   * - ``div_sync``
     - in
     - 1
     - registered strobe from the top
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the partition's own chains

Transaction layer, requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tl_req_valid``
     - in
     - 1
     - beat present
   * - ``tl_req_ready``
     - out
     - 1
     - high whenever the partition is out of reset
   * - ``tl_req_sop``, ``tl_req_eop``
     - in
     - 1 each
     - first and last beat of a TLP
   * - ``tl_req_hdr``
     - in
     - 128
     - request header, valid with ``sop``
   * - ``tl_req_data``
     - in
     - 512
     - write data beat, byte ``b`` of the beat in bits ``[8b +: 8]``
   * - ``tl_req_credit_posted``
     - out
     - 1
     - pulse: one posted credit returned
   * - ``tl_req_credit_uio``
     - out
     - 1
     - pulse: one UIO request credit returned

One credit is one beat of queue space. A posted write of n beats needs n
posted credits, a UIO write of n beats n UIO credits, a UIO read one UIO
credit. The transaction layer presents a TLP only when it holds the credits
for all of its beats, and it shares ``rst_core_n``: it drops its credit count
when the core reset is asserted. After the core reset ends the partition
grants its initial credits, one pulse of each pool a cycle: 12 posted
(``TL_POSTED_CREDITS``) and 8 UIO (``TL_UIO_CREDITS``). A credit is returned
when its beat leaves the queue towards the top. A TLP of reserved type 3 is
presented with posted credits, one a beat. It is counted once (register
0x0004), and one posted credit is returned for each of its beats. Posted and
UIO TLPs wait in
separate queues, so a UIO TLP waiting for a tag, a fabric credit,
completion space or the epoch hold never delays a posted write.

The beats of a TLP may have idle cycles between them. Two outstanding UIO
requests with the same requester ID and tag are allowed, and each has its
own port tag.

Request header (128 bits, on ``tl_req_hdr``, ``tx_hdr`` and ``fab_tx_hdr``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - type: 0 posted write, 1 UIO write, 2 UIO read, 3 reserved (dropped and counted, its credits returned)
   * - [4:2]
     - attributes and traffic class, carried through
   * - [17:5]
     - length in bytes, 1 to 4096 (a write at most 128)
   * - [27:18]
     - tag; on the fabric side of a UIO request, ``{2'b00, port tag}``
   * - [43:28]
     - requester ID
   * - [45:44]
     - source partition, set by the top on ``fab_tx_hdr``, ignored on ``tl_req_hdr``
   * - [47:46]
     - epoch, set by the top on ``fab_tx_hdr`` of a UIO request, ignored on ``tl_req_hdr``
   * - [48]
     - first beat of the TLP (``tx_hdr`` and ``fab_tx_hdr``), ignored on ``tl_req_hdr``
   * - [49]
     - last beat of the TLP (``tx_hdr`` and ``fab_tx_hdr``), ignored on ``tl_req_hdr``
   * - [63:50]
     - reserved
   * - [127:64]
     - address

A write has ``ceil(length/64)`` data beats, its first byte in byte 0 of the
first beat. Bytes past a write's length are free, on ``fab_tx`` too. A read
is one beat whose data is ignored.

Transaction layer, completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tl_cpl_valid``
     - out
     - 1
     - beat present
   * - ``tl_cpl_ready``
     - in
     - 1
     - link takes the beat
   * - ``tl_cpl_hdr_valid``
     - out
     - H
     - header slot holds a completion header
   * - ``tl_cpl_hdr``
     - out
     - H x 96
     - restored completion headers
   * - ``tl_cpl_data_valid``
     - out
     - 1
     - the beat carries data
   * - ``tl_cpl_data_sop``, ``tl_cpl_data_eop``
     - out
     - 1 each
     - first and last data beat of a completion; on ``sop`` slot 0 is that completion's header
   * - ``tl_cpl_data``
     - out
     - 512
     - data beat

A data completion of L bytes has ``max(1, ceil(L/64))`` beats. Bytes 0 to 63 of its
line go in the first beat and bytes 64 to 127 in the second. A beat carries
data of at most one completion. Header slots that are not the data's carry
header-only completions. Completions of one tag bank (port tag bits [1:0])
leave in the order in which they arrived from the fabric (beats in order,
then slots in ascending order), which also keeps the order of each port tag.
Completions of different banks leave in any order. A beat carries at most
one header of each bank. The two beats of a data completion are consecutive
link beats, and the valid header slots of a beat are contiguous from slot 0.
On a ``sop`` beat the header-only completions take
the slots after the data header, in ascending bank order. Banks whose next
completion carries data take turns for the data beats. A data completion
leaves only once both half lines of its slot have arrived, even when it is
one beat long.

Restored completion header (96 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - requester ID of the request
   * - [25:16]
     - tag of the request
   * - [28:26]
     - status, as received
   * - [41:29]
     - byte count: the request's length less the bytes counted before this completion
   * - [48:42]
     - lower address: bits [6:0] of the request's address plus the bytes counted before this completion
   * - [56:49]
     - length field of the fabric header, unchanged
   * - [59:57]
     - attributes of the request
   * - [60]
     - has data
   * - [95:61]
     - reserved

Partition links to the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cpl_hdr_valid``
     - in
     - H
     - lane holds a dispatched completion header
   * - ``cpl_hdr``
     - in
     - H x 24
     - dispatched header (format below)
   * - ``cpl_credit``
     - out
     - 4
     - pulse for tag bank ``b``: one header left that bank's queue
   * - ``xb_valid``
     - in
     - 1
     - a half line arrives
   * - ``xb_slot``
     - in
     - 4
     - egress slot of the line
   * - ``xb_half``
     - in
     - 1
     - 0 for bytes 0 to 63, 1 for bytes 64 to 127
   * - ``xb_data``
     - in
     - 512
     - half-line data
   * - ``xb_slot_release``
     - out
     - 16
     - pulse for slot ``s``: the slot is free again
   * - ``tx_valid``
     - out
     - 1
     - request beat to the fabric
   * - ``tx_ready``
     - in
     - 1
     - the top takes the beat
   * - ``tx_hdr``
     - out
     - 128
     - request header, retagged for a UIO request, with first and last flags
   * - ``tx_data``
     - out
     - 512
     - data beat
   * - ``tx_uio_hold``
     - in
     - 1
     - epoch hold, no UIO request is sent while it is high
   * - ``ring_dn_valid``, ``ring_dn_data``
     - in
     - 1, 64
     - ring packet for this partition (``clk_ring``)
   * - ``ring_up_valid``, ``ring_up_data``
     - out
     - 1, 64
     - packet from this partition (``clk_ring``)
   * - ``ring_up_ready``
     - in
     - 1
     - the top takes the packet (``clk_ring``)

Dispatched header (24 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - port tag
   * - [10:8]
     - status
   * - [18:11]
     - length in bytes, 0 to 128
   * - [19]
     - has data
   * - [23:20]
     - egress slot, meaningful with has data

The top dispatches the headers of one partition in arrival order. In one
cycle the valid lanes, taken in ascending order, hold headers in arrival
order, and there can be gaps between them. A header taken straight from the
fabric uses the lane of its slot within the half (slot s of half h on lane
s - hH). Headers that waited in the top's dispatch queue are packed from lane
0. At most one lane of a partition carries a data completion in a cycle. The
top dispatches a data completion only with an egress slot of that partition
that is free, so ``xb`` never waits: the two half lines of the slot follow
after the header, in any order, within the latency budget below.

The partition returns ``cpl_credit`` when a header leaves its bank queue.
``xb_slot_release`` is driven from the edge on which the slot's last beat
enters the ``tl_cpl_*`` output registers, so the pulse and that beat are
first presented in the same cycle. The slot of a dropped data completion is
released only after both of its half lines have arrived.

The partition's ``tx`` holds its beat while ``tx_ready`` is low, and the two
beats of a TLP are presented in consecutive accepted transfers. The top
drives ``tx_ready`` from a register, and a high ``tx_ready`` promises room
for the beat transferred on that edge and for one more on the next edge.
The partition drives [47:44] of ``tx_hdr`` as 0.

On ``ring_up_data`` a read response carries unit [51:48] = 0, which the hub
replaces. The partition holds at least four read responses that wait for
``ring_up_ready``. Of the packets on
``ring_dn_data`` the partition takes kinds 1, 2 and 4 (pools 0 and 1). Other
kinds and credit packets of pool 2 or 3 are dropped and not counted.

Operation
---------

Requests
~~~~~~~~

A posted write is queued whole and sent when the partition holds fabric
posted credits for all its beats. A UIO request is queued whole and sent when
the partition has a free port tag, fabric UIO credits for all its beats and,
for a read, free lines in its UIO completion pool for every 128-byte block
that the read touches, ``((addr[6:0] + length - 1) >> 7) + 1``. Sending it
takes the tag, the credits and the lines, writes the tag-table entry and
replaces the tag field with the port tag. Port tags are taken round-robin
over the tag banks that can allocate in that cycle. A bank is passed over
while it has no free tag, while its table write port is busy with a count
write-back, and for two cycles after it gave a tag, so two tags of one bank
are never given in consecutive cycles while another bank can give one. The two queues take turns when both can send. The
fabric credits of a two-beat TLP are checked and taken at its first beat.

Completions
~~~~~~~~~~~

The top takes one half beat per ``clk_core`` cycle. It drops a completion of
an old epoch before it takes a line and returns its header credit. Headers
that arrive while the core is in reset, or in the ``clk_fab`` cycle in which
the epoch advances, are dropped the same way, but only old-epoch drops are
counted (register 0x0002). It writes
a data completion's line into a free line of the shared buffer, dispatches
the header to the partition named in the header, and pushes the line to the
partition's egress slot as soon as the slot was given. The line is free again
once both halves are read. A data completion that finds no free line is
dropped and counted, and its header credit is returned. The header credits
bound the lines in use to 4 x (16 + 32) = 192, so only a fabric that sends
without credits can find the buffer full.

In the partition each header goes into the queue of its tag bank. Each bank
runs one pipeline that takes one header a cycle, reads the tag's entry, adds
the completion's bytes to the received byte count and restores the header. A
completion is a stray, which is dropped and counted (with its line and slot
released), when its tag is not in use or when its bytes would take the
received count past the request's length. A tag is released when its count
reaches the request's length or when a completion with a status other than 0
arrives for it (the error completion is passed to the link). At the release
the lines that the read reserved and that no data completion used go back to
the pool. A line that a data completion used goes back to the pool when its
slot is released, and a waiting read can take it from the second cycle after
the ``xb_slot_release`` pulse. A released tag is not taken again while any
bank queue or pipeline still holds a header of it.

- A UIO write expects one header-only completion. Its tag is released by the
  first completion, whose restored byte count is the request's length. A
  completion with data for a write tag is a stray.
- The stray test comes first: an error completion that would take the count
  past the length is a stray, dropped and counted, and does not release the
  tag. A stray changes neither the count nor the tag's state.
- A completion without data (has-data clear, or cleared on arrival) counts 0
  bytes in the byte count and in the stray test, whatever its length field,
  so a header-only completion of a read changes no count. A data completion
  counts its length field. A data completion of 0 bytes uses no line.

Latency
~~~~~~~

Edge 0 is the ``clk_fab`` edge that captures a fabric beat. Without
contention the last link beat of the second half's line is in the
``tl_cpl_*`` output registers no later than ``clk_core`` edge 16. The top
drives ``cpl_*`` and ``xb_*`` of that line from its registers no later than
edge 9, the partition captures them at edge 10 at the latest and drives the
last link beat no later than edge 16. Seen from the partition's ports, the
first link beat of a data completion is in the output registers no later
than 5 edges after the later of its header and its second half line was
captured, and the second beat one edge after that, while ``tl_cpl_ready`` is
high.

On the request side at least 5 ``clk_core`` cycles pass from the edge on
which a ``tx`` beat is accepted to the ``clk_fab`` edge that puts it on
``fab_tx``.

Credits
~~~~~~~

Fabric transmit credits arrive as credit-return packets, which carry the
cumulative limit and the fabric's cumulative count of beats received for one
pool of one partition. The partition keeps the cumulative count of beats it
has sent. It may send while the limit exceeds its count (modulo 4096). A lost
or repeated packet corrupts no pool. The fabric side must send each pool's
packet at least every 32 ``clk_ring`` cycles and within 8 ``clk_ring``
cycles after a ring reset ends, and must count a beat as received within 8
``clk_ring`` cycles of its ``fab_tx`` beat. The counts in a packet must be
at most 27 ``clk_ring`` cycles old at the edge on which ``ring_in`` samples
the packet. A packet sampled on edge E then includes every beat put on
``fab_tx`` 35 ``clk_ring`` cycles or more before E.

After a core reset the partition's sent count is unknown. For 128
``clk_core`` cycles (32 ``clk_ring`` cycles) after the core reset ends inside
the partition it ignores credit packets and sends nothing to the fabric. It
then loads its sent count of each pool from the received count of the first
packet of that pool that arrives, and sends again. Only a credit packet that
arrives on the ring loads or changes the count or limit of a pool. A ring
reset alone changes neither, at any time, so a partition that has had no
packet of a pool since its quiet time ended sends nothing on that pool until
one arrives, whatever ring resets come between.

Header credits for the fabric are kept in the top's ``clk_fab`` domain,
which counts the headers of each pool held inside (taken and not yet
released or dropped). A credit is returned when the partition's bank queue
releases the header, when the top drops the header (old epoch, no free line,
core in reset, epoch advance), and, for every header still held inside, when
a core reset is asserted. Those are returned in the first ``clk_fab`` cycle
that sees the core reset, as one count of each pool on ``fab_rx_credit``.

The fabric holds no header credit after ``rst_fab_n``, at power-up too. In
the ``clk_fab`` cycle that ends on the third ``clk_fab`` edge after
``rst_fab_n`` is first sampled high, the top returns for each pool
``BANK_QUEUE_DEPTH`` (8) less its headers still inside, so the credits of the
fabric and the headers inside never exceed 8 a pool. A fabric reset keeps
the count of headers inside. Those headers go on to the link in bank order,
and each returns its credit when its bank queue releases it, some
``clk_fab`` cycles later. A header on ``fab_rx`` up to the first ``clk_fab``
edge after ``rst_fab_n`` is first sampled low is taken as usual, and one on a
later edge of the reset is lost with the fabric's traffic.

Resets
------

Each functional domain has its own asynchronous active-low pin. The top
synchronizes each pin into its domain (two registers) and distributes the
core and ring resets to the partitions through one further register, so
every copy of a domain leaves reset on the same edge. All logic uses
synchronous resets. Dividers never reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what becomes of traffic in flight
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - partition queues, tag table use, tag free list, pools, egress, the partitions' status counts, the top's landing, line free list, no-line count, dispatch and crossbar, the core side of both gearboxes
     - requests not yet offered to the fabric side are dropped, and a TLP already offered goes out whole. The epoch advances by one, so completions of earlier requests are dropped on arrival. Header credits held inside are returned. Fabric transmit credits are reloaded as under Credits
   * - ``rst_fab_n``
     - 16 ``clk_fab`` cycles
     - the fabric side of both gearboxes but the count of headers held inside, the epoch (to 0) and its counts, the old-epoch count
     - the fabric drops its traffic in flight too. Headers held inside go on to the link, and their room is returned as header credits after the reset (see Credits). A TLP sent on ``tx`` is not lost in the top (see Fabric, transmit side). Tags of requests whose completions were lost stay in use until the next core reset, which is the stated recovery
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - ring hub, ring nodes, scratch registers of both levels and the top's ring-drop count (register 0x0005)
     - ring packets in flight are lost. Credit packets recover by repetition (see Credits). A configuration read in flight gets no response

A reset pin stays high for at least its minimum low time before it is
asserted again. A reset alone leaves the other domains running. While its reset is asserted a
port accepts nothing (``tl_req_ready`` low, no credit pulses, no ``valid``),
but for the fabric side's exceptions under Conventions.
An access in the first cycle after a reset ends is taken normally.

Epoch
~~~~~

Every UIO request sent to the fabric carries the 2-bit epoch, kept in the
top's ``clk_fab`` domain and advanced when a core reset ends. When the core
reset ends while ``rst_fab_n`` is still asserted, the epoch stays 0. The top counts
the requests outstanding in each epoch (sent, less last completions
received). After the epoch advances, UIO requests are held until the new
epoch has no request outstanding, so an epoch value is reused only when no
completion of its earlier use can still arrive (assuming every request is
answered).

- A UIO request sent to the fabric counts against the current epoch.
- Every last completion that arrives takes one off the count of its own
  epoch, dropped ones included, and a count never goes below 0.
- The hold starts at the epoch advance if the new epoch's count is not 0,
  and ends when that count reaches 0.
- While the hold is high every arriving completion is dropped as one of an
  old epoch, whatever its epoch field. Its header credit is returned, it is
  counted in register 0x0002, and a last completion still takes one off the
  count of its epoch.
- A UIO request is offered to the lanes only if the hold was low in the
  ``clk_fab`` cycle before the offer. It carries in [47:46] the epoch of the
  ``clk_fab`` cycle that ends with the edge on which it is put on
  ``fab_tx``. A posted write carries [47:46] = 0.

No request of the new epoch is sent while the hold is high, which is why a
completion that arrives then can only be left over from the earlier use of
the epoch value.

The hold is applied in the partitions. The top passes it to each partition
on ``tx_uio_hold`` through one ``clk_fab`` register and one ``clk_core``
register, and the partition registers it again. While its copy is high the
partition grants no UIO request, as if a fabric UIO credit were missing, and
its posted writes keep going. The hold rises only when a core reset ends, when the partition's
queues are empty and the credit quiet time (128 ``clk_core`` cycles) keeps it
from sending, so the partition sees the hold before it can send a UIO
request. The hold therefore never stops a TLP in the top's transmit
gearbox, and posted writes never wait behind a held UIO request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two completions of one tag back to back, or with other tags or idle cycles between
     - both go through the tag's bank pipeline in arrival order; the second sees the count written by the first (forwarding over every stage between read and write)
   * - several headers of one bank in one cycle
     - all enter that bank's queue in lane order, one leaves a cycle
   * - a line write and a half-line read in one bank group
     - the write goes first, the read waits
   * - two partitions wanting one bank
     - one waits; the order between partitions is free
   * - tag release and a new request in the same cycle
     - the new request may get the released tag only from the next cycle on, and only once no queue or pipeline holds a header of it
   * - the last completion of a read and the return of its unused lines
     - lines return to the pool two cycles after the release; a request waiting for lines may take them from then on
   * - a credit packet and a send of the same pool in one cycle
     - the send is judged against the limit before the packet
   * - a read response and a passing packet for one ring slot
     - the passing packet keeps the slot; the response waits for an empty one
   * - a core reset during a two-beat TLP to the fabric
     - either the whole TLP reaches the fabric or none of it
   * - a core reset while a half beat crosses from ``clk_fab`` to ``clk_core``
     - the half is dropped and its header credits are returned
   * - a ring reset during a packet between hub and partition
     - the packet is lost
   * - a UIO request held by the epoch and posted writes behind it on one partition
     - the UIO request waits in the partition's queue and the posted writes are sent
   * - a configuration write and a later read of the same register
     - the read returns the written value

Configuration registers
-----------------------

Registers are 32 bits, reached by ring packets of unit 0 to 3 (partition) or
15 (top). Status counters saturate at their maximum. Each register belongs to
the domain given in the table and takes its reset value on that domain's
reset. A read of a register while its own domain is in reset returns the
value before the reset or the reset value. A write to a read-only register
is ignored.

.. list-table::
   :header-rows: 1

   * - unit
     - address
     - access
     - domain
     - meaning
   * - partition
     - 0x0000
     - read/write
     - ring
     - scratch, reset 0
   * - partition
     - 0x0001
     - read
     - core
     - stray completions dropped
   * - partition
     - 0x0002
     - read
     - core
     - port tags in use
   * - partition
     - 0x0003
     - read
     - core
     - free lines in the UIO completion pool, 240 after reset
   * - partition
     - 0x0004
     - read
     - core
     - requests of reserved type dropped
   * - partition
     - 0x0005
     - read
     - core
     - error completions passed on (status other than 0)
   * - top
     - 0x0000
     - read/write
     - ring
     - scratch, reset 0
   * - top
     - 0x0001
     - read
     - fabric
     - current epoch
   * - top
     - 0x0002
     - read
     - fabric
     - completions of an old epoch dropped
   * - top
     - 0x0003
     - read
     - core
     - free lines of the shared buffer, 1,024 after reset
   * - top
     - 0x0004
     - read
     - core
     - data completions dropped for want of a line
   * - top
     - 0x0005
     - read
     - ring
     - ring packets dropped (unknown kind or unit) and responses of the top's registers lost to a full response queue
