==========================================================
Procyon-TDEC Integration Notes
==========================================================

``tdec`` is placed in the chip as one hard block of 2960.16 x 1859.76 um in
IHP SG13G2. It contains its sixteen SRAM macros, its own power grid up to
TopMetal2 and the clock tree of its core clock. The equalizer connects on
the west edge and the Reed-Solomon decoders on the east edge. The clock and
reset pins are on the west edge, the test pins on the south edge, and the
north edge holds only supply taps.

1 Views
=======

The views are made from the final database by ``make views``, which first
brings the flow up to that database where it is out of date. They are
written to ``build/tdec/views/`` beside the final netlist and GDS, and none
of them is committed. The netlist comes from the final stage and the GDS
from ``make gds``. ``make views`` lists both and fails when either is
missing. The views are given in the following table.

==========================  ==========================  ================================================
View                        File under ``build/tdec/``  Content
==========================  ==========================  ================================================
LEF abstract                ``views/tdec.lef``          Outline, signal pins, ``VDD`` and ``VSS`` taps,
                                                        an obstruction on every occupied layer
Liberty model, slow corner  ``views/tdec_slow.lib``     Cells and macros at 1.08 V and 125 C
Liberty model, fast corner  ``views/tdec_fast.lib``     Cells at 1.32 V and -40 C, macros at 1.32 V
                                                        and -55 C
Parasitics                  ``views/tdec.spef``         Extraction of the final database
Netlist                     ``10_final.v``              Scan-inserted netlist without fill cells
GDS                         ``10_final.gds``            Layout with the kit's cell and macro layouts
==========================  ==========================  ================================================

In the final netlist a register is named after its output net as the flat
RTL names it, followed by its type (``sync_error[0]$_DFFE_PN0P_``), so that
a register which drives a port of its module takes the name of the net in
the module above. The stages before the final one keep the name inside the
register's own unit (``u_iw_writer.sync_error[0]$_DFFE_PN0P_``), and
``build/tdec/register_names.txt`` lists each renamed register. The
synthesized netlist that is compared with the final one,
``1_synth_named.v``, carries the final names.

Before the abstract is written, the signal pins and supply taps of the
final DEF are held to the pin plan by the floorplan check, and the target
stops on any pin or tap that is off the plan.
The abstract obstructs the whole block on each layer that holds a shape.
The grid and the wiring occupy every layer from Metal1 to TopMetal2, so no
chip wiring may cross the block.

Each Liberty model is written in an OpenROAD session that loads only the
libraries of its corner and the one SPEF. With both corners loaded, the
fast model took the clock-to-output of the slow corner, which would hide a
hold miss at the chip level. The models are made in the functional mode
(``test_mode`` and ``scan_en`` at 0, the BIST idle). Their inputs have no
driving cell, so every arc counts from the block pin, and the chip applies
its own drivers, loads, derates and uncertainty. Each model holds the
following arcs:

- setup and hold of every synchronous input against ``clk`` or ``tck``,
- clock-to-output of every synchronous output as a table over its load,
  with ``tdo`` on the falling edge of ``tck``,
- the minimum and maximum insertion delay of ``clk`` inside the block.

``rst_n`` and ``trst_n`` have no arcs, because they are asynchronous.
``in_data[30]`` is reserved and loads nothing, and ``fb_data[21]`` is tied
low because lane 0 carries only channels 0 and 1, so neither has an arc.
``VDD`` and ``VSS`` appear in the models as pins without arcs. Every timing
figure of the block comes from the final run and stands in these models.
The budgets that the chip must meet at the ports are those of the
Procyon-TDEC Interface, section 1.2.

2 Pin Order
===========

Every signal pin lies on the die edge at a pitch of 3.36 um. The pins are
1.0 x 0.3 um on Metal3 on the west and east edges and 0.3 x 1.0 um on
Metal2 on the south edge. The order is given in the following table, from
south to north on the west and east edges and from west to east on the
south edge. A position is the pin centre in um from the block's lower-left
corner (y on the west and east edges, x on the south edge), as read from
the abstract of the global-routed database.

=====  ==================================================  ====================
Edge   Pins in order                                       Positions (um)
=====  ==================================================  ====================
West   ``fb_data[0]`` to ``fb_data[22]``                   789.60 to 863.52
West   ``fb_valid[0]``                                     866.88
West   ``in_ready``                                        870.24
West   ``in_valid``                                        873.60
West   ``in_data[0]`` to ``in_data[15]``                   876.96 to 927.36
West   ``clk``                                             930.72
West   ``rst_n``                                           934.08
West   ``in_data[16]`` to ``in_data[31]``                  937.44 to 987.84
West   ``fb_valid[1]``                                     991.20
West   ``fb_data[23]`` to ``fb_data[45]``                  994.56 to 1068.48
East   ``out_valid[0]``, ``out_first[0]``,                 863.52 to 893.76
       ``out_data[0]`` to ``out_data[7]``
East   ``out_valid[1]``, ``out_first[1]``,                 897.12 to 927.36
       ``out_data[8]`` to ``out_data[15]``
East   ``out_valid[2]``, ``out_first[2]``,                 930.72 to 960.96
       ``out_data[16]`` to ``out_data[23]``
East   ``out_valid[3]``, ``out_first[3]``,                 964.32 to 994.56
       ``out_data[24]`` to ``out_data[31]``
South  ``scan_in[0]`` to ``scan_in[7]``                    1444.80 to 1468.32
South  ``scan_en``, ``test_mode``, ``trst_n``, ``tck``,    1471.68 to 1491.84
       ``tms``, ``tdi``, ``tdo``
