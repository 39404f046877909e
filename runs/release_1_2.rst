Release 1.2
===========

Release 1.2 is release 1.1 with one functional ECO on its signed-off layout: DROPPED holds at
0xFFFF instead of wrapping, until a START takes effect in the core or a core reset clears it. It is
the ECO database of the fourteenth sign-off run (run ``signoff_fourteenth``): one ``make signoff``
at eight threads from a clean clone of commit 72a6ff7 into an empty build folder, started
14:12. That run rebuilt release 1.1 and checked it, ran the ECO stage on its final database,
and signed off both configurations::

    signoff: the rebuilt final database is that of release 1.1
    SIGNOFF PASS zabrze_scd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    profile_loop: PASS setup 0.952 ns at slow, hold 0.346 ns at fast
    own-checks: PASS four-state scan-flush profile-loop
    eco1: func setup and hold met at both corners
    eco1: shift setup and hold met at both corners
    SIGNOFF PASS zabrze_scd_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    profile_loop: PASS setup 0.952 ns at slow, hold 0.346 ns at fast
    own-checks: PASS four-state scan-flush profile-loop

The first line is ``sha256sum -c eco/start.sha256``: the rebuilt 1.1 final database has the
SHA-256 of release 1.1 (``086d5424d80343eb...``), so the ECO started from the signed-off layout.
The ECO database has the SHA-256 ``be9e2f254828b176...``, the same as the stage gave on the
release 1.1 build of the thirteenth run (run ``eco1_preview_72a6ff7``). Both sign-off runs were
made with ``--record``; the rows of ``zabrze_scd`` in ``runs/signoff.csv`` came out unchanged, and
those of ``zabrze_scd_eco1`` are new. ``lock`` has nothing to compare in a clone outside the
project folder, and passed for both configurations in the project folder.

Then, in the same checkout and build, ``make eco-views`` (views and view checks of the ECO
database) and the release bars of the ECO configuration::

    make eco-views
    views: PASS slow model timing within 0.010 ns of the netlist
    views: PASS fast model timing within 0.010 ns of the netlist
    signoff run signoff/zabrze_scd_eco1.toml --release -j 8 --out build/signoff/release_eco1
    PASS  record       18 of 18 items passed
    SIGNOFF PASS zabrze_scd_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

``make eco-views`` gave 11 PASS lines, and every model agrees with the netlist within 1 ps at both
corners. Against the views of release 1.1 (``scripts/compare_models.py``), the abstract and both
mode constraints are equal, and the models differ only in the setup of ``s_axis_tlast`` (at most
+0.010 ns at slow, +0.003 ns at fast) and ``s_axis_tvalid`` (+0.004 ns, +0.001 ns), whose paths
have rerouted wires, and by 0.002 ns or less in every other table. The netlists, SPEF and GDS
change with the seven cells and the rerouted nets.

The change
----------

``eco/`` holds the change as patches, which ``make eco-src`` applies to a copy of the frozen
sources in ``build/eco1/src``. The RTL patch makes ``scd_ingest`` step ``dropped`` only while it is
not 0xFFFF, the model patch does the same in the reference model, the testbench patch adds the run
``dropped_saturation`` and the ``design.json`` patch names the three patched files and the new
run. The run drives 131,484 one-beat frames through the stream port, each of which drops a block,
reads DROPPED and BLOCKS over AHB at known counts (0xFFFE, 0xFFFF, one past, four reads while 400
more frames arrive), checks the plane and profile words of three good blocks against the model,
and checks that DROPPED reads 0 after the next START and after a core reset. It takes 1.0 s at RTL
(212,885 core cycles). On the release 1.1 RTL and on the release 1.1 final netlist it fails with
ten errors, all DROPPED reads (``eco/seen_to_fail.txt`` gives the commands)::

    [574095 ns] ERROR: one drop past the maximum DROPPED: read 0x00000000 from 0x010, expected 0x0000ffff (mask 0xffffffff)
    [574275 ns] ERROR: DROPPED while bad frames arrive: read 0x0000000c from 0x010, expected 0x0000ffff (mask 0xffffffff)
    BENCH FAIL: 10 errors in test dropped_saturation

The ECO stage
-------------

``eco/eco1.tcl`` reads the release 1.1 final database and finds the 16 registers of
``u_ingest/dropped`` by name. It walks back from their D pins through combinational cells to
registers, macros and ports, which gives the whole next-state cone (160 cells), because every
path into a D pin ends at one of those. In the RTL the count steps when a bad frame ends an
accepted block beat (``stage_enable && block_beat && bad_frame``). The 1.1 netlist forms that
product in the one cone gate that reads ``stage_enable``, ``u_ingest/_324_`` (``sg13g2_nand3_1``),
whose output reaches the counter's gates through one repair buffer and nothing else, which the
stage checks. The patched module asks for the same step enable ANDed with ``dropped != 16'hFFFF``,
so the stage ANDs a not-full flag into one input of that gate, and leaves clear and reset, which
reach the registers through other gates of the cone, as they are. ``equiv`` proves the result
against the synthesis of the patched RTL register by register, and ``rtl`` against the patched
RTL.

The stage gates the input that only registers drive (``_324_/B``, from the beat and frame
registers), so no path from a port gains a gate. A first form (run ``eco1_or2_trial``, commit
d4c6cb8) ORed the full flag into the step net next to the counter with an ``sg13g2_or2_1``; it
passed the frozen table and the goals, but the new gate lay on the path from ``s_axis_tlast``,
whose setup in the timing model rose from 0.877 to 1.158 ns at the slow corner.

