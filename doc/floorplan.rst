==========================================================
Procyon-TDEC Floorplan, Power Grid and Constraints
==========================================================

1 Design
========

``tdec`` is placed flat as one rectangle, 1.6 times as wide as it is tall
at the die edge.
Its sixteen SRAM macros are rotated by 90 degrees and stacked two to a
column in eight columns, so that the equalizer data enters on the west
edge, crosses the block through six logic strips and leaves as bytes on
the east edge. The supply enters from the chip grid at four TopMetal2 taps
per rail on the north and south edges.

The main figures of the layout are given in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Core                            2913.12 x 1810.62 um (5.275 mm2)
Die                             2933.28 x 1833.30 um (5.378 mm2), 1.6:1
Core margin                     10.08 um east and west, 11.34 um north
                                and south
Utilization target              53 % of the core, cells and macros
Macros                          12 of 256x48, 4 of 256x64, 1,222,921 um2
Rows                            479 of 3.78 um, sites of 0.48 um
==============================  ==========================================

2 Outline
=========

Utilization is the area of the standard cells, without fill and decap,
plus the macro area, over the core area. The core is sized at the
floorplan from the synthesized netlist after the ABC buffers are removed,
the registers are replaced by scan cells and the tie cells are added. The
clock tree, timing repair, hold repair and the macro input diodes then add
an allowance of 13 %. That is the growth measured on run route-6, whose
cells grew from 1,390,175 um2 at the floorplan to 1,571,232 um2 in the
final database, where the earlier allowance of 18 % had left the block at
51.7 %. The derivation is given in the following table.

=====================================  ================  ==================
Step                                   Area              Note
=====================================  ================  ==================
Synthesized cells, without buffers     1,110,323 um2     65,384 cells
With scan cells and ties               1,390,175 um2     floorplan stage
Grown by 13 %                          1,570,898 um2
Macros                                 1,222,921 um2
Core at 53 %                           5,271,357 um2
Die height at 1.6:1, on the row grid   1833.30 um        479 rows
Die width at 1.6:1, on the site grid   2933.28 um        6,069 sites
Core at this die                       5,274,553 um2     52.97 % expected
=====================================  ================  ==================

The aspect ratio holds for the die, margins included. A die of 1.6:1
exactly falls on both grids only where its height is a multiple of five
rows, and 479 rows is the largest such core within the die area goal of
5,380,000 um2.

Note that the block holds about twice the cells of the first estimate
(31,000), most of them in the decoders' pipeline registers, so the core is
larger than the 3.93 mm2 first planned.

The outline is fixed at this size, and the taps with it. The floorplan
stage still derives the core from every synthesized netlist and stops when
the area would put utilization more than half a point off 53 % at the
fixed outline, or the die off 1.6:1. The outline and the taps are then
derived again together. The floorplan check holds the final database to
the same half point on either side.

3 Macro Columns
===============

Each macro has all its pins on one long edge. Rotated by 90 degrees, its
pins face east (R90, DEF orientation W) or west (R270, DEF orientation E).
Every column faces one strip with its pins, and the columns between two
strips stand back to back. A south macro sits 40 um above the core's south
edge and its north macro 40 um below the north edge, which leaves
east-west channels at both ends and in the gap between the two.

The columns are placed by query on the instance names of the memory
wrappers, as given in the following table from west to east.

======  ============================  ============================  ======  =====
Column  South macro                   North macro                   Pins    Strip
======  ============================  ============================  ======  =====
1       ``g_buffer[0]`` buffer 0A     ``g_buffer[4]`` buffer 2A     east    S1
2       ``g_buffer[1]`` buffer 0B     ``g_buffer[5]`` buffer 2B     west    S1
3       ``g_buffer[2]`` buffer 1A     ``g_buffer[6]`` buffer 3A     east    S2
4       ``g_buffer[3]`` buffer 1B     ``g_buffer[7]`` buffer 3B     west    S2
5       ``g_bank[0]`` window bank 0A  ``g_store[0]`` store 0        east    S3
6       ``g_bank[1]`` window bank 0B  ``g_store[1]`` store 1        west    S3
7       ``g_store[2]`` store 2        ``g_bank[2]`` window bank 1A  east    S4
8       ``g_store[3]`` store 3        ``g_bank[3]`` window bank 1B  west    S4
======  ============================  ============================  ======  =====

