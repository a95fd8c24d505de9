Honeyguide-RCH hand-off views
=============================

The block is handed to the chip as a set of views made from one routed
database (``FINAL_ODB``, by default
``build/flow/results/sky130hd/honeyguide_rch/base/6_final.odb``, and the GDS
beside it, ``FINAL_GDS``) by the targets of the Makefile. Every view is
written to ``build/flow/views_out`` (``HANDOFF``), which is not committed,
and each is made again when the database, its script or the constraints
change. ``make handoff`` makes them all, runs every check below and then
writes ``MANIFEST``, which gives the size and SHA-256 of every view and
check report together with the database, its SHA-256, the commit, each
file that differs from the commit, and the result of each check. A failed check is recorded there and fails the
target.

A database kept outside the flow's results folder is named with
``FINAL_ODB`` and ``FINAL_GDS``, and ``WORK_HOME`` then places the views and
the macro views (``make views``). A database inside the results folder is
taken only if the flow's earlier stages are there too, because the
Makefile would otherwise run the flow to remake them.

Release 1.1's views come from the ECO database, with their own folder:
``make handoff FINAL_ODB=build/eco/flow/results/sky130hd/honeyguide_rch/eco/6_final.odb
FINAL_GDS=build/eco/flow/results/sky130hd/honeyguide_rch/eco/6_final.gds
HANDOFF=build/eco/flow/views_out``. The macro views and the constraints are
release 1.0's, which the ECO does not change.

Four-tap level
--------------

The four-tap level's views are made the same way, with
``LEVEL=honeyguide_rch_taps4``, from its routed database
(``build/taps4/results/sky130hd/honeyguide_rch/taps4/6_final.odb``) into
``build/taps4/views_out``. They carry the same file names, and the
abstract, the netlist, the Liberty models and the GDS carry the same cell
name, ``honeyguide_rch``, since both levels are built from the one top
module. A node library holds one abstract of a name, so it holds either
release 1.4 or the four-tap release, never both; a node chip that needs
both levels renames one of them when it builds its library. The
derivative differs from release 1.4 in these points:

==================  ==========================================  ==========================================
Item                Release 1.4 (``honeyguide_rch``)            Four-tap level (``honeyguide_rch_taps4``)
==================  ==========================================  ==========================================
Die                 2,596.24 x 1,738.08 um (4.512 mm2)          2,713.54 x 1,816.96 um (4.930 mm2)
Core                10.12 10.88 2,586.12 1,727.20               10.12 10.88 2,703.42 1,806.08
SRAMs               eight: D0, D1, C0, C1, F0, F1, S0, H0       nine: D2 in the north row between D1 and
                                                                F0
Pins                release 1.1's positions                     the same pins, each on the same edge at
                                                                the same share of it, on the nearest
                                                                track (table below)
Register map        ``COEF_C1`` bits 31:16 are stored but not   ``COEF_C1`` bits 31:16 are c[3][n], the
                    used                                        fourth tap
Flags               gap and blank held for three frames; the    held for four frames; the first packet
                    first packet after a start is frame 2       after a start is frame 3
==================  ==========================================  ==========================================

Pin positions along their edges, the lowest and highest centre of each
group (um, y on the west and east edges, x on the south edge), from the
release 1.4 abstract and the four-tap level's placed database:

===============  =====  ====  ==================  ==================
Group            Edge   Pins  Release 1.4         Four-tap level
===============  =====  ====  ==================  ==================
``adc_sample0``  west   12    721.14 to 813.62    753.78 to 850.34
``adc_sample1``  west   12    719.78 to 831.30    752.42 to 868.70
``adc_valid``    west   1     746.98              780.98
``clk_dsp``      west   1     77.86               81.26
``rst_dsp_n``    west   1     79.22               82.62
``pkt_data``     east   32    968.66 to 1,017.62  1,012.86 to 1,063.86
``pkt_valid``    east   1     976.82              1,021.02
``pkt_ready``    east   1     975.46              1,019.66
``clk_xport``    east   1     993.14              1,038.02
``rst_xport_n``  east   1     937.38              980.22
``haddr``        south  16    1,244.99 to         1,301.11 to
                              1,325.95            1,385.75
