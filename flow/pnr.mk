# Floorplan, scan, power grid, placement, clock tree, routing and GDS
# Included by the Makefile, which gives LEVEL, BUILD, THREADS, FORCE and stamp.

OPENROAD ?= openroad
NETLIST ?= $(BUILD)/1_synth.v
SDC ?= constraints/$(LEVEL)_func.sdc
LANE_DIR ?= build/jte_lane
LANE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STAGE_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# Die x of u_lane0 in the top, a whole number of sites, which also sets the
# top's strap offset and the width of its west and east margins. Up to top
# run 12 it was 28.8 um; 26.88 um makes the die 3.84 um narrower. The
# utilization check's outline narrows with the die, so this did not close
# that check. Only the top's stamps carry it.
LANE_X0 ?= 26.88
LANE_X0_STAMP := $(if $(filter jte_top,$(LEVEL)),$(LANE_X0))

PNR_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) \
    LANE_DIR=$(LANE_DIR) LANE_X0=$(LANE_X0)

# Run one OpenROAD script into a log, and show the log's end on a failure
define openroad_run
@mkdir -p $(BUILD)/logs
@echo "$(LEVEL) $(2): $(1)"
@$(PNR_ENV) $(3) $(OPENROAD) -no_init -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
    || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: floorplan scan pdn gplace place picture abstract check-place check-floorplan cts grt route eco final

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
gplace: $(BUILD)/5_gplace.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_drt.odb
eco: $(BUILD)/9_eco.odb

# The top needs the lane's views, and its GDS needs the lane's GDS. Every
# top stage from the floorplan on reads the views, so each one's stamp
# holds them.
# The clock tree stage of both levels sources the scripts that read them.
LANE_CLOCK_SCRIPTS := flow/lane_clock_tap.tcl flow/report_lane.tcl

ifeq ($(LEVEL),jte_top)
TOP_INPUTS := $(LANE_DIR)/jte_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/jte_lane_$(corner).lib)
$(TOP_INPUTS): FORCE
	$(MAKE) abstract LEVEL=jte_lane

# The tree and the final report read the lane's register arrivals behind its
# clock pins, which the views' sessions write at the corners the stages load.
LANE_REPORT := $(foreach corner,$(STAGE_CORNERS),$(LANE_DIR)/jte_lane_$(corner)_arrivals.rpt)
$(LANE_REPORT): $(TOP_INPUTS) ;

$(LANE_DIR)/final.gds: FORCE
	$(MAKE) $(LANE_DIR)/final.gds LEVEL=jte_lane
endif

# Floorplan
$(BUILD)/2_floorplan.odb.hash: $(NETLIST) $(SDC) $(TOP_INPUTS) flow/setup.tcl flow/floorplan.tcl flow/clock_gates.tcl \
        flow/floorplan_$(LEVEL).tcl FORCE
	$(call stamp,$(LEVEL) $(LANE_X0_STAMP))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.odb.hash
	$(call openroad_run,flow/floorplan.tcl,2_floorplan)

# Scan flops
$(BUILD)/3_scan.odb.hash: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/scan.tcl flow/scan_chains.tcl FORCE
	$(call stamp,$(LEVEL))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.odb.hash
	$(call openroad_run,flow/scan.tcl,3_scan)

# Power grid
$(BUILD)/4_pdn.odb.hash: $(BUILD)/3_scan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call stamp,$(LEVEL) $(LANE_X0_STAMP))

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.odb.hash
	$(call openroad_run,flow/pdn.tcl,4_pdn)

# Global placement
$(BUILD)/5_gplace.odb.hash: $(BUILD)/4_pdn.odb $(SDC) flow/setup.tcl flow/global_place.tcl flow/scan_chains.tcl \
        $(if $(filter jte_top,$(LEVEL)),flow/ring_registers.tcl) $(TOP_INPUTS) FORCE
	$(call stamp,$(LEVEL))

$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.odb.hash
	$(call openroad_run,flow/global_place.tcl,5_gplace)

# Detailed placement and placed timing
$(BUILD)/6_place.odb.hash: $(BUILD)/5_gplace.odb $(SDC) flow/setup.tcl flow/place.tcl $(TOP_INPUTS) FORCE
	$(call stamp,$(LEVEL))

$(BUILD)/6_place.odb: $(BUILD)/6_place.odb.hash
	$(call openroad_run,flow/place.tcl,6_place)
	@grep -E '^(clock|utilization)' $(BUILD)/reports/6_place.rpt

# Clock trees and timing repair. Stages from here on load the slow and the
# fast corner together (STAGE_CORNERS), so that repair sees setup and hold at once.

# Shift mode repairs its own hold in a second session on the same database.
SHIFT_SDC := constraints/$(LEVEL)_shift.sdc

