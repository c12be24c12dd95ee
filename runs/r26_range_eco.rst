r26: release 2.1's ECO on release 2.0's routed database
========================================================

The range change went into r23's final database (the database that r25
rebuilt from a clean checkout with the same figures) through ``make
range-eco`` in a development build. Each try below ran the ECO stage
(``eco/range_eco.tcl``) on 8 threads unless it says otherwise; the
synthesis steps before it take about 3 minutes together.

Lifting the change
------------------

The synthesis that keeps ``loop_range`` and ``csr_range`` whole gave 1,348
and 262 cells, and ``eco/range_extract.py`` bound every input of them to a
register or clock-gate pin or a port of the released netlist::

  range_extract: cells 1626, flops 40, clock gates 2, register inputs rewired 119

Two binding rules came from the first tries. A register that resets to 1
is a flop that holds the inverted value with an inverter on each side, so
16 inputs and outputs bind through a lifted inverter. The new flops take
the names that the flat synthesis gives them (``gain_min[3]$_DFF_PN0_``,
not ``u_csr.u_range.gain_min[3]...``), since flattening names a register
after the first of all the names of its output, and ``equiv`` matches
registers by name.

Placement, clock and scan
-------------------------

From the ECO's report (try 8)::

  1626 cells added (40 flops, 2 clock gates), 119 register inputs rewired
  3 clock gate copies
  scan chains before: 891 891 891 891 891 891 891 891
  scan chains with the new flops: 891 891 891 891 891 896 909 908
  scan chains after: 896 896 896 896 896 896 896 896, 112 flops moved across chain boundaries

Packed into the nearest free sites, the 1,626 cells put up to 302 new cells
into one 100 um square beside the loop; two sites of padding on each side
while they are legalized cut that to 185. Placed by balance alone, each new
flop went into the shortest chain at its nearest member, up to 904 um away;
placed into the nearest chain and then balanced by moving flops across the
chain boundaries, no new flop is more than 39 um from its chain neighbour.

Routing
-------

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1, 2
     - a stand-in change (the range registers and their read-back only, 182
       cells), incremental global route
     - 4,026 of 75,176 nets routed again; the detailed router stalled at 21
       violations against kept wires
   * - 3 to 5
     - the real change, incremental global route (``-start_incremental`` and
       ``-end_incremental``), then with ``-allow_congestion``
     - the incremental global route was still maze routing after 30 minutes
       (stack in ``updateDirtyRoutes``); stopped
   * - 6
     - ``global_route`` on the routed database, which routes only the nets
       without guides (13 s for the change's nets); touched nets lost their
       wires but kept their guides
     - ``DRT-0222``: a pin that no guide visits, on a touched net whose old
       guides the global route had kept
   * - 7
     - touched nets lose their guides too; each round after the first takes
       up the nets of the violations left and of the cells within 5 um
     - 9,465 of 76,620 nets routed again; 26, 30, 34 and 38 violations after
       rounds 0 to 3, all at pins of new cells; the run then failed at its
       last line because the script was edited while OpenROAD was reading it
       command by command
   * - 8
     - a new cell under a violation moves to other free sites with twice the
       padding before the next round
     - 26 violations after round 0, 10 new cells moved, 30 after round 1;
       the next round stopped with ``DRT-0297`` (a fill cell that the router
       had kept by name was gone): the move had placed and renamed fill
       between two router runs
   * - 9
     - the move leaves the fill alone, which the stage places only at its end
     - 26 violations after round 0 and 30 after each of rounds 1 to 3, at
       the same places as in tries 7 and 8 although 10 and then 5 new cells
       under them had moved: the router keeps the pin access of its first
       run in a session, so a move helps only before a session's first
       route (the repair stage now moves them first and routes every new
       cell's nets again); 9,509 nets routed again in all, 0 release cells
       moved or resized, 4,123 s

The leftover violations of try 7 stood at the same places in every round
(Metal2 shorts of 0.2 by 0.3 um inside ``tilt_max[1]``, ``tilt_max[2]``
and new ``nand2``/``buf`` cells), after both nets of each short and every
net within 5 um had been routed again, which points at the pin access of
those cells in their place rather than at the kept wires.

Logic checks on the ECO's netlist
---------------------------------

``signoff run`` with a copy of ``signoff/amble_dlm_range.toml`` whose
database is try 9's placed one (written after placement, clock and scan,
before routing), ``--only logic``::

  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  crossings    9 of 9 items passed, 92 s
  PASS  frozen       5 of 5 items passed, 162 s
  PASS  equiv        6 of 6 items passed, 200 s
  PASS  rtl          7 of 7 items passed, 435 s
  figures: cells_added 1629, cells_removed 0, cells_resized 0, cells_moved 0

So the lifted cells joined at register pins are proved equal, register by
register, to the patched RTL's own synthesis (``equiv``) and match the
patched RTL (``rtl``; 2 of 23,509 compare points, in ``u_bin_power``, rest on
random cycles), and ports, pins, pin order, outline and placement of every
release cell are unchanged (``frozen``). ``nets_rerouted`` reads 0 there,
since that database had not been routed yet.

The configuration's goals come from these figures. Cells: the 1,626 cells
of the two range modules and the 3 clock gate copies that 36 range flops
need under the fanout limit of 8 make 1,629; the bound of 1,800 leaves
about 10% for the repair's buffers and antenna diodes on the change's
paths. Nets: the ECO's rule picks 9,465 (the change's pins, scan links and
clock leaves, the nets of release cells within 3 um of a new cell, and the
nets on the memories and ports); with up to three rip-up rounds of about
250 nets each and the repair's nets, the bound is 12,000, against 74,968
for a full reroute.

