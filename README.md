# Zabrze-SCD

Zabrze-SCD is the cyclostationary carrier classifier of a transparent payload processor. It takes
32-bin frames of one channelizer sub-band as 8-bit I/Q on an AXI4-Stream, forms the conjugate
products of the 507 bin pairs at offsets 0 to 25 across eight frames, transforms each product over
the frames, and accumulates the power of the four center outputs into a spectral correlation plane
(two 512x32 macros, 16-bit floats) and a cycle-frequency profile (one 64x64 macro, 24-bit floats).
Ground software starts an integration of 1 to 1,024 blocks and reads both results over AHB-Lite.
The block is one hard macro on IHP SG13G2 at 115 MHz, with seven SRAM macros on an L-shaped outline
whose notch at the north-east corner is left to a neighbouring controller.

The current release is 1.3, release 1.2 with a second functional ECO on its signed-off layout: a
fabric reset is now a handshake that the core acknowledges, so an acknowledge from before
`hresetn` never completes a later read or START, and the core sees every fabric reset at any ratio
of the two clocks. It is the ECO 2 database of run `signoff_fifteenth`, one `make signoff` at eight
threads from a clean clone of commit 80cd3c7, which rebuilt releases 1.1 and 1.2, checked each
against its release's SHA-256, ran the ECO 2 stage on release 1.2 and gave SIGNOFF PASS for all
three sign-off configurations (run record "Release 1.3").

![Layout of release 1.3](runs/release_1_3_layout.png)

Its worst setup path at the slow corner (+0.238 ns) and its worst hold path at the fast corner
(+0.051 ns) are those of releases 1.1 and 1.2, and are in
[runs/release_1_3_worst_paths.txt](runs/release_1_3_worst_paths.txt), cut from the ECO 2 stage's
reports by `scripts/release_excerpts.py`. Releases 1.2, 1.1 and 1.0 keep theirs in
`runs/release_1_2_*`, `runs/release_1_1_*` and `runs/release_1_0_*`.

The design is described in the [Zabrze-SCD specification](doc/specification.rst), the ports and
registers in the [Zabrze-SCD interface](doc/interface.rst), the review in the
[Zabrze-SCD design review](doc/design_review.rst) and the hand-off in the
[Zabrze-SCD integration notes](doc/integration.rst).

## Targets and results

Release 1.3 keeps the outline, pins, grid, clock tree and every placed cell of release 1.2, and adds
two synchronizer flops and eight cells. Its figures and those of release 1.2 both come from run
`signoff_fifteenth` (commit 80cd3c7, run record "Release 1.3"), which rebuilt release 1.2 with its
SHA-256, unless the last column names another run. That run was a `make signoff` from a clean
checkout, every stage from synthesis to GDS for releases 1.1, 1.2 and 1.3, the whole sign-off run of
each and the project's own checks. Each ECO had targets of its own, given in the specification
column.

