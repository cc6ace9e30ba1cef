# Layout stages through placement

FLOW_ROOT ?= build
FLOW_LEVELS := afwd_port afwd_top
FLOW_STAGES := floorplan scan_swap pdn pins place

comma := ,

# The top reads the routed port's views.
FLOW_PORT_VIEWS := $(FLOW_ROOT)/afwd_port/abstract
FLOW_PORT_ABSTRACT_FROM ?= final

# Both levels run at the fixed thread count of PNR_THREADS (4), since the router and the placer repeat exactly only
# at the same count.

# stage order
flow_previous_scan_swap := floorplan
flow_previous_pdn := scan_swap
flow_previous_pins := pdn
flow_previous_place := pins

# inputs of each stage besides the database before it
flow_inputs_floorplan = flow/floorplan.tcl flow/floorplan_$(subst afwd_,,$(1)).tcl \
  $(if $(filter afwd_top,$(1)),flow/macros_top.tcl) \
  $(FLOW_ROOT)/$(1)/synth/synth.v
flow_inputs_scan_swap = flow/scan_swap.tcl
flow_inputs_pdn = flow/pdn.tcl $(if $(filter afwd_top,$(1)),flow/pdn_top.tcl)
flow_inputs_pins = flow/pins.tcl constraints/$(1).func.sdc $(if $(filter afwd_top,$(1)),flow/pins_top.tcl)
flow_inputs_place = flow/place.tcl flow/scan_stitch.tcl constraints/$(1).func.sdc \
  $(if $(filter afwd_top,$(1)),flow/clock_gates_top.tcl)
flow_inputs_abstract = flow/abstract.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc \
  $(if $(filter final,$(if $(filter afwd_port,$(1)),$(FLOW_PORT_ABSTRACT_FROM),final)),$(FLOW_ROOT)/$(1)/final/$(1).spef)
flow_views_afwd_top := $(FLOW_PORT_VIEWS)/afwd_port.lef $(FLOW_PORT_VIEWS)/afwd_port_slow.lib \
  $(FLOW_PORT_VIEWS)/afwd_port_typical.lib $(FLOW_PORT_VIEWS)/afwd_port_fast.lib

# corners of the stages that run once for each, the slow one first
flow_corners_abstract := SS TT FF
flow_modes_abstract := func shift

# what each stage writes
flow_output = $(FLOW_ROOT)/$(1)/$(2)/$(1)$(if $(filter abstract,$(2)),_slow.lib,.odb)

# run one stage script on one level
# $(call flow_run,LEVEL,STAGE)
define flow_run
	@echo "flow: $(1) $(2)"
	@mkdir -p $(FLOW_ROOT)/$(1)/$(2)
	@start=$$(date +%s); \
	for corner in $(or $(flow_corners_$(2)),SS); do for mode in $(or $(flow_modes_$(2)),func); do \
	  log=$(FLOW_ROOT)/$(1)/$(2)/$(2)$(if $(flow_corners_$(2)),_CORNER)$(if $(flow_modes_$(2)),_MODE).log; \
	  log=$${log/CORNER/$$corner}; log=$${log/MODE/$$mode}; \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_ROOT)/$(1) FLOW_NETLIST=$(FLOW_ROOT)/$(1)/synth/synth.v FLOW_CORNER=$$corner \
	    FLOW_MODE=$$mode \
	    FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) FLOW_PORT_REPORTS=$(FLOW_ROOT)/afwd_port/reports \
	    FLOW_ABSTRACT_FROM=$(FLOW_PORT_ABSTRACT_FROM) \
	    FLOW_ROUTE_OPTIONS="$(FLOW_ROUTE_OPTIONS_$(1))" FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(PNR) flow/$(2).tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "flow: $(1) $(2) failed"; exit 1; }; \
	done; done; \
	echo "flow: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# A stage runs again only when the content of its inputs changes. Its stamp holds their hashes and is rewritten
