=========================
Zabrze-SCD specification
=========================

Design
======

Zabrze-SCD estimates the spectral correlation density of one channelizer
sub-band by the FFT accumulation method. The channelizer delivers 32-bin
frames, already windowed and down-converted, and eight frames at a hop of
eight samples make one 64-sample block. For every block the engine forms the
conjugate products of its bin pairs across the eight frames, transforms each
product sequence over the frames, keeps the four centre outputs and adds
their power into a correlation plane and a cycle-frequency profile. Ground
software reads both over AHB-Lite when an integration has finished.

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
#. ``scd_frame_dft`` forms the conjugate products in its eight lanes, one per
   frame, and transforms them across the frames. ``scd_power`` rounds each
   kept output and squares it.
#. ``scd_plane_accum`` adds each power into its plane word and
   ``scd_profile`` sums the powers along each offset.
#. ``scd_ahb_slave`` holds the control and status registers on ``hclk`` and
   reads the results through a handshake into the core domain.

Plane word (k, d, q) holds the power at a cycle frequency of magnitude
``|2d - q|/64`` of the sample rate, centred between bins k and k + d. The
ports and registers are specified in the Zabrze-SCD interface document, and
the hand-off to the chip in the Zabrze-SCD integration notes.

Names
-----

The sign-off limits use these names, so keep them.

=====================================  ==========================================
Item                                   Name
=====================================  ==========================================
Level, top module, sign-off design     ``zabrze_scd`` (one level)
Modes                                  ``func``, ``shift``
Clocks                                 ``clk`` (core), ``hclk`` (AHB fabric)
Resets, active low                     ``rst_n`` (core), ``hresetn`` (fabric)
Port prefixes                          ``s_axis_``, ``h``, ``scan_``, ``test_mode``, ``irq``
Module prefix                          ``scd_``
Sizing parameter                       ``LANES``, 8 (default) or 4
=====================================  ==========================================

The block is hardened as one level. Both timing-critical loops sit next to
macros that a partition boundary would cut. Synthesis keeps the unit
hierarchy, so gate names carry the instance prefix (``u_profile/...``) that
the floorplan and the run reports use.

Units
=====

Every unit is one module in one file. SRAMs, clock gates and synchronizers
stand behind wrappers. The top level holds these instances:

==============================  ======================  ======================================================
Instance                        Module                  Function
==============================  ======================  ======================================================
``u_reset_sync``                ``scd_reset_sync``      ``rst_n`` release synchronizer with ``test_mode``
                                                        bypass (flops ``stage1``, ``stage2``)
``u_ingest_gate``               ``scd_clock_gate``      Clock of the ingest staging register
``u_engine_gate``               ``scd_clock_gate``      Clock of ``u_dft`` and ``u_power``
``u_ingest``                    ``scd_ingest``          Framing check, 96-word staging register, half-column
                                                        writes, dropped-block counter
``u_block_buffer``              ``scd_block_buffer``    Banks ``u_bb_e0``, ``u_bb_e1``, ``u_bb_o0``,
                                                        ``u_bb_o1``, slot flags, four-entry write queue,
                                                        column registers
``u_sequencer``                 ``scd_pair_sequencer``  Integration control, pair issue, bank reads, operand
                                                        selects
``u_steer``                     ``scd_operand_steer``   Hold and prefetch registers, operand registers
``u_dft``                       ``scd_frame_dft``       Lanes ``g_lane[r].u_lane``, pruned transform over
                                                        the frames
``u_power``                     ``scd_power``           Block-float rounding, squares, conversion to P16
                                                        and P24
``u_plane``                     ``scd_plane_accum``     Read-modify-write of ``u_plane0`` and ``u_plane1``,
                                                        readout
``u_profile``                   ``scd_profile``         Four running P24 sums (``g_sum[k]``), ``u_prof``,
                                                        readout, block completion
``u_ahb``                       ``scd_ahb_slave``       AHB-Lite slave, registers, interrupt, handshake into
                                                        the core, synchronizers ``u_sync_*``
==============================  ======================  ======================================================

The lanes sit inside ``scd_frame_dft`` rather than in the top level,
because the transform gathers the lane products itself and does the two-beat
gather for ``LANES = 4``. Each macro stands inside its wrapper as
``u_macro``, so the full names are ``u_block_buffer/u_bb_e0/u_macro``,
``u_plane/u_plane0/u_macro``, ``u_profile/u_prof/u_macro`` and so on. The
clock gate cell is ``u_cell`` inside each gate.

These modules serve the units above:

==========================  =================================  ==============================================
Module                      Instances                          Function
==========================  =================================  ==============================================
``scd_lane``                ``u_dft.g_lane[r].u_lane``         Conjugate product of frame r from three real
                                                               products, registered and then combined
``scd_lane_multiply``       ``u_k1``, ``u_k2``, ``u_k3``       Radix-4 Booth multiplier, 9 by 8 bits
``scd_frame_twiddle``       ``u_dft.u_twiddle_*``              Product with 23170 as shifted rows, rounded
                                                               ties away from zero, carry-save reduction
