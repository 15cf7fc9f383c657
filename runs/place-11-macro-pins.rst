==========================================================
Run place-11: Macro Pins in Global Placement
==========================================================

Global placement of run route-6 had left every one of the 1,680 macro tie
cells 200 to 700 um from its pin, in one pattern of offsets, and the
detailed placement stage moved each tie back beside its pin. This run
measured where the placer takes the pins of the rotated macros to be, and
placed the block again from the floorplan of run route-7 with the cause
removed. RTL 309624e, flow commit fc34686.

1 Cause
=======

``make macro-pins`` (scripts/macro_pin_report.tcl) measures, after global
placement, the Manhattan distance from each connected macro input pin to
the cell that drives it, and to the place where the placer takes the pin
to be. The placer adds a pin's offset from the rotated instance's centre
to the instance's lower-left corner plus half the size of the unrotated
master, so every pin of an R90 or R270 macro is seen displaced along the
diagonal by half the difference of the master's width and height: 238.9
um in x and y for the 256x48 macros (596.48 x 118.78 um) and 332.8 um for
the 256x64 macros. On run route-6 the ties sat a median of 4.1 um (R90)
and 33.9 um (R270) from those displaced places, and 477 to 486 um from the
real pins. The logic drivers of address, data and control pins were also
pulled towards the displaced places, a median of 206 to 229 um from them
against 440 to 458 um from the pins.

2 Fix
=====

Before ``global_placement``, each of the 3,744 connected macro inputs is
disconnected and replaced by a fixed antenna cell standing on the pin, and
after it each input is connected again to the net of its stand-in, which
may be a new net where timing-driven repair buffered it. The macros'
outputs drive the capture registers, which are fixed beside the pins
already. The tie step of the detailed placement stage was kept, and now
moves no tie further than 45.9 um.

3 Figures
=========

The distances after global placement are given in the following table
(``make macro-pins``, median and worst in um).

======  ======  =====  =================  =================  ===============  ===============
Orient  Driver  Pins   Pin, route-6       Pin, route-7       Worst, route-6   Worst, route-7
======  ======  =====  =================  =================  ===============  ===============
R90     tie     840    477.2              34.2               684.7            55.2
R270    tie     840    485.7              33.9               695.8            61.0
R90     logic   1016   457.7              155.7              1668.4           1290.4
R270    logic   1016   439.6              129.4              1505.2           1217.6
======  ======  =====  =================  =================  ===============  ===============

The placement figures of both runs are given in the following table. The
core of run route-7 is 2.3 % smaller, since its outline was set for 53 %.

===============================  ================  ================
Figure                           Run route-6       Run route-7
===============================  ================  ================
WNS after global placement       -3.91 ns          -2.19 ns
TNS after global placement       -373.86 ns        -274.59 ns
Farthest tie move in the tie     about 700 um      45.9 um
step
WNS after detailed placement     -0.07 ns          -0.22 ns
Cell and macro area              2,696,453 um2     2,687,955 um2
===============================  ================  ================

The ties now land about 34 um from their pins, which is the 15 um
pin-edge halo and the rows the legalizer finds free beyond it. The
drivers' worst distance is a pin whose driver serves several macros. The
effect on routed wire length and on timing after the tree is part of run
route-7's record.
