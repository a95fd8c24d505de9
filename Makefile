FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

# levels: the three-tap block and its four-tap derivative, each with its own flow variant and folder
LEVEL ?= honeyguide_rch
# (the abstract comparison holds the three-tap level to the abstract that the node top has)
ifeq ($(LEVEL),honeyguide_rch)
FLOW_VARIANT = base
FLOW_CONFIG = flow/config.mk
WORK_HOME ?= build/flow
LEVEL_OWN_CHECKS = lef-unchanged lef-unchanged-bad
LEVEL_HANDOFF_CHECKS = lef-unchanged
# the line under which the flow keeps every wire (flow/config.mk), to which the abstract's obstructions reach
ABSTRACT_TOP = $(shell sed -n 's/^export ABSTRACT_TOP = //p' flow/config.mk)
else ifeq ($(LEVEL),honeyguide_rch_taps4)
FLOW_VARIANT = taps4
FLOW_CONFIG = flow/taps4.mk
WORK_HOME ?= build/taps4
LEVEL_OWN_CHECKS =
LEVEL_HANDOFF_CHECKS =
else
$(error LEVEL is honeyguide_rch or honeyguide_rch_taps4, not $(LEVEL))
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
RESULTS = $(WORK_HOME)/results/sky130hd/honeyguide_rch/$(FLOW_VARIANT)
VIEWS = $(WORK_HOME)/views
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# yosys-abc hangs when TMPDIR is a long path
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
CHECK_LIBS = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
FAST_CHECK_LIBS = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

.PHONY: ci ci-function function model-test help views synth floorplan place detail-place cts global-route detail-route finish flow ci-flow ci-checks ci-checks-bad signoff-early \
	check-floorplan check-floorplan-final check-floorplan-bad check-floorplan-spares-bad clock-picture scan-enable-check scan-enable-check-bad images \
	handoff handoff-check handoff-check-bad view-gds view-lef view-lib view-lib-slow view-lib-typical view-lib-fast \
	view-netlist view-spef view-sdc view-trunk check-lef-gds check-lef-gds-bad check-liberty check-liberty-bad \
	trunk-report trunk-report-bad clock-current clock-current-bad

# the test command of CI: model self-test, then for each level the bench, coverage and mutants beside
# the flow to global placement, the three-tap level's proofs and probes with its bench. Global
# placement keeps about two cores busy, so the four parts share the machine.
TAPS4 = LEVEL=honeyguide_rch_taps4
ci: model-test
	mkdir -p build
	$(MAKE) --no-print-directory ci-function FUNCTION_JOBS=4 > build/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory function $(TAPS4) FUNCTION_JOBS=4 > build/ci-function-taps4.log 2>&1 & function4=$$!; \
	$(MAKE) --no-print-directory ci-flow $(TAPS4) > build/ci-flow-taps4.log 2>&1 & flow4=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	wait $$function; function_status=$$?; \
	wait $$function4; function4_status=$$?; \
	wait $$flow4; flow4_status=$$?; \
	echo "ci-function log:"; cat build/ci-function.log; \
	echo "ci-function log, four taps:"; cat build/ci-function-taps4.log; \
	echo "ci-flow log, four taps:"; cat build/ci-flow-taps4.log; \
	echo "ci: ci-flow exit $$flow_status, ci-function exit $$function_status"; \
	echo "ci: four taps: ci-flow exit $$flow4_status, function exit $$function4_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0 && test $$flow4_status -eq 0 && test $$function4_status -eq 0

ci-function: function
	$(MAKE) --no-print-directory prove-mutants
	$(MAKE) --no-print-directory blank-latency blank-latency-bad
	$(MAKE) --no-print-directory bridge-monitor bridge-monitor-bad

model-test:
	$(PYTHON) model/test_model.py
	HONEYGUIDE_TAPS=4 $(PYTHON) model/test_model.py

FUNCTION_JOBS ?= 8
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function-$(LEVEL)

help:
	@echo "  make ci             model self-test, then bench, mutants and proofs beside make ci-flow"
	@echo "stages, each from the database that the one before saved in $(RESULTS):"
	@echo "  make synth          yosys: 1_synth.odb"
	@echo "  make floorplan      outline, scan flops, macros, taps, grid: 2_floorplan.odb"
	@echo "  make place          pins, global placement: 3_3_place_gp.odb"
	@echo "  make detail-place   repair_design, detailed placement: 3_place.odb"
	@echo "  make cts            clk_dsp trunk, leaf trees, repair: 4_cts.odb"
	@echo "  make global-route   global route, antenna repair: 5_1_grt.odb"
	@echo "  make detail-route   detailed route, filler cells: 5_route.odb"
	@echo "  make finish         final report, GDS: 6_final.odb, 6_final.gds"
	@echo "  make flow           every stage that is missing, up to the GDS"
	@echo "  make signoff        make flow, the whole signoff run beside own-checks: scan-shift, xcheck, trunk-report,"
	@echo "                      check-floorplan-final"
	@echo "checks:"
	@echo "  make ci-flow        synth to global placement, ci-checks, check-floorplan, signoff-early"
	@echo "  make ci-checks-bad, check-floorplan-bad   the checks on bad copies, which must fail"
	@echo "  make check-floorplan-spares-bad   the spare count on SPARES_ODB (default 4_cts.odb) without its spares"
	@echo "  make scan-enable-check   scan_en shift timing and tree slews, slow and fast (SCAN_ENABLE_ODB)"
	@echo "  make scan-enable-check-bad   the same with every sink on the port's net, which must fail"
	@echo "  make scan-enable-check-routed   the same on FINAL_ODB, max RC at slow and min RC at fast, clocks propagated"
	@echo "  make scan-enable-check-routed-bad   the routed check with every tree buffer at buf_1, which must fail"
	@echo "  make trunk-report   clk_dsp trunk, regions and gates at three corners, judged at slow on max RC"
	@echo "                      (TRUNK_NETLIST, the synthesized netlist, must be given; TRUNK_ODB; SPEF_SLOW/_TYPICAL/_FAST,"
	@echo "                      by default FINAL_ODB extracted at max, nominal and min RC; or TRUNK_PARASITICS=estimate)"
	@echo "  make trunk-report-bad   the report on four faulty copies and a one-net SPEF, each of which must fail"
	@echo "  make clock-nodes-gap    each clk_dsp tree node's latest sink on the tree's estimates and at max RC, and the gap"
	@echo "  make images         layout pictures of the floorplan and the placement"
	@echo "  make clock-picture  clk_dsp nets of the routed database, one colour per region"
	@echo "  make spare-picture  a marker at every spare cluster of the routed database, one cluster drawn large"
	@echo "                      beside the die (SPARE_INSET), in $(SPARE_PICTURE)"
	@echo "gate-level checks, on NETLIST (default the routed netlist) and CHAINS (the chain report):"
	@echo "  make scan-shift     shift simulation of every scan chain against the chain report"
	@echo "  make xcheck         four-state reset check of the control outputs, regional clocks in reset"
	@echo "  make xcheck-synth   the same on the synthesized netlist"
	@echo "  make scan-shift-bad, xcheck-bad, xcheck-gate-bad   the checks on bad copies, which must fail"
	@echo "  make prove-mutants  prove-framer-busy, then the F0 read-enable mutant proved equal and two real changes"
	@echo "                      proved different"
	@echo "  make prove-framer-busy   framer_busy stuck at 0 proved unseen on the packet region, a gap copy and a"
	@echo "                      full-queue cover that must give traces"
	@echo "  make blank-latency  blanker port registers to multiplexer output, at most 6 cycles, in every bench run"
	@echo "  make blank-latency-bad   the same on a blanker with one more delay stage, which must fail"
	@echo "  make bridge-monitor the bridge access monitor and the latency checker bound into the bench, every run"
	@echo "  make bridge-monitor-bad   the bench and the monitor on release 1.0's bridge and slave, which must fail"
	@echo "  make equivalence-outputs   every change of the top's outputs in each bench run, rtl/ against"
	@echo "                      REFERENCE (default 2c7fb39, release 1.2)"
	@echo "  make equivalence-outputs-bad   the same on a copy with one reset value changed, which must fail"
	@echo "functional ECO on the signed-off database (doc/eco.rst), with ECO_PATCH=eco/NAME.patch:"
	@echo "  make eco-source, eco-synth, eco-cones, eco   patched copy, its synthesis, changed cones, ECO stage"

	@echo "hand-off views, from FINAL_ODB (default $(RESULTS)/6_final.odb) into $(HANDOFF):"
	@echo "  make view-gds       the flow's GDS with its sha256"
	@echo "  make view-lef       abstract LEF, checked against the database's ports and met5 straps"
	@echo "  make view-lib       Liberty models, one session per corner: view-lib-slow, -typical, -fast"
	@echo "  make view-netlist   Verilog netlist, and one with supply pins"
	@echo "  make view-spef      SPEF from OpenRCX, one for each RC corner of the kit's rules (max, nom, min)"
	@echo "  make view-sdc       flat SDC of the func and shift modes"
	@echo "  make view-trunk     the trunk report at the three corners on the hand-off SPEFs"
	@echo "  make handoff        all views and checks, then the MANIFEST (file, bytes, sha256, check results)"
	@echo "  make handoff-check  LEF pins, Liberty ports and SDC names against the netlist"
	@echo "  make check-lef-gds  LEF pins, supplies, obstructions and antenna areas against the GDS"
	@echo "  make check-liberty  the Liberty models in a top of two instances against the flat block"
	@echo "  make handoff-check-bad, check-lef-gds-bad, check-liberty-bad   the checks on bad copies, which must fail"
	@echo "  PARASITICS=placement FINAL_ODB=...3_place.odb   trial views from placement estimates, in $(WORK_HOME)/views_trial"

# stages
views:
	$(PYTHON) scripts/macro_views.py $(VIEWS)

synth: views
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

