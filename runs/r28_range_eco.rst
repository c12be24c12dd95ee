r28: release 2.1's repair rounds without stubborn shorts
========================================================

r27's try 12 (``runs/r27_range_eco.rst``) routed release 2.1 clean but
missed setup by 0.305 ns, and its second repair round stood at 20 shorts.
r28 ran ``make -o build/flow/final.odb signoff-range`` in the development
build on r23's release 2.0 database (byte for byte the database that r25
rebuilt from a clean checkout), on 8 threads, from 514de9e to bccaa9e.

The RTL change
--------------

In r27 the worst path ran from ``tilt_sum`` through the range logic's own
19-bit rne rounding and its comparisons to ``event_range``, in the cycle of
the strobe. ``loop_range`` now registers the comparison of an update
(``result_outside_q``) at step 8 and reads it at the strobe of step 9:
``gain_sum`` is loaded at step 6 and ``tilt_sum`` at step 7 and neither
changes again before the strobe, and the range does not change while the
loop is out of IDLE, since range writes are held off through a dwell end.
``STATUS.RANGE``, ``irq`` and every register read keep their cycle.

``signoff run signoff/amble_dlm_range.toml --only
lock,design,bench,coverage,mutants`` on the new patch (514de9e)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 106 s
  PASS  coverage     3 of 3 items passed, 116 s
  PASS  mutants      2 of 2 items passed, 307 s
  figures: lines_percent 97.98, branches_percent 96.83, mutants_percent 90.0, control_mutants_percent 85.0

The six surviving mutants that it names lie in release 2.0's modules
(``log2_level``, ``window_sum``, ``reset_sync``, ``level_pi``'s
``event_dwell`` reset, ``sdiv``, ``pfb_window``). The kept-module synthesis
gives::

  range_extract: cells 1695, flops 41, clock gates 2, register inputs rewired 119

The ECO stage
-------------

