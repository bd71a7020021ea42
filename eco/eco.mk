# Release 1.4: the metal change on release 1.3's layout

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_SPARES := $(ECO_SYNTH_DIR)/$(TOP)_spares.v
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_CHANGE ?= eco/change.tcl
ECO_BASE := $(FLOW_DIR)/final.odb
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff

# The change starts from release 1.3's final database, which make layout rebuilds byte for byte
ECO_BASE_DEF_SHA256 ?= 1f9feacae8ecc08b93a2ba10e6848ba67b97c759d478420c5c1adb5f5630fd93

.PHONY: eco eco-sources eco-synth eco-base eco-layout eco-equiv eco-handoff eco-handoff-views eco-handoff-check \
  eco-scan-sim eco-fourstate eco-bench-release-1.3

eco: eco-synth $(ECO_SYNTH_SPARES) eco-layout

# Copy the RTL and the bench, and apply the changes of eco/
$(ECO_SRC)/sources.sha256: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*.v) eco/rtl.patch eco/bench.patch,)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch \
	  && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch
	@touch $@
	@echo "Changed RTL and bench written to $(ECO_SRC)"

eco-sources: $(ECO_SRC)/applied

# Synthesize the changed RTL in a build of its own
eco-synth: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" synth

$(ECO_NETLIST): eco-synth

# The resynthesized netlist with release 1.3's spare islands, for sign-off's equivalence
$(ECO_SYNTH_SPARES): $(ECO_NETLIST) $(SPARES_NETLIST) eco/synth_spares.py
	$(PYTHON) eco/synth_spares.py --synthesized $(ECO_NETLIST) --spares $(SPARES_NETLIST) --output $@

# Check the base layout, which make layout builds
eco-base: $(FLOW_DIR)/final.def
	@echo "$(ECO_BASE_DEF_SHA256)  $(FLOW_DIR)/final.def" | sha256sum --check --quiet \
	|| { echo "$(FLOW_DIR)/final.def is not release 1.3's final DEF"; exit 1; }

