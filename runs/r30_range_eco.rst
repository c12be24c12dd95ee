r30: release 2.1 with shallow input copies, a sizing round and a clock-leaf move
==============================================================================

r29 (``runs/r29_range_eco.rst``) took release 2.1 to two setup endpoints of
the change's own logic (-0.063 ns) and two ``scan_en`` leaves at nine loads.
r30 ran the ECO stage and both repair rounds in the development build on
r23's release 2.0 database, 8 threads, from d55bc17 to 8c13c06, then the
views, the sign-off run and every own script (``make -o
build/flow/final.odb signoff-range``). The RTL and bench patches are r28's.

What changed against r29
------------------------

* New inputs (``eco/range_eco.tcl``, d55bc17): a new input joins a copy
  of its signal at most one release buffer from the signal's own net
  (``RANGE_INPUT_COPY_DEPTH``); r29 had hung ``enable_rise_seen``'s new
  load six release buffers deep. A pin on ``scan_en``'s tree (the new
  flops' scan enable, the joins' selects and scan-enable gates) takes the
  nearest leaf of that tree with room under the fanout limit and leaves an
  overfull one. The first try of r30, with the depth limit on every pin,
  left 36 new flops on ``scan_en``'s own net at 2.65 ns of slew against
  2.51 and was stopped before its route. A second try, which freed only
  scan-enable pins from the depth limit, was stopped in its route once
  r29's sign-off run had shown the two ``scan_en`` leaves at nine loads;
  the third try is the one recorded here.
* The repair before the route takes the change's paths to 0.18 ns
  (``RANGE_SETUP_MARGIN``, 0.1 before): r29's worst change path read
  -0.080 ns on that estimate and -0.585 ns once routed, and release 2.0's
  own endpoints read +0.20 ns or more on it.
* The sizing round (``eco/range_route.tcl``, 248eccb): after sizing, a new
  flop whose inputs still miss setup moves its clock pin to another leaf of
  the same clock source (the same gate or port through buffers) within 80
  um and with room under the fanout limit, where the worse of its input and
  output setup slacks is best; hold down to -0.1 ns at its pins is left to
  the hold repair that follows. On r29's first-round database it moved
  ``result_outside_q`` from ``clknet_5_0__leaf_u_back.u_level_pi.clk_clone3``
  to ``clknet_4_10__leaf_u_back.u_level_pi.clk_clone2`` (-0.063 to +0.060
  ns, hold at its scan input -0.020 ns before the hold repair).
* The first repair round passes up to two routing violations on to the
  second (``RANGE_PASS_VIOLATIONS``, 8c13c06) instead of dropping its
  route. r30's first run of the round was stopped once its antenna round
  had left two Metal2 shorts beside the antenna diode at x 1872 um, y 761
  um (between ``net24149`` and ``net27098``) that three rip-up rounds of
  its session kept; the round was then run again with this change.
* A third repair round (e4bec13) only moves clock pins of new flops that
  still miss setup, judged on the extracted wires, and release 2.1 takes
  its database: the sizing round had read ``result_outside_q`` as met on
  its estimate after sizing, so its clock-pin step found nothing to move,
  and the routed figure was -0.034 ns.

The ECO stage
-------------

From ``build/range/flow/range_eco/range_eco.rpt`` (1,286 s)::

  1695 cells added (41 flops, 2 clock gates), 165 register inputs rewired, 46 registers joined through their scan multiplexer
  scan chains after: 897 896 896 896 896 896 896 896, 128 flops moved across chain boundaries
  77 new inputs moved to a nearer copy of their signal
  placement, repair round 0: setup -2.578 ns, hold -0.189 ns, shift hold -0.189 ns, 50 slew and 3 capacitance misses
  slew miss on _032057_, driven by release cell _231142_: buffered with sg13g2_buf_4
  placement, repair round 1: setup -0.208 ns, hold 0.031 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  placement, after repair: setup 0.199 ns, hold 0.031 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  1814 cells added with the repair's
  nets routed again: 8767 of 76805 (3164 cells beside a changed cell)
  route round 3: 1 violations, 19 nets on them, 0 nets without wires
  release cells moved or resized: 0

