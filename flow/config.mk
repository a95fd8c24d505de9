export DESIGN_NAME = honeyguide_rch
export PLATFORM = sky130hd
export NUM_CORES = 8

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc
export HONEYGUIDE_CONSTRAINTS = $(abspath constraints)

# sram views
# run-time copies written by scripts/macro_views.py: no 0.04 ns pin limit, antenna areas on inputs
MACRO_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# corners
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# synthesis maps against the slow corner, where the clock must close; the platform would give it the typical one
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Synthesis sets the clock at the slow corner. Worst clk_dsp slack after buffering, with ideal wires:
# the stock adder map strings fa_1 into ripple chains (-4.7 ns); ABC_AREA=1, whose script maps for
# delay, and no adder map gave +4.4 ns at 61,000 cells flat. SYNTH_ARGS=-noabc as well gave 77,000
# cells, too near the ceiling of 78,000. Modules of 1,000 gate equivalents and more keep their
# boundaries, so that equal registers of different lanes are not merged into one that serves the
# whole die: 66,000 cells at the same slack.
export ABC_CLOCK_PERIOD_IN_PS = 12207
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA = 1
export ADDER_MAP_FILE =

# floorplan
# outline fixed at RTL freeze (derivation in the specification, Floorplan): 5,600 sites by 631 rows
export DIE_AREA = 0 0 2596.24 1738.08
export CORE_AREA = 10.12 10.88 2586.12 1727.20
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
# signal pins fixed where release 1.1's abstract has them (flow/pins.tcl)
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PIN_LEF = release/1.1/honeyguide_rch.lef
export PLACE_DENSITY = 0.5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
# scan_en gets its own tree (flow/scan_enable_tree.tcl): clusters of at most 32 SCE pins within
# 200 um under a buf_8 at their centre, four levels of buf_8 above them (6 within 500 um, 6 within
# 1000 um, 4 within 2000 um, then 3), a buf_16 root at the centre of the top level, which also
# drives the clock gates, and a buf_8 repeater every 500 um of longer wire. Scan stitching builds
# it on the first placement and holds it dont_touch, because the timing-driven rounds re-estimate
# a 9,000-pin net whenever one of its cells is resized. It is rebuilt after global placement.
# Then a buffer goes beside every SRAM signal input (flow/sram_input_buffers.tcl), ahead of
# repair_design, which must leave it in place.
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/conb_padding.tcl
export POST_DETAIL_PLACE_TCL = flow/global_connect.tcl

# design-rule repair: the sign-off's extraction read run 6's worst net 17% slower than its global-route
# estimate (1.146 ns against 0.98 ns), so a global-route estimate must stay within 1 / 1.17 = 85% of
# its limit. Every repair_design aims at 80%, which leaves the rest for the legalisation and for the
# diodes of the router's own antenna rounds. The global-route rounds stop once the estimates, with
# that gap added, are inside the limits (GRT_SLEW_GAP).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GRT_SLEW_GAP = 17
export GRT_DIODE_SLEW_MARGIN = 40

# clock tree
export PRE_CTS_TCL = flow/pre_cts.tcl
# Balance pads stop at 3.44 ns on placement estimates (flow/clock_leaves.tcl). In run 23 a padded
# packet node estimated at 3.478 ns arrived at 3.509 ns at max RC, 0.031 ns late, while 138 nodes
# arrived 0.012 to 0.266 ns early.
export LEAF_PAD_CEILING = 3.44
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
# antenna repair only in the post-route hook, which lifts dont_touch from the trunk nets for it; the
# flow's own round stopped on ODB-0373 once the evenly spaced trunk needed a diode
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
# met4 obstructions beside the turned SRAM pins, so that the router reaches each one through a via3
# on the pin's centre line and not with a met4 stub that notches the pin (NS Metal, m4.1)
export PRE_DETAIL_ROUTE_TCL = flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/detail_route_end.tcl
# slew repair on the routed database (flow/route_slew_repair.tcl): the kit's worst-case extraction rules,
# the SDC's transition limit, and drivers upsized on every data net over 95% of it, in at most 4 rounds
# (run 14 took both of its 2 rounds, one SRAM input net each, and a third would have stopped the flow;
# a round that finds no pin over the ratio costs nothing)
export ROUTE_SLEW_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTE_SLEW_LIMIT = 0.75
export ROUTE_SLEW_RATIO = 0.95
export ROUTE_SLEW_ROUNDS = 4
# The same extraction times the clocks propagated at the slow corner, and while the latest register
# clock pin is after 3.48 ns, up to 4 clock buffers on its path are upsized within their families in
# the round, 0.02 ns inside the 3.5 ns target of the trunk report, which reads the same extraction; the
# marker and antenna rounds that follow route a few nets again and add diodes.
export ROUTE_CLOCK_TARGET = 3.48
export ROUTE_CLOCK_CHANGES = 4
# markers that the router leaves at its iteration limit (flow/route_marker_repair.tcl): the nets of every
# marker, and from the second round those whose guides cover one, routed again in at most 3 rounds while
# a marker other than a notch is left; a notch in one net's own metal gets a patch of that metal
export ROUTE_MARKER_ROUNDS = 3
# The repair legalises the upsized cells with the padding of the flow's detail placement
# (CELL_PAD_IN_SITES_DETAIL_PLACEMENT, at its default of 0 here). The route stage erases that variable
# (erase_non_stage_variables), and run 13's first attempt stopped there on its first upsize ("no such
# variable"), so the repair takes the value under a name of its own.
export ROUTE_SLEW_PADDING = 0
# run 2 stalled at about 600 markers from the eighth iteration on, nearly all NS Metal on met4 at
# SRAM pins, so later iterations only cost time
export DETAILED_ROUTE_END_ITERATION = 10
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# the top edge of the li1 to met4 obstructions in the abstract that the node top holds (releases 1.0
# to 1.4); the flow keeps every wire under it (flow/pre_global_route.tcl)
export ABSTRACT_TOP = 1687.605

# finish
export PRE_FINAL_REPORT_TCL = flow/pre_final.tcl
