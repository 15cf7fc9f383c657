==========================================================
Run route-5: Denser Grid, Two ECO Rounds, RTL Names
==========================================================

This run took the RTL of the freeze (309624e) through every stage again
from the power grid, at eight threads, for the three sign-off checks and
the current density that run route-4 left open. The flow is that of
commits 97b3ef3 and ebe71b7.

1 Changes and Their Causes
==========================

The changes are given in the following table.

=============================  ================================  ==================================
Change                         Cause in run route-4              Expected effect
=============================  ================================  ==================================
TopMetal1 straps 33.6 um       Metal1 rails at 73.8 % of the DC  Rail current at each via stack
apart, VDD and VSS 16.8 um     limit (check-em), against 60 %    two thirds of before, about 49 %
apart (were 50.4 and 25.2)
Global-route repair with 20 %  Slew on macro data pins 0.99 ns   Fewer slew misses once routed
slew and capacitance margin,   against 0.6 after routing, 0.60
fanout repaired again after    at global route
the setup repair
Two ECO rounds, each on the    Buffers of the first ECO drove    The second round sizes those
parasitics extracted from the  428 and 476 fF on the BIST        drivers on their real wires
round before; the second only  broadcast nets, which had no
sizes drivers up               parasitics during the repair
The clock port's net and the   A 94 um gap left by the ECO       No open trunk after any round
trunk routed again in every    route (found by sign-off)
ECO round
Registers of the final         rtl check: 3,105 registers        rtl passes
netlist named after their      differ, 519 macro inputs
output nets in the flat RTL
=============================  ================================  ==================================

2 Placement, Tree and Global Route
==================================

Placement and the clock tree gave the same figures as runs place-10 and
tree-2 (setup -0.07 ns and TNS -0.53 ns at detailed placement, 698 hold
buffers and +0.01 ns after the tree), since the straps block no row. The
global route had no overflow on either pass. Metal2 lost 8.7 % of its
tracks to the denser via stacks (336,335 against 368,289), and its usage
rose from 48.6 to 49.5 %. The figures are given in the following table.

=====================================  ===============  ===============
Figure                                 route-4          route-5
=====================================  ===============  ===============
Setup WNS / TNS, first global route    -0.33 / -6.99    -0.37 / -7.60
Hold WNS, first global route           -0.07            -0.08
Setup WNS after repair                 -0.03            -0.19
Hold WNS after repair                  0.00             -0.17
Overflow, both passes                  0                0
Wire length, second pass               8,954,920 um     9,005,832 um
=====================================  ===============  ===============

The setup miss after repair is in decoder 1's backward ring (metrics to
pairs), whose launch clock behind the head clock gate arrives 0.34 ns
after the capture clock. The hold miss is on ``scan_in[0]``, whose input
delay is taken from a packer lane's clock. Both are left to the ECO, which
times extracted wires.

3 Detailed Route
================

The detailed router converged in six iterations and 30 minutes, with no
violation left. The figures are given in the following table.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Violations after iterations 0 to 6     36,840, 5,342, 4,805, 89, 5, 5, 0
Wire length                            7,304,016 um
Wire on Metal2 / 3 / 4 / 5             1.325 / 1.933 / 2.180 / 1.867 m
Wire on TopMetal1 and TopMetal2        0
Vias                                   636,890
Antenna violations (check_antennas)    48 nets, 52 pins
=====================================  ===================================

4 ECO Rounds
============

Both rounds time the routed database on its extraction at 1.12 and 0.88
times the nominal capacitance, as sign-off does. The first round repairs
by buffering and sizing, the second only by sizing and pin swaps, and hold
buffers go in after either.

The design of the second round was tried first on the first ECO database
of run route-4. There, a second round that buffered again inserted 64
buffers without parasitics on their nets, among them three on the scan and
test enables with 0.46 pF each, and the round's own extraction afterwards
read setup at -2.34 ns against -0.34 ns before it. A round that only takes
the drivers of the pins over a limit up two sizes cleared all 69 slew and
capacitance misses of that database in one pass (35 drivers), without a
new net. The round's timer counts antenna diodes as fanout, which sign-off
does not (``signoff help timing``), and the first round's 26 fanout misses
came mostly from the diodes of the global route's antenna repair. The
second round therefore repairs no fanout.

The first attempt of round 1 ran to its last antenna round and then
stopped on its final lines (``invalid command name "no"``), because its
script was changed while the tool was still reading it. Its database was
lost, and the round ran again unchanged from the same routed database,
with the same figures. Scripts of a running stage are no longer edited.

The first round's figures are given in the following table.

