Release 1.3
===========

Release 1.3 is release 1.2 with a second functional ECO on its signed-off layout: a fabric reset
is a handshake that the core acknowledges. After ``hresetn`` the fabric raises no request until
the core has seen the reset and any acknowledge from before it has fallen, so a short fabric reset
can no longer let an old acknowledge complete a new read or START, and the core sees every fabric
reset at any ratio of the two clocks. Release 1.3 is the ECO 2 database of the fifteenth sign-off
run (run ``signoff_fifteenth``): one ``make signoff`` at eight threads from a clean clone of commit
80cd3c7 into an empty build folder, started 02:19. That run rebuilt release 1.1 and release 1.2,
checked each against its release's SHA-256, ran the ECO 2 stage on the release 1.2 database and
signed off all three configurations::

    build/flow/final/zabrze_scd.odb: OK
    build/flow/eco1/zabrze_scd.odb: OK
    handshake_eco: func setup and hold met at both corners
    handshake_eco: shift setup and hold met at both corners
    SIGNOFF PASS zabrze_scd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    own-checks: PASS four-state scan-flush profile-loop
    SIGNOFF PASS zabrze_scd_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    own-checks: PASS four-state scan-flush profile-loop
    SIGNOFF PASS zabrze_scd_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    profile_loop: PASS setup 0.952 ns at slow, hold 0.346 ns at fast
    own-checks: PASS four-state scan-flush profile-loop

``make signoff`` now stops when a checksum misses. Before this run it was seen to stop on each
check, with the first digit of the stored sum changed in a development checkout::

    build/flow/final/zabrze_scd.odb: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    signoff: the rebuilt final database is not that of release 1.1
    make: *** [Makefile:61: signoff] Error 1

    build/flow/eco1/zabrze_scd.odb: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    signoff: the rebuilt ECO 1 database is not that of release 1.2
    make: *** [Makefile:63: signoff] Error 1

The configurations of releases 1.1 and 1.2 ran without ``--record``, and their ``record`` checks
passed 18 of 18 against the rows that those releases recorded. The ECO 2 configuration ran with
``--record``, so its 16 rows in ``runs/signoff.csv`` are new. ``lock`` has nothing to compare in a
clone outside the project folder, and passed for all three configurations in the project folder. The ECO 2 database has the SHA-256
``67641f863e05a2c5...``, the same as the stage gave twice on a development build of 80cd3c7 at
eight threads.

Then, in the same checkout and build, ``make eco2-views`` (views and view checks of the ECO 2
database) and the release bars of the ECO 2 configuration::

    make eco2-views
    views: PASS slow model timing within 0.010 ns of the netlist
    views: PASS fast model timing within 0.010 ns of the netlist
    signoff run signoff/zabrze_scd_eco2.toml --release -j 8 --out build/signoff/release_eco2
    PASS  record       18 of 18 items passed
    SIGNOFF PASS zabrze_scd_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``make eco2-views`` gave 11 PASS lines, and every model agrees with the netlist within 1 ps at both
corners. Against the views of release 1.2 (``scripts/compare_models.py``, on views of the same two
databases built in a development checkout), the abstract is equal. The mode constraints differ only
in the register that the ``hclk`` port budgets refer to, ``u_ahb/hrdata[8]`` in place of
``u_ahb/hrdata[7]``: the views take the register at the median ``hclk`` arrival, and the two new
``hclk`` registers moved the median. That reference sits 0.012 ns earlier at the slow corner, so
the constraints of the inputs timed on ``hclk`` move by up to 0.014 ns at slow and 0.004 ns at
fast. ``scan_en`` hold against ``clk`` moves by 0.015 ns at slow, from the new load on the scan
enable tree, and every other table by 0.002 ns or less. The netlists, SPEF and GDS change with the
ten cells and the rerouted nets.

The defect
----------

In release 1.2 ``hresetn`` clears the request line and the fabric's data phase at once, and
``fabric_alive`` rises again on the first ``hclk`` edge after the release. The fabric then judged
the channel idle from its own request and the synchronized acknowledge alone. The core sees the
request fall only two or three ``clk`` edges later, through ``u_sync_request``, and until then it
can finish the old read and raise its acknowledge. That acknowledge reached the fabric after a new
request was up, and completed the new read with the old word, or acknowledged a START with a stale
done count. With ``clk`` slower than ``hclk``, the low pulse of ``fabric_alive`` could also fall
between two ``clk`` edges and pass the core unseen, so a running integration went on.

The repair
----------

``eco/rtl2.patch`` makes the reset a handshake. A new synchronizer, ``u_sync_fabric_echo``, brings
the core's copy of ``fabric_alive`` back to the fabric. ``fabric_alive`` rises only once that echo
reads low, and the channel counts as idle only once ``fabric_alive`` and the echo are both high.
While the core sees a fabric reset, its side of the handshake returns to idle and holds the
acknowledge low. The acknowledge therefore falls at least one ``clk`` cycle before the core's copy
can rise again, and reads low at the fabric no later than the echo reads high.

