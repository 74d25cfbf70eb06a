SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

include tools/tools.mk

# build/ is a link into the cache on a work machine and a plain folder in a
# fresh clone. A dangling link gets its target made again.
BUILD_READY := $(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; \
  elif [ ! -e build ]; then mkdir build; fi; test -d build && echo yes)
ifneq ($(BUILD_READY),yes)
$(error build/ is not a folder)
endif

# DESIGN
TOP := brx
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/brx_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/brx_shift.sdc constraints/brx_common.sdc

# KIT
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

# BUILD FOLDERS
BLOCK := build/brx
SYNTH := $(BLOCK)/synth
EQUIV := $(EQUIV_DIR)
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/$(TOP)/base
LOGS := $(FLOW_WORK)/logs/sky130hd/$(TOP)/base
VIEWS := $(FLOW_WORK)/views
SRAM_LEF := $(VIEWS)/$(SRAM).lef
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
PLACED_DEF := $(RESULTS)/3_place.def
PLACED_V := $(RESULTS)/3_place.v

NUM_CORES := 4
SIGNOFF_CONFIG := signoff/brx.toml
SIGNOFF_COMMON := signoff/brx_common.toml

# ECO 2 FOLDERS
ECO := build/eco2
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/eco2_rtl.patch eco/eco2_test.patch
ECO_DESIGN := $(ECO)/design.json
ECO_SYNTH := $(ECO)/synth
ECO_COMPARE_DIR := $(ECO)/compare
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/$(TOP)/eco2
ECO_LOGS := $(FLOW_WORK)/logs/sky130hd/$(TOP)/eco2
ECO_REPORTS := $(FLOW_WORK)/reports/sky130hd/$(TOP)/eco2
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_UNGATED := u_apb.no_ack_count
ECO_SIGNOFF_CONFIG := signoff/brx_eco2.toml
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds

# OWN CHECKS ON EITHER LAYOUT
# The own checks read the 1.3 layout, or the ECO's with OWN_LAYOUT=eco2,
# which scripts/own_checks.sh passes on to each check.
OWN_LAYOUT ?= base
ifeq ($(OWN_LAYOUT),eco2)
OWN_RESULTS = $(ECO_RESULTS)
OWN_DONE = $(ECO)/layout.done
OWN_PLACED_DEF = $(ECO)/placed_view.def
OWN_PLACED_DONE = $(ECO)/placed_view.def
OWN_RTL = $(ECO_SRC)/rtl/brx_apb.sv
OWN_CHECKS = build/checks/eco2
OWN_RULE_REPORT = $(ECO)/rule_report.txt
else ifeq ($(OWN_LAYOUT),base)
OWN_RESULTS = $(RESULTS)
OWN_DONE = $(BLOCK)/final.done
OWN_PLACED_DEF = $(PLACED_DEF)
OWN_PLACED_DONE = $(BLOCK)/place.done
OWN_RTL =
OWN_CHECKS = build/checks
OWN_RULE_REPORT = $(BLOCK)/rule_report.txt
else
$(error OWN_LAYOUT is base or eco2)
endif

.PHONY: all ci unit-bench tools macro-views synth floorplan place power-sources check-power-sources check-floorplan equivalence early check-scan check-reset rule-report bench clean FORCE
all: ci

# A stage is redone when the content of its inputs changes: its stamp holds a
# hash of the inputs and settings, and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(filter-out FORCE macro-views,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) tools
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) check-reset
	$(MAKE) bench
	$(MAKE) unit-bench

# Every tool that a step runs is installed
tools:
	@for exe in $(TOOL_EXES) signoff openroad tclsh python3; do \
	  command -v $$exe > /dev/null || { echo "$$exe is not installed"; exit 1; }; done
	@echo "$(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION)"

# MACRO VIEWS
# Run-time copies of the SRAM views: an antenna gate area on every input pin,
# and no 0.04 ns slew limit on the address and mask pins.
macro-views:
	@tclsh flow/macro_views.tcl $(KIT)/sky130_sram_macros $(SRAM) $(VIEWS) > /dev/null
	@test -s $(SRAM_LEF) && test -s $(SRAM_LIB)
	@! grep -q 'max_transition *: *0.04 *;' $(SRAM_LIB)
	@grep -q 'ANTENNAGATEAREA 0.06 ;' $(SRAM_LEF)

# SYNTHESIS
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
TIME_NETLIST = NETLIST=$(SYNTH)/$(TOP).v TOP=$(TOP) SDC=$(FUNC_SDC) LEF_FILES="$(PLATFORM_LEFS) $(SRAM_LEF)" \
  LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" REPORT=$(SYNTH)/timing_slow.txt $(PNR_EXE) -exit -no_splash $(PNR_TIME_SCRIPT)

synth: $(SYNTH)/$(TOP).v $(SYNTH)/$(TOP).sdc

$(SYNTH)/inputs.sha: FORCE macro-views design.json $(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(PNR_TIME_SCRIPT) \
    tools/tools.mk tools/check_logs.sh $(SRAM_LIB) $(SRAM_LEF)
	$(call stamp,$(SYNTH_VERSION) $(PNR_VERSION))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages $(SYNTH)/units
	$(SYNTH_RUN) $(SYNTH) flat $(FUNC_SDC) $(SRAM_LIB) $(TOP) $(RTL) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH)/synth.log; exit 1; }
	tools/check_logs.sh synth $(SYNTH)/synth.log
	$(SYNTH_RUN) $(SYNTH)/units units $(FUNC_SDC) $(SRAM_LIB) $(TOP) $(RTL) > $(SYNTH)/units.log 2>&1 \
	  || { tail -40 $(SYNTH)/units.log; exit 1; }
	$(TIME_NETLIST) > $(SYNTH)/timing.log 2>&1 || { cat $(SYNTH)/timing.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH)/synth.log
	sed -n '/^slow corner/,$$p' $(SYNTH)/timing.log
	cat $(SYNTH)/units/cells_by_unit.txt
	touch $@

# The flow's copy of the SDC has brx_common.sdc written in
$(SYNTH)/$(TOP).sdc: $(FUNC_SDC) constraints/brx_common.sdc
	@mkdir -p $(@D)
	awk '/^source .*brx_common\.sdc\]$$/ { while ((getline line < "constraints/brx_common.sdc") > 0) print line; next } { print }' \
	  $(FUNC_SDC) > $@

