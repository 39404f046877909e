Placement and the macro channels
================================

These three runs placed the full netlist (LANES = 8, about 52,000 cells before scan) in the L
outline that ``flow/floorplan.tcl`` sized for 52% utilization: a 1,822.56 x 1,655.64 um bounding
box with a 729.12 x 661.50 um notch. They differ only in how the channels between facing macros
were treated. Each ran ``make place`` (or the same scripts on a copy of the pdn database) with 8
threads, routability-driven global placement at a target density of 0.62, ``repair_design``,
``repair_timing -setup`` and detailed placement, and timed with parasitics estimated from
placement and ideal clocks.

Soft blockages over the channels
--------------------------------

The first run put a soft placement blockage over each of the four channels (both block buffer
channels, the plane channel and the profile channel) and stitched the chains with
``execute_dft_plan``. The global placer treats a soft blockage as full, so the plane
read-modify-write logic was placed west of the plane macros and its write data crossed up to
700 um of wire to reach ``B_DIN``. The worst path ended there::

     1    0.103    1.540    1.222    9.246 ^ u_plane/_480_/Y (sg13g2_o21ai_1)
     1    0.016    0.114    0.544    9.790 ^ u_plane/u_plane0/wire153/X (sg13g2_buf_2)
                                     -0.572   slack (VIOLATED)

``execute_dft_plan`` also mixed the two clocks in its chains without a lockup latch and left the
scan outputs without port buffers, which led to ``flow/scan_chains.tcl``.

Partial blockages
-----------------

The second run replaced the soft blockages with partial ones at 50% density. The detailed placer
treats a partial blockage as a full one and moved cells up to 480 um out of the channels
(``max displacement 480.3 u``), which wrecked setup at -20.8 ns. Partial blockages were dropped.

Open channels
-------------

The third run left the channels open and stitched the chains with ``flow/scan_chains.tcl``
(8 chains of 649 or 650 flops, one lockup latch where chain 0 passes from ``hclk`` to ``clk``).
The plane write path moved to -0.29 ns and the profile loop became the worst path. The channels
were then kept open, because the logic that fills them is the logic that uses the macro pins.

.. list-table::
   :header-rows: 1

   * - channels
     - setup WNS, slow (ns)
     - setup TNS, slow (ns)
     - hold WNS, fast (ns)
     - profile loop, slow / fast (ns)
     - cells
     - utilization over the L
   * - soft blockages
     - -0.572
     - -17.05
     - -0.145
     - -0.493 / 4.740
     - 60,864
     - 55.0%
   * - partial blockages (50%)
     - -20.769
     - -331.29
     - -0.166
     - -0.571 / 4.709
     - 60,941
     - 55.0%
   * - open
     - -0.574
     - -24.72
     - -0.175
     - -0.574 / 4.703
     - 60,196
     - 55.0%

Hold is reported with ideal clocks before the clock tree, and no hold repair has run. The profile
loop misses by about 0.5 ns in every run. Its worst path is logic inside ``g_sum[2].u_add``, with
four ``sg13g2_buf_1`` fanout buffers in series on ``distance_q[0]`` (1.2 ns), so placement alone does
not close it.

Not checked in these runs: global routing (see the global route record), the clock tree, and
sign-off timing.
