==========================================================
Run place-10: Stores Beside Their Decoder, Packer West
==========================================================

Runs route-1 and route-2 left 1,300 overflow at global route, most of it
on Metal5 over columns 6 and 7 and in the south half of columns 1 to 4.
The nets there were the decoders' extrinsic-store traffic and the 384 bits
of buffer read data that the packer at the east edge took. Store c
belongs to decoder c / 2, but column 5 and 6 (facing decoder 0) held
stores 2 and 3, and columns 7 and 8 (facing decoder 1) held stores 0 and
1. This run, at commit b5f0e3a on RTL 309624e, exchanged the stores and
counted each packer lane into the strip of the two buffers it reads,
from a fresh build on a new machine at eight threads.

1 Change
========

The stores now face their own decoder (``MACRO_COLUMNS``), and the packer
lanes of channels 0 and 2 join strip S1, those of channels 1 and 3 strip
S2. The east strip S5 keeps only the 65 um I/O minimum. Fences for the
lanes were tried first. The global placer counts every fixed cell of the
core against a region's area (``GPL-0301``, utilization 478 % in a
107,340 um2 fence), so the lanes stay free and only the strip widths
steer them.

2 Results
=========

The placement figures before and after are given in the following table.
Overflow is the estimate of ``flow/report_place.tcl`` after ten overflow
iterations.

=====================================  ===============  ===============
Figure                                 place-9          place-10
=====================================  ===============  ===============
Setup WNS, slow corner                 +0.09 ns         -0.07 ns
Setup TNS                              0                -0.53 ns
Utilization                            49.9 %           49.9 %
Overflow, total                        2,415            849
Overflow, Metal5                       1,562            830
Strip S1 / S2 / S5 width               200.0 / 206.4 /  242.1 / 265.3 /
                                       121.8 um         65.0 um
=====================================  ===============  ===============

The eight failing endpoints are recovery checks from ``test_mode``, the
select of the scan reset bypass, which the flow leaves free. Sign-off holds
``test_mode`` by case analysis in every mode.

The tool's lines::

    Floorplan: S1 width  242.10 um, cells   167202 um2
    Floorplan: S5 width   65.00 um, cells        0 um2
    Metal5         1166795        240497           20.61%             6 /  1 / 830

3 Diagnosis
===========

Of the 849, 657 lie in gcells with no horizontal capacity, all of them in
one gcell column over each macro, about 39 um from its pin edge. A test
session moved macro ``g_buffer[3]`` 14.4 um east, and the column moved
with it. Removing every power-grid shape over the macros left it in
place. The column lies where the macro's periphery supply pins on Metal4
end (38.825 um from the pin edge in the macro's LEF), and the macro has
no Metal5 shape, so the global router's capacity model, not a real
obstruction, closes Metal5 there. The detailed router sees no obstruction
at that place.

4 Not checked
=============

The layout picture shows the lanes and row queues of strip S1 spread over
the gap between columns 2 and 3, not inside S1. No run checked whether a
fence over the whole strip half would serve better.