| target | specification | release 1.3 | release 1.2 | run |
| --- | --- | --- | --- | --- |
| core clock `clk`, setup at the slow corner | 115 MHz (8.695 ns), 1.08 V, 125 C, 5% OCV, 260 ps | +0.238 ns WNS, met at every corner and in both modes | +0.238 ns WNS, met at every corner and in both modes | `signoff_fifteenth` (80cd3c7) |
| hold | met at every corner and mode | +0.051 ns at fast, +0.142 ns at slow | +0.051 ns at fast, +0.142 ns at slow | `signoff_fifteenth` |
| scan shift at 25 MHz | met | setup +2.267 ns at slow, hold +0.051 ns at fast | setup +2.267 ns at slow, hold +0.051 ns at fast | `signoff_fifteenth` |
| profile sum loop, one cycle, no exception | slack at both corners | +0.952 ns setup at slow, +0.346 ns hold at fast | +0.952 ns setup at slow, +0.346 ns hold at fast | own check in `signoff_fifteenth` |
| sustained block period | 600 cycles or less | 532.2 cycles (`FIGURE block_cycles`) | 532.2 cycles | bench `test=workload` in `signoff_fifteenth` |
| cells | 64,000 in the sign-off limits, 63,500 for release 1.1 | 56,953 in the final layout | 56,943 | `signoff_fifteenth` |
| cell area | at most 900,000 um² from release 1.1 | 820,581 um² | 820,381 um² | `signoff_fifteenth` |
| ECO: cells moved, resized, added; nets rerouted | 0, 0, at most 40, at most 600 | ECO 2: 0, 0, 10, 26 | ECO 1: 0, 0, 6 (the diode is not counted), 27 | `frozen` in `signoff_fifteenth` |
| ECO: ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged, but for the two echo flops on an existing `hclk` leaf (listed under `except`) | unchanged | `frozen` in `signoff_fifteenth` |
| outline | L frozen with the RTL, bounding box at most 2,992,650 um² | 1,815.84 x 1,648.08 um (2,992,650 um²), notch 726.24 x 657.72 um | the same | `rtl_freeze` (188ddf3), `goals` check of the run |
| routing | no overflow, clean | 0 router violations, 0 antenna nets | the same | `signoff_fifteenth` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit at any corner | the same | `signoff_fifteenth` |
| `clk` port-register skew | 0.5 ns with macros | 0.325 ns | 0.325 ns | `signoff_fifteenth` |
| clock-pin slew, typical | 150 ps | 45 ps | 45 ps | `signoff_fifteenth` |
| static IR drop | under 3% per rail | 0.12% (1.48 mV) | 0.12% (1.48 mV) | `signoff_fifteenth` |
| power, sustained workload | reported, at most 112.5 mW from release 1.1 | 101.2 mW at the typical corner (clock tree 15.9 mW) | 101.2 mW (clock tree 15.9 mW) | `signoff_fifteenth` |
| scan | eight chains, flushed | 8 chains of 660 or 661 flops (5,281), one lockup latch, flush passes | 8 chains of 659 or 660 flops (5,279), flush passes | `signoff_fifteenth` |
| RTL against netlist | proved | `rtl` and `equiv` pass against the patched RTL, 116 of 17,953 compare points on random cycles | `rtl` and `equiv` pass, 115 of 17,947 on random cycles | `signoff_fifteenth` |
| DRC and LVS | clean, no waiver | pass (SRAM insides as black boxes, density not checked) | the same | `signoff_fifteenth` |
| timing models against the netlist | within 10 ps at every port | within 1 ps at both corners, with the minimum-delay models | within 1 ps at both corners | views built in the run's checkout |
| full sign-off run | SIGNOFF PASS | SIGNOFF PASS for `zabrze_scd_eco2`, 29 checks with `--record`; own checks pass | SIGNOFF PASS for `zabrze_scd_eco1` on the rebuilt 1.2 database, 30 checks, and for `zabrze_scd` on the rebuilt 1.1 database, 29 checks, each with `record` passing against its release's rows; own checks pass on both | `signoff_fifteenth` |
| release bars | `signoff run --release` passes | SIGNOFF PASS for `zabrze_scd_eco2`, 30 checks, `record` 18 of 18 | SIGNOFF PASS for `zabrze_scd_eco1`, 30 checks, `record` 18 of 18 (run `signoff_fourteenth`) | `signoff_fifteenth`, `signoff_fourteenth` |

`lock` has nothing to compare in a clone outside the project folder. In the project folder,
`signoff run --only lock` passed for all three configurations.

## Status

Closed: the specification with its bit-exact model, the RTL of every unit at full size (frozen at
188ddf3 and unchanged in releases 1.0 and 1.1), the testbench (ten runs against the model, all
passing, also on the synthesized and final netlists, with 29 of 30 mutants caught and the survivor
shown unable to change an output in run record "Mutants: clock-gate inversion and exponent-gap bit",
coverage 98.3% of lines and 97.6% of branches), constraints for `func` and `shift`, and the flow to
GDS on the frozen L outline. After routing, the flow runs three ECO passes on the extracted design
(functional, shift-mode hold, functional), an ECO stage that buffers the SRAM pins inside their
channels, and a hold pass after that stage. That flow builds the release 1.1 database, whose SHA-256
the fifteenth run reproduced.

Release 1.2 leaves those sources as they are. Its change lives in `eco/`: patches for the RTL, the
reference model, the testbench (an eleventh run, `dropped_saturation`) and `design.json`, which
`make` applies to a copy in `build/eco1/src`, and `eco/eco1.tcl`, the ECO stage on the 1.1 final
database. The ECO configuration `signoff/zabrze_scd_eco1.toml` signs it off against the patched
sources. The new run fails on the 1.1 RTL and on the 1.1 final netlist (`eco/seen_to_fail.txt`).