On the stage's extraction setup read -0.339 ns (-0.585 in r29), all on the
change's own endpoints (``result_outside_q`` -0.34, ``gain_integral[21]/SCD``
-0.32, then ``tilt_code``, ``eq_tilt`` and the integrators' scan data at
-0.09 to -0.12 ns). The worst path is still the sixteen gates from
``tilt_sum`` to ``result_outside_q``, and its capture clock is 0.41 ns
earlier than its launch (2.050 against 2.457 ns, 0.140 ns of it given back
as reconvergence pessimism).

The repair rounds
-----------------

First round (``range_repair``, sizing and buffering, 1,887 s)::

  1 routing violations left by the ECO stage
  before: setup -0.339 ns, hold -0.059 ns, shift hold -0.059 ns, 1 slew and 1 capacitance misses
  repair: 81 cells added, resized or moved
  nets routed again: 9298 of 76847 (3378 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 2 violations, 22 nets on them, 90 nets without wires
  route round 3: 2 violations, 21 nets on them, 0 nets without wires
  route left 2 violations: the round passes them on to the next, with its routing report
  after: setup -0.092 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

Its ``repair_timing`` had read +0.253 ns. After it, two release 2.0
endpoints came down to the limit: ``u_back.u_alarm_hist.window_level[14]``
(-0.001 ns) and ``u_back.u_tilt_fit.pilot_level[14]`` (+0.01 ns), +0.19 ns
in r29. Their worst path runs through release buffers
(``place19778``, ``place19751``) whose nets the round routed again as
neighbours of changed cells: 0.236 and 0.186 pF now. In release 2.0 the
worst path to ``window_level[14]`` took another branch at +0.376 ns.

Sizing round (``range_repair2``, 1,074 s)::

  2 routing violations left by the ECO stage
  before: setup -0.092 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  repair: 16 cells added, resized or moved
  no violation lies on a new cell: their nets and the nets around them are routed again first
  nets routed again: 2676 of 76853 (117 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 0 violations, 0 nets on them, 135 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  after: setup -0.034 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

Its fresh session cleared the diode's two shorts in its first pass, as in
r28. Left: ``result_outside_q`` -0.03 ns, then the two release endpoints
at +0.01 ns.

Clock-pin round (``range_repair3``)::

  0 routing violations left by the ECO stage
  before: setup -0.034 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  u_back.u_level_pi.u_range.result_outside_q$_DFFE_PN0P_: clock pin moved from clknet_5_0__leaf_u_back.u_level_pi.clk_clone3 to clknet_4_10__leaf_u_back.u_level_pi.clk_clone2, worse setup slack of its pins -0.034 to 0.212 ns
  repair: 2 cells added, resized or moved
  nets routed again: 2353 of 76855 (14 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  release cells moved or resized: 0
  after: setup -0.019 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

The move took ``result_outside_q`` off the worst list, and the hold repair
after it added two cells. Setup now misses on a release 2.0 endpoint:
``access_read_data[14]`` at -0.019 ns (+0.24 ns after the sizing round),
from ``u_csr.select_entry_high[4]`` through release 2.0's read multiplexer
and the change's ``u_csr.u_range.range_cell_214`` (a ``sg13g2_buf_1``
that the kept-module synthesis put on the old read data, 0.162 ns) into
the register; ``window_level[14]`` and ``pilot_level[14]`` stand at 0.00
and +0.01 ns. Each round routes every net on the memories and ports again
(2,353 nets in this round, for two added cells and one moved clock pin),
and release 2.0 endpoints that stood at +0.19 to +0.24 ns after one round
stood at -0.02 to +0.01 ns after the next; the repairs may not change
release cells, so they cannot follow them.

Sign-off
--------

``signoff run signoff/amble_dlm_range.toml`` on the third round's database
(views by ``make range-views``), from ``build/range/flow/checks/signoff.log``::

  PASS  electrical   19 of 19 items passed, 142 s
  FAIL  slack        41 of 42 items passed, 146 s
          fail setup/func/slow_1p08V_125C: -0.0187 ns (at least 0), u_csr.select_entry_high[4]$_DFF_P_/Q to access_read_data[14]$_DFFE_PP_/D; 1 of 15082 endpoints miss, by 0.0187 ns in all
  PASS  clocks       13 of 13 items passed, 220 s
  PASS  frozen       5 of 5 items passed, 233 s
  PASS  mutants      2 of 2 items passed, 277 s
  PASS  coverage     3 of 3 items passed, 453 s
  PASS  routing      6 of 6 items passed, 476 s
  PASS  power        4 of 4 items passed, 558 s
  PASS  lvs          13 of 13 items passed, 785 s
  PASS  equiv        6 of 6 items passed, 811 s
  PASS  ir           2 of 2 items passed, 875 s
  PASS  rtl          7 of 7 items passed, 981 s
  PASS  gatesim      24 of 24 items passed, 1098 s
  PASS  drc          3 of 3 items passed, 2050 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL amble_dlm_range (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The other passed checks are lock, design, placement, antenna, structure,
size, grid, bench, parasitics, corners, crossings, constrained,
exceptions, sdc and macros. Figures: hold +0.012704 ns, 1,864 cells added
(bound 1,900), 7,674 nets routed again (bound 12,000; 74,968 for a full
reroute), no release cell removed, resized or moved, power 27.35 mW at the
sign-off's workload.

Own scripts on the same database, as ``make`` ran them: scan flush passes
(eight chains, 7,169 flops, lengths 896 to 897), the reset x-simulation
passes, utilization 54.29% at the floorplan and 61.38% final, clock
insertion passes at 2.668 ns (limit 2.7), gating share 98.7%, idle 9.7%
and half rate 59.5% of full-load standard-cell power, TopMetal2 rule
passes.

Before and after the ECO
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r23)
     - release 2.1 (r30)
   * - setup, slow corner
     - +0.150 ns
     - -0.0187 ns
   * - hold, fast corner
     - +0.0136 ns
     - +0.0127 ns
   * - clock insertion
     - 2.677 ns
     - 2.668 ns
   * - cells
     - 76,010
     - 77,982 (the utilization script's count)
   * - utilization, final
     - 60.64%
     - 61.38%
   * - idle power share
     - 9.6%
     - 9.7%
   * - half-rate power share
     - 59.4%
     - 59.5%
   * - nets routed again
     - 
     - 7,674 of 74,968
   * - runtime
     - 
     - ECO 1,286 s, rounds 1,887, 1,074 and 772 s, views, sign-off run

What the next attempt can take from this
----------------------------------------

* The one endpoint left is a release 2.0 path that carries one cell of the
  change (``u_csr.u_range.range_cell_214``, a ``sg13g2_buf_1``, 0.162 ns).
  The kept-module synthesis put it between the old read data and the
  register because the new registers drive no bit 14: in
  ``build/range/logic/range_logic.tcl`` twelve ``sg13g2_buf`` cells take a
  ``next`` binding straight to a module output. A session on r30's final
  database and its extraction, with no route (a scratch OpenROAD session,
  not committed), put the register's D pin on the buffer's input net: the
  endpoint read +0.123 ns and the design +0.004 ns (``window_level[14]``
  next); ``sg13g2_buf_2`` and ``sg13g2_buf_4`` in the buffer's place read
  -0.021 and -0.025 ns. Leaving a register whose new next state is its
  old one out of the join is the next change to the extraction.
* The release endpoints move by up to 0.25 ns between rounds since every
  round routes again every net on the memories and ports; keeping their
  wires in the later rounds would keep release 2.0's timing as the round
  before left it.