$(BUILD)/7_cts.odb.hash: $(BUILD)/6_place.odb $(SDC) $(SHIFT_SDC) flow/setup.tcl flow/report_stage.tcl flow/cts.tcl flow/clock_gates.tcl \
        flow/shift_hold.tcl $(TOP_INPUTS) $(LANE_REPORT) $(LANE_CLOCK_SCRIPTS) FORCE
	$(call stamp,$(LEVEL) $(STAGE_CORNERS))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.odb.hash
	$(call openroad_run,flow/cts.tcl,7_cts,CORNERS="$(STAGE_CORNERS)")
	@grep -E '^(slack setup|slack hold|arrival registers)' $(BUILD)/reports/7_cts.rpt
	$(call openroad_run,flow/shift_hold.tcl,7_cts_shift,CORNERS="$(STAGE_CORNERS)" SDC=$(SHIFT_SDC))
	@grep -E '^(after|slack hold)' $(BUILD)/reports/7_cts_shift.rpt

# Global route, antennas and timing on the routed wires
$(BUILD)/8_grt.odb.hash: $(BUILD)/7_cts.odb $(SDC) flow/setup.tcl flow/report_stage.tcl flow/grt.tcl $(TOP_INPUTS) FORCE
	$(call stamp,$(LEVEL) $(STAGE_CORNERS))

$(BUILD)/8_grt.odb: $(BUILD)/8_grt.odb.hash
	$(call openroad_run,flow/grt.tcl,8_grt,CORNERS="$(STAGE_CORNERS)")
	@grep -E '^(overflow|antenna|slack setup|slack hold)' $(BUILD)/reports/8_grt.rpt
	@klayout -b -r flow/congestion_picture.py -rd layout=$(BUILD)/8_grt.def \
	    -rd markers=$(BUILD)/reports/8_grt_congestion_final.rpt \
	    -rd lefs="$(if $(filter jte_top,$(LEVEL)),$(LANE_DIR)/jte_lane.lef)" -rd out=$(BUILD)/8_grt.png \
	    > $(BUILD)/logs/8_grt_picture.log 2>&1 || { tail -20 $(BUILD)/logs/8_grt_picture.log; exit 1; }

# Detailed route, only from a global route without overflow and with
# timing within 5% of each period
$(BUILD)/9_drt.odb.hash: $(BUILD)/8_grt.odb flow/setup.tcl flow/report_stage.tcl flow/drt.tcl $(TOP_INPUTS) FORCE
	$(call stamp,$(LEVEL) $(STAGE_CORNERS))

$(BUILD)/9_drt.odb: $(BUILD)/9_drt.odb.hash
	$(call openroad_run,flow/drt.tcl,9_drt,CORNERS="$(STAGE_CORNERS)")
	@grep -E '^(router markers|antenna|slack setup|slack hold)' $(BUILD)/reports/9_drt.rpt

# Repair of the last timing misses on the extracted detailed route. Delay
# cells then go where hold still misses: in front of a lane pin at the top,
# and in shift mode in the lane, whose timing repair sees func mode only.
# The top repairs hold in both modes, functional first, then shift mode on a
# new extraction. The last hold step also repairs antennas.
ECO_HOLD := flow/eco_hold.tcl
ECO_HOLD_SDC := $(if $(filter jte_lane,$(LEVEL)),$(SHIFT_SDC),$(SDC) $(SHIFT_SDC))
# Repair of the last timing misses on the extracted detailed route
# At the top a first step delays each lane's core clock pin to the top's
# registers on the extracted route (flow/eco_lane_clocks.tcl), and the
# repair rounds start from its result.
ECO_LANE_CLOCKS := $(if $(filter jte_top,$(LEVEL)),flow/eco_lane_clocks.tcl $(LANE_REPORT) $(LANE_CLOCK_SCRIPTS))
ECO_FIRST := $(if $(filter jte_top,$(LEVEL)),9_lanes,9_drt)
$(BUILD)/9_eco.odb.hash: $(BUILD)/9_drt.odb $(SDC) flow/setup.tcl flow/report_stage.tcl flow/extract.tcl \
        flow/eco_extract.tcl flow/eco.tcl $(TOP_INPUTS) $(ECO_HOLD) $(ECO_HOLD_SDC) $(ECO_LANE_CLOCKS) FORCE
	$(call stamp,$(LEVEL) $(STAGE_CORNERS))

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.odb.hash
	$(call openroad_run,flow/eco_extract.tcl,9_eco_extract,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=9_drt)
	$(if $(filter jte_top,$(LEVEL)),$(call openroad_run,flow/eco_lane_clocks.tcl,9_eco_lane_clocks,CORNERS="$(STAGE_CORNERS)"))
	$(if $(filter jte_top,$(LEVEL)),$(call openroad_run,flow/eco_extract.tcl,9_eco_extract_lanes,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=9_lanes))
	$(call openroad_run,flow/eco.tcl,9_eco,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=$(ECO_FIRST))
	$(call openroad_run,flow/eco_extract.tcl,9_eco_extract_2,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=9_eco)
	$(call openroad_run,flow/eco.tcl,9_eco_2,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=9_eco)
	$(call openroad_run,flow/eco_extract.tcl,9_eco_extract_3,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=9_eco)
	$(call openroad_run,flow/eco_hold.tcl,9_eco_hold,CORNERS="$(STAGE_CORNERS)" SDC=$(firstword $(ECO_HOLD_SDC)))
	$(if $(filter jte_top,$(LEVEL)),$(call openroad_run,flow/eco_extract.tcl,9_eco_extract_4,CORNERS="$(STAGE_CORNERS)" ECO_INPUT=9_eco))
	$(if $(filter jte_top,$(LEVEL)),$(call openroad_run,flow/eco_hold.tcl,9_eco_hold_shift,CORNERS="$(STAGE_CORNERS)" SDC=$(SHIFT_SDC)))
	@cat $(BUILD)/reports/9_eco.rpt

