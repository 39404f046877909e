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

The design is **not signed off**. Figures below name the run record in `runs/` that gave them. The
sign-off figures come from the final database built at commit 6c1346c from the RTL frozen at 188ddf3,
and the run itself is recorded at commit feee2c1.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock `clk`, setup at the slow corner | 115 MHz (8.695 ns), 1.08 V, 125 C, 5% OCV, 260 ps | -1.265 ns WNS, 57 endpoints (sign-off); placed -0.019 ns | `runs/signoff_first.rst`, `runs/global_route_mouths.rst` |
| hold | met at every corner and mode | -0.067 ns at the fast corner in `func`, -0.967 ns in `shift` | `runs/signoff_first.rst` |
| profile sum loop, one cycle, no exception | at least 0.6 ns placed alone; slack at both corners | alone +0.694 ns; final +0.810 ns setup slow, +0.342 ns hold fast (sign-off parasitics) | `runs/profile_alone.rst`, `runs/signoff_first.rst` |
| sustained block period | 600 cycles or less | 532.2 cycles (`FIGURE block_cycles`) | bench `test=workload`, `runs/signoff_first.rst` |
| cells | about 32,000 planned, 64,000 limit | 50,279 synthesized without ABC buffers, 62,604 in the final layout | `runs/rtl_freeze.rst`, `runs/final_route.rst` |
| utilization over the L | 52% at the start | 52.0% at the floorplan, 57.8% final | `runs/rtl_freeze.rst`, `runs/final_route.rst` |
| global-route overflow, corridor and notch corner | 0 | 0 (0 in the whole design), 0 detailed-routing violations | `runs/global_route_mouths.rst`, `runs/final_route.rst` |
| slew, capacitance, fanout | Liberty and SDC limits | 76 pins over slew and 63 over capacitance at the slow corner | `runs/signoff_first.rst` |
| static IR drop | under 3% per rail | 4.08% VSS, 4.03% VDD | `runs/signoff_first.rst` |
| scan | eight chains, flushed | 8 chains of 660 or 661 flops, one lockup latch, flush passes | `runs/scan_flush.rst` |
| DRC and LVS | clean, no waiver | LVS and DRC pass (SRAM insides as black boxes, density not checked) | `runs/signoff_first.rst` |
| full sign-off run | SIGNOFF PASS | not signed off: slack, electrical, clocks, ir and rtl fail and stand in `signoff/pending` | `runs/signoff_first.rst` |

## Status

Closed: the specification with its bit-exact model, the RTL of every unit at full size (frozen),
the testbench (nine runs against the model, all passing, also on the synthesized and final netlists,
with mutants and coverage at 98.3% of lines and 97.6% of branches), constraints for `func` and
`shift`, and the flow to GDS on the designed L floorplan. The first whole sign-off run passes
lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
macros, grid, routing, antenna, power, DRC, LVS and the constraint checks.

The RTL is frozen at commit 188ddf3 (run record `runs/rtl_freeze.rst`). At 52% starting
utilization its synthesis gives a 1,815.84 x 1,648.08 um bounding box (2,992,650 um²) with a
726.24 x 657.72 um notch. Every later RTL change names its reason.

Open, each in `signoff/pending` with its figure: setup and hold after routing, slew and
capacitance, port-register skew and clock-pin slew, the IR drop at the west edge, and the rtl
proof of the AHB slave's core-side registers. The next work is a scripted ECO stage on the routed
database and a tighter grid at the west edge. The cell count is 57% over the plan's 32,000 (area
only 3% over), within the specification's limit. `LANES` stays at 8 although 4 lanes give the
count nearer 32,000 (43,634 cells), because four lanes need 1,014 issue cycles a block and cannot
meet the 600-cycle block period.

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
| `make final` | clock tree, route, fill and GDS (`build/flow/final/`) |
| `make views` | hand-off views from the final database (`build/views/`) |
| `make own-checks` | scan flush, four-state reset run and profile-loop timing on a database (`DB=`) |
| `make signoff` | every stage to GDS, the whole `signoff` run, and the project's own checks |

Open items stand in `signoff/pending` and `tb/pending`.
