DROPPED saturation run seen to fail on release 1.1

The run dropped_saturation of the patched testbench (eco/tb.patch), checked
against the patched model (eco/model.patch), fails on the RTL and on the final
netlist of release 1.1, commit 53dcc4b. rtl/, tb/, model/ and design.json of
this checkout equal that commit. On both, DROPPED reads 0xFFFE and 0xFFFF as
it should, and then wraps to 0 at the 65,536th drop. Both runs end with
BENCH FAIL and 10 errors, all of them DROPPED reads. Plane and profile words
and BLOCKS match the model in both.

The patched sources were made by "make eco-src" (eco/src.mk), which writes
build/eco1/src. models_rtl.sv and probe.sv below are copies of the files that
signoff generated for the bench check in build/signoff/eco1_bench
(bench/models.sv and design/probe.sv).

(a) Release 1.1 RTL (frozen rtl/scd_ingest.sv) with the patched bench and model

The signoff bench build of build/signoff/eco1_bench/bench/build.log.cmd, with
build/eco1/src/rtl/scd_ingest.sv replaced by rtl/scd_ingest.sv:

cd /work/main && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir /var/cache/zabrze/tb_eco/obj_rtl11 --cc --main --exe --prefix Vbench --top-module zabrze_scd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I/work/main/build/eco1/src/model -I/work/main/build/eco1/src/tb -I/work/main/rtl -I/work/main /var/cache/zabrze/tb_eco/models_rtl.sv /work/main/rtl/scd_sync.sv /work/main/rtl/scd_reset_sync.sv /work/main/rtl/scd_clock_gate.sv /work/main/rtl/scd_sram_sp64x64.sv /work/main/rtl/scd_sram_tp512x32.sv /work/main/rtl/scd_compound_add.sv /work/main/rtl/scd_ingest.sv /work/main/rtl/scd_block_buffer.sv /work/main/rtl/scd_pair_sequencer.sv /work/main/rtl/scd_operand_steer.sv /work/main/rtl/scd_lane_multiply.sv /work/main/rtl/scd_lane.sv /work/main/rtl/scd_frame_twiddle.sv /work/main/rtl/scd_frame_dft.sv /work/main/rtl/scd_power_round.sv /work/main/rtl/scd_power.sv /work/main/rtl/scd_p16_add_ordered.sv /work/main/rtl/scd_p16_add.sv /work/main/rtl/scd_plane_accum.sv /work/main/rtl/scd_profile_order.sv /work/main/rtl/scd_profile_add.sv /work/main/rtl/scd_profile.sv /work/main/rtl/scd_ahb_slave.sv /work/main/rtl/zabrze_scd.sv /work/main/build/eco1/src/model/scd_model_pkg.sv /work/main/build/eco1/src/tb/zabrze_scd_tb.sv /var/cache/zabrze/tb_eco/probe.sv

cd /var/cache/zabrze/tb_eco && make -s -C obj_rtl11 -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
cd /work/main && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/zabrze/tb_eco/obj_rtl11/bench +verilator+seed+1 +test=dropped_saturation +period_ns=8.695

Build 1 min 51 s, run 0.86 s (1.85 ms simulated).

[3162 ns] dropped_saturation: block 1 sent, now 65,534 one-beat frames
[573395 ns] dropped_saturation: one short of the maximum: BLOCKS reads 1, DROPPED reads 0xfffe, model 0xfffe
[573755 ns] dropped_saturation: at the maximum: BLOCKS reads 1, DROPPED reads 0xffff, model 0xffff
[574095 ns] ERROR: one drop past the maximum DROPPED: read 0x00000000 from 0x010, expected 0x0000ffff (mask 0xffffffff)
[574095 ns] dropped_saturation: one drop past the maximum: BLOCKS reads 1, DROPPED reads 0x0000, model 0xffff
[574095 ns] dropped_saturation: reading DROPPED four times while 400 more one-beat frames arrive
[574275 ns] ERROR: DROPPED while bad frames arrive: read 0x0000000c from 0x010, expected 0x0000ffff (mask 0xffffffff)
BENCH FAIL: 10 errors in test dropped_saturation

