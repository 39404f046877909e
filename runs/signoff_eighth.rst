Eighth sign-off run, stopped at the shift timing gate
=====================================================

The third closing attempt of release 1.1: one ``make signoff`` at eight threads from a clean clone
of commit 4b1ea2e into an empty build folder (run ``signoff_eighth``). It routed every ECO pass
clean, with ``flow/route_retry.tcl`` routing again the nets that two passes left with violations,
and stopped at the shift timing gate after the SRAM pin stage: hold in ``shift`` missed by 0.049 ns
at the fast corner, on paths that ``func`` times too. Release 1.1 is not signed off.

Stages
------

The run started at 00:52 and stopped at 03:08 (2 h 16 min); other runs of the flow shared the
machine for most of it. Up to the route stage every figure equals the seventh run's (record
"Seventh sign-off run, stopped in the first ECO pass again"), and the routed database is the same
file (SHA-256 beginning ``b316fa52b7508e38``). The flow's own timing of each stage on its extraction,
in ns (setup at slow, hold at fast and slow, the profile loop's setup at slow and fast), with its
cells:

==================================  ======  =========  =========  ==========  ==========  ======  =========
Stage and parasitics                Setup   Hold fast  Hold slow  Loop, slow  Loop, fast  Cells   Area, um²
==================================  ======  =========  =========  ==========  ==========  ======  =========
route, extracted                    -0.667  -0.045     -0.040     +0.977      +5.499
first ECO pass, extracted           -0.824  +0.010     +0.121     +1.041      +5.510      56,784  807,883
shift-mode ECO pass, extracted      -0.824  +0.051     +0.123     +1.041      +5.510      56,801  808,161
second ECO pass, extracted          -0.400  -0.050     +0.021     +1.040      +5.510      56,841  808,616
SRAM pin stage, extracted           -0.385  -0.049     +0.026     +1.040      +5.509      56,877  809,202
shift, after the SRAM pin stage     +2.437  -0.049     +0.026
==================================  ======  =========  =========  ==========  ==========  ======  =========

Tool lines::

    eco: 194 instances changed or added, 1692 nets to reroute
    eco: 4 routing violations left to flow/route_retry.tcl
    eco: routing 2 nets again off Metal5 over the SRAMs: net6388 net6456
    eco: after the second route 0 detailed routing violations, 0 nets with antenna violations
    eco_shift: shift hold before repair -0.067 ns fast, 0.002 ns slow
    eco_shift: 24 instances changed or added, 53 nets to reroute
    eco2: 53 instances changed or added, 857 nets to reroute
    eco2: routing 2 nets again off Metal5 over the SRAMs: net6388 u_block_buffer/net7019
    eco2: after the second route 0 detailed routing violations, 0 nets with antenna violations
    pins: 36 buffers added
    pins: 0 detailed routing violations, 0 nets with antenna violations
    FAIL: shift hold fast slack is -0.048606 ns after pins

Against release 1.0 at the same point (record "Release 1.0 baseline": 66,128 cells and 940,837 um²
final), the SRAM pin stage holds 9,251 fewer cells and 131,635 um² less cell area. The flow's
electrical report after the SRAM pin stage names no pin over a slew, capacitance or fanout limit.

Why setup and hold miss
-----------------------

The first ECO pass made setup worse, from -0.667 to -0.824 ns, as release 1.0's first pass had
(-0.573 to -0.732 ns). The worst path after it runs from ``u_steer/op_a[17]`` at the east end of the
block buffer to ``u_dft`` lane 1 at its west end through ``place6475`` and ``fanout8605``, two
``sg13g2_buf_1`` cells that drive 0.270 and 0.280 pF at 1.7 ns of slew, and its capture clock
arrives 0.61 ns before the launch clock. After the second pass the worst path (-0.400 ns) is of the
same kind, ``u_steer/op_b[0]`` to lane 0, with ``fanout8762``, a ``sg13g2_buf_1`` that the second
pass added, driving 0.237 pF at 1.5 ns of slew. A pass times the nets that it creates or changes
without wire load: the extraction that it reads covers only the nets that existed, and nothing
gives the resizer an estimate for the rest. It therefore drives the long nets between the east end
and the lanes with the smallest buffer, and the next extraction shows them. Release 1.0 had the
same pattern and closed after its second pass (+0.103 ns); release 1.1 has the shift-mode pass in
between and did not.

Hold after the second pass misses by 0.050 ns at the fast corner from block buffer column registers
to ``u_steer`` registers, with 0.49 ns of clock skew between them (launch at 0.707 ns, capture at
1.199 ns). The shift gate reads the same paths, since the shift constraints time functional paths
too.

Clock arrivals before and after routing
---------------------------------------

A script outside the flow read the ``clk`` arrival at every register's clock pin (``register_arrivals``
of ``flow/common.tcl``, at the slow corner) on this run's clock tree database with placement
estimates and on the SRAM pin stage's database with its extraction (run ``arrivals_eighth``), and
grouped them by unit:

==================================  =====  ===========================  ===========================
Registers                           Count  Clock tree stage, estimates  SRAM pin stage, extracted
==================================  =====  ===========================  ===========================
all ``clk`` registers               5,182  mean 2.486 ns                mean 2.223 ns
``u_steer``                         581    2.441 to 2.622 ns            2.074 to 2.907 ns, 125 over
                                                                        0.5 ns from the mean
``u_block_buffer`` even columns     128    2.541 to 2.635 ns            1.838 to 2.780 ns
``u_block_buffer`` odd columns      128    2.499 to 2.647 ns            1.840 to 2.780 ns
``u_dft``, ``u_power``, ``u_ahb``   1,631  within 0.2 ns of the mean    within 0.2 ns of the mean
``u_ingest``                        1,648  2.380 to 2.932 ns            2.076 to 2.387 ns
``u_plane``                         111    2.502 to 3.031 ns, 29 over   1.951 to 2.792 ns, 29 over
==================================  =====  ===========================  ===========================

On estimates the tree held ``u_steer`` and the block buffer columns within 0.2 ns of the mean; once
routed, their leaves at the east end of the block buffer, where the channels between the macros
open, spread over 0.8 to 0.9 ns. Every failing path of this run has a ``u_steer`` or block buffer
column register at one end. The 1.1 tree drives its leaves with ``sg13g2_buf_4`` where release 1.0
had ``sg13g2_buf_16``; routed leaf nets along the channels cost the weaker leaf more. This is a
reading of the two databases, not a tested fix.

ECO trials on this run's databases
----------------------------------

Each ran outside ``make``, on copies of the databases of the seventh run or of a preview of this
run's ECO stages (run ``eco_preview_4b1ea2e``: the ECO stages of commit 4b1ea2e at eight threads on
the seventh run's routed database, whose every database equals this run's; the SRAM pin stage's
database has the same SHA-256, ``c7d207cb052d2451...``):

- ``eco_third_pass``: a third functional pass on the second pass's database, with the committed
  ``flow/eco.tcl``, stopped in ``repair_timing``: ``[ERROR RSZ-0074] Failed to build tree from global
  routes for pin 'u_power/g_output[1].square_sum_q[6]$_DFF_P_/Q' ... found route to 1 pins, expected
  4``. The second pass's database had been written by ``flow/route_retry.tcl``; whether its guides
  cause the error was not tested.
- ``eco_estimate_new_nets``: the first pass with ``estimate_parasitics -global_routing`` followed by
  the extracted parasitics read again, so that changed nets would get global-route estimates and
  the rest their extraction, stopped at ``repair_design`` with ``[ERROR EST-0104] inconsistent
  parasitics state``.

Neither gave a figure. What is left to try, in order: wire estimates for the nets that a pass
changes in a form the tool accepts (or a pass that sizes and does not buffer, once the extraction
has shown the long nets), a third functional pass once RSZ-0074 is understood, and stronger or
shorter leaves for ``u_steer`` and the block buffer columns at the clock tree stage (section Clock
arrivals before and after routing).

The shift timing gate
---------------------