# FLOW THROUGH GLOBAL PLACEMENT
# The synthesized netlist is handed to the stock flow as its synthesis
# result, and -o keeps the flow from synthesizing again. The flow leaves the
# test inputs free (BRX_TEST_FREE), so that its hold repair covers shift.
ORFS = env -u MAKEFLAGS -u MFLAGS BRX_TEST_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH)/$(TOP).v SDC_FILE=$(CURDIR)/$(SYNTH)/$(TOP).sdc \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

CHECK_LAYOUT = RESULTS_DIR=$(RESULTS) SDC=$(CURDIR)/$(FUNC_SDC) LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" \
  $(PNR_EXE) -exit -no_splash $(PNR_CHECK_SCRIPT)

floorplan: $(BLOCK)/floorplan.done
place: $(BLOCK)/place.done

# Each stage's stamp holds the stamp of the stage before and the hooks that
# the stage runs, so that a changed hook reruns only its own stage and those
# after it. The flow's settings come in at the floorplan.
FLOORPLAN_HOOKS := flow/config.mk flow/macro_views.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/bands.tcl \
  flow/pdn.tcl flow/post_pdn.tcl flow/pins.tcl flow/footprint_pins.tcl signoff/brx_1_2_footprint.def
PLACE_HOOKS := flow/pins.tcl flow/footprint_pins.tcl flow/padding.tcl flow/first_place.tcl flow/global_place_done.tcl flow/post_detail_place.tcl \
  flow/spare_cells.tcl flow/containment.tcl flow/layout_queries.tcl flow/global_route.tcl scripts/placed_timing.tcl \
  tools/place_options.tcl
CTS_HOOKS := flow/padding.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/clock_leaves.tcl flow/containment.tcl \
  flow/layout_queries.tcl
GLOBAL_ROUTE_HOOKS := flow/padding.tcl flow/global_route.tcl flow/clock_trunks.tcl flow/post_global_route.tcl \
  flow/power_recovery.tcl flow/clock_tree.tcl flow/containment.tcl flow/layout_queries.tcl tools/trunk_layers.tcl
FINAL_HOOKS := flow/eco.tcl flow/containment.tcl flow/layout_queries.tcl flow/antenna_reroute.tcl flow/global_route.tcl flow/clock_trunks.tcl tools/routed_repair.tcl

$(BLOCK)/floorplan.sha: FORCE macro-views $(SYNTH)/$(TOP).v $(SYNTH)/$(TOP).sdc $(FLOORPLAN_HOOKS) \
    tools/tools.mk tools/check_logs.sh $(PNR_CHECK_SCRIPT) $(SRAM_LEF) $(SRAM_LIB)
	$(call stamp,$(PNR_VERSION) NUM_CORES=$(NUM_CORES))

$(BLOCK)/place.sha: FORCE $(BLOCK)/floorplan.sha $(PLACE_HOOKS)
	$(call stamp,place)

$(BLOCK)/cts.sha: FORCE $(BLOCK)/place.sha $(CTS_HOOKS)
	$(call stamp,cts)

$(BLOCK)/global_route.sha: FORCE $(BLOCK)/cts.sha $(GLOBAL_ROUTE_HOOKS)
	$(call stamp,global_route ROUTE_CORES=$(ROUTE_CORES))

$(BLOCK)/route.sha: FORCE $(BLOCK)/global_route.sha
	$(call stamp,route)

$(BLOCK)/final.sha: FORCE $(BLOCK)/route.sha $(FINAL_HOOKS)
	$(call stamp,final)

$(BLOCK)/floorplan.done: $(BLOCK)/floorplan.sha
	rm -f $@ $(BLOCK)/place.done
	rm -rf $(RESULTS) $(LOGS) $(FLOW_WORK)/reports/sky130hd/$(TOP)/base $(FLOW_WORK)/objects/sky130hd/$(TOP)/base
	mkdir -p $(RESULTS)
	cp $(SYNTH)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH)/$(TOP).sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/2_floorplan.odb > $(BLOCK)/floorplan.log 2>&1 || { tail -40 $(BLOCK)/floorplan.log; exit 1; }
	tools/check_logs.sh flow $(LOGS) 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
	DATABASE=2_floorplan.odb CHECK_GRID=1 UNSTITCHED=1 $(CHECK_LAYOUT) > $(BLOCK)/check_floorplan.log 2>&1 \
	  || { grep -v '^  ' $(BLOCK)/check_floorplan.log; exit 1; }
	tail -1 $(BLOCK)/check_floorplan.log
	touch $@

$(BLOCK)/place.done: $(BLOCK)/floorplan.done $(BLOCK)/place.sha
	rm -f $@ $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) PLACE_OPTIONS_TCL=$(CURDIR)/tools/place_options.tcl $(RESULTS)/3_place.odb > $(BLOCK)/place.log 2>&1 \
	  || { tail -40 $(BLOCK)/place.log; exit 1; }
	tools/check_logs.sh flow $(LOGS) 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
	DATABASE=3_place.odb WRITE_DEF=$(PLACED_DEF) WRITE_VERILOG=$(PLACED_V) $(CHECK_LAYOUT) \
	  > $(BLOCK)/check_place.log 2>&1 || { grep -v '^  ' $(BLOCK)/check_place.log; exit 1; }
	tail -1 $(BLOCK)/check_place.log
	RESULTS_DIR=$(RESULTS) DATABASE=3_place.odb SDC=$(CURDIR)/$(SYNTH)/$(TOP).sdc LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" \
	  REPORT=$(BLOCK)/place_timing.txt $(PNR_EXE) -exit -no_splash scripts/placed_timing.tcl > $(BLOCK)/place_timing.log 2>&1 \
	  || { tail -20 $(BLOCK)/place_timing.log; exit 1; }
	grep -E '^(wns|tns|worst slack)' $(BLOCK)/place_timing.txt
	touch $@

# Sign-off's feed points are the met5 strap ends that the power grid writes
power-sources: $(BLOCK)/floorplan.done
	python3 scripts/power_sources.py --write $(RESULTS)/power_sources.toml $(SIGNOFF_COMMON)

check-power-sources: $(BLOCK)/floorplan.done
	python3 scripts/power_sources.py --check $(RESULTS)/power_sources.toml $(SIGNOFF_COMMON)

# The column checks read the final layout too, except in CI, which has none
check-floorplan-targets: $(OWN_PLACED_DONE)
	PLACED_DEF=$(OWN_PLACED_DEF) FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def RESERVED_TRACKS=$(RESULTS)/reserved_met4_tracks.txt \
	  $(if $(FLOORPLAN_PLACED_ONLY),,FINAL_DEF=$(OWN_RESULTS)/6_final.def) LEF_FILES="$(PLATFORM_LEFS) $(SRAM_LEF)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# The placed design and the flow's settings against the floorplan and scan
