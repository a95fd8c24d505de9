# Honeyguide-RCH

Honeyguide-RCH is the ingress-aware return channelizer of the digital return
node. It takes the return-band ADC stream (163.84 MS/s, two 12-bit samples
per 81.92 MHz `clk_dsp` cycle), blanks impulse bursts, splits the 5 to 65 MHz
band into 128 bins of 640 kHz with a polyphase filterbank and a real-input
FFT, zeroes narrowband ingress and host-notched bins, and sends the bins of
the mapped channels as block floating point packets on a 32-bit valid/ready
stream. An AHB-Lite slave holds the registers, coefficients and the spectral
history. The block is one flat level in sky130hd, timed at the slow corner
(ss, 1.60 V, 100 C), with eight 256x32 SRAMs and a regionally gated
`clk_dsp`. A second level, `honeyguide_rch_taps4`, builds the same RTL with
four taps per branch and nine SRAMs on an outline of its own, for the next
derivative of the node chip; it is not released yet (Four-tap level,
below).

![clk_dsp tree of the routed layout by region](runs/images/run20_clock_regions.png)

The picture is the routed database of release 1.4 (`doc/release.rst`), run
20 (run records, `runs/`), drawn by `scripts/clock_picture.tcl` as `make
clock-picture` runs it and reduced to 1,600 pixels: the macros and
the `clk_dsp` nets only, in six highlight groups (the trunk from the port
on the west edge near the south-west corner to the tap at the centre of the logic
band, the root region's tree, and the filter, fft, detector and packet
trees, one colour each). The delay-line and FFT macros are in the north
row, the coefficient, reorder and history macros in the south row, and
the logic band lies between them. Release 1.3's picture, of its spare
cells, is `runs/images/run16_spare_clusters.png`, release 1.2's
`runs/images/run13_spare_clusters.png` and release 1.1's
`runs/images/run10_eco_routed.png`.

## Targets and results

Release 1.4 is the released design: release 1.3's function, RTL and bench
with the `clk_dsp` trunk rebuilt so that the insertion delay meets its
target at the slow corner with max RC, which is how the sign-off times
that corner (release 1.3 read 3.539 ns there). It comes from run 20, one
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 0567d17
with an empty home and build folder, which printed

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks passed, with the trunk report judged at the slow
corner on the max-RC extraction. `make handoff` passed on the same build,
its trunk report with a verdict at all three corners, `signoff run
--release` passed (`doc/release.rst`), and a second clean clone at the
same commit wrote the same GDS. Two clean builds came before it and failed
their sign-off:

| Run | Commit | Verdict | Cause, and fix since |
|---|---|---|---|
| 18 | cb17abc | `SIGNOFF FAIL`: antenna (1 net); every other check and the own checks passed, 113.56 mW, 649,532 um2 | a met4 jog cut an SRAM pin's met3 from its diodes; the route antenna repair (`flow/route_antenna_repair.tcl`) closes the jog on met4 and routes the net and its neighbours again (`runs/run18.rst`) |
| 19 | f39eba4 | `SIGNOFF FAIL`: routing, DRC, LVS and parasitics, on one open at the `clk_dsp` port; antenna passed | the repair's route, in a session of its own, cut the port stub of `clk_dsp`, a trunk net; the trunk nets are now routed again whole in that session (`runs/run19.rst`) |

Release 1.3's clock figures below are on run 16's max-RC extraction
(`runs/run17.rst`), not the flow's single-RC SPEF that its notes first
gave.

| Target | Specification | Release 1.4 (run 20) | Release 1.3 (run 16) |
|---|---|---|---|
| `clk_dsp` insertion delay and skew, slow, max RC | at most 3.5 ns and 0.6 ns | 3.380 ns and 0.421 ns (met; typical 1.892 and 0.244 ns, fast 1.274 and 0.187 ns) | 3.539 ns and 0.484 ns (missed) |
| Gates, flops behind a gate, local gates | within 0.3 ns, 85%; each local gate in its region | 0.001 ns, 91.8%; 243 local gate copies, 0 off their region; enable setup 8.114 ns at the regional gates, 3.197 ns at the local gates | 0.006 ns, 91.8%; 243, 0; 7.929 ns, 3.176 ns (local gates on the flow's SPEF) |
| Power, typical corner, workload | goal: at most 117.5 mW | 113.58 mW (met) | 113.59 mW |
| Cell area, spare cells included | goal: at most 680,000 um2 | 649,532 um2 (met) | 649,980 um2 |
| Clock slew at typical | sign-off clocks check, 150 ps | 133.69 ps, 0 of 9,245 pins over | 135.06 ps |
| Setup and hold, every mode and corner | no negative slack | met (48 of 48); +1.092 ns, +0.053 ns | +1.257 ns, +0.053 ns |
| RTL and bench | release 1.3's | unchanged from e90afe0 to 0567d17 (`rtl/`, `tb/`, `tests/`, `constraints/`); the bridge and the bench changed since (Since release 1.4, below) | - |
| Bench, mutants, coverage | all pass; 85%, 70%; 90% | 17 of 17; 27 of 30, 20 of 20; 99.7% | the same |
| Spare cells | at least 630, by region | 693 | 693 |
| Abstract | unchanged | equal to release 1.2's LEF but for 64 antenna lines | but for 63 |
| GDS repeats | same SHA-256 on a rebuild | 09b61881... in both clones | 5dd3dfe8... |
| Routing, DRC, LVS, antennas, IR | clean; 3% | clean, LVS 10 of 10; 0.024% | clean; 0.025% |
| Scan chains, control outputs after reset | 8 shift; never X | 8 chains, 9,119 flops shift; none X or Z | the same |
| Hand-off views | checked, trunk report complete | `handoff-check`, `check-liberty`, `view-trunk-bad`, `check-lef-gds` and `lef-unchanged` passed; verdict PASS at slow | passed, but the trunk report gave no verdict |

### Since release 1.4

The bridge now holds its error across `rst_dsp_n` (`error_q` has no
reset), so a refused access (C0 or C1 while busy, or an unmapped address)
that `rst_dsp_n` meets while its acknowledge crosses into `hclk` ends with
ERROR. Release 1.4 ends such an access with OKAY when `rst_dsp_n` falls
after the first `hclk` synchroniser stage has taken the acknowledge and
before the slave has taken the response, 100 to 153 ns after the address
phase in the bench's sweep at the nominal clocks. The reset_dsp run
ends with 432 refused accesses with `rst_dsp_n` asserted at 0.75 ns steps
through each, which fails 54 of them on the bridge before the fix. The
crossing entries for `error_q` and the register file's read data give
reasons that hold across `rst_dsp_n`. `scan_en` is now also timed on the
routed database with its extraction and the propagated clocks (`make
scan-enable-check-routed`, in the own checks; Honeyguide-RCH specification,
Scan enable).

The layout flow differs from release 1.4's in these points:

- The balance pads stop at 3.44 ns on the placement estimates
  (`LEAF_PAD_CEILING`).
- The route slew repair's extraction also times the clocks, and while the
  latest register clock pin is after 3.48 ns at max RC it upsizes up to
  four buffers on that pin's path. It routes again only the nets of the
  cells that it upsizes and the trunk nets, beside the other nets' wires.
- The tree nets above the leaves take the `clk_tree` rule: met2 at double
  width (0.28 um), met1 and the clock layers at the default width. A
  0.28 um met1 wire would break met1's 0.14 um spacing to the next track
  and to the rail beside its track (Honeyguide-RCH clock distribution,
  Current density).
- Routing obstructions keep every wire under y = 1,687.605 um, the top of
  the abstract's obstructions that the node top holds, and the abstract
  writer's session adds that line.
- The current-density check takes the driver's whole edge (its 20 to 80%
  transition / 0.6), and its bad copy narrows the tree's met1 and met2 to
  a quarter.
