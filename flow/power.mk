# Power estimate on the testbench's workload

# Settings
# The databases in LAYOUT_BUILD are never prerequisites, so that no layout
# stage can start from here. POWER_LANE is the lane instance whose activity
# a lane estimate uses, POWER_LANE_STAGE the lane database simulated under
# the top, and POWER_SCOPE overrides the scope read from the activity file.
STAGE ?= 7_cts
LAYOUT_BUILD ?= build
POWER_DIR ?= build/power
POWER_LANE ?= u_lane0
POWER_LANE_STAGE ?= final
POWER_TEST ?= workload
POWER_PERIOD ?= 7.272
POWER_ANNOTATED_MIN ?= 0.90
POWER_REGISTER_LEVELS ?= 2
POWER_CORNER := typ_1p20V_25C
POWER_LANES := u_lane0 u_lane1 u_lane2 u_lane3

POWER_RUN := $(POWER_DIR)/$(LEVEL)_$(STAGE)
POWER_TRACE_SCOPE := $(if $(filter jte_lane,$(LEVEL)),jte_tb/dut/$(POWER_LANE),jte_tb/dut)
POWER_SCOPE ?= $(POWER_TRACE_SCOPE)
POWER_LANE_ODB := $(LAYOUT_BUILD)/jte_lane/$(if $(filter jte_top,$(LEVEL)),$(POWER_LANE_STAGE),$(STAGE)).odb

# Bench sources
# The lane level keeps the top in RTL around four lane netlists, and the top
# level simulates its own netlist with the same lane netlist in every lane.
# KIT and SRAM_MODELS come from flow/checks.mk, which must be included first.
POWER_CELLS := $(POWER_DIR)/cells/cells.v
POWER_NETLISTS := $(POWER_RUN)/jte_lane.v $(if $(filter jte_top,$(LEVEL)),$(POWER_RUN)/jte_top.v)
POWER_RTL := $(if $(filter jte_lane,$(LEVEL)),$(call rtl_in,rtl/common) \
    $(filter-out rtl/lane/jte_lane.sv,$(call rtl_in,rtl/lane)) $(call rtl_in,rtl/top))
POWER_BENCH_FILES := $(SRAM_MODELS) tests/scan/sg13g2_slgcp_1.v $(POWER_CELLS) $(POWER_NETLISTS) $(POWER_RTL) \
    tb/jte_tb.sv tests/power/power_trace.sv
POWER_VERILATOR_FLAGS := --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --trace-saif --trace-underscore -j $(THREADS) --threads 1 --top-module jte_tb -o bench -DFUNCTIONAL -Itb

.PHONY: power-estimate

# Cell models from Liberty
$(POWER_CELLS): $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Netlists of the stage databases
# Each is rewritten only when it changes, so that the bench is rebuilt only then.
define power_netlist
@mkdir -p $(@D)
@echo "power: netlist of $(1)"
@ODB=$(1) NETLIST=$@.new $(OPENROAD) -no_init -exit scripts/power_netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
    || { grep -E '^(FAIL|\[ERROR)' $(@:.v=_netlist.log) || tail -20 $(@:.v=_netlist.log); \
         echo "FAIL power estimate $(LEVEL): no netlist from $(1)"; exit 1; }
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(POWER_RUN)/jte_lane.v: FORCE
	$(call power_netlist,$(POWER_LANE_ODB))

$(POWER_RUN)/jte_top.v: FORCE
	$(call power_netlist,$(LAYOUT_BUILD)/jte_top/$(STAGE).odb)

