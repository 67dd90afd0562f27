SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

export BUILD_DIR ?= build/tnr$(if $(filter-out 4,$(LANES)),_lanes$(LANES))
export SDC_FILE ?= constraints/func.sdc
export SHIFT_SDC_FILE ?= constraints/shift.sdc
REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
ROUTER := env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ECO_ROUTER := env THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(MACRO_MASTERS)))

# STAGE INPUTS
LOADER := flow/libraries.tcl
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
SYNTH_SETTINGS := PLATFORM_DIR TOP LANES SYNTH_VT SYNTH_CORNER SYNTH_PERIOD_PS SYNTH_DONT_USE SYNTH_ADDER_MAP MACRO_MASTERS
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SDC_FILE) $(LOADER) flow/floorplan.tcl flow/pin_order.tcl
FLOORPLAN_SETTINGS := PLATFORM_DIR CORE_UTIL CORE_ASPECT DIE_MARGIN MACRO_CHANNEL MACRO_CHANNEL_MIN MACRO_PAIR_GAP \
  MACRO_HALO TAG_GAP TAP_CELL TAP_DISTANCE PIN_LAYER_SOUTH PIN_LAYER_WEST CLOCK_PIN_GAP MACRO_ROW TAG_MACROS
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(LOADER) flow/pdn.tcl
PDN_SETTINGS := PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_MACRO_HALO MACRO_MASTERS PDN_MESH_LAYERS PDN_MESH_WIDTH PDN_MESH_SPACING \
  PDN_MESH_PITCH PDN_M8_RES PDN_M9_RES
SCAN_INPUTS := $(BUILD_DIR)/3_pdn.odb $(LOADER) flow/scan.tcl
SCAN_SETTINGS := SCAN_ENABLE_PORT SYNTH_VT
PLACE_INPUTS := $(BUILD_DIR)/3_scan.odb $(SDC_FILE) $(LOADER) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/layout_image.py
PLACE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY ROUTABILITY_DRIVEN TIMING_DRIVEN DERATE MACRO_DERATE \
  PDN_M8_RES PDN_M9_RES MACRO_MASTERS SYNTH_VT PLACE_DONT_USE PORT_BUFFER PLACE_REPAIR_TIMING PLACE_GLOBAL_ROUTE \
  CONGESTION_FANOUT_LIMIT HUB_HEIGHT HUB_BUFFER UNGATED_BUFFER CLOCK_GATE_CELL SCAN_ENABLE_PORT SPARE_REGIONS SPARE_UNIT \
  SPARE_SHARE SPARE_REACH SPARE_COVER SPARE_FILL SPARE_TIE_LOADS SPARE_STRAP_PAD
CTS_INPUTS := $(BUILD_DIR)/4_place.odb $(SDC_FILE) flow/corners.tcl flow/cts.tcl flow/report_timing.tcl
CTS_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PDN_M8_RES PDN_M9_RES MACRO_MASTERS PLACE_DONT_USE SCAN_ENABLE_PORT \
  CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE \
  CTS_ARM_DRIVER CTS_ARM_BUFFER CTS_MACRO_BUFFER CTS_GROUP_SINKS CTS_ARM_REPEAT CTS_BALANCE_ROUNDS CTS_BALANCE_STEP CTS_REG_DELAY_MAX CTS_LEAF_STEP CTS_LEAF_BUFFER SETUP_MARGIN HOLD_MARGIN \
  SLEW_MARGIN
SHIFT_INPUTS := $(BUILD_DIR)/5_cts.odb $(SHIFT_SDC_FILE) flow/corners.tcl flow/shift_repair.tcl flow/clock_check.tcl flow/report_timing.tcl
SHIFT_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PDN_M8_RES PDN_M9_RES MACRO_MASTERS PLACE_DONT_USE SCAN_ENABLE_PORT CTS_WIRE_LAYER \
  SHIFT_HOLD_MARGIN
GRT_INPUTS := $(BUILD_DIR)/5_shift.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/corners.tcl flow/global_route.tcl \
  flow/grt_shift.tcl flow/port_hold.tcl flow/grt_check.tcl flow/clock_check.tcl flow/report_timing.tcl
GRT_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PDN_M8_RES PDN_M9_RES MACRO_MASTERS PLACE_DONT_USE SCAN_ENABLE_PORT \
  GRT_ADJUSTMENTS SETUP_MARGIN GRT_HOLD_MARGIN GRT_SHIFT_HOLD_MARGIN PORT_HOLD_MARGIN PORT_DELAY_BUFFER GRT_SLEW_MARGIN
