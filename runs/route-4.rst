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
signoff/tdec.toml``, output ``build/signoff/tdec``) gave the results in the
following table. It was stopped after 91 minutes, once the second ECO's
database existed, while the kit's extra DRC decks were still running (two
of them had finished with no marker). Its drc, goals and record checks
did not report.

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

6 Trunk Stage and Sign-off Run 3
================================

Sign-off run 2 on the second ECO's database (output
``build/signoff-2``, stopped after 30 minutes) found the net from the
root buffer to the tree only partly extracted. The second ECO's detailed
route had left a 94 um gap on Metal5 in that net, at x 293.6 to 387.8 um,
without reporting it. The new stage ``9_trunk`` routes the ``clk`` net and
that net again from their guides (8 minutes of routing, no violation, no
antenna violation), and the final database is written from it.

Sign-off run 3 on that final database (``signoff run signoff/tdec.toml
--record``, output ``build/signoff-3``, with the kit's extra DRC rules left
out as at a release) gave the results in the following table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
lock, design, bench, size, coverage,   pass (26 checks)
mutants, gatesim, equiv, structure,
crossings, placement, macros, grid,
routing, antenna, parasitics,
corners, clocks, sdc, constrained,
exceptions, power, ir, drc, lvs,
goals
slack                                  open: setup -0.238 ns at one
                                       endpoint at the slow corner in
                                       func, capture and bist; hold
                                       passes everywhere
electrical                             open: slew on 67 macro BIST pins
                                       at the slow corner, 22 typical,
                                       3 fast; 476 and 428 fF on the
                                       buffers fanout37128 and
                                       fanout37127
rtl                                    open: see section 5
=====================================  ===================================

The worst slack per mode and corner is given in the following table, in
ns.

=========  ===============  ===============  ===============
Mode       Slow, setup      Typical, setup   Fast, setup
           / hold           / hold           / hold
=========  ===============  ===============  ===============
func       -0.238 / +0.206  +1.811 / +0.111  +2.371 / +0.057
shift      +5.559 / +0.206  +6.291 / +0.111  +6.702 / +0.057
capture    -0.238 / +0.206  +1.811 / +0.111  +2.371 / +0.057
bist       -0.238 / +0.206  +1.811 / +0.111  +2.371 / +0.057
=========  ===============  ===============  ===============

Power is 161.5 mW, the static drop 1.13 % on VDD and 1.14 % on VSS, the
utilization 51.7 % with 93,111 placed cells of 1,571,757 um2, and the
wire 7.27 m with 631,800 vias. DRC ran the kit's main rules only, in 32
minutes.

The tool's lines::

    SIGNOFF OPEN tdec (not signed off): 26 passed; open: rtl, slack, electrical
    PASS  drc          3 of 3 items passed, 1907 s
    PASS  lvs          11 of 11 items passed, 1846 s
    fail setup/func/slow_1p08V_125C: -0.23814 ns (at least 0), u_mbist_controller.compare_expect[1]$_DFF_PN0_/Q to g_buffer[6].u_sram.bist_mismatch$_DFF_P_/D

7 Not checked
=============

The kit's extra DRC rules and the stricter antenna deck of the kit were
not run on the final GDS. The BIST broadcast nets were not repaired after
sign-off run 3, so no run shows them fixed.
