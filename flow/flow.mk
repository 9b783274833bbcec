# ------------------------------------------------------------------
# flow.mk    Layout stages of the partition and the top
# ------------------------------------------------------------------

FLOW_THREADS  := 6
FLOW_BUILD    := build/flow
FLOW_PLATFORM := $(FLOW_BUILD)/platform
PYTHON        ?= python3

QUAD_NETLIST  ?= build/synth/wfc_quad/wfc_quad.v
QUAD_SDC      ?= constraints/wfc_quad.sdc
TOP_NETLIST   ?= build/synth/wfc_top/wfc_top.v
TOP_SDC       ?= constraints/wfc_top.sdc

QUAD_DIR      := $(FLOW_BUILD)/quad
TOP_DIR       := $(FLOW_BUILD)/top
QUAD_LEF      := $(QUAD_DIR)/wfc_quad.lef
QUAD_LIB      := $(QUAD_DIR)/wfc_quad_slow.lib
QUAD_GDS      := $(QUAD_DIR)/wfc_quad.gds
QUAD_VIEWS    := $(QUAD_LEF) $(QUAD_LIB) $(QUAD_DIR)/wfc_quad_typ.lib $(QUAD_DIR)/wfc_quad_fast.lib \
                 $(foreach corner,slow typ fast,$(QUAD_DIR)/wfc_quad_$(corner).latency)
QUAD_SPEF     := $(foreach corner,slow typ fast,$(QUAD_DIR)/wfc_quad_$(corner).spef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_MERGE     := $(KLAYOUT_PYTHON) flow/common/gds_merge.py

FLOW_COMMON   := flow/common/setup.tcl $(FLOW_PLATFORM)/platform.tcl $(PNR_HOOKS)

.PHONY: flow flow-quad flow-top flow-pictures flow-check flow-check-quad flow-check-top \
        flow-check-test flow-clean flow-quad-place flow-check-quad-place flow-check-test-quad

flow: flow-quad flow-top

flow-quad: $(QUAD_DIR)/12_eco.odb $(QUAD_GDS) $(QUAD_VIEWS) $(QUAD_SPEF)

flow-top: $(TOP_DIR)/6_detail.odb

flow-top-route: $(TOP_DIR)/12_eco.odb $(TOP_DIR)/wfc_top.gds

flow-pictures: $(QUAD_DIR)/wfc_quad.png $(TOP_DIR)/wfc_top.png

flow-pictures-routed: $(QUAD_DIR)/wfc_quad_routed.png $(TOP_DIR)/wfc_top_routed.png

# ------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------

$(FLOW_PLATFORM)/platform.tcl: flow/platform.py
	$(PYTHON) flow/platform.py $(FLOW_PLATFORM)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# $(call flow_stage,level,netlist,sdc,block views,script[,corner])
define flow_stage
	@mkdir -p $(dir $@)logs
	FLOW_LEVEL=$(1) FLOW_OUT=$(dir $@) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
	FLOW_NETLIST=$(2) FLOW_SDC=$(3) FLOW_BLOCK_LEF="$(word 1,$(4))" FLOW_BLOCK_LIB="$(word 2,$(4))" \
	FLOW_CORNER=$(or $(6),slow) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -log $(dir $@)logs/$(basename $(notdir $@)).log -exit $(5)
endef

# A constraint that matches nothing is only a warning of the timer, so the
# floorplan log is searched for one.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

define level_stages
$(2)/1_floorplan.odb: $(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $(3) $(4) $(5)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/$(1)/floorplan.tcl)
	@if grep -E '$$(UNMATCHED)' $$(dir $$@)logs/1_floorplan.log; then \
	  echo "constraints that match nothing"; rm -f $$@; exit 1; fi

$(2)/2_scan.odb: $(2)/1_floorplan.odb flow/common/scan.tcl flow/common/scan_swap.tcl
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/scan_swap.tcl)

$(2)/3_grid.odb: $(2)/2_scan.odb flow/$(1)/grid.tcl
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/$(1)/grid.tcl)

$(2)/4_place.odb: $(2)/3_grid.odb flow/common/scan.tcl flow/common/place.tcl flow/common/spares.tcl \
                  flow/$(1)/spare_regions.tcl
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/place.tcl)

$(2)/5_repair.odb: $(2)/4_place.odb flow/common/repair.tcl
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/repair.tcl)

$(2)/6_detail.odb: $(2)/5_repair.odb flow/common/detail.tcl
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/detail.tcl)

$(2)/7_cts.odb: $(2)/6_detail.odb flow/common/7_cts.tcl $(wildcard flow/$(1)/7_cts_*.tcl)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/7_cts.tcl)

$(2)/8_groute.odb: $(2)/7_cts.odb flow/common/8_groute.tcl $(wildcard flow/$(1)/8_groute_*.tcl)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/8_groute.tcl)

$(2)/9_droute.odb: $(2)/8_groute.odb flow/common/9_droute.tcl $(wildcard flow/$(1)/9_droute_*.tcl)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/9_droute.tcl)

$(2)/10_fill.odb: $(2)/9_droute.odb flow/common/10_fill.tcl $(wildcard flow/$(1)/10_fill_*.tcl)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/10_fill.tcl)

$(2)/11_final.odb: $(2)/10_fill.odb flow/common/11_final.tcl $(wildcard flow/$(1)/11_final_*.tcl)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/11_final.tcl)

