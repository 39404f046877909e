# Zabrze-SCD

Zabrze-SCD is the cyclostationary carrier classifier of a transparent payload processor. It takes
32-bin frames of one channelizer sub-band as 8-bit I/Q on an AXI4-Stream, forms the conjugate
products of the 507 bin pairs at offsets 0 to 25 across eight frames, transforms each product over
the frames, and accumulates the power of the four center outputs into a spectral correlation plane
(two 512x32 macros, 16-bit floats) and a cycle-frequency profile (one 64x64 macro, 24-bit floats).
Ground software starts an integration of 1 to 1,024 blocks and reads both results over AHB-Lite.
The block is one hard macro on IHP SG13G2 at 115 MHz, with seven SRAM macros on an L-shaped outline
whose notch at the north-east corner is left to a neighbouring controller.

![Placed layout](runs/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the port and register guide
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst)
and the hand-off notes [doc/integration.rst](doc/integration.rst).

## Targets and results

The design is **not signed off**. Figures below name the run record in `runs/` that gave them; the
records name their commit.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, setup at the slow corner | 115 MHz (8.695 ns), 1.08 V, 125 C, 5% OCV, 260 ps | placed: -0.019 ns WNS, -0.04 ns TNS; global route before repair: -1.574 ns | `runs/global_route_mouths.rst` |
| profile sum loop, one cycle, no exception | at least 0.6 ns placed alone; slack at both corners | alone: +0.694 ns slow; in the placed design: +0.772 ns slow, +0.389 ns hold fast | `runs/profile_alone.rst`, `runs/profile_loop_placed.rst` |
| sustained block period | 600 cycles or less | 532.2 cycles (`FIGURE block_cycles`) | bench `test=workload` |
| cells | about 32,000 planned, 64,000 limit | 50,311 without ABC buffers, 60,016 placed with scan and repair | `runs/synthesis.rst`, `runs/global_route_mouths.rst` |
| utilization over the L | 52% at the start | 52.0% at the floorplan, 54.9% placed | `runs/global_route_mouths.rst` |
| global-route overflow, corridor and notch corner | 0 | 0 (0 in the whole design) | `runs/global_route_mouths.rst` |
| scan | eight chains, flushed | 8 chains of 660 or 661 flops, one lockup latch, flush passes | `runs/scan_flush.rst` |
| static IR drop | under 3% per rail | not measured | |
| hold at the fast corner | met | -0.191 ns placed, not repaired yet | `runs/global_route_mouths.rst` |
| full sign-off run | SIGNOFF PASS | not run | |

## Status

Closed: the specification with its bit-exact model, the RTL of every unit at full size, the
testbench (nine runs against the model, all passing, with mutants and coverage at 98.3% of lines
and 97.6% of branches), constraints for `func` and `shift`, and the flow through placement and
global route on the designed L floorplan. `signoff run --early` passes on the placed database.

The RTL is frozen at commit 188ddf3 (run record `runs/rtl_freeze.rst`). At 52% starting
utilization its synthesis gives a 1,815.84 x 1,648.08 um bounding box (2,992,650 um²) with a
726.24 x 657.72 um notch. Every later RTL change names its reason.

Open: the clock tree, hold repair, detailed routing, the GDS and the whole sign-off run. The cell
count is 57% over the plan's 32,000 (area only 3% over), within the specification's limit.
`LANES` stays at 8 although 4 lanes give the count nearer 32,000 (43,634 cells), because four
lanes need 1,014 issue cycles a block and cannot meet the 600-cycle block period.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from
`signoff run signoff/zabrze_scd.toml` signs the design off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) for synthesis, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 PDK in `$PDK_ROOT`.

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
| `make signoff` | every stage to GDS, the whole `signoff` run, and the project's own checks |

Open items stand in `signoff/pending` and `tb/pending`.
