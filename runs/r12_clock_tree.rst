r12: clock tree rework for the insertion delay
==============================================

Run r10 left the clock insertion delay at 3.65 ns against the limit of
2.7 ns at the slow corner. This run reworked the clock tree stage
(``flow/cts.tcl``) step by step on one placed database, synthesized without
the gates that synthesis infers (``SYNTH_CLOCK_GATES=0``, as r10 proposed).
Each step was judged at the tree stage with ``scripts/clock_insertion.tcl``
(slow corner, placement parasitics, the SDC's on-chip-variation derates,
SRAM clock pins included). The steps were committed as 99821aa and 90bd044.

What the walks over the built trees showed
-------------------------------------------

- Two band gates, which the floorplan stage puts beside the pin, were moved
  by the tree builder to the middle of their bands and hung on a leaf of the
  ``clk_core`` tree, which spans the die for about 70 ungated registers
  (sample capture, register-bank events, gate-enable flops). They received
  the clock 0.72 ns after the pin, and each then drove a long wire from an
  ``sg13g2_slgcp_1``.
- The latency balancer pads every gate's tree to the latest mean arrival of
  any tree (up to 24 ``delaybuf`` cells in a row). Below that mean, the
  sinks of one gate spread by up to 0.27 ns, because placement spreads the
  registers of most units over 600 to 1,400 um: the register-bank control
  gate reached 371 sinks through six buffer levels.
- The clock mux's ``clk_core`` input had a leaf of its own, padded to the
  full latency, so in shift mode the register domain came on top of it
  (2.44 ns from the mean in r09).

Steps and insertion delay
-------------------------

.. list-table::
   :header-rows: 1

   * - step
     - insertion delay (ns)
   * - r10, inferred gates on
     - 3.65 (walk, no derates)
   * - inferred gates off, band gates moved onto the root buffer's net,
       ungated balancing chains trimmed, clock mux tapped
     - 3.061
   * - band gates on a buffer of their own at the pin
     - 2.996
   * - gates copied per group of sinks within 600 um (half perimeter),
       50 copies of 12 gates
     - 2.954
   * - band gates placed back beside the pin, each driving its tree through
       an ``sg13g2_buf_16``
     - 2.749
   * - trimming started from every load of the port's net
     - 2.817 (a removed chain put its load on the port's own net, whose
       driver is outside the block)
   * - trimming never onto the port's net, insertion cap pass at 2.6 ns
     - 2.742

The last step is the tree stage of 90bd044: ``clk_core`` sinks from 1.886 to
2.742 ns, one sink (``bank1_read_data[16]``, under the transform's
bank-read gate) in the top 0.1 ns bucket and 317 between 2.6 and 2.7 ns.
The cap pass removed only one balancing buffer, since the chains above the
other five gates past 2.6 ns also feed other gates. Setup after the tree's
repair was -0.030 ns and hold +0.056 ns (slow) and +0.027 ns (fast). The
clock mux's test input now taps the chain at 1.32 ns, where the register
domain's tree (1.19 ns) lands at ``clk_core``'s mean, and 26 balancing
buffers were taken out of it.

Routed figures come from the sign-off run of the same commit, r13.
