r19: make signoff from a clean checkout of 979df41
=================================================

``make signoff`` ran in a fresh clone of 979df41 with an empty build folder,
on 8 threads: synthesis of the changed RTL (:doc:`r17_register_port`,
:doc:`r18_half_rate_power`), the fixed outline, the fitted wire estimate
(:doc:`r15_wire_estimate`) and the stages of :doc:`r16_eco_structure`. It
stopped after the ECO at the view check, whose standalone-constraints step
had no output folder; d8c3fef fixed that, and ``make signoff`` in the same
checkout at d8c3fef redid only the view check, then ran ``signoff run
--record`` and the own scripts. Global placement 5 min, route 33 min, ECO
26 min with its full reroute, sign-off 37 min.

Stage figures, slow corner in func::

  cts: slow setup -0.011 ns (total -0.033), hold 0.047 ns
  global_route: slow setup -0.466 ns (total -7.783), hold -0.025 ns before repair
  global_route: slow setup 0.102 ns (total 0.000), hold 0.089 ns
  eco: slow setup -0.354 ns (total -1.002), hold 0.048 ns before
  eco: 71 cells new or resized, ... 74863 of 74865 nets routed again (full)
  eco: slow setup -0.358 ns (total -0.402), hold 0.102 ns after

Sign-off::

  FAIL  electrical   15 of 20 items passed
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_dly2.u_macro/A_DIN[17] 0.826 ns (at most 0.5952)
  FAIL  slack        41 of 44 items passed
    fail setup/func/slow_1p08V_125C: -0.35781 ns, u_csr.select_entry_high[3]$_DFF_P_/Q to
      access_read_data[11]$_DFFE_PP_/D; 3 of 14944 endpoints miss, by 0.4022 ns in all
  OPEN  clocks       11 of 13 items passed
    fail slew/func/typ_1p20V_25C: 171.52 ps (at most 150), hist_read_word[7]$_DFFE_PP_/CLK; 20 of 7128 pins over
  SIGNOFF FAIL amble_dlm (not signed off): 26 passed; failed: slack, electrical; open: clocks

DRC, LVS, routing, antennas, IR drop, crossings, equivalence, gate
simulation, bench, coverage, mutants, constrained, exceptions and sdc pass.
The pending rows for hold and capacitance had nothing left under them.

Own scripts::

  utilization: 54.29% at the floorplan, 60.55% final
  clock_insertion: FAIL, insertion delay 2.745 ns, limit 2.7 ns
  gating_share: pass, 98.7% of flops behind clock gates, limit 85%
  idle: standard-cell power 9.5% of full load, limit 15%, pass
  half_rate: standard-cell power 59.4% of full load, limit 60%, pass
  scan flush: 8 chains of 891 flops, SCAN PASS; reset x-simulation: XSIM PASS
  tm2_spacing: pass
  view_check: pass

Classes against r14
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - r14
     - r19
   * - 1 setup
     - worst setup, func, slow (ns)
     - -0.618 on 20 endpoints, TNS -5.99
     - -0.358 on 3 endpoints, TNS -0.40
   * - 1 setup
     - endpoints under exceptions
     - 3,956 of 45,020
     - 352 of 45,487
   * - 1 setup
     - routed and extracted, before the ECO (ns)
     - -0.631, TNS -21.95
     - -0.354, TNS -1.00
   * - 2 hold
     - worst hold, fast (ns)
     - -0.006 (``smp_i[9]``)
     - +0.012
   * - 2 clock slew
     - clock pins over 150 ps at typical
     - 4, worst 253.6 ps (sample capture)
     - 20, worst 171.5 ps (``hist_read_word``)
   * - 3 capacitance
     - pins over their limit
     - 2
     - 0
   * - 3 slew
     - pins over their limit, slow
     - 0
     - 4 (``u_dly2`` data inputs, worst 0.826 ns against 0.5952)
   * - 4 power
     - half rate, idle (share of full load)
     - 61.9%, 8.1%
     - 59.4%, 9.5%
   * - margins
     - clock insertion, slow, derates (ns)
     - 2.626
     - 2.745
   * - size
     - cells, starting and final utilization
     - 74,899, 54.00%, 60.25%
     - 75,861, 54.29%, 60.55%

Causes of what is left
----------------------

- Setup: the read data stage. ``select_entry_high[3]`` reaches the AND of
  the entry selects through a ``sg13g2_buf_2``, and one entry select then
  drives 228 fF through a ``sg13g2_buf_1`` (0.94 ns, 1.17 ns slew) before a
  chain of ``a22oi``, ``nand4`` and ``nor4`` cells of the smallest size. The
  ECO's repair on the old wires reached +0.104 ns with 0.1 ns of margin, and
  the full reroute gave it back.
- Memory input slew: ``u_dly2`` data inputs are driven by a
  ``sg13g2_buf_1`` that the ECO put in on the old wires (``wire26865``) and
  that drives 360 um to the pin after the reroute.
- Clock slew and insertion: the leaves of some gate copies reach registers
  over longer wires than the estimate had, so 20 pins see a slow edge, and
  the latest sink (``u_back.u_log2_level.done_token[3]``) sits behind three
  balancing buffers in front of its gate copy that the tree stage's cap pass
  could not take, since they also fed another gate.

These went into a second ECO round on this database (:doc:`r20_eco_round`).
