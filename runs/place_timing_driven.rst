Timing-driven placement
=======================

This run is the first full pass of the current scripts: ``make global_route`` from a new floorplan,
on the netlist that synthesis wrote at 09:17 (735,596 um2 of cells with scan flops, 553,746 um2 of
macros). Against the open-channel run it changes three things: global placement is timing-driven,
``repair_timing`` runs without ``-skip_last_gasp``, and the block buffer channels are 100 um wide
instead of 80. The netlist also changed, so the gain cannot be assigned to placement alone.

Timing-driven global placement works with scan flops on this kit. It took 17 minutes against
2.5 minutes without it (``Global placement finished at iteration 1392``), and it kept the
resizer's changes from its second timing pass.

The floorplan stage reported::

    floorplan: die 1813.92 x 1648.08 um, notch 725.76 x 657.72 um, core L 2482676 um2, utilization 51.9%
    floorplan: corridor 289.08 um wide, x 794.28 to 1083.36, y 986.58 to 1644.30

and the place stage::

    place: setup_wns_slow_ns -0.044
    place: setup_tns_slow_ns -0.990
    place: hold_wns_fast_ns -0.164
    place: profile_loop_slow_ns 0.757
    place: profile_loop_fast_ns 5.277
    place: 60213 cells, cell area 806895 um2, macro area 553746 um2, utilization over the L 54.8%

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, fast (ns)
     - profile loop, slow / fast (ns)
     - utilization over the L
   * - open channels
     - -0.574
     - -24.72
     - -0.175
     - -0.574 / 4.703
     - 55.0%
   * - timing-driven
     - -0.044
     - -0.99
     - -0.164
     - +0.757 / 5.277
     - 54.8%

The profile loop now keeps 0.757 ns at placement, above the 0.6 ns that global routing is
expected to take. Hold is still with ideal clocks and unrepaired. ``scripts/check_floorplan.py``
passed all 16 checks on this database (chains of 650 and 651 flops, 5,206 scan flops, one lockup
latch).

Not checked here: the clock tree, hold repair, detailed routing and sign-off.

Global route
------------

``flow/global_route.tcl`` then routed the same database in 7 min 41 s::

    Metal1           27416          6175           22.52%             1 /  0 /  1
    Metal2          173280         79166           45.69%             0 /  1 / 18
    Metal3          284484        112965           39.71%             2 /  0 / 12
    Metal4          426360         69310           16.26%             0 /  1 / 174
    Metal5          513045         69838           13.61%             4 /  0 / 54
    TopMetal1          92408          6220            6.73%             1 /  1 / 47
    Total          1516993        343674           22.65%             8 /  3 / 306
    global_route: overflow corridor 0
    global_route: overflow corner 0

The corridor and the notch corner are clear, as the plan requires, but the block still has 306
units of overflow. Widening the block buffer channels did not remove the hot spot at their east
ends (x 770 to 778 um, y 1,245 to 1,325 um, up to 4 a cell). Timing on the global route estimate
falls to -1.870 ns WNS and -97.5 ns TNS at the slow corner, and the worst paths now end at the
block buffer column registers (``u_block_buffer/odd_column[18]``), whose nets detour around that
hot spot. The profile loop reads -0.191 ns at slow and 4.890 ns at fast. Both are open.
