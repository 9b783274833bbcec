# ------------------------------------------------------------------
# handoff.mk    Hand-off views of the partition and the top
# ------------------------------------------------------------------

# The stage whose database is handed off, at both levels. A top of an
# ECO names its own folder and stage.
HANDOFF_STAGE     ?= 12_eco
HANDOFF_TOP_DIR   ?= $(TOP_DIR)
HANDOFF_TOP_STAGE ?= $(HANDOFF_STAGE)
HANDOFF_RUN     ?=
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= $(HANDOFF_DIR)-work
HANDOFF_CHECK   ?= build/checks/handoff

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_QUAD    := $(HANDOFF_DIR)/wfc_quad
HANDOFF_TOP     := $(HANDOFF_DIR)/wfc_top
HANDOFF_SKY130  := $(HANDOFF_DIR)/sky130

# The open flow's copy of the kit's cell Liberty, which sign-off reads.
# The views are written and read back with it (flow/handoff/cell_libs.tcl).
HANDOFF_CELL_LIBS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib

# The read-back runs in OpenSTA, the timer that sign-off runs. The
# router's timer reads the hold of outputs whose budget counts from a
# reference register up to 140 ps lower (run H4).
HANDOFF_TIMER ?= sta -no_init -no_splash -exit

# $(call level_views,folder,design)
level_views = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_physical.v $(1)/$(2)_srams.txt \
              $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).latency $(1)/$(2)_$(corner).spef \
                $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode)_$(corner).lib $(1)/$(2)_$(mode)_$(corner).sdc))

HANDOFF_SKY130_FILES := $(addprefix $(HANDOFF_SKY130)/,wfc_top_sky130.v wfc_top_sky130_timing.txt \
                          wfc_top_sky130_summary.txt wfc_top_sky130_cells.txt README.txt)

HANDOFF_FILES := $(call level_views,$(HANDOFF_QUAD),wfc_quad) $(call level_views,$(HANDOFF_TOP),wfc_top) \
                 $(HANDOFF_SKY130_FILES)

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_DIR)/manifest.txt

# $(call handoff_level_dir,level) and $(call handoff_level_stage,level)
handoff_level_dir   = $(if $(filter top,$(1)),$(HANDOFF_TOP_DIR),$(QUAD_DIR))
handoff_level_stage = $(if $(filter top,$(1)),$(HANDOFF_TOP_STAGE),$(HANDOFF_STAGE))

# $(call handoff_session,level,sdc,block view,script,log[,settings])
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs $(@D)
	FLOW_LEVEL=$(1) FLOW_OUT=$(call handoff_level_dir,$(1))/ FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(THREADS) \
	FLOW_TOOL_HOOKS=$(PNR_HOOKS) FLOW_STAGE=$(call handoff_level_stage,$(1)) FLOW_SDC=$(2) FLOW_BLOCK_LIB="$(3)" \
	FLOW_WORK=$(HANDOFF_WORK)/$(1) \
	FLOW_CELL_LIBS=$(HANDOFF_CELL_LIBS) $(6) \
	$(PNR_RUN) -log $(HANDOFF_WORK)/logs/$(5).log $(4) > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/$(5).log; exit 1)
endef

# ------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------

# The abstract and the layout are the flow's own, the ones that the top
# was laid out and signed off against.
QUAD_STAGE := $(QUAD_DIR)/$(HANDOFF_STAGE)

# A view of the flow must be newer than the database handed off, so
# that a later stage never leaves views of an earlier one in the set.
# $(call handoff_copy[,database])
define handoff_copy
	$(if $(1),@test $< -nt $(1) || (echo "$< is older than $(1)"; exit 1))
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_QUAD)/wfc_quad.gds: $(QUAD_GDS)
	$(call handoff_copy,$(QUAD_STAGE).odb)

$(HANDOFF_QUAD)/wfc_quad.lef: $(QUAD_LEF)
	$(call handoff_copy,$(QUAD_STAGE).odb)

$(HANDOFF_QUAD)/wfc_quad_physical.v: $(QUAD_STAGE).odb
	@mkdir -p $(@D)
	cp $(QUAD_STAGE).v $@

$(HANDOFF_QUAD)/wfc_quad.v $(HANDOFF_QUAD)/wfc_quad_srams.txt &: $(QUAD_STAGE).odb flow/handoff/netlist.tcl
	$(call handoff_session,quad,$(QUAD_SDC),,flow/handoff/netlist.tcl,quad_netlist,FLOW_VIEWS=$(HANDOFF_QUAD))

