First global route
==================

The placed open-channel design (see the placement record) was routed globally with
``flow/global_route.tcl``: signals on Metal1 to TopMetal1, clocks on Metal3 to TopMetal1, layer
adjustments of 0.8 on Metal1, 0.65 on Metal2, 0.5 on Metal3 and 0.15 from Metal4 up, 50
congestion iterations, 8 threads. It took 7 min 34 s. The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           27052          5371           19.85%             1 /  0 /  2
    Metal2          174226         79101           45.40%             0 /  0 /  0
    Metal3          285578        114510           40.10%             2 /  0 / 12
    Metal4          428454         73536           17.16%             1 /  1 / 122
    Metal5          514768         66881           12.99%             3 /  1 / 64
    TopMetal1          93063          7674            8.25%             1 /  1 / 34
    Total          1523141        347073           22.79%             8 /  3 / 234

Overflow in the corridor and in the notch corner was 0. The 234 units of overflow sit in small
hot spots: at the east ends of the block buffer channels (x 734 to 778 um, y 1,288 to 1,383 um),
where the column buses leave the channels toward the corridor, and around the plane and profile
pins (x 1,123 to 1,196 um). The run stopped afterwards at ``gui::dump_heatmap``, which has no data
without the GUI, so no timing was taken from it. The stage now sums the router's own congestion
report by region instead.

The block buffer channels were widened from 80 to 100 um for the next run, to give the buses more
horizontal tracks at the channel mouths.
