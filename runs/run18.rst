Run 18: release 1.4, first build (antenna)
==========================================

Run 18 was one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit cb17abc with an empty home and build folder, on eight threads, from
15:06 to 16:53. It printed

    SIGNOFF FAIL honeyguide_rch (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

Every stage up to detailed routing gave run 17's result (the same tree,
208 pads and 3.522 ns on the estimates, the same global-route rounds,
unsettled at 0.873 of the slew limit with no pin over). The route marker
stage found no router marker (90 markers of the checker on li1 inside cell
pin shapes, left to the sign-off) and kept the stage's database.

Everything but the antenna check passed, and the own checks passed:

========================================  ====================================
Figure                                    Run 18
========================================  ====================================
Power, typical corner, workload           113.56 mW (goal 117.5)
Cell area                                 649,532 um2 (goal 680,000)
Setup, hold (every mode and corner)       +1.091 ns, +0.054 ns
Clock slew at typical                     133.68 ps, 0 of 9,245 pins over
Trunk report, slow, max RC                3.384 ns, skew 0.420 ns, PASS
Trunk report, typical, nominal RC         1.895 ns, skew 0.244 ns
Trunk report, fast, min RC                1.275 ns, skew 0.188 ns
========================================  ====================================

The antenna check failed on one net:

::

    1 nets break an antenna rule: u_filterbank/C1/sram_input_253_net16357 on met3 at u_filterbank/C1/macro/addr0[1] (ratio 3308.27, at most 400.00)

The flow's own check at the end of the detailed-route stage listed the
same net (``drt_antennas.log``). The pin lies on C1's south edge, and its
driver, an SRAM input buffer, stands 150 um away east of the macro, since
no row lies under the macro. The global route guided the net on met3
along the channel under the macro to the buffer, and the stage's antenna
rounds put 19 diodes beside the buffer. The router, though, changed track
123 um from the pin with a 2 um jog on met4, so the met3 on the pin's side
reached the diodes only through met4, and the rule counts that met3
without them. In run 16 the same net ran on met3 without a jog to its 12
diodes and passed.

The fix is a round of the route marker stage (``flow/route_antenna_repair.tcl``,
commit cd266fb). Tried on run 18's routed database:

- the net routed again alone: the same jog, twice;
- the net and its five neighbours in the channel routed again: the jog
  again;
- the jog's met4 closed by an obstruction for the reroute: the net passed,
  and the jog moved to its neighbour ``addr0[2]`` (ratio 3,569); closed
  again for that neighbour, with the first obstruction removed, it came
  back;
- the obstructions kept for every later round: see run 19.

Run 18 is not released. Its database is the same as run 17's up to the
detailed route, and its trunk figures are those of Honeyguide-RCH clock
distribution, Budget at max RC.
