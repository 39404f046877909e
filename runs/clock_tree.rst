Clock tree
==========

``flow/cts.tcl`` built the trees on the placed database of the clean global route (see the global
route record), with 8 threads, in about five minutes. It ran ``clock_tree_synthesis`` with
``sg13g2_buf_16`` at the root, ``sg13g2_buf_4`` to ``sg13g2_buf_16`` in the tree, clusters of at most
8 sinks within 60 um, a buffer every 100 um, balanced levels and no non-default rule. Clock nets
route on Metal3 and above.

The SRAM clock pins were taken off ``clk`` before the tree was built and hung on it afterwards.
The macro data inputs need up to 1.05 ns of hold at the slow corner, so each macro gets its own
``sg13g2_buf_8`` beside its clock pin, driven from the tree buffer whose arrival brings the macro
about 0.5 ns ahead of the median register. The tree builder reported::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 2305
    [INFO CTS-0102]  Path depth 13 - 14
    [INFO CTS-0098] Clock net "stage_clk"
    [INFO CTS-0099]  Sinks 1562
    [INFO CTS-0098] Clock net "engine_clk"
    [INFO CTS-0099]  Sinks 1681
    [INFO CTS-0098] Clock net "hclk"
    [INFO CTS-0099]  Sinks 113

and the stage placed the macros as follows (slow corner)::

    cts: 5286 register clock pins, arrival 0.573 to 2.553 ns, median 2.205 ns at the slow corner
    u_block_buffer/u_bb_e0/u_macro/A_CLK     1.630 ns, 0.575 ns before the median register
    u_block_buffer/u_bb_o1/u_macro/A_CLK     1.532 ns, 0.672 ns before the median register
    u_plane/u_plane0/u_macro/B_CLK           1.702 ns, 0.502 ns before the median register
    u_profile/u_prof/u_macro/A_CLK           1.614 ns, 0.591 ns before the median register

The SDC was then read again with the tree built, so that the port budgets count from the mean
register arrival, and ``repair_timing`` ran for setup (margin 0.3 ns) and hold (margin 0.05 ns) with
both corners loaded. It resized 104 cells, added 18 buffers for setup and 209 hold buffers, most
of them on scan paths into ``SCD`` pins.

Clock arrival at the register clock pins, with placement parasitics, excluding the two clock
gates (the earliest pins are the ``hclk`` synchronizers):

.. list-table::
   :header-rows: 1

   * - corner
     - min (ns)
     - 5% (ns)
     - median (ns)
     - 95% (ns)
     - max (ns)
   * - slow
     - 0.570
     - 2.180
     - 2.217
     - 2.356
     - 2.603
   * - fast
     - 0.265
     - 1.016
     - 1.055
     - 1.132
     - 1.334

``report_clock_skew`` gives 1.901 ns of setup skew on ``clk``, but it measures from a register to
the clock pin of ``u_engine_gate/u_cell``, whose arrival (0.642 ns) is early by design, so the
register spread above is the figure to use.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS, slow (ns)
     - hold WNS / TNS, fast (ns)
     - profile loop, slow / fast (ns)
     - cells
     - utilization
   * - placed, ideal clocks
     - -0.019 / -0.04
     - -0.191 / -8.68
     - 0.809 / 5.268
     - 60,016
     - 54.9%
   * - tree built, before repair
     - -1.591 / -92.3
     - -0.204 / -4.64
     - not taken
     - 61,561
     - 
   * - tree built and repaired
     - +0.292 / 0.00
     - +0.050 / 0.00
     - 0.726 / 5.212
     - 61,788
     - 57.4%

Not done here: hold repair with the shift constraints loaded. In functional mode ``scan_en`` is
free, so every shift path inside one clock gets hold repair, and the only place where a chain
changes clock holds a lockup latch. The port register skew that sign-off checks has not been run.
