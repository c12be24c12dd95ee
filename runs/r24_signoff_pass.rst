r24: a fourth ECO round on r21, SIGNOFF PASS
=============================================

``flow/eco.tcl`` of 5f6786d ran as a fourth round on r21's database
(``ECO_INPUT=6_3_eco.odb``, setup margin 0.3 ns, 6 threads, 27 minutes),
outside make, beside r23. The database's history is r19's ``make signoff``
from a clean checkout of 979df41, r20's second round (98e5dbb), r21's third
round (cfb9953) and this round; it is not the result of one commit's
``make signoff``, which is :doc:`r23_signoff`. ECO log::

  eco: slow setup 0.081 ns (total 0.000), hold 0.200 ns before
  eco: fast setup 2.687 ns (total 0.000), hold 0.052 ns before
  eco: open: slew (shift hold 0.052 ns)
  [INFO RSZ-0038] Inserted 7 buffers in 18 nets.
  eco: 1 buffers on slew misses that repair_design left
      final |       0 |      23 |        1 |      0 |    12 |    +0.0% |    0.310 |      -10.3 |        0.0 |      0 | u_back.u_window_sum.next_start\[7\]$_DFFE_PP_/D
  eco: 35 cells new or resized, 35 changed in place, 563 nets beside a changed cell, 74984 of 74986 nets routed again (full)
  eco: slow setup 0.080 ns (total 0.000), hold 0.196 ns after
  eco: fast setup 2.692 ns (total 0.000), hold 0.057 ns after

The round was open only on the slew of ``_134214_``; the slew buffer
cleared it, and the setup repair to its 0.3 ns margin gave +0.310 ns on
its estimate and +0.080 ns after the full reroute.

The database then went into a checkout of 5f6786d holding a copy of r21's
build, and ``make ECO=4 -o build/flow/4_1_cts.odb -o build/flow/6_1_eco.odb
-o build/flow/6_2_eco.odb -o build/flow/6_3_eco.odb -o
build/flow/6_4_eco.odb signoff`` ran the final stage, GDS, views with their
check, ``signoff run --record`` and the own scripts (8 threads; exit 0)::

  SIGNOFF PASS amble_dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  setup/func/slow_1p08V_125C        0.080316 ns (the worst setup item)
  hold/func/fast_1p32V_m40C         0.056561 ns, dly0_read_data[1]$_DFF_P_/Q to u_back.u_alarm_hist.piece_21[3]$_DFFE_PP_/SCD
  output_hold/shift/fast_1p32V_m40C 0.007255 ns, reg_ack$_DFF_PN0_/Q to reg_ack
  slew/func/slow_1p08V_125C         0 pins over; worst _179047_/A2 2.463 ns (at most 2.507)
  fanout/func/slow_1p08V_125C       0 pins over; worst place20855/X 8 (at most 8)
  clocks slew/func/typ_1p20V_25C    112.29 ps (at most 150); 0 of 7128 pins over
  ir drop/VDD 0.063 %, ir drop/VSS 0.053833 % (at most 3)

  utilization: 54.29% at the floorplan, 60.64% final (76,022 cells)
  clock_insertion: pass, insertion delay 2.674 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%
  idle: standard-cell power 9.6% of full load (2.753 of 28.616 mW), limit 15%, pass
  half_rate: standard-cell power 59.4% of full load (17.010 of 28.616 mW), limit 60%, pass
  scan flush: 8 chains of 891 flops, SCAN PASS; reset x-simulation: XSIM PASS
  tm2_spacing: pass; view_check: pass

Margins that stay thin: output hold of ``reg_ack`` in shift at the fast
corner (+7 ps), the slew of ``_179047_/A2`` (2.463 against 2.507 ns) and
half-rate power (59.4% against 60%).