# only when they differ.
# $(call flow_stage,LEVEL,STAGE,DATABASE_BEFORE)
define flow_stage
$(FLOW_ROOT)/$(1)/$(2)/inputs.sha256: flow-force $(3) flow/kit.tcl $(call flow_inputs_$(2),$(1)) \
  $(flow_views_$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call flow_output,$(1),$(2)): $(FLOW_ROOT)/$(1)/$(2)/inputs.sha256
	$$(call flow_run,$(1),$(2))
endef

$(foreach level,$(FLOW_LEVELS), \
  $(eval $(call flow_stage,$(level),floorplan,)) \
  $(foreach stage,$(filter-out floorplan,$(FLOW_STAGES)), \
    $(eval $(call flow_stage,$(level),$(stage),$(call flow_output,$(level),$(flow_previous_$(stage)))))))

# port views for the top, and the top's own views for the chip
$(eval $(call flow_stage,afwd_port,abstract,$(call flow_output,afwd_port,$(FLOW_PORT_ABSTRACT_FROM))))
$(eval $(call flow_stage,afwd_top,abstract,$(call flow_output,afwd_top,final)))
$(FLOW_PORT_VIEWS)/afwd_port.lef $(FLOW_PORT_VIEWS)/afwd_port_typical.lib $(FLOW_PORT_VIEWS)/afwd_port_fast.lib: \
  $(FLOW_PORT_VIEWS)/afwd_port_slow.lib

.PHONY: flow-force flow-place flow-afwd_port flow-afwd_top
flow-force:
flow-afwd_port: $(call flow_output,afwd_port,place)
flow-afwd_top: $(call flow_output,afwd_top,place)
flow-place: flow-afwd_port flow-afwd_top

# floorplan and scan check of a placed level, a command that exits as the check does
# $(call flow_check,LEVEL,PLACED_DEF,SETTINGS)
flow_check = ( CHECK_LEVEL=$(1) CHECK_PLACED_DEF=$(2) CHECK_SIZED_DEF=$(FLOW_ROOT)/$(1)/scan_swap/$(1).def \
  CHECK_SETTINGS=$(3) CHECK_PORT_LEF=$(FLOW_PORT_VIEWS)/afwd_port.lef $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
  | grep -v '^\[INFO'; exit $${PIPESTATUS[0]} )

# a check that must fail on a bad input and name the fault
# $(call flow_check_fails,LEVEL,PLACED_DEF,SETTINGS,MESSAGE)
define flow_check_fails
	@output=$$( $(call flow_check,$(1),$(2),$(3))); status=$$?; echo "$$output"; \
	if [ $$status -eq 0 ] || ! grep -qF -- "$(4)" <<< "$$output"; then \
	  echo "floorplan-check-bad: the check did not fail with '$(4)'"; exit 1; fi
endef

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: SHELL := /bin/bash
floorplan-check: flow-place
	@$(call flow_check,afwd_port,$(FLOW_ROOT)/afwd_port/place/afwd_port.def,$(FLOW_ROOT)/afwd_port/reports/place.rpt)
	@$(call flow_check,afwd_top,$(FLOW_ROOT)/afwd_top/place/afwd_top.def,$(FLOW_ROOT)/afwd_top/reports/place.rpt)

# The check must fail on each bad input under tests/cases/floorplan: a PCS pin moved to the inner edge, a flow that
# routes the port up to M7, and a missing layout.
floorplan-check-bad: SHELL := /bin/bash
floorplan-check-bad: flow-afwd_port
	@mkdir -p $(FLOW_ROOT)/afwd_port/check
	@awk -f tests/cases/floorplan/pcs_pin_east.awk $(FLOW_ROOT)/afwd_port/place/afwd_port.def \
	  > $(FLOW_ROOT)/afwd_port/check/pcs_pin_east.def
	$(call flow_check_fails,afwd_port,$(FLOW_ROOT)/afwd_port/check/pcs_pin_east.def,$(FLOW_ROOT)/afwd_port/reports/place.rpt,FAIL$(comma) pcs_rx_data[0] is on the east edge)
	$(call flow_check_fails,afwd_port,$(FLOW_ROOT)/afwd_port/place/afwd_port.def,tests/cases/floorplan/afwd_port_place_m7.rpt,FAIL$(comma) the flow routes up to 'M7')
	$(call flow_check_fails,afwd_port,$(FLOW_ROOT)/afwd_port/check/missing.def,$(FLOW_ROOT)/afwd_port/reports/place.rpt,missing.def is missing)
	@echo "floorplan-check-bad: every bad input failed as it should"

