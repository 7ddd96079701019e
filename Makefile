FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD   ?= openroad
FLOW_BUILD ?= build/flow
NUM_CORES  := 8

export PROJECT_DIR := $(CURDIR)
export NUM_CORES
export FLOW_BUILD
export FLOW_REPORTS := $(FLOW_BUILD)/reports
# The platform overwrites DONT_USE_CELLS, so the list is passed on the command line. DFFHQx4 has no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_WORK    := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/acacia_mpr/base
ORFS_OBJECTS := $(ORFS_WORK)/objects/asap7/acacia_mpr/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(abspath $(RTL_FILES))"

# The synthesized files are the design's own RTL, without the SRAM models for simulation. Release 1.2's build reads
# its patched copy through eco/design_pause.json.
DESIGN_JSON ?= design.json
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json, glob, os; files = json.load(open("$(DESIGN_JSON)"))["files"] if os.path.exists("$(DESIGN_JSON)") else sorted(glob.glob("rtl/*.sv")); print(" ".join(f for f in files if f.startswith(("rtl/", "build/pause/rtl/"))))')
endif

# Each stage depends on a stamp of its inputs, which changes only when their content does.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(STAMP_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs flow/SCRIPT.tcl for stage STAGE: $(call run_stage,STAGE,SCRIPT)
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_REPORTS)
	/usr/bin/time -f "$(1) %e s %M kB" -o $(FLOW_BUILD)/logs/$(1).time \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@cat $(FLOW_BUILD)/logs/$(1).time
endef

.PHONY: FORCE synth floorplan macros pins taps pdn scan global stitch place spares tree cts groute route eco hold fill final gds flow-clean

# SYNTHESIS
synth: $(FLOW_BUILD)/1_2_yosys.v

$(FLOW_BUILD)/stamps/synth: STAMP_SETTINGS = $(DONT_USE_CELLS)
$(FLOW_BUILD)/stamps/synth: $(RTL_FILES) flow/config.mk constraints/flow.sdc constraints/clocks_func.tcl FORCE
	$(stamp)

$(FLOW_BUILD)/1_2_yosys.v: $(FLOW_BUILD)/stamps/synth
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/mem*.json
	@mkdir -p $(FLOW_BUILD)/logs
	/usr/bin/time -f "synth %e s %M kB" -o $(FLOW_BUILD)/logs/synth.time \
	  $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/logs/synth.time
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(FLOW_REPORTS)
	sed -n '/=== design hierarchy ===/,/wires$$/p' $(ORFS_WORK)/reports/asap7/acacia_mpr/base/synth_stat.txt \
	  > $(FLOW_REPORTS)/synth_hierarchy.rpt

# Library and LEF lists as the platform computes them for this configuration.
$(FLOW_BUILD)/platform.tcl: $(FLOW_BUILD)/stamps/synth
	$(ORFS) vars > /dev/null
	cp $(ORFS_OBJECTS)/vars.tcl $@

