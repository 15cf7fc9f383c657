==========================================================
Run route-7: Outline at 53 %, Taps on the Die Edge
==========================================================

This run took the RTL of the freeze (309624e) through every stage again
from the floorplan, at eight threads, with the flow of commit b0d82d8.
Three faults of run route-6 that sign-off does not judge changed the
floorplan and the grid, so nothing of that run was kept.

1 Changes and Their Causes
==========================

The changes are given in the following table.

=============================  ================================  ==================================
Change                         Cause in run route-6              Expected effect
=============================  ================================  ==================================
Core 2913.12 x 1810.62 um,     51.7 % utilization in the final   53 % in the final database, die
die 2933.28 x 1833.30 um       database: the 18 % growth         area 5,377,582 um2, under the goal
(1.6:1), from a growth         allowance over-estimated the      of 5,380,000
allowance of 13 %              13.0 % that was measured
Every supply tap a TopMetal2   The inner bus's taps could not    All eight taps reachable from
feed from the die edge, the    be reached by a chip wire on      outside on TopMetal2
outer bus cut where the        TopMetal2 without crossing the
inner bus's feed passes        outer bus
Macro inputs stand in at       Global placement saw the pins of  Ties and drivers placed towards
their pins during global       the rotated macros 239 or 333 um  the real pins (run place-11)
placement                      off their real places
A diode beside each logic-     38 gates inside SRAM macros over  Every macro input net carries a
driven macro input before      200 in the stricter antenna       diode of its own
the global route's repair      deck, on nets with no diode of
                               their own
=============================  ================================  ==================================

2 Floorplan, Placement and Tree
===============================

The floorplan stage expected 52.97 % at the fixed outline. The grid check
found both rails in one piece, and the floorplan check, with its new tap
rule, passed on the detailed placement. The tap step removed one TopVia2
array of the outer bus in each gap. Global placement with the macro pin
stand-ins ended at -2.19 ns (run route-6: -3.91 ns), and the tie step
moved no tie further than 45.9 um (709.9 um before). The figures are given
in the following table.

=====================================  ===============  ===============
Figure                                 route-6          route-7
=====================================  ===============  ===============
Setup WNS / TNS, detailed placement    -0.07 / -0.53    -0.22 / -1.04
Cell and macro area, detailed          2,696,453 um2    2,687,955 um2
placement
Setup / hold WNS after the tree        +0.01 / +0.05    +0.05 / +0.05
Hold buffers of the tree stage         691              697
Cell and macro area after the tree     2,785,041 um2    2,781,547 um2
=====================================  ===============  ===============

3 Global Route
==============

The first try put the 2,032 macro input diodes in after the repair at the
global route. The repair had reached +0.052 ns, but with the diodes
legalized and the design routed again the worst path was -1.30 ns: the
BIST write data register ``u_mbist_controller.write_value`` feeds the
``A_BIST_DIN`` pins of all sixteen macros through a chain of 16 buffers,
and every pin now had a diode beside it as a second load. The run was
stopped at the start of detailed routing, and the diodes were moved ahead
of the repair (commit b0d82d8), so that the repair sees their load. The
stage was run again from the tree's database. The figures are given in
the following table.

=====================================  ===============  ===============  ===============
Figure                                 route-6          route-7, first   route-7
=====================================  ===============  ===============  ===============
Setup WNS / TNS, first global route    -0.47 / -6.49    -0.52 / -64.50   -1.32 / -108.50
Setup WNS after repair                 +0.01            +0.052 (before   +0.053
                                                        the diodes)
Setup WNS / TNS, second global route   +0.01 / 0        -1.30 / -27.82   -0.09 / -0.44
Hold WNS, second global route          -0.00            +0.03            +0.05
Overflow, both passes                  0                0                0
Usage, second pass                     27.7 %           28.3 %           28.4 %
Diodes from the antenna repair         n/r              n/r              572 and 12
=====================================  ===============  ===============  ===============

The congestion map of the second pass is shown below. The decoders'
strips S3 and S4 are the busiest, and no global cell overflows.

