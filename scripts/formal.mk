.PHONY: formal-mutants formal-mutants-fault

FORMAL_DIR ?= $(or $(BUILD_DIR),build/tnr)/formal

# Runs one task of a proof and requires the verdict given. A time-out, an error or an undecided
# proof gives another verdict, so it fails.
define formal_task
@echo "$(1) $(2): running, log in $(FORMAL_DIR)/$(1)_$(2).log"
@FORMAL_WORK=$(FORMAL_DIR) sby -f -j 1 -d $(FORMAL_DIR)/$(1)_$(2) formal/$(1).sby $(2) \
  > $(FORMAL_DIR)/$(1)_$(2).log 2>&1 || true
@verdict=$$(awk '{print $$1}' $(FORMAL_DIR)/$(1)_$(2)/status 2>/dev/null); \
  grep -h 'summary: .*\(returned\|failed assertion\|successful\)' $(FORMAL_DIR)/$(1)_$(2).log | sed 's/^.*summary: /  /'; \
  echo "$(1) $(2): $${verdict:-NO VERDICT}, $(3) required"; \
  [ "$$verdict" = $(3) ]
endef

# The mutated prefetch is made from the RTL, and each edit must have matched exactly once.
$(FORMAL_DIR)/prefetch_mutant.sv: rtl/prefetch.sv formal/prefetch_chroma_row.sed
	@mkdir -p $(FORMAL_DIR)
	sed -f formal/prefetch_chroma_row.sed rtl/prefetch.sv > $@.new
	@[ "$$(diff rtl/prefetch.sv $@.new | grep -c '^[<>]')" = 6 ] || { echo "prefetch_chroma_row.sed no longer matches rtl/prefetch.sv"; exit 1; }
	@mv $@.new $@

$(FORMAL_DIR)/prefetch_fault.sv: rtl/prefetch.sv tests/cases/formal_prefetch_window_row.sed
	@mkdir -p $(FORMAL_DIR)
	sed -f tests/cases/formal_prefetch_window_row.sed rtl/prefetch.sv > $@.new
	@[ "$$(diff rtl/prefetch.sv $@.new | grep -c '^[<>]')" = 6 ] || { echo "formal_prefetch_window_row.sed no longer matches rtl/prefetch.sv"; exit 1; }
	@mv $@.new $@

# MUTANT PROOFS
formal-mutants: $(FORMAL_DIR)/prefetch_mutant.sv
	$(call formal_task,prefetch_chroma_row,proof,PASS)

# The fault case must give a counterexample. free_geometry drops the proof's one assumption, that
# GEOMETRY changes only while no block is built, and must fail too.
formal-mutants-fault: $(FORMAL_DIR)/prefetch_mutant.sv $(FORMAL_DIR)/prefetch_fault.sv
	$(call formal_task,prefetch_chroma_row,fault,FAIL)
	$(call formal_task,prefetch_chroma_row,free_geometry,FAIL)
