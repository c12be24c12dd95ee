# Amble-DLM

Amble-DLM is the downstream power and tilt leveling monitor of a cable
amplifier ASIC, built as one flat hard macro, `amble_dlm`, on IHP SG13G2 at
137.5 MHz. It channelizes the tuner's complex baseband with a 256-branch
polyphase filter bank, integrates bin power over a dwell, sums bins into up
to 64 firmware-defined windows, converts them to log2 levels, fits level and
slope over the pilot windows and drives a 10-bit gain code and an 8-bit tilt
code to the equalizer through a proportional-integral loop. It holds about
63,000 cells at the floorplan, 7,128 of them scan flops, and eight SRAM
macros on a 2092.25 by 1394.83 um die.

![final layout of r20](runs/layout.png)

The picture is the final layout of run r20: the four macro rows (named)
with the two logic bands between them, cells coloured by unit, clock gates
marked, routing density dimmed.

The design is **not signed off**. Release 1.0 is the routed database of
r20, and sign-off on it ends in SIGNOFF FAIL on the rows listed under
[Open](#open).

## Targets

Measured on run r20 (commit 98e5dbb: r19's `make signoff` from a clean
checkout of 979df41, a second ECO round, then final stage, views, `signoff
run --record` and the own scripts) unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| frame throughput (`bench_frame_cycles`) | at most 1,536 cycles | 1,536 | bench `workload`, r20 |
| dropped frames | 0 | 0 | bench `workload`, r20 |
| leveling latency | at most 2,400 cycles | 1,738 | bench `workload`, r20 |
| cells (first estimate 30,000, corrected to about 55,000 logic cells and 7,000 scan flops at TRANSFORM_WIDTH 12 in r01) | sign-off size at most 90,000 | 63,419 cells at the floorplan (scan flops and ties included), 75,906 final with clock tree, repair and ECO | r20 |
| outline | at most 2,918,400 um2, fixed at RTL freeze | 2092.245 x 1394.83 um (2,918,331 um2) | r20 |
| starting utilization | 54% within half a point | 54.29% at the floorplan, 60.58% final | r20 |
| setup, slow corner, 5% OCV | 0 ns | -0.429 ns on 19 endpoints (TNS -4.30 ns); best -0.358 ns on 3 in r19 | r20, r19 |
| hold | 0 ns | -0.036 ns on one scan link at the fast corner; +0.012 ns in r19 | r20, r19 |
| clock pin slew, typical | at most 150 ps | met on all 7,128 clock pins | r20 |
| clock insertion delay, slow corner, SRAM pins included | at most 2.7 ns | 2.669 ns (r19: 2.745 ns) | r20 |
| slew and capacitance | Liberty limits | 2 pins over on slew (2.884 ns against 2.507), capacitance met | r20 |
| static IR drop per rail | at most 3% (block share 0.5%) | 0.064% on VDD, 0.054% on VSS | r20 |
| DRC, LVS, routing, antennas | no violation | 0 | r20 |
| flops behind clock gates | at least 85% | 98.7% | r20 |
| idle standard-cell power | at most 15% of full load | 9.6% (2.754 of 28.596 mW) | final netlist and SPEF, typical corner, r20 |
| half-rate standard-cell power | at most 60% of full load | 59.4% (16.998 of 28.596 mW); 61.9% in r14 | final netlist and SPEF, typical corner, r20 |
| scan | eight balanced chains | 8 chains of 891 flops (7,128), flush passes on the final netlist | r20 |
| TopMetal2 | nothing drawn, TM2.bR | no TopMetal2 shape, rule script passes | r20 |
| four-state reset | no unknown control output | passes | r20 |
| line and branch coverage | at least 90% | 97.7% of lines, 96.6% of branches | r20 |

Power figures use the kit's typical-corner Liberty for cells and SRAMs and
the bench's activity over a window of each case (`scripts/power/README.rst`),
on the final netlist with its extracted parasitics. The SRAM part rests on
the macros' behavioural models and is an estimate; the ratios count standard
cells only.

## Status

Closed:
- Specification, interface, integration notes and design review in `doc/`,
  with the register port change reviewed against the requirements (rows C6
  to C13) and the window unit's clock gates (row D1).
- Reference model (`model/`), test cases (`tests/cases/`), RTL (`rtl/`) and
  the self-checking testbench (`tb/`): all twelve runs pass on the RTL and on
  the synthesized and final netlists; coverage and both mutant bars are met
  and run in CI.
- Every stage from synthesis to GDS and the hand-off views runs from `make
  signoff` on a clean checkout (r19), with the sign-off command in both
  modes at three corners and the project's own scripts.
- Register port crossing (r17): the register bank runs from a clk_core copy
  of the request, so 352 endpoints are under exceptions instead of 3,956.
- Half-rate power (r18, r19, r20), clock pin slew (r20), capacitance and the
  sample-input hold miss of r14 (r19, r20).
- DRC, LVS, routing, antennas, IR drop, crossings, equivalence, RTL match,
  gate simulation, port budgets and skew pass in r20.
- Every own script passes on r20: clock insertion (2.669 ns), starting
  utilization (54.29%), gating share (98.7%), idle and half-rate power (9.6%
  and 59.4%), scan flush, four-state reset, TopMetal2 rule and the view
  check.

<a id="open"></a>Open, each in `signoff/pending` with its figure and in
`runs/` with its cause:
- Setup -0.429 ns on 19 endpoints (TNS -4.30 ns) in r20, in
  `u_back.u_tilt_fit`; the best was -0.358 ns on 3 endpoints in r19, on the
  register bank's read data stage. Three ECOs with a full reroute (r14, r19,
  r20) met setup on the old wires and lost 0.4 to 0.7 ns once every net was
  routed again, each time on other long paths, and the incremental reroute
  that keeps the other wires stalled on shorts (r16). The read data stage
  spans the die from the window and level tables; a third register stage
  near the tables is the fix that does not depend on the route.
