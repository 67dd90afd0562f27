# FILTER BYPASS ECO
ECO_BUILD_DIR ?= build/tnr_eco
ECO_BASE_ODB ?= build/tnr/6_final.odb
ECO_RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: eco-bypass-synth eco-bypass-patch

# Release 1.2's RTL goes through the Makefile's own synthesis rule, with only the RTL and the folder
# changed.
eco-bypass-synth:
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_BUILD_DIR)/1_synth.v

# The patch depends on the base's database, so it rebuilds the base first when any base stage is out
# of date. Point ECO_BASE_ODB at a copy to patch a database as it stands.
eco-bypass-patch: $(ECO_BUILD_DIR)/7_patch.odb

$(ECO_BUILD_DIR)/7_patch.odb: $(ECO_BASE_ODB) eco/bypass_eco.tcl
	@mkdir -p $(ECO_BUILD_DIR)/logs
	env ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_OUT_ODB=$@ ECO_NETS_FILE=$(ECO_BUILD_DIR)/7_patch_nets.txt \
	  $(OPENROAD) eco/bypass_eco.tcl > $(ECO_BUILD_DIR)/logs/7_patch.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD_DIR)/logs/7_patch.log; exit 1; }
	@grep -E '^bypass_eco: (cells|nets|spares far|connections made [0-9])' $(ECO_BUILD_DIR)/logs/7_patch.log
