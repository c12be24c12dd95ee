r28: release 2.1's repair rounds without stubborn shorts
=======================================================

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
the routed nets of the select read 0.026 to 0.031 pF. Where the 0.76 ns
between the estimate and the routed figure went (the legalization of the
repair's cells after the estimate, or the routes of the 4,326 nets around
them among kept wires) was not measured in r28.
