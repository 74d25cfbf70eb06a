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

# OWN CHECKS
OWN_RESULTS = $(RESULTS)
OWN_DONE = $(BLOCK)/final.done
OWN_PLACED_DEF = $(PLACED_DEF)
OWN_PLACED_DONE = $(BLOCK)/place.done
OWN_CHECKS = build/checks
OWN_RULE_REPORT = $(BLOCK)/rule_report.txt

.PHONY: all ci unit-bench reads-bench tools macro-views synth floorplan place power-sources check-power-sources check-floorplan equivalence early check-scan check-reset rule-report bench clean FORCE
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
	$(MAKE) reads-bench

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

# CLOCK GATING AGAINST A START
# The RTL, constraints and synthesis script of an earlier commit are
# synthesized in build/gating, and every register field whose clock gating
# differs from the working netlist's is listed (make gating-compare
# GATING_START=3480a2b for release 1.3).
GATING_START ?= 3480a2b
GATING := build/gating/$(GATING_START)
.PHONY: gating-compare
gating-compare: $(SYNTH)/$(TOP).v scripts/gating_compare.py macro-views
	rm -rf $(GATING) && mkdir -p $(GATING)/src
	git archive $(GATING_START) design.json rtl constraints tools/synth.tcl | tar -x -C $(GATING)/src
	cd $(GATING)/src && $(SYNTH_EXE) tools/synth.tcl ../synth flat $(FUNC_SDC) $(abspath $(SRAM_LIB)) $(TOP) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') > ../synth.log 2>&1 \
	  || { tail -20 $(GATING)/synth.log; exit 1; }
	python3 scripts/gating_compare.py $(GATING)/synth/registers.txt $(GATING)/synth.log $(SYNTH)/registers.txt \
	  $(SYNTH)/synth.log | tee $(GATING)/compare.txt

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
PLACE_HOOKS := flow/pins.tcl flow/footprint_pins.tcl flow/padding.tcl flow/first_place.tcl flow/global_place_done.tcl flow/post_detail_place.tcl flow/placed_fixes.tcl \
  flow/spare_cells.tcl flow/containment.tcl flow/layout_queries.tcl flow/global_route.tcl scripts/placed_timing.tcl \
  tools/place_options.tcl
CTS_HOOKS := flow/padding.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/clock_cells.tcl flow/clock_sizing.tcl flow/clock_leaves.tcl \
  flow/clock_tree.tcl flow/containment.tcl \
  flow/layout_queries.tcl
GLOBAL_ROUTE_HOOKS := flow/padding.tcl flow/global_route.tcl flow/clock_trunks.tcl flow/post_global_route.tcl \
  flow/power_recovery.tcl flow/clock_tree.tcl flow/containment.tcl flow/layout_queries.tcl tools/trunk_layers.tcl
ROUTE_HOOKS := flow/trunk_stacks.tcl tools/route_check.tcl
FINAL_HOOKS := flow/eco.tcl flow/clock_cells.tcl flow/containment.tcl flow/layout_queries.tcl flow/antenna_reroute.tcl flow/global_route.tcl flow/clock_trunks.tcl \
  flow/trunk_stacks.tcl tools/route_check.tcl tools/routed_repair.tcl

$(BLOCK)/floorplan.sha: FORCE macro-views $(SYNTH)/$(TOP).v $(SYNTH)/$(TOP).sdc $(FLOORPLAN_HOOKS) \
    tools/tools.mk tools/check_logs.sh $(PNR_CHECK_SCRIPT) $(SRAM_LEF) $(SRAM_LIB)
	$(call stamp,$(PNR_VERSION) NUM_CORES=$(NUM_CORES))

$(BLOCK)/place.sha: FORCE $(BLOCK)/floorplan.sha $(PLACE_HOOKS)
	$(call stamp,place)

$(BLOCK)/cts.sha: FORCE $(BLOCK)/place.sha $(CTS_HOOKS)
	$(call stamp,cts)