# targets. A miss passes only while signoff/pending lists its check, under the
# key check_floorplan/CHECK with hyphens for spaces.
check-floorplan: $(BLOCK)/place.done
	FLOORPLAN_PLACED_ONLY=1 scripts/own_checks.sh $(BLOCK)/checks check_floorplan

# EQUIVALENCE
# The last netlist of the flow, or the synthesized one before the flow has
# run, is proved against the RTL with the scan outputs taken off both. The
# checker refuses a path through a link, so it runs in the real folder with
# its inputs one folder below.
EQUIV_REAL := $(shell mkdir -p $(EQUIV) && realpath $(EQUIV))
EQUIV_NETLIST := $(if $(wildcard $(BLOCK)/place.done),$(PLACED_V),$(SYNTH)/$(TOP).v)

equivalence: $(EQUIV)/pass

$(EQUIV)/inputs.sha: FORCE macro-views $(EQUIV_NETLIST) $(SYNTH)/$(TOP).v design.json $(RTL) $(EQUIV_JOB) \
    $(EQUIV_NETLIST_COPY) tools/tools.mk
	$(call stamp,$(EQUIV_VERSION) $(EQUIV_NETLIST))

$(EQUIV)/pass: $(EQUIV)/inputs.sha
	rm -rf $(EQUIV_REAL)/in $@
	mkdir -p $(EQUIV_REAL)/in
	$(EQUIV_REF) --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  -o $(EQUIV_REAL)/in/ref.v --findings $(EQUIV_REAL)/in/findings.txt $(RTL) > $(EQUIV_REAL)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }
	tclsh $(EQUIV_NETLIST_COPY) $(EQUIV_NETLIST) $(EQUIV_REAL)/in/net.v scan_out
	cp -r $(SYNTH)/stages $(EQUIV_REAL)/in/hints
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@TOP@|$(TOP)|g' $(EQUIV_JOB) > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { status=$$?; tail -20 run.log; echo "equivalence: exit $$status on $(EQUIV_NETLIST)"; exit 1; }
	grep -h "Verdict" $(EQUIV_REAL)/run.log
	echo "$(EQUIV_NETLIST)" > $@

# SIGN-OFF
# Constraints and taps on the placed design, before routing
early: $(BLOCK)/place.done check-power-sources
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_DEF)

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# FOOTPRINT OF RELEASE 1.2
# Release 1.3 keeps the footprint of 1.2. Sign-off's frozen check compares the
# final layout with the footprint written here from the 1.2 final database
# (the ECO database that make eco-gds builds at commit 85551f1), and
# check-footprint compares the supply pins and reserved tracks, which that
# check leaves out.
FOOTPRINT := signoff/brx_1_2_footprint.def
FOOTPRINT_FROM := $(FLOW_WORK)/results/sky130hd/$(TOP)/eco1
FOOTPRINT_DEF_SHA := 4863f681aec9a585
.PHONY: footprint check-footprint
footprint:
	test "$$(sha256sum < $(FOOTPRINT_FROM)/6_final.def | cut -c1-16)" = $(FOOTPRINT_DEF_SHA)
	python3 scripts/footprint_def.py $(FOOTPRINT_FROM)/6_final.def $(FOOTPRINT_FROM)/reserved_met4_tracks.txt $(SRAM) \
	  $(FOOTPRINT) "Footprint of release 1.2 (final DEF $(FOOTPRINT_DEF_SHA)), generated by scripts/footprint_def.py (make footprint)"

check-footprint: $(OWN_DONE)
	python3 scripts/check_footprint.py $(FOOTPRINT) $(OWN_RESULTS)/6_final.def $(OWN_RESULTS)/reserved_met4_tracks.txt

# OWN CHECKS
# Shift through every chain of the placed netlist, and no unknown control
# output after reset in a four-state simulation of the RTL
check-scan: $(BLOCK)/place.done
	tests/scan/run.sh $(PLACED_V) build/checks/scan

check-reset: $(RTL) tests/reset/brx_reset_tb.sv tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(OWN_RTL)
	tests/reset/run.sh $(OWN_CHECKS)/reset $(OWN_RTL)

# The unit bench of brx_apb in the four-state simulator, for each of its
# cases: the count's wrap, and a write to NO_ACK or of 1 to IRQ_STATUS bit 1
# at the edge of a NO_ACK result (sign-off runs them as extra benches for
# coverage and mutants)
UNIT_APB := build/checks/unit_apb
UNIT_CASES := +wrap +clear_edge +w1c_edge
unit-bench:
	mkdir -p $(UNIT_APB)
	{ for file in $(RTL); do echo $$file; done; echo tests/unit/apb/brx_apb_tb.sv; } > $(UNIT_APB)/files.f
	for case in $(UNIT_CASES); do \
	  tools/simulate.sh $(UNIT_APB)/files.f brx_apb_tb $$case > $(UNIT_APB)/run.log 2>&1 || { tail -20 $(UNIT_APB)/run.log; exit 1; }; \
	  echo "$$case: $$(tail -1 $(UNIT_APB)/run.log)"; test "$$(tail -1 $(UNIT_APB)/run.log)" = "BENCH PASS"; \
	done

# Reserved met4 tracks, clock trunks and padding on the routed database
rule-report: $(OWN_DONE)
	python3 scripts/rule_report.py $(OWN_RESULTS)/6_final.def $(OWN_RESULTS)/reserved_met4_tracks.txt $(PLATFORM_LEFS) \
	  $(SRAM_LEF) | tee $(OWN_RULE_REPORT)

clean:
	rm -rf $(BLOCK) build/flow build/signoff build/checks

FORCE:

# CLOCK TREE, ROUTING AND FINISH
# Routing runs on more threads than the earlier stages. The trunk's layer
# range and the repair on extracted wires use the router's own commands, from
# hooks in tools/.
ROUTE_CORES := 8
LAYOUT_HOOKS := TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl ECO_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl
ROUTE_FLOW = $(ORFS) NUM_CORES=$(ROUTE_CORES) $(LAYOUT_HOOKS)
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

.PHONY: cts global-route route final gds signoff

cts: $(BLOCK)/cts.done
global-route: $(BLOCK)/global_route.done
route: $(BLOCK)/route.done
final: $(BLOCK)/final.done
gds: $(FINAL_GDS)

