# Zabrze-SCD

Zabrze-SCD is the cyclostationary carrier classifier of a transparent payload processor. It takes
32-bin frames of one channelizer sub-band as 8-bit I/Q on an AXI4-Stream, forms the conjugate
products of the 507 bin pairs at offsets 0 to 25 across eight frames, transforms each product over
the frames, and accumulates the power of the four center outputs into a spectral correlation plane
(two 512x32 macros, 16-bit floats) and a cycle-frequency profile (one 64x64 macro, 24-bit floats).
Ground software starts an integration of 1 to 1,024 blocks and reads both results over AHB-Lite.
The block is one hard macro on IHP SG13G2 at 115 MHz, with seven SRAM macros on an L-shaped outline
whose notch at the north-east corner is left to a neighbouring controller.

![Final layout](runs/final_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the port and register guide
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst)
and the hand-off notes [doc/integration.rst](doc/integration.rst).

## Targets and results

The `signoff` command gave **SIGNOFF PASS** on the final database of the fifth sign-off run (run
record `runs/signoff_fifth.rst`): one `make signoff` from a clean checkout of commit 27eb703, every
stage from synthesis to GDS, the whole sign-off run and the project's own checks, in 152 minutes at
eight threads. Its final database is identical to that of the fourth run (`runs/signoff_fourth.rst`),
which had reused earlier stages. The figures below come from the fifth run unless a row names
another record.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, setup at the slow corner | 115 MHz (8.695 ns), 1.08 V, 125 C, 5% OCV, 260 ps | +0.112 ns WNS, met at every corner and in both modes | `runs/signoff_fifth.rst` |
| hold | met at every corner and mode | +0.025 ns (fast corner), shift +0.239 ns at slow | `runs/signoff_fifth.rst` |
| profile sum loop, one cycle, no exception | at least 0.6 ns placed alone; slack at both corners | alone +0.694 ns; final +0.838 ns setup slow, +0.362 ns hold fast | `runs/profile_alone.rst`, `runs/signoff_fifth.rst` |
| sustained block period | 600 cycles or less | 532.2 cycles (`FIGURE block_cycles`) | bench `test=workload`, `runs/signoff_fifth.rst` |
| cells | about 32,000 planned, 64,000 limit | 50,291 synthesized without ABC buffers, 66,128 in the final layout | `runs/rtl_check.rst`, `runs/signoff_fifth.rst` |
| outline | L frozen with the RTL, bounding box at most 2,992,650 um² | 1,815.84 x 1,648.08 um (2,992,650 um²), notch 726.24 x 657.72 um | `runs/rtl_freeze.rst` |
| utilization over the L | 52% at the start | 52.0% at the floorplan, 60.1% final | `runs/signoff_fifth.rst` |
| routing | no overflow, clean | 0 global-route overflow, 0 router violations, 0 antenna nets | `runs/signoff_fifth.rst` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit at any corner | `runs/signoff_fifth.rst` |
| port-register skew | 0.5 ns with macros | 0.411 ns | `runs/signoff_fifth.rst` |
| clock-pin slew, typical | 150 ps | 37 ps | `runs/signoff_fifth.rst` |
| static IR drop | under 3% per rail | 0.16% (1.9 mV) | `runs/signoff_fifth.rst` |
| power, sustained workload | reported | 114.1 mW at the typical corner | `runs/signoff_fifth.rst` |
| scan | eight chains, flushed | 8 chains of 659 or 660 flops (5,279), one lockup latch, flush passes | `runs/scan_flush.rst`, `runs/signoff_fifth.rst` |
| RTL against netlist | proved | `rtl` and `equiv` pass | `runs/rtl_check.rst`, `runs/signoff_fifth.rst` |
| DRC and LVS | clean, no waiver | pass (SRAM insides as black boxes, density not checked) | `runs/signoff_fifth.rst` |
| timing models against the netlist | within 10 ps at every port | within 1 ps at both corners, with the minimum-delay models | `runs/views.rst` |
| full sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; lock passes in the project folder | `runs/signoff_fifth.rst` |
| release 1.1 | targets of section Releases | SIGNOFF PASS at 56,936 cells, 820,307 um², 101.24 mW (commit 53dcc4b) | `runs/release_1_1.rst` |
| release bars | `signoff run --release` passes | SIGNOFF PASS, 29 checks, record compared | `runs/release_1_0.rst` |

## Status

Closed: the specification with its bit-exact model, the RTL of every unit at full size (frozen at
188ddf3), the testbench (ten runs against the model, all passing, also on the synthesized and final
netlists, with 29 of 30 mutants caught and the survivor proved unreachable in `runs/mutants.rst`,
coverage 98.3% of lines and 97.6% of branches), constraints for `func` and `shift`, and the flow to
GDS on the frozen L outline: two ECO passes on the extracted routed design and an ECO stage that
buffers the block buffer SRAM pins inside their channels. A `make signoff` from a clean checkout of
27eb703 passes every sign-off check and the project's own checks, and the timing models match the
netlist (`runs/views.rst`). The flow's extraction agrees with sign-off's on the worst paths
(`runs/signoff_second.rst`).

