==========================================================
Run tree-2: Shallower Tree and Early Macro Clocks
==========================================================

This run took the placed database of run place-10 (RTL 309624e, flow
commit b5f0e3a) through the clock-tree stage at eight threads. Run tree-1
had built 18 or 19 buffer levels, because the tree builder repeats its
buffers every 100 um across a 2.9 mm core, and only the window banks got
their early clock.

1 Changes
=========

The buffer distance is 200 um (``CLOCK_BUFFER_DISTANCE``), the upper end
of what served on this kit. A macro's clock pin is now hung on the tree
net whose arrival plus 0.5 ps per um of distance from the clock pin comes
closest to the target, within 600 um (``MACRO_CLOCK_REACH``). A first
attempt ran ``repair_clock_nets`` after the macro pins were connected, and
stopped with ``EST-0104`` (inconsistent parasitics state), so the macro
nets are left to the tree's buffers.

2 Results
=========

The figures after timing repair, on the placement's wire estimate, are
given in the following table.

=====================================  ===============  ===============
Figure                                 tree-1           tree-2
=====================================  ===============  ===============
Register tree levels                   18 or 19         12 or 13
Register mean clock arrival (slow)     3.474 ns         3.020 ns
Macro clock target                     2.724 ns         2.270 ns
Macro clock arrivals                   2.783 to 3.751   1.954 to 3.025
Setup, slow corner                     +0.05 ns         +0.01 ns
Hold, both corners                     +0.05 ns         +0.05 ns
Hold buffers                           1,339            698
Utilization                            52 %             52 %
=====================================  ===============  ===============

The tool's lines::

    Register mean clock arrival 3.020 ns, macro target 2.270 ns
    Macro clock g_buffer[4].u_sram.u_macro/A_CLK from clkbuf_8_84_0_clk_regs/X at 3.025 ns against 2.270
    [INFO RSZ-0032] Inserted 698 hold buffers.
    Design area 2785128 um^2 52% utilization.

3 Diagnosis
===========

Fifteen of the sixteen macros are clocked 0.39 to 0.94 ns before the
registers' mean arrival. Buffer 2A (``g_buffer[4]``, column 1 north) found
no early net within reach and is clocked at the mean. The macro clock is
hung from the driver's output, so the arrivals above are at the tree
buffer, not at the macro pin.

4 Not checked
=============

The clock slew and skew at the macro pins on routed wires, and the clock
figures of the sign-off run.