$(BLOCK)/global_route.sha: FORCE $(BLOCK)/cts.sha $(GLOBAL_ROUTE_HOOKS)
	$(call stamp,global_route ROUTE_CORES=$(ROUTE_CORES))

$(BLOCK)/route.sha: FORCE $(BLOCK)/global_route.sha $(ROUTE_HOOKS)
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

check-reset: $(RTL) tests/reset/brx_reset_tb.sv tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
	tests/reset/run.sh $(OWN_CHECKS)/reset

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

# The bench of back-to-back core-backed reads in the four-state simulator, at
# each pclk period of its sign-off runs against clk at 12.5 ns. The kit's cell
# models stand in for the clock gates. The verdict is the last BENCH line,
# since the simulator may report on the models after it; an error line, such
# as a failed assertion, fails the run too, and every run is made before the
# target fails. READS_ARGS adds options to every run (+idle_cycle leaves an
# idle cycle before each read).
READS_BENCH := build/checks/reads
READS_RUNS := 7.011 15 20
READS_ARGS :=
reads-bench:
	mkdir -p $(READS_BENCH)
	{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo "-v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v"; \
	  echo "-v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"; echo tests/models/$(SRAM).sv; \
	  for file in $(RTL); do echo $$file; done; echo tests/reads/brx_reads_tb.sv; } > $(READS_BENCH)/files.f
	status=0; for period in $(READS_RUNS); do \
	  log=$(READS_BENCH)/pclk_$$period.log; \
	  code=0; tools/simulate.sh $(READS_BENCH)/files.f brx_reads_tb +pclk_ns=$$period +period_ns=12.5 $(READS_ARGS) > $$log 2>&1 || code=$$?; \
	  verdict=$$(grep '^BENCH ' $$log | tail -1 || true); echo "pclk $$period ns: $${verdict:-no verdict}, exit status $$code"; \
	  [ $$code = 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log && grep 'reads completed\|^wait states' $$log || { grep -v '^/' $$log | tail -8; status=1; }; \
	done; exit $$status

# Reserved met4 tracks, clock trunks and padding on the routed database
rule-report: $(OWN_DONE)
	python3 scripts/rule_report.py $(OWN_RESULTS)/6_final.def $(OWN_RESULTS)/reserved_met4_tracks.txt $(PLATFORM_LEFS) \
	  $(SRAM_LEF) | tee $(OWN_RULE_REPORT)

clean:
	rm -rf $(BLOCK) build/flow build/signoff build/checks

FORCE:

# CLOCK TREE, ROUTING AND FINISH
# Routing runs on more threads than the earlier stages. The trunk's layer
# range, the check after the via stacks at its pins and the repair on
# extracted wires use the router's own commands, from hooks in tools/.
ROUTE_CORES := 8
LAYOUT_HOOKS := TRUNK_LAYERS_TCL=$(CURDIR)/tools/trunk_layers.tcl ECO_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl \
  ROUTE_CHECK_TCL=$(CURDIR)/tools/route_check.tcl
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
.PHONY: own-checks check-scan-final check-floorplan-targets clock-skew idle-power picture cell-census power-by-kind hold-margin

signoff: $(FINAL_GDS) check-power-sources
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(ROUTE_CORES) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 || status=$$?; \
	  echo $$status > build/signoff.status
	grep -E '^ *(PASS|FAIL|OPEN|ERROR) ' build/signoff.log || true
	status=0; scripts/own_checks.sh build/checks/own || status=$$?; echo $$status > build/own_checks.status
	tail -n 1 build/signoff.log
	cat build/checks/own/summary.txt
	test "$$(cat build/signoff.status build/own_checks.status)" = "$$(printf '0\n0')"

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

# CLOCK NETWORK READ-OUT
# The clock network subtree by subtree (each clock port's root and each
# clock gate: sinks, buffers, leaves, wire, power at the workload activity,
# box of the sinks) and each leaf's area class, on the tree's database
# (placement estimate) and the final one (the flow's SPEF). CLOCK_FROM names
# another build folder to read, such as an earlier release's, with
# CLOCK_SDC its constraints; CLOCK_ACTIVITY the workload pin record of an
# idle power run on the same netlist (make idle-power); CLOCK_AREAS the reach
# group boxes of another read-out, for a layout without reach groups; and
# CLOCK_COMPARE an earlier read-out folder, whose summaries are set beside
# these stage by stage.
CLOCK_FROM := build
CLOCK_OUT := build/checks/clock_subtrees
CLOCK_STAGES := 4_cts 6_final
CLOCK_SDC := $(FUNC_SDC)
CLOCK_ACTIVITY = $(CLOCK_FROM)/checks/idle_power/workload_pins.saif
CLOCK_AREAS :=
CLOCK_COMPARE :=
CLOCK_RESULTS = $(CLOCK_FROM)/flow/results/sky130hd/$(TOP)/base
.PHONY: clock-subtrees
clock-subtrees:
	@mkdir -p $(CLOCK_OUT)
	for stage in $(CLOCK_STAGES); do \
	  spef=; [ $$stage = 6_final ] && spef=$(CLOCK_RESULTS)/6_final.spef; \
	  DATABASE=$(CLOCK_RESULTS)/$$stage.odb SPEF=$$spef SDC=$(CLOCK_SDC) LIB_FILES="$(call CELL_LIB,tt_025C_1v80) $(SRAM_LIB)" \
	    ACTIVITY=$(CLOCK_ACTIVITY) REACH_BOXES=$(CLOCK_AREAS) OUT=$(CLOCK_OUT)/$$stage \
	    $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) scripts/clock_subtrees.tcl > $(CLOCK_OUT)/$$stage.log 2>&1 \
	    || { tail -20 $(CLOCK_OUT)/$$stage.log; exit 1; }; \
	  sed -n '/^database/,/^$$/p' $(CLOCK_OUT)/$$stage.log; \
	  if [ -n "$(CLOCK_COMPARE)" ]; then \
	    python3 scripts/clock_subtrees_compare.py "$$(basename $(CLOCK_COMPARE))" $(CLOCK_COMPARE)/$$stage/summary.txt \
	      this $(CLOCK_OUT)/$$stage/summary.txt > $(CLOCK_OUT)/$$stage.compare.txt || { cat $(CLOCK_OUT)/$$stage.compare.txt; exit 1; }; \
	    cat $(CLOCK_OUT)/$$stage.compare.txt; \
	  fi; \
	done

