# Redshank-UTC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(CURDIR)
DESIGN_JSON  ?= design.json
BUILD        := build/redshank_utc
THREADS      ?= 8
TIMING_DRIVEN ?= 1
OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON_EXE   ?= python3

# RTL list from the design description
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Synthesis in OpenROAD-flow-scripts, kept under build/
ORFS_WORK     := $(PROJECT_ROOT)/$(BUILD)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/asap7/redshank_utc/base
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) RTL_FILES="$(RTL_FILES)" WORK_HOME=$(ORFS_WORK) \
	DONT_USE_CELLS="$(ORFS_DONT_USE)" NUM_CORES=4

# Stage databases
SYNTH_NETLIST := $(BUILD)/synth.v
FLOORPLAN_DB  := $(BUILD)/floorplan.odb
POWER_DB      := $(BUILD)/power.odb
TAPS_DB       := $(BUILD)/taps.odb
SCAN_DB       := $(BUILD)/scan.odb
GLOBAL_DB     := $(BUILD)/global_place.odb
PLACED_DB     := $(BUILD)/placed.odb

.PHONY: all macros synth floorplan power taps scan global_place place check_floorplan check_final early mutant_proofs clean_flow

all: place

# Macro set, rebuilt when the content of its script changes
macros: build/macros/.done
build/macros/.inputs: FORCE
	@mkdir -p build/macros
	@sha256sum macros/setup.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
build/macros/.done: build/macros/.inputs
	python3 macros/setup.py build/macros
	touch $@

# Synthesis reruns when the RTL, its file list or the settings change content
$(BUILD)/synth.inputs: FORCE
	@mkdir -p $(BUILD)
	@{ python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"])' $(DESIGN_JSON); \
		sha256sum $(RTL_FILES) flow/config.mk macros/setup.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth.inputs | build/macros/.done
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	python3 scripts/synth_cells.py $(ORFS_WORK)/reports/asap7/redshank_utc/base/synth_stat.txt | tee $(BUILD)/synth_cells.txt

# Own OpenROAD stages, each from the previous database
STAGE = mkdir -p $(BUILD)/logs && BUILD=$(BUILD) THREADS=$(THREADS) TIMING_DRIVEN=$(TIMING_DRIVEN) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log

# Each stage reruns when the content of one of its inputs changes, as recorded by STAGE_INPUTS (flow/backend.mk)
FRONT_COMMON := flow/common.tcl constraints/flow.sdc constraints/func.sdc constraints/crossings.sdc

floorplan: $(FLOORPLAN_DB)
$(BUILD)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call STAGE_INPUTS,floorplan,$(SYNTH_NETLIST) $(FRONT_COMMON) flow/floorplan.tcl)
$(FLOORPLAN_DB): $(BUILD)/floorplan.inputs
	$(call STAGE,floorplan)

power: $(POWER_DB)
$(BUILD)/power.inputs: $(FLOORPLAN_DB) FORCE
	$(call STAGE_INPUTS,power,$(FLOORPLAN_DB) flow/common.tcl flow/power.tcl)
$(POWER_DB): $(BUILD)/power.inputs
	$(call STAGE,power)

taps: $(TAPS_DB)
$(BUILD)/taps.inputs: $(POWER_DB) FORCE
	$(call STAGE_INPUTS,taps,$(POWER_DB) flow/common.tcl flow/taps.tcl)
$(TAPS_DB): $(BUILD)/taps.inputs
	$(call STAGE,taps)

scan: $(SCAN_DB)
$(BUILD)/scan.inputs: $(TAPS_DB) FORCE
	$(call STAGE_INPUTS,scan,$(TAPS_DB) flow/common.tcl flow/scan.tcl)
$(SCAN_DB): $(BUILD)/scan.inputs
	$(call STAGE,scan)

# Global placement also reruns when TIMING_DRIVEN changes
global_place: $(GLOBAL_DB)
$(BUILD)/global_place.inputs: $(SCAN_DB) FORCE
	@mkdir -p $(BUILD)
	@echo "TIMING_DRIVEN=$(TIMING_DRIVEN)" > $(BUILD)/global_place.settings
	$(call STAGE_INPUTS,global_place,$(SCAN_DB) $(FRONT_COMMON) flow/global_place.tcl $(BUILD)/global_place.settings)
$(GLOBAL_DB): $(BUILD)/global_place.inputs
	$(call STAGE,global_place)

place: $(PLACED_DB)
$(BUILD)/place.inputs: $(GLOBAL_DB) FORCE
	$(call STAGE_INPUTS,place,$(GLOBAL_DB) $(FRONT_COMMON) flow/detail_place.tcl)
$(PLACED_DB): $(BUILD)/place.inputs
	$(call STAGE,detail_place)

# Checks on the placed database
check_floorplan: $(PLACED_DB)
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(PLACED_DB) $(SYNTH_NETLIST)

# The same checks on the final layout, with its routed wires in the M7 bands
check_final: $(BUILD)/final.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD)/final.odb $(SYNTH_NETLIST)

early: $(PLACED_DB)
	signoff run signoff/redshank_utc.toml --early $(PLACED_DB)

# Proofs that the surviving mutants change no output
mutant_proofs:
	python3 tests/mutants/prove.py

clean_flow:
	rm -rf $(BUILD)

FORCE:

# Back-end stages
-include flow/backend.mk
