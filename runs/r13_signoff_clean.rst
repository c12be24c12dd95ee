r13: make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 90bd044 with an empty build
folder: every stage from synthesis to GDS, the hand-off views, ``signoff run
signoff/amble_dlm.toml --record`` in both modes at the three corners, and
the project's own scripts. It took 2 h 35 min on 8 threads.

Stage times (s): synthesis 89, floorplan to grid 15, global placement 235,
scan chains 1, repair 48, clock tree 124, shift 70, global route 144,
detailed route with antenna rounds 2,625, ECO 2,746, final, GDS and views 45.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, slow / fast (ns)
     - other
   * - clock tree, after repair
     - -0.030
     - +0.056 / +0.027
     - insertion 2.742 ns on placement parasitics (r12)
   * - global route, after repair
     - -0.099 (TNS -0.213)
     - +0.029 / -0.015
     - overflow 0
   * - detailed route, extracted
     - -0.631 (TNS -21.95)
     - -0.144 / -0.109
     - 0 router violations
   * - ECO, on the old wires
     - +0.006
     - +0.032 (hold repaired)
     - 36 cells sized up, 22 design buffers, 50 hold buffers
   * - ECO, after the full reroute
     - -0.640 (TNS -6.99)
     - +0.097 / -0.014
     - 0 router violations

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed (among them equiv, rtl, gatesim, lvs, ir,
grid, crossings, power, bench, coverage, mutants, sdc, macros); failed
routing, antenna, drc, slack, clocks and record; electrical open.

- slack: func setup -0.640 ns on 45 endpoints (TNS -6.99 ns). The worst 20
  are ``access_read_data`` flops at the end of the register bank's read
  multiplexer, timed by the 7.27 ns ``set_max_delay`` from the ``clk_reg``
  address register; the address fans out through a chain of small buffers
  (one ``sg13g2_buf_1`` drives 148 fF). These paths had +0.40 ns at global
  route and lost 1 ns in detailed routing. The rest are ``clk_core`` paths
  down to -0.133 ns. Hold: func fast -0.014 ns (1 endpoint), shift -0.111
  ns slow (1 endpoint, ``reg_ack`` into a scan input of the loop).
- clocks: the shift-mode port skew of the register-port flops and the
  shift-mode removal misses of r09 are gone, since the clock mux taps the
  tree at the mean arrival. Clock pin slew at typical: 187 ps against 150 at
  ``south_enable`` (2 pins).
- drc and routing: 64,133 Metal2, 9,201 Metal3 and 2,912 Metal4
  minimum-area shapes and 4 spacing notches. The ECO extracted parasitics
  after its detailed route and wrote the database afterwards, and
  extraction drops the router's minimum-area patches. Fixed in 26c510e.
- electrical: 33 clock nets over the fanout limit (the ECO moved the loads
  past the seventh of a 33-load net behind one buffer, which then drove 25),
  44 ports without a buffer (the repairs after placement remove buffers),
  ``u_acc`` address slew 0.63 against 0.60 ns, two capacitance pins just
  over. Fixed or addressed in 26c510e.
- antenna and record failed only on pending rows that nothing fails under
  any more.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - clock insertion, slow corner, extracted
     - pass, 2.698 ns at ``u_back.u_tilt_fit.piece_shift[1]`` (SRAM pins
       1.853 to 2.598 ns), limit 2.7
   * - flops behind clock gates
     - pass, 98.7%
   * - utilization
     - 54.00% at the floorplan, 60.11% final (74,697 cells)
   * - scan flush, final netlist
     - pass, 7,038 flops in 8 chains
   * - four-state reset simulation
     - pass
   * - TopMetal2 spacing, final GDS
     - pass, no TopMetal2 shape
   * - power, final netlist with extracted parasitics, typical corner
     - idle 8.1% (2.303 of 28.569 mW), pass; half rate 62.0% (17.702 of
       28.569 mW), fail against 60%

The half-rate ratio was 55.0% on the synthesized netlist (r08 era) and
56.6% without inferred gates (r10); the clock tree adds power that does not
fall with the sample rate. The power report of the half-rate case gives the
clock network 10.0 of 19.4 mW (51%), against 14.7 of 34.9 mW at full load:
the root, the band trees and the balancing buffers (``sg13g2_buf_16``) run
whenever a band gate is open. Not yet addressed.

Sign-off's own power run gave 27.93 mW for the workload at the typical
corner. ``runs/signoff.csv`` holds the 16 recorded figures of this run.