Release 1.3 leaves the sources of 1.2 as they are too. `eco/rtl2.patch`, `eco/tb2.patch` (a twelfth
run, `reset_handshake`) and `eco/design2.patch` go on top of ECO 1's patches in a copy in
`build/eco2/src`, and `eco/eco2.tcl` is the ECO 2 stage on the release 1.2 database, with the
procedures that both ECO stages share in `eco/eco_procs.tcl`. `signoff/zabrze_scd_eco2.toml` signs it
off against those sources. The new run fails on the release 1.2 sources (`eco/seen_to_fail.txt`).
The twelve runs pass on the release 1.3 RTL and on its synthesized and final netlists, and reach
99.0% of lines and 98.8% of branches (run `signoff_fifteenth`). The testbench has no metastability, so no run shows the request and fabric-alive synchronizers
resolving on different edges. Three hand-made changes to the repair pass every run for that reason
(run record "Release 1.3", section Not checked), and the parts that guard that case rest on the
argument in the specification, section Handshake.

Open: nothing against a target. `signoff/pending` lists nothing. `LANES` stays at 8 although 4 lanes
give a count nearer 32,000 (43,634 cells), because four lanes need 1,014 issue cycles a block and
cannot meet the 600-cycle block period. Every release was closed by a run at eight threads. The ECO
passes and the SRAM pin stage of release 1.1 also ran at seven threads outside `make` and gave the
same databases (run record "Twelfth sign-off run, stopped at the shift timing gate, and the flow of
53dcc4b past it"). No other thread count was compared.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from
`signoff run signoff/zabrze_scd.toml` (release 1.1), `signoff run signoff/zabrze_scd_eco1.toml`
(release 1.2) and `signoff run signoff/zabrze_scd_eco2.toml` (release 1.3) signs the design off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 PDK in `$PDK_ROOT`. `scripts/ir_map.py` needs Python with numpy.

## Building

Link `build/` to a scratch folder if you want results outside the checkout. Every result is rebuilt
from committed files.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the own checks on the placed database, `make eco-bench` and `make eco2-bench` |
| `make bench` | the testbench against the reference model |
| `make synth` | synthesis (`build/flow/synth/zabrze_scd.v`) |
| `make place` | floorplan, power grid, scan, placement (`build/flow/place/zabrze_scd.odb`) |
| `make global_route` | global route of the placed design |
| `make profile-alone` | the profile unit synthesized and placed alone |
| `make final` | clock tree, shift-mode hold, route, three ECO passes on the extracted design (functional, shift-mode hold, functional), the SRAM pin ECO and a hold pass after it, each pass's nets left with routing violations routed again in a session of their own, the shift timing gate, fill and GDS (`build/flow/final/`) |
| `make views` | hand-off views from the final database (`build/views/`) |
| `make own-checks` | scan flush, four-state reset run and profile-loop timing on a database (`DB=`) |
| `make cell-classes` | cells and cell area of the final database by class and by the stage that added them (`build/flow/cell_classes.csv`) |
| `make eco-src` | the release 1.1 sources copied to `build/eco1/src` with the patches of `eco/` applied |
| `make eco-bench` | lock, design and the eleven bench runs of the ECO configuration on the patched copy |
| `make eco-synth` | synthesis of the patched RTL with the release 1.1 settings (`build/eco1/synth/zabrze_scd.v`) |
| `make eco1` | the ECO stage on the final database, its extraction, both modes timed at both corners, and its GDS (`build/flow/eco1/`) |
| `make eco-views` | hand-off views from the ECO database (`build/views_eco1/`) and their checks |
| `make eco2-src` | the release 1.1 sources copied to `build/eco2/src` with ECO 1's and then ECO 2's patches applied |
| `make eco2-bench` | lock, design and the twelve bench runs of the ECO 2 configuration on that copy |
| `make eco2-synth` | synthesis of the ECO 2 RTL with the release 1.1 settings (`build/eco2/synth/zabrze_scd.v`) |
| `make handshake-eco` | the ECO 2 stage on the release 1.2 database, its extraction, both modes timed at both corners, and its GDS (`build/flow/handshake_eco/`) |
| `make eco2-views` | hand-off views from the ECO 2 database (`build/views_eco2/`) and their checks |
| `make signoff` | every stage to the release 1.1 GDS, ECO 1 and ECO 2 in turn, each start database checked against its release's SHA-256 (a mismatch stops the run), the whole `signoff` run of the three configurations side by side (only ECO 2's records), and the project's own checks on the three databases |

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

