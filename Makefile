# Astern-FWD build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

# The layout scripts find the kit through the environment, so a shell without it still builds.
export FLOW_HOME

BUILD := build

# sources
PKG_RTL     := rtl/afwd_pkg.sv
COMMON_RTL  := $(sort $(wildcard rtl/common/*.sv))
MEM_RTL     := $(sort $(wildcard rtl/mem/*.sv))
PORT_RTL    := $(sort $(wildcard rtl/port/*.sv))
TOP_RTL     := $(sort $(wildcard rtl/top/*.sv))
MODEL_RTL   := $(sort $(wildcard rtl/macros/*.sv))
PORT_SOURCES := $(PKG_RTL) $(COMMON_RTL) $(PORT_RTL)
TOP_SOURCES  := $(PKG_RTL) $(COMMON_RTL) $(MEM_RTL) $(PORT_RTL) $(TOP_RTL)

.PHONY: help
help:
	@echo "make lint          lint both levels"
	@echo "make bench         both benches in Verilator and in the four-state simulator"
	@echo "make bench-timing  wake-up and relay figures from the system bench with port probes, on RTL"
	@echo "make bench-timing-gates   wake-up and relay figures in a gate-level simulation of the final netlists"
	@echo "make bench-timing-bad, make bench-timing-gates-bad   each timing check on a design with extra register stages"
	@echo "make model         protocol models (outside CI)"
	@echo "make synth         synthesis of both levels, cells per unit"
	@echo "make place         floorplan, grid, scan and placement of both levels"
	@echo "make early         sign-off's early checks on both levels"
	@echo "make ci            what CI runs"
	@echo "make signoff       both levels from a clean checkout to GDS, their sign-off and every own check"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make handoff-check the hand-off constraints read back against the working ones, each level, mode and corner"
	@echo "make own-checks    flat timing, clock insertion, SLVT share, utilization, channels and IR over both levels"
	@echo "make scan-flush    a pattern through every scan chain of both levels"
	@echo "make x-after-reset the four-state check of the control outputs after reset"
	@echo "make idle-power-port, make idle-power-top   idle against full-load standard-cell power"

# file lists, written from the tree
$(BUILD)/lists/port.f: $(PORT_SOURCES) | $(BUILD)/lists
	@printf '%s\n' $(PORT_SOURCES) > $@
$(BUILD)/lists/top.f: $(TOP_SOURCES) | $(BUILD)/lists
	@printf '%s\n' $(TOP_SOURCES) > $@
$(BUILD)/lists/top_box.f: $(TOP_SOURCES) | $(BUILD)/lists
	@printf '%s\n' $(filter-out $(PORT_RTL),$(TOP_SOURCES)) rtl/port/afwd_port.sv > $@
$(BUILD)/lists:
	@mkdir -p $@

# lint
.PHONY: lint
lint: $(BUILD)/lists/top.f
	@echo "lint: afwd_top with every partition"
	@$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps $(MODEL_RTL) $(TOP_SOURCES) --top-module afwd_top

# synthesis, one level at a time; the top keeps the port partitions as instances
export SDC_DIR := /opt/signoff

$(BUILD)/afwd_port/synth/synth.v: $(BUILD)/lists/port.f constraints/afwd_port.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,afwd_port,afwd_port,$(BUILD)/lists/port.f,constraints/afwd_port.func.sdc,)

# The top is timed against the placed port's slow view, read last among the libraries. The addition is private, so
# that the port's own synthesis, built on the way from an empty build, does not inherit it.
$(BUILD)/afwd_top/synth/synth.v: private SYNTH_LIBS += $(BUILD)/afwd_port/abstract/afwd_port_slow.lib
$(BUILD)/afwd_top/synth/synth.v: $(BUILD)/lists/top_box.f constraints/afwd_top.func.sdc tools/synth.tcl tools/tools.mk \
  $(BUILD)/afwd_port/abstract/afwd_port_slow.lib
	$(call synthesize,afwd_top,afwd_top,$(BUILD)/lists/top_box.f,constraints/afwd_top.func.sdc,afwd_port)

.PHONY: synth
synth: $(BUILD)/afwd_port/synth/synth.v $(BUILD)/afwd_top/synth/synth.v
	@scripts/cell_report.sh $(BUILD)/afwd_port/synth/cells.txt 25000
	@scripts/cell_report.sh $(BUILD)/afwd_top/synth/cells.txt 20000

# protocol models
.PHONY: model
model:
	@$(MAKE) -C model

include tb/bench.mk
include tb/own_sim.mk
include flow/flow.mk
include flow/checks.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/signoff.mk

# placement of both levels, its checks and pictures, and the README's small picture
.PHONY: place
place: flow-place floorplan-check flow-pictures runs/afwd_top_small.png

runs/afwd_top_small.png: runs/afwd_top_placed.png
	@FLOW_LEVEL=afwd_top FLOW_PICTURE_DEF=$(FLOW_ROOT)/afwd_top/place/afwd_top.def FLOW_PICTURE=$@ \
	  FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) FLOW_PICTURE_WIDTH=560 $(OPENROAD) flow/picture.tcl > $(FLOW_ROOT)/afwd_top/place/small_picture.log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/afwd_top/place/small_picture.log; exit 1; }

# sign-off's early checks on each placed level
SIGNOFF_JOBS ?= 6
.PHONY: early early-port early-top early-top-synth
early: early-port early-top
early-port: flow-afwd_port
	signoff run signoff/afwd_port.toml --early $(BUILD)/afwd_port/place/afwd_port.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_port
early-top: flow-afwd_top
	signoff run signoff/afwd_top.toml --early $(BUILD)/afwd_top/place/afwd_top.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_top

# CI places only the port; the top's early checks read its synthesized netlist.
early-top-synth: $(BUILD)/afwd_top/synth/synth.v
	signoff run signoff/afwd_top.toml --early $(BUILD)/afwd_top/synth/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_top_synth

# the sign-off command on one level, built to GDS first, the port before the top, whose level check reads the port's run
# make signoff (scripts/signoff.mk) runs both with every own check. The top's run took 2 hours 46 minutes at 11 jobs in run 24.
# SIGNOFF_RECORD=--record writes the runs' figures into runs/signoff.csv, after a change that moves them.
# SIGNOFF_RELEASE=--release judges both levels with the release bars in the same run, which adds the check of the
# figures against runs/signoff.csv and leaves nothing open; the top's run is too long to repeat for a release.
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_PORT_RUN = signoff run signoff/afwd_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
  --out $(BUILD)/signoff/afwd_port
SIGNOFF_TOP_RUN = signoff run signoff/afwd_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
  --out $(BUILD)/signoff/afwd_top

.PHONY: signoff-port signoff-top
signoff-port: flow-afwd_port-final
	$(SIGNOFF_PORT_RUN)
signoff-top: signoff-port flow-afwd_top-final
	$(SIGNOFF_TOP_RUN)

# hand-off views of both levels
# handoff-views only copies and writes, so HANDOFF_ROOT can name another build folder of the same shape.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_ROOT ?= $(BUILD)
HANDOFF_REFERENCE ?= $(BUILD)/handoff_reference
HANDOFF_LEVELS := afwd_port afwd_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_PYTHON ?= python3

.PHONY: handoff handoff-views
handoff: flow-afwd_port-views flow-afwd_top-views
	@$(MAKE) --no-print-directory handoff-views

# The constraints of each mode are written once for each corner, since the port budgets count from the clock
# arrival there.
handoff-views: SHELL := /bin/bash
handoff-views:
	@for level in $(HANDOFF_LEVELS); do \
	  final=$(HANDOFF_ROOT)/$$level/final; views=$(HANDOFF_ROOT)/$$level/abstract; out=$(HANDOFF)/$$level; \
	  echo "handoff: $$level from $$final and $$views"; \
	  for file in $$final/final.gds $$final/final.def $$final/$$level.v $$final/$$level.spef $$views/$$level.lef \
	    $$views/$${level}_{,shift_}{slow,typical,fast}.lib; do \
	    [ -f $$file ] || { echo "handoff: FAIL, $$file is missing"; exit 1; }; \
	  done; \
	  rm -rf $$out; mkdir -p $$out $(HANDOFF_REFERENCE); \
	  cp $$final/final.gds $$out/$$level.gds; \
	  cp $$final/final.def $$out/$$level.def; \
	  cp $$final/$$level.v $$final/$$level.spef $$views/$$level.lef $$views/$${level}_{,shift_}{slow,typical,fast}.lib $$out/; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    name=$$level.$$mode.$$corner; log=$(HANDOFF_REFERENCE)/$$name.log; \
	    FLOW_LEVEL=$$level FLOW_BUILD=$(HANDOFF_ROOT)/$$level FLOW_CORNER=$$corner FLOW_MODE=$$mode \
	      FLOW_PORT_VIEWS=$(HANDOFF_ROOT)/afwd_port/abstract HANDOFF_SDC=$$out/$$name.sdc \
	      HANDOFF_REFERENCE=$(HANDOFF_REFERENCE)/$$name.reference $(PNR) scripts/handoff_sdc.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "handoff: FAIL, the constraints of $$name were not written"; exit 1; }; \
	    grep '^handoff_sdc: working' $$log | sed "s/^handoff_sdc:/handoff: $$name,/"; \
	  done; done; \
	done
	@$(HANDOFF_PYTHON) scripts/handoff_readme.py $(HANDOFF)
	@ls -l $(HANDOFF)/*

# what CI runs at every landing: the function checks of both levels beside the port's flow and its checks
# Give the top's function checks more jobs, since its mutants run long after the port's checks end. At 9 jobs CI
# kept about 10 of the 15 cores busy.
CI_TOP_JOBS ?= 12
.PHONY: ci ci-port-function ci-top-function ci-flow
ci-port-function:
	signoff run signoff/afwd_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_port
ci-top-function:
	signoff run signoff/afwd_top.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) --out $(BUILD)/signoff/ci_top
ci-flow:
	$(MAKE) x-after-reset x-after-reset-bad
	$(MAKE) flow-check-port floorplan-check-bad equiv-port equiv-port-bad early-port
	$(MAKE) flow-check-bad early-top-synth

ci:
	$(MAKE) -j 3 ci-port-function ci-top-function ci-flow