(b) Release 1.1 final netlist with the patched bench and model

The netlist is /var/cache/zabrze/closing15/src/build/flow/final/zabrze_scd.v of
a finished 53dcc4b build, byte-equal to the layout/final.v that signoff's gate
simulation flattened there into gatesim/final/flat.sv. The command is that of
gatesim/final/build.log.cmd with the patched model and testbench in place of
the frozen ones and another object folder. The runs are those of
run.test=*.seed1.log.cmd and run.test=*.ones.log.cmd.

cd /var/cache/zabrze/closing15/src && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir /var/cache/zabrze/tb_eco/obj_gate --cc --main --exe --prefix Vbench --top-module zabrze_scd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I/var/cache/zabrze/closing15/src/model -I/var/cache/zabrze/closing15/src/tb -I/var/cache/zabrze/closing15/src/rtl -I/var/cache/zabrze/closing15/src /var/cache/zabrze/closing15/src/build/signoff/zabrze_scd/gatesim/final/flat.sv /var/cache/zabrze/closing15/src/build/signoff/zabrze_scd/gatesim/final/models.sv /var/cache/zabrze/closing15/src/rtl/scd_sync.sv /var/cache/zabrze/closing15/src/rtl/scd_reset_sync.sv /var/cache/zabrze/closing15/src/rtl/scd_clock_gate.sv /var/cache/zabrze/closing15/src/rtl/scd_sram_sp64x64.sv /var/cache/zabrze/closing15/src/rtl/scd_sram_tp512x32.sv /var/cache/zabrze/closing15/src/rtl/scd_compound_add.sv /var/cache/zabrze/closing15/src/rtl/scd_ingest.sv /var/cache/zabrze/closing15/src/rtl/scd_block_buffer.sv /var/cache/zabrze/closing15/src/rtl/scd_pair_sequencer.sv /var/cache/zabrze/closing15/src/rtl/scd_operand_steer.sv /var/cache/zabrze/closing15/src/rtl/scd_lane_multiply.sv /var/cache/zabrze/closing15/src/rtl/scd_lane.sv /var/cache/zabrze/closing15/src/rtl/scd_frame_twiddle.sv /var/cache/zabrze/closing15/src/rtl/scd_frame_dft.sv /var/cache/zabrze/closing15/src/rtl/scd_power_round.sv /var/cache/zabrze/closing15/src/rtl/scd_power.sv /var/cache/zabrze/closing15/src/rtl/scd_p16_add_ordered.sv /var/cache/zabrze/closing15/src/rtl/scd_p16_add.sv /var/cache/zabrze/closing15/src/rtl/scd_plane_accum.sv /var/cache/zabrze/closing15/src/rtl/scd_profile_order.sv /var/cache/zabrze/closing15/src/rtl/scd_profile_add.sv /var/cache/zabrze/closing15/src/rtl/scd_profile.sv /var/cache/zabrze/closing15/src/rtl/scd_ahb_slave.sv /var/cache/zabrze/closing15/src/rtl/zabrze_scd.sv /work/main/build/eco1/src/model/scd_model_pkg.sv /work/main/build/eco1/src/tb/zabrze_scd_tb.sv /var/cache/zabrze/closing15/src/build/signoff/zabrze_scd/design/probe.sv

cd /var/cache/zabrze/tb_eco && make -s -C obj_gate -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
cd /var/cache/zabrze/closing15/src && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/zabrze/tb_eco/obj_gate/bench +verilator+seed+1 +test=dropped_saturation +period_ns=8.695 +verilator+rand+reset+2 +verilator+seed+1
cd /var/cache/zabrze/closing15/src && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/zabrze/tb_eco/obj_gate/bench +verilator+seed+1 +test=dropped_saturation +period_ns=8.695 +verilator+rand+reset+1

Build 2 min 10 s. Each run takes 5.5 s (1.85 ms simulated). The start from
random values (seed 1) and the start from all ones fail in the same way:

