Run 28: the three-tap level built on from run 27's global route
===============================================================

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 8e946eb with an empty home folder, on eight threads, started at
06:12. Its build folder held run 27's results up to the global route
(``5_1_grt.odb`` with its SDC, guides, logs and reports, copied from run
27's clone), and nothing of run 27's route stage. No file that those
stages read differs between 0f5a053, where run 27 built them, and
8e946eb: the commits between change ``flow/route_slew_repair.tcl``,
``flow/route_marker_stage.tcl``, the detail-route target of the Makefile
and documents (``git diff --stat 0f5a053 8e946eb``). So the flow ran from
the route stage on, with the route marker stage's DRT-1231 retry
(799077b) and the detail-route target that goes on from the route stage's
database (8e946eb). Run 27's ``1_2_yosys.v`` and ``4_cts.odb`` have the
SHA-256 of run 26's, built in another clean clone; its ``5_1_grt.odb``
differs from run 26's in bytes, with the same router counts at each
iteration of the first route. Beside the route stage the machine ran
only one single-thread session of about a minute, which read run 27's
``5_1_grt.odb`` (the guide counts below).

The route stage
---------------

The route stage took 4 hours 21 minutes (06:12 to 10:33) and repeated run
27's counts at every step:

==============================  ==========  =================================================
Step                            Time        Result
==============================  ==========  =================================================
first detailed route            2 h 28 min  32,363 violations after iteration 0, 79 after
                                            iteration 5, 56, 55 and 55 after iterations 6 to
                                            8 (38.1, 18.9 and about 18 minutes on one
                                            thread), 9 after iteration 10
antenna round 1                 36.8 min    36 diodes; 10 violations
antenna round 2                 16.9 min    1 diode; 11 violations, no antenna violation
route slew repair               ended at    round 0: 4 pins over 0.7125 ns (worst 0.7480 ns),
                                10:33       latest clock pin 3.4053 ns at max RC; round 1:
                                            ``u_compressor/_08365_`` o21ai_0 to o21ai_1 and
                                            ``u_filterbank/C0/place15275`` buf_6 to buf_8,
                                            9 nets routed again (26.6 min), then 0 pins over
                                            (worst 0.7076 ns), latest clock pin 3.4057 ns
==============================  ==========  =================================================

The first route took 8,913 s, against run 27's 8,329 s on the same
machine kind; its iterations 6 to 8 again ran on one thread. This time
the router's report of iteration 5 was kept (copied from the build folder
while the route ran): 51 of its 79 markers lie in one 50 by 50 um bin at
x 1,250 to 1,300 um, y 850 to 900 um, around the tap, and 6 more just
south of it; 78 of its 139 net entries name clock nets. In the global
route (``5_1_grt.odb``), 80 nets with a non-default rule have guides in a
45 by 40 um box around the tap (x 1,255 to 1,300, y 840 to 880 um): 78 of
the 579 nets with the tree rule, which doubles met1 and met2, and two
trunk nets; 282 nets without a rule cross the same box.

The route marker stage
----------------------

The route marker stage read the stage's database in a session of its own
at 10:34. The router's checker there found 31 markers and 112 li1 shapes
in cell pins (the same counts as run 27), against the 12 violations that
the stage's own last route reported. Thirty of the 31 are Metal Spacing
markers that name one net and nothing else, each on a tree net with the
double-width met1 and met2 rule, and the 31st is a met2 short between
``clk_packet_gate_drive_19_clk`` and ``clk_filter_gate_drive_8_clk``.
Twenty-one of the 31 lie within 60 um of the tap. Where
``clk_dsp_root_gate_drive_3_clk`` carries six of them, on met1 at
y 844.9 to 845.0 um, its wire is a staircase: 0.28 um wide pieces that
step between y 844.695 and 844.93 um every 0.92 um from x 1,258.65 to
1,266.75 um (read from the stage's database), and ``clk_fft`` has the same
shape at its two markers.

Round 1 removed the wires of the 18 nets that the markers name, 16 of them
tree nets, and the trunk nets. The route then stopped twice on a pin
without an access point, and the retry of commit 799077b took each time:

::

    route marker stage: u_regs/net15435 routed again, since u_regs/channel_first[39]$_DFF_PN0_/RESET_B had no access point
    route marker stage: net15443 routed again, since u_framer/write_pointer_gray[3]$_DFF_PN0_/RESET_B had no access point

Every pin access of this build counted 4 standard-cell pins without an
access point (``#stdCellPinNoAp = 4``), from the stage's first route on;
the first route and the antenna and slew repair routes met none of them.

The third attempt started at about 10:59. After its fifth iteration the
router reported 372 violations (208 shorts, 163 Metal Spacing, one cut
short), 336 of them in a 200 by 170 um box around the tap (x 1,200 to
1,400 um, y 780 to 950 um), and clock nets in 486 of their 729 net
entries, most often ``clk_packet_gate_drive_22_clk`` (74),
``clk_packet_drive_1_clk`` (66), ``clk_dsp_root_gate_drive_1_clk`` (53)
and ``clk_fft`` (38). Its iterations 6 and on ran on one thread.
The route ended after ten iterations at 11:31 with 309 violations (2,052
s), and the route marker repair's round 1 reported 309 markers. Its round
2, which also removes the wires of every net whose guides cover a marker,
was stopped at its start, and ``5_2_route.odb`` kept the route stage's
database (SHA-256 102cb5d7..., equal to a copy taken after the stage
ended): a round writes over it only when the marker stage's session
ends.

Why the 30 markers were left
----------------------------

Each of the 30 single-net markers in the stage's database lies wholly
inside one rectangle of its net's own wire on its layer (a Python session
on the stage's database, reading every wire rectangle of those nets), so
none marks a gap in the metal: at ``clk_dsp_root_gate_drive_3_clk`` the
marker boxes lie on the 0.28 um upright pieces of the staircase, where the
lower and upper runs overlap by 0.045 um. The route marker repair now
counts such markers and leaves them to the sign-off's DRC, as it leaves
the li1 markers in cell pins, and routes only the others (73b6fb4); on
this database that is the one met2 short, whose two nets and the trunk
nets are routed again. Whether the sign-off's DRC passes the staircases
is not known yet: no layout with the double-width rule has reached the
sign-off.

Going on from the route stage's database
----------------------------------------

At 11:32 the clone was moved to 73b6fb4 and ``make signoff
SIGNOFF_ARGS=--record`` ran again in it. The detail-route target found
``5_2_route.odb`` and started the route marker rounds on it without
routing again (8e946eb).

Its round 1 removed the wires of the short's two nets,
``clk_filter_gate_drive_8_clk`` and ``clk_packet_gate_drive_19_clk``, and
of the trunk nets. Its route stopped again on the same two reset pins in
turn (``u_regs/channel_first[39]`` and ``u_framer/write_pointer_gray[3]``)
and routed again after removing each one's net wires; its third attempt
began at 11:58. The build was stopped with the session before the round
ended, so its result, the finish, the sign-off and the own checks are not
known. ``5_2_route.odb`` is still the route stage's database, and the
next ``make signoff`` in that clone starts with the route marker rounds.

Not measured: the abstract's obstruction line, the current density with
the tree rule, the trunk report, the sign-off and every own check.
