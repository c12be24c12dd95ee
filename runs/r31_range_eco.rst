r31: both releases from an empty build, release 2.1 without feedthrough buffers
==============================================================================

r30 (``runs/r30_range_eco.rst``) left release 2.1 at -0.0187 ns of setup on
one release 2.0 endpoint, ``access_read_data[14]``, whose path carried a
``sg13g2_buf_1`` of the change. r31 built both releases in a fresh
checkout with an empty build folder, 8 threads, and ran both sign-off
targets with every own script.

What changed against r30
------------------------

* ``eco/range_extract.py`` (a2cfe1e): a register whose new next state is
  its old one keeps its D net. The kept-module synthesis passes
  ``access_read_data_next`` to ``access_read_data_d`` unchanged on the
  twelve bits that no range register drives (10 to 15 and 26 to 31),
  through one feedthrough ``sg13g2_buf_1`` each between the module's
  ports; the extraction follows each rewired output back through buffers
  only, and where it reaches the input bound to the same register's own
  next state it leaves the buffers out and the register as it is. The
  written ``range_logic.tcl`` differs from r30's only by those twelve
  cells and twelve rewires: 1,683 cells lifted (1,695), 153 register
  inputs rewired (165), 46 registers joined through their scan
  multiplexer, 12 left as they are.
* Nothing else: the RTL and bench patches, settings and stage scripts are
  r30's.

How it ran
----------

In a fresh checkout with ``build`` linked to an empty folder: ``make
final`` at d3c4a28 (release 2.0's stages, whose inputs a2cfe1e does not
change), then at a2cfe1e ``make -o build/flow/final.odb range-eco`` and
``make signoff-release`` side by side, then ``make signoff-range``. These
are the targets that ``make signoff`` runs, in three invocations instead
of one. Stage times from the two ``runtimes.txt`` files::

  synth 83 s  floorplan 5 s  macros 2 s  pins 2 s  grid 2 s  global_place 187 s
  scan_chains 2 s  repair 45 s  cts 150 s  shift 67 s  global_route 155 s
  route 1715 s  eco 1624 s  eco2 2050 s  eco3 83 s  final 5 s  gds 9 s  views 30 s
  range synth 82 s  range eco 2063 s  range_repair 1323 s  range_repair2 85 s
  range_repair3 79 s  final 4 s  gds 9 s  views 28 s

A round that finds nothing open copies its input as its output, and the
copy keeps the input's date, older than the round's stamp; each later
``make`` therefore ran such a round again (``eco3`` twice more,
``range_repair2`` and ``range_repair3`` once more, 75 to 97 s each), and
each found nothing open and wrote the same database again.

Release 2.0
-----------

``make signoff-release``, from ``build/flow/checks``::

  SIGNOFF PASS amble_dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  setup_slack_ns 0.150272, hold_slack_ns 0.009401, 76,010 cells
  utilization 54.29% at the floorplan, 60.64% final
  clock_insertion: pass, insertion delay 2.677 ns, limit 2.7 ns
  gating_share: pass, 98.7%; idle 9.6%, half rate 59.4% of full load
  scan flush, reset x-simulation, view check and TopMetal2 rule pass

r23's and r25's figures to the last digit; the release 2.0 rows of
``runs/signoff.csv`` are unchanged.

The ECO stage
-------------

From ``build/range/flow/range_eco/range_eco.rpt`` (2,063 s)::

  1683 cells added (41 flops, 2 clock gates), 153 register inputs rewired, 46 registers joined through their scan multiplexer
  scan chains after: 897 896 896 896 896 896 896 896, 129 flops moved across chain boundaries
  74 new inputs moved to a nearer copy of their signal
  placement, repair round 0: setup -2.630 ns, hold -0.179 ns, shift hold -0.179 ns, 50 slew and 4 capacitance misses
  placement, after repair: setup 0.207 ns, hold 0.016 ns, shift hold 0.012 ns, 0 slew and 0 capacitance misses
  1804 cells added with the repair's
  nets routed again: 8785 of 76795 (3180 cells beside a changed cell)
  antenna round 1
  route round 3: 2 violations, 20 nets on them, 0 nets without wires
  release cells moved or resized: 0

