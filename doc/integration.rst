Integration notes
=================

``amble_dlm`` is a flat hard macro of 2092.245 by 1394.830 um on IHP SG13G2.
It routes on Metal1 to TopMetal1, takes its supply on TopMetal1 straps and
leaves TopMetal2 to the chip. Ports, registers and resets are specified in
:doc:`interface`. This document gives what the chip needs to place, supply,
clock, constrain and test the macro. Figures name the run whose routed
database they come from.

Hand-off views
--------------

``make views`` writes every view from the final database into
``build/flow/views``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``amble_dlm.gds``
     - layout, SRAM macros included
   * - ``amble_dlm.lef``
     - abstract: pins, and an obstruction over the whole outline on Metal1
       to TopMetal1
   * - ``amble_dlm.v``
     - final netlist with the scan chains and supply connections, every
       cell included
   * - ``amble_dlm_sim.v``
     - netlist for simulation, without fill cells (the kit has no tap
       cells)
   * - ``amble_dlm_slow.lib``, ``amble_dlm_fast.lib``
     - timing models of ``func`` at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners
   * - ``amble_dlm_slow.spef``, ``amble_dlm_fast.spef``,
       ``amble_dlm_nominal.spef``
     - extracted parasitics, the slow and fast files with 12% more and less
       capacitance than the nominal one
   * - ``amble_dlm_func.sdc``, ``amble_dlm_shift.sdc``
     - constraints of each mode as the flow resolved them, which source no
       other file

Each timing model is written in a session with its own corner alone and from
constraints without a driving cell, so that no boundary driver is counted
into its arcs. The models carry no on-chip-variation derate, and an output
arc gives one delay for each edge, the latest path's. The SRAM macros'
fast-corner views are characterized at -55 C.

Release 2.1 is an ECO on release 2.0's routed database, and ``make
range-views`` writes its views into ``build/range/flow/views``. Its ports,
pins, pin order and outline are release 2.0's (the ECO moves no pin, and
its sign-off configuration holds them frozen), so the chip keeps the
abstract and updates the layout, the netlists, the parasitics and the
timing models. The figures in this document are release 2.0's.

Placement
---------

The macro is placed in R0. MX is also allowed, for a chip that wants the
register port on the south side: it keeps the supply straps vertical and the
sample and equalizer pins on the west and east edges. MY and R180 would turn
the sample pins away from the tuner, and a rotation by 90 degrees would lay
the TopMetal1 straps parallel to the chip's TopMetal2 straps, so these are
not allowed.

The chip keeps a halo of 10 um around the outline free of its own cells, so
that every pin can be reached on its own layer. Its routing may enter the
halo. The LEF obstructs Metal1 to TopMetal1 over the whole outline, so
nothing of the chip crosses the macro below TopMetal2.

Pins
~~~~

Signal pins are on the edges that face their neighbours: samples on the west
edge toward the tuner, the equalizer codes on the east edge toward the
equalizer control block, the register port, ``irq``, ``clk_reg`` and
``rst_reg_n`` on the north edge, and ``clk_core``, ``rst_core_n`` and the
test ports on the south edge. The table below is generated from the abstract
of run r23 by ``make pin-table RUN=r23`` (``scripts/view_check/pin_table.py``).

.. include:: integration_pins.inc

The abstract carries no antenna figures, so the chip's antenna check sees
neither the gates behind the input pins nor the drivers behind the output
pins. The chip places an ``sg13g2_antennanp`` beside every input pin of the
macro and beside every gate that an output pin drives.

Supply
------

``VDD`` and ``VSS`` are the 41 vertical TopMetal1 straps of each rail that
run across the whole height of the macro. The chip feeds them from
horizontal TopMetal2 straps over the macro, with TopVia2 arrays at every
crossing of a strap with a TopMetal1 strap of its own net.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The block's share is 0.5% (6 mV at 1.2 V), measured from
the crossings to the cells. The chip's remainder is 2.5% (30 mV), from its
supply down to the crossings. The block's drop was measured with the feed
that the sign-off power configuration assumes: horizontal TopMetal2 straps
every 100 um over the macro, alternating VDD and VSS, so that each rail is
fed every 200 um along its straps, at 280 points of ``VDD`` and 240 of
``VSS`` on 40 of the 41 straps of each rail. In r23 the drop was 0.063% on
``VDD`` (0.76 mV) and 0.051% on ``VSS`` (0.61 mV) with the workload's
27.3 mW at the typical corner (r20: 0.064% and 0.054%). A chip grid with a wider TopMetal2 pitch over
the macro must show the block's share again.

TopMetal2
~~~~~~~~~

The block draws nothing on TopMetal2, and its abstract has no shape on
TopVia2 or TopMetal2, so chip straps on TopMetal2 may cross the macro at any
position.
They must keep the kit's TM2.bR rule among themselves: TopMetal2 lines that
run side by side for more than 50 um, one of them wider than 5 um, are at
least 5 um apart. This holds for the straps over the macro as for those
beside it.

