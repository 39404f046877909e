Hand-off views
==============

``make views`` writes the GDS, LEF, netlist, SPEF, Liberty and SDC views of the block into
``build/views/`` from the final database (``flow/views.mk``). Until a final database existed, the
scripts were developed on the clock tree database ``build/flow/cts/zabrze_scd.odb`` of the run in
the record "Clock tree", with ``DB=`` and parasitics estimated from the placement, because that
database has no wires to extract. The figures below come from that database unless a section says
otherwise.

Timing models and the clock driver
----------------------------------

``write_timing_model`` counts the driving cell of the clock ports into every arc of the model. The
functional constraints set ``sg13g2_buf_8`` on ``clk`` and ``hclk``, so the views flow derives
``build/views/model_func.sdc`` from ``constraints/zabrze_scd_func.sdc`` by dropping every
``set_driving_cell`` line, and stops if one is left. A guard variable in the committed constraints
has been asked for, and the filter goes once it exists. Each corner is written in a session of its
own with only that corner's libraries loaded.

A slow model written from the unfiltered constraints on the clock tree database showed the effect.
Against the filtered one, the ``hrdata[0]`` clock-to-output arc at 1 fF rose from 1.083 to
1.153 ns, the ``s_axis_tdata[0]`` hold check from 1.074 to 1.153 ns, and the minimum clock tree path
of ``clk`` from 1.358 to 1.459 ns. The chip drives the clock pins through its own tree, so these
70 to 100 ps would be counted twice.

A first comparison of the slow model with the full design, both under the same port constraints
and with every budget counted from the clock port, differed by 0.22 ns at ``s_axis_tready`` and
0.14 ns at ``s_axis_tdata[0]``. Timing the design again with and without the 5% derate and the
clock uncertainty showed that the model carries neither. With the derate taken out of the design
side and the uncertainty applied on both, the input checks agreed to the picosecond. The trial's
own lines, setup slack in ns::

    FROM tdata0 max 5.301     design, derate and uncertainty
    FROM tdata0 max 5.442     design, uncertainty
    FROM tdata0 max 5.442     model, uncertainty

The check in ``flow/views_check.tcl`` therefore times both without derate and with the
constraints' uncertainty, and the integration notes tell the chip to apply its own derate to the
model.

The writer also gives the cell area (1,427,723 um2, the cells and macros) without the semicolon that
ends the statement, and it turns ``VDD`` and ``VSS`` into signal inputs. The views flow writes the
area of the L (2,514,987 um2) and turns both supplies into ``pg_pin`` groups with a voltage map.

Port timing of the model against the netlist, slack in ns, clock tree database::

    ports, check           port             netlist      model difference
    stream input setup     s_axis_tdata[7]      9.435      9.435     +0.000
    stream input hold      s_axis_tdata[12]    -1.225     -1.225     +0.000
    stream output setup    s_axis_tready       3.158      3.158     +0.000
    stream output hold     s_axis_tready       3.630      4.844     +1.214
    AHB input setup        hwdata[0]          16.949     16.949     +0.000
    AHB input hold         haddr[8]            0.137      0.137     +0.000
    AHB output setup       hrdata[18]         18.334     18.334     +0.000
    AHB output hold        hrdata[10]          1.024      1.024     +0.000

The port named in each row is the one with the largest difference. A positive difference is
slack that the model promises and the netlist does not have. At the fast corner only
``s_axis_tready`` hold differs, by 0.440 ns. The writer keeps one clock-to-output table for each
output, taken from the longest path, and ``s_axis_tready`` has a long path through the sequencer
and a short one. The writer has no option for separate minimum tables, so ``make views-check``
fails on that port. The integration notes give the figure and ask the chip to time that port from
the netlist when its hold margin there is smaller.

Outline in the abstract
-----------------------

``write_abstract_lef -bloat_occupied_layers`` covered the whole bounding box on every layer from
Metal1 to TopMetal2, so the chip could neither use the notch nor cross the block on TopMetal2. The
plain abstract instead drew the notch as an obstruction on every layer, TopMetal2 included::

    LAYER TopMetal2 ;
     RECT  1089.6 990.36 1815.84 1648.08 ;