| version | built from | run | views | release bars |
| --- | --- | --- | --- | --- |
| 1.0 | commit 27eb703 (records landed with 5bd1c5e) | `signoff_fifth`, run record "Fifth sign-off run" | run record "Hand-off views", section Views of the fifth sign-off run | run record "Release 1.0": SIGNOFF PASS, 29 checks |
| 1.1 | commit 53dcc4b (records landed with e027554) | `signoff_thirteenth`, run record "Release 1.1" | built by `make views views-check` in that run's checkout, all checks pass | run record "Release 1.1": SIGNOFF PASS, 29 checks |
| 1.2 | commit 72a6ff7 | `signoff_fourteenth`, run record "Release 1.2" | built by `make eco-views` in that run's checkout, all checks pass | run record "Release 1.2": SIGNOFF PASS, 30 checks |
| 1.3 | commit 80cd3c7 | `signoff_fifteenth`, run record "Release 1.3" | built by `make eco2-views` in that run's checkout, all checks pass | run record "Release 1.3": SIGNOFF PASS, 30 checks |

Each release is named by its commit, and the repository holds no tags. To build a release again,
clone the repository, link `build/` to an empty folder and run `make signoff THREADS=8` at its
commit: 27eb703 builds release 1.0, 53dcc4b release 1.1, 72a6ff7 both
release 1.1, in `build/flow/final/`, and release 1.2 on top of it, in `build/flow/eco1/`, and
80cd3c7 all of releases 1.1, 1.2 and 1.3, the last in `build/flow/handshake_eco/`. The flow
is then the one of that commit. The final database of release 1.0 has the SHA-256
`3fa61e8caa4d84c5...` (run records "Fifth sign-off run" and "Release 1.0 baseline"), that of
release 1.1 `086d5424d80343eb...` (run record "Release 1.1"; `eco/start.sha256`, which
`make signoff` checks), the ECO database of release 1.2 `be9e2f254828b176...` (run record
"Release 1.2"; `eco/eco1.sha256`, which `make signoff` checks too), and the ECO 2 database of
release 1.3 `67641f863e05a2c5...` (run record "Release 1.3").

The layout picture and worst paths of a release are cut from its final stage with

    python3 scripts/release_excerpts.py build/flow/final release_1_1 'heading naming the run and commit'
    python3 scripts/release_excerpts.py build/flow/eco1 release_1_2 'heading naming the run and commit' func_
    python3 scripts/release_excerpts.py build/flow/handshake_eco release_1_3 'heading naming the run and commit' func_

which writes `runs/NAME_layout.png` and `runs/NAME_worst_paths.txt` and stops with a message when a
report or its path is missing. The files of release 1.0 predate the script.

### Release 1.0

The final database of the fifth sign-off run, a `make signoff` from a clean checkout of commit
27eb703, with its views built by `make views` from the same database at the slow (1.08 V, 125 C)
and fast (1.32 V, -40 C) corners, the minimum-delay models at both, and constraints for `func` and
`shift`. `signoff run --release` passed on that build with 29 checks. After 27eb703 only records,
documents and this README changed up to 5bd1c5e. Not checked: the SRAM insides and density in DRC
and LVS, the kit's extra DRC rules, 97 of the 17,947 compare points of the `rtl` proof (random
cycles only), any typical-corner view, and any thread count other than eight.

### Release 1.1

The final database of the thirteenth sign-off run, a `make signoff` from a clean checkout of commit
53dcc4b: SIGNOFF PASS with `--record` and the own checks, views and views-check passed, and
`signoff run --release` passed with 29 checks. The release recovers area and power at the same
RTL, outline, pins and grid. The `hclk` insertion delay rose to 2.316 ns at the slow corner (0.493
ns in 1.0), which a chip must balance again (integration notes, section Clocks and resets). Not
checked: the SRAM insides and density in DRC and LVS, the kit's extra DRC rules, 104 of the 17,947
compare points of the `rtl` proof (random cycles only), any typical-corner view, and any chip-level
use of the views.

### Release 1.2

The ECO database of the fourteenth sign-off run, a `make signoff` from a clean checkout of commit
72a6ff7 that rebuilt release 1.1 with its SHA-256, ran `eco/eco1.tcl` on it and signed off both
configurations. DROPPED holds at 0xFFFF until a START takes effect in the core or a core reset
clears it; releases 1.0 and 1.1 wrap (interface document, section Framing). Nothing changes at the
pins. The layout, netlists, SPEF and timing models change slightly, the abstract and constraints
not at all (integration notes, section Release 1.2). The ECO stage finds the counter by query,
gates the register-fed input of the step enable with a not-full flag (four `sg13g2_nand4_1`, one
`sg13g2_or4_2`, one `sg13g2_and2_1`) on fill sites beside their loads, routes only the changed nets,
adds a diode where a rerouted neighbour broke the antenna ratio, extracts and times both modes at
both corners. Not checked: the SRAM insides and density in DRC and LVS, the kit's extra DRC rules,
115 of the 17,947 compare points of the `rtl` proof (random cycles only), any typical-corner
view, and any chip-level use of the views.

