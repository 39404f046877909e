Release 1.0 baseline
====================

Every before-and-after figure of release 1.1 refers to this record. Its build (run ``baseline_1_0``)
is one ``make final`` of commit 5bd1c5e, the commit that landed release 1.0, from a clean clone into
an empty build folder at eight threads. Its final database has the SHA-256 of the fifth sign-off
run's (``3fa61e8caa4d84c5...``), so every figure here is release 1.0's.

Cells and area by class
-----------------------

``make cell-classes`` (``scripts/cell_classes.py``) reads every stage database of the build and gives
each cell of the final database to the first stage whose database holds an instance of its name.
The class comes from the master and from the name that the stage gave the cell. Fill cells and
macros are not counted. The table was written by that script from this build:

=====================================  ==========================  =========  ===========
Class                                  Stage that added the cells  Cells      Area, um²
=====================================  ==========================  =========  ===========
Synthesized logic                      synthesis                   44,953     402,995
Scan flops                             synthesis                   5,279      335,528
Clock gates                            synthesis                   2          62
Lockup latch                           placement (scan)            1          29
Port buffers                           placement                   124        905
Tie cells                              placement                   6,382      46,318
Setup and electrical repair buffers    placement                   3,250      26,390
                                       clock tree                  126        1,161
                                       route                       537        7,065
                                       first ECO pass              63         470
                                       second ECO pass             20         145
                                       SRAM pin ECO                37         573
Clock tree buffers and dummy loads     clock tree                  1,547      59,369
Hold buffers and delay cells           clock tree                  130        2,123
                                       shift-mode hold             3,444      56,239
                                       first ECO pass              15         245
                                       second ECO pass             3          49
Antenna diodes                         route                       177        963
                                       first ECO pass              35         191
                                       second ECO pass             3          16
**All**                                                            **66,128** **940,837**
=====================================  ==========================  =========  ===========

The repair buffers of the placement stage include the 940 buffers that ``repair_design`` built for
``scan_en``. The stage's resizing is not a class: it keeps names, so a resized cell stays in the
class of its stage.

Workload power at the typical corner
------------------------------------

From the power check of the fifth sign-off run, on this same database (1.20 V, 25 C, the
``workload`` bench run from 13,095 to 59,375 ns; doc/integration.rst, section Power consumption):

=====================  =========
Group                  mW
=====================  =========
Clock network          27.0
Registers              32.8
Combinational logic    24.9
SRAM macros            29.4
Leakage (in the above) 0.014
**Total**              **114.1**
=====================  =========

84.8 mW is internal power and 29.2 mW switching. The clock network is the tree of the table above:
buf_16 on all 792 leaves, 386 of 393 branches and 44 of the 361 dummy loads. The register group
holds each flop's clock-pin power; the power check does not report it apart from the data pins'.
The share of time that the ingest and engine clock gates are open was not measured: the power
check reports each instance's power, not the gates' enable, and the bench was not rerun with a
probe.

Stage slack
-----------

The flow's own timing of each stage, from its ``timing.txt``, in ns (setup at slow, hold at fast
and slow, the profile loop's setup at slow and fast); the shift-mode hold stage and the shift row
are timed with the shift constraints:

==================================  ========  =========  =========  ===========  ===========
Stage and parasitics                Setup     Hold fast  Hold slow  Loop, slow   Loop, fast
==================================  ========  =========  =========  ===========  ===========
placement, estimates                +0.174    -0.193     -0.454     +0.993       +5.348
clock tree, estimates               +0.035    +0.050     +0.172     +0.467       +5.211
shift-mode hold (shift), estimates  +0.812    +0.181     +0.358
route, global-route estimate        -2.144    +0.046     +0.253     -0.460       +5.025
route, after its repair             -0.234    +0.046     +0.257     +0.228       +5.268
route, extracted                    -0.573    -0.001     +0.160     +0.892       +5.452
first ECO pass, extracted           -0.732    +0.029     +0.107     +0.892       +5.452
second ECO pass, extracted          +0.103    +0.025     +0.239     +0.892       +5.452
shift, after the SRAM pin ECO       +2.011    +0.025     +0.239
final                               +0.103    +0.025     +0.239     +0.892       +5.452
==================================  ========  =========  =========  ===========  ===========

The placement and clock tree margins of the flow rest on the second and fourth rows: the
global-route estimate lost 2.1 ns on the worst path against the clock tree stage.

Scan enable and the worst hold path
-----------------------------------

``scripts/distribution_report.tcl`` on the final database and the SRAM pin stage's extraction: the
``scan_en`` tree had 945 buffers on eleven levels, port buffer included, 840 of them
``sg13g2_buf_1``. Its
worst scan flop SCE pin saw 1.391 ns of slew at the slow corner
(``u_block_buffer/odd_column[117]``), and the worst setup slack into an SCE pin was +0.103 ns, the
design's worst.

The worst functional hold path, +0.025 ns at the fast corner, runs from ``u_steer/control_1[4]`` to
``u_steer/control_2[4]``. Its capture clock arrives 0.272 ns after its launch clock. The placement
stage spreads the 3,833 ``u_steer`` cells over the strip by rank, and these two registers of one
pipeline landed 108 um apart in y, on either side of the split between two second-level branches
of the tree (``clkbuf_2_0_0`` and ``clkbuf_2_1_0``). The capture branch then runs through buffers
that drive 0.145 to 0.219 pF of wire toward the corridor, where the launch branch stays near 0.05
pF. Neither leaf (``clkbuf_leaf_180`` and ``clkbuf_leaf_155``) was moved by the late-leaf trimming.