Timing of the ECO's database
----------------------------

``signoff run --only timing`` on try 9's routed database (before its
repair)::

  fail setup/func/slow_1p08V_125C: -13.844 ns, u_back.u_level_pi.enable_rise_seen$_DFF_PN0_/Q to eq_tilt[6]$_DFFE_PN0P_/D; 105 of 15034 endpoints miss
  fail hold/func/slow_1p08V_125C: -0.87047 ns, u_back.u_log2_level.window_table[689]$_DFF_PN0_/Q to tilt_max[7]$_DFF_PN1_/SCD; 18 of 14866 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.34464 ns, same path; 21 endpoints miss

The worst path runs through the lifted logic with the sizes that synthesis
gave it for no wire: an ``sg13g2_o21ai_1`` of the release logic on 246 fF,
an ``sg13g2_inv_1`` of ``loop_range`` on 296 fF (3.3 ns), an
``sg13g2_nand2_1`` on 211 fF. The new cells stand up to 245 um from the
mean of the cells that they join, because the free sites near the loop are
taken. The recovery path to ``event_range_q`` shows a second fault: all 40
new flops took their reset from the one buffer that the binding named
(``place23792``, 47 loads, 578 fF, 3.6 ns slew), since the rule that moves a
new input to a nearer copy of its signal lets the bound net take any number
of loads.

The repair stage (``eco/range_repair.tcl``, placement estimate on the
edited nets) then gave::

  before: setup -13.844 ns, hold -0.345 ns, shift hold -0.345 ns, 127 slew and 2 capacitance misses
  repair_design: 93 buffers in 86 nets
  repair_timing -setup: 297 buffers, 514 resized, WNS -3.044 ns with 46 endpoints left (RSZ-0062)
  repair_timing -hold: 27 buffers, met
  repair: 417 cells added, 360 resized

Its route then started with 566,663 violations and was stopped: the stage
extracts the database in the same session before it routes, and the
extraction drops the router's minimum-area patches from every kept wire
(the same cause as r23's first sign-off failure), which the release's own
ECO never meets because it routes every wire again. The extraction has to
run where its session does not route, or the stage has to read the
database again after it.

So setup does not close by repair alone. What the next try needs, from these
reports: the new cells placed by their timing and not only by the mean of
their neighbours (or a smaller range logic, so that it fits near the loop),
and each new flop's reset taken from the nearest reset buffer that has
room.

Not reached yet
---------------

The repair stage's route (stopped, see above), the final stage, views, a
full ``signoff run signoff/amble_dlm_range.toml`` and the own scripts have
not run to an end on any try.
