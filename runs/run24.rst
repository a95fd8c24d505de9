Run 24: a clock repair tried on run 23's routed database
========================================================

Run 24 tried, on run 23's database after its route marker stage
(``5_2_route.odb``, commit 1aca1f7), a clock repair stage for the insertion
miss that run 23 found (runs, Run 23). The stage was a session of the
flow's own (the ORFS ``run`` target, eight threads) with two scripts that
were not committed:

- an extraction session on the database with the kit's max-RC rules, the
  clocks propagated and the flow's SDC, which read the latest register
  clock pin at 3.5086 ns (the trunk report: 3.509 ns), walked its path up
  to the trunk through the clock gates, and tried every stronger cell of
  each buffer's family in place;
- the repair session, which upsized the buffer of the best trial, legalised
  it alone (every other cell locked), removed the wires of its nets and of
  the trunk nets, as the route marker stage does, and routed them again.

The trials and the change:

::

    route clock extract: latest sink 3.5086 ns at u_compressor/buffer_re_q[33]$_DFF_P_/CLK
    route clock extract: trial clk_packet_gate_drive_27 sky130_fd_sc_hd__clkbuf_8 -> sky130_fd_sc_hd__clkbuf_16, latest 3.4847 ns
    route clock extract: trial clk_packet_gate_drive_27_pad_3 sky130_fd_sc_hd__clkbuf_4 -> sky130_fd_sc_hd__clkbuf_8, latest 3.4867 ns
    route clock extract: trial clk_packet_gate_drive_27_pad_3 sky130_fd_sc_hd__clkbuf_4 -> sky130_fd_sc_hd__clkbuf_16, latest 3.4926 ns
    route clock repair: clk_packet_gate_drive_27 sky130_fd_sc_hd__clkbuf_8 -> sky130_fd_sc_hd__clkbuf_16, latest clock pin 3.5086 -> 3.4847 ns at max RC before routing
    route clock repair: 1 cells upsized, the wires of 5 nets removed

The extraction and the trials took about four minutes, and the choice
agreed with the OpenSTA trial of run 23. Legalising moved the upsized cell
by 14.1 um. The route failed as a repair:

- The router stopped twice on a pin without an access point (DRT-1231) at
  reset pins of untouched flops, as release 1.1's ECO did; each net then
  lost its wires and was routed again (the route slew repair's retry).
- After ten iterations 99 violations were left, 41 of them shorts on met3,
  most on the upsized cell's output net (34 markers), the two trunk nets
  (34 and 19) and the reset net (12), beside the tap, where the other
  routes leave them no room.

Run 24 therefore did not go on to the finish, the trunk report or the
sign-off, and its scripts were not committed. The route slew repair met
the same with a route of only the changed nets (run 12: 160 violations, 46
of them shorts on the trunk nets), which is why it removes the wires of
every signal net and routes them again from the global routes. A clock
repair needs that route too (about 30 minutes at three taps), or can join
the route slew repair's round, which already extracts at max RC and routes
everything. Because run 23 also failed the current-density check, which
needs wider rules on the tree nets and so a new tree, the next build of the
level starts from the tree stage, and the clock repair then guards the
latest pin after routing.
