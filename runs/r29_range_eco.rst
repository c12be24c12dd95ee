r29: release 2.1 with the integrator limit joined through the scan multiplexer
==============================================================================

r28 (``runs/r28_range_eco.rst``) missed setup by 0.505 ns on release 2.0's
integrator update, since the patch's select stood in front of the
integrator registers' D pins; it also missed the clock insertion limit, the
slew limit of one memory pin and the added-cell goal. r29 ran ``make -o
build/flow/final.odb signoff-range`` in the development build on r23's
release 2.0 database, on 8 threads, at the change that became bd59342, and
then a second, sizing-only repair round of its own (``make -o
build/flow/final.odb -o build/range/flow/6_range_eco.odb -o
build/range/flow/6_range_repair.odb build/range/flow/6_range_repair2.odb``).
The RTL and bench patches are r28's.

What changed
------------

* The join (``eco/range_extract.py``). The RTL instantiates the integrator
  select as a kit multiplexer (``g_gain_select[b].u_select`` and
  ``g_tilt_select[b].u_select`` in ``loop_range``), whose A0 is the
  register's release 2.0 next state, A1 the limited value and S an early
  load. The extraction no longer places that multiplexer in front of the D
  pin: the register keeps its D net, its scan enable takes ``scan_en`` OR
  the load (one ``or2`` for each load), and its scan data a multiplexer of
  the chain (A1, at ``scan_en``) and the limited value (A0), inverted for a
  register that resets to one and so holds the inverted value. With
  ``scan_en`` low the register loads ``load ? limited : next``, the patched
  RTL's next state, and nothing is added to release 2.0's path into D.
  ``equiv`` compares in functional mode (``[[inserted]] hold = { scan_en =
  0 }``); the scan flush covers shift mode. The extraction::

    range_extract: cells 1695, flops 41, clock gates 2, register inputs rewired 165, registers joined through their scan multiplexer 46

* The chain walk and stitching of ``eco/range_eco.tcl`` step through a
  join's A1 pin.
* A new clock gate or gate copy joins only a leaf that clocks no register
  (r28's copy on ``clknet_4_14_0_clk_core_regs`` took its flops to 2.938
  ns).
* A slew or capacitance miss on a net that a release cell drives, which
  ``repair_design`` mends by sizing that cell up and the repair then
  undoes, gets an ``sg13g2_buf_4`` beside the driver
  (``buffer_release_slews`` in ``eco/range_route.tcl``).
* The second repair round sizes the change's cells only
  (``RANGE_REPAIR_MOVES=size``), and release 2.1 takes its database.

The ECO stage
-------------

From ``build/range/flow/range_eco/range_eco.rpt`` (1,505 s)::

  1695 cells added (41 flops, 2 clock gates), 165 register inputs rewired, 46 registers joined through their scan multiplexer
  u_csr.u_range.u_gate_gain.u_cell joins delaynet_57_clk_core (1 loads before) at 177.2 um
  u_csr.u_range.u_gate_gain.u_cell_copy1 joins delaynet_57_clk_core (3 loads before) at 91.2 um
  scan chains before: 891 891 891 891 891 891 891 891
  scan chains after: 897 896 896 896 896 896 896 896, 128 flops moved across chain boundaries
  placement, repair round 0: setup -2.578 ns, hold -0.189 ns, shift hold -0.189 ns, 50 slew and 3 capacitance misses
  slew miss on _032057_, driven by release cell _231142_: buffered with sg13g2_buf_4
  placement, after repair: setup -0.080 ns, hold 0.031 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  1816 cells added with the repair's
  nets routed again: 8826 of 76807 (3222 cells beside a changed cell)
  route round 3: 1 violations, 20 nets on them, 0 nets without wires
  release cells moved or resized: 0

The scan chains walk through the joins (891 flops each before the change,
as in release 2.0). All five clock gate cells hang on ``delaynet_57_clk_core``.

The repair rounds
-----------------