.. image:: route-7-congestion.png

4 Detailed Route
================

The detailed router converged in seven iterations and 34 minutes, with no
violation left. The figures are given in the following table.

=====================================  ===============  ===============
Figure                                 route-6          route-7
=====================================  ===============  ===============
Violations after each iteration        35,438, 5,107,   36,683, 5,810,
                                       4,393, 101, 18,  4,736, 106, 22,
                                       0                2, 0
Wire length                            6,449,857 um     6,422,446 um
Wire on Metal2 / 3 / 4 / 5             1.277 / 1.830 /  1.238 / 1.944 /
                                       1.818 / 1.525 m  1.672 / 1.568 m
Vias                                   627,704          650,424
Antenna violations (check_antennas)    36 nets,         36 nets,
                                       41 pins          39 pins
=====================================  ===============  ===============

While the extraction at the start of the first ECO round ran, the
extraction script was edited and restored. OpenROAD reads a script line
by line as it runs it, so the session read a broken line after writing
its three SPEF files and stopped. The ECO stage was started again from
the routed database with the script as committed, which cost 12 minutes.

5 ECO Rounds
============

The two ECO rounds are those of run route-6, each timing the routed
database on the extraction of the round before. The figures are given in
the following table. Setup is the flow's view, which leaves ``scan_en``
free, so that the clock gates' enable checks from ``scan_en`` count at the
core clock's period there. No sign-off mode times them so.

=====================================  ===============  ===============
Figure                                 Round 1          Round 2
=====================================  ===============  ===============
Setup WNS / TNS at the start, slow     -0.683 / -9.82   -4.144 / -164.29
Hold WNS at the start                  -0.006           +0.030
Slew and capacitance misses            16               20
Repair                                 109 buffers in   7 drivers up
                                       122 nets (50     two sizes, 2
                                       slew, 35         left with no
                                       fanout, 41       larger size;
                                       capacitance), 2  22 resized and
                                       resized; 31      4 pin swaps for
                                       resized and 10   setup
                                       pin swaps for
                                       setup
Setup WNS after repair (no new wires)  +0.036           +0.052
Hold buffers                           166              8
Nets routed again                      1,184            153
Antenna rounds (nets)                  54, 1, 0         1, 0
=====================================  ===============  ===============

The macro input diodes count as loads, and the first round found 35
drivers over the fanout limit of 8, ``u_mbist_controller.bist_address[2]``
with 20 among them. One of its new buffers, ``fanout34386``, drives the scan
enable of the decoders' clock gates with 0.47 pF against 0.30 after the
second route, and the 2.98 ns slew on that net put the clock-gate enable
checks from ``scan_en`` at -4.144 ns in the flow's view at the start of
round 2. Its sizing passes took that to -2.198 ns, and the setup repair to
+0.052 ns with 22 cells up one size.

6 Fix Stage and Final Database
==============================

The trunk stage routed both trunk nets again. The fix stage found two
drivers over a slew or capacitance limit, both ``sg13g2_a22oi_1`` with no
larger size (``_148781_`` and ``_150166_``), gave each a ``sg13g2_buf_4``
that takes its loads, routed 32 nets again and cleared one antenna net in
one round of diodes. The final database has 94,687 standard cells without
fill (1,582,333 um2), among them 2,032 macro input diodes and 675 diodes of
the router's antenna repair, 6,439,270 um of wire and 652,170 vias.

7 Sign-off Run 7 and Own Checks
===============================

A first attempt of the full sign-off run was stopped a few minutes in,
because the design check failed: the ``bist_fault`` run of the testbench,
added in the same session, binds its fault modules into the kit's SRAM
models, and sign-off allows no bench that reaches inside the design::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/tdec_tb_fault.sv:85 bind RM_IHPSG13_1P_256x48_c2_bm_bist, tb/tdec_tb_fault.sv:86
            bind RM_IHPSG13_1P_256x64_c2_bm_bist