``hwdata``       south  32    1,244.07 to         1,300.19 to
                              1,319.51            1,379.31
``hrdata``       south  32    1,243.15 to         1,299.27 to
                              1,324.11            1,383.91
``hsel``         south  1     1,323.19            1,382.99
``hclk``         south  1     1,313.07            1,372.41
``hresetn``      south  1     1,265.23            1,322.27
``irq``          south  1     1,309.39            1,368.73
``scan_in``      south  8     301.99 to 316.71    315.79 to 330.97
``scan_out``     south  8     40.71 to 169.51     42.55 to 177.33
``scan_en``      south  1     255.07              266.57
``test_mode``    south  1     311.19              325.45
===============  =====  ====  ==================  ==================

The order of the pins along each edge and their layers (met3 on the west
and east edges, met2 on the south edge) are release 1.4's. The abstract
comparison (``lef-unchanged``) holds only the three-tap level to the
abstract that the node top has; the four-tap level is a new abstract.

Views
-----

==========  ======================================  =====================  ===========================================
View        Files                                   Target                 Made by, and from what
==========  ======================================  =====================  ===========================================
GDS         ``honeyguide_rch.gds`` and ``.sha256``  ``view-gds``           copy of ``FINAL_GDS``, compared byte for
                                                                           byte with it
LEF         ``honeyguide_rch.lef``                  ``view-lef``           ``write_abstract_lef
                                                                           -bloat_occupied_layers`` on the database,
                                                                           then ``scripts/handoff_lef.py``
Liberty     ``honeyguide_rch__ss_100C_1v60.lib``,   ``view-lib-slow``,     ``write_timing_model``, one session per
            ``honeyguide_rch__tt_025C_1v80.lib``,   ``view-lib-typical``,  corner, from ``scripts/handoff_model.sdc``
            ``honeyguide_rch__ff_n40C_1v95.lib``    ``view-lib-fast``      and the SPEF of the corner's RC set
Netlist     ``honeyguide_rch.v``,                   ``view-netlist``       ``write_verilog`` on the database, the
            ``honeyguide_rch.pwr.v``                                       second with ``-include_pwr_gnd``
SPEF        ``honeyguide_rch.max.spef``,            ``view-spef``          OpenRCX on the database with the kit's
            ``honeyguide_rch.nom.spef``,                                   ``rules.openrcx.sky130A.*.calibre``
            ``honeyguide_rch.min.spef``
SDC         ``honeyguide_rch.func.sdc``,            ``view-sdc``           ``write_sdc`` after ``constraints/func.sdc``
            ``honeyguide_rch.shift.sdc``                                   or ``constraints/shift.sdc`` is read on the
                                                                           database with the three SPEFs
Trunk       ``trunk_report.txt``                    ``view-trunk``         ``make trunk-report`` on the database with
report                                                                     the three SPEFs (max RC at slow, nominal at
                                                                           typical, min RC at fast) and the build's
                                                                           synthesized netlist, from
                                                                           ``constraints/func.sdc``; a corner without
                                                                           its verdict line stops ``make handoff``
==========  ======================================  =====================  ===========================================

The GDS, LEF, netlists and SPEFs are taken from the database alone and
read no SDC. The Liberty models are written from
``scripts/handoff_model.sdc``, which is ``constraints/func.sdc`` without its
``set_driving_cell`` (below).

``view-lib`` makes the three Liberty files one after another. A missing
input stops a target with a message that names it, and an OpenROAD error
stops it with the end of the session's log (``views_out/logs``). A view
that is missing or empty afterwards also stops the target, and the files of
a failed session are removed so that no half-written view is taken as made.

Abstract LEF
~~~~~~~~~~~~