Open: nothing against a target. Release 1.1 (area and power recovery) is signed off: the clean
`make signoff` of 53dcc4b gave SIGNOFF PASS and its release bars passed (`runs/release_1_1.rst`).
`signoff/pending` lists nothing. Release 1.0 is built from its commit (section Releases).
`LANES` stays at 8 although 4 lanes give a count nearer 32,000 (43,634 cells), because four lanes
need 1,014 issue cycles a block and cannot meet the 600-cycle block period. The flow was run to GDS
at eight threads only; results at another thread count were not compared.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from
`signoff run signoff/zabrze_scd.toml` signs the design off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 PDK in `$PDK_ROOT`. `scripts/ir_map.py` needs Python with numpy.

## Building

Link `build/` to a scratch folder if you want results outside the checkout. Every result is rebuilt
from committed files.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench against the reference model |
| `make synth` | synthesis (`build/flow/synth/zabrze_scd.v`) |
| `make place` | floorplan, power grid, scan, placement (`build/flow/place/zabrze_scd.odb`) |
| `make global_route` | global route of the placed design |
| `make profile-alone` | the profile unit synthesized and placed alone |
| `make final` | clock tree, shift-mode hold, route, three ECO passes on the extracted design (functional, shift-mode hold, functional), the SRAM pin ECO and a hold pass after it, each pass's nets left with routing violations routed again in a session of their own, the shift timing gate, fill and GDS (`build/flow/final/`) |
| `make views` | hand-off views from the final database (`build/views/`) |
| `make own-checks` | scan flush, four-state reset run and profile-loop timing on a database (`DB=`) |
| `make cell-classes` | cells and cell area of the final database by class and by the stage that added them (`build/flow/cell_classes.csv`) |
| `make signoff` | every stage to GDS, the whole `signoff` run, and the project's own checks |

Open items stand in `signoff/pending`, which is empty. A row keyed `zabrze_scd:CHECK` names a sign-off check, and a row without a colon an own check of the project.

## Hand-off views

`make views` builds every view of the hard macro from the final database into `build/views/`, and
`make views-check` compares each timing model with the netlist and SPEF at its corner. Nothing is
typed by hand, and no view is committed.

| view | file | corner or mode | leaves out |
| --- | --- | --- | --- |
| layout | `zabrze_scd.gds` | | nothing; SRAM and standard-cell layouts merged |
| abstract | `zabrze_scd.lef` | | inside of the block; CLASS BLOCK, the L on `OVERLAP`, obstructions on Metal1 to TopMetal1, supply pins on TopMetal1, nothing on TopMetal2 |
| timing models | `zabrze_scd_slow.lib`, `zabrze_scd_fast.lib` | slow 1.08 V 125 C, fast 1.32 V -40 C, `func` | derate and uncertainty (the chip applies its own), the shift mode; clock-to-output arcs from the longest paths |
| minimum-delay models | `zabrze_scd_slow_min.lib`, `zabrze_scd_fast_min.lib` | the same corners, read for minimum delays (`read_liberty -min`) | as above; clock-to-output arcs from the shortest paths |
| netlists | `zabrze_scd.v`, `zabrze_scd_pg.v` (with supplies) | | fill cells |
| parasitics | `zabrze_scd_slow.spef`, `zabrze_scd_fast.spef` | slow and fast, capacitance scaled by 1.12 and 0.88 | |
| constraints | `zabrze_scd_func.sdc`, `zabrze_scd_shift.sdc` | `func`, `shift` | |

The SRAM models are the kit's, abstract inside, with their fast view at -55 C. The integration
notes give the pins, the supply straps, the IR budget and the port budgets.

## Releases

| version | built from | run record | views | release bars |
| --- | --- | --- | --- | --- |
| 1.0 | commit 27eb703 (records landed with 5bd1c5e) | `runs/signoff_fifth.rst` | `runs/views.rst`, Views of the fifth sign-off run | `runs/release_1_0.rst`: SIGNOFF PASS, 29 checks |
| 1.1 | commit 53dcc4b | `runs/release_1_1.rst` (thirteenth sign-off run) | built by `make views views-check` in that run's checkout, all checks pass | `runs/release_1_1.rst`: SIGNOFF PASS, 29 checks |

Each release is named by its commit; the repository holds no tags. To build release 1.0 again,
clone the repository, `git checkout 27eb703`, link `build/` to an empty folder and run
`make signoff THREADS=8`: its flow is the one of that commit, and its final database has the
SHA-256 `3fa61e8caa4d84c5...` (records "Fifth sign-off run" and "Release 1.0 baseline").

### Release 1.0

