r23: make signoff at 5f6786d and 59eb189, SIGNOFF PASS
=====================================================

The checkout of :doc:`r22_eco_first_round` moved to 5f6786d, which differs
from 937dfa1 only in ``flow/eco.tcl``, the ECO settings in the ``Makefile``
and the emptied ``signoff/pending``, and ``make signoff`` went on there on 8
threads: the stage stamps found synthesis to detailed routing up to date
(their inputs are the same in both commits), and the run began at the first
ECO round. A run of all stages from an empty build folder at 5f6786d was not
made; r19 and r22 show that the stages up to detailed routing repeat to the
picosecond at 8 threads.

ECO rounds (``ECO=3``; setup margin 0.1 ns in round 1 and 0.3 ns after,
hold margin 0.06 ns)::

  round 1 (1,590 s)
  eco: slow setup -0.354 ns (total -1.002), hold 0.048 ns before
  eco: fast setup 2.700 ns (total 0.000), hold -0.042 ns before
  eco: open: setup, hold, shift hold, slew, clock pin slew (shift hold -0.086 ns)
  [INFO RSZ-0038] Inserted 12 buffers in 27 nets.
  eco: 2 buffers on slew misses that repair_design left
  eco: 14 buffers beside clock pins slower than 0.15 ns
  eco: 2 balancing buffers removed in front of gates whose latest sink was past 2.62 ns
      final |       0 |      37 |        1 |      0 |     7 |    +0.0% |    0.021 |      -10.3 |        0.0 |      5 | u_back.u_alarm_hist.window_level\[6\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 40 hold buffers.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  eco: 198 cells new or resized, 198 changed in place, 2603 nets beside a changed cell, 74968 of 74970 nets routed again (full)
  eco: slow setup -0.126 ns (total -0.126), hold 0.122 ns after
  eco: fast setup 2.727 ns (total 0.000), hold 0.017 ns after

  round 2 (2,236 s)
  eco: open: setup (shift hold 0.017 ns)
  [INFO RSZ-0038] Inserted 5 buffers in 16 nets.
      final |       0 |      33 |        1 |      0 |    11 |    +0.0% |    0.300 |      -10.3 |        0.0 |      0 | access_read_data\[0\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco: 54 cells new or resized, 54 changed in place, 898 nets beside a changed cell, 74991 of 74993 nets routed again (full)
  eco: slow setup 0.150 ns (total 0.000), hold 0.168 ns after
  eco: fast setup 2.702 ns (total 0.000), hold 0.014 ns after

  round 3 (104 s)
  eco: nothing open (shift hold 0.014 ns), the database goes on unchanged

Each full reroute gave back 0.15 ns of the repair's own estimate (round 1
+0.021 to -0.126, round 2 +0.300 to +0.150), against 0.5 ns in r20 and r22.

First sign-off: the skipped round's database
--------------------------------------------

The first ``signoff run`` of this run failed on routing and DRC only::

  SIGNOFF FAIL amble_dlm (not signed off): 27 passed; failed: routing, drc
  routing rules/Min_Area/Metal2 16489, Min_Area/Metal3 2056, Min_Area/Metal4 656, Metal_Spacing/Metal2 13
  drc rule/M2.d 65193, M3.d 9702, M4.d 3214, M2.b 6

Round 3 had found nothing open and written its database with ``write_db``
after the extraction at its start, and the extraction drops the router's
minimum-area patches from the wires (the lesson that the end of each round
already follows). 59eb189 makes such a round copy its input file instead.
Rounds 1 and 2 never reach that branch, so ``make -o
build/flow/6_1_eco.odb -o build/flow/6_2_eco.odb signoff`` at 59eb189 kept
their databases and ran round 3 again (119 s, the same figures and
``nothing open``), then the final stage, GDS, views, ``signoff run
--record`` and the own scripts. The own scripts of the first attempt were
stopped once its sign-off had failed.

Sign-off
--------

::

  SIGNOFF PASS amble_dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  setup/func/slow_1p08V_125C        0.150272 ns (the worst setup item)
  hold/func/fast_1p32V_m40C         0.013609 ns, u_front.butterfly_data0[1]$_DFFE_PP_/Q to u_bank0.u_macro/A_DIN[1]
  hold/shift/fast_1p32V_m40C        0.013603 ns, the same path
  output_hold/shift/fast_1p32V_m40C 0.009401 ns, reg_ack$_DFF_PN0_/Q to reg_ack
  slew/func/slow_1p08V_125C         0 pins over; worst u_coef.u_macro/A_MEN 0.5509 ns (at most 0.5952)
  capacitance/func/slow_1p08V_125C  0 pins over; worst u_dly1.u_macro/A_DOUT[4] 32.56 fF (at most 64)
  fanout/func/slow_1p08V_125C       0 pins over; worst place21266/X 8 (at most 8)
  clocks slew/func/typ_1p20V_25C    110.79 ps (at most 150), 0 of 7128 pins over
  ir drop/VDD 0.063333 %, ir drop/VSS 0.050833 % (at most 3)
  routing: 0 violations, 0 shorts, 0 of 74991 signal nets open; antenna: 0 nets
  coverage: lines 97.723 %, branches 96.568 %; mutants: all 86.667 %, control 80 %

``runs/signoff.csv`` is this run's record.

Own scripts::

  utilization: 54.29% at the floorplan, 60.64% final (76,010 cells)
  clock_insertion: pass, insertion delay 2.677 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%
  idle: standard-cell power 9.6% of full load (2.734 of 28.562 mW), limit 15%, pass
  half_rate: standard-cell power 59.4% of full load (16.970 of 28.562 mW), limit 60%, pass
  scan flush: 8 chains of 891 flops, SCAN PASS; reset x-simulation: XSIM PASS
  tm2_spacing: pass; view_check: pass

Margins that stay thin: hold +13.6 ps at the fast corner, the ``reg_ack``
output hold in shift +9.4 ps, clock insertion 23 ps under its limit and half-rate power
0.6 points under its own.

Release bars
------------

``signoff run signoff/amble_dlm.toml --release -j 8`` then ran in the same
checkout with its own output folder::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS amble_dlm: 30 passed; not applicable: frozen, rebuilt, levels, faults