$(BLOCK)/cts.done: $(BLOCK)/place.done $(BLOCK)/cts.sha
	rm -f $@ $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) $(LAYOUT_HOOKS) $(RESULTS)/4_cts.odb > $(BLOCK)/cts.log 2>&1 || { tail -40 $(BLOCK)/cts.log; exit 1; }
	tools/check_logs.sh flow $(LOGS) 4_1_cts
	grep -E '^(worst slack|tns)' $(LOGS)/4_1_cts.log | tail -3
	touch $@

# Global routing is judged before detailed routing starts
$(BLOCK)/global_route.done: $(BLOCK)/cts.done $(BLOCK)/global_route.sha
	rm -f $@ $(RESULTS)/5_* $(RESULTS)/6_*
	$(ROUTE_FLOW) $(RESULTS)/5_1_grt.odb > $(BLOCK)/global_route.log 2>&1 || { tail -40 $(BLOCK)/global_route.log; exit 1; }
	tools/check_logs.sh flow $(LOGS) 5_1_grt
	grep -E '^(worst slack|tns)|GRT-9010' $(LOGS)/5_1_grt.log | tail -4
	touch $@

$(BLOCK)/route.done: $(BLOCK)/global_route.done $(BLOCK)/route.sha
	rm -f $@ $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ROUTE_FLOW) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc > $(BLOCK)/route.log 2>&1 || { tail -40 $(BLOCK)/route.log; exit 1; }
	tools/check_logs.sh flow $(LOGS) 5_2_route 5_3_fillcell
	grep -E 'DRT-0199' $(LOGS)/5_2_route.log | tail -1
	touch $@

# The ECO runs in the fill step, on the routed database. A failed step leaves
# its copy of the routed database behind, so every final result is made anew.
$(BLOCK)/final.done: $(BLOCK)/route.done $(BLOCK)/final.sha
	rm -f $@ $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_eco.spef $(RESULTS)/6_final.*
	$(ROUTE_FLOW) $(FINAL_DEF) $(RESULTS)/6_final.v > $(BLOCK)/final.log 2>&1 || { tail -40 $(BLOCK)/final.log; exit 1; }
	tools/check_logs.sh flow $(LOGS) 6_1_fill 6_report
	grep -E 'FLW-097[1-3]' $(LOGS)/6_1_fill.log
	touch $@

$(FINAL_GDS): $(BLOCK)/final.done
	$(ROUTE_FLOW) $(FINAL_GDS) > $(BLOCK)/gds.log 2>&1 || { tail -40 $(BLOCK)/gds.log; exit 1; }
	test -s $@

# SIGN-OFF AND OWN CHECKS ON THE FINAL LAYOUT
# The sign-off command runs first. The project's own checks run whatever its
# verdict, and the target fails if either leaves a miss that signoff/pending
# does not list. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS :=
.PHONY: own-checks own-checks-eco2 picture-eco2 check-scan-final check-floorplan-targets clock-skew idle-power picture cell-census power-by-kind hold-margin

signoff: $(FINAL_GDS) $(ECO_FINAL_GDS) check-power-sources
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_CORES) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 || status=$$?; \
	  echo $$status > build/signoff.status
	grep -E '^ *(PASS|FAIL|OPEN|ERROR) ' build/signoff.log || true
	status=0; scripts/own_checks.sh build/checks/own || status=$$?; echo $$status > build/own_checks.status
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) -j $(ROUTE_CORES) $(SIGNOFF_ARGS) > build/signoff_eco2.log 2>&1 || status=$$?; \
	  echo $$status > build/signoff_eco2.status
	grep -E '^ *(PASS|FAIL|OPEN|ERROR) ' build/signoff_eco2.log || true
	status=0; OWN_LAYOUT=eco2 scripts/own_checks.sh build/checks/eco2/own || status=$$?; echo $$status > build/own_checks_eco2.status
	tail -q -n 1 build/signoff.log build/signoff_eco2.log
	cat build/checks/own/summary.txt build/checks/eco2/own/summary.txt
	test "$$(cat build/signoff.status build/own_checks.status build/signoff_eco2.status build/own_checks_eco2.status)" = "$$(printf '0\n0\n0\n0')"

own-checks-eco2: $(ECO_FINAL_GDS)
	OWN_LAYOUT=eco2 scripts/own_checks.sh build/checks/eco2/own

own-checks: $(FINAL_GDS)
	scripts/own_checks.sh build/checks/own

check-scan-final: $(OWN_DONE)
	tests/scan/run.sh $(OWN_RESULTS)/6_final.v $(OWN_CHECKS)/scan_final


# Routed layout picture for the README, 800 pixels wide in 32 colours, with
# each spare group framed by its kind: grid groups in cyan, near groups in
# blue and reach groups in white. The layout is drawn once, and each
# further pass only writes the outlines of one kind.
PICTURE = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_WIDTH=900 LAYOUT_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" \
  openroad -exit -no_splash scripts/marked_picture.tcl >> $(BLOCK)/picture.log 2>&1 || { tail -20 $(BLOCK)/picture.log; exit 1; }
SPARE_FRAMES = $$(awk -v margin=$(2) '{ printf "rectangle %d,%d %d,%d ", $$1 - margin, $$2 - margin, $$3 + margin, $$4 + margin }' $(1))
picture: $(BLOCK)/final.done scripts/marked_picture.tcl
	rm -f $(BLOCK)/picture.log
	LAYOUT_PNG=$(BLOCK)/brx_routed_full.png MARK_PATTERN='^(spare_grid_[0-9]+_[0-9]+)_' BOXES=$(BLOCK)/spare_grid_boxes.txt $(PICTURE)
	LAYOUT_PNG=$(BLOCK)/picture_pass.png MARK_PATTERN='^(spare_near_[a-z]+_[0-9]+)_' BOXES=$(BLOCK)/spare_near_boxes.txt $(PICTURE)
	LAYOUT_PNG=$(BLOCK)/picture_pass.png MARK_PATTERN='^(spare_reach_[0-9]+)_' BOXES=$(BLOCK)/spare_reach_boxes.txt $(PICTURE)
	convert $(BLOCK)/brx_routed_full.png -fill none \
	  -stroke white -strokewidth 1 -draw "$(call SPARE_FRAMES,$(BLOCK)/spare_reach_boxes.txt,1)" \
	  -stroke blue -strokewidth 2 -draw "$(call SPARE_FRAMES,$(BLOCK)/spare_near_boxes.txt,2)" \
	  -stroke cyan -strokewidth 2 -draw "$(call SPARE_FRAMES,$(BLOCK)/spare_grid_boxes.txt,2)" \
	  -resize 800x -colors 32 PNG8:runs/brx_routed.png

