# ----------------------------------------------------------------
# Makefile    Build, check and sign-off targets of iguana_sre
# ----------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := synth

DESIGN      := iguana_sre
BUILD       ?= build
NUM_THREADS ?= 8
PYTHON      ?= python3
SIGNOFF     ?= signoff
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/asap7
CONFIG      := signoff/$(DESIGN).toml

export FLOW_HOME NUM_THREADS

# ----------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------

# A stage reruns only when the hash of its input files and settings
# differs from the one stored after its last good run. Each stage NAME
# sets NAME_INPUTS, NAME_SETTINGS, NAME_STAMP, NAME_OUTPUT and
# NAME_COMMAND.
input_hash = { sha256sum $($(1)_INPUTS) | cut -c1-64 && echo '$($(1)_SETTINGS)'; } | sha256sum | cut -c1-64

define run_stage
	@mkdir -p $(dir $($(1)_STAMP))
	@if [ -f $($(1)_OUTPUT) ] && [ "$$(cat $($(1)_STAMP) 2>/dev/null)" = "$$($(call input_hash,$(1)))" ]; then \
	    echo "$(2): inputs unchanged, $($(1)_OUTPUT) kept"; \
	else \
	    rm -f $($(1)_STAMP); \
	    $($(1)_COMMAND); \
	    $(call input_hash,$(1)) > $($(1)_STAMP); \
	fi
endef

# ----------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------

CELLS_DIR      := $(BUILD)/cells
APPROVED_LIST  := $(CELLS_DIR)/approved_cells.txt
DONT_USE_FILE  := $(CELLS_DIR)/dont_use_cells.txt
CELL_LISTS     := $(CELLS_DIR)/cell_lists.tcl
MACROS         := fakeram7_64x256 fakeram_256x64

CELLS_INPUTS   := scripts/approved_cells.tcl \
                  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*) \
                  $(foreach flavour,R L SL,$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef))
CELLS_SETTINGS := $(PLATFORM)
CELLS_STAMP    := $(CELLS_DIR)/inputs.sha256
CELLS_OUTPUT   := $(CELL_LISTS)
CELLS_COMMAND   = tclsh scripts/approved_cells.tcl $(CELLS_DIR)

export DONT_USE_FILE

.PHONY: cells
cells:
	$(call run_stage,CELLS,cells)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

RTL_FILES      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR      := $(BUILD)/$(DESIGN)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN).v

SYNTH_VT          ?= L
SYNTH_ABC_SCRIPT  ?= delay_map
SYNTH_GENERIC_ABC ?= 0
SYNTH_PERIOD_PS   ?= 1176

SYNTH_INPUTS   := flow/synth.tcl design.json $(RTL_FILES) $(CELL_LISTS)
SYNTH_SETTINGS := vt=$(SYNTH_VT) abc=$(SYNTH_ABC_SCRIPT) generic_abc=$(SYNTH_GENERIC_ABC) period=$(SYNTH_PERIOD_PS)
SYNTH_STAMP    := $(SYNTH_DIR)/inputs.sha256
SYNTH_OUTPUT   := $(SYNTH_NETLIST)
SYNTH_COMMAND   = test -n "$(RTL_FILES)" && mkdir -p $(SYNTH_DIR) && \
                  DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) CELL_LISTS=$(CELL_LISTS) \
                  RTL_FILES="$(RTL_FILES)" SYNTH_VT=$(SYNTH_VT) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) \
                  SYNTH_GENERIC_ABC=$(SYNTH_GENERIC_ABC) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) TMPDIR=/tmp \
                  yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
                  { tail -30 $(SYNTH_DIR)/synth.log; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }; \
                  grep -E '^ +[0-9]+ .* cells$$|Chip area' $(SYNTH_DIR)/synth_stat.rpt

export SYNTH_NETLIST

.PHONY: synth
synth: cells
	$(call run_stage,SYNTH,synth)

# ----------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------

# The flow's rules go by file dates. These stages rewrite their outputs
# only when the input hash changes, so unchanged files stay older.
$(SYNTH_NETLIST): synth ;
$(DONT_USE_FILE): cells ;

FLOW_SDC      := constraints/$(DESIGN)_flow.sdc
PLACED_ODB    ?= $(BUILD)/$(DESIGN)/2_place.odb
FINAL_NETLIST ?= $(BUILD)/$(DESIGN)/final.v

export FLOW_SDC

ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
else
.PHONY: place check-floorplan scan-sim gds handoff
place check-floorplan scan-sim gds handoff:
	@echo "$@: flow/pnr.mk is missing, so the physical flow cannot run" >&2
	@exit 1
endif

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

SIGNOFF_RUN := $(SIGNOFF) run $(CONFIG) -j $(NUM_THREADS) -D build=$(BUILD)
CI_CHECKS   ?= lock,design,bench,coverage,mutants

.PHONY: bench early early-placed check-cells check-cells-final xprop formal model
bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/signoff/bench

early: synth
	$(SIGNOFF_RUN) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early

early-placed: place
	$(SIGNOFF_RUN) --early $(PLACED_ODB) --out $(BUILD)/signoff/early_placed

check-cells: synth
	tclsh scripts/cell_report.tcl $(SYNTH_NETLIST) $(APPROVED_LIST) $(MACROS)

check-cells-final: cells $(FINAL_NETLIST)
	tclsh scripts/cell_report.tcl $(FINAL_NETLIST) $(APPROVED_LIST) $(MACROS)

xprop:
	tests/xprop/run.sh $(BUILD)/xprop

# The ring's surviving mutant against the RTL, proved with scan_en low
formal:
	tests/formal/run.sh $(BUILD)/formal

model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------

.PHONY: ci signoff signoff-ci signoff-full signoff-release
signoff-ci:
	$(SIGNOFF_RUN) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# The full run writes its figures to runs/signoff.csv, which the
# record check of later runs compares with.
signoff-full:
	$(SIGNOFF_RUN) --record --out $(BUILD)/signoff/$(DESIGN)

# The release bars on the database that make signoff built: nothing may
# be pending, and the record check compares the figures with
# runs/signoff.csv.
signoff-release:
	$(SIGNOFF_RUN) --release --out $(BUILD)/signoff/release

# Groups run in order and the targets of a group in parallel. A target
# marked + does not hold back the later groups when it fails.
ci:
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/steps/ci \
	    "synth" \
	    "place +signoff-ci +xprop +formal +check-cells" \
	    "+early-placed +check-floorplan +scan-sim"

signoff:
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/steps/signoff \
	    "gds +xprop" \
	    "+signoff-full +check-floorplan +scan-sim-final +check-cells-final"

# The routed netlist's shift is a make of its own, so that SCAN_NETLIST
# reaches no other step: exported from the signoff target, it reached
# the sign-off run's fault cases, whose 'make scan-sim' then rebuilt the
# routed netlist from the placement in the tool's copy of the project.
.PHONY: scan-sim-final
scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST)
