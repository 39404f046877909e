==============================
Zabrze-SCD integration notes
==============================

Zabrze-SCD is the cyclostationary carrier classifier of the payload
processor, built as one hard macro on IHP SG13G2. The chip carries one
instance. It takes 32-bin frames from the channelizer on ``clk`` at 115 MHz,
is controlled and read over an AHB-Lite slave on ``hclk`` at 50 MHz, and
raises one level interrupt. Inside it are seven SRAM macros and, in the run
record "RTL freeze", 50,279 standard cells (62,604 in the final layout). The outline is an L whose
notch at the north-east corner is left to the telemetry controller. The block
is hardened with ``LANES = 8``, and that is the only setting handed over.

The behaviour at the ports and registers is specified in the Zabrze-SCD
interface document, and the design, floorplan and clocking in the Zabrze-SCD
specification. The bit-exact reference model is ``model/scd_model_pkg.sv``.

The block is not signed off. The first whole sign-off run (run record
"First whole sign-off run") passes DRC, LVS, routing, the grid and the
function checks, and misses setup and hold after routing, slew and
capacitance limits, port-register skew and the IR drop. Those misses are
listed in ``signoff/pending``, and the views handed over now carry them.

Hand-off views
==============

``make views`` writes the views of the block into ``build/views/`` from the
final database, ``build/flow/final/zabrze_scd.odb``, and builds that database
first if it is out of date. Each view is rebuilt when its database, script
or constraints change, and a missing input stops the build. ``build/`` is a
link to a cache folder outside the checkout, so no view is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - View
     - File in ``build/views/``
     - Contents
     - Checked by ``make views``
   * - Layout
     - ``zabrze_scd.gds``
     - Copy of the flow's GDS, merged with the cell and SRAM layouts of the
       PDK.
     - Not checked again. Sign-off runs DRC and LVS on the flow's GDS.
   * - Abstract
     - ``zabrze_scd.lef``
     - Pins, the L outline and obstructions (see Outline and pins), and the
       antenna gate and diffusion area behind each signal pin.
     - Read back in OpenROAD: size, pins against the ports, pin edges,
       obstruction cover.
   * - Netlist
     - ``zabrze_scd.v``
     - Plain Verilog without supply connections. Fill cells are left out,
       and antenna diodes stay.
     - Read in OpenSTA with each SPEF.
   * - Parasitics
     - ``zabrze_scd_slow.spef``, ``zabrze_scd_fast.spef``
     - Extracted with the platform's OpenRCX rules, capacitance scaled by
       1.12 for the slow corner and 0.88 for the fast corner.
     - Every net with a load is annotated, in OpenROAD on the database and
       in OpenSTA on the netlist.
   * - Timing models
     - ``zabrze_scd_slow.lib``, ``zabrze_scd_fast.lib``
     - Functional mode, one corner each.
     - Read in OpenSTA: every port, ``clk`` and ``hclk`` as clocks, setup
       and hold arcs on the stream and AHB inputs, clock-to-output arcs on
       their outputs.
   * - Constraints
     - ``zabrze_scd_func.sdc``, ``zabrze_scd_shift.sdc``
     - The committed mode constraints as read on the built clock tree.
     - Read in OpenSTA on the netlist with each SPEF. The worst setup and
       hold slack equal the flow's.

``make views-check`` also times the netlist with its SPEF and the model of the
same corner under the same port constraints, and compares the slack port by
port. It fails when the model promises more than 10 ps of slack that the
netlist does not have. The logs and tables are in ``build/views/check/``.

The other targets are ``synth``, ``synth-lanes4`` (size reference),
``early-synth``, ``profile-alone``, ``floorplan``, ``pdn``, ``place``,
``global_route``, ``cts``, ``route``, ``final``, ``bench``, ``mutants``,
``coverage``, ``early``, ``check-floorplan``, ``ci``, ``signoff`` and
``clean``. Each physical stage writes ``build/flow/<stage>/zabrze_scd.odb``
with its log beside it.

Timing models
-------------

Each model was written from the functional constraints with the clock tree
propagated, at one corner. The constraints were read without their driving
cells, because the model would otherwise count the clock driver into every
arc. Use the slow model for setup and the fast model for hold.

