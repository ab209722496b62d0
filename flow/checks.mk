# Project checks beside sign-off

# Settings
# Every check reads the latest database of each level (final, then routed,
# then placed) and writes only under CHECKS_DIR. DAMAGE (gray, clock, cells,
# x or scan) breaks a check's input on purpose.
CHECKS_DIR ?= build/checks
VIEWS_DIR ?= $(CHECKS_DIR)
DAMAGE ?=
STA ?= sta
IVERILOG ?= iverilog -g2012
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)

CHECK_ENV = THREADS=1 LANE_DIR=build/jte_lane LAYOUT_DIR=build/$(1) LEVEL=$(1)

.PHONY: checks check-views check-gray gray-report port-clock-means check-clocks flat-timing check-utilization check-xcheck check-scan

checks: check-gray check-clocks flat-timing check-utilization check-xcheck check-scan
	@echo "checks: passed"

# Netlist and parasitics of each level, from its latest database
# The databases are never named as prerequisites, so that no check can
# start a layout stage. The views are cheap and are written every time.
check-views:
	@for level in jte_lane jte_top; do \
	    mkdir -p $(CHECKS_DIR)/$$level; \
	    echo "views: $$level"; \
	    $(call CHECK_ENV,$${level}) BUILD_DIR=$(CHECKS_DIR)/$$level openroad -no_init -exit scripts/check_views.tcl \
	        > $(CHECKS_DIR)/$$level/views.log 2>&1 || { tail -20 $(CHECKS_DIR)/$$level/views.log; exit 1; }; \
	done