# FLOORPLAN AND PLACEMENT
# Each stage reads the database of the one before and writes its own.
$(FLOW_BUILD)/stamps/2_1_floorplan: $(FLOW_BUILD)/1_2_yosys.v flow/floorplan.tcl flow/outline.tcl
$(FLOW_BUILD)/stamps/2_2_macros: $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl
$(FLOW_BUILD)/stamps/2_3_pins: $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl
$(FLOW_BUILD)/stamps/2_4_taps: $(FLOW_BUILD)/2_3_pins.odb flow/taps.tcl
$(FLOW_BUILD)/stamps/2_5_pdn: $(FLOW_BUILD)/2_4_taps.odb flow/pdn.tcl
$(FLOW_BUILD)/stamps/2_6_scan: $(FLOW_BUILD)/2_5_pdn.odb flow/scan.tcl
$(FLOW_BUILD)/stamps/3_1_global: $(FLOW_BUILD)/2_6_scan.odb flow/global.tcl
$(FLOW_BUILD)/stamps/3_2_stitch: $(FLOW_BUILD)/3_1_global.odb flow/stitch.tcl
$(FLOW_BUILD)/stamps/3_place: $(FLOW_BUILD)/3_2_stitch.odb flow/place.tcl
$(FLOW_BUILD)/stamps/3_3_spares: $(FLOW_BUILD)/3_place.odb flow/spares.tcl
$(FLOW_BUILD)/stamps/4_1_tree: $(FLOW_BUILD)/3_3_spares.odb flow/tree.tcl flow/latency.tcl flow/scan_order.tcl flow/scan_timing.tcl scripts/scan_chains.tcl
$(FLOW_BUILD)/stamps/4_cts: $(FLOW_BUILD)/4_1_tree.odb flow/cts.tcl flow/repair.tcl flow/scan_timing.tcl
$(FLOW_BUILD)/stamps/5_1_groute: $(FLOW_BUILD)/4_cts.odb flow/groute.tcl flow/repair.tcl flow/scan_timing.tcl
$(FLOW_BUILD)/stamps/5_2_route: $(FLOW_BUILD)/5_1_groute.odb flow/route.tcl flow/scan_timing.tcl
$(FLOW_BUILD)/stamps/5_3_eco: $(FLOW_BUILD)/5_2_route.odb flow/eco.tcl flow/repair.tcl flow/scan_timing.tcl flow/interface_taps.tcl
$(FLOW_BUILD)/stamps/5_4_hold: $(FLOW_BUILD)/5_3_eco.odb flow/hold.tcl flow/scan_timing.tcl
$(FLOW_BUILD)/stamps/5_5_fill: $(FLOW_BUILD)/5_4_hold.odb flow/fill.tcl flow/scan_timing.tcl
$(FLOW_BUILD)/stamps/6_final: $(FLOW_BUILD)/5_5_fill.odb flow/final.tcl flow/scan_timing.tcl