``scd_power_round``         ``u_power.g_output[k].u_round_*``  Round of one component onto 12 bits with the
                                                               2047 clamp
``scd_p16_add``             ``u_plane.g_add[k].u_add``         P16 adder, both operand orders formed and
                                                               chosen late
``scd_p16_add_ordered``     ``u_a_big``, ``u_b_big``           P16 sum for one operand order
``scd_profile_add``         ``u_profile.g_sum[k].u_add``       Adder of the profile loop
``scd_profile_order``       ``u_order_same``, ``u_order_up``,  Exponent difference of the next addend against
                            ``u_order_start``                  each possible next sum
``scd_compound_add``        ``u_sum`` in the adders above      Prefix adder giving the sum and the sum plus
                                                               one
``scd_sram_sp64x64``        ``u_bb_*``, ``u_prof``             Wrapper for RM_IHPSG13_1P_64x64_c2_bm_bist
``scd_sram_tp512x32``       ``u_plane0``, ``u_plane1``         Wrapper for RM_IHPSG13_2P_512x32_c2_bm_bist
``scd_sync``                ``u_ahb.u_sync_*``                 Two-flop synchronizer for one bit, reset value
                                                               as parameter
==========================  =================================  ==============================================

Pipeline
--------

The pair tag travels down the pipeline with the data: ``pair_valid``,
``pair_addr`` (plane word), ``pair_offset``, ``pair_offset_first``,
``pair_offset_last``, ``pair_block_first`` and ``pair_block_last``. Nothing
stalls downstream of issue. When the sequencer must stall it issues nothing,
and the gap travels down the pipeline with ``op_valid`` low. Every latency is
fixed and counted on direct connections, so no register may be added between
the units. With ``LANES = 8``, counting from the cycle in which the sequencer
issues a pair:

===============================================================  =======
Event                                                            Cycle
===============================================================  =======
Pair issued, block buffer read                                   0
Operands at the lanes (``op_valid``)                             3
Transform output (``y_valid``)                                   7
Plane read through port A                                        8
Powers at the ``scd_power`` output, plane write through port B   10
Profile running sum updated                                      11
``u_prof`` write-back after an offset's last pair                12, 13
``block_written`` after the block's last pair                    14
===============================================================  =======

``block_written`` comes from ``scd_profile`` alone. The plane write of the
block's last pair lands four cycles earlier, so the pulse means that both
the last plane write and the offset-25 write-back are done. The readout
ports return data three cycles after ``rd_en`` and are used only while no
pair is in flight.

The profile reads the next offset's two ``u_prof`` entries two and three
cycles after an offset's first pair reaches its loop. Each offset therefore
must span at least six cycles, and the schedule gives it at least seven
pairs.

Block boundary and start
~~~~~~~~~~~~~~~~~~~~~~~~

In the rules below, cycle 0 is the issue cycle of a block's last pair and
edge n is the ``clk`` edge that begins cycle n.

The sequencer releases the block's slot in cycle 0 (``release_slot``), and
the slot flag falls on edge 1. If the other slot is full, the next block
starts in cycle 1, in which no pair issues, and issues its first pair in
cycle 2.

The sequencer counts the blocks in flight, and the count drops on the edge
after each ``block_written``. Once it has stopped issuing, the sequencer
acts in the first cycle with no block in flight, which after the last block
is cycle 15:

- At the end of an integration, or after STOP, it raises ``done`` in cycle
  16.
- A START that arrived while the engine was busy, and is therefore pending,
  takes effect on edge 16. The sequencer asserts ``clear`` in cycle 15, and
  edge 16 starts the new integration as the section Integration and framing
  describes. A beat accepted on edge 16 is still discarded, so the first
  block of the new integration begins with a frame whose first beat is
  accepted on a later edge.

A START that reaches an idle sequencer takes effect on the edge that ends
the cycle in which ``engine_start`` is high. When the block in flight
started in the cycle after the previous block's release and issues its 507
pairs without a stall, a pending START therefore takes effect
507 + 14 + 2 = 523 edges after the edge on which that release freed the
slot.

Number of lanes
---------------

With ``LANES = 8`` the engine takes one pair per cycle. With ``LANES = 4`` a
pair is presented in two beats (frames 0 to 3, then 4 to 7), the sequencer
issues a pair at most every second cycle, and pair issue alone takes 1,014
cycles per block. That cannot meet the block period of the section Block
rate, so ``LANES = 8`` is kept.

Four lanes also save little. In the run record "First synthesis" the two
settings give:

==========  ===============  =============  =========
``LANES``   Standard cells   Area (um²)     Registers
==========  ===============  =============  =========
8           50,325           668,888        5,195
4           43,634           601,780        5,143
==========  ===============  =============  =========

Four lanes save 6,691 cells (13%) and 67,108 um² (10%) of standard-cell
area, or about 5% of cells and macros together. Both counts leave out the
ABC buffers and the macros. The eight-lane count is 57% above the 32,000
cells first estimated for the block and inside the specification's limit of
64,000. The lanes have since been rebuilt with radix-4 Booth multipliers.
The frozen RTL, with those lanes, synthesizes to 50,279 cells on the same
count (run record "RTL freeze"). No four-lane count was made after that
change.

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
port per cycle. These assertions hold the design to that schedule:

====================================  ===============================================================
Assertion                             Rule
====================================  ===============================================================
``gen_check[b].single_access``        No bank of ``scd_block_buffer`` is read and written in one
                                      cycle
``stall_respected``                   No block buffer read while the write queue stalls the engine
``queue_bounded``                     The write queue never overflows
``strobes_exclusive``                 No 64x64 macro sees its read and write strobes together
``pairs_per_block``                   ``scd_pair_sequencer`` issues exactly 507 pairs per block
``read_port_exclusive``               Plane port A is never asked for by the engine and the readout
                                      in one cycle
``same_word_collision``               No plane read meets a write to the same word
``engine_accesses_exclusive``         At most one engine access to ``u_prof`` per cycle
``readout_when_idle``                 No profile readout while the engine uses ``u_prof``
====================================  ===============================================================

Ingest writes 64 half-columns per block. A write waits in the four-entry
queue until its bank is free in that cycle. When the queue is full the engine
stalls for one cycle, in which it reads no bank and the queue writes one
entry. For a stream without dropped blocks, a block therefore costs at most
64 stall cycles. Each half-column written for a block that is later dropped
can cost one more.

Arithmetic
==========

The rules in this section are bit-exact. The reference model and the RTL
must agree on every bit, and the testbench compares every plane word and
profile word with the model.

Input and half-columns
----------------------

X(k, r) is bin k of frame r of the block (r = 0 to 7, frame 0 oldest), and
bin k is beat k of its frame. Its I and Q bytes are two's complement
integers, packed on the stream as the interface document gives in the
section Bin stream.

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

The components of Y(q) are integers within the 20-bit signed range. Every
``|P_r|`` is at most 2^15, so the exact transform stays within 2^18 in
magnitude, and the twiddle rounding moves a component by less than 4.

Block-float rounding and power
------------------------------

Each kept output (yi, yq) shares one exponent e, the smallest e >= 0 for
which both ``-2^(11+e) <= yi < 2^(11+e)`` and the same for yq hold. Then
``ri = RNE(yi / 2^e)`` and ``rq = RNE(yq / 2^e)``, rounded to nearest with
ties to even. A result of +2048 is clamped to 2047. That is the only case in
which the rounding leaves the 12-bit range. With the range of Y(q) above,
e is at most 8.

The power is ``V = (ri^2 + rq^2) * 4^e``, an exact non-negative integer with
``ri^2 + rq^2 < 2^23`` and ``V < 2^37``. A full-scale tone in one bin gives
a power of about 2^36 per block.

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
saturates. ``value16(a)`` is the exact value of word a, and
``add16(a, b) = cvt16(value16(a) + value16(b))`` forms the exact sum and
rounds once. Powers are integers, so a single power never lands in the
subnormal range, and no single power saturates. The bias of 20 places
saturation at 2^44 on purpose. A full-scale tone saturates its cell after
about 256 blocks, and the saturation test relies on that.

Profile format P24
------------------

========  ======  =====================================================
Field     Bits    Meaning
========  ======  =====================================================
E         23:16   exponent, bias 127
F         15:0    fraction
========  ======  =====================================================

For E >= 1 the value is ``(1 + F/65536) * 2^(E - 127)``. For E = 0 it is
``F * 2^-142``. ``cvt24`` rounds to nearest even on this grid, ``value24``
gives the exact value of a word and
``add24(a, b) = cvt24(value24(a) + value24(b))``. P24 has no saturation. A
profile sum adds at most 32 powers per block over at most 1,024 blocks, so
it stays below 2^53, rounding included, and E never exceeds 179.

Plane accumulation
------------------

Each pair (k, d) and output q give ``p16 = cvt16(V(k, d, q))``. The four
values of a pair share plane word A of ``u_plane0`` and ``u_plane1``, with
the bit layout that the interface document gives for PLANE0 and PLANE1 in
the section Readout.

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

Reference model
---------------

The reference model is the package ``scd_model_pkg``
(``model/scd_model_pkg.sv``). It holds plane values as integers in units of
2^-29 and profile values in units of 2^-142, so every value of either format
is exact. Its functions carry the rules of this section and of the section
Pair schedule and bank access under these names:

===========================================  ==================================================
Rule                                         Model
===========================================  ==================================================
Twiddle product R(v)                         ``twiddle_round``
RNE(y / 2^e)                                 ``shift_round_even``
Range test of the shared exponent            ``fits_12``
Exponent, rounding, clamp and power V        ``output_power``
cvt16, value16, add16                        ``cvt16``, ``value16``, ``add16``, rounding in
                                             ``cvt16_scaled``
cvt24, value24, add24                        ``cvt24``, ``value24``, ``add24``, rounding in
                                             ``cvt24_scaled``
Plane word A of pair (k, d)                  ``plane_address``
Pair order                                   ``order_bin`` and ``order_offset``, filled by
                                             ``scd_model::new``
