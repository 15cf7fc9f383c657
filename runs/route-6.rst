==========================================================
Run route-6: Macro Ties Beside Their Pins
==========================================================

This run took the RTL of the freeze (309624e) through every stage again
from detailed placement, at eight threads, for the antenna net that run
route-5 left open. The flow is that of commit 2816de1, which differs from
run route-5's only in detailed placement, up to the trunk stage, and that
of commit 3540b7e, which adds the fix stage after it (section 5).

1 Changes and Their Causes
==========================

The change is given in the following table.

=============================  ================================  ==================================
Change                         Cause in run route-5              Expected effect
=============================  ================================  ==================================
Each tie cell of a constant    The 1,680 tie cells of constant   Tie nets of a few micrometres,
macro pin is set in the row    macro pins lay 200 to 700 um      about 0.8 m less wire, no long
of its pin, just outside the   from their pins after global      Metal2 run on a macro input
pin-edge halo, before          placement. ``net1576`` to
legalization                   ``A_BIST_BM[29]`` of
                               ``g_buffer[5]`` ran 240 um on
                               Metal2 up the channel beside the
                               macro to the pin, a cumulative
                               ratio of 245.6 against 200, and
                               its eleven diodes joined it only
                               on Metal3, where they count for
                               nothing on Metal2
=============================  ================================  ==================================

The ties stood where global placement left them, in the same pattern of
offsets from their macros in every column and none beside its pin, so
global placement did not pull them to the pins of the rotated macros. Why
was not examined; the new step moves each tie after it.

2 Placement, Tree and Global Route
==================================

Detailed placement moved all 1,680 ties, the farthest by 709.9 um, and
gave the same timing estimate as before (setup -0.07 ns, TNS -0.53 ns).
The tree added 691 hold buffers (698 in run route-5). The global route had
no overflow on either pass. The figures are given in the following table.

=====================================  ===============  ===============
Figure                                 route-5          route-6
=====================================  ===============  ===============
Setup WNS / TNS, first global route    -0.37 / -7.60    -0.47 / -6.49
Hold WNS, first global route           -0.08            -0.15
Setup WNS after repair                 -0.19            +0.01
Hold WNS after repair                  -0.17            -0.00
Overflow, both passes                  0                0
Usage, second pass                     31.4 %           27.7 %
Wire length, second pass               9,005,832 um     8,125,380 um
=====================================  ===============  ===============

3 Detailed Route
================

The detailed router converged in six iterations and 28 minutes, with no
violation left. The figures are given in the following table.

=====================================  ===============  ===============
Figure                                 route-5          route-6
=====================================  ===============  ===============
Violations after each iteration        36,840, 5,342,   35,438, 5,107,
                                       4,805, 89, 5,    4,393, 101, 18,
                                       5, 0             0
Wire length                            7,304,016 um     6,449,857 um
Wire on Metal2 / 3 / 4 / 5             1.325 / 1.933 /  1.277 / 1.830 /
                                       2.180 / 1.867 m  1.818 / 1.525 m
Vias                                   636,890          627,704
Antenna violations (check_antennas)    48 nets,         36 nets,
                                       52 pins          41 pins
=====================================  ===============  ===============

4 ECO Rounds
============

The two ECO rounds are those of run route-5, each timing the routed
database on the extraction of the round before. The figures are given in
the following table.

=====================================  ===============  ===============
Figure                                 Round 1          Round 2
=====================================  ===============  ===============
Setup WNS / TNS at the start, slow     -0.326 / -1.11   -0.527 / -1.10
Hold WNS at the start                  -0.012           +0.025
Slew and capacitance misses            11               52
Repair                                 94 buffers in    24 drivers up
                                       95 nets, 1       two sizes; 2
                                       resized; 8       resized and 1
                                       resized and 1    pin swap for
                                       pin swap for     setup
                                       setup
Setup WNS after repair (no new wires)  +0.059           +0.083
Hold buffers                           91               4
Nets routed again                      767              188
Antenna rounds (nets)                  46, 3, 0         1, 0
=====================================  ===============  ===============

Round 1 gave three clock buffers over the fanout limit a twin each, as in
run route-5. In round 2 one driver stayed over its limit after the
sizing passes, with no larger size left. The trunk stage then routed both
trunk nets again with no violation. The final database has 6,458,166 um of
wire and 629,133 vias, and no antenna violation in OpenROAD's check.

5 Sign-off Run 5 and the Last Fix
=================================