Each decoder faces its own window banks and extrinsic stores, so that only
its soft-symbol buffers lie one or two column pairs away. The first
floorplan put each decoder's stores in the columns facing the other
decoder, one column pair away. In the first global routes (runs route-1
and route-2) the store traffic of both decoders then crossed columns 6 and
7 on Metal5, where most of the overflow lay, so the stores were exchanged.

Halos are 15 um on pin edges and 5 um elsewhere. The rows are cut 5 um
around every macro, and a placement blockage widens the cut to 15 um on the
pin edge. Columns back to back are 10 um apart, the sum of their halos.

4 Strips
========

The six strips take the free width of the core in proportion to the cell
area of the units they hold. Registers carry their unit in their names,
and every other cell joins the unit of the first register or macro whose
input cone holds it. The I/O strips keep at least 60 um, and the strips
between columns at least 120 um, which holds two pin halos and two capture
bands. Each strip width includes the halos that fall inside it. The
assignment and the widths of the current pass are given in the following
table.

=====  ==============================================  ==============  ========
Strip  Units                                           Cell area       Width
=====  ==============================================  ==============  ========
S0     input writer, configuration, BIST, resets       42,344 um2      65.0 um
S1     captures and row queues of buffers 0, 1, 4      167,202 um2     242.1 um
       and 5, packer lanes 0 and 2
S2     captures and row queues of buffers 2, 3, 6      185,515 um2     265.3 um
       and 7, packer lanes 1 and 3, packer control,
       TAP
S3     decoder 0, captures of banks 0A, 0B, stores     497,343 um2     660.9 um
       0, 1
S4     decoder 1, captures of stores 2, 3, banks 1A,   497,770 um2     661.4 um
       1B
S5     output ports                                    0               65.0 um
=====  ==============================================  ==============  ========

The output packer is sized into the strips of the buffers it reads. A lane
reads two buffers of 48 bits and sends one byte lane east, so placed
beside its buffers it carries 10 bits across the block in place of 96.
With a strip of its own at the east edge (through run route-2) its reads
crossed every column pair.

Every macro's read capture registers, the loads of its ``A_DOUT`` pins,
are placed at the floorplan in the rows facing their own pins, in a 45 um
band beside the pin halo, and fixed there. Each decoder is held by a fence
to its strip between the two capture bands and the 40 um end channels.
Cells that repair adds inside a fence join it before legalization. The
other units are free, so the placer may spread them over the channels.

5 Pins
======

Signal pins lie on the die edge, on Metal3 on the west and east edges and
on Metal2 on the south edge, 3.36 um apart. The north edge holds only the
supply taps. The pin order is given in the following table. Within a bus
the pins run from bit 0 upwards in the direction given.

=====  ============================================================  ==================
Edge   Order                                                         Place
=====  ============================================================  ==================
West   ``fb_data[0:22]``, ``fb_valid[0]``, ``in_ready``,             ``clk`` at
       ``in_valid``, ``in_data[0:15]``, ``clk``, ``rst_n``,          mid-height
       ``in_data[16:31]``, ``fb_valid[1]``, ``fb_data[23:45]``,
       south to north
East   lanes 0 to 3, each ``out_valid``, ``out_first`` and its       lanes 0 and 1 in
       ``out_data`` byte, south to north                             the south half
South  ``scan_in[0:7]``, ``scan_en``, ``test_mode``, ``trst_n``,     centred
       ``tck``, ``tms``, ``tdi``, ``tdo``, ``scan_out[0:7]``,
       west to east
=====  ============================================================  ==================

6 Power Grid
============

The grid is given in the following table.

===========  ==========================================  ==============================
Layer        Shapes                                      Purpose
===========  ==========================================  ==============================
Metal1       0.44 um follow-pin rails                    cell supply
TopMetal1    2.2 um straps north to south, 33.6 um       core grid, stacked vias down
             pitch, VDD and VSS 16.8 um apart            to the rails
Metal5       2.81 um VDD and VSS stripes along every     macro supply, Metal4 to
             eighth pair of the macros' Metal4 supply    Metal5 vias along the
             pins, 89.92 um pitch                        stripe