Lane product P_r                             ``scd_model::lane_product``
Y(q) and the four powers of a pair           ``scd_model::pair_powers``
Plane and profile accumulation               ``scd_model::accumulate_block``
Start of an integration                      ``scd_model::start``
Framing and dropped blocks                   ``scd_model::push_beat``
Profile word w as read over AHB-Lite         ``scd_model::profile_word``
===========================================  ==================================================

``push_beat`` drops the same blocks as ingest. It drops a long frame at its
TLAST, while ingest drops it at its beat 31, so the counts agree once the
frame has ended.

Integration and framing
=======================

You write LENGTH and then START, as the interface document gives in the
section Register map. The start takes effect in the core on the edge given
in the section Pipeline. That edge clears both slot flags, the block that
ingest is assembling and the block and dropped-block counters. The staging
register itself has no reset and is not cleared, but ingest refills all 96
words before its first write, so no old word is ever used.

The engine processes the blocks in the order in which ingest completes
them. Ingest writes a slot only while the slot's flag shows it free, and the
sequencer frees the slot when it issues the block's last pair. Ingest stops
capturing once LENGTH good blocks are in the slots. After LENGTH blocks the
engine stops and raises done once the last block has been written back.

Ingest follows the frame boundaries also while no integration runs, so that
it knows where the next frame starts. What ingest accepts, drops and counts,
and when it holds ``s_axis_tready`` low, is given at the port in the
interface document, sections Bin stream and Framing.

From release 1.2 the dropped-block counter saturates. It holds at 0xFFFF
once it gets there, until a start takes effect in the core or a core reset
clears it. Releases 1.0 and 1.1 let it wrap to zero. The model's count
saturates in the same way.

Stop and restart
----------------

STOP, a START against a running integration and a fabric reset end the
integration in the same way. The sequencer starts no further block and
ingest stops capturing, so blocks already waiting in a slot are not
processed. The block in flight, if there is one, runs to its write-back.
Then:

- After STOP the sequencer raises done as at a normal end, and the blocks
  completed so far stay in plane and profile.
- After a START the old integration ends without done, and the pending
  start takes effect as the section Pipeline gives.
- After a fabric reset the integration ends without done, and a start
  pending in the core is cancelled.

What these requests show at the registers, and the outcome when two of them
meet, are given in the interface document, section Requests that meet.

Resets
======

Both resets are asserted asynchronously. ``rst_n`` is released through
``u_reset_sync`` (two flops in the core domain), which ``test_mode``
bypasses so that a shift never resets a register. ``hresetn`` is used as AMBA
delivers it, released on an ``hclk`` edge, with recovery and removal timed
against an input delay. A release synchronizer there would let the transfers
of the first two cycles after release meet registers still in reset and be
answered OKAY.

Core reset alone
----------------

``rst_n`` resets the control registers of every core unit. The engine and
ingest stop, and an integration is lost together with a pending or accepted
start. The staging register, the datapath registers and the macros keep
their contents. The interface document gives, in the section Bin stream,
when ``s_axis_tready`` rises again.

The fabric learns of the reset through a sticky flag (``core_reset_flag``).
``rst_n`` sets it asynchronously, and it passes through ``u_sync_core_reset``
to the fabric. The flag clears only once its synchronized copy has been
seen, so a pulse that falls between two ``hclk`` edges is never missed. The
core side also drives a ready level (``core_ready``) that rises only after
the core has seen the request line low after its reset, and it reaches the
fabric through ``u_sync_core_ready``. The fabric treats the core as in reset
while the synchronized flag is set or the synchronized ready level is low,
and shows that state as STATUS.CORE_RESET. Neither synchronizer is reset by
either reset, so the view stays true through a fabric reset.

While the fabric sees the core in reset it drops any request it holds and
lets no command or core access through. What that shows at the registers,
including the timing of CORE_RESET, is given in the interface document,
sections Register map, ERROR responses and Requests that meet.

Fabric reset alone
------------------

``hresetn`` clears the fabric registers, the request line and ``irq``, and
the fabric-alive level (``fabric_alive``) falls with it. The core takes that
level through ``u_sync_fabric_alive`` and sees a fabric reset
(``fabric_reset``) while its copy (``fabric_alive_sync``) is low. In that
state the core's side of the handshake returns to idle and holds the
acknowledge low, the sequencer starts no integration, and a running
integration ends as the section Stop and restart describes.

A fabric reset is a handshake that the core acknowledges. The core's copy
returns to the fabric through ``u_sync_fabric_echo``, and ``fabric_alive``
rises again only on an ``hclk`` edge after the release at which that echo
reads low. The core therefore sees every fabric reset, however short and at
any ratio of the clocks. The outcomes at the registers are given in the
interface document, section Requests that meet.

From release 1.3 a fabric reset is acknowledged in this way. In releases 1.0
to 1.2 ``fabric_alive`` rises on the first ``hclk`` edge after the release,
and the core keeps its side of the handshake through a fabric reset.

Handshake
---------

Commands and core reads cross to the core through one four-phase request and
acknowledge. The fabric holds the request kind and argument
(``request_kind``, ``request_arg``) from before the request rises until the
acknowledge returns, and the core holds its response (``response_data``,
``response_error``) while the acknowledge is high. These data registers have
no reset, so neither reset can change them under a handshake.