ROUTE_INPUTS := $(BUILD_DIR)/6_grt.odb flow/corners.tcl flow/detail_route.tcl
ROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS DROUTE_END_ITER
ECO_INPUTS := $(SDC_FILE) $(SHIFT_SDC_FILE) flow/corners.tcl flow/names.tcl flow/eco.tcl flow/eco_route.tcl flow/port_hold.tcl \
  flow/clock_check.tcl flow/report_timing.tcl
ECO_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PDN_M8_RES PDN_M9_RES MACRO_MASTERS PLACE_DONT_USE SCAN_ENABLE_PORT \
  GRT_ADJUSTMENTS ECO_SETUP_MARGIN SLEW_MARGIN ECO_REPAIR ECO_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN PORT_DELAY_BUFFER DROUTE_END_ITER \
  ECO_TILE ECO_MARGIN ECO_REACH ECO_ROUTE_ITER ECO_ROUTE_ROUNDS ECO_NEIGHBOUR ECO_THREADS ECO_PASS_LIMIT ECO_DIRECT_SETUP ECO_SETUP_PASSES
FINAL_INPUTS := $(BUILD_DIR)/7_eco.odb $(SDC_FILE) flow/corners.tcl flow/names.tcl flow/final.tcl flow/report_timing.tcl flow/gds.py
FINAL_SETTINGS := FILL_CELLS TAP_CELL PDN_M8_RES PDN_M9_RES MACRO_MASTERS
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

# Comments at the end of a setting leave trailing blanks in its value.
$(foreach v,THREADS ROUTE_THREADS BUILD_DIR SDC_FILE SHIFT_SDC_FILE $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) \
  $(PLACE_SETTINGS) $(CTS_SETTINGS) $(SHIFT_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINAL_SETTINGS),$(eval $(v) := $(strip $($(v)))))

# A stage's hash covers the content of its inputs and its settings. The file is rewritten only when
# the hash changes, so a stage reruns on a real change and never on a touched date.
define stage_hash
@mkdir -p $(REPORTS) $(LOGS)
@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one step with its output in the log folder and its runtime beside it.
define run_step
@echo "$(1): running, log in $(LOGS)/$(1).log"
@/usr/bin/time -f '$(1) %e s, %M kB' -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }
@cat $(LOGS)/$(1).time
endef

.PHONY: all synth floorplan pdn scan place cts shift grt route eco final signoff signoff-run signoff-checks views model clean \
  check-floorplan check-floorplan-fault ci-function ci-early FORCE