The run moved to an ``[[extra_bench]]`` of the sign-off configuration
(commit 59d79d5), and the full run was started again on the same database
(``signoff run signoff/tdec.toml --record -j 10``, output
``build/signoff-7``). It ended SIGNOFF PASS, with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable. The worst slack
per mode and corner is given in the following table, in ns, setup against
hold.

=========  ===============  ===============  ===============
Mode       Slow             Typical          Fast
=========  ===============  ===============  ===============
func       +0.205 / +0.212  +1.845 / +0.122  +2.500 / +0.062
shift      +4.330 / +0.212  +5.511 / +0.122  +6.162 / +0.062
capture    +0.205 / +0.212  +1.845 / +0.122  +2.500 / +0.062
bist       +0.205 / +0.212  +1.845 / +0.122  +2.500 / +0.062
=========  ===============  ===============  ===============

The figures against run route-6 are given in the following table.

=====================================  ===============  ===============
Figure                                 route-6          route-7
=====================================  ===============  ===============
Die                                    2960.16 x        2933.28 x
                                       1859.76 um       1833.30 um
Die area                               5,505,268 um2    5,377,582 um2
Utilization (floorplan check)          51.7 %           53.2 %
Standard-cell area, without fill       1,571,232 um2    1,582,333 um2
Setup WNS, slow                        +0.068 ns        +0.205 ns
Hold WNS, fast                         +0.065 ns        +0.062 ns
Power (``workload``, typical)          161.4 mW         162.1 mW
Static drop, worse rail                0.92 % (VSS)     1.25 % (VSS)
Wire                                   6.46 m           6.44 m
Vias                                   629,149          652,170
=====================================  ===============  ===============

The worst setup path of run route-6 was the BIST compare into
``bist_mismatch[10]``. Here it is inside decoder 1, from
``u_forward_branch.index[0]`` to ``u_forward_branch.cost2[0]``. The drop
rose because the sources now sit where the chip wire lands on each tap's
feed, 5.67 um from the die edge, rather than on the buses, and because the
core is smaller for the same power. It is 15.0 mV on VSS at
``g_bank[3]`` (2800.67, 1389.32) and 14.2 mV on VDD, against the limit of
1.6 %.

The tool's own lines, in part::

    PASS  antenna      1 of 1 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  electrical   37 of 37 items passed, 617 s
    PASS  slack        78 of 78 items passed, 630 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  lvs          11 of 11 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2018 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ten worst setup paths at the slow corner and hold paths at the fast
corner of mode ``func`` (``make path-tables PATHS_SIGNOFF=build/signoff-7``)
are given below. Net is the share of the data path's delay that lies in
the nets' own delay, the rest being the cells' delay with their loads.