[3162 ns] dropped_saturation: block 1 sent, now 65,534 one-beat frames
[573395 ns] dropped_saturation: one short of the maximum: BLOCKS reads 1, DROPPED reads 0xfffe, model 0xfffe
[573755 ns] dropped_saturation: at the maximum: BLOCKS reads 1, DROPPED reads 0xffff, model 0xffff
[574095 ns] ERROR: one drop past the maximum DROPPED: read 0x00000000 from 0x010, expected 0x0000ffff (mask 0xffffffff)
[574095 ns] dropped_saturation: one drop past the maximum: BLOCKS reads 1, DROPPED reads 0x0000, model 0xffff
[574095 ns] dropped_saturation: reading DROPPED four times while 400 more one-beat frames arrive
[574275 ns] ERROR: DROPPED while bad frames arrive: read 0x0000000c from 0x010, expected 0x0000ffff (mask 0xffffffff)
BENCH FAIL: 10 errors in test dropped_saturation
BENCH FAIL: 10 errors in test dropped_saturation

With the patched RTL, "make eco-bench" passes all eleven runs, and
dropped_saturation ends with BENCH PASS in 1.0 s. A netlist of the patched
design was not simulated here.


Reset handshake run seen to fail on release 1.2

The run reset_handshake of the ECO 2 testbench (eco/tb2.patch) fails on the
sources of release 1.2, commit 9486b87. Those are the frozen sources with ECO
1's patches, as "make eco-src" writes them to build/eco1/src. rtl/, tb/,
model/, design.json and ECO 1's four patches in this checkout equal that
commit, and release 1.2 has the frozen rtl/scd_ahb_slave.sv.

build/rel12/src is a copy of build/eco1/src with eco/tb2.patch applied at fuzz
0. Its design.json is that of build/eco1/src with the testbench path moved to
build/rel12/src/tb/zabrze_scd_tb.sv and "+test=reset_handshake" as the only
plusargs entry. build/rel12/zabrze_scd_rel12.toml holds the include line of
signoff/zabrze_scd_eco1.toml and design = "build/rel12/src/design.json".

cd /var/cache/zabrze/tb_work && signoff run build/rel12/zabrze_scd_rel12.toml --only design,bench -j 4 --out build/signoff/rel12_tb2

That check built and ran the bench with these commands (build.log.cmd,
compile.log.cmd and run.test=reset_handshake.log.cmd beside its logs):

cd /var/cache/zabrze/tb_work && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir /var/cache/zabrze/tb_work/build/signoff/rel12_tb2/bench/obj --cc --main --exe --prefix Vbench --top-module zabrze_scd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I/var/cache/zabrze/tb_work/build/eco1/src/model -I/var/cache/zabrze/tb_work/build/rel12/src/tb -I/var/cache/zabrze/tb_work/rtl -I/var/cache/zabrze/tb_work/build/eco1/src/rtl -I/var/cache/zabrze/tb_work /var/cache/zabrze/tb_work/build/signoff/rel12_tb2/bench/models.sv /var/cache/zabrze/tb_work/rtl/scd_sync.sv /var/cache/zabrze/tb_work/rtl/scd_reset_sync.sv /var/cache/zabrze/tb_work/rtl/scd_clock_gate.sv /var/cache/zabrze/tb_work/rtl/scd_sram_sp64x64.sv /var/cache/zabrze/tb_work/rtl/scd_sram_tp512x32.sv /var/cache/zabrze/tb_work/rtl/scd_compound_add.sv /var/cache/zabrze/tb_work/build/eco1/src/rtl/scd_ingest.sv /var/cache/zabrze/tb_work/rtl/scd_block_buffer.sv /var/cache/zabrze/tb_work/rtl/scd_pair_sequencer.sv /var/cache/zabrze/tb_work/rtl/scd_operand_steer.sv /var/cache/zabrze/tb_work/rtl/scd_lane_multiply.sv /var/cache/zabrze/tb_work/rtl/scd_lane.sv /var/cache/zabrze/tb_work/rtl/scd_frame_twiddle.sv /var/cache/zabrze/tb_work/rtl/scd_frame_dft.sv /var/cache/zabrze/tb_work/rtl/scd_power_round.sv /var/cache/zabrze/tb_work/rtl/scd_power.sv /var/cache/zabrze/tb_work/rtl/scd_p16_add_ordered.sv /var/cache/zabrze/tb_work/rtl/scd_p16_add.sv /var/cache/zabrze/tb_work/rtl/scd_plane_accum.sv /var/cache/zabrze/tb_work/rtl/scd_profile_order.sv /var/cache/zabrze/tb_work/rtl/scd_profile_add.sv /var/cache/zabrze/tb_work/rtl/scd_profile.sv /var/cache/zabrze/tb_work/rtl/scd_ahb_slave.sv /var/cache/zabrze/tb_work/rtl/zabrze_scd.sv /var/cache/zabrze/tb_work/build/eco1/src/model/scd_model_pkg.sv /var/cache/zabrze/tb_work/build/rel12/src/tb/zabrze_scd_tb.sv /var/cache/zabrze/tb_work/build/signoff/rel12_tb2/design/probe.sv