# A probe of the tree builder: the tree built on this build's placed
# database with PROBE_OPTIONS and PROBE_BARRED cells, read by the read-out
# at this build's workload activity, in build/checks/clock_probe/PROBE. The
# default options are CTS_ARGS of flow/config.mk.
PROBE := flow_options
PROBE_FLOW_OPTIONS := $(shell sed -n '/^export CTS_ARGS = /,/[^\\]$$/p' flow/config.mk | \
  sed -e 's/^export CTS_ARGS = //' -e 's/\\$$//' -e 's/$$(CTS_TOOL_ARGS)//' | tr '\n' ' ')
PROBE_OPTIONS = $(PROBE_FLOW_OPTIONS) $(CTS_TOOL_ARGS)
PROBE_BARRED :=
PROBE_DIR = build/checks/clock_probe/$(PROBE)
.PHONY: clock-probe
clock-probe:
	@test -n "$(strip $(PROBE_FLOW_OPTIONS))" || { echo "CLOCK TREE PROBE FAIL: no CTS_ARGS read from flow/config.mk"; exit 1; }
	@mkdir -p $(PROBE_DIR)/flow/results/sky130hd/$(TOP)/base
	DATABASE=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc OUT=$(PROBE_DIR)/flow/results/sky130hd/$(TOP)/base/4_probe.odb \
	  SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIB)" FAST_LIBS="$(call CELL_LIB,ff_n40C_1v95) $(SRAM_LIB)" \
	  BARRED="$(PROBE_BARRED)" OPTIONS="$(PROBE_OPTIONS)" \
	  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) scripts/clock_tree_probe.tcl > $(PROBE_DIR)/probe.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/probe.log; exit 1; }
	$(MAKE) --no-print-directory clock-subtrees CLOCK_FROM=$(PROBE_DIR) CLOCK_STAGES=4_probe \
	  CLOCK_ACTIVITY=build/checks/idle_power/workload_pins.saif CLOCK_OUT=$(PROBE_DIR)/read-out

