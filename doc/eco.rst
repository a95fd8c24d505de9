Honeyguide-RCH release 1.1 engineering change
=============================================

Release 1.1 changes the logic of release 1.0 after sign-off. It fixes the
interface findings I-1 and I-2 (Honeyguide-RCH design review, Interface
reading) in the AHB-Lite slave and the ``hclk`` side of the bridge, and is
made as a functional ECO on release 1.0's routed database. Release 1.0
stays buildable: ``rtl/``, ``tb/``, the flow configuration, its hooks and
the constraints are those of release 1.0, and ``make flow`` still rebuilds
its database. The change itself is the patch
``eco/honeyguide_rch_1_1.patch``, which holds the RTL fix and the bench
changes that test it (Honeyguide-RCH verification, Release 1.1).

This document describes the ECO as it was made at commit b9ddad4, where the
patch and the ECO's sign-off configuration are kept (Honeyguide-RCH
releases, Rebuilding a release). From commit 96f60e0 the fix is part of
``rtl/``. The ECO targets stay for the next change, which names its patch
(``make eco ECO_PATCH=eco/NAME.patch``) and starts from the signed-off
database given by ``ECO_BASE_ODB``. Release 1.2's spare cells then allow a
change in metal alone (Honeyguide-RCH specification, Spare cells), which
these targets do not yet make.

The base has no spare cells, so this is an all-layer ECO. New cells are
placed in the free sites of the released rows, and their nets are routed
on every signal layer, met1 to met4. Every released cell keeps its master
and place unless the ECO removes or resizes it, and the released wires of
the nets that it does not touch stay as they were routed.

Flow
----

``make eco`` runs the steps below in order, each in a session of its own
with its own database or report under ``build/eco``. It needs release
1.0's ``6_final.odb``, ``6_final.sdc`` and ``1_2_yosys.v`` under
``build/flow``, as ``make flow`` leaves them.

==============  =============================  ==================================================
Step            Script                         Result
==============  =============================  ==================================================
source          ``make eco-source``            ``build/eco/src``: copies of ``rtl/`` and ``tb/``
                                               with the patch applied; any offset or fuzz fails
synthesis       ``make eco-synth``             ``build/eco/synth``: the patched RTL through the
                                               flow's own synthesis settings (``flow/config.mk``)
cones           ``scripts/eco_cones.py``       ``eco_changes.json``: the changed register pins and
                                               the cells of their new fan-in cones
place, repair   ``flow/eco_place.tcl``         ``eco_2_place.odb``: the cones in the released
                                               database, dead released logic removed, new cells
                                               legalised, touched nets repaired
route           ``flow/eco_route.tcl``         ``6_1_fill.odb``: the touched nets and the trunk
                                               routed, antennas repaired, fill
final           the flow's final report with   ``6_final.odb``, ``6_final.gds``, ``6_final.spef``
                ``flow/eco_pin_metal.tcl``
==============  =============================  ==================================================

The ECO's sign-off configuration is ``signoff/honeyguide_rch_eco.toml``. It
includes the locked limits of the block unchanged, judges the patched copy's
bench (``eco/design.json``), names the resynthesised netlist as the
synthesised one, and starts its ``[frozen]`` table from release 1.0's
``6_final.odb``. ``make signoff`` runs release 1.0's flow and sign-off, and
beside them ``make eco``, the ECO's sign-off and the project's own checks on
the ECO database (``make eco-checks``: scan shift, four-state reset check,
trunk report, floorplan check and the ECO routing check on a bad copy).

Changed registers
-----------------

No tool computes a functional patch, so the change is found by comparing
the two synthesised netlists. Synthesis keeps every module of 1,000 gate
equivalents and more as a module of its own. The slave and the bridge are
smaller and lie in the top module, so the patch changes the top module
alone. The script fails if a kept module holds cells from a file that the
patch changes. Kept modules are otherwise taken unchanged, although
synthesis does not give them the same gates (the detector and the split
came out different after a change to the top module alone); the sign-off's
equivalence check proves the whole result.

In the top module every input pin of a register (clock pins aside), every
input of a kept module and every output port is compared. Registers are
matched by their name without Yosys's cell suffix, and each pin's cone runs
back to register outputs, kept modules' outputs and input ports. A pin whose
cone has the same gates in both netlists is unchanged. The others are
compared by SAT on a miter of the two cones (Yosys ``sat -prove``), and a pin
without a verdict fails the script. Changed inputs of kept modules or output
ports are not handled and fail the script, as do registers that are new,
gone or of another cell type.

Edit
----

In the released database each changed register pin is disconnected from
its net and connected to its new cone. A cone input that is an input port is
taken behind the flow's port buffer, a register output at the register's
own output net, and a kept module's output at the net of that name. The
released cells that then drive nothing are removed, and so are antenna
diodes left alone on a removed net. Registers, clock gates and cells held
with ``dont_touch`` are never removed.

A new cell starts at the mean location of the cells that it connects to,
and ``detailed_placement`` then legalises the new cells with every released
cell locked. Repair runs on placement estimates with every net that the ECO
did not touch held with ``dont_touch``, so that ``repair_design`` and
``repair_timing`` change only the new and touched nets. Hold on the new
paths is repaired to a margin of 0.1 ns, twice the flow's, because the
estimates see the new wires only roughly.

The touched nets lose their wires and are routed again. So are the three
``clk_dsp`` trunk nets (the nets with a non-default rule): in the first
trial the router left all three open where it had patched them beside the
changed cells, and reported no violation (runs, Run 9). Routing can stop on
a pin without an access point (DRT-1231) at a net that the ECO did not
touch. ``make eco`` then lists the pin, strips that net as well and routes
again, up to four times. The final report draws pin metal only over port
shapes that their net's wire no longer covers, because release 1.0's hook
would draw a second segment over every port of a finished database.

Targets
-------

The ECO's own targets are goals of its sign-off configuration, and the
clock targets are checked by the trunk report on the ECO database.

=========================================================  ==============================
Target                                                     Limit
=========================================================  ==============================
cells added, removed and resized (``eco_cell_changes``)    at most 300
released cells moved (``cells_moved``)                     0
nets rerouted (``nets_rerouted``)                          at most 1,400, 2% of the nets
clock targets of the trunk report                          every one met
=========================================================  ==============================
