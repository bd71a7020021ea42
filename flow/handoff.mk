# Hand-off views of the routed block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_KIT := $(HANDOFF_DIR)/kit
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS FF
HANDOFF_THREADS := 2
INTEGRATION_SDC := constraints/halyard_alf_integration.sdc
HANDOFF_SIGNOFF_CONFIG := signoff/$(TOP).common.toml
VIEWS_DIR := views$(if $(OUTLINE),/$(OUTLINE))
EXTRACTOR ?= openroad
EXTRACTOR_RUN = $(EXTRACTOR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
STA ?= sta
STA_RUN = $(STA) -no_splash -exit -threads $(HANDOFF_THREADS)

# The func models keep the names that tops already read, and the shift models carry their mode in the name
HANDOFF_FUNC_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SHIFT_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_shift_%.lib)
HANDOFF_MODELS := $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_MODELS)
HANDOFF_SEQ_LIBRARIES := $(strip $(foreach file,$(call kit_files,$$slow_libraries $$fast_libraries),$(if $(findstring _SEQ_,$(file)),$(file))))
HANDOFF_KIT_LIBRARIES := $(addprefix $(HANDOFF_KIT)/,$(notdir $(HANDOFF_SEQ_LIBRARIES)))

.PHONY: handoff handoff-views handoff-check handoff-check-fault

handoff: $(HANDOFF_VIEWS)
	@echo "Hand-off views written to $(HANDOFF_DIR)"

# The router's sessions run at a fixed thread count, so the views repeat exactly
$(HANDOFF_DIR)/%.lib $(HANDOFF_DIR)/%.lef: private THREADS := $(HANDOFF_THREADS)

# Copy the merged layout and the routed netlist
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@
	@echo "GDS copied to $@"

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	@cp $(FLOW_DIR)/final.v $@
	@echo "Routed netlist copied to $@"

# Copy the kit's sequential libraries without the enable condition on the clock gates' clock arcs
# OpenSTA passes no clock edge through a gate whose enable or test enable is held at 1 under that condition, while
# sign-off takes the condition off and times the registers behind the gate.
$(HANDOFF_KIT)/%.lib:
	@mkdir -p $(@D)
	@awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { previous = $$0; next } \
	  { print; previous = $$0 }' \
	  $(filter %/$*.lib,$(HANDOFF_SEQ_LIBRARIES)) > $@

# Extract the routed wires as sign-off does
# The kit has one set of extraction rules, so the fast corner's parasitics are a copy of the slow corner's.
$(HANDOFF_DIR)/extract.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,flow/handoff_extract.tcl $(SETTINGS_FILES) $<,$(shell $(EXTRACTOR) -version 2>/dev/null | head -1))

$(HANDOFF_DIR)/$(TOP)_SS.spef: $(HANDOFF_DIR)/extract.sha256
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Extraction of the routed layout"
	@start=$$(date +%s); \
	HANDOFF_DEF=$(FLOW_DIR)/final.def HANDOFF_SPEF=$@ $(EXTRACTOR_RUN) flow/handoff_extract.tcl \
	> $(HANDOFF_LOGS)/extract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/extract.log; exit 1; }; \
	echo "Extraction took $$(( $$(date +%s) - start )) s"

$(HANDOFF_DIR)/$(TOP)_FF.spef: $(HANDOFF_DIR)/$(TOP)_SS.spef
	@cp $< $@

# Write the abstract
$(HANDOFF_DIR)/abstract.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,flow/handoff_lef.tcl $(SETTINGS_FILES) $<,$(PNR_VERSION))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/abstract.sha256
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_INPUT=$(FLOW_DIR)/final.odb HANDOFF_OUTPUT=$@ $(PNR_RUN) flow/handoff_lef.tcl \
	> $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/abstract.log

# Write each timing model in a session of its own, one corner and one mode
# A session with both corners gives the fast model the slow clock-to-output delays, which hides hold misses at the top.
$(HANDOFF_DIR)/model_%.sha256: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_KIT_LIBRARIES) FORCE
	$(call stamp,flow/handoff.tcl $(SETTINGS_FILES) $(INTEGRATION_SDC) $(FLOW_DIR)/final.def $< $(HANDOFF_KIT_LIBRARIES),$(PNR_VERSION) func)