``eco/tb2.patch`` adds the twelfth testbench run, ``reset_handshake``, which uses the ports only. It
holds a PLANE0 read in flight and pulses ``hresetn`` for 1, 4, 6, 10 and 20 ns, released after each
of the ten ``hclk`` cycles of the read's handshake at eight phases of ``clk``, and reads other words
in the first cycle after each release against the model. A second pass writes START there instead
and checks BUSY, its own single DONE, BLOCKS and plane words. A third part runs ``clk`` at 80 ns
against ``hclk`` at 20 ns and ends an eight-block integration with a one-cycle ``hresetn``. On the
release 1.2 sources it stops at its limit of 20 errors (``eco/seen_to_fail.txt`` gives the
commands)::

    [242375 ns] ERROR: 1 ns hresetn pulse released after cycle 5 at phase 0/8, first read: read of 0x1cb0 gives 0xcb05c62f, expected 0xcd97bfcd, which is PLANE0 word 104
    [551755 ns] ERROR: START after a 1 ns hresetn pulse released after cycle 5 at phase 0/8: STATUS 0x2 after START, BUSY alone expected
    [1038995 ns] ERROR: no DONE within 5200 core cycles (STATUS 0x1)
    BENCH FAIL: 20 errors in test reset_handshake

On the release 1.3 sources it passes in 1.7 s, and gate-level simulation passed it on the
synthesized and final netlists from four initial states each.

The ECO stage
-------------

``eco/eco2.tcl`` reads the release 1.2 database and finds the handshake registers by name and the
channel-idle gate by query: the one NOR2 that reads both ``u_ahb/request`` and ``u_ahb/ack_sync``
(``u_ahb/_0827_``), whose output feeds every use of the idle channel. It then makes these changes:

- The two echo flops (``sg13g2_sdfrbpq_1``, named as the patched synthesis names them) go on the
  ``hclk`` leaf with room for two more sinks that is nearest the core's copy
  (``clknet_4_5_0_hclk``, 6 loads), beside that leaf's register nearest the copy. They enter the
  scan chain just ahead of that register (``u_ahb/request_arg[8]``), whose scan input comes from
  another ``hclk`` register, so no chain ends on the first stage.
- Every scan enable leaf and tie net near them already drives eight pins, the fanout limit. The
  flops therefore get a tie cell of their own and a scan enable buffer driven from the nearest
  scan enable tree net with room (``scan_en_tree_2_46_net``, 6 loads).
- An ``sg13g2_nand2b_1`` replaces the tie at the D pin of ``fabric_alive`` with
  ``fabric_alive | ~fabric_echo``.
- An ``sg13g2_nand3b_1`` on the NOR2's acknowledge input reads high while the acknowledge is up or
  the handshake is not realigned.
- Four ``sg13g2_and2_1`` AND the synchronized ``fabric_alive`` into the D pins of ``core_state``
  and ``ack``, whose idle value is zero.

``equiv`` proves the result against the synthesis of the patched RTL and ``rtl`` against the
patched RTL. New cells go on fill sites nearest their loads, as in ECO 1, and the procedures
shared with ECO 1 now live in ``eco/eco_procs.tcl``; ECO 1's database kept its SHA-256. The
incremental route took the wires off the changed nets and routed them with the ten new nets, with
no routing violation and no antenna violation, so no diode was needed.

=============================================  ==================  ===============================
Cell added                                     Master              Place (um)
=============================================  ==================  ===============================
``u_ahb/u_sync_fabric_echo/stage1$_DFF_PN0_``  sg13g2_sdfrbpq_1    477.12, 75.60
``u_ahb/u_sync_fabric_echo/q$_DFF_PN0_``       sg13g2_sdfrbpq_1    465.60, 71.82
``eco2_echo_tie``                              sg13g2_tiehi        480.96, 79.38
``eco2_echo_scan_enable``                      sg13g2_buf_1        480.96, 83.16
``eco2_alive_gate``                            sg13g2_nand2b_1     484.80, 83.16
``eco2_idle_gate``                             sg13g2_nand3b_1     551.04, 56.70
``eco2_core_gate_0`` to ``_3``                 sg13g2_and2_1       585.12, 177.66; 561.60, 173.88;
                                                                   575.04, 162.54; 535.20, 170.10
=============================================  ==================  ===============================

The stage removed 20 fill cells and added 12 for what the new cells left of them
(``build/flow/handshake_eco/fill_changes.txt``). Cells and cell area rose from 56,943 and
820,381 um² to 56,953 and 820,581 um².

The frozen table
----------------

