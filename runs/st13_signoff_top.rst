S-T13: the top's whole sign-off run
===================================

``signoff run signoff/tatoosh.toml -j 3 --record`` on layout T13 (flow of
commit c4bfdbd, RTL of commit af95464, partition views of layout R3), with
the configuration and pending list of commit c4bfdbd. It was started at
18:04 and stopped after 90 minutes in drc; then the checks that had not
reported ran on their own as S-T13b (``signoff run signoff/tatoosh.toml
--only structure,crossings,macros,routing,power,ir,lvs,clocks,constrained,
sdc,exceptions,mutants,levels -j 6``, out ``build/signoff/tatoosh_rest``),
with the structure allow-lists of commit 46b560e. Neither is a sign-off.

Why drc was stopped
-------------------

Sign-off checks the deck on a fifth of the die's 10 um windows: 929 for the
top. They ran at about 1.2 windows a minute on each of the two cores that
the run gave them; 148 were done after an hour, so the check alone would
have taken about six and a half hours. The run was stopped there and drc
stays open; ``signoff help closing`` advises leaving drc out of a top's run
until the rest passes.

What S-T13 reported
-------------------

.. code-block:: text

   PASS  lock size design bench coverage
   FAIL  antenna equiv placement rtl gatesim parasitics corners grid
         each: "nothing fails under the pending row tatoosh:CHECK: remove the row"
   OPEN  structure   56 constant outputs and 222 unread inputs not listed under [[allow]]
   OPEN  electrical  slew/func/SS and slew/scan/SS: 2062 pins over; worst
                     u_port_slice0.tx_data_q[288]$_DFF_P_/SE 0.4708 ns (at most 0.32)
                     port_buffers: 5644 ports meet logic with no buffer or pad between
   OPEN  slack       setup/func/SS: -0.0859 ns, uio_hold to g_part[2].ready_q; 25 of 117963 endpoints
                     hold/func/SS -0.0266, TT -0.0314, FF -0.0361 ns: tl1_req_hdr[34] to u_port1
                     hold/scan/SS -0.1945, TT -0.1368, FF -0.1081 ns: rst_core_n to its synchronizer

Every check that failed only on a pending row passed its own items; those
rows were written before the top had a routed layout and are removed. The
structure misses are the reserved bits of the fabric headers (bits [63:50]
of each transmit lane, bits [63:37] of each receive slot, and the has-data
bit of the slots that may not carry data), now listed under ``[[allow]]``
with the interface note as their reason; S-T13b's structure check passed
its items with them.

Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS / TT / FF
   * - func
     - -0.0859 (25 endpoints)
     - -0.0266 / -0.0314 / -0.0361
   * - scan
     - met
     - -0.1945 / -0.1368 / -0.1081

The functional hold misses are the transaction-layer inputs that pass
straight through the top into ``u_port1``; the scan-mode ones are input
ports counted from the mean arrival of ``clk_scan`` with no least delay,
which the flow does not repair (``t13_own_checks.rst``).

S-T13b
------

.. code-block:: text

   OPEN  mutants     all: 83.333 % (at least 85), 25 of 30 caught; control 18 of 20
   FAIL  crossings   3 of 4 items passed: only "nothing fails under the pending row
                     tatoosh:crossings: remove the row" (row removed)

When this record was written (21:06, 84 minutes in), S-T13b had reported
structure, mutants and crossings; macros, routing, power, ir, lvs, clocks,
constrained, sdc, exceptions and levels had not reported, and their pending
rows say so.

The survivors are those that ``tb/README.rst`` (Mutant survivors) lists.
