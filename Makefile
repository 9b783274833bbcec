# ------------------------------------------------------------------
# Makefile    Hooghly-WFC simulation, synthesis and checks
# ------------------------------------------------------------------

include tools/tools.mk

.DEFAULT_GOAL := all

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates: each stamp is rewritten only when the checksum of its files
# changes, and the stages depend on stamps instead of the files.
# $(call stamp,name,files)
stamp = $(eval STAMP_FILES_$(1) := $(2))build/stamps/$(1).sum

.PHONY: FORCE
FORCE:

build/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

PDK_ROOT   ?= /opt/pdk
PERIOD_NS  := 9.71
empty      :=
space      := $(empty) $(empty)
comma      := ,

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The source lists of the sign-off design files, for both kits
design_files = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

QUAD_RTL   := $(call design_files,designs/wfc_quad.json)
TOP_RTL    := $(call design_files,designs/wfc_top.json)
SKY130_RTL := $(subst rtl/ihp/,rtl/sky130/,$(TOP_RTL))
SKY130_QUAD := $(subst rtl/ihp/,rtl/sky130/,$(QUAD_RTL))
GATE_CHECK := tb/wfc_cg_check_gate.sv tb/wfc_cg_check_quad.sv
BENCH      := tb/wfc_tb.sv tb/wfc_gate_monitor.sv tb/wfc_gate_tb.sv $(GATE_CHECK) tb/wfc_cg_check_top.sv \
              tb/wfc_cg_tb.sv
