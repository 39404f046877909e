Floorplan check on a wrong input
================================

``scripts/check_floorplan.py`` was run once on a DEF that is known to be wrong, to show that it
fails. The DEF was the placed design of the open-channel run (see the placement record), written
by ``flow/place.tcl``, with the ``irq`` pin moved from the south edge to the north edge and
nothing else changed::

    openroad -python -no_init -exit scripts/check_floorplan.py zabrze_scd_irq_north.def

The check ended with exit code 1 and these lines::

    FAIL pin sides: irq on the north edge on Metal2
    FAIL routing layers: Metal2 to unset, 0 supply shapes on TopMetal2
    14 passed, 2 failed

The pin was caught. The routing layer line fails on every DEF, because a DEF does not carry the
layer range that ``set_routing_layers`` stores in the database, so CI runs the check on the
database. The same placed database, unchanged, passed all 16 checks.