The first repair round
----------------------

From ``build/range/flow/range_repair/range_repair.rpt`` (1,323 s)::

  2 routing violations left by the ECO stage
  before: setup -0.145 ns, hold -0.054 ns, shift hold -0.054 ns, 1 slew and 0 capacitance misses
  repair: 53 cells added, resized or moved
  no violation lies on a new cell: their nets and the nets around them are routed again first
  nets routed again: 3277 of 76833 (307 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 0 violations, 0 nets on them, 66 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  release cells moved or resized: 0
  after: setup 0.176 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

The sizing and clock-pin rounds read the same line as ``before`` and
found nothing open, so release 2.1 is the first round's database.

The read-data registers, read in a session on that database with the first
round's extraction at the slow corner (``report_checks``, a script outside
the repository): ``access_read_data[14]`` +0.387 ns, the twelve bits that
keep their D nets from +0.309 ns (bit 15) to +2.161 ns (bit 27), and the
worst read-data bit ``access_read_data[0]`` +0.265 ns. The worst setup
endpoint of the design is the change's ``result_outside_q`` at +0.18 ns.

Sign-off
--------

``make signoff-range``, from ``build/range/flow/checks/signoff.log``::

  PASS  slack        42 of 42 items passed, 163 s
  PASS  frozen       5 of 5 items passed, 268 s
  PASS  mutants      2 of 2 items passed, 463 s
  PASS  equiv        6 of 6 items passed, 818 s
  PASS  gatesim      24 of 24 items passed, 1131 s
  PASS  drc          3 of 3 items passed, 2059 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS amble_dlm_range: 30 passed; not applicable: rebuilt, levels, faults, record

The other passed checks are lock, design, size, antenna, structure,
placement, bench, grid, parasitics, electrical, corners, crossings,
exceptions, constrained, clocks, sdc, macros, coverage, routing, power,
lvs, ir and rtl. Figures: setup +0.176343 ns and hold +0.012817 ns (fast
corner), 1,842 cells added (bound 1,900), 7,399 nets routed again (bound
12,000), no release cell removed, resized or moved, 97.98% of lines and
96.83% of branches, 27 of 30 and 17 of 20 mutants caught, power 27.35 mW
at the sign-off's workload.

Own scripts on the same database, as ``make`` ran them: scan flush passes
(eight chains, 7,169 flops, lengths 896 to 897), the reset x-simulation
passes, utilization 54.29% at the floorplan and 61.36% final, clock
insertion passes at 2.683 ns (limit 2.7), gating share 98.7%, idle 9.7%
and half rate 59.5% of full-load standard-cell power, TopMetal2 rule
passes.

Before and after the ECO
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r31)
     - release 2.1 (r31)
   * - setup, slow corner
     - +0.150 ns
     - +0.176 ns
   * - hold, fast corner
     - +0.0136 ns
     - +0.0128 ns
   * - clock insertion
     - 2.677 ns
     - 2.683 ns
   * - cells
     - 76,010
     - 77,897 (the utilization script's count)
   * - utilization, final
     - 60.64%
     - 61.36%
   * - idle power share
     - 9.6%
     - 9.7%
   * - half-rate power share
     - 59.4%
     - 59.5%
   * - nets routed again
     - 
     - 7,399
   * - runtime
     - 
     - ECO 2,063 s, first round 1,323 s, two rounds with nothing open, views, sign-off run

What is thin
------------

* Hold +0.0128 ns at the fast corner and clock insertion 2.683 ns against
  2.7 ns, as in release 2.0; half-rate power 59.5% against 60%.
* The result rests on one route: r30's rounds moved release 2.0 endpoints
  by up to 0.25 ns from one round to the next, since each round routes
  every net on the memories and ports again. Here the first round met
  every check and the later rounds did not route.