STAGE_COMMON := flow/session.tcl $(FLOW_BUILD)/platform.tcl constraints/flow.sdc $(wildcard constraints/*.tcl)

$(FLOW_BUILD)/stamps/%: $(STAGE_COMMON) FORCE
	$(stamp)

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/stamps/%
	$(call run_stage,$*,$(lastword $(subst _, ,$*)))

floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
macros: $(FLOW_BUILD)/2_2_macros.odb
pins: $(FLOW_BUILD)/2_3_pins.odb
taps: $(FLOW_BUILD)/2_4_taps.odb
pdn: $(FLOW_BUILD)/2_5_pdn.odb
scan: $(FLOW_BUILD)/2_6_scan.odb
global: $(FLOW_BUILD)/3_1_global.odb
stitch: $(FLOW_BUILD)/3_2_stitch.odb
place: $(FLOW_BUILD)/3_place.odb
spares: $(FLOW_BUILD)/3_3_spares.odb
tree: $(FLOW_BUILD)/4_1_tree.odb
cts: $(FLOW_BUILD)/4_cts.odb
groute: $(FLOW_BUILD)/5_1_groute.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
hold: $(FLOW_BUILD)/5_4_hold.odb
fill: $(FLOW_BUILD)/5_5_fill.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# The final stage also writes the DEF, the netlist and the SPEF.
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

# GDS
# The stream is merged by the platform's own script and layer map. The fakeram macros ship no layout, so their
# cells stay empty in the stream.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def
	@mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/logs
	cp $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds %e s %M kB" -o $(FLOW_BUILD)/logs/gds.time \
	  $(ORFS) do-gds > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@cat $(FLOW_BUILD)/logs/gds.time
	cp $(ORFS_RESULTS)/6_final.gds $@

flow-clean:
	rm -rf $(FLOW_BUILD)

# PLACED TIMING
.PHONY: place-timing
place-timing: $(FLOW_BUILD)/3_place.odb flow/timing.tcl constraints/func.sdc
	$(call run_stage,place_timing,timing)

# TESTS
# The model's unit tests, then the sign-off tool's function checks on the RTL.
.PHONY: test test-model test-peak test-bench vectors
TEST_PYTHON ?= python3

test: test-model test-peak test-bench test-pause

test-model:
	$(TEST_PYTHON) -B -m pytest -q -p no:cacheprovider model/tests

# The peak search alone against exact powers, ties and the extremes of the correlation range.
test-peak:
	@mkdir -p build/peak
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module peak_search_tb \
	  --Mdir build/peak/obj -o peak rtl/mpr_peak_search.sv tests/peak/peak_search_tb.sv > build/peak/build.log 2>&1 \
	  || { tail -n 20 build/peak/build.log; exit 1; }
	timeout 600 build/peak/obj/peak > build/peak/run.log 2>&1 || { tail -n 20 build/peak/run.log; exit 1; }
	@grep -E '^(PASS|FAIL)' build/peak/run.log
	@grep -q '^PASS' build/peak/run.log

# CI runs the tests beside the flow, so it gives them fewer cores than the machine has.
TEST_CORES ?= $(shell nproc)

test-bench:
	signoff run signoff/acacia_mpr.toml -j $(TEST_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

vectors:
	python3 -B model/gen_cases.py

# CONTINUOUS INTEGRATION
CHECK_ENV := FLOW_SETTINGS=$(FLOW_BUILD)/platform.tcl
# The flow through detailed placement, early sign-off and the floorplan and scan checks on the placed database.
.PHONY: ci-place ci-early ci-early-pause check-floorplan ci-scan
ci-place: $(FLOW_BUILD)/3_place.odb

ci-scan: $(FLOW_BUILD)/3_place.odb
	$(CHECK_ENV) SCAN_DB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) -exit -no_init -threads 2 scripts/check_scan.tcl

ci-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/acacia_mpr.toml --early $(FLOW_BUILD)/3_place.odb

# Release 1.2's constraints, its shift mode with scan_en free among them, on the same placed database: the change
# keeps every port.
ci-early-pause: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/acacia_mpr_pause.toml --early $(FLOW_BUILD)/3_place.odb

check-floorplan: $(FLOW_BUILD)/3_place.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/3_place.odb FLOW_SETTINGS=$(FLOW_BUILD)/platform.tcl \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl

# HAND-OFF VIEWS
# The whole hand-off set in one folder: GDS, abstract LEF, netlist, SPEF, the constraints of each mode and a Liberty
# view at each corner. Abstract, netlist and SPEF come from one session, the constraints of each mode from a session
# of their own, and each Liberty view from a session with one corner loaded, since with several loaded the fast view
# takes the slow clock-to-output.
VIEWS        := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
# The constraints that each mode's file is written from. Release 1.2 gives its shift mode's, which leaves scan_en free,
# and check-views then wants scan_en timed in that file.
VIEW_SDC_func  ?= constraints/func.sdc
VIEW_SDC_shift ?= constraints/shift.sdc
VIEWS_SHIFT_SCAN_EN ?= 1
.PHONY: views check-views

views: $(VIEWS)/acacia_mpr.gds $(VIEWS)/acacia_mpr.lef $(foreach mode,$(VIEW_MODES),$(VIEWS)/acacia_mpr_$(mode).sdc) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/acacia_mpr_$(corner).lib)

$(VIEWS)/acacia_mpr.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/acacia_mpr.lef $(VIEWS)/acacia_mpr.v $(VIEWS)/acacia_mpr.spef &: \
    $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef flow/views.tcl $(STAGE_COMMON)
	$(call run_stage,views,views)

$(VIEWS)/acacia_mpr_%.sdc: export VIEW_MODE = $*
$(VIEWS)/acacia_mpr_%.sdc: export VIEW_SDC = $(VIEW_SDC_$*)
$(VIEWS)/acacia_mpr_func.sdc: $(VIEW_SDC_func)
$(VIEWS)/acacia_mpr_shift.sdc: $(VIEW_SDC_shift)
$(VIEWS)/acacia_mpr_%.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef flow/views_sdc.tcl constraints/%.sdc \
    $(STAGE_COMMON)
	$(call run_stage,views_sdc_$*,views_sdc)

$(VIEWS)/acacia_mpr_%.lib: export VIEW_CORNER = $*
$(VIEWS)/acacia_mpr_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef flow/timing_view.tcl constraints/views.sdc $(STAGE_COMMON)
	$(call run_stage,views_$*,timing_view)

check-views: views
	VIEWS_DIR=$(VIEWS) VIEWS_SHIFT_SCAN_EN=$(VIEWS_SHIFT_SCAN_EN) python3 scripts/check_views.py

# The Liberty arcs that the integration notes give, read from the views.
.PHONY: view-arcs
view-arcs: views
	VIEWS_DIR=$(VIEWS) python3 scripts/view_arcs.py

# OWN CHECKS
# The targets that the sign-off tool does not measure, on the scan-inserted floorplan and the final layout.
OWN_CHECKS := xcheck turnaround check-utilization check-routed check-scan scan-shift slvt-share stage-spread check-views clock-report \
              check-interface
FINAL_DB   := $(FLOW_BUILD)/6_final.odb
.PHONY: own-checks signoff check-masks $(OWN_CHECKS)

RTL_SOURCE ?= rtl
UTIL_DB    ?= $(FLOW_BUILD)/2_6_scan.odb
SPARES_USED ?=
SYNTH_NETLIST ?= $(FLOW_BUILD)/1_2_yosys.v

xcheck:
	bash scripts/reset_xcheck.sh $(RTL_SOURCE)

TURNAROUND_BUILD ?= build/turnaround

turnaround:
	TURNAROUND_RTL=$(RTL_SOURCE) TURNAROUND_BUILD=$(TURNAROUND_BUILD) bash scripts/turnaround.sh

check-utilization: $(UTIL_DB)
	$(CHECK_ENV) FLOORPLAN_DB=$(UTIL_DB) UTIL_LIMIT=54 FLOORPLAN_CHECKS='outline utilization' \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl

check-routed: $(FINAL_DB)
	$(CHECK_ENV) SPARES_USED=$(SPARES_USED) FLOORPLAN_DB=$(FINAL_DB) FLOORPLAN_ROUTED=1 $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl

check-scan: $(FINAL_DB)
	$(CHECK_ENV) SPARES_USED=$(SPARES_USED) SCAN_DB=$(FINAL_DB) $(OPENROAD) -exit -no_init -threads 2 scripts/check_scan.tcl

scan-shift: $(FLOW_BUILD)/6_final.v $(SYNTH_NETLIST)
	$(CHECK_ENV) SPARES_USED=$(SPARES_USED) SCAN_NETLIST=$(FLOW_BUILD)/6_final.v SCAN_REFERENCE=$(SYNTH_NETLIST) \
	  bash scripts/scan_shift.sh

slvt-share: $(FINAL_DB)
	$(CHECK_ENV) SLVT_DB=$(FINAL_DB) $(OPENROAD) -exit -no_init -threads 2 scripts/slvt_share.tcl

stage-spread: $(FINAL_DB) $(FLOW_BUILD)/6_final.spef
	$(CHECK_ENV) SPREAD_DB=$(FINAL_DB) SPREAD_SPEF=$(FLOW_BUILD)/6_final.spef \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/stage_spread.tcl

# Hold buffers by class on the flow's own view, then the clock latency at each corner in a session of its own.
# The hold cells are held to release 1.1's target: at most 2,500 cells and 200 um2.
clock-report: $(FINAL_DB) $(FLOW_BUILD)/6_final.spef
	$(CHECK_ENV) CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FLOW_BUILD)/6_final.spef CLOCK_HOLD_TARGET="2500 200" \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/clock_report.tcl
	for corner in $(VIEW_CORNERS); do \
	  $(CHECK_ENV) CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FLOW_BUILD)/6_final.spef CLOCK_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/clock_report.tcl > $(FLOW_REPORTS)/clock_latency_$$corner.rpt \
	    || { cat $(FLOW_REPORTS)/clock_latency_$$corner.rpt; exit 1; }; \
	  cat $(FLOW_REPORTS)/clock_latency_$$corner.rpt; \
	done

# The interface that the SoC reads, against release 1.0: port-register latency from the clock report's files (make
# clock-report first; own-checks runs it before this check) and the view arcs.
check-interface: views
	VIEWS_DIR=$(VIEWS) INTERFACE_REPORTS=$(FLOW_REPORTS) python3 scripts/check_interface.py

# Release 1.2 only: the mask layers that differ from release 1.1's, by a per-layer XOR of the two final GDS. A base
# layer that differs fails.
check-masks: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(FLOW_REPORTS)
	python3 scripts/gds_xor.py $(BASE_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.gds > $(FLOW_REPORTS)/mask_layers.rpt; \
	  status=$$?; cat $(FLOW_REPORTS)/mask_layers.rpt; exit $$status

# Every own check runs, and the summary names each one that failed.
own-checks:
	@mkdir -p $(FLOW_REPORTS)
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(FLOW_REPORTS)/own_$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (see $(FLOW_REPORTS)/own_$$check.log)"; fi; \
	done | tee $(FLOW_REPORTS)/own_checks.rpt; ! grep -q '^FAIL' $(FLOW_REPORTS)/own_checks.rpt

# SIGN-OFF
# Every stage from the RTL to the GDS, the own checks, then the whole sign-off run.
# A run of a new build gives RECORD=--record, which writes its figures to runs/signoff.csv instead of comparing them.
RECORD ?=

# Release 1.1 first, then release 1.2's change on its final database; each is signed off with its own configuration.
signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef
	@failed=0; $(MAKE) --no-print-directory own-checks || failed=1; \
	  signoff run signoff/acacia_mpr.toml $(RECORD) || failed=1; \
	  $(MAKE) --no-print-directory pause || exit 1; \
	  $(PAUSE_MAKE) own-checks || failed=1; \
	  signoff run signoff/acacia_mpr_pause.toml $(RECORD) || failed=1; \
	  exit $$failed

# RELEASE 1.2
# PAUSE, a change of function in the metal layers on release 1.1's final database. The RTL and bench patches of eco/
# are applied to a copy in build/pause, whose synthesis is the reference for equivalence; eco/pause.tcl makes the
# change on spare cells and writes the database, DEF, netlist and SPEF, and the GDS is streamed as release 1.1's is.
# Every target of the change runs in a make of its own with FLOW_BUILD=build/pause.
BASE_BUILD  ?= build/flow
PAUSE_BUILD := build/pause
PAUSE_MAKE  := $(MAKE) --no-print-directory FLOW_BUILD=$(PAUSE_BUILD) BASE_BUILD=$(BASE_BUILD) \
               DESIGN_JSON=eco/design_pause.json RTL_SOURCE=$(PAUSE_BUILD)/rtl UTIL_DB=$(BASE_BUILD)/2_6_scan.odb \
               SPARES_USED=$(PAUSE_BUILD)/spares_used.txt TURNAROUND_BUILD=$(PAUSE_BUILD)/turnaround \
               SYNTH_NETLIST=$(PAUSE_BUILD)/1_3_synth.v OWN_CHECKS="$(OWN_CHECKS) check-masks" \
               VIEW_SDC_shift=constraints/shift_enable.sdc VIEWS_SHIFT_SCAN_EN=free
.PHONY: pause pause-src test-pause pause-xcheck pause-views pause-checks

pause-src:
	bash eco/apply.sh

pause: $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.spef pause-src
	$(PAUSE_MAKE) $(PAUSE_BUILD)/1_2_yosys.v $(PAUSE_BUILD)/platform.tcl $(PAUSE_BUILD)/1_3_synth.v
	$(PAUSE_MAKE) $(PAUSE_BUILD)/6_final.odb $(PAUSE_BUILD)/6_final.gds

# Release 1.2's design and bench checks on the patched copy
test-pause: pause-src
	signoff run signoff/acacia_mpr_pause.toml -j $(TEST_CORES) --only design,bench --out build/signoff/pause_function

pause-xcheck: pause-src
	$(MAKE) --no-print-directory xcheck turnaround RTL_SOURCE=$(PAUSE_BUILD)/rtl TURNAROUND_BUILD=$(PAUSE_BUILD)/turnaround

pause-views: pause
	$(PAUSE_MAKE) views

pause-checks: pause
	$(PAUSE_MAKE) own-checks

ifeq ($(FLOW_BUILD),$(PAUSE_BUILD))
# The reference for equivalence takes the changed modules (the top, the APB registers and the input queue) from the
# synthesis of the patched RTL and every other module from release 1.1's, which the layout holds: a new synthesis
# gives other netlists for unchanged modules too (each lane 2,401 cells against 2,437), whose multiplier registers the
# equivalence check then left undecided.
$(FLOW_BUILD)/1_3_synth.v: $(BASE_BUILD)/1_2_yosys.v $(FLOW_BUILD)/1_2_yosys.v eco/merge_synth.py
	python3 eco/merge_synth.py $(BASE_BUILD)/1_2_yosys.v $(FLOW_BUILD)/1_2_yosys.v $@

$(FLOW_BUILD)/stamps/pause: $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.spef eco/pause.tcl flow/scan_timing.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/pause
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_REPORTS)
	ECO_START=$(BASE_BUILD)/6_final.odb /usr/bin/time -f "pause %e s %M kB" -o $(FLOW_BUILD)/logs/pause.time \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) eco/pause.tcl > $(FLOW_BUILD)/logs/pause.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/pause.log; exit 1; }
	@cat $(FLOW_BUILD)/logs/pause.time
endif

# Release 1.2: the scan enable's part of the shift mode's slack at each corner, one corner a session, for the run
# records (sign-off's slack check judges the mode).
.PHONY: scan-enable-timing
scan-enable-timing:
	@mkdir -p $(PAUSE_BUILD)/reports
	for corner in $(VIEW_CORNERS); do \
	  FLOW_SETTINGS=$(PAUSE_BUILD)/platform.tcl SCAN_EN_DB=$(PAUSE_BUILD)/6_final.odb SCAN_EN_SPEF=$(PAUSE_BUILD)/6_final.spef \
	    SCAN_EN_CORNER=$$corner $(OPENROAD) -exit -no_init -threads 2 scripts/scan_enable_timing.tcl \
	    > $(PAUSE_BUILD)/reports/scan_enable_$$corner.rpt 2>&1; status=$$?; \
	  grep -E '^(scan_en|shift|worst|SCAN)' $(PAUSE_BUILD)/reports/scan_enable_$$corner.rpt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# LAYOUT PICTURES
# The placed block from its DEF, and the routed block from the final GDS, with the SRAM outlines drawn in.
.PHONY: picture picture-routed
picture: $(FLOW_BUILD)/3_place.odb scripts/layout_picture.py
	echo "read_db $(FLOW_BUILD)/3_place.odb; write_def $(FLOW_BUILD)/3_place.def" | $(OPENROAD) -no_init -exit > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_BUILD)/3_place.def $(FLOW_REPORTS)/3_place.png

picture-routed: $(FLOW_BUILD)/6_final.gds scripts/layout_picture_gds.py
	@mkdir -p $(FLOW_REPORTS)
	python3 scripts/layout_picture_gds.py $(FLOW_BUILD)/6_final.gds $(FLOW_REPORTS)/6_final.png