# Picture of the leaf clusters of the final layout over the centre column,
# the layout in grey: each leaf buffer (a dot) with the box of its sinks,
# coloured by area class
# (rest of the column yellow, reach groups white, sequencer region magenta,
# SRAM clock pins red). It takes the final stage of make clock-subtrees.
LEAF_DRAW = $$(awk -v class=$(2) '$$7 == class { printf "rectangle %d,%d %d,%d circle %d,%d %d,%d ", $$1, $$2, $$3, $$4, $$5, $$6, $$5 + 1, $$6 }' $(1))
.PHONY: leaf-picture
leaf-picture:
	rm -f $(BLOCK)/leaf_picture.log
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CLOCK_RESULTS)/6_final.def LAYOUT_WIDTH=1800 LAYOUT_LEFS="$(PLATFORM_LEFS) $(SRAM_LEF)" \
	  LAYOUT_PNG=$(BLOCK)/leaves_full.png LEAF_BOXES=$(CLOCK_OUT)/6_final/leaf_boxes.txt BOXES=$(BLOCK)/leaf_pixels.txt \
	  openroad -exit -no_splash scripts/leaf_picture.tcl > $(BLOCK)/leaf_picture.log 2>&1 || { tail -20 $(BLOCK)/leaf_picture.log; exit 1; }
	convert $(BLOCK)/leaves_full.png -background black -alpha remove -alpha off -colorspace Gray +level 0%,40% -colorspace sRGB -fill none -strokewidth 1 \
	  -stroke yellow -draw "$(call LEAF_DRAW,$(BLOCK)/leaf_pixels.txt,rest_of_column)" \
	  -stroke white -draw "$(call LEAF_DRAW,$(BLOCK)/leaf_pixels.txt,reach_groups)" \
	  -stroke magenta -draw "$(call LEAF_DRAW,$(BLOCK)/leaf_pixels.txt,sequencer_region)" \
	  -stroke red -draw "$(call LEAF_DRAW,$(BLOCK)/leaf_pixels.txt,SRAM_clock_pins)" \
	  -gravity center -crop 36%x100%+0+0 +repage -resize x900 -colors 32 PNG8:$(LEAF_PNG)
LEAF_PNG := runs/brx_clock_leaves.png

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
# Views for chip integration from the final database, in build/views;
# VIEWS_VARIANT names another variant of the flow, such as an ECO's.
# VIEWS_FROM names the flow's work folder that holds the database and the
# run-time SRAM views, so that the views of another routed run can be made
# without running the flow (make views VIEWS_FROM=/path/to/flow).
VIEWS_FROM := $(FLOW_WORK)
VIEWS_VARIANT := base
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

# The LEF of release 1.5.1 is that of release 1.5 but for its obstructions
# and the pins' antenna figures, pin by pin (the order in which the pins are
# written is free). The start's
# LEF comes from a build of its commit in build/lef_start, which runs that
# commit's whole flow (about 15 minutes).
LEF_START ?= 3984869
LEF_START_DIR := build/lef_start/$(LEF_START)
$(LEF_START_DIR)/$(TOP).lef:
	rm -rf $(LEF_START_DIR) && mkdir -p $(LEF_START_DIR)/src
	git archive $(LEF_START) | tar -x -C $(LEF_START_DIR)/src
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(MAKE) -C $(LEF_START_DIR)/src --no-print-directory build/views/$(TOP).lef > $(LEF_START_DIR)/build.log 2>&1 \
	  || { tail -20 $(LEF_START_DIR)/build.log; exit 1; }
	sha256sum < $(LEF_START_DIR)/src/build/flow/results/sky130hd/$(TOP)/base/6_final.def | cut -c1-16 > $(LEF_START_DIR)/final_def.sha
	cp $(LEF_START_DIR)/src/build/views/$(TOP).lef $@