# pictures of the placed levels
# $(call flow_picture,LEVEL)
define flow_picture
runs/$(1)_placed.png: $(call flow_output,$(1),place) flow/picture.tcl
	@echo "flow: picture of $(1)"
	@FLOW_LEVEL=$(1) FLOW_PICTURE_DEF=$(FLOW_ROOT)/$(1)/place/$(1).def FLOW_PICTURE=$$@ FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) \
	  $(OPENROAD) flow/picture.tcl > $(FLOW_ROOT)/$(1)/place/picture.log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/$(1)/place/picture.log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture,$(level))))

# pictures of the routed levels, with their wires
# $(call flow_routed_picture,LEVEL)
define flow_routed_picture
runs/$(1)_routed.png: $(FLOW_ROOT)/$(1)/final/final.def flow/picture.tcl
	@echo "flow: routed picture of $(1)"
	@FLOW_LEVEL=$(1) FLOW_PICTURE_DEF=$(FLOW_ROOT)/$(1)/final/final.def FLOW_PICTURE=$$@ FLOW_PICTURE_WIRES=1 \
	  FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) $(OPENROAD) flow/picture.tcl > $(FLOW_ROOT)/$(1)/final/picture.log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/$(1)/final/picture.log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_routed_picture,$(level))))

.PHONY: flow-pictures flow-routed-pictures
flow-pictures: runs/afwd_port_placed.png runs/afwd_top_placed.png
flow-routed-pictures: runs/afwd_port_routed.png runs/afwd_top_routed.png

# Layout stages behind placement
FLOW_LAYOUT_STAGES := cts route eco final
# The top balances its scan clock branches between the tree and the route.
flow_layout_stages_afwd_port := $(FLOW_LAYOUT_STAGES)
flow_layout_stages_afwd_top := cts shift_balance route eco final
PYTHON_EXE ?= python3

flow_previous_cts := place
flow_previous_route := cts
flow_previous_eco := route
flow_previous_final := eco
flow_previous_shift_balance := cts
flow_previous_route_afwd_top := shift_balance

flow_inputs_cts = flow/cts.tcl flow/corners.tcl constraints/$(1).func.sdc
flow_inputs_shift_balance = flow/shift_balance.tcl flow/corners.tcl constraints/$(1).shift.sdc \
  $(FLOW_ROOT)/afwd_port/reports/final_latency_slow.rpt
flow_inputs_route = flow/route.tcl flow/corners.tcl constraints/$(1).func.sdc $(if $(filter afwd_top,$(1)),tools/tools.mk)
flow_inputs_eco = flow/eco.tcl flow/corners.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc \
  $(FLOW_HOOKS)/routed_repair.tcl $(if $(filter afwd_top,$(1)),tools/tools.mk $(FLOW_ROOT)/afwd_top/route/afwd_top.extracted.spef)
flow_inputs_final = flow/final.tcl flow/corners.tcl constraints/$(1).func.sdc

flow_previous = $(or $(flow_previous_$(2)_$(1)),$(flow_previous_$(2)))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(flow_layout_stages_$(level)), \
  $(eval $(call flow_stage,$(level),$(stage),$(call flow_output,$(level),$(call flow_previous,$(level),$(stage)))))))

# The final stage also writes final.def and the netlist beside its database.
$(foreach level,$(FLOW_LEVELS),$(eval $(FLOW_ROOT)/$(level)/final/final.def: $(call flow_output,$(level),final)))

