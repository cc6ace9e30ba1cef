# Tool commands and kit files

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# commands
SYNTH         := gatesyn
PNR_THREADS   ?= 4
PNR           := laypnr -exit -no_splash -threads $(PNR_THREADS)
SIM           := poppy sim
SIM_SEED      ?= 1
# the four-state simulator's closing lines, which follow the bench's last line
SIM_TRAILER   := ^poppy: warning: [0-9]+ more like
SIM_THREADS   ?= 4
VERILATOR     := verilator
EQUIV         := $(TOOLS_DIR)/equiv.sh
OPENROAD      := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(PNR_THREADS)
KLAYOUT       := klayout

# The top's detailed route keeps starting anew on a time budget while that gains, where a route of the router's own
# rounds stops with markers left at the ports' core bus edges.
FLOW_ROUTE_OPTIONS_afwd_top := -droute_time_limit 1800

# layout hooks: scripts that hold the router's own commands, which the layout scripts source by FLOW_HOOKS
FLOW_HOOKS    := $(TOOLS_DIR)/hooks

# kit views
FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR   := $(KIT_DIR)/lef
KIT_VTS       ?= RVT LVT SLVT

# slow corner, one set of files a threshold flavour, the first flavour first
KIT_SLOW_LIBS := $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS    := $(KIT_LIB_DIR)/fakeram7_128x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
MACRO_LEFS    := $(KIT_LEF_DIR)/fakeram7_128x64.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
KIT_LEFS      := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# synthesis settings
SYNTH_LIBS         ?= $(KIT_SLOW_LIBS) $(MACRO_LIBS)
SYNTH_LEFS         ?= $(KIT_LEFS) $(MACRO_LEFS)
SYNTH_RC_FILE      ?= $(KIT_DIR)/setRC.tcl
SYNTH_THREADS      ?= 4
SYNTH_CLOCK_GATE   ?= ICGx1_ASAP7_75t_R
SYNTH_KEEP_MODULES ?= all

# Flops are mapped to DFFHQN so that layout can swap them for SDFH. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have
# no scan twin, and the scan flops themselves must not be used as enable muxes.
SYNTH_DONT_USE     ?= *DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *SDFH* *SDFL*

EQUIV_THREADS      ?= 4
EQUIV_BUDGET_SECONDS ?= 600
EQUIV_RESET        ?=
EQUIV_RESET_CYCLES ?= 8

# Synthesize one level into build/LEVEL/synth (synth.v, cells.txt, results.txt, hints).
# $(call synthesize,LEVEL,TOP,FILE_LIST,SDC,BLACKBOXES)
define synthesize
	@mkdir -p build/$(1)/synth
	@echo "synthesis: $(2) from $(3) into build/$(1)/synth"
	@TOP=$(2) FILES=$(3) SDC=$(4) BLACKBOX="$(5)" OUT=build/$(1)/synth \
	  LIBS="$(SYNTH_LIBS)" LEFS="$(SYNTH_LEFS)" RC_FILE="$(SYNTH_RC_FILE)" DONT_USE="$(SYNTH_DONT_USE)" \
	  CLOCK_GATE="$(SYNTH_CLOCK_GATE)" KEEP_MODULES="$(SYNTH_KEEP_MODULES)" THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) $(TOOLS_DIR)/synth.tcl > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 build/$(1)/synth/synth.log; echo "synthesis: $(2) failed"; exit 1; }
	@grep -E 'FLOW-040|ERROR' build/$(1)/synth/synth.log
endef

# Prove build/LEVEL/NETLIST equal to the RTL of the file list. The removed outputs are taken off the reference and
# off a copy of the netlist. HINTS and WORK are folders below build/LEVEL (synth/hints and equiv by default).
# SOURCE_NETLIST, below build/LEVEL too, names the synthesized netlist that a layout started from. The layout is then
# first compared with it register by register, and a difference there ends the check with exit 1.
# EQUIV_RESET, empty by default, names the active levels of the resets (core_rst_n: 0), held for EQUIV_RESET_CYCLES
# ticks. A named reset narrows the proof to the states that follow it.
# $(call equivalence,LEVEL,TOP,FILE_LIST,CLOCKS,BLACKBOXES,CONSTANTS,NETLIST,REMOVED_OUTPUTS,HINTS,WORK,SOURCE_NETLIST)
define equivalence
	@TOP=$(2) FILES=$(3) CLOCKS="$(4)" BLACKBOX="$(5)" CONSTANTS="$(6)" NETLIST=$(or $(7),synth/synth.v) \
	  REMOVE_PORTS="$(8)" HINTS=$(9) WORK=$(or $(10),equiv) SOURCE=$(11) RESET="$(EQUIV_RESET)" \
	  RESET_CYCLES=$(EQUIV_RESET_CYCLES) BUDGET_SECONDS=$(EQUIV_BUDGET_SECONDS) LEVEL_DIR=build/$(1) \
	  LIBS="$(SYNTH_LIBS)" THREADS=$(EQUIV_THREADS) $(EQUIV)
endef

# Build and run a testbench in Verilator and in the simulator. Each run must end with a line PASS.
# $(call run_bench,OUT_DIR,TOP,FILE_LIST)
define run_bench
	@mkdir -p $(1)
	@echo "bench: $(2) in Verilator"
	@$(VERILATOR) --binary --timing -j $(SIM_THREADS) -f $(3) --top-module $(2) --Mdir $(1)/verilator \
	  -o $(2) > $(1)/verilator_build.log 2>&1 || { tail -20 $(1)/verilator_build.log; exit 1; }
	@$(1)/verilator/$(2) > $(1)/verilator.log 2>&1 && grep -qx PASS $(1)/verilator.log \
	  || { tail -20 $(1)/verilator.log; echo "bench: $(2) failed in Verilator"; exit 1; }
	@echo "bench: $(2) in the simulator"
	@$(SIM) -f $(3) --top $(2) --seed $(SIM_SEED) > $(1)/sim.log 2>&1 && grep -qx PASS $(1)/sim.log \
	  || { tail -20 $(1)/sim.log; echo "bench: $(2) failed in the simulator"; exit 1; }
	@echo "bench: $(2) passed"
endef