South  ``scan_out[0]`` to ``scan_out[7]``                  1495.20 to 1518.72
=====  ==================================================  ====================

Each group takes consecutive positions. Byte lanes 0 and 1 lie in the
south half of the east edge, below the middle at 929.88 um. The final
abstract is the reference for every position.

3 Clock and Reset Connection
============================

The clock and reset pins are connected as given in the following table.

==========  =====  =========================================================
Pin         Edge   Connection
==========  =====  =========================================================
``clk``     West   Core clock, 137 MHz, from the chip's clock tree
``rst_n``   West   Core reset, active low, asynchronous assertion
``tck``     South  Test clock, 25 MHz, asynchronous to ``clk``, TAP only
``trst_n``  South  TAP reset, active low, asynchronous
==========  =====  =========================================================

``clk`` drives a single load, the root buffer ``clock_root``
(``sg13g2_buf_16``), which is placed about 20 um inside the core at the
pin's height and drives the trunk to the root of the block's tree. The port net
and the trunk are drawn at twice the minimum width and spacing. The pin
capacitance is given in the Liberty models. The insertion delay from the
pin to the registers and macros is a figure of the final run (see the run
records), and the models hold it as the minimum and maximum clock tree
paths of ``clk``. The setup, hold and clock-to-output arcs of the models
count from the pin, so the chip balances the neighbors' registers against
them.

``rst_n`` is asserted asynchronously and released through ``reset_sync``,
a two-stage synchronizer on ``clk``. It can therefore come from any source
without timing to ``clk``, but ``clk`` must run for the release to take
effect. The reset sequence and the rise of ``in_ready`` after release are
given in the Procyon-TDEC Interface, section 9.1. When ``test_mode`` is
high, ``rst_n`` reaches the registers directly (section 5).

``tck`` clocks only the TAP, and the crossings between ``tck`` and ``clk``
are synchronized inside the block. ``trst_n`` puts the TAP into
Test-Logic-Reset without affecting the ``clk`` domain, and it may be
released with the timing of ``tms`` (Procyon-TDEC Interface, section 9.2).

4 Power Connection
==================

The block has one supply pair, ``VDD`` and ``VSS``. The macros' array
supply is joined to ``VDD`` inside the block. Each rail enters at four
TopMetal2 taps, two on the north edge and two on the south edge, at a
quarter and three quarters of the core width. A tap is a 20 x 10 um pin on
the 10 um TopMetal2 bus of its rail that runs along the edge. The tap
centres are given in the following table in um from the block's lower-left
corner. They are the power sources of the sign-off configuration.

====  ==================================  ======================================
Rail  South taps (x, y)                   North taps (x, y)
====  ==================================  ======================================
VDD   (744.00, 16.34), (2216.00, 16.34)   (744.00, 1828.42), (2216.00, 1828.42)
VSS   (744.00, 31.34), (2216.00, 31.34)   (744.00, 1843.42), (2216.00, 1843.42)
====  ==================================  ======================================

The ``VDD`` bus is the outer one on the south edge and the ``VSS`` bus is
the outer one on the north edge. The chip grid must reach all eight taps.
Note that the taps of the inner bus lie behind the outer bus on the same
layer, and TopMetal2 is the top metal, so a chip wire can reach them only
through a gap in the outer bus, which the current grid does not have. The
taps of the two rails must move apart along the edge, with a gap in each
outer bus beside the inner bus's taps, before the block is placed in a
chip.
The static drop and current density of the block are signed off from the
taps, so the drop of the chip grid up to them adds to the block's own. The
Procyon-TDEC Floorplan, Power Grid and Constraints, section 6, sizes the
buses and straps. The current of the final run comes from the IR analysis
of its sign-off run.

5 Test Access
=============

Every ``clk`` register is a mux-D scan cell on one of eight chains, with
``scan_in[7:0]`` and ``scan_out[7:0]`` on the south edge. ``scan_en``
drives every scan enable and the test enable of every clock gate.
``test_mode`` is high in scan shift and capture, where it makes ``rst_n``
act on the registers directly, and it must be held low in functional
operation and during BIST. The TAP's own ``tck`` registers are not on the
chains. The settings of both pins in each mode are given in the
Procyon-TDEC Floorplan, Power Grid and Constraints, section 8.1, and the
scan port budgets in the Procyon-TDEC Interface, section 1.2. The Liberty
models are made in the functional mode, so they hold no shift timing. The
chain lengths of the final netlist are found by the scan shift check.

The TAP follows IEEE 1149.1 on ``tck``, ``tms``, ``tdi``, ``tdo`` and
``trst_n``, with a 4-bit instruction register and no boundary-scan
register. ``tdo`` changes on the falling edge of ``tck``. The instructions
are given in the following table.

======  ==============  ======  ===============================================
Code    Instruction     Length  Use
======  ==============  ======  ===============================================
0x1     IDCODE          32      Device ID 0x17DEC001, selected after reset
0x2     BIST_CONTROL    1       BIST request level, a rising edge starts a run
0x3     BIST_STATUS     18      Running, done and one fail bit per macro
0x4     ERROR_STATUS    8       Sync error and overrun flags of each channel
0xF     BYPASS          1       Bypass, also selected by every other code
======  ==============  ======  ===============================================

A BIST run tests the eight south macros and then the eight north ones with
March C- at the ``clk`` rate. While it runs, the functional logic is held
as in reset. The registers, the macro numbering and the run sequence are
given in the Procyon-TDEC Interface, section 10.
