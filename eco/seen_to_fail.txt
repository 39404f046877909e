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
