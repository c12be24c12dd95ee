r14: sign-off after the ECO fixes
=================================

The checkout of r13 was brought to commit 70a371a, which changes only the
ECO stage (``flow/eco.tcl`` and its settings), and ``make signoff`` ran
again in it. Since every stage is redone when the content of its inputs
changes, synthesis to detailed route were taken from r13 unchanged, and the
ECO, final database, GDS, views, the sign-off command (both modes, three
corners, ``--record``) and the own scripts ran anew. ECO 46 min, sign-off
44 min.

What the ECO does differently from r13
--------------------------------------

- The database is written before the last extraction, so the router's
  minimum-area patches stay in it (r13 lost 76,250 of them).
- Clock nets over the fanout limit are split in groups of eight, each
  group behind a buffer at its centre (r13 put everything past the seventh
  load behind one buffer).
- ``buffer_ports`` puts a buffer on every port again: 26 inputs and 61
  outputs had lost theirs in the timing repairs after placement.
- Scan links are repaired for hold with ``test_mode`` set, so the register
  domain runs on ``clk_core`` as in shift (the r13 shift hold miss was a
  link from ``reg_ack``).
- Setup is repaired with 0.1 ns of margin.

ECO log: before the repair -0.631 ns setup (TNS -21.95); after the repair
on the old wires +0.104 ns (49 cells sized up, 22 design buffers, 79 hold
buffers); after the full reroute -0.618 ns (TNS -5.99), hold +0.053 ns
slow, -0.029 ns fast on the ECO's own extraction.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, among them drc, routing, lvs, equiv,
rtl, gatesim, ir, crossings, power, bench, coverage and mutants; slack,
clocks and electrical failed on the items below, and antenna and record
only on pending rows of r09 that nothing fails under any more.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, slow
     - -0.618 ns on 20 endpoints (TNS -5.99), all ``access_read_data``
   * - hold, func and shift, fast
     - -0.006 ns on 2 endpoints, ``smp_i[9]`` into its capture flop
   * - clock pin slew, typical
     - 253.6 ps against 150 on 4 sample-capture flops
   * - capacitance, slow
     - ``hist_read_data[14]`` 307.8 fF against 300, ``u_dly2`` data
       output 65.6 fF against 64
   * - DRC, routing
     - 0
   * - port buffers, fanout, slew
     - pass

The setup misses are the register bank's read multiplexer under the
7.27 ns crossing budget from the ``clk_reg`` address register. The address
reaches the 64 entries through ``fanout`` buffers of the smallest size
(``sg13g2_buf_1``) that drive up to 152 fF once routed; the paths had
+0.40 ns at global route. The repair on the old wires did not reach them,
and the full reroute gives the same wires back. Sizing that fan-out tree
before detailed routing (a capacitance margin in the global-route repair)
or a second repair after the reroute are the next steps; neither was run.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - clock insertion, slow corner, extracted
     - pass, 2.626 ns, limit 2.7
   * - flops behind clock gates
     - pass, 98.7%
   * - utilization
     - 54.00% at the floorplan, 60.25% final (74,899 cells)
   * - scan flush, final netlist
     - pass
   * - four-state reset simulation
     - pass
   * - TopMetal2 spacing, final GDS
     - pass, no TopMetal2 shape
   * - power, final netlist with extracted parasitics, typical corner
     - idle 8.1% (2.351 of 28.961 mW), pass; half rate 61.9% (17.934 of
       28.961 mW), fail against 60%; the clock network takes 10.2 of
       19.7 mW at half rate and 15.0 of 35.2 mW at full load

Sign-off's power run gave 28.26 mW for the workload at the typical corner.
``runs/signoff.csv`` holds the recorded figures of this run.
