First synthesis
===============

The first synthesis of the complete RTL was run with ``make synth`` (LANES = 8) and
``make synth-lanes4``. It uses OpenROAD-flow-scripts up to its synthesis stage, with the slang
front end, the ABC area script at the 8.695 ns core period and the unit hierarchy kept.
``flow/synth_report.tcl`` then counts the cells before and after ``remove_buffers``, so the figures
below are without the buffers that ABC inserts. The RTL was the working tree on top of commit
6079ff7 with the unit edits that followed it, so the run table gives the commit as 6079ff7-dirty.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - standard cells
     - area (um2)
     - registers
     - cells with ABC buffers
     - worst slack, slow corner (ns)
   * - 8
     - 50,325
     - 668,888
     - 5,195
     - 52,491
     - +1.330
   * - 4
     - 43,634
     - 601,780
     - 5,143
     - 45,715
     - +1.277

Areas leave out the seven macros (553,746 um2). Slack is from OpenSTA with ideal clocks, no wire
load and plain flip-flops, so it says only that no unit is mapped too deep. The worst endpoints are
the reset recovery pins behind ``u_reset_sync`` and the plane read registers behind the 512x32 macro
output (+1.346 ns with LANES = 8).

The LANES = 8 run printed these lines::

    52498 1.25E+06 zabrze_scd
    Chip area for top module '\zabrze_scd': 1252420.877800
      of which used for sequential elements: 254496.816000 (20.32%)
    [INFO RSZ-0026] Removed 2166 buffers.

Size against the plan
---------------------

The plan counts on about 32,000 cells and 0.65 mm2 of standard cells. The cell count is 57% over
that, while the area is only 3% over, because most of the extra cells are small gates in the
arithmetic. The specification's limit of 64,000 cells holds. Two units make up most of the
difference.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_dft`` (transform and eight lanes)
     - 23,642
     - 273,309
   * - ``u_power``
     - 8,493
     - 93,389
   * - ``u_profile``
     - 5,549
     - 67,400
   * - ``u_plane``
     - 3,869
     - 37,281
   * - ``u_steer``
     - 3,426
     - 51,841
   * - ``u_ingest``
     - 1,884
     - 82,760
   * - ``u_block_buffer``
     - 1,711
     - 36,553
   * - ``u_ahb``
     - 969
     - 15,785
   * - ``u_sequencer``
     - 769
     - 10,331

Four lanes save 6,691 cells and 67,000 um2. They halve the sample rate and cannot hold a block
every 600 cycles, so LANES = 8 stays the design and the four-lane netlist is kept only as a
size reference.

Hierarchy
---------

A flat run of the same RTL was tried against the hierarchical one. Flattened, the netlist came
out with 42,425 ABC buffers, against 2,166 with the hierarchy kept.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells with ABC buffers
     - standard cells
     - area (um2)
     - worst slack (ns)
     - failing endpoints
   * - flat
     - 88,061
     - 45,636
     - 643,034
     - -5.126
     - 664
   * - hierarchical
     - 52,491
     - 50,325
     - 668,888
     - +1.330
     - 0

The flat netlist is 9% smaller once its buffers are removed, but its mapped timing is far worse
(-2.110 ns on the plane write data, besides the reset tree), and its gates lose the unit prefix
that the floorplan and the run reports rely on. ``SYNTH_HIERARCHICAL`` therefore stays at 1. The
flat netlist was not placed, so its slack after repair is not known.

Not checked
-----------

Scan flops, wires and the clock tree are not in these figures. The profile unit placed alone
lost at least 2.8 ns between synthesis and placement before timing repair (see its run record),
so slack under about 2.5 ns here is at risk. Yosys warns during ``proc`` that a 16-bit wire of the
``u_ingest`` staging shift has no driver. The mapped netlist holds all 1,536 staging flops, and the
sign-off structure check finds no undriven net, so the warning is taken as harmless.

``signoff run --early`` on this netlist passed lock, sdc, constrained and exceptions in both
modes. The crossing check, run against the synthesized database, passed with the entries in
``signoff/zabrze_scd.toml``. The structure check there flags the scan ports, which are unconnected
until the chains are stitched, and ``htrans[0]``, which is listed under ``[[allow]]``.
