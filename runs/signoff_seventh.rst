Seventh sign-off run, stopped in the first ECO pass again
=========================================================

The second closing attempt of release 1.1: one ``make signoff`` at eight threads from a clean clone
of commit 31ccbcd into an empty build folder (run ``signoff_seventh``). Commit 31ccbcd differs from
the sixth run's 79e1ec6 in one procedure, ``route_detail_and_antennas`` (``flow/common.tcl``), which
takes the wires off the nets that a detailed route leaves with violations and routes them again
from new guides, at most twice. The run stopped in the first ECO pass with the same four shorts as
the sixth run. Release 1.1 is therefore not signed off by this run.

Stages
------

The run started at 22:21 and stopped at 23:56 (1 h 35 min), alone on the machine. Every figure up
to the first ECO pass equals the sixth run's (record "Sixth sign-off run, stopped in the first ECO
pass"), as the flow is repeatable at a pinned thread count: placement 54,246 cells and 769,766 um²,
the clock tree stage 55,678 cells and 794,464 um², no cell added by the shift-mode hold stage, a
global route with no overflow, detailed routing with no violation after two antenna rounds, and on
the routed extraction setup -0.667 ns at slow, hold -0.045 ns at fast and -0.040 ns at slow, and the
profile loop +0.977 ns at slow and +5.499 ns at fast. The routed database's SHA-256 begins with
``b316fa52b7508e38``.

The first ECO pass changed or added 194 instances, rerouted 1,692 nets and held 56,784 cells and
807,883 um². Its detailed route and one antenna round left the same four Metal5 shorts as the sixth
run. Both retry rounds took the wires off ``net6388`` and ``net6456`` and routed them again, and
each ended where it began::

    eco: reroute round 1 of 2 nets: net6388 net6456
    eco: reroute round 2 of 2 nets: net6388 net6456
    eco: 4 detailed routing violations, 0 nets with antenna violations
    FAIL: the eco pass left 4 routing violations and 0 antenna nets

Cause
-----

``openroad`` on the pass's database gives the two nets. ``net6388`` is driven by ``place6388``
(``sg13g2_buf_8`` at 59.5, 1239.8 um, in the channel between ``u_bb_o1`` and ``u_bb_o0``) and has
five loads in ``u_dft`` lane 0 at 61 to 109 um east and 945 to 983 um north, south of ``u_bb_o1``
(1,136.86 to 1,201.22 um), and two in ``u_steer`` at the macro's east end (810 um). ``net6456``
(``place6456``, ``sg13g2_buf_4`` at 61.9, 1247.4 um) has seven loads in lane 0 (858 to 968 um) and
one in ``u_steer``. The wires that the detailed router left run along Metal5 over the macro,
between the straps of the macro grid, with wrong-way Metal5 jogs; the shorts are the jogs across
the first pair of straps, 2 to 9 um inside the south edge. Global routing counts the Metal5 tracks
between the straps over a macro, so it gave both nets Metal5 guides there, and a second route from
the same guides repeats the same wires.

Repair tried on this run's database
-----------------------------------

Three trials, each outside ``make``:

- ``eco_retry_metal5``: a script loaded the first ECO pass's database at four threads, set the
  flow's routing capacity, ran one incremental global route, then closed Metal5 over every SRAM to
  the global router (``set_global_routing_region_adjustment`` of 1.0 on each macro's box), took the
  wires off the two nets and routed them again. The detailed route started at 45 violations around
  the two nets and ended at none; ``check_antennas`` found no net. The new wires cross the macro on
  TopMetal1 (three and five TopMetal1 segments) and keep Metal5 for the runs outside it.
- ``eco_retry_in_session``: commit 02f1e57 put the same closure into the retry loop of
  ``route_detail_and_antennas``, inside the ECO pass's own session. The first ECO pass rerun with it
  on this run's routed database at eight threads ended both rounds with the same four shorts: in a
  session whose global routing is already set up, the region adjustment changed no guide. The clean
  run of 02f1e57 was stopped in its route stage.
- ``eco_retry_session``: ``flow/route_retry.tcl`` (commit 4b1ea2e) loads a pass's database in a new
  session, closes Metal5 over the SRAMs before any global routing, takes the wires off the nets
  that the pass's detailed route report names and routes them again, and fails on any violation or
  antenna net left. On the first ECO pass's database of this run, at four threads, it left no
  violation and no antenna net. Each ECO pass and the SRAM pin stage now run it after their own
  session; the in-session retry is removed.

Not checked
-----------

Everything after the first ECO pass: extraction of the pass, the shift-mode pass, the second
functional pass, the SRAM pin stage, the final stage and sign-off. The trials above ran outside the
flow and test the cause; they are not results of the flow.
