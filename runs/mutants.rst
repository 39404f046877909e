==================================================
Mutants: clock-gate inversion and exponent-gap bit
==================================================

The mutant check of the frozen RTL passed with two survivors out of the 30
mutants drawn over all modules. One survivor is now caught by a new bench
run. The other cannot change any output, and the argument for that is given
below, because the check's own proof did not finish in its time.

Survivors
=========

The first mutant inverts the clock at pin ``CLK`` of
``u_engine_gate.u_cell``::

    0,all,survived,,rtl/scd_clock_gate.sv:10: u_ahb.u_sync_fabric_alive.clk inverted at pin CLK of u_engine_gate.u_cell

The second clears one bit of the exponent gap in the start-value comparison
of the profile sum for q = +1::

    9,all,survived,,"rtl/scd_profile_order.sv:20: u_profile.g_sum[3].u_order_start.base_minus_next[6] stuck at 0
      in 'bigger ? next_minus_base : base_minus_next', in the logic of u_profile.g_sum[3].u_order_start.gap
      (Yosys's $mux, pin A, bit 6 of 10)"

Inverted engine clock
=====================

With ``CLK`` inverted, ``u_dft`` and ``u_power`` capture on the falling edge
of ``clk``. Their inputs come from rising-edge registers in ``u_steer`` and
are stable by then, and their outputs go only to ``u_plane`` and
``u_profile``. The whole transform and power pipeline therefore runs half a
cycle early and hands each pair to the accumulators one cycle early. The
gate enable is latched while ``clk`` is high instead of low, which gives the
same number of gated edges per integration. Every plane and profile word is
unchanged. Only ``block_written``, and with it done, BLOCKS and the drain
of a pending START, come one cycle earlier. The existing runs see these only
through the ``hclk`` synchronizers, and none of their checks can resolve a
cycle there.

The new run ``pending_start`` gives that cycle a visible result in the core
domain. Ingest is held at frame 3 of block 3, so ``s_axis_tready`` rises on
the edge on which block 1 releases its slot. A START is then written while
block 2 runs with no ingest traffic, so block 2 takes exactly 507 cycles of
issue. By the pipeline table of the specification, the START takes effect
507 + 14 + 2 = 523 edges after the release. The run offers the next frame so
that its first beat is accepted on that edge, where the frame must be
discarded, and in a second integration one edge later, where the frame must
begin block 1. Both integrations are compared with the model word for word.
A drain one cycle early takes the frame in the first case, and a drain one
cycle late drops it in the second.

The check was run against a copy of ``zabrze_scd.sv`` with ``.clk (~clk)`` on
``u_engine_gate``, built outside the repository, and against the check's own
mutated netlist with mutant 0 switched on::

    [243555 ns] ERROR: frame 19 on the take-effect edge: 1118 of 1118 words differ from the model
    [486895 ns] frame 19 after the take-effect edge: 1118 words match the model (1 blocks, 0 dropped, ...)
    BENCH FAIL: 6 errors in test pending_start

Exponent-gap bit
================

``scd_profile_order`` forms ``gap = exp_base - exp_next`` when the next
addend is not the larger operand (``bigger`` low), and clamps the alignment
distance at 18. The mutant clears bit 6 of that gap. The distance is then
``gap - 64`` instead of 18 for a gap of 64 to 81. Any other gap with bit 6
set is at least 192, because the gap is below 256, and clearing the bit
leaves it above 18. The mutant therefore changes the distance only for a gap
of 64 to 81.

``u_order_start`` matters only in the cycle in which the first pair of an
offset reaches the loop in a block that is not the first of its integration.
Otherwise ``distance_next`` takes ``distance_same``, ``distance_up`` or zero.
In that cycle the two exponents are limited as follows.

``exp_next``
  The addend is ``cvt24(V)`` of an integer power ``0 <= V <= 2^41`` (section
  Plane format P16 of the specification). A zero addend is unpacked with
  exponent 1, and any other has exponent 127 to 168.

``exp_base``
  The start value is the sum that the previous block of the same
  integration wrote back for this offset and q. Every integration begins
  with a first block, which starts each sum from zero and writes every
  offset back, so no start value comes from another integration or from an
  unwritten entry.
  The sum is a chain of ``add24`` of non-negative addends from zero. A zero
  sum is unpacked with exponent 1. A nonzero sum is at least the smallest
  nonzero power, 1, so its exponent is at least 127. The specification
  bounds every sum below 2^53 (exponent 179). Even without that bound, 32
  pairs per offset, 1,024 blocks and powers up to 2^41 give less than
  2^56, an exponent of at most 183.

A gap of 64 or more therefore needs either a zero addend (``exp_next`` = 1)
with a start exponent of 65 to 82, which no start value has, or a nonzero
addend with a start exponent of at least 191, above the largest possible of
183. The gap never lies in 64 to 81, the distance is never changed, and the
mutant changes no output. The same holds for bit 6 in ``u_order_same`` and
``u_order_up`` of all four sums, where ``exp_base`` is the running sum's
exponent or that plus one. The check's proof starts from all-zero registers
and would have to carry this bound through up to 1,024 blocks.

``check_results`` in the bench now fails any profile word whose exponent is
neither 0 nor 127 to 179. Because a sum only grows within an integration,
each word read back bounds every start value that the loop used before it,
so the premise of this argument is checked in every run that reads the
profile. The bench cannot observe the gap bit itself, because it does not
reach inside the design.

Measured exponents
------------------

================================================================  =================
Integration                                                       Largest profile E
================================================================  =================
``long``, 1,024 blocks of a constant input with a full-scale bin  172
``workload`` (12 blocks) and ``core_reset`` (16 blocks)           168
Every other integration of a nonzero stream                       159 to 166
``restart``, zero stream                                          0
================================================================  =================

The largest gap from any stored sum to a nonzero addend in these runs is
172 - 127 = 45.

A copy of ``scd_profile_order.sv`` with bit 6 cleared in all twelve
instances passed all ten runs, as the argument predicts. The new exponent
check was seen to fail on a copy of ``scd_power.sv`` with the P24 bias set
to 60::

    [220095 ns] ERROR: framing: PROFILE word 0 has exponent 94, outside 127 to 179

Results
=======

The figures before come from the last whole sign-off run on the frozen RTL.
Those after come from ``signoff run signoff/zabrze_scd.toml --only X -j 4``
for bench, mutants, coverage and gatesim, with the new run listed in
``design.json``.

==================  =========================================  =========================================
Check               Before                                     After
==================  =========================================  =========================================
Bench               9 runs pass                                10 runs pass
Gate simulation     18 of 18 (9 runs on two netlists)          20 of 20 (10 runs on two netlists)
Mutants, all        28 of 30 caught (93.3%)                    29 of 30 caught (96.7%)
Mutants, control    20 of 20 caught                            20 of 20 caught
Coverage, lines     815 of 829 (98.3%)                         815 of 829 (98.3%)
Coverage, branches  330 of 338 (97.6%)                         330 of 338 (97.6%)
==================  =========================================  =========================================

Mutant 9 remains a survivor in the check's report, because its proof
still does not finish. The argument above is by hand and was not
machine-checked. The exact drain edge rests on the pipeline latencies of the
RTL. The specification gives the 14 cycles to ``block_written`` but not the
two edges from there to the START taking effect.
