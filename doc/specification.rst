=========================
Zabrze-SCD specification
=========================

Design
======

Zabrze-SCD estimates the spectral correlation density of one channelizer
sub-band by the FFT accumulation method. The channelizer delivers 32-bin
frames, already windowed and down-converted, and eight frames at a hop of
eight samples make one 64-sample block. For every block the engine forms the
conjugate products of 507 bin pairs across the eight frames, transforms each
product sequence over the frames, keeps the four centre outputs and adds
their power into a correlation plane and a cycle-frequency profile. Ground
software reads both over AHB-Lite when an integration of 1 to 1,024 blocks
has finished.

The method follows "AMD Versal Implementations of FAM and SSCA Estimators"
(sections Background, FAM Technique and FAM Implementation) for the framing,
the conjugate products and the selection of the centre outputs. The paper's
floating-point mapping onto a processor array does not carry over. This block
computes in exact integers up to the transform, rounds once to a block-float
power and accumulates in two small float formats of its own.

Data moves through the block in one direction:

#. ``scd_ingest`` checks the framing of the bin stream and stages three
   frames. As frames 3 and 7 of a block arrive it writes one four-frame
   half-column per bin into the block buffer.
#. ``scd_block_buffer`` holds two blocks (two slots) in four single-port
   macros, banked by bin parity and frame half.
#. ``scd_pair_sequencer`` issues one bin pair per cycle and reads the columns
   it needs. ``scd_operand_steer`` turns the 256-bit column bus into the two
   128-bit operands of the pair.
#. Eight ``scd_lane`` instances form the conjugate products, one per frame.
   ``scd_frame_dft`` transforms them across the frames and ``scd_power``
   rounds each kept output and squares it.
#. ``scd_plane_accum`` adds each power into its plane word and
   ``scd_profile`` sums the powers along each offset.
#. ``scd_ahb_slave`` holds the control and status registers on ``hclk`` and
   reads the results through a handshake into the core domain.

Plane word (k, d, q) holds the power at a cycle frequency of magnitude
``|2d - q|/64`` of the sample rate, centred between bins k and k + d. The
ports and registers are specified in the Zabrze-SCD interface guide.

Names
-----

The sign-off limits use these names, so keep them.

=====================================  ==========================================
Item                                   Name
=====================================  ==========================================
Level, top module, sign-off design     ``zabrze_scd`` (one flat level)
Modes                                  ``func``, ``shift``
Clocks                                 ``clk`` (core), ``hclk`` (AHB fabric)
Resets, active low                     ``rst_n`` (core), ``hresetn`` (fabric)
Port prefixes                          ``s_axis_``, ``h``, ``scan_``, ``test_mode``, ``irq``
Module prefix                          ``scd_``
Sizing parameter                       ``LANES``, 8 (default) or 4
=====================================  ==========================================

The block is hardened flat. Both timing-critical loops sit next to macros
that a partition boundary would cut, and a flat run of about 32,000 cells and
seven macros is short enough.

Units
=====

Every unit is one module in one file. SRAMs, clock gates and synchronizers
stand behind wrappers.

========================  ==============================================================
Module                    Function
========================  ==============================================================
``scd_ingest``            Framing check, three-frame staging register (96 words of
                          16 bits), half-column writes, dropped-block counter
``scd_block_buffer``      Banks ``u_bb_e0``, ``u_bb_e1``, ``u_bb_o0``, ``u_bb_o1``,
                          slot flags, four-entry write queue, read capture registers