The arcs count from the clock pins of the block, so they contain the clock
insertion delay, which the model also states as its minimum and maximum
clock tree path. They contain no clock uncertainty and no on-chip variation,
so you must apply both at the chip as you do for your own registers. The
port budgets in the section Port budgets count from the mean clock arrival
inside the block instead, and the written constraints show that reference
register for each port.

The clock-to-output arc of ``s_axis_tready`` carries its longest path only,
so its hold time at the chip is too optimistic. On the clock tree database,
with parasitics estimated from the placement, the error was 1.21 ns at the
slow corner and 0.44 ns at the fast corner. Time that port from the netlist
and SPEF if your hold margin there is smaller. Every other port of those
models agreed with the netlist within 1 ps. The comparison has not yet run
on a routed database.

Constraints and parasitics
--------------------------

Each SPEF declares ``/`` as its divider, although the flat instance names
hold a slash. That suits a reader that takes the names from the netlist view,
such as OpenSTA. A tool that reads the SPEF against a flat database instead
must read a copy that declares another divider (``|``).

The committed constraints place the port delays at the mean clock arrival
through a procedure of the sign-off tool. The written files resolve that
procedure on the built tree, so each delay names its reference register pin
and the files need nothing beyond the netlist. Write them again whenever the
block is placed or its tree is built again.

Outline and pins
================

The outline is an L, drawn as a rectilinear die. The notch takes 40% of the
width and 40% of the height at the north-east corner, and the block draws
nothing there. The figures and their derivation are in the specification,
section Floorplan, and the LEF is the reference.

LEF has no polygon outline, so the abstract's ``SIZE`` is the bounding box.
The L is stated on the ``OVERLAP`` layer as two rectangles, which is how LEF
describes a rectilinear block to a placer that reads it. Metal1 to TopMetal1
are obstructed over the L, except for the pin shapes. The notch carries no
obstruction on any layer, and TopMetal2 is free over the whole block. A
placer that ignores ``OVERLAP`` treats the whole bounding box as taken, so
you must then place the telemetry controller in the notch by hand.

==========================  ======================================  ==========  ==========================================
Edge                        Pins                                    Layer       Span, with the latest outline
==========================  ======================================  ==========  ==========================================
West                        ``s_axis_tdata``, ``s_axis_tvalid``,    Metal3      y = 976.86 to 1,156.86 um, below the
                            ``s_axis_tlast``, ``s_axis_tready``                 block buffer stack
                            (19 pins)
South                       AHB-Lite, ``irq``, ``clk``, ``hclk``,   Metal2      x = 44.80 to 984.64 um, west of the
                            ``rst_n``, ``hresetn``, ``scan_en``,                profile macro
                            ``test_mode``, ``scan_in``,
                            ``scan_out`` (110 pins)
North, east, notch edges    none
Top                         ``VDD``, ``VSS``                        TopMetal1   Vertical straps, see the section Power
==========================  ======================================  ==========  ==========================================

Place the channelizer west of the block and the AHB fabric south of it. The
block routes its own signals on Metal1 to TopMetal1 and leaves TopMetal2
free, so chip signals may cross it only on TopMetal2.

Power
=====

The block has one voltage domain with the nets ``VDD`` and ``VSS``. The SRAM
supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are tied to them inside. The
supply pins are the block's TopMetal1 straps.

================  ==========================================================
Item              Value
================  ==========================================================
Direction         vertical
Width             2.2 um
Pitch             75.6 um per net, ``VDD`` and ``VSS`` alternating every
                  37.8 um
Extent            from the south core edge to the north core edge, or to the
                  notch line under the notch
First strap       13.6 um from the west core edge
================  ==========================================================

The chip grid on TopMetal2 must cross the block with straps of each net at
200 um or closer, with vias to every TopMetal1 strap of the same net that it
crosses. A strap fed only at its two ends would use more than the whole
limit below by itself.

Static IR drop must stay under 3% of the supply on each rail, counted from
the chip's supply to the cells of the block. The two drops add, so the
budget is split:

=====================================================  =====  =============================
Share                                                  Limit  Estimate
=====================================================  =====  =============================
Block, from its TopMetal1 pins to its cells            1%     about 0.1% (1 mV at 1.2 V)
Chip, from its supply to the block's TopMetal1 pins    2%     your own figure
=====================================================  =====  =============================

