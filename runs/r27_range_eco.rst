r27: release 2.1's ECO placed by the global placer and repaired before its route
================================================================================

The ECO of r26 (``runs/r26_range_eco.rst``) routed, but left setup at
-13.8 ns and 30 Metal2 shorts. r27 took it up again in the development
build, on r23's release 2.0 database (byte for byte the database that r25
rebuilt from a clean checkout), on 8 threads.

Where the time went in r26
--------------------------

Exploratory sessions on try 9's placed database (before its route),
each on 4 threads, read the placement estimate:

.. list-table::
   :header-rows: 1

   * - session
     - what it did
     - worst setup (slow corner, func)
   * - base
     - try 9's placement: each new cell at the mean of the cells that it
       joins, then legalized with every release cell locked
     - -6.184 ns (a recovery path: all 40 new flops on one reset buffer)
   * - a
     - the 1,629 new cells placed again by ``global_placement -density
       0.75`` with every release cell locked, then legalized (30 s)
     - -3.167 ns
   * - c
     - a, then ``repair_design``, setup repair with the release cells
       marked untouchable for sizing and unmarked for buffering, and hold
       repair, all allowing ``sg13g2_buf_1``
     - -0.195 ns before legalization, -1.567 ns after: the repair had put
       20 ``sg13g2_buf_1`` in series on one path and the legalizer pulled
       them apart
   * - e
     - c with setup buffers of ``sg13g2_buf_4`` and larger, two rounds of
       repair and legalization
     - -0.866 ns

The path that stayed in c and e ran from ``gain_sum`` through release 2.0's
rne rounding into the limit and on to ``gain_code``: in r26's RTL the
rounded code was limited in the same cycle in which it was loaded, on top of
a path that release 2.0 had closed with +0.15 ns to spare.

The RTL change
--------------

``loop_range`` now limits each code from its register, one step after the
rounded code is loaded: the gain code at step 8 and the tilt code at step 9
of the update, where the sequence holds them; the port codes load the
limited codes at step 9 as before. At the rise of ``CTRL.EN`` and at a strobe
without an update the limit is taken at once, as before, from ``CODE_INIT``
or the held code. The range cannot change in between, since a range write
that meets a dwell end is held off. Only the internal code registers see
the unlimited result, for one or two cycles; the port codes, every register
read and ``STATUS.RANGE`` are as before, and the integrators are unchanged.

``signoff run signoff/amble_dlm_range.toml --only
lock,design,bench,coverage,mutants`` on the new patch::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  mutants      2 of 2 items passed, 350 s

The seven surviving mutants that it names lie in release 2.0's modules
(``log2_level``, ``window_sum``, ``reset_sync``, ``level_pi``'s
``event_dwell`` reset, ``csr``, ``sdiv``, ``pfb_window``), none in
``loop_range`` or ``csr_range``. The kept-module synthesis gives 1,708
cells (r26: 1,626)::

  range_extract: cells 1708, flops 40, clock gates 2, register inputs rewired 119

The ECO stage
-------------

