Honeyguide-RCH release 1.0
==========================

Release 1.0 is the Honeyguide-RCH block at commit 5aa1d81, laid out, signed
off and handed off as one routed database. It was built by run 8 (runs,
Run 8) from a clean clone of that commit, with an empty home folder and an
empty build folder, on eight threads. The commits that follow it up to
these notes add the run record, the documents, the committed views, the
``framer_busy`` proof targets and a line of the hand-off manifest. None of
them changes the RTL, the constraints, the flow configuration and hooks,
the sign-off configuration or a target that ``make signoff`` runs.

Contents
--------

The release holds the design sources at commit 5aa1d81 and the views that
``make handoff`` wrote from run 8's routed database
(Honeyguide-RCH hand-off views):

==========  ==========================================================================
View        Files
==========  ==========================================================================
GDS         ``honeyguide_rch.gds`` and ``honeyguide_rch.gds.sha256``
LEF         ``honeyguide_rch.lef``, with antenna areas on the signal pins
Liberty     ``honeyguide_rch__ss_100C_1v60.lib``, ``honeyguide_rch__tt_025C_1v80.lib``,
            ``honeyguide_rch__ff_n40C_1v95.lib``, one session per corner, from the
            functional SDC without its driving cell
Netlist     ``honeyguide_rch.v``, ``honeyguide_rch.pwr.v``
SPEF        ``honeyguide_rch.max.spef``, ``honeyguide_rch.nom.spef``,
            ``honeyguide_rch.min.spef``, from the kit's three OpenRCX rule sets
SDC         ``honeyguide_rch.func.sdc``, ``honeyguide_rch.shift.sdc``
Reports     ``trunk_report.txt`` (every corner), ``liberty_check.txt``,
            ``lef_gds_check.txt``, ``checks.txt``
Manifest    ``MANIFEST``: size and SHA-256 of every view and report, the
            database's SHA-256 and the commit
==========  ==========================================================================

The views and reports under 1 MB are committed in ``release/1.0`` as
``make handoff`` wrote them from run 8's database (LEF, the three Liberty
models, both SDC files, the trunk report, the two check reports, the check
results, the GDS checksum and ``MANIFEST``). They are generated files, made
by the hand-off targets of the Makefile and the ``scripts/handoff_*``
scripts, and each equals the SHA-256 that ``MANIFEST`` gives for it. The
GDS (121 MB), the SPEF files (85 to 87 MB each) and the netlists (19 and
53 MB) are too large to commit: ``make signoff`` and ``make handoff`` make
them again from the commit, and ``MANIFEST`` holds their SHA-256. The routed database has SHA-256
``366dfdbf58538693c0df82e8af64994bb83dd1f5a0bf02862d3d9b5a3acd23a0`` and the
GDS ``c21c4ef148b00b931db008f8c027ae73ca317455942aac424da575d6a4c1e8bf``.
The manifest gives the commit as ``5aa1d81-dirty``, because the sign-off's
``--record`` had written its figures to ``runs/signoff.csv`` in the clone
before the views were made. That file is the only one that differed from
the commit, and it is read by no target of the build. Since this release the
manifest names each file that differs from its commit.

The node top's team finds placement, supplies, clocks, resets and test in
the Honeyguide-RCH integration notes.

Verdicts
--------

The three commands ran on the same build folder, the second and third side
by side after the first.

=================================================================  ======  ================================================================
Command                                                            Time    Verdict
=================================================================  ======  ================================================================
``make signoff SIGNOFF_ARGS=--record``                             111     ``SIGNOFF PASS honeyguide_rch: 29 passed; not applicable:
                                                                   min     frozen, rebuilt, levels, faults, record``; trunk report,
                                                                           scan shift, four-state reset check and floorplan check passed
``make handoff NUM_CORES=6``                                       8 min   ``handoff-check``, ``check-liberty`` and ``check-lef-gds``
                                                                           passed
``signoff run signoff/honeyguide_rch.toml --release``              26 min  ``SIGNOFF PASS honeyguide_rch: 30 passed; not applicable:
                                                                           frozen, rebuilt, levels, faults``; its record check found
                                                                           each of the 14 recorded figures within 2%
=================================================================  ======  ================================================================

The release run read the same database as the sign-off, with its own
output folder (``--out build/signoff_release``, four threads), applied the
release bars, under which an open item fails and the extra clock-ratio
bench does not count, and compared its figures with those that the
sign-off had just recorded.

Open items
----------

No item is open in the sign-off. These weaknesses stand, each described
in the README and its run record:

- The router's own report of run 8 ended with eight markers on met4 at four
  ``addr1`` pins on S0's outline. The sign-off's routing check and the
  KLayout deck found none. The markers match via3 pads that the routed
  database and the GDS do not hold, and why the router reports them was
  not traced.
- The SRAMs have a typical Liberty view only, which the sign-off uses at
  every corner with a 10% derate, so slow-corner paths through them are
  estimates.
- The DRC deck ran without its density rules.
- The mutants ``u_fft.F0`` port-1 read enable stuck at 1 and ``framer_busy``
  stuck at 0 survive the bench and are proved unseen at the ports on their
  harnesses, and the lost reset of ``u_clock_regions.detector_enable_q`` is
  caught only by the four-state reset check.