``scd_pair_sequencer``    Integration control, pair issue, bank reads, operand selects
``scd_operand_steer``     Column capture and hold registers, operand presentation
``scd_lane``              Exact conjugate product of one frame, three real multipliers
``scd_frame_dft``         Eight-point transform over frames, pruned to q = -2, -1, 0, +1
``scd_power``             Block-float rounding, squares, conversion to P16 and P24
``scd_plane_accum``       Read-modify-write of ``u_plane0`` and ``u_plane1``, readout
``scd_profile``           Four running P24 sums, ``u_prof``, readout
``scd_ahb_slave``         AHB-Lite slave, registers, interrupt, core handshake
``scd_sram_sp64x64``      Wrapper for RM_IHPSG13_1P_64x64_c2_bm_bist
``scd_sram_tp512x32``     Wrapper for RM_IHPSG13_2P_512x32_c2_bm_bist
``scd_clock_gate``        Wrapper for ``sg13g2_slgcp_1``
``scd_sync``              Two-flop synchronizer for one bit, reset value as parameter
``scd_reset_sync``        ``rst_n`` release synchronizer with ``test_mode`` bypass
``zabrze_scd``            Top level with wiring, reset synchronizer and clock gates
========================  ==============================================================

With ``LANES = 8`` the engine takes one pair per cycle. With ``LANES = 4`` a
pair is presented in two beats (frames 0 to 3, then 4 to 7), which halves the
supported sample rate. That setting is a fallback for an oversized synthesis
and cannot hold a block every 600 cycles.

The pair tag travels down the pipeline with the data: ``pair_valid``,
``pair_addr`` (plane word), ``pair_offset``, ``pair_offset_first``,
``pair_offset_last``, ``pair_block_first`` and ``pair_block_last``. Nothing
stalls downstream of issue. When the sequencer must stall it inserts a bubble
with ``op_valid`` low. ``scd_plane_accum`` and ``scd_profile`` report a
finished block once the pair tagged ``pair_block_last`` has its plane write
and the offset-25 profile write-back done.

Pair schedule and bank access
=============================

A pair (k, d) multiplies bin k by the conjugate of bin l = k + d, for offsets
d = 0 to 25 and k = 0 to 31 - d. Offset d has 32 - d pairs and a block has
507. The sequencer issues them in the order below, which is part of this
specification because the rounded profile sums depend on it:

#. Offsets d = 0, 1, ..., 25 in turn.
#. For d = 0, k = 0, 1, ..., 31.
#. For odd d, k = 31 - d, 30 - d, ..., 0 (downward).
#. For even d from 2, chains c = 0, 1, ..., min(d - 1, 31 - d). Within chain
   c, k = c, c + d, c + 2d, ... while k + d <= 31.

The plane word of pair (k, d) is ``A = 32d - d(d - 1)/2 + k`` (0 to 506).
Offset 0 uses words 0 to 31, pair (0, 2) is word 63 and offset 25 uses words
500 to 506.

A pair needs the full columns of both bins, 128 bits each. The bin parity
selects the banks, so the access depends on the offset:

===================  ===============================================================
Offset               Bank access
===================  ===============================================================
d = 0                One column per pair (two banks of one parity), steered to
                     both operands.
Odd d                The bins differ in parity, so one read of all four banks gives
                     both columns. The last pair is (0, d), and column 0 stays in
                     the hold register for the next offset.
Even d >= 2          Both bins share two banks. Each pair reads one new column and
                     takes the other from the hold register. Chain 0 starts from
                     the held column 0. The first column of every later chain is
                     prefetched from the other parity's banks during the chain
                     before it.
===================  ===============================================================

Every pair therefore issues in one cycle, with at most one access per macro
port per cycle. An assertion in the SRAM wrappers and the block buffer checks
that rule, and one in the sequencer counts 507 pairs per block.

Ingest writes 64 half-columns per block. A write waits in the four-entry
queue until its bank is free in that cycle. When the queue is full the engine
stalls for one cycle, so a block costs at most 64 stall cycles.

Arithmetic
==========

The rules in this section are bit-exact. The reference model and the RTL
must agree on every bit, and the testbench compares every plane word and
profile word with the model.

Input and half-columns
----------------------

Beat b (0 to 31) of a frame carries bin k = b, with I in
``s_axis_tdata[7:0]`` and Q in ``s_axis_tdata[15:8]``, both two's
complement. X(k, r) is bin k of frame r of the block (r = 0 to 7, frame 0
oldest).

A half-column word has 64 bits. Half h = 0 holds frames 0 to 3, half h = 1
frames 4 to 7, and frame 4h + i sits in bits ``16i+15:16i`` with I in the low
byte. Note that reversing this frame order turns q into -q. The bank is chosen
by the bin parity k[0] and the half.

