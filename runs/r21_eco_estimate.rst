r21: the ECO's estimate of edited nets, and a third round on r20
=================================================================

Cause
-----

Three ECOs with a full reroute (r14, r19, r20) met setup on the extracted
wires and lost 0.4 to 0.7 ns once the design was routed again. In r20 the
worst path after the reroute ran through ``fanout26912``, an
``sg13g2_buf_1`` that the second round's ``repair_design`` had put in front
of eight loads: sign-off read 127 fF on its output and a 0.80 ns edge. In
r19 it was also a buffer of the round's own (``wire26865``, 360 um to its
pin). Both are nets that the round itself made.

The ECO read the extracted SPEF of each corner and repaired on it. A net
that the repair creates has no parasitics in that session, so OpenSTA
times it as a bare pin load, and a net that a new buffer splits keeps the
whole of its old extracted wire. A session on r20's database (4 threads)
showed it, with four of the eight loads of ``net26889`` moved behind a new
``sg13g2_buf_1`` placed among them:

.. list-table::
   :header-rows: 1

   * - parasitics in the session
     - wire capacitance of ``net26889`` before (pF)
     - new net after the insertion (pF)
     - ``net26889`` after the insertion (pF)
   * - SPEF only (the ECO as in r20)
     - 0.108 (extracted)
     - 0.000
     - 0.106 (its old wire, unchanged)
   * - ``estimate_parasitics -global_routing``, then the SPEF again
     - 0.108 (extracted)
     - 0.086
     - 0.054
   * - ``estimate_parasitics -placement`` (fitted wire RC), then the SPEF again
     - 0.108 (extracted; the estimate alone gave 0.111)
     - 0.107
     - 0.057

With an estimate set first and the SPEF read again, every net that the
repair leaves alone keeps its extracted wire, and a net that it creates or
changes is estimated again as the repair goes.

Fix
---

``flow/eco.tcl`` (cfb9953) calls ``estimate_parasitics -placement`` after
``global_route -start_incremental`` and reads the SPEF of each corner again.
The global-route estimate was tried first (937dfa1) and stopped
``repair_design`` on r20's database::

  [WARNING EST-0026] Missing route to pin place19154/A in net net19155.   (28 such warnings)
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place19155/X' and net 'net19155' at grid (1573200, 874800): found route to 7 pins, expected 8

since the guides that a routed round leaves miss pins on some nets. The
placement estimate needs no guides and, with the wire RC fitted in
:doc:`r15_wire_estimate`, read 0.111 pF where extraction read 0.108.

Two further changes came with it:

- A round first checks what it would repair: setup at the slow corner,
  hold at the fast corner in func and with the shift mode's scan links,
  slew and capacitance counts, and clock pins slower than 0.17 ns at the
  slow corner (``ECO_CLOCK_PIN_OPEN``, the 150 ps typical limit times r19's
  ratio of slow to typical slew). With nothing open it writes its input
  database unchanged, so ``ECO=3`` (now the default) cannot give back what
  an earlier round closed. The fanout count is not part of the check:
  ``sta::max_fanout_violation_count`` stopped OpenROAD 26Q2 with a
  segmentation fault in ``sta::CheckFanouts::check`` on r20's database
  (1af9aff takes it out); fanout stays with ``repair_design`` and sign-off.
- The ECO's hold repairs use their own margin, ``ECO_HOLD_MARGIN`` = 0.06 ns
  (0.03 before): r20's reroute took 0.066 ns from a scan link that its round
  had left at +0.03.

Third round on r20's database
-----------------------------

``flow/eco.tcl`` of cfb9953 ran as a third round on r20's ``6_2_eco.odb``
(``ECO_SETUP_MARGIN`` 0.3, 6 threads, 28 minutes), outside make::

  eco: slow setup -0.429 ns (total -4.297), hold 0.115 ns before
  eco: fast setup 2.696 ns (total 0.000), hold -0.036 ns before
  eco: open: setup, hold, shift hold, slew (shift hold -0.036 ns)
  [INFO RSZ-0038] Inserted 2 buffers in 19 nets.
  eco: 0 buffers beside clock pins slower than 0.15 ns
  eco: 0 balancing buffers removed in front of gates whose latest sink was past 2.62 ns
      final |       0 |      52 |        3 |      0 |    13 |    +0.0% |    0.236 |      -10.3 |        0.0 |     16 | u_back.u_tilt_fit.pilot_level\[6\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 18 hold buffers.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 116 cells new or resized, 116 changed in place, 1656 nets beside a changed cell, 74968 of 74970 nets routed again (full)
  eco: slow setup 0.081 ns (total 0.000), hold 0.200 ns after
  eco: fast setup 2.683 ns (total 0.000), hold 0.052 ns after

The repair reached +0.236 ns on its own estimate and the full reroute left
+0.081 ns: 0.16 ns given back, against 0.5 ns in r20's round, and setup met
after the reroute for the first time. Fast-corner hold is +0.052 ns.

Sign-off of the round
---------------------

The round's database went into a checkout of cfb9953 holding a copy of
r20's build, and ``make -o build/flow/4_1_cts.odb -o build/flow/6_1_eco.odb
-o build/flow/6_2_eco.odb -o build/flow/6_3_eco.odb signoff`` ran the final
stage, GDS, views with their check, ``signoff run --record`` and the own
scripts on it (8 threads). Sign-off::

  SIGNOFF FAIL amble_dlm (not signed off): 27 passed; failed: slack; open: electrical
  slack: pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         (the same for both hold rows)
  setup/func/slow_1p08V_125C   0.081406 ns, u_back.u_tilt_fit.state[0]$_DFFE_PN0P_/Q to u_back.u_tilt_fit.pilot_level[6]$_DFFE_PP_/D
  hold/func/fast_1p32V_m40C    0.052132 ns, u_front.u_fft_sched.window_write_data[25]$_SDFFCE_PP1P_/Q to u_bank1.u_macro/A_DIN[25]
  output_hold/shift/fast_1p32V_m40C 0.005768 ns, reg_ack$_DFF_PN0_/Q to reg_ack
  electrical: slew/func/slow_1p08V_125C: 2 pins over; worst _134216_/B1 2.927 ns (at most 2.507), _134214_/Y 2.924 ns
  clocks: pass, 0 of 7128 clock pins over 150 ps (worst 112.24 ps)

Every slack item met; the slack check failed only on the pending rows
that had nothing left under them, which 975b11c removed. The one open row is
the slew of ``_134214_`` (``sg13g2_xnor2_1``), whose 367 um net to one load
``repair_design`` leaves as it is (:doc:`r22_eco_first_round`).

Own scripts::

  utilization: 54.29% at the floorplan, 60.63% final
  clock_insertion: pass, insertion delay 2.679 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%
  idle: standard-cell power 9.6% of full load, limit 15%, pass
  half_rate: standard-cell power 59.4% of full load, limit 60%, pass
  scan flush: SCAN PASS; reset x-simulation: XSIM PASS
  tm2_spacing: pass; view_check: pass
