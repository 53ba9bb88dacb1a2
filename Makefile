# Build of fossano_onu: synthesis, floorplan, power grid and placement
include flow/config.mk

PYTHON  ?= python3
BUILD   ?= build/$(DESIGN)
SIGNOFF := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
export BUILD NUM_CORES FEC_SYMBOLS FLOW_HOME SCAN_CHAINS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED     = /usr/bin/time -f "%e s, %M kB peak" -o $(BUILD)/logs/$(1).time
SDC      := $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global place image congestion ci-flow check-floorplan check-floorplan-bad early ci clean check-xprop check-latency check-vt check-clocks check-scan model-test cases

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb

$(BUILD)/synth/$(DESIGN).v: design.json $(RTL_FILES) flow/synth.tcl flow/config.mk
	@mkdir -p $(BUILD)/synth $(BUILD)/logs $(BUILD)/reports
	$(call TIMED,1_synth) $(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	@grep -E 'Chip area|cells$$' $(BUILD)/reports/synth_stat.txt | tail -2

$(BUILD)/1_floorplan.odb: $(BUILD)/synth/$(DESIGN).v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl $(SDC)
	$(call TIMED,2_floorplan) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb flow/setup.tcl flow/pdn.tcl
	$(call TIMED,3_pdn) $(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/3_global.odb: $(BUILD)/2_pdn.odb flow/setup.tcl flow/scan.tcl flow/global_place.tcl $(SDC)
	$(call TIMED,4_global) $(OPENROAD) -log $(BUILD)/logs/4_global.log flow/global_place.tcl

$(BUILD)/3_place.odb: $(BUILD)/3_global.odb flow/setup.tcl flow/place.tcl flow/reports.tcl $(SDC)
	$(call TIMED,5_place) $(OPENROAD) -log $(BUILD)/logs/5_place.log flow/place.tcl

# Layout picture, drawn offscreen
image: $(BUILD)/3_place.odb flow/image.tcl
	IMAGE_STAGE=3_place IMAGE_FILE=runs/$(DESIGN)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/image.tcl

# Global routing for congestion, outside the stage sequence
congestion: $(BUILD)/3_place.odb flow/congestion.tcl
	$(call TIMED,6_congestion) $(OPENROAD) -log $(BUILD)/logs/6_congestion.log flow/congestion.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_global.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/1_floorplan.odb $(BUILD)/3_global.odb

# The same check on a damaged copy, which it must reject
check-floorplan-bad: $(BUILD)/3_global.odb
	GOOD_DB=$(BUILD)/3_global.odb BAD_DB=$(BUILD)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl
	! openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/1_floorplan.odb $(BUILD)/floorplan_bad.odb

# Constraints and taps by the sign-off command, before routing
early: $(BUILD)/3_global.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_global.odb

# Synthesis through global placement, with the checks that CI needs
ci-flow: global check-floorplan early

# Own checks beside sign-off
check-xprop:
	$(PYTHON) scripts/check_xprop.py --build $(BUILD)/checks/xprop

check-latency:
	$(PYTHON) scripts/check_latency.py --out $(BUILD)/checks/latency

check-vt: $(BUILD)/3_place.odb
	$(PYTHON) scripts/report_vt.py $(BUILD)/3_place.odb

check-clocks: $(BUILD)/3_place.odb
	openroad -python -no_splash -exit scripts/report_clocks.py $(BUILD)/3_place.odb

check-scan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_scan.py $(BUILD)/3_place.odb --build $(BUILD)/checks/scan

model-test:
	$(PYTHON) -m unittest discover -s tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_cases.py --check --out tests/cases

# Everything CI runs on a landing: function checks by sign-off, the model, the
# four-state and latency checks, and the flow through global placement
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_CORES)
	$(MAKE) model-test
	$(MAKE) check-xprop
	$(MAKE) check-latency
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)