TopMetal1    four 2.2 um straps over each macro, VDD     join the Metal5 stripes to
             12 and 106 um and VSS 40 and 78 um from     the TopMetal2 straps
             its west edge
TopMetal2    2.2 um straps east to west, 75.6 um pitch   core grid
TopMetal2    10 um VDD and VSS buses along the north     join the taps
             and south edges, the outer bus of each
             edge cut twice for the inner bus's feeds
TopMetal2    20 um feeds from the die edge to each       supply taps
             bus, four per rail
===========  ==========================================  ==============================

The rotated macros' Metal4 supply pins run east to west, VDD every
11.24 um from 4.26 um and VSS 5.62 um above each, in the same places in
either orientation. The Metal5 stripes lie along every eighth pair for
the full width of the macro and take each pin's periphery ``VDD!`` and
array ``VDDARRAY!`` segments alike. They take 6.25 % of the Metal5 tracks
over a column, which is the only layer that signals have there. A via
stack from every pin to each TopMetal1 strap was tried first and blocked
nearly every Metal5 track over the columns, and stripes on every fourth
pair left 14 % more overflow in the congestion estimate. A macro draws a
few milliamperes, which its six to nine stripe pairs carry far within
the limit of 60 %. ``VDDARRAY!``
joins ``VDD``.

The widths follow from the power of a placed trial, 134.8 mW, nearly
twice the first estimate of 70 mW. At 1.25 times that power a rail
carries 140 mA at 1.2 V, and each of its four taps at most 35 mA, while
60 % of the technology LEF's DC limit is allowed. The shapes are given in
the following table.

==================  ==============  ==================  ====================
Shape               Limit           At 60 %             Needed width
==================  ==============  ==================  ====================
TopMetal2 bus       16 mA/um        9.6 mA/um           3.7 um of 10
TopMetal1 strap     15 mA/um        9.0 mA/um           0.4 um of 2.2
Metal1 rail         1 mA/um         0.6 mA/um           see below
==================  ==============  ==================  ====================

The Metal1 rails bind. A rail carries the current of its row pair between
two straps of its net, so its worst segment grows with the strap pitch.
The current-density check of that trial measured 63.8 % of the limit on
the rails in strip S3, where the decoders' rings sit, with the straps of
each net 75.6 um apart. They were then set 50.4 um apart and are now
33.6 um apart. The current files of the routed block's sign-off runs
still put rail pieces over the 60 % derate, at 73.8 % with straps 50.4 um
apart (run route-4) and 82.4 % with straps 33.6 um apart (run route-5), at
the same places. Those currents come from the IR analysis's model of cell
pins, not from the grid (Procyon-TDEC Verification, section 4.1). Solved
without that model's pin joints, the worst Metal1 share on run route-5 is
27.3 %. The static drop is within 1.6 % on both rails.

Each edge has two buses, 5 um apart, with VDD outside on the south edge
and VSS outside on the north edge. A tap is a TopMetal2 feed 20 um wide
from the die edge to the far side of its bus, and the feed is also the
pin. The outer bus's feeds land on it from the die margin, at a quarter
and three quarters of the core width. The inner bus's feeds pass the
outer bus through gaps of 30 um cut into it, 40 um either side of the
middle, and the outer bus's TopVia2 arrays in a gap are removed with it.
A chip wire on TopMetal2 then reaches every tap straight from the die edge
without crossing the other rail, which the earlier taps on the inner
buses did not allow. The pieces of a cut bus stay joined through the
TopMetal1 straps below them. The buses were kept, rather than feeding the
straps directly, because they spread each tap's current over many TopVia2
arrays.

The gaps lie midway between the outer taps because the outer bus carries
almost no current there. Run route-7 had each gap 25 um from the centre of
an outer tap, and the part of the tap's current that ran along the bus
towards the gap crossed it on the Metal1 rails of the rows below: 0.379
mA in a rail, 86.1 % of the derated limit, and 115.2 % in a rail stub at a
cell pin, at 1.25 times 162.1 mW. With the gaps moved to the middle on a
copy of that run's final database, the same solve read 46.0 % on Metal1,
12.1 % on TopVia2 and 20.2 % on TopMetal2. A TopMetal1 strip under the
outer bus in place of the gaps was tried as well and left single TopVia2
cuts at the pads over the limit. Run release-1.0 built the middle gaps
from the floorplan, and the same solve on its final database read 35.4 %
on Metal1 and 19.8 % on TopMetal2, the worst of the other layers.

