# Formal proofs

.PHONY: formal-hold-off

# The register bridge's hold-off mutants against the original design, from the reset state
formal-hold-off:
	BUILD=$(BUILD) FLOW_SETTINGS=$(SETTINGS) tests/formal/hold_off.sh