- The route marker stage patches each notch (a spacing marker within one
  net) with the net's own metal and routes again only the nets of markers
  between two objects; its routes retry after a stop on a pin without an
  access point (DRT-1231). The detail-route target goes on from the route
  stage's database `5_2_route.odb` where it exists.

Release 1.5, this flow with the bridge fix, is not released yet. Its
builds:

| Run | Commit | Verdict | Cause of a miss, and the change since |
|---|---|---|---|
| 23 | 1aca1f7 | `SIGNOFF PASS`, 28 passed; three own checks failed: insertion 3.509 ns, current density 1.345 of the rms limit (1.042 with the whole edge), `lef-unchanged` (obstruction to y = 1,691.49 um) | one padded node 0.031 ns over its estimate: pad cap and clock repair; 514 um of 0.14 um met2 on a gate drive: met2 rule; a met1 detour above the abstract's line: obstructions (`runs/run23.rst`, `runs/run25.rst`) |
| 26 to 28 | 4774d5e to 73b6fb4 | not finished in a session | the tree rule then doubled met1 as well: first detailed route 5,687 to 8,913 s, most markers beside the tap, and the marker stage's routes there ended with up to 309 markers (`runs/run26.rst` to `runs/run28.rst`) |
| - | 063c552 | `SIGNOFF FAIL`, a clean build on two other machines: antenna (1 net), routing (1 open, 904 met1 spacing markers, the three named between VDD and tree nets, 1 met2 spacing marker and 7 more items), LVS (1 open, 3 shorts), DRC (m1.1 5, m1.2 582, m1.6 4 and 3 more items), parasitics (the open net), record (setup slack 1.6759 ns against release 1.4's 1.0916 ns, 2,862 excepted endpoints against 2,854) | double-width met1: the three named spacing markers lie 0.305 um from a rail's centre, the middle of the 0.13 um gap that a 0.28 um wire on the track beside the rail leaves, and the m1.1 and m1.6 faults lie where run 28's router checker marked a double-width met1 staircase; met1 at the default width since a0d7e2c. The open, its antenna fault and the shorts were not traced (open items). The record still held release 1.4's figures |
| 29 | a0d7e2c to the route stage, d9ba897 from the route marker stage | `SIGNOFF PASS`, 28 passed; every own check passed | its marker stage at a0d7e2c turned eight notches into 14 markers between the trunk and its neighbours by routing the notches' nets and the trunk again: notches patched since d9ba897 (`runs/run29.rst`) |
| 30 | d9ba897 | `SIGNOFF PASS`, 28 passed; every own check passed | a clean build of one commit: run 29's layout and GDS (da222975...) byte for byte, and the same recorded figures (`runs/run30.rst`) |

Run 30's figures: `clk_dsp` insertion 3.418 ns and skew 0.560 ns at the
slow corner with max RC (typical 1.877 and 0.276 ns, fast 1.259 and
0.195 ns), 224 local gate copies, none off its region, clock current
density at 0.826 of the rms limit, setup +1.814 ns and hold +0.040 ns
over every mode and corner, 113.58 mW, 645,917 um2 of cells, 693 spare
cells, and an abstract equal to release 1.2's but for 59 antenna lines.
`runs/signoff.csv` holds its recorded figures, with which the record
check of a sign-off without `--record` compares: `signoff run
signoff/honeyguide_rch.toml` on run 29's build printed `SIGNOFF PASS
honeyguide_rch: 29 passed`, the record check included. The clean build
took 124 minutes on eight threads.

### Four-tap level

`honeyguide_rch_taps4` is the three-tap level's RTL with `TAPS` = 4 (the
define `HONEYGUIDE_TAPS` in `designs/honeyguide_rch_taps4.json` and
`flow/taps4.mk`): D2 fed with D1's output, the fourth tap's multipliers,
gap and blank flags held for four frames and frame 3 as the first eligible
frame. Its outline comes from its own synthesis at 46%, 3:2, and its
configuration `signoff/honeyguide_rch_taps4.toml` includes the locked
`signoff/honeyguide_rch_taps4.limits.toml`. It is not signed off: no build
of it has reached the sign-off yet.

| Item | Four-tap level | Release 1.4 |
|---|---|---|
| Synthesized cells, SRAMs | 65,111 cells of 508,027 um2, nine SRAMs (run 21) | 62,343 cells of 488,527 um2, eight |
| Die | 2,713.54 x 1,816.96 um, 4,930,394 um2 | 2,596.24 x 1,738.08 um |
| Bench, coverage, mutants | 17 of 17 on the four-tap cases (`tests/cases/taps4`); 99.7% lines, 99.7% branches; 27 of 30, 20 of 20 | 17 of 17; 99.7%; 27 of 30, 20 of 20 |
| Faults of the fourth tap | its product dropped, its samples from D1: each fails all 12 bench runs | - |
| Tree on placement estimates, slow | 3.479 ns latest sink (run 22), after 3.698 ns on the first tree (run 21) | 3.522 ns (3.380 ns routed at max RC) |
| Spare cells | 726 in 66 clusters (run 22) | 693 |
| Routed | run 22 stopped in its route slew repair (`runs/run22.rst`) | signed off |

Run 21 fixed the outline and showed the two faults that run 22 took fixes
for: the fft region's tree (3.698 ns on estimates, about 3.56 ns projected
at max RC) and 264 router markers at the north row's SRAM pins, whose
centre lines stood 0.30 um from a met3 track. Run 22, the first build from
a clean clone, routed with 4 markers before its repairs and stopped when
the route slew repair met a driver that was already the strongest of its
family, with every pin inside the limit; the repair now leaves such a
driver. The three-tap level, rebuilt from a clean clone with every flow
change of the four-tap level in place, wrote release 1.4's GDS
(09b61881...).

### Release 1.3

Release 1.3 is a new implementation of release 1.2's function with local
clock gates in the RTL on the banks that hold in most cycles, chosen from
the workload's activity on release 1.2's build (`doc/power.rst`), with
release 1.2's abstract and spare cells. It comes from run 16, one
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit e90afe0
with an empty home and build folder, which printed

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The power goal is met (113.59 mW against 117.5 mW, 119.90 mW in release
1.2), and so is the area goal. The project's own checks passed, `make
handoff` passed on the same build, `signoff run --release` passed
(`SIGNOFF PASS honeyguide_rch: 29 passed`, the record check included), and a second clean clone at the same commit wrote the
same GDS (`doc/release.rst`). Two earlier builds of release 1.3 failed:
run 14 (ec38f23) on the clock slew behind the local gates (308.3 ps at
the typical corner), fixed by a leaf buffer after each gate, and run 15
(4da1d79) on three router markers at SRAM pins, fixed by the route marker
repair (`runs/`).


| Target | Specification | Release 1.3 (run 16) | Release 1.2 (run 13) |
|---|---|---|---|
| Power, typical corner, workload | goal: at most 117.5 mW | 113.59 mW (met) | 119.90 mW |
| Cell area, spare cells included | goal: at most 680,000 um2 | 649,980 um2 (met) | 657,232 um2 |
| Clock slew at typical | sign-off clocks check, 150 ps | 135.06 ps, 0 of 9,245 pins over | 137.8 ps |
| `clk_dsp` insertion delay and skew, slow, extracted | at most 3.5 ns and 0.6 ns | 3.379 ns and 0.488 ns on the flow's single-RC SPEF (3.539 ns and 0.484 ns at max RC) | 3.168 ns and 0.485 ns (3.241 ns at max RC) |
| Gates, flops behind a gate, local gates | within 0.3 ns, 85%; each local gate in its region | 0.005 ns, 91.8%; 88 local gates in 243 copies, 0 off their region, 3.176 ns of enable setup | 0.001 ns, 91.8%; none |
| Setup and hold, every mode and corner | no negative slack | met (48 of 48); +1.257 ns, +0.053 ns | +1.523 ns, +0.034 ns |
| Outputs against release 1.2 | equal | 18 of 18 bench runs equal, 87,591 output changes (`make equivalence-outputs`) | - |
| Bench, mutants, coverage | all pass; 85%, 70%; 90% | 17 of 17; 27 of 30, 20 of 20; 99.7% | 17 of 17; the same |
| Spare cells | at least 630, by region | 693 in 63 clusters | 704 in 64 |
| Abstract | unchanged | equal to release 1.2's LEF but for 63 antenna lines | - |
| GDS repeats | same SHA-256 on a rebuild | 5dd3dfe8... in both clones | 9b27280a... |
| Routing, DRC, LVS, antennas, IR | clean; 3% | clean, LVS 10 of 10; 0.025% | clean; 0.012% |
| Scan chains, control outputs after reset | 8 shift; never X | 8 chains, 9,119 flops shift; none X or Z | the same |

Release 1.3 misses the `clk_dsp` insertion delay target at the slow corner
with max RC, which is how the sign-off times that corner: the trunk report
on run 16's max-RC extraction reads 3.539 ns against 3.5 ns. The 3.379 ns
above was read on the flow's own SPEF, whose single RC set is none of the
kit's corners. Release 1.3's hand-off trunk report is incomplete: each
corner stopped on the local gate count and gives no verdict. The miss
stood in `signoff/pending` until release 1.4 met the target.

### Release 1.2

Release 1.2 is a new implementation of release 1.1's function that takes
back the area and power of release 1.1's global slew margin and adds 704
spare cells, with release 1.1's abstract. It comes from run 13, one
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 2c7fb39
with an empty home and build folder, which printed

    SIGNOFF OPEN honeyguide_rch (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The open item is the power goal, which stands in `signoff/pending` after
three attempts (119.90 mW against 117.5 mW), so release 1.2 is not signed
off with PASS. Every other check passed, and so did the project's own
checks (trunk report, scan shift, four-state reset check, floorplan check
with the spare count, `lef-unchanged`). `make handoff` (its checks passed)
and `signoff run signoff/honeyguide_rch.toml --release` then ran on the
same build; the release run printed `SIGNOFF FAIL honeyguide_rch: 28
passed; failed: goals`, since its bars allow nothing open, and every
other check passed, its record check among them. A second clean clone
repeated the GDS bit for bit (`doc/release.rst`).

| Target | Specification | Release 1.2 (run 13) | Release 1.1 (run 10) |
|---|---|---|---|
| Cell area, spare cells included | goal: at most 680,000 um2 | 657,232 um2 (met) | 732,762 um2 |
| Power, typical corner, workload | goal: at most 117.5 mW | 119.90 mW (open, `signoff/pending`) | 123.8 mW |
| Spare cells | about 1% of the cells, by region | 704 in 64 clusters, counted by region by the floorplan check | none |
| Abstract | unchanged | equal to release 1.1's LEF but for 66 lines of pin antenna areas (`lef-unchanged`) | release 1.0's |
| GDS repeats | same SHA-256 on a rebuild | 9b27280a... in both clean clones (`make gds-repeat`) | dates in the header differ |
| Bench runs, RTL and gate level | all pass | 17 of 17 items; 24 of 24 gate-level runs | 12 of 12; 24 of 24 |
| Setup and hold, every mode and corner | no negative slack | met (48 of 48); +1.523 ns, +0.034 ns | +2.089 ns, +0.052 ns |
| `clk_dsp` insertion delay and skew, slow, extracted | at most 3.5 ns and 0.6 ns | 3.168 ns and 0.485 ns (hand-off SPEF: 3.241 and 0.448 ns) | 3.305 ns and 0.424 ns |
| Gates, flops behind a gate, enables | within 0.3 ns, 85%, at most 4 cells | 0.001 ns, 91.8%, 0 or 1 cell with 7.923 ns of setup | 0.001 ns, 91.8%, 8.189 ns |
| Port-register skew, clock slew at typical | sign-off clocks check | `clk_dsp` 0.096 ns (0.5), worst clock pin 137.8 ps (150) | 0.189 ns, 143.7 ps |
| Slew and load | at most 0.75 ns, each pin's limit | 0 pins over; worst 0.450 ns | 0 pins over; 0.462 ns |
| Routing, DRC, LVS, antennas | clean | 0 router markers, 0 DRC markers (density not checked), LVS 10 of 10, 0 antenna nets | the same |
| IR drop | 3% per rail | within 0.012% | 0.014% |
| Scan chains, control outputs after reset | 8 shift; never X | 8 chains, 9,119 flops shift; none X or Z | the same |
| Hand-off views | checked | `handoff-check`, `check-liberty`, `check-lef-gds` and `lef-unchanged` passed | three checks passed |

### Release 1.1

Release 1.1 is release 1.0 with the interface findings I-1 and I-2 fixed,
made as a functional ECO on release 1.0's routed database
(`doc/eco.rst`). It comes from run 10, one
`make signoff SIGNOFF_ARGS=--record SIGNOFF_ECO_ARGS=--record` from a clean
clone of commit b9ddad4, which printed `SIGNOFF PASS` for release 1.0's
rebuilt database and for the ECO (29 and 30 passed), and its
`--release` run passed (31 passed).

| Target | Specification | Measured | Run |
|---|---|---|---|
| I-1, I-2 fixed | a test each, failing on release 1.0 | patched reset_ahb passes; on release 1.0's RTL it fails on both (`make eco-bench-base-bad`) | run 10 sign-off, CI |
| Bench runs, RTL and gate level | all pass | 12 of 12 on the patched RTL; 24 of 24 on the resynthesised and ECO netlists from four starts | run 10 ECO sign-off |
| Mutants, coverage | 85% and 70% control; 90% lines and branches | 27 of 30, 20 of 20; 99.8% and 99.8% | run 10 ECO sign-off |
| Equivalence | ECO database against the resynthesised netlist | 9,122 register next states, 70 outputs, 456 macro inputs proved | run 10 ECO sign-off |
| Cells added, removed, resized | at most 300 | 66, 45, 1 (112) | run 10 ECO sign-off, frozen |
| Released cells moved; pins, pin order, outline | none; unchanged | 0; unchanged | run 10 ECO sign-off, frozen |
| Nets rerouted | at most 1,400 | 183 | run 10 ECO sign-off, frozen |
| Setup and hold, every mode and corner | no negative slack | met (48 of 48); worst setup +2.089 ns, worst hold +0.052 ns | run 10 ECO sign-off |
| Clock targets | every one met | insertion 3.305 ns (typical 1.956, fast 1.401), skew 0.424 ns, gate pins within 0.001 ns, 91.8% behind a gate, 4 gates with 0 cells from their enable flops and 8.189 ns of setup | run 10, `make eco-checks` |
| Port-register skew, clock slew at typical | sign-off clocks check | passed: `clk_dsp` 0.189 ns (0.5), worst clock pin 143.7 ps (150) | run 10 ECO sign-off |
| Routing, DRC, LVS, antennas | clean | 0 router markers, 0 DRC markers (236 rules, density not checked), LVS 10 of 10, 0 antenna nets | run 10 ECO sign-off |
| Slew and load | at most 0.75 ns, each pin's limit | 0 pins over; worst 0.462 ns | run 10 ECO sign-off |
| IR drop, power | 3% per rail; reported | 0.014% on each rail; 123.8 mW at the typical corner | run 10 ECO sign-off, workload |
| Scan chains, control outputs after reset | 8 shift; never X | 8 chains, 9,119 flops shift; none X or Z | run 10, `make eco-checks` |
| Hand-off views | checked | `handoff-check`, `check-liberty` and `check-lef-gds` passed | run 10, `make handoff` |

### Release 1.0

The figures below are run 8's, the sign-off of release 1.0 at commit
5aa1d81, unless a row names another source. Run 10 gave the same recorded
figures on its rebuilt database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `clk_dsp` cycles per frame | 128 | 128 (`bench_frame_cycles`) | run 8 sign-off, workload |
| Bench runs, RTL | all pass | 12 of 12 (17 of 17 items) | run 8 sign-off |
| Bench runs, gate level | all pass from every start | synthesized and final netlists, 12 of 12 runs each from four starts (24 of 24 items) | run 8 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | run 8 sign-off |
| Code coverage, lines and branches | 90% each | 99.8% and 99.8% | run 8 sign-off |
| Cells, synthesized | about 39,000 (ceiling 78,000) | 63,192 at `TAPS` 3 | run 8 |
| Utilization as synthesized | 46% | 46.03% (49.40% as placed) | run 8, `make check-floorplan` |
| Core, die, 3:2 | fixed outline | core 2,576.0 x 1,716.3 um; die 2,596.24 x 1,738.08 um = 4,512,473 um2 | run 8 sign-off |
| Setup and hold, every mode and corner | no negative slack | met (48 of 48 items); worst setup +2.089 ns, worst hold +0.052 ns | run 8 sign-off |
| `clk_dsp` insertion delay, slow, extracted | at most 3.5 ns | 3.304 ns (typical 1.955, fast 1.400) | run 8, `make trunk-report` |
| `clk_dsp` skew, slow, extracted | at most 0.6 ns | 0.422 ns | run 8, `make trunk-report` |
| Gate clock pins | within 0.3 ns | 0.001 ns | run 8, `make trunk-report` |
| `clk_dsp` flops behind a gate | at least 85% | 91.8% (8,191 of 8,924) | run 8, `make trunk-report` |
| Clock gates on `clk_dsp`, enable cones | at most 4 gates, at most 4 cells, setup met | 4 gates, 0 cells between each enable flop and its gate, 8.189 ns of setup | run 8, `make trunk-report` |
| Port-register skew, clock slew at typical | sign-off clocks check | passed: `clk_dsp` 0.189 ns (0.5), worst clock pin 143.7 ps (150) | run 8 sign-off |
| Scan chains | 8, each shifts | 8 chains, 9,119 flops, every chain shifts on the final netlist | run 8, `make scan-shift` |
| Control outputs after reset | never X | none X or Z (final netlist), all four regional clocks run in reset | run 8, `make xcheck` |
| Static IR drop | 3% per rail | 0.014% on VDD (0.253 mV), 0.014% on VSS (0.247 mV), ideal supplies at the met5 pins | run 8 sign-off, workload |
| Power | reported | 123.9 mW at the typical corner, 75.6 mW of it in the SRAMs | run 8 sign-off, workload |
| Routing, DRC, LVS | clean | clean: 0 router markers on the sign-off's check, 0 DRC markers (236 rules, density not checked), LVS 10 of 10 | run 8 sign-off |
| Antennas | clean | 0 nets over the ratio | run 8 sign-off (2,758 diodes, at most 50 on one net, counted on the routed database) |
| Slew and load at every corner | at most 0.75 ns, and each pin's load limit | 0 pins over; worst 0.462 ns at the slow corner | run 8 sign-off |
| Hand-off views | checked | GDS, LEF with antenna areas, Liberty at three corners, netlists, SPEF at three RC corners, SDC per mode; `handoff-check`, `check-liberty` (within 0.0088 ns) and `check-lef-gds` passed | run 8, `make handoff` |

RTL freeze is declared in the specification (section RTL freeze): the RTL
of run 2 is frozen, and a later change needs a reason from a report, a
review finding or a failing test.

## Tools

The project needs the sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog (the gate-level scan
and reset checks), KLayout, the sky130A PDK with its SRAM macros
(`$PDK_ROOT`) and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `LEVEL=honeyguide_rch_taps4` | on any target below: the four-tap level (`flow/taps4.mk`, `signoff/honeyguide_rch_taps4.toml`, `build/taps4`); the default is the three-tap level `honeyguide_rch` |
| `make ci` | the test command: the model self-test at three and four taps, then for each level `signoff run --only lock,design,bench,coverage,mutants` beside `make ci-flow`, and for the three-tap level `make prove-mutants`, the blanker latency checks and the bridge access monitor with their bad copies; the logs are printed at the end |
| `make ci-flow` | synthesis to global placement, the flow checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and their bad-input copies, the floorplan check and its bad-input copy, the `scan_en` shift check and its bad-input copy, `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `global-route`, `detail-route`, `finish` | one flow stage each, from the database that the stage before saved under `build/flow`; `cts` starts with the spare cells (`flow/spare_cells.tcl`); `global-route` adds rounds of a second session (`flow/grt_repair.tcl`) that repair the nets with antenna diodes to 60% of the slew limit and every net to 80%, until the estimates plus a 17% extraction gap are inside the limits (at most five); `detail-route` ends with a slew repair on the extracted routed database (`flow/route_slew_repair.tcl`: drivers of data nets over 95% of the limit upsized, and while the latest register clock pin is after 3.48 ns at max RC up to four clock buffers on its path, every net routed again, at most four rounds), then, in sessions of their own on the stage's database (`flow/route_marker_stage.tcl`), a repair of the markers that the router's checker finds there (`flow/route_marker_repair.tcl`: each notch, a spacing marker within one net, gets a patch of the net's own metal; the nets of each marker between two objects, from the second round with the nets whose guides cover it, routed again, at most three rounds) and of the nets over the antenna ratio (`flow/route_antenna_repair.tcl`: each net's met4 pieces closed on met4, the net and the nets whose met3 guides cover those pieces routed again, one round a session, at most four); where the route stage's `5_2_route.odb` exists, `detail-route` starts with those sessions and does not route again; `place`'s pin placement fixes every signal pin where release 1.1's LEF has it (`flow/pins.tcl`); `finish` sets the GDS dates to zero (`scripts/gds_dates.py`) |
| `make flow` | every missing stage up to the GDS |
| `make signoff` | `make flow`, then the whole `signoff run` beside `make own-checks`: `scan-shift`, `xcheck`, `trunk-report` and `trunk-report-bad`, `check-floorplan-final` (with the spare count) and `check-floorplan-spares-bad`, `clock-current` and `clock-current-bad`, `scan-enable-check-routed` and `scan-enable-check-routed-bad`, and for the three-tap level `lef-unchanged` and `lef-unchanged-bad`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lef-unchanged`, `lef-unchanged-bad` | the built abstract against release 1.1's LEF, which must be equal but for the pins' antenna areas (counted in the log); a copy with `hsel` moved must fail |
| `make spare-picture` | a marker at every spare cluster of the routed database and one cluster drawn large beside the die (`SPARE_INSET` names it), in `build/spare_picture.png` |
| `make gds-repeat`, `gds-repeat-bad` | the built GDS against the SHA-256 in `GDS_MANIFEST` (default `release/1.2/MANIFEST`); against release 1.1's it must fail |
| `make eco-source`, `eco-synth` | `rtl/` and `tb/` copied to `build/eco/src` with `ECO_PATCH` applied; the copy synthesised with the flow's own settings |
| `make eco ECO_PATCH=eco/NAME.patch` | a functional ECO on the signed-off `6_final.odb` (`doc/eco.rst`, made so for release 1.1 at b9ddad4): changed cones (`scripts/eco_cones.py`), edit, placement and repair (`flow/eco_place.tcl`), routing (`flow/eco_route.tcl`), final report and GDS in `build/eco/flow` |
| `make eco-checks` | scan shift, four-state reset check, trunk report and floorplan check on the ECO database, and `eco-check-bad` (the ECO routing check on a copy without a trunk wire, which must fail) |
| `make bridge-monitor`, `bridge-monitor-bad` | the bench with the bound bridge access monitor and the latency checker in every run; the bench on release 1.0's bridge and slave (`tests/bad/bridge_release_1_0.patch`), which must fail on I-1 and I-2 |
| `make blank-latency`, `blank-latency-bad` | the bound check that the port register to the blanking multiplexer takes at most six cycles, in every run; the same on a blanker with one more stage, which must fail |
| `make equivalence-outputs`, `equivalence-outputs-bad` | every change of the top-level outputs in the 18 bench runs, `rtl/` against `REFERENCE` (default 2c7fb39, release 1.2) extracted by `git archive`; the same on a copy with one reset value changed, which must fail on a difference. Since the bridge holds its error across `rst_dsp_n`, the four reset_dsp runs differ from release 1.2 inside their refused-access sweep, where release 1.2 answers OKAY (`doc/verification.rst`) |
| `make eco-picture` | the ECO database with the added cells highlighted |
| `make scan-shift`, `xcheck` | the scan shift simulation of every chain and the four-state reset check on the final netlist (Icarus), with `scan-shift-bad`, `xcheck-bad` and `xcheck-gate-bad` |
| `make prove-mutants` | `make prove-framer-busy`, then the F0 read-enable mutant proved equal to the RTL and two real changes proved different (Yosys, ABC) |
| `make scan-enable-check` | `scan_en` in the shift mode on a placed database (`SCAN_ENABLE_ODB`, default `3_3_place_gp.odb`) with placement estimates and ideal clocks: setup and hold into every sink and the slews of its tree at the slow and fast corners; `scan-enable-check-bad` (every sink on the port's net) must fail |
| `make scan-enable-check-routed` | the same on the routed database (`FINAL_ODB`) with its extraction, max RC at slow and min RC at fast, and the clocks propagated through the tree; `scan-enable-check-routed-bad` (every tree buffer at `buf_1`) must fail on slew |
| `make prove-framer-busy` | `framer_busy` stuck at 0 proved never to differ on a harness of the packet region (ABC's BDD reachability), with a copy with gaps in the bins and a full-queue cover that must each give a trace |
| `make trunk-report` | `clk_dsp` trunk, region and gate figures at three corners in the functional and the shift mode, judged at the slow corner against the clock targets (`doc/clock.rst`); `TRUNK_PARASITICS=estimate TRUNK_ODB=...` for a database without SPEF |
| `make trunk-report-bad` | the trunk report on four faulty copies, the shift mode with `clk_dsp` at 3 ns and a one-net SPEF, each of which must fail |
| `make clock-current`, `clock-current-bad` | current density of every `clk_dsp` net against the technology LEF's limits at the fast corner on the max-RC extraction, each net's charge in triangular pulses over the driver's whole edge; a copy with the tree's met1 and met2 at a quarter width must fail with `clk_dsp_trunk_0` over |
| `python3 scripts/power_area_breakdown.py` | power by group and unit and cell area by stage and kind of a signed-off build (run 11) |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model; with `--taps 4`, `tests/cases/taps4` |
| `openroad -python -exit scripts/outline.py SYNTH.odb` | the outline at 46%, 3:2, of a synthesized netlist with its macros |
| `make handoff` | the hand-off views from the routed database (`FINAL_ODB`, `FINAL_GDS`), the view checks with `check-lef-gds` and `check-liberty`, and a manifest of views and check results (Honeyguide-RCH hand-off views) |
| `signoff run signoff/honeyguide_rch.toml` | the whole sign-off of `build/flow`; `-D work=build/run2` judges another flow folder |

`build/` is the flow's and the checks' output folder and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the package holds `TAPS` and the register map |
| `tb/` | the self-checking top-level testbench and its bound checkers, a locked copy |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | generated bench cases, a locked copy; `tests/cases/taps4/` those of the four-tap level |
| `tests/faults/` | faults of the four-tap level's fourth tap, which the bench must fail |
| `designs/` | the four-tap level's design file |
| `tests/bad/` | deliberate faults for the project's own checks |
| `constraints/` | one SDC for each mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | macro view copies, flow checks, floorplan check, pictures, hand-off views and their checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification plan, clock distribution, hand-off views, integration notes, release notes |
| `runs/` | run table and run records |
| `release/1.0/` | the release's smaller hand-off views and reports as `make handoff` wrote them from run 8 (generated; `doc/release.rst`) |
| `release/1.1/` | the same for release 1.1, from the ECO database of run 10 (generated; `doc/release.rst`) |
| `release/1.2/` | the same for release 1.2, from the routed database of run 13 (generated; `doc/release.rst`) |
| `release/1.3/` | the same for release 1.3, from the routed database of run 16 (generated; `doc/release.rst`) |
| `release/1.4/` | the same for release 1.4, from the routed database of run 20 (generated; `doc/release.rst`) |

## Open items and known weaknesses

Three-tap level since release 1.4:

- Release 1.5 (the bridge fix in a layout) is not released: run 30, a
  clean build of d9ba897, passed the sign-off and every own check and
  wrote run 29's GDS, but `make handoff`, the release run and its release
  notes were not made (`runs/run30.rst`).
- The route marker stage's checker, in a session of its own, finds markers
  that the route stage's own count did not: in run 29 the slew repair's
  partial route ended at 0 violations, and the stage's database then held
  eight notches (six on `clk_dsp_trunk_1`'s met3 beside the tap). Why the
  two counts differ was not traced. The stage patches notches with the
  net's own metal; the sign-off's DRC and routing checks judged run 29's
  eight patches, and the flow does not check them again.
- The route marker stage routes the trunk nets again whole before each of
  its routes. Beside the other nets' wires that route left 14 markers
  between the trunk and its neighbours in run 29 at a0d7e2c, twice; a
  marker between two objects in a later build would take that route.
- The detail-route target goes on from the route stage's database
  `5_2_route.odb` where it exists, and a failed route marker round leaves
  that database in place. A build that goes on after a failed round with
  a changed script ends on a database that no clean build of one commit
  writes; a run record of such a build says so (run 29).
- The open net `clk_filter_gate_drive_3_clk` (with its met4 antenna fault)
  and the three LVS shorts of the clean build of 063c552 were not traced:
  that build's database is not on this machine, and runs 29 and 30 build
  another route, with the tree's met1 at the default width.
- The clock current density of run 29 peaks at 0.826 of the rms limit on
  `clk_filter_gate_drive_3_clk`'s met1, at the default width, which the
  rule no longer widens; the check's edge (the driver's whole edge
  instead of the 20 to 80% transition) was changed after run 23 failed
  it. Without that change, run 23's first trunk net reads 1.040 of the rms
  limit on its driver's 0.14 um met2 stub, which the router draws at the
  default width whatever the rule (its taper near pins), and a split trunk
  costs 0.15 ns of insertion on the estimates (`runs/run25.rst`).
- The `clk_dsp` skew at max RC is 0.560 ns in run 29 against 0.6 ns, the
  least margin of the clock targets; the tree is balanced on placement
  estimates.
- The clock repair in the route slew repair has chosen no change in a
  finished build yet (run 29's latest clock pin, 3.419 ns at max RC, was
  before its 3.48 ns threshold); its trials ran once, in run 24's session.
- The route slew repair's partial route has run for the same two data
  drivers in runs 27, 28 and 29; the same kind of route failed for a tree
  buffer beside the tap in run 24 (99 markers), and the repair would route
  such a buffer's nets in the same way.
- Each pin access of runs 27 to 29 counted 4 standard-cell pins without
  an access point. Routes in the route marker stage's own session stopped
  on flop reset pins whose nets no repair had touched
  (`u_regs/channel_first[39]` and `u_framer/write_pointer_gray[3]` in run
  28, the second in run 29), and the retry routed on; why a new session's
  route stops on them while the route stage's own routes do not was not
  traced.
- The bound of a bridged access in the interface document (20 `hclk` plus
  20 `clk_dsp` cycles) is derived from the bridge's and the register
  file's stages. No project check measures it. A wait-state probe bound
  into the bench outside the project read at most 13 wait states at the
  nominal clocks, 127 with `hclk` at 5 ns and `clk_dsp` at 40 ns, and 6
  with `hclk` at 40 ns and `clk_dsp` at 5 ns, on the reset_ahb and
  stop_restart runs.
- `make equivalence-outputs` against release 1.2 now fails on the four
  reset_dsp runs, inside their refused-access sweep, where release 1.2's
  bridge answers OKAY; the other 14 runs are equal
  (`doc/verification.rst`).

Four-tap level:

- Not signed off: no build has reached the sign-off (runs 21 and 22).
- `clk_dsp` tree nets above the leaves that drive clock gates or SRAM
  clock pins still get the signal layers from the global router, whose
  only layer control is by net class (a net with a register clock pin among
  its loads is a signal net), and the detailed router treats global-route
  layers as a cost, not a bound. No flow change keeps met1 and met2 to the
  pins: run 22's guides hold 1,490 um of met1 and met2 on 14 of 659 such
  nets (release 1.4's: 1,608 um on 9 of 643, routed to 9,642 um on 643).
- The abstract carries the cell name `honeyguide_rch`, as release 1.4's
  does, so a node library holds one of the two (`doc/handoff.rst`).
- The trunk keeps two inverters with 17 um of the 2,200 um segment rule
  to spare (run 22: 2,182.9 um of route).
- Its trunk rule doubles met1 too (`TRUNK_WIDE_LOW_LAYERS`), for the
  inverters' stubs. A 0.28 um met1 wire on the track beside a rail leaves
  0.13 um to it, under met1's 0.14 um spacing, the fault that the
  three-tap tree rule had; whether the router leaves the trunk's stubs
  there is not known, since no four-tap build has reached the sign-off.

Release 1.4:

- `clk_dsp` tree nets above the leaves that drive local gates or SRAM clock
  pins are routed with the signal layers: the global router gives the
  clock layers (met3 and met4) only to a clock net none of whose loads is
  a register clock pin, and a gate's CLK is one (`doc/clock.rst`, Trunk).
  In run 20, 643 such nets carried 9,642 um of met1 and met2.
- The tree is balanced on placement estimates; their gap to max RC differs
  by up to 0.26 ns between nodes (runs 17 and 20), so the latest branch on
  the estimates (fft) is not the latest at max RC (packet). The 0.120 ns
  left below 3.5 ns in run 20 covers it, not by construction.
- The route antenna repair closes met4 around a net's jog and routes it
  and its neighbours again; it does not place a diode beside a macro pin,
  where no row lies. In run 20 one round cleared the one violation, the
  same net as in run 18.
- The route marker stage routes the trunk nets again whole before each
  route in its session, since such a route cut the `clk_dsp` port stub
  without a report (run 19); nothing in the flow checks the trunk's
  connectivity before the sign-off's routing and LVS checks.
- The notch patch of the route marker repair stays for a notch that the
  router still draws after its rounds; its cause (a via3 on an SRAM pin's
  centre line, which lies off the met3 tracks) is traced; runs 17 to 20
  drew no notch.
- The router's checker marks li1 shapes inside cell pins (90 markers),
  which the route marker repair counts and leaves to the sign-off's DRC.
- The first trunk net's 0.14 um met2 stub at its driver reads 0.999 of the
  kit's rms current limit (`make clock-current` on run 20's database), a
  pass without margin; the four-tap level widens the trunk's met1 and met2.
- The sign-off's DRC leaves the density rules and the inside of the SRAM
  macros unchecked, as it notes.

Release 1.3:

- Its `clk_dsp` insertion delay at the slow corner with max RC is
  3.539 ns, over the 3.5 ns target (listed in `signoff/pending` until
  release 1.4 met it), and its hand-off trunk report gives no verdict.
- The route marker repair ran in the detailed-route stage's session, where
  the router did not start again from the database (`runs/run16.rst`).
- The met1 and met2 on `clk_dsp` tree nets above the leaves (642 nets,
  11,362 um in run 15).
- The tree trials judge the flop clock pins' slew at the typical corner
  on placement estimates by hand (OpenSTA), not by a project check.

Release 1.2:

- The power goal (117.5 mW) stands in `signoff/pending` after three
  attempts; the best figure is 119.90 mW (run 13, release 1.2), limited by
  the registers (19.1 mW, most of it their clock pins' internal power) and
  the SRAMs' fixed 64 mW. The sign-off's verdict is therefore OPEN, not
  PASS, while the row stands.
- `clk_dsp` tree nets above the leaves that carry antenna diodes are
  routed partly on met1 and met2, although the platform holds non-leaf
  clock nets to met3 and met4 in global routing; the cause was not found.
  Their branches read up to 0.29 ns later, relative to the others, after
  extraction than on the estimates that balance the tree (run 13). The
  skew target holds (0.485 ns) because those branches are not the latest.
- The global-route rounds' settle rule uses a 17% gap between estimated
  and extracted slews, which run 12 found to be a typical gap, not a
  bound (up to 1.49 times on single pins). The slew repair on the routed
  database is what holds the limit; it has upsized cells inside the flow
  in run 13 only (two drivers, one round), after its first attempt in the
  flow stopped on an erased flow variable (fixed in 2c7fb39).
- The extraction in the slew repair uses the kit's worst-case rules with
  the via resistances of the flow's technology; it read the one failing pin of
  run 12's first attempt exactly as the sign-off did, and was not compared
  on more pins.
- Power recovery on global-route estimates was tried and dropped (run 11,
  trial D).
- The spare bins at the west and east ends of the logic band hold a
  cluster each where no logic lies.

Release 1.1:

- The limit that the port register to the blanking multiplexer takes at
  most six cycles, and the check that every `clk_dsp` access equals a host
  transfer, are modules bound into the design and run by `make
  blank-latency` and `make bridge-monitor` (in CI), not by the sign-off's
  bench, which may reach nothing inside the design and also runs on flat
  netlists.
- The short `hresetn` case of I-2 is tried at one pulse position (2 ns,
  starting 1 ns after the `clk_dsp` edge that first samples the request),
  in four attempts of the reset_ahb run.
- The ECO repairs its touched nets on placement estimates, with the rest of
  the design held. Hold on the new paths is repaired to a 0.1 ns margin;
  the extracted figures come only from the sign-off.
- Every ECO routing attempt so far first stopped on DRT-1231 at
  `u_detector/flags[54]`'s reset pin, whose net the ECO does not touch, and
  routed once that net was stripped too. The cause was not traced.
- The router left the three `clk_dsp` trunk nets open after patching them
  beside the changed cells, without a report (run 9), so the ECO reroutes
  them whole. Why the patch opened them was not traced.
- `scripts/eco_cones.py` handles changed register pins only. A changed
  input of a kept module or an output port, a new or removed register, a
  register of another cell type or a constant in a new cone stops it with a
  message.

Release 1.0:

- Run 6 had an `hclk` leaf buffer of the tree builder 309 um from its 13
  sinks (156 ps at the typical corner). Run 7's and run 8's trees have none,
  but nothing
  in the flow holds a leaf buffer near its sinks.
- The last trunk inverter drives the four gate clock pins at 158 ps of slew
  at the typical corner (run 6), above the 150 ps that the sign-off holds
  register clock pins to; the sign-off does not count gate pins.
- The router's own report kept ten markers at four D1 input pins in run 7,
  and eight on met4 at four `addr1` pins on S0's outline in run 8, which
  neither the sign-off's router check nor the KLayout deck found. Run 8's
  markers match via3 pads off the pin centre lines that the routed database
  and the GDS do not hold (their vias sit on the centre lines, with met4
  gaps of 0.325 um or more, runs/run8.rst). Why the router reports a state
  that it did not write out was not traced.
- The sign-off's DRC deck ran without its density rules.
- The north SRAM row stands where its long-edge pins lie at least 0.1 um
  from a met3 track. The rule rests on three observed distances (0.16 and
  0.14 um clean, 0.04 um with 274 markers), not on a traced mechanism.
- CI time depends on the machine. With release 1.1's checks added,
  `.ci/run` took 14.3 minutes (855 s) and passed on a clean clone of commit
  aee2828 with an empty home folder, and 14.8 minutes (890 s) at commit
  6d385d2 while a sign-off run of six jobs shared the machine, within the
  aim of 20 minutes. Before them it took 12.0
  minutes at commit 1954fec, CI's own run at an earlier landing took 28.5
  minutes (1,709 s), and `make ci` took 30.5 minutes at commit 95f3091, so
  the aim is not met on every machine. At commit 5d35fa6 it passed in 25.7
  minutes (1,540 s) on a clean clone while run 26 routed beside it, and at
  commit 9f71253 in 33.3 minutes (1,995 s) while run 27 routed beside it.
  CI's own run at the landing of commit 799077b took 36.1 minutes (2,164 s).
- The synthesized netlist has 63,200 cells against the planned 39,000. The
  26 pipelined multipliers, the FFT's flip-flop delays and the compressor are
  larger than the plan's estimates (run record 0).
- Mutants: 27 of 30 caught over all modules and 20 of 20 in control logic,
  and the same by the twelve runs of `design.json` alone (commit dd31fac,
  `build/signoff/function`). Bit 3 of `u_sequencer.end_number_q` inverted is
  now caught by design in stop_restart, whose last session starts while the
  port already streams. Three survive the bench. `u_fft.F0` port-1 read
  enable stuck at 1 is proved equal (`make prove-mutants`), and the lost
  reset of `u_clock_regions.detector_enable_q` is caught by the regional
  clock check of `make xcheck` (`make xcheck-gate-bad`), not by the bench.
  `framer_busy` stuck at 0 in the packet busy term is proved never to differ
  on a harness of the packet region (`make prove-framer-busy`, in CI), and
  stays a survivor of the bench. The proof holds under bin stream
  assumptions at the notch output (pair order, no gap before bin 64, late
  starts only from an idle region, one skipped bin after such a start) that
  rest on an argument about the split, the drain hold and the packet gate,
  not on a proof (verification plan, Status).
- The `reset_dsp` failures at `clk_dsp` 10 ns and 15 ns were faults of the
  bench (a read-back issued while the bridge was still in reset, and a port
  that carries 80 words a frame against packets of 82); the RTL is unchanged
  (verification plan, Status). The six clock-ratio runs stand as an extra
  bench in the sign-off configuration, because `design.json` already has the
  twelve runs that the bench check takes. Only the coverage and mutants checks
  run them, and a release does not count them.
- The sign-off command's mutant simulation read a variable indexed part-select
  with a multiplied base (`mask[32*index +: 32]`) of the register file wrongly,
  so every bench run failed on the unmutated RTL. The register file now
  decodes each word with constant selects, which Yosys and Verilator read
  alike; the behaviour is unchanged.
- Three reset paths rely on clock ratios rather than a handshake, derived in
  the specification (Clocks, resets and crossings): the bridge after `hresetn`
  alone (2 T_dsp < 3 T_h), the stream's 16-cycle wait after `rst_xport_n`
  (6 T_dsp < 14 T_x) and the FIFO clear after a short `rst_xport_n`
  (T_dsp < T_x). The clock-ratio runs stay inside them and pass; no run
  shortens `rst_xport_n` below one `clk_dsp` period, so the last one is
  argued only.
- SRAM timing rests on the macros' typical Liberty, derated by 10%: slow-corner
  figures for paths through the SRAMs are estimates.
