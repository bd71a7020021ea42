# Formal proofs

.PHONY: formal-hold-off

# The register bridge's hold-off mutants against the original design, from the reset state
# The proof reads the RTL alone, so both layouts' builds share one result, which is redone only when its inputs change.
FORMAL_BUILD := $(if $(OUTLINE),$(patsubst %/$(OUTLINE),%,$(BUILD)),$(BUILD))
FORMAL_DIR := $(FORMAL_BUILD)/formal
FORMAL_INPUTS := $(RTL) $(filter-out %.rst %.mk,$(wildcard tests/formal/*))

$(FORMAL_DIR)/hold_off.sha256: FORCE
	$(call stamp,$(FORMAL_INPUTS),$(shell yosys -V 2>/dev/null) $(shell sby --version 2>/dev/null | head -1))

$(FORMAL_DIR)/hold_off.pass: $(FORMAL_DIR)/hold_off.sha256
	BUILD=$(FORMAL_BUILD) FLOW_SETTINGS=$(SETTINGS) tests/formal/hold_off.sh | tee $(FORMAL_DIR)/hold_off.log
	@touch $@

formal-hold-off: $(FORMAL_DIR)/hold_off.pass
	@tail -1 $(FORMAL_DIR)/hold_off.log