.PHONY: check-lef
check-lef: $(HANDOFF)/$(TOP).lef $(LEF_START_DIR)/$(TOP).lef
	@echo "start $(LEF_START), final DEF $$(cat $(LEF_START_DIR)/final_def.sha)"
	python3 scripts/compare_lef.py --obstructions-free --antenna-free $(LEF_START_DIR)/$(TOP).lef $(HANDOFF)/$(TOP).lef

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

# ECO ON A ROUTED START
# A metal-only ECO patches the routed layout of an earlier build, the start,
# with its spare cells alone. None of these variables has a default:
#   START            the start's build folder, laid out as build/ is
#   START_NETLIST    its synthesized netlist (START/brx/synth/brx.v)
#   START_RESULTS    its routed results (START/flow/results/sky130hd/brx/base)
#   ECO_START_DEF    the start's final DEF (START_RESULTS/6_final.def)
#   ECO_START_SHA    the first 16 digits of that DEF's SHA-256, which must match
#   ECO_PATCH        the patch logic in Verilog, whose top module is named as
#                    the file; every other module in it is kept whole
#   ECO_PATCH_NETS   each port of the patch on the start's routed netlist
#                    ("PORT net NET", "PORT pin INSTANCE/PIN", "PORT flop REGISTER")
#   ECO_SPARE_KINDS  spare masters that the patch may use (inv_2 nor2_2 ...)
#   ECO_NAME         the ECO's flow variant and the prefix of its new nets
#   ECO_UNGATED      registers that the reference keeps out of clock gating
#                    (optional)
# make register-compare synthesizes the working RTL (build/eco/synth) and
# compares it with START_NETLIST register by register (build/eco/compare).
# make eco-layout maps the patch onto the spare kinds, binds it to the
# start's spares, routes the new wiring with the other nets held, and runs
# the final report of the flow variant ECO_NAME. eco-layout-gds,
# eco-layout-wiring, eco-layout-readings and eco-layout-hold follow it.
START :=
START_NETLIST = $(if $(START),$(START)/brx/synth/$(TOP).v)
START_RESULTS = $(if $(START),$(START)/flow/results/sky130hd/$(TOP)/base)
START_FINAL_V = $(if $(START_RESULTS),$(START_RESULTS)/6_final.v)
ECO_START_DEF = $(if $(START_RESULTS),$(START_RESULTS)/6_final.def)
ECO_START_SHA :=
ECO_PATCH :=
ECO_PATCH_NETS :=
ECO_SPARE_KINDS :=
ECO_NAME :=
ECO_UNGATED :=

ECO_BUILD := build/eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_COMPARE_DIR := $(ECO_BUILD)/compare
ECO_DIR = $(ECO_BUILD)/$(ECO_NAME)
ECO_WORK = $(ECO_DIR)/layout
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO_NAME)
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/$(TOP)/$(ECO_NAME)
ECO_REPORTS = $(FLOW_WORK)/reports/sky130hd/$(TOP)/$(ECO_NAME)
ECO_LEFS = $(PLATFORM_LEFS) $(SRAM_LEF)
ECO_FLOW = $(ROUTE_FLOW) FLOW_VARIANT=$(ECO_NAME)

# A variable that a step needs and that is not set stops the step
need = $(foreach name,$(1),$(if $(strip $($(name))),,$(error $(name) is not set, see ECO ON A ROUTED START in the Makefile)))