Every port is a ``PIN``. The signal pins lie on met2 and met3 at the block
edges, and ``VDD`` and ``VSS`` are the met5 straps of the power grid, which
the grid makes block pins. Each routing layer from li1 to met4 is covered by
an obstruction over the bounding box of its shapes, so the parent routes
nothing over the block. The box can stop short of the outline where a layer
has no shape near an edge. At the three-tap level it stops at
y = 1,687.605 um, the top of the obstructions in the abstract that the node
top holds (releases 1.0 to 1.4): the flow keeps every wire under that line
with routing obstructions above it from the first global route to the final
report (``ABSTRACT_TOP`` in ``flow/config.mk``), and the abstract writer's
session adds the line to the box, so that the box does not follow the
highest wire of each build. A shape above the line still raises the box,
and ``lef-unchanged`` then fails. Met5 holds nothing but the straps, and its
obstruction is cut back to their extent, so that the parent can bring its
own met5 in across the margin at either end of each strap.

OpenROAD's writer gives no antenna data. ``view-lef`` therefore writes the
raw abstract and the list of cell pins on every port net (both in
``views_out/logs``), and ``scripts/handoff_lef.py`` adds to each signal pin
the areas from the cell LEF (the platform's ``sky130_fd_sc_hd_merged.lef``
and the SRAM's run-time LEF):

- ``ANTENNAGATEAREA`` on an input, the sum of the gate areas of every cell
  input on its net,
- ``ANTENNADIFFAREA`` on an output, the diffusion area of its driver's
  output, and on an input whose net carries antenna diodes, their area.

A cell pin on a port net without antenna data in the cell LEF stops the
target. An input that no cell loads (``htrans[0]``) gets no antenna
statement, and the script lists it.

``view-lef`` checks the finished file against the database. The ``PIN``
names must equal the block terminals, and the met5 rectangles of each
supply pin must equal the met5 straps of its net in the grid, one for one.

``make check-lef-gds`` compares the LEF with the GDS
(``scripts/check_lef_gds.py``, KLayout's Python module, run with
``$PYTHON_EXE``). The GDS extent must be the LEF's ``SIZE`` at the origin.
Every pin rectangle must equal a pin shape (datatype 16) of the top cell on
its layer, every signal pin shape must carry its own name as a label, and
no pin shape or label of the GDS may be left over. The supply pins must be
on met5 only, and where the GDS labels a strap, the label must name the
pin's net. For li1 to met5 and nwell, every shape of the GDS, the
instances' shapes included, must lie under the layer's obstruction or pin
shapes. Each input with a load must have ``ANTENNAGATEAREA`` and each
output ``ANTENNADIFFAREA``. The check also requires that each pin shape be
covered by drawn metal (datatype 20) of its layer, because the pin datatype
is no mask layer. That metal must reach a wire or a via of the net beyond
the pin shape, except on an input without a load inside (``htrans[0]``).

The GDS writer of the flow puts each block pin in the pin datatype only, and
the router ends the pin's wire inside the pin shape. The final stage
therefore adds a wire of the pin's layer and default width over every pin
shape to the net's routing (``flow/pin_metal.tcl``, run before the final
database and DEF are written), so that the database, the DEF and the GDS
all carry the whole pin as metal.

Liberty models
~~~~~~~~~~~~~~

Each model is written in its own OpenROAD session in which only one corner's
cell Liberty is loaded, so that no arc of one corner is taken from another,
with the SPEF of the RC set that the sign-off pairs with that corner.

=======  ====================================  ==========  ======================================
Corner   Cell Liberty                          SPEF        Library and file name
=======  ====================================  ==========  ======================================
slow     ``sky130_fd_sc_hd__ss_100C_1v60``     ``max``     ``honeyguide_rch__ss_100C_1v60``
typical  ``sky130_fd_sc_hd__tt_025C_1v80``     ``nom``     ``honeyguide_rch__tt_025C_1v80``
fast     ``sky130_fd_sc_hd__ff_n40C_1v95``     ``min``     ``honeyguide_rch__ff_n40C_1v95``
=======  ====================================  ==========  ======================================

The SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` has a typical view only
(TT, 1.8 V, 25 C). Its run-time copy (``build/flow/views``, made by
``make views``) is loaded at every corner, so arcs through an SRAM keep
typical delays in the slow and the fast model alike. That is optimistic for
setup in the slow model and for hold in the fast model.

The session reads the database, the functional constraints with
``clock_tree_built`` set to 1 (clocks propagated), and then the SPEF. The SPEF comes after the SDC because a ``set_load`` read
after the parasitics is timed wrongly until they are read again. The model
holds the input capacitances, setup and hold checks from every input to its
capturing clock, clock-to-output arcs as tables over the output load, and
the clock tree latency of each clock port. The writer sets the SDC's port
delays, output loads and derates aside, so the models carry neither the
block's 5% derates nor the 10% derate on the SRAMs.

``func.sdc`` gives every input the driving cell ``sky130_fd_sc_hd__buf_4``,
including ``clk_dsp``, ``hclk`` and ``clk_xport``. The writer keeps driving
cells, so the buffer's delay into the clock tree would be counted into every
clock-to-output arc and shift every check, and the parent's own clock driver
would then be counted a second time. OpenSTA has no command that removes a
driving cell once set, so the models read ``func.sdc`` through a wrapper
(``scripts/handoff_model.sdc``) in which ``set_driving_cell`` does nothing
while ``func.sdc`` is sourced. Every arc therefore starts at the block's pin
with a zero input transition. The effect of the driver is measured in the
results below.

Netlists
~~~~~~~~

``honeyguide_rch.v`` is the logical netlist. Cells whose pins are all
supplies (taps, decaps and fill) are left out, as in the flow's own
``6_final.v``. ``honeyguide_rch.pwr.v`` holds every cell with its supply
pins, and ``VDD`` and ``VSS`` as ports, for LVS and power-aware simulation.

SPEF
~~~~

The kit's OpenRCX rules (``$PDK_ROOT/sky130A/libs.tech/openlane``) give
three RC corners, ``min``, ``nom`` and ``max``, each in three versions
(``calibre``, ``magic`` and ``spef_extractor``), and each file holds one
model. The platform's ``rcx_patterns.rules``, which the flow's
``6_final.spef`` is extracted with, holds one model that equals none of
the kit's. The views use the ``calibre`` set, as the sign-off does, one
SPEF per corner, extracted from the database with ``extract_parasitics``
rather than copied, so that they always belong to the database that the
other views come from. ``max`` goes with the slow corner, ``nom`` with the
typical and ``min`` with the fast one.

SDC
~~~

The integrator receives the block's own constraints, one flat file per mode,
in plain SDC that any timer reads without ``common.tcl``, the
``HONEYGUIDE_CONSTRAINTS`` variable or the sign-off command's Tcl library that
``common.tcl`` sources. Each file is written by ``write_sdc`` after the
mode's SDC is read on the routed database with each corner's SPEF, with the
three corners loaded and the clocks propagated. Variables, loops and the
``at_mean_arrival`` budgets are therefore resolved. Each port budget is
given with ``-reference_pin`` on the register clock pin nearest the mean
clock arrival at all three corners, so the files apply to the flat netlist
with the SPEF (the block timed inside the parent's flow). A parent that
times the block through the Liberty model uses its own constraints at the
block's pins. The flow's written SDC (``6_final.sdc``) is not handed off,
because it comes from ``flow.sdc``, which times ``scan_en`` and
``test_mode`` as data for the sake of hold repair.

Checks
------

``make handoff-check`` compares the views with one another, and
``make handoff-check-bad`` runs the checks on bad copies of the views, each
of which must fail with the reason named below.

=====================================================  ==========================================
Check                                                  Bad copy that must fail
=====================================================  ==========================================
LEF pins equal the block terminals, and each supply    ``VDD`` without its first met5 strap
pin has exactly its net's met5 straps (``view-lef``)
LEF pins equal the ports of the power netlist, with    LEF without the pin ``hsel``
their directions
Each Liberty file is read back by OpenSTA without an   slow Liberty without the pin ``hsel``
error or warning and has every port of the power
netlist; signal directions must match
Both netlists are read by Yosys against the kit's      logical netlist with a wire named as an
blackbox cells with ``hierarchy -check``               instance
Each SDC is read by OpenSTA against the logical        func SDC with a delay on a port that does
netlist without an error or warning                    not exist
=====================================================  ==========================================

=====================================================  ==========================================
Check (``make check-lef-gds``)                         Bad copy that must fail
=====================================================  ==========================================
each LEF pin rectangle is a pin shape of the GDS       ``hsel`` moved by one met2 track (0.46 um)
every GDS shape lies under the layer's obstruction     met4 obstruction cut at y = 860 um
or pin shapes
inputs carry ``ANTENNAGATEAREA``                       ``hsel`` without ``ANTENNAGATEAREA``
pin metal joins the net's wire                         ``hsel``'s met2 wire removed at its pin
=====================================================  ==========================================

``make check-lef-gds-bad`` makes the four copies and requires each to fail
for its own reason.

Yosys is used for the netlists because it rejects what OpenSTA accepts,
for example a wire and an instance of one name in a module. The
Liberty writer gives ``VDD`` and ``VSS`` as plain input pins, so only their
names are compared there.

Trial views
-----------

With ``PARASITICS=placement`` and ``FINAL_ODB`` naming a placed database,
the targets make trial views in ``build/flow/views_trial``. The SPEF is then
written by ``estimate_parasitics -placement``, there is no GDS, and
``MANIFEST`` says both. Trial views are for trying the targets before the
block is routed and must never be handed off.

Liberty check
-------------

``make check-liberty`` (``scripts/check_liberty.py`` with
``scripts/liberty_check.tcl``) reads each model in OpenSTA in a small top,
``node_top``, with two instances (``u_rch0`` and ``u_rch1``) that share the
three clocks and have their own copies of every other port. The port
budgets of the Honeyguide-RCH interface (Port timing) are set at the top's
ports, counted from the mean clock arrival at the port registers, which the
flat session measures at the same corner. The reference is a flat OpenSTA
session on the netlist view with the corner's SPEF, in the functional
mode, with the same clocks and budgets. Both sides run without uncertainty
and derates, with zero input transition and the 20 fF load, because the
models carry none of these.

For every budgeted port the check derives, on both sides, the setup and
hold time of an input, or the longest and shortest clock-to-output of an
output, from the worst setup and hold slack at the port. Each figure of
each instance must be within 0.010 ns of the flat block's, and a port that
is timed on one side only fails. The report (``liberty_check.txt``) lists
every figure. ``rst_dsp_n``, ``rst_xport_n``, ``scan_in``, ``scan_out``,
``scan_en`` and ``test_mode`` are left out: the resets have no budget but
a bound, and the scan ports are constant in the functional mode.

Both sides time with propagated clocks. With an ideal clock, OpenSTA takes
the model's clock tree path off every check at the instance (``macro clock
tree delay`` in the report), which moved every figure of the first trial
by the block's insertion delay, 0.6 ns on ``hclk`` and 2.9 ns on
``clk_dsp`` at the slow corner.

``make check-liberty-bad`` adds 0.1 ns to the setup of ``hsel`` in a copy of
the slow model and requires the check to fail on that figure.

The trunk view is complete only with a verdict line at each of the three
corners, and ``make handoff`` stops without one. ``make view-trunk-bad``,
one of the checks that ``make handoff`` runs and records, builds the view
with the synthesized netlist missing and requires it to fail on the slow
corner's missing verdict without writing the view. Release 1.3's view was
written without any verdict, because its local gate count read a netlist
path under the view's own work folder (Honeyguide-RCH release notes,
Release 1.3).

Known limits
------------

- The SRAM has only a typical Liberty view, used at every corner.
- The models carry no derates and no uncertainty, and their setup and hold
  checks are single values taken at a zero input transition, not tables
  over the transition.
- The models cover the functional mode only. Shift mode, with every clock at
  40 ns, is in the shift SDC but in no model.
- The Liberty files have no ``pg_pin`` groups and no power or leakage data.
  ``VDD`` and ``VSS`` are input pins with zero capacitance.
- OpenSTA writes the cell's ``area`` without its semicolon. The target adds
  it, because stricter Liberty readers stop there.
- Each model session prints ``report_parasitic_annotation`` into its log.
  Unannotated drivers (738 on run 3, tie cells and unconnected scan inputs
  among them) are reported there but not checked.
- The antenna areas are the cell data only. The LEF has no
  ``ANTENNAPARTIALMETALAREA`` for the wire inside the block from each pin
  to its first cell.
- Run 3's GDS, made before ``flow/pin_metal.tcl``, draws every signal pin
  only in part, and ``check-lef-gds`` fails on it. The fix was applied to
  run 4's final stage (``do-6_report do-gds`` from run 4's ``6_1_fill.odb``).
  On the GDS without it the check reports 176 LEF pins drawn only in part
  (``htrans[0]`` without any metal), and on the GDS with it the pin metal
  failure is gone. Run 8's sign-off passed lvs and drc on its GDS, which
  has the fix.

Results
-------

The targets were first run as trials on placed and clock-tree databases,
with placement estimates for the parasitics, and then on the routed
database of run 3, first with the platform's single RC set and then with
the kit's three. The views handed off are those of run 8, the signed-off
database.

=========================================  ==================  ===================  ===============================
Database                                   ``make handoff``    ``handoff-check``    ``handoff-check-bad``
=========================================  ==================  ===================  ===============================
run 1, detailed placement (``3_place``)    4 min 10 s          passed               all five copies failed, 3 min
run 2, clock tree (``4_cts``)              4 min 34 s          passed               all five copies failed, 3 min
run 3, routed (``6_final``)                8 min 42 s          passed               all five copies failed, 8 min
run 3, routed, three RC sets               13 min 48 s         passed               all five copies failed, 7 min
run 7, routed, three RC sets               18 min 26 s         passed               not run on run 7
run 8, routed, three RC sets               7 min 47 s          passed               all five copies failed, 4 min
=========================================  ==================  ===================  ===============================

Run 7's row was made with four threads and run 8's with six, each after
the run's ``make signoff`` in the same build folder. The run 8 time is
taken from file times, because the target prints none. The views folder
and the target's log were created at its first command, and ``MANIFEST``,
its last output, was written 7 min 47 s later. The views took 6 min 14 s
of that, up to the trunk report, and the three checks the remaining
1 min 33 s. On run 8's database all three checks passed:
``check-lef-gds`` with 176 signal and 2 supply pins and 0 failures, every
pin drawn in metal of its net and 63 met5 straps on each supply, and
``check-liberty`` with 304 figures on each instance and corner and a
largest difference of 0.0088 ns (slow), 0.0066 ns (typical) and
0.0050 ns (fast). ``MANIFEST`` names the commit as 5aa1d81-dirty, because
the sign-off's record had written its figures into ``runs/signoff.csv`` of
the same clone before the views were made. No other file of the clone
differed.

The bad copies of run 8 were checked afterwards on a copy of its views
folder, with two threads, since ``make handoff`` does not run them. Each
failed for its own reason. ``handoff-check-bad`` took 4 min 1 s,
``check-lef-gds-bad`` failed all four copies in 18 s, and
``check-liberty-bad`` failed the changed ``hsel`` setup on both instances
(2.990 ns against 2.890 ns flat) in 20 s. The run 3 rows below are kept as the
record of the fault that the pin metal fixed.

The second run 3 row was made on a copy of run 3's database with two
threads, with ``check-lef-gds`` and ``check-liberty`` inside the
13 min 48 s. The target
ended with an error, because ``check-lef-gds`` failed, and ``MANIFEST``
records that. The two checks gave:

===================  ==========================================================  =================================
Check                Result on run 3                                             Bad copies
===================  ==========================================================  =================================
``check-lef-gds``    FAIL on pin metal only: 176 of 176 signal pins drawn in     all three failed, for their own
                     part (``htrans[0]``, which has no wire, not at all). Pins,  reasons, 20 s
                     labels, 128 supply shapes, obstructions on li1 to met5 and
                     nwell, and antenna areas passed.
``check-liberty``    PASS, 304 figures per instance and corner; largest          the changed ``hsel`` setup
                     difference 0.0019 ns (slow), 0.0015 ns (typical), 0.0012    failed on both instances, 1 min
                     ns (fast)
===================  ==========================================================  =================================

On every database the LEF has 178 pins (176 signal bits, ``VDD`` and
``VSS``), each supply with its met5 straps (64 on run 3, 63 on runs 7 and
8), and the Liberty files have the same 178 ports. On run 8's routed
database the views are the GDS copy with its checksum (121 MB), the three
SPEFs (85 to 87 MB), both netlists, the three Liberty models, both mode
SDCs and the trunk report, listed with their sizes and checksums in
``MANIFEST``. On the unrouted clock-tree database
OpenRCX extracted nothing and wrote no file, and ``view-spef`` stopped
there, as it must.

Two runs from the same database gave the same Liberty files and SDCs byte
for byte. The SPEFs differ only in their ``*DATE`` line, which changes
their checksums on every extraction.

The kit's RC sets move the models against the platform's single set, in ns
(first value of each table):

================================  ==========  ==========  ======  ==========  ======
Figure                            platform    ``max``,    change  ``min``,    change
                                  rules,      slow                fast
                                  slow
================================  ==========  ==========  ======  ==========  ======
``hsel`` setup to ``hclk``        2.916       2.971       +0.054  0.874       -0.037
``pkt_ready`` setup to            4.060       4.140       +0.081  1.276       -0.076
``clk_xport``
``clk_dsp`` latest clock tree     4.389       4.534       +0.145  1.688       -0.082
path
================================  ==========  ==========  ======  ==========  ======

The fast-corner changes are against the platform's set at the fast corner
(0.910, 1.352 and 1.770 ns).

The driving cell was measured on the slow model of run 2, once through the
wrapper and once with ``func.sdc`` read directly. The first value of each
table (the smallest load) is given, in ns.

================================================  ==========  ==================  ==========
Arc                                               Wrapper     ``func.sdc``        Change
================================================  ==========  ==================  ==========
``clk_xport`` to ``pkt_valid``, rising edge       3.117       4.695               +1.578
``hclk`` to ``hrdata[0]``, rising edge            1.982       2.226               +0.245
``pkt_ready`` setup to ``clk_xport``              3.839       2.349               -1.490
``hsel`` setup to ``hclk``                        2.877       2.706               -0.171
``adc_valid`` setup to ``clk_dsp``                -3.299      -3.332              -0.034
================================================  ==========  ==================  ==========

The change follows the load on each clock port: 0.357 pF on ``clk_xport``,
44 fF on ``hclk`` and 11 fF on ``clk_dsp`` in run 2. Each port drives one
``clkbuf_16``, but the root buffer of ``clk_xport`` (``clkbuf_0_clk_xport``)
is placed at x = 1,004 um while the port is on the east edge at
x = 2,595 um, so the port net is about 1.6 mm long. The flow now puts a
``clkbuf_16`` at the ``clk_xport`` and ``hclk`` pins before the tree is built,
and run 8's models give those pins 12.5 and 16.9 fF at the slow corner.
