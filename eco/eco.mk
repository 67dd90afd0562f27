# FILTER BYPASS ECO
# make VARIANT=eco builds the ECO database in build/tnr_eco: the base (VARIANT=base, in
# ECO_BASE_DIR) is brought up to date first, then the patch is applied to its final database by
# spare cells and metal only (eco/bypass_stage.tcl), the changed nets are routed with every other
# net held (flow/eco.tcl, route phase, with the repair rounds off: no cell is added), and the
# generic fill, output and GDS stages follow on 7_eco.odb. Its synthesis netlist is release 1.2's RTL
# resynthesised by the generic synthesis stage.
ECO_BASE_ODB ?= $(ECO_BASE_DIR)/6_final.odb
BYPASS_INPUTS := eco/bypass_eco.tcl eco/bypass_stage.tcl $(ECO_INPUTS)
# Nets near a violation with the grid are routed again with it (flow/eco_route.tcl): two nets of the
# patch on cells under a strap kept such a violation through three attempts without (run
# eco_bypass_trial2).
export ECO_BYPASS_NEIGHBOUR ?= 0.5
# The route's own thread count, so that a count given for it leaves the base's ECO stages alone.
export ECO_BYPASS_THREADS ?= $(ECO_THREADS)

.PHONY: eco-base eco-bypass-synth eco-bypass-patch

ifeq ($(VARIANT),eco)
eco-base:
	env -u BUILD_DIR -u RTL_FILES $(MAKE) --no-print-directory VARIANT=base BUILD_DIR=$(ECO_BASE_DIR) \
	  $(ECO_BASE_DIR)/6_final.gds

$(BUILD_DIR)/.bypass.sha: FORCE eco-base
	$(call stage_hash,$(ECO_BASE_ODB) $(BYPASS_INPUTS),$(ECO_SETTINGS) ECO_BYPASS_NEIGHBOUR ECO_BYPASS_THREADS)

# The patch session leaves 7_bypass_repair.odb with its guides; the route sessions write
# 7_bypass.odb; the timing after the route is reported in each mode.
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/.bypass.sha
	$(call run_step,7_bypass,env ECO_STAGE=7_bypass ECO_BASE_ODB=$(ECO_BASE_ODB) \
	  ECO_NETS_FILE=$(BUILD_DIR)/7_bypass_nets.txt $(OPENROAD) eco/bypass_stage.tcl)
	$(call run_step,7_bypass_route,env ECO_PHASE=route ECO_MODE=func ECO_INPUT=none ECO_STAGE=7_bypass \
	  ECO_NEIGHBOUR=$(ECO_BYPASS_NEIGHBOUR) ECO_THREADS=$(ECO_BYPASS_THREADS) THREADS=$(ECO_BYPASS_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ECO_BYPASS_THREADS) flow/eco.tcl)
	$(call run_step,7_bypass_func,env ECO_PHASE=report ECO_MODE=func ECO_INPUT=none ECO_STAGE=7_bypass \
	  $(OPENROAD) flow/eco.tcl)
	$(call run_step,7_bypass_shift,env ECO_PHASE=report ECO_MODE=shift ECO_INPUT=none ECO_STAGE=7_bypass \
	  $(OPENROAD) flow/eco.tcl)
	cp $(BUILD_DIR)/7_bypass.odb $@
endif

# Release 1.2's RTL through the generic synthesis stage.
eco-bypass-synth:
	$(MAKE) --no-print-directory VARIANT=eco synth

# The patch alone, without a route, on a database as it stands (for equiv on a trial database).
eco-bypass-patch:
	@test -f "$(ECO_BASE_ODB)" || { echo "eco-bypass-patch: no $(ECO_BASE_ODB)"; exit 1; }
	@mkdir -p $(ECO_PATCH_DIR)/logs
	env ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_ODB=$(ECO_PATCH_DIR)/7_patch.odb ECO_NETS_FILE=$(ECO_PATCH_DIR)/7_patch_nets.txt \
	  $(OPENROAD) eco/bypass_eco.tcl > $(ECO_PATCH_DIR)/logs/7_patch.log 2>&1 \
	  || { tail -n 20 $(ECO_PATCH_DIR)/logs/7_patch.log; exit 1; }
	@grep -E '^bypass_eco: (cells|nets|spares far|connections made [0-9])' $(ECO_PATCH_DIR)/logs/7_patch.log
ECO_PATCH_DIR ?= build/tnr_eco_patch