.PHONY: register-compare eco-patch eco-layout eco-layout-gds eco-layout-wiring eco-layout-readings eco-layout-hold

# REFERENCE NETLIST
# The working RTL by the base synthesis script, with the registers of
# ECO_UNGATED kept out of clock gating
$(ECO_SYNTH)/inputs.sha: FORCE macro-views design.json $(RTL) $(ECO_SYNTH_SCRIPT) $(SYNTH_SCRIPT) $(FUNC_SDC) \
    constraints/brx_common.sdc tools/tools.mk $(SRAM_LIB)
	$(call stamp,$(SYNTH_VERSION) ungated $(ECO_UNGATED))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/stages
	$(SYNTH_EXE) $(ECO_SYNTH_SCRIPT) $(ECO_SYNTH) $(FUNC_SDC) $(SRAM_LIB) $(TOP) "$(ECO_UNGATED)" $(RTL) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH)/synth.log; exit 1; }
	tools/check_logs.sh synth $(ECO_SYNTH)/synth.log
	grep -h "FLOW-040\|SEQ-011" $(ECO_SYNTH)/synth.log
	touch $@

# REGISTER COMPARISON
# The reference against the start's synthesized netlist, register by
# register, with the registers that only the reference has cut out. Exit 1
# of the checker, not equivalent, is the expected answer; its report lists
# the registers that differ, and the plan step rebuilds their cones on the
# start's routed nets (compare.txt, patch.tcl). Registers whose clocking
# changed are listed in clocks.txt, and the plan stops where one of them is
# changed or new.
ECO_COMPARE_LIBS = $(SLOW_LIB) $(realpath $(SRAM_LIB))

$(ECO_BUILD)/compare.sha: FORCE $(ECO_SYNTH)/$(TOP).v $(START_NETLIST) $(START_FINAL_V) scripts/eco_cones.py \
    $(ECO_COMPARE_JOB) tools/tools.mk
	$(call need,START_NETLIST START_FINAL_V)
	$(call stamp,$(EQUIV_VERSION) $(START_NETLIST) $(START_FINAL_V))

$(ECO_COMPARE_DIR)/patch.tcl: $(ECO_BUILD)/compare.sha
	rm -rf $(ECO_COMPARE_DIR)
	python3 scripts/eco_cones.py cut $(START_NETLIST) $(ECO_SYNTH)/$(TOP).v $(ECO_COMPARE_DIR) $(SLOW_LIB) $(SRAM_LIB)
	cd $$(realpath $(ECO_COMPARE_DIR)) && { status=0; { $(ECO_COMPARE); } > compare.log 2>&1 || status=$$?; \
	  test $$status -le 1 || { tail -20 compare.log; echo "register comparison: exit $$status"; exit 1; }; }
	grep -h 'Verdict' $(ECO_COMPARE_DIR)/compare.log
	python3 scripts/eco_cones.py plan $(START_NETLIST) $(ECO_SYNTH)/$(TOP).v $(START_FINAL_V) $(ECO_COMPARE_DIR) \
	  $(SLOW_LIB) $(SRAM_LIB)

register-compare: $(ECO_COMPARE_DIR)/patch.tcl
	tail -n 1 $(ECO_COMPARE_DIR)/clocks.txt

# PATCH ON THE SPARE KINDS
ECO_MAP_SCRIPT := tools/eco_map.tcl
ECO_PATCH_TOP = $(basename $(notdir $(ECO_PATCH)))

$(ECO_DIR)/patch.sha: FORCE $(ECO_PATCH) $(ECO_MAP_SCRIPT) tools/tools.mk
	$(call need,ECO_NAME ECO_PATCH ECO_SPARE_KINDS)
	$(call stamp,$(SYNTH_VERSION) $(ECO_PATCH_TOP) $(ECO_SPARE_KINDS))