$(HANDOFF_DIR)/model_shift_%.sha256: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_KIT_LIBRARIES) FORCE
	$(call stamp,flow/handoff.tcl $(SETTINGS_FILES) $(INTEGRATION_SDC) $(FLOW_DIR)/final.def $< $(HANDOFF_KIT_LIBRARIES),$(PNR_VERSION) shift)

.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/model_%.sha256) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/model_shift_%.sha256)

# Write one model, with the log named after its stamp
define write_model
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Timing model at $(1) in $(2) mode"
	@start=$$(date +%s); \
	HANDOFF_TOP=$(TOP) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_INPUT=$(FLOW_DIR)/final.odb \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef HANDOFF_SDC=$(INTEGRATION_SDC) HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_OUTPUT=$@ \
	$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(basename $(<F)).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOGS)/$(basename $(<F)).log; exit 1; }; \
	grep -h "^Model" $(HANDOFF_LOGS)/$(basename $(<F)).log; \
	echo "Timing model at $(1) in $(2) mode took $$(( $$(date +%s) - start )) s"
endef

# Make takes the second rule for the shift files, since its stem is the shorter.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/model_%.sha256
	$(call write_model,$*,func)

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_DIR)/model_shift_%.sha256
	$(call write_model,$*,shift)

# Copy the abstract and the models into the repository
handoff-views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS)
	cp $^ $(VIEWS_DIR)/

# Check the views' contents, and compare the models' port timing with the flat layout's in both modes
# HANDOFF_CHECK_VIEWS=views checks the committed copies instead of the built ones.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_MODES := func shift
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_CAUSES := tests/handoff/differences.txt
HANDOFF_CHECK_RUNS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_CHECK_MODES),$(corner)_$(mode)))
HANDOFF_CHECK_MODELS := $(HANDOFF_MODELS:$(HANDOFF_DIR)/%=$(HANDOFF_CHECK_VIEWS)/%)
port_setting = $(shell $(PYTHON) -c 'import tomllib; ports = tomllib.load(open("$(HANDOFF_SIGNOFF_CONFIG)", "rb"))["timing"]["port"]; print(next(port for port in ports if port["name"] == "*" and "$(1)" in port)["$(1)"])')
check_corner = $(word 1,$(subst _, ,$(1)))
check_mode = $(word 2,$(subst _, ,$(1)))
check_model = $(HANDOFF_CHECK_VIEWS)/$(TOP)_$(if $(filter shift,$(call check_mode,$(1))),shift_)$(call check_corner,$(1)).lib

$(HANDOFF_CHECK_DIR)/flat_%.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_KIT_LIBRARIES) $(SDC) $(SETTINGS_FILES) \
  tests/handoff/flat.tcl tests/handoff/port_groups.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	CHECK_TOP=$(TOP) CHECK_CORNER=$(call check_corner,$*) CHECK_MODE=$(call check_mode,$*) CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_$(call check_corner,$*).spef CHECK_SDC="$(SDC)" CHECK_KIT=$(HANDOFF_KIT) CHECK_OUTPUT=$@ \
	$(STA_RUN) tests/handoff/flat.tcl > $(HANDOFF_CHECK_DIR)/flat_$*.log 2>&1 \
	|| { rm -f $@; grep -v "STA-1212" $(HANDOFF_CHECK_DIR)/flat_$*.log | tail -20; exit 1; }; \
	grep -h "^Flat\|^  " $(HANDOFF_CHECK_DIR)/flat_$*.log; \
	echo "Flat timing $* took $$(( $$(date +%s) - start )) s"

$(HANDOFF_CHECK_DIR)/model_%.tsv: $(HANDOFF_CHECK_MODELS) $(INTEGRATION_SDC) \
  $(SETTINGS_FILES) $(HANDOFF_SIGNOFF_CONFIG) tests/handoff/model.tcl tests/handoff/port_groups.tcl tests/handoff/halyard_alf_wrapper.v FORCE
	@mkdir -p $(@D)
	@CHECK_CORNER=$(call check_corner,$*) CHECK_MODE=$(call check_mode,$*) CHECK_SDC=$(INTEGRATION_SDC) \
	CHECK_MODEL=$(call check_model,$*) CHECK_OUTPUT=$@ \
	CHECK_DRIVER=$(call port_setting,driver) CHECK_LOAD=$(call port_setting,load_ff) \
	$(STA_RUN) tests/handoff/model.tcl > $(HANDOFF_CHECK_DIR)/model_$*.log 2>&1 \
	|| { rm -f $@; tail -20 $(HANDOFF_CHECK_DIR)/model_$*.log; exit 1; }
	@grep -h "^Model" $(HANDOFF_CHECK_DIR)/model_$*.log

