Sixth sign-off run, stopped in the first ECO pass
=================================================

The first closing attempt of release 1.1: one ``make signoff`` at eight threads from a clean clone
of commit 79e1ec6 into an empty build folder (run ``signoff_sixth``). It carried the changes of
record "Area and power recovery for release 1.1" through routing and stopped in the first ECO
pass, which left four routing violations. Release 1.1 is therefore not signed off. A clean run of
a7eb1a3 before it had been stopped in detailed routing (run ``signoff_sixth_a7eb1a3``).

Stages
------

The run started at 18:08 and stopped at 20:59 (2 h 51 min), with a second flow of the same size
sharing the machine until 19:19. The flow's own timing of each stage, in ns (setup at slow, hold at
fast and slow, the profile loop's setup at slow and fast; the shift-mode hold stage with the shift
constraints), and its cells:

==================================  ======  =========  =========  ==========  ==========  ======  =========
Stage and parasitics                Setup   Hold fast  Hold slow  Loop, slow  Loop, fast  Cells   Area, um²
==================================  ======  =========  =========  ==========  ==========  ======  =========
placement, estimates                +0.208  -0.193     -0.454     +0.993      +5.348      54,246  769,766
clock tree, estimates               +0.030  +0.050     +0.203     +0.472      +5.250      55,678  794,464
shift-mode hold (shift)             +0.819  +0.050     +0.203                             55,678  794,464
route, global-route estimate        -1.784  -0.130     -0.232     -0.529      +5.036
route, after its repair             -0.040  -0.046     +0.086     +0.177      +5.234
route, extracted                    -0.667  -0.045     -0.040     +0.977      +5.499
first ECO pass, before routing                                                            56,784  807,883
==================================  ======  =========  =========  ==========  ==========  ======  =========

The shift-mode hold stage added no cell (release 1.0: 3,444). The three delay cells at the ``hclk``
root brought the ``hclk`` registers' mean arrival to 2.521 ns against 2.486 ns for ``clk`` at the
slow corner, on placement estimates. Detailed routing of the route stage ended with no violation
after 32 iterations, and two antenna rounds left no antenna net.

Against release 1.0 at the same point of the flow (record "Release 1.0 baseline": 65,238 cells and
930,105 um² after the shift-mode hold stage, 66,128 cells and 940,837 um² final), the first ECO pass
of this run held 56,784 cells and 807,883 um². No figure after that pass exists: the pass was not
extracted, and the shift-mode pass, the second functional pass, the SRAM pin stage, the final
stage and sign-off did not run. Neither the power, the IR drop, the clock-pin slew, the port skew
nor any sign-off figure of release 1.1 has been measured.

Why the ECO pass stopped
------------------------

The first ECO pass changed or added 194 instances and rerouted 1,692 nets. Its detailed route ended
with four shorts, all on Metal5, between two rerouted nets and the supply straps that cross
``u_bb_o1``, 2 to 9 um inside its south edge (y 1,136.86 um)::

    FAIL: the eco pass left 4 routing violations and 0 antenna nets

    Short  net6388 / VDD   (79.10, 1143.76) - (79.30, 1145.56) Metal5
    Short  net6388 / VSS   (79.10, 1138.96) - (79.30, 1140.76) Metal5
    Short  net6456 / VDD   (71.42, 1143.76) - (71.62, 1145.56) Metal5
    Short  net6456 / VSS   (50.30, 1138.96) - (50.50, 1140.76) Metal5

Both nets are driven by placement-stage repair buffers (``place6388``, ``place6456``) that sit in the
odd channel north of ``u_bb_o1``, while most of their loads lie in ``u_dft`` lane 0 south of it, so
each crosses the 64 um macro on TopMetal1 and puts a via stack down at its south edge. The route
stage had left both nets without a violation; after the ECO pass their stacks lay inside the
edge, where Metal5 carries the macro grid.

``route_detail_and_antennas`` (``flow/common.tcl``) now takes the wires off the nets that a detailed
route leaves with violations, lets the incremental global route give them new guides and routes
them again, at most twice, before the stage counts what is left. That change lands after this run
and has not yet carried a clean run. A rerun of the first ECO pass alone on this run's routed
database, with the new procedure and otherwise the same scripts, was started in the run's build
(outside ``make``): see the closing lines below. The placement of those repair buffers, on the
far side of a macro from their loads, is the cause that the retry does not remove.

Not checked
-----------

Everything after the first ECO pass, as listed above. The a7eb1a3 run and this one ran at eight
threads only.