detail-place: | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# the stage's own session, then rounds of a second (flow/grt_repair.tcl) that repairs the slews that
# the stage's diodes pushed past the repair margin, with the diodes in place, until a round reports
# its slews settled or GRT_REPAIR_ROUNDS have run. A failed round removes the stage's database, so
# that the next make runs the stage again. Unsettled slews after the last round are printed and left
# to the sign-off.
GRT_REPAIR_ROUNDS = 5
GRT_REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl
GRT_REPORTS = $(WORK_HOME)/reports/sky130hd/honeyguide_rch/$(FLOW_VARIANT)
global-route: | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	@settled=0; \
	for round in $$(seq 1 $(GRT_REPAIR_ROUNDS)); do \
	  rm -f $(GRT_REPORTS)/grt_repair_$$round.txt; \
	  GRT_REPAIR_ROUND=$$round $(GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_grt_repair_$$round || \
	    { rm -f $(RESULTS)/5_1_grt.odb; echo "global-route: round $$round failed"; exit 1; }; \
	  cat $(GRT_REPORTS)/grt_repair_$$round.txt || { rm -f $(RESULTS)/5_1_grt.odb; exit 1; }; \
	  if grep -q '^grt_repair: settled' $(GRT_REPORTS)/grt_repair_$$round.txt; then settled=1; break; fi; \
	done; \
	if [ $$settled -eq 0 ]; then echo "global-route: slews not settled after $(GRT_REPAIR_ROUNDS) rounds"; fi

# the stage's own session, then the route marker and antenna repairs in sessions of their own that
# read the stage's database (flow/route_marker_stage.tcl), one antenna round each, until a round
# leaves no net over the antenna ratio or ROUTE_ANTENNA_ROUNDS have run, then fill. Nets still over
# the ratio are printed and left to the sign-off.
# As for every other stage, the build goes on from what it holds: where the stage's database
# 5_2_route.odb exists, the stage does not run again and the rounds start on that database. A round
# writes over it only when it ends (flow/route_marker_stage.tcl), so a failed round leaves the
# database as the stage or the last finished round wrote it, and the next make starts the rounds
# again from there. Remove 5_2_route.odb to route again.
ROUTE_ANTENNA_ROUNDS = 4
detail-route: | $(RESULTS)/5_1_grt.odb
	@if [ -s $(RESULTS)/5_2_route.odb ]; then \
	  echo "detail-route: $(RESULTS)/5_2_route.odb exists; the route stage does not run again"; \
	else \
	  $(ORFS) do-5_2_route; \
	fi
	rm -f $(GRT_REPORTS)/route_antenna_closures.txt $(GRT_REPORTS)/route_antenna_repair_*.txt
	@for round in $$(seq 1 $(ROUTE_ANTENNA_ROUNDS)); do \
	  ROUTE_ANTENNA_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_marker_stage.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_markers_$$round || exit 1; \
	  cat $(GRT_REPORTS)/route_antenna_repair_$$round.txt || exit 1; \
	  if grep -q '^route antenna repair: clean' $(GRT_REPORTS)/route_antenna_repair_$$round.txt; then break; fi; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# the GDS writer stamps the time of the run into the stream; with the dates at zero a rebuild at the
# same commit and thread count writes the same bytes
finish: | $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON) scripts/gds_dates.py $(RESULTS)/6_final.gds

flow: | $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb:
	$(MAKE) --no-print-directory synth

$(RESULTS)/2_floorplan.odb: | $(RESULTS)/1_synth.odb
	$(MAKE) --no-print-directory floorplan