# The ECO's routed layout, 800 pixels wide, with each spare cell that the
# patch uses framed in magenta
ECO_USED_SPARES = $(shell awk '/^  / && $$2 ~ /^spare_/ { print $$2 }' $(ECO_WORK)/bind.txt | paste -sd'|')
picture-eco2: $(ECO)/layout.done scripts/marked_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_PNG=$(ECO)/eco2_routed_full.png LAYOUT_WIDTH=900 \
	  LAYOUT_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" MARK_PATTERN='^($(ECO_USED_SPARES))$$' BOXES=$(ECO)/used_spares.txt \
	  openroad -exit -no_splash scripts/marked_picture.tcl > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; exit 1; }
	convert $(ECO)/eco2_routed_full.png -fill none -stroke magenta -strokewidth 2 \
	  -draw "$$(awk '{ printf "rectangle %d,%d %d,%d ", $$1 - 2, $$2 - 2, $$3 + 2, $$4 + 2 }' $(ECO)/used_spares.txt)" \
	  -resize 800x -colors 32 PNG8:runs/eco2_routed.png

idle-power: $(OWN_DONE)
	POWER_EXE=$(PNR_EXE) scripts/idle_power.sh $(OWN_RESULTS)/6_final.v $(OWN_RESULTS)/6_final.def $(OWN_RESULTS)/6_final.spef \
	  $(OWN_CHECKS)/idle_power

# Hold at ff on the flow's extraction against sign-off's own slacks, endpoint
# by endpoint in each mode, after make signoff. The largest loss near the
# margin, with a 10 ps allowance, must fit in the flow's hold margin.
HOLD_MARGIN_NS := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
SIGNOFF_TIMING := build/signoff/brx/timing
hold-margin: $(BLOCK)/final.done
	PNR_EXE=$(PNR_EXE) scripts/hold_margin.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SIGNOFF_TIMING) \
	  build/checks/hold_margin $$(python3 -c 'print($(HOLD_MARGIN_NS) - 0.01)')

# Cells that each stage added and resized, by kind and reason, the hold
# buffers by path and the clock tree by segment
cell-census: $(BLOCK)/final.done
	PNR_EXE=$(PNR_EXE) scripts/cell_census.sh $(RESULTS) $(LOGS) build/checks/census $(SYNTH)/$(TOP).v

# Standard-cell power and area by kind, on the activity and parasitics of the
# idle power run. CELL_KINDS names a CSV with instance and kind columns, such
# as the census's, and a dash keeps the script's own kinds.
CELL_KINDS := -
power-by-kind: idle-power
	PNR_EXE=$(PNR_EXE) scripts/power_by_kind.sh build/checks/idle_power build/checks/power_by_kind $(CELL_KINDS)

# READINGS FOR THE RUN RECORD
# Spare cells by kind and group kind, their cost, the reach matching of every
# register field of the control units and the capacity near the APB
# registers, failing on any miss; the global route's congestion by area of
# the floorplan with the spares in;
# routed wire by net class; the clock tree traced from the clock ports
# against the tree builder's cells.
RECORD_DIR := build/checks/record
.PHONY: spare-report wire-by-class clock-tree-census
spare-report: $(BLOCK)/final.done
	@mkdir -p $(RECORD_DIR)
	LEF_FILES="$(PLATFORM_LEFS) $(SRAM_LEF)" DEF=$(FINAL_DEF) openroad -exit -no_splash -threads $(NUM_CORES) \
	  scripts/spare_report.tcl > $(RECORD_DIR)/spares.txt 2>&1 || { tail -20 $(RECORD_DIR)/spares.txt; exit 1; }
	python3 scripts/congestion_map.py $(FLOW_WORK)/reports/sky130hd/$(TOP)/base/congestion_post_repair_timing.rpt \
	  $(FINAL_DEF) $(PLATFORM_LEFS) $(SRAM_LEF) > $(RECORD_DIR)/congestion.txt
	grep -v '^\[' $(RECORD_DIR)/spares.txt
	cat $(RECORD_DIR)/congestion.txt

wire-by-class: $(BLOCK)/final.done
	@mkdir -p $(RECORD_DIR)
	DATABASE=$(RESULTS)/6_final.odb LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) \
	  scripts/wire_by_class.tcl > $(RECORD_DIR)/wire_by_class.txt 2>&1 || { tail -20 $(RECORD_DIR)/wire_by_class.txt; exit 1; }
	grep -v '^\[\|^read' $(RECORD_DIR)/wire_by_class.txt

clock-tree-census: $(BLOCK)/final.done
	@mkdir -p $(RECORD_DIR)
	for stage in 4_cts 5_1_grt 6_final; do \
	  DATABASE=$(RESULTS)/$$stage.odb LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) \
	    scripts/clock_tree_census.tcl > $(RECORD_DIR)/clock_tree_$$stage.txt 2>&1 || { tail -20 $(RECORD_DIR)/clock_tree_$$stage.txt; exit 1; }; \
	  grep -v '^\[\|^read' $(RECORD_DIR)/clock_tree_$$stage.txt | tail -8; \
	done