New cells go at the start of a run of fill cells wide enough for them, nearest their loads, with
only that fill removed and the rest of it filled again. The incremental route takes the wires off
the 17 changed nets (the counter outputs and ``_117_``) and routes them and the six new nets. The
router also rerouted some neighbours, and one of them, ``u_power/g_output[2].folded_q_q[2]``, came
back with a cumulative Metal3 antenna ratio of 216 against 200 at ``u_power/_06246_/B``. The stage
puts an ``sg13g2_antennanp`` on a fill site beside that gate and routes the net again. It then
writes the database, DEF and netlist. ``make`` extracts it at both corners, times ``func`` and
``shift`` at both corners (the build stops when a mode misses) and writes the GDS.

=================================  ==================  ===============================
Cell added                         Master              Place (um)
=================================  ==================  ===============================
eco1_ones_gate_0                   sg13g2_nand4_1      580.80, 200.34
eco1_ones_gate_1                   sg13g2_nand4_1      606.72, 207.90
eco1_ones_gate_2                   sg13g2_nand4_1      637.44, 215.46
eco1_ones_gate_3                   sg13g2_nand4_1      661.92, 215.46
eco1_full_gate                     sg13g2_or4_2        618.72, 207.90
eco1_step_gate                     sg13g2_and2_1       382.08, 408.24
eco1_diode_0                       sg13g2_antennanp    809.28, 177.66
=================================  ==================  ===============================

The four NAND4 sit beside the registers of their nibble, the OR4 beside them, and its output, of
drive 2, carries the not-full flag about 430 um to the AND2 beside ``u_ingest/_324_``. The stage
removed nine fill cells (``FILLER_107_786``, ``FILLER_46_1676``, ``FILLER_52_1200``,
``FILLER_52_1204``, ``FILLER_54_1254``, ``FILLER_54_1279``, ``FILLER_54_1287``, ``FILLER_56_1318``,
``FILLER_56_1369``) and added seven fill cells for what the new cells left of them
(``build/flow/eco1/fill_changes.txt``). Cells and cell area rose from 56,936 and 820,307 um² to
56,943 and 820,381 um².

The frozen table
----------------

``signoff/zabrze_scd_eco1.toml`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``placement`` from the 1.1 final database. The check ignores fill cells: the
nine fill cells that the new cells replaced did not count as removed or moved, so ``except`` stays
empty. It also did not count the diode among the added cells.

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    figures: cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

============================  ===========  ========
ECO goal                      Target       Measured
============================  ===========  ========
``cells_moved``               0            0
``cells_resized``             0            0
``cells_added``               at most 40   6
``nets_rerouted``             at most 600  27
============================  ===========  ========

The 27 rerouted nets, read from the start and final DEF that the check wrote, are the 17 changed
nets (``dropped_count[0]`` to ``[15]`` and ``u_ingest/_117_``), the six new nets and four
neighbours that the router moved: ``net7029``, ``u_ingest/_106_``, ``u_ingest/staging[44][10]``
and ``u_power/g_output[2].folded_q_q[2]``, the net that took the diode.

Against release 1.1
-------------------

==============================================  ===========  ===========
Figure (sign-off, typical corner for power)     Release 1.1  Release 1.2
==============================================  ===========  ===========
Final cells                                     56,936       56,943
Cell area, um²                                  820,307      820,381
Workload power, mW                              101.238      101.238
  clock tree                                    15.862       15.862
Setup slack, func, slow / fast, ns              +0.238,      +0.238,
                                                +3.009       +3.009
Hold slack, func, slow / fast, ns               +0.142,      +0.142,
                                                +0.051       +0.051
Setup slack, shift, slow / fast, ns             +2.269,      +2.267,
                                                +6.491       +6.490
Hold slack, shift, slow / fast, ns              +0.142,      +0.142,
                                                +0.051       +0.051
Profile loop, setup slow and hold fast, ns      +0.952,      +0.952,
                                                +0.346       +0.346
``clk`` port-register skew at slow, ns          0.325        0.325
Clock-pin slew at typical, ps                   45           45
Static IR drop                                  0.12%        0.12%
                                                (1.48 mV)    (1.48 mV)
Mutants caught, all / control                   29 of 30,    29 of 30,
                                                100%         100%
Coverage, lines / branches                      98.31%,      98.31%,
                                                97.63%       97.65%
``rtl`` points on random cycles                 104          115
==============================================  ===========  ===========

Both columns come from this run: release 1.1 from its rebuilt final database, which equals that of
the thirteenth run. The survivor among the mutants is the same in both (an exponent-gap bit of
``u_profile``, run record "Mutants: clock-gate inversion and exponent-gap bit"). Shift setup lost
2 ps where the changed counter nets, which are also scan data nets, were rerouted.

Not checked
-----------

- DRC and LVS treat the SRAMs as black boxes, without density and the kit's extra rules.
- The ``rtl`` proof rests on random cycles for 115 of 17,947 compare points.
- No typical-corner view is written, and no chip-level run has used the views.
- The frozen check does not count fill or diode cells; the record lists them from the stage's
  ``fill_changes.txt`` and log instead.
- The flow and the ECO stage ran at eight threads only.