``signoff/zabrze_scd_eco2.toml`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``placement`` from the release 1.2 database. The two echo flops are new sinks on
an existing ``hclk`` leaf, which the check counts as changes to the clock tree, so they stand under
``except`` with that reason. A development run without them there failed on exactly these two::

    fail clock_tree: 2 changes: u_ahb.u_sync_fabric_echo.q$_DFF_PN0_ (added), u_ahb.u_sync_fabric_echo.stage1$_DFF_PN0_ (added)

In this run, with the two names listed::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    figures: cells_added=10 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

The seventh item confirms that every name under ``except`` matches a change.

============================  ===========  ========
ECO goal                      Target       Measured
============================  ===========  ========
``cells_moved``               0            0
``cells_resized``             0            0
``cells_added``               at most 40   10
``nets_rerouted``             at most 600  26
============================  ===========  ========

The 26 rerouted nets, read from the start and final DEF that the check wrote, are the ten new nets,
eleven changed nets (``u_ahb/ack_sync``, ``u_ahb/fabric_alive``, ``u_ahb/fabric_alive_sync``, the
former tie net of ``fabric_alive`` ``tie_hi_139_net``, the former scan input of the chain register
``u_ahb/request_arg[5]``, the clock leaf, ``scan_en_tree_2_46_net`` and the four old next-state
nets ``u_ahb/_0077_``, ``_0078_``, ``_0101_``, ``_0102_``) and five neighbours that the router
moved (``scan_en_tree_1_322_net``, ``u_ahb/core_kind[2]``, ``u_ahb/core_ready``, ``u_ahb/request``,
``u_ahb/request_sync``).

The crossing entry for the echo names the core's copy as its source; the crossing check found the
new synchronizer with that scheme, and every other entry as before.

Against release 1.2
-------------------

==============================================  ===========  ===========
Figure (sign-off, typical corner for power)     Release 1.2  Release 1.3
==============================================  ===========  ===========
Final cells                                     56,943       56,953
Cell area, um²                                  820,381      820,581
Workload power, mW                              101.238      101.243
  clock tree                                    15.862       15.863
Setup slack, func, slow / fast, ns              +0.238,      +0.238,
                                                +3.009       +3.009
Hold slack, func, slow / fast, ns               +0.142,      +0.142,
                                                +0.051       +0.051
Setup slack, shift, slow / fast, ns             +2.267,      +2.267,
                                                +6.490       +6.490
Hold slack, shift, slow / fast, ns              +0.142,      +0.142,
                                                +0.051       +0.051
Profile loop, setup slow and hold fast, ns      +0.952,      +0.952,
                                                +0.346       +0.346
``clk`` port-register skew at slow, ns          0.325        0.325
Clock-pin slew at typical, ps                   45           45
Static IR drop                                  0.12%        0.12%
                                                (1.48 mV)    (1.48 mV)
Scan chains, flops                              8, 5,279     8, 5,281
Crossing paths                                  61           62
Mutants caught, all / control                   29 of 30,    29 of 30,
                                                100%         100%
Coverage, lines / branches                      98.31%,      99.04%,
                                                97.65%       98.83%
``rtl`` points on random cycles                 115 of       116 of
                                                17,947       17,953
==============================================  ===========  ===========

Both columns come from this run: release 1.2 from its rebuilt ECO database, which equals that of
the fourteenth run. The survivor among the mutants is the same in both (an exponent-gap bit of
``u_profile``, run record "Mutants: clock-gate inversion and exponent-gap bit"), and the mutants
drawn in the lines that ECO 2 changed were caught. Coverage rose with the twelfth run. Power rose by
0.005 mW with the new cells on the ``hclk`` tree.

Development runs
----------------

The first form of the stage took the echo flops' scan enable and tie nets from the nearest
registers with room, which were up to 1,296 um away, because every scan enable leaf and tie net
near them drives eight pins. The committed stage gives the flops a tie cell and a scan enable buffer
of their own. The first sign-off run on the development build named the database path of the stage
from before it was renamed, and so judged an intermediate database of the release 1.1 flow; its
failures said nothing about ECO 2, and the path was corrected. The next run (``eco2_preview_80cd3c7``
in ``runs/runs.csv``) passed every check but ``frozen``, for the two echo flops, and ``record``, for
want of rows. Its bench checks read a copy of the sources from before the testbench patch and so
covered eleven runs, and a gate-level check after ``make eco2-src`` then passed all twelve on both
netlists. A second run of the stage after a change to its comments gave the same SHA-256.

Not checked
-----------

- The simulation has no metastability, so the request and fabric-alive synchronizers always see a
  reset on the same ``clk`` edge. Three hand-made changes to the repair pass every run for that
  reason: the idle condition without the echo term, and the core's drop of its side of the
  handshake removed, or reduced to the state reset. Those parts guard the case of the two
  synchronizers resolving on different edges, which the specification argues in its section
  Handshake and no run exercises.
- The sweep releases ``hresetn`` 0.5 ns after the ``hclk`` edge to avoid a race in the simulator,
  reads the same three words, and runs the START pass at four phases of ``clk`` only.
- DRC and LVS treat the SRAMs as black boxes, without density and the kit's extra rules.
- The ``rtl`` proof rests on random cycles for 116 of 17,953 compare points.
- No typical-corner view is written, and no chip-level run has used the views.
- The flow and the ECO stages ran at eight threads only.
