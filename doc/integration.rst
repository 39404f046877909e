==============================
Zabrze-SCD integration notes
==============================

Zabrze-SCD is the cyclostationary carrier classifier of the payload
processor, built as one hard macro on IHP SG13G2. The chip carries one
instance. It takes 32-bin frames from the channelizer on ``clk`` at 115 MHz,
is controlled and read over an AHB-Lite slave on ``hclk`` at 50 MHz, and
raises one level interrupt. It contains seven SRAM macros and 56,953 placed
standard cells (release 1.3, fifteenth sign-off run, run record "Release
1.3") on an L-shaped outline whose notch at the north-east corner is left to
the telemetry controller. The block is hardened with ``LANES = 8``, and that
is the only setting handed over.

The behaviour at the ports and registers is specified in the Zabrze-SCD
interface document, and the design, floorplan and clocking in the Zabrze-SCD
specification. The bit-exact reference model is ``model/scd_model_pkg.sv``.

These notes describe release 1.3, which is release 1.2 with a second
functional ECO on its signed-off layout, the fabric reset handshake (section
Release 1.3). Release 1.2 is release 1.1 with one functional ECO, so DROPPED
saturates (section Release 1.2). The fifteenth sign-off run (run
``signoff_fifteenth``, run record "Release 1.3") rebuilt the release 1.1 and
1.2 databases from a clean checkout, checked each against its release's
SHA-256, ran the ECO 2 stage on the release 1.2 database and signed off all
three. Where an ECO changed a figure, the sections below give the figure of
the release that changed it. Every other figure is that of release 1.1, from the
thirteenth sign-off run (run ``signoff_thirteenth``, commit 53dcc4b, run
record "Release 1.1") and the views written from its final database. Release
1.0 (commit 27eb703, run record "Fifth sign-off run") has the same RTL as
release 1.1, and the same outline, pins and grid as releases 1.1 and 1.2.
Where its figures differ for you, the sections below give them too.

All three sign-off configurations passed in the fifteenth run, with every
check that applies, among them slack, electrical, clocks, crossings, DRC,
LVS, routing, antennas, the power grid and the IR drop. The project's own
checks (four-state reset run, scan flush and profile loop) passed on all
three databases.

Release 1.3
===========

In release 1.3 a fabric reset is a handshake that the core acknowledges.
For software, a START, a STOP or a core read issued right after ``hresetn``
rises waits with ``hreadyout`` low until the core has acknowledged the reset
(Zabrze-SCD interface document, section Resets). Every fabric reset, however
short, ends a running integration, and an acknowledge from before a fabric
reset never completes a later read. The register map, the results and every
other behaviour are those of release 1.2.

For the chip, the ports are unchanged, and ``clk`` and ``hclk`` may each run
at any frequency up to the rated one, in any ratio (section Clocks and
resets). Releases 1.0 to 1.2 are specified at the rated frequencies only.
The ECO adds one synchronizer of two ``hclk`` scan flops
(``u_sync_fabric_echo``) to the AHB slave, in chain 0, with its own tie cell
and scan enable buffer, an ``sg13g2_nand2b_1`` at the D pin of
``fabric_alive``, an ``sg13g2_nand3b_1`` at the channel-idle gate, and four
``sg13g2_and2_1`` at the core handshake registers. The outline, the pin
shapes and their order, the power grid and the place of every cell of
release 1.2 are kept. The two flops are new sinks on an existing ``hclk``
leaf, and that is the only change to the clock tree. The views change as
follows against those of release 1.2:

==========================  ================================================================
View                        Release 1.3 against release 1.2
==========================  ================================================================
Layout, netlists, SPEF      The ten cells, their fill and the rerouted nets
Abstract                    Equal
Mode constraints            The ``hclk`` port budgets refer to ``u_ahb/hrdata[8]`` in place
                            of ``u_ahb/hrdata[7]``, the register at the median ``hclk``
                            arrival, which moved with the two new ``hclk`` registers. Every
                            value is the same.
Timing models               The constraints of inputs timed on ``hclk`` move by up to
                            0.014 ns at slow and 0.004 ns at fast, most by the 0.012 ns of
                            that reference. ``scan_en`` hold against ``clk`` moves by
                            0.015 ns at slow, from the new load on the scan enable tree.
                            Every other table is within 0.002 ns.
==========================  ================================================================

Power, timing, clock arrivals, skew and IR drop stay within the figures of
release 1.2 (run record "Release 1.3" gives both).

Release 1.2
===========

For software, one register changes. DROPPED holds at 0xFFFF once it gets
there, until a START takes effect in the core or a core reset clears it
(Zabrze-SCD interface document, section Framing). In releases 1.0 and 1.1 it
wraps to zero, so the releases read differently from the 65,536th dropped
block of an integration on. BLOCKS, the plane and profile words, the register
map and every other behaviour are those of release 1.1.

For the chip, nothing changes at the pins. The outline, the pin shapes and
their order, the power grid, the clock tree and the place of every cell of
release 1.1 are kept, as the sign-off check of the frozen layout showed. The
ECO adds six gates on fill sites in ``u_ingest`` (four ``sg13g2_nand4_1``
beside the counter, one ``sg13g2_or4_2`` and one ``sg13g2_and2_1`` at the
counter's step enable) and one diode (``sg13g2_antennanp``) on a neighbouring
net that the router took over the antenna ratio. The new gates lie on
register paths only, so no path from a port gained a gate. The views change
as follows against those of release 1.1:

==========================  ================================================================
View                        Release 1.2 against release 1.1
==========================  ================================================================
Layout, netlists, SPEF      The seven cells, their fill and the rerouted nets
Abstract                    Equal
Mode constraints            Equal
Timing models               Setup of ``s_axis_tlast`` and ``s_axis_tvalid`` up to 0.010 ns
                            later at slow and 0.003 ns at fast, from rerouted wires on their
                            paths; every other table within 0.002 ns
==========================  ================================================================

Power, timing, clock arrivals, skew and IR drop stay within the figures of
release 1.1 given below (run record "Release 1.2" gives both).

Outline and pins
================

The outline is an L, drawn as a rectilinear die. The figures below are those
of the specification, section Floorplan, and the abstract written from the
database of the thirteenth sign-off run reads back the same size and area.

===========================  ===========================================
Item                         Value
===========================  ===========================================
Bounding box                 1,815.84 x 1,648.08 um
Notch                        726.24 x 657.72 um at the north-east corner
Inner corner of the notch    x = 1,089.60 um, y = 990.36 um
Area of the L                2,514,987 um²
===========================  ===========================================

The views are drawn in R0 with the origin at the lower-left corner of the
bounding box. Place the block in R0, so that the notch lies at the north-east
corner, the stream pins face the channelizer on the west and the AHB-Lite
pins face the fabric on the south. The block draws nothing in the notch on
any layer.

Every signal pin is a 0.2 um wide, 1.0 um deep shape on the die edge. The
positions below are pin centres in the abstract ``zabrze_scd.lef`` written
from the database of the thirteenth sign-off run. They are the same as in release 1.0
and the earlier runs. Buses run in ascending bit order at the edge's pitch, from west
to east on the south edge and from south to north on the west edge.

======================  ======  =========  ===================================
Pins                    Edge    Layer      Centre (um)
======================  ======  =========  ===================================
``scan_in[0:7]``        South   Metal2     x = 48.96 to 106.08
``scan_en``             South   Metal2     x = 114.24
``test_mode``           South   Metal2     x = 122.40
``hclk``                South   Metal2     x = 130.56
``hresetn``             South   Metal2     x = 138.72
``hsel``                South   Metal2     x = 146.88
``hwrite``              South   Metal2     x = 155.04
``hready``              South   Metal2     x = 163.20
``htrans[0:1]``         South   Metal2     x = 171.36 to 179.52
``hsize[0:2]``          South   Metal2     x = 187.68 to 204.00
``haddr[0:12]``         South   Metal2     x = 212.16 to 310.08
``hwdata[0:31]``        South   Metal2     x = 318.24 to 571.20
``hreadyout``           South   Metal2     x = 579.36
``hresp``               South   Metal2     x = 587.52
``hrdata[0:31]``        South   Metal2     x = 595.68 to 848.64
``irq``                 South   Metal2     x = 856.80
``rst_n``               South   Metal2     x = 864.96
``clk``                 South   Metal2     x = 873.12
``scan_out[0:7]``       South   Metal2     x = 881.28 to 938.40
``s_axis_tdata[0:15]``  West    Metal3     y = 941.64 to 1,080.24
``s_axis_tvalid``       West    Metal3     y = 1,089.48
``s_axis_tlast``        West    Metal3     y = 1,098.72
``s_axis_tready``       West    Metal3     y = 1,107.96
``VDD``, ``VSS``        Top     TopMetal1  Vertical straps, section Power
======================  ======  =========  ===================================

The south pins have a pitch of 8.16 um and the west pins 9.24 um. The north
edge, the east edge and both notch edges carry no pin.

The block routes its own signals on Metal1 to TopMetal1, and the abstract
obstructs those layers over the whole L except for the pin shapes. TopMetal2
is free over the whole block, so chip signals and the chip grid may cross the
block on TopMetal2 only. The thirteenth sign-off run found no wire of the block on
TopMetal2.

Power
=====

The block has one voltage domain with the nets ``VDD`` and ``VSS``. The SRAM
supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are tied to them inside. The
supply pins are the block's TopMetal1 straps, 24 of each net, as the abstract
written from the database of the thirteenth sign-off run gives them.

====================  ========================================================
Item                  Value
====================  ========================================================
Direction, width      Vertical, 2.2 um
Pitch                 75.6 um per net, ``VSS`` and ``VDD`` alternating every
                      37.8 um
``VSS`` centres       x = 18.4 + 75.6 k um (k = 0 to 23), the first strap
                      13.6 um from the west core edge
``VDD`` centres       x = 56.2 + 75.6 k um (k = 0 to 23)
Extent                From y = 3.15 um (``VSS``) or 3.56 um (``VDD``) to the
                      north core edge near y = 1,644.5 um, and to
                      y = 988.72 um for the straps under the notch (x above
                      1,089.6 um)
====================  ========================================================

Inside the block, every Metal1 rail has a via stack to each TopMetal1 strap
of its net, and no Metal5 strap lies over the standard cells. Metal5 straps
(1.8 um, in pairs every 15 um) run only over the seven SRAMs, where they
reach the macros' Metal4 supply pins. The grid is described in the
specification, section Layers and power grid.

IR drop
-------

Static IR drop must stay under 3% of the supply on each rail, counted from
the chip's supply to the cells of the block. The drop of the chip grid down
to the block's TopMetal1 pins adds to the block's own drop, so the limit is
split as follows (percentages of 1.2 V):

=============================================  ==============  ============================
Part                                           Share           Figure
=============================================  ==============  ============================
Block, from its TopMetal1 pins to its cells    0.2% (2.4 mV)   0.11% (1.34 mV) on ``VDD``,
                                                               0.12% (1.48 mV) on ``VSS``
Chip, from its supply to the block's pins      2.8% (33.6 mV)  your own figure
=============================================  ==============  ============================

The block's figures come from the sign-off IR check of the thirteenth sign-off run. It
drew the 101.2 mW of the sustained workload at 1.2 V and held every
TopMetal1 pin shape at the ideal supply over its whole length. The block's
share adds to that figure the drop along a TopMetal1 strap between two chip
vias, under 0.5 mV when the strap is fed every 200 um (hand estimate in the
specification, section IR drop).

The chip grid on TopMetal2 must therefore cross the block with straps of each
net at 200 um or closer, with vias to every TopMetal1 strap of the same net
that it crosses. A strap fed only at its two ends would drop 2.6% by itself
in the same hand estimate.

Power consumption
-----------------

Sign-off computed the power of the sustained workload at the typical corner
(1.20 V, 25 C) in functional mode, with the activity of the testbench's
``workload`` run from 13,095 ns to 59,375 ns (thirteenth sign-off run). The
activity comes from a simulation without cell delays, so glitch power is left
out. The figures hold for the typical corner only. The macro
power rests on the kit's SRAM Liberty views and is an estimate, and so is the
total.

=====================  ===========  ===========
Group                  Release 1.1  Release 1.0
=====================  ===========  ===========
Clock network          15.9 mW      27.0 mW
Registers              32.9 mW      32.8 mW
Combinational logic    23.0 mW      24.9 mW
SRAM macros            29.4 mW      29.4 mW
Total                  101.2 mW     114.1 mW
=====================  ===========  ===========

By kind, the total of release 1.1 is 74.3 mW internal, 27.0 mW switching and
0.012 mW leakage power. At 1.2 V it draws about 84 mA from each rail.

Clocks and resets
=================

=============  =============================================================================
Port           What the chip must deliver
=============  =============================================================================
``clk``        Any frequency up to 115 MHz (8.695 ns) in functional operation. It feeds the
               core registers, two clock gates and the seven macros through a tree inside
               the block.
``hclk``       Any frequency up to 50 MHz (20 ns) from the AHB fabric, asynchronous to
               ``clk``.
``rst_n``      Core reset, active low. You may assert and release it at any time, because
               the block releases it through its own two-flop synchronizer
               (``u_reset_sync``). The path from the port is bounded to 8.695 ns.
``hresetn``    Fabric reset, active low, asserted at any time and released on an ``hclk``
               edge as AMBA delivers it. It has the budget of an AHB input, so recovery and
               removal are timed.
=============  =============================================================================

The two clocks may run in any ratio, and either may be the faster. The
stream rate that the block keeps up with scales with ``clk``. At 115 MHz and
600 cycles per 64-sample block it is 12.27 Msps. In scan shift both clock
ports must come from one 25 MHz source, in phase (section Scan and test
mode).

The port budgets count from the mean clock arrival at the block's registers,
so your clock tree must see the block's insertion delay. The mean arrivals
below were measured by sign-off in the thirteenth sign-off run, and the pin
capacitances are those of the timing models written from its database.

=========  ===================  ===================  ========================
Clock      Mean arrival, slow   Mean arrival, fast   Pin capacitance
=========  ===================  ===================  ========================
``clk``    2.031 ns             0.883 ns             202 fF slow, 171 fF fast
``hclk``   2.316 ns             0.994 ns             78 fF slow, 62 fF fast
=========  ===================  ===================  ========================

Release 1.1 delays ``hclk`` inside the block by three delay cells at its
root, so that its registers are clocked near those of ``clk`` in scan shift:
its mean arrival is 2.316 ns at the slow corner where release 1.0 had
0.493 ns (0.218 ns fast). A chip that balanced its ``hclk`` tree to release
1.0 must balance it again.

The three cells serve scan shift only. Functional slack was the same with
and without them, because the port budgets of each clock count from its own
mean arrival. Without them the ``hclk`` registers are clocked well before
the ``clk`` registers, and the shift-mode paths from ``hclk`` into ``clk``
fail hold. The trial that chose the balance also repaired those paths one by
one on the same placement (run ``cts_tree_small``, run record "Area and power
recovery for release 1.1", section Shift-mode hold at its cause):

==============================  ===============  ===============  ===============
Trial on one placement          Cells added      Shift hold fast  Shift hold slow
==============================  ===============  ===============  ===============
``cts_tree_small``, per path    48 (on 33 pins)  +0.050 ns        +0.203 ns
``cts_hclk_balance``, at root   3                +0.050 ns        +0.203 ns
==============================  ===============  ===============  ===============

All 48 cells lay on paths from ``hclk`` into ``clk`` (28 on the request
word's mux inputs, 14 on ``core_kind`` and ``engine_length`` data inputs and
6 on the request synchronizer). In that trial ``hclk`` arrived about 0.5 ns
after its port at the slow corner without the root cells, and about 2.5 ns
with them. If your chip needs the short ``hclk`` insertion delay, the block
must be rebuilt without the root cells and with this per-path repair, at a
cost of about 48 cells. Both trials ran on placement estimates, and the
per-path variant was not routed or signed off. Release 1.0 has the short
insertion delay, at the area and power of that release.

Clock crossing
--------------

In functional operation ``clk`` and ``hclk`` have no phase or frequency
relation, and the chip needs none. Every path between them ends in the first
stage of a synchronizer (``scd_sync``) or in a register whose data is held
until a synchronized request or acknowledge selects it. The constraints bound
each direction to 8.695 ns without clock latency and do not check hold. The
crossings are listed in the specification, section Crossings, together with
the synchronizer that release 1.3 adds. That one, ``u_sync_fabric_echo``,
returns the core's copy of the fabric-alive level to ``hclk`` through two
flops without reset. The sign-off crossing check of the fifteenth sign-off
run found 62 crossing paths on release 1.3 and passed.

Reset of one domain
-------------------

Each reset can act alone. Neither clears the registers of the other domain,
but each ends a running integration.

``rst_n`` alone resets the control registers of every core unit. The engine
and ingest stop, and a running integration is lost together with a pending or
accepted start. The plane and profile macros keep their contents.
``s_axis_tready`` stays low until the third or fourth ``clk`` edge after
``rst_n`` rises. The fabric sees the reset through a sticky flag and shows
it as STATUS.CORE_RESET. If an integration was running, the fabric sets
ABORTED and raises ``irq``. While CORE_RESET reads 1, a START, a STOP or any core
register access ends with ERROR, and LENGTH and STATUS answer normally.

``hresetn`` alone clears the fabric registers, the handshake request and
``irq``. The core sees every fabric reset, however short and at any ratio of
the clocks, and ends a running integration without DONE, as after STOP, and
cancels a start pending there. The first access after the release is answered
at once for the fabric registers. A START, a STOP or a core read waits with
``hreadyout`` low until the core has acknowledged the reset and the handshake
is realigned.

Every case, including both resets together and either release order, is
given in the interface document, section Resets.

Port budgets
============

An input delay is the time that the chip may use outside the block, from its
launching clock edge to the pin. An output delay is the time that the chip
needs outside the block, from the pin to its capturing register. Both count
from the mean clock arrival of the port's clock at the block's registers
(section Clocks and resets). The table lists the committed constraints,
``constraints/zabrze_scd_func.sdc`` and ``constraints/zabrze_scd_shift.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 20 24

   * - Ports
     - Mode
     - Clock
     - Delay, max and min
     - Driver or load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - func, shift
     - ``clk``
     - input 3.9 ns, 0 ns
     - sg13g2_buf_4
   * - ``s_axis_tready``
     - func, shift
     - ``clk``
     - output 3.9 ns, 0 ns
     - 10 fF
   * - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hsize``,
       ``hwdata``
     - func, shift
     - ``hclk``
     - input 10 ns, 0 ns
     - sg13g2_buf_4
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - func, shift
     - ``hclk``
     - output 10 ns, 0 ns
     - 20 fF
   * - ``hresetn``
     - func, shift
     - ``hclk``
     - input 10 ns, 0 ns
     - sg13g2_buf_8
   * - ``rst_n``
     - func, shift
     - none
     - 8.695 ns to the registers, no hold check
     - sg13g2_buf_8
   * - ``scan_en``, ``scan_in``
     - func
     - ``clk``
     - input 3.9 ns, 0 ns
     - sg13g2_buf_4
   * - ``scan_out``
     - func
     - ``clk``
     - output 3.9 ns, 0 ns
     - 10 fF
   * - ``scan_in``
     - shift
     - ``clk``
     - input 10 ns, 0 ns
     - sg13g2_buf_4
   * - ``scan_out``
     - shift
     - ``clk``
     - output 10 ns, 0 ns
     - 10 fF
   * - ``test_mode``
     - func, shift
     - none
     - held at 0 (func) or 1 (shift)
     - sg13g2_buf_4
   * - ``scan_en``
     - shift
     - none
     - held at 1
     - sg13g2_buf_4
   * - ``clk``, ``hclk``
     - func, shift
     -
     -
     - sg13g2_buf_8

Both modes apply a clock uncertainty of 260 ps (setup) and 50 ps (hold) on
``clk``, 600 ps and 50 ps on ``hclk``, and 5% derate early and late on cells
and nets. The budgets of the stream and the AHB-Lite ports bind in functional
operation. In shift the tester holds those ports, and the same numbers are
applied.

In the thirteenth sign-off run every setup, hold, recovery and removal check
passed in both modes at the slow, typical and fast corners, so every port
budget above was met. The tightest port results were:

==============================  =================================  =======================
Check                           Port, corner and mode              Result
==============================  =================================  =======================
Output setup                    ``s_axis_tready``, slow, func      +1.285 ns
Output hold                     ``hrdata[28]``, fast, both modes   +0.152 ns
Removal of ``hresetn``          fast, both modes                   +0.067 ns
Port-register skew, ``clk``     slow, func                         0.325 ns (limit 0.5 ns)
Port-register skew, ``hclk``    slow, func                         0.016 ns (limit 0.6 ns)
==============================  =================================  =======================

The skew limit counts every scan flop as a port register of ``clk`` in
functional mode, 5,180 registers in all, because ``scan_en`` reaches each of
them. In shift mode, where ``scan_en`` is held, the 94 port registers on
``clk`` lie within 0.158 ns of the mean arrival at the slow corner.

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
gates and passes ``rst_n`` straight to every core register, bypassing
``u_reset_sync``, so hold ``rst_n`` and ``hresetn`` high while you shift and
change them only with the clocks stopped.

Every flop is a scan flop. The block has eight chains, from ``scan_in[i]`` to
``scan_out[i]``, which differ in length by at most one flop. Chain 0 starts
on the ``hclk`` flops of the AHB slave and passes to ``clk`` behind one
lockup latch (``scan_lockup_0``, ``sg13g2_dllrq_1``), which is transparent
while ``hclk`` is low. This is why both clocks must come from the same source
while shifting. Release 1.3 puts its two echo flops into chain 0 among the
``hclk`` flops. In the fifteenth sign-off run the scan flush on the release
1.3 database traced every chain and shifted 2,047 bits through each without
error:

=======  ==========  ===============
Chain    Flops       Lockup latches
=======  ==========  ===============
0        661         1
1 to 7   660 each    0
Total    5,281       1
=======  ==========  ===============

The flush simulation has no delays, so shift timing rests on the shift mode
of sign-off. In the fifteenth sign-off run that mode showed +2.267 ns of
setup at the slow corner and +0.051 ns of hold at the fast corner. No capture mode
is constrained, and no test patterns have been generated.

SRAM BIST
=========

The SRAM wrappers tie every BIST input of the seven macros to functional
operation (``A_BIST_EN`` and ``B_BIST_EN`` at 0, the other BIST inputs at 0)
and the bit masks to all ones. No BIST port reaches the block boundary, so
the chip cannot run a memory BIST on these macros, and the scan chains do not
test the arrays. A chip that needs memory test must ask for a change of the
block.

Hand-off views
==============

``make views`` writes the views of the block into ``build/views/`` from the
final database, ``build/flow/final/zabrze_scd.odb``, and builds that database
first if it is out of date. You can name another database with ``DB=`` and
another folder with ``VIEWS_BUILD=``. Each view is rebuilt when its database,
script or constraints change, and a missing input stops the build. No view is
committed. Whenever the database is built again, the views must be built
again from it. The views described here were built from the final database of
the thirteenth sign-off run, outside ``make signoff`` (run record "Release 1.1").
The views of release 1.2 come from the ECO database, ``build/flow/eco1/zabrze_scd.odb``, through
``make eco-views``, which writes the same files into ``build/views_eco1/``. They were built in the
checkout of the fourteenth sign-off run, and their differences from those of release 1.1 are given
in section Release 1.2. The views of release 1.3 come from the ECO 2 database,
``build/flow/handshake_eco/zabrze_scd.odb``, through ``make eco2-views``, which writes them into
``build/views_eco2/``. They were built in the checkout of the fifteenth sign-off run, and their
differences from those of release 1.2 are given in section Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 46

   * - View
     - File in ``build/views/``
     - Corner
     - Contents and what it leaves out
   * - Layout
     - ``zabrze_scd.gds``
     - none
     - Copy of the flow's GDS with the cell and SRAM layouts of the PDK.
       Sign-off DRC and LVS ran on the flow's GDS, with the SRAM insides as
       black boxes and without density rules.
   * - Abstract
     - ``zabrze_scd.lef``
     - none
     - ``CLASS BLOCK``, ``SIZE`` of the bounding box, the L as two
       rectangles on ``OVERLAP``, obstructions on Metal1 to TopMetal1 over
       the L less the pin shapes, nothing on TopMetal2 or in the notch.
       ``VDD`` and ``VSS`` as their 24 TopMetal1 straps each. The antenna
       gate and diffusion areas behind 128 signal pins are summed from the
       kit LEFs. Metal inside the block is not counted for antennas.
   * - Netlist
     - ``zabrze_scd.v``
     - none
     - Verilog without supply connections, 56,943 instances (the cells and
       the seven SRAMs). Fill and tap cells are left out, and antenna diodes
       stay.
   * - Netlist with supplies
     - ``zabrze_scd_pg.v``
     - none
     - The same netlist with ``VDD`` and ``VSS`` connections. The SRAMs
       connect ``VDD!`` and ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to
       ``VSS``. It was linked but has not been simulated or compared with the
       layout.
   * - Parasitics
     - ``zabrze_scd_slow.spef``, ``zabrze_scd_fast.spef``
     - slow, fast
     - Extracted once with the platform's OpenRCX rules and the via
       resistances of the technology LEF, capacitance scaled by 1.12 (slow)
       or 0.88 (fast), resistance unscaled. Every net with a load is
       annotated. The 221 drivers without a load (unused SRAM outputs,
       ``htrans[0]`` and others) are left out.
   * - Timing models
     - ``zabrze_scd_slow.lib``, ``zabrze_scd_fast.lib``
     - slow, fast
     - Functional mode only, one corner each, longest clock-to-output paths
       (section Timing models).
   * - Minimum-delay models
     - ``zabrze_scd_slow_min.lib``, ``zabrze_scd_fast_min.lib``
     - slow, fast
     - The same models with the shortest clock-to-output paths, read for
       minimum delays only (section Timing models).
   * - Constraints
     - ``zabrze_scd_func.sdc``, ``zabrze_scd_shift.sdc``
     - both
     - The committed mode constraints as read on the built clock tree, with
       drivers and loads (section Constraints and parasitics).

The slow views use the cell library at 1.08 V and 125 C and the fast views
the one at 1.32 V and -40 C. The kit's SRAM views have no -40 C corner, so
the fast views use its SRAM corner at 1.32 V and -55 C. No typical-corner
SPEF or timing model is written, so the typical corner, at which the power
above was computed, has no view. The SRAMs enter every view through the
kit's own views, whose Liberty models are abstract and whose insides were not
checked by DRC or LVS, so every figure that passes through a macro is an
estimate.

``make views`` checks each view as it writes it. The abstract is read back
for its size, pins, pin edges and obstruction cover. Both models of each
corner are read for their clocks and arcs. Each mode's constraints are read
on the netlist with each SPEF, and their worst slack must equal that of the
flow session. On the views of the thirteenth sign-off run all of these checks
passed, and so did ``make views-check`` (section Timing models).

Timing models
-------------

Each corner session writes two models from the routed database with its
extracted parasitics, under the functional constraints with the clock tree
propagated. Two corners in one session would give both corners the slow
clock-to-output times, so each session loads one corner only.

``zabrze_scd_<corner>.lib`` is the model as the writer gives it. It holds the
setup and hold constraints of every stream and AHB input and one
clock-to-output arc per output, taken from its longest path.
``zabrze_scd_<corner>_min.lib`` is the same model with the clock-to-output
tables of the shortest paths. Read the model for maximum delays and the
minimum-delay model of the same corner for minimum delays. In OpenSTA that
is::

    read_liberty zabrze_scd_slow.lib
    read_liberty -min zabrze_scd_slow_min.lib

Other timers take the second file through their option for a minimum-delay
library. Time the chip's slow corner with the slow pair and its fast corner
with the fast pair. If you read the model alone, your hold checks at the
block's outputs are optimistic by the difference between the longest and the
shortest path of an output, which reached 1.616 ns at the slow corner and
0.563 ns at the fast corner on this run's database.

The arcs count from the clock pins of the block, so they contain the clock
insertion delay. Each model also states its minimum and maximum clock tree
path, for a rising edge ``clk`` 1.209 to 2.212 ns slow and 0.568 to
1.070 ns fast, ``hclk`` 2.222 to 2.250 ns slow and 0.965 to 0.981 ns fast.
The models carry no clock uncertainty and no derate, so you must apply your
own at the chip as you do for your own registers. They hold no power data
and no shift mode, so time shift from the netlist with the shift constraints.
The internal paths of the block, which sign-off checked, rest on the kit's
SRAM Liberty views, and their SRAM figures are estimates.

``make views-check`` times the netlist with its SPEF and the model pair of
the same corner under the same port constraints, counted from the clock pins,
without derate and with the clock uncertainty. It compares the slack port by
port and fails when the models promise more than 10 ps that the netlist does
not have. Each row below gives the port with the largest difference on the
views of the thirteenth sign-off run, in ns.

===================  ===================  =======  ======  ====================  =======  ======
Ports, check         Slow: port           Netlist  Model   Fast: port            Netlist  Model
===================  ===================  =======  ======  ====================  =======  ======
Stream input setup   ``s_axis_tdata[8]``  9.203    9.203   ``s_axis_tdata[8]``   8.820    8.820
Stream input hold    ``s_axis_tdata[4]``  -1.045   -1.045  ``s_axis_tdata[15]``  -0.555   -0.555
Stream output setup  ``s_axis_tready``    3.453    3.453   ``s_axis_tready``     6.484    6.484
Stream output hold   ``s_axis_tready``    3.317    3.317   ``s_axis_tready``     1.338    1.338
AHB input setup      ``hwdata[4]``        18.789   18.789  ``hwdata[20]``        19.314   19.314
AHB input hold       ``hwdata[29]``       -1.138   -1.138  ``hsel``              -0.605   -0.605
AHB output setup     ``hrdata[24]``       16.580   16.581  ``hrdata[1]``         18.184   18.184
AHB output hold      ``hrdata[5]``        2.732    2.732   ``hresp``             1.155    1.155
===================  ===================  =======  ======  ====================  =======  ======

The negative hold slack of the stream and AHB inputs is the clock insertion
delay, because this check counts from the clock pin. Every port agrees within 1 ps
at both corners, and ``make views-check`` passed at both.

Constraints and parasitics
--------------------------

The committed constraints place the port delays at the mean clock arrival
through a procedure of the sign-off tool. The written files resolve that
procedure on the built tree, so each delay names its reference register pin
(``-reference_pin``) and the files need nothing beyond the netlist. Use the
written files at the chip.

The committed files also read two Tcl variables. Clocks are propagated only
when ``::clock_tree_built`` is 1. The driving cells are set only while
``::block_model`` is unset or 0, and the corner sessions set it to 1 before
they read the functional constraints, because the model writer would count a
driving cell into every arc. The written mode constraints are read with the
variable unset, so they keep their driving cells.

Each SPEF declares ``/`` as its divider, although the flat instance names
hold a slash. That suits a reader that takes the names from the netlist view,
such as OpenSTA. A tool that reads the SPEF against a flat database instead
must read a copy that declares another divider (``|``).

Not checked
===========

These points are open, and you may need to cover them at the chip:

- DRC and LVS treated the SRAMs as black boxes, and DRC did not check
  density.
- The crossing check searched functional mode with ``scan_en`` at 0. It
  checks the structure of each crossing and leaves the Gray coding of the
  done count, pulse widths and the stability of the held words to the
  testbench. The two ``rst_n`` crossings of the kind "other" were taken on
  their written reasons.
- The minimum-delay models replace only the clock-to-output tables. Their
  setup and hold constraints at the inputs are those that the model writer
  chose (run record "Hand-off views", section Minimum-delay models).
- The views were built from the final database outside ``make signoff``,
  and no chip-level run has used them yet.
- The testbench has no metastability, so no run shows the request and
  fabric-alive synchronizers resolving on different edges. The parts of the
  release 1.3 handshake that guard that case rest on the argument in the
  specification, section Handshake.