# Bench with activity tracing, limited to the traced scope
# The testbench's main process compiles to one function of some 150,000
# lines, which gcc did not finish optimizing in 45 minutes and builds in
# about a minute without optimization. That file is built at -O0 and
# without the precompiled header, which is built first at -Os so that it
# is older than the object and stays valid for the other files. The
# netlists keep Verilator's -Os, which runs the lane workload in 2 minutes
# rather than 5.
$(POWER_RUN)/bench.hash: $(POWER_BENCH_FILES) $(wildcard tb/*.svh) FORCE
	$(call stamp,$(POWER_VERILATOR_FLAGS) $(POWER_TRACE_SCOPE) $(shell verilator --version))

$(POWER_RUN)/obj/bench: $(POWER_RUN)/bench.hash
	@rm -rf $(POWER_RUN)/obj
	@mkdir -p $(POWER_RUN)/obj
	@printf '`verilator_config\ntracing_off -scope "jte_tb.*"\ntracing_on -scope "%s.*"\n' \
	    "$(subst /,.,$(POWER_TRACE_SCOPE))" > $(POWER_RUN)/trace.vlt
	@echo "power: building the bench for $(LEVEL) $(STAGE), tracing $(POWER_TRACE_SCOPE)"
	@start=$$(date +%s); \
	verilator $(POWER_VERILATOR_FLAGS) --Mdir $(POWER_RUN)/obj $(POWER_RUN)/trace.vlt $(POWER_BENCH_FILES) \
	    > $(POWER_RUN)/build.log 2>&1 \
	    || { grep -E '%Error' $(POWER_RUN)/build.log | head -20; tail -5 $(POWER_RUN)/build.log; \
	         echo "FAIL power estimate $(LEVEL): verilator failed, see $(POWER_RUN)/build.log"; exit 1; }; \
	echo "power: verilated in $$(( $$(date +%s) - start )) s"; \
	main_process=$$(cd $(POWER_RUN)/obj && { grep -l '^VlCoroutine .*_eval_initial__TOP__Vtiming.*{$$' Vjte_tb___024root__[0-9]*.cpp || true; } \
	    | sed 's/\.cpp$$//' | while read part; do if grep -qx "  $$part \\\\" Vjte_tb_classes.mk; then echo $$part.o; fi; done); \
	echo "power: main process in $${main_process:-no file of its own}"; \
	{ [ -z "$$main_process" ] || { $(MAKE) -C $(POWER_RUN)/obj -f Vjte_tb.mk Vjte_tb__pch.h.fast.gch \
	    && $(MAKE) -C $(POWER_RUN)/obj -f Vjte_tb.mk OPT_FAST=-O0 VK_PCH_I_FAST= $$main_process; }; } \
	    >> $(POWER_RUN)/build.log 2>&1 \
	&& $(MAKE) -C $(POWER_RUN)/obj -f Vjte_tb.mk -j $(THREADS) bench >> $(POWER_RUN)/build.log 2>&1 \
	    || { grep -E 'error' $(POWER_RUN)/build.log | head -20; tail -5 $(POWER_RUN)/build.log; \
	         echo "FAIL power estimate $(LEVEL): bench build failed, see $(POWER_RUN)/build.log"; exit 1; }; \
	echo "power: bench built in $$(( $$(date +%s) - start )) s"

# Workload run
# The bench writes the activity file when it stops, so a failed run leaves
# none behind.
$(POWER_RUN)/run.hash: $(POWER_RUN)/obj/bench $(wildcard tests/cases/*.hex) FORCE
	$(call stamp,$(POWER_TEST) $(POWER_PERIOD))

$(POWER_RUN)/activity.saif: $(POWER_RUN)/run.hash
	@rm -f $@
	@echo "power: running $(POWER_TEST) at $(POWER_PERIOD) ns on $(LEVEL) $(STAGE)"
	@start=$$(date +%s); \
	$(POWER_RUN)/obj/bench +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD) +saif=$@ | tee $(POWER_RUN)/bench.log || true; \
	echo "power: run took $$(( $$(date +%s) - start )) s"; \
	if ! grep -qx "BENCH PASS" $(POWER_RUN)/bench.log || grep -q "BENCH FAIL" $(POWER_RUN)/bench.log; then \
	    rm -f $@; echo "FAIL power estimate $(LEVEL): the bench did not pass $(POWER_TEST)"; exit 1; fi; \
	if [ ! -s $@ ]; then echo "FAIL power estimate $(LEVEL): no activity file $@"; exit 1; fi
	@ls -l $@ | awk '{printf "power: activity file %s, %.1f MB\n", $$NF, $$5 / 1e6}'

# One power session: level, stage, session folder, scope and output prefix
define power_session
mkdir -p $(POWER_RUN)/$(3); \
LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(POWER_RUN)/$(3) THREADS=$(THREADS) CORNER=$(POWER_CORNER) \
    LANE_DIR=$(LAYOUT_BUILD)/jte_lane ODB=$(LAYOUT_BUILD)/$(1)/$(2).odb SDC=constraints/$(1)_func.sdc \
    SPEF=$(if $(filter final,$(2)),$(LAYOUT_BUILD)/$(1)/final.spef) SAIF=$(POWER_RUN)/activity.saif \
    SAIF_SCOPE=$(4) OUT=$(5) ANNOTATED_MIN=$(POWER_ANNOTATED_MIN) PREFIX_LEVELS=$(POWER_REGISTER_LEVELS) \
    $(OPENROAD) -no_init -exit scripts/power_estimate.tcl 2>&1 | tee $(POWER_RUN)/$(3)/power.log \
    | grep --line-buffered -E '^(power:|ok|FAIL|\[ERROR)' || true; \
grep -q '^ok   power estimate' $(POWER_RUN)/$(3)/power.log \
    || { grep -q '^FAIL' $(POWER_RUN)/$(3)/power.log || { tail -20 $(POWER_RUN)/$(3)/power.log; \
         echo "FAIL power estimate $(1): no verdict, see $(POWER_RUN)/$(3)/power.log"; }; exit 1; }
endef

# Estimate of the level, and for the top also each lane on its own activity
# and the whole block
power-estimate: $(POWER_RUN)/activity.saif
	@$(call power_session,$(LEVEL),$(STAGE),$(LEVEL),$(POWER_SCOPE),$(POWER_DIR)/$(LEVEL)_$(STAGE))
	@cat $(POWER_DIR)/$(LEVEL)_$(STAGE).txt
ifeq ($(LEVEL),jte_top)
	@for lane in $(POWER_LANES); do \
	    $(call power_session,jte_lane,$(POWER_LANE_STAGE),$$lane,$(POWER_SCOPE)/$$lane,$(POWER_DIR)/jte_top_$(STAGE)_$$lane) \
	    || exit 1; \
	done
	@awk -f scripts/power_block.awk $(POWER_DIR)/jte_top_$(STAGE).txt \
	    $(foreach lane,$(POWER_LANES),$(POWER_DIR)/jte_top_$(STAGE)_$(lane).txt) > $(POWER_DIR)/jte_top_$(STAGE)_block.txt
	@cat $(POWER_DIR)/jte_top_$(STAGE)_block.txt
endif