QUAD_BENCH := tb/wfc_quad_tb.sv $(GATE_CHECK) tb/wfc_cg_quad_tb.sv
TESTS       = $(sort $(basename $(notdir $(wildcard tests/cases/*.cmd))))
QUAD_TESTS  = $(sort $(basename $(notdir $(wildcard tests/cases/quad/*.cmd))))

.PHONY: cases sim sim-sky130 sim-quad sim-quad-sky130 synth-quad synth-top synth equiv equiv-quad equiv-top \
        lint early check sim-apb-reset

# ------------------------------------------------------------------
# Test cases from the reference model
# ------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py
	python3 tests/gen_quad_cases.py

# ------------------------------------------------------------------
# Testbench in Verilator, one run for each case file
# ------------------------------------------------------------------

IHP_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IHP_MODELS  := $(IHP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(IHP_SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
               $(IHP_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               build/sim/models/ihp_clock_gate.v

SKY_LIB     := $(PDK_ROOT)/sky130A/libs.ref
SKY_MODELS  := $(SKY_LIB)/sky130_fd_sc_hd/verilog/primitives.v \
               $(SKY_LIB)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
               $(SKY_LIB)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
               $(SKY_LIB)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Registers start from zero here, and from random values in the lockstep
# runs and the sign-off runs. Both levels wrap the sign-off bench with the
# checks of their clock gates.
VERILATOR  ?= verilator
VL_COMMON  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
              --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS)
VL_FLAGS   := $(VL_COMMON) --top-module wfc_cg_tb -o Vwfc_tb
VL_QUAD    := $(VL_COMMON) --top-module wfc_cg_quad_tb -o Vwfc_quad_tb

# The kit's model of the clock gate works only in a timing simulator, so
# the testbench takes this one, a latch that is open while the clock is low.
define IHP_CLOCK_GATE
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
endef

build/sim/models/ihp_clock_gate.v:
	$(shell mkdir -p $(@D))$(file > $@,$(IHP_CLOCK_GATE))

build/sim/ihp/Vwfc_tb: $(call stamp,sim-ihp,$(TOP_RTL) $(BENCH) Makefile) build/sim/models/ihp_clock_gate.v
	@mkdir -p $(@D)
	$(VERILATOR) $(VL_FLAGS) -Mdir $(@D) $(IHP_MODELS) $(TOP_RTL) $(BENCH) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; exit 1)

build/sim/sky130/Vwfc_tb: $(call stamp,sim-sky130,$(SKY130_RTL) $(BENCH) Makefile)
	@mkdir -p $(@D)
	$(VERILATOR) $(VL_FLAGS) -Mdir $(@D) $(SKY_MODELS) $(SKY130_RTL) $(BENCH) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; exit 1)

# The partition's own testbench, which is its sign-off bench
build/sim/quad-ihp/Vwfc_quad_tb: $(call stamp,sim-quad-ihp,$(QUAD_RTL) $(QUAD_BENCH) Makefile) \
                                 build/sim/models/ihp_clock_gate.v
	@mkdir -p $(@D)
	$(VERILATOR) $(VL_QUAD) -Mdir $(@D) $(IHP_MODELS) $(QUAD_RTL) $(QUAD_BENCH) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; exit 1)

build/sim/quad-sky130/Vwfc_quad_tb: $(call stamp,sim-quad-sky130,$(SKY130_QUAD) $(QUAD_BENCH) Makefile)
	@mkdir -p $(@D)
	$(VERILATOR) $(VL_QUAD) -Mdir $(@D) $(SKY_MODELS) $(SKY130_QUAD) $(QUAD_BENCH) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; exit 1)

# A run passes when it prints BENCH PASS and no failure, as in sign-off.
# $(call run_bench,binary,tests[,plusargs])
run_bench = @fail=0; for test in $(2); do \
	  ./$(1) +verilator+seed+1 +test=$$test $(3) +period_ns=$(PERIOD_NS) > $(dir $(1))$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(dir $(1))$$test.log && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(dir $(1))$$test.log; then \
	    echo "PASS  $$test"; \
	  else \
	    echo "FAIL  $$test  ($(dir $(1))$$test.log)"; fail=1; \
	  fi; \
	done; exit $$fail

# Each gate's summary lines are added up over the runs of a level, and a
# gate whose condition held in none of them fails, since it went unchecked.
# $(call gate_totals,logs)
gate_totals = @awk -F': ' '/^wfc_cg: / { \
	    if (!($$2 in checked)) order[++gates] = $$2; \
	    split($$3, field, ", "); \
	    checked[$$2] += field[1]; condition[$$2] += field[2]; edges[$$2] += field[3]; \
	    missed[$$2] += field[4]; extra[$$2] += field[5] } \
	  END { \
	    printf "%-36s %9s %9s %9s %7s %7s\n", "gate", "checked", "condition", "edges", "missed", "extra"; \
	    for (g = 1; g <= gates; g++) { \
	      name = order[g]; \
	      printf "%-36s %9d %9d %9d %7d %7d%s\n", name, checked[name], condition[name], edges[name], \
	             missed[name], extra[name], condition[name] == 0 ? "  never opened" : ""; \
	      if (condition[name] == 0) idle++ } \
	    if (gates == 0) { print "no gate summary in the logs"; exit 1 } \
	    if (idle) { printf "%d gates never opened\n", idle; exit 1 } }' $(1)

sim: sim-quad sim-apb-reset build/sim/ihp/Vwfc_tb
	$(call run_bench,build/sim/ihp/Vwfc_tb,$(TESTS))
	$(call gate_totals,$(TESTS:%=build/sim/ihp/%.log))

sim-sky130: sim-quad-sky130 build/sim/sky130/Vwfc_tb
	$(call run_bench,build/sim/sky130/Vwfc_tb,$(TESTS))
	$(call gate_totals,$(TESTS:%=build/sim/sky130/%.log))

sim-quad: build/sim/quad-ihp/Vwfc_quad_tb
	$(call run_bench,$<,$(QUAD_TESTS))
	$(call gate_totals,$(QUAD_TESTS:%=build/sim/quad-ihp/%.log))

sim-quad-sky130: build/sim/quad-sky130/Vwfc_quad_tb
	$(call run_bench,$<,$(QUAD_TESTS))
	$(call gate_totals,$(QUAD_TESTS:%=build/sim/quad-sky130/%.log))

# ------------------------------------------------------------------
# APB accesses cut by rst_n, in four states
# ------------------------------------------------------------------

# The simulator compiles and runs in one step, so the bench runs on every
# call. A run passes when it exits 0 and prints BENCH PASS.
APB_RESET_DIR   := build/sim/apb-reset
APB_RESET_BENCH := tb/wfc_apb_reset_tb.sv
APB_RESET_RUN   := $(subst {top},wfc_apb_reset_tb,$(subst {files},$(APB_RESET_DIR)/files.f, \
                   $(subst {plusargs},,$(SIM_BATCH))))

sim-apb-reset: build/sim/models/ihp_clock_gate.v
	@mkdir -p $(APB_RESET_DIR)
	@printf '%s\n' $(IHP_MODELS) $(TOP_RTL) $(APB_RESET_BENCH) > $(APB_RESET_DIR)/files.f
	@timeout 1800 $(APB_RESET_RUN) > $(APB_RESET_DIR)/run.log 2>&1; status=$$?; \
	grep '^SUMMARY\|^FAILED' $(APB_RESET_DIR)/run.log | head -n 40; \
	if [ $$status = 0 ] && grep -qx 'BENCH PASS' $(APB_RESET_DIR)/run.log && \
	   ! grep -q 'BENCH FAIL' $(APB_RESET_DIR)/run.log; then \
	  echo "PASS  apb_reset"; \
	else \
	  echo "FAIL  apb_reset  ($(APB_RESET_DIR)/run.log, exit $$status)"; exit 1; \
	fi

# The gate checks against copies of the RTL with one gate enable forced
.PHONY: sim-gates-bad
sim-gates-bad: build/sim/quad-ihp/Vwfc_quad_tb build/sim/ihp/Vwfc_tb
	VERILATOR_RUN='$(VERILATOR) $(VL_COMMON)' QUAD_SOURCES='$(IHP_MODELS) $(QUAD_RTL)' \
	  TOP_SOURCES='$(IHP_MODELS) $(TOP_RTL)' QUAD_CHECK='$(QUAD_BENCH)' TOP_CHECK='$(BENCH)' \
	  QUAD_CLEAN=build/sim/quad-ihp/Vwfc_quad_tb TOP_CLEAN=build/sim/ihp/Vwfc_tb WORK=build/sim/gates-bad \
	  tests/gate_monitor_bad.sh

# ------------------------------------------------------------------
# Lockstep runs with every clock gate open
# ------------------------------------------------------------------

# Every case runs in two builds from the same start, one with the clock
# gate model above and one whose gates pass every edge. A gate enable
# that misses a capture shows as a difference at a port in a cycle in
# which the interface specification defines that port. Each case runs
# from registers at zero and from random registers of the same seed.
.PHONY: sim-lockstep sim-lockstep-top sim-lockstep-quad sim-lockstep-bad

define IHP_CLOCK_GATE_OPEN
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  assign GCLK = CLK;
endmodule
endef

build/sim/models/ihp_clock_gate_open.v:
	$(shell mkdir -p $(@D))$(file > $@,$(IHP_CLOCK_GATE_OPEN))

LOCKSTEP_NAME     ?= lockstep
LOCKSTEP_DIR      := build/$(LOCKSTEP_NAME)
LOCKSTEP_TOP_RTL  ?= $(TOP_RTL)
LOCKSTEP_QUAD_RTL ?= $(QUAD_RTL)
LOCKSTEP_STARTS   ?= zero random
LOCKSTEP_SRAMS    := $(filter-out build/sim/models/ihp_clock_gate.v,$(IHP_MODELS))
LOCKSTEP_TOP_TB   := tb/wfc_tb.sv tb/wfc_lockstep_tb.sv
LOCKSTEP_QUAD_TB  := tb/wfc_quad_tb.sv tb/wfc_lockstep_quad_tb.sv

# $(call lockstep_build,top module,gate model,sources)
lockstep_build = @mkdir -p $(@D); \
  $(VERILATOR) $(VL_COMMON) --top-module $(1) -o Vlockstep -Mdir $(@D) $(LOCKSTEP_SRAMS) $(2) $(3) \
    > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(LOCKSTEP_DIR)/top-gated/Vlockstep: $(call stamp,$(LOCKSTEP_NAME)-top,$(LOCKSTEP_TOP_RTL) $(LOCKSTEP_TOP_TB) Makefile) \
                                    build/sim/models/ihp_clock_gate.v
	$(call lockstep_build,wfc_lockstep_tb,build/sim/models/ihp_clock_gate.v,$(LOCKSTEP_TOP_RTL) $(LOCKSTEP_TOP_TB))

$(LOCKSTEP_DIR)/top-open/Vlockstep: $(call stamp,$(LOCKSTEP_NAME)-top,$(LOCKSTEP_TOP_RTL) $(LOCKSTEP_TOP_TB) Makefile) \
                                   build/sim/models/ihp_clock_gate_open.v
	$(call lockstep_build,wfc_lockstep_tb,build/sim/models/ihp_clock_gate_open.v,$(LOCKSTEP_TOP_RTL) $(LOCKSTEP_TOP_TB))

$(LOCKSTEP_DIR)/quad-gated/Vlockstep: $(call stamp,$(LOCKSTEP_NAME)-quad,$(LOCKSTEP_QUAD_RTL) $(LOCKSTEP_QUAD_TB) Makefile) \
                                     build/sim/models/ihp_clock_gate.v
	$(call lockstep_build,wfc_lockstep_quad_tb,build/sim/models/ihp_clock_gate.v,$(LOCKSTEP_QUAD_RTL) $(LOCKSTEP_QUAD_TB))

$(LOCKSTEP_DIR)/quad-open/Vlockstep: $(call stamp,$(LOCKSTEP_NAME)-quad,$(LOCKSTEP_QUAD_RTL) $(LOCKSTEP_QUAD_TB) Makefile) \
                                    build/sim/models/ihp_clock_gate_open.v
	$(call lockstep_build,wfc_lockstep_quad_tb,build/sim/models/ihp_clock_gate_open.v,$(LOCKSTEP_QUAD_RTL) $(LOCKSTEP_QUAD_TB))

# Both builds of a case run side by side with the same seed, and every
# case is compared even after one has failed.
# $(call lockstep_runs,level,tests)
lockstep_runs = for test in $(2); do for start in $(LOCKSTEP_STARTS); do \
	  run=$(LOCKSTEP_DIR)/runs/$(1)/$$test-$$start; rm -rf $$run; mkdir -p $$run; \
	  case $$start in random) reset=2 ;; *) reset=0 ;; esac; \
	  for build in gated open; do \
	    ./$(LOCKSTEP_DIR)/$(1)-$$build/Vlockstep +verilator+seed+1 +verilator+rand+reset+$$reset +test=$$test \
	      +trace=$$run/$$build.trace +period_ns=$(PERIOD_NS) > $$run/$$build.log 2>&1 & \
	  done; wait; \
	  python3 scripts/gate_lockstep.py --level $(1) --run $$test-$$start --log $$run/gated.log $$run/open.log \
	    $$run/gated.trace $$run/open.trace || status=1; \
	done; done

LOCKSTEP_TOP_BUILDS  := $(LOCKSTEP_DIR)/top-gated/Vlockstep $(LOCKSTEP_DIR)/top-open/Vlockstep
LOCKSTEP_QUAD_BUILDS := $(LOCKSTEP_DIR)/quad-gated/Vlockstep $(LOCKSTEP_DIR)/quad-open/Vlockstep

sim-lockstep: $(LOCKSTEP_QUAD_BUILDS) $(LOCKSTEP_TOP_BUILDS)
	@status=0; $(call lockstep_runs,quad,$(QUAD_TESTS)); $(call lockstep_runs,top,$(TESTS)); exit $$status

sim-lockstep-top: $(LOCKSTEP_TOP_BUILDS)
	@status=0; $(call lockstep_runs,top,$(TESTS)); exit $$status

sim-lockstep-quad: $(LOCKSTEP_QUAD_BUILDS)
	@status=0; $(call lockstep_runs,quad,$(QUAD_TESTS)); exit $$status

# Narrow gates in copies of the RTL, and broken traces
sim-lockstep-bad:
	THREADS=$(THREADS) tests/gate_lockstep_bad.sh

# ------------------------------------------------------------------
# Synthesis at the IHP slow corner
# ------------------------------------------------------------------

# The top takes the partition's abstract where the flow has written one
# from the current partition netlist, and a black box otherwise.
QUAD_FRESH        := $(shell test build/flow/quad/wfc_quad_slow.lib -nt build/synth/wfc_quad/wfc_quad.v && echo yes)
QUAD_ABSTRACT_LIB := $(if $(QUAD_FRESH),$(abspath build/flow/quad/wfc_quad_slow.lib))
QUAD_ABSTRACT_LEF := $(if $(QUAD_FRESH),$(abspath build/flow/quad/wfc_quad.lef))
QUAD_BOX          := $(if $(QUAD_FRESH),,wfc_quad)

synth-quad: build/synth/wfc_quad/wfc_quad.v
synth-top:  build/synth/wfc_top/wfc_top.v
synth: synth-quad synth-top

build/synth/wfc_quad/wfc_quad.v: $(call stamp,synth-quad,$(QUAD_RTL) constraints/wfc_quad.sdc tools/synth.tcl)
	@mkdir -p $(@D)
	$(SYNTH_RUN) wfc_quad $(@D) $(QUAD_RTL) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

build/synth/wfc_top/wfc_top.v: $(call stamp,synth-top,$(TOP_RTL) constraints/wfc_top.sdc tools/synth.tcl)
	@mkdir -p $(@D)
	WFC_QUAD_LIB=$(QUAD_ABSTRACT_LIB) WFC_QUAD_LEF=$(QUAD_ABSTRACT_LEF) \
	  $(SYNTH_RUN) wfc_top $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	@cat $(@D)/counts.txt

# ------------------------------------------------------------------
# sky130 reference synthesis at 80 MHz
# ------------------------------------------------------------------

.PHONY: synth-sky130

STA       ?= sta
SKY_SYNTH := build/synth/sky130

synth-sky130: $(SKY_SYNTH)/sta.txt

# A failed check removes the netlist, so that the next call runs again.
$(SKY_SYNTH)/wfc_top.v: $(call stamp,synth-sky130,$(SKY130_RTL) constraints/wfc_top_sky130.sdc tools/synth_sky130.tcl)
	@mkdir -p $(@D)
	$(SYNTH_SKY130_RUN) $(@D) $(SKY130_RTL) > $(@D)/synth.log 2>&1 \
	  || (rm -f $@; tail -n 20 $(@D)/synth.log; exit 1)
	@cat $(@D)/summary.txt

# The netlist is timed again in OpenSTA with the kit's wire-load model.
# Recovery is left out, because the reset trees are built in layout, as
# the clock trees are.
define SKY130_STA
read_liberty $(SKY_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $(SKY_LIB)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_liberty $(SKY_LIB)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $(SKY_SYNTH)/wfc_top.v
link_design wfc_top
read_sdc constraints/wfc_top_sky130.sdc
set sta_recovery_removal_checks_enabled 0
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -through [get_pins -hierarchical *u_mem/dout0*] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
if {[worst_slack -max] < 0} { exit 1 }
endef

$(SKY_SYNTH)/sta.txt: $(SKY_SYNTH)/wfc_top.v
	$(file > $(@D)/sta.tcl,$(SKY130_STA))
	$(STA) -no_splash -exit $(@D)/sta.tcl > $@ 2>&1 \
	  || (mv $@ $@.failed; tail -n 20 $@.failed; exit 1)
	@tail -n 1 $@

# ------------------------------------------------------------------
# Equivalence of the synthesized netlists with the RTL
# ------------------------------------------------------------------

IHP_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB    := $(IHP_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CAL_LIB     := $(IHP_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
BANK_LIB    := $(IHP_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The checker refuses paths through a link, so it works in the real folder.
EQUIV_DIR    = $(shell mkdir -p build/equiv && cd build/equiv && pwd -P)
yaml_list    = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
QUAD_LIBS   := $(CELL_LIB) $(CAL_LIB)
TOP_LIBS    := $(CELL_LIB) $(CAL_LIB) $(BANK_LIB) $(QUAD_ABSTRACT_LIB)

equiv: equiv-quad equiv-top

equiv-quad: build/synth/wfc_quad/wfc_quad.v
	rm -rf $(EQUIV_DIR)/wfc_quad && mkdir -p $(EQUIV_DIR)/wfc_quad/in
	$(call equiv_ref,wfc_quad,$(QUAD_LIBS),,$(EQUIV_DIR)/wfc_quad/in/ref.v,$(QUAD_RTL)) \
	  > $(EQUIV_DIR)/wfc_quad/ref.log 2>&1
	cp $< $(EQUIV_DIR)/wfc_quad/in/net.v
	cp -r $(<D)/stages $(EQUIV_DIR)/wfc_quad/in/st
	$(call equiv_job,wfc_quad,$(call yaml_list,$(QUAD_LIBS)),clk,rst_n: 0,on) \
	  > $(EQUIV_DIR)/wfc_quad/job.yaml
	cd $(EQUIV_DIR)/wfc_quad && $(EQUIV_RUN) job.yaml > run.log 2>&1 || (tail -n 3 run.log; exit 1)
	@tail -n 1 $(EQUIV_DIR)/wfc_quad/run.log

# The placed partition has scan: the comparison holds scan_en at 0, and
# the chain outputs leave both designs, since the RTL ties them low.
equiv-quad-place: build/flow/quad/6_detail.odb
	rm -rf $(EQUIV_DIR)/wfc_quad_place && mkdir -p $(EQUIV_DIR)/wfc_quad_place/in
	$(call equiv_ref,wfc_quad,$(QUAD_LIBS),,$(EQUIV_DIR)/wfc_quad_place/in/ref.v,$(QUAD_RTL),scan_out) \
	  > $(EQUIV_DIR)/wfc_quad_place/ref.log 2>&1
	python3 scripts/drop_output.py build/flow/quad/6_detail.v wfc_quad scan_out \
	  $(EQUIV_DIR)/wfc_quad_place/in/net.v
	cp -r build/synth/wfc_quad/stages $(EQUIV_DIR)/wfc_quad_place/in/st
	$(call equiv_job,wfc_quad,$(call yaml_list,$(QUAD_LIBS)),clk,rst_n: 0,on,scan_en: 0$(comma) scan_mode: 0) \
	  > $(EQUIV_DIR)/wfc_quad_place/job.yaml
	cd $(EQUIV_DIR)/wfc_quad_place && $(EQUIV_RUN) job.yaml > run.log 2>&1 || (tail -n 3 run.log; exit 1)
	@tail -n 1 $(EQUIV_DIR)/wfc_quad_place/run.log

# Two clocks: pulses and crossings are left to the sign-off crossing check.
equiv-top: build/synth/wfc_top/wfc_top.v
	rm -rf $(EQUIV_DIR)/wfc_top && mkdir -p $(EQUIV_DIR)/wfc_top/in
	$(call equiv_ref,wfc_top,$(TOP_LIBS),$(QUAD_BOX),$(EQUIV_DIR)/wfc_top/in/ref.v,$(TOP_RTL)) \
	  > $(EQUIV_DIR)/wfc_top/ref.log 2>&1
	cp $< $(EQUIV_DIR)/wfc_top/in/net.v
	cp -r $(<D)/stages $(EQUIV_DIR)/wfc_top/in/st
	$(call equiv_job,wfc_top,$(call yaml_list,$(TOP_LIBS)),clk$(comma) pclk,rst_n: 0$(comma) presetn: 0,off) \
	  > $(EQUIV_DIR)/wfc_top/job.yaml
	cd $(EQUIV_DIR)/wfc_top && $(EQUIV_RUN) job.yaml > run.log 2>&1 || (tail -n 3 run.log; exit 1)
	@tail -n 1 $(EQUIV_DIR)/wfc_top/run.log

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

lint: build/sim/models/ihp_clock_gate.v
	$(call synth_lint,wfc_top,$(IHP_MODELS),$(TOP_RTL))

# ------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------

# Each level's placed DEF where the flow has made one from the current
# netlist, else the netlist. The top takes its DEF only beside a current
# abstract of the partition, and runs with a black box otherwise.
newer       = $(shell test $(1) -nt $(2) && echo $(1))
QUAD_EARLY  = $(or $(call newer,build/flow/quad/4_place.def,build/synth/wfc_quad/wfc_quad.v),build/synth/wfc_quad/wfc_quad.v)
TOP_EARLY   = $(or $(if $(QUAD_FRESH),$(call newer,build/flow/top/4_place.def,build/synth/wfc_top/wfc_top.v)),build/synth/wfc_top/wfc_top.v)

early: synth
	signoff run signoff/wfc_quad.toml --early $(QUAD_EARLY) --out build/signoff-quad-early
	signoff run signoff/wfc_top.toml --early $(TOP_EARLY) $(if $(QUAD_FRESH),,-D quad_views=build/synth/no_abstract) \
	  --out build/signoff-top-early

check:
	signoff run signoff/wfc_quad.toml --only lock,design,bench --out build/signoff-quad-check
	signoff run signoff/wfc_top.toml --only lock,design,bench --out build/signoff-top-check

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

QUAD_NETLIST := build/synth/wfc_quad/wfc_quad.v
TOP_NETLIST  := build/synth/wfc_top/wfc_top.v
OPENROAD     ?= openroad

include flow/flow.mk
include flow/handoff.mk

# ------------------------------------------------------------------
# Every result, and the checks of every landing
# ------------------------------------------------------------------

.PHONY: all ci pictures

all: synth flow flow-pictures

# The committed pictures are copies of the flow's, made by this target.
pictures: flow-pictures flow-pictures-routed
	cp build/flow/top/wfc_top.png doc/img/wfc_top_placed.png
	cp build/flow/quad/wfc_quad.png doc/img/wfc_quad_placed.png
	cp build/flow/top/wfc_top_routed.png doc/img/wfc_top_routed.png
	cp build/flow/quad/wfc_quad_routed.png doc/img/wfc_quad_routed.png

ci:
	scripts/ci.sh

# ------------------------------------------------------------------
# Project checks of the routed levels
# ------------------------------------------------------------------

CHECK_DIR      ?= build/checks
QUAD_FINAL     := $(QUAD_DIR)/12_eco
TOP_FINAL      := $(TOP_DIR)/12_eco
QUAD_SIGNOFF   := build/signoff/wfc_quad
TOP_SIGNOFF    := build/signoff/wfc_top
PLATFORM_JSON  := $(FLOW_PLATFORM)/platform.json
CELL_MODELS    := $(CHECK_DIR)/models/sg13g2_cells.v
GATE_MODELS    := $(CELL_MODELS) $(IHP_MODELS)
SCAN_REPORT    = $(1)/reports/scan_chains.rpt
OWN_CHECKS     := scan_shift_quad scan_shift_top control_x_rtl control_x_netlist flat_timing targets \
                  power_targets

.PHONY: check-scan check-control-x check-flat check-targets check-power check-bad-inputs \
        signoff signoff-clean signoff-build signoff-runs signoff-checks

$(CELL_MODELS): $(CELL_LIB)
	@mkdir -p $(@D)
	$(call sim_cell_models,$(CELL_LIB),$@) > $(@D)/models.log 2>&1 || (cat $(@D)/models.log; exit 1)

# $(call record,name,command): the command's table in CHECK_DIR/name.txt
record = @mkdir -p $(CHECK_DIR); $(2) 2>&1 | tee $(CHECK_DIR)/$(1).txt; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------
# Scan shift through every chain of both levels
# ------------------------------------------------------------------

SCAN_SHIFT = python3 scripts/scan_shift.py --platform $(PLATFORM_JSON) $(addprefix --model ,$(GATE_MODELS)) \
             --simulator '$(SIM_BATCH)'

check-scan: SHELL := /bin/bash
check-scan: $(QUAD_FINAL).odb $(TOP_FINAL).odb $(GATE_MODELS)
	-$(call record,scan_shift_quad,$(SCAN_SHIFT) --level quad --netlist $(QUAD_FINAL).v \
	  --chains $(call SCAN_REPORT,$(QUAD_DIR)) --work $(CHECK_DIR)/scan_shift_quad)
	$(call record,scan_shift_top,$(SCAN_SHIFT) --level top --netlist $(TOP_FINAL).v \
	  --chains $(call SCAN_REPORT,$(TOP_DIR)) --partition-netlist $(QUAD_FINAL).v \
	  --partition-chains $(call SCAN_REPORT,$(QUAD_DIR)) --work $(CHECK_DIR)/scan_shift_top)

# ------------------------------------------------------------------
# Control outputs after reset, four states, RTL and netlists
# ------------------------------------------------------------------

CONTROL_X = python3 scripts/control_x.py --simulator '$(SIM_BATCH)'

check-control-x: SHELL := /bin/bash
check-control-x: $(QUAD_FINAL).odb $(TOP_FINAL).odb $(GATE_MODELS)
	-$(call record,control_x_rtl,$(CONTROL_X) --design rtl $(addprefix --source ,$(IHP_MODELS) $(TOP_RTL)) \
	  --work $(CHECK_DIR)/control_x_rtl)
	$(call record,control_x_netlist,$(CONTROL_X) --design netlist \
	  $(addprefix --source ,$(GATE_MODELS) $(QUAD_FINAL).v $(TOP_FINAL).v) --work $(CHECK_DIR)/control_x_netlist)

# ------------------------------------------------------------------
# Flat timing with the sign-off parasitics of both levels
# ------------------------------------------------------------------

check-flat: SHELL := /bin/bash
check-flat: $(QUAD_FINAL).odb $(TOP_FINAL).odb
	$(call record,flat_timing,python3 scripts/flat_timing.py --top-netlist $(TOP_FINAL).v \
	  --partition-netlist $(QUAD_FINAL).v --top-parasitics '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --partition-parasitics '$(QUAD_SIGNOFF)/parasitics/{corner}.spef' --sdc $(TOP_SDC) \
	  --timer '$(TIMER_RUN)' --work $(CHECK_DIR)/flat_timing)

# ------------------------------------------------------------------
# Utilization, channels, outline, pass-through latency, IR drop
# ------------------------------------------------------------------

check-targets: SHELL := /bin/bash
check-targets: $(QUAD_FINAL).odb $(TOP_FINAL).odb
	$(call record,targets,python3 scripts/check_targets.py --partition-def $(QUAD_FINAL).def \
	  --top-def $(TOP_FINAL).def --top-netlist $(TOP_FINAL).v --partition-lef $(QUAD_LEF) \
	  --platform $(PLATFORM_JSON) --partition-signoff $(QUAD_SIGNOFF) --top-signoff $(TOP_SIGNOFF))

# ------------------------------------------------------------------
# Power targets on the top's workload, from the breakdown
# ------------------------------------------------------------------

check-power: SHELL := /bin/bash
check-power: power-breakdown
	$(call record,power_targets,python3 scripts/power_targets.py --breakdown $(POWER_DIR)/wfc_top/breakdown.json)

# ------------------------------------------------------------------
# Stricter antenna deck on the final GDS of both levels
# ------------------------------------------------------------------

# The partition's abstract has no antenna data, and the kit's deck counts
# a driver that only a higher metal joins, so antennas on nets across a
# partition's edge pass both the router and sign-off. A copy of the kit's
# deck, made at run time, counts a net as protected only by a diode of its
# own. It runs on one core, about 10 minutes on the partition and over half
# an hour on the top, so it stays outside make signoff.
KLAYOUT       ?= klayout
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   := $(CHECK_DIR)/antenna

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@grep -q '"d" => diode, var' $@ && grep -q "put('has_diode', 0)" $@ \
	  || (echo "the kit's antenna deck has changed"; rm -f $@; exit 1)

# $(call antenna_run,gds,top cell)
antenna_run = $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(1) -rd topcell=$(2) \
              -rd report=$(abspath $@) > $(basename $@).log 2>&1 || (tail -n 5 $(basename $@).log; exit 1)

$(ANTENNA_DIR)/wfc_quad.lyrdb: $(ANTENNA_DIR)/strict.drc $(QUAD_GDS)
	$(call antenna_run,$(abspath $(QUAD_GDS)),wfc_quad)

$(ANTENNA_DIR)/wfc_top.lyrdb: $(ANTENNA_DIR)/strict.drc $(TOP_DIR)/wfc_top.gds
	$(call antenna_run,$(abspath $(TOP_DIR)/wfc_top.gds),wfc_top)

.PHONY: check-antenna
check-antenna: SHELL := /bin/bash
check-antenna: $(ANTENNA_DIR)/wfc_quad.lyrdb $(ANTENNA_DIR)/wfc_top.lyrdb
	$(call record,antenna,python3 scripts/antenna_summary.py wfc_quad=$(ANTENNA_DIR)/wfc_quad.lyrdb \
	  wfc_top=$(ANTENNA_DIR)/wfc_top.lyrdb)

# ------------------------------------------------------------------
# Each check against broken inputs
# ------------------------------------------------------------------

# Every test runs, and the target fails if one of them does.
check-bad-inputs: $(QUAD_FINAL).odb $(TOP_FINAL).odb $(GATE_MODELS)
	@status=0; \
	tests/scan_shift_bad.sh $(QUAD_FINAL).v $(call SCAN_REPORT,$(QUAD_DIR)) $(PLATFORM_JSON) '$(SIM_BATCH)' \
	  $(GATE_MODELS) || status=1; \
	tests/control_x_bad.sh '$(SIM_BATCH)' $(IHP_MODELS) $(TOP_RTL) || status=1; \
	tests/flat_timing_bad.sh $(TOP_FINAL).v $(QUAD_FINAL).v '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  '$(QUAD_SIGNOFF)/parasitics/{corner}.spef' $(TOP_SDC) '$(TIMER_RUN)' || status=1; \
	tests/check_targets_bad.sh $(QUAD_FINAL).def $(TOP_FINAL).def $(TOP_FINAL).v $(QUAD_LEF) $(PLATFORM_JSON) \
	  || status=1; \
	tests/power_targets_bad.sh || status=1; \
	if [ -f $(ANTENNA_DIR)/wfc_quad.lyrdb ]; then tests/antenna_summary_bad.sh $(ANTENNA_DIR)/wfc_quad.lyrdb \
	  || status=1; else echo "antenna summary test needs make check-antenna"; status=1; fi; \
	exit $$status

# ------------------------------------------------------------------
# Sign-off: both levels rebuilt from the sources, judged, then checked
# ------------------------------------------------------------------

# The top is synthesized in a make run of its own, since the choice of
# the partition's abstract is made when the Makefile is read.
signoff: SHELL := /bin/bash
signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) signoff-clean
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) signoff-build
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) signoff-runs
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k signoff-checks
	$(call record,summary,python3 scripts/signoff_summary.py --pending signoff/pending \
	  --signoff $(CHECK_DIR)/signoff_wfc_quad.txt $(CHECK_DIR)/signoff_wfc_top.txt \
	  --own $(addprefix $(CHECK_DIR)/,$(addsuffix .txt,$(OWN_CHECKS))))

signoff-clean:
	rm -rf build/synth build/flow $(QUAD_SIGNOFF) $(TOP_SIGNOFF) $(CHECK_DIR)

signoff-build:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-quad flow-quad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-top flow-top-route

# One level at a time, the partition first, since the top's run needs its
# pass. Each run writes its figures into runs/signoff.csv.
SIGNOFF_CORES ?= 12
signoff-runs: SHELL := /bin/bash
signoff-runs:
	-$(call record,signoff_wfc_quad,signoff run signoff/wfc_quad.toml --record -j $(SIGNOFF_CORES))
	-$(call record,signoff_wfc_top,signoff run signoff/wfc_top.toml --record -j $(SIGNOFF_CORES))

signoff-checks: check-scan check-control-x check-flat check-targets check-power

# ------------------------------------------------------------------
# Power of both levels by part, from the sign-off workloads
# ------------------------------------------------------------------

# The open timer's power engine is the one that sign-off's power check
# runs, so each level's total can be held to sign-off's own figure.
POWER_DIR    ?= build/power
POWER_RUN     = $(OPENROAD) -no_splash -no_init -threads 1 -exit
POWER_LEFS   := $(addprefix $(FLOW_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
                RM_IHPSG13_1P_1024x32_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
POWER_TYP     = parasitics/typ_1p20V_25C.spef
POWER_QUADS  := u_quad0 u_quad1 u_quad2 u_quad3
POWER_COMMON  = --period-ns $(PERIOD_NS) --cell-libs $(HANDOFF_CELL_LIBS) --sram-libs $(IHP_LIB)/sg13g2_sram/lib \
                --timer '$(POWER_RUN)'
POWER_OPTIONS = --level wfc_quad $(POWER_COMMON) --def $(QUAD_FINAL).def --lef $(POWER_LEFS) \
                --spef $(QUAD_SIGNOFF)/$(POWER_TYP) --sdc $(QUAD_SDC)
POWER_QUAD    = python3 scripts/power_breakdown.py $(POWER_OPTIONS)

# $(call power_record,name,command): the command's tables in POWER_DIR/name.txt
power_record = @mkdir -p $(POWER_DIR); $(2) 2>&1 | tee $(POWER_DIR)/$(1).txt; exit $${PIPESTATUS[0]}

.PHONY: power-breakdown power-quad power-quad-in-top power-top power-breakdown-bad

power-breakdown: power-top

power-quad: SHELL := /bin/bash
power-quad:
	$(call power_record,wfc_quad,$(POWER_QUAD) --workload "own workload" \
	  --activity $(QUAD_SIGNOFF)/activity/activity.tcl --signoff $(QUAD_SIGNOFF)/report.json \
	  --work $(POWER_DIR)/wfc_quad)

# The top's figure counts each partition at its own workload's power.
# Each partition's power in the top's workload is sign-off's power check
# on a copy of the partition's configuration whose bench is the top's,
# one copy for each instance, as the partition was measured before it
# had a bench of its own.
power-quad-in-top: SHELL := /bin/bash
power-quad-in-top:
	@for quad in $(POWER_QUADS); do \
	  python3 scripts/power_variant.py --partition-design designs/wfc_quad.json --top-design designs/wfc_top.json \
	    --config signoff/wfc_quad.toml --instance $$quad --out $(POWER_DIR)/in_top/$$quad || exit 1; \
	  signoff run $(POWER_DIR)/in_top/$$quad/wfc_quad.toml --only power -j $(THREADS) \
	    --out $(POWER_DIR)/in_top/$$quad/signoff > $(POWER_DIR)/in_top/$$quad/signoff.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/in_top/$$quad/signoff.log; exit 1; }; \
	  tail -n 1 $(POWER_DIR)/in_top/$$quad/signoff.log; \
	  $(POWER_QUAD) --workload "top's workload, $$quad" \
	    --activity $(POWER_DIR)/in_top/$$quad/signoff/activity/activity.tcl \
	    --signoff $(POWER_DIR)/in_top/$$quad/signoff/report.json --work $(POWER_DIR)/wfc_quad_$$quad \
	    > $(POWER_DIR)/wfc_quad_$$quad.txt 2>&1; status=$$?; tail -n 1 $(POWER_DIR)/wfc_quad_$$quad.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

power-top: SHELL := /bin/bash
power-top: power-quad power-quad-in-top
	$(call power_record,wfc_top,python3 scripts/power_breakdown.py --level wfc_top $(POWER_COMMON) \
	  --workload "top's workload" --def $(TOP_FINAL).def --lef $(POWER_LEFS) $(QUAD_LEF) \
	  --block 'wfc_quad=$(QUAD_DIR)/wfc_quad_{role}.lib' --spef $(TOP_SIGNOFF)/$(POWER_TYP) --sdc $(TOP_SDC) \
	  --activity $(TOP_SIGNOFF)/activity/activity.tcl --signoff $(TOP_SIGNOFF)/report.json \
	  --partition $(POWER_DIR)/wfc_quad/breakdown.json \
	  --partition-in-top $(foreach quad,$(POWER_QUADS),$(quad)=$(POWER_DIR)/wfc_quad_$(quad)/breakdown.json) \
	  --work $(POWER_DIR)/wfc_top)

# ------------------------------------------------------------------
# Power estimate before routing
# ------------------------------------------------------------------

# A change is judged at the clock tree stage, before routing. Sign-off's
# power check runs the level's workload on that stage's netlist and
# then stops, since it extracts only routed wires; its activity is
# taken, and the breakdown estimates the wires from the placement.
ESTIMATE_STAGE    ?= 7_cts
ESTIMATE_DIR      ?= build/estimate
ESTIMATE_QUAD_DEF ?= $(QUAD_DIR)/$(ESTIMATE_STAGE).def
ESTIMATE_TOP_DEF  ?= $(TOP_DIR)/$(ESTIMATE_STAGE).def
ESTIMATE_LAYER    := Metal3

# $(call estimate_run,level,def,options): activity of the stage, then the estimate
estimate_run = mkdir -p $(ESTIMATE_DIR) && \
  sed -e 's|^def .*|def   = "$(abspath $(2))"|' signoff/$(1).toml > $(ESTIMATE_DIR)/$(1).toml && \
  { signoff run $(ESTIMATE_DIR)/$(1).toml --only power -j $(THREADS) --out $(ESTIMATE_DIR)/signoff_$(1) \
      > $(ESTIMATE_DIR)/signoff_$(1).log 2>&1; \
    test -s $(ESTIMATE_DIR)/signoff_$(1)/activity/activity.tcl \
      || { tail -n 20 $(ESTIMATE_DIR)/signoff_$(1).log; exit 1; }; } && \
  python3 scripts/power_breakdown.py --level $(1) $(POWER_COMMON) --workload "$(if $(filter wfc_quad,$(1)),own,top's) workload" \
    --def $(2) --lef $(POWER_LEFS) $(3) --estimate-layer $(ESTIMATE_LAYER) \
    --activity $(ESTIMATE_DIR)/signoff_$(1)/activity/activity.tcl --work $(ESTIMATE_DIR)/$(1)

.PHONY: power-estimate power-estimate-quad power-estimate-top

power-estimate: power-estimate-quad power-estimate-top

power-estimate-quad: SHELL := /bin/bash
power-estimate-quad: $(ESTIMATE_QUAD_DEF)
	set -o pipefail; $(call estimate_run,wfc_quad,$(ESTIMATE_QUAD_DEF),--sdc $(QUAD_SDC)) | tee $(ESTIMATE_DIR)/wfc_quad.txt

power-estimate-top: SHELL := /bin/bash
power-estimate-top: $(ESTIMATE_TOP_DEF)
	set -o pipefail; $(call estimate_run,wfc_top,$(ESTIMATE_TOP_DEF),$(QUAD_LEF) --block 'wfc_quad=$(QUAD_DIR)/wfc_quad_{role}.lib' \
	  --sdc $(TOP_SDC)) | tee $(ESTIMATE_DIR)/wfc_top.txt

# The breakdown against broken copies of the partition's inputs
power-breakdown-bad:
	tests/power_breakdown_bad.sh $(QUAD_SIGNOFF) $(POWER_OPTIONS)

# ------------------------------------------------------------------
# Power of both levels at a sustained event rate
# ------------------------------------------------------------------

# The top's bench run late_early sends events back to back once the
# calibration words are loaded. Its power is counted between two of the
# MARK lines that it prints, whose cycles come from the top's sign-off
# bench log. A top with an ECO stage passes its final database, sign-off
# folder, design and the sign-off command's -D options.
SUSTAINED_DIR         ?= $(POWER_DIR)/sustained
SUSTAINED_TEST        ?= late_early
SUSTAINED_FROM        ?= alternating
SUSTAINED_TO          ?= window_end
SUSTAINED_TOP_FINAL   ?= $(TOP_FINAL)
SUSTAINED_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
SUSTAINED_TOP_DESIGN  ?= designs/wfc_top.json
SUSTAINED_TOP_VARS    ?=
SUSTAINED_LABEL        = $(SUSTAINED_TEST)$(if $(SUSTAINED_FROM), from $(SUSTAINED_FROM))$(if $(SUSTAINED_TO), to $(SUSTAINED_TO))
SUSTAINED_VARIANT      = python3 scripts/power_variant.py --top-design $(SUSTAINED_TOP_DESIGN) \
                         --workload $(SUSTAINED_TEST) --period-ns $(PERIOD_NS) \
                         --marks '$(SUSTAINED_TOP_SIGNOFF)/bench/run.test=$(SUSTAINED_TEST)*.log' \
                         $(if $(SUSTAINED_FROM),--from-mark $(SUSTAINED_FROM)) $(if $(SUSTAINED_TO),--to-mark $(SUSTAINED_TO))

.PHONY: power-sustained power-sustained-quads

power-sustained-quads: SHELL := /bin/bash
power-sustained-quads:
	@for quad in $(POWER_QUADS); do \
	  run=$(SUSTAINED_DIR)/run/$$quad; \
	  $(SUSTAINED_VARIANT) --partition-design designs/wfc_quad.json --config signoff/wfc_quad.toml \
	    --instance $$quad --out $$run || exit 1; \
	  signoff run $$run/wfc_quad.toml --only power -j $(THREADS) --out $$run/signoff > $$run/signoff.log 2>&1 \
	    || { tail -n 20 $$run/signoff.log; exit 1; }; \
	  tail -n 1 $$run/signoff.log; \
	  $(POWER_QUAD) --workload "$(SUSTAINED_LABEL), $$quad" --activity $$run/signoff/activity/activity.tcl \
	    --signoff $$run/signoff/report.json --window $$run/window.json --work $(SUSTAINED_DIR)/wfc_quad_$$quad \
	    > $(SUSTAINED_DIR)/wfc_quad_$$quad.txt 2>&1; status=$$?; tail -n 1 $(SUSTAINED_DIR)/wfc_quad_$$quad.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The partition's own breakdown is needed for the sign-off figure of the
# top, which still counts each partition at its own run's power.
power-sustained: SHELL := /bin/bash
power-sustained: power-quad power-sustained-quads
	@run=$(SUSTAINED_DIR)/run/wfc_top; \
	$(SUSTAINED_VARIANT) --config signoff/wfc_top.toml --out $$run || exit 1; \
	signoff run $$run/wfc_top.toml $(SUSTAINED_TOP_VARS) --only power -j $(THREADS) --out $$run/signoff \
	  > $$run/signoff.log 2>&1 || { tail -n 20 $$run/signoff.log; exit 1; }; \
	tail -n 1 $$run/signoff.log
	@set -o pipefail; python3 scripts/power_breakdown.py --level wfc_top $(POWER_COMMON) \
	  --workload "$(SUSTAINED_LABEL)" --def $(SUSTAINED_TOP_FINAL).def --lef $(POWER_LEFS) $(QUAD_LEF) \
	  --block 'wfc_quad=$(QUAD_DIR)/wfc_quad_{role}.lib' --spef $(SUSTAINED_TOP_SIGNOFF)/$(POWER_TYP) \
	  --sdc $(TOP_SDC) --activity $(SUSTAINED_DIR)/run/wfc_top/signoff/activity/activity.tcl \
	  --signoff $(SUSTAINED_DIR)/run/wfc_top/signoff/report.json --window $(SUSTAINED_DIR)/run/wfc_top/window.json \
	  --partition $(POWER_DIR)/wfc_quad/breakdown.json \
	  --partition-in-top $(foreach quad,$(POWER_QUADS),$(quad)=$(SUSTAINED_DIR)/wfc_quad_$(quad)/breakdown.json) \
	  --work $(SUSTAINED_DIR)/wfc_top 2>&1 | tee $(SUSTAINED_DIR)/wfc_top.txt

# ------------------------------------------------------------------
# Metal density and the chip's supply joins
# ------------------------------------------------------------------

include flow/chip.mk
