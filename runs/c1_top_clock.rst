C1: the top's clock tree
========================

The top's clock tree was built on its placement (RTL of commit f21d731,
flow scripts of commits ea0d5e3 to 5631fed) in a series of trials, each
read with estimated wires at SS, late derates included. The figures are the
mean or range of the late clock arrival at the registers, from the
``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - ``clk_core`` registers (ps)
     - ``clk_fab`` / ``clk_ring`` (ps)
     - partition pins (ps)
   * - 1
     - spine and H-tree of 32 taps, tree builder below each tap
     - 600 to 1,100
     - 700 / 600 to 750
     - 405
   * - 2
     - tree builder from the root, root cells placed there
     - 750 to 850
     - 800 / 800
     - 470
   * - 3
     - as 2, partition pins on their own trunk, channel head buffer
     - 850 to 950
     - 900 / 850 to 900
     - 508
   * - 4
     - as 3, clock gates copied where their registers spread over 80 um
     - 650 to 750
     - 700 / 700
     - 392
   * - 5
     - as 4, trunk buffers and muxes strong, divider on a local root net,
       means balanced with buffers
     - mean 798
     - 787 / 800
     - 384
   * - 6
     - as 5, leaf clusters of 40 sinks within 60 um, buffers up to x24
     - mean 750
     - 747 / 754
     - 392

What each trial showed:

- Trial 1: behind fixed taps the tree builder does not balance the branches
  behind clock gates, so gated registers came 300 to 500 ps after the
  others.
- Trials 2 and 3: the builder's own tree is 19 to 26 levels deep. The lane
  slots of the gearbox and the request queues each have one clock gate for
  up to 636 registers spread over 400 to 500 um, and the builder delays every
  other register to the end of those gated trees. It also buffered the
  channel wire ahead of the trunk's head buffer and sized the root mux down.
- Trial 4: with the gates copied by location (1,449 copies of 56 gates) the
  gated trees are short. The divider's gate then stood 420 ps ahead of its
  own enable registers, which are leaves of the tree, and failed its gating
  check by 450 ps; the divider's registers now sit on a local net at the
  root.
- Trials 5 and 6: the means of the three clocks were brought within 15 ps of
  each other. The tree itself spans 856 x 428 um from a root at the middle
  of the lower edge; its depth, not its skew, sets the insertion.

The insertion limit of 640 ps for ``clk_core`` is not met by any trial: the
best reached a mean of 750 ps with derates (about 715 ps without). It stays
open in ``signoff/pending`` with its figure from the final layout.