Clocks
------

``clk_core`` enters at the middle of the south edge and ``clk_reg`` on the
north edge. Both pins are driven by the chip's clock tree, with no route of
the kind that the boundary below allows for data pins. The tree inside the
block reaches the registers and SRAM clock pins with the latencies below,
counted from the pin without on-chip variation and without a driver, as the
timing models give them. The port budgets count from the mean arrival at the
registers, so the chip balances the tuner's and the equalizer control
block's registers to the mean.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16

   * - clock
     - mode
     - corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
   * - ``clk_core``
     - ``func``
     - slow
     - 1.682
     - 2.019
     - 2.379
   * - ``clk_core``
     - ``func``
     - fast
     - 0.729
     - 0.891
     - 1.059
   * - ``clk_core``
     - ``shift``
     - slow
     - 1.561
     - 2.018
     - 2.379
   * - ``clk_core``
     - ``shift``
     - fast
     - 0.692
     - 0.890
     - 1.059
   * - ``clk_reg``
     - ``func``
     - slow
     - 0.756
     - 1.075
     - 1.158
   * - ``clk_reg``
     - ``func``
     - fast
     - 0.320
     - 0.455
     - 0.496

Figures are from r20, as its view check read them from the routed database;
the view check of r23, the signed-off release, read every port figure within
26 ps of them and passed.
In ``shift`` the register domain runs on ``clk_core`` through the clock mux,
which adds its registers to ``clk_core``. The specification limits the
insertion of ``clk_core`` to 2.7 ns at the slow corner, SRAM clock pins
included. With the SDC's driving cell on the pin and 5% on-chip variation,
the project's own measurement gave 2.677 ns in r23 (2.669 ns in r20, 2.745 ns
in r19, before the ECO's insertion cap took two balancing buffers out). ``clk_core`` presents 54 fF at its pin and ``clk_reg`` 18 fF in the
slow timing model of r20.
``clk_reg`` is asynchronous to ``clk_core``, and no path is timed between
them apart from the register port's crossing inside the block.

Boundary
--------

The chip joins every signal pin to its neighbour over a route of at most
200 um, on Metal2 to Metal5, and ends an output on one input of at most
4 fF. A neighbour farther away gets a repeater within 200 um of the pin. The
inputs are driven by a cell at least as strong as ``sg13g2_buf_4``.

The constraints follow from this. The flow's wire model gives Metal3 the
highest capacitance of those layers, 0.183 fF/um, and the slow extraction
corner adds 12%, so 200 um of route is 41 fF. An output therefore sees
45 fF, and an input is driven by ``sg13g2_buf_4`` through 41 fF. This
replaces the earlier 5 fF, a pin and about 25 um of wire, which would have
held the chip to a repeater at every pin.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - assumed at the pin
     - in the SDC of both modes
   * - every input but the mode's clocks
     - ``sg13g2_buf_4`` through 200 um of route
     - ``set_driving_cell sg13g2_buf_4``, ``set_load 0.041``
   * - ``clk_core``, ``clk_reg``
     - the chip's clock tree
     - ``set_driving_cell sg13g2_buf_4``
   * - every output
     - 200 um of route and one input of 4 fF
     - ``set_load 0.045``

Two inputs load their driver more than the rest: ``test_mode`` presents
315 fF, because its net runs unbuffered from the pin to the seven gates it
drives, and ``scan_en`` 42 fF. Every other data input presents at most
20 fF. These are the pin capacitances of the slow timing model of r20.

Port timing
-----------

The specification's budgets count from the mean clock arrival at the
block's registers: 2.9 ns for the sample inputs, 3.6 ns for the equalizer
outputs and ``irq``, and 45% of the 50 ns ``clk_reg`` period (22.5 ns) for
the register port, with minimum delays of 0 ns. Every output comes straight
from a flop. The timing models give the block's side of each budget, counted
from the clock pin, and the table shows the worst port of each group.

A setup requirement or a latest output must stay at or below its limit,
which is the period less the setup uncertainty, the mean arrival and the
budget. A hold requirement must stay at or below the mean arrival less the
hold uncertainty, and an earliest output at or above the mean arrival plus
the hold uncertainty. Output figures are at the 45 fF load.

.. list-table::
   :header-rows: 1
   :widths: 28 20 13 13 13 13

   * - figure
     - ports
     - slow (ns)
     - limit
     - fast (ns)
     - limit
   * - setup requirement
     - ``smp_*``
     - 0.181
     - 2.135
     - -0.157
     - 3.264
   * - hold requirement
     - ``smp_*``
     - 1.178
     - 1.969
     - 0.598
     - 0.841
   * - clock-to-output, latest
     - ``eq_*``, ``irq``
     - 3.963
     - 5.474
     - 1.607
     - 4.345
   * - clock-to-output, earliest
     - ``eq_*``, ``irq``
     - 2.534
     - 2.069
     - 1.071
     - 0.941
   * - setup requirement
     - ``reg_*`` inputs
     - 0.151
     - 24.925
     - 0.040
     - 25.545
   * - hold requirement
     - ``reg_*`` inputs
     - 0.230
     - 1.025
     - 0.100
     - 0.405
   * - clock-to-output, latest
     - ``reg_ack``, ``reg_rdata``
     - 1.922
     - 27.075
     - 0.781
     - 26.455
   * - clock-to-output, earliest
     - ``reg_ack``, ``reg_rdata``
     - 1.421
     - 1.125
     - 0.586
     - 0.505