The full sign-off run on that database (``signoff run signoff/tdec.toml
--record -j 12``, output ``build/signoff-5``) failed only in electrical:
one pin over its slew limit in every mode at the slow corner, the ``D``
pin of ``g_decoder[0].u_dec_core.u_app.branch_input[39]`` at 2.522 ns
against 2.507, driven by the ``sg13g2_o21ai_1`` ``_170300_`` over 770 um
of wire. The kit has no larger ``o21ai``, so the second ECO round's
sizing had left it. Every other check passed, antenna among them, with
setup +0.067 ns and hold +0.054 ns, 161.4 mW and 0.92 % of static drop.
A first attempt of that run was stopped three minutes in, since the
pending row for ``net1576`` had not been taken out and antenna failed on
it as a stale row.

A scripted stage after the trunk (``9_fix``, ``flow/eco_fix.tcl``) then
extracts the database, takes every driver over a slew or capacitance
limit two sizes up where the kit has them and else puts a buffer beside
it that takes its loads, and routes the changed nets again. On this
database it put ``fix_buffer_0`` (``sg13g2_buf_4``) after ``_170300_``,
added one hold buffer, and routed 16 nets again. The route left one
antenna net on the long wire, which one round of diodes cleared.

6 Sign-off Run 6 and Own Checks
===============================

The full sign-off run on the final database (``signoff run
signoff/tdec.toml --record -j 11``, output ``build/signoff-6``, the kit's
extra DRC rules left out as at a release) ended SIGNOFF PASS, with 29
checks passed and frozen, rebuilt, levels, faults and record not
applicable. The worst slack per mode and corner is given in the
following table, in ns.

=========  ===============  ===============  ===============
Mode       Slow, setup      Typical, setup   Fast, setup
           / hold           / hold           / hold
=========  ===============  ===============  ===============
func       +0.068 / +0.177  +1.884 / +0.105  +2.424 / +0.065
shift      +4.413 / +0.177  +5.548 / +0.105  +6.178 / +0.065
capture    +0.068 / +0.177  +1.884 / +0.105  +2.424 / +0.065
bist       +0.068 / +0.177  +1.884 / +0.105  +2.424 / +0.065
=========  ===============  ===============  ===============

Power is 161.4 mW, the worst static drop 0.92 % (VSS, 11.0 mV), the
utilization 51.7 % with 92,800 placed cells of 1,571,232 um2, and the wire
6.46 m with 629,149 vias (7.31 m and 638,592 in run route-5). DRC ran the
kit's main rules and found nothing, and LVS, antenna and routing passed.
The figures were recorded in ``runs/signoff.csv``, in place of those of
sign-off run 5.

The kit's extra DRC rules (``signoff run signoff/tdec-extra-rules.toml
--only drc``) passed on the GDS of this run before the fix stage, in 110
minutes at four cores, and on the GDS of run route-5 in 95 minutes at six.
The fix stage changed one buffer, one hold buffer, one diode and 16 nets
after that GDS; the extra rules were not run on the final GDS.

The stricter copy of the kit's antenna deck (diode counted only on the
gate's own net, ``signoff help closing``) marked 38 gate shapes over the
ratio of 200 on the final GDS, in 19 pairs of equal ratio, against 62 on
the GDS of run route-4. Ten are over 220, the most that note lets stand:
260.6, 255.6, 237.9, 236.9 and 224.6, each a pair. All lie inside SRAM
macros (``g_buffer[5]``, ``g_buffer[1]``, ``g_buffer[2]``, ``g_store[0]``
and ``g_bank[2]``), on nets of their input pins that climb to Metal3 or
Metal4 with no diode of their own. The run took 40 minutes.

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
check-latency (sign-off run 6 logs)    pass, 336.5 positions, 18,656 +
                                       828 <= 21,182 cycles
check-em (sign-off run 6 currents)     fail: Metal1 at 83.6 % of the DC
                                       limit, 22 segments over 60 %, in
                                       the rail pieces that the grid
                                       model's pin joints load
check-em-grid (sign-off run 6 power)   pass: Metal1 28.3 %, TopVia1
                                       18.1 %, TopMetal2 16.8 %, every
                                       other layer and via under 13 %
=====================================  ===================================

The tool's lines::

    PASS  antenna      1 of 1 items passed, 425 s
    PASS  electrical   37 of 37 items passed, 582 s
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL: Metal1 83.6%, 0.2174 mA of 0.2600 mA, 0.26 um, VDD 2394.38,61.22 to 2394.43,60.25
    PASS: current density without pin joints
