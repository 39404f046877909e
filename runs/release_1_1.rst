Release 1.1
===========

Release 1.1 is the final database of the thirteenth sign-off run (run ``signoff_thirteenth``): one
``make signoff`` at eight threads from a clean clone of commit 53dcc4b into an empty build folder,
started 09:03. Every stage passed, the shift timing gate included, and the whole sign-off run
with ``--record`` and the project's own checks passed::

    SIGNOFF PASS zabrze_scd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    profile_loop: PASS setup 0.952 ns at slow, hold 0.346 ns at fast
    own-checks: PASS four-state scan-flush profile-loop

Its databases equal those of the preview of record "Twelfth sign-off run" through every stage
(routed database SHA-256 beginning ``6054e6b9e25d1979``, SRAM pin stage ``ee1cc7c7dff7e724``, final
``086d5424d80343eb``), so the preview's figures are this run's. ``runs/signoff.csv`` is the file
that this run wrote with ``--record``.

Then, in the same checkout and build, ``make views views-check`` (every view check and both model
comparisons passed, 11 PASS lines) and::

    signoff run signoff/zabrze_scd.toml --release -j 8 --out build/signoff/release
    PASS  record       18 of 18 items passed
    SIGNOFF PASS zabrze_scd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Against release 1.0 and the targets of this release:

==============================================  ===========  ===========  ==========
Figure (sign-off, typical corner for power)     Release 1.0  Release 1.1  1.1 target
==============================================  ===========  ===========  ==========
Final cells                                     66,128       56,936       63,500
Cell area, um²                                  940,837      820,307      900,000
Workload power, mW                              114.08       101.24       112.5
  clock tree                                    27.0         15.86
Setup slack at slow, ns                         +0.112       +0.238       0 or more
Hold slack, worst corner, ns                    +0.025       +0.051       0 or more
Shift setup at slow, hold at fast, ns           +2.011,      +2.269,      0 or more
                                                +0.025       +0.051
Profile loop, setup slow and hold fast, ns      +0.838,      +0.952,      slack
                                                +0.362       +0.346
``clk`` port-register skew at slow, ns          0.411        0.325        0.5
Clock-pin slew at typical, ps                   37           45           150
Static IR drop                                  0.16%        0.12%        3%
==============================================  ===========  ===========  ==========

What changed in the layout: the same RTL, outline, pins and grid; a clock tree of
``sg13g2_buf_8`` leaves and branches without dummy loads, 60 and 6 branch buffers upsized to
``sg13g2_buf_16`` by the ECO passes, one SRAM a tree net, three delay cells at the ``hclk`` root
(``hclk`` arrives 2.316 ns at slow, 0.493 ns in 1.0), a designed ``scan_en`` tree, shared tie cells,
and far fewer hold cells. Every view changed with the database; the ``hclk`` insertion delay and
its port budgets change for the chip (doc/integration.rst, section Clocks and resets).

Not checked
-----------

- DRC and LVS treat the SRAMs as black boxes, without density and the kit's extra rules.
- The ``rtl`` proof rests on random cycles for 104 of 17,947 compare points.
- No typical-corner view is written; the flow ran at seven and eight threads only.
- No chip-level run has used the views.
