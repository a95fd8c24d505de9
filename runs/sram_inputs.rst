SRAM input nets: antennas and slews
===================================

Run 3 left two nets over the antenna ratio and 261 slow-corner pins over the
0.75 ns slew limit, 219 of them diodes. This record covers the cause, found
on run 3's routed database, and a trial of the fix on a copy of run 4's tree
database in ``build/trial_flow``.

Cause
-----

``scripts/sram_pin_nets.py`` surveyed the 456 nets into SRAM inputs of
``build/run3b`` (``5_route.odb``). The SRAM pins carry 0.06 um2 of gate area
in the flow's views, a quarter of a ``buf_4`` input, and sit on met3 and met4.
No row lies under the macros, so the bottom-edge address pins (``addr0[1]``
to ``addr0[7]``, ``csb0``, ``web0``) have no legal site within 150 um, and
their drivers sit at the macro corner. The antenna repair placed their diodes
there too, at the far end of the met3 run, and added more in each round:

=====================  ===========  ======  =========  =========  ==================  ===========
Pin                    Driver (um)  Diodes  met3 (um)  met4 (um)  Nearest diode (um)  Slew (ns)
=====================  ===========  ======  =========  =========  ==================  ===========
H0 ``addr0[6]``        999          110     653        492        186                 0.885
C1 ``addr0[3]``        176          65      113        0          187                 1.396
H0 ``addr0[1]``        335          61      424        0          156                 1.239
C1 ``addr1[1]``        377          49      312        0          not measured        0.886
C0, C1 ``clk0/clk1``   136 to 954   64      513        56         17 (median 487)     0.970, 1.023
=====================  ===========  ======  =========  =========  ==================  ===========

The clock row is one net (``clknet_1_0__leaf_clk_filter_tree``) that serves
both filter SRAMs. The slews are sign-off's, with extracted parasitics. In
all, 1,136 of run 3's diodes sit on 61 nets into SRAM inputs.

Fix
---

``flow/sram_input_buffers.tcl`` (``POST_GLOBAL_PLACE_TCL``) gives each of the
440 SRAM signal inputs its own ``buf_4`` just outside the halo, level with
the pin, and marks the short net into the pin ``dont_touch``. On run 4's tree
database 387 buffers legalize within 20 um of their pin (median 15.8 um).
The bottom-edge pins' buffers still go to the macro corner (up to 194 um),
so those short nets stay long. Clock pins are not buffered.

The post-route hook (``flow/post_global_route.tcl``) now makes the
parasitic estimate again after the diodes, runs ``repair_design``, legalizes
and reroutes incrementally, and checks the antennas once more.

Trial
-----

The first trial marked the buffers ``dont_touch`` as well, and the stage's
own ``repair_design`` stopped on them::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_filterbank/C0/sram_input_19618373/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_filterbank/net16930

Only the nets are ``dont_touch`` now. The second trial had not finished when
this record was written, so neither the diode count nor the slews with the
buffers are measured, and the new order of the post-route hook is untested.
Run 4 for comparison: 2,555 diodes, at most 55 on one net, 647 of them on 40
nets into SRAM inputs, one net over the ratio after repair.

Not done: the measurement with the buffers, the setup and hold of the SRAM
input paths with the buffers (``func.sdc``, slow corner), the clock pins,
and a full run.