::

    Setup, slow corner
       Slack  Levels     Net     Data  Start -> End
       0.205      13    0.0%    6.253  g_decoder[1].u_dec_core.u_forward_branch.index[0]$_SDFF_PP0_ -> g_decoder[1].u_dec_core.u_forward_branch.cost2[0]$_SDFF_PP0_
       0.207      17    0.0%    6.332  desc_valid[0]$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_scheduler.rank_q[22]$_DFFE_PP_
       0.208      17    0.1%    6.074  g_decoder[0].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_app.backward_relative[22]$_DFF_P_
       0.230      17    0.0%    6.324  u_iw_writer.g_buffer[4].u_queue.head$_DFFE_PN0P_ -> g_decoder[1].u_dec_core.rows_written[23]$_DFFE_PN0P_
       0.231      19    0.9%    6.419  g_decoder[1].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[1].u_dec_core.g_ring[1].u_branch.scaled[5]$_SDFF_PN1_
       0.232      18    0.3%    6.188  g_decoder[1].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[1].u_dec_core.g_ring[0].u_branch.scaled[2]$_SDFF_PN0_
       0.237      12    0.0%    6.310  g_decoder[0].u_dec_core.u_forward_branch.index[0]$_SDFF_PP0_ -> g_decoder[0].u_dec_core.u_forward_branch.cost1[0]$_SDFF_PP0_
       0.239      17    0.0%    6.322  desc_valid[0]$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_scheduler.rank_q[21]$_DFFE_PP_
       0.239      12    0.0%    6.294  g_decoder[0].u_dec_core.u_forward_branch.index[0]$_SDFF_PP0_ -> g_decoder[0].u_dec_core.u_forward_branch.cost1[1]$_SDFF_PP0_
       0.243      19    0.0%    6.111  g_decoder[0].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_app.backward_relative[23]$_DFF_P_

    Hold, fast corner
       Slack  Levels     Net     Data  Start -> End
       0.062       0    0.2%    0.105  u_tap_controller.u_error_sync.first_stage[7]$_DFF_PN0_ -> u_tap_controller.error_sync[7]$_DFF_PN0_
       0.064       2    0.1%    0.153  u_tap_controller.state[9]$_DFF_PN0_ -> u_tap_controller.state[5]$_DFF_PN0_
       0.074       0    0.4%    0.108  u_tap_controller.u_error_sync.first_stage[6]$_DFF_PN0_ -> u_tap_controller.error_sync[6]$_DFF_PN0_
       0.075       0    0.1%    0.109  u_tap_controller.u_error_sync.first_stage[1]$_DFF_PN0_ -> u_tap_controller.error_sync[1]$_DFF_PN0_
       0.075       0    0.1%    0.111  u_tap_controller.u_error_sync.first_stage[0]$_DFF_PN0_ -> u_tap_controller.error_sync[0]$_DFF_PN0_
       0.078       0    0.2%    0.112  u_tap_controller.u_error_sync.first_stage[3]$_DFF_PN0_ -> u_tap_controller.error_sync[3]$_DFF_PN0_
       0.080       0    0.4%    0.124  u_tap_controller.u_error_sync.first_stage[5]$_DFF_PN0_ -> u_tap_controller.error_sync[5]$_DFF_PN0_
       0.080       0    0.4%    0.107  u_tap_controller.u_status_sync.first_stage[1]$_DFF_PN0_ -> u_tap_controller.done_sync$_DFF_PN0_
       0.080       0    0.5%    0.152  u_op_packer.g_lane[2].u_lane.decisions[20]$_DFFE_PP_ -> g_decoder[0].u_dec_core.g_ring[1].u_backward.metrics[0]$_SDFF_PP0_
       0.081       0    0.3%    0.133  g_decoder[0].u_dec_core.g_ring[1].u_backward.ring[11][54]$_DFF_P_ -> g_decoder[0].u_dec_core.g_ring[1].u_backward.metrics[38]$_SDFF_PP0_

The own checks on the final database gave the results in the following
table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
check-xprop (RTL)                      pass
check-scan (``10_final.v``)            pass, 8 chains of 1,607 or 1,608,
                                       3,472 shift cycles
check-bist (``10_final.v``)            pass, 12 results, no fail bit
check-floorplan-final                  pass, die 1.6000:1, utilization
(``10_final.def``)                     53.2 %, all eight taps on the die
                                       edge with a free approach
check-trunk                            pass, both trunk nets 0.400 um
                                       wide, no other net on TopMetal1 or
                                       TopMetal2
check-latency (sign-off run 7 logs)    pass, 336.5 positions, 18,656 +
                                       828 <= 21,182 cycles
check-mutants-equiv                    pass: 26, 103 and 105 proved, induction
                                       depth 4, 3 and 1
check-antenna-strict (final GDS)       pass: 10 gate shapes over 200, none
                                       over 220, worst 210.26
check-em (sign-off run 7 currents)     fail: Metal1 at 148.6 %, 463
                                       pieces over 60 %
check-em-grid (sign-off run 7 power)   fail: Metal1 at 115.2 %, 311
                                       pieces over 60 %; TopVia1 25.9 %,
                                       TopMetal1 23.8 %, TopMetal2 19.8 %
=====================================  ===================================

8 Current Density at the Taps
=============================

