Global route without overflow
=============================

The global route of 09:35 (see the timing-driven placement record) left 306 units of overflow.
Most of it, 220 units, was vertical and lay over ``u_bb_o1``, along its whole width. The rest sat
at the east ends of the block buffer channels and at the west ends of the plane and profile
channels. Two placement runs and one change to the global router removed all of it. Both runs
used the netlist synthesized at 10:13 (738,562 um2 of cells with scan flops), so their figures
are not directly comparable with the 09:35 run.

Operand steering over the odd channel
-------------------------------------

The placer had packed ``u_steer`` into the channel between ``u_bb_o0`` and ``u_bb_o1``, and the
lanes sat below the stack. The 256 operand bits (``op_a``, ``op_b``) therefore crossed ``u_bb_o1``
straight south. Over the SRAMs only TopMetal1 is free for vertical wires, but the global router
also counted Metal4 slivers between the macro's obstructions and supply pins as tracks, which the
detailed router could never use. The congestion report named the nets::

    87 op_b[]   67 op_a[]   56 u_block_buffer/bank_rdata[]   46 odd_column[]   37 wr_data[]

Three changes went into the next run:

* The corridor blockage now covers only the 135 um next to the notch. The strip between the
  block buffer and the corridor (155 um) is open for placement.
* ``flow/place.tcl`` keeps the strip blocked during global placement and then spreads the
  ``u_steer`` cells evenly over it, keeping their order in x and in y, so that the buses leave the
  channels east and turn south in the strip and the corridor.
* ``set_routing_capacity`` in ``flow/common.tcl`` closes Metal2 and Metal4 over every SRAM in the
  global router, except for an 8 um strip along the pin edge.

A fence region was tried first. The global placer counted the notch as fixed area inside the
fence and stopped::

    [INFO GPL-0019] Utilization:                   -14.018 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The overflow fell from 306 to 70 units, and none of it was over the block buffer any more. But
setup at global route fell to -6.283 ns. The worst path ended at ``u_plane1`` ``B_DIN[21]``, driven
from a buffer at (1612.8, 453.6) um, in the profile channel under ``u_plane1``. That macro faces
its pins north into the plane channel, so the wire had to go round its west end::

     1    0.243    3.620    2.787   10.146 ^ u_plane/g_add[3].u_add/u_a_big/u_sum/_160_/Y (sg13g2_o21ai_1)
     1    0.190    2.656    2.097   13.774 v u_plane/g_add[3].u_add/u_a_big/_407_/Y (sg13g2_nand3_1)
                                     -6.283   slack (VIOLATED)

Plane channel and profile macro
-------------------------------

The plane logic did not fit in the 80 um plane channel and spilled into the 60 um channel under
``u_plane1``, on the pinless side of that macro. In the next run the profile macro sits 10 um under
``u_plane1`` with its pins south, so there is no such pocket, and the profile loop has open rows
below its macro. The plane channel and both block buffer channels were widened to 120 um. The
router's report::

    Metal2          174008         84630           48.64%             0 /  0 /  0
    Metal3          287087        109411           38.11%             0 /  0 /  0
    Metal4          427607         68795           16.09%             0 /  0 /  0
    Metal5          515567         61710           11.97%             0 /  0 /  0
    TopMetal1          92408          8990            9.73%             0 /  0 /  0
    Total          1524604        340629           22.34%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:23

``scripts/check_floorplan.py`` passed all 16 checks on the placed database. Its check of the
profile macro now asks for pins south and at most 40 um under ``u_plane1``.

Results
-------

Setup is at the slow corner and hold at the fast corner, with ideal clocks and no repair after
global routing.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup WNS / TNS, placed (ns)
     - setup WNS / TNS, global route (ns)
     - hold WNS, global route (ns)
     - profile loop, global route, slow / fast (ns)
     - utilization
   * - 09:35, steering in the odd channel
     - 306
     - -0.044 / -0.99
     - -1.870 / -97.53
     - -0.180
     - -0.191 / 4.890
     - 54.8%
   * - steering in the strip
     - 70
     - +0.056 / 0.00
     - -6.283 / -169.50
     - -0.187
     - -0.071 / 4.912
     - 55.0%
   * - 120 um channels, profile pins south
     - 0
     - -0.019 / -0.04
     - -1.574 / -25.70
     - -0.198
     - -0.008 / 4.940
     - 54.9%

The remaining setup misses at global route are single long nets in ``u_power`` that size-1 cells
drive toward the ``p16`` registers (``u_power/_12522_`` drives 0.133 pF with a 2.56 ns slew). The
route stage repairs them on the global-route parasitics. The stage's own overflow count read 70
in the last run although the router reported none, because the router writes no report when
nothing overflows and the old one was read. The stage now deletes the old report first.