The core serves a request only after it has stayed high for three cycles. A
fabric reset drops the request, and the drop needs up to three cycles to
reach the core, so a request cancelled in that window is never acted on. The
request synchronizer (``u_sync_request``) resets to 1 in the core, so after a
core reset the core must see the line low before it serves anything.

The fabric raises a new request only while the channel is idle, that is with
its own request low, the synchronized acknowledge (``u_sync_ack``) low and
the handshake realigned. The handshake is realigned while ``fabric_alive``
and its echo from the core (``u_sync_fabric_echo``) are both high. A core
reset holds ``u_sync_fabric_alive`` at 0, so the echo falls and rises again
after either reset.

The core drops its acknowledge at the end of the first cycle in which it
sees a fabric reset, at least one ``clk`` cycle before its copy of
``fabric_alive`` can rise again, and takes the next request from idle. The
fabric waits for the echo to read high and for the acknowledge to read low,
so an acknowledge from before a reset never completes a later request. After
either reset the first command or core read therefore waits, with
``hreadyout`` low, until the handshake is realigned. The interface document
gives the bounds in the section Resets.

Done count
----------

The core counts done pulses in a two-bit Gray code (``done_count``), and
each bit crosses through its own synchronizer (``u_sync_done0``,
``u_sync_done1``). The fabric takes a new count only once it has been stable
for one further ``hclk`` cycle and equals the successor of the last count it
accepted. A core reset moves both bits at once, and by the time they agree
the fabric also sees the reset flag, so a reset is never read as a done. The
acknowledge of a START carries the count as of the cycle in which the
sequencer takes the start, so a done of the integration that the start
replaces is ignored.

Crossings
---------

Every path between ``clk`` and ``hclk`` ends in the first stage of an
``scd_sync`` or in a register whose data is held until a synchronized
request or acknowledge selects it. The raw ``rst_n`` reaches exactly one
``hclk`` flop, the asynchronous set of ``core_reset_flag``.

=========================  ========  ==========================  ===============================
Synchronizer               Clock     Reset                       Input
=========================  ========  ==========================  ===============================
``u_sync_core_reset``      ``hclk``  none                        ``core_reset_flag``
``u_sync_core_ready``      ``hclk``  none                        ``core_ready``
``u_sync_ack``             ``hclk``  none                        ``ack``
``u_sync_done0``           ``hclk``  none                        ``done_count[0]``, Gray code
``u_sync_done1``           ``hclk``  none                        ``done_count[1]``, Gray code
``u_sync_request``         ``clk``   core reset, to 1            ``request``
``u_sync_fabric_alive``    ``clk``   core reset, to 0            ``fabric_alive``
``u_sync_fabric_echo``     ``hclk``  none                        ``fabric_alive_sync``, the core's
                                                                 copy of ``fabric_alive``
=========================  ========  ==========================  ===============================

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
write enable together. The flow finds the macros by master name and by
instance pattern.

At the slow corner the 512x32 macro gives read data 6.62 ns after its clock
and the 64x64 macro 5.22 ns, and the data inputs need up to 1.05 ns of hold.
These figures come from the kit's SRAM Liberty views and are estimates.

The outputs of the plane and block buffer macros go straight into
registers. Those of ``u_prof`` pass a two-way select (readout) or a zero test
of the exponent (start value) first. ``B_DIN`` of both plane macros is driven
by the P16 adders through the first-block select, with no register in front,
because its setup time is negative. Hold repair will therefore add delay on
those 64 nets.

Clocks and modes
================

=========  ===================  ==========================  ========================
Clock      ``func``             ``shift``                   Uncertainty setup/hold
=========  ===================  ==========================  ========================
``clk``    8.695 ns (115 MHz)   40 ns                       260 ps / 50 ps
``hclk``   20 ns (50 MHz)       40 ns, same source as clk   600 ps / 50 ps
=========  ===================  ==========================  ========================

In ``func`` the two clocks are asynchronous. Every path between them is
bounded to 8.695 ns without clock latency in each direction and is not
checked for hold. No clock groups and no blanket false path are used. In
``shift`` the tester drives both clock ports from one 25 MHz source, so they
are timed together and a chain may cross between them behind a lockup latch.
Setup and hold are checked at the slow corner (1.08 V, 125 C) and at the fast
corner, with 5% derate early and late on cells and nets in both modes.

The functional constraints hold ``test_mode`` at 0 and leave ``scan_en``
free, so that shift paths get hold repair. The shift constraints hold both
at 1. ``rst_n`` is bounded to one core period without clock latency and is
not checked for hold. The port budgets, which count from the mean clock arrival
at the registers, are listed in the Zabrze-SCD integration notes, section
Port budgets.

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

``A_cells`` is measured on the netlist after the ABC buffers are removed and
scan flops are swapped in, and ``A_macros`` is 553,746 um² for the seven
macros. The bounding box keeps the proportions of the first working outline
(1,740 x 1,580 um), and the die is snapped to whole sites and rows. The
outline was sized this way once, from the synthesis of the frozen RTL (run
record "RTL freeze"), with 738,370 um² of cells with scan flops, and is fixed
from then on:

