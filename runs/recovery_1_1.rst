Area and power recovery for release 1.1
=======================================

Release 1.0 closed with repair that nothing asked for: a 0.2 ns blanket margin on shift-mode hold,
a clock tree of ``sg13g2_buf_16`` cells throughout, a tie cell for every tied pin and a scan enable
spread by ``repair_design``. This record gives the cause of each, the trials that decided what
replaced it, and the figures of each trial at the stage where it was judged. The before-and-after
figures of the whole layout are compared with the table of record "Release 1.0 baseline".

Every trial ran at the clock tree stage or before, on placement estimates, at the slow corner
unless a line says otherwise, in a scratch build beside the baseline. Run names are those of
``runs/runs.csv``.

Shift-mode hold at its cause
----------------------------

In the baseline build (run ``baseline_1_0``, a ``make final`` of 5bd1c5e) the shift-mode hold
stage added 3,444 ``sg13g2_dlygate4sd3_1`` cells, 61,794 to 65,238. ``scripts/hold_cell_endpoints.py``
follows each new cell to the first pin it reaches and back to the register or port that drives it
(cells counted by that pin and by the clock domains at both ends)::

    openroad -python -no_init -exit scripts/hold_cell_endpoints.py build/flow/cts/zabrze_scd.odb \
        build/flow/hold_shift/zabrze_scd.odb

     cells  first pin        from       to
      2135  SCD              clk        clk
       979  D                clk        clk
       123  gate             clk        -
        46  SCD              hclk       hclk
        38  gate             hclk       -
        37  macro A_DIN      logic      -
        33  output port      hclk       -
        15  D                logic      clk
         8  D                hclk       clk
         7  macro B_ADDR     clk        -
         6  macro A_ADDR     clk        -
         6  D                hclk       hclk
         3  gate             logic      -
         8  gate             port       -     (eight haddr bits, one line each in the output)

3,114 of the cells sit on scan hops and data inputs between two ``clk`` registers, and most of the
rest inside one domain too. These paths are timed in the functional mode as well, since the flow's
functional constraints leave ``scan_en`` free, and the clock tree stage had already repaired them to
0.05 ns. The stage's 0.2 ns margin, not the shift mode, bought those cells. Only the paths from
``hclk`` into ``clk`` (the request word, the synchronizer first stages) are timed in shift alone:
there the ``hclk`` tree reaches its 99 registers some 1.9 ns before the ``clk`` tree reaches its
own, and before the stage their hold read -1.265 ns at the slow corner and -0.669 ns at the fast one.

The margin went down to the clock tree stage's 0.05 ns, and the ECO stage got a shift pass that
repairs shift hold on the extracted routed design, where the flow's slack is sign-off's (record
"Second whole sign-off run"). The cross-domain paths were then tried both ways on one placement
(the 1.1 clock tree, below):

======================================  ===============  ================  ===============
Trial                                   Cells added      Shift hold fast   Shift hold slow
======================================  ===============  ================  ===============
``cts_tree_small``: per-path cells      48 (on 33 pins)  +0.050 ns         +0.203 ns
``cts_hclk_balance``: cells at root     3                +0.050 ns         +0.203 ns
======================================  ===============  ================  ===============

Per-path repair put all 48 cells on paths from ``hclk`` into ``clk`` (28 on the request word's mux
inputs, 14 on ``core_kind`` and ``engine_length`` data inputs, 6 on the request synchronizer).
Three delay cells between the ``hclk`` port and its tree's root brought the ``hclk`` registers'
mean arrival to 2.521 ns against 2.486 ns for ``clk``, and the shift stage then found nothing to
repair. Functional slack was the same before and after the three cells (setup +0.044 ns, hold
+0.050 ns fast and +0.203 ns slow), since the port budgets of each clock count from its own mean
arrival. The balance is kept. It moves the ``hclk`` insertion delay that the chip sees from about
0.5 ns to about 2.5 ns at the slow corner.

Shift timing gate
-----------------

The shift timing after the SRAM pin stage (``flow/mode_timing.tcl``) now stops the flow when setup or
hold misses at either corner. It was run on the baseline's routed database, before any ECO pass,
once with the shift constraints and an added hold uncertainty of 2 ns on ``clk``, and once with the
shift constraints as committed. Both runs failed, as they should: ``FAIL: shift hold slow slack is
-1.790371 ns after route`` and ``FAIL: shift hold fast slack is -0.001092 ns after route``; the
second is a real miss of release 1.0 before its ECO passes.

Clock tree
----------

The tree builder, given ``sg13g2_buf_4``, ``_8`` and ``_16``, put ``sg13g2_buf_16`` on all 792 leaves
and 386 of 393 branches and added 361 dummy loads, for clock pins at 37 ps of slew at the typical
corner where the limit is 150 ps. A leaf drives eight clock pins at most (the fanout limit), so the
trial named the leaf buffer (``sg13g2_buf_4``) and the branch buffer (``sg13g2_buf_8``) and turned
the dummy loads off. Both trees were built on one placement (run ``cts_tree_stock`` and
``cts_tree_small``), with the rest of the clock tree stage unchanged:

======================================  ===============  ===============
Figure, after the clock tree stage      1.0 tree         1.1 tree
======================================  ===============  ===============
Tree cells                              1,546            1,185
Tree cell area                          59,324 um²       20,896 um²
Cells of the design                     61,610           61,243
Cell area of the design                 873,147 um²      834,459 um²
Clock group power, slow, activity 0.1   24.5 mW          11.0 mW
Register arrival, slow                  0.798-2.974 ns   0.810-3.031 ns
Registers over 0.3 ns from the mean     63               63
Clock-pin slew, slow, worst and mean    67 ps, 38 ps     139 ps, 78 ps
Setup, slow                             +0.033 ns        +0.044 ns
Hold, fast                              +0.050 ns        +0.050 ns
======================================  ===============  ===============

