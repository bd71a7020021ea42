# Halyard-ALF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := halyard_alf
RTL ?= $(sort $(wildcard rtl/*.sv))
PARAMETERS ?=
# Constraints: the block's, then the resets' budget and bounds. Synthesis and the layout stages before the ECO stage
# read the block's alone, which build release 2.0's and the derivative's layouts as signed off; the ECO stage reads
# both and repairs what the reset constraints add.
BASE_SDC := constraints/halyard_alf.sdc
SDC := $(BASE_SDC) constraints/halyard_alf_resets.sdc
SETTINGS := flow/settings.tcl

# Layout: release 2.0's outline, or with OUTLINE=compact the compact derivative's, which keeps its build, sign-off
# configuration and hand-off views apart. Its settings file changes those of flow/settings.tcl that follow from the
# outline, and flow/settings.tcl reads it when FLOW_OUTLINE names it.
OUTLINE ?=
ifneq ($(filter-out compact,$(OUTLINE)),)
$(error OUTLINE is empty for release 2.0's layout or compact for the derivative's, not $(OUTLINE))
endif
export FLOW_OUTLINE := $(OUTLINE)
OUTLINE_SETTINGS := $(if $(OUTLINE),flow/outline_$(OUTLINE).tcl)
OUTLINE_SUFFIX := $(if $(OUTLINE),_$(OUTLINE))
SETTINGS_FILES := $(SETTINGS) $(OUTLINE_SETTINGS)
# The derivative takes release 2.0's pin order from its abstract
OUTLINE_INPUTS := $(if $(OUTLINE),views/$(TOP).lef)
BUILD ?= build$(if $(OUTLINE),/$(OUTLINE))
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/$(TOP).v
PYTHON ?= python3
VIEWER ?= openroad
SIGNOFF_DIR ?= /opt/signoff

# Speed grade: the functional clk period in ps that the constraints take, 748 unless named
CLK_PERIOD_PS ?=
export CLK_PERIOD_PS

# Grade of the bench runs and the sign-off, that of the layout unless named
# GRADE=842 alone signs the 842 ps grade off on the layout built at 748 ps. CLK_PERIOD_PS=842 would build a layout of
# its own, since every stage's stamp holds the period.
GRADE ?= $(or $(CLK_PERIOD_PS),748)
GRADE_PERIOD_NS := 0.$(GRADE)
GRADE_SUFFIX := $(if $(filter-out 748,$(GRADE)),_$(GRADE))

# Each step reruns only when the content of its inputs changes: a stamp holds their sums and is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: all synth floorplan place cts route gds layout checks check-floorplan check-placement checks-routed check-spares congestion clean FORCE
all: place

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call stamp,$(RTL) $(BASE_SDC) $(SETTINGS_FILES) tools/synth.tcl,$(strip $(PARAMETERS) $(SYNTH_VERSION) $(CLK_PERIOD_PS)))

$(NETLIST): $(SYNTH_DIR)/synth.sha256
	@echo "Synthesis of $(TOP) $(PARAMETERS)"
	@SYNTH_TOP=$(TOP) SYNTH_OUTPUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=$(BASE_SDC) SYNTH_THREADS=$(THREADS) SIGNOFF_DIR=$(SIGNOFF_DIR) FLOW_SETTINGS=$(SETTINGS) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^Warning\|FLOW-040" $(SYNTH_DIR)/synth.log || true
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(SYNTH_DIR)/results.rpt

# Layout stages, each from the one before
STAGES := floorplan scan_swap pdn place spares clone scan_stitch legalize cts route finish eco
FLOW_BASE := flow/setup.tcl $(SETTINGS_FILES) $(BASE_SDC) $(PNR_HOOKS)
FLOW_COMMON := flow/setup.tcl $(SETTINGS_FILES) $(SDC) $(PNR_HOOKS)

$(FLOW_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl $(FLOW_BASE) $(NETLIST) $(OUTLINE_INPUTS),$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/scan_swap.sha256: $(FLOW_DIR)/floorplan.def FORCE
	$(call stamp,flow/scan_swap.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/pdn.sha256: $(FLOW_DIR)/scan_swap.def FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/pdn.def FORCE
	$(call stamp,flow/place.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/spares.sha256: $(FLOW_DIR)/place.def FORCE
	$(call stamp,flow/spares.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/clone.sha256: $(FLOW_DIR)/spares.def FORCE
	$(call stamp,flow/clone.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/scan_stitch.sha256: $(FLOW_DIR)/clone.def FORCE
	$(call stamp,flow/scan_stitch.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/legalize.sha256: $(FLOW_DIR)/scan_stitch.def FORCE
	$(call stamp,flow/legalize.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/legalize.def FORCE
	$(call stamp,flow/cts.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/cts.def FORCE
	$(call stamp,flow/route.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/finish.sha256: $(FLOW_DIR)/route.def FORCE
	$(call stamp,flow/finish.tcl $(FLOW_BASE) $<,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/finish.def FORCE
	$(call stamp,flow/eco.tcl $(FLOW_COMMON) $< $(FLOW_DIR)/finish.spef,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(FLOW_DIR)/floorplan.def: STAGE_INPUT :=
$(FLOW_DIR)/scan_swap.def: STAGE_INPUT := $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pdn.def: STAGE_INPUT := $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/place.def: STAGE_INPUT := $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/spares.def: STAGE_INPUT := $(FLOW_DIR)/place.odb
$(FLOW_DIR)/clone.def: STAGE_INPUT := $(FLOW_DIR)/spares.odb
$(FLOW_DIR)/scan_stitch.def: STAGE_INPUT := $(FLOW_DIR)/clone.odb
$(FLOW_DIR)/legalize.def: STAGE_INPUT := $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/cts.def: STAGE_INPUT := $(FLOW_DIR)/legalize.odb

$(FLOW_DIR)/route.def: STAGE_INPUT := $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/finish.def: STAGE_INPUT := $(FLOW_DIR)/route.odb
$(FLOW_DIR)/final.def: STAGE_INPUT := $(FLOW_DIR)/finish.odb

# Constraints of each stage: the block's alone before the ECO stage, all from it on
STAGE_SDC = $(BASE_SDC)
$(FLOW_DIR)/final.def: private STAGE_SDC = $(SDC)

# Run one stage's script, keep its log, print its progress lines and time it
define layout_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "Layout stage $(1)"
	@start=$$(date +%s); \
	FLOW_TOP=$(TOP) FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) FLOW_INPUT=$(STAGE_INPUT) FLOW_SDC="$(STAGE_SDC)" \
	FLOW_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log \
	| grep -E "^(Stage|Floorplan|Pins|Memor|Scan|Cloning|Constraints|Supplies|Global placement|Spares|Slack|Routing|Antennas|Finish|ECO|Final|Gating|Error|\[ERROR)" \
	|| { echo "Layout stage $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(FLOW_DIR)/reports/stage_seconds.rpt; \
	echo "Layout stage $(1) took $$seconds s"
endef

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.sha256
	$(call layout_stage,$*)

# The ECO stage writes the final database, DEF, netlist and SPEF
$(FLOW_DIR)/final.def: $(FLOW_DIR)/eco.sha256
	$(call layout_stage,eco)

# Report the multiply-accumulate stages from the final database and its extracted wires
ROUTED_STAGES := $(FLOW_DIR)/reports/mac_stages_routed.rpt

$(FLOW_DIR)/routed_stages.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,flow/routed_stages.tcl $(FLOW_COMMON) $< $(FLOW_DIR)/final.spef,$(strip $(PNR_VERSION) $(CLK_PERIOD_PS)))

$(ROUTED_STAGES): STAGE_INPUT := $(FLOW_DIR)/final.odb
$(ROUTED_STAGES): private STAGE_SDC = $(SDC)
$(ROUTED_STAGES): $(FLOW_DIR)/routed_stages.sha256
	$(call layout_stage,routed_stages)

# Merge the kit's cell layouts into the final DEF; the memories have no layout in the kit
kit_files = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source $(SETTINGS); puts [concat $(1)]')

$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,flow/gds.py $(SETTINGS_FILES) $<,$(shell $(PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sha256
	@echo "GDS merge"
	@start=$$(date +%s); \
	$(PYTHON) flow/gds.py --top $(TOP) --def $(FLOW_DIR)/final.def --tech $(call kit_files,$$gds_technology) \
	  --lef $(call kit_files,$$tech_lef $$cell_lefs $$macro_lefs) --gds $(call kit_files,$$cell_gds) \
	  --empty '$(call kit_files,[join $$macro_masters |])' --output $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	|| { tail -5 $(FLOW_DIR)/logs/gds.log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "gds $$seconds" >> $(FLOW_DIR)/reports/stage_seconds.rpt; \
	tail -2 $(FLOW_DIR)/logs/gds.log; \
	echo "GDS merge took $$seconds s"

# Draw the final layout
$(FLOW_DIR)/picture.sha256: $(FLOW_DIR)/final.def FORCE
	$(call stamp,flow/picture.tcl $(SETTINGS_FILES) $<,$(shell $(VIEWER) -version 2>/dev/null | head -1))

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/picture.sha256
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$@ \
	$(VIEWER) -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	|| { tail -5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "Layout picture written to $@"

floorplan: $(FLOW_DIR)/pdn.def

place: $(FLOW_DIR)/legalize.def

cts: $(FLOW_DIR)/cts.def

route: $(FLOW_DIR)/route.def

gds: $(FLOW_DIR)/final.gds

layout: $(FLOW_DIR)/final.gds $(FLOW_DIR)/layout.png

# Project checks on the placed design
checks: check-floorplan check-placement

check-floorplan: $(FLOW_DIR)/legalize.def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(NETLIST) --settings $(SETTINGS_FILES) --outline $(or $(OUTLINE),release) \
	  --pin-order views/$(TOP).lef

check-placement: $(FLOW_DIR)/legalize.def
	$(PYTHON) scripts/check_placement_rules.py --def $< --stages $(FLOW_DIR)/reports/mac_stages.rpt --settings $(SETTINGS_FILES) \
	  --outline $(or $(OUTLINE),release)

# The same rules on the routed layout, with the stages timed on its extracted wires
checks-routed: $(ROUTED_STAGES)
	$(PYTHON) scripts/check_placement_rules.py --def $(FLOW_DIR)/final.def --stages $< --settings $(SETTINGS_FILES) \
	  --outline $(or $(OUTLINE),release)

# Cell density and global route demand by region, from the clock tree stage's placement and the router's guides
congestion: $(FLOW_DIR)/route.def
	$(PYTHON) scripts/congestion_map.py --def $(FLOW_DIR)/cts.def --guides $(FLOW_DIR)/route.guide \
	  --settings $(SETTINGS_FILES) --picture $(FLOW_DIR)/demand.png | tee $(FLOW_DIR)/reports/regions.rpt

# Spare cell islands of the final layout
check-spares: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_spares.py --def $< --settings $(SETTINGS_FILES)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/handoff

include flow/handoff.mk
include tests/formal/formal.mk
include eco/eco.mk

# ---------------------------------------------------------------------------
# Simulation and tests
# ---------------------------------------------------------------------------

# Scan shift through the placed netlist, and four-state reset runs of the RTL and synthesized netlist
include tools/sim.mk

SCAN_SIM_DIR := $(BUILD)/scan_sim
FOURSTATE_DIR := $(BUILD)/fourstate$(GRADE_SUFFIX)
PLACED_NETLIST := $(SCAN_SIM_DIR)/$(TOP).v

.PHONY: scan-sim fourstate

$(PLACED_NETLIST): private THREADS := $(SIM_THREADS)
$(PLACED_NETLIST): $(FLOW_DIR)/legalize.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	@FLOW_INPUT=$(FLOW_DIR)/legalize.odb FLOW_OUTPUT=$@ $(PNR_RUN) flow/write_netlist.tcl \
	> $(SCAN_SIM_DIR)/write_netlist.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/write_netlist.log; exit 1; }
	@tail -1 $(SCAN_SIM_DIR)/write_netlist.log

# The netlist after the spares stage, which sign-off's equivalence takes as its synthesized netlist
SPARES_NETLIST := $(FLOW_DIR)/spares.v

$(SPARES_NETLIST): private THREADS := $(SIM_THREADS)
$(SPARES_NETLIST): $(FLOW_DIR)/spares.def flow/write_netlist.tcl
	@FLOW_INPUT=$(FLOW_DIR)/spares.odb FLOW_OUTPUT=$@ $(PNR_RUN) flow/write_netlist.tcl \
	> $(FLOW_DIR)/logs/spares_netlist.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/spares_netlist.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/spares_netlist.log

scan-sim: $(PLACED_NETLIST)
	SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) \
	tests/scan/run.sh $(PLACED_NETLIST) $(FLOW_DIR)/reports/scan_chains.rpt $(SCAN_SIM_DIR)

fourstate: $(NETLIST)
	SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) \
	tests/fourstate/run.sh $(NETLIST) $(FOURSTATE_DIR) $(GRADE_PERIOD_NS)

# Unit testbenches of the front end, the multiply array and the back end
UNIT_DIR := $(BUILD)/unit

.PHONY: test-unit

test-unit:
	BUILD_DIR=$(UNIT_DIR)/front_end sh tests/unit/front_end/run.sh
	BUILD_DIR=$(UNIT_DIR)/mac_array sh tests/unit/mac_array/run.sh
	BUILD_DIR=$(UNIT_DIR)/back_end sh tests/unit/back_end/run.sh

# Lock-step runs of the clock-gated RTL beside release 1.0 on every bench run, and the same runs on damaged copies
GATING_DIR := $(BUILD)/gating

.PHONY: test-gating test-gating-fault

test-gating:
	SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) tests/gating/run.sh $(GATING_DIR)/lockstep

test-gating-fault:
	SIMULATE=$(SIMULATE) SIM_THREADS=$(SIM_THREADS) tests/gating/fault.sh $(GATING_DIR)/fault

# Clock gates' open share on the workload run, and the power saving it predicts against an earlier sign-off run
ACTIVITY_DIR := $(BUILD)/activity
POWER_BASE ?= $(error name the earlier sign-off run folder, for example POWER_BASE=/path/to/signoff/full)
POWER_BASE_RUN ?= $(error name the earlier run, for example POWER_BASE_RUN=r10)

.PHONY: gate-activity power-prediction

$(ACTIVITY_DIR)/workload.log: $(RTL) scripts/gate_activity.sv tb/halyard_alf_tb.sv
	@mkdir -p $(@D)
	SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) $(SIMULATE) rtl halyard_alf_tb $(RTL) tb/models/asap7_icg.v \
	  tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v tb/halyard_alf_tb.sv scripts/gate_activity.sv -Itb \
	  +test=workload +case=workload +seed=1 +period_ns=$(GRADE_PERIOD_NS) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@grep -q "^BENCH PASS" $@.tmp || { echo "the workload run did not pass, see $@.tmp"; exit 1; }
	@mv $@.tmp $@

gate-activity: $(ACTIVITY_DIR)/workload.log
	@grep GATE_ACTIVITY $< | awk '{ printf "%-70s %6.1f%%\n", $$2, 100 * $$3 / $$4 }'

power-prediction: $(ACTIVITY_DIR)/workload.log $(NETLIST)
	$(PYTHON) scripts/predict_power.py --instances $(POWER_BASE)/power/instances.tsv \
	  --power-mw $$($(PYTHON) -c "import json; print(json.load(open('$(POWER_BASE)/report.json'))['figures']['power_mw'])") \
	  --netlist $(NETLIST) --activity $< --run $(POWER_BASE_RUN)

# Equivalence of the placed netlist
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_CLOCKS := clk cfg_clk
EQUIV_HOLD := scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS := scan_out

.PHONY: equiv

equiv: place $(EQUIV_NETLIST)
	@EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(RTL)" EQUIV_PARAMETERS="$(PARAMETERS)" EQUIV_STAGES=$(SYNTH_DIR)/stages \
	EQUIV_SYNTHESIZED=$(NETLIST) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_OUTPUT=$(EQUIV_DIR) EQUIV_THREADS=$(THREADS) \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HOLD="$(EQUIV_HOLD)" EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) FLOW_SETTINGS=$(SETTINGS) $(EQUIV_CHECK)

# Equivalence of the RTL with release 1.4's changed RTL, whose modules that differ are kept in RELEASE_1_4_DIR
# The modules that it shares with rtl/ are read from rtl/, so the check stops where one of them has changed since.
RELEASE_1_4_DIR := tests/equiv_rtl/release_1_4
RELEASE_1_4_SHARED := $(shell awk '!/^#/ { print $$2 }' $(RELEASE_1_4_DIR)/shared.sha256)
RELEASE_1_4_RTL := $(sort $(wildcard $(RELEASE_1_4_DIR)/*.sv) $(RELEASE_1_4_SHARED))
EQUIV_RTL_DIR ?= $(BUILD)/equiv_rtl
EQUIV_RTL_SOURCES ?= $(RTL)
EQUIV_RTL_THREADS := 4

.PHONY: equiv-rtl equiv-rtl-fault

equiv-rtl:
	@sha256sum --check --quiet $(RELEASE_1_4_DIR)/shared.sha256 \
	|| { echo "rtl/ differs from release 1.4 outside $(RELEASE_1_4_DIR): run tests/equiv_rtl/write_release_1_4.sh"; exit 1; }
	@EQUIV_TOP=$(TOP) EQUIV_GOLDEN_SOURCES="$(RELEASE_1_4_RTL)" EQUIV_SOURCES="$(EQUIV_RTL_SOURCES)" \
	EQUIV_PARAMETERS="$(PARAMETERS)" EQUIV_OUTPUT=$(EQUIV_RTL_DIR) EQUIV_THREADS=$(EQUIV_RTL_THREADS) \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HOLD="$(EQUIV_HOLD)" EQUIV_BUDGET=$(EQUIV_BUDGET) FLOW_SETTINGS=$(SETTINGS) \
	$(EQUIV_RTL_CHECK)

equiv-rtl-fault:
	tests/flow/equiv_rtl_fault.sh

# Tests that CI runs, and the whole sign-off
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP)$(OUTLINE_SUFFIX).toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS := 8

.PHONY: test test-model test-docs figures test-function early test-flow-checks test-flow-checks-routed test-spares equiv-fault signoff release

test: test-model test-docs test-unit test-function test-gating test-gating-fault place checks early test-flow-checks test-spares test-reset-budget equiv equiv-fault equiv-rtl scan-sim fourstate
	@echo "make test: all steps passed"

test-model:
	$(PYTHON) -m pytest -q model

test-docs:
	$(PYTHON) -m pytest -q tests/docs

# Regenerate the physical figures page from the routed layout and a whole sign-off run, naming the run
FIGURES_RUN ?= $(error name the sign-off run, for example FIGURES_RUN=r10)
figures:
	$(PYTHON) scripts/physical_figures.py --flow $(FLOW_DIR) --signoff $(SIGNOFF_OUT)/full \
	  --lef $(call kit_files,$$macro_lefs) --settings $(SETTINGS_FILES) --run $(FIGURES_RUN) \
	  --title "Physical figures$(if $(OUTLINE), of the $(OUTLINE) derivative)" --output doc/physical_figures$(OUTLINE_SUFFIX).rst

test-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(FLOW_DIR)/legalize.def $(SPARES_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

equiv-fault: $(EQUIV_NETLIST)
	tests/flow/equiv_fault.sh

test-flow-checks: $(FLOW_DIR)/legalize.def
	FLOW_DIR=$(FLOW_DIR) $(PYTHON) tests/flow/test_flow_checks.py

# The same tests with those of the routed layout's rules, outside CI
test-flow-checks-routed: $(FLOW_DIR)/legalize.def $(ROUTED_STAGES)
	FLOW_DIR=$(FLOW_DIR) $(PYTHON) tests/flow/test_flow_checks.py --routed

# The reset pins' budget, which the sign-off does not hold where a set_max_delay covers every path of a port, checked
# on the constraints, and seen to fail on the block's constraints alone, which give the resets none
RESET_BUDGET_CHECK = $(PYTHON) tests/constraints/check_port_budgets.py --limits signoff/$(TOP)$(OUTLINE_SUFFIX).limits.toml \
  --netlist $(NETLIST) --top $(TOP) --sta "$(STA) -no_splash -exit -threads 1"

.PHONY: test-reset-budget
test-reset-budget: $(NETLIST)
	$(RESET_BUDGET_CHECK) --sdc $(SDC) --work $(BUILD)/tests/constraints
	@if $(RESET_BUDGET_CHECK) --sdc $(BASE_SDC) --work $(BUILD)/tests/constraints/fault > $(BUILD)/tests/constraints/fault.log; then \
	  cat $(BUILD)/tests/constraints/fault.log; echo "MISSED: the check passed the block's constraints alone"; exit 1; \
	else grep FAIL $(BUILD)/tests/constraints/fault.log; echo "caught: the block's constraints alone give the resets no budget"; fi

# The spare cell check on a small layout of its own and damaged copies of it
test-spares:
	$(PYTHON) tests/flow/test_spares.py

SIGNOFF_PREREQUISITES := layout $(SPARES_NETLIST) checks checks-routed check-spares test-flow-checks-routed equiv scan-sim fourstate handoff handoff-check formal-hold-off

# The whole sign-off of the layout
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
signoff: $(SIGNOFF_PREREQUISITES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D grade=$(GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full$(GRADE_SUFFIX)

# The release bars, with nothing open
release: $(SIGNOFF_PREREQUISITES)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D grade=$(GRADE) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release$(GRADE_SUFFIX)