===========================  ============================
Item                         Value
===========================  ============================
Die bounding box             1,815.84 x 1,648.08 um
Bounding box area            2,992,650 um²
Notch                        726.24 x 657.72 um
Area of the L                2,514,987 um²
Core area of the L           2,485,510 um²
Utilization at floorplan     52.0%
===========================  ============================

The floorplan stage takes these figures as given and reads the macro sizes
from their LEF masters. It reports the utilization that a new netlist gives
and stops when it is over 56%, because the clock tree and timing repair add
about six points and the frozen netlist routed clean at 58%.

Regions
-------

===================  ============================================================
Region               Contents
===================  ============================================================
North-west arm       Block buffer macros against the north and west edges, ingest
                     below them, stream pins on the west edge beside ingest
Steering strip       ``u_steer``, between the block buffer's east ends and the
                     corridor
Corridor             Placement-blocked strip against the notch's west edge, where
                     the buses run south and turn the notch corner
South arm, middle    Lanes, transform and power unit, next to the corner where the
                     buses arrive
South arm, east      Plane pair and profile macro along the east edge under the
                     notch, with the plane and profile adders between them
South edge           AHB slave, synchronizers, clock and reset entry, scan ports
===================  ============================================================

Macro placement
---------------

Both macro types have their signal pins on the bottom edge. A macro in R0
faces its pins south and one in MX faces them north. Every macro faces its
pins to the logic that uses them, sits flush with the core edge where it
borders one and has a 5 um halo. The lower-left corners below follow from
the outline above.

=============  ===========  ======================  =================================================
Instance       Orientation  Lower left (um)         Position
=============  ===========  ======================  =================================================
``u_bb_e0``    R0           4.80, 1,579.94          Flush with the north and west core edges
``u_bb_e1``    MX           4.80, 1,395.58          Across the 120 um even channel from ``u_bb_e0``
``u_bb_o0``    R0           4.80, 1,321.22          Back to back with ``u_bb_e1``, 10 um apart
``u_bb_o1``    MX           4.80, 1,136.86          Across the 120 um odd channel from ``u_bb_o0``
``u_plane0``   R0           1,125.55, 766.81        Flush with the east edge, top on the notch line
``u_plane1``   MX           1,125.55, 427.04        Across the 120 um plane channel from ``u_plane0``
``u_prof``     R0           1,026.56, 352.68        Flush with the east edge, 10 um below ``u_plane1``
=============  ===========  ======================  =================================================

The even and odd channels hold the capture registers and write multiplexers
of one parity each and open east toward the corridor. The plane channel holds
the read-modify-write registers and adders. The profile macro faces its pins
south, toward open rows that hold the profile adders. The profile macro is wider than the notch, so it sits below
the plane pair rather than beside it under the notch. Every channel is wider
than the 40 um minimum.

The channels are left open. Soft blockages there pushed the plane adders out
of the plane channel, and partial blockages made the legalizer move cells by
up to 480 um (run record "Placement and the macro channels"). The logic that
fills the channels is the logic that uses the macro pins.

A net that leaves a block buffer channel must run out through its mouth or
cross a macro on Metal5 or TopMetal1, so its routed length can be several
times its placement estimate, and repair on estimates leaves its SRAM pin
over the slew or load limit. After the second ECO pass a stage of its own
therefore buffers, on the extracted design, every block buffer SRAM pin over
two thirds of its slow-corner limit: one buffer per channel beside an input
net's pins and one beside each such data output pin. It also buffers the
driver of any other net over its limit. Buffering every pin at placement
instead left shorts over ``u_bb_o1`` that the router could not clear (run
record "Fourth sign-off run").

Corridor and steering strip
---------------------------

The corridor is a hard placement blockage 135 um wide (134.88 um after
snapping to sites), from the notch's west core edge westward and from the
notch line to the top core edge. With the outline above it spans
x = 949.92 to 1,084.80 um and y = 986.58 to 1,644.30 um. The notch carries a
hard blockage of its own, because the global placer spreads cells over the
bounding box.

The strip between the block buffer's east ends plus halo (x = 794.28 um) and
the corridor holds ``u_steer``. Left free, the placer packs ``u_steer`` into
the odd channel, and its 256 operand bits then cross ``u_bb_o1`` on
TopMetal1, where global routing overflows. The placement stage therefore
keeps the strip blocked during global placement and then moves the
``u_steer`` cells into it, 10 um inside its edges, keeping their relative
order. A fence region can't be used, because the global placer counts the
notch as fixed area inside every region and diverges. The column buses thus
stay short, and the two 128-bit operand buses run from the strip south
through the corridor and turn the notch corner into the south arm. 256 bits
on Metal2 and Metal4 need 128 tracks each, or 61 um at the 0.48 um pitch,
which the corridor holds twice over.

The placement and global route records so far ran before the strip existed,
with a corridor that filled the whole 289 um between the block buffer halo
and the notch. Their results are summarized in the section Timing budgets.

Pins
----

