Detailed routing at the SRAM edges
==================================

``flow/route.tcl`` routes the clock-tree database globally, repairs timing on the global-route
parasitics, repairs antennas, fills the rows and routes in detail with 8 threads. The first two
detailed routes stalled. Both started from the same global route and gave the same counts::

    [INFO DRT-0199]   Number of violations = 16548.
    [INFO DRT-0199]   Number of violations = 4074.
    [INFO DRT-0199]   Number of violations = 3473.
    [INFO DRT-0199]   Number of violations = 845.
    [INFO DRT-0199]   Number of violations = 721.

The first run was stopped at iteration 10 with 545 violations left, falling by about 5% an
iteration, and its tenth iteration alone took 10 minutes. The second run wrote a report after each
iteration. In the report of iteration 2, 884 of the 1,046 violations on Metal4 and above lay over
the block buffer macros, nearly all of them shorts to the macros' own Metal4 supply pins::

    Short
        srcs: net:u_block_buffer/net5574 net:VDD
        bbox = (76.7000, 1183.4150) - (76.9000, 1190.8450) on Layer Metal4

Cause
-----

``u_block_buffer/net5574`` runs from a buffer below ``u_bb_o1`` to the pins of ``u_bb_o1``, which face
north into the odd channel. The global router sent it across the macro on TopMetal1 and put the
via stack down to the pin in the gcell that straddles the macro's top edge (y 1,195.2 to
1,202.4 um, edge at 1,201.22 um)::

    guide TopMetal1 72.0 504.0 79.2 1202.4
    guide Metal4 72.0 1195.2 79.2 1202.4

Inside the macro, Metal4 holds the supply pins and Metal3 is fully obstructed, so the detailed
router could only short the stack. Scan-enable fanout nets and the shared write data of the four
block buffer macros crossed the same way.

Closing TopMetal1 over the macros as well removed the crossings but left 16 units of overflow on
three nets that the global router could not take round the 785 um stack (two ``scan_en`` fanout
nets into the odd channel and ``A_DIN[2]``, which feeds macros in both channels).

Fix
---

``set_routing_capacity`` now closes Metal4 over each SRAM and one gcell (7.2 um) around it, and
leaves TopMetal1 open. A crossing on TopMetal1 must then put its stack down at least one gcell
clear of the macro, where every layer is free. Metal2 stays closed over the macro except along the
pin edge.

The third detailed route, with this capacity, converged in eight iterations and 15 minutes::

    Number of violations = 16947, 3179, 2811, 86, 8, 5, 5, 0
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 2677032 um.
    Total wire length on LAYER TopMetal2 = 0 um.
    route: 0 detailed routing violations
    [INFO ANT-0002] Found 24 net violations.

The global route needed 44 s and no overflow, since the nets that crossed the macros now go round
them. That cost setup on the global-route estimate before repair (-2.155 ns against -1.784 ns),
which repair then recovered.

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
     - setup WNS / TNS after repair, global route (ns)
     - hold WNS, fast (ns)
     - violations after iteration 4
     - end
   * - Metal2 and Metal4 closed over the SRAMs
     - 0
     - -0.286 / -1.21
     - +0.051
     - 721
     - stopped at iteration 10 (545)
   * - TopMetal1 closed over the SRAMs too
     - 16
     - not reached
     - not reached
     - not reached
     - stopped before detailed routing
   * - Metal4 closed one gcell round each SRAM
     - 0
     - -0.194 / -0.75
     - +0.050
     - 8
     - 0 violations at iteration 7

Antenna repair ran only after global routing (107 violations, then 0), and detailed routing left 24
nets over the cumulative ratio of 200, for example 275.84 on Metal3. ``flow/route.tcl`` now repeats
antenna repair and detailed routing after the first detailed route until ``check_antennas`` is
clean or three rounds have run, taking the fill out while diodes go in.