=========  ====================
Bank       Contents
=========  ====================
u_bb_e0    even bins, half 0
u_bb_e1    even bins, half 1
u_bb_o0    odd bins, half 0
u_bb_o1    odd bins, half 1
=========  ====================

The word address is ``{1'b0, slot, k[4:1]}``. Words 32 to 63 are never used.

Lane product
------------

The lane product is exact, with 17-bit signed I and Q. With
X(k, r) = a + jb and X(l, r) = c + jd'::

    P_r = X(k, r) * conj(X(l, r)) = (a c + b d') + j (b c - a d')

Pruned transform
----------------

The transform keeps the four outputs q = -2, -1, 0, +1 of
``Y(q) = sum_r P_r exp(-j 2 pi r q / 8)``. It is computed as
``Y(q) = E(q) + W^q O(q)``, with E over the even frames and O over the odd
frames::

    E(0)  = P0 + P2 + P4 + P6              O(0)  = P1 + P3 + P5 + P7
    E(-2) = P0 - P2 + P4 - P6              O(-2) = P1 - P3 + P5 - P7
    E(+1) = P0 - j P2 - P4 + j P6          O(+1) = P1 - j P3 - P5 + j P7
    E(-1) = P0 + j P2 - P4 - j P6          O(-1) = P1 + j P3 - P5 - j P7

    Y(0)  = E(0) + O(0)
    Y(-2) = E(-2) + j O(-2)
    Y(+1) = E(+1) + T+(O(+1))
    Y(-1) = E(-1) + T-(O(-1))

For O = a + jb the two twiddle products are::

    T+(O) = R(a + b) + j R(b - a)
    T-(O) = R(a - b) + j R(a + b)

R multiplies by the 16-bit constant C = 23170 (2^15 / sqrt(2), rounded) and
rounds to nearest with ties away from zero. With ``t = v * C``::

    R(v) =  ((t + 2^14) >> 15)        if t >= 0
    R(v) = -(((-t) + 2^14) >> 15)     if t < 0

The components of Y(q) are integers within the 21-bit signed range.

Block-float rounding and power
------------------------------

Each kept output (yi, yq) shares one exponent e, the smallest e >= 0 for
which both ``-2^(11+e) <= yi < 2^(11+e)`` and the same for yq hold. Then
``ri = RNE(yi / 2^e)`` and ``rq = RNE(yq / 2^e)``, rounded to nearest with
ties to even. A result of +2048 is clamped to 2047. That is the only case in
which the rounding leaves the 12-bit range.

The power is ``V = (ri^2 + rq^2) * 4^e``, an exact non-negative integer with
``ri^2 + rq^2 <= 2^23``. A full-scale tone in one bin gives a power of about
2^36 per block.

Plane format P16
----------------

========  ======  =====================================================
Field     Bits    Meaning
========  ======  =====================================================
E         15:10   exponent, bias 20
F         9:0     fraction
========  ======  =====================================================

For E >= 1 the value is ``(1 + F/1024) * 2^(E - 20)``. For E = 0 it is
``F * 2^-29`` (subnormal), and 0x0000 is zero. The value 1.0 is 0x5000 and
the largest value is 0xFFFF, ``(2 - 2^-10) * 2^43``.

``cvt16(x)`` rounds an exact non-negative value x to nearest even on this
grid. A rounded result of 2^44 or more returns 0xFFFF, so the format
saturates. ``add16(a, b) = cvt16(value(a) + value(b))`` forms the exact sum
and rounds once. Powers are integers, so a single power never lands in the
subnormal range. With e <= 9 a power is at most 2^41, so no single power
saturates. The bias of 20 places saturation at 2^44 on purpose. A full-scale
tone saturates its cell after about 256 blocks, and the saturation test
relies on that.

Profile format P24
------------------

========  ======  =====================================================
Field     Bits    Meaning
========  ======  =====================================================
E         23:16   exponent, bias 127
F         15:0    fraction
========  ======  =====================================================

For E >= 1 the value is ``(1 + F/65536) * 2^(E - 127)``. For E = 0 it is
``F * 2^-142``. ``cvt24`` rounds to nearest even on this grid and
``add24(a, b) = cvt24(value(a) + value(b))``. P24 has no saturation because
every reachable sum stays below 2^53 (E <= 179).

Plane accumulation
------------------

Each pair (k, d) and output q give ``p16 = cvt16(V(k, d, q))``. The plane
word A of the pair is split over the two banks:

===========  ==================  ==================
Bank         Bits 31:16          Bits 15:0
===========  ==================  ==================
u_plane0     P16 for q = -1      P16 for q = -2
u_plane1     P16 for q = +1      P16 for q = 0
===========  ==================  ==================

The first block of an integration writes ``p16`` without reading the macro,
which clears the plane. Every later block writes ``add16(old, p16)``.

Profile accumulation
--------------------

The profile keeps four running sums per offset, one per q, with
``p24 = cvt24(V(k, d, q))``. For block b and offset d each sum s_q starts at
zero when b is the first block of the integration, and at the stored value
otherwise. For each pair of the offset, in issue order,
``s_q = add24(s_q, p24(k, d, q))``. After the offset's last pair the sums are
written back.

``u_prof`` entry 2d + h (d = 0 to 25) holds two sums. Bits 63:48 are written
as zero.

=======  ==================  ==================
h        Bits 47:24          Bits 23:0
=======  ==================  ==================
0        q = -1              q = -2
1        q = +1              q = 0
=======  ==================  ==================

Rounding error of a plane cell
------------------------------

Each add16 rounds the exact sum to 11 significant bits, so one addition adds
an error of at most u = 2^-11 of its result. Consider N blocks that give the
same power V to a cell, with no saturation. The first block stores
``a = cvt16(V)`` with ``|a - V| <= u V``. Let ``b_1 = 0`` and
``b_j = (b_(j-1) + j u) / (1 - u)``. The cell then satisfies::

    |cell - N V| <= beta(N) * N V,    beta(N) = (1 + u) b_N / N + u

To first order beta(N) is N * 2^-12. For N = 1,024 the bound is
beta = 0.2985, and for N = 256 it is 0.0660. The bound is loose for equal
addends. Evaluating add16 exactly for an addend with each of the 1,024
possible fractions gives a largest error of 12.0% at N = 1,024.

The 10-bit fraction stops the sum growing once the addend is no more than half
a unit in the last place of the sum. For equal addends that happens when the
sum reaches about 2,048 times the addend, which is why the integration length
ends at 1,024 blocks.

Integration and framing
=======================

You write LENGTH (1 to 1,024 blocks) and then START. The core takes the
length together with the start, so a later LENGTH write changes only the next
integration. A start that takes effect in the core clears both slot flags,
the staging register, BLOCKS and DROPPED. The first block begins with the
next frame whose first beat is accepted after that point.

Blocks are consecutive groups of eight good frames and the engine processes
them in order. After LENGTH blocks the engine stops, and done is raised only
after the last block's last plane write and its offset-25 profile write-back.
A read in the first cycle after DONE therefore sees the final values. Frames
still in flight when the integration ends are discarded and ingest returns to
idle.

While no integration runs, ingest holds ``s_axis_tready`` high and discards
every beat, so the channelizer is never stalled by an idle block. Ingest
still follows TLAST while idle, so that it knows where the next frame starts.
After a core reset it takes the first accepted beat as beat 0 of a frame.

Ingest writes a slot only while the slot's flag shows it free, and the
engine clears the flag after the block's last read of it. While both slots
are full, ingest holds ``s_axis_tready`` low at the first beat of frame 3 of
the next block.

Malformed frames
----------------

A frame is good when it has exactly 32 beats with TLAST on beat 31. A frame
whose TLAST comes early, or that has no TLAST on beat 31, drops the whole
block in progress. A long frame runs on until its TLAST. The next block
starts with the frame after the TLAST that ended the bad frame, and DROPPED
increments. DROPPED has 16 bits, wraps, and counts only during an
integration. The reference model drops the same blocks.

Stop and restart
----------------

STOP lets the engine finish the block in flight, if there is one, and then
stop. DONE is set as for a normal end, and the blocks completed so far stay
in plane and profile. STOP with no integration running is ignored.

A START while the engine is busy stays pending in the core until the current
block and its write-backs have drained. The old integration then ends without
DONE and the new one runs intact with a DONE of its own. The same holds for a
START in the first cycle after a fabric reset, while the engine is still
finishing its block. A STOP that reaches the core while a start is pending is
ignored, because the pending start already ends the old integration. A write
with both START and STOP set acts as START alone.

Resets
======

Both resets are asserted asynchronously. ``rst_n`` is released through
``scd_reset_sync`` (two flops in the core domain), which ``test_mode``
bypasses so that a shift never resets a register. ``hresetn`` is used as AMBA
delivers it, released on an ``hclk`` edge, with recovery and removal timed
against an input delay. A release synchronizer there would let the transfers
of the first two cycles after release meet registers still in reset and be
answered OKAY.

Core reset alone
----------------

``rst_n`` stops the engine and ingest, holds ``s_axis_tready`` low and aborts
an integration, including a pending or accepted start. The reset
asynchronously sets a sticky flag that passes through two ``hclk`` flops not
reset by ``rst_n``. The flag is cleared only after the fabric has seen it, so
a pulse shorter than an ``hclk`` period is never missed. The fabric then
clears BUSY, and if BUSY was set it sets ABORTED, which raises ``irq``.

The fabric treats the core as in reset while that flag is set or while the
synchronized "core out of reset" level is low. During that time a START, and
every access to BLOCKS, DROPPED, PLANE0, PLANE1 and PROFILE, ends with an
ERROR response. A core access in flight when the core enters reset ends with
ERROR as well. After an abort, plane and profile hold no valid result until
the next integration completes.

Fabric reset alone
------------------

``hresetn`` clears the fabric registers and ``irq``. The engine finishes the
block in flight and stops without reporting done, and a start pending in the
core is cancelled. Plane and profile accesses
during that drain end with ERROR, because the core decides busy for them.

Handshake realignment
---------------------

After either reset the first core access waits, with ``hreadyout`` low,
until the handshake is realigned. The core must have dropped any old request
and the fabric must have seen its acknowledge low. The acknowledge
synchronizer is not reset by ``hresetn``, so an old acknowledge can never
complete a new read.

Crossings
---------

Every path between ``clk`` and ``hclk`` goes through ``scd_sync`` or the
four-phase request and acknowledge, whose address and data are held stable
until the acknowledge returns.

Memories
========

All seven macros are from the PDK's SRAM library. Both types have every data
pin on the bottom edge in bit order, with address and control near the
middle, and both block Metal1 to Metal4 over their whole area.

+------------------------------------+---------------------------------+-----------------+------------+
| Instance                           | Macro                           | Size (um)       | Words used |
+====================================+=================================+=================+============+
| ``u_bb_e0``, ``u_bb_e1``,          | RM_IHPSG13_1P_64x64_c2_bm_bist  | 784.48 x 64.36  | 32 of 64   |
| ``u_bb_o0``, ``u_bb_o1``           |                                 |                 |            |
+------------------------------------+---------------------------------+-----------------+------------+
| ``u_plane0``, ``u_plane1``         | RM_IHPSG13_2P_512x32_c2_bm_bist | 685.49 x 219.77 | 507 of 512 |
+------------------------------------+---------------------------------+-----------------+------------+
| ``u_prof``                         | RM_IHPSG13_1P_64x64_c2_bm_bist  | 784.48 x 64.36  | 52 of 64   |
+------------------------------------+---------------------------------+-----------------+------------+

The plane uses port A to read and port B to write. The wrappers tie the bit
masks (``A_BM``, ``B_BM``) to all ones, the BIST enables and other BIST
inputs to 0 and ``A_DLY``, ``B_DLY`` to 1. They never assert a read and a
write enable together. The hierarchical names carry the instance names above,
and the flow finds the macros by master name and by pattern.

At the slow corner the 512x32 macro gives read data 6.62 ns after its clock
and the 64x64 macro 5.22 ns, and the data inputs need up to 1.05 ns of hold.
These figures come from the kit's SRAM Liberty views and are estimates.

Clocks and modes
================

=========  ===================  ==========================  ========================
Clock      ``func``             ``shift``                   Uncertainty setup/hold
=========  ===================  ==========================  ========================
``clk``    8.695 ns (115 MHz)   40 ns                       260 ps / 50 ps
``hclk``   20 ns (50 MHz)       40 ns, same source as clk   600 ps / 50 ps
=========  ===================  ==========================  ========================

In ``func`` the two clocks are asynchronous. In ``shift`` the tester drives
both clock ports from one 25 MHz source, so they are timed together and a
chain may cross between them behind a lockup latch. Setup and hold are
checked at the slow corner (1.08 V, 125 C) and at the fast corner, with 5%
derate early and late.

+------------------------------+----------+------------------------+----------------------+
| Ports                        | Clock    | Input and output delay | Driver, load         |
+==============================+==========+========================+======================+
| ``s_axis_*``                 | ``clk``  | 3.9 ns                 | sg13g2_buf_4, 10 fF  |
+------------------------------+----------+------------------------+----------------------+
| AHB-Lite and ``irq``         | ``hclk`` | 10 ns                  | sg13g2_buf_4, 20 fF  |
+------------------------------+----------+------------------------+----------------------+
| ``clk``, ``hclk``, ``rst_n``,| none     | none                   | sg13g2_buf_8         |
| ``hresetn``                  |          |                        |                      |
+------------------------------+----------+------------------------+----------------------+

The port budgets bind in ``func`` only. The functional constraints hold
``test_mode`` at 0 and leave ``scan_en`` free, so that shift paths get hold
repair. The shift constraints hold both at 1.

Floorplan
=========

Outline
-------

The die is an L with the notch at the north-east corner, 40% of the width
and 40% of the height, drawn as a rectilinear polygon. The core is inset by
ten sites (4.8 um) at the sides and one row (3.78 um) at the top and bottom.
Utilization counts cells and macros over the core area of the L, and the
starting target is 52%, so::

    A_L = (A_cells + A_macros) / 0.52

The seven macros cover 0.554 mm² (five 64x64 macros of 0.0505 mm² and two
512x32 macros of 0.1507 mm²). Until the synthesis area is frozen, the working
outline is a 1,740 x 1,580 um bounding box with a 696 x 632 um notch. Its L
covers 2.309 mm², which holds about 0.63 mm² of standard cells at 52% once
the core inset is taken off.

At RTL freeze the floorplan script sizes the outline from the measured
synthesis area with the formula above, keeping the proportions of the
working outline. Two minimums override the formula:

* The width is at least 1,541 um, so that the north-west arm (60% of the
  width) holds a block buffer macro, its 5 um halo and the 125 um corridor.
* The height is at least 1,152 um, so that the south arm (60% of the height)
  holds the plane pair, the profile macro and their channels, and the
  north-west arm holds the block buffer stack.

A minimum leaves utilization below target, which only a netlist far smaller
than planned can cause. Note that below a width of 1,714 um the notch is narrower than
a plane macro (685.49 um), and the plane pair then reaches west past the
notch line into the corner where the buses turn. A global route must confirm
such an outline.

Regions
-------

With the working outline the north-west arm spans x = 0 to 1,044 um and
y = 948 to 1,580 um, and the south arm spans the full width below
y = 948 um.

===================  ============================================================
Region               Contents
===================  ============================================================
North-west arm       Block buffer macros against the north and west edges, ingest
                     below them, stream pins on the west edge beside ingest
Corridor             Placement-blocked strip between the block buffer's east
                     ends and the notch's west edge, turning the notch corner
South arm, middle    Operand steering, lanes, transform and power unit, next to
                     the corner where the column buses arrive
South arm, east      Plane pair and profile macro along the east edge under the
                     notch, with the plane and profile adders between them
South edge           AHB slave, synchronizers, clock and reset entry, scan ports
===================  ============================================================

Macro placement
---------------

Both macro types have their signal pins on the bottom edge. A macro in R0
faces its pins south and one in MX faces them north. Every macro faces its
pins to the logic that uses them, sits flush with the core edge where it
borders one and has a 5 um halo.

=============  ===========  ==================================================
Instance       Orientation  Position
=============  ===========  ==================================================
``u_bb_e0``    R0           Flush with the north and west core edges
``u_bb_e1``    MX           Below ``u_bb_e0``, across the even channel
``u_bb_o0``    R0           Below ``u_bb_e1``, back to back with it
``u_bb_o1``    MX           Below ``u_bb_o0``, across the odd channel
``u_plane0``   R0           Flush with the east edge, top on the notch line
``u_plane1``   MX           Below ``u_plane0``, across the plane channel
``u_prof``     MX           Flush with the east edge, below ``u_plane1``
                            across the profile channel
=============  ===========  ==================================================

The even and odd channels hold the capture registers and write multiplexers
of one parity each and open east into the corridor. The plane channel holds
the read-modify-write registers and adders, and the profile channel the
profile adders. The profile macro is wider than the notch, so it sits below
the plane pair rather than beside it under the notch.

The block buffer channels and the plane channel are 80 um wide and the
profile channel 60 um, above the 40 um that any macro channel needs. An
80 um channel has 190 tracks on each of Metal3 and Metal5 (0.42 um pitch),
so the 128 bits of one column take about a third of them. Soft blockages
keep the placer from filling channels with unrelated logic.

Corridor
--------

The two 128-bit columns leave the block buffer channels east, run south in
the corridor on Metal2 and Metal4 and turn the notch corner into the south
arm. 256 bits on two vertical layers need 128 tracks each, or 61 um at the
0.48 um pitch. The corridor is at least 125 um wide, so the buses take at
most half of its tracks and leave room for the turn. It is a placement
blockage from the block buffer halo to the notch's west core edge, about
245 um wide with the working outline.

The buses cross macros only east to west, on Metal5. TopMetal1 is left to
the supply straps. A global route of the placed design must show no overflow
in the corridor and the corner before detailed routing.

Pins
----

The west edge carries the 19 stream pins, beside ingest. The south edge
carries the other 110 pins: AHB-Lite, ``clk``, ``hclk``, both resets,
``irq``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. No pin
sits on the north edge, the east edge or either notch edge.

Layers and power grid
=====================

Signals and clocks route on Metal1 to Metal5 and TopMetal1. TopMetal2
belongs to the chip grid and the block draws nothing on it.

+-----------+------------+---------------------------+------------------------------------------+
| Layer     | Direction  | Width and pitch           | Use                                      |
+===========+============+===========================+==========================================+
| Metal1    | horizontal | 0.44 um, every row        | Followpins                               |
+-----------+------------+---------------------------+------------------------------------------+
| Metal5    | horizontal | 1.8 um, 75.6 um           | Straps across the cell area              |
+-----------+------------+---------------------------+------------------------------------------+
| Metal5    | horizontal | 1.8 um, pairs every 15 um | Straps over every macro, reaching its    |
|           |            |                           | Metal4 ``VDD!``, ``VDDARRAY!`` and       |
|           |            |                           | ``VSS!`` pins                            |
+-----------+------------+---------------------------+------------------------------------------+
| TopMetal1 | vertical   | 2.2 um, 75.6 um           | Straps that are the block's supply pins  |
|           |            |                           | for the chip grid                        |
+-----------+------------+---------------------------+------------------------------------------+

``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``. The pitch is the
distance between two straps of the same net.

Static IR drop must stay under 3% on each rail (32 mV at 1.08 V). This is
the block's own share, because the chip grid above adds its drop to it.

A Metal1 rail of width w between two TopMetal1 straps of the same net at
pitch p drops ``J h R_s p^2 / (8 w)`` at its midpoint, with current density
J, row height h = 3.78 um and sheet resistance R_s = 0.135 ohm per square.
With the rails and straps above, 100 mW spread over the L gives about
0.03 mV. The rails are far from the budget, so it binds at the via stacks
and the macro connections, where the sign-off IR analysis measures it. Any
power figure that includes the macros rests on the kit's SRAM models and is
an estimate.

Clock structure
===============

``clk`` enters on the south edge and feeds about 4,000 registers and the
seven macros. The fanout limit of 8 in the IHP Liberty binds the tree, so it
needs at least four levels (8^4 = 4,096) and about 570 buffers.

The macro data inputs need up to 1.05 ns of hold at the slow corner
(estimate). With 50 ps of hold uncertainty and a clock to Q of 0.40 ns,
0.70 ns remain, so the tree reaches the macro clock pins about 0.7 ns before
their launch and capture registers. The same skew gives the macro read paths
extra time. Hold repair covers whatever the skew does not.

``hclk`` has a small tree at the AHB slave.

Two clock gates (``scd_clock_gate`` around ``sg13g2_slgcp_1``) cut the clock
of the ingest staging registers and of the engine datapath (lanes, transform,
power). Their test enable ``SCE`` is ``test_mode | scan_en``, so every gated
flop shifts.

Test
====

Every flop is a scan flop, in eight chains stitched by location and balanced
in length. A lockup latch sits wherever a chain changes clock. No chain ends
on the first stage of a synchronizer, because that flop can go metastable at
capture and would drive ``scan_out`` directly. The SRAM BIST ports are tied
to functional mode.

The RTL declares ``scan_in``, ``scan_en`` and ``test_mode`` and ties
``scan_out`` to 0, so the LEF, the netlist and the RTL agree. The flow
replaces flops with scan flops before the grid and stitches the chains after
placement. A scan shift simulation flushes every chain.

Timing budgets
==============

Profile loop
------------

Each running sum takes a new addend every cycle and closes in one cycle with
no exception.

=====================================  ==========
Item                                   ns
=====================================  ==========
Period                                 8.695
Setup uncertainty                      -0.26
Scan flop setup                        -0.38
Scan flop clock to Q                   -0.40
Remainder                              7.655
Logic after 5% derate (7.655 / 1.05)   7.29
Logic after the reload mux             about 6.9
=====================================  ==========

A textbook float adder (compare, swap, align, add, normalize, round) needs
about 8 ns here. Every addend and sum is non-negative, so the adder never
cancels and normalizes by at most one right shift. The next addend is known a
cycle early, so its exponent difference against both possible next exponents
is computed beside the current add and selected by the carry. The add and the
rounding are merged in a compound adder that forms the sum and the sum plus
one. ``scd_profile`` is synthesized and placed alone with scan flops and must
show at least 0.6 ns of slack at placement, because global routing reads
about 0.6 ns worse.

Plane read-modify-write
-----------------------

A plane word is read, added and written back in four cycles: address to
the macro, read, add16, write through port B. The read data arrives 6.62 ns
after the clock (estimate), so it goes straight into registers placed at the
macro pins. That leaves 8.695 - 0.26 - 0.38 - 6.62 x 1.05 = 1.10 ns for the
wire to those registers. Every plane word is touched once per block and a
block spans more than 500 cycles, so no read can meet a pending write to the
same word and the loop needs no bypass.

The 64x64 macros give data after 5.22 ns (estimate) and are treated the same
way, with 2.57 ns left.

Block rate
----------

==========================================  ============
Item                                        Core cycles
==========================================  ============
Pair issue                                  507
Stalls from ingest writes, at most          64
Refill at the block boundary, at most       29
Budget per block                            600
Stream at 12 Msps (64 samples per block)    613
==========================================  ============

At 600 cycles per block the engine keeps up with 12.27 Msps. The sustained
workload offers the stream with ``s_axis_tvalid`` held high and reports the
mean number of core cycles between block completions after the first two
blocks (``FIGURE block_cycles``), which must be 600 or less. With
``LANES = 4`` pair issue alone takes 1,014 cycles.