- Hold -0.036 ns on one scan link at the fast corner (func and shift), left
  by the second ECO round's reroute (r19 met hold with +0.012 ns).
- Slew 2.884 ns against 2.507 on one logic net at the slow corner (2 pins),
  lengthened again by each full reroute.

## Release 1.0

Release 1.0 is the routed database of r20, built by the flow and RTL of
commit 98e5dbb, with the documents of the commit that carries this note. It is
**not signed off**: every open row above stands. `signoff run --release`,
whose bars allow nothing open, was not run on it, since the full sign-off
run already ends in SIGNOFF FAIL. The release holds what `make views` and `make
power` build from the final database, none of it committed:

| file | content |
|---|---|
| `amble_dlm.gds` | layout with the SRAM macros |
| `amble_dlm.lef` | abstract |
| `amble_dlm.v`, `amble_dlm_sim.v` | final netlist with scan, and the same without fill for simulation |
| `amble_dlm_slow.lib`, `amble_dlm_fast.lib` | timing models, each written with its corner alone |
| `amble_dlm_slow.spef`, `amble_dlm_fast.spef`, `amble_dlm_nominal.spef` | extracted parasitics |
| `amble_dlm_func.sdc`, `amble_dlm_shift.sdc` | standalone constraints of each mode |
| `check/view_check.rpt` | the views read as the chip reads them, against the routed database and the budgets |
| `power/*.power.rpt`, `power/power.rpt` | idle, half-rate and full-load power |

To produce it, r19 ran `make signoff` from a clean checkout of 979df41, the
second ECO round ran `flow/eco.tcl` of 98e5dbb on r19's database, and `make
signoff` at 98e5dbb built the final database, views, sign-off and own
scripts from it (`runs/r19_signoff.rst`, `runs/r20_eco_round.rst`).
`doc/integration.rst` gives what the chip needs to use it.

## RTL freeze

RTL freeze starts from commit 91c82d3. Two changes were made under it, each
with its report as the reason: the register port's capture into clk_core
and the two-stage read (r14's setup report and exception count, r17), and
the window unit's datapath and delay-line clock gates (r14's power report,
r18). The outline stayed fixed; the starting utilization moved from 54.00%
to 54.29%.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests and the case check, `signoff run
signoff/amble_dlm.toml --only lock,design,bench,coverage,mutants`, the
four-state reset simulation, the flow through placement with its floorplan
and scan checks, and `signoff run --early` on the placed design (about 15
minutes).

Other targets, one for each stage: `make synth`, `make floorplan`, `make
place`, `make cts`, `make global-route`, `make route`, `make eco` (up to
three rounds by default; a round that finds setup, hold, slew, capacitance
and clock pin slew met passes its database on unchanged, and `ECO=0` keeps
the routed database), `make final`, `make
gds`, `make views` (with their check) and `make power`. `make signoff`
rebuilds every stage from a clean checkout to GDS and runs `signoff run
--record` (which writes `runs/signoff.csv`) and the project's own scripts;
on 8 threads it takes about 3 hours. Each stage saves a database under
`build/flow` and is redone only when the content of its inputs changes.

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy,
the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command, which
is the project's sign-off and is required.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by mode and the boundary |
| `flow/` | synthesis settings, the Tcl stages and the layout picture generator |
| `scripts/` | CI, power, gating share, scan flush, clock insertion, view check, TopMetal2 spacing, reset simulation |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, sign-off record |
