# Amble-DLM

Amble-DLM is the downstream power and tilt leveling monitor of a cable
amplifier ASIC, built as one flat hard macro, `amble_dlm`, on IHP SG13G2 at
137.5 MHz. It channelizes the tuner's complex baseband with a 256-branch
polyphase filter bank, integrates bin power over a dwell, sums bins into up
to 64 firmware-defined windows, converts them to log2 levels, fits level and
slope over the pilot windows and drives a 10-bit gain code and an 8-bit tilt
code to the equalizer through a proportional-integral loop. It holds about
58,000 logic cells, 7,038 scan flops and eight SRAM macros.

![routed layout](runs/layout.png)

The picture is the final layout of run r14: the four macro rows of the
floorplan (coefficients and delay lines in the north, transform banks,
accumulators and histograms in the south) with the two logic bands between
them. `runs/placed.png` shows the placed design of r02.

The design is **not signed off**. `make signoff` ran every stage from
synthesis to GDS and `signoff run` in both modes from a clean checkout
(r13), and again after the ECO fixes (r14), where 25 checks pass, DRC, LVS
and routing among them, and slack, clocks and electrical fail on the items
that stand in `signoff/pending` with their figures.

## Targets

Figures are from r14 (`make signoff` at 70a371a, after r13 ran it from a
clean checkout of 90bd044) unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| frame throughput (`bench_frame_cycles`) | at most 1,536 cycles | 1,536 | bench `workload`, r14 |
| dropped frames | 0 | 0 | bench `workload`, r14 |
| leveling latency | at most 2,400 cycles | 1,738 | bench `workload`, r14 |
| cells (planned 30,000) | sign-off size at most 90,000 | 58,118 logic cells; 74,899 placed with tree, repair and scan | r14 |
| starting utilization | 54% | 54.00% at the floorplan, 60.25% final | r14 |
| outline | 3:2 rectangle | 2092.25 x 1394.83 um die | r14 |
| setup, slow corner, OCV, 3% uncertainty | 0 ns | -0.618 ns on 20 endpoints (TNS -5.99 ns), all on the register bank's read multiplexer | r14 |
| hold | 0 ns | -0.006 ns fast on 2 endpoints (one sample input), func and shift | r14 |
| clock insertion delay, slow corner, SRAM pins included | at most 2.7 ns | 2.626 ns (2.698 in r13) | r12, r13, r14 |
| static IR drop per rail | at most 3% | 0.05% | r14 |
| DRC, LVS, routing | no violation | 0 (r13 had 76,250 minimum-area shapes, lost by the ECO's extraction order) | r14 |
| antennas | no violation | 0 | r14 |
| flops behind clock gates | at least 85% | 98.7% | r14 |
| idle standard-cell power | at most 15% of full load | 8.1% (2.351 of 28.961 mW) | final netlist and SPEF, typical corner, r14 |
| half-rate standard-cell power | at most 60% of full load | 61.9% (17.934 of 28.961 mW), **miss** | final netlist and SPEF, typical corner, r14 |
| scan | eight balanced chains | 8 chains, 7,038 flops, flush passes on the final netlist | r14 |
| TopMetal2 | nothing drawn, TM2.bR | no TopMetal2 shape | r14 |
| four-state reset | no unknown control output | passes | r14 |
| line and branch coverage | at least 90% | 97.3% of lines, 96.0% of branches (in CI) | r14 |

Power figures use the kit's typical-corner Liberty for cells and SRAMs and
the bench's activity over a window of each case (`scripts/power/README.rst`),
on the final netlist with its extracted parasitics. The SRAM part rests on
the macros' behavioural models and is an estimate; the ratios count standard
cells only. Sign-off's own power run gave 28.26 mW for the workload (r14).

The SDC sets no slew limit on clock paths, so the project has no clock-slew
script of its own; sign-off's clocks check judges clock slew (150 ps at the
typical corner).

## Status

The design is **not signed off**: `signoff run` ends in SIGNOFF FAIL.

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- Bit-exact reference model (`model/`) and generated test cases
  (`tests/cases/`).
- Full RTL in `rtl/` and the self-checking testbench in `tb/`: all twelve
  runs pass on the RTL and on the synthesized and final netlists;
  coverage and both mutant bars are met and run in CI.
- The whole flow, from synthesis through scan, clock tree, routing, ECO and
  GDS to the hand-off views, runs from `make signoff` on a clean checkout,
  with the sign-off command in both modes at three corners and the
  project's own scripts (r13).
- Clock insertion delay (2.626 ns against 2.7), the shift-mode port skew
  and removal of the register port, DRC, LVS, routing, antennas, port
  buffers, fanout, equivalence, RTL match, gate simulation, IR drop and
  crossings pass in r14.

Open, each with its figure in `signoff/pending` and its cause in `runs/`:
- Setup -0.618 ns on 20 endpoints (r14): the register bank's read
  multiplexer under its 7.27 ns crossing budget, where the address fans out
  through the smallest buffers; the ECO's repair on the old wires does not
  reach them and its full reroute gives the same wires back.
- Hold -0.006 ns on one sample input at the fast corner, and clock pin slew
  of 254 ps against 150 at typical on four sample-capture flops (r14).
- Two capacitance pins a few percent over their limits (r14).
- Half-rate power at 61.9% of full load against 60%: the clock network
  takes 10.2 of 19.7 mW at half rate (r13, r14).

## RTL freeze

RTL freeze starts from commit 91c82d3. Every run from r12 on uses that RTL;
the clock-tree work changed only the flow. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit and in `runs/`.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests and the case check, `signoff run
signoff/amble_dlm.toml --only lock,design,bench,coverage,mutants`, the
four-state reset simulation, the flow through placement with its floorplan
and scan checks, and `signoff run --early` on the placed design.

Other targets, one for each stage: `make synth`, `make floorplan`, `make
place`, `make cts`, `make global-route`, `make route`, `make eco`, `make
final`, `make gds` and `make views` (LEF, Liberty at the slow and fast
corners, netlist, SPEF and SDC). `make signoff` rebuilds every stage from a
clean checkout to GDS and runs `signoff run --record` (which writes
`runs/signoff.csv`) and the project's own scripts; on 8 threads it takes
about 2.5 hours (r13). Each stage saves a database under `build/flow` and is redone only
when the content of its inputs changes.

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
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | CI, power, gating share, scan flush, clock insertion, TopMetal2 spacing, reset simulation |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout pictures |
