Scan shift simulation of the placed design
==========================================

The eight scan chains of the placed database were flushed in simulation, and two copies of its
netlist with a planted fault were run to show that the check fails on them. The database was
``build/flow/place/zabrze_scd.odb`` of 10:09, placed from the netlist of 09:57, with 5,284 scan
flops and the lockup latch ``scan_lockup_0``.

How the check works
-------------------

You run it with ``make scan-flush DB=<database or netlist>``. ``scripts/scan_flush.tcl`` reads
the database in OpenROAD, writes its netlist and traces each chain from ``scan_in[i]`` through
buffers, inverters and the lockup latch to the next ``SCD`` pin, until it reaches a ``scan_out``
port. The trace gives the length and polarity of each chain, and it fails a chain that ends on
another port, forks, stops or meets a flop twice. It also fails when any flip-flop is left off
every chain.

The netlist is then compiled with Verilator against cell models that Yosys writes from the
typical Liberty, the kit SRAM models and a model of ``sg13g2_slgcp_1``, which Liberty describes
only as a clock gate. ``tb/scan_flush_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and both
resets inactive, and drives ``clk`` and ``hclk`` from one 40 ns source. Each chain gets 2,047
bits of its own: 64 alternating bits, a walking one, a walking zero and a 16-bit LFSR run, with
a phase, offset and seed that differ between chains. Every ``scan_out`` must repeat its own
``scan_in`` after exactly the traced length. When a chain fails, the testbench searches for the
input and the delay that its output does follow.

Result on the placed database
-----------------------------

The check passed in 49 s, of which about 45 s is the Verilator build::

    scan_flush: chain 0 traced, 660 flops and 1 lockup latch, not inverting
    scan_flush_tb: chain 0 length 660 PASS, 2047 bits compared
    scan_flush_tb: 8 passed, 0 failed
    scan_flush: PASS 8 chains (660/661/660/661/660/661/660/661 flops)

=====  =====  ==============  ======
Chain  Flops  Lockup latches  Result
=====  =====  ==============  ======
0      660    1               PASS
1      661    0               PASS
2      660    0               PASS
3      661    0               PASS
4      660    0               PASS
5      661    0               PASS
6      660    0               PASS
7      661    0               PASS
=====  =====  ==============  ======

Runs on broken netlists
-----------------------

Two faults were planted in copies of ``build/checks/scan_flush/zabrze_scd.v`` under
``build/checks/broken/``, each by a short Python edit of one or two pin connections.

In the first copy the ``SCD`` nets of flop 200 of chain 2 (``u_power/g_output[3].square_sum_q[4]``)
and flop 400 of chain 5 (``u_dft/em1_i_q[2]``) were swapped::

    scripts/scan_flush.sh build/checks/broken/zabrze_scd_swapped.v build/checks/scan_flush_swapped

The trace and the simulation both failed, and the simulation found the crossing on its own::

    scan_flush: chain 2 traced, 461 flops and 0 lockup latches, not inverting, ends at scan_out[5]
    scan_flush_tb: chain 2 length 461 FAIL, 878 of 2644 bits differ, first at bit 1
    scan_flush_tb: chain 2: scan_out[2] follows scan_in[5] after 860 shifts
    scan_flush_tb: chain 5: scan_out[5] follows scan_in[2] after 461 shifts
    scan_flush: FAIL trace broken on chain 2, 5, shift mismatch on chain 2, 5, 6 of 8 chains pass in simulation

In the second copy the ``SCE`` pin of flop 300 of chain 3
(``u_power/g_output[1].exponent_square[0]``, on the gated engine clock) was tied to ``1'b0``. The
trace cannot see this fault and passed every chain, but the simulation failed::

    scan_flush_tb: chain 3 length 661 FAIL, 844 of 2047 bits differ, first at bit 0
    scan_flush_tb: chain 3: scan_out[3] follows no scan_in at any delay
    scan_flush: FAIL shift mismatch on chain 3, 7 of 8 chains pass in simulation

The flop loads its functional input instead of the chain, so everything behind it in chain 3 is
lost. Both broken runs exited with status 1.

=========================  ==========  ==============  ========  ====
Netlist                    Trace       Chains passing  Run time  Exit
=========================  ==========  ==============  ========  ====
Placed database            8 of 8 ok   8 of 8          49 s      0
SCD swapped, chains 2, 5   6 of 8 ok   6 of 8          57 s      1
SCE tied low, chain 3      8 of 8 ok   7 of 8          54 s      1
=========================  ==========  ==============  ========  ====

What this does not check
------------------------

The simulation has no delays and two states, so it shows the connectivity and the cell
functions of shift, not shift timing. Hold on the chains and the lockup latch between ``hclk``
and ``clk`` are timed in the shift mode of sign-off. Capture cycles and the SRAM BIST ports are
not exercised. The final database did not exist yet, so only the placed one was flushed.
