==========================================================
Run route-3: Metal5 Open Over the Macros
==========================================================

This run took the clock-tree database of run tree-2 through the
global-route stage (``flow/global_route.tcl`` at commit 1628047) at eight
threads in 21 minutes. A first attempt at commit b5f0e3a, with Metal5 as
the top routing layer, is given beside it.

1 Cause
=======

With Metal5 as the top layer, the first global route left 568 overflow
after ten iterations, 434 of it in gcells with no horizontal capacity,
one gcell column over each macro (run place-10). The global router closes
the top routing layer over a macro along every edge of the macro's
obstruction on the layer below. The Metal4 obstruction of these macros
has an edge along their whole length, where the periphery supply pins end
38.825 um from the pin edge, so no net could cross a column on Metal5. The
nets crossing between strips went round through the end channels and the
gap between the macros of a column, and every route of a repaired design
sent a different set on such detours (runs route-1 and route-2).

2 Fix
=====

TopMetal1 joins the layer range with all its tracks taken away
(adjustment 1.0), so that Metal5 is no longer the top layer, and no net
is given a TopMetal1 guide. Clock nets keep to Metal4 and Metal5, whose
resistance the tree was built for. The layer adjustments are 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, to keep the detailed
route short. Antenna repair inserts diodes only, since a jumper over a
Metal5 wire would use TopMetal1.

3 Results
=========

The figures are given in the following table. Setup is at the slow
corner, hold at both corners, on the global route's parasitics.

=====================================  ===============  ===============  ===============
Figure                                 Metal5 on top    First route      Second route,
                                                                         after repair
=====================================  ===============  ===============  ===============
Overflow after 10 iterations           568              0                0
Setup WNS                              -3.17 ns         -0.33 ns         -0.03 ns
Setup TNS                              -204.89 ns       -6.99 ns         -0.03 ns
Hold WNS                               -0.59 ns         -0.07 ns         0.00 ns
Hold endpoints failing                 633              48               0
Metal5 usage                           14.2 %           18.9 %           18.9 %
Wire length                            n/r              8,952,904 um     8,954,920 um
Antenna violations after repair        n/r              n/r              2 nets
=====================================  ===============  ===============  ===============

The tool's lines::

    Metal5         1346940        254603           18.90%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 41 hold buffers.
    worst slack max -0.03
    worst slack min 0.00

Repair on the first route's lengths held for the second route, because
the nets no longer take detours that change from route to route. The
worst setup path is inside decoder 0's a-posteriori unit
(``u_app.forward_relative[18]`` to ``u_app.group[87]``, -0.03 ns). The
worst hold path runs from ``in_data[6]`` to the input writer's skid
register at the hold margin.

The Metal5-on-top attempt was stopped during its antenna repair. Its
worst setup paths ran through weak gates of the input writer's row queues
driving long detoured nets (``sg13g2_nand2_1``, 2.4 ns), and its worst hold
path ended on a packer register whose clock net, routed on Metal2, added
0.63 ns. A diagnosis route with clock nets on Metal4 and Metal5 took that
hold figure from -0.59 to -0.19 ns.

4 Not checked
=============

Two nets keep antenna violations after five repair iterations; the
detailed route's antenna check decides them.
