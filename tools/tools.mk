# Tools that run each step; see tools/README.rst.

# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and scripts, and runs the stock flow
# on the netlist of gatesyn in place of the flow's own synthesis.
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PNR_EXE := $(shell command -v laypnr)
export SYNTH_NETLIST_FILES := $(abspath $(TOOLS_DIR)/../build/brx/synth/brx.v)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR_CHECK_SCRIPT := tools/check_layout.tcl
PNR_TIME_SCRIPT := tools/time_netlist.tcl
export OPENROAD_EXE := $(PNR_EXE)

# Options of laypnr's own for the flow's steps. The tree aims at a 0.21 ns
# slew at the register clock pins (ss). At 0.235 ns it filled the buf_4
# leaves to 0.222 ns, which sign-off read as 145 ps at typical; at 0.22 ns
# all but 24 of 679 register leaves stayed under the 0.2 ns that the flow
# then holds them to, but with the tree of release 1.5.1 (inverters above
# the leaves) 202 of 692 leaves read over it and took buf_6 (12.67 mW of
# clock network after the tree); at 0.21 ns 39 of 746 did (12.46 mW), at
# 0.20 ns 23 of 773 (12.56 mW, more leaves). Setup repair changes only the cells of failing paths:
# without -few_cells it resized 7,900 cells on a layout with 54 failing
# endpoints. No repair moves cells: its moves off sagging rails ignore the
# column's edges and took a repair buffer into a channel after the tree.
export CTS_TOOL_ARGS := -max_slew 0.21
export SETUP_REPAIR_OPTIONS := -few_cells -skip_cell_moves
export HOLD_REPAIR_OPTIONS := -skip_cell_moves

# EQUIVALENCE
# The job runs in build/brx/eqcheck, on a copy of the netlist without scan outputs
EQUIV_EXE := eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV_DIR := build/brx/eqcheck
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_NETLIST_COPY := tools/equiv_netlist.tcl
EQUIV_REF := gatesyn ref --threads 4

TOOL_EXES := gatesyn laypnr eqcheck

# ECO
# The ECO's synthesis is the base script with the named registers kept out
# of clock gating. Two synthesized netlists are compared register by
# register, with the new registers cut out, by the job in eco_compare.yaml;
# exit 1 (not equivalent) is the expected answer, and report.json lists every
# point that differs.
ECO_SYNTH_SCRIPT := tools/eco_synth.tcl
ECO_COMPARE_JOB := tools/eco_compare.yaml
ECO_COMPARE = sed -e 's|@SLOW_LIB@|$(word 1,$(ECO_COMPARE_LIBS))|' -e 's|@SRAM_LIB@|$(word 2,$(ECO_COMPARE_LIBS))|' \
  -e 's|@TOP@|$(TOP)|g' $(CURDIR)/$(ECO_COMPARE_JOB) > job.yaml && $(EQUIV_EXE) --config job.yaml