# Gray buses of every lane as placed in the top, each corner in a session of its own
# Old tables are removed first, so that a session that stops early leaves none behind.
check-gray: check-views
	@mkdir -p $(CHECKS_DIR)/gray
	@rm -f $(CHECKS_DIR)/gray/*.rpt $(CHECKS_DIR)/gray/*.log
	@git describe --always --dirty --abbrev=12 > $(CHECKS_DIR)/gray/commit
	@status=0; for corner in slow fast; do \
	    echo "gray: $$corner corner"; \
	    VIEWS_DIR=$(VIEWS_DIR) CHECKS_DIR=$(CHECKS_DIR) CORNER=$$corner DAMAGE=$(DAMAGE) \
	        $(STA) -no_init -exit scripts/check_gray.tcl > $(CHECKS_DIR)/gray/$$corner.log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|damage:|lane |u_lane)' $(CHECKS_DIR)/gray/$$corner.log || true; \
	    if ! grep -q "^ok   gray buses $$corner" $(CHECKS_DIR)/gray/$$corner.log; then \
	        status=1; \
	        grep -q '^FAIL' $(CHECKS_DIR)/gray/$$corner.log \
	            || { tail -5 $(CHECKS_DIR)/gray/$$corner.log; echo "FAIL gray buses $$corner: no verdict, see $(CHECKS_DIR)/gray/$$corner.log"; }; \
	    fi; \
	done; exit $$status

# Gray-bus report of named runs
# LANE_RUN, TOP_RUN and FLOW_COMMIT name the build that the databases came
# from, because the build folder does not record them.
gray-report: check-gray
	python3 scripts/gray_report.py --checks $(CHECKS_DIR) --lane-run "$(LANE_RUN)" --top-run "$(TOP_RUN)" \
	    --flow-commit "$(FLOW_COMMIT)" --out runs/gray_report.rst

# Mean clock arrival at the top's registers, the reference of its port
# budgets, at each corner and mode from the routed top (a figure for the
# integration notes, not a check). Each corner and mode in a session of its own.
port-clock-means:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/port_clock_means.txt; \
	for mode in func shift; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    LEVEL=jte_top BUILD_DIR=build/jte_top THREADS=1 LANE_DIR=build/jte_lane MODE=$$mode CORNER=$$corner \
	        openroad -no_init -exit scripts/port_clock_means.tcl > $(CHECKS_DIR)/port_clock_$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(CHECKS_DIR)/port_clock_$${mode}_$${corner}.log; exit 1; }; \
	    grep '^port-clock' $(CHECKS_DIR)/port_clock_$${mode}_$${corner}.log | tee -a $(CHECKS_DIR)/port_clock_means.txt; \
	done; done

# Clock insertion and skew over the flat hierarchy
check-clocks: check-views
	@VIEWS_DIR=$(VIEWS_DIR) CORNER=slow DAMAGE=$(DAMAGE) $(STA) -no_init -exit scripts/check_clocks.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/clocks.log | grep -v -e '^Warning' -e '^OpenSTA' -e 'GNU' -e '^$$' -e 'software' -e 'WARRANTY'

# Flat timing, each mode and corner in a session of its own
flat-timing: check-views
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; for run in func-slow func-fast shift-slow shift-fast; do \
	    VIEWS_DIR=$(VIEWS_DIR) MODE=$${run%-*} CORNER=$${run#*-} $(STA) -no_init -exit scripts/flat_timing.tcl \
	        > $(CHECKS_DIR)/flat/$$run.log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|flat timing:|mode|func|shift|path|top to|lane to|read advance|parasitics)' \
	        $(CHECKS_DIR)/flat/$$run.log || true; \
	done; exit $$status

# Utilization of each placed level
check-utilization:
	@mkdir -p $(CHECKS_DIR)/utilization
	@status=0; for level in jte_lane jte_top; do \
	    if ! $(call CHECK_ENV,$${level}) DAMAGE=$(DAMAGE) OUTLINE_FILE=$(CHECKS_DIR)/utilization/jte_lane_outline.txt openroad -no_init -exit scripts/utilization.tcl 2>&1 \
	        | grep -v -e '^\[INFO' -e '^OpenROAD' -e 'Features' -e 'licensed'; then status=1; fi; \
	done; exit $$status

# Cell models from Liberty, with the clock gate's own
$(CHECKS_DIR)/cells/cells.v: $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Control outputs known after reset, gate level
check-xcheck: check-views $(CHECKS_DIR)/cells/cells.v
	@mkdir -p $(CHECKS_DIR)/xcheck
	@echo "xcheck: compiling jte_top with both levels' netlists"
	@$(IVERILOG) -o $(CHECKS_DIR)/xcheck/xcheck.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv \
	    tests/scan/sg13g2_slgcp_1.v $(CHECKS_DIR)/cells/cells.v $(SRAM_MODELS) \
	    $(VIEWS_DIR)/jte_lane/jte_lane.v $(VIEWS_DIR)/jte_top/jte_top.v > $(CHECKS_DIR)/xcheck/compile.log 2>&1 \
	    || { cat $(CHECKS_DIR)/xcheck/compile.log; exit 1; }
	@vvp -n $(CHECKS_DIR)/xcheck/xcheck.vvp $(if $(filter x,$(DAMAGE)),+damage) | tee $(CHECKS_DIR)/xcheck/sim.log
	@grep -q '^ok   xcheck' $(CHECKS_DIR)/xcheck/sim.log

# Scan shift through every chain, the lane alone and the top with all 15
SCAN_LANE = $(if $(filter scan,$(DAMAGE)),$(CHECKS_DIR)/scan/damaged_lane.v,$(VIEWS_DIR)/jte_lane/jte_lane.v)
check-scan: check-views $(CHECKS_DIR)/cells/cells.v
	@mkdir -p $(CHECKS_DIR)/scan/lane $(CHECKS_DIR)/scan/top
	@status=0; \
	python3 scripts/scan_trace.py --lane $(VIEWS_DIR)/jte_lane/jte_lane.v --top $(VIEWS_DIR)/jte_top/jte_top.v \
	    --include $(CHECKS_DIR)/scan/top/chains.svh \
	    $(if $(filter scan,$(DAMAGE)),--damage $(CHECKS_DIR)/scan/damaged_lane.v) || status=1; \
	python3 scripts/scan_trace.py --lane $(SCAN_LANE) --include $(CHECKS_DIR)/scan/lane/chains.svh > /dev/null || true; \
	for level in lane top; do \
	    echo "scan: compiling the $$level"; \
	    $(IVERILOG) -o $(CHECKS_DIR)/scan/$$level/scan.vvp -s scan_tb -I $(CHECKS_DIR)/scan/$$level \
	        $$( [ $$level = top ] && echo -DSCAN_TOP $(VIEWS_DIR)/jte_top/jte_top.v ) tests/scan/scan_tb.sv \
	        tests/scan/sg13g2_slgcp_1.v $(CHECKS_DIR)/cells/cells.v $(SRAM_MODELS) $(SCAN_LANE) \
	        > $(CHECKS_DIR)/scan/$$level/compile.log 2>&1 || { cat $(CHECKS_DIR)/scan/$$level/compile.log; status=1; }; \
	    vvp -n $(CHECKS_DIR)/scan/$$level/scan.vvp | tee $(CHECKS_DIR)/scan/$$level/sim.log || status=1; \
	    grep -q '^ok   scan' $(CHECKS_DIR)/scan/$$level/sim.log || status=1; \
	done; exit $$status

# Clock tree structure of one level at one stage: sinks, insertion by part,
# cells by kind, size and level (a figure for the records, not a check)
CLOCK_TREE_CORNER ?= slow_1p08V_125C
.PHONY: clock-tree-report
clock-tree-report:
	@LEVEL=$(LEVEL) BUILD_DIR=build/$(LEVEL) STAGE=$(STAGE) CORNER=$(CLOCK_TREE_CORNER) THREADS=1 \
	    SDC=constraints/$(LEVEL)_func.sdc LANE_DIR=build/jte_lane \
	    openroad -no_init -exit scripts/clock_tree_report.tcl > build/$(LEVEL)/logs/clock_tree_$(STAGE).log 2>&1 \
	    || { tail -20 build/$(LEVEL)/logs/clock_tree_$(STAGE).log; exit 1; }
	@cat build/$(LEVEL)/reports/clock_tree_$(STAGE)_$(CLOCK_TREE_CORNER).rpt
