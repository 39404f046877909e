Fifth sign-off run
==================

The fourth sign-off run (record "Fourth sign-off run") passed on a build that reused the stages of
the third whole run up to the second ECO pass. This run is one ``make signoff`` from a clean
checkout, which is what the closure asks for.

Before it, commit 27eb703 moved the tail that the route stage, the ECO passes and the SRAM pin stage
each had in their own copy (legalization around locked cells, removal of the changed nets' wires,
fill, detailed route and antenna rounds) into three procedures of ``flow/common.tcl``, with the same
commands in the same order. The SRAM pin stage was first run with the new procedures on the fourth
run's second-pass database, in a scratch folder at four threads, and reported the same 37 buffers,
30 rerouted nets and 0 violations.

Command
-------

::

    git clone /work/main src && mkdir build && cd src && ln -s ../build build
    make signoff THREADS=8

from an empty build folder, at commit 27eb703. It took 152 min 25 s at eight threads (stage times from
the times of each stage's output files):

==========================================  ==========
Stage                                       Time
==========================================  ==========
synthesis                                   1 min 13 s
floorplan, grid, scan and placement         4 min 10 s
clock tree and shift-mode hold              3 min 11 s
route and extraction                        55 min 36 s
first ECO pass and extraction               41 min
second ECO pass and extraction              12 min
SRAM pin ECO, extraction, shift timing      8 min
final stage and GDS                         1 min 30 s
``signoff run --record -j 8``               24 min
own checks                                  2 min
==========================================  ==========

Tool lines
----------

::

    route: global route overflow 0
    route: 0 detailed routing violations, 0 nets with antenna violations
    eco: 111 instances changed or added, 2058 nets to reroute
    pins: 18 SRAM input nets and 8 data outputs over two thirds of their limits
    pins: 4 other nets over their slew or capacitance limits
    pins: 37 buffers added
    pins: 30 nets touched, 30 of them rerouted
    pins: 0 detailed routing violations, 0 nets with antenna violations
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 173 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  rtl          7 of 7 items passed, 515 s
    PASS  drc          3 of 3 items passed, 1424 s
    SIGNOFF PASS zabrze_scd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    profile_loop: PASS setup 0.838 ns at slow, hold 0.362 ns at fast
    own-checks: PASS four-state scan-flush profile-loop

``lock`` has nothing to compare in a copy outside the project folder; ``signoff run --only lock``
passes in the project folder. ``record`` wrote the run's figures to ``runs/signoff.csv``, and the
file it wrote is identical to the one committed from the fourth run.

Comparison with the fourth run
------------------------------

Every stage repeated exactly at eight threads. The databases after the SRAM pin stage and after the
final stage have the same SHA-256 as the fourth run's (``3fa61e8c...``), the flow's extracted
timing report is identical, and so is the layout picture. Of the sign-off report's entries only run
times, folder names and the GDS checksum differ; the GDS differs in its time stamp.

=====================================  ===========================  ===========================
Figure                                 Fourth run (26b4a3e)         Fifth run (27eb703, clean)
=====================================  ===========================  ===========================
Setup, slow corner                     +0.112 ns                    +0.112 ns
Hold, fast corner, func and shift      +0.025 ns                    +0.025 ns
Hold, shift, slow corner               +0.239 ns                    +0.239 ns
Slew and capacitance pins over         0                            0
Port-register skew, slow               0.411 ns                     0.411 ns
Clock-pin slew, typical                37 ps                        37 ps
Static IR drop                         0.16% (1.9 mV)               0.16% (1.9 mV)
Profile loop, own check                +0.838 slow, +0.362 fast     +0.838 slow, +0.362 fast
Placed cells                           66,128                       66,128
Cell area                              940,837 um²                  940,837 um²
Power, workload                        114.1 mW                     114.1 mW
=====================================  ===========================  ===========================

Not checked
-----------

The SRAMs are black boxes in DRC and LVS, and DRC did not check density. The run used eight
threads only; another thread count may route differently. ``make views`` and ``make views-check``
on this run's final database and the release bars are in the records "Hand-off views" and
"Release 1.0".