$(ECO_FLOW_DIR)/layout.sha256: $(FLOW_DIR)/final.def FORCE | eco-base
	@test -f $(ECO_CHANGE) || { echo "no change script $(ECO_CHANGE)"; exit 1; }
	$(call stamp,eco/layout.tcl $(ECO_CHANGE) $(FLOW_COMMON) $(ECO_BASE),$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

# Apply the change, route the changed nets and extract
$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/layout.sha256
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@echo "ECO layout stage with $(ECO_CHANGE)"
	@start=$$(date +%s); \
	FLOW_TOP=$(TOP) ECO_BUILD=$(ECO_FLOW_DIR) FLOW_INPUT=$(ECO_BASE) FLOW_SDC=$(SDC) FLOW_HOOKS=$(PNR_HOOKS) \
	ECO_CHANGE=$(ECO_CHANGE) $(PNR_RUN) eco/layout.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/layout.log \
	| grep -E "^(ECO|Routing|Stage|Error|\[ERROR)" \
	|| { echo "ECO layout stage failed, see $(ECO_FLOW_DIR)/logs/layout.log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "layout $$seconds" >> $(ECO_FLOW_DIR)/reports/stage_seconds.rpt; \
	echo "ECO layout stage took $$seconds s"

# Merge the kit's cell layouts into the ECO's DEF
$(ECO_FLOW_DIR)/gds.sha256: $(ECO_FLOW_DIR)/final.def FORCE
	$(call stamp,flow/gds.py $(SETTINGS) $<,$(shell $(PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/gds.sha256
	@echo "ECO GDS merge"
	@start=$$(date +%s); \
	$(PYTHON) flow/gds.py --top $(TOP) --def $(ECO_FLOW_DIR)/final.def --tech $(call kit_files,$$gds_technology) \
	  --lef $(call kit_files,$$tech_lef $$cell_lefs $$macro_lefs) --gds $(call kit_files,$$cell_gds) \
	  --empty '$(call kit_files,[join $$macro_masters |])' --output $@ > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	|| { tail -5 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "gds $$seconds" >> $(ECO_FLOW_DIR)/reports/stage_seconds.rpt; \
	tail -2 $(ECO_FLOW_DIR)/logs/gds.log; \
	echo "ECO GDS merge took $$seconds s"

# Draw the ECO's layout
$(ECO_FLOW_DIR)/picture.sha256: $(ECO_FLOW_DIR)/final.def FORCE
	$(call stamp,flow/picture.tcl $(SETTINGS) $<,$(shell $(VIEWER) -version 2>/dev/null | head -1))

$(ECO_FLOW_DIR)/layout.png: $(ECO_FLOW_DIR)/picture.sha256
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_FLOW_DIR)/final.def FLOW_PICTURE=$@ \
	$(VIEWER) -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 \
	|| { tail -5 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "ECO layout picture written to $@"

eco-layout: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/layout.png

# Prove the changed layout's netlist equal to the changed RTL, through release 1.3's synthesized netlist with the
# same change, whose synthesis stages still lead from the RTL everywhere but in the changed cones
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
ECO_PATCHED_SYNTH := $(ECO_EQUIV_DIR)/patched_synth.v

$(ECO_PATCHED_SYNTH): $(NETLIST) $(SPARES_NETLIST) $(ECO_CHANGE) eco/synth_spares.py eco/apply_change.py
	@mkdir -p $(@D)
	$(PYTHON) eco/synth_spares.py --logic-only --synthesized $(NETLIST) --spares $(SPARES_NETLIST) --output $@.islands
	$(PYTHON) eco/apply_change.py --netlist $@.islands --change $(ECO_CHANGE) --output $@

eco-equiv: $(ECO_SRC)/applied $(ECO_PATCHED_SYNTH) $(ECO_FLOW_DIR)/final.def
	@EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(ECO_RTL)" EQUIV_PARAMETERS="$(PARAMETERS)" EQUIV_STAGES=$(SYNTH_DIR)/stages \
	EQUIV_SYNTHESIZED=$(ECO_PATCHED_SYNTH) EQUIV_NETLIST=$(ECO_FLOW_DIR)/final.v EQUIV_OUTPUT=$(ECO_EQUIV_DIR)/run \
	EQUIV_THREADS=$(THREADS) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HOLD="$(EQUIV_HOLD)" \
	EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_BUDGET=$(EQUIV_BUDGET) FLOW_SETTINGS=$(SETTINGS) $(EQUIV_CHECK)

# Hand-off views of the changed layout, in a build and a views folder of their own
ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" VIEWS_DIR=eco/views \
  -o $(ECO_FLOW_DIR)/final.def -o $(ECO_FLOW_DIR)/final.gds

eco-handoff: eco-layout
	@$(ECO_SUBMAKE) handoff

eco-handoff-views: eco-handoff
	@$(ECO_SUBMAKE) handoff-views

eco-handoff-check: eco-handoff
	@$(ECO_SUBMAKE) handoff-check

# Scan shift through the changed layout's netlist, with release 1.3's chains
eco-scan-sim: $(ECO_FLOW_DIR)/final.def $(FLOW_DIR)/final.def
	SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) \
	tests/scan/run.sh $(ECO_FLOW_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.rpt $(ECO_BUILD)/scan_sim

# Four-state reset runs of the changed RTL and its synthesized netlist
eco-fourstate: eco-synth
	RTL_DIR=$(ECO_SRC)/rtl SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) \
	tests/fourstate/run.sh $(ECO_NETLIST) $(ECO_BUILD)/fourstate$(GRADE_SUFFIX) $(GRADE_PERIOD_NS)

ECO_SIGNOFF_PREREQUISITES := eco-synth $(ECO_SYNTH_SPARES) eco-layout eco-equiv eco-scan-sim eco-fourstate \
  eco-handoff eco-handoff-check

# The new reset cases on release 1.3's RTL, which the short-frame fault must break
eco-bench-release-1.3: $(ECO_SRC)/applied
	SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) \
	tests/eco/release_1_3.sh rtl $(ECO_SRC)/tb $(ECO_BUILD)/release_1_3
