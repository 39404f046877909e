Fourth sign-off run
===================

The third whole run (record "Third whole sign-off run") left 18 slew and 3 capacitance pins open.
That record counted all of them on the block buffer SRAMs, but 6 of the slew pins and one of the
capacitance pins were on standard cells. This record covers the third attempt at them, in three
steps, and the sign-off run that closed them.

Channel buffers at placement
----------------------------

The block buffer channels are closed by their two macros and by the west edge, and open east only.
On the third run's ECO database the write-data net into ``A_DIN[35]`` of all four macros had 467 um
between its pins and 2,380 um of wire (264 um Metal2, 890 um Metal3, 480 um Metal4, 730 um Metal5),
because it leaves one channel through the mouth and comes back into the other. Its pin slew read
0.20 ns on the placement estimate and 0.89 ns extracted, so no repair stage saw it.

Commit 07e202f put one buffer per net and channel beside the SRAM input pins, and one beside each
data output pin, at placement: 171 and 256 buffers, +379 cells. Global routing then found 8 slew
and 22 capacitance misses where the third run had found 54 and 61. A clean ``make signoff`` of that
commit did not converge in detailed routing. After 64 iterations six shorts were left over the west
end of ``u_bb_o1`` on Metal5 and TopMetal1, between the Metal5 straps of its macro grid and nets
that cross the macro from the south (``op_a[13]``, ``op_a[90]``, the write-data nets into the
channel buffers and the read-data nets out of them)::

    srcs: net:u_block_buffer/net5534 net:VSS  (158.30, 1138.96) - (158.50, 1140.76) on Layer Metal5
    srcs: net:op_a\[90\] net:net6388          (273.50, 1191.44) - (273.70, 1191.64) on Layer Metal5

The first antenna round stalled at 16 violations, and the run was stopped after 2 h 56 min of
routing. Buffering every pin added crossings over a macro whose top layers were already full.

SRAM pin ECO on the routed database
-----------------------------------

Commit adc2746 took the placement change out and added a scripted ECO stage after the second ECO
pass (``flow/eco_pins.tcl``, ``build/flow/pins``). It reads the second pass's extraction and buffers
only the block buffer SRAM pins over two thirds of their slow-corner limits (0.40 ns of slew,
45 fF of load): one buffer per channel beside an input net's pins, and one beside each such data
output pin. Every other cell is locked and only the changed nets are rerouted. On the third run's
build, ``make signoff`` found every stage up to the second pass unchanged by content and ran this
stage, the final stage and sign-off::

    pins: 18 SRAM input nets and 8 data outputs over two thirds of their limits
    pins: 33 buffers added in the channels
    pins: 0 detailed routing violations, 0 nets with antenna violations

Every SRAM pin then passed. The standard-cell pins that the third run had also missed were left::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_power/p16[55]$_SDFF_PP0_/D 2.74 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_block_buffer/even_column[90]$_DFF_P_/Q 300.8 fF (at most 300)

``p16[55]`` is driven by an ``sg13g2_xor2_1`` 367 um away through 215 fF. Commit d018f38 makes the
stage also take every pin that the flow's extracted report lists over its limit, and put an
``sg13g2_buf_8`` beside the driver of its net (4 nets, 37 buffers in all).

Sign-off
--------

``make signoff`` at commit 26b4a3e, in the build that had run d018f38's stage, redid only the SRAM
pin stage, its extraction, the shift-mode timing, the final stage and GDS, then ran sign-off and the
own checks. Commit 26b4a3e differs from d018f38 only in ``signoff/pending``, from which the
electrical row was taken once a sign-off run of the same database had failed on nothing but that
stale row. The stages up to the second ECO pass are those of the third whole run, a clean
``make signoff`` of commit 4003310, whose inputs are unchanged by content. A clean checkout of
26b4a3e has not been run through every stage.

::

    pins: 18 SRAM input nets and 8 data outputs over two thirds of their limits
    pins: 4 other nets over their slew or capacitance limits
    pins: 37 buffers added
    pins: 30 nets touched, 30 of them rerouted
    pins: 0 detailed routing violations, 0 nets with antenna violations
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  drc          3 of 3 items passed, 1410 s
    SIGNOFF PASS zabrze_scd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own-checks: PASS four-state scan-flush profile-loop

``lock`` is not applicable in a copy outside the project folder, and ``signoff run --only lock``
passed in the project folder. ``record`` wrote the run's figures to ``runs/signoff.csv`` instead of
comparing them. The whole command took 25 min 8 s at eight threads.

=====================================  ===========================  ===========================
Figure                                 Third run (4003310)          Fourth run (26b4a3e)
=====================================  ===========================  ===========================
Setup, slow corner                     +0.112 ns                    +0.112 ns
Hold, fast corner, func and shift      +0.025 ns                    +0.025 ns
Hold, shift, slow corner               +0.239 ns                    +0.239 ns
Slew pins over, slow corner            18 (12 SRAM, 6 cells)        0
Capacitance pins over                  3 (2 SRAM, 1 cell)           0
Port-register skew, slow               0.411 ns                     0.411 ns
Clock-pin slew, typical                37 ps                        37 ps
Static IR drop                         0.16% (1.9 mV)               0.16% (1.9 mV)
Profile loop, own check                +0.838 slow, +0.362 fast     +0.838 slow, +0.362 fast
Placed cells                           66,091                       66,128
Cell area                              940,264 um²                  940,837 um²
Wire length                            2.85 m                       2.85 m
Power, workload                        114.1 mW                     114.1 mW
=====================================  ===========================  ===========================

The flow's extraction after the SRAM pin stage read +0.103 ns of setup and +0.025 ns of hold, and
listed no pin over a limit, as sign-off did.

Not checked
-----------

The SRAMs are black boxes in DRC and LVS, and DRC did not check density. A clean checkout of the
commit has not been taken through every stage with the new stage in place. ``make views`` and
``make views-check`` passed on this run's final database (record "Hand-off views").