### Release 1.3

The ECO 2 database of the fifteenth sign-off run, a `make signoff` from a clean checkout of commit
80cd3c7 that rebuilt releases 1.1 and 1.2 with their SHA-256, ran `eco/eco2.tcl` on release 1.2
and signed off all three configurations. A fabric reset is a handshake that the core acknowledges:
`fabric_alive` rises again only once the core's copy has come back low through a new synchronizer,
the fabric raises no request until that echo reads high again, and the core holds its acknowledge
low while it sees the reset (specification, section Handshake). A first access after `hresetn`
therefore waits until the handshake is realigned, and `clk` and `hclk` may each run at any
frequency up to the rated one, in any ratio (integration notes, section Release 1.3). Nothing
changes at the pins. The layout, netlists, SPEF and timing models change slightly, the abstract not
at all, and the mode constraints only in the register that the `hclk` port budgets refer to. The
ECO 2 stage finds the registers by name and the channel-idle gate by query, adds two scan flops on
an `hclk` leaf with room, with their own tie cell and scan enable buffer, one `sg13g2_nand2b_1`,
one `sg13g2_nand3b_1` and four `sg13g2_and2_1` on fill sites, routes only the changed nets, extracts
and times both modes at both corners. Not checked: a case that needs metastability (section
Status), the SRAM insides and density in DRC and LVS, the kit's extra DRC rules, 116 of the 17,953
compare points of the `rtl` proof (random cycles only), any typical-corner view, and any
chip-level use of the views.

### How release 1.1 was closed

The flow of 53dcc4b builds the scan enable as a designed tree from its port (`flow/scan_enable.tcl`),
shares each tie cell among up to eight neighbouring loads (`flow/tie_cells.tcl`), groups both only
among loads between the same macros, builds the clock tree from `sg13g2_buf_8` leaves and branches
without dummy loads, hangs each SRAM on its own tree net, balances `hclk` to `clk` with three delay
cells at its root, repairs shift-mode hold to 0.05 ns instead of 0.2 ns before routing and again on
the extracted routed design in a shift pass of the ECO stage, upsizes the clock buffers above
registers that routing made late in the functional ECO passes, gives the nets that an ECO pass
creates a wire estimate, repairs hold once more after the SRAM pin stage, and stops the flow when
the shift timing after that misses. The causes and the trials that chose each change are in the
run records "Area and power recovery for release 1.1" and "Why the release 1.1 clock tree spread
after routing". Every figure was compared with run record "Release 1.0 baseline".

Seven clean runs before the thirteenth did not close the release. The sixth and seventh (79e1ec6,
31ccbcd) stopped in the first ECO pass on Metal5 shorts, which `flow/route_retry.tcl` now routes
again. The eighth (4b1ea2e) stopped at the shift timing gate, and sign-off past it failed on slack
and port skew. `u_steer` registers were clocked up to 0.65 ns after the mean, because the ECO
passes moved late clock leaves onto higher tree nets up to seven a net, three SRAM clock buffers
hung on each of two tree nets, and ECO buffers on long nets were timed without wire. The ninth to
eleventh were stopped early while the clock tree and ECO changes were tried. The twelfth (b0940e4)
routed every pass clean with setup +0.092 ns and hold +0.044 ns after the second functional pass,
but the SRAM pin stage's buffers broke hold at an SRAM input (-0.073 ns at slow), and the gate
stopped it. Commit 53dcc4b adds the hold pass after that stage.

On the twelfth run's routed database, outside `make`, the ECO passes, the hold pass, the final
stage and `signoff run` without `--record` then passed every check but `record`, which still
compared with release 1.0's figures (run `eco_preview_53dcc4b`). The thirteenth run, a clean
`make signoff` of 53dcc4b, built the same database at every stage and closed the release with
`--record`, so `runs/signoff.csv` now holds the figures of release 1.1. The run records of the
eighth and twelfth runs and "Release 1.1" give the details.