The west edge carries the 19 stream pins on Metal3, beside ingest and below
the block buffer stack. The south edge carries the other 110 pins on Metal2,
west of the profile macro: AHB-Lite, ``clk``, ``hclk``, both resets,
``irq``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. No pin
sits on the north edge, the east edge or either notch edge. The supply pins
are the TopMetal1 straps.

Layers and power grid
=====================

Signals route on Metal1 to TopMetal1 and clocks on Metal3 to TopMetal1.
TopMetal2 belongs to the chip grid, and the block draws nothing on it. Over
the SRAMs, global routing closes Metal2 and Metal4 except for an 8 um strip
along the pin edge, because the macro obstructions leave slivers there that
the detailed router can't use.

+-----------+------------+-------------------------------+------------------------------------------+
| Layer     | Direction  | Width, pitch per net          | Use                                      |
+===========+============+===============================+==========================================+
| Metal1    | horizontal | 0.44 um, every row            | Followpins                               |
+-----------+------------+-------------------------------+------------------------------------------+
| Metal5    | horizontal | 1.8 um, pairs every 15 um     | Straps over every macro, reaching its    |
|           |            |                               | Metal4 ``VDD!``, ``VDDARRAY!`` and       |
|           |            |                               | ``VSS!`` pins                            |
+-----------+------------+-------------------------------+------------------------------------------+
| TopMetal1 | vertical   | 2.2 um, 75.6 um (nets         | Straps that are the block's supply pins  |
|           |            | alternate every 37.8 um)      | for the chip grid                        |
+-----------+------------+-------------------------------+------------------------------------------+

``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``. Every Metal1 rail is tied
to each TopMetal1 strap of its net by a via stack. The cell area has no Metal5
straps, because a strap lying over a rail blocks that rail's stacks. In the
first sign-off run the rails under the old Metal5 straps, each fed from one
stack, dropped 4% at their far ends. The pdn and placement stages stop if
``check_power_grid`` finds an unconnected shape or instance on either net.

IR drop
-------

Static IR drop must stay under 3% of the supply on each rail. The drop of the
chip grid down to the block's TopMetal1 pins adds to the block's own drop,
and the Zabrze-SCD integration notes, section Power, share the limit between
the two. The figures below are a hand estimate at the typical corner
(1.2 V). The sign-off figures are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Part
     - Basis
     - Drop
   * - Current per rail
     - About 300 mW, which is 249 mW from ``report_power`` on the placed
       design (activity 0.2, ideal clocks) plus a clock tree. That gives
       0.25 A over 1.97 mm² of cell area, or 0.48 uA per um of Metal1 rail.
     -
   * - Metal1 rail
     - 0.31 ohm/um, fed from both sides every 75.6 um
     - 0.1 mV
   * - Via stack, Metal1 to TopMetal1
     - About 18 ohm, carrying 36 uA
     - 0.65 mV
   * - Block's own drop
     - Rails and stacks, fed at every TopMetal1 strap
     - about 1 mV
   * - TopMetal1 strap fed at both block edges
     - 9.5 mohm/um, 9.6 uA per um, 1,650 um long
     - 31 mV
   * - TopMetal1 strap fed every 200 um
     - The same strap, crossed by chip straps every 200 um or closer
     - under 0.5 mV

The block's own drop is about 0.1%. A TopMetal1 strap fed only at its two
ends would drop 2.6% by itself, so the chip grid must feed the straps along
their length.

Clock structure
===============

``clk`` enters on the south edge and feeds the core registers, the two clock
gates and the seven macros. ``hclk`` has a small tree at the AHB slave. All
scan flops but the AHB slave's fabric side are on ``clk``. The fanout limit
of 8 in the IHP Liberty binds the trees too, so leaf clusters hold 8 sinks at
most (run record "Clock tree").

The macros are taken off the tree while it is built and hung on it
afterwards about 0.5 ns before the median register, because their data inputs
need up to 1.05 ns of hold at the slow corner (section Memories) while their
read paths have several ns to spare. Hold repair covers whatever the skew
does not.

Every register counts for the port-register skew limit, because ``scan_en``
reaches each scan flop in ``func``. Registers that the tree builder leaves on
a branch net are moved to the nearest leaf net. Leaves whose registers arrive
late are fed from a higher level of the tree, on the placement estimate after
the tree is built and on the extracted routed design in each ECO pass. The late leaves sit in the block buffer and plane
channels, which open on one side only, so their clock wires are routed around
the macro ends.

Two clock gates (``scd_clock_gate`` around ``sg13g2_slgcp_1``) cut the core
clock. Their test enable ``SCE`` is ``test_mode | scan_en``, so every gated
flop shifts. The flow keeps ``sg13g2_slgcp_1`` off its list of usable cells,
so repair never adds or resizes one.

=================  ======================================  ================================================
Gate               Enable                                  Clocks
=================  ======================================  ================================================
``u_ingest_gate``  ``stage_enable``, a beat accepted       The 1,536 staging flops of ``u_ingest``, which
                   while ingest captures                   shift on every edge of their gated clock
``u_engine_gate``  ``u_sequencer.busy``                    ``u_dft`` and ``u_power``
=================  ======================================  ================================================

