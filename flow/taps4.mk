# four-tap level: the three-tap flow with TAPS set to 4, its own outline and pins
include flow/config.mk

export FLOW_VARIANT = taps4
export VERILOG_DEFINES = -DHONEYGUIDE_TAPS=4

# outline from the level's synthesized netlist (scripts/outline.py): 65,111 cells of 508,027 um2 and
# nine macros of 1,716,413 um2 at 46.01%, 3:2, a core of 5,855 sites by 660 rows
export DIE_AREA = 0 0 2713.54 1816.96
export CORE_AREA = 10.12 10.88 2703.42 1806.08

# release 1.1's pins, each scaled along its edge to this die (flow/pins.tcl)
export PIN_SCALE = 1

# the trunk's met1 and met2 stubs at double width, for the current of the longer first trunk net
export TRUNK_WIDE_LOW_LAYERS = 1
export LEAF_PAD_CEILING = 99

# a new abstract, with no line of an earlier one to keep
export ABSTRACT_TOP =

# macro rows with the SRAM pins' centre lines 0.1 to 0.2 um from a met3 track (flow/macro_place.tcl)
export MACRO_PIN_CLEARANCE_MAX = 0.2

# clk_dsp leaf trees: long drives as inverter pairs, first level regrouped, nodes towards their
# drivers (flow/clock_leaves.tcl)
export LEAF_TREE_PLAN = four_tap
