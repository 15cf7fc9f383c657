==========================================================
Run route-4: Detailed Route and Routed ECO
==========================================================

This run took the global-routed database of run route-3 (RTL 309624e,
flow commit 05fb816 and its successors) through detailed routing, the ECO
stage and the final database, at eight threads.

1 Detailed Route
================

The detailed router converged in six iterations and 35 minutes, with no
violation left. The figures are given in the following table.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Pin access                             5 min 49 s
Violations after iterations 0 to 6     25,592, 4,294, 3,660, 91, 5, 5, 0
Wire length                            7,264,281 um
Wire on Metal2 / 3 / 4 / 5             1.401 / 1.937 / 2.105 / 1.822 m
Wire on TopMetal1 and TopMetal2        0
Vias                                   630,221
Antenna violations (check_antennas)    51 nets, 53 pins
=====================================  ===================================

The tool's lines::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER TopMetal1 = 0 um.
    [INFO ANT-0002] Found 51 net violations.

2 First ECO and Sign-off Run 1
==============================

The first ECO stage (commit 4c38374) timed the routed database on the kit's
nominal extraction. Only three setup endpoints missed, all in decoder 1's
scheduler, and one resized cell mended them. Hold repair to the 0.05 ns
margin added 17 buffers, 293 nets were routed again, and two rounds of
antenna repair inserted 63 and 5 diodes and left no violation.

The full sign-off run on that final database (``signoff run
signoff/tdec.toml``, 13:45 to 16:00, output ``build/signoff/tdec``) gave the
results in the following table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
lock, design, bench, size, coverage,   pass
mutants, gatesim, equiv, crossings,
placement, macros, grid, routing,
antenna, parasitics, corners, clocks,
sdc, constrained, exceptions, power,
ir, lvs
structure                              fail: ``fb_data[21]`` constant and
                                       ``in_data[30]`` unread, both by
                                       the interface, now under [[allow]]
slack                                  fail: setup -0.178 ns at the slow
                                       corner in func, capture and bist
                                       (14 endpoints, TNS -1.175 ns); hold
                                       passes
electrical                             fail: 21 slew pins (worst
                                       ``g_bank[1]`` ``A_DIN[42]``, 0.98 ns
                                       against 0.595 ns), 4 capacitance
                                       pins, 2 clock buffers with fanout
                                       15 and 16 against 8
rtl                                    fail: see section 5
IR drop                                1.13 % VDD, 1.14 % VSS
=====================================  ===================================

The setup misses ran from the packer's read parity into ``g_buffer[1]``'s
write enable and from the input writer's descriptors into decoder 1's
scheduler. Sign-off takes the slow corner's capacitance at 1.12 times the
nominal extraction, which the first ECO did not, and no repair had run on
extracted slew.

3 Second ECO
============

The ECO stage now reads the SPEF at 1.12 and 0.88 times the nominal
capacitance for the slow and fast corners, as sign-off does (commit
a9be968). It gives each clock buffer over the fanout limit a twin that
takes half its loads, repairs slew and capacitance with 20 % margin, then
setup and hold, and routes the changed nets. The figures are given in the
following table; the repaired figures count the new nets without wires.

=====================================  ===============  ===============
Figure                                 Routed           After repair
=====================================  ===============  ===============
Setup WNS, slow corner, 1.12 x C       -0.75 ns         +0.114 ns
Setup TNS                              -7.17 ns         0
Hold WNS, both corners                 -0.00 ns         +0.050 ns
Slew / capacitance / fanout pins       76 / 25 / 26     n/a
=====================================  ===============  ===============

Repair inserted 113 buffers and resized 13 cells, hold repair added 56
buffers, and 702 nets were routed again with no violation left. Two rounds
of antenna repair inserted 76 and 4 diodes and left none.

The tool's lines::

    ECO: delaybuf_5_tck drove 15 clock pins, 8 move to its twin
    ECO: clkbuf_0_g_decoder[1].u_dec_core.g_ring[1].u_backward.head_clk drove 16 clock pins, 8 move to its twin
    [INFO RSZ-0038] Inserted 113 buffers in 123 nets.
    ECO: 702 nets routed again
    [INFO ANT-0002] Found 0 net violations.

4 Own Checks on the Final Database
==================================

The own checks on the final database of the first ECO gave the results in
the following table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
check-scan (``10_final.v``)            pass, 8 chains of 1,607 or 1,608
check-bist (``10_final.v``)            pass, 12 results, no fail bit
check_floorplan.py (``10_final.def``)  pass
check-trunk                            fail: a 1.26 um Metal2 taper at the
                                       root buffer's output pin on
                                       ``clock_trunk`` is 0.20 um wide; the
                                       ``clk`` net from the port to the
                                       root buffer passes
check-em (sign-off run 1 currents)     fail: Metal1 rails at up to 73.7 %
                                       of the DC limit at 1.25 times
                                       161 mW, near x = 2395 um at the
                                       first and last rows
=====================================  ===================================

5 RTL Comparison
================

The ``rtl`` check compares the final netlist with the RTL register by
register. It paired most registers but found 6 whose next state differs
(``frame_slot``, ``sync_error`` and four in the decoders), 3,099 without a
partner, and 519 macro inputs that differ. Bench runs on both netlists
(``gatesim``) and the equivalence of the final and synthesized netlists
(``equiv``) pass. A trial resynthesis with the BIST controller's ``unique
case`` changed to a plain ``case`` (219 more cells) still failed the check
on the synthesized netlist (110 registers differ, 1,804 without partner),
so that is not the cause, and the change was not kept. The cause is not
found.
