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

The design is **not signed off**. Figures below name the run record in `runs/` and the commit they
come from.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock `clk` | 115 MHz (8.695 ns) at 1.08 V, 125 C, 5% OCV, 260 ps | FILL | FILL |
| profile sum loop, one cycle | slack at both corners, at least 0.6 ns placed alone | FILL | FILL |
| sustained block period | 600 cycles or less | 532.2 cycles (`FIGURE block_cycles`) | bench test=workload, FILL |
| cells | about 32,000 planned, 64,000 limit | FILL | FILL |
| utilization over the L | 52% at the start | FILL | FILL |
| global-route overflow in corridor and notch corner | 0 | FILL | FILL |
| static IR drop | under 3% per rail | not measured | |
| hold at the fast corner | met | not repaired yet | |
| full sign-off run | SIGNOFF PASS | not run | |

## Status

FILL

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
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench against the reference model |
| `make synth` | synthesis (`build/flow/synth/zabrze_scd.v`) |
| `make place` | floorplan, power grid, scan, placement (`build/flow/place/zabrze_scd.odb`) |
| `make global_route` | global route of the placed design |
| `make profile-alone` | the profile unit synthesized and placed alone |
| `make signoff` | every stage to GDS, the whole `signoff` run, and the project's own checks |

Open items stand in `signoff/pending` and `tb/pending`.
