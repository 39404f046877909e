Four-state reset simulation
===========================

The RTL was simulated in Icarus with four-state values to show that no control output and no
read data is unknown once reset has acted. Two copies of the RTL, each with one reset removed,
were run to show that the check fails on them.

How the check works
-------------------

You run it with ``make four-state``, or ``make four-state RTL=<folder>`` for another copy of the
RTL. ``scripts/four_state.sh`` takes the design files in the order of ``design.json`` from that
folder and compiles them with ``tb/four_state_tb.sv``, the kit SRAM models and the kit model of
``sg13g2_slgcp_1``. Only that cell is cut out of the kit cell file, because Icarus stops on
timing paths of other cells. Icarus does not run concurrent assertions, so they are left to the
Verilator bench.

The testbench starts with every register unknown. It asserts ``rst_n`` and ``hresetn`` together
with both clocks running, and from the second edge of each clock in reset it samples
``s_axis_tready`` on every ``clk`` cycle and ``hreadyout``, ``hresp`` and ``irq`` on every
``hclk`` cycle. Nothing before that point is judged. After ``rst_n`` and then ``hresetn`` are
released, it waits for STATUS.CORE_RESET to clear and runs one integration of one block on a
simple stream of good frames. It then reads BLOCKS, DROPPED, all 104 profile words and plane
words 0, 1, 31, 32, 275 and 506 of both banks. Any unknown bit in the read data, an ERROR
response or a missing DONE fails the run.

Result on the RTL
-----------------

The run on ``rtl/`` of 09:58 passed in 3 s::

    [7615.0 ns] four_state_tb: DONE after 827 beats, irq 1
    [28755.0 ns] four_state_tb: 104 profile words read
    four_state_tb: 0 unknown control samples, 0 unknown read words, 0 errors
    four_state: PASS no unknown control output after reset, 104 profile and 12 plane words known

Runs with a reset removed
-------------------------

Each copy was made under ``build/checks/broken/`` by deleting one line of a reset branch.

In ``rtl_no_aborted_reset`` the line ``aborted_reg <= 1'b0;`` was deleted from the fabric reset
of ``scd_ahb_slave``, so that the ABORTED status bit starts unknown. ``irq`` is driven low while
``hresetn`` is asserted, so the fault shows on the first ``hclk`` edge after the release, and
every STATUS read carries it::

    [215.0 ns] four_state_tb: both resets released
    [244.0 ns] four_state_tb: ERROR hreadyout 1, hresp 0, irq x
    [255.0 ns] four_state_tb: ERROR read of 0x0008 returned 0000000X
    four_state: FAIL 369 unknown control samples, 182 unknown read words, 552 errors

In ``rtl_no_ready_reset`` the line ``ready <= 1'b0;`` was deleted from the core reset of
``scd_ingest``. ``s_axis_tready`` is then unknown for the whole core reset, and becomes known
once the reset ends::

    [35.0 ns] four_state_tb: ERROR s_axis_tready is x
    four_state: FAIL 17 unknown control samples, 0 unknown read words, 17 errors

The first run of this copy also reported ``hreadyout``, ``hresp`` and ``irq`` as unknown on seven
``hclk`` samples while printing them as 1, 0 and 0. Icarus 13 returned 1 from ``$isunknown`` on
that fully known concatenation. The testbench now tests for an unknown bit with a reduction XOR
compared against ``1'bx``, and the false reports are gone. Both broken runs exit with status 1.

=========================  ======================  ==================  ========  ====
RTL                        Unknown control cycles  Unknown read words  Run time  Exit
=========================  ======================  ==================  ========  ====
``rtl/``                   0                       0                   3 s       0
ABORTED reset removed      369                     182                 3 s       1
``ready`` reset removed    17                      0                   3 s       1
=========================  ======================  ==================  ========  ====

What this does not check
------------------------

Only the reset of both domains together is simulated. A reset of one domain alone, in
mid-traffic, is covered by the top-level testbench in two-state simulation and not here. The
values read are not compared with the reference model, and the netlist is not simulated in four
states.
