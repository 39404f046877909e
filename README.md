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

The design is **not signed off**. The figures come from one `make signoff` on a clean checkout of
commit 9e9cbad (run record `runs/signoff_second.rst`) unless a row names another record.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, setup at the slow corner | 115 MHz (8.695 ns), 1.08 V, 125 C, 5% OCV, 260 ps | +0.016 ns WNS, met at every corner and in both modes | `runs/signoff_second.rst` |
| hold | met at every corner and mode | -0.014 ns at the fast corner, 2 endpoints (`p16` into `u_plane0` `B_DIN`), func and shift | `runs/signoff_second.rst` |
| profile sum loop, one cycle, no exception | at least 0.6 ns placed alone; slack at both corners | alone +0.694 ns; final +1.032 ns setup slow, +0.380 ns hold fast | `runs/profile_alone.rst`, `runs/signoff_second.rst` |
| sustained block period | 600 cycles or less | 532.2 cycles (`FIGURE block_cycles`) | bench `test=workload`, `runs/signoff_second.rst` |
| cells | about 32,000 planned, 64,000 limit | 50,291 synthesized without ABC buffers, 63,024 in the final layout | `runs/rtl_check.rst`, `runs/signoff_second.rst` |
| outline | L frozen with the RTL, bounding box at most 2,992,650 um² | 1,815.84 x 1,648.08 um (2,992,650 um²), notch 726.24 x 657.72 um | `runs/rtl_freeze.rst` |
| utilization over the L | 52% at the start | 52.0% at the floorplan, 58.1% final | `runs/signoff_second.rst` |
| routing | no overflow, clean | 0 global-route overflow, 0 router violations, 0 antenna nets | `runs/signoff_second.rst` |
| slew, capacitance, fanout | Liberty and SDC limits | 20 slew, 16 capacitance and 5 fanout pins over at the slow corner | `runs/signoff_second.rst` |
| port-register skew | 0.5 ns with macros | 0.530 ns at the slow corner (22 registers) | `runs/signoff_second.rst` |
| clock-pin slew, typical | 150 ps | 50 ps | `runs/signoff_second.rst` |
| static IR drop | under 3% per rail | 0.16% (1.9 mV) | `runs/signoff_second.rst` |
| power, sustained workload | reported | 112.3 mW | `runs/signoff_second.rst` |
| scan | eight chains, flushed | 8 chains of 659 or 660 flops (5,279), one lockup latch, flush passes | `runs/scan_flush.rst`, `runs/signoff_second.rst` |
| RTL against netlist | proved | `rtl` and `equiv` pass | `runs/rtl_check.rst`, `runs/signoff_second.rst` |
| DRC and LVS | clean, no waiver | pass (SRAM insides as black boxes, density not checked) | `runs/signoff_second.rst` |
| full sign-off run | SIGNOFF PASS | not signed off: slack, electrical, clocks and record fail and stand in `signoff/pending` (record was rewritten by `signoff run --record` on that database) | `runs/signoff_second.rst` |

## Status

Closed: the specification with its bit-exact model, the RTL of every unit at full size (frozen at
188ddf3), the testbench (ten runs against the model, all passing, also on the synthesized and final
netlists, with 29 of 30 mutants caught and the survivor proved unreachable in `runs/mutants.rst`,
coverage 98.3% of lines and 97.6% of branches), constraints for `func` and `shift`, and the flow to
GDS on the frozen L outline with an ECO stage on the extracted routed design. Setup, IR drop,
clock-pin slew, the `rtl` proof, DRC, LVS and every layout check pass.

Open, each in `signoff/pending` with its figure and cause: 14 ps of hold on two plane write-data
pins, slew, capacitance and fanout misses on nets rerouted by the ECO, and 30 ps of port-register
skew in the block buffer channels. The next run repairs in two ECO passes. `LANES` stays at 8
although 4 lanes give a count nearer 32,000 (43,634 cells), because four lanes need 1,014 issue
cycles a block and cannot meet the 600-cycle block period.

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
| `make final` | clock tree, shift-mode hold, route, two ECO passes on the extracted design, fill and GDS (`build/flow/final/`) |
| `make views` | hand-off views from the final database (`build/views/`) |
| `make own-checks` | scan flush, four-state reset run and profile-loop timing on a database (`DB=`) |
| `make signoff` | every stage to GDS, the whole `signoff` run, and the project's own checks |

Open items stand in `signoff/pending` and `tb/pending`.