handoff-check: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(HANDOFF_CHECK_RUNS:%=$(HANDOFF_CHECK_DIR)/flat_%.tsv) \
  $(HANDOFF_CHECK_RUNS:%=$(HANDOFF_CHECK_DIR)/model_%.tsv)
	$(PYTHON) tests/handoff/check_views.py --top $(TOP) --def $(FLOW_DIR)/final.def --interface doc/interface.rst \
	  --signoff $(HANDOFF_SIGNOFF_CONFIG) --lef $(HANDOFF_CHECK_VIEWS)/$(TOP).lef --liberty $(HANDOFF_CHECK_MODELS)
	$(PYTHON) tests/handoff/compare.py --causes $(HANDOFF_CHECK_CAUSES) --table $(HANDOFF_CHECK_DIR)/table.txt \
	  --flat $(HANDOFF_CHECK_RUNS:%=$(HANDOFF_CHECK_DIR)/flat_%.tsv) --model $(HANDOFF_CHECK_RUNS:%=$(HANDOFF_CHECK_DIR)/model_%.tsv)

# Show that both checks fail on damaged views, a func and a shift model among them
handoff-check-fault: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(HANDOFF_CHECK_DIR)/flat_SS_func.tsv $(HANDOFF_CHECK_DIR)/flat_FF_shift.tsv
	@CHECK_TOP=$(TOP) CHECK_VIEWS=$(HANDOFF_DIR) CHECK_FLAT=$(HANDOFF_CHECK_DIR)/flat_SS_func.tsv \
	CHECK_SHIFT_FLAT=$(HANDOFF_CHECK_DIR)/flat_FF_shift.tsv CHECK_DEF=$(FLOW_DIR)/final.def \
	CHECK_SIGNOFF=$(HANDOFF_SIGNOFF_CONFIG) CHECK_SDC=$(INTEGRATION_SDC) CHECK_CAUSES=$(HANDOFF_CHECK_CAUSES) \
	CHECK_DRIVER=$(call port_setting,driver) CHECK_LOAD=$(call port_setting,load_ff) CHECK_WORK=$(HANDOFF_DIR)/fault \
	STA_RUN="$(STA_RUN)" PYTHON=$(PYTHON) tests/handoff/check_fault.sh

# Margins of the handshake outputs' fall at a reset, at both corners and both grades, from the routed netlist
RESET_MARGINS := $(HANDOFF_CHECK_DIR)/reset_margins.tsv
RESET_MARGIN_RUNS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach period,748 842,$(HANDOFF_CHECK_DIR)/reset_margins_$(corner)_$(period).tsv))

.PHONY: reset-margins
reset-margins: $(RESET_MARGINS)
	@cat $<

$(HANDOFF_CHECK_DIR)/reset_margins_%.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_KIT_LIBRARIES) $(SDC) \
  $(SETTINGS_FILES) scripts/reset_margins.tcl
	@mkdir -p $(@D)
	@MARGIN_TOP=$(TOP) MARGIN_CORNER=$(word 1,$(subst _, ,$*)) MARGIN_PERIOD=$(word 2,$(subst _, ,$*)) \
	MARGIN_NETLIST=$(HANDOFF_DIR)/$(TOP).v MARGIN_SPEF=$(HANDOFF_DIR)/$(TOP)_$(word 1,$(subst _, ,$*)).spef \
	MARGIN_SDC="$(SDC)" MARGIN_KIT=$(HANDOFF_KIT) MARGIN_OUTPUT=$@ \
	$(STA_RUN) scripts/reset_margins.tcl > $(HANDOFF_CHECK_DIR)/reset_margins_$*.log 2>&1 \
	|| { rm -f $@; grep -v "STA-1212" $(HANDOFF_CHECK_DIR)/reset_margins_$*.log | tail -20; exit 1; }
	@grep -h "^Reset\|^  " $(HANDOFF_CHECK_DIR)/reset_margins_$*.log

$(RESET_MARGINS): $(RESET_MARGIN_RUNS)
	@head -1 $< > $@
	@for file in $^; do tail -n +2 $$file; done >> $@
