# Metal change stage on the final layout

ECO_BUILD ?= $(BUILD)/eco
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_CHANGE ?= $(error name the change script, for example ECO_CHANGE=eco/trial_band_port.tcl)
ECO_BASE := $(FLOW_DIR)/final.odb

.PHONY: eco-layout eco-table eco-trial

$(ECO_FLOW_DIR)/layout.sha256: $(FLOW_DIR)/final.def FORCE
	@test -f $(ECO_CHANGE) || { echo "no change script $(ECO_CHANGE)"; exit 1; }
	$(call stamp,eco/layout.tcl $(ECO_CHANGE) $(FLOW_COMMON) $(ECO_BASE),$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

# Apply the change to a copy of the final database, route the changed nets and extract
$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/layout.sha256
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@echo "ECO layout stage with $(ECO_CHANGE)"
	@start=$$(date +%s); \
	FLOW_TOP=$(TOP) ECO_BUILD=$(ECO_FLOW_DIR) FLOW_INPUT=$(ECO_BASE) FLOW_SDC="$(SDC)" FLOW_HOOKS=$(PNR_HOOKS) \
	ECO_CHANGE=$(ECO_CHANGE) $(PNR_RUN) eco/layout.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/layout.log \
	| grep -E "^(ECO|Routing|Stage|Error|\[ERROR)" \
	|| { echo "ECO layout stage failed, see $(ECO_FLOW_DIR)/logs/layout.log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "layout $$seconds" >> $(ECO_FLOW_DIR)/reports/stage_seconds.rpt; \
	echo "ECO layout stage took $$seconds s"

eco-layout: $(ECO_FLOW_DIR)/final.def

# Table of the spares that the change uses and the wire it adds
eco-table: $(ECO_FLOW_DIR)/final.def
	$(PYTHON) eco/change_table.py --change $(ECO_CHANGE) --def $< --report $(ECO_FLOW_DIR)/reports/eco_layout.rpt

# Trial change on the band port's valid and ready registers, in a build of its own, set aside after its timing
# Its net and island names are those of the layout that OUTLINE names.
eco-trial:
	@$(MAKE) --no-print-directory ECO_BUILD=$(BUILD)/eco_trial ECO_CHANGE=eco/trial_band_port$(OUTLINE_SUFFIX).tcl \
	  eco-layout eco-table