Both current-density checks now fail, and the stand-in, which solves the
grid without the pin joints of OpenROAD's model, fails as well, so the
cause is the new grid and not the model alone. The pieces over the limit
lie in the rows under and beside the taps of the outer buses: on the VDD
rails of the first rows under the south bus at x 2202 to 2219 um, which is
the gap cut for the VSS feed at x 2216, and on VSS pieces under the north
bus at x 2172 to 2225 um. Each outer tap stands only 25 um from the gap
beside it, so the part of its current that runs east along the bus finds
the bus cut and crosses the 30 um gap on the Metal1 rails of the rows
below, between the TopMetal1 straps on either side: 0.379 mA in a 0.44 um
rail, 86.1 % of the limit. The worst piece of the stand-in, 0.26 um wide
at 115.2 %, is a rail stub at a cell pin in the same place. The three
findings are given in the following table.

======================================  ====================================
check-em-grid finding                   Place (um)
======================================  ====================================
Metal1 115.2 %, 0.2995 mA, 0.26 um      VSS (2172.32, 1788.25)
Metal1 101.5 %, 0.2030 mA, 0.20 um      VDD (2185.85, 59.74)
Metal1 86.1 %, 0.3790 mA, 0.44 um       VDD rail y 15.12, x 2202 to 2219
======================================  ====================================

The cure is in the grid: no gap may stand where the outer bus carries a
tap's current. One way was tried on a copy of the final database, with
the power of sign-off run 7 and the same sources. The outer buses were
made whole again over the gaps, and each inner tap became a TopMetal2 pad
in the die margin, 20 x 9.34 um, joined to its inner bus by a TopMetal1
strip under the outer bus, 14.6 to 20 um wide between the other rail's
straps, with TopVia2 cuts at both ends. The stand-in solve then read
44.5 % on Metal1, 22.3 % on TopMetal1 and 18.7 % on TopMetal2, but 219.5 %
in single TopVia2 cuts of two pads. Those two pads straddle a TopMetal1
strap of the other rail, so their strips cover only half the pad (12 cuts
against 27 where the pad lies between the straps), and the cuts nearest
the source take up to 21.95 mA. A pad centred on a strap of its own rail,
with a strip as wide as the space between the other rail's straps, would give
each pad about 40 cuts. That grid needs the power grid stage again and so
a new run from the floorplan.

A second trial on the same copy kept the outer taps and moved the inner
bus's feeds, with their gaps, to 40 um either side of the middle of each
edge, where the outer bus carries almost no current between its two
taps. The stand-in then passed: 46.0 % on Metal1, 12.1 % on TopVia2,
15.3 % on TopMetal1 and 20.2 % on TopMetal2, no piece over 60 %. The power
grid stage now places the inner feeds so (commit after this record's
figures), and the sign-off configuration's sources moved with them. No
full run has built that grid yet, so the item stays open in
``signoff/pending`` with the figures of run route-7. The trial scripts are
not part of the flow.

9 Not Run or Open
=================

- The kit's extra DRC rules are not part of the full run. On the final GDS
  (``signoff run signoff/tdec-extra-rules.toml --only drc -j 3``, output
  ``build/signoff-extra-r7``), started as soon as the GDS existed, they
  passed in 94 minutes (``PASS  drc  3 of 3 items passed, 5624 s``), with
  the macros as black boxes and density not checked.
- The ``bist_fault`` run on the final netlist is not part of sign-off,
  whose ``gatesim`` check does not run an extra bench. It was run by hand
  on the flattened final netlist of sign-off run 7, built with the
  check's own Verilator command and the fault file added, and printed
  ``BENCH PASS`` from three random starts and from all ones.
- The extraction script's fast-corner SPEF held 0.786 times the nominal
  capacitance in this run's ECO and fix stages (corrected in commit
  2642a38, after the run). Sign-off extracted on its own and is not
  affected.
- Current density, as in section 8.
- ``make views`` was not run on this database, and no metal fill was
  inserted (the unfilled densities are in the integration notes,
  section 8).
