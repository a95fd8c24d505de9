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
`clk_dsp`.

![routed layout](runs/images/run3_routed.png)

The picture is the routed database of run 3 (run records, `runs/`): the
delay-line and FFT macros in the north row, the coefficient, reorder and
history macros in the south row, and the logic band between them.

## Targets and results

Figures come from the run named beside each. Run 3 took run 2's placement
(synthesis to placement as at commit 57fba17) through the tree as at commit bcc5254,
global routing as at b5ec045, detailed routing and the GDS as at 8ffbe56.
Its detailed routing is the second of two passes (`build/run3b`, with the
SRAM pin obstructions). Nothing is
signed off. The whole `signoff` run on run 3 (the run record gives its lines) printed
SIGNOFF FAIL, because eight checks that passed still had rows from run 2 in
`signoff/pending` with nothing left to excuse. Those rows were removed at
commit e4a508b and the same checks, DRC aside, were run again on the same
database with `--only`, which printed SIGNOFF PARTIAL with antenna, electrical
and clocks open. Every item that failed is listed in `signoff/pending` with
its figure and cause.
The clock construction changed after run 3. Run 4 routed the flow's own
leaf trees and port clock buffers to a GDS (no sign-off run). The current
flow, with an inverter tree, SRAM input buffers and the `scan_en` tree, has
reached global routing only, on a preflight copy of run 5. Run 5 itself
stopped in placement (`runs/run5.rst`), so no sign-off of the current flow
exists yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, `clk_dsp` cycles per frame | 128 | 128 (`bench_frame_cycles`) | run 3 sign-off, workload |
| Bench runs, RTL | all pass | 12 of 12 (17 of 17 items) | run 3 sign-off |
| Bench runs, gate level | all pass from every start | synthesized and final netlists, 12 of 12 runs each from four starts (24 of 24 items) | run 3 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20, the same by the twelve `design.json` runs alone | `build/signoff/function` at dd31fac |
| Code coverage, lines and branches | 90% each | 99.83% and 99.84% | run 3 sign-off |
| Cells, synthesized | about 39,000 (ceiling 78,000) | 63,192 at `TAPS` 3 | run 3 |
| Utilization as synthesized | 46% | 46.03% | run 3 |
| Utilization as placed | reported | 49% (detailed placement), 50% after routing | run 2 (run 3 has its placement) |
| Core, die, 3:2 | from the synthesized area | core 2,576.0 x 1,716.3 um; die 2,596.24 x 1,738.08 um = 4,512,494 um2 | run 3 |
| Setup and hold, every mode and corner | no negative slack | met (48 of 48 items); worst setup +1.476 ns, worst hold +0.056 ns | run 3 sign-off |
| `clk_dsp` insertion delay, slow, extracted | at most 3.5 ns | 4.032 ns, missed (4.683 ns in run 3); the current tree 3.529 ns on placement estimates, not extracted | run 4, `make trunk-report` (commit 06479ac); run 5 preflight (3e0f930) |
| `clk_dsp` skew, slow, extracted | at most 0.6 ns | 0.466 ns (1.527 ns in run 3); the current tree 0.325 ns on placement estimates | run 4, `make trunk-report`; run 5 preflight |
| Gate clock pins | within 0.3 ns | 0.001 ns | run 3, `make trunk-report` |
| `clk_dsp` flops behind a gate | at least 85% | 91.8% (8,191 of 8,924) | run 3, `make trunk-report` |
| Clock gates on `clk_dsp` | at most 4 | 4, enable flops with no cell between flop and gate | run 3, `make trunk-report` |
| Scan chains | 8, each shifts | 8 chains, 9,119 flops, every chain shifts on the final netlist | run 3, `make scan-shift` |
| Control outputs after reset | never X | none X or Z (final netlist) | run 3, `make xcheck` |
| Regional clocks in `rst_dsp_n` | gates open | all four open in every sample (synthesized netlist of `build/flow` and run 3's final netlist) | `make xcheck` |
| Static IR drop | 3% per rail | 0.010% on VDD (0.177 mV), 0.009% on VSS, ideal supplies at the met5 pins | run 3 sign-off, workload |
| Power | reported | 120.4 mW at the typical corner, 75.6 mW of it in the SRAMs | run 3 sign-off, workload |
| Routing, DRC, LVS | clean | clean: 0 router markers, 0 DRC markers (236 rules), LVS 10 of 10 | run 3 sign-off |
| Antennas | clean | 2 nets over the ratio at SRAM address pins | run 3 sign-off |
| Slew at the slow corner | at most 0.75 ns | 261 pins over (219 antenna diodes on three nets at SRAM pins) | run 3 sign-off |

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
| `make ci` | the test command: model self-test, then `signoff run --only lock,design,bench,coverage,mutants` and `make prove-mutants` in the background beside `make ci-flow`; the log of the first half is printed at the end |
| `make ci-flow` | synthesis to global placement, the flow checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and their bad-input copies, the floorplan check and its bad-input copy, the `scan_en` shift check and its bad-input copy, `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `detail-place`, `cts`, `global-route`, `detail-route`, `finish` | one flow stage each, from the database that the stage before saved under `build/flow` |
| `make flow` | every missing stage up to the GDS |
| `make signoff` | `make flow`, then the whole `signoff run`, `scan-shift`, `xcheck`, `trunk-report` and `check-floorplan` on the routed design; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `xcheck` | the scan shift simulation of every chain and the four-state reset check on the final netlist (Icarus), with `scan-shift-bad`, `xcheck-bad` and `xcheck-gate-bad` |
| `make prove-mutants` | the F0 read-enable mutant proved equal to the RTL, and two real changes proved different (Yosys, ABC) |
| `make scan-enable-check` | `scan_en` in the shift mode on a placed database (`SCAN_ENABLE_ODB`, default `3_3_place_gp.odb`): setup and hold into every sink and the slews of its tree at the slow and fast corners; `scan-enable-check-bad` must fail |
| `make prove-framer-busy` | `framer_busy` stuck at 0 on a harness of the packet region, and a copy with gaps in the bins that must fail; the proof is undecided, so the target fails and is not in CI |
| `make trunk-report` | `clk_dsp` trunk, region and gate figures at three corners, judged at the slow corner against the clock targets (`doc/clock.rst`); `TRUNK_PARASITICS=estimate TRUNK_ODB=...` for a database without SPEF |
| `make trunk-report-bad` | the trunk report on three faulty copies and a one-net SPEF, each of which must fail |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |
| `make handoff` | the hand-off views from the routed database (`FINAL_ODB`, `FINAL_GDS`), the view checks with `check-lef-gds` and `check-liberty`, and a manifest of views and check results (Honeyguide-RCH hand-off views) |
| `signoff run signoff/honeyguide_rch.toml` | the whole sign-off of `build/flow`; `-D work=build/run2` judges another flow folder |

`build/` is the flow's and the checks' output folder and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the package holds `TAPS` and the register map |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | one SDC for each mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | macro view copies, flow checks, floorplan check, pictures, hand-off views and their checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification plan, clock distribution, hand-off views, integration notes |
| `runs/` | run table and run records |

## Open items and known weaknesses

- The `clk_dsp` insertion target is missed on the last routed tree: 4.032 ns
  extracted against 3.5 ns (run 4, the flow's own leaf trees of
  `clkbuf_16`), with a skew of 0.466 ns that meets its target. Three
  constructions have been tried: the tree builder's leaves (run 3, 4.683 ns),
  the flow's own leaves (run 4) and the current tree of `clkinv_16` on the
  long wires with SRAM clock pins on leaves of their own, which gives
  3.529 ns and 0.325 ns on run 5's placement with estimates (about 3.3 ns at
  run 4's ratio of extracted to estimated) but has not been routed. The
  stage budget and its limits are in the clock document (Stage budget).
  `trunk-insertion` in `signoff/pending` holds the miss.
- The sign-off's antenna, electrical and clock rows are run 3's. The SRAM
  input buffers, the rows under the macros' short edges and the per-pin SRAM
  clock leaves took run 5's preflight global route to no net over the
  antenna ratio with 2,074 diodes (run 4: 1 net, 2,555 diodes), but these
  changes have no routed sign-off yet.
- repair_design after the antenna repair stops on EST-0104 in this build,
  even after a fresh estimate, so the slews after the diodes are reported
  (`grt_slews_diodes.rpt`), not repaired. A 50% slew margin on the earlier
  repairs crashed the placement-stage repair_design (signal 11, run 5).
- Every block pin is now drawn in metal in the GDS by the final-stage hook;
  LVS passed on run 4's database with it, and the sign-off DRC of that copy
  did not finish (hand-off views).
- `make ci` took 30.5 minutes on a clean clone with an empty home folder at
  commit 95f3091 and passed (global placement 12 to 17 minutes with the
  `scan_en` tree, against about 35 before); the aim of 20 minutes is not met.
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
  `framer_busy` stuck at 0 in the packet busy term has no port scenario and
  no decided proof. `make prove-framer-busy` states the bin stream
  assumptions, its copy with gaps fails as it must, and `pdr` did not decide
  the proof in 600 s (verification plan, Status).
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