# The hand-off parasitics are extracted from the final DEF by OpenROAD's
# extractor, which sign-off runs with the same rules. The
# router's own extraction, which the layout stages and the flow's views
# use, reads up to half again as much capacitance on some clock nets.
# $(call handoff_extract,level,design,folder,block abstract)
define handoff_extract
	@mkdir -p $(HANDOFF_WORK)/logs $(3)
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$(call handoff_level_dir,$(1))/$(call handoff_level_stage,$(1)).def \
	FLOW_BLOCK_LEF="$(4)" \
	FLOW_VIEWS=$(3) FLOW_DESIGN=$(2) \
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/handoff/extract.tcl > $(HANDOFF_WORK)/logs/$(1)_extract.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/$(1)_extract.log; exit 1)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_QUAD)/wfc_quad_$(corner).spef) &: $(QUAD_STAGE).odb \
  flow/handoff/extract.tcl
	$(call handoff_extract,quad,wfc_quad,$(HANDOFF_QUAD))

# Each mode and corner has a timing view of its own, written in a
# session of its own. The func session also writes the corner's register
# clock arrival.
# $(call handoff_view,level,folder,design,database,sdc,mode,corner[,block folder])
define handoff_view
$(2)/$(3)_$(6)_$(7).lib $(if $(filter func,$(6)),$(2)/$(3)_$(7).latency) &: $(4) $(5) flow/handoff/views.tcl \
  flow/handoff/cell_libs.tcl $(2)/$(3)_$(7).spef $(if $(8),$(8)/wfc_quad_$(6)_slow.lib $(8)/wfc_quad_$(6)_$(7).lib)
	$$(call handoff_session,$(1),$(5),$(if $(8),$(8)/wfc_quad_$(6)_slow.lib),flow/handoff/views.tcl,$(1)_view_$(6)_$(7),FLOW_VIEWS=$(2) FLOW_MODE=$(6) FLOW_CORNER=$(7))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_view,quad,$(HANDOFF_QUAD),wfc_quad,$(QUAD_STAGE).odb,$(QUAD_SDC),$(mode),$(corner)))))

# Each mode and corner has constraints of its own, whose port budgets
# count from the register nearest that corner's mean clock arrival.
# $(call handoff_sdc,level,folder,design,database,sdc,mode,corner[,block folder])
define handoff_sdc
$(2)/$(3)_$(6)_$(7).sdc: $(4) $(5) flow/handoff/sdc.tcl flow/handoff/cell_libs.tcl $(2)/$(3)_$(7).spef $(if $(8),$(8)/wfc_quad_$(6)_$(7).lib)
	$$(call handoff_session,$(1),$(5),$(if $(8),$(8)/wfc_quad_$(6)_slow.lib),flow/handoff/sdc.tcl,$(1)_sdc_$(6)_$(7),FLOW_VIEWS=$(2) FLOW_MODE=$(6) FLOW_CORNER=$(7) FLOW_SDC_OUT=$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_sdc,quad,$(HANDOFF_QUAD),wfc_quad,$(QUAD_STAGE).odb,$(QUAD_SDC),$(mode),$(corner)))))

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

# The top's views are written from its final database as the
# partition's are, against the partition's hand-off views of the same
# mode and corner.
TOP_STAGE := $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE)

$(HANDOFF_TOP)/wfc_top.gds: $(HANDOFF_TOP_DIR)/wfc_top.gds $(TOP_STAGE).odb
	$(call handoff_copy,$(TOP_STAGE).odb)

$(HANDOFF_TOP)/wfc_top.lef: $(TOP_STAGE).odb flow/top/abstract.tcl
	$(call handoff_session,top,$(TOP_SDC),,flow/top/abstract.tcl,top_abstract,FLOW_VIEWS=$(HANDOFF_TOP))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/wfc_top_$(corner).spef) &: $(TOP_STAGE).odb \
  flow/handoff/extract.tcl $(QUAD_LEF)
	$(call handoff_extract,top,wfc_top,$(HANDOFF_TOP),$(QUAD_LEF))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_view,top,$(HANDOFF_TOP),wfc_top,$(TOP_STAGE).odb,$(TOP_SDC),$(mode),$(corner),$(HANDOFF_QUAD)))))

$(HANDOFF_TOP)/wfc_top_physical.v: $(TOP_STAGE).odb
	@mkdir -p $(@D)
	cp $(TOP_STAGE).v $@

$(HANDOFF_TOP)/wfc_top.v $(HANDOFF_TOP)/wfc_top_srams.txt &: $(TOP_STAGE).odb flow/handoff/netlist.tcl \
  $(HANDOFF_QUAD)/wfc_quad_func_slow.lib $(HANDOFF_QUAD)/wfc_quad_srams.txt
	$(call handoff_session,top,$(TOP_SDC),$(HANDOFF_QUAD)/wfc_quad_func_slow.lib,flow/handoff/netlist.tcl,top_netlist,FLOW_VIEWS=$(HANDOFF_TOP))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_sdc,top,$(HANDOFF_TOP),wfc_top,$(TOP_STAGE).odb,$(TOP_SDC),$(mode),$(corner),$(HANDOFF_QUAD)))))

