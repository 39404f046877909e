Routed database of the frozen RTL
=================================

This is the chain that gives the final database: the netlist synthesized at 12:00 from the frozen
RTL (50,279 cells without ABC buffers), run by ``make final PNR_BUILD=build/flow_frozen`` with 8
threads through every stage of ``flow/pnr.mk``. The scripts are those of the clean global route,
the clock tree and the SRAM edge records, with two changes to ``flow/route.tcl`` made after the
trial route of the older netlist:

* setup is repaired on the global-route parasitics to a margin of 0.4 ns instead of 0.05 ns, since
  extraction after the trial read up to 0.67 ns worse than that estimate on long nets with weak
  drivers (``u_plane/_271_``, an ``sg13g2_o21ai_1``, drove 0.235 pF into the AHB readout);
* antenna repair and detailed routing are repeated after the first detailed route, because the
  trial ended with 24 nets over the antenna limit.

Placement and clock tree
------------------------

The floorplan came out as in the trial (1,815.84 x 1,648.08 um, 52.0% over the L, corridor
134.88 um). The stages reported::

    place: setup_wns_slow_ns 0.160
    place: hold_wns_fast_ns -0.194
    place: profile_loop_slow_ns 0.658
    cts: 5286 register clock pins, arrival 0.578 to 2.628 ns, median 2.233 ns at the slow corner
    u_block_buffer/u_bb_o1/u_macro/A_CLK     1.589 ns, 0.643 ns before the median register
    u_plane/u_plane0/u_macro/B_CLK           1.712 ns, 0.520 ns before the median register
    cts: setup_wns_slow_ns 0.248
    cts: hold_wns_fast_ns 0.049
    cts: profile_loop_slow_ns 0.552

Repair after the tree resized 125 cells and added 31 buffers for setup and 223 hold buffers.

Global route and repair
-----------------------

The global route had no overflow. With the 0.4 ns margin, repair on the global-route parasitics
added 420 buffers and resized 243 cells, and left the estimate at -0.208 ns, where a first attempt
with the old margin of 0.05 ns (stopped before detailed routing) had left -0.517 ns::

    route global: setup_wns_slow_ns -2.387
    route repaired: setup_wns_slow_ns -0.208
    route repaired: setup_tns_slow_ns -0.409
    route repaired: hold_wns_fast_ns 0.006
    route repaired: profile_loop_slow_ns 0.374

Detailed route and antennas
---------------------------

Detailed routing converged in seven iterations and 17 minutes, with no violations::

    Number of violations = 16505, 3367, 2914, 50, 5, 5, 0
    [INFO ANT-0002] Found 18 net violations.
    route: antenna round 1
    [INFO GRT-0015] Inserted 33 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 detailed routing violations, 0 nets with antenna violations
    Total wire length = 2748377 um.
    Total wire length on LAYER TopMetal2 = 0 um.

One antenna round after routing (33 diodes, a partial reroute of 4 minutes) cleared the 18 nets
that routing left. The router warns that ``repair_antennas`` should run one iteration when it works
on detailed routes (GRT-0121), which is harmless but should be set in the antenna loop.

Final database
--------------

``flow/finish.tcl`` wrote ``build/flow_frozen/final/zabrze_scd.odb``, the DEF, the netlist without
fill, its own SPEF, and found no signal wire on TopMetal2. The GDS (69 MB) merges the kit's cell
and SRAM GDS with the technology file written beside the DEF, so that its LEF paths resolve, and
carries the pins on datatype 2 and their labels on datatype 25. The picture and the worst paths
were committed with this record (commit 6c1346c) as ``runs/final_layout.png`` and
``runs/final_worst_paths.txt``, which later runs replaced.

Timing below is from the flow's own extraction with ``rcx_patterns.rules``, one nominal SPEF read
for both corners. It is not sign-off timing, which extracts each corner with its own RC.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS / TNS, fast (ns)
     - profile loop, slow / fast (ns)
     - cells
     - utilization
   * - placed, ideal clocks
     - +0.160 / 0.00
     - -0.194 / -8.30
     - 0.658 / 5.214
     - 60,011
     - 54.9%
   * - clock tree, repaired
     - +0.248 / 0.00
     - +0.049 / 0.00
     - 0.552 / 5.162
     - 61,818
     - 57.5%
   * - global route, repaired
     - -0.208 / -0.41
     - +0.006 / 0.00
     - 0.374 / 5.092
     - 
     - 
   * - final, extracted
     - -0.648 / -1.91
     - -0.074 / -0.93
     - 1.031 / 5.360
     - 62,604
     - 57.8%

The trial on the netlist before the freeze (``build/flow``, 12:21), routed with the 0.05 ns margin
and no antenna round after routing, ended at -0.863 / -14.74 ns setup and -0.013 / -0.02 ns hold,
with 24 antenna nets. The netlist changed between the two runs as well, so not all of the
difference belongs to the margin.

Open items
----------

* Setup at the slow corner misses by 0.648 ns on ``u_power/g_output[1].square_sum_q[1]`` to
  ``u_power/p16[26]``. The ``p16`` registers sit by the plane channel, and ``u_power/_12523_``
  (``sg13g2_xnor2_1``) drives 0.208 pF across the south arm with a 2.66 ns slew. The operand paths
  from ``u_steer`` into lanes 0 and 2 miss by up to 0.224 ns. Both are long nets with weak drivers
  that the global-route estimate underrates. An ECO round on the routed database with the
  extracted parasitics (resize and buffer, then incremental routing) is the next step.
* Hold at the fast corner misses by up to 0.074 ns from ``p16`` registers into ``B_DIN`` of both
  plane macros. The macro clocks were set 0.5 ns ahead of the registers at the slow corner, but at
  the fast corner ``u_plane0`` is clocked 0.044 ns after the launching ``p16`` register, so the
  macro's 0.379 ns hold requirement binds. The ECO round should repair hold with the extracted
  parasitics at both corners.
* Not checked here: sign-off timing, DRC and LVS decks, IR drop and the port register skew.