# Fill, final database and GDS
$(BUILD)/final.odb.hash: $(BUILD)/9_eco.odb flow/setup.tcl flow/report_stage.tcl flow/extract.tcl \
        flow/finish.tcl $(TOP_INPUTS) $(LANE_REPORT) $(LANE_CLOCK_SCRIPTS) FORCE
	$(call stamp,$(LEVEL) $(STAGE_CORNERS))

$(BUILD)/final.odb: $(BUILD)/final.odb.hash
	$(call openroad_run,flow/finish.tcl,final,CORNERS="$(STAGE_CORNERS)")
	@grep -E '^(slack setup|slack hold|utilization)' $(BUILD)/reports/final.rpt

# The top's GDS takes the routed lane's own GDS
STREAM_BLOCKS := $(if $(filter jte_top,$(LEVEL)),$(LANE_DIR)/jte_lane.lef:$(LANE_DIR)/final.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py $(if $(STREAM_BLOCKS),$(LANE_DIR)/final.gds)
	@echo "$(LEVEL) gds: $@"
	@klayout -b -r flow/stream.py -rd layout=$(BUILD)/final.def -rd blocks="$(STREAM_BLOCKS)" -rd out=$@ \
	    > $(BUILD)/logs/final_gds.log 2>&1 || { tail -20 $(BUILD)/logs/final_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/final_gds.log

# Everything sign-off reads from a level; the lane adds its views for the top
final: $(BUILD)/final.gds $(if $(filter jte_lane,$(LEVEL)),abstract)

# Layout picture
picture: $(BUILD)/6_place.png

$(BUILD)/6_place.png: $(BUILD)/6_place.odb scripts/layout_picture.py
	@echo "$(LEVEL) picture: $@"
	@klayout -b -r scripts/layout_picture.py -rd layout=$(BUILD)/6_place.def \
	    -rd lefs="$(if $(filter jte_top,$(LEVEL)),$(LANE_DIR)/jte_lane.lef)" -rd out=$@ \
	    > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# Lane views for the top, each corner in a session of its own. They come
# from the routed lane; VIEW_STAGE=6_place gives quick views from placement.
VIEW_STAGE ?= final
abstract: $(foreach corner,$(LANE_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib)

$(BUILD)/abstract.hash: $(BUILD)/$(VIEW_STAGE).odb $(SDC) flow/setup.tcl flow/abstract.tcl FORCE
	$(call stamp,$(LEVEL) $(VIEW_STAGE))

$(BUILD)/$(LEVEL).lef: $(BUILD)/abstract.hash
	$(call openroad_run,flow/abstract.tcl,abstract_lef,CORNER=slow_1p08V_125C VIEW=lef VIEW_STAGE=$(VIEW_STAGE))

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/abstract.hash $(BUILD)/$(LEVEL).lef
	$(call openroad_run,flow/abstract.tcl,abstract_$*,CORNER=$* VIEW=lib VIEW_STAGE=$(VIEW_STAGE))

# Placement checks for CI: constraints, macros and supplies
check-place: $(BUILD)/5_gplace.odb
	$(call openroad_run,flow/check_place.tcl,check_place)
	@if grep -E '^\[(WARNING|ERROR) STA-' $(BUILD)/logs/check_place.log; then \
	    echo "check-place: the constraints name objects that do not exist"; exit 1; fi
	@grep -E '^(ok|FAIL)' $(BUILD)/logs/check_place.log

# Floorplan and scan targets on the latest database. ODB names another
# database, and DAMAGE (macro, halo or pin) breaks it on purpose.
check-floorplan:
	@$(PNR_ENV) ODB=$(ODB) DAMAGE=$(DAMAGE) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
