Twelfth sign-off run, stopped at the shift timing gate, and the flow of 53dcc4b past it
=======================================================================================

The twelfth closing attempt of release 1.1 (run ``signoff_twelfth``): one ``make signoff`` at eight
threads from a clean clone of commit b0940e4 into an empty build folder, with ``sg13g2_buf_8`` clock
leaves, SRAM clock buffers beside the SRAMs and one SRAM a tree net, and the ECO passes' clock
buffer upsizing with the placement estimate for new nets (record "Why the release 1.1 clock tree
spread after routing"). Every ECO pass routed clean, and the flow stopped at the shift timing gate
after the SRAM pin stage. Commit 53dcc4b adds a hold pass after that stage; its ECO passes, final
stage and ``signoff run`` were then run outside ``make`` on the same routed database (run
``eco_preview_53dcc4b``), and every check passed but ``record``. Release 1.1 is not signed off: no
clean ``make signoff`` of 53dcc4b is recorded here.

The twelfth run
---------------

It started at 07:32 and stopped at 09:03. Up to the route stage its databases equal those of the
eleventh attempt (routed database SHA-256 beginning ``6054e6b9e25d1979``), and the databases of
every ECO pass and of the SRAM pin stage equal those of the preview below, which ran them at seven
threads (SRAM pin stage ``ee1cc7c7dff7e724``). The flow's own timing on each stage's extraction,
in ns:

==================================  ======  =========  =========  ==========  ==========  ======  =========
Stage and parasitics                Setup   Hold fast  Hold slow  Loop, slow  Loop, fast  Cells   Area, um²
==================================  ======  =========  =========  ==========  ==========  ======  =========
route, extracted                    -0.095  -0.054     +0.019     +1.060      +5.519
first ECO pass, extracted           -0.006  +0.020     +0.132     +1.064      +5.520      56,862  818,971
shift-mode ECO pass, extracted      -0.007  +0.051     +0.142     +1.064      +5.520      56,884  819,330
second ECO pass, extracted          +0.092  +0.044     +0.142     +1.064      +5.520      56,895  819,628
SRAM pin stage, extracted           +0.238  -0.068     -0.073     +1.064      +5.520      56,930  820,209
==================================  ======  =========  =========  ==========  ==========  ======  =========

Tool lines::

    clock: 60 clock buffers upsized
    eco: 195 instances changed or added, 1330 nets to reroute
    eco: 0 detailed routing violations, 0 nets with antenna violations
    eco_shift: shift hold before repair -0.080 ns fast, -0.044 ns slow
    eco_shift: 29 instances changed or added, 82 nets to reroute
    clock: 6 clock buffers upsized
    eco2: 24 instances changed or added, 445 nets to reroute
    pins: 11 SRAM input nets and 8 data outputs over two thirds of their limits
    pins: 8 other nets over their slew or capacitance limits
    pins: 35 buffers added
    FAIL: shift hold slow slack is -0.073133 ns after pins
    make: *** Deleting file 'build/flow/pins/shift_timing.txt'

The first ECO pass took setup from -0.095 to -0.006 ns and hold at fast from -0.054 to +0.020 ns,
where the eighth run's first pass had taken setup from -0.667 to -0.824 ns. The second pass left
+0.092 ns and +0.044 ns. The SRAM pin stage then buffered eight other nets over their limits; one of
its buffers, ``sram_pin_buffer_31`` (``sg13g2_buf_8``), drove the net from ``u_power/p16[50]`` to
``u_plane``'s write data and sped the path into ``u_plane/u_plane1/u_macro/B_DIN[18]``, whose hold
requirement is 0.357 ns at fast: -0.068 ns at fast and -0.073 ns at slow, in ``func`` and in
``shift``. The stage repairs no hold, so the gate stopped the flow.

The hold pass after the SRAM pin stage
--------------------------------------

Commit 53dcc4b adds the stage ``pins_hold``: ``flow/eco.tcl`` with ``ECO_MODE=hold`` on the SRAM
pin stage's database and extraction, with the functional constraints, which repairs hold alone to
the ECO passes' 0.05 ns margin, reroutes what it changed, and is extracted. The shift timing gate,
the final stage, the profile loop check (``make own-checks``) and ``make cell-classes`` read it.

Run ``eco_preview_53dcc4b``, outside ``make`` in the eleventh attempt's checkout: the ECO passes
of b0940e4 and its SRAM pin stage at seven threads on the same routed database (the databases equal
the twelfth run's), then the hold pass (run as ``ECO_MODE=shift`` with the functional constraints,
the code path that 53dcc4b names ``hold``), its route retry, extraction and shift timing gate, the
final stage and GDS with the scripts of 53dcc4b, and ``signoff run signoff/zabrze_scd.toml -j 7``
without ``--record``. The hold pass found 6 endpoints and added 6 hold buffers (13 instances
changed, 14 nets rerouted, 0 violations): on its extraction setup +0.238 ns, hold +0.051 ns at fast
and +0.142 ns at slow, the profile loop +1.064 ns at slow and +5.520 ns at fast; the shift gate
passed (setup +2.269 ns at slow, hold +0.051 ns at fast). The final database (SHA-256 beginning
``086d5424d80343eb``) has 56,936 cells and 820,307 um² of cells.

Sign-off of the preview::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
            port_skew/func/slow_1p08V_125C/clk: 0.32521 ns (at most 0.5), u_plane/rdata_0_q[26]$_DFF_P_/CLK at 2.357, mean 2.031; 0 of 5180 port registers over
            slew/func/typ_1p20V_25C: 45.406 ps (at most 150), u_block_buffer/odd_column[53]$_DFF_P_/CLK
    PASS  drc, lvs, routing, antenna, grid, ir, power, electrical, equiv, rtl, gatesim, crossings and the rest
    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 8.2031e+05, recorded as 9.4084e+05 (within 1.88e+04)
            fail power_mw: 101.24, recorded as 114.08 (within 2.28)
            fail wire_length_um: 2.6834e+06, recorded as 2.8456e+06 (within 5.69e+04)
    SIGNOFF FAIL zabrze_scd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compares with release 1.0's figures in ``runs/signoff.csv``; a ``make signoff`` runs
``signoff run --record``, which writes the new figures. Against release 1.0 and the targets of
release 1.1:

==============================================  ===========  ===========  ==========
Figure (sign-off, typical corner for power)     Release 1.0  Preview      1.1 target
==============================================  ===========  ===========  ==========
Final cells                                     66,128       56,936       63,500
Cell area, um²                                  940,837      820,307      900,000
Workload power, mW                              114.08       101.24       112.5
  clock tree                                    27.0         15.86
  registers (sequential)                        32.8         32.94
  logic (combinational)                         24.9         23.03
  SRAMs                                         29.4         29.41
  leakage                                       0.014        0.012
Setup slack at slow, ns                         +0.112       +0.238       0 or more
Hold slack, worst corner, ns                    +0.025       +0.051       0 or more
Shift setup at slow, hold at fast, ns           +2.011,      +2.269,      0 or more
                                                +0.025       +0.051
Profile loop, setup slow and hold fast, ns      +0.838,      see below
                                                +0.362
``clk`` port-register skew at slow, ns          0.411        0.325        0.5
Clock-pin slew at typical, ps                   37           45           150
Static IR drop                                  0.16%        0.12%        3%
Wire length, um                                 2,845,600    2,683,400
==============================================  ===========  ===========  ==========

The flow's own timing of the profile loop on the hold pass's extraction was +1.064 ns at slow and
+5.520 ns at fast; the project's profile loop check (``make own-checks``) was not run on the
preview, nor were the scan flush and the four-state run. Layout of the preview:
``runs/preview_53dcc4b_layout.png``.

Not checked
-----------

- The preview is not a sign-off of release 1.1: it ran outside ``make``, in a checkout whose stages
  up to the route stage were built by 8e1f803 (whose route stage equals b0940e4's and 53dcc4b's
  scripts but for procedures it does not call), with the ECO passes of b0940e4, and without
  ``--record``. Its figures stand for a ``make signoff`` of 53dcc4b only as far as the stages are
  deterministic, which the equal databases of the twelfth run and the preview up to the SRAM pin
  stage support but do not prove for the hold pass and the final stage.
- The project's own checks, the views and the release bars were not run on the preview.
- The flow ran at seven and eight threads; they gave equal databases through the SRAM pin stage.