The block's estimate is a hand calculation, derived in the specification,
section IR drop. The sign-off IR check has not run yet.

Clocks and resets
=================

=============  ===========================================================================
Port           What the chip must deliver
=============  ===========================================================================
``clk``        115 MHz (8.695 ns) in functional operation. It feeds the core registers,
               two clock gates and the seven macros through a tree inside the block.
``hclk``       50 MHz (20 ns), asynchronous to ``clk``, from the AHB fabric.
``rst_n``      Core reset, active low. You may assert and release it at any time, because
               the block releases it through its own two-flop synchronizer. The path from
               the port is bounded to 8.695 ns.
``hresetn``    Fabric reset, active low, asserted at any time and released on an ``hclk``
               edge as AMBA delivers it. It has the budget of an AHB input, so that
               recovery and removal are timed.
=============  ===========================================================================

In scan shift both clock ports must come from one 25 MHz source, in phase.
Each reset can act alone. What a reset of one domain does to the other, and
when the first access after it succeeds, is given in the interface document,
section Resets.

Port budgets
============

Every delay counts from the mean clock arrival at the block's registers, so
the chip must see the block's clock insertion delay, which the timing models
give as their clock tree path. An input delay is the time that the chip may use outside the
block, from its launching clock edge to the pin. An output delay is the time
that the chip needs outside the block, from the pin to its capturing register.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 16 28

   * - Ports
     - Mode
     - Clock
     - Delay, max and min
     - Driver, load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - func, shift
     - ``clk``
     - 3.9 ns, 0 ns
     - sg13g2_buf_4, 10 fF
   * - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hsize``,
       ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - func, shift
     - ``hclk``
     - 10 ns, 0 ns
     - sg13g2_buf_4, 20 fF
   * - ``hresetn``
     - func, shift
     - ``hclk``
     - 10 ns, 0 ns
     - sg13g2_buf_8
   * - ``rst_n``
     - func, shift
     - none
     - 8.695 ns to the registers, no hold check
     - sg13g2_buf_8
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - 3.9 ns, 0 ns
     - sg13g2_buf_4, 10 fF
   * - ``scan_in``, ``scan_out``
     - shift
     - ``clk``
     - 10 ns, 0 ns
     - sg13g2_buf_4, 10 fF
   * - ``clk``, ``hclk``
     - func, shift
     -
     -
     - sg13g2_buf_8

The budgets of the stream and the AHB-Lite ports bind in functional
operation. In shift the tester holds those ports, and the same numbers are
applied. ``test_mode`` is held at 0 in functional timing and at 1 in shift,
and ``scan_en`` is held at 1 in shift.

Interrupt
=========

``irq`` is an active-high level, driven by a register on ``hclk``, so you can
take it into an interrupt controller on ``hclk`` without a synchronizer. It
is the OR of STATUS.DONE and STATUS.ABORTED and falls when software clears
both with a W1C write. It is low while ``hresetn`` is asserted.

Scan and test mode
==================

``test_mode`` must be tied or driven to 0 in functional use, and ``scan_en``
held at 0. In shift you drive both to 1. ``test_mode`` then opens both clock
gates and passes ``rst_n`` straight to every core register, so hold
``rst_n`` and ``hresetn`` high while you shift and change them only with the
clocks stopped.

The block has eight chains, from ``scan_in[i]`` to ``scan_out[i]``, that
differ in length by at most one flop. Their lengths are given in the
specification, section Test, and will change when the design is placed
again. Chain 0 starts on ``hclk`` flops and passes to ``clk`` behind one
lockup latch, which is why both clocks must come from the same source while
shifting.

No capture mode is constrained, and the flush simulation has no delays, so
shift timing rests on the shift mode of sign-off, which has not run yet on a
routed design.

SRAM BIST
=========

The SRAM wrappers tie every BIST input of the seven macros to functional
mode (``A_BIST_EN`` and ``B_BIST_EN`` at 0, the other BIST inputs at 0) and
the bit masks to all ones. No BIST port reaches the block boundary, so the
chip cannot run a memory BIST on these macros, and the scan chains do not
test the arrays. A chip that needs memory test must ask for a change of the
block.
