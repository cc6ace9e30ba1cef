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
	@echo "make model         protocol models (outside CI)"
	@echo "make synth         synthesis of both levels, cells per unit"
	@echo "make place         floorplan, grid, scan and placement of both levels"
	@echo "make early         sign-off's early checks on both levels"
	@echo "make ci            what CI runs"
	@echo "make signoff       both levels from a clean checkout to GDS, and their sign-off, the port first"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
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

# The top is timed against the placed port's slow view, read last among the libraries.
$(BUILD)/afwd_top/synth/synth.v: SYNTH_LIBS += $(BUILD)/afwd_port/abstract/afwd_port_slow.lib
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

# the sign-off: each level is built to GDS and judged, the port first, since the top needs the port's passing run
.PHONY: signoff signoff-port signoff-top
signoff: signoff-top
signoff-port: flow-afwd_port-final
	signoff run signoff/afwd_port.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/afwd_port
signoff-top: signoff-port flow-afwd_top-final
	signoff run signoff/afwd_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/afwd_top

# hand-off views of both levels
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: flow-afwd_port-views flow-afwd_top-views
	@mkdir -p $(HANDOFF)/afwd_port $(HANDOFF)/afwd_top
	@for level in afwd_port afwd_top; do \
	  cp $(BUILD)/$$level/final/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final/final.def $(HANDOFF)/$$level/$$level.def; \
	  cp $(BUILD)/$$level/final/$$level.v $(HANDOFF)/$$level/$$level.v; \
	  if [ -f $(BUILD)/$$level/final/$$level.spef ]; then cp $(BUILD)/$$level/final/$$level.spef $(HANDOFF)/$$level/; \
	  else echo "handoff: $$level has no extracted parasitics (its routing has shorts)"; fi; \
	  cp $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$$level*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
	@ls $(HANDOFF)/*

# what CI runs at every landing: the function checks of both levels beside the port's flow and its checks
# equiv-port-bad stays out: on the port of run 8 the equivalence check gives no answer on the swapped copy within its
# budget, which fails that target (a listed miss in the README).
.PHONY: ci ci-port-function ci-top-function ci-flow
ci-port-function:
	signoff run signoff/afwd_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_port
ci-top-function:
	signoff run signoff/afwd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top
ci-flow:
	$(MAKE) x-after-reset x-after-reset-bad
	$(MAKE) flow-check-port floorplan-check-bad equiv-port early-port
	$(MAKE) flow-check-bad early-top-synth

ci:
	$(MAKE) -j 3 ci-port-function ci-top-function ci-flow
