==============================
Zabrze-SCD integration notes
==============================

Zabrze-SCD is the cyclostationary carrier classifier of the payload
processor, built as one hard macro on IHP SG13G2. The chip carries one
instance. It takes 32-bin frames from the channelizer on ``clk`` at 115 MHz,
is controlled and read over an AHB-Lite slave on ``hclk`` at 50 MHz, and
raises one level interrupt. Inside it are seven SRAM macros and, in the run
record "First synthesis", 50,325 standard cells. The outline is an L whose
notch at the north-east corner is left to the telemetry controller. The block
is hardened with ``LANES = 8``, and that is the only setting handed over.

The behaviour at the ports and registers is specified in the Zabrze-SCD
interface document, and the design, floorplan and clocking in the Zabrze-SCD
specification. The bit-exact reference model is ``model/scd_model_pkg.sv``.

The block is not signed off. No run record yet covers a clock tree, a
detailed route or sign-off timing. The figures reached so far are in the
specification, section Timing budgets.

Hand-off views
==============

Every view is built under ``build/``, which is a link to a cache folder
outside the checkout, and none of them is committed. The table lists the
targets of the Makefile that write them. Each physical stage writes its
database as ``build/flow/<stage>/zabrze_scd.odb`` with its log beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - View
     - Make target
     - Output
     - State
   * - Synthesized netlist
     - ``synth``
     - ``build/flow/synth/zabrze_scd.v`` (with ABC buffers) and
       ``zabrze_scd.odb`` (buffers removed)
     - Built and recorded.
   * - Placed database with scan chains
     - ``place``
     - ``build/flow/place/zabrze_scd.odb``, ``.def``, ``.png``
     - Built and recorded.
   * - Global route check
     - ``global_route``
     - ``build/flow/global_route/zabrze_scd.odb``, written only if the
       corridor and the notch corner have no overflow
     - Built and recorded.
   * - Final netlist
     - ``final``
     - ``build/flow/final/zabrze_scd.v``, without fill cells
     - Target exists, no recorded run.
   * - SPEF
     - ``final``
     - ``build/flow/final/zabrze_scd.spef``
     - Target exists, no recorded run.
   * - GDS
     - ``final``
     - ``build/flow/final/zabrze_scd.gds``, merged with the cell and SRAM
       layouts of the PDK
     - Target exists, no recorded run.
   * - LEF abstract
     - none
     -
     - Not built.
   * - Liberty, slow and fast corners
     - none
     -
     - Not built.
   * - SDC by mode
     - none
     - ``constraints/zabrze_scd_func.sdc``, ``constraints/zabrze_scd_shift.sdc``
     - Source files only. They call a procedure of the sign-off tool to place
       port delays at the mean clock arrival, so a stand-alone SDC for the
       chip is still to be written.

``final`` runs the clock tree (``cts``) and routing (``route``) stages before
it, and ``signoff`` builds ``final`` and then runs the sign-off command.
The other targets are ``synth-lanes4`` (size reference), ``early-synth``,
``profile-alone``, ``floorplan``, ``pdn``, ``bench``, ``mutants``,
``coverage``, ``early``, ``check-floorplan``, ``ci`` and ``clean``. Until
the LEF and Liberty views exist, take the outline and pin positions from the
DEF of the latest placed database, and do not time the chip against this
block.

Outline and pins
================

The outline is an L, drawn as a rectilinear die. The notch takes 40% of the
width and 40% of the height at the north-east corner, and the block draws
nothing there. The outline is sized from the synthesized area, so it will
shrink once the netlist with the Booth lane multipliers is placed. The
latest figures and their derivation are in the specification, section
Floorplan. The LEF will be the reference once it exists.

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
the chip must see the block's clock insertion delay, which the Liberty model
will give. An input delay is the time that the chip may use outside the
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