The gate wrote its report before it judged it, and make left the report in place when the gate
failed: a second ``make final`` in the run's checkout went past it without running it again, as
``make final`` did here to measure the layout (next section). ``flow/pnr.mk`` now sets
``.DELETE_ON_ERROR``, so that a stage or gate that fails loses its output. With that ``pnr.mk`` in
the run's checkout, the gate run again on the same database failed and make deleted its report::

    FAIL: shift hold fast slack is -0.048606 ns after pins
    make: *** Deleting file 'build/flow/pins/shift_timing.txt'

Measured past the gate
----------------------

In the run's checkout, ``make final`` then built the final stage and GDS (the final database has
56,877 cells and 809,202 um² of cells), and ``signoff run signoff/zabrze_scd.toml -j 8 --out
build/signoff/measure`` ran every check without ``--record``, in 35 minutes (DRC 20 of them)::

    FAIL  slack        37 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.38502 ns (at least 0), u_steer/op_b[0]$_DFFE_PP_/Q to u_dft/g_lane[0].u_lane/k3_q[15]$_DFF_P_/D; 12 of 16293 endpoints miss, by 2.987 ns in all
            fail hold/func/fast_1p32V_m40C: -0.048606 ns (at least 0), u_block_buffer/even_column[47]$_DFF_P_/Q to u_steer/op_b[47]$_DFFE_PP_/D; 13 of 16185 endpoints miss, by 0.3888 ns in all
            (hold at typ -0.026 ns, and the same two hold items in shift)
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.65074 ns (at most 0.5), u_steer/hold[45]$_DFFE_PP_/CLK at 2.768, mean 2.118; 164 of 5180 port registers over
    FAIL  record       14 of 18 items passed
            (cell area, power, setup slack and wire length differ from release 1.0's recorded figures)
    PASS  drc, lvs, routing, antenna, grid, ir, power, electrical, equiv, rtl, gatesim, crossings and the rest
    SIGNOFF FAIL zabrze_scd (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` had nothing to compare in a checkout outside the project folder. Against release 1.0 and
the targets of release 1.1:

==============================================  ===========  ===========  ==========
Figure (sign-off, typical corner for power)     Release 1.0  This run     1.1 target
==============================================  ===========  ===========  ==========
Final cells                                     66,128       56,877       63,500
Cell area, um²                                  940,837      809,202      900,000
Workload power, mW                              114.08       96.67        112.5
  clock tree                                    27.0         11.84
  registers (sequential)                        32.8         32.89
  logic (combinational)                         24.9         22.53
  SRAMs                                         29.4         29.42
  leakage                                       0.014        0.011
Setup slack at slow, ns                         +0.112       -0.385       0 or more
Hold slack, worst corner, ns                    +0.025       -0.049       0 or more
``clk`` port-register skew at slow, ns          0.411        0.651        0.5
Clock-pin slew at typical, ps                   37           72           150
Static IR drop                                  0.16%        0.10%        3%
Wire length, um                                 2,845,600    2,640,900
==============================================  ===========  ===========  ==========

Cells by class on the final database (``make cell-classes`` in the run's checkout), against the
table of record "Release 1.0 baseline": synthesized logic 44,953 cells (403,490 um²), scan flops
5,279 (335,528 um²), tie cells 811 (5,886 um², 6,382 in 1.0), clock tree buffers 1,189 (20,991 um²,
1,547 cells and 59,369 um² in 1.0), scan enable distribution 765 (6,937 um²), hold buffers and
delay cells 262 (4,278 um², 3,592 in 1.0: 99 at the clock tree stage, 58 at route, 71, 17 and 17 in
the three ECO passes), setup and electrical repair buffers 3,238 (29,682 um²), port buffers 124,
antenna diodes 253. The area, cell and power targets are met by this layout; slack and port skew
are not, so it is not a release.

Not checked
-----------

- The run is not a sign-off of release 1.1: its flow stopped at the gate, and the figures above
  past it come from a second ``make final`` and a ``signoff run`` without ``--record``.
- The trials ran outside the flow; none of them is a result of the flow.
- The flow ran at eight threads only.
