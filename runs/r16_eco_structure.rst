r16: ECO structure and an incremental reroute
=============================================

Up to r14 the ECO stage carried fixes that belong to earlier stages: a
buffer behind every slow clock gate output and the split of clock nets over
the fanout limit (clock tree), the port buffers that the repairs after
placement had removed (placement), and it took up every wire and routed the
whole design again. Each fix now sits in its own stage:

.. list-table::
   :header-rows: 1

   * - fix
     - r14
     - now
   * - buffer behind a clock gate whose output edge is slower than 0.3 ns
     - ECO
     - clock tree stage (``CTS_GATE_SLEW``)
   * - clock nets over eight loads split
     - ECO, groups of eight in order of x + y
     - clock tree stage, halved across the longer side of the spread until each group has at most eight
   * - register clock pin slower than 0.18 ns at the slow corner
     - none
     - clock tree stage, a buffer beside it (``CTS_SINK_SLEW``)
   * - port buffers
     - ECO, after the repairs had removed the placement's
     - placement, and no later repair removes a buffer (``-skip_buffer_removal``)
   * - memory outputs with a load more than 150 um from the pin
     - none
     - placement, a buffer at the pin (``MEMORY_OUTPUT_REACH``)
   * - scan-link hold with the register domain on clk_core
     - ECO
     - shift stage on placement parasitics; the ECO repeats it on the extracted wires
   * - slew, capacitance and setup margins
     - ECO only
     - global route (10%, 20%, 0.3 ns) and ECO (10%, 20%, 0.1 ns)

The order of x + y used for the split in r14 grouped loads 600 um apart:
the clock pin of ``u_front.u_smp_in.capture_i[9]`` at the west edge shared a
split net with flops in the middle of the die, 770 um from its driver, which
gave the 253.6 ps clock slew and the hold miss of r14. On the placed design
of the new flow (the r14 RTL, stopped at global route) the split made 92
buffers on 33 nets, and the worst clock pin slew at the slow corner was
0.278 ns, at the band gates' enable flops, which the builder had hung on a
leaf across the die. The sink buffer step now gives those their own buffer.

Incremental reroute
-------------------

The ECO was written to take up only the wires of nets whose cells are new,
resized or moved, and to clear the guides of every other net, so that the
router keeps those wires. Three tries on the routed database of r14, on
six threads:

.. list-table::
   :header-rows: 1

   * - try
     - nets routed again
     - result
   * - 40 buffers sized up, their nets only
     - 54 of 73,463
     - 162 violations after the first pass, then between 4 and 18 Metal2
       shorts for 35 passes, each between a rerouted net and a kept wire at
       a neighbouring cell's pin; stopped
   * - the ECO's repair (135 cells), with the nets of every cell within
       3 um of a changed one
     - 1,968
     - stopped in the first pass: ``DRT-1010 Unsupported non-orthogonal
       wire`` on kept nets at memory pins (``net133`` at 14.795, 148.18 um)
   * - as above, with every memory and port net taken up too
     - 4,256
     - 6,225, 455, 329, 39, 27 violations, then 27 for six more passes of
       about 8 minutes each; stopped

The router cannot move a net that has no guide, so a short against a kept
wire stays. The default (``ECO_ROUTE = full``) therefore takes up every
wire and routes the whole design again on its guides, as in r14, and the
stage routes nothing when the repair changed no cell. The incremental mode
stays as a setting for later ECOs; it needs the nets in the first pass's
violations to be taken up with their guides and routed again.

Not done here: no run of the new flow has gone through detailed routing
yet; the figures of the full flow are in the next sign-off run.
