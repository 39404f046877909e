State encoding kept through synthesis
=====================================

The first whole sign-off run on the frozen RTL failed the ``rtl`` check. The gate-level
runs of all nine bench runs passed on the same netlist, so the netlist worked but could
not be matched to the RTL register by register:

.. code-block:: text

   fail registers: 193 of 5285 registers' next states differ from the RTL: u_ahb.ack,
        u_ahb.core_kind[0], u_ahb.core_kind[1], u_ahb.core_kind[2], u_ahb.core_state[0] and 188 more
   note: 4 registers of the final netlist have no partner: u_ahb.check_count[0],
         u_ahb.check_count[1], u_ahb.core_state[3], u_ahb.core_state[4]

The list of unproved points held 57 registers of the core side of the AHB slave that
differed (``core_state``, ``core_kind``, ``ack``, ``engine_length``, ``response_data`` and
the read and start strobes) and 136 registers of the frame transform that had no match.

Cause
-----

Yosys extracted the two state machines of the AHB slave and recoded them to one-hot.
The ORFS synthesis log prints only the pass headers, so the coarse synthesis script was
run again on the canonicalized RTLIL with full logging:

.. code-block:: text

   Found FSM state register scd_ahb_slave$zabrze_scd.u_ahb.core_state.
   Found FSM state register scd_ahb_slave$zabrze_scd.u_ahb.phase.
   Not marking scd_pair_sequencer$zabrze_scd.u_sequencer.state as FSM state register:
       Users of register don't seem to benefit from recoding.
   Recoding FSM `$fsm$\core_state$3795' from module `\scd_ahb_slave$zabrze_scd.u_ahb' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
   Recoding FSM `$fsm$\phase$3803' from module `\scd_ahb_slave$zabrze_scd.u_ahb' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

Five of the six one-hot bits of ``core_state`` and all six of ``phase`` stayed in the
netlist, in place of three declared bits each. No other state register in the design was
recoded.

Fix
---

``flow/synth_keep_states.tcl`` sets ``fsm_encoding = "none"`` on both state registers of
``scd_ahb_slave`` right after the RTL is read (``SYNTH_CANONICALIZE_TCL``), which Yosys
honours by leaving them out of FSM extraction. The RTL is unchanged. A synthesis setting
such as ``-nofsm`` can't do this in the hierarchical flow, because ORFS runs its first
``synth -run :fine`` without ``SYNTH_ARGS``, so ``-nofsm`` reaches only the second call,
after the recoding. Flat synthesis would pass it on but renames the instances that the
placement script finds by hierarchy. The same attribute written into the RTL gave the
same netlist, cell for cell.

The synthesis targets now take the ORFS work folder from the absolute path of ``BUILD``,
so that a build folder outside the checkout can be used.

Results
-------

A synthesis of the committed RTL in a separate folder reproduces the frozen database
exactly (same database checksum), so the differences below come from the attribute. The
``rtl`` check on the new netlist was run with the synthesized database in place of the
layout. The new netlist in the table came from the RTL attribute; the synthesis setting
that replaced it gives the same counts (50,291 cells without ABC buffers, 5,279 registers).

================================  ==================================  ==================================
Figure                            Frozen netlist                      New netlist
================================  ==================================  ==================================
``rtl`` registers                 193 of 5285 differ (layout),        5196 of 5305 proved, 109 on 64
                                  186 of 5285 (synthesized database)  random runs of 20,000 cycles
``rtl`` random runs               not reached                         0 differences
``rtl`` check                     fail                                all 7 items pass
State bits (core, fabric)         5, 6                                3, 3
Registers                         5,284                               5,279
Cells without ABC buffers         50,279                              50,291
Standard-cell area                661,672 um2                         661,512 um2
``u_ahb`` cells and area          871, 14,455.3 um2                   869, 14,264.8 um2
``u_dft`` cells and area          23,755, 264,632.1 um2               23,769, 264,662.9 um2
Synthesis timing, slow corner     0 failing endpoints                 0 failing endpoints
``gatesim``                       18 of 18                            18 of 18
================================  ==================================  ==================================

The transform registers that had no match in the frozen run are proved in the new one,
without any change to ``scd_frame_dft``. The 109 points left to random runs are the Booth
lane products, two twiddle arguments and the power square sums. The RTL of ``u_dft`` is
unchanged, and its mapping differs by 14 cells between the two runs.

Not covered
-----------

The layout was not rebuilt, so the whole run still compares the old routed database and
fails ``rtl`` until placement and routing are redone from the new netlist. The ``rtl``
check here saw no scan chains. ``equiv`` compared the new netlist only with its own
synthesis database. ``design``, ``bench`` and the four-state simulation pass on the
RTL with the attribute. Mutants and coverage were not run on that netlist. With every item passing, the check now
fails only on the open ``zabrze_scd:rtl`` row, which it asks to be removed.