Unchanged from r27 but for 864ea59 (a clock buffer behind each new clock
gate, new flops on register leaves only). From its report
(``build/range/flow/range_eco/range_eco.rpt``, 3,022 s)::

  1695 cells added (41 flops, 2 clock gates), 119 register inputs rewired
  u_csr.u_range.event_range_q$_DFF_PN0_ joins clknet_4_14_0_clk_core_regs (5 loads before) at 341.2 um
  46 clock pins joined 6 leaves, the farthest 341.2 um from its leaf's centre
  scan chains after: 897 896 896 896 896 896 896 896, 128 flops moved across chain boundaries
  placement, repair round 0: setup -3.066 ns, hold -0.185 ns, shift hold -0.185 ns, 75 slew and 3 capacitance misses
  placement, repair round 1: setup -0.176 ns, hold 0.013 ns, shift hold 0.013 ns, 1 slew and 0 capacitance misses
  placement, after repair: setup -0.011 ns, hold 0.013 ns, shift hold 0.013 ns, 1 slew and 0 capacitance misses
  1827 cells added with the repair's
  nets routed again: 8764 of 76818 (3139 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 2 violations, 20 nets on them, 70 nets without wires
  route round 1: 2 violations, 18 nets on them, 0 nets without wires
  route round 2: 2 violations, 18 nets on them, 0 nets without wires
  route round 3: 2 violations, 18 nets on them, 0 nets without wires

As in r27, two Metal2 shorts stay beside an antenna diode (at x 1872 um,
y 761 um, between two nets of the release), which no rip-up round of the
stage's session clears.

The repair rounds: three tries
------------------------------

Try 1 (c782817) routed the violations that lie on no new cell with the
nets around them alone, instead of every new cell's nets as in r27 (which
had cost 0.56 ns of setup against the repair's estimate)::

  2 routing violations left by the ECO stage
  before: setup -0.410 ns, hold -0.071 ns, shift hold -0.071 ns, 2 slew and 0 capacitance misses
  repair: 347 cells added, resized or moved
  no violation lies on a new cell: their nets and the nets around them are routed again first
  nets routed again: 5064 of 76903 (1114 cells beside a changed cell)
  route round 0: 41 violations, 286 nets on them, 0 nets without wires
  route round 1: 41 violations, 260 nets on them, 0 nets without wires
  route round 2: 41 violations, 257 nets on them, 0 nets without wires

It was stopped. Try 2 (855b525) legalized only the cells that the repair
added or resized, with every other cell locked (try 1 had legalized every
new cell again): 126 cells changed, and 54 violations that three rip-up
rounds left as they were. Both tries' shorts lay between the two input nets
of one new cell each, at the same cells in both tries
(``range_cell_1301``, a ``sg13g2_nor2_2``, between ``range_net_1554`` and
``range_net_1628``, and eight more). Two sessions on the ECO stage's
database (3 threads each) routed one of those nets, and both of them,
again: 0 violations in each, the diode's two shorts included. The repair's
log gave the cause: ``repair_timing`` swapped the pins of 13 cells
(``RSZ-0043``), which keeps their master and place, so the repair counted
them as unchanged and kept their wires, which then joined each swapped pair
of inputs on Metal1.

Try 3 (bccaa9e) compares each cell's pin-to-net list before and after the
repair and routes the nets of swapped cells again (``range_repair``, 2,287
s)::

  2 routing violations left by the ECO stage
  before: setup -0.410 ns, hold -0.071 ns, shift hold -0.071 ns, 2 slew and 0 capacitance misses
  126 cells added or resized by the repair legalized
  13 cells with their pins swapped
  repair: 139 cells added, resized or moved
  no violation lies on a new cell: their nets and the nets around them are routed again first
  nets routed again: 4326 of 76903 (700 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 0 violations, 0 nets on them, 6 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 2
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  nets routed again in all: 4332
  release cells moved or resized: 0
  after: setup -0.505 ns, hold 0.013 ns, shift hold 0.013 ns, 1 slew and 0 capacitance misses

So the route closes in its first pass, the diode's shorts included, and hold
is met; but setup came out at -0.505 ns, where the repair had read +0.255
ns on its estimate (``repair_timing`` WNS in ``logs/range_repair.log``).

Why setup misses
----------------

``report_checks`` on the round's own extraction (slow corner, func)::

  u_back.u_level_pi.tilt_integral[23]$_DFFE_PN1P_/D    8.94    9.44   -0.50 (VIOLATED)
  u_back.u_level_pi.tilt_integral[4]$_DFFE_PN0P_/D     8.95    9.35   -0.39 (VIOLATED)
  u_back.u_level_pi.tilt_integral[0]$_DFFE_PN0P_/D     8.94    9.28   -0.34 (VIOLATED)
  ...
  _227673_/Y (sg13g2_a21oi_1)                               0.361    8.806
  u_back.u_level_pi.u_range.range_inverter_next_118242/Y (sg13g2_inv_2)   0.199    9.005
  u_back.u_level_pi.u_range.g_tilt_select[23].u_select/X (sg13g2_mux2_2)  0.340    9.346
  u_back.u_level_pi.u_range.range_inverter_159/Y (sg13g2_inv_4)           0.094    9.440

The worst paths are release 2.0's integrator update, which r23 closed with
+0.150 ns to spare, and the patch's select in front of the integrator's D
pin (a kit multiplexer, and the inverters of a flop that resets to one)
adds 0.63 ns to it. The repair may size only the change's cells, so it
buys the time back with buffers and with sizing of the change's cells,
which its estimate counted as +0.255 ns and the routed wires did not give:
the routed nets of the select read 0.026 to 0.031 pF.

Where the 0.76 ns between the repair's estimate and the routed figure went,
read in a session of its own on each database (slow corner, func; the
repair's +0.255 ns was taken before its legalization, with every net it
had not edited on its extraction)::

  database                          every net on the placement estimate   extracted
  release 2.0 (r23's final.odb)     +0.226 ns                             +0.150 ns
  release 2.1 (r28, first round)    -0.111 ns                             -0.505 ns

So about 0.37 ns went between the repair's estimate and the legalized
placement, and 0.39 ns between the placement estimate and the routed
wires, where release 2.0's own routes cost 0.08 ns: the change's routes,
among the kept wires of a crowded corner of the die, run far longer than
their estimate.

The second round
----------------

The second round (``range_repair2``, on the first round's database; its
report is not kept in the repository) read::

  0 routing violations left by the ECO stage
  before: setup -0.505 ns, hold 0.013 ns, shift hold 0.013 ns, 1 slew and 0 capacitance misses
  94 cells added or resized by the repair legalized
  10 cells with their pins swapped
  repair: 104 cells added, resized or moved
  nets routed again: 3327 of 76985 (349 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  release cells moved or resized: 0
  after: setup -1.229 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

Its ``repair_timing`` had read +0.175 ns on its estimate, with 77 buffers.
Its worst path (``report_checks`` on its own extraction) ends at
``tilt_integral[2]`` and passes five of the repairs' ``rebuffer`` cells on
release 2.0's nets of the integrator cone, two of them in series. So a
second round made setup 0.72 ns worse, and c49b7d0 takes the first round's
database for release 2.1; the second round stays as a target of its own.

Sign-off
--------

``make -o build/flow/final.odb signoff-range`` at c49b7d0 (the final stage,
GDS and views of the first round's database, ``view_check: pass``, then
``signoff run signoff/amble_dlm_range.toml --record``), from 14:16 UTC. The
tool's lines (``build/range/flow/checks/signoff.log``; notes left out)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  placement    3 of 3 items passed, 57 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    6 of 6 items passed, 100 s
  PASS  antenna      1 of 1 items passed, 107 s
  PASS  bench        16 of 16 items passed, 132 s
  PASS  grid         7 of 7 items passed, 177 s
  PASS  parasitics   3 of 3 items passed, 229 s
  FAIL  electrical   17 of 19 items passed, 232 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef.u_macro/A_MEN 0.639 ns (at most 0.5952)
          fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_coef.u_macro/A_MEN 0.639 ns (at most 0.5952)
  FAIL  slack        41 of 42 items passed, 247 s
          fail setup/func/slow_1p08V_125C: -0.50464 ns (at least 0), u_back.u_level_pi.tilt_integral[1]$_DFFE_PN0P_/Q to u_back.u_level_pi.tilt_integral[23]$_DFFE_PN1P_/D; 25 of 15036 endpoints miss, by 5.875 ns in all
  PASS  corners      12 of 12 items passed, 254 s
  PASS  crossings    9 of 9 items passed, 258 s
  PASS  exceptions   3 of 3 items passed, 367 s
  PASS  clocks       13 of 13 items passed, 367 s
  PASS  constrained  19 of 19 items passed, 367 s
  PASS  sdc          21 of 21 items passed, 374 s
  PASS  macros       19 of 19 items passed, 389 s
  PASS  frozen       5 of 5 items passed, 399 s
  PASS  coverage     3 of 3 items passed, 476 s
  PASS  routing      6 of 6 items passed, 713 s
  PASS  power        4 of 4 items passed, 978 s
  PASS  mutants      2 of 2 items passed, 990 s
  PASS  equiv        6 of 6 items passed, 1038 s
  PASS  lvs          13 of 13 items passed, 1099 s
  PASS  rtl          7 of 7 items passed, 1270 s
  PASS  ir           2 of 2 items passed, 1279 s
  PASS  gatesim      24 of 24 items passed, 1374 s
  PASS  drc          3 of 3 items passed, 2556 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  FAIL  goals        5 of 6 items passed, 0 s
          fail cells_added: 1912 (at most 1900)
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL amble_dlm_range (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: rebuilt, levels, faults, record

Frozen figures in its report: cells_added 1,912, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 7,760 (against 74,968 for a
full reroute). Against r27 the clock check now passes: the clock buffer
behind each new gate took the 36 pins under the 150 ps slew limit, and
``event_range_q`` on a register leaf took the shift-mode port skew under
1.2 ns. Three things miss:

- setup, -0.505 ns on 25 endpoints, all on release 2.0's integrator update
  through the patch's select (see above);
- the slew at ``u_coef.u_macro/A_MEN`` (0.639 ns against the macro pin's
  0.5952 at the slow corner): its net ``_032057_``, driven by a release
  cell, is one of the memory nets that every ECO and repair route takes up
  again (``rerouted_nets.txt`` of both stages lists it), and the repair
  round's own count ended with this one slew miss, which it does not repair
  after its route;
- the goal on added cells, 1,912 against 1,900: the bound allows 10% of the
  range modules' cells for the repairs' buffers and the antenna diodes, and
  beyond the 1,695 lifted cells the ECO added 217 (gate copies and their
  buffers, the two repairs' buffers and the diodes).

The own scripts on the same database and views: first started outside make with
the commands of ``make signoff-range`` beside the sign-off run, then run by
``make`` after it (``build/range/flow/checks``), with the same lines, and
``make`` ended with ``signoff: failed: signoff clock_insertion``::

  SCAN PASS
  XSIM PASS eq_gain 512 eq_tilt 128 eq_strobe 0 reg_ack 0 irq 0 at 15565.7 ns
  2_4_grid.odb           cells  63419    945299 um2  macros  598210 um2  core  2843294 um2  utilization 54.29%
  final.odb              cells  77979   1147316 um2  macros  598210 um2  core  2843294 um2  utilization 61.39%
  smallest latency 1.291 ns at gain_min[7]$_DFF_PN0_/CLK
  largest latency  2.938 ns at gain_min[4]$_DFF_PN0_/CLK
  clock_insertion: FAIL, insertion delay 2.938 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%
  idle: standard-cell power 9.7% of full load, limit 15%, pass
  half_rate: standard-cell power 59.5% of full load, limit 60%, pass
  tm2_spacing: pass, no TopMetal2 closer than 5.0 um to a line wider than 5.0 um over more than 50.0 um

Clock insertion now fails: the range registers behind ``u_gate_gain``
reach from 1.291 ns to 2.938 ns, since the gate and its copies hang on
nets of different depth (``delaynet_57_clk_core`` and
``clknet_4_14_0_clk_core_regs``) and each now drives its flops through a
buffer. r27's try 12, without the buffers, read 2.672 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r23)
     - release 2.1 (r28)
   * - setup, slow corner, func
     - +0.150 ns
     - -0.505 ns (25 endpoints)
   * - hold (sign-off's figure)
     - +0.0136 ns
     - +0.0128 ns
   * - clock insertion
     - 2.677 ns
     - 2.938 ns
   * - utilization at the start / final
     - 54.29% / 60.64%
     - 54.29% / 61.39%
   * - idle / half-rate power, share of full load
     - 9.6% / 59.4%
     - 9.7% / 59.5%
   * - flops behind clock gates
     - 98.7%
     - 98.7%

Runtime on 8 threads: range logic synthesis 113 s, ECO stage 3,022 s,
repair round 2,287 s, final stage, GDS and views about 15 minutes,
``signoff run`` 2,556 s.

What comes next
---------------

- Join the integrator limit through the scan flop's own multiplexer (the
  limited value on SCD and the load on SCE, each joined with the scan path)
  so that nothing stands in front of release 2.0's D pins on its critical
  integrator update; ``equiv``, which compares with ``scan_en`` at 0, would
  then have to show it equal to the patched RTL's synthesis. Not tried.
- Hang a new clock gate and its copies on nets of the depth of release
  2.0's own gates, or give each copy four flops and no buffer.
- Buffer ``u_coef.u_macro/A_MEN`` after the route, or keep the memory nets'
  wires.