The power figures come from ``report_power`` at the slow corner with a global activity of 0.1 on
placement estimates: they compare the trees and are not the workload's. The small tree is kept.
Its clock-pin slew at the slow corner stays under the 150 ps that the limit sets at the typical
corner, where slews are lower.

Scan enable
-----------

``scan_en`` reaches the SCE pins of 5,279 scan flops and the gate that forms the clock gates' test
enable. ``repair_design`` had built it a tree of 941 buffers on eleven levels, port buffer included,
886 of them ``sg13g2_buf_1``, and its longest branch was the worst
functional setup path of release 1.0 (``sg13g2_buf_1`` cells driving 0.088 pF at 0.56 ns of slew).
``flow/scan_enable.tcl`` now builds the tree from the port buffer at the south pin: groups of eight
loads by location, one buffer each at the centre, grouped again up the levels. The first trial put
``sg13g2_buf_1`` on every leaf and reached 0.68 ns of slew on the spread block buffer columns; with
``sg13g2_buf_2`` on the 100 leaves whose flops spread over more than 100 um, the tree had 756
buffers on four levels (560 ``buf_1`` and 100 ``buf_2`` leaves, 83 ``buf_4``, 11 ``buf_8``, 2
``buf_16``). That tree went into the first clean run of the 1.1 flow (commit a7eb1a3, run
``signoff_sixth_a7eb1a3``), whose detailed routing stalled over the east end of ``u_bb_o1``: its
tenth iteration took 42 minutes against about 2 in release 1.0's route, with 89 violations, shorts
and spacing to the macro's Metal4 supply pins. A level-two ``scan_en`` net (12 of the violations),
a leaf net and a tie net were among the nets there, and each had loads on both sides of the 785 um
macro, so it crossed it (record "Detailed routing at the SRAM edges" gives the mechanism). Commit
79e1ec6 therefore groups the leaves and the level above them only among loads that lie between the
same macros (``group_in_macro_gaps`` in ``flow/common.tcl``). On the placed design the nets that
cross a gap fell from 40 leaf and 16 level-two nets to 2 and 0, for 765 buffers (579 ``buf_1`` and
85 ``buf_2`` leaves, 88 ``buf_4``, 11 ``buf_8``, 2 ``buf_16``). The run of a7eb1a3 was stopped in
its eleventh detailed routing iteration, after 54 violations and close to two hours in the route
stage. The clean run of 79e1ec6 routed the same area in 32 iterations to no violation, its tenth
iteration in 2 min 37 s.

Tie cells
---------

Every flop has a reset pin, so a flop without a reset ties it high, and the SRAMs' unused pins are
tied too. ``repair_tie_fanout`` gave each of the 6,382 tied pins a cell of its own: 5,215
``sg13g2_tiehi`` and 1,167 ``sg13g2_tielo``, 46,318 um² and a tenth of the cells of release 1.0.
``flow/tie_cells.tcl`` groups the loads by location in eights, the fanout limit, with one tie cell
each: 652 and 146 cells at a7eb1a3. The placed design went from 59,809 to 54,225 cells and from
810,148 to 769,621 um², with setup at placement unchanged (+0.204 ns). With the grouping between
macros of 79e1ec6 the tie nets that cross a gap fell from 26 to 4, for 660 and 151 tie cells, and
the placed design has 54,246 cells and 769,766 um² (setup +0.208 ns).

Resizing beyond slack
---------------------

Up to the shift-mode hold stage, repair had resized 91 cells of the synthesized netlist, 66 of them
scan flops to ``sg13g2_sdfrbpq_2``, for 234 um² more area: the resizer upsizes little here. The
resizer's own power recovery, ``repair_timing -recover_power 100``, was tried once on the 1.1 clock
tree stage's database (run ``cts_power_recovery``): it downsized cells worth 3,835 um² (793,914 to
790,079 um², 0.5%) and took setup at the slow corner from +0.040 to +0.021 ns. Not kept: the gain
is half a percent, and done on the routed database, where the job asks for it, every resized cell
moves its pins and reroutes its nets.

Repair margins
--------------

Each margin of the flow now names its reason in the script:

======================  ======================  ================================================
Stage                   Margin                  Reason
======================  ======================  ================================================
placement               setup 0.5 ns            the global-route estimate read -2.144 ns where
                                                the clock tree stage read +0.035 ns (record
                                                "Release 1.0 baseline")
placement, route, ECO   slew, capacitance 20%   nets rerouted after repair made the misses of
                                                record "Third whole sign-off run"
clock tree              setup 0.3 ns            part of the same loss; the route stage repairs
                                                the rest
clock tree, route       hold 0.05 ns            kept +0.025 ns of hold at sign-off in every
                                                release (record "Fifth sign-off run")
shift-mode hold         hold 0.05 ns (was 0.2)  the clock tree stage's; the ECO's shift pass
                                                repairs on the extraction
route                   setup 0.4 ns            extraction read up to 0.67 ns worse than the
                                                global-route estimate (record "Routed database
                                                of the frozen RTL")
ECO passes              setup and hold 0.05 ns  the flow's extraction equals sign-off's (record
                                                "Second whole sign-off run"); the margin covers
                                                the nets the pass reroutes on estimates
======================  ======================  ================================================

Not done
--------

- No RTL change for finer clock gating was made; the RTL stays at its freeze.
- The trials ran at the clock tree stage, on placement estimates. The sixth sign-off run carried
  them through routing and stopped in the first ECO pass (record "Sixth sign-off run"), so none
  of them has a routed, extracted or signed-off figure yet.
- The power figures of the tree trial are at a uniform activity, not the workload's.