$(2)/12_eco.odb: $(2)/11_final.odb flow/common/12_eco.tcl $(wildcard flow/$(1)/12_eco_*.tcl)
	$$(call flow_stage,$(1),$(3),$(4),$(5),flow/common/12_eco.tcl)

# The GDS is merged from the final DEF, the kit's cell layouts and the
# SRAM layouts, with the layouts of lower levels where there are some.
$(2)/wfc_$(1).gds: $(2)/12_eco.odb flow/common/gds_merge.py $(FLOW_PLATFORM)/platform.json
	$$(GDS_MERGE) --platform $(FLOW_PLATFORM)/platform.json --def $(2)/12_eco.def \
	  --top wfc_$(1) $$(addprefix --block ,$(6)) --out $$@ > $(2)/logs/gds_merge.log 2>&1 \
	  || (tail -n 20 $(2)/logs/gds_merge.log; exit 1)
endef

$(eval $(call level_stages,quad,$(QUAD_DIR),$(QUAD_NETLIST),$(QUAD_SDC),,))
$(eval $(call level_stages,top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(QUAD_LEF) $(QUAD_LIB),$(QUAD_GDS)))

# The top's stages from the clock tree on also time the partition at the
# fast corner, from the view that is written in a session of its own.
$(foreach stage,7_cts 8_groute 9_droute 11_final 12_eco,$(TOP_DIR)/$(stage).odb): $(QUAD_DIR)/wfc_quad_fast.lib

# The top places the partition from its abstract and timing views,
# written from the routed partition with extracted wires. Each corner's
# view is written in a session of its own.
$(QUAD_LEF) $(QUAD_LIB) $(QUAD_DIR)/wfc_quad_slow.spef $(QUAD_DIR)/wfc_quad_slow.latency &: $(QUAD_DIR)/12_eco.odb \
  flow/quad/abstract.tcl
	$(call flow_stage,quad,$(QUAD_NETLIST),$(QUAD_SDC),,flow/quad/abstract.tcl,slow)

$(QUAD_DIR)/wfc_quad_%.lib $(QUAD_DIR)/wfc_quad_%.spef $(QUAD_DIR)/wfc_quad_%.latency: $(QUAD_DIR)/12_eco.odb \
  flow/quad/abstract.tcl
	$(call flow_stage,quad,$(QUAD_NETLIST),$(QUAD_SDC),,flow/quad/abstract.tcl,$*)

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# The pictures are drawn from the DEF, since the drawing tool cannot
# read the placer's database.
# $(call flow_picture,def,block views,width in pixels)
define flow_picture
	$(if $(OPENROAD),,$(error OPENROAD is not set in tools/tools.mk))
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(1) FLOW_PICTURE=$@ \
	FLOW_PICTURE_WIDTH=$(3) \
	FLOW_BLOCK_LEF="$(2)" $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/common/picture.tcl
endef

$(QUAD_DIR)/wfc_quad.png: $(QUAD_DIR)/6_detail.odb flow/common/picture.tcl
	$(call flow_picture,$(QUAD_DIR)/6_detail.def,,480)

$(TOP_DIR)/wfc_top.png: $(TOP_DIR)/6_detail.odb $(QUAD_LEF) flow/common/picture.tcl
	$(call flow_picture,$(TOP_DIR)/6_detail.def,$(QUAD_LEF),800)

$(QUAD_DIR)/wfc_quad_routed.png: $(QUAD_DIR)/12_eco.odb flow/common/picture.tcl
	$(call flow_picture,$(QUAD_DIR)/12_eco.def,,480)

$(TOP_DIR)/wfc_top_routed.png: $(TOP_DIR)/12_eco.odb $(QUAD_LEF) flow/common/picture.tcl
	$(call flow_picture,$(TOP_DIR)/12_eco.def,$(QUAD_LEF),800)

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------

flow-check: flow-check-quad flow-check-top

flow-check-quad: $(QUAD_DIR)/6_detail.odb
	$(PYTHON) scripts/check_floorplan.py --level quad --platform $(FLOW_PLATFORM)/platform.json \
	  --settings flow/quad/settings.tcl --def $(QUAD_DIR)/6_detail.def

flow-check-top: $(TOP_DIR)/6_detail.odb
	$(PYTHON) scripts/check_floorplan.py --level top --platform $(FLOW_PLATFORM)/platform.json \
	  --settings flow/top/settings.tcl --def $(TOP_DIR)/6_detail.def --lef $(QUAD_LEF)

flow-check-test: $(QUAD_DIR)/6_detail.odb $(TOP_DIR)/6_detail.odb
	tests/check_floorplan_bad.sh $(QUAD_DIR)/6_detail.def $(TOP_DIR)/6_detail.def $(QUAD_LEF) \
	  $(FLOW_PLATFORM)/platform.json

# Checks of every landing: the partition through global placement, and
# on through legalization, since keep-outs hold only for legal cells
flow-quad-place: $(QUAD_DIR)/6_detail.odb

flow-check-quad-place: $(QUAD_DIR)/6_detail.odb
	$(PYTHON) scripts/check_floorplan.py --level quad --platform $(FLOW_PLATFORM)/platform.json \
	  --settings flow/quad/settings.tcl --def $(QUAD_DIR)/6_detail.def

flow-check-test-quad: $(QUAD_DIR)/6_detail.odb
	tests/check_floorplan_bad.sh $(QUAD_DIR)/6_detail.def - - $(FLOW_PLATFORM)/platform.json

flow-clean:
	rm -rf $(QUAD_DIR) $(TOP_DIR) $(FLOW_PLATFORM)