all: place

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/.synth.sha: FORCE
	$(call stage_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/.synth.sha
	$(call run_step,1_synth,yosys -c flow/synth.tcl)

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/.floorplan.sha: FORCE $(BUILD_DIR)/1_synth.v
	$(call stage_hash,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/.floorplan.sha
	$(call run_step,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# POWER GRID
pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/.pdn.sha: FORCE $(BUILD_DIR)/2_floorplan.odb
	$(call stage_hash,$(PDN_INPUTS),$(PDN_SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/.pdn.sha
	$(call run_step,3_pdn,$(OPENROAD) flow/pdn.tcl)

# SCAN SWAP
scan: $(BUILD_DIR)/3_scan.odb

$(BUILD_DIR)/.scan.sha: FORCE $(BUILD_DIR)/3_pdn.odb
	$(call stage_hash,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/.scan.sha
	$(call run_step,3_scan,$(OPENROAD) flow/scan.tcl)

# PLACEMENT
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/.place.sha: FORCE $(BUILD_DIR)/3_scan.odb
	$(call stage_hash,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/.place.sha
	$(call run_step,4_place,$(OPENROAD) flow/place.tcl)
	$(call run_step,4_place_image,klayout -b -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/4_place.def \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd image=$(REPORTS)/4_place.png -rd width=800)

# CLOCK TREE
cts: $(BUILD_DIR)/5_cts.odb

$(BUILD_DIR)/.cts.sha: FORCE $(BUILD_DIR)/4_place.odb
	$(call stage_hash,$(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/.cts.sha
	$(call run_step,5_cts,$(OPENROAD) flow/cts.tcl)

# SHIFT-MODE HOLD REPAIR
shift: $(BUILD_DIR)/5_shift.odb

$(BUILD_DIR)/.shift.sha: FORCE $(BUILD_DIR)/5_cts.odb
	$(call stage_hash,$(SHIFT_INPUTS),$(SHIFT_SETTINGS))

$(BUILD_DIR)/5_shift.odb: $(BUILD_DIR)/.shift.sha
	$(call run_step,5_shift,$(OPENROAD) flow/shift_repair.tcl)

# GLOBAL ROUTE
grt: $(BUILD_DIR)/6_grt.odb

$(BUILD_DIR)/.grt.sha: FORCE $(BUILD_DIR)/5_shift.odb
	$(call stage_hash,$(GRT_INPUTS),$(GRT_SETTINGS))

# The functional repair, then a shift-mode hold pass, then the functional mode timed again.
$(BUILD_DIR)/6_grt.odb: $(BUILD_DIR)/.grt.sha
	$(call run_step,6_grt_func,$(OPENROAD) flow/global_route.tcl)
	$(call run_step,6_grt_shift,$(OPENROAD) flow/grt_shift.tcl)
	$(call run_step,6_grt,$(OPENROAD) flow/grt_check.tcl)

# DETAILED ROUTE
route: $(BUILD_DIR)/7_route.odb

$(BUILD_DIR)/.route.sha: FORCE $(BUILD_DIR)/6_grt.odb
	$(call stage_hash,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/.route.sha
	$(call run_step,7_route,$(ROUTER) flow/detail_route.tcl)

# ECO ROUNDS ON THE ROUTED DATABASE
# Two functional-mode rounds, then two shift-mode rounds. Each passes the database on unchanged when
# its mode has nothing to repair, and the second round of a mode gives each endpoint that the first
# one's routing left under the hold margin a delay buffer of its own (ECO_DIRECT_HOLD; trial_base's
# shift round: one scan input at +9.8 ps after a repair to +14.0 ps; base_1_2's second functional
# round: an SRAM data input at +8.7 ps that repair_timing judged repaired without a change). The
# timing after a round is reported for the second rounds.
eco: $(BUILD_DIR)/7_eco.odb

$(BUILD_DIR)/.eco_func1.sha: FORCE $(BUILD_DIR)/7_route.odb
	$(call stage_hash,$(BUILD_DIR)/7_route.odb $(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD_DIR)/7_eco_func1.odb: $(BUILD_DIR)/.eco_func1.sha
	$(call run_step,7_eco_func1,env ECO_PHASE=repair ECO_MODE=func ECO_INPUT=7_route ECO_STAGE=7_eco_func1 $(OPENROAD) flow/eco.tcl)
	$(call run_step,7_eco_func1_route,env ECO_PHASE=route ECO_MODE=func ECO_INPUT=7_route ECO_STAGE=7_eco_func1 $(ECO_ROUTER) flow/eco.tcl)

$(BUILD_DIR)/.eco_func.sha: FORCE $(BUILD_DIR)/7_eco_func1.odb
	$(call stage_hash,$(BUILD_DIR)/7_eco_func1.odb $(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD_DIR)/7_eco_func.odb: $(BUILD_DIR)/.eco_func.sha
	$(call run_step,7_eco_func,env ECO_PHASE=repair ECO_MODE=func ECO_DIRECT_HOLD=1 ECO_INPUT=7_eco_func1 ECO_STAGE=7_eco_func $(OPENROAD) flow/eco.tcl)
	$(call run_step,7_eco_func_route,env ECO_PHASE=route ECO_MODE=func ECO_INPUT=7_eco_func1 ECO_STAGE=7_eco_func $(ECO_ROUTER) flow/eco.tcl)
	$(call run_step,7_eco_func_report,env ECO_PHASE=report ECO_MODE=func ECO_INPUT=7_eco_func1 ECO_STAGE=7_eco_func $(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/.eco_shift1.sha: FORCE $(BUILD_DIR)/7_eco_func.odb
	$(call stage_hash,$(BUILD_DIR)/7_eco_func.odb $(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD_DIR)/7_eco_shift1.odb: $(BUILD_DIR)/.eco_shift1.sha
	$(call run_step,7_eco_shift1,env ECO_PHASE=repair ECO_MODE=shift ECO_INPUT=7_eco_func ECO_STAGE=7_eco_shift1 $(OPENROAD) flow/eco.tcl)
	$(call run_step,7_eco_shift1_route,env ECO_PHASE=route ECO_MODE=shift ECO_INPUT=7_eco_func ECO_STAGE=7_eco_shift1 $(ECO_ROUTER) flow/eco.tcl)

$(BUILD_DIR)/.eco_shift.sha: FORCE $(BUILD_DIR)/7_eco_shift1.odb
	$(call stage_hash,$(BUILD_DIR)/7_eco_shift1.odb $(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/.eco_shift.sha
	$(call run_step,7_eco_shift,env ECO_PHASE=repair ECO_MODE=shift ECO_DIRECT_HOLD=1 ECO_INPUT=7_eco_shift1 ECO_STAGE=7_eco $(OPENROAD) flow/eco.tcl)
	$(call run_step,7_eco_shift_route,env ECO_PHASE=route ECO_MODE=shift ECO_INPUT=7_eco_shift1 ECO_STAGE=7_eco $(ECO_ROUTER) flow/eco.tcl)
	$(call run_step,7_eco_shift_report,env ECO_PHASE=report ECO_MODE=shift ECO_INPUT=7_eco_shift1 ECO_STAGE=7_eco $(OPENROAD) flow/eco.tcl)

# FILL, OUTPUTS AND GDS
final: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/.final.sha: FORCE $(BUILD_DIR)/7_eco.odb
	$(call stage_hash,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/.final.sha
	$(call run_step,8_final,$(OPENROAD) flow/final.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call run_step,8_gds,klayout -b -r flow/gds.py -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(LAYOUT_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd top=$(TOP) -rd allow_empty='fakeram.*')
	$(call run_step,8_final_image,klayout -b -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/6_final.def \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd image=$(REPORTS)/6_final.png -rd width=800)

# HAND-OFF VIEWS
# One session for the layout views, then one for each mode and corner, so that each timing view
# has only its own corner's delays.
VIEWS_INPUTS := $(BUILD_DIR)/6_final.gds $(SDC_FILE) $(SHIFT_SDC_FILE) flow/views.tcl
views: $(BUILD_DIR)/views/.built

$(BUILD_DIR)/.views.sha: FORCE $(BUILD_DIR)/6_final.gds
	$(call stage_hash,$(VIEWS_INPUTS),TOP MACRO_MASTERS)

$(BUILD_DIR)/views/.built: $(BUILD_DIR)/.views.sha
	$(call run_step,9_views_layout,env VIEW=layout $(OPENROAD) flow/views.tcl)
	$(call run_step,9_views_func_ss,env VIEW=func VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call run_step,9_views_shift_ss,env VIEW=shift VIEW_CORNER=SS $(OPENROAD) flow/views.tcl)
	$(call run_step,9_views_func_tt,env VIEW=func VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call run_step,9_views_shift_tt,env VIEW=shift VIEW_CORNER=TT $(OPENROAD) flow/views.tcl)
	$(call run_step,9_views_func_ff,env VIEW=func VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	$(call run_step,9_views_shift_ff,env VIEW=shift VIEW_CORNER=FF $(OPENROAD) flow/views.tcl)
	@touch $@

# SIGN-OFF
# The whole sign-off run, then the project's own checks of the targets that it does not measure.
# The two halves are independent, so make -j 2 signoff runs them side by side.
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD_DIR))
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := scan-shift reset-xcheck clock-figures utilization slvt-share idle-power enable-rule view-check \
  spare-table
# The spare table names the run that built the database.
export SPARE_TABLE_RUN ?= $(notdir $(BUILD_DIR))

signoff: signoff-run signoff-checks

signoff-run: $(BUILD_DIR)/6_final.gds
	signoff run signoff/tnr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

signoff-checks: $(BUILD_DIR)/6_final.gds
	$(MAKE) -j 1 --no-print-directory -k $(SIGNOFF_CHECKS)

# PROJECT CHECKS
-include scripts/*.mk

# CHECKS
check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_DB=$(BUILD_DIR)/4_place.odb CHECK_FLOORPLAN_DB=$(BUILD_DIR)/3_scan.odb \
	  $(OPENROAD) flow/check_floorplan.tcl

# The fault case must fail, and must fail on the items that it breaks.
check-floorplan-fault:
	@mkdir -p $(LOGS)
	@if CHECK_DEF=tests/cases/floorplan_fault.def $(OPENROAD) flow/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the checker passed a bad floorplan"; exit 1; fi
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_floorplan_fault.log
	@grep -q '^FAIL macro orientation' $(LOGS)/check_floorplan_fault.log
	@grep -q '^FAIL pin order south' $(LOGS)/check_floorplan_fault.log
	@echo "check-floorplan-fault: failed as expected"

# SIGN-OFF IN CI
ci-function:
	signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

ci-early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/tnr.toml --early $(BUILD_DIR)/4_place.odb -j $(THREADS) --out build/signoff/early

# MODELS
model:
	$(MAKE) -C model/murphi model

clean:
	rm -rf $(BUILD_DIR)