The taps are given in the following table. The sign-off configuration
feeds each rail at the middle of each feed's part in the die margin,
where the chip wire lands, and the floorplan check holds both to the
pins.

====  ====================================  ====================================
Rail  South taps (x in um, y from 0.00)     North taps (x in um, y to 1833.30)
====  ====================================  ====================================
VDD   740.00, 2196.00, to 21.34 (outer)     1428.00, 1508.00, from 1796.96 (inner)
VSS   1428.00, 1508.00, to 36.34 (inner)    740.00, 2196.00, from 1811.96 (outer)
====  ====================================  ====================================

7 Scan
======

The registers are replaced by ``sg13g2_sdfrbpq_1`` scan cells at the
floorplan, before the power grid exists. The TAP's ``tck`` registers are
kept off the chains. After global placement the chains are stitched by
place into eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en`` on every scan enable. Each chain takes an equal share of the
registers in a band from west to east and snakes north and south through
it in 60 um stripes. A synchronizer's first stage is always followed by its
own second stage, so no chain feeds or ends on a first stage.

8 Constraints
=============

8.1 Modes
---------

Each sign-off mode has its own SDC file, which sets the clocks and the case
analysis and then reads the common interface constraints. The modes are
given in the following table.

=========  ==========  ========  ===========  =========  ==========================
Mode       ``clk``     ``tck``   test_mode    scan_en    Macro checks
=========  ==========  ========  ===========  =========  ==========================
func       7.299 ns    40 ns     0            0          functional ports
                                                         (``A_BIST_MEN`` = 0)
shift      40 ns       40 ns     1            1          all
capture    7.299 ns    40 ns     1            0          functional ports
                                                         (``A_BIST_MEN`` = 0)
bist       7.299 ns    40 ns     0            0          BIST ports (``A_MEN`` = 0)
=========  ==========  ========  ===========  =========  ==========================

The flow itself times ``flow.sdc``, which has the functional clocks and
leaves ``test_mode`` and ``scan_en`` free, so that the scan enable is
buffered and the union of the modes is repaired. It gives the scan enable
tree the whole period, because the enable switches only between shift and
capture at the tester rate and no sign-off mode times it.

8.2 Clocks and ports
--------------------

Every clock has 0.22 ns of setup and 0.05 ns of hold uncertainty, and
every cell and net is derated by 5 % early and late. Every input is driven
by ``sg13g2_buf_4``, and every output is loaded with 20 fF. Port delays
count from the mean clock arrival at the registers. The budgets are given
in the following table.

===================================  ===========  ========================================
Ports                                Clock        Budget
===================================  ===========  ========================================
``in_valid``, ``in_data``            clk          input 2.9 ns max, 0 min
``in_ready``                         clk          output 2.9 ns max, 0 min
``fb_valid``, ``fb_data``            clk          output 3.3 ns max, 0 min
``out_valid``, ``out_first``,        clk          output 2.9 ns max, 0 min
``out_data``
``test_mode``, ``scan_en``,          clk          half the mode's period
``scan_in``, ``scan_out``
``tms``, ``tdi``                     tck          input 20 ns max, 0 min
``tdo``                              tck, fall    output 20 ns max, 0 min
``rst_n``, ``trst_n``                none         7.299 ns bound, no hold check
===================================  ===========  ========================================

8.3 Exceptions
--------------

Every exception is listed with its reason in the following table. There
is no multicycle path and no false path inside one clock.

=========================================  =============================================
Exception                                  Reason
=========================================  =============================================
``set_max_delay 7.299`` and hold false     asynchronous assertion, release through
path from ``rst_n``                        ``reset_sync`` or from the pin in scan test
``set_max_delay 7.299`` and hold false     asynchronous TAP reset while ``tck`` is held
path from ``trst_n``
``set_max_delay 7.299`` and hold false     asynchronous clocks, crossings through
paths between ``clk`` and ``tck``          ``sync_2ff`` and fail bits held under done
case analysis on ``A_BIST_MEN``            the BIST is idle in func and capture
case analysis on ``A_MEN``                 a BIST run holds the functional logic in
                                           reset with ``A_MEN`` low
=========================================  =============================================