=====================================  ===================================
Figure                                 Round 1
=====================================  ===================================
Setup WNS / TNS, slow corner, routed   -0.564 / -13.67 ns
Hold WNS, routed                       -0.015 ns
Slew / capacitance / fanout misses     62 / 28 / 26 found by the repair
Clock buffers over the fanout limit    2, each given a twin
Buffers inserted, cells resized        109, 3 (design); 12 (setup)
Setup WNS after repair (no new wires)  +0.052 ns
Hold buffers                           87, hold WNS +0.050 ns
Nets routed again                      769
Antenna rounds                         58, 2 and 1 nets, 1 left
=====================================  ===================================

The second round read the first round's extracted wires. The first
round's buffers on the scan and test enables (``fanout37174`` and
``fanout37175``) and on the BIST broadcast nets had no parasitics when
they were placed, and they left the clock gates' ``SCE`` pins at 3.19 ns
of slew against 2.51 ns and setup at -2.814 ns (TNS -31.02 ns). The
second round's figures are given in the following table.

=====================================  ===================================
Figure                                 Round 2
=====================================  ===================================
Setup WNS / TNS on round 1's wires     -2.814 / -31.02 ns
Hold WNS on round 1's wires            +0.024 ns
Slew and capacitance misses            48
Drivers taken up two sizes             32 in the first pass, none left
                                       over a limit after it
Setup WNS after sizing                 -0.986 ns (15 endpoints)
Setup WNS after sizing and swaps       +0.067 ns (7 resized, 3 swapped)
Hold buffers                           2, hold WNS +0.051 ns
Nets routed again                      198
=====================================  ===================================

The second round's antenna repair left one net, ``net1576`` to the BIST
mask pin ``A_BIST_BM[29]`` of ``g_buffer[5]``, at a cumulative Metal2
ratio of 245.6 against 200. The first round had left the same net at
215.4 after its three rounds of diodes. Why the diodes do not bring this
net under the limit was not examined. The trunk stage then routed both
trunk nets again with no violation.

5 Sign-off Run 4 and Own Checks
===============================

The full sign-off run on the final database (``signoff run
signoff/tdec.toml --record -j 13``, output ``build/signoff-4``, the kit's
extra DRC rules left out as at a release) gave the results in the
following table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
lock, design, bench, coverage,         pass (28 checks)
mutants, gatesim, size, equiv, rtl,
structure, crossings, placement,
macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained,
exceptions, goals
antenna                                open: ``net1576`` at 245.6 against
                                       200 on Metal2 (section 4)
=====================================  ===================================

The worst slack per mode and corner is given in the following table, in
ns.

=========  ===============  ===============  ===============
Mode       Slow, setup      Typical, setup   Fast, setup
           / hold           / hold           / hold
=========  ===============  ===============  ===============
func       +0.184 / +0.203  +1.833 / +0.110  +2.388 / +0.057
shift      +4.379 / +0.203  +5.531 / +0.110  +6.179 / +0.057
capture    +0.184 / +0.203  +1.833 / +0.110  +2.388 / +0.057
bist       +0.184 / +0.203  +1.833 / +0.110  +2.388 / +0.057
=========  ===============  ===============  ===============

The verdict is SIGNOFF OPEN, with antenna the only open check. Setup
improved from -0.238 to +0.184 ns and slew, capacitance and fanout now
pass, as does the comparison with the RTL. Power is 162.0 mW, the worst
static drop 0.93 % (1.13 % in run route-4, with straps 50.4 um apart), the
utilization 51.8 % with 93,283 placed cells of 1,573,950 um2, and the wire
7.31 m with 638,592 vias. DRC ran the kit's main rules and found nothing,
and LVS passed. The figures were recorded in ``runs/signoff.csv``.

The own checks on the final database gave the results in the following
table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
check-scan (``10_final.v``)            pass, 8 chains of 1,607 or 1,608,
                                       3,472 shift cycles
check-bist (``10_final.v``)            pass, 12 results, done 5,280 cycles
                                       after Update-DR, no fail bit
check_floorplan.py (``10_final.def``)  pass
check-trunk                            pass, both trunk nets 0.400 um
                                       wide, no other net on TopMetal1 or
                                       TopMetal2
check-em (sign-off run 4 currents)     fail: Metal1 at 82.4 % of the DC
                                       limit, 22 segments over 60 %
=====================================  ===================================

The denser straps did not help the current density. The worst Metal1
segments are the same as in run route-4, at x 2375 to 2433 um on the VSS
rail at y 1795.5 um and on short VDD pieces at y 1791 and 61 um, and their
current rose with the power. Via1 at a strap carries at most 4.5 % of its
limit, so these rails draw their current from somewhere other than the
core straps. The grid there was not examined in this run, and the cause
is not found.

The tool's lines::

    PASS  slack        78 of 78 items passed, 476 s
    PASS  electrical   37 of 37 items passed, 452 s
    OPEN  antenna      0 of 1 items passed, 196 s
    FAIL: Metal1 82.4%, 0.2141 mA of 0.2600 mA, 0.26 um, VDD 2397.61,1791.38 to 2397.67,1792.11
