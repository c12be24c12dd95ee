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

![final layout of r23](runs/layout.png)

The picture is the final layout of run r23: the four macro rows (named)
with the two logic bands between them, cells coloured by unit, clock gates
marked, routing density dimmed.

The design is **signed off**: `signoff run` ends in SIGNOFF PASS on the
routed database of r23 (func and shift; slow, typical and fast corners),
and every own script passes on it. Release 2.0 is that database; see
[Release 2.0](#release) for how the run was made and what it was not.
Release 2.1, which adds the programmable equalizer code range as an ECO on
release 2.0's routed database, is **signed off** as well: in r31, built
with release 2.0 from an empty build folder, `signoff run` ends in SIGNOFF
PASS on it (setup +0.176 ns) and every own script passes; see
[Release 2.1](#range).

## Targets

Release 2.0, measured on run r23 (`make signoff` at 5f6786d and 59eb189,
repeated to the last digit by r25 from a clean checkout of 4ee60e7 and by
r31 from one of d3c4a28, see
[Release 2.0](#release)) unless a row names another run. Release 2.1's
figures are under [Release 2.1](#range).

| target | limit | measured | run |
|---|---|---|---|
| frame throughput (`bench_frame_cycles`) | at most 1,536 cycles | 1,536 | bench `workload`, r23 |
| dropped frames | 0 | 0 | bench `workload`, r23 |
| leveling latency | at most 2,400 cycles | 1,738 | bench `workload`, r23 |
| cells (first estimate 30,000, corrected to about 55,000 logic cells and 7,000 scan flops at TRANSFORM_WIDTH 12 in r01) | sign-off size at most 90,000 | 63,419 cells at the floorplan (scan flops and ties included), 76,010 final with clock tree, repair and ECO | r23 |
| outline | at most 2,918,400 um2, fixed at RTL freeze | 2092.245 x 1394.83 um (2,918,331 um2) | r23 |
| starting utilization | 54% within half a point | 54.29% at the floorplan, 60.64% final | r23 |
| setup, slow corner, 5% OCV | 0 ns | +0.150 ns | r23 |
| hold | 0 ns | +0.0136 ns at the fast corner (func and shift); reg_ack output hold in shift +0.0094 ns | r23 |
| clock pin slew, typical | at most 150 ps | 110.79 ps worst, all 7,128 clock pins met | r23 |
| clock insertion delay, slow corner, SRAM pins included | at most 2.7 ns | 2.677 ns | r23 |
| slew and capacitance | Liberty limits | met; worst slew u_coef A_MEN 0.551 ns against 0.595, worst capacitance 32.6 fF against 64 | r23 |
| static IR drop per rail | at most 3% (block share 0.5%) | 0.063% on VDD, 0.051% on VSS | r23 |
| DRC, LVS, routing, antennas | no violation | 0 | r23 |
| flops behind clock gates | at least 85% | 98.7% | r23 |
| idle standard-cell power | at most 15% of full load | 9.6% (2.734 of 28.562 mW) | final netlist and SPEF, typical corner, r23 |
| half-rate standard-cell power | at most 60% of full load | 59.4% (16.970 of 28.562 mW); 61.9% in r14 | final netlist and SPEF, typical corner, r23 |
| scan | eight balanced chains | 8 chains of 891 flops (7,128), flush passes on the final netlist | r23 |
| TopMetal2 | nothing drawn, TM2.bR | no TopMetal2 shape, rule script passes | r23 |
| four-state reset | no unknown control output | passes | r23 |
| line and branch coverage | at least 90% | 97.7% of lines, 96.6% of branches | r23 |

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
- Sign-off: SIGNOFF PASS on r23 (29 checks passed; frozen, rebuilt, levels,
  faults and record not applicable), and on r24, a second database from a
  fourth ECO round on r21.
- Release 2.1 sign-off (r31): SIGNOFF PASS (30 checks passed; rebuilt,
  levels, faults and record not applicable) and every own script passes.
  The ECO no longer joins a register whose new next state is its old one:
  r30 had put the change's feedthrough buffers in front of twelve release
  2.0 read-data registers and missed setup by 0.0187 ns through one of
  them.
- Register port crossing (r17): the register bank runs from a clk_core copy
  of the request, so 352 endpoints are under exceptions instead of 3,956.
- Setup and hold after the ECO's reroute (r21 to r23): the ECO had timed the
  nets that its own repair made as bare pins, and now estimates them
  (placement estimate, fitted wire RC) while every other net keeps its
  extraction; `repair_design` in the ECO may not use the weakest buffers or
  the delay cells; a slew miss that it leaves gets a buffer; a round with
  nothing open passes its database on.
- Half-rate power (r18 onwards), clock pin slew (r20 onwards), capacitance
  and the sample-input hold miss of r14 (r19 onwards).

<a id="open"></a>Open and weak points (`signoff/pending` is empty):
- Release 2.1's timing rests on one route: each repair round routes again
  every net on the memories and ports (the router cannot read back their
  off-grid access, DRT-1010, run r16) and the nets of the cells beside
  each change, and in r30 release 2.0 endpoints moved by up to 0.25 ns
  from one round to the next; the repairs may not change release cells.
  In r31 the first round met every check and the later two found nothing
  open. Keeping the memory and port nets' wires in later rounds is not
  tried.
- No single `make signoff` invocation has run both releases: r31 ran its
  targets in three (`make final`, then `make range-eco` beside `make
  signoff-release`, then `make signoff-range`) in a fresh checkout with an
  empty build folder, release 2.0's stages at d3c4a28 and the rest at
  a2cfe1e, which changes no input of release 2.0's stages.
- A round that finds nothing open (`eco3`, `range_repair2`,
  `range_repair3`) copies its input with the input's date, older than its
  stamp, so every later `make` runs that round again (75 to 97 s each in
  r31), to the same database.
- `eco/range_route.tcl` (`clock_source`) and `eco/range_eco.tcl`
  (`tree_roots`) repeat the walk up a clock tree's buffers (reported by
  `duplicates`), left as run.
- The ECO's global route is a plain `global_route` of the nets without
  guides, since its incremental mode did not finish on the change (r26).
  Each antenna repair strips some untouched nets of their wires (150 in
  r27's try 12), which the next rip-up round routes again.
- `flow/scan_chains.tcl`, `flow/eco.tcl`, `flow/cts.tcl`,
  `scripts/check_floorplan.tcl` and `eco/range_eco.tcl`,
  `eco/range_route.tcl` repeat the clock-port walk, the mode switches and
  the buffer behind a clock gate (duplicates D1 to D3 and the gate buffer
  of 864ea59); the release 2.0 scripts stay as they are, so that their
  stages rebuild release 2.0 unchanged.
- The ECO still routes the whole design again in each round (`ECO_ROUTE =
  full`); each full reroute gave back about 0.15 ns of the repair's own
  estimate in r21, r23 and r24, and the incremental reroute stalled on shorts
  in r16.
- Thin margins in r23: hold +13.6 ps at the fast corner, the reg_ack output
  hold in shift +9.4 ps, half-rate power 59.4% against 60%, clock
  insertion 2.677 ns against 2.7.
- `repair_design` strings buffers in series on long fanout nets (r22); the
  setup repair sizes them but does not take them out.
- `flow/cts.tcl` and `flow/eco.tcl` repeat the latest-sink and slow-sink code
  (duplicates D8), left as run rather than refactored unrun.

<a id="release"></a>
## Release 2.0

Release 2.0 is the routed database of r23, built by the RTL and flow of
59eb189, with the documents of the commit that carries this note. It is
signed off: `signoff run` ends in SIGNOFF PASS and every own script
passes on it, and `signoff run --release` on r23's checkout ended in SIGNOFF
PASS as well (30 passed, the record check included; frozen, rebuilt, levels
and faults not applicable, since the configuration lists none of them).

How it was made: r23's `make signoff` began in a fresh checkout of 937dfa1
with an empty build folder, and its checkout moved to 5f6786d and 59eb189
before the ECO (content stamps kept the earlier stages). r25 then ran
`make signoff` once, uninterrupted, from a fresh checkout of 4ee60e7 with an
empty build folder (8 threads, 3 h 9 min, exit 0): SIGNOFF PASS with every
own script passing and r23's figures to the last digit
(`runs/r25_release_clean.rst`). r31 built it again from a fresh checkout
of d3c4a28 with an empty build folder (`make final`, then `make
signoff-release` at a2cfe1e): SIGNOFF PASS, every own script passing, and
the same figures to the last digit (`runs/r31_range_eco.rst`).

The release holds what `make views` and `make power` build from the final
database, none of it committed:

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

`doc/integration.rst` gives what the chip needs to use it. Release 1.0
(r20's database, not signed off) is superseded.

<a id="range"></a>
## Release 2.1

Release 2.1 adds the programmable equalizer code range: `GAIN_RANGE`
(0x017) and `TILT_RANGE` (0x018) limit the gain and tilt codes and their
integrators, `STATUS[7]` (`RANGE`) reports a code that the limit cut and
`IRQ_EN[7]` enables it onto `irq` (`doc/spec.rst`, Loop; `doc/interface.rst`,
Register map). At their reset values the registers give release 2.0's
behaviour.

It is made the way a late change to a released block is made: as an ECO on
release 2.0's routed database. `rtl/` and `tb/` stay release 2.0's; the RTL
and bench change is `eco/range_rtl.patch` and `eco/range_tb.patch`, which
`make range-tree` applies to a copy in `build/range/src`. The new logic
stands in two modules (`loop_range` in the loop, `csr_range` in the register
bank) that join the old logic only at register inputs: each changed
register's release 2.0 next state goes in and its new next state comes out,
so the change adds cells and removes none. A register whose new next state
is its old one keeps its D net: the twelve read-data bits that no range
register drives (10 to 15 and 26 to 31) pass through `csr_range` on a
feedthrough buffer that synthesis puts between the kept module's ports,
and the ECO leaves those buffers out. The integrators' limit, a kit
multiplexer in the RTL between the old next state and the limited value
under an early load, joins through each integrator register's own scan
multiplexer: the register keeps its D net, its scan enable takes `scan_en`
OR the load and its scan data a multiplexer of the chain and the limited
value, so release 2.0's path into D keeps its cells and wires. The ECO
(`make range-eco`):

1. synthesizes the patched RTL twice, flat (the netlist that `equiv` proves
   the result against) and with the two range modules kept whole;
2. lifts the kept modules' cells into release 2.0's final database and binds
   each of their inputs by name to a register or clock-gate pin or a port,
   the only names that survive flattening, and leaves out a feedthrough
   buffer whose register's new next state is its old one
   (`eco/range_extract.py`);
3. places the new cells with the global placer among the locked release
   cells, gives a new clock gate a copy for every eight registers and a
   clock buffer, hangs each new clock pin on the nearest leaf with room under
   the fanout limit (a flop on a leaf that clocks registers only, a gate on
   one that clocks none), hangs each new input on the nearest copy of its
   signal at most one release buffer deep (any leaf of `scan_en`'s tree),
   stitches the new scan flops into the nearest chain and moves flops
   across chain boundaries until the eight chains are equal again, and
   repairs the change's timing on the placement estimate;
4. routes again only the nets that the change touches, the nets of the cells
   beside a new cell, and the nets on the memories and ports, then repairs
   what the change left open on extracted wires, routing again the nets of
   every cell that the repair added, resized or whose pins it swapped
   (`eco/range_repair.tcl`), in up to three rounds: the first sizes and
   buffers, the second only sizes the change's cells, and the third moves
   the clock pin of a new flop that still misses setup to a later leaf of
   the same clock; a round that finds nothing open passes its database on.
   A slew miss on a release cell's net gets a buffer beside its driver.

`signoff/amble_dlm_range.toml` signs it off with the same locked limits, the
patched copy's RTL and bench, and a `[frozen]` table whose start is release
2.0's final database (ports, pins, pin order, outline and placement kept).

The ECO stage places the new cells with the global placer among the locked
release cells, repairs the change on the placement estimate before its
route (sizing only the change's cells, buffering any net of the change, and
undoing any resize of a release cell), routes again the nets of the
changed cells, of the cells beside them, of the memories and ports, and the
nets whose kept wires lie over a changed cell's pin, and takes up the
violations, antenna repairs and any net left without wires in rip-up
rounds. The repair stage then reads the extracted wires, written in a
session of its own, and repairs and routes again what still misses
(`runs/r27_range_eco.rst`), routing again the nets of every cell that it
added, resized or whose inputs it swapped (`runs/r28_range_eco.rst`). The
first round may pass up to two routing violations on to the second, whose
fresh session takes them up (`runs/r30_range_eco.rst`). The range logic
limits each code from its register one step after the rounding, so that
the limit stays off release 2.0's rounding path, registers the `RANGE`
comparison of an update a step before the strobe, and joins the
integrators' limit through their scan multiplexers (`runs/r29_range_eco.rst`).

![final layout of release 2.1, r31](runs/range_layout.png)

The picture is the final layout of r31 (`make runs/range_layout.png`), with
the cells of the range change in bright green beside the loop in the upper
right.

State (r31, `runs/r31_range_eco.rst`: `make final` at d3c4a28 in a fresh
checkout with an empty build folder, then at a2cfe1e `make -o
build/flow/final.odb range-eco` beside `make signoff-release`, then `make
signoff-range`, 8 threads): the ECO stage took 2,063 s and its first
repair round 1,323 s; the sizing and clock-pin rounds found nothing open
and passed the first round's database on. No release cell was moved,
removed or resized. Release 2.1 is **signed off**: `signoff run
signoff/amble_dlm_range.toml` ends in SIGNOFF PASS with 30 checks passed
(rebuilt, levels, faults and record not applicable), setup +0.176 ns (the
change's `result_outside_q`; `access_read_data[14]` +0.387 ns) and hold
+0.0128 ns. Every own script passes: clock insertion 2.683 ns, scan flush
(eight chains of 896 or 897 flops), the reset x-simulation, utilization
54.29% at the start and 61.36% final, gating share 98.7%, idle 9.7% and
half rate 59.5% of full-load standard-cell power, and the TopMetal2 rule.
Its figures: 1,683 lifted cells and 1,842 cells added in all, 7,399 nets
routed again by the tool's count (against 74,968 for a full reroute).

Its function checks pass on the patched copy (`signoff run
signoff/amble_dlm_range.toml --only lock,design,bench,coverage,mutants`,
also in CI): all twelve bench runs, 97.98% of lines and 96.83% of
branches, and 27 of 30 and 17 of 20 mutants caught, the survivors all in
release 2.0's modules (r28, 514de9e, and again in r31's sign-off run).

The release 2.0 bench case `resets` reads 0x017 as an unlisted address and
`IRQ_EN[7]` as a reserved bit, both of which release 2.1 defines, so the
release 2.1 bench runs `range_resets` in its place, which is `resets` with
the release 2.1 register map. Every other release 2.0 case runs unchanged
on release 2.1, each followed by one range case in the same run, since the
command allows twelve runs.


What the chip must update: the GDS, the netlists (`amble_dlm.v`,
`amble_dlm_sim.v`), the parasitics and the timing models, all written by
`make range-views` into `build/range/flow/views`. The abstract (LEF) is
unchanged, since pins, pin order and outline are frozen. Firmware gains the
two registers and the `RANGE` bit.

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

It runs the model's self-tests and the case check, then side by side:
`signoff run signoff/amble_dlm.toml --only
lock,design,bench,coverage,mutants`, the same on release 2.1's patched copy
(`signoff/amble_dlm_range.toml`, after `make range-tree`), the four-state
reset simulation, and the flow through placement with its floorplan and
scan checks followed by `signoff run --early` on the placed design. A fresh
clone of dde5df8 with an empty HOME passed it in 668 s (7 passed), with
nothing else running; run one after the other, the same checks took
1,276 s at 33d9e44.

Other targets, one for each stage: `make synth`, `make floorplan`, `make
place`, `make cts`, `make global-route`, `make route`, `make eco` (up to
three rounds by default; a round that finds setup, hold, slew, capacitance
and clock pin slew met passes its database on unchanged, and `ECO=0` keeps
the routed database), `make final`, `make
gds`, `make views` (with their check) and `make power`. `make signoff`
rebuilds every stage from a clean checkout to GDS and runs `signoff run
--record` (which writes `runs/signoff.csv`) and the project's own scripts,
first for release 2.0 (`make signoff-release`, about 3 hours on 8 threads)
and then for release 2.1 (`make signoff-range`). Release 2.1's own targets
are `make range-tree` (the patched copy in `build/range/src`), `make
range-synth` (its synthesis, and the one that keeps the range modules),
`make range-eco` (the ECO and its repair on release 2.0's final database)
and `make range-views`. Each stage saves a database under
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
| `eco/` | release 2.1: the RTL and bench patches, the script that writes the patched copy, and the ECO's synthesis, extraction, placement, routing and repair scripts |
| `scripts/` | CI, power, gating share, scan flush, clock insertion, view check, TopMetal2 spacing, reset simulation |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures, sign-off record |
