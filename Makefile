SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_BUILD ?= build/flow
DESIGN_CONFIG := flow/config.mk
include $(DESIGN_CONFIG)

export FLOW_BUILD
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

OPENROAD := openroad -no_init -exit
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) \
  RESULTS_DIR=$(abspath $(FLOW_BUILD))/results LOG_DIR=$(abspath $(FLOW_BUILD))/logs \
  REPORTS_DIR=$(abspath $(FLOW_BUILD))/reports OBJECTS_DIR=$(abspath $(FLOW_BUILD))/objects

STAMPS := $(FLOW_BUILD)/stamps
CONSTRAINTS := $(wildcard constraints/*.sdc)

# settings that each stage reads
COMMON_VARS := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS NUM_CORES
FLOORPLAN_VARS := $(COMMON_VARS) SDC_FILE REMOVE_ABC_BUFFERS PLACE_SITE CORE_UTILIZATION DIE_ASPECT_RATIO DIE_WIDTH DIE_HEIGHT CORE_MARGIN
MACROS_VARS := $(COMMON_VARS) MACRO_PLACE_HALO MACRO_CHANNEL NORTH_BAND_SHARE
PINS_VARS := $(COMMON_VARS) MACRO_PLACE_HALO
GRID_VARS := $(COMMON_VARS) MACRO_PLACE_HALO $(filter GRID_%,$(.VARIABLES))
GLOBAL_PLACE_VARS := $(COMMON_VARS) SDC_FILE PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS
SCAN_CHAINS_VARS := $(COMMON_VARS) SCAN_CHAINS SCAN_STRIP_HEIGHT
REPAIR_VARS := $(GLOBAL_PLACE_VARS) SETUP_SLACK_MARGIN TNS_END_PERCENT MEMORY_OUTPUT_REACH
PLACE_CHECKS_VARS := $(COMMON_VARS) SDC_FILE
CTS_VARS := $(REPAIR_VARS) CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_BAND_GATE_OFFSET CTS_BAND_BUFFER CTS_GATE_CLONE_SPAN CTS_GATE_CLONE_MIN CTS_GATE_SLEW CTS_SINK_SLEW CTS_SINK_BUFFER CTS_INSERTION_TARGET HOLD_SLACK_MARGIN
SHIFT_VARS := $(COMMON_VARS) SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
GLOBAL_ROUTE_VARS := $(REPAIR_VARS) HOLD_SLACK_MARGIN GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_SETUP_MARGIN ANTENNA_CELL ANTENNA_RATIO_MARGIN
ROUTE_VARS := $(COMMON_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION ANTENNA_CELL \
  ANTENNA_RATIO_MARGIN ANTENNA_ROUNDS FILL_CELLS

# a stamp changes only when the content of its input files or the values of its settings change, so a touched file redoes nothing
define stamp
	@mkdir -p $(dir $@)
	@{ cat $(1); echo '$(foreach setting,$(2),$(setting)=$($(setting)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage runs flow/NAME.tcl and logs under NAME, or under the second argument when one script serves several stages
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage $(or $(2),$(1))"
	@start=$$SECONDS; \
	if ! $(OPENROAD) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(or $(2),$(1)).log 2>&1; then \
	  tail -n 30 $(FLOW_BUILD)/logs/$(or $(2),$(1)).log; echo "stage $(or $(2),$(1)) failed, see $(FLOW_BUILD)/logs/$(or $(2),$(1)).log"; exit 1; \
	fi; \
	echo "$(or $(2),$(1)) $$((SECONDS - start)) s" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
endef

.PHONY: synth floorplan place cts global-route route eco final gds views power pin-table signoff signoff-release flow-ci check-floorplan utilization clean-flow FORCE
FORCE:

# a stage that fails leaves no output behind
.DELETE_ON_ERROR:

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,design.json $(VERILOG_FILES) flow/config.mk flow/synth.tcl constraints/amble_dlm.sdc,VERILOG_FILES)

$(FLOW_BUILD)/results/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)/reports
	@rm -f $(FLOW_BUILD)/results/1_1_yosys_canonicalize.rtlil $(FLOW_BUILD)/results/1_2_yosys.v
	@echo "stage synth"
	@start=$$SECONDS; \
	$(ORFS) $(abspath $(FLOW_BUILD))/results/1_2_yosys.v > $(FLOW_BUILD)/synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/synth.log; exit 1; }; \
	echo "synth $$((SECONDS - start)) s" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
	cp $(FLOW_BUILD)/results/1_2_yosys.v $@

synth: $(FLOW_BUILD)/results/1_synth.v

# floorplan, scan flops, macros, pins and power grid
$(STAMPS)/floorplan: $(FLOW_BUILD)/results/1_synth.v FORCE
	$(call stamp,$< flow/open.tcl flow/floorplan.tcl $(CONSTRAINTS),$(FLOORPLAN_VARS))

$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,floorplan)

$(STAMPS)/macros: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/open.tcl flow/macros.tcl,$(MACROS_VARS))

$(FLOW_BUILD)/2_2_macros.odb: $(STAMPS)/macros
	$(call openroad_stage,macros)

$(STAMPS)/pins: $(FLOW_BUILD)/2_2_macros.odb FORCE
	$(call stamp,$< flow/open.tcl flow/pins.tcl,$(PINS_VARS))

$(FLOW_BUILD)/2_3_pins.odb: $(STAMPS)/pins
	$(call openroad_stage,pins)

$(STAMPS)/grid: $(FLOW_BUILD)/2_3_pins.odb FORCE
	$(call stamp,$< flow/open.tcl flow/grid.tcl,$(GRID_VARS))

$(FLOW_BUILD)/2_4_grid.odb: $(STAMPS)/grid
	$(call openroad_stage,grid)

floorplan: $(FLOW_BUILD)/2_4_grid.odb

# global placement, scan chains, repair and detailed placement
$(STAMPS)/global_place: $(FLOW_BUILD)/2_4_grid.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/global_place.tcl $(CONSTRAINTS),$(GLOBAL_PLACE_VARS))

$(FLOW_BUILD)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call openroad_stage,global_place)

$(STAMPS)/scan_chains: $(FLOW_BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/open.tcl flow/scan_chains.tcl,$(SCAN_CHAINS_VARS))

$(FLOW_BUILD)/3_2_scan_chains.odb: $(STAMPS)/scan_chains
	$(call openroad_stage,scan_chains)

$(STAMPS)/repair: $(FLOW_BUILD)/3_2_scan_chains.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/repair.tcl $(CONSTRAINTS),$(REPAIR_VARS))

$(FLOW_BUILD)/3_3_place.odb: $(STAMPS)/repair
	$(call openroad_stage,repair)

place: $(FLOW_BUILD)/3_3_place.odb

# clock tree, with setup and hold repair in func
$(STAMPS)/cts: $(FLOW_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/cts.tcl $(CONSTRAINTS),$(CTS_VARS))

$(FLOW_BUILD)/4_1_cts.odb: $(STAMPS)/cts
	$(call openroad_stage,cts)

$(STAMPS)/shift: $(FLOW_BUILD)/4_1_cts.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/shift.tcl $(CONSTRAINTS),$(SHIFT_VARS))

$(FLOW_BUILD)/4_2_shift.odb: $(STAMPS)/shift
	$(call openroad_stage,shift)

cts: $(FLOW_BUILD)/4_2_shift.odb

# global route with repair on its parasitics, then detailed route, antennas and fill
$(STAMPS)/global_route: $(FLOW_BUILD)/4_2_shift.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/global_route.tcl $(CONSTRAINTS),$(GLOBAL_ROUTE_VARS))

$(FLOW_BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(call openroad_stage,global_route)

$(STAMPS)/route: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< flow/open.tcl flow/route.tcl,$(ROUTE_VARS))

$(FLOW_BUILD)/5_2_route.odb: $(STAMPS)/route
	$(call openroad_stage,route)

global-route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb

# repair on the extracted routed database and a new route, in ECO rounds: ECO=0 keeps the routed database
# later rounds start from the previous round's extracted wires with a wider setup margin, and a round that finds nothing open passes its database on unchanged
ECO ?= 3
export ECO_SLEW_MARGIN ?= 10
export ECO_CAP_MARGIN ?= 20
export ECO_SETUP_MARGIN ?= 0.1
ECO1_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
ECO2_SETUP_MARGIN ?= 0.3
# hold margin of the ECO's repairs: r20's reroute took 0.066 ns from a scan link that the round had left at +0.03
export ECO_HOLD_MARGIN ?= 0.06
export ECO_NEIGHBOUR_REACH ?= 3.0
export ECO_ROUTE ?= full
# a register clock pin slower than this at the slow corner on the extracted wires gets a buffer beside it; r19 read 0.207 ns slow at a pin that sign-off read 171.5 ps at typical
export ECO_SINK_SLEW ?= 0.15
# cells that repair_design may not use in the ECO, so that its buffers can drive the wire that the estimate underrates; without the delay cells here it splits fanout with sg13g2_dlygate4sd3_1 (r23)
export ECO_DESIGN_DONT_USE ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# buffer for a slew miss that repair_design leaves
export ECO_BUFFER ?= sg13g2_buf_4
# a clock pin slower than this at the slow corner keeps a round open: the typical limit of 150 ps times r19's ratio of slow to typical slew (1.21) is 0.18 ns
export ECO_CLOCK_PIN_OPEN ?= 0.17
# latest clock arrival that the ECO keeps, slow corner with derates, under the specification's 2.7 ns
export ECO_INSERTION_TARGET ?= 2.62
FINAL_SOURCE := $(if $(filter 0,$(ECO)),5_2_route.odb,6_$(ECO)_eco.odb)
export FINAL_SOURCE
ECO_VARS := $(COMMON_VARS) SDC_FILE SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN \
  ECO_HOLD_MARGIN DETAILED_ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_RATIO_MARGIN FILL_CELLS RCX_RULES \
  ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_NEIGHBOUR_REACH ECO_ROUTE ECO_SINK_SLEW ECO_CLOCK_PIN_OPEN ECO_INSERTION_TARGET ECO_DESIGN_DONT_USE ECO_BUFFER \
  CTS_SINK_BUFFER ANTENNA_ROUNDS

$(STAMPS)/eco: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/eco.tcl $(CONSTRAINTS),$(ECO_VARS))

$(FLOW_BUILD)/6_1_eco.odb: export ECO_INPUT = 5_2_route.odb
$(FLOW_BUILD)/6_1_eco.odb: export ECO_OUTPUT = 6_1_eco.odb
$(FLOW_BUILD)/6_1_eco.odb: export ECO_SETUP_MARGIN = $(ECO1_SETUP_MARGIN)
$(FLOW_BUILD)/6_1_eco.odb: $(STAMPS)/eco
	$(call openroad_stage,eco)

# rounds 2 and 3
define eco_round
$$(STAMPS)/eco$(1): $$(FLOW_BUILD)/6_$(2)_eco.odb FORCE
	$$(call stamp,$$< flow/open.tcl flow/wire_rc.tcl flow/eco.tcl $$(CONSTRAINTS),$$(ECO_VARS))

$$(FLOW_BUILD)/6_$(1)_eco.odb: export ECO_INPUT = 6_$(2)_eco.odb
$$(FLOW_BUILD)/6_$(1)_eco.odb: export ECO_OUTPUT = 6_$(1)_eco.odb
$$(FLOW_BUILD)/6_$(1)_eco.odb: export ECO_SETUP_MARGIN = $$(ECO2_SETUP_MARGIN)
$$(FLOW_BUILD)/6_$(1)_eco.odb: $$(STAMPS)/eco$(1)
	$$(call openroad_stage,eco,eco$(1))
endef
$(eval $(call eco_round,2,1))
$(eval $(call eco_round,3,2))

eco: $(FLOW_BUILD)/$(FINAL_SOURCE)

# final database, netlist and stream
$(STAMPS)/final: $(FLOW_BUILD)/$(FINAL_SOURCE) FORCE
	$(call stamp,$< flow/open.tcl flow/final.tcl,$(COMMON_VARS) FINAL_SOURCE FILL_CELLS)

$(FLOW_BUILD)/final.odb: $(STAMPS)/final
	@mkdir -p $(FLOW_BUILD)/results
	$(call openroad_stage,final)

# the technology file finds the LEFs from the DEF's folder, so the DEF stays in results
$(FLOW_BUILD)/objects/klayout.lyt:
	$(ORFS) $(abspath $@)

GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

# the memory abstracts name bit-cell views that the memory streams draw inside their own cells
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/objects/klayout.lyt
	@echo "stage gds"
	@start=$$SECONDS; \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_BUILD)/results/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }; \
	echo "gds $$((SECONDS - start)) s" | tee -a $(FLOW_BUILD)/reports/runtimes.txt
	@! grep "ERROR\|WARNING.*[Vv]ia" $(FLOW_BUILD)/logs/gds.log

final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# hand-off views: stream, abstract, netlists, parasitics, a timing model for each corner and the constraints of each mode
VIEWS := $(FLOW_BUILD)/views

$(VIEWS)/amble_dlm.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/amble_dlm.lef: $(FLOW_BUILD)/final.odb flow/views.tcl flow/parasitics.tcl
	$(call openroad_stage,views)

$(VIEWS)/amble_dlm_%.lib: $(VIEWS)/amble_dlm.lef flow/timing_model.tcl $(CONSTRAINTS)
	@echo "timing model $*"
	@VIEW_CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(FLOW_BUILD)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/timing_model_$*.log; exit 1; }

$(VIEWS)/amble_dlm_%.sdc: $(VIEWS)/amble_dlm.lef flow/view_sdc.tcl $(CONSTRAINTS)
	@echo "constraints $*"
	@VIEW_MODE=$* VIEW_SDC=$(CHECK_SDC_$*) $(OPENROAD) flow/view_sdc.tcl > $(FLOW_BUILD)/logs/view_sdc_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/view_sdc_$*.log; exit 1; }

# the views as the chip reads them, against the routed database and the specification's port budgets
VIEW_CHECK := $(VIEWS)/check
VIEW_FIGURES := $(foreach mode,func shift,$(VIEW_CHECK)/sdc_$(mode).tcl \
  $(foreach corner,slow fast,$(VIEW_CHECK)/routed_$(mode)_$(corner).tcl))

$(VIEW_CHECK)/routed_%.tcl: $(VIEWS)/amble_dlm_func.sdc $(VIEWS)/amble_dlm_shift.sdc scripts/view_check/routed_figures.tcl
	@echo "routed figures $*"
	@VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) scripts/view_check/routed_figures.tcl > $(FLOW_BUILD)/logs/routed_figures_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/routed_figures_$*.log; exit 1; }

$(VIEW_CHECK)/sdc_%.tcl: $(VIEWS)/amble_dlm_%.sdc scripts/view_check/view_sdc_read.tcl
	@echo "standalone constraints $*"
	@VIEW_MODE=$* $(OPENROAD) scripts/view_check/view_sdc_read.tcl > $(FLOW_BUILD)/logs/view_sdc_read_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/view_sdc_read_$*.log; exit 1; }

$(VIEW_CHECK)/view_check.pass: $(VIEWS)/amble_dlm_slow.lib $(VIEWS)/amble_dlm_fast.lib $(VIEW_FIGURES) \
  scripts/view_check/view_check.tcl
	@echo "view check"
	@rm -f $@
	@$(OPENROAD) scripts/view_check/view_check.tcl > $(FLOW_BUILD)/logs/view_check.log 2>&1 \
	  || { grep FAIL $(VIEW_CHECK)/view_check.rpt || tail -n 20 $(FLOW_BUILD)/logs/view_check.log; exit 1; }
	@tail -n 1 $(VIEW_CHECK)/view_check.rpt
	@touch $@

# pin table of the integration notes, from the abstract of the run named by RUN
pin-table: $(VIEWS)/amble_dlm.lef
	scripts/view_check/pin_table.py $< doc/integration_pins.inc --run $(RUN)

# picture of the final layout for the run records, drawn from the DEF that the final stage writes
runs/layout.png: $(FLOW_BUILD)/final.odb flow/layout_image.py
	LAYOUT_DEF=$(FLOW_BUILD)/results/final.def LAYOUT_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" LAYOUT_IMAGE=$@ \
	  klayout -zz -r flow/layout_image.py

# sign-off: the command on a configuration, then the project's own measurements on one flow build; each runs even when an earlier one fails
# arguments: configuration, flow build, starting floorplan, design file, bench
define own_checks
	@mkdir -p $(2)/checks
	@failed=""; \
	echo "signoff run $(1)"; \
	signoff run $(1) --record > $(2)/checks/signoff.log 2>&1 || failed="$$failed signoff"; \
	tail -n 1 $(2)/checks/signoff.log; \
	echo "scan flush"; \
	SCAN_WORK=$(2)/checks/scan_flush scripts/scan_flush/scan_flush.sh $(2)/final.odb > $(2)/checks/scan_flush.log 2>&1 \
	  || failed="$$failed scan_flush"; \
	grep "SCAN" $(2)/checks/scan_flush.log | tail -n 1; \
	echo "reset x-simulation"; \
	XSIM_WORK=$(2)/checks/reset_xsim XSIM_DESIGN=$(4) scripts/reset_xsim/reset_xsim.sh > $(2)/checks/reset_xsim.log 2>&1 \
	  || failed="$$failed reset_xsim"; \
	tail -n 1 $(2)/checks/reset_xsim.log; \
	UTILIZATION_DBS="$(3) $(2)/final.odb" $(OPENROAD) scripts/utilization.tcl \
	  > $(2)/checks/utilization.log 2>&1 || failed="$$failed utilization"; \
	grep utilization $(2)/checks/utilization.log; \
	CLOCK_DATABASE=$(2)/final.odb CLOCK_SPEF=$(2)/views/amble_dlm_slow.spef $(OPENROAD) scripts/clock_insertion.tcl \
	  > $(2)/checks/clock_insertion.log 2>&1 || failed="$$failed clock_insertion"; \
	grep "clock_insertion:" $(2)/checks/clock_insertion.log | tail -n 1; \
	GATING_NETLIST=$(2)/views/amble_dlm_sim.v sta -no_init -exit scripts/gating_share.tcl > $(2)/checks/gating_share.log 2>&1 \
	  || failed="$$failed gating_share"; \
	tail -n 1 $(2)/checks/gating_share.log; \
	mkdir -p $(2)/checks/power; \
	POWER_WORK=$(2)/checks/power POWER_BENCH=$(5) scripts/power/power.sh $(2)/views/amble_dlm_sim.v $(2)/views/amble_dlm_nominal.spef \
	  > $(2)/checks/power.log 2>&1 || failed="$$failed power"; \
	tail -n 3 $(2)/checks/power.log; \
	scripts/tm2_spacing.py $(2)/final.gds --top $(DESIGN_NAME) > $(2)/checks/tm2_spacing.log 2>&1 \
	  || failed="$$failed tm2_spacing"; \
	tail -n 1 $(2)/checks/tm2_spacing.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
endef

signoff: signoff-release signoff-range

signoff-release: gds views
	$(call own_checks,signoff/amble_dlm.toml,$(FLOW_BUILD),$(FLOW_BUILD)/2_4_grid.odb,design.json,tb/amble_dlm_tb.sv)

views: $(VIEWS)/amble_dlm.gds $(VIEWS)/amble_dlm.lef $(VIEWS)/amble_dlm_slow.lib $(VIEWS)/amble_dlm_fast.lib \
  $(VIEWS)/amble_dlm_func.sdc $(VIEWS)/amble_dlm_shift.sdc $(VIEW_CHECK)/view_check.pass

# idle, half-rate and full-load power on the simulation netlist with its extracted parasitics, typical corner
POWER_WORK ?= $(FLOW_BUILD)/power
POWER_RUN = scripts/power/power.sh $(VIEWS)/amble_dlm_sim.v $(VIEWS)/amble_dlm_nominal.spef

power: $(VIEWS)/amble_dlm.lef
	@mkdir -p $(POWER_WORK)
	@POWER_WORK=$(POWER_WORK) $(POWER_RUN) > $(POWER_WORK)/power_run.log 2>&1 \
	  || { tail -n 12 $(POWER_WORK)/power_run.log; echo "power: failed, reports in $(POWER_WORK)"; exit 1; }
	@tail -n 6 $(POWER_WORK)/power_run.log

# checks on the placed design, in each mode
CHECK_SDC_func := constraints/amble_dlm.sdc
CHECK_SDC_shift := constraints/amble_dlm_shift.sdc

$(STAMPS)/place_checks: $(FLOW_BUILD)/3_3_place.odb FORCE
	$(call stamp,$< flow/open.tcl flow/wire_rc.tcl flow/place_checks.tcl $(CONSTRAINTS),$(PLACE_CHECKS_VARS))

$(FLOW_BUILD)/reports/place_checks_%.pass: $(STAMPS)/place_checks
	@echo "checks $*"
	@CHECK_MODE=$* CHECK_SDC=$(CHECK_SDC_$*) $(OPENROAD) flow/place_checks.tcl > $(FLOW_BUILD)/logs/place_checks_$*.log 2>&1 \
	  || { grep FAIL $(FLOW_BUILD)/reports/place_checks_$*.rpt | head -n 20 || tail -n 20 $(FLOW_BUILD)/logs/place_checks_$*.log; exit 1; }
	@touch $@

utilization: $(FLOW_BUILD)/2_4_grid.odb $(FLOW_BUILD)/3_3_place.odb
	@UTILIZATION_DBS="$^" $(OPENROAD) scripts/utilization.tcl | grep utilization

check-floorplan: $(FLOW_BUILD)/3_3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

flow-ci: $(FLOW_BUILD)/reports/place_checks_func.pass $(FLOW_BUILD)/reports/place_checks_shift.pass check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)

# release 2.1: the programmable code range, as a functional ECO on release 2.0's routed database
# the RTL and bench change is a patch that applies to a copy of the tree; rtl/ and tb/ stay release 2.0's
RANGE := build/range
RANGE_SOURCE := $(RANGE)/src
RANGE_FLOW := $(RANGE)/flow
RANGE_LOGIC := $(RANGE)/logic
RANGE_PATCHES := $(wildcard eco/range_*.patch)
RANGE_DESIGN = $(RANGE_SOURCE)/design.json
RANGE_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RANGE_DESIGN))
RANGE_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(RANGE_DESIGN))
RANGE_STAMPS := $(RANGE)/stamps
# the ECO's router passes a round and its rounds, each of which takes up the nets on the violations left
export RANGE_ROUTE_ITERATIONS ?= 8
export RANGE_ROUTE_ROUNDS ?= 3
# sites of padding on each side of a new cell while it is legalized
export RANGE_PADDING ?= 1
# the buffer behind each new clock gate
export RANGE_GATE_BUFFER ?= sg13g2_buf_8
# the buffer beside a release cell whose net misses its slew limit once routed again (see buffer_release_slews)
export RANGE_SLEW_BUFFER ?= sg13g2_buf_4
# a new input joins a copy of its signal at most this many release buffers from the signal's own net
export RANGE_INPUT_COPY_DEPTH ?= 1
# reach in um within which the sizing round looks for a clock leaf for a new flop that misses setup (skew_new_flops)
export RANGE_SKEW_REACH ?= 80
# the hold slack down to which such a move is taken, for the hold repair after it
export RANGE_SKEW_HOLD_FLOOR ?= -0.1
# target density of the global placement of the new cells among the locked release cells
export RANGE_PLACE_DENSITY ?= 0.75
export RANGE_CONGESTION_ITERATIONS ?= 10
# reach in um around a violation that the router left, within which the nets of every cell are routed again
export RANGE_RIPUP_REACH ?= 5
export RANGE_ROUTE_VARS := $(ROUTE_VARS) ECO_NEIGHBOUR_REACH RANGE_ROUTE_ITERATIONS RANGE_ROUTE_ROUNDS RANGE_PADDING \
  RANGE_CONGESTION_ITERATIONS RANGE_RIPUP_REACH

.PHONY: range-tree range-synth range-eco range-views signoff-range

ifeq ($(FLOW_BUILD),build/flow)
$(RANGE_STAMPS)/tree: FORCE
	$(call stamp,$(RANGE_PATCHES) eco/range_tree.sh eco/range_design.py $(wildcard eco/range_cases.txt) design.json \
	  $(wildcard rtl/*.sv) $(wildcard tb/*.sv),)

$(RANGE_DESIGN): $(RANGE_STAMPS)/tree
	eco/range_tree.sh $(RANGE_SOURCE)

range-tree: $(RANGE_DESIGN)

# the patched RTL's own synthesis, the netlist that the ECO's result is proved equal to
$(RANGE_FLOW)/results/1_synth.v: $(RANGE_DESIGN) FORCE
	@$(MAKE) --no-print-directory FLOW_BUILD=$(RANGE_FLOW) VERILOG_FILES="$(abspath $(RANGE_FILES))" $@

# the same synthesis with the range modules kept whole, from which the ECO lifts its cells
$(RANGE_STAMPS)/logic: $(RANGE_DESIGN) FORCE
	$(call stamp,$(RANGE_FILES) flow/config.mk flow/synth.tcl eco/range_synth.tcl constraints/amble_dlm.sdc,)

$(RANGE_LOGIC)/range_logic.tcl: $(RANGE_STAMPS)/logic $(RANGE_FLOW)/results/1_synth.v eco/range_extract.py
	@mkdir -p $(RANGE_LOGIC)/results
	@echo "stage range logic"
	@rm -f $(RANGE_LOGIC)/results/1_1_yosys_canonicalize.rtlil $(RANGE_LOGIC)/results/1_2_yosys.v
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) VERILOG_FILES="$(abspath $(RANGE_FILES))" \
	  SYNTH_SCRIPT=$(abspath eco/range_synth.tcl) RESULTS_DIR=$(abspath $(RANGE_LOGIC))/results LOG_DIR=$(abspath $(RANGE_LOGIC))/logs \
	  REPORTS_DIR=$(abspath $(RANGE_LOGIC))/reports OBJECTS_DIR=$(abspath $(RANGE_LOGIC))/objects \
	  $(abspath $(RANGE_LOGIC))/results/1_2_yosys.v > $(RANGE_LOGIC)/synth.log 2>&1 || { tail -n 30 $(RANGE_LOGIC)/synth.log; exit 1; }; \
	echo "range logic $$((SECONDS - start)) s" | tee -a $(RANGE_LOGIC)/runtimes.txt
	python3 eco/range_extract.py $(RANGE_LOGIC)/results/range_logic.json $@ --flat $(RANGE_FLOW)/results/1_synth.v \
	  --report $(RANGE_LOGIC)/range_logic.rpt

range-synth: $(RANGE_FLOW)/results/1_synth.v $(RANGE_LOGIC)/range_logic.tcl

# the ECO: the new cells joined at register pins, placed in free sites, and the nets that they touch routed again
$(RANGE_STAMPS)/eco: $(FLOW_BUILD)/final.odb $(RANGE_LOGIC)/range_logic.tcl FORCE
	$(call stamp,$(FLOW_BUILD)/final.odb $(RANGE_LOGIC)/range_logic.tcl flow/open.tcl flow/wire_rc.tcl eco/range_eco.tcl \
	  eco/range_route.tcl $(CONSTRAINTS),$(RANGE_REPAIR_VARS))

$(RANGE_FLOW)/6_range_eco.odb: $(RANGE_STAMPS)/eco
	@mkdir -p $(RANGE_FLOW)/logs $(RANGE_FLOW)/reports
	@echo "stage range eco"
	@start=$$SECONDS; \
	if ! FLOW_BUILD=$(RANGE_FLOW) RANGE_START=$(FLOW_BUILD)/final.odb RANGE_LOGIC=$(RANGE_LOGIC)/range_logic.tcl RANGE_OUTPUT=6_range_eco.odb \
	  $(OPENROAD) eco/range_eco.tcl > $(RANGE_FLOW)/logs/range_eco.log 2>&1; then \
	  tail -n 30 $(RANGE_FLOW)/logs/range_eco.log; echo "stage range eco failed, see $(RANGE_FLOW)/logs/range_eco.log"; exit 1; \
	fi; \
	echo "range eco $$((SECONDS - start)) s" | tee -a $(RANGE_FLOW)/reports/runtimes.txt

# repair of the change's paths: on the placement estimate before the ECO's route, in up to RANGE_REPAIR_ROUNDS rounds of
# repair and legalization with RANGE_REPAIR_PASSES setup passes each, and again on the extracted wires after it
# the setup margin before the route: in r29 the change's worst path read -0.080 ns on the placement estimate and -0.585 ns
# once routed; release 2.0's own endpoints read +0.20 ns or more on that estimate (r29's placed database), so a margin
# under that takes in the change's paths only
export RANGE_SETUP_MARGIN ?= 0.18
export RANGE_HOLD_MARGIN ?= 0.01
# the repair on extracted wires, whose edited nets are routed again after it: in r27's try 11 its +0.117 ns setup and
# +0.012 ns hold on that estimate came out at -0.053 ns and -0.013 ns once routed
export RANGE_ROUTED_SETUP_MARGIN ?= 0.25
export RANGE_ROUTED_HOLD_MARGIN ?= 0.04
export RANGE_REPAIR_ROUNDS ?= 2
export RANGE_REPAIR_PASSES ?= 2
# setup repair buffers: with sg13g2_buf_1 allowed, one repair strung twenty of them on one path
export RANGE_SETUP_DONT_USE ?= sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
RANGE_REPAIR_VARS := $(RANGE_ROUTE_VARS) SDC_FILE SHIFT_SDC_FILE RCX_RULES RANGE_SETUP_MARGIN RANGE_HOLD_MARGIN ECO_DESIGN_DONT_USE \
  RANGE_REPAIR_ROUNDS RANGE_REPAIR_PASSES RANGE_PLACE_DENSITY RANGE_SETUP_DONT_USE RANGE_ROUTED_SETUP_MARGIN \
  RANGE_ROUTED_HOLD_MARGIN RANGE_GATE_BUFFER RANGE_SLEW_BUFFER RANGE_INPUT_COPY_DEPTH RANGE_SKEW_REACH \
  RANGE_SKEW_HOLD_FLOOR

# a repair round: input database, output database, the folder of the round and the routing report of the stage before
define range_repair
$$(RANGE_STAMPS)/$(3): $$(RANGE_FLOW)/$(1) FORCE
	$$(call stamp,$$< flow/open.tcl flow/wire_rc.tcl flow/parasitics.tcl eco/range_route.tcl eco/range_repair.tcl $$(CONSTRAINTS),$$(RANGE_REPAIR_VARS) RANGE_REPAIR_MOVES_$(3) RANGE_PASS_VIOLATIONS_$(3))

$$(RANGE_FLOW)/$(2): $$(RANGE_STAMPS)/$(3)
	@echo "stage $(3)"
	@start=$$$$SECONDS; \
	if ! FLOW_BUILD=$$(RANGE_FLOW) RANGE_INPUT=$(1) RANGE_FOLDER=$(3) RANGE_DRC=$(4) RANGE_EXTRACT_ONLY=1 \
	  $$(OPENROAD) eco/range_repair.tcl > $$(RANGE_FLOW)/logs/$(3)_extract.log 2>&1; then \
	  tail -n 30 $$(RANGE_FLOW)/logs/$(3)_extract.log; echo "stage $(3) failed, see $$(RANGE_FLOW)/logs/$(3)_extract.log"; exit 1; \
	fi; \
	if ! FLOW_BUILD=$$(RANGE_FLOW) RANGE_INPUT=$(1) RANGE_FOLDER=$(3) RANGE_DRC=$(4) RANGE_EXTRACT_ONLY=0 RANGE_OUTPUT=$(2) \
	  RANGE_REPAIR_MOVES=$$(RANGE_REPAIR_MOVES_$(3)) RANGE_PASS_VIOLATIONS=$$(RANGE_PASS_VIOLATIONS_$(3)) \
	  $$(OPENROAD) eco/range_repair.tcl > $$(RANGE_FLOW)/logs/$(3).log 2>&1; then \
	  tail -n 30 $$(RANGE_FLOW)/logs/$(3).log; echo "stage $(3) failed, see $$(RANGE_FLOW)/logs/$(3).log"; exit 1; \
	fi; \
	echo "$(3) $$$$((SECONDS - start)) s" | tee -a $$(RANGE_FLOW)/reports/runtimes.txt
endef

# the first round takes up what the ECO's route left, with sizing and buffering; the second, on the first one's
# database, only sizes the change's cells (RANGE_REPAIR_MOVES, see repair_change). A round with nothing open passes its
# database on unchanged, and a round whose route does not close passes its input on.
RANGE_REPAIR_MOVES_range_repair := buffer
RANGE_REPAIR_MOVES_range_repair2 := size
RANGE_REPAIR_MOVES_range_repair3 := skew
# the first round passes up to two routing violations on to the second, whose fresh session takes them up; the second
# passes none
RANGE_PASS_VIOLATIONS_range_repair := 2
RANGE_PASS_VIOLATIONS_range_repair2 := 0
RANGE_PASS_VIOLATIONS_range_repair3 := 0
$(eval $(call range_repair,6_range_eco.odb,6_range_repair.odb,range_repair,range_eco/drc.rpt))
$(eval $(call range_repair,6_range_repair.odb,6_range_repair2.odb,range_repair2,range_repair/drc.rpt))
$(eval $(call range_repair,6_range_repair2.odb,6_range_repair3.odb,range_repair3,range_repair2/drc.rpt))

# release 2.1 takes the third round's database; a round that finds nothing open passes its input on, as the second and
# third did in r31. The later rounds do not buffer: in r28 a second round that buffered as well read +0.175 ns of setup
# on its estimate and came out at -1.229 ns once routed.
range-eco: $(RANGE_FLOW)/6_range_repair3.odb

# final database, stream and views of release 2.1, by the same rules as release 2.0's
range-views: $(RANGE_FLOW)/6_range_repair3.odb $(RANGE_FLOW)/results/1_synth.v
	@$(MAKE) --no-print-directory FLOW_BUILD=$(RANGE_FLOW) FINAL_SOURCE=6_range_repair3.odb gds views

# picture of release 2.1's final layout, the range change in green
runs/range_layout.png: $(RANGE_FLOW)/final.odb flow/layout_image.py
	LAYOUT_DEF=$(RANGE_FLOW)/results/final.def LAYOUT_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" LAYOUT_IMAGE=$@ \
	  klayout -zz -r flow/layout_image.py

signoff-range: range-views
	$(call own_checks,signoff/amble_dlm_range.toml,$(RANGE_FLOW),$(FLOW_BUILD)/2_4_grid.odb,$(RANGE_DESIGN),$(RANGE_BENCH))
endif

# checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh
