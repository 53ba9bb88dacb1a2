# Build of fossano_onu: synthesis, floorplan, power grid and placement
include flow/config.mk

PYTHON  ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD   ?= build/$(DESIGN)
SIGNOFF := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
SIGNOFF_RUN_CORES ?= 12
export BUILD NUM_CORES FEC_SYMBOLS FLOW_HOME SCAN_CHAINS FINAL_FROM

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIMED     = /usr/bin/time -f "%e s, %M kB peak" -o $(BUILD)/logs/$(1).time
SDC      := $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global place cts grt route eco hold final gds image image-route trunk-image congestion ci-flow check-floorplan check-floorplan-bad early ci clean check-xprop check-latency check-vt check-clocks check-scan model-test cases check-clocks-bad check-clocks-routed check-vt-routed check-scan-routed own-checks signoff prove-mutants prove-take-guard check-queue-takes check-empty-take-bad

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_eco.odb
hold: $(BUILD)/6_hold.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Stage stamps
# A stamp holds a digest of its stage's scripts and settings and is rewritten
# only when that digest changes. A stage is then redone when the content of its
# inputs changes, not their dates, so a fresh checkout reuses a kept build.
# flow/config.mk is no input of its own: the settings that stages read from it
# (FEC_SYMBOLS, SCAN_CHAINS, the router's threads, FINAL_FROM) are in SETTINGS,
# so that a thread count does not redo synthesis.
STAMPS := $(BUILD)/stamps
INPUTS_synth     := design.json $(RTL_FILES) flow/synth.tcl
INPUTS_floorplan := flow/setup.tcl flow/scan.tcl flow/floorplan.tcl $(SDC)
INPUTS_pdn       := flow/setup.tcl flow/pdn.tcl flow/grid.tcl
INPUTS_global    := flow/setup.tcl flow/scan.tcl flow/global_place.tcl $(SDC)
INPUTS_place     := flow/setup.tcl flow/trunk.tcl flow/scan_enable.tcl flow/place.tcl flow/reports.tcl $(SDC)
INPUTS_cts       := flow/setup.tcl flow/repair.tcl flow/trunk.tcl flow/scan_enable.tcl flow/cts.tcl flow/reports.tcl $(SDC)
INPUTS_grt       := flow/setup.tcl flow/repair.tcl flow/grt.tcl flow/reports.tcl $(SDC)
INPUTS_route     := flow/setup.tcl flow/route.tcl $(SDC)
INPUTS_extract   := flow/setup.tcl flow/extract.tcl
INPUTS_clock_slew := flow/setup.tcl flow/clock_slew.tcl $(SDC)
INPUTS_eco       := flow/setup.tcl flow/repair.tcl flow/eco_place.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_free.tcl flow/eco_release.tcl flow/wire_check.tcl flow/eco_clear.tcl flow/reports.tcl $(SDC)
INPUTS_hold      := flow/setup.tcl flow/repair.tcl flow/eco_place.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/eco_free.tcl flow/eco_release.tcl flow/wire_check.tcl flow/eco_clear.tcl flow/reports.tcl $(SDC)
INPUTS_final     := flow/setup.tcl flow/final.tcl flow/reports.tcl $(SDC)
INPUTS_gds       := Makefile
SETTINGS = $(FEC_SYMBOLS) $(SCAN_CHAINS) $(if $(filter route eco hold,$(1)),$(ROUTE_CORES)) $(if $(filter final,$(1)),$(FINAL_FROM))

$(STAMPS)/%: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(INPUTS_$*); echo '$(call SETTINGS,$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

.PHONY: FORCE
FORCE:

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs $(BUILD)/reports
	$(call TIMED,1_synth) $(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl
	@grep -E 'Chip area|cells$$' $(BUILD)/reports/synth_stat.txt | tail -2

$(BUILD)/1_floorplan.odb: $(BUILD)/synth/$(DESIGN).v $(STAMPS)/floorplan
	$(call TIMED,2_floorplan) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb $(STAMPS)/pdn
	$(call TIMED,3_pdn) $(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/3_global.odb: $(BUILD)/2_pdn.odb $(STAMPS)/global
	$(call TIMED,4_global) $(OPENROAD) -log $(BUILD)/logs/4_global.log flow/global_place.tcl

$(BUILD)/3_place.odb: $(BUILD)/3_global.odb $(STAMPS)/place
	$(call TIMED,5_place) $(OPENROAD) -log $(BUILD)/logs/5_place.log flow/place.tcl

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(STAMPS)/cts
	$(call TIMED,6_cts) $(OPENROAD) -log $(BUILD)/logs/6_cts.log flow/cts.tcl

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(STAMPS)/grt
	$(call TIMED,7_grt) $(OPENROAD) -log $(BUILD)/logs/7_grt.log flow/grt.tcl

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(STAMPS)/route
	NUM_CORES=$(ROUTE_CORES) $(call TIMED,8_route) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(BUILD)/logs/8_route.log flow/route.tcl

$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(STAMPS)/extract
	$(call TIMED,9_extract) $(OPENROAD) -log $(BUILD)/logs/9_extract.log flow/extract.tcl

$(BUILD)/reports/clock_slew_drivers.txt: $(BUILD)/5_route.spef $(STAMPS)/clock_slew
	$(call TIMED,9_clock_slew) $(OPENROAD) -log $(BUILD)/logs/9_clock_slew.log flow/clock_slew.tcl

# ECO route
# The incremental route of an ECO round ($(1): eco or hold), held rounds with
# the retry on DRT-1231 and the release of nets that markers name, then the
# free round and fill. $(2) is a guard that ends each step early when the round
# changed nothing.
define eco_route
	@rm -f $(BUILD)/reports/$(1)_access.txt; $(2) \
	for try in 1 2 3 4 5 6; do \
	  ECO_STAGE=$(1) NUM_CORES=$(ROUTE_CORES) $(call TIMED,10_$(1)_route) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) \
	    -log $(BUILD)/logs/10_$(1)_route.log flow/eco_route.tcl && break; \
	  cell=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' $(BUILD)/logs/10_$(1)_route.log | head -1); \
	  [ -n "$$cell" ] || exit 1; \
	  count=$$(grep -c -F "$$cell try" $(BUILD)/reports/$(1)_access.txt 2>/dev/null); \
	  ECO_STAGE=$(1) ECO_CELL="$$cell" ECO_TRY=$$((count + 1)) $(OPENROAD) -log $(BUILD)/logs/10_$(1)_clear.log flow/eco_clear.tcl || exit 1; \
	  [ $$try -lt 6 ] || { echo "$(1): the router still finds a pin without access after six tries"; exit 1; }; \
	done
	@rm -f $(BUILD)/reports/$(1)_released.txt; $(2) \
	for pass in 1 2; do \
	  [ "$$(grep -c '^violation type' $(BUILD)/reports/$(1)_drc.rpt)" -gt 0 ] || break; \
	  ECO_STAGE=$(1) $(OPENROAD) -log $(BUILD)/logs/10_$(1)_release_$$pass.log flow/eco_release.tcl || exit 1; \
	  ECO_STAGE=$(1) NUM_CORES=$(ROUTE_CORES) $(call TIMED,10_$(1)_route_$$pass) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) \
	    -log $(BUILD)/logs/10_$(1)_route_$$pass.log flow/eco_route.tcl || exit 1; \
	done
	@$(2) ECO_STAGE=$(1) NUM_CORES=$(ROUTE_CORES) $(call TIMED,10_$(1)_free) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) \
	  -log $(BUILD)/logs/10_$(1)_free.log flow/eco_free.tcl
endef

$(BUILD)/6_eco.odb: $(BUILD)/5_route.spef $(BUILD)/reports/clock_slew_drivers.txt $(STAMPS)/eco
	$(call TIMED,10_eco) $(OPENROAD) -log $(BUILD)/logs/10_eco.log flow/eco.tcl
	$(call eco_route,eco,)

# Hold round on the ECO-routed database and its own extraction
$(BUILD)/6_eco.spef: $(BUILD)/6_eco.odb $(STAMPS)/extract
	EXTRACT_FROM=6_eco $(call TIMED,10_hold_extract) $(OPENROAD) -log $(BUILD)/logs/10_hold_extract.log flow/extract.tcl

$(BUILD)/6_hold.odb: $(BUILD)/6_eco.spef $(STAMPS)/hold
	$(call TIMED,10_hold) $(OPENROAD) -log $(BUILD)/logs/10_hold.log flow/eco_hold.tcl
	$(call eco_route,hold,grep -qx 'repaired 0' $(BUILD)/reports/hold_round.txt && exit 0;)

$(BUILD)/final.odb: $(BUILD)/$(FINAL_FROM).odb $(STAMPS)/final
	$(call TIMED,11_final) $(OPENROAD) -log $(BUILD)/logs/11_final.log flow/final.tcl

# Stream out
# KLayout merges the cell layouts into the routed DEF with the kit's own merge
# script and a technology file written at run time. The memories have no layout
# in the kit, so their cells stay empty.
KIT := $(FLOW_HOME)/platforms/$(PLATFORM)
$(BUILD)/klayout.lyt: $(STAMPS)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(abspath $(BUILD)) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach m,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(KIT)/lef/$(m).lef)

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|regfile).*' $(call TIMED,12_gds) klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(abspath $(BUILD))/final.def -rd seal_file="" -rd layer_map="" \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(BUILD))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(BUILD)/logs/12_gds.log; rm -f $@; exit 1; }

# Layout picture, drawn offscreen
image: $(BUILD)/3_place.odb flow/image.tcl
	IMAGE_STAGE=3_place IMAGE_FILE=runs/$(DESIGN)_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/image.tcl

image-route: $(BUILD)/final.odb flow/image.tcl
	IMAGE_STAGE=final IMAGE_FILE=runs/$(DESIGN)_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/image.tcl

trunk-image: $(BUILD)/final.odb flow/trunk_image.tcl
	IMAGE_FILE=runs/$(DESIGN)_trunk.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/trunk_image.tcl

# Global routing for congestion, outside the stage sequence
congestion: $(BUILD)/3_place.odb flow/congestion.tcl
	$(call TIMED,6_congestion) $(OPENROAD) -log $(BUILD)/logs/6_congestion.log flow/congestion.tcl

# Router memory probe, outside the stage sequence: the flow's detailed route
# on the global-routed database, stopped at PROBE_STOP percent of its first
# iteration, with PROBE_ENV (NAME=VALUE words) in the router's environment.
# PROBE_DB may name a copy made by scripts/strip_grid.tcl.
PROBE_DB ?= $(BUILD)/5_1_grt.odb
PROBE_OUT ?= $(BUILD)/probes/default
PROBE_THREADS ?= 4
PROBE_STOP ?= 10
PROBE_ENV ?=
.PHONY: route-probe
route-probe: $(PROBE_DB)
	$(PYTHON) scripts/route_probe.py $(PROBE_DB) --out $(PROBE_OUT) --threads $(PROBE_THREADS) \
	  --stop $(PROBE_STOP) $(foreach setting,$(PROBE_ENV),--env $(setting)) $(if $(PROBE_TRIM),--trim) \
	  $(if $(PROBE_TRIM_EVERY),--trim-every $(PROBE_TRIM_EVERY)) $(if $(PROBE_MAX_GB),--max-gb $(PROBE_MAX_GB))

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

# Each case under tests/clocks is the functional SDC with faults on the gate
# enables or extra load on the macro clock nets. The script must fail on it and
# report every miss that the case's "# expect:" lines name, at the corner that
# its "# corner:" line names (SS without one).
check-clocks-bad: $(BUILD)/4_cts.odb
	@mkdir -p $(BUILD)/checks/clocks_bad; status=0; \
	for sdc in tests/clocks/*.sdc; do \
	  out=$(BUILD)/checks/clocks_bad/$$(basename $$sdc .sdc).txt; \
	  corner=$$(sed -n 's/^# corner: //p' $$sdc); \
	  if openroad -python -no_splash -exit scripts/report_clocks.py $(BUILD)/4_cts.odb --sdc $$sdc --corner $${corner:-SS} > $$out 2>&1; then \
	    echo "check-clocks-bad: FAIL $$sdc passed"; status=1; fi; \
	  grep -q "^# expect: " $$sdc || { echo "check-clocks-bad: FAIL $$sdc expects nothing"; status=1; }; \
	  grep "^# expect: " $$sdc | sed 's/^# expect: //' | { while read -r pattern; do \
	    if grep -q -- "miss: $$pattern" $$out; then echo "$$sdc: reported $$pattern"; \
	    else echo "check-clocks-bad: FAIL $$sdc: no miss like $$pattern"; exit 1; fi; \
	  done; } || status=1; \
	done; exit $$status

check-scan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_scan.py $(BUILD)/3_place.odb --build $(BUILD)/checks/scan

# Survivors of the mutant check, proved equal on their units, with a control mutant each
prove-mutants:
	$(PYTHON) scripts/prove_mutants.py --build $(BUILD)/checks/mutants

# The framer reads only a valid head of a queue with a frame, the assumption of survivor 96's proof. The
# target fails unless the guard is proved, every control fails and every reach check is hit.
prove-take-guard:
	$(PYTHON) scripts/prove_take_guard.py --build $(BUILD)/checks/take_guard

# Bench runs with the queue take checker
# The checker is bound into the queue manager, and sign-off's bench may not look inside the
# design, so only these targets build it in. check-queue-takes repeats every run of
# design.json with it, and check-empty-take-bad forces one take of an empty queue in the
# grants case, where the checker must give the first error of the run.
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TAKE_SOURCES := $(wildcard tb/models/*.sv tests/unit/ctl/cells/*.sv) $(RTL_FILES) $(BENCH_FILES) tb/queue_take_check.sv
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2
QUEUE_TAKES := $(BUILD)/checks/queue_takes
EMPTY_TAKE := $(BUILD)/checks/empty_take

check-queue-takes:
	@mkdir -p $(QUEUE_TAKES)
	$(VERILATOR_BENCH) --top-module fossano_onu_tb -o bench --Mdir $(QUEUE_TAKES)/obj $(TAKE_SOURCES) \
	  > $(QUEUE_TAKES)/build.log 2>&1 || { tail -20 $(QUEUE_TAKES)/build.log; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(QUEUE_TAKES)/$$run.log; \
	  /usr/bin/time -f "%e s" -o $$log.time timeout 120 $(QUEUE_TAKES)/obj/bench $$(echo $$run | tr , ' ') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  cycles=$$(sed -n 's/^Queue manager: \([0-9]*\) cycles of rd_start checked, \([0-9]*\) of them.*/\1 cycles of rd_start checked, \2 on a last frame/p' $$log); \
	  echo "$$run: $$verdict, $${cycles:-no checker line}, $$(cat $$log.time)"; \
	  if [ "$$verdict" != "BENCH PASS" ] || [ -z "$$cycles" ] || grep -q -e '^ERROR' -e '%Error' $$log; then \
	    echo "check-queue-takes: FAIL $$run, see $$log"; status=1; fi; \
	done; exit $$status

check-empty-take-bad:
	@mkdir -p $(EMPTY_TAKE)
	$(VERILATOR_BENCH) --top-module empty_take_tb -o empty_take --Mdir $(EMPTY_TAKE)/obj $(TAKE_SOURCES) \
	  tests/whitebox/empty_take_tb.sv > $(EMPTY_TAKE)/build.log 2>&1 || { tail -20 $(EMPTY_TAKE)/build.log; exit 1; }
	@# The broken queue later trips an assertion of the queue manager, which would stop the run
	@# there. The error limit lets it go on to the bench's verdict.
	{ $(EMPTY_TAKE)/obj/empty_take +test=grants +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+1000; \
	  echo "exit $$?"; } > $(EMPTY_TAKE)/run.txt 2>&1
	@grep -v 'Assertion failed' $(EMPTY_TAKE)/run.txt; echo "($$(grep -c 'Assertion failed' $(EMPTY_TAKE)/run.txt) assertion failures)"
	grep -q '^EMPTY_TAKE rd_start forced high' $(EMPTY_TAKE)/run.txt
	grep -m1 -e '^ERROR' -e '%Error' $(EMPTY_TAKE)/run.txt | grep -q 'the framer takes from queue [0-7], whose frame count is 0'
	grep -q '^BENCH FAIL$$' $(EMPTY_TAKE)/run.txt

# Own checks on the routed design, with the parasitics that sign-off extracted
SIGNOFF_OUT := build/signoff/$(DESIGN)
check-clocks-routed: $(BUILD)/final.odb
	@status=0; for corner in SS TT FF; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  if [ ! -s "$$spef" ]; then echo "check-clocks-routed: FAIL no $$corner parasitics in $(SIGNOFF_OUT)/parasitics"; status=1; continue; fi; \
	  openroad -python -no_splash -exit scripts/report_clocks.py $(BUILD)/final.odb --require-tree --corner $$corner --spef $$spef \
	    | tee $(BUILD)/reports/clocks_$$corner.txt; \
	  grep -q "report_clocks: PASS" $(BUILD)/reports/clocks_$$corner.txt || status=1; \
	done; exit $$status

check-vt-routed: $(BUILD)/final.odb
	$(PYTHON) scripts/report_vt.py $(BUILD)/final.odb

check-scan-routed: $(BUILD)/final.odb
	$(PYTHON) scripts/check_scan.py $(BUILD)/final.odb --build $(BUILD)/checks/scan_routed

own-checks: check-floorplan check-vt-routed check-clocks-routed check-scan-routed check-xprop check-latency

# Every stage from a clean checkout to GDS, the whole sign-off run, then the
# project's own checks and the views for the top; the table of checks and
# figures lands in the build, and sign-off records its figures in
# runs/signoff.csv.
RUN ?= local
signoff: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/logs; status=0; \
	$(PYTHON) scripts/watch_memory.py $(BUILD)/logs/14_signoff.time & watcher=$$!; \
	signoff run $(SIGNOFF) --record -j $(SIGNOFF_RUN_CORES) || status=1; \
	kill $$watcher; wait $$watcher; \
	$(PYTHON) scripts/signoff_table.py $(SIGNOFF_OUT)/report.json --run $(RUN) --out $(BUILD)/signoff.csv || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k views || status=1; \
	$(PYTHON) scripts/stage_times.py $(BUILD)/logs || status=1; \
	exit $$status

# Timing summary and latency page
# Both pages come from a finished sign-off run and name it. RUN is the run's
# name and COMMIT the commit it was made from. A run that left the bench out
# takes the bench logs of another run (BENCH_OUT, BENCH_RUN, BENCH_COMMIT).
COMMIT ?= $(shell git rev-parse --short HEAD)
BENCH_OUT ?=
BENCH_RUN ?=
BENCH_COMMIT ?=
.PHONY: timing-summary latency-page
timing-summary:
	$(PYTHON) scripts/timing_summary.py $(SIGNOFF_OUT) --clocks $(BUILD)/reports --run $(RUN) --commit $(COMMIT) \
	  --out doc/timing_summary.rst

latency-page:
	$(PYTHON) scripts/latency_page.py $(SIGNOFF_OUT) --run $(RUN) --commit $(COMMIT) --out doc/latency.rst \
	  $(if $(BENCH_OUT),--bench $(BENCH_OUT) --bench-run $(BENCH_RUN) --bench-commit $(BENCH_COMMIT))

# The same scripts on damaged copies of the run, which they must reject: a
# report.json without its slack check, and a final-netlist log cut before its verdict
DOC_CHECKS := $(BUILD)/checks/pages
.PHONY: timing-summary-bad latency-page-bad
timing-summary-bad:
	@rm -rf $(DOC_CHECKS)/no_slack; mkdir -p $(DOC_CHECKS)/no_slack
	ln -s $(abspath $(SIGNOFF_OUT))/timing $(abspath $(SIGNOFF_OUT))/parasitics $(DOC_CHECKS)/no_slack/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["slack"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/report.json $(DOC_CHECKS)/no_slack/report.json
	{ $(PYTHON) scripts/timing_summary.py $(DOC_CHECKS)/no_slack --run bad --commit none \
	  --out $(DOC_CHECKS)/no_slack.rst; echo "exit $$?"; } > $(DOC_CHECKS)/no_slack.txt 2>&1
	@cat $(DOC_CHECKS)/no_slack.txt
	grep -q 'timing_summary: FAIL .* slack check' $(DOC_CHECKS)/no_slack.txt && grep -q '^exit 1$$' $(DOC_CHECKS)/no_slack.txt
	test ! -e $(DOC_CHECKS)/no_slack.rst

latency-page-bad:
	@rm -rf $(DOC_CHECKS)/cut_log; mkdir -p $(DOC_CHECKS)/cut_log/gatesim/final
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(DOC_CHECKS)/cut_log/
	ln -s $(abspath $(SIGNOFF_OUT))/gatesim/synth $(DOC_CHECKS)/cut_log/gatesim/
	cp $(SIGNOFF_OUT)/gatesim/final/run.test=*.log $(DOC_CHECKS)/cut_log/gatesim/final/
	sed -i '/^BENCH /,$$d' $(DOC_CHECKS)/cut_log/gatesim/final/run.test=fec.seed1.log
	{ $(PYTHON) scripts/latency_page.py $(DOC_CHECKS)/cut_log --run bad --commit none \
	  $(if $(BENCH_OUT),--bench $(BENCH_OUT) --bench-run $(BENCH_RUN) --bench-commit $(BENCH_COMMIT)) \
	  --out $(DOC_CHECKS)/cut_log.rst; echo "exit $$?"; } > $(DOC_CHECKS)/cut_log.txt 2>&1
	@cat $(DOC_CHECKS)/cut_log.txt
	grep -q 'latency_page: FAIL .*run.test=fec.seed1.log has no verdict line' $(DOC_CHECKS)/cut_log.txt && grep -q '^exit 1$$' $(DOC_CHECKS)/cut_log.txt
	test ! -e $(DOC_CHECKS)/cut_log.rst

# Views for the top
# Every view comes from the final database, its GDS and the parasitics of the
# sign-off run, so that the top reads what was signed off. Each Liberty view is
# written in a session with its own corner alone; with several corners loaded,
# the fast view would get the slow clock-to-output and hide hold at the top.
VIEWS := $(BUILD)/views
VIEW_CHECKS := $(BUILD)/checks/views
VIEW_CORNERS := SS TT FF
VIEW_COMPARED := SS FF
VIEW_ENV = BUILD=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) FLOW_HOME=$(FLOW_HOME)
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(patsubst constraints/%,$(VIEWS)/constraints/%,$(SDC))

.PHONY: views view-files check-views-lef check-views-lef-bad check-views-timing check-views-timing-bad check-views-netlist check-views-netlist-bad
views: view-files check-views-lef check-views-timing check-views-netlist

view-files: $(VIEW_FILES)

$(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef):
	@echo "views: no $(@F) in $(@D); the parasitics come from the sign-off run"; exit 1

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(BUILD)/logs
	$(call TIMED,13_views) $(OPENROAD) -log $(BUILD)/logs/13_views.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(SIGNOFF_OUT)/parasitics/%.spef flow/views_timing.tcl flow/setup.tcl $(SDC)
	@mkdir -p $(BUILD)/logs
	$(VIEW_ENV) VIEW_CORNER=$* $(call TIMED,13_views_$*) $(OPENROAD) -log $(BUILD)/logs/13_views_$*.log flow/views_timing.tcl

# The abstract beside the kit's LEFs, with the synthesized netlist's ports
check-views-lef: $(VIEWS)/$(DESIGN).lef $(BUILD)/synth/$(DESIGN).v
	VIEW_LEF=$< SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/check_views_lef.tcl

# The same check on a copy without the last scan output, which it must reject
check-views-lef-bad: $(VIEWS)/$(DESIGN).lef $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(VIEW_CHECKS)
	sed '/^  PIN scan_out\[15\]$$/,/^  END scan_out\[15\]$$/d' $< > $(VIEW_CHECKS)/bad.lef
	! grep -q 'scan_out\[15\]' $(VIEW_CHECKS)/bad.lef
	{ VIEW_LEF=$(VIEW_CHECKS)/bad.lef SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/check_views_lef.tcl; echo "exit $$?"; } > $(VIEW_CHECKS)/bad_lef.txt 2>&1
	@grep -v INFO $(VIEW_CHECKS)/bad_lef.txt
	grep -q 'FAIL .* missing {scan_out\[15\]}' $(VIEW_CHECKS)/bad_lef.txt && grep -q '^exit 1$$' $(VIEW_CHECKS)/bad_lef.txt

