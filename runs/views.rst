Hand-off views
==============

``make views`` writes the GDS, LEF, netlists, SPEF, Liberty and SDC views of the block from the
routed database that ``DB=`` names, into ``VIEWS_BUILD=`` (``build/views/`` by default). The
figures below come from the final database of the frozen-RTL chain, commit 6c1346c, with the views
written into a folder of their own::

    make views DB=build/flow/final/zabrze_scd.odb VIEWS_BUILD=<folder>
    make -k views-check DB=build/flow/final/zabrze_scd.odb VIEWS_BUILD=<folder>

On three threads ``make views`` took 4 min 13 s from an empty folder: 7 s for the abstract and both
netlists, 42 s and 44 s for the slow and fast corners, 52 s for the two mode constraints and about
1 min 50 s for the checks. ``make views-check`` then took under a second.

Parasitics
----------

Each corner session extracts the routed database with OpenRCX and the platform's rules, once at
nominal, and scales every capacitance by 1.12 (slow) or 0.88 (fast). Resistance is not scaled. The
database carries 2.0 ohm for Via1 to Via4, 0.4 for TopVia1 and 0.22 for TopVia2, a tenth of the
technology LEF's values, left there by the flow's RC settings. OpenRCX takes via resistance from the
layers, so the session sets them back to 22 (Cont), 20 (Via1 to Via4), 4.0 (TopVia1) and 2.2 ohm
(TopVia2) before it extracts, as the sign-off extraction does. Both SPEF files annotate every net
with a load. The 589 drivers without parasitics drive no load (dummy clock loads, unused SRAM
outputs and ``htrans[0]``).

The mode constraints were read back in OpenSTA on the netlist with each SPEF, and the worst slack
equals that of the first whole sign-off run on the same database::

    mode, corner    check   views      sign-off
    func slow       setup   -1.2649    -1.264935
    func slow       hold     0.0156     0.015594
    func fast       setup    2.8528     2.853118
    func fast       hold    -0.0672    -0.06715
    shift slow      setup    2.3771     2.377142
    shift slow      hold    -0.9665    -0.966505
    shift fast      setup    6.5111     6.511123
    shift fast      hold    -0.5025    -0.502461

Driving cells in the timing models
----------------------------------

Both constraint files now set their driving cells only while the Tcl variable ``block_model`` is
unset or 0, and each corner session sets it to 1 before it reads ``constraints/zabrze_scd_func.sdc``.
The filtered copy ``model_func.sdc`` and its rule are gone. With the variable unset the files behave
as before. ``signoff run --only sdc,constrained,exceptions`` passed all 43 items in 5 min 8 s, and the
constraints as read (``effective.sdc``) were byte-identical to those of the whole sign-off run in
both modes at all three corners::

    PASS  exceptions   3 of 3 items passed, 306 s
    PASS  constrained  19 of 19 items passed, 306 s
    PASS  sdc          21 of 21 items passed, 307 s
    figures: timed_endpoints=28480 exceptions=11 excepted_endpoints=1248 max_delays_ns=8.695

A slow model written with the variable unset was optimistic at 107 port checks, by up to 125 ps at
the stream inputs (``s_axis_tdata[1]`` setup) and 84 ps at the AHB outputs (``hrdata[24]`` hold).

Port loads in the timing models
-------------------------------

The first slow model from the routed database was optimistic at 36 port checks, by up to 84 ps at
the hold checks of the AHB outputs, and pessimistic by up to 91 ps at their setup checks. Its
``hrdata[31]`` clock-to-output table gave 1.149 ns at 1 fF, where the netlist with its SPEF
gave 1.058 ns. The offset is the delay of the 20 fF port load from the constraints. The session
read the constraints after the SPEF, and ``write_timing_model`` counts a port load that was set
after ``read_spef`` into every load index of the output tables. A later ``set_load 0`` did not
remove it. With the constraints read first, the
same table starts at 1.056 ns, and the model equals one written from constraints without any
``set_load``. The corner session therefore reads the constraints ahead of the SPEF, and the
netlist side of the comparison constrains its ports ahead of ``read_spef`` as well.