$(RESULTS)/3_3_place_gp.odb: | $(RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory place

$(RESULTS)/3_place.odb: | $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory detail-place

$(RESULTS)/4_cts.odb: | $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory cts

$(RESULTS)/5_1_grt.odb: | $(RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory global-route

$(RESULTS)/5_route.odb: | $(RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory detail-route

$(RESULTS)/6_final.gds: | $(RESULTS)/5_route.odb
	$(MAKE) --no-print-directory finish

$(RESULTS)/6_final.odb: | $(RESULTS)/5_route.odb
	$(MAKE) --no-print-directory finish

# ci
ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory ci-checks ci-checks-bad check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory scan-enable-check scan-enable-check-bad
	$(MAKE) --no-print-directory signoff-early

ci-checks: | $(RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(CHECK_LIBS)" $(OPENROAD) scripts/ci_checks.tcl
	for sdc in constraints/func.sdc constraints/shift.sdc constraints/flow.sdc; do \
	  CHECK_SDC=$$sdc CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(CHECK_LIBS)" \
	    HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints $(OPENROAD) scripts/ci_checks.tcl || exit 1; \
	done

signoff-early: | $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

check-floorplan: | $(RESULTS)/3_3_place_gp.odb
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb $(RESULTS)/1_synth.odb $(FLOW_CONFIG)

# the same on the routed database, with its wires and the spare cells of the clock tree stage
ifeq ($(LEVEL),honeyguide_rch)
SPARE_CELLS_MIN = 630
else
SPARE_CELLS_MIN = 700
endif
check-floorplan-final: | $(RESULTS)/6_final.odb
	openroad -python -exit scripts/check_floorplan.py --spares $(SPARE_CELLS_MIN) $(RESULTS)/6_final.odb \
	  $(RESULTS)/1_synth.odb $(FLOW_CONFIG)

# a database of the spare stage with every spare cell taken out: the spare count must fail
SPARES_ODB ?= $(RESULTS)/4_cts.odb
check-floorplan-spares-bad: | $(SPARES_ODB)
	BAD_IN=$(SPARES_ODB) BAD_OUT=$(WORK_HOME)/bad_spares.odb $(OPENROAD) scripts/remove_spares.tcl
	if openroad -python -exit scripts/check_floorplan.py --spares $(SPARE_CELLS_MIN) $(WORK_HOME)/bad_spares.odb \
	    $(RESULTS)/1_synth.odb $(FLOW_CONFIG) > $(WORK_HOME)/bad_spares.log 2>&1; then \
	  cat $(WORK_HOME)/bad_spares.log; echo "check-floorplan-spares-bad: the check passed a database without spares"; exit 1; \
	fi
	grep "FAIL: 0 spare cells, under the plan's $(SPARE_CELLS_MIN)" $(WORK_HOME)/bad_spares.log
	grep "FAIL: spare bin 0,0 of the logic band has no spare cells" $(WORK_HOME)/bad_spares.log

# D0 moved 30 um east narrows its channels, a die 2.76 um wider is not the fixed outline, the north
# row moved north onto the met3 tracks (one 6.9 um step on the three-tap level puts its pins 0.04 um
# from them, five steps on the four-tap level 0.00 um), and a signal wire on met5 breaks the layer
# rule: the check must fail on each, and say why
ifeq ($(LEVEL),honeyguide_rch)
BAD_PIN_ROW_STEP = 6.9
else
BAD_PIN_ROW_STEP = 34.5
endif
check-floorplan-bad: | $(RESULTS)/3_3_place_gp.odb
	BAD_SHIFT=30 BAD_IN=$(RESULTS)/3_3_place_gp.odb BAD_OUT=$(WORK_HOME)/bad_floorplan.odb $(OPENROAD) scripts/bad_floorplan.tcl
	if openroad -python -exit scripts/check_floorplan.py $(WORK_HOME)/bad_floorplan.odb \
	    $(RESULTS)/1_synth.odb $(FLOW_CONFIG) > $(WORK_HOME)/bad_floorplan.log 2>&1; then \
	  cat $(WORK_HOME)/bad_floorplan.log; echo "check-floorplan-bad: the check passed a moved macro"; exit 1; \
	fi
	grep "FAIL: channel between D0 and D1" $(WORK_HOME)/bad_floorplan.log
	BAD_SHIFT=0 BAD_DIE_GROW=2.76 BAD_IN=$(RESULTS)/3_3_place_gp.odb BAD_OUT=$(WORK_HOME)/bad_outline.odb $(OPENROAD) scripts/bad_floorplan.tcl
	if openroad -python -exit scripts/check_floorplan.py $(WORK_HOME)/bad_outline.odb \
	    $(RESULTS)/1_synth.odb $(FLOW_CONFIG) > $(WORK_HOME)/bad_outline.log 2>&1; then \
	  cat $(WORK_HOME)/bad_outline.log; echo "check-floorplan-bad: the check passed a wider die"; exit 1; \
	fi
	grep "FAIL: die area is" $(WORK_HOME)/bad_outline.log
	BAD_SHIFT=0 BAD_ROW_STEP=$(BAD_PIN_ROW_STEP) BAD_IN=$(RESULTS)/3_3_place_gp.odb BAD_OUT=$(WORK_HOME)/bad_pin_tracks.odb $(OPENROAD) scripts/bad_floorplan.tcl
	if openroad -python -exit scripts/check_floorplan.py $(WORK_HOME)/bad_pin_tracks.odb \
	    $(RESULTS)/1_synth.odb $(FLOW_CONFIG) > $(WORK_HOME)/bad_pin_tracks.log 2>&1; then \
	  cat $(WORK_HOME)/bad_pin_tracks.log; echo "check-floorplan-bad: the check passed pins near met3 tracks"; exit 1; \
	fi
	grep "FAIL: D0 pin centre lines stand" $(WORK_HOME)/bad_pin_tracks.log
	BAD_SHIFT=0 BAD_MET5_WIRE=1 BAD_IN=$(RESULTS)/3_3_place_gp.odb BAD_OUT=$(WORK_HOME)/bad_met5_wire.odb $(OPENROAD) scripts/bad_floorplan.tcl
	if openroad -python -exit scripts/check_floorplan.py $(WORK_HOME)/bad_met5_wire.odb \
	    $(RESULTS)/1_synth.odb $(FLOW_CONFIG) > $(WORK_HOME)/bad_met5_wire.log 2>&1; then \
	  cat $(WORK_HOME)/bad_met5_wire.log; echo "check-floorplan-bad: the check passed a signal wire on met5"; exit 1; \
	fi
	grep "FAIL: net hsel has wire on met5" $(WORK_HOME)/bad_met5_wire.log
	@echo "check-floorplan-bad: the check failed the moved macro, the wider die, the pins near met3 tracks and the met5 signal wire, as it must"

# the flow checks on bad input: an SDC query that matches nothing, and D0 moved onto D1 off the grid
ci-checks-bad: | $(RESULTS)/3_3_place_gp.odb
	printf 'source constraints/func.sdc\nset missing [get_ports no_such_port]\n' > $(WORK_HOME)/bad.sdc
	if CHECK_SDC=$(WORK_HOME)/bad.sdc CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(CHECK_LIBS)" \
	    $(OPENROAD) scripts/ci_checks.tcl > $(WORK_HOME)/bad_sdc.log 2>&1; then \
	  cat $(WORK_HOME)/bad_sdc.log; echo "ci-checks-bad: an unmatched name passed"; exit 1; \
	fi
	grep "get_ports no_such_port matches nothing" $(WORK_HOME)/bad_sdc.log
	BAD_SHIFT=400.0025 BAD_IN=$(RESULTS)/3_3_place_gp.odb BAD_OUT=$(WORK_HOME)/bad_macro.odb $(OPENROAD) scripts/bad_floorplan.tcl
	if CHECK_ODB=$(WORK_HOME)/bad_macro.odb CHECK_LIBS="$(CHECK_LIBS)" $(OPENROAD) scripts/ci_checks.tcl \
	    > $(WORK_HOME)/bad_macro.log 2>&1; then \
	  cat $(WORK_HOME)/bad_macro.log; echo "ci-checks-bad: an overlapping macro passed"; exit 1; \
	fi
	grep "overlap" $(WORK_HOME)/bad_macro.log
	grep "off the manufacturing grid" $(WORK_HOME)/bad_macro.log
	@echo "ci-checks-bad: the flow checks failed both bad inputs, as they must"

# scan_en in shift mode, setup and hold into its sinks and the slews of its tree, at both corners
SCAN_ENABLE_ODB ?= $(RESULTS)/3_3_place_gp.odb
SCAN_ENABLE = CHECK_ODB=$(SCAN_ENABLE_ODB) CHECK_SLEW=0.75 HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd
scan-enable-check: | $(SCAN_ENABLE_ODB)
	$(SCAN_ENABLE) CHECK_CORNER=slow CHECK_LIBS="$(CHECK_LIBS)" $(OPENROAD) scripts/scan_enable_check.tcl
	$(SCAN_ENABLE) CHECK_CORNER=fast CHECK_LIBS="$(FAST_CHECK_LIBS)" $(OPENROAD) scripts/scan_enable_check.tcl

# every sink put back on the port's net: the check must fail on slew and on setup
scan-enable-check-bad: | $(SCAN_ENABLE_ODB)
	if $(SCAN_ENABLE) CHECK_COLLAPSE=1 CHECK_CORNER=slow CHECK_LIBS="$(CHECK_LIBS)" \
	    $(OPENROAD) scripts/scan_enable_check.tcl > $(WORK_HOME)/bad_scan_enable.log 2>&1; then \
	  cat $(WORK_HOME)/bad_scan_enable.log; echo "scan-enable-check-bad: the check passed an unbuffered scan_en"; exit 1; \
	fi
	grep "FAIL: setup slack" $(WORK_HOME)/bad_scan_enable.log
	grep "FAIL: .* pins over the slew limit" $(WORK_HOME)/bad_scan_enable.log
	@echo "scan-enable-check-bad: the check failed the unbuffered scan_en, as it must"

# clk_dsp nets in one colour per region, on the routed database
clock-picture: | $(RESULTS)/6_final.odb
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_PREFIX=$(WORK_HOME)/6_final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(NUM_CORES) -gui scripts/clock_picture.tcl

images: | $(RESULTS)/2_floorplan.odb
	for stage in 2_floorplan 3_3_place_gp 3_place; do \
	  if [ -f $(RESULTS)/$$stage.odb ]; then \
	    IMAGE_ODB=$(RESULTS)/$$stage.odb IMAGE_PREFIX=$(WORK_HOME)/$$stage QT_QPA_PLATFORM=offscreen \
	      openroad -no_init -threads $(NUM_CORES) -gui scripts/save_images.tcl || exit 1; \
	  fi; \
	done

# gate-level checks
NETLIST ?= $(WORK_HOME)/final.v
CHAINS ?= $(RESULTS)/scan_chains.txt
GATESIM = $(WORK_HOME)/gatesim

.PHONY: scan-shift scan-shift-bad xcheck xcheck-synth xcheck-bad xcheck-gate-bad

$(WORK_HOME)/final.v: | $(RESULTS)/6_final.odb
	FINAL_ODB=$(RESULTS)/6_final.odb FINAL_VERILOG=$@ $(OPENROAD) scripts/write_final.tcl

scan-shift: | $(NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --work $(GATESIM)/scan_shift

# chain 3 cut in the middle and fed from scan_in[5]: the check must fail on chain 3 and nothing else
scan-shift-bad: | $(NETLIST)
	$(PYTHON) scripts/break_netlist.py scan --chain 3 --source 'scan_in[5]' \
	  --netlist $(NETLIST) --out $(GATESIM)/bad_scan.v
	if $(PYTHON) scripts/scan_shift.py --netlist $(GATESIM)/bad_scan.v --chains $(CHAINS) \
	    --work $(GATESIM)/scan_shift_bad > $(GATESIM)/scan_shift_bad.log 2>&1; then \
	  cat $(GATESIM)/scan_shift_bad.log; echo "scan-shift-bad: the check passed a broken chain"; exit 1; \
	fi
	cat $(GATESIM)/scan_shift_bad.log
	grep -q "^FAIL chain 3 .*differs from scan_in\[3\]" $(GATESIM)/scan_shift_bad.log
	if grep "^FAIL" $(GATESIM)/scan_shift_bad.log | grep -v "^FAIL chain 3 "; then \
	  echo "scan-shift-bad: more than chain 3 failed"; exit 1; \
	fi
	@echo "scan-shift-bad: the check failed the broken chain 3, as it must"

xcheck: | $(NETLIST)
	$(PYTHON) scripts/xcheck.py --netlist $(NETLIST) --work $(GATESIM)/xcheck

xcheck-synth: | $(RESULTS)/1_synth.odb
	$(PYTHON) scripts/xcheck.py --netlist $(RESULTS)/1_2_yosys.v --work $(GATESIM)/xcheck_synth

# the flop that drives pkt_valid without its reset: the check must fail on pkt_valid and nothing else
xcheck-bad: | $(NETLIST)
	$(PYTHON) scripts/break_netlist.py reset --output pkt_valid --netlist $(NETLIST) --out $(GATESIM)/bad_reset.v
	if $(PYTHON) scripts/xcheck.py --netlist $(GATESIM)/bad_reset.v --work $(GATESIM)/xcheck_bad \
	    > $(GATESIM)/xcheck_bad.log 2>&1; then \
	  cat $(GATESIM)/xcheck_bad.log; echo "xcheck-bad: the check passed a flop without reset"; exit 1; \
	fi
	cat $(GATESIM)/xcheck_bad.log
	grep -q "^FAIL pkt_valid " $(GATESIM)/xcheck_bad.log
	if grep "^FAIL" $(GATESIM)/xcheck_bad.log | grep -v "^FAIL pkt_valid "; then \
	  echo "xcheck-bad: more than pkt_valid failed"; exit 1; \
	fi
	@echo "xcheck-bad: the check failed pkt_valid, as it must"

# the detector's enable flop without its set, as the lost-reset mutant of detector_enable_q:
# the check must fail on clk_detector and nothing else
xcheck-gate-bad: | $(NETLIST)
	$(PYTHON) scripts/break_netlist.py reset --output '\u_clock_regions.detector_enable_q' \
	  --netlist $(NETLIST) --out $(GATESIM)/bad_gate.v
	if $(PYTHON) scripts/xcheck.py --netlist $(GATESIM)/bad_gate.v --work $(GATESIM)/xcheck_gate_bad \
	    > $(GATESIM)/xcheck_gate_bad.log 2>&1; then \
	  cat $(GATESIM)/xcheck_gate_bad.log; echo "xcheck-gate-bad: the check passed a closed gate in reset"; exit 1; \
	fi
	cat $(GATESIM)/xcheck_gate_bad.log
	grep -q "^FAIL clk_detector " $(GATESIM)/xcheck_gate_bad.log
	if grep "^FAIL" $(GATESIM)/xcheck_gate_bad.log | grep -v "^FAIL clk_detector "; then \
	  echo "xcheck-gate-bad: more than clk_detector failed"; exit 1; \
	fi
	@echo "xcheck-gate-bad: the check failed clk_detector, as it must"

# mutants that no bench run can see, proved equal; the other changes must differ
PROOFS = $(WORK_HOME)/proofs

.PHONY: prove-mutants
prove-mutants: prove-framer-busy
	$(PYTHON) scripts/prove_mutant.py f0_read --work $(PROOFS)/f0_read
	$(PYTHON) scripts/prove_mutant.py f0_read_free --work $(PROOFS)/f0_read_free
	$(PYTHON) scripts/prove_mutant.py f0_read_bad --work $(PROOFS)/f0_read_bad

.PHONY: prove-framer-busy
prove-framer-busy:
	$(PYTHON) scripts/prove_mutant.py framer_busy_gaps --work $(PROOFS)/framer_busy_gaps --timeout 120
	$(PYTHON) scripts/prove_mutant.py framer_busy_cover --work $(PROOFS)/framer_busy_cover --timeout 120
	$(PYTHON) scripts/prove_mutant.py framer_busy --work $(PROOFS)/framer_busy --timeout 120

# the blanker's latency from the port registers to the multiplexer output, by a checker bound
# into the design and built with the bench, in every run of design.json
PROBE_JOBS ?= 4
BENCH_PROBE = $(PYTHON) scripts/bench_probe.py --jobs $(PROBE_JOBS)
BLANK_LATENCY = --add tb/blank_latency_check.sv --summary '^blank latency: [1-9][0-9]* marked pairs' \
	--error '%Error.*blank latency'

.PHONY: blank-latency blank-latency-bad
blank-latency:
	$(BENCH_PROBE) --design design.json $(BLANK_LATENCY) --work build/blank_latency

# the blanker with one more delay stage: the workload run must fail on the latency
blank-latency-bad:
	mkdir -p build/blank_latency_bad
	sed 's/localparam int STAGES = BLANK_PRE_PAIRS + 1;/localparam int STAGES = BLANK_PRE_PAIRS + 2;/' rtl/blanker.sv \
	  > build/blank_latency_bad/blanker.sv
	! cmp -s rtl/blanker.sv build/blank_latency_bad/blanker.sv
	$(BENCH_PROBE) --design design.json $(BLANK_LATENCY) --replace rtl/blanker.sv=build/blank_latency_bad/blanker.sv \
	  --work build/blank_latency_bad --run +test=workload --expect-fail \
	  --says 'blank latency: pair [0-9a-f]+ reached the multiplexer output 7 cycles after the port registers, limit 6'
	@echo "blank-latency-bad: the checker failed the blanker with one more stage, as it must"

# the bridge access monitor and the blanker latency checker bound into the bench, in every run
BRIDGE_MONITOR = --add tb/bridge_access_monitor.sv --summary '^bridge access monitor: [1-9][0-9]* accesses'

.PHONY: bridge-monitor bridge-monitor-bad
bridge-monitor:
	$(BENCH_PROBE) --design design.json $(BRIDGE_MONITOR) --add tb/blank_latency_check.sv \
	  --summary '^blank latency: [1-9][0-9]* marked pairs' --error '%Error.*(bridge access monitor|blank latency)' \
	  --work build/bridge_monitor

# The bench and the monitor on release 1.0's bridge and slave (tests/bad/bridge_release_1_0.patch on a
# copy): reset_ahb must fail on the STATUS polls after hresetn (I-1) and on the short hresetn with a
# write in flight (I-2). The error limits are raised so that the run goes on to the later checks.
BAD_BRIDGE = build/bridge_monitor_bad
bridge-monitor-bad:
	rm -rf $(BAD_BRIDGE)
	mkdir -p $(BAD_BRIDGE)
	cp -r rtl $(BAD_BRIDGE)/
	cd $(BAD_BRIDGE) && patch -p1 --no-backup-if-mismatch --forward --fuzz=0 < $(CURDIR)/tests/bad/bridge_release_1_0.patch
	! cmp -s rtl/bridge.sv $(BAD_BRIDGE)/rtl/bridge.sv
	$(BENCH_PROBE) --design design.json $(BRIDGE_MONITOR) \
	  --replace rtl/ahb.sv=$(BAD_BRIDGE)/rtl/ahb.sv --replace rtl/bridge.sv=$(BAD_BRIDGE)/rtl/bridge.sv \
	  --work $(BAD_BRIDGE)/run --run '+test=reset_ahb +error_limit=200 +verilator+error+limit+100' --expect-fail \
	  --says 'STATUS read in hclk cycle 1 after hresetn \(clk_dsp idle\) shows dsp_reset 0' \
	  --says 'STATUS read in hclk cycle 1 after hresetn shows dsp_reset 0 while rst_dsp_n is asserted' \
	  --says 'bridged write in the first cycle after a short hresetn \(attempt 0\) ended with OKAY, ERROR expected' \
	  --says 'bridge access monitor: clk_dsp performed a write of [0-9a-f]+ with a5c30000 that the host did not issue'
	@echo "bridge-monitor-bad: the bench and the monitor failed release 1.0's bridge on I-1 and I-2, as they must"

# Top-level outputs of rtl/ against the reference release's, on every bench run of design.json and
# the extra benches, the same plusargs and seed for both
REFERENCE ?= 2c7fb39
EQUIVALENCE = build/equivalence
EQUIVALENCE_JOBS ?= 4
EQUIVALENCE_RUN = $(PYTHON) scripts/equivalence_outputs.py --bench design.json --config signoff/honeyguide_rch.toml \
	--reference $(EQUIVALENCE)/reference --jobs $(EQUIVALENCE_JOBS)

.PHONY: equivalence-reference equivalence-outputs equivalence-outputs-bad
equivalence-reference:
	rm -rf $(EQUIVALENCE)/reference
	mkdir -p $(EQUIVALENCE)/reference
	git archive $(REFERENCE) rtl design.json | tar -x -C $(EQUIVALENCE)/reference

equivalence-outputs: equivalence-reference
	$(EQUIVALENCE_RUN) --design . --work $(EQUIVALENCE)/outputs

# a copy of rtl/ with the reset value of DETECT's shift field at 5 instead of 4: the comparison must
# fail on a difference, not on a build or a run
EQUIVALENCE_BAD = $(EQUIVALENCE)/bad
equivalence-outputs-bad: equivalence-reference
	rm -rf $(EQUIVALENCE_BAD)
	mkdir -p $(EQUIVALENCE_BAD)/design
	cp -r rtl design.json $(EQUIVALENCE_BAD)/design/
	sed -i "s/detect_shift_q <= 3'd4;/detect_shift_q <= 3'd5;/" $(EQUIVALENCE_BAD)/design/rtl/regs.sv
	! cmp -s rtl/regs.sv $(EQUIVALENCE_BAD)/design/rtl/regs.sv
	if $(EQUIVALENCE_RUN) --design $(EQUIVALENCE_BAD)/design --work $(EQUIVALENCE_BAD) > $(EQUIVALENCE_BAD)/compare.log 2>&1; then \
	  cat $(EQUIVALENCE_BAD)/compare.log; echo "equivalence-outputs-bad: the comparison passed a changed reset value"; exit 1; \
	fi
	cat $(EQUIVALENCE_BAD)/compare.log
	grep -q "^FAIL .*: first difference at [0-9]* ps on " $(EQUIVALENCE_BAD)/compare.log
	if grep "^FAIL " $(EQUIVALENCE_BAD)/compare.log | grep -v ": first difference at "; then \
	  echo "equivalence-outputs-bad: a run failed for another reason than a difference"; exit 1; \
	fi
	@echo "equivalence-outputs-bad: the comparison found the changed reset value, as it must"

# A functional ECO: ECO_PATCH (a patch of rtl/, made against this commit) goes onto a copy of rtl/ and
# tb/ in build/eco/src; a hunk that needs an offset or fuzz fails the target.
ECO_SRC = build/eco/src
ECO_PATCH ?=

.PHONY: eco-source
eco-source:
	@test -n "$(ECO_PATCH)" || { echo "eco-source: name the change, make eco ECO_PATCH=eco/NAME.patch"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward --fuzz=0 < $(CURDIR)/$(ECO_PATCH) > ../patch.log 2>&1 || \
	  { cat ../patch.log; echo "eco-source: $(ECO_PATCH) does not apply"; exit 1; }
	cat build/eco/patch.log
	! grep -i -E "hunk|offset|fuzz|reversed" build/eco/patch.log || { echo "eco-source: $(ECO_PATCH) does not apply cleanly"; exit 1; }

# A functional ECO on the signed-off routed database (release 1.1 was made so on release 1.0's,
# doc/eco.rst). The patch goes onto a copy of rtl/ and tb/ (build/eco/src), which is synthesised with the flow's own settings. scripts/eco_cones.py
# compares the two synthesised netlists register pin by register pin and lists the changed pins'
# new fan-in cones. flow/eco_place.tcl puts them into release 1.0's 6_final.odb, removes the released
# logic that then drives nothing, legalises the new cells with every other cell locked and repairs
# the touched nets alone. flow/eco_route.tcl routes them, and the final report and GDS run in the eco
# variant with the ECO's own pin metal step (flow/eco_pin_metal.tcl), since release 1.0's hook would
# draw a second segment over every port of an already finished database.
ECO_SYNTH = build/eco/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/sky130hd/honeyguide_rch/base
ECO_WORK = build/eco/flow
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/honeyguide_rch/eco
ECO_REPORTS = $(ECO_WORK)/reports/sky130hd/honeyguide_rch/eco
ECO_LOGS = $(ECO_WORK)/logs/sky130hd/honeyguide_rch/eco
ECO_BASE_ODB ?= $(RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(RESULTS)/6_final.sdc
ECO_BASE_SYNTH ?= $(RESULTS)/1_2_yosys.v
# placement estimates only see the new nets' wires roughly, so hold on the new paths gets a wider margin
ECO_HOLD_MARGIN = 0.1
# run 8's first ECO trial stopped on DRT-1231 a minute into detailed routing, at a flop's reset pin
# whose net and neighbours were unchanged; the next attempt, with that net stripped as well, routed
ECO_ROUTE_ATTEMPTS = 4
ECO_ANTENNA_ROUNDS = 3
ECO_STRIP_FILE = $(ECO_REPORTS)/eco_strip_pins.txt
ECO_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco
ECO_STAGE = $(ECO_RUN) ECO_ODB=$(abspath $(ECO_BASE_ODB)) ECO_SDC=$(abspath $(ECO_BASE_SDC)) \
	ECO_CHANGES=$(abspath $(ECO_REPORTS)/eco_changes.json) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_STRIP_FILE=$(abspath $(ECO_STRIP_FILE))

.PHONY: eco-synth eco-cones eco eco-check-bad
eco-synth: eco-source
	rm -rf $(ECO_SYNTH)
	$(MAKE) --no-print-directory synth WORK_HOME=$(ECO_SYNTH) VERILOG_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
	test -s $(ECO_SYNTH_RESULTS)/1_2_yosys.v

eco-cones: eco-synth
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/eco_cones.py --old $(ECO_BASE_SYNTH) --new $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  --liberty $(SLOW_LIB) $(SRAM_LIB) --changed-rtl $$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCH)) \
	  --work $(ECO_REPORTS)/cones --out $(ECO_REPORTS)/eco_changes.json

eco: eco-cones | $(ECO_BASE_ODB)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_REPORTS)/eco_*.txt $(ECO_REPORTS)/eco_*.rpt $(ECO_REPORTS)/eco_*.log
	$(PYTHON) scripts/macro_views.py $(ECO_WORK)/views
	@start=$$(date +%s); \
	$(ECO_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/eco_place.tcl RUN_LOG_NAME_STEM=eco_place || exit 1; \
	test -s $(ECO_RESULTS)/eco_2_place.odb || exit 1; \
	routed=0; \
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  if $(ECO_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$attempt; then routed=1; break; fi; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/eco_route_$$attempt.log \
	    > $(ECO_REPORTS)/eco_new_pins.txt; \
	  test -s $(ECO_REPORTS)/eco_new_pins.txt || { echo "eco: routing attempt $$attempt failed, not on DRT-1231"; exit 1; }; \
	  cat $(ECO_REPORTS)/eco_new_pins.txt >> $(ECO_STRIP_FILE); \
	  echo "eco: routing attempt $$attempt stopped on pins without access point:"; cat $(ECO_REPORTS)/eco_new_pins.txt; \
	done; \
	test $$routed -eq 1 || { echo "eco: not routed after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1; }; \
	$(ECO_RUN) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/eco_pin_metal.tcl do-6_report do-gds || exit 1; \
	echo "eco: $$(( $$(date +%s) - start )) s at $(NUM_CORES) threads" >> $(ECO_REPORTS)/eco_summary.txt
	test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds
	cat $(ECO_REPORTS)/eco_summary.txt

# the ECO's routing check on its result with one trunk net's wire removed: it must fail on that net
eco-check-bad: | $(ECO_RESULTS)/6_final.odb
	if ECO_CHECK_ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/eco_check_bad.tcl > $(ECO_REPORTS)/eco_check_bad.log 2>&1; then \
	  cat $(ECO_REPORTS)/eco_check_bad.log; echo "eco-check-bad: the check passed a trunk net without wire"; exit 1; \
	fi
	grep "eco check bad: wire of" $(ECO_REPORTS)/eco_check_bad.log
	grep "FLW-7301" $(ECO_REPORTS)/eco_check_bad.log
	@echo "eco-check-bad: the check failed the trunk net without wire, as it must"

# sign-off: the flow to the GDS from whatever is missing, then the sign-off run beside the project's
# own checks on the routed database (build/own-checks.log). Every part runs even if one before it
# fails, and the target fails if any part failed.
SIGNOFF_ARGS ?=
.PHONY: gds-repeat gds-repeat-bad lef-unchanged lef-unchanged-bad
.PHONY: signoff own-checks eco-checks eco-final-netlist eco-picture spare-picture
OWN_CHECKS_LOG = build/own-checks-$(LEVEL).log
signoff:
	$(MAKE) --no-print-directory flow
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	echo "own-checks log:"; cat $(OWN_CHECKS_LOG); \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed, see above"; fi; \
	exit $$status

own-checks: | $(RESULTS)/6_final.odb
	status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory trunk-report trunk-report-bad TRUNK_NETLIST=$(RESULTS)/1_2_yosys.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final check-floorplan-spares-bad || status=1; \
	$(MAKE) --no-print-directory clock-current clock-current-bad || status=1; \
	$(MAKE) --no-print-directory scan-enable-check-routed scan-enable-check-routed-bad || status=1; \
	for check in $(LEVEL_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status -ne 0 ]; then echo "make own-checks: a part failed, see above"; fi; \
	exit $$status

# the project's own checks on the ECO database: scan shift and the four-state check on its netlist
# (the chains are release 1.0's, since the ECO changes no scan connection), the trunk report on its
# SPEF, the floorplan check, and the ECO's routing check on a bad copy
ECO_NETLIST = $(ECO_WORK)/final.v
eco-final-netlist: | $(ECO_RESULTS)/6_final.odb
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_VERILOG=$(ECO_NETLIST) $(OPENROAD) scripts/write_final.tcl

eco-checks: eco-final-netlist
	status=0; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST) GATESIM=$(ECO_WORK)/gatesim || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(ECO_NETLIST) GATESIM=$(ECO_WORK)/gatesim || status=1; \
	$(MAKE) --no-print-directory trunk-report WORK_HOME=$(ECO_WORK) VIEWS=$(VIEWS) TRUNK_ODB=$(ECO_RESULTS)/6_final.odb \
	  FINAL_ODB=$(ECO_RESULTS)/6_final.odb TRUNK_NETLIST=$(ECO_SYNTH_RESULTS)/1_2_yosys.v || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(ECO_RESULTS)/6_final.odb $(ECO_SYNTH_RESULTS)/1_synth.odb \
	  flow/config.mk || status=1; \
	$(MAKE) --no-print-directory eco-check-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-checks: a part failed, see above"; fi; \
	exit $$status

# the ECO database with the added cells highlighted: the whole block and the region around them
eco-picture: | $(ECO_RESULTS)/6_final.odb
	IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_CELLS=$(ECO_REPORTS)/eco_added_cells.txt IMAGE_PREFIX=$(ECO_WORK)/eco \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -gui scripts/eco_picture.tcl

# spare clusters of the routed database, with one cluster drawn large beside the die (SPARE_INSET
# names it, by default the band cluster nearest the die centre). A cell of a few micrometres is a
# speck at full-die scale, so every cluster gets a marker and the cells show in the inset.
SPARE_PICTURE ?= build/spare_picture.png
SPARE_GEOMETRY = build/spare_geometry.json
spare-picture: | $(RESULTS)/6_final.odb
	mkdir -p $(dir $(SPARE_GEOMETRY)) $(dir $(SPARE_PICTURE))
	openroad -python -no_init -threads 1 -exit scripts/spare_geometry.py $(RESULTS)/6_final.odb $(SPARE_GEOMETRY)
	$(PYTHON) scripts/spare_picture.py $(SPARE_GEOMETRY) $(SPARE_PICTURE) $(if $(SPARE_INSET),--inset $(SPARE_INSET))

# hand-off views
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(RESULTS)/6_final.gds
# placement estimates serve trials on a placed database only, so they get their own folder and no GDS
PARASITICS ?= rcx
ifeq ($(PARASITICS),rcx)
HANDOFF ?= $(WORK_HOME)/views_out
PARASITICS_NOTE = OpenRCX, $(foreach rc,$(RC_CORNERS),$(notdir $(RCX_RULES_$(rc))))
else ifeq ($(PARASITICS),placement)
HANDOFF ?= $(WORK_HOME)/views_trial
PARASITICS_NOTE = placement estimates, a trial that is not for hand-off
else
$(error PARASITICS must be rcx or placement, not $(PARASITICS))
endif

# The kit gives three RC corners. The platform's rcx_patterns.rules has one set, which is none of them.
RC_CORNERS = max nom min
RCX_RULES_max = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_nom = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_RULES_min = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SRAM_LIB = $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
SLOW_LIB = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
HANDOFF_LOGS = $(HANDOFF)/logs
KIT_VERILOG = --kit-verilog $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog \
	--sram-verilog $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

GDS_VIEW = $(HANDOFF)/honeyguide_rch.gds
LEF_VIEW = $(HANDOFF)/honeyguide_rch.lef
SPEF_VIEWS = $(foreach rc,$(RC_CORNERS),$(HANDOFF)/honeyguide_rch.$(rc).spef)
# cell corner, RC corner
CORNER_RC_ss_100C_1v60 = max
CORNER_RC_tt_025C_1v80 = nom
CORNER_RC_ff_n40C_1v95 = min
CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
PORT_PINS = $(HANDOFF_LOGS)/port_pins.txt
TRUNK_VIEW = $(HANDOFF)/trunk_report.txt
LEF_GDS_REPORT = $(HANDOFF)/lef_gds_check.txt
LIBERTY_REPORT = $(HANDOFF)/liberty_check.txt
NETLIST_VIEW = $(HANDOFF)/honeyguide_rch.v
POWER_NETLIST_VIEW = $(HANDOFF)/honeyguide_rch.pwr.v
LIB_VIEWS = $(HANDOFF)/honeyguide_rch__ss_100C_1v60.lib $(HANDOFF)/honeyguide_rch__tt_025C_1v80.lib \
	$(HANDOFF)/honeyguide_rch__ff_n40C_1v95.lib
SDC_VIEWS = $(HANDOFF)/honeyguide_rch.func.sdc $(HANDOFF)/honeyguide_rch.shift.sdc
CHECKED_VIEWS = $(LEF_VIEW) $(NETLIST_VIEW) $(POWER_NETLIST_VIEW) $(LIB_VIEWS) $(SDC_VIEWS)
ifeq ($(PARASITICS),rcx)
HANDOFF_VIEWS = $(GDS_VIEW) $(GDS_VIEW).sha256 $(CHECKED_VIEWS) $(SPEF_VIEWS) $(TRUNK_VIEW)
else
HANDOFF_VIEWS = $(CHECKED_VIEWS) $(SPEF_VIEWS) $(TRUNK_VIEW)
LEFT_OUT = --left-out "honeyguide_rch.gds, because a placed database has no GDS"
endif

# An openroad session into a log. On an error its outputs are removed and the end of the log is shown.
define openroad_view
$(1) $(OPENROAD) $(2) > $(3) 2>&1 || { tail -n 30 $(3); rm -f $(4); echo "$(notdir $(2)) failed, log in $(3)"; exit 1; }
for view in $(4); do test -s $$view || { echo "$$view is missing or empty after $(notdir $(2))"; exit 1; }; done
endef

view-gds: $(GDS_VIEW)
view-lef: $(LEF_VIEW)
view-spef: $(SPEF_VIEWS)
view-trunk: $(TRUNK_VIEW)
view-netlist: $(NETLIST_VIEW) $(POWER_NETLIST_VIEW)
view-sdc: $(SDC_VIEWS)
view-lib-slow: $(HANDOFF)/honeyguide_rch__ss_100C_1v60.lib
view-lib-typical: $(HANDOFF)/honeyguide_rch__tt_025C_1v80.lib
view-lib-fast: $(HANDOFF)/honeyguide_rch__ff_n40C_1v95.lib

# each corner in its own session with only its Liberty loaded, so that no arc is taken from another corner
view-lib:
	$(MAKE) --no-print-directory view-lib-slow
	$(MAKE) --no-print-directory view-lib-typical
	$(MAKE) --no-print-directory view-lib-fast

# Every check runs, and the MANIFEST records each one's result, so that a failed check stays on record
# beside the views. The target fails if any check failed.
HANDOFF_CHECKS = handoff-check check-liberty view-trunk-bad
CHECK_REPORTS = $(LIBERTY_REPORT)
ifeq ($(PARASITICS),rcx)
HANDOFF_CHECKS += check-lef-gds
HANDOFF_CHECKS += $(LEVEL_HANDOFF_CHECKS)
CHECK_REPORTS += $(LEF_GDS_REPORT)
endif

handoff: $(HANDOFF_VIEWS)
	rm -f $(HANDOFF)/checks.txt
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(HANDOFF_LOGS)/$$check.log 2>&1; then result=passed; \
	  else result=failed; status=1; fi; \
	  echo "$$check $$result, log $(HANDOFF_LOGS)/$$check.log" | tee -a $(HANDOFF)/checks.txt; \
	done; \
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF)/MANIFEST --database $(FINAL_ODB) \
	  --parasitics "$(PARASITICS_NOTE)" --checks $(HANDOFF)/checks.txt $(foreach report,$(CHECK_REPORTS),--report $(report)) \
	  $(LEFT_OUT) $(HANDOFF_VIEWS) || status=1; \
	exit $$status


$(SRAM_LIB):
	$(MAKE) --no-print-directory views

$(HANDOFF_LOGS):
	mkdir -p $@

$(GDS_VIEW): $(FINAL_GDS) | $(HANDOFF_LOGS)
	cp $< $@
	cmp $< $@ || { rm -f $@; exit 1; }
	cd $(HANDOFF) && sha256sum $(notdir $@) > $(notdir $@).sha256

$(GDS_VIEW).sha256: $(GDS_VIEW)
	cd $(HANDOFF) && sha256sum --check $(notdir $@)

# write_abstract_lef gives no antenna areas: the raw abstract and the cell pins on each port net go to the
# logs, scripts/handoff_lef.py adds the areas and trims the met5 obstruction, and a second session checks the
# finished LEF against the database
$(LEF_VIEW): $(FINAL_ODB) $(SRAM_LIB) scripts/handoff_lef.tcl scripts/handoff_lef.py | $(HANDOFF_LOGS)
	$(call openroad_view,HANDOFF_ODB=$(FINAL_ODB) HANDOFF_LEF=$(HANDOFF_LOGS)/abstract.lef HANDOFF_PORT_PINS=$(PORT_PINS) HANDOFF_ABSTRACT_TOP=$(ABSTRACT_TOP),\
	  scripts/handoff_lef.tcl,$(HANDOFF_LOGS)/lef.log,$(HANDOFF_LOGS)/abstract.lef $(PORT_PINS))
	$(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF_LOGS)/abstract.lef --port-pins $(PORT_PINS) \
	  --cell-lef $(CELL_LEFS) --out $@
	$(call openroad_view,HANDOFF_CHECK_ONLY=1 HANDOFF_ODB=$(FINAL_ODB) HANDOFF_LEF=$@,\
	  scripts/handoff_lef.tcl,$(HANDOFF_LOGS)/lef_check.log,$@)

$(PORT_PINS): $(LEF_VIEW)

$(HANDOFF)/honeyguide_rch.%.spef: $(FINAL_ODB) $(SRAM_LIB) scripts/handoff_spef.tcl | $(HANDOFF_LOGS)
	$(call openroad_view,HANDOFF_ODB=$(FINAL_ODB) HANDOFF_OUT=$@ HANDOFF_PARASITICS=$(PARASITICS) \
	  HANDOFF_RCX_RULES=$(RCX_RULES_$*) HANDOFF_CORNER_LIB=$(SLOW_LIB) HANDOFF_SRAM_LIB=$(SRAM_LIB) \
	  HANDOFF_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl,scripts/handoff_spef.tcl,$(HANDOFF_LOGS)/spef_$*.log,$@)

$(NETLIST_VIEW): $(FINAL_ODB) scripts/handoff_netlist.tcl | $(HANDOFF_LOGS)
	$(call openroad_view,HANDOFF_ODB=$(FINAL_ODB) HANDOFF_OUT=$@ HANDOFF_POWER_OUT=$(POWER_NETLIST_VIEW),\
	  scripts/handoff_netlist.tcl,$(HANDOFF_LOGS)/netlist.log,$@ $(POWER_NETLIST_VIEW))

$(POWER_NETLIST_VIEW): $(NETLIST_VIEW)

# each model from the SPEF of its RC corner
define liberty_view
$(HANDOFF)/honeyguide_rch__$(1).lib: $(KIT_LIBS)/sky130_fd_sc_hd__$(1).lib $(FINAL_ODB) \
    $(HANDOFF)/honeyguide_rch.$(CORNER_RC_$(1)).spef $(SRAM_LIB) \
    scripts/handoff_lib.tcl scripts/handoff_model.sdc constraints/func.sdc constraints/common.tcl | $(HANDOFF_LOGS)
	$$(call openroad_view,HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints HANDOFF_ODB=$(FINAL_ODB) \
	  HANDOFF_SPEF=$(HANDOFF)/honeyguide_rch.$(CORNER_RC_$(1)).spef \
	  HANDOFF_CORNER_LIB=$$< HANDOFF_SRAM_LIB=$(SRAM_LIB) HANDOFF_LIBRARY=honeyguide_rch__$(1) HANDOFF_OUT=$$@,\
	  scripts/handoff_lib.tcl,$(HANDOFF_LOGS)/lib_$(1).log,$$@)
endef
$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(eval $(call liberty_view,$(corner))))

$(HANDOFF)/honeyguide_rch.%.sdc: constraints/%.sdc constraints/func.sdc constraints/common.tcl $(FINAL_ODB) \
    $(SPEF_VIEWS) $(SRAM_LIB) scripts/handoff_sdc.tcl | $(HANDOFF_LOGS)
	$(call openroad_view,HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SPEFS="$(SPEF_VIEWS)" \
	  HANDOFF_MODE_SDC=$< HANDOFF_CORNER_LIBS="$(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB)" HANDOFF_SRAM_LIB=$(SRAM_LIB) \
	  HANDOFF_OUT=$@,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*.log,$@)

handoff-check: $(CHECKED_VIEWS)
	$(PYTHON) scripts/check_handoff.py --lef $(LEF_VIEW) --netlist $(NETLIST_VIEW) --power-netlist $(POWER_NETLIST_VIEW) \
	  --liberty $(LIB_VIEWS) --sdc $(SDC_VIEWS) --cell-libs $(SLOW_LIB) $(SRAM_LIB) $(KIT_VERILOG) --logs $(HANDOFF_LOGS)

# A check on a bad copy must fail, and for the reason given. The copy must differ from the view.
define expect_failure
cmp -s $(1) $(2) && { echo "handoff-check-bad: $(2) was not changed"; exit 1; } || true
if $(3) > $(2).log 2>&1; then cat $(2).log; echo "handoff-check-bad: $(notdir $(2)) passed"; exit 1; fi
grep -F "$(4)" $(2).log
endef

BAD = $(HANDOFF)/bad
CHECK_ONE = $(PYTHON) scripts/check_handoff.py --power-netlist $(POWER_NETLIST_VIEW) \
	--cell-libs $(SLOW_LIB) $(SRAM_LIB) $(KIT_VERILOG) --logs $(BAD)

# hsel left out of the LEF and of the slow Liberty, a wire named as an instance in the netlist, a port that does not
# exist in the SDC, a VDD strap left out of the LEF
handoff-check-bad: $(CHECKED_VIEWS)
	mkdir -p $(BAD)
	sed '/^  PIN hsel$$/,/^  END hsel$$/d' $(LEF_VIEW) > $(BAD)/no_hsel.lef
	$(call expect_failure,$(LEF_VIEW),$(BAD)/no_hsel.lef,$(CHECK_ONE) --lef $(BAD)/no_hsel.lef --netlist $(NETLIST_VIEW) \
	  --liberty $(firstword $(LIB_VIEWS)) --sdc $(firstword $(SDC_VIEWS)),FAIL: no_hsel.lef: port hsel is missing)
	sed '/^    pin("hsel") {$$/,/^    }$$/d' $(firstword $(LIB_VIEWS)) > $(BAD)/no_hsel.lib
	$(call expect_failure,$(firstword $(LIB_VIEWS)),$(BAD)/no_hsel.lib,$(CHECK_ONE) --lef $(LEF_VIEW) --netlist $(NETLIST_VIEW) \
	  --liberty $(BAD)/no_hsel.lib --sdc $(firstword $(SDC_VIEWS)),FAIL: no_hsel.lib: port hsel is missing)
	awk 'NR == FNR { if (name == "" && $$1 ~ /^sky130_fd_sc_hd__/) name = $$2; next } { print } \
	  /^ wire / && !done { print " wire " name ";"; done = 1 }' $(NETLIST_VIEW) $(NETLIST_VIEW) > $(BAD)/name_clash.v
	$(call expect_failure,$(NETLIST_VIEW),$(BAD)/name_clash.v,$(CHECK_ONE) --lef $(LEF_VIEW) --netlist $(BAD)/name_clash.v \
	  --liberty $(firstword $(LIB_VIEWS)) --sdc $(firstword $(SDC_VIEWS)),because a signal with the same name was already created)
	{ cat $(firstword $(SDC_VIEWS)); echo 'set_input_delay 1.0 -clock clk_dsp [get_ports no_such_port]'; } > $(BAD)/no_such_port.sdc
	$(call expect_failure,$(firstword $(SDC_VIEWS)),$(BAD)/no_such_port.sdc,$(CHECK_ONE) --lef $(LEF_VIEW) --netlist $(NETLIST_VIEW) \
	  --liberty $(firstword $(LIB_VIEWS)) --sdc $(BAD)/no_such_port.sdc,port 'no_such_port' not found)
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *RECT / && !done { done = 1; next } { print }' $(LEF_VIEW) > $(BAD)/no_strap.lef
	$(call expect_failure,$(LEF_VIEW),$(BAD)/no_strap.lef,HANDOFF_CHECK_ONLY=1 HANDOFF_ODB=$(FINAL_ODB) \
	  HANDOFF_LEF=$(BAD)/no_strap.lef $(OPENROAD) scripts/handoff_lef.tcl,FAIL: supply VDD)
	@echo "handoff-check-bad: the checks failed all five bad copies, as they must"

# the trunk report of the hand-off: the flow's target on the views' database and SPEFs, kept whatever its verdict
# (1 is a missed target). A corner without its verdict line stops the target, and with it make handoff.
# The local gate count comes from HANDOFF_NETLIST, the synthesized netlist of the database's build.
HANDOFF_NETLIST ?= $(RESULTS)/1_2_yosys.v
$(TRUNK_VIEW): $(FINAL_ODB) $(SPEF_VIEWS) $(HANDOFF_NETLIST) scripts/trunk_report.tcl constraints/func.sdc constraints/shift.sdc | $(HANDOFF_LOGS)
	rm -f $@
	$(MAKE) --no-print-directory trunk-view TRUNK_VIEW_WORK=$(HANDOFF_LOGS)/trunk TRUNK_VIEW_NETLIST=$(HANDOFF_NETLIST) \
	  TRUNK_VIEW_OUT=$@

trunk-view:
	rm -f $(TRUNK_VIEW_OUT)
	$(MAKE) --no-print-directory trunk-report WORK_HOME=$(TRUNK_VIEW_WORK) TRUNK_ODB=$(FINAL_ODB) \
	  TRUNK_NETLIST=$(TRUNK_VIEW_NETLIST) SPEF_SLOW=$(HANDOFF)/honeyguide_rch.max.spef \
	  SPEF_TYPICAL=$(HANDOFF)/honeyguide_rch.nom.spef SPEF_FAST=$(HANDOFF)/honeyguide_rch.min.spef \
	  VIEWS=$(VIEWS) > $(TRUNK_VIEW_WORK).log 2>&1 || true
	for corner in slow typical fast; do \
	  test $$(grep -c -E "^trunk_report: corner $$corner verdict (PASS|FAIL)" $(TRUNK_VIEW_WORK)/trunk_report.txt) -eq 2 || \
	    { tail -n 20 $(TRUNK_VIEW_WORK).log; echo "view-trunk: no verdict at $$corner in each mode"; exit 1; }; \
	done
	cp $(TRUNK_VIEW_WORK)/trunk_report.txt $(TRUNK_VIEW_OUT)

# the hand-off trunk view with the synthesized netlist missing: the view must not be written, and the
# target must fail on the slow corner's missing verdict
view-trunk-bad: $(FINAL_ODB) $(SPEF_VIEWS)
	mkdir -p $(BAD)
	rm -rf $(BAD)/trunk $(BAD)/trunk.log $(BAD)/trunk_view_bad.log
	if $(MAKE) --no-print-directory trunk-view TRUNK_VIEW_WORK=$(BAD)/trunk TRUNK_VIEW_NETLIST=$(BAD)/missing_netlist.v \
	  TRUNK_VIEW_OUT=$(BAD)/trunk_report.txt > $(BAD)/trunk_view_bad.log 2>&1; then \
	  cat $(BAD)/trunk_view_bad.log; echo "view-trunk-bad: the view was written without a netlist"; exit 1; fi
	grep -q "view-trunk: no verdict at slow" $(BAD)/trunk_view_bad.log
	grep -q "trunk_report: ERROR: synthesized netlist $(BAD)/missing_netlist.v is missing" $(BAD)/trunk/trunk_report.txt
	test ! -e $(BAD)/trunk_report.txt
	@echo "view-trunk-bad: the view failed without its netlist, as it must"

# the LEF against the GDS: pin shapes, labels and metal, supply pins, obstructions per layer, antenna areas
check-lef-gds: $(LEF_VIEW) $(GDS_VIEW) $(PORT_PINS)
	$(PYTHON_EXE) scripts/check_lef_gds.py --lef $(LEF_VIEW) --gds $(GDS_VIEW) --port-pins $(PORT_PINS) \
	  > $(LEF_GDS_REPORT) 2>&1; status=$$?; cat $(LEF_GDS_REPORT); exit $$status

# hsel moved by one met2 track, met4 obstruction cut at the middle of the block, ANTENNAGATEAREA of hsel
# removed, hsel's wire cut off at its pin metal; each must fail for its own reason, which the good LEF does not give
check-lef-gds-bad: $(LEF_VIEW) $(GDS_VIEW) $(PORT_PINS)
	mkdir -p $(BAD)
	awk '/^  PIN hsel$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.46; $$4 += 0.46; print "        " $$0; done = 1; next } \
	  /^  END hsel$$/ { pin = 0 } { print }' $(LEF_VIEW) > $(BAD)/moved_hsel.lef
	$(call expect_failure,$(LEF_VIEW),$(BAD)/moved_hsel.lef,$(PYTHON_EXE) scripts/check_lef_gds.py \
	  --lef $(BAD)/moved_hsel.lef --gds $(GDS_VIEW) --port-pins $(PORT_PINS),FAIL: PIN hsel: met2)
	awk '/^  OBS$$/ { obs = 1 } obs && /LAYER met4/ { layer = 1; print; next } \
	  layer && /^ *RECT / { $$5 = 860; print "     " $$0; layer = 0; next } { print }' $(LEF_VIEW) > $(BAD)/short_obs.lef
	$(call expect_failure,$(LEF_VIEW),$(BAD)/short_obs.lef,$(PYTHON_EXE) scripts/check_lef_gds.py \
	  --lef $(BAD)/short_obs.lef --gds $(GDS_VIEW) --port-pins $(PORT_PINS),FAIL: met4:)
	awk '/^  PIN hsel$$/ { pin = 1 } pin && /ANTENNAGATEAREA/ { pin = 0; next } { print }' $(LEF_VIEW) > $(BAD)/no_antenna.lef
	$(call expect_failure,$(LEF_VIEW),$(BAD)/no_antenna.lef,$(PYTHON_EXE) scripts/check_lef_gds.py \
	  --lef $(BAD)/no_antenna.lef --gds $(GDS_VIEW) --port-pins $(PORT_PINS),FAIL: PIN hsel: input without ANTENNAGATEAREA)
	$(PYTHON_EXE) scripts/bad_pin_gds.py --gds $(GDS_VIEW) --pin hsel --layer 69 --out $(BAD)/loose_hsel.gds
	$(call expect_failure,$(GDS_VIEW),$(BAD)/loose_hsel.gds,$(PYTHON_EXE) scripts/check_lef_gds.py \
	  --lef $(LEF_VIEW) --gds $(BAD)/loose_hsel.gds --port-pins $(PORT_PINS),FAIL: PIN hsel: the drawn met2)
	@echo "check-lef-gds-bad: the check failed all four bad copies, as it must"

# The GDS of this build against the SHA-256 in a release's MANIFEST, for a rebuild at that release's
# commit and thread count
ifeq ($(LEVEL),honeyguide_rch)
GDS_MANIFEST ?= release/1.2/MANIFEST
else
GDS_MANIFEST ?= release/2.0/MANIFEST
endif
gds-repeat: | $(FINAL_GDS)
	@expected=$$(awk '$$1 == "honeyguide_rch.gds" { print $$3 }' $(GDS_MANIFEST)); \
	test -n "$$expected" || { echo "gds-repeat: FAIL: no GDS line in $(GDS_MANIFEST)"; exit 1; }; \
	built=$$(sha256sum $(FINAL_GDS) | cut -d' ' -f1); \
	if [ "$$built" = "$$expected" ]; then echo "gds-repeat: $(FINAL_GDS) has the SHA-256 of $(GDS_MANIFEST), $$built"; \
	else echo "gds-repeat: FAIL: $(FINAL_GDS) has $$built, $(GDS_MANIFEST) gives $$expected"; exit 1; fi

# release 1.1's MANIFEST names another GDS: the comparison must fail on it
gds-repeat-bad: | $(FINAL_GDS)
	if $(MAKE) --no-print-directory gds-repeat GDS_MANIFEST=release/1.1/MANIFEST > $(WORK_HOME)/gds_repeat_bad.log 2>&1; then \
	  cat $(WORK_HOME)/gds_repeat_bad.log; echo "gds-repeat-bad: the comparison passed another release's GDS"; exit 1; fi
	grep "gds-repeat: FAIL: .* gives 2f5bd636" $(WORK_HOME)/gds_repeat_bad.log
	@echo "gds-repeat-bad: the comparison failed on release 1.1's GDS, as it must"

# The abstract of this release against the one that the node top holds (release 1.2's, equal to
# release 1.1's and 1.0's but for antenna areas): pins, pin order, outline, met5 straps and
# obstructions must not change. The antenna
# areas of the pins (ANTENNAGATEAREA, ANTENNADIFFAREA) follow the cells behind each pin, which a new
# implementation changes, so they are left out of the comparison and counted in its log: the node top
# takes them again with the LEF.
LEF_RELEASED = release/1.2/honeyguide_rch.lef
LEF_COMPARE = (grep -v '^ *ANTENNA' $(LEF_RELEASED) > $(2).released && grep -v '^ *ANTENNA' $(1) > $(2).built && \
	if diff -u $(2).released $(2).built > $(2); then \
	  echo "lef-unchanged: $(1) equals $(LEF_RELEASED) but for the antenna areas"; \
	  grep '^ *ANTENNA' $(LEF_RELEASED) > $(2).antenna_released; grep '^ *ANTENNA' $(1) > $(2).antenna_built; \
	  echo "lef-unchanged: $$(diff $(2).antenna_released $(2).antenna_built | grep -c '^>') antenna lines of the pins differ"; \
	else head -n 40 $(2); echo "lef-unchanged: FAIL: $(1) differs from $(LEF_RELEASED), see $(2)"; exit 1; fi)
lef-unchanged: $(LEF_VIEW)
	@$(call LEF_COMPARE,$(LEF_VIEW),$(HANDOFF_LOGS)/lef_unchanged.diff)

# hsel moved by one met2 track in a copy of the built LEF: the comparison must fail on it
lef-unchanged-bad: $(LEF_VIEW)
	mkdir -p $(BAD)
	awk '/^  PIN hsel$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.46; $$4 += 0.46; print "        " $$0; done = 1; next } \
	  /^  END hsel$$/ { pin = 0 } { print }' $(LEF_VIEW) > $(BAD)/moved_hsel_abstract.lef
	$(call expect_failure,$(LEF_VIEW),$(BAD)/moved_hsel_abstract.lef,$(call LEF_COMPARE,$(BAD)/moved_hsel_abstract.lef,$(BAD)/moved_hsel_abstract.diff),lef-unchanged: FAIL)
	grep -q "hsel" $(BAD)/moved_hsel_abstract.diff
	@echo "lef-unchanged-bad: the comparison failed the moved hsel, as it must"

# The models in a top of two instances with the port budgets, against the flat netlist with the SPEF of each
# corner. The tolerance covers the interpolation of the output-load tables.
LIBERTY_TOLERANCE = 0.010
LIBERTY_CHECK = $(PYTHON) scripts/check_liberty.py --netlist $(NETLIST_VIEW) --sram-lib $(SRAM_LIB) \
	--tolerance $(LIBERTY_TOLERANCE) --jobs $(NUM_CORES)
LIBERTY_CORNERS = --corner slow $(SLOW_LIB) $(HANDOFF)/honeyguide_rch.max.spef $(HANDOFF)/honeyguide_rch__ss_100C_1v60.lib \
	--corner typical $(TYPICAL_LIB) $(HANDOFF)/honeyguide_rch.nom.spef $(HANDOFF)/honeyguide_rch__tt_025C_1v80.lib \
	--corner fast $(FAST_LIB) $(HANDOFF)/honeyguide_rch.min.spef $(HANDOFF)/honeyguide_rch__ff_n40C_1v95.lib

check-liberty: $(LIB_VIEWS) $(NETLIST_VIEW) $(SPEF_VIEWS) scripts/check_liberty.py scripts/liberty_check.tcl
	$(LIBERTY_CHECK) $(LIBERTY_CORNERS) --work $(HANDOFF_LOGS)/liberty_check --report $(LIBERTY_REPORT)

# the slow model with the setup of hsel 0.1 ns longer, checked at the slow corner alone
check-liberty-bad: $(LIB_VIEWS) $(NETLIST_VIEW) $(SPEF_VIEWS)
	mkdir -p $(BAD)
	awk '/^    pin\("hsel"\) \{$$/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\(/ && !done { match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	  sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value + 0.1) "\""); done = 1 } { print }' \
	  $(HANDOFF)/honeyguide_rch__ss_100C_1v60.lib > $(BAD)/hsel_setup.lib
	$(call expect_failure,$(HANDOFF)/honeyguide_rch__ss_100C_1v60.lib,$(BAD)/hsel_setup.lib,$(LIBERTY_CHECK) \
	  --corner slow $(SLOW_LIB) $(HANDOFF)/honeyguide_rch.max.spef $(BAD)/hsel_setup.lib --work $(BAD)/liberty_check \
	  --report $(BAD)/liberty_check.txt,check_liberty: FAIL)
	grep -E "^  hsel +setup .*FAIL$$" $(BAD)/liberty_check.txt
	@echo "check-liberty-bad: the check failed on the changed arc, as it must"

# clock trunk report, one openroad session per corner, judged at the slow corner. Each cell corner reads
# the extraction of the RC corner that the sign-off times it with: max RC at slow, nominal at typical, min
# RC at fast. By default these are the hand-off's SPEF views of FINAL_ODB, extracted here if missing; the
# flow's own SPEF (the platform's single RC set) gives no verdict.
TRUNK_ODB ?= $(RESULTS)/6_final.odb
TRUNK_PARASITICS ?= extracted
SPEF_SLOW ?= $(HANDOFF)/honeyguide_rch.max.spef
SPEF_TYPICAL ?= $(HANDOFF)/honeyguide_rch.nom.spef
SPEF_FAST ?= $(HANDOFF)/honeyguide_rch.min.spef
ifeq ($(TRUNK_PARASITICS),extracted)
TRUNK_INPUTS = $(SPEF_SLOW) $(SPEF_TYPICAL) $(SPEF_FAST)
endif
TRUNK_LIB_slow = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TRUNK_LIB_typical = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
TRUNK_LIB_fast = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
# the SRAM's only view, the typical one, at every corner
TRUNK_SRAM_LIB = $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
# local gates: every sdlclkp of the synthesized netlist but the four regional ones. The caller names the
# netlist (TRUNK_NETLIST); without it no corner gives a verdict.
# the caller names the mode's SDC (TRUNK_SDC) ahead of TRUNK_RUN
TRUNK_RUN = HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints TRUNK_JUDGED=slow \
	TRUNK_NETLIST=$(TRUNK_NETLIST) \
	TRUNK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(OPENROAD) scripts/trunk_report.tcl

# each corner in the functional mode, then in the shift mode (its own SDC, so the regional and local
# enables are timed against their gates' clocks at the shift period as well); a mode's report is
# judged at the slow corner like the other
trunk-report: $(TRUNK_INPUTS)
	mkdir -p $(WORK_HOME)
	rm -f $(WORK_HOME)/trunk_report*
	@status=0; \
	for mode in func shift; do \
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) lib=$(TRUNK_LIB_slow) spef=$(SPEF_SLOW) rc=max ;; \
	    typical) lib=$(TRUNK_LIB_typical) spef=$(SPEF_TYPICAL) rc=nom ;; \
	    fast) lib=$(TRUNK_LIB_fast) spef=$(SPEF_FAST) rc=min ;; \
	  esac; \
	  name=$$corner; test $$mode = func || name=$${corner}_$$mode; \
	  echo "mode $$mode" > $(WORK_HOME)/trunk_report_$$name.txt; \
	  TRUNK_CORNER=$$corner TRUNK_ODB=$(TRUNK_ODB) TRUNK_PARASITICS=$(TRUNK_PARASITICS) TRUNK_SPEF=$$spef \
	  TRUNK_RC_CORNER=$$rc TRUNK_SDC=constraints/$$mode.sdc \
	    TRUNK_LIBS="$$lib $(TRUNK_SRAM_LIB)" TRUNK_OUT=$(WORK_HOME)/trunk_report_$$name.body \
	    $(TRUNK_RUN) > $(WORK_HOME)/trunk_report_$$name.log 2>&1 || status=1; \
	  cat $(WORK_HOME)/trunk_report_$$name.body >> $(WORK_HOME)/trunk_report_$$name.txt 2>/dev/null; \
	  if ! grep -q -E "^trunk_report: corner $$corner verdict (PASS|FAIL)" $(WORK_HOME)/trunk_report_$$name.body 2>/dev/null; then \
	    echo "trunk_report: corner $$corner gave no verdict, see $(WORK_HOME)/trunk_report_$$name.log" \
	      >> $(WORK_HOME)/trunk_report_$$name.txt; \
	    status=1; \
	  fi; \
	  cat $(WORK_HOME)/trunk_report_$$name.txt >> $(WORK_HOME)/trunk_report.txt; \
	  echo >> $(WORK_HOME)/trunk_report.txt; \
	done; \
	done; \
	cat $(WORK_HOME)/trunk_report.txt; \
	exit $$status

# scan_en on the routed database, with the extraction that the sign-off times each corner with (max RC
# at slow, min RC at fast) and the clocks propagated through the tree
SCAN_ENABLE_ROUTED = CHECK_ODB=$(FINAL_ODB) CHECK_SLEW=0.75 CHECK_WORK=$(WORK_HOME) \
	HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints
.PHONY: scan-enable-check-routed scan-enable-check-routed-bad
scan-enable-check-routed: $(SPEF_SLOW) $(SPEF_FAST)
	mkdir -p $(WORK_HOME)
	$(SCAN_ENABLE_ROUTED) CHECK_SPEF=$(SPEF_SLOW) CHECK_CORNER=slow CHECK_LIBS="$(CHECK_LIBS)" \
	  $(OPENROAD) scripts/scan_enable_check.tcl
	$(SCAN_ENABLE_ROUTED) CHECK_SPEF=$(SPEF_FAST) CHECK_CORNER=fast CHECK_LIBS="$(FAST_CHECK_LIBS)" \
	  $(OPENROAD) scripts/scan_enable_check.tcl

# every buffer of the routed tree down to buf_1, on the same extraction: the check must fail on slew
scan-enable-check-routed-bad: $(SPEF_SLOW)
	mkdir -p $(WORK_HOME)
	if $(SCAN_ENABLE_ROUTED) CHECK_SPEF=$(SPEF_SLOW) CHECK_WEAKEN=1 CHECK_CORNER=slow CHECK_LIBS="$(CHECK_LIBS)" \
	    $(OPENROAD) scripts/scan_enable_check.tcl > $(WORK_HOME)/bad_scan_enable_routed.log 2>&1; then \
	  cat $(WORK_HOME)/bad_scan_enable_routed.log; \
	  echo "scan-enable-check-routed-bad: the check passed a tree of buf_1"; exit 1; \
	fi
	grep "tree buffers swapped to buf_1" $(WORK_HOME)/bad_scan_enable_routed.log
	grep "FAIL: .* pins over the slew limit" $(WORK_HOME)/bad_scan_enable_routed.log
	@if grep "FAIL: " $(WORK_HOME)/bad_scan_enable_routed.log | grep -v -e "FAIL: setup slack" -e "pins over the slew limit"; then \
	  echo "scan-enable-check-routed-bad: the check failed for another reason than the weak tree"; exit 1; \
	fi
	@echo "scan-enable-check-routed-bad: the check failed the tree of buf_1, as it must"

# clk_dsp current density against the technology LEF's limits, at the fast corner (fast Liberty, 1.95 V)
# on the max-RC extraction of FINAL_ODB, which gives more current than the min-RC one
CURRENT_SPEF ?= $(HANDOFF)/honeyguide_rch.max.spef
CURRENT_RUN = HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints CURRENT_SDC=constraints/func.sdc \
	CURRENT_TLEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef CURRENT_VOLTS=1.95 \
	CURRENT_LIBS="$(FAST_LIB) $(SRAM_LIB)" CURRENT_SPEF=$(CURRENT_SPEF) $(OPENROAD) scripts/clock_current_density.tcl

clock-current: $(CURRENT_SPEF)
	mkdir -p $(WORK_HOME)
	@status=0; \
	CURRENT_ODB=$(FINAL_ODB) $(CURRENT_RUN) > $(WORK_HOME)/clock_current.log 2>&1 || status=$$?; \
	sed -n '/^clock current density: /,$$p' $(WORK_HOME)/clock_current.log; \
	grep -q "^clock current density: PASS" $(WORK_HOME)/clock_current.log || status=1; \
	exit $$status

# a copy of FINAL_ODB with the tree's met1 and met2 a quarter as wide: the check must fail, clk_dsp_trunk_0 over
clock-current-bad: $(CURRENT_SPEF)
	mkdir -p $(WORK_HOME)
	CURRENT_IN=$(FINAL_ODB) CURRENT_BAD=$(WORK_HOME)/clock_current_bad.odb $(OPENROAD) scripts/current_density_bad.tcl \
	  > $(WORK_HOME)/clock_current_bad.log 2>&1 || \
	  { cat $(WORK_HOME)/clock_current_bad.log; echo "clock-current-bad: no bad copy"; exit 1; }
	@status=0; \
	CURRENT_ODB=$(WORK_HOME)/clock_current_bad.odb $(CURRENT_RUN) >> $(WORK_HOME)/clock_current_bad.log 2>&1 || status=$$?; \
	grep -E "^(worst|clock current density)" $(WORK_HOME)/clock_current_bad.log; \
	if [ $$status -ne 1 ]; then echo "clock-current-bad: the check exited $$status, not 1 for a limit exceeded"; exit 1; fi; \
	grep -q -E "^clock current density: FAIL, " $(WORK_HOME)/clock_current_bad.log || \
	  { echo "clock-current-bad: the check did not fail"; exit 1; }; \
	awk '/^trunk and root nets/ { table = 1 } table && $$1 == "clk_dsp_trunk_0" && $$2 == "wire" && $$3 == "ac" && $$NF > 1 { over = 1 } \
	  END { exit !over }' $(WORK_HOME)/clock_current_bad.log || \
	  { echo "clock-current-bad: clk_dsp_trunk_0 is not over the rms limit"; exit 1; }; \
	echo "clock-current-bad: failed, with clk_dsp_trunk_0 over the rms limit, as it must"

# The latest sink under each second-level node and local gate drive of the clk_dsp trees, on the tree's
# placement estimates (the database of the tree stage, as the balance saw it) and on FINAL_ODB's max-RC
# extraction, both at the slow corner, and the gap between them (scripts/clock_nodes.tcl, joined by
# scripts/clock_nodes_gap.py into $(CLOCK_NODES_WORK)/gap.txt)
CLOCK_NODES_ESTIMATE_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_NODES_WORK = $(WORK_HOME)/clock_nodes
CLOCK_NODES_RUN = CLOCK_NODES_LIBS="$(SLOW_LIB) $(SRAM_LIB)" HONEYGUIDE_CONSTRAINTS=$(CURDIR)/constraints \
	$(OPENROAD) scripts/clock_nodes.tcl
clock-nodes-gap: $(HANDOFF)/honeyguide_rch.max.spef scripts/clock_nodes.tcl scripts/clock_nodes_gap.py
	mkdir -p $(CLOCK_NODES_WORK)
	CLOCK_NODES_ODB=$(CLOCK_NODES_ESTIMATE_ODB) CLOCK_NODES_PARASITICS=estimate CLOCK_NODES_OUT=$(CLOCK_NODES_WORK)/estimate.txt \
	  $(CLOCK_NODES_RUN) > $(CLOCK_NODES_WORK)/estimate.log 2>&1 || { tail -n 20 $(CLOCK_NODES_WORK)/estimate.log; exit 1; }
	CLOCK_NODES_ODB=$(FINAL_ODB) CLOCK_NODES_PARASITICS=extracted CLOCK_NODES_SPEF=$(HANDOFF)/honeyguide_rch.max.spef \
	  CLOCK_NODES_OUT=$(CLOCK_NODES_WORK)/max.txt \
	  $(CLOCK_NODES_RUN) > $(CLOCK_NODES_WORK)/max.log 2>&1 || { tail -n 20 $(CLOCK_NODES_WORK)/max.log; exit 1; }
	$(PYTHON) scripts/clock_nodes_gap.py --estimate $(CLOCK_NODES_WORK)/estimate.txt --extracted $(CLOCK_NODES_WORK)/max.txt \
	  > $(CLOCK_NODES_WORK)/gap.txt
	tail -n 8 $(CLOCK_NODES_WORK)/gap.txt

# Each fault must fail its own target line at the slow corner, with exit 1 (a missed target), not 2
# (a run that could not measure). The copies are timed on placement estimates, since their changed
# nets have no extracted parasitics. The shift mode's SDC with clk_dsp at 3 ns must fail the enable
# setup. Then a SPEF of one net must be refused with exit 2.
TRUNK_FAULTS = delay:gate+arrival+spread bypass:flops+behind+a+gate gate:clock+gates+on+clk_dsp local:local+gates+off+their+region

trunk-report-bad:
	mkdir -p $(WORK_HOME)
	rm -f $(WORK_HOME)/trunk_bad*
	@for entry in $(TRUNK_FAULTS); do \
	  fault=$${entry%%:*}; line=$$(echo $${entry#*:} | tr + ' '); \
	  TRUNK_FAULT=$$fault TRUNK_IN=$(TRUNK_ODB) TRUNK_BAD=$(WORK_HOME)/trunk_bad_$$fault.odb \
	    $(OPENROAD) scripts/trunk_bad.tcl > $(WORK_HOME)/trunk_bad_$$fault.log 2>&1 || \
	    { cat $(WORK_HOME)/trunk_bad_$$fault.log; echo "trunk-report-bad: no $$fault copy"; exit 1; }; \
	  status=0; \
	  TRUNK_CORNER=slow TRUNK_ODB=$(WORK_HOME)/trunk_bad_$$fault.odb TRUNK_PARASITICS=estimate \
	    TRUNK_LIBS="$(TRUNK_LIB_slow) $(TRUNK_SRAM_LIB)" \
	    TRUNK_SDC=constraints/func.sdc TRUNK_OUT=$(WORK_HOME)/trunk_bad_$$fault.txt $(TRUNK_RUN) >> $(WORK_HOME)/trunk_bad_$$fault.log 2>&1 || status=$$?; \
	  grep -E "^slow +" $(WORK_HOME)/trunk_bad_$$fault.txt; \
	  if [ $$status -ne 1 ]; then \
	    cat $(WORK_HOME)/trunk_bad_$$fault.txt; \
	    echo "trunk-report-bad: $$fault: the report exited $$status, not 1 for a missed target"; exit 1; \
	  fi; \
	  grep -q -E "^slow +$$line .* FAIL$$" $(WORK_HOME)/trunk_bad_$$fault.txt || \
	    { echo "trunk-report-bad: $$fault: the report did not fail on $$line"; exit 1; }; \
	  echo "trunk-report-bad: $$fault: failed on $$line, as it must"; \
	done
	sed 's/-period 40.0 \[get_ports clk_dsp\]/-period 3.0 [get_ports clk_dsp]/' constraints/shift.sdc \
	  > $(WORK_HOME)/trunk_bad_shift.sdc
	! cmp -s constraints/shift.sdc $(WORK_HOME)/trunk_bad_shift.sdc
	cp constraints/common.tcl $(WORK_HOME)/common.tcl
	@status=0; \
	TRUNK_CORNER=slow TRUNK_ODB=$(TRUNK_ODB) TRUNK_PARASITICS=estimate TRUNK_SDC=$(WORK_HOME)/trunk_bad_shift.sdc \
	  TRUNK_LIBS="$(TRUNK_LIB_slow) $(TRUNK_SRAM_LIB)" \
	  TRUNK_OUT=$(WORK_HOME)/trunk_bad_shift.txt $(TRUNK_RUN) > $(WORK_HOME)/trunk_bad_shift.log 2>&1 || status=$$?; \
	grep -E "^slow +(enable setup|local gate enable)" $(WORK_HOME)/trunk_bad_shift.txt; \
	if [ $$status -ne 1 ]; then \
	  echo "trunk-report-bad: shift at 3 ns: the report exited $$status, not 1 for a missed target"; exit 1; \
	fi; \
	grep -q -E "^slow +enable setup slack at gates .* FAIL$$" $(WORK_HOME)/trunk_bad_shift.txt || \
	  { echo "trunk-report-bad: shift at 3 ns: the report did not fail on the regional enables"; exit 1; }; \
	echo "trunk-report-bad: shift mode with clk_dsp at 3 ns: failed on the enable setup, as it must"
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "honeyguide_rch"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "none"\n*VERSION "0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*D_NET clk_dsp 0.01\n*CONN\n*P clk_dsp I\n*CAP\n1 clk_dsp 0.01\n*END\n' \
	  > $(WORK_HOME)/trunk_bad_one_net.spef
	@status=0; \
	TRUNK_CORNER=slow TRUNK_ODB=$(TRUNK_ODB) TRUNK_PARASITICS=extracted TRUNK_SPEF=$(WORK_HOME)/trunk_bad_one_net.spef \
	  TRUNK_RC_CORNER=max \
	  TRUNK_LIBS="$(TRUNK_LIB_slow) $(TRUNK_SRAM_LIB)" \
	  TRUNK_SDC=constraints/func.sdc TRUNK_OUT=$(WORK_HOME)/trunk_bad_spef.txt $(TRUNK_RUN) > $(WORK_HOME)/trunk_bad_spef.log 2>&1 || status=$$?; \
	cat $(WORK_HOME)/trunk_bad_spef.txt; \
	if [ $$status -ne 2 ]; then \
	  echo "trunk-report-bad: one-net SPEF: the report exited $$status, not 2 for parasitics it cannot use"; exit 1; \
	fi; \
	grep -q -E "^trunk_report: ERROR: SPEF leaves [0-9]+ clk_dsp nets unannotated" $(WORK_HOME)/trunk_bad_spef.txt || \
	  { echo "trunk-report-bad: one-net SPEF: no unannotated-net error"; exit 1; }; \
	echo "trunk-report-bad: one-net SPEF: refused for unannotated clock nets, as it must"