$(ECO_DIR)/patch.v: $(ECO_DIR)/patch.sha
	$(SYNTH_EXE) $(ECO_MAP_SCRIPT) $(ECO_PATCH) $(ECO_PATCH_TOP) $@ $(addprefix sky130_fd_sc_hd__,$(ECO_SPARE_KINDS)) \
	  > $(ECO_DIR)/map.log 2>&1 || { tail -20 $(ECO_DIR)/map.log; exit 1; }
	sed -n '/^=== $(ECO_PATCH_TOP) ===/,/Chip area/p' $(ECO_DIR)/map.log

eco-patch: $(ECO_DIR)/patch.v

# THE ECO ON THE ROUTED START
# flow/eco_layout.sh binds the patch to spares (scripts/eco_bind.py), trims
# the stubs of pins that leave their nets and splices the new wiring
# (scripts/eco_wiring.py), routes with the other nets held
# (flow/eco_route.tcl), and repeats with shorter reaches for nets over the
# slew target. Its layout becomes the fill step's database of the flow
# variant ECO_NAME, whose final report and GDS steps follow.
$(ECO_DIR)/layout.sha: FORCE macro-views $(ECO_DIR)/patch.v $(ECO_PATCH_NETS) $(ECO_COMPARE_DIR)/patch.tcl \
    $(ECO_START_DEF) $(START_RESULTS)/6_1_fill.sdc $(START_RESULTS)/reserved_met4_tracks.txt flow/config.mk \
    scripts/eco_bind.py scripts/eco_wiring.py flow/eco_layout.sh flow/eco_route.tcl flow/eco_database.tcl flow/eco_slew.tcl \
    $(SRAM_LEF) $(SRAM_LIB)
	$(call need,ECO_NAME ECO_PATCH_NETS ECO_START_DEF ECO_START_SHA)
	$(call stamp,$(ECO_NAME) $(ECO_START_SHA) $(PNR_VERSION) ROUTE_CORES=$(ROUTE_CORES))

$(ECO_DIR)/layout.done: $(ECO_DIR)/layout.sha
	test "$(ECO_NAME)" != base || { echo "ECO_NAME base is the flow's own variant"; exit 1; }
	test "$$(sha256sum < $(ECO_START_DEF) | cut -c1-16)" = "$(ECO_START_SHA)" \
	  || { echo "$(ECO_START_DEF) is not the start (final DEF $(ECO_START_SHA))"; exit 1; }
	rm -rf $@ $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(ECO_NAME)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	PNR_EXE=$(PNR_EXE) THREADS=$(ROUTE_CORES) RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	  flow/eco_layout.sh $(ECO_NAME) $(ECO_WORK) $(ECO_DIR)/patch.v $(ECO_PATCH_NETS) $(ECO_START_DEF) \
	  $(START_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.odb $(SLOW_LIB) $(SRAM_LIB) $(ECO_LEFS)
	python3 scripts/eco_wiring.py check $(ECO_START_DEF) $(ECO_WORK)/eco.def $(ECO_WORK)/changes.txt $(ECO_WORK)/wiring.txt \
	  $(ECO_LEFS) || true
	cp $(START_RESULTS)/6_1_fill.sdc $(START_RESULTS)/reserved_met4_tracks.txt $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report > $(ECO_DIR)/final.log 2>&1 || { tail -40 $(ECO_DIR)/final.log; exit 1; }
	tools/check_logs.sh flow $(ECO_LOGS) 6_report
	echo "final DEF $$(sha256sum < $(ECO_RESULTS)/6_final.def | cut -c1-16)"
	touch $@

eco-layout: $(ECO_DIR)/layout.done

$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/layout.done
	$(ECO_FLOW) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -40 $(ECO_DIR)/gds.log; exit 1; }
	test -s $@

eco-layout-gds: $(ECO_RESULTS)/6_final.gds