cd /var/cache/zabrze/tb_work/build/signoff/rel12_tb2/bench && make -s -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
cd /var/cache/zabrze/tb_work && prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/zabrze/tb_work/build/signoff/rel12_tb2/bench/obj/bench +verilator+seed+1 +test=reset_handshake +period_ns=8.695

The bench check took 40 s with the build, and the run 1.5 s (1.64 ms
simulated). The run reaches its limit of 20 errors in the START pass. A read
issued in the first cycle after a 1 ns or 4 ns hresetn pulse, released after
cycle 5 of a held read of PLANE0 word 104, completes OKAY with that word's
data at six of the eight core clock phases. A START in the same place either
sets DONE at once, with no block streamed, or never sets DONE while its
frames stream:

[235095 ns] reset_handshake: plane read takes 8 to 8 wait states, releases swept over cycles 0 to 9
[242375 ns] ERROR: 1 ns hresetn pulse released after cycle 5 at phase 0/8, first read: read of 0x1cb0 gives 0xcb05c62f, expected 0xcd97bfcd, which is PLANE0 word 104
[353095 ns] ERROR: 4 ns hresetn pulse released after cycle 5 at phase 3/8, first read: read of 0x1cb0 gives 0xcb05c62f, expected 0xcd97bfcd, which is PLANE0 word 104
[551755 ns] ERROR: START after a 1 ns hresetn pulse released after cycle 5 at phase 0/8: STATUS 0x2 after START, BUSY alone expected
[552335 ns] ERROR: START after a 1 ns hresetn pulse released after cycle 5 at phase 0/8: STATUS 0x2 before any frame, BUSY alone expected
[552627 ns] ERROR: stimulus holds 0 blocks, 1 needed
[1038995 ns] ERROR: no DONE within 5200 core cycles (STATUS 0x1)
[1039955 ns] ERROR: START after a 1 ns hresetn pulse released after cycle 5 at phase 2/8: STATUS after clearing DONE: read 0x00000001 from 0x008, expected 0x00000000 (mask 0x00000007)
BENCH FAIL: 20 errors in test reset_handshake

The part at a core clock of 80 ns comes after the limit. A scratch copy of
the patched testbench, changed only to stop at 1,000 errors instead of 20,
was built and run in the same way against the same release 1.2 sources. It
ends with 32 errors. After a one-cycle hresetn pulse in block 2 of eight,
the engine goes on with the old integration:

[2444835 ns] reset_handshake: hresetn pulsed for one hclk cycle after 1 blocks
[2564815 ns] ERROR: reset_handshake: plane reads still answer ERROR 1,500 core cycles after the fabric reset
[2578155 ns] ERROR: reset_handshake: BLOCKS moves from 3 to 4 after the drain
[2578155 ns] ERROR: reset_handshake: s_axis_tready low for 82 idle cycles after the drain
[2902655 ns] ERROR: START after the fabric reset at 80 ns: 1118 of 1118 words differ from the model
BENCH FAIL: 32 errors in test reset_handshake

With the ECO 2 RTL, "make eco2-bench" passes all twelve runs, and
reset_handshake ends with BENCH PASS in 1.7 s (2.86 ms simulated). The
gate-level check of the ECO 2 configuration also passed it on the synthesized
and final netlists of release 1.3, from four initial states each.