``u_plane`` and ``u_profile`` stay on the ungated clock. The engine gate
opens from the cycle after an accepted start until the sequencer has seen the
last block's ``block_written``, which covers the seven cycles that the
transform and power stages need after the last operands.

Test
====

Every flop is a scan flop. The floorplan stage swaps them in, and
``flow/scan_chains.tcl`` stitches eight chains after global placement. It
orders the flops along a serpentine through the placement in 50 um bands,
with the ``hclk`` flops first, and cuts that order into eight chains that
differ by at most one flop. Exactly one chain therefore changes clock, and a
lockup latch (``scan_lockup_0``, ``sg13g2_dllrq_1``) sits where chain 0
passes from ``hclk`` to ``clk``. The latch is transparent while ``hclk`` is
low, which holds the bit for the half cycle that covers the skew between the
two clocks. ``scan_in[i]`` feeds chain i and chain i drives ``scan_out[i]``,
whose tie in the RTL the stitching removes. No chain ends on the first stage
of a synchronizer, because that flop can go metastable at capture and would
drive ``scan_out`` directly.

On the placed database of the run record "Scan shift simulation of the
placed design" the chains hold 660 or 661 flops, 5,284 in all, with one
lockup latch. That run traced every chain and shifted a pattern of 2,047
bits through each without error. The simulation has no delays, so shift
timing is left to the shift mode of sign-off, whose first result is in the
run record "First whole sign-off run". The SRAM BIST ports are tied to
functional mode, so the macros have no test access of their own.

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

The select and distance registers of each sum are kept in three copies
(``select_high_q``, ``select_low_q``, ``select_exp_q`` and the
``distance_*_q`` registers), so that no copy drives more than nine gates.
They sit in blocks with a keep attribute, because synthesis would otherwise
merge them. Without the copies the fanout limit turned those nets into
buffer trees that cost about 1.2 ns of the loop. The run records give the
loop this setup slack:

==================================  ==============================  ===========  ===========
Run record                          Step                            Slow (ns)    Fast (ns)
==================================  ==============================  ===========  ===========
Profile unit placed alone           Placement, before the copies    +0.694       +5.227
Routed database of the frozen RTL   Placement                       +0.658       +5.214
Routed database of the frozen RTL   Final, own extraction           +1.031       +5.360
==================================  ==============================  ===========  ===========

The frozen RTL keeps the 0.6 ns placement target. With the sign-off
parasitics the loop keeps +0.810 ns of setup at the slow corner and
+0.342 ns of hold at the fast corner (run record "First whole sign-off
run").

Plane read-modify-write
-----------------------

A plane word is read, added and written back within four cycles: address to
the macro, read, add16, write through port B. The pipeline uses three of
them (cycles 8 to 10 of the pipeline table). The read data arrives late in
the cycle (section Memories), so it goes straight into registers placed at
the macro pins. That leaves 8.695 - 0.26 - 0.38 - 6.62 x 1.05 = 1.10 ns for
the wire to those registers. The run record "First synthesis" shows
+1.346 ns at those registers with ideal clocks and no wires. Every plane
word is touched once per block and a block spans more than 500 cycles, so no
read can meet a pending write to the same word and the loop needs no bypass.

The 64x64 macros are treated the same way and leave
8.695 - 0.26 - 0.38 - 5.22 x 1.05 = 2.57 ns.

Block rate
----------

==========================================  =============================
Item                                        Core cycles
==========================================  =============================
Pair issue                                  507
Stalls from ingest writes, at most          64, without dropped blocks
Block start between two blocks              1
Total, at most                              572, without dropped blocks
Budget per block                            600
Stream at 12 Msps (64 samples per block)    613
==========================================  =============================

At 600 cycles per block the engine keeps up with 12.27 Msps. The sustained
workload offers the stream with ``s_axis_tvalid`` held high and reports the
mean number of core cycles between block completions after the first two
blocks (``FIGURE block_cycles``), which must be 600 or less. The
``workload`` run of the testbench measures 532.2 cycles on the current RTL.

Placement before the steering strip
------------------------------------

These figures are from the run record "Timing-driven placement", the last
full placement before the steering strip, at the slow corner for setup and
the fast corner for hold, with ideal clocks.

=======================  ==================  ==================
Figure                   Placement           Global route
=======================  ==================  ==================
Setup WNS                -0.044 ns           -1.870 ns
Setup TNS                -0.99 ns            -97.5 ns
Hold WNS, unrepaired     -0.164 ns           -0.180 ns
Overflow                                     306 (0 in the corridor and the corner)
=======================  ==================  ==================

The worst global-route paths ended at the block buffer column registers, whose
nets detoured around a congestion hot spot at the east ends of the block
buffer channels. The steering strip and the narrower corridor removed that
hot spot (run record "Global route without overflow"). The routed figures of
the frozen RTL are in the run records "Routed database of the frozen RTL" and
"First whole sign-off run".

RTL freeze
==========

The RTL is frozen at commit 188ddf3, with ``LANES`` = 8, a coverage of
98.3% of lines and 97.6% of branches over the nine bench runs, and the
outline of the section Floorplan. Every later change to ``rtl/`` names its
reason in its commit message: a report, a finding of the review table or a
failing test.
