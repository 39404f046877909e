Why the release 1.1 clock tree spread after routing
===================================================

Record of the reading that chose the clock tree and ECO changes of commits ad6e5e4, a4546ca, 8e1f803,
94c64f7, 05fc18a, 1d70a54 and b0940e4. Every figure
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
net. Commit 8e1f803 makes the leaves ``sg13g2_buf_8``; both were run side by side from clean clones
at eight threads each:

- ``signoff_tenth_stopped`` (a4546ca, ``sg13g2_buf_4`` leaves): the SRAMs were clocked 0.46 to
  0.64 ns before the median register; on the global-route estimate of its clock tree database
  (run ``grt_tenth``) the latest unit came +0.401 ns after the mean (``u_steer``) and the earliest
  register 0.421 ns before it (``u_profile``). Detailed routing needed 51 iterations to reach 0
  violations (the eighth run 31), again with its last violations over ``u_bb_o1``. The route stage
  ended clean; the run was stopped before its extraction, to free the machine for the next run.
- ``signoff_eleventh_stopped`` (8e1f803, ``sg13g2_buf_8`` leaves; 55,702 cells and 802,148 um² at the
  clock tree stage against 55,680 and 794,629 um² with ``sg13g2_buf_4`` leaves): detailed routing
  reached 0 violations at the seventh iteration. On the route stage's extraction setup was -0.095 ns
  at slow (eighth run -0.667 ns) and hold -0.054 ns at fast (-0.045 ns). The registers' arrivals,
  read as above (run ``tree_eleventh``): mean 2.244 ns; ``u_dft``, ``u_power`` and ``u_ingest``
  within 2.03 to 2.17 ns (``u_ingest`` to 2.675 ns); ``u_steer`` 2.370 to 2.892 ns, 327 of its 581
  registers more than 0.5 ns after the mean; the block buffer columns to 2.841 ns and ``u_plane``
  to 2.763 ns; 369 registers over in all. A ``u_steer`` register's path from the root shows where:
  up to the level-2 branch the extraction was faster than the estimate (1.035 against 1.231 ns at
  the output of ``clkbuf_2_1_0_clk_regs``), but ``clkbuf_2_1_1_clk_regs`` and
  ``clkbuf_2_1_2_clk_regs``, in the channels on either side of the ``u_bb_o0`` and ``u_bb_e1`` rows,
  took 0.284 and 0.210 ns against 0.129 and 0.126 ns estimated, and every level below them took
  0.02 to 0.05 ns more than estimated. The net between them has to leave one channel, pass the
  macros' east ends or cross them, and enter the next. The first ECO pass of the old flow moved 36
  leaves; the run was stopped in that pass, since the fix below was ready.

Branch upsizing on the extraction
---------------------------------

Run ``upsize_eleventh_route``: on the eleventh run's routed database with its extraction (placement
estimate first, as the ECO passes now do), ``upsize_late_branches`` of ``flow/common.tcl`` made one
clock buffer an ``sg13g2_buf_16`` a round, the one above the most registers more than 0.3 ns after
the mean, weighted by its extracted stage delay, skipping buffers with a register more than 0.3 ns
before the mean below them. Resizing keeps every wire, so the extraction stays valid from round to
round. After 60 rounds (first ``clkbuf_2_1_1_clk_regs``, ``clkbuf_2_1_2_clk_regs`` and
``clkbuf_2_1_0_clk_regs``, each above 525 late registers):

=================================================  ===============  ===============
5,180 ``clk`` registers at slow (clock gates out)  Before           After 60 rounds
=================================================  ===============  ===============
mean arrival                                       2.244 ns         2.189 ns
earliest, latest                                   1.918, 2.892 ns  1.848, 2.555 ns
more than 0.5 ns from the mean                     369              0
worst setup at slow, ``func``                      -0.095 ns        -0.05 ns
worst hold at fast, ``func``                       -0.054 ns        -0.02 ns
=================================================  ===============  ===============

Commit 94c64f7 put this in the ECO's functional passes in place of the late-leaf moves
(``flow/eco.tcl``: threshold 0.3 ns, floor 0.3 ns, at most 60 rounds); the clock tree stage keeps
its trim, on estimates, with one leaf a net.

Run ``eco_upsize_preview``: the ECO passes of the flow run outside ``make`` (seven threads) on the
eleventh run's routed database. With 94c64f7, ``repair_design`` stopped after the upsizing with
``[ERROR EST-0104] inconsistent parasitics state``; commit 05fc18a makes the placement estimate and
reads the extraction again after the upsizing, and the pass then ran: 60 buffers upsized, 65
buffers inserted and 16 cells resized by ``repair_design``, 57 hold buffers, 1,392 nets rerouted
with 0 violations, 56,878 cells and 819,189 um². On its extraction setup was +0.064 ns at slow and
hold +0.035 ns at fast; the latest register was 0.387 ns after the mean, but eight ``u_plane``
registers on ``clkbuf_leaf_247_clk_regs`` were 0.547 ns before it. The clock tree stage's trim had
hung that leaf on ``clknet_3_5_0_clk_regs`` (0.457 ns before the mean on estimates, 0.326 ns on the
route stage's extraction), and the upsizing of ``clkbuf_3_5_0_clk_regs`` had been allowed because
the mean had meanwhile moved, leaving those registers 0.298 ns before it.

Commit 1d70a54 checks the floor after each resize instead: the earliest register below the buffer
is timed with the new size, and the resize is undone if it lies more than the floor before the
mean. Run ``upsize_floor_trial`` on the same routed database: with a floor of 0.35 ns, 60 rounds
left every register between 0.332 ns before and 0.373 ns after the mean of 2.182 ns (with 0.3 ns,
0.276 before and 0.429 after), at the same worst setup and hold as before. The ECO passes use 0.35 ns.

The preview of 1d70a54 ran the first pass (setup -0.006 ns, hold +0.020 ns at fast on its
extraction, 56,862 cells, 818,971 um²) and stopped in the shift pass: ``repair_timing -hold`` gave
``[ERROR EST-0104] inconsistent parasitics state`` there too, where no buffer had been resized. The
shift pass had made the placement estimate and read the extraction before ``global_route
-start_incremental``, and the functional pass had made them again after it. On the first pass's
database, the shift pass's steps with the estimate and the extraction moved after the start of the
incremental route repaired 22 hold endpoints without the error. Commit b0940e4 makes them there in
both passes.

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