# The ECO's wiring against the start: layers whose shapes changed, nets
# rerouted, start wiring kept on nets that gained a pin, and every new
# connection joined to its driver through met1 to met3
eco-layout-wiring: $(ECO_DIR)/layout.done
	python3 scripts/eco_wiring.py check $(ECO_START_DEF) $(ECO_WORK)/eco.def $(ECO_WORK)/changes.txt $(ECO_WORK)/wiring.txt \
	  $(ECO_LEFS)

# READINGS BEFORE AND AFTER THE ECO
# The spread and clock pin slews of each clock, and the branches that the
# new flops joined (clock leaf, reset and scan enable), at typical on the
# kit's nominal RC of the start and of the ECO layout. The hold at the scan
# inputs of the chain splice is read at ff in shift on the min RC.
ECO_READINGS = $(ECO_DIR)/readings
ECO_READING_NETS = $(shell sed -n 's/.*, clock \([^,]*\), reset \([^,]*\), scan enable \([^ ]*\) .*/\1 \2 \3/p' \
  $(ECO_WORK)/bind.txt | tr ' ' '\n' | sort -u)
ECO_EXTRACT = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) scripts/views_spef.tcl

eco-layout-readings: $(ECO_DIR)/layout.done
	@mkdir -p $(ECO_READINGS)
	DATABASE=$(START_RESULTS)/6_final.odb LAYER_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RULES=$(call RC_RULES,nom) \
	  OUTPUT=$(ECO_READINGS)/start_nom.spef $(ECO_EXTRACT) > $(ECO_READINGS)/start_nom.log 2>&1 \
	  || { tail -20 $(ECO_READINGS)/start_nom.log; exit 1; }
	DATABASE=$(ECO_RESULTS)/6_final.odb LAYER_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RULES=$(call RC_RULES,nom) \
	  OUTPUT=$(ECO_READINGS)/eco_nom.spef $(ECO_EXTRACT) > $(ECO_READINGS)/eco_nom.log 2>&1 \
	  || { tail -20 $(ECO_READINGS)/eco_nom.log; exit 1; }
	for layout in start eco; do \
	  database=$$(test $$layout = start && echo $(START_RESULTS) || echo $(ECO_RESULTS))/6_final.odb; \
	  LIB_FILES="$(call CELL_LIB,tt_025C_1v80) $(SRAM_LIB)" DATABASE=$$database SDC=$(FUNC_SDC) CORNER=tt_025C_1v80 \
	    SPEF=$(ECO_READINGS)/$${layout}_nom.spef NETS="$(ECO_READING_NETS)" REPORT=$(ECO_READINGS)/$$layout.txt \
	    $(PNR_EXE) -exit -no_splash scripts/eco_readings.tcl > $(ECO_READINGS)/$$layout.log 2>&1 \
	    || { tail -20 $(ECO_READINGS)/$$layout.log; exit 1; }; \
	  echo "$$layout:"; cat $(ECO_READINGS)/$$layout.txt; \
	done

eco-layout-hold: $(ECO_DIR)/layout.done
	@mkdir -p $(ECO_READINGS)
	DATABASE=$(ECO_RESULTS)/6_final.odb LAYER_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RULES=$(call RC_RULES,min) \
	  OUTPUT=$(ECO_READINGS)/eco_min.spef $(ECO_EXTRACT) > $(ECO_READINGS)/eco_min.log 2>&1 \
	  || { tail -20 $(ECO_READINGS)/eco_min.log; exit 1; }
	LIB_FILES="$(call CELL_LIB,ff_n40C_1v95) $(SRAM_LIB)" DATABASE=$(ECO_RESULTS)/6_final.odb SDC=constraints/brx_shift.sdc \
	  SPEF=$(ECO_READINGS)/eco_min.spef BIND=$(ECO_WORK)/bind.txt \
	  $(PNR_EXE) -exit -no_splash scripts/eco_splice_hold.tcl > $(ECO_READINGS)/splice_hold.log 2>&1 \
	  || { tail -20 $(ECO_READINGS)/splice_hold.log; exit 1; }
	grep '^hold ' $(ECO_READINGS)/splice_hold.log