# Port slacks, flat on the final database against a wrapper around each model
$(VIEW_CHECKS)/%/flat.tsv: $(BUILD)/final.odb $(SIGNOFF_OUT)/parasitics/%.spef scripts/check_views_timing.tcl flow/setup.tcl $(SDC)
	@mkdir -p $(@D) $(BUILD)/logs
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_SIDE=flat VIEW_CHECK=$(@D) \
	  $(OPENROAD) -log $(BUILD)/logs/13_views_flat_$*.log scripts/check_views_timing.tcl

$(VIEW_CHECKS)/%/model.tsv: $(VIEW_CHECKS)/%/flat.tsv $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN).lef
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_SIDE=model VIEW_CHECK=$(@D) VIEW_LIB=$(VIEWS)/$(DESIGN)_$*.lib VIEW_LEF=$(VIEWS)/$(DESIGN).lef \
	  VIEW_SLACKS=$@ $(OPENROAD) -log $(BUILD)/logs/13_views_model_$*.log scripts/check_views_timing.tcl

.SECONDARY: $(foreach corner,$(VIEW_COMPARED),$(VIEW_CHECKS)/$(corner)/flat.tsv)
check-views-timing: $(foreach corner,$(VIEW_COMPARED),$(VIEW_CHECKS)/$(corner)/model.tsv)
	$(PYTHON) scripts/compare_views_timing.py $(VIEW_CHECKS) $(VIEW_COMPARED) --out $(VIEW_CHECKS)/comparison.txt

# The fast model timed as if it were the slow one, which the comparison must reject
check-views-timing-bad: $(VIEW_CHECKS)/SS/flat.tsv $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN).lef
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_SIDE=model VIEW_CHECK=$(VIEW_CHECKS)/SS VIEW_LIB=$(VIEWS)/$(DESIGN)_FF.lib VIEW_LEF=$(VIEWS)/$(DESIGN).lef \
	  VIEW_SLACKS=$(VIEW_CHECKS)/SS/model_bad.tsv $(OPENROAD) -log $(BUILD)/logs/13_views_model_bad.log scripts/check_views_timing.tcl
	{ $(PYTHON) scripts/compare_views_timing.py $(VIEW_CHECKS) SS --model model_bad.tsv; echo "exit $$?"; } > $(VIEW_CHECKS)/bad_timing.txt 2>&1
	@cat $(VIEW_CHECKS)/bad_timing.txt
	grep -q 'compare_views_timing: FAIL' $(VIEW_CHECKS)/bad_timing.txt && grep -q '^exit 1$$' $(VIEW_CHECKS)/bad_timing.txt

# The netlist view is the one that sign-off's LVS compared with this GDS.
check-views-netlist: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds
	$(PYTHON) scripts/check_views_netlist.py --views $(VIEWS) --signoff $(SIGNOFF_OUT) --gds $(BUILD)/final.gds --odb $(BUILD)/final.odb

# The same check on the netlist that still holds the taps and fillers
check-views-netlist-bad: $(VIEWS)/$(DESIGN)_physical.v $(VIEWS)/$(DESIGN).gds
	@mkdir -p $(VIEW_CHECKS)
	{ $(PYTHON) scripts/check_views_netlist.py --views $(VIEWS) --netlist $(VIEWS)/$(DESIGN)_physical.v \
	  --signoff $(SIGNOFF_OUT) --gds $(BUILD)/final.gds --odb $(BUILD)/final.odb; echo "exit $$?"; } > $(VIEW_CHECKS)/bad_netlist.txt 2>&1
	@cat $(VIEW_CHECKS)/bad_netlist.txt
	grep -q 'FAIL  the netlist view is the one LVS compared' $(VIEW_CHECKS)/bad_netlist.txt && grep -q '^exit 1$$' $(VIEW_CHECKS)/bad_netlist.txt

model-test:
	$(PYTHON) -m unittest discover -s tests/model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_cases.py --check --out tests/cases

# Everything CI runs on a landing: function checks by sign-off, the model, the
# four-state, latency and queue take checks, and the flow through global placement
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)
	$(MAKE) model-test
	$(MAKE) check-xprop
	$(MAKE) check-latency
	$(MAKE) check-queue-takes
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)
