r15: wire estimate against extraction
=====================================

In r14 the register bank's read path had +0.40 ns of slack on the global
routes and -0.618 ns once routed and extracted, so detailed routing began
with timing that the estimate called met. The routed database of r14
(before the ECO, so its netlist equals the global-route database's) was
timed at the slow corner in func three ways in one session: extracted
(OpenRCX with the kit's rules, the flow's own slow file at 1.12 times the
capacitance), ``estimate_parasitics -global_routing`` on the stored routes,
and ``estimate_parasitics -placement``. The 50 worst extracted setup
endpoints were stored as pin lists and timed again under each estimate, so
the same paths are compared. No flow stage ran in this record.

The extracted timing reproduces the ECO log of r14 exactly::

  eco: slow setup -0.631 ns (total -21.954), hold -0.144 ns before

Cause
-----

The wires themselves carry 1.3% to 4.0% of each path's delay. The gap is in
cell delay, through the load that the estimate gives weak drivers: the
worst path ends in an ``sg13g2_nor2_1`` that drives 97 fF extracted and
41 fF estimated, and that stage alone takes 1.07 ns. Three things add up:

- The platform's Metal5 capacitance (0.086 fF/um) is half the extracted
  0.155 fF/um, and Metal4 and Metal5 hold 79% of the worst paths' wire.
- The slow SPEF carries 1.12 times the extracted capacitance, as sign-off
  does, and the platform values have no corner.
- The global router lays twice the Metal2 length that the detailed router
  does, so short nets are overestimated and long nets underestimated.

.. list-table::
   :header-rows: 1

   * - 50 worst paths, slow corner
     - extracted
     - global route, platform
     - placement, platform
     - global route, fitted
     - placement, fitted
   * - worst slack (ns)
     - -0.631
     - +0.191
     - +0.066
     - -1.020
     - -0.381
   * - median slack (ns)
     - -0.323
     - +0.597
     - +0.516
     - -0.111
     - +0.188
   * - estimate minus extracted, median (ns)
     -
     - 0.985
     - 0.894
     - 0.253
     - 0.579
   * - same, 90th percentile (ns)
     -
     - 1.360
     - 1.074
     - 0.575
     - 0.694

Clock tree, late arrival with the SDC's derates (mean / max, ns):

.. list-table::
   :header-rows: 1

   * - parasitics
     - clk_core registers
     - SRAM clock pins
   * - extracted
     - 2.308 / 2.594
     - 2.331 / 2.570
   * - placement, platform
     - 2.463 / 2.700
     - 2.494 / 2.686
   * - placement, fitted
     - 2.312 / 2.583
     - 2.351 / 2.571
   * - global route, fitted
     - 2.334 / 2.649
     - 2.385 / 2.635

Fix
---

``flow/wire_rc.tcl``, sourced after the platform's values in every stage,
sets per-corner layer capacitance fitted on the global router's own length
per layer over all 39,234 signal nets above 2 fF (median ratio 1), the
extracted resistance (0.44 ohm/um on Metal2 to Metal5, 20 ohm a via), and
per-corner placement values. A uniform scale that centres the 50 worst
paths was not used: it makes the estimate 0.49 ns pessimistic at the median
of all endpoints and fails 390 of them against 100 extracted. With the
fitted values the placement estimate of clock insertion matches extraction
within 11 ps at the registers, so ``CTS_INSERTION_TARGET`` of 2.6 ns now
keeps only its own 0.1 ns under the specification's 2.7 ns.

The repair at global route keeps 0.3 ns of setup margin
(``GRT_SETUP_MARGIN``), which covers 32 of the 50 worst paths' remaining
error, and 10% slew and 20% capacitance margin. The rest is left to the
ECO on the extracted routed database.

Not checked here: hold was not compared beyond one worst pair (fast hold
-0.105 ns fitted against -0.109 ns extracted), the fit comes from one
database, and TopMetal1 carries 1% of the wire, so its values are poorly
determined.
