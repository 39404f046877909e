First whole sign-off run
========================

``signoff run signoff/zabrze_scd.toml --record -j 14`` was run on the final database of the frozen
RTL (record "Routed database of the frozen RTL"), both modes and the slow, typical and fast corners,
at commit 6c1346c with the run's files in ``build/flow/final``. The verdict is not a pass. Every
check that failed stands in ``signoff/pending`` with its figure.

Checks
------

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
       macros, grid, routing, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions
   * - fail
     - slack, electrical, clocks, ir, rtl
   * - not applicable
     - rebuilt (no committed view is compared), frozen (nothing is frozen by a configuration)
   * - pass, with a note
     - drc (3 of 3 items, 2,057 s; the SRAMs are black boxes and density was not checked)

The tool's own lines for the misses::

    fail setup/func/slow_1p08V_125C: -1.2649 ns (at least 0), u_power/g_output[1].square_sum_q[1]$_DFF_P_/Q
         to u_power/p16[26]$_SDFF_PP0_/D; 57 of 16308 endpoints miss, by 14.09 ns in all
    fail hold/func/fast_1p32V_m40C: -0.06715 ns (at least 0), u_power/p16[52]$_SDFF_PP0_/Q
         to u_plane/u_plane1/u_macro/B_DIN[20]; 23 of 16197 endpoints miss, by 0.7851 ns in all
    fail hold/shift/slow_1p08V_125C: -0.9665 ns (at least 0), u_ahb/fabric_alive$_DFF_PN0_/Q
         to u_ahb/u_sync_fabric_alive/stage1$_DFF_PN0_/D; 16 of 11021 endpoints miss, by 11.87 ns in all
    fail slew/func/slow_1p08V_125C: 76 pins over; worst u_power/p16[18]$_SDFF_PP0_/D 3.466 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 63 pins over; worst u_block_buffer/even_column[67]$_DFF_P_/Q
         441.3 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.70156 ns (at most 0.5), u_block_buffer/even_column[95]$_DFF_P_/CLK
         at 2.634, mean 1.932; 23 of 5182 port registers over
    fail slew/func/typ_1p20V_25C: 401.62 ps (at most 150), u_plane/rdata_0_q[11]$_DFF_P_/CLK; 3 of 5285 pins over
    fail drop/VSS: 4.0794 % (at most 3), 49 mV at u_ingest/staging[10][1]$_DFF_P_ (14.343, 691.437)
    fail drop/VDD: 4.0306 % (at most 3), 48.4 mV at u_ingest/staging[9][6]$_DFF_P__12837 (16.452, 695.636)
    fail registers: 193 of 5285 registers' next states differ from the RTL: u_ahb.ack, u_ahb.core_kind[0], ...

Diagnosis
---------

Setup, slew and capacitance have one cause. The route stage repairs timing on global-route
parasitics only, and nothing repairs the extracted routed database. Size-1 cells in ``u_power`` drive
long nets to the ``p16`` registers, and the block buffer's column registers drive the 64-bit buses
to four macros and the steering strip with no buffer. The next step is the scripted ECO stage on the
routed database (repair_design, then setup and hold at both corners, incremental route, antenna
round).

Hold in shift fails only on paths from ``hclk`` to ``clk`` into synchronizer first stages and the
core's capture of the held request. The functional constraints cut hold across the two clocks, and
the flow loads no shift constraints, so these paths are never repaired. In shift the two clocks come
from one source, and the chains cross between them only behind the lockup latch.

The port-register skew and the clock-pin slew come from the macro clock branches of the tree: the
block buffer column registers sit at 2.63 ns against a mean of 1.93 ns, and three plane read
registers hang on a long macro branch.

The IR drop peaks at the west edge beside the ingest staging registers, 14 to 16 um from the edge,
outside the first TopMetal1 straps. The grid needs a strap or a tighter pitch there.

The rtl check finds 193 registers of ``u_ahb`` whose next state differs, and two state bits that
exist only in the netlist (``core_state[3]``, ``core_state[4]``). Gate-level simulation of all
nine bench runs passes on the same final netlist from three random starts and from all ones, and equiv
against the synthesized netlist passes, so the difference lies between the RTL as the check reads it
and synthesis. Its cause was not found in this run.

Profile loop
------------

The loop gets no exception. ``make profile-loop`` on the final database with the sign-off SPEF of
each corner::

    slow_1p08V_125C.spef: profile_loop setup_slow_ns 0.810
    fast_1p32V_m40C.spef: profile_loop hold_fast_ns 0.342

Figures
-------

The run took 34 min 31 s with 14 cores. Its figures, written to ``runs/signoff.csv`` by
``--record``::

    bench_block_cycles=532.2 synth_cells=52356 die_area_um2=2.9926e+06 core_area_um2=2.9632e+06
    cell_area_um2=8.8359e+05 wire_length_um=2.7484e+06 power_mw=112.56 period_ns=8.695
    setup_slack_ns=-1.2649 hold_slack_ns=-0.9665 timed_endpoints=28480 exceptions=11

The verdict line was ``SIGNOFF FAIL zabrze_scd (not signed off): 24 passed; failed: rtl, ir, slack,
clocks, electrical``. The pending rows for these five checks were written after the run had started,
so the run did not read them. They name exactly the checks that failed.

The project's own checks were run afterwards on the same final database
(``make own-checks DB=build/flow/final/zabrze_scd.odb``)::

    four_state: PASS no unknown control output after reset, 104 profile and 12 plane words known
    scan_flush: PASS 8 chains (660/661/660/661/660/661/660/661 flops)
    profile_loop: PASS setup 1.031 ns at slow, hold 0.349 ns at fast
    own-checks: PASS four-state scan-flush profile-loop

The profile-loop figures there use the flow's own nominal SPEF; the sign-off SPEF figures are given
above. Not run here: ``make views``, the utilization and pin-side check on the final database (it ran
on the placed one), and a second sign-off run that reads the pending rows.