Timing models against the netlist
---------------------------------

``make views-check`` times the netlist with the SPEF of one corner and the model of the same corner
under the same port constraints, without derate and with the clock uncertainty, and compares every
stream and AHB port. Each row gives the port with the largest difference, in ns. A positive
difference is slack that the model promises and the netlist does not have.

.. list-table::
   :header-rows: 1

   * - ports, check
     - slow: port
     - netlist
     - model
     - fast: port
     - netlist
     - model
   * - stream input setup
     - ``s_axis_tvalid``
     - 7.271
     - 7.271
     - ``s_axis_tdata[13]``
     - 8.776
     - 8.776
   * - stream input hold
     - ``s_axis_tdata[9]``
     - -0.828
     - -0.828
     - ``s_axis_tdata[8]``
     - -0.522
     - -0.522
   * - stream output setup
     - ``s_axis_tready``
     - 3.688
     - 3.688
     - ``s_axis_tready``
     - 6.538
     - 6.538
   * - stream output hold
     - ``s_axis_tready``
     - 3.068
     - 4.155
     - ``s_axis_tready``
     - 1.259
     - 1.656
   * - AHB input setup
     - ``hwdata[30]``
     - 16.987
     - 16.987
     - ``hwdata[17]``
     - 18.512
     - 18.512
   * - AHB input hold
     - ``hsize[2]``
     - 0.551
     - 0.551
     - ``hsize[0]``
     - 0.155
     - 0.155
   * - AHB output setup
     - ``hrdata[2]``
     - 18.400
     - 18.401
     - ``hrdata[4]``
     - 18.980
     - 18.980
   * - AHB output hold
     - ``hrdata[24]``
     - 0.914
     - 0.914
     - ``hreadyout``
     - 0.404
     - 0.404

Every port agreed within 1 ps except ``s_axis_tready`` hold, where the model was optimistic by
1.087 ns at the slow corner and 0.397 ns at the fast corner (1.214 and 0.440 ns on the clock tree
database). The writer keeps one clock-to-output table for each output, from its longest path, and
``s_axis_tready`` also has a short one. The minimum-delay models below close this.

The comparison was run once on a model of the wrong corner, with the fast model put in place of the
slow one against the slow netlist and SPEF. It failed at 110 port checks::

    views: slow model is optimistic at 110 port checks, worst first:
      haddr[0]           max 2.958 ns
      haddr[1]           max 2.907 ns
      s_axis_tready      max 2.851 ns
    views: FAIL slow model timing differs from the netlist

Both models state the area of the L (2,514,987 um2), ``VDD`` and ``VSS`` as ``pg_pin`` groups, and a
voltage map at 1.08 V or 1.32 V.

Minimum-delay models
--------------------

A timer takes one arc of each kind from a cell, so a second arc with the shortest paths in the same
model is not read: with both arcs in ``zabrze_scd_slow.lib`` the slow check still failed by 1.136 ns
on the third whole run's database. Each corner session therefore writes a second model,
``zabrze_scd_<corner>_min.lib``, for minimum delays (``read_liberty -min`` in OpenSTA). After the
writer has run, the session removes the derate, times every clock-to-output table again at each of
its seven loads, and fails unless the longest arrivals reproduce the written table within 0.010 ns.
The shortest arrivals and their slews then replace the table in the second model. Setup and hold
constraints at the inputs are the writer's in both models. The model side of ``views-check`` reads
the first model for both delays and the second for minimum delays.

On the final database of the fourth sign-off run (commit 26b4a3e, views built with the scripts of
that commit)::

    views: 44 clock-to-output arcs timed again; longest paths within 0.0060 ns of the written tables, shortest up to 1.489 ns under them
    views: 44 clock-to-output arcs timed again; longest paths within 0.0016 ns of the written tables, shortest up to 0.527 ns under them
    views: PASS slow model timing within 0.010 ns of the netlist
    views: PASS fast model timing within 0.010 ns of the netlist