``flow/views.tcl`` replaces the writer's obstructions. It finds the notch from the die polygon,
states the L as two rectangles on the ``OVERLAP`` layer, and covers the L on Metal1 to TopMetal1
less each layer's own pin shapes. The notch stays free on every layer, and TopMetal2 stays free
over the whole block. It then adds the antenna gate and diffusion area that each signal pin reaches
inside the block, summed from the kit LEFs, since the writer gives none. The metal area inside the
block is not counted.

The abstract is read back in the same session and checked::

    views: die 1815.84 x 1648.08 um, notch 726.24 x 657.72 um at the north-east corner
    views: abstract pins: 19 on the west edge, 110 on the south edge, 2 supplies on TopMetal1, none on the notch edges
    views: abstract covers the L of 2514987 um2 on OVERLAP and Metal1 to TopMetal1, with the notch and TopMetal2 free
    views: PASS abstract

A copy of the database with ``irq`` moved onto the notch's west edge failed as it should::

    views: FAIL pin irq touches the notch, the north edge or the east edge

Constraints and parasitics
--------------------------

The committed constraints call a procedure of the sign-off tool that places each port delay at the
mean clock arrival. The views flow reads them on the built tree with both corners and their SPEF
views loaded, and writes them with ``write_sdc``, so that each delay names its reference register
pin. Each file was read back in OpenSTA on the netlist view with one corner's SPEF. It read
without a warning, ``check_setup`` was clean, and the worst slack matched the flow session::

    views: func slow max slack 0.2916 on the netlist, 0.2916 in the flow
    views: func fast min slack 0.05 on the netlist, 0.05 in the flow
    views: shift slow min slack -1.1026 on the netlist, -1.1026 in the flow

The SPEF names flat instances whose names hold a slash (``u_ahb/hrdata[31]$_DFFE_PN0P_``). On the
flow's small example design, routed flat in the views build folder, OpenSTA read the extracted SPEF
on the written netlist with every loaded net annotated when the file declared ``/`` as its divider.
When it declared ``|``, 67 nets were left partly and 373 entirely without parasitics. OpenROAD,
reading the same SPEF against the database, showed the reverse. The views keep ``/``, which suits
the netlist, and the views flow's own database sessions read a copy that declares ``|``.

The platform ships nominal OpenRCX rules only. The slow SPEF has every capacitance scaled by 1.12
and the fast SPEF by 0.88 (``adjust_rc``), the factors that sign-off timing applies to the same
rules. On that design the scaled net capacitance was exactly 1.12 times the nominal one.
Resistance is not scaled.

Results
-------

No database with detailed routing existed while this work ran. The route stage was started three
times and stopped each time before it wrote its database, so no view has been written from a
routed or final database of the block. On the clock tree database the extraction stopped as it
should::

    [WARNING RCX-0107] Nothing is extracted out of 61945 nets!
    views: FAIL extraction found no routed net in build/flow/cts/zabrze_scd.odb

The Liberty, SDC and netlist checks therefore ran on SPEF files estimated from the placement
(``estimate_parasitics -placement -spef_file``), written by hand into a development folder.

.. list-table::
   :header-rows: 1

   * - view
     - clock tree database, estimated parasitics
     - final database
   * - GDS
     - none at that stage, stopped as a missing input
     - not built
   * - LEF
     - written, all checks passed
     - not built
   * - netlist
     - written, plain, no fill cells at that stage, read with each SPEF
     - not built
   * - SPEF
     - estimated by hand, every loaded net annotated
     - not built
   * - Liberty
     - written, structure passed, port timing within 1 ps of the netlist except ``s_axis_tready``
       hold (1.214 ns slow, 0.440 ns fast, optimistic)
     - not built
   * - SDC
     - written, read back on the netlist with equal worst slack in both modes at both corners
     - not built

Not checked: every view of a routed database, and with it the extraction, the scaled SPEF files and
the model comparison on extracted parasitics. The GDS view is a copy of the flow's GDS and is not
read again. The abstract carries no antenna metal area from inside the block. ``make views-check``
fails on ``s_axis_tready`` hold, as described above.