The first round (``range_repair``, 2,126 s)::

  1 routing violations left by the ECO stage
  before: setup -0.585 ns, hold -0.070 ns, shift hold -0.070 ns, 1 slew and 1 capacitance misses
  repair: 141 cells added, resized or moved
  1 new cells under violations moved
  nets routed again: 9503 of 76851 (3487 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 0 violations, 0 nets on them, 75 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 2
  route round 0: 0 violations, 0 nets on them, 1 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  release cells moved or resized: 0
  after: setup -0.063 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

``report_checks`` on the ECO stage's extraction, before the round: the worst
endpoints are all the change's own (``result_outside_q`` -0.58 ns,
``tilt_code[7]`` -0.43, ``eq_tilt[7]`` -0.33, ``gain_integral[21]/SCD``
-0.27), and no integrator D pin is among them. The worst path ran from
``tilt_sum[20]`` through sixteen of the change's gates, most of them
``nand2_1`` and ``nor2_1`` at 0.3 to 0.4 ns of slew each, to
``result_outside_q``; the placement estimate had read it at -0.080 ns.
After the round two endpoints missed: ``result_outside_q`` (-0.063 ns) and
``gain_integral[21]/SCD`` (-0.00 ns); the round's ``repair_timing`` had read
+0.252 ns on its estimate.

The sizing round (``range_repair2``, 680 s; 15 cells resized
or moved, 10 with their pins swapped, 2,858 nets routed again, clean in its
first pass)::

  before: setup -0.063 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  after: setup -0.051 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

It took ``result_outside_q`` to +0.09 ns and ``gain_integral[21]/SCD`` to
+0.05 ns, but ``tilt_code[4]`` went from +0.08 to -0.05 ns. That path
starts at release 2.0's ``enable_rise_seen``, which reaches the change's
first buffer through six release buffers (2.576 to 4.430 ns, the deepest a
``sg13g2_buf_1`` with eight loads at 0.511 ns of slew): the ECO stage had
hung the new input on the copy of the signal nearest to it, the deepest.
Its end runs through two ``sg13g2_o21ai_1`` (the kit has no larger
``o21ai``) driving 54 and 56 fF, which sizing cannot mend. The round's
estimate read +0.188 ns.

Sign-off of the first round
---------------------------

``signoff run signoff/amble_dlm_range.toml`` on the first round's database
(views by ``make range-views`` of that database)::

  FAIL  electrical   16 of 19 items passed, 159 s
          fail fanout/shift/slow_1p08V_125C: 2 pins over; worst fanout26497/X 9 (at most 8), fanout26500/X 9 (at most 8)
  FAIL  slack        41 of 42 items passed, 166 s
          fail setup/func/slow_1p08V_125C: -0.062726 ns (at least 0), u_back.u_level_pi.tilt_sum[24]$_DFFE_PN0P_/Q to u_back.u_level_pi.u_range.result_outside_q$_DFFE_PN0P_/D; 2 of 15082 endpoints miss, by 0.06766 ns in all
  PASS  clocks       13 of 13 items passed, 302 s
  PASS  frozen       5 of 5 items passed, 348 s
  PASS  lvs          13 of 13 items passed, 823 s
  PASS  equiv        6 of 6 items passed, 908 s
  PASS  gatesim      24 of 24 items passed, 1208 s
  PASS  drc          3 of 3 items passed, 2023 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL amble_dlm_range (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

``equiv`` proves the joined registers against the patched synthesis; the
gate-level bench passes on the final netlist. ``goals``: 1,860 cells added
(bound 1,900) and 7,673 nets routed again (bound 12,000, against 74,968
for a full reroute). The two fanout misses are release 2.0 leaves of the
``scan_en`` tree (``sg13g2_buf_1``), which took the joins' selects and
scan-enable gates on top of their eight loads: each select was bound to
the joined register's own leaf and the inputs step moved no pin off a leaf
without copies. Own scripts on the same database: clock insertion passes
at 2.684 ns (2.938 in r28), gating share 98.7%, utilization 54.29% and
61.42%, idle 9.7% and half rate 59.5% of full-load standard-cell power,
scan flush, the reset x-simulation and the TopMetal2 rule pass.

Hold +0.012808 ns, power 27.35 mW at the sign-off's workload.

What r30 takes from this
------------------------

* a new input joins a copy of its signal at most one release buffer deep,
  except on the ``scan_en`` tree, where a pin takes the nearest leaf with
  room under the fanout limit and leaves a leaf that is over it;
* the setup margin of the repair before the route goes from 0.1 to 0.18
  ns, under the +0.20 ns at which release 2.0's own endpoints read on that
  estimate.