# Each corner is timed on its own RC extraction of the final database. The
# extraction log beside each SPEF starts with the rules file, because the
# extraction itself does not name it, and the script checks that line.
SKEW_DIR = $(OWN_CHECKS)/skew
SKEW_SPEF = $(SKEW_DIR)/spef
clock-skew: $(OWN_DONE)
	@mkdir -p $(SKEW_SPEF) && rm -f $(SKEW_SPEF)/*
	for rc in max nom min; do \
	  rules=$(call RC_RULES,$$rc); log=$(SKEW_SPEF)/$(TOP)_$$rc.log; \
	  echo "extraction rules $$rules" > $$log; \
	  DATABASE=$(OWN_RESULTS)/6_final.odb LAYER_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RULES=$$rules \
	    OUTPUT=$(SKEW_SPEF)/$(TOP)_$$rc.spef $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) scripts/views_spef.tcl \
	    >> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	PNR_EXE=$(PNR_EXE) scripts/clock_skew.sh $(OWN_RESULTS)/6_final.odb $(addprefix $(SKEW_SPEF)/$(TOP)_,max.spef nom.spef min.spef) \
	  $(SKEW_DIR)

# HAND-OFF VIEWS
# Views for chip integration from the final database of ECO 2 (release 1.4),
# in build/views; VIEWS_VARIANT=base makes those of the 1.3 database.
# VIEWS_FROM names the flow's work folder that holds the database and the
# run-time SRAM views, so that the views of another routed run can be made
# without running the flow (make views VIEWS_FROM=/path/to/flow).
VIEWS_FROM := $(FLOW_WORK)
VIEWS_VARIANT := eco2
VIEWS_RESULTS = $(VIEWS_FROM)/results/sky130hd/$(TOP)/$(VIEWS_VARIANT)
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SRAM_LIB = $(VIEWS_FROM)/views/$(SRAM)_TT_1p8V_25C.lib
VIEWS_SRAM_LEF = $(VIEWS_FROM)/views/$(SRAM).lef
HANDOFF := build/views
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _power.v _func.sdc _shift.sdc _max.spef _nom.spef _min.spef \
  $(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))))

.PHONY: views check-views

views: $(HANDOFF_VIEWS)
	@ls -l $^

# With the default VIEWS_FROM the GDS is the flow's own target, so it comes
# first and builds the final database if needed.
$(HANDOFF)/inputs.sha: FORCE $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DB) $(VIEWS_RESULTS)/reserved_met4_tracks.txt \
    $(VIEWS_SRAM_LIB) $(SDC_FILES)
	$(call stamp,$(PNR_VERSION) $(VIEWS_FROM) $(VIEWS_VARIANT))

# The flow's GDS has the SRAM cells merged in already
$(HANDOFF)/$(TOP).gds: $(HANDOFF)/inputs.sha scripts/views_gds.py
	python3 scripts/views_gds.py $(VIEWS_RESULTS)/6_final.gds $@ $(TOP)

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v &: $(HANDOFF)/inputs.sha scripts/views_layout.tcl
	DATABASE=$(VIEWS_DB) TRACKS=$(VIEWS_RESULTS)/reserved_met4_tracks.txt LEF=$(HANDOFF)/$(TOP).lef \
	  NETLIST=$(HANDOFF)/$(TOP).v POWER_NETLIST=$(HANDOFF)/$(TOP)_power.v \
	  $(PNR_EXE) -exit -no_splash scripts/views_layout.tcl > $(HANDOFF)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF)/layout.log; exit 1; }

# Constraints of each mode, written out whole with the port budgets as numbers
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/inputs.sha constraints/brx_%.sdc scripts/views_sdc.tcl
	LIB_FILES="$(SLOW_LIB) $(VIEWS_SRAM_LIB)" DATABASE=$(VIEWS_DB) SDC=constraints/brx_$*.sdc OUTPUT=$@ \
	  $(PNR_EXE) -exit -no_splash scripts/views_sdc.tcl > $(HANDOFF)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/sdc_$*.log; exit 1; }

# Parasitics with the PDK's rules for the max, nominal and min RC corners
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/inputs.sha scripts/views_spef.tcl
	DATABASE=$(VIEWS_DB) LAYER_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RULES=$(call RC_RULES,$*) OUTPUT=$@ \
	  $(PNR_EXE) -exit -no_splash scripts/views_spef.tcl > $(HANDOFF)/spef_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/spef_$*.log; exit 1; }

# Timing models of the functional mode. The slow corner takes the max RC
# parasitics, the fast one the min, and the SRAM its typical view at each.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/$(TOP)_$(corner).lib: $(HANDOFF)/$(TOP)_$(RC_$(corner)).spef))
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%_clocks.txt: $(HANDOFF)/$(TOP)_func.sdc scripts/views_timing.tcl
	LIB_FILES="$(call CELL_LIB,$*) $(VIEWS_SRAM_LIB)" DATABASE=$(VIEWS_DB) SDC=$(HANDOFF)/$(TOP)_func.sdc \
	  SPEF=$(HANDOFF)/$(TOP)_$(RC_$*).spef CORNER=$* LIBERTY=$(HANDOFF)/$(TOP)_$*.lib CLOCKS=$(HANDOFF)/$(TOP)_$*_clocks.txt \
	  $(PNR_EXE) -exit -no_splash scripts/views_timing.tcl > $(HANDOFF)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/timing_$*.log; exit 1; }

# The LEF of release 1.4 is that of release 1.3, pin by pin and in its
# obstructions (the order in which the pins are written is free)
LEF_13 := build/views_1_3
.PHONY: check-lef
check-lef: $(HANDOFF)/$(TOP).lef
	$(MAKE) --no-print-directory HANDOFF=$(LEF_13) VIEWS_VARIANT=base $(LEF_13)/$(TOP).lef
	python3 scripts/compare_lef.py $(LEF_13)/$(TOP).lef $(HANDOFF)/$(TOP).lef

# VIEW CHECKS
# The views against each other, the final database and the specification,
# with flat timing of the database at each corner for the timing models.
# The port resets are timed there as the models time them (port_timing.tcl).
# The SRAM footprints that close the reserved tracks come from the final DEF.
ASYNC_INPUTS := rst_n presetn

check-views: $(addprefix $(HANDOFF)/check/flat_,$(addsuffix .txt,$(HANDOFF_CORNERS)))
	python3 scripts/check_views.py $(HANDOFF) $(VIEWS_RESULTS)/reserved_met4_tracks.txt $(TECH_LEF) \
	  $(VIEWS_RESULTS)/6_final.def $(VIEWS_SRAM_LEF) | tee $(HANDOFF)/check/report.txt

$(HANDOFF)/check/flat_%.txt: $(HANDOFF_VIEWS) scripts/port_timing.tcl
	@mkdir -p $(@D)
	LIB_FILES="$(call CELL_LIB,$*) $(VIEWS_SRAM_LIB)" DATABASE=$(VIEWS_DB) SDC=$(HANDOFF)/$(TOP)_func.sdc \
	  SPEF=$(HANDOFF)/$(TOP)_$(RC_$*).spef ASYNC_INPUTS="$(ASYNC_INPUTS)" REPORT=$@ $(PNR_EXE) -exit -no_splash scripts/port_timing.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -20 $(@D)/flat_$*.log; exit 1; }

# REGISTER COMPARISON FOR AN ECO
# A synthesized netlist of changed RTL against the base's, register by
# register, with the registers that only the new one has cut out. Exit 1 of
# the checker, not equivalent, is the expected answer; its report lists the
# registers that differ, and the plan step rebuilds their cones on the routed
# database's nets (scripts/eco_cones.py). Registers whose clocking changed
# are listed in clocks.txt: the plan stops where one of them is changed or
# new, and make register-clocks fails on any. make register-compare
# NEW_NETLIST=FILE runs it on any netlist.
ECO_COMPARE_LIBS = $(SLOW_LIB) $(realpath $(SRAM_LIB))
define register_compare
	rm -rf $(2)
	python3 scripts/eco_cones.py cut $(SYNTH)/$(TOP).v $(1) $(2) $(SLOW_LIB) $(SRAM_LIB)
	cd $$(realpath $(2)) && { status=0; { $(ECO_COMPARE); } > compare.log 2>&1 || status=$$?; \
	  test $$status -le 1 || { tail -20 compare.log; echo "register comparison: exit $$status"; exit 1; }; }
	grep -h 'Verdict' $(2)/compare.log
	python3 scripts/eco_cones.py plan $(SYNTH)/$(TOP).v $(1) $(RESULTS)/6_final.v $(2) $(SLOW_LIB) $(SRAM_LIB)
endef

.PHONY: register-compare
register-compare: $(SYNTH)/$(TOP).v $(BLOCK)/final.done
	test -s "$(NEW_NETLIST)"
	$(call register_compare,$(NEW_NETLIST),build/compare)

# ECO 2: THE NO_ACK INTERRUPT AND CLEAR, METAL-ONLY
# The 1.3 sources and scripts stay as they are. The patches in eco/ are
# applied to a copy, which is synthesized and compared with the 1.3 netlist
# register by register. The difference is mapped onto the spare cells' kinds
# and bound to the spares of a copy of the 1.3 routed database.
.PHONY: eco-copy eco-synth eco-compare eco eco-gds eco-bench eco-wiring register-clocks eco-readings eco-splice-hold

eco-copy: $(ECO_SRC)/applied
eco-synth: $(ECO_SYNTH)/$(TOP).v
eco-compare: $(ECO_COMPARE_DIR)/patch.tcl

$(ECO)/src.sha: FORCE $(ECO_PATCHES) design.json $(RTL) $(wildcard tb/*.sv tb/*.svh tests/cases/* tests/unit/apb/* tests/models/* model/*.py)
	$(call stamp,src)

# The copy's design file names the copy's sources and bench
$(ECO_SRC)/applied: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); prefix = sys.argv[2] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; b = d["bench"]; \
	  b.update({key: [prefix + f for f in b[key]] for key in ("files", "inc", "data")}); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_DESIGN) $(ECO_SRC)
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/applied

$(ECO_SYNTH)/inputs.sha: FORCE macro-views $(ECO)/src.sha $(ECO_SRC)/applied $(ECO_SYNTH_SCRIPT) $(SYNTH_SCRIPT) $(FUNC_SDC) \
    constraints/brx_common.sdc tools/tools.mk $(SRAM_LIB)
	$(call stamp,$(SYNTH_VERSION) $(ECO_UNGATED))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	$(SYNTH_EXE) $(ECO_SYNTH_SCRIPT) $(ECO_SYNTH) $(FUNC_SDC) $(SRAM_LIB) $(TOP) $(ECO_UNGATED) $(ECO_RTL) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH)/synth.log; exit 1; }
	tools/check_logs.sh synth $(ECO_SYNTH)/synth.log
	grep -h "FLOW-040" $(ECO_SYNTH)/synth.log
	touch $@

$(ECO_COMPARE_DIR)/patch.tcl: $(ECO_SYNTH)/$(TOP).v $(SYNTH)/$(TOP).v $(BLOCK)/final.done scripts/eco_cones.py
	$(call register_compare,$(ECO_SYNTH)/$(TOP).v,$(ECO_COMPARE_DIR))

# The patch logic of eco/eco2_patch.v on the spare kinds alone, by synthesis
ECO_SPARE_KINDS := $(addprefix sky130_fd_sc_hd__,inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 xor2_1 xnor2_1 clkbuf_4)
ECO_MAP_SCRIPT := tools/eco_map.tcl
$(ECO)/patch.v: eco/eco2_patch.v $(ECO_MAP_SCRIPT) tools/tools.mk
	@mkdir -p $(@D)
	$(SYNTH_EXE) $(ECO_MAP_SCRIPT) eco/eco2_patch.v eco2_patch $@ $(ECO_SPARE_KINDS) > $(ECO)/map.log 2>&1 \
	  || { tail -20 $(ECO)/map.log; exit 1; }
	sed -n '/^=== eco2_patch/,/Chip area/p' $(ECO)/map.log

# THE ECO ON THE ROUTED DATABASE
# It starts from the released 1.3 layout only. flow/eco2.sh binds the patch
# to spares (scripts/eco_bind.py), trims the stubs of pins that leave their
# nets and splices the new wiring (scripts/eco_wiring.py), routes with the
# other nets held (flow/eco2_route.tcl), and repeats with shorter reaches
# for nets over the slew target. Its layout becomes the fill step's database
# of the flow variant eco2, whose final report and GDS steps follow.
RELEASE_13_DEF_SHA := 824c661ce25a5920
ECO_LEFS = $(PLATFORM_LEFS) $(SRAM_LEF)
ECO_WORK := $(ECO)/layout
ECO_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=eco2

$(ECO)/layout.sha: FORCE $(ECO)/patch.v eco/eco2_patch_nets.txt $(ECO_COMPARE_DIR)/patch.tcl $(BLOCK)/final.sha \
    scripts/eco_bind.py scripts/eco_wiring.py flow/eco2.sh flow/eco2_route.tcl flow/eco2_database.tcl flow/eco2_slew.tcl
	$(call stamp,eco2 $(PNR_VERSION))

$(ECO)/layout.done: $(ECO)/layout.sha $(BLOCK)/final.done
	test "$$(sha256sum < $(FINAL_DEF) | cut -c1-16)" = $(RELEASE_13_DEF_SHA) \
	  || { echo "the start is not the released 1.3 layout (final DEF $(RELEASE_13_DEF_SHA))"; exit 1; }
	rm -rf $@ $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(FLOW_WORK)/objects/sky130hd/$(TOP)/eco2
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	PNR_EXE=$(PNR_EXE) THREADS=$(ROUTE_CORES) RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	  flow/eco2.sh $(ECO_WORK) $(ECO)/patch.v eco/eco2_patch_nets.txt $(FINAL_DEF) $(RESULTS)/6_1_fill.sdc \
	  $(ECO_RESULTS)/6_1_fill.odb $(SLOW_LIB) $(SRAM_LIB) $(ECO_LEFS)
	python3 scripts/eco_wiring.py check $(FINAL_DEF) $(ECO_WORK)/eco.def $(ECO_WORK)/changes.txt $(ECO_WORK)/wiring.txt \
	  $(ECO_LEFS) || true
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/reserved_met4_tracks.txt $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report > $(ECO)/final.log 2>&1 || { tail -40 $(ECO)/final.log; exit 1; }
	tools/check_logs.sh flow $(ECO_LOGS) 6_report
	touch $@

eco: $(ECO)/layout.done

$(ECO_FINAL_GDS): $(ECO)/layout.done
	$(ECO_FLOW) do-gds > $(ECO)/gds.log 2>&1 || { tail -40 $(ECO)/gds.log; exit 1; }
	test -s $@

eco-gds: $(ECO_FINAL_GDS)

# The ECO's wiring against the release: layers whose shapes changed, nets
# rerouted, start wiring kept on nets that gained a pin, and every new
# connection joined to its driver through met1 to met3
eco-wiring: $(ECO)/layout.done
	python3 scripts/eco_wiring.py check $(FINAL_DEF) $(ECO_WORK)/eco.def $(ECO_WORK)/changes.txt $(ECO_WORK)/wiring.txt $(ECO_LEFS)

# Every register of the reference netlist keeps its 1.3 clocking
register-clocks: $(ECO_COMPARE_DIR)/patch.tcl
	cat $(ECO_COMPARE_DIR)/clocks.txt
	if grep -q '^MISS' $(ECO_COMPARE_DIR)/clocks.txt; then echo "REGISTER CLOCKS FAILED"; else echo "REGISTER CLOCKS PASSED"; fi

# The floorplan check reads a placed design: the ECO's is its final
# placement without fill, with the placement-stage obstructions of the 1.3
# layout, which the ECO does not change
$(ECO)/placed_view.def: $(ECO)/layout.done scripts/placed_view.tcl
	DATABASE=$(ECO_RESULTS)/6_final.odb OUTPUT=$@.cells $(PNR_EXE) -exit -no_splash scripts/placed_view.tcl \
	  > $(ECO)/placed_view.log 2>&1 || { tail -20 $(ECO)/placed_view.log; exit 1; }
	awk 'FNR == NR { if (/^BLOCKAGES /) keep = 1; if (keep) blockages = blockages $$0 "\n"; if (/^END BLOCKAGES/) keep = 0; next } \
	  /^BLOCKAGES / { skip = 1; printf "%s", blockages } !skip { print } /^END BLOCKAGES/ { skip = 0 }' $(PLACED_DEF) $@.cells > $@
	grep -c '^END BLOCKAGES' $@

# The patched copy's design and top-level testbench, and the unit bench of
# brx_apb in the four-state simulator for each of its cases (sign-off runs
# them as extra benches for coverage and mutants)
ECO_UNIT_CASES := +wrap +clear_edge +w1c_edge
eco-bench: eco-copy
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) --only design,bench --out build/signoff/ci_eco2
	mkdir -p $(ECO)/unit
	{ for file in $(ECO_RTL); do echo $$file; done; echo $(ECO_SRC)/tests/unit/apb/brx_apb_tb.sv; } > $(ECO)/unit/files.f
	for case in $(ECO_UNIT_CASES); do \
	  tools/simulate.sh $(ECO)/unit/files.f brx_apb_tb $$case > $(ECO)/unit/run.log 2>&1 || { tail -20 $(ECO)/unit/run.log; exit 1; }; \
	  echo "$$case: $$(tail -1 $(ECO)/unit/run.log)"; test "$$(tail -1 $(ECO)/unit/run.log)" = "BENCH PASS"; \
	done

# READINGS BEFORE AND AFTER THE ECO
# The pclk spread and clock pin slews, and the branches that the new flops
# joined (clock leaf, reset and scan enable), at typical on the kit's nominal
# RC of each layout: the skew check's SPEF, so the own checks run first.
ECO_READING_NETS = $(shell sed -n 's/.*, clock \([^,]*\), reset \([^,]*\), scan enable \([^ ]*\) .*/\1 \2 \3/p' $(ECO_WORK)/bind.txt | tr ' ' '\n' | sort -u)
eco-readings: $(ECO)/layout.done
	@test -s build/checks/skew/spef/$(TOP)_nom.spef && test -s build/checks/eco2/skew/spef/$(TOP)_nom.spef
	LIB_FILES="$(call CELL_LIB,tt_025C_1v80) $(SRAM_LIB)" DATABASE=$(RESULTS)/6_final.odb SDC=$(FUNC_SDC) CORNER=tt_025C_1v80 \
	  SPEF=build/checks/skew/spef/$(TOP)_nom.spef NETS="$(ECO_READING_NETS)" REPORT=$(ECO)/readings_base.txt \
	  $(PNR_EXE) -exit -no_splash scripts/eco_readings.tcl > $(ECO)/readings_base.log 2>&1 || { tail -20 $(ECO)/readings_base.log; exit 1; }
	LIB_FILES="$(call CELL_LIB,tt_025C_1v80) $(SRAM_LIB)" DATABASE=$(ECO_RESULTS)/6_final.odb SDC=$(FUNC_SDC) CORNER=tt_025C_1v80 \
	  SPEF=build/checks/eco2/skew/spef/$(TOP)_nom.spef NETS="$(ECO_READING_NETS)" REPORT=$(ECO)/readings_eco2.txt \
	  $(PNR_EXE) -exit -no_splash scripts/eco_readings.tcl > $(ECO)/readings_eco2.log 2>&1 || { tail -20 $(ECO)/readings_eco2.log; exit 1; }
	cat $(ECO)/readings_base.txt $(ECO)/readings_eco2.txt

# Hold at ff in shift at the scan inputs of the chain splice, on the skew
# check's min RC extraction of the ECO layout
eco-splice-hold: $(ECO)/layout.done
	@test -s build/checks/eco2/skew/spef/$(TOP)_min.spef
	LIB_FILES="$(call CELL_LIB,ff_n40C_1v95) $(SRAM_LIB)" DATABASE=$(ECO_RESULTS)/6_final.odb SDC=constraints/brx_shift.sdc \
	  SPEF=build/checks/eco2/skew/spef/$(TOP)_min.spef BIND=$(ECO_WORK)/bind.txt \
	  $(PNR_EXE) -exit -no_splash scripts/eco_splice_hold.tcl > $(ECO)/splice_hold.log 2>&1 || { tail -20 $(ECO)/splice_hold.log; exit 1; }
	grep '^hold ' $(ECO)/splice_hold.log

