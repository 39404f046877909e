Release 1.0 candidate
=====================

The candidate for release 1.0 is the final database of the fourth sign-off run (record "Fourth
sign-off run"), ``make signoff`` at commit 26b4a3e in a build continued from the third whole run,
with its views built by ``make views`` from the same database (record "Hand-off views"). The
release bars were run on that build, with the figures of ``runs/signoff.csv`` as committed in
e721b0b::

    signoff run signoff/zabrze_scd.toml --release -j 8 --out build/signoff/release

    PASS  electrical   19 of 19 items passed, 118 s
    PASS  slack        42 of 42 items passed, 120 s
    PASS  drc          3 of 3 items passed, 536 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zabrze_scd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 9 min 15 s. ``lock`` has nothing to compare in a copy outside the project folder, and
``signoff run --only lock`` passed in the project folder.

The tag ``v1.0`` is not set yet. It goes on the commit whose ``make signoff`` from a clean checkout
gives the same verdict, because this database reused the stages of an earlier clean run.

Views
-----

=========================================  ===================================================
View                                       Corner or mode
=========================================  ===================================================
``zabrze_scd.gds``, ``zabrze_scd.lef``     layout and abstract
``zabrze_scd.v``, ``zabrze_scd_pg.v``      netlist without and with supply connections
``zabrze_scd_slow.spef``, ``.lib``         slow, 1.08 V, 125 C (SRAM views at the same corner)
``zabrze_scd_fast.spef``, ``.lib``         fast, 1.32 V, -40 C (SRAM views at 1.32 V, -55 C)
``zabrze_scd_<corner>_min.lib``            minimum-delay models of both corners
``zabrze_scd_func.sdc``, ``_shift.sdc``    ``func`` and ``shift`` at the block's ports
=========================================  ===================================================

Not checked
-----------

- No clean checkout of the landed commit has been taken through every stage with the SRAM pin
  ECO stage in place.
- DRC and LVS treat the SRAMs as black boxes. DRC did not check density, and the kit's extra rules
  were not run, as the tool leaves them out above 10,000 cells.
- The ``rtl`` proof compares with ``scan_en`` at 0, and 97 of its 17,947 compare points rest on
  20,000 random cycles instead of a proof.
- No typical-corner view is written. Power is computed at the typical corner only.
