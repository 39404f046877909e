Why the release 1.1 clock tree spread after routing
===================================================

Record of the reading that chose the clock tree and ECO changes of commits ad6e5e4 and a4546ca. Every figure
comes from the databases of the eighth sign-off run (record "Eighth sign-off run, stopped at the
shift timing gate"), read by scripts outside the flow, or from trials on its placement; none is a
result of the flow.

Method
------

Run ``tree_eighth``: one OpenROAD session for each of three databases of the eighth run, the clock
tree stage with placement estimates, the route stage with its extraction and the SRAM pin stage with
its extraction, wrote every clock buffer (master, place, input and output arrival at the slow
corner, fanout) and every register clock pin (net, arrival, slew). Run ``grt_eighth`` did the same on
the shift-mode hold stage's database after a global route, with the global-route estimates. A short
Python script followed each register's net up to the clock port and compared the arrivals level by
level. Port-register skew here is a register's arrival less the mean of the ``clk`` registers, the
measure that sign-off's ``clocks`` check bounds at 0.5 ns; the flow's mean differs from sign-off's by
about 0.1 ns, and the counts below are the flow's.

Arrivals by unit
----------------

``clk`` registers at the slow corner, in ns after the mean of all ``clk`` registers (largest value
of the unit), with the number more than 0.5 ns after the mean:

==================================  =====  ===========  ============  ============  ============
Registers                           Count  Clock tree,  Global route  Route,        SRAM pin
                                           estimates    estimate      extracted     stage, extr.
==================================  =====  ===========  ============  ============  ============
mean of all ``clk`` registers       5,182  2.486        2.389         2.243         2.223
``u_steer``                         581    +0.136       +0.506 (24)   +0.431        +0.684 (125)
``u_block_buffer`` even columns     128    +0.149       +0.534 (30)   +0.584 (3)    +0.557 (6)
``u_block_buffer`` odd columns      128    +0.161       +0.534 (8)    +0.570 (18)   +0.557 (4)
``u_plane``                         111    +0.545 (29)  +0.313        +0.678 (81)   +0.569 (29)
``u_profile``                       562    +0.348       +0.194        +0.513 (10)   +0.293
==================================  =====  ===========  ============  ============  ============

Before any ECO pass, the route stage's extraction already had 114 registers more than 0.5 ns after
the mean, in ``u_plane``, ``u_profile`` and the block buffer columns; after the ECO passes 166, now
mostly in ``u_steer``.

Two causes
----------

SRAM clock buffers on the register tree. The clock tree stage hangs each SRAM's clock pins on a new
buffer driven from the tree net whose arrival suits the SRAM. The eighth run's stage put that
buffer beside the SRAM and drove it from a level-3 net: three SRAMs on ``clknet_3_2_0_clk_regs`` and
three on ``clknet_3_5_0_clk_regs``, whose ``sg13g2_buf_8`` drivers then carried the wires to the
SRAMs. On the global-route estimate the driver of ``clknet_3_2_0_clk_regs`` took 0.244 ns where the
placement estimate had given 0.141 ns; the block buffer columns behind it and ``u_plane`` behind ``clknet_3_5_0_clk_regs`` came out latest once
routed. The late-leaf trim of the clock tree stage ran before the SRAM buffers were hung, so it did
not see their load.

Late-leaf moves in the ECO passes. The first ECO pass moved 76 leaf buffers whose registers were more
than 0.3 ns after the mean to nets higher in the tree, up to seven onto one net
(``clknet_4_4_0_clk_regs`` and ``clknet_4_5_0_clk_regs``); the second pass moved 37, up to seven
onto ``clknet_4_7_0_clk_regs``. The move was judged on the extraction of the nets as they were, so
the added load was not seen. On the SRAM pin stage's extraction the buffers of
``clknet_3_3_1_clk_regs``, ``clknet_4_7_0_clk_regs``, ``clknet_4_7_1_clk_regs`` and
``clknet_5_15_0_clk_regs``, now with fanout 9, took 0.20 to 0.22 ns instead of 0.13 to 0.14 ns, and the ``u_steer`` leaves that stayed behind
them arrived 0.43 ns later than at the route stage (``u_steer/hold[45]``: 2.482 to 2.907 ns), while
the moved leaves arrived up to 0.5 ns earlier (``u_steer/prefetch[109]``: 2.578 to 2.074 ns). The
setup and hold misses of the eighth run all have such a pair at their ends.

Changes and their trials
------------------------

Commit ad6e5e4 changed the clock tree stage (``flow/cts.tcl``) and the trim (``flow/common.tcl``):

- the buffer that clocks an SRAM became an ``sg13g2_buf_16`` beside the pin of the chosen tree net
  nearest to the SRAM, driving the wire to the SRAM itself, and each tree net took one SRAM at most;
- the late-leaf trim of the clock tree stage runs after the SRAM buffers and ``hclk``'s delay cells
  are in place;
- the trim, at the clock tree stage and in the ECO passes, moves one leaf onto a net at most.

Run ``cts_near_net``: the clock tree stage of ad6e5e4 (six threads) on the eighth run's placement,
then a global route and the same reading. On the global-route estimate the latest unit came to
+0.312 ns after the mean (``u_steer``; block buffer columns +0.236, ``u_plane`` +0.222), against
+0.534 ns with the eighth run's stage, and no register was more than 0.5 ns from the mean. The SRAMs
were clocked 0.53 to 0.66 ns before the median register (0.49 to 0.64 ns before). The stage had
55,656 cells and 794,315 um² of cells, against 55,678 and 794,464 um² in the eighth run.

Run ``signoff_ninth_stopped``: a ``make signoff`` of 28d45c8 (ad6e5e4 with the pending rows
removed) from a clean clone at eight threads. The route stage's global-route estimate read setup
-1.308 ns before repair (eighth run -1.784) and hold +0.030 ns at fast after it (-0.046), but
detailed routing converged slowly: 589 violations after the third iteration (eighth run 245) and
172 after the fifteenth, at five minutes an iteration. They lay over the block buffer SRAMs
(x 50 to 400 um, y 1,100 to 1,200 um), shorts and spacing on Metal4 and Metal5 against ``VSS`` and
``VDD``. The nearest pin of the chosen tree net had put the clock buffers of ``u_bb_o0`` and
``u_bb_o1`` at y = 990 um, south of ``u_bb_o1``, whose wires then had to cross that macro, and the
buffer of ``u_plane0`` at (1,435, 340) um, south of ``u_plane1`` and ``u_profile``. The run was
stopped there. The worst setup path after the route stage's repair (-0.421 ns on the global-route
estimate) ended at ``u_plane0``, clocked at 1.429 ns against 2.577 ns at its launch register.

Commit a4546ca puts the SRAM clock buffer beside the SRAM again, as an ``sg13g2_buf_8``, and keeps
the rule of one SRAM per tree net, the trim after the SRAM loads and the limit of one moved leaf a
net.

The ECO passes' wire estimate
-----------------------------

An ECO pass reads the extraction of its input. Nets that it creates have no entry there, and the
resizer gave them no wire: run ``eco_estimate_placement`` ran ``repair_design`` (margins 20%) on the
shift-mode ECO pass's database of the eighth run twice, once after reading the extraction alone and
once after ``estimate_parasitics -placement`` followed by the extraction. The worst setup endpoint
read the same before the repair in both (-0.82 ns at slow), so the extraction replaces the estimate
on every net it covers. After the repair, ``report_parasitic_annotation`` found 253 drivers without
parasitics in the first session, among them every new ``fanout`` and ``load_slew`` buffer, and 232
in the second, the same 232 that had none before the repair (drivers with no load). ECO passes of
ad6e5e4 make the placement estimate first (``flow/eco.tcl``, ``flow/eco_pins.tcl``).