# ------------------------------------------------------------------
# sky130 reference synthesis
# ------------------------------------------------------------------

define HANDOFF_SKY130_NOTE
sky130 reference synthesis of wfc_top, an estimate

The netlist is the whole design built flat on sky130_fd_sc_hd at the ss
corner (1.60 V, 100 C) against 80 MHz, before layout. The SRAM macros
have a typical Liberty only (1.80 V, 25 C), so every path to and from
them, and every slack of the timing report, is an estimate.

  wfc_top_sky130.v             netlist
  wfc_top_sky130_timing.txt    timing report at ss, 1.60 V, 100 C, 80 MHz
  wfc_top_sky130_summary.txt   area, instance and register counts, unmapped cells
  wfc_top_sky130_cells.txt     cell counts
endef

$(HANDOFF_SKY130)/wfc_top_sky130.v: $(SKY_SYNTH)/sta.txt
	@mkdir -p $(@D)
	cp $(SKY_SYNTH)/wfc_top.v $@

$(HANDOFF_SKY130)/wfc_top_sky130_timing.txt: $(SKY_SYNTH)/sta.txt
	$(handoff_copy)

$(HANDOFF_SKY130)/wfc_top_sky130_summary.txt: $(SKY_SYNTH)/sta.txt
	@mkdir -p $(@D)
	grep -q '^unmapped instances *0$$' $(SKY_SYNTH)/summary.txt
	cp $(SKY_SYNTH)/summary.txt $@

$(HANDOFF_SKY130)/wfc_top_sky130_cells.txt: $(SKY_SYNTH)/sta.txt
	@mkdir -p $(@D)
	cp $(SKY_SYNTH)/cells.txt $@

export HANDOFF_SKY130_NOTE

$(HANDOFF_SKY130)/README.txt: flow/handoff.mk
	@mkdir -p $(@D)
	printf '%s\n' "$$HANDOFF_SKY130_NOTE" > $@

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) flow/handoff/manifest.py
	$(if $(strip $(HANDOFF_RUN)),,$(error HANDOFF_RUN must name the sign-off run of these views))
	$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' \
	  --stage '$(HANDOFF_STAGE)$(if $(filter-out $(HANDOFF_STAGE),$(HANDOFF_TOP_STAGE)), (wfc_top $(HANDOFF_TOP_STAGE)))' --out $@

# ------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------

# Each level's delivered views are read in one timing session a mode
# and corner, the partition's hand-off views of that mode and corner
# standing in for it at the top. The views of mode shift are written with
# scan_en and scan_mode held at 1, so those have no arcs there, and
# scan_mode reaches nothing in the partition.
#

handoff-check: SHELL := /bin/bash
handoff-check: $(call level_views,$(HANDOFF_QUAD),wfc_quad) $(call level_views,$(HANDOFF_TOP),wfc_top)
	@mkdir -p $(HANDOFF_CHECK)
	@python3 scripts/handoff_check.py --design wfc_quad --views $(HANDOFF_QUAD) --unread scan_mode \
	  --held shift:scan_en --cell-libs $(HANDOFF_CELL_LIBS) --timer '$(HANDOFF_TIMER)' --work $(HANDOFF_CHECK)/wfc_quad \
	  | tee $(HANDOFF_CHECK)/wfc_quad.txt; \
	quad=$${PIPESTATUS[0]}; \
	python3 scripts/handoff_check.py --design wfc_top --views $(HANDOFF_TOP) --block-views $(HANDOFF_QUAD) \
	  --unread apb_penable --held shift:scan_en shift:scan_mode --cell-libs $(HANDOFF_CELL_LIBS) --timer '$(HANDOFF_TIMER)' --work $(HANDOFF_CHECK)/wfc_top \
	  | tee $(HANDOFF_CHECK)/wfc_top.txt; \
	top=$${PIPESTATUS[0]}; \
	exit $$(( quad || top ))

# The check against broken copies of the partition's views, and the SDC
# writer against broken copies of its constraints. Both tests run.
handoff-check-bad: $(call level_views,$(HANDOFF_QUAD),wfc_quad)
	@status=0; \
	tests/handoff_check_bad.sh $(HANDOFF_QUAD) '$(HANDOFF_TIMER)' $(HANDOFF_CELL_LIBS) || status=1; \
	tests/handoff_sdc_bad.sh $(FLOW_BUILD) $(HANDOFF_STAGE) $(HANDOFF_QUAD) $(QUAD_SDC) '$(TIMER_RUN)' \
	  $(HANDOFF_CELL_LIBS) || status=1; \
	exit $$status