The final database of the fifth sign-off run, a `make signoff` from a clean checkout of commit
27eb703 (`runs/signoff_fifth.rst`), with its views built by `make views` from the same database at
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the minimum-delay models at both, and
constraints for `func` and `shift` (`runs/views.rst`). `signoff run --release` passed on that build
with 29 checks (`runs/release_1_0.rst`). After 27eb703 only records, documents and this README
changed up to 5bd1c5e. Not checked: the SRAM insides and density in DRC and LVS, the kit's extra DRC
rules, 97 of the 17,947 compare points of the `rtl` proof (random cycles only), any typical-corner
view, and any thread count other than eight.

### Release 1.1

The final database of the thirteenth sign-off run, a `make signoff` from a clean checkout of commit
53dcc4b: SIGNOFF PASS with `--record` and the own checks, views and views-check passed, and
`signoff run --release` passed with 29 checks (`runs/release_1_1.rst`, which also lists what was
not checked). Its figures equal those of the preview below, since every stage database is the
same file. The `hclk` insertion delay rose to 2.316 ns at slow (0.493 ns in 1.0); see
`doc/integration.rst`. To build it again, check out 53dcc4b and run `make signoff THREADS=8`.

### How release 1.1 was closed


Release 1.1 recovers area and power at the same RTL, outline, pins and grid, and is not signed off.
The flow on main builds the scan enable as a designed tree from its port (`flow/scan_enable.tcl`),
shares each tie cell among up to eight neighbouring loads (`flow/tie_cells.tcl`), groups both only
among loads between the same macros, builds the clock tree from `sg13g2_buf_8` leaves and branches
without dummy loads, hangs each SRAM on its own tree net, balances `hclk` to `clk` with three delay
cells at its root, repairs shift-mode hold to 0.05 ns instead of 0.2 ns before routing and again on
the extracted routed design in a shift pass of the ECO stage, upsizes the clock buffers above
registers that routing made late in the functional ECO passes, gives the nets that an ECO pass
creates a wire estimate, repairs hold once more after the SRAM pin stage, and stops the flow when
the shift timing after that misses. The causes and the trials that chose each change are in
`runs/recovery_1_1.rst` and `runs/clock_spread_1_1.rst`; the table that every figure is compared
with is `runs/baseline_1_0.rst`.

Seven clean runs of the 1.1 flow have not closed it. The sixth and seventh (79e1ec6, 31ccbcd)
stopped in the first ECO pass on Metal5 shorts, which `flow/route_retry.tcl` now routes again. The
eighth (4b1ea2e, `runs/signoff_eighth.rst`) stopped at the shift timing gate, and sign-off past it
failed on slack and port skew: `u_steer` registers clocked up to 0.65 ns after the mean, because
the ECO passes moved late clock leaves onto higher tree nets up to seven a net and three SRAM clock
buffers hung on each of two tree nets, and ECO buffers on long nets timed without wire. The ninth to
eleventh were stopped early while the clock tree and ECO changes were tried
(`runs/clock_spread_1_1.rst`). The twelfth (b0940e4, `runs/signoff_twelfth.rst`) routed every pass
clean with setup +0.092 ns and hold +0.044 ns after the second functional pass, but the SRAM pin
stage's buffers broke hold at an SRAM input (-0.073 ns), and the gate stopped it. Commit 53dcc4b
adds the hold pass after that stage. On the twelfth run's routed database, outside `make`, the ECO
passes, the hold pass, the final stage and `signoff run` without `--record` gave (run
`eco_preview_53dcc4b`):

| figure | release 1.0 (fifth run) | 1.1 flow of 53dcc4b (preview, outside `make`) | 1.1 target |
| --- | --- | --- | --- |
| final cells | 66,128 | 56,936 | 63,500 |
| cell area | 940,837 um² | 820,307 um² | 900,000 um² |
| workload power, typical | 114.08 mW (clock tree 27.0) | 101.24 mW (clock tree 15.86) | 112.5 mW |
| setup, slow | +0.112 ns | +0.238 ns | met |
| hold, worst corner | +0.025 ns | +0.051 ns (fast) | met |
| shift setup at slow, hold at fast | +2.011 ns, +0.025 ns | +2.269 ns, +0.051 ns | met |
| `clk` port-register skew | 0.411 ns | 0.325 ns | 0.5 ns |
| clock-pin slew, typical | 37 ps | 45 ps | 150 ps |
| static IR drop | 0.16% | 0.12% | 3% |
| sign-off checks | SIGNOFF PASS, 28 checks | 28 pass; `record` fails against 1.0's figures | SIGNOFF PASS |

`record` compares with release 1.0's figures in `runs/signoff.csv`, which the closing `make
signoff` of release 1.1 writes again with `--record`. The preview is not a sign-off: it ran outside
`make`, with the ECO passes of b0940e4 on a checkout whose earlier stages were built by 8e1f803, and
without the project's own checks, the views and the release bars. What is left for release 1.1 is
one clean `make signoff` of main, `make views views-check` on its database and `signoff run
--release` on its build. Until then release 1.0 is the signed-off design, and a build of main is
not. Layout of the preview: `runs/preview_53dcc4b_layout.png`.
