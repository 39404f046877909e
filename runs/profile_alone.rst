Profile unit placed alone
=========================

The profile sum must close in one cycle with no exception, so ``scd_profile`` is synthesized and
placed on its own before the full design is placed. ``make profile-alone`` synthesizes it with the
settings of the main run and places it with ``flow/profile/place.tcl``. The core is sized for 50%
utilization (825 x 246 um), ``u_prof`` sits against the north edge with its pins facing the logic,
and the 486 flip-flops are swapped for scan flops and stitched into one chain. Timing uses
parasitics estimated from placement, ideal clocks and ``flow/profile/scd_profile.sdc``, at the slow
(1.08 V, 125 C) and fast corners.

The loop is taken as every register that feeds itself through one or more cycles, which the script
finds by tracing the netlist (276 of the 486 registers). Loop slack is the worst path between two of
them. The target stops with an error when the placed loop keeps less than 0.6 ns at the slow corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - loop setup, slow (ns)
     - loop setup, fast (ns)
     - loop hold, fast (ns)
   * - after ``repair_design``
     - -0.771
     - 4.635
     - 0.169
   * - after ``repair_timing``
     - +0.694
     - 5.227
     - 0.169

The placed loop keeps more than the 0.6 ns that global routing is expected to take. The worst loop path after
repair ends::

     2    0.021    0.307    0.241    4.996 ^ g_sum[0].u_add/u_sum/_315_/Y (sg13g2_xnor2_1)
     2    0.012    0.058    0.273    5.269 ^ g_sum[0].u_add/fanout24/X (sg13g2_buf_4)
     8    0.038    0.133    0.203    5.472 ^ g_sum[0].u_add/fanout23/X (sg13g2_buf_2)
    ...
                                     7.388   data arrival time
                                     8.082   data required time
                                     0.694   slack (MET)

Cause and fix
-------------

At synthesis every path of the unit had at least 2.0 ns of slack. After placement and
``repair_design`` the loop missed by 0.771 ns. Each ``select_q`` bit drives 17 to 25 loads and the
compound adder's carry out drives the exponent and fraction selects, so the fanout limit of 8 turned
both into trees of ``sg13g2_buf_1``, which cost about 1.2 ns in the loop. ``repair_timing`` with a
0.7 ns setup margin resized 57 cells and added 24 buffers for 0.3% more area::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.771 | ...
    final |       0 |      57 |       24 |      0 |     8 |    +0.3% |    0.702 | ...

The main flow must repair setup after placement in the same way, because the loop does not close on
``repair_design`` alone. Register copies of ``select_q`` and of the carry would remove the trees
from the RTL.

Not checked
-----------

Timing-driven global placement crashed in its virtual buffering (signal 11), so the cells were placed
for wire length. No clock tree was built and nothing was routed. Hold at the ``u_prof`` data inputs
misses by 0.200 ns at the fast corner and was not repaired here. The unit's ports carry an assumed
2 ns budget on each side.