``eco/range_eco.tcl`` now places the new cells with the global placer among
the locked release cells, then repairs the change on the placement estimate
before routing it: ``repair_design``, then setup passes in which sizing and
pin swaps touch only the change's cells (release cells marked untouchable)
and buffering runs unmarked (the repair cannot put a buffer in front of an
untouchable load, RSZ-3006), with any resize of a release cell undone
after each step, then hold repair in func and shift; then legalization with
the release cells locked. Before its route it also takes up the nets whose
kept wires on Metal1 and Metal2 lie over a pin of a changed cell, and in
each rip-up round the nets whose wires only pass through a violation's
area. The extraction of the repair stage runs in a session of its own
(r26's repair had extracted in the session that then routed, which dropped
the kept wires' minimum-area patches).

From try 11's report (``build/range/flow/range_eco/range_eco.rpt``)::

  1708 cells added (40 flops, 2 clock gates), 119 register inputs rewired
  3 clock gate copies, legalized at most 35.1 um from their estimate
  45 clock pins joined 5 leaves, the farthest 148.0 um from its leaf's centre
  scan chains before: 891 891 891 891 891 891 891 891
  scan chains with the new flops: 891 891 891 891 891 892 904 917, the farthest new flop 30.8 um from its chain neighbour
  scan chains after: 896 896 896 896 896 896 896 896, 125 flops moved across chain boundaries
  55 new inputs moved to a nearer copy of their signal
  placement, repair round 0: setup -3.295 ns, hold -0.272 ns, shift hold -0.272 ns, 74 slew and 2 capacitance misses
  repair: 0 resizes of release cells undone
  placement, repair round 1: setup -0.199 ns, hold 0.012 ns, shift hold 0.012 ns, 1 slew and 0 capacitance misses
  repair: 0 resizes of release cells undone
  placement, after repair: setup 0.067 ns, hold 0.012 ns, shift hold 0.012 ns, 1 slew and 0 capacitance misses
  1820 cells added with the repair's
  23 nets with wires over the pins of changed cells
  nets routed again: 8488 of 76811 (2977 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them
  nets routed again in all: 8488
  release cells moved or resized: 0

Try 10 was the same stage without the 23 nets over the pins: its first
route ended with 20 Metal2 shorts at ten places, each at a pin of a changed
cell, after 12 iterations, and it was stopped. With them (try 11) the first
route ended clean after 8 iterations. Its antenna rounds then put in
diodes (88 for 25 nets, then 5), and since nothing was routed after them,
4 shorts stayed at one place (``net27094`` against ``net26332``, the scan
enable of ``u_csr.g_window[44].enable``, beside a diode), and 150 nets that
the stage had not touched were left without wires: the final stage refused
the repaired database (``final: the design is not fully routed``, 87 nets).
Try 11's repair stage had routed clean and read setup -0.053 ns and hold
-0.013 ns after its route.

Try 12 (commit 3ed0c68) runs the rip-up rounds after each antenna repair
too, and takes up any net left without wires::

  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 2 violations, 25 nets on them, 150 nets without wires
  route round 1: 2 violations, 22 nets on them, 0 nets without wires
  route round 2: 2 violations, 22 nets on them, 0 nets without wires
  route round 3: 2 violations, 22 nets on them, 0 nets without wires
  nets routed again in all: 8661
  fill: 104993 cells before, 105210 after, 99626 of them in their old places
  release cells moved or resized: 0

So the antenna repair is what strips the 150 untouched nets of their wires
(they come back in the next round); the two shorts beside the diode stay,
and the repair stage takes them up in a session of its own. The stage took
3,152 s, with a CI run beside it for its first 19 minutes.

The repair stage
----------------

Try 12's repair stage (``eco/range_repair.tcl`` at 3ed0c68; extraction in a
session of its own, then the repair with 0.25 ns of setup and 0.04 ns of
hold margin)::

  2 routing violations left by the ECO stage
  before: setup -0.296 ns, hold -0.115 ns, shift hold -0.115 ns, 2 slew and 1 capacitance misses
  repair: 0 resizes of release cells undone
  repair: 373 cells added, resized or moved
  22 nets with wires over the pins of changed cells
  nets routed again: 9140 of 76868 (3235 cells beside a changed cell)
  route round 0: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 1
  route round 0: 0 violations, 0 nets on them, 86 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 2
  route round 0: 0 violations, 0 nets on them, 9 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  antenna round 3
  route round 0: 0 violations, 0 nets on them, 9 nets without wires
  route round 1: 0 violations, 0 nets on them, 0 nets without wires
  nets routed again in all: 9244
  release cells moved or resized: 0
  after: setup -0.305 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses

The repair had reached +0.251 ns of setup on its estimate (``repair_timing``
WNS), but since the ECO stage had left two shorts, the stage moved no cell
(no new cell lay under them) and routed every new cell's nets again, and
the extracted setup came out 0.56 ns lower. The paths that miss after it
(``report_checks`` on the stage's own extraction, slow corner, func)::

  event_range$_DFF_PN0_/D                          -0.30
  u_back.u_level_pi.gain_code[4]$_DFFE_PN0P_/D     -0.17
  u_back.u_level_pi.gain_code[5]$_DFFE_PN0P_/D     -0.15
  u_back.u_level_pi.tilt_integral[22]$_DFFE_PN0P_/D -0.05
  u_back.u_level_pi.tilt_integral[14]$_DFFE_PN0P_/D -0.03
  u_back.u_level_pi.tilt_integral[12]$_DFFE_PN0P_/D -0.01

The first starts at ``tilt_sum`` and runs through the range logic's own
rne rounding and comparisons to ``event_range``; the stage took 3,718 s.
So fa9bedf adds a second repair round, which routes only its own changes
when the stage before left no violation.

Sign-off of try 12
------------------

``make signoff-range`` at 3ed0c68 (the final stage, GDS and views of the
repair stage's database, then ``signoff run signoff/amble_dlm_range.toml
--record`` and the own scripts), from 08:36, with the second repair round
below running beside it. The view check passed (``view_check: pass``). The
tool's lines (``build/range/flow/checks/signoff.log``)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 81 s
  PASS  antenna      1 of 1 items passed, 112 s
  PASS  structure    6 of 6 items passed, 112 s
  PASS  placement    3 of 3 items passed, 128 s
  PASS  bench        16 of 16 items passed, 173 s
  PASS  grid         7 of 7 items passed, 245 s
  PASS  crossings    9 of 9 items passed, 263 s
  PASS  parasitics   3 of 3 items passed, 273 s
  PASS  electrical   19 of 19 items passed, 275 s
  FAIL  slack        41 of 42 items passed, 283 s
          fail setup/func/slow_1p08V_125C: -0.3049 ns (at least 0), u_back.u_level_pi.tilt_sum[16]$_DFFE_PN0P_/Q to event_range$_DFF_PN0_/D; 7 of 15034 endpoints miss, by 0.716 ns in all
  PASS  corners      12 of 12 items passed, 305 s
  PASS  frozen       5 of 5 items passed, 461 s
  PASS  exceptions   3 of 3 items passed, 463 s
  PASS  constrained  19 of 19 items passed, 464 s
  FAIL  clocks       10 of 13 items passed, 464 s
          fail slew/func/typ_1p20V_25C: 536.72 ps (at most 150), tilt_min[2]$_DFF_PN0_/CLK; 36 of 7168 pins over
          fail port_skew/shift/slow_1p08V_125C/clk_core: 1.3228 ns (at most 1.2), u_csr.u_range.event_range_q$_DFF_PN0_/CLK at 0.8202, mean 2.143; 1 of 7168 port registers over
          fail slew/shift/typ_1p20V_25C: 536.72 ps (at most 150), tilt_min[2]$_DFF_PN0_/CLK; 36 of 7168 pins over
  PASS  sdc          21 of 21 items passed, 464 s
  PASS  coverage     3 of 3 items passed, 555 s
  PASS  macros       19 of 19 items passed, 806 s
  PASS  routing      6 of 6 items passed, 888 s
  PASS  power        4 of 4 items passed, 1050 s
  PASS  mutants      2 of 2 items passed, 1348 s
  PASS  equiv        6 of 6 items passed, 1384 s
  PASS  ir           2 of 2 items passed, 1576 s
  PASS  lvs          13 of 13 items passed, 1587 s
  PASS  rtl          7 of 7 items passed, 1738 s
  PASS  gatesim      24 of 24 items passed, 1833 s
  PASS  drc          3 of 3 items passed, 4031 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=27.338 period_ns=7.2727 setup_slack_ns=-0.3049 hold_slack_ns=0.012798 ...
  SIGNOFF FAIL amble_dlm_range (not signed off): 28 passed; failed: slack, clocks; not applicable: rebuilt, levels, faults, record

The frozen figures in its report: cells_added 1,877, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 7,536 (against 74,968 for a
full reroute); both goals (at most 1,900 and 12,000) pass. The new
``cells_added`` bound of 1,900 comes from the 1,708 cells of the two range
modules with r27's RTL, 3 clock gate copies and up to 10% (171) for the
repairs' buffers and antenna diodes; 864ea59 adds 5 gate buffers within it.

So hold, slew, capacitance, the frozen ports, pins, pin order, outline and
placement, equivalence with the patched RTL's synthesis, LVS, routing,
antennas and IR drop pass on the ECO's database; three things miss:

- setup, -0.305 ns on seven endpoints (see the repair stage above);
- the clock pin slew of the 36 flops behind the five new clock gates
  (536.7 ps against 150): each gate drove its eight flops itself, where
  the release's gates drive a clock buffer;
- the scan-mode port skew of ``u_csr.u_range.event_range_q`` (1.323 ns
  against 1.2): the clock step hung it on ``clknet_1_1_0_clk_core``, a net
  high in the tree that clocks clock gates, so its clock arrives 1.3 ns
  before the mean.

The own scripts that ``make signoff-range`` runs after the sign-off, on the
same database (``build/range/flow/checks``)::

  SCAN PASS
  XSIM PASS eq_gain 512 eq_tilt 128 eq_strobe 0 reg_ack 0 irq 0 at 15565.7 ns
  2_4_grid.odb           cells  63419    945299 um2  macros  598210 um2  core  2843294 um2  utilization 54.29%
  final.odb              cells  78012   1146891 um2  macros  598210 um2  core  2843294 um2  utilization 61.38%
  clock_insertion: pass, insertion delay 2.672 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%

The idle and half-rate power and the TopMetal2 rule script had not finished
when this record was written (the power harness was still being built at
09:57).

Against release 2.0 (r23): setup +0.150 ns before, -0.305 ns after; hold
+0.0136 ns before, +0.0128 ns after (the sign-off's hold figure); clock
insertion 2.677 ns before, 2.672 ns after; final utilization 60.64% before,
61.38% after; flops behind clock gates 98.7% in both.

864ea59 puts a clock buffer (``sg13g2_buf_8``) behind each new gate and
hangs a new flop only on a net that clocks registers alone. Run through
the ECO stage's placement and clock steps only (4 threads, stopped there),
the five buffers stand at most 20.5 um from their estimate, and
``event_range_q`` joins ``clknet_4_14_0_clk_core_regs``, 370.9 um away, the
nearest register leaf of its tree with room. Neither change has been
routed or signed off.

Second repair round
-------------------

The second round of fa9bedf ran on a copy of try 12's repaired database
(``build/range/flow2``, the same scripts with the round's folder and
routing report, 8 threads, beside the sign-off run)::

  0 routing violations left by the ECO stage
  before: setup -0.305 ns, hold 0.013 ns, shift hold 0.013 ns, 0 slew and 0 capacitance misses
  repair_timing -setup: WNS +0.251 ns on the estimate, 37 buffers, 15 resized
  repair_timing -hold: WNS +0.047 ns
  repair: 302 cells added, resized or moved
  15 nets with wires over the pins of changed cells
  nets routed again: 4384 of 76912 (897 cells beside a changed cell)
  route round 0: 20 violations, 163 nets on them, 0 nets without wires
  route round 1: 20 violations, 149 nets on them, 0 nets without wires
  route round 2: 20 violations, 145 nets on them, 0 nets without wires

Its route did not converge in the session's rounds, so that database was
not taken further. Why its legalization of 37 buffers and 15 resized cells
gave 20 stubborn shorts where the first round's gave none was not read.