# parasitics extracted from a stage's DEF as the sign-off extracts them (flow/extract.tcl), again only when the content
# of the inputs changes: of each final layout, and of the top's route, on which its ECO stage repairs
flow_extract_lefs_afwd_port := $(KIT_LEFS)
flow_extract_lefs_afwd_top := $(KIT_LEFS) $(MACRO_LEFS) $(FLOW_PORT_VIEWS)/afwd_port.lef
# $(call flow_extract,LEVEL,STAGE,DEF,SPEF)
define flow_extract
$(FLOW_ROOT)/$(1)/extract_$(2)/inputs.sha256: flow-force $(3) flow/extract.tcl flow/extraction.tcl \
  $(flow_extract_lefs_$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(FLOW_ROOT)/$(1)/extract_$(2)/inputs.sha256
	@echo "flow: $(1) extraction of $(2)"
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) FLOW_EXTRACT_LEFS="$(flow_extract_lefs_$(1))" \
	  FLOW_EXTRACT_DEF=$(3) FLOW_EXTRACT_SPEF=$$@ \
	  $(OPENROAD) flow/extract.tcl > $(FLOW_ROOT)/$(1)/extract_$(2)/extract.log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/$(1)/extract_$(2)/extract.log; echo "flow: $(1) extraction of $(2) failed"; exit 1; }; \
	echo "flow: $(1) extraction of $(2) done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_extract,$(level),final,$(FLOW_ROOT)/$(level)/final/final.def,$(strip \
  $(FLOW_ROOT)/$(level)/final/$(level).spef))))
$(eval $(call flow_extract,afwd_top,route,$(FLOW_ROOT)/afwd_top/route/afwd_top.def,$(strip \
  $(FLOW_ROOT)/afwd_top/route/afwd_top.extracted.spef)))
$(FLOW_ROOT)/afwd_top/route/afwd_top.def: $(call flow_output,afwd_top,route)

# The top's GDS takes the port's layout, and the SRAMs stay empty cells with their LEF pins.
flow_gds_inputs_afwd_top := $(FLOW_ROOT)/afwd_port/final/final.gds $(FLOW_PORT_VIEWS)/afwd_port.lef
flow_gds_options_afwd_top := --lef $(KIT_LEF_DIR)/fakeram7_128x64.lef --lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef \
  --lef $(FLOW_PORT_VIEWS)/afwd_port.lef --gds $(FLOW_ROOT)/afwd_port/final/final.gds --empty 'fake*'

# GDS of the final layout, which reruns only when the content of its inputs changes
# $(call flow_gds,LEVEL)
define flow_gds
$(FLOW_ROOT)/$(1)/gds/inputs.sha256: flow-force $(FLOW_ROOT)/$(1)/final/final.def flow/gds.py $(flow_gds_inputs_$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_ROOT)/$(1)/final/final.gds: $(FLOW_ROOT)/$(1)/gds/inputs.sha256
	@echo "flow: $(1) gds"
	@start=$$$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py $(FLOW_ROOT)/$(1)/final/final.def $$@ $(1) $(flow_gds_options_$(1)) \
	  > $(FLOW_ROOT)/$(1)/gds/gds.log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/$(1)/gds/gds.log; echo "flow: $(1) gds failed"; exit 1; }; \
	echo "flow: $(1) gds done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds,$(level))))

# views of the routed levels, the port's for the top and both for the chip, each corner in a session of its own
.PHONY: flow-afwd_port-final flow-afwd_port-views flow-afwd_top-final flow-afwd_top-views
flow-afwd_port-final: $(FLOW_ROOT)/afwd_port/final/final.def $(FLOW_ROOT)/afwd_port/final/final.gds \
  $(FLOW_ROOT)/afwd_port/final/afwd_port.spef
flow-afwd_top-final: $(FLOW_ROOT)/afwd_top/final/final.def $(FLOW_ROOT)/afwd_top/final/final.gds \
  $(FLOW_ROOT)/afwd_top/final/afwd_top.spef
flow-afwd_top-views: flow-afwd_top-final $(FLOW_ROOT)/afwd_top/abstract/afwd_top_slow.lib
flow-afwd_port-views: flow-afwd_port-final
	@$(MAKE) --no-print-directory FLOW_PORT_ABSTRACT_FROM=final $(FLOW_PORT_VIEWS)/afwd_port_slow.lib
