RTL freeze
==========

The RTL was frozen at commit 188ddf3, the last change to ``rtl/`` (a STOP while the core is in
reset ends with ERROR). ``make synth`` was run on it, and then the floorplan stage alone
(``make floorplan PNR_BUILD=build/freeze_flow PNR_NETLIST=build/flow/synth/zabrze_scd.v``), which
sizes the L from the synthesized area at 52%.

Synthesis, standard cells without ABC buffers (``zabrze_scd_cells.txt``)::

    all             50279      1215417.7
    registers        5284       258856.8
    logic           44936       402390.4
    macros              7       553745.9

The floorplan stage's own lines::

    floorplan: cells 738370 um2, macros 553746 um2
    floorplan: die 1815.84 x 1648.08 um, notch 726.24 x 657.72 um, core L 2485510 um2, utilization 52.0%
    floorplan: corridor 134.88 um wide, x 949.92 to 1084.80, y 986.58 to 1644.30

The cell area counted by the floorplan (738,370 um²) includes the scan flops that replace the
plain ones before sizing. The outline that 52% starting utilization gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 1,815.84 x 1,648.08 um
   * - bounding box area
     - 2,992,650 um²
   * - notch (north-east)
     - 726.24 x 657.72 um (40.0% of the width, 39.9% of the height, snapped to rows)
   * - area of the L
     - 2,514,987 um²
   * - core area of the L
     - 2,485,510 um²

Against the first synthesis (commit 6079ff7, 50,325 cells, 668,888 um²) the frozen RTL has 46 fewer
cells. Coverage at the freeze: 98.3% of lines and 97.6% of branches (``signoff run --only
coverage``). Not run at the freeze: gate simulation and the rtl check on a routed netlist, which
need the routed database of this RTL.