Figures are from the timing models of r20; r23's view check read the same
figures within 26 ps. The models hold no on-chip variation. With it,
sign-off of r20 met hold from every port at the fast corner, with at least 173 ps on the sample inputs (``smp_valid``), so the
tuner's samples need no margin beyond the 0 ns minimum input delay.

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously. Their paths to
the first stage of each reset synchronizer are bounded to 3.6 ns from the
pin, which the models give as setup arcs to both clocks. They have no hold
requirement.

Resets
------

Both resets may be asserted at any time, in any order, and each must be held
low for at least 400 ns (8 ``clk_reg`` cycles, 55 ``clk_core`` cycles) with
both clocks running, so that the two-flop release of both domains and the
handshake chains that each reset clears are flushed. They may be released in
either order. A register access may start in the first ``clk_reg`` cycle
after ``rst_reg_n`` is released and is held until the core is out of reset
too. The firmware then brings the monitor up in the order that
:doc:`interface` gives.

Test
----

``test_mode`` is 1 in every test mode and 0 in functional operation, where
``scan_en`` is 0 as well. With ``test_mode`` at 1, ``clk_core`` clocks the
register domain through the clock mux, so ``clk_reg`` is not needed, and the
reset synchronizers are bypassed, so that each reset pin drives its flops
directly. Both resets are held high while ``scan_en`` is 1, because most
scan flops have an asynchronous reset.

Every flop is a scan flop. ``scan_en`` shifts eight chains in placement
order on ``clk_core``, from ``scan_in[i]`` to ``scan_out[i]``, at up to
25 MHz. The clock gates pass the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chains
     - flops each
     - total
   * - 0 to 7
     - 891
     - 7,128

The chains hold all 7,128 flops, as the scan flush test of r23 found them on
the final netlist. The tester
drives every input and strobes every output 16 ns from the mean ``clk_core``
arrival, 40% of the 40 ns shift period. ``shift`` leaves ``scan_en`` free, so
capture at the shift rate is timed as well. At-speed capture is not timed.

The SRAMs' BIST ports are tied off inside their wrappers: every
``A_BIST_*`` and ``B_BIST_*`` input is 0, and ``A_DLY`` and ``B_DLY`` are 1.
Scan does not reach the SRAM arrays, and no path leads from the chip to the
BIST ports, so the memories are not tested at the chip level.

Block-level checks
------------------

``make signoff`` ran the sign-off command on r23 in both modes at the slow,
fast and typical corners, and then the project's own scripts. ``make views``
checks the views as the chip reads them: the LEF and both models are read
into an empty top with the macro placed, the pins, obstruction and layers
are held to the rules above, the port figures to the budgets, and every
figure to the routed database within 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 38 8 54

   * - check
     - run
     - result
   * - LVS, routing, antennas, static IR drop, crossings, equivalence,
       gate-level simulation
     - r23
     - pass
   * - DRC
     - r23
     - pass
   * - setup in ``func`` at the slow corner
     - r23
     - +0.150 ns
   * - hold at the fast corner
     - r23
     - +0.0136 ns in both modes; output hold of ``reg_ack`` in ``shift``
       +0.0094 ns
   * - slew and capacitance of signal pins
     - r23
     - pass (worst slew ``u_coef`` ``A_MEN`` 0.551 ns against 0.595 ns)
   * - clock pin slew and capacitance
     - r23
     - pass (worst clock pin 110.79 ps at typical against 150 ps)
   * - clock insertion with on-chip variation
     - r23
     - 2.677 ns against 2.7 ns (pass)
   * - flops behind clock gates, scan flush, four-state reset simulation,
       TopMetal2 spacing
     - r23
     - pass (98.7%, 8 chains of 891 flops)
   * - idle and half-rate power against full load
     - r23
     - idle 9.6%, half rate 59.4% against 60% (pass)
   * - views against the routed database and the budgets
     - r23
     - pass, every port within 3 ps

Sign-off of r23 used the boundary above. Not checked at the block level:

- timing of the macro inside the chip, flat or through the models, and the
  chip's on-chip variation on the models' arcs
- a timing model of ``shift``, which is not delivered, so the chip times its
  scan connections with the ``shift`` SDC on the netlist
- at-speed capture, crosstalk, dynamic IR drop and current density
- antennas on the chip's routes into the pins
- static IR drop with the chip's own grid rather than the assumed feed