======================  ====================  ==========  ==========  ====================  ==========  ==========
Ports, check            slow: port            netlist     model       fast: port            netlist     model
======================  ====================  ==========  ==========  ====================  ==========  ==========
Stream input setup      ``s_axis_tdata[9]``   9.048       9.048       ``s_axis_tdata[14]``  8.831       8.831
Stream input hold       ``s_axis_tdata[7]``   -0.973      -0.973      ``s_axis_tvalid``     -0.396      -0.396
Stream output setup     ``s_axis_tready``     3.744       3.744       ``s_axis_tready``     6.557       6.557
Stream output hold      ``s_axis_tready``     3.152       3.152       ``s_axis_tready``     1.301       1.301
AHB input setup         ``hresetn``           17.406      17.406      ``hresetn``           18.668      18.668
AHB input hold          ``hwdata[18]``        0.645       0.645       ``hwdata[9]``         0.090       0.090
AHB output setup        ``hrdata[24]``        17.816      17.817      ``hrdata[24]``        18.718      18.719
AHB output hold         ``hrdata[0]``         1.516       1.516       ``hreadyout``         0.633       0.632
======================  ====================  ==========  ==========  ====================  ==========  ==========

Each row gives the port with the largest difference. The check was seen to fail once with the slow
model copied in place of the slow minimum-delay model::

    views: slow model is optimistic at 1 port checks, worst first:
      s_axis_tready      min 1.136 ns
    views: FAIL slow model timing differs from the netlist

On the same database ``make views`` took 4 min 8 s on three threads, including every check.

Abstract and netlists
---------------------

The abstract is read back in the session that writes it::

    views: abstract of class BLOCK, size 1815.84 x 1648.08 um
    views: abstract pins: 19 on the west edge (Metal3), 110 on the south edge (Metal2), supplies VDD and VSS on TopMetal1, none on the notch edges
    views: abstract covers the L of 2514987 um2 on OVERLAP and Metal1 to TopMetal1, with the notch and TopMetal2 free
    views: PASS abstract

The LEF states the L as two rectangles on ``OVERLAP``, and the TopMetal1 straps as 25 rectangles
each of ``VDD`` and ``VSS``. It has no shape on TopMetal2. The antenna gate and diffusion areas
behind 128 signal pins are added from the kit LEFs.

The netlist is written twice without fill cells, once plain and once with supply connections
(``zabrze_scd_pg.v``, written with ``-include_pwr_gnd``). Both hold 62,611 instances and link in
OpenSTA, and the SRAMs connect ``VDD!`` and ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to ``VSS``.

Views of the fifth sign-off run
-------------------------------

``make views views-check`` ran in the checkout of the fifth sign-off run (commit 27eb703, record
"Fifth sign-off run") on its final database, from an empty views folder, in 4 min 31 s::

    views: PASS abstract
    views: 44 clock-to-output arcs timed again; longest paths within 0.0060 ns of the written tables, shortest up to 1.489 ns under them
    views: 44 clock-to-output arcs timed again; longest paths within 0.0016 ns of the written tables, shortest up to 0.527 ns under them
    views: PASS func constraints at the slow corner
    views: PASS func constraints at the fast corner
    views: PASS shift constraints at the slow corner
    views: PASS shift constraints at the fast corner
    views: PASS slow model timing within 0.010 ns of the netlist
    views: PASS fast model timing within 0.010 ns of the netlist

The abstract, both netlists, all four models and both constraint files are identical, line by
line, to those built from the fourth run's database, and the two SPEF files differ only in their
date line, so the figures in the sections above hold for these views. The GDS is the flow's GDS of
this run.

Not checked
-----------

- The minimum-delay models replace only the clock-to-output tables. Their input constraints are
  the writer's, taken from the longest and shortest paths as it chose them.
- The GDS view is a copy of the flow's GDS and is not read again. Sign-off runs DRC and LVS on that
  file.
- The Liberty pins are no longer matched against the ports here, because the chip's sign-off
  compares the LEF, Liberty and model pins of each macro. No chip-level run has used these views.
- The netlist with supply connections was only linked. It has not been simulated or compared with
  the layout.
- No typical-corner SPEF or model is written.
- The views are built by ``make views`` after ``make signoff``, not inside it. Those of the fifth
  sign-off run were built with the view scripts of commit 27eb703.
