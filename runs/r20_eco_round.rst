r20: second ECO round on r19's database
=======================================

The second round ran ``flow/eco.tcl`` of 98e5dbb on r19's first-round
database (``ECO_INPUT=6_1_eco.odb``, ``ECO_OUTPUT=6_2_eco.odb``, 0.3 ns of
setup margin, 8 threads), outside make, in a scratch folder. Its result was
then copied into a clone of 98e5dbb holding r19's build, and ``make -o
build/flow/4_1_cts.odb -o build/flow/6_1_eco.odb -o build/flow/6_2_eco.odb
signoff`` ran the final stage, GDS, views, ``signoff run --record`` and the
own scripts on it. The three ``-o`` keep the databases of r19 and of this
round: 98e5dbb changed ``flow/cts.tcl`` only in how two steps find an
instance by name, which r19's tree stage did not reach (no gate output was
slow, and the one slow clock pin's name had no brackets), and the first
ECO round of 98e5dbb would add the clock-pin and insertion steps that r19's
first round did not have. A clean ``make signoff`` of 98e5dbb has not run.

The first try of this round stopped in the clock-pin step (``invalid
command name "NULL"``): ``findInst`` returned nothing for
``hist_read_word\[7\]$_DFFE_PP_``, whose name has brackets. Instances are now
found from their timing objects.

ECO log::

  eco: slow setup -0.358 ns (total -0.402), hold 0.102 ns before
  eco: 13 buffers beside clock pins slower than 0.15 ns
  eco: 2 balancing buffers removed in front of gates whose latest sink was past 2.62 ns
  eco: 100 cells new or resized, ... 74899 of 74901 nets routed again (full)
  eco: slow setup -0.429 ns (total -4.297), hold 0.115 ns after
  eco: fast setup 2.704 ns (total 0.000), hold -0.036 ns after

The repair reached +0.077 ns on the old wires (63 cells sized up, 4 design
buffers, 20 hold buffers). The full reroute took 15 minutes and gave the
setup back on other paths: the worst moved from the read data stage to
``u_back.u_tilt_fit.state[0]`` into ``pilot_level``, with 19 endpoints under
zero.

Sign-off::

  OPEN  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst _134216_/B1 2.884 ns (at most 2.507)
  FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.035578 ns, u_front.pass_final$_DFFE_PP_/Q to
                       u_front.u_bin_power.u_gate.enable$_DFF_PN0_/SCD; 1 of 14776 endpoints miss
                     fail setup/func/slow_1p08V_125C: -0.42945 ns, u_back.u_tilt_fit.state[0]$_DFFE_PN0P_/Q to
                       u_back.u_tilt_fit.pilot_level[2]$_DFFE_PP_/D; 19 of 14944 endpoints miss, by 4.297 ns in all
  FAIL  clocks       nothing fails under the clock slew rows (all 7,128 clock pins at or under 150 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r19
     - r20
   * - setup, func, slow (ns)
     - -0.618, 20 endpoints
     - -0.358, 3 endpoints
     - -0.429, 19 endpoints
   * - hold, fast (ns)
     - -0.006
     - +0.012
     - -0.036 (one scan link)
   * - clock pins over 150 ps, typical
     - 4
     - 20
     - 0
   * - memory input slew
     - pass
     - 4 pins over
     - pass
   * - other slew
     - pass
     - pass
     - 2 pins over (``_134216_/B1``, 2.884 ns against 2.507)
   * - capacitance
     - 2 pins over
     - pass
     - pass

What limits the closure
-----------------------

Three ECOs with a full reroute (r14, r19, r20) each met setup on the old
wires and lost 0.4 to 0.7 ns when every net was routed again, each time on
a different set of long paths. The incremental reroute that keeps the other
wires stalled on shorts (:doc:`r16_eco_structure`). The register bank's
read data stage still spans the die from the window and level tables to one
register, so a third read stage near the tables, an RTL change, is the fix
that would not depend on the route; it was not made in this session.
