# ------------------------------------------------------------------
# eco.mk    Functional ECO E1 on the routed top of release 1.0
# ------------------------------------------------------------------

# The frozen RTL, model, testbench and case generator stay as they are.
# E1 is a set of patches that are applied to a copy of them, from which
# its cases, its synthesis and its bench runs are made. The patched
# model's tests and the cases' consistency run with the copy.
ECO_E1          := build/eco/e1
ECO_E1_SRC      := $(ECO_E1)/src
ECO_E1_PATCHES  := $(sort $(wildcard eco/e1/*.patch))
ECO_E1_FROZEN   := $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv rtl/sky130/*.sv model/*.py tb/*.sv)) tests/gen_cases.py
ECO_E1_STAGE    := 13_e1
ECO_E1_FLOW     := $(ECO_E1)/flow
ECO_E1_PREFIX   := eco_e1_

# The patched copy's sources, in the order of the frozen design's
ECO_E1_RTL      := $(addprefix $(ECO_E1_SRC)/,$(TOP_RTL))
ECO_E1_BENCH    := $(addprefix $(ECO_E1_SRC)/,$(BENCH))
ECO_E1_CASES    := $(ECO_E1_SRC)/tests/cases

.PHONY: eco-e1-src eco-e1-synth eco-e1 sim-e1

eco-e1-src: $(ECO_E1_SRC)/applied

$(ECO_E1_SRC)/applied: $(call stamp,eco-e1-src,$(ECO_E1_PATCHES) $(ECO_E1_FROZEN))
	@test -n "$(ECO_E1_PATCHES)" || (echo "no patch in eco/e1"; exit 1)
	rm -rf $(ECO_E1_SRC)
	mkdir -p $(ECO_E1_SRC)/tests
	cp -r rtl model tb $(ECO_E1_SRC)/
	cp tests/gen_cases.py $(ECO_E1_SRC)/tests/
	for patch in $(ECO_E1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_E1_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_E1_SRC)/model/test_model.py > $(ECO_E1)/model_tests.log 2>&1 \
	  || (tail -n 20 $(ECO_E1)/model_tests.log; exit 1)
	python3 $(ECO_E1_SRC)/tests/gen_cases.py --out $(ECO_E1_CASES) > $(ECO_E1)/cases.log 2>&1 \
	  || (tail -n 20 $(ECO_E1)/cases.log; exit 1)
	python3 $(ECO_E1_SRC)/model/wfc_system.py $(ECO_E1_CASES)/*.cmd > $(ECO_E1)/cases_consistent.log 2>&1 \
	  || (tail -n 20 $(ECO_E1)/cases_consistent.log; exit 1)
	touch $@

# ------------------------------------------------------------------
# Bench on the patched copy
# ------------------------------------------------------------------

$(ECO_E1)/sim/Vwfc_tb: $(ECO_E1_SRC)/applied build/sim/models/ihp_clock_gate.v
	@mkdir -p $(@D)
	$(VERILATOR) $(VL_FLAGS) -Mdir $(@D) $(IHP_MODELS) $(ECO_E1_RTL) $(ECO_E1_BENCH) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; exit 1)

# The runs read their cases from the patched copy.
sim-e1: $(ECO_E1)/sim/Vwfc_tb
	$(call run_bench,$<,$(TESTS),+cases=$(ECO_E1_CASES)/)

# ------------------------------------------------------------------
# Synthesis and logic patch
# ------------------------------------------------------------------

eco-e1-synth: $(ECO_E1)/synth/wfc_top.v

# The patched RTL is synthesized as the frozen RTL was, against the same
# partition abstract.
$(ECO_E1)/synth/wfc_top.v: $(ECO_E1_SRC)/applied $(call stamp,synth-top,$(TOP_RTL) constraints/wfc_top.sdc \
                           tools/synth.tcl) build/synth/wfc_top/wfc_top.v
	@mkdir -p $(@D)
	WFC_QUAD_LIB=$(abspath $(QUAD_LIB)) WFC_QUAD_LEF=$(abspath $(QUAD_LEF)) \
	  $(SYNTH_RUN) wfc_top $(@D) $(ECO_E1_RTL) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

# The cones whose function changed, and the fewest cells that give the
# new function on the routed database's netlist
ECO_LIBS := $(CELL_LIB) $(CAL_LIB) $(BANK_LIB) $(QUAD_LIB)

$(ECO_E1)/patch.txt $(ECO_E1)/patch.json &: $(ECO_E1)/synth/wfc_top.v $(TOP_DIR)/12_eco.odb flow/eco/cone_patch.py
	python3 flow/eco/cone_patch.py --old build/synth/wfc_top/wfc_top.v --new $(ECO_E1)/synth/wfc_top.v \
	  --base $(TOP_DIR)/12_eco.v $(addprefix --lib ,$(ECO_LIBS)) --max-fanout 8 --prefix $(ECO_E1_PREFIX) \
	  --out $(ECO_E1)/patch.txt --figures $(ECO_E1)/patch.json | tee $(ECO_E1)/patch.log

# ------------------------------------------------------------------
# ECO stage on the routed top
# ------------------------------------------------------------------

eco-e1: $(ECO_E1_FLOW)/$(ECO_E1_STAGE).odb $(ECO_E1_FLOW)/wfc_top.gds

$(ECO_E1_FLOW)/$(ECO_E1_STAGE).odb: $(ECO_E1)/patch.txt $(TOP_DIR)/12_eco.odb flow/eco/apply.tcl $(FLOW_COMMON) \
                                    flow/top/settings.tcl $(QUAD_LEF) $(QUAD_LIB)
	@mkdir -p $(@D)/logs $(@D)/reports
	FLOW_LEVEL=top FLOW_OUT=$(@D)/ FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_TOOL_HOOKS=$(PNR_HOOKS) FLOW_NETLIST= FLOW_SDC=$(TOP_SDC) FLOW_BLOCK_LEF=$(QUAD_LEF) \
	FLOW_BLOCK_LIB=$(QUAD_LIB) FLOW_START=$(TOP_DIR)/12_eco.odb FLOW_PATCH=$(ECO_E1)/patch.txt \
	FLOW_ECO_STAGE=$(ECO_E1_STAGE) FLOW_ECO_PREFIX=$(ECO_E1_PREFIX) \
	$(PNR) -no_init -threads $(FLOW_THREADS) -log $(@D)/logs/$(ECO_E1_STAGE).log -exit flow/eco/apply.tcl

$(ECO_E1_FLOW)/wfc_top.gds: $(ECO_E1_FLOW)/$(ECO_E1_STAGE).odb flow/common/gds_merge.py $(QUAD_GDS)
	$(GDS_MERGE) --platform $(FLOW_PLATFORM)/platform.json --def $(ECO_E1_FLOW)/$(ECO_E1_STAGE).def \
	  --top wfc_top --block $(QUAD_GDS) --out $@ > $(ECO_E1_FLOW)/logs/gds_merge.log 2>&1 \
	  || (tail -n 20 $(ECO_E1_FLOW)/logs/gds_merge.log; exit 1)

# ------------------------------------------------------------------
# Sign-off of E1 and the project's checks on the ECO'd top
# ------------------------------------------------------------------

E1_SIGNOFF     := build/signoff/wfc_top-e1
E1_FINAL       := $(ECO_E1_FLOW)/$(ECO_E1_STAGE)
E1_SIGNOFF_RUN := signoff run signoff/wfc_top.toml -D variant=e1 -D suffix=-e1
OWN_CHECKS_E1  := scan_shift_top_e1 control_x_rtl_e1 control_x_netlist_e1 flat_timing_e1 targets_e1

.PHONY: check-e1 check-scan-e1 check-control-x-e1 check-flat-e1 check-targets-e1

check-e1: check-scan-e1 check-control-x-e1 check-flat-e1 check-targets-e1

# The ECO adds no register, so the top's chains are those of its layout.
check-scan-e1: SHELL := /bin/bash
check-scan-e1: $(E1_FINAL).odb $(QUAD_FINAL).odb $(GATE_MODELS)
	$(call record,scan_shift_top_e1,$(SCAN_SHIFT) --level top --netlist $(E1_FINAL).v \
	  --chains $(call SCAN_REPORT,$(TOP_DIR)) --partition-netlist $(QUAD_FINAL).v \
	  --partition-chains $(call SCAN_REPORT,$(QUAD_DIR)) --work $(CHECK_DIR)/scan_shift_top_e1)

check-control-x-e1: SHELL := /bin/bash
check-control-x-e1: $(E1_FINAL).odb $(QUAD_FINAL).odb $(GATE_MODELS)
	-$(call record,control_x_rtl_e1,$(CONTROL_X) --design rtl $(addprefix --source ,$(IHP_MODELS) $(ECO_E1_RTL)) \
	  --work $(CHECK_DIR)/control_x_rtl_e1)
	$(call record,control_x_netlist_e1,$(CONTROL_X) --design netlist \
	  $(addprefix --source ,$(GATE_MODELS) $(QUAD_FINAL).v $(E1_FINAL).v) --work $(CHECK_DIR)/control_x_netlist_e1)

check-flat-e1: SHELL := /bin/bash
check-flat-e1: $(E1_FINAL).odb $(QUAD_FINAL).odb
	$(call record,flat_timing_e1,python3 scripts/flat_timing.py --top-netlist $(E1_FINAL).v \
	  --partition-netlist $(QUAD_FINAL).v --top-parasitics '$(E1_SIGNOFF)/parasitics/{corner}.spef' \
	  --partition-parasitics '$(QUAD_SIGNOFF)/parasitics/{corner}.spef' --sdc $(TOP_SDC) \
	  --timer '$(TIMER_RUN)' --work $(CHECK_DIR)/flat_timing_e1)

check-targets-e1: SHELL := /bin/bash
check-targets-e1: $(E1_FINAL).odb $(QUAD_FINAL).odb
	$(call record,targets_e1,python3 scripts/check_targets.py --partition-def $(QUAD_FINAL).def \
	  --top-def $(E1_FINAL).def --top-netlist $(E1_FINAL).v --partition-lef $(QUAD_LEF) \
	  --platform $(PLATFORM_JSON) --partition-signoff $(QUAD_SIGNOFF) --top-signoff $(E1_SIGNOFF))

# ------------------------------------------------------------------
# Hand-off views of the ECO'd top
# ------------------------------------------------------------------

# The partition's views are written as for the release, and the top's
# from the ECO's database, in a folder of their own.
HANDOFF_E1 := HANDOFF_DIR=build/handoff-e1 HANDOFF_TOP_DIR=$(ECO_E1_FLOW) HANDOFF_TOP_STAGE=$(ECO_E1_STAGE) \
              HANDOFF_CHECK=build/checks/handoff-e1

.PHONY: handoff-e1 handoff-check-e1

handoff-e1: $(ECO_E1_FLOW)/$(ECO_E1_STAGE).odb $(ECO_E1_FLOW)/wfc_top.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff $(HANDOFF_E1)

handoff-check-e1:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff-check $(HANDOFF_E1)

# The stricter antenna deck on the ECO'd top's GDS, as for the release
.PHONY: check-antenna-e1

$(ANTENNA_DIR)/wfc_top_e1.lyrdb: $(ANTENNA_DIR)/strict.drc $(ECO_E1_FLOW)/wfc_top.gds
	$(call antenna_run,$(abspath $(ECO_E1_FLOW)/wfc_top.gds),wfc_top)

check-antenna-e1: SHELL := /bin/bash
check-antenna-e1: $(ANTENNA_DIR)/wfc_top_e1.lyrdb
	$(call record,antenna_e1,python3 scripts/antenna_summary.py wfc_top=$(ANTENNA_DIR)/wfc_top_e1.lyrdb)

# ------------------------------------------------------------------
# Metal density and the chip's supply joins, release 1.1
# ------------------------------------------------------------------

# The release's sign-off runs leave out the kit's density rules, since the
# chip fills the block, and feed the supply over the whole length of the
# TopMetal2 pins. These runs measure what the chip starts from: the
# density of each level without fill, and the top's drop with its straps
# fed at both ends, as the chip joins them, or at the west end alone.
CHIP_DIR := $(CHECK_DIR)/chip

.PHONY: check-density check-density-quad check-density-top check-feed check-feed-west

# Without fill both levels break the kit's minimum densities, so these
# targets fail: make -k check-density runs both.
check-density: check-density-quad check-density-top

check-density-quad: SHELL := /bin/bash
check-density-quad: $(QUAD_GDS)
	$(call record,density_wfc_quad,signoff run signoff/density/wfc_quad.toml --only drc -j $(SIGNOFF_CORES) \
	  --out $(CHIP_DIR)/density_wfc_quad)

# The top's run reads the partition's sign-off report for its black box.
check-density-top: SHELL := /bin/bash
check-density-top: $(ECO_E1_FLOW)/wfc_top.gds
	$(call record,density_wfc_top_e1,signoff run signoff/density/wfc_top.toml -D variant=e1 \
	  -D suffix=-e1-density --only drc -j $(SIGNOFF_CORES) --out $(CHIP_DIR)/density_wfc_top_e1)

# $(call feed_run,ends): the top's drop with its straps fed at those ends
feed_run = python3 scripts/feed_config.py --def $(E1_FINAL).def --config signoff/wfc_top.toml --ends $(1) \
             --out $(CHIP_DIR)/feed_$(1)/wfc_top.toml && \
           signoff run $(CHIP_DIR)/feed_$(1)/wfc_top.toml -D variant=e1 -D suffix=-e1-feed-$(1) --only ir -v \
             -j $(SIGNOFF_CORES) --out $(CHIP_DIR)/feed_$(1)/signoff

check-feed: SHELL := /bin/bash
check-feed: $(E1_FINAL).odb
	$(call record,feed_both_e1,$(call feed_run,both))

# Fed at the west end alone, the top's drop exceeds its share, so this
# target fails. It gives the figure for a chip that joins one end.
check-feed-west: SHELL := /bin/bash
check-feed-west: $(E1_FINAL).odb
	$(call record,feed_west_e1,$(call feed_run,west))
