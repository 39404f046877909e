Release 1.0
===========

Release 1.0 is the final database of the fifth sign-off run (record "Fifth sign-off run"), one
``make signoff`` from a clean checkout of commit 27eb703, with its views built by ``make views`` from
the same database (record "Hand-off views", section Views of the fifth sign-off run). The release
is named by its commit: 27eb703 builds it, and so does 5bd1c5e, the commit that landed this record,
since only run records, documents and the README changed between the two.

Release bars
------------

The release bars were run in that run's checkout on its build, with the figures of
``runs/signoff.csv`` that the run itself had written (identical to those committed from the fourth
run)::

    signoff run signoff/zabrze_scd.toml --release -j 8 --out build/signoff/release

    PASS  electrical   19 of 19 items passed, 119 s
    PASS  slack        42 of 42 items passed, 121 s
    PASS  drc          3 of 3 items passed, 556 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zabrze_scd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 9 min 24 s. ``lock`` has nothing to compare in a copy outside the project folder, and
``signoff run signoff/zabrze_scd.toml --only lock`` passed in the project folder (2 of 2 items).

The same bars had passed on the fourth run's database, whose final database is identical (the
candidate recorded at commit ffda323, 29 checks, 9 min 15 s).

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

- DRC and LVS treat the SRAMs as black boxes. DRC did not check density, and the kit's extra rules
  were not run, as the tool leaves them out above 10,000 cells.
- The ``rtl`` proof compares with ``scan_en`` at 0, and 97 of its 17,947 compare points rest on
  20,000 random cycles instead of a proof.
- No typical-corner view is written. Power is computed at the typical corner only.
- The flow was taken to GDS at eight threads only.
- No chip-level run has used the views.