9 Flow
======

The flow runs from make, one script per stage, and saves a database after
every stage. A stage reruns when the content of its inputs changes, which
its stamp under ``build/tdec/stamps`` records as hashes of its input files
and of the settings it reads. OpenROAD and the ABC mapping run at 8
threads. The stages are given in the following table.

==============  ==========================  ====================  ===============================
Target          Script                      Result                Work
==============  ==========================  ====================  ===============================
synth           ``flow/synth.tcl``          ``1_synth.v``         Yosys, delay mapping by ABC
floorplan       ``flow/floorplan.tcl``      ``2_floorplan.odb``   buffers out, scan cells, ties,
                                                                  outline, columns, captures,
                                                                  fences, halos, pins
pdn             ``flow/pdn.tcl``            ``3_pdn.odb``         grid, buses, taps
gplace          ``flow/global_place.tcl``   ``4_gplace.odb``      timing-driven
scan            ``flow/scan_stitch.tcl``    ``5_scan.odb``        chains by place
place           ``flow/detail_place.tcl``   ``6_dplace.odb``      port buffers, repair, legal
                                                                  placement
place-timing    ``flow/report_place.tcl``   reports               slow-corner timing, cells,
                                                                  congestion estimate, picture
==============  ==========================  ====================  ===============================

The clock tree, routing and finishing stages follow in the same pattern.
The macro clock pins are to be taken from the tree about 0.75 ns ahead of
the registers at the clock tree stage, which removes most of the macros'
input hold repair.

``make check-floorplan`` holds the placed DEF and the flow settings to the
plan: outline and utilization, macro columns and orientation, halos, pin
edges, taps equal to the sign-off configuration's power sources, eight
balanced chains that end on their own ports, and the routing layers.

``make ci-flow`` runs the flow through global placement and the stitched
chains and then fails on any of the following:

- a finding of the floorplan check on the stitched DEF, halos aside;
- a warning from reading any mode's constraints, such as a name that
  matches nothing, or from ``check_setup``, such as an unconstrained
  endpoint;
- a macro that is not fixed, turned by 90 degrees, inside the core, on the
  manufacturing grid and clear of the others;
- a supply pin off its rail, or a rail that is not in one piece;
- the early sign-off on the stitched database.

The floorplan check and the constraint check each have a case under
``tests/cases`` that shows they fail (a byte-lane pin on the north edge, a
misspelled port), and ``make ci-flow`` runs both. The supply check first
failed on the unconnected buffers of a real run.

10 Release 1.2 Outline
======================

Release 1.2 synthesizes release 1.1's RTL with clock gates, and its
outline is derived by the rule of section 2 from its own netlist. The
growth allowance is set from its own clock tree: every gated net has a
tree of its own, and run gated-1's tree stage reached 1,547,834 um2 of
cells. Release 1.0's growth from the tree stage to the final database
(29,789 um2) was added, which gives 1.15 over the floorplan's cells. The
derivation is given in the following table.

=====================================  ================  ==================
Step                                   Area              Note
=====================================  ================  ==================
Synthesized cells, without buffers     1,065,986 um2     59,631 cells
With scan cells and ties               1,346,292 um2     floorplan stage
Grown by 15 %                          1,548,236 um2
Macros                                 1,222,921 um2
Core at 53 %                           5,228,598 um2
Die height at 1.6:1, on the row grid   1825.74 um        477 rows
Die width at 1.6:1, on the site grid   2921.28 um        6,044 sites
Core at this die                       5,230,893 um2     52.98 % expected
=====================================  ================  ==================

The die is 5,333,498 um2, 0.8 % under release 1.0's. The macro columns,
the strip rule, the pin order and edges, the grid and the taps' rule are
release 1.0's, placed by the same scripts on this outline. The taps of
the supplies stand at the following positions, and the sign-off
configuration of release 1.2 feeds each rail there.

======  ================  ==================
Rail    South edge (x)    North edge (x)
======  ================  ==================
VDD     736, 2184 um      1420, 1500 um
VSS     1420, 1500 um     736, 2184 um
======  ================  ==================

The east pins start one pitch-rounded position below the middle, rounded
up, so that lanes 0 and 1 stay south and lanes 2 and 3 north of the
middle on any outline. On release 1.0's outline this gives the same
positions as before.
