Run 10: release 1.1, release 1.0 rebuilt beside its ECO
=======================================================

Run 10 is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_ECO_ARGS=--record``
from a clean clone of commit b9ddad4, with an empty home folder and an
empty build folder, on eight threads. It rebuilt release 1.0 from the flow's
committed files, signed it off and ran the project's own checks on it, and
beside that ran ``make eco`` (Honeyguide-RCH release 1.1 engineering change),
the ECO configuration's whole sign-off and ``make eco-checks`` on the ECO
database. ``make handoff`` on the ECO database and ``signoff run
signoff/honeyguide_rch_eco.toml --release`` then ran on the same build
folder.

Release 1.0 rebuilt
-------------------

The flow took 88 minutes to the GDS. Its routed database has the SHA-256
that release 1.0's manifest gives, ``366dfdbf58538693...``, so ``make flow``
still rebuilds release 1.0 bit for bit. The synthesized netlist, ``3_place.odb``
and ``4_cts.odb`` also equal run 8's. The GDS (``c21c4ef1...`` in release
1.0's manifest) came out as ``2c9d650c...``: the two files have the same
size and differ in 2,768 bytes, all of them the dates in the header records
of the library and its 345 structures (BGNLIB and BGNSTR). With those dates
set to zero, both files hash to ``0343bd19...``. The comparison was a
one-off script run for this record and is not part of the project.

The sign-off passed as in run 8, with the same recorded figures
(``runs/signoff.csv`` unchanged by ``--record``), and the trunk report,
scan shift, four-state reset check and floorplan check passed::

   SIGNOFF PASS honeyguide_rch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO
-------

``make eco`` took 997 s on eight threads. The cone step found the same 56
changed register pins and 58 new cells as run 9, and the stage ended with
the database of run 9's second trial, SHA-256 ``4cb6a2af...``::

   eco place: 56 register pins on new cones, 58 cells added, 45 released cells removed, 58 nets created, 45 nets removed
   eco place: 103 nets touched, 72558 other nets held for repair
   eco place: 66 cells added, 45 removed, 1 resized, 111 nets with changed connections
   eco place: wires removed from 3 of 114 nets, the 3 trunk nets among them
   eco route: wires removed from the nets of 1 pins without access point: u_detector/flags\[54\]$_DFFE_PN0P_/RESET_B
   eco route: 0 antenna rounds, 0 nets over the antenna ratio after routing

Repair found 15 slew violations on the new nets (the 32 ``hrdata``
enables and the 17 held-register enables hang on single new gates),
resized 15 new cells and inserted 8 buffers. Hold repair found 99
endpoints within its 0.1 ns margin, none of them below zero (worst +0.024
ns, at ``u_blanker/port_sample1_q[10]``, a net held from repair), and changed
nothing. After routing its changes globally the session reported a worst hold
slack of -0.34 ns on global-route estimates, which it did not break down;
the sign-off's extracted figure below is +0.052 ns. The path behind the
estimate was not traced, so the session's own timing figures are not used
for any judgement. The first routing attempt stopped on DRT-1231 at a pin whose net the
ECO had not touched, and the second routed to 0 violations.

The ECO configuration's whole sign-off passed, with the locked limits
compared, and so did the project's own checks on the ECO database (scan
shift on 8 chains and 9,119 flops, the four-state reset check, the trunk
report at three corners, the floorplan check, and the ECO routing check,
which failed its bad copy as it must)::

   SIGNOFF PASS honeyguide_rch_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   pass goals eco_cell_changes: 112 (at most 300)
   pass goals cells_moved: 0 (at most 0)
   pass goals nets_rerouted: 183 (at most 1400)
   pass frozen placement: 0 changes (frozen.except allows 45 changes)
   pass equiv registers: 9122 of 9122 registers' next states proved equal to the synthesised netlist

=======================================  ================  ================  ===========
Figure (slow corner unless named)        Release 1.0       Release 1.1       Target
=======================================  ================  ================  ===========
cells added, removed, resized            n/a               66, 45, 1 (112)   300
released cells moved                     n/a               0                 0
nets rerouted                            n/a               183               1,400
synthesized cells                        63,192            63,208            78,000
cell area                                732,589 um2       732,762 um2
worst setup slack                        +2.0887 ns        +2.0889 ns        0
worst hold slack                         +0.05215 ns       +0.05215 ns       0
worst slew                               0.462 ns          0.462 ns          0.75 ns
``clk_dsp`` insertion, extracted         3.304 ns          3.305 ns          3.5 ns
``clk_dsp`` skew, extracted              0.422 ns          0.424 ns          0.6 ns
gate clock-pin spread                    0.001 ns          0.001 ns          0.3 ns
``clk_dsp`` flops behind a gate          91.8%             91.8%             85%
enable setup slack at the gates          8.189 ns          8.189 ns          0
power, typical corner, workload          123.9 mW          123.8 mW
wire length                              2,986,978 um      2,990,401 um
=======================================  ================  ================  ===========

Release 1.0's column is this run's rebuilt database, whose figures equal
run 8's. The whole target took 140 minutes (8,407 s), the ECO's sign-off
running beside release 1.0's. ``make handoff`` on the ECO database took
10 minutes on four threads, and all three of its checks passed. The
release run of the ECO configuration, with its own output folder and six
jobs, took 25 minutes and printed::

   SIGNOFF PASS honeyguide_rch_eco: 31 passed; not applicable: rebuilt, levels, faults

Its record check found the 17 figures that run 10 had recorded for the ECO
within 2%.

.. image:: images/run10_eco_routed.png

.. image:: images/run10_eco_cells.png

The pictures are ``make eco-picture`` of the ECO database, scaled down to
1,000 and 900 pixels: the whole block, and 40 um around the added cells
with the routing hidden and the added cells in green. Most of them lie in
the AHB slave's logic near the south edge, between the C1 macro and the
port pins.
