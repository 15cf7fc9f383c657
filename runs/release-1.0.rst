==========================================================
Run release-1.0: Clean Rebuild, Sign-off Run 8, Release
==========================================================

This run rebuilt the block for release 1.0 from a fresh clone of commit
90abd04 with an empty build folder, at eight threads. One ``make signoff``
took the frozen RTL (309624e) through every stage to GDS, ran the full
sign-off with ``--record`` (sign-off run 8, ``signoff run
signoff/tdec.toml --record -j 10``, output ``build/signoff/tdec``) and
every own check, and ran the kit's extra DRC rules on the final GDS in the
background (``signoff/tdec-extra-rules.toml``, output
``build/signoff-extra/tdec``). The recorded figures, the integration
constraints' reference registers and the narrowed ``current_density`` row
were committed as d65eec4, and ``signoff run signoff/tdec.toml --release
-j 8`` (output ``build/signoff-release``) and ``make views`` were run at
that commit.

1 Changes and Their Causes
==========================

The flow of commit 90abd04 differs from that of run route-7 (b0d82d8) in
the two ways given in the following table. Everything else that changed
since is in the make targets and checks, not in the stages.

=============================  ================================  ==================================
Change                         Cause in run route-7              Effect in this run
=============================  ================================  ==================================
Inner bus's taps and the       Each gap stood 25 um from an      Stand-in current density 35.4 %
outer bus's gaps 40 um         outer tap, so part of its         on Metal1 (115.2 % before)
either side of the middle of   current crossed the gap on the
each edge (commit 67a1c40)     Metal1 rails: 115.2 % of the
                               derated limit in the stand-in
Fast-corner SPEF of the ECO    That SPEF held 0.786 times the    Hold repair on the right
stages at 0.88 times nominal   nominal capacitance, against      capacitance: 123 and 17 hold
capacitance (commit 2642a38)   sign-off's 0.88                   buffers (166 and 8 before)
=============================  ================================  ==================================

2 Stages
========

The stages from synthesis to GDS took 2 h 56 min (11:04 to 14:00 on the
machine's clock). Synthesis, placement, the tree, the global route and
the detailed route gave the figures of run route-7 to the last digit,
because the tap change moves only TopMetal2 bus shapes and TopVia2
arrays, which no cell and no signal wire uses. The ECO rounds differ
through the fast-corner extraction. The congestion map of the global
route's second pass (no overflow, 28.35 % usage) is shown below. The
decoders' strips are the busiest, as in run route-7.

.. image:: release-1.0-congestion.png

The figures of the stages are given in the following table.

=====================================  ===============  ===============
Figure                                 route-7          release-1.0
=====================================  ===============  ===============
Setup WNS / TNS, detailed placement    -0.22 / -1.04    -0.22 / -1.04
Setup WNS / TNS, second global route   -0.09 / -0.44    -0.09 / -0.44
Overflow, both passes                  0                0
Detailed route: wire, violations       6,422,446 um, 0  6,422,446 um, 0
ECO round 1: hold WNS at the start     -0.006           -0.004
ECO round 1: hold buffers              166              123
ECO round 1: nets routed again         1,184            987
ECO round 1: antenna rounds (nets)     54, 1, 0         52, 1
ECO round 2: setup WNS at the start    -4.144           -4.220
ECO round 2: hold buffers              8                17
ECO round 2: nets routed again         153              208
Fix stage: drivers given a buffer      2                2
Standard cells, without fill           94,687           94,663
Standard-cell area, without fill       1,582,333 um2    1,581,834 um2
Wire / vias                            6,439,270 um /   6,438,976 um /
                                       652,170          652,034
=====================================  ===============  ===============

The ECO rounds' setup figures at the start are the flow's view, which
leaves ``scan_en`` free, so that the clock gates' enable checks from
``scan_en`` count at the core clock's period (route-7's record, section
5). The second round's setup repair ended at +0.022 ns in that view, with
one clock-gate enable from ``scan_en`` left, which no sign-off mode times
so.

3 Sign-off Run 8
================

The full sign-off ended SIGNOFF PASS in 36 minutes, with 29 checks passed
and frozen, rebuilt, levels, faults and record not applicable (``--record``
writes the figures instead of comparing them). The tool's own lines, in
part::

    PASS  antenna      1 of 1 items passed, 299 s
    PASS  electrical   37 of 37 items passed, 709 s
    PASS  slack        78 of 78 items passed, 726 s
    PASS  gatesim      20 of 20 items passed, 926 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  power        4 of 4 items passed, 1140 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1423 s
    PASS  lvs          11 of 11 items passed, 2130 s
    PASS  drc          3 of 3 items passed, 2162 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack per mode and corner is given in the following table, in
ns, setup against hold.

=========  ===============  ===============  ===============
Mode       Slow             Typical          Fast
=========  ===============  ===============  ===============
func       +0.194 / +0.193  +1.838 / +0.110  +2.500 / +0.062
shift      +4.332 / +0.193  +5.507 / +0.109  +6.159 / +0.062
capture    +0.194 / +0.193  +1.838 / +0.110  +2.500 / +0.062
bist       +0.194 / +0.226  +1.838 / +0.122  +2.500 / +0.062
=========  ===============  ===============  ===============

The figures against sign-off run 7 (run route-7) are given in the
following table.

=====================================  ===============  ===============
Figure                                 route-7          release-1.0
=====================================  ===============  ===============
Die                                    2933.28 x        2933.28 x
                                       1833.30 um       1833.30 um
Die area                               5,377,582 um2    5,377,582 um2
Utilization                            53.2 %           53.2 %
Setup WNS, slow                        +0.205 ns        +0.194 ns
Hold WNS, fast                         +0.062 ns        +0.062 ns
Hold WNS, slow                         +0.212 ns        +0.193 ns
Power (``workload``, typical)          162.1 mW         162.1 mW
Static drop, VDD                       14.2 mV          15.0 mV, 1.25 %
Static drop, VSS                       15.0 mV, 1.25 %  13.5 mV, 1.12 %
Mean clock latency, slow               n/r              2.395 ns
Port skew, slow                        n/r              0.273 ns
Wire capacitance, slow / fast          n/r              1143.39 /
                                                        898.38 pF
=====================================  ===============  ===============

The worst setup path now starts at ``capture_buffer[1]`` of decoder 1
and ends in the forward branch's ``priors[16]``, eight levels with the
register's own fanout. The worst drop moved from VSS to VDD: it is
15.0 mV at ``g_bank[3]`` (2823.40, 1389.32) against the limit of 1.6 %,
with the VDD sources now on the north inner taps near the middle of the
edge, further from that macro than before.

The ten worst setup paths at the slow corner and hold paths at the fast
corner of mode ``func`` (``make path-tables``) are given below. Net is
the share of the data path's delay that lies in the nets' own delay, the
rest being the cells' delay with their loads.

::

    Setup, slow corner
       Slack  Levels     Net     Data  Start -> End
       0.194       8    0.0%    6.424  g_decoder[1].u_dec_core.capture_buffer[1]$_DFF_P_ -> g_decoder[1].u_dec_core.u_forward_branch.priors[16]$_DFFE_PP_
       0.199      17    0.1%    6.082  g_decoder[0].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_app.backward_relative[22]$_DFF_P_
       0.199       8    0.0%    6.424  g_decoder[1].u_dec_core.capture_buffer[1]$_DFF_P_ -> g_decoder[1].u_dec_core.g_ring[0].u_branch.priors[16]$_DFFE_PP_
       0.211      17    0.0%    6.324  desc_valid[0]$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_scheduler.rank_q[22]$_DFFE_PP_
       0.226      19    0.0%    6.127  g_decoder[0].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[0].u_dec_core.u_app.backward_relative[23]$_DFF_P_
       0.229       8    0.0%    6.404  g_decoder[1].u_dec_core.capture_buffer[1]$_DFF_P_ -> g_decoder[1].u_dec_core.g_ring[1].u_branch.priors[16]$_DFFE_PP_
       0.231      17    0.0%    6.323  u_iw_writer.g_buffer[4].u_queue.head$_DFFE_PN0P_ -> g_decoder[1].u_dec_core.rows_written[23]$_DFFE_PN0P_
       0.235      20    0.5%    6.366  g_decoder[1].u_dec_core.phase$_DFFE_PN0P_ -> g_decoder[1].u_dec_core.g_ring[1].u_branch.scaled[1]$_SDFF_PN0_
       0.237      12    0.0%    6.311  g_decoder[0].u_dec_core.u_forward_branch.index[0]$_SDFF_PP0_ -> g_decoder[0].u_dec_core.u_forward_branch.cost1[0]$_SDFF_PP0_
       0.238      12    0.0%    6.295  g_decoder[0].u_dec_core.u_forward_branch.index[0]$_SDFF_PP0_ -> g_decoder[0].u_dec_core.u_forward_branch.cost1[1]$_SDFF_PP0_

    Hold, fast corner
       Slack  Levels     Net     Data  Start -> End
       0.062       3    0.8%    0.341  u_iw_writer.g_buffer[4].u_queue.entry_row[29]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro
       0.062       0    0.2%    0.105  u_tap_controller.u_error_sync.first_stage[7]$_DFF_PN0_ -> u_tap_controller.error_sync[7]$_DFF_PN0_
       0.063       1    0.1%    0.152  tms -> u_tap_controller.state[8]$_DFF_PN0_
       0.064       2    0.1%    0.153  u_tap_controller.state[9]$_DFF_PN0_ -> u_tap_controller.state[5]$_DFF_PN0_
       0.065       3    0.7%    0.337  u_iw_writer.g_buffer[4].u_queue.entry_row[35]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro
       0.068       3    0.7%    0.405  u_iw_writer.g_buffer[4].u_queue.entry_row[8]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro
       0.069       3    0.5%    0.291  u_iw_writer.g_buffer[0].u_queue.entry_row[31]$_DFFE_PP_ -> g_buffer[0].u_sram.u_macro
       0.071       2    0.2%    0.233  u_iw_writer.g_buffer[0].u_queue.entry_row[43]$_DFFE_PP_ -> g_buffer[0].u_sram.u_macro
       0.071       2    0.3%    0.295  u_iw_writer.g_buffer[0].u_queue.entry_row[94]$_DFFE_PP_ -> g_buffer[0].u_sram.u_macro
       0.071       3    0.5%    0.364  u_iw_writer.g_buffer[4].u_queue.entry_row[86]$_DFFE_PP_ -> g_buffer[4].u_sram.u_macro

The layout picture of the final database is shown below.

.. image:: release-1.0-layout.png

4 Own Checks
============

The own checks of ``make signoff`` on the final database and sign-off
run 8 gave the results in the following table.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
check-xprop (RTL)                      pass, 1,500 cycles, 0 unknown
                                       control samples
check-scan (``10_final.v``)            pass, 8 chains of 1,607 or 1,608,
                                       3,472 shift cycles
check-bist (``10_final.v``)            pass, 12 results, done 5,280
                                       cycles after Update-DR, no fail
                                       bit
check-bist-fault (final netlist of     pass from all ones and three random
sign-off run 8)                        starts; its case, without the
                                       fault file, fails as it must
check-floorplan-final                  pass, die 1.6000:1, utilization
(``10_final.def``)                     53.2 %, all eight taps on the die
                                       edge with a free approach
check-trunk                            pass, both trunk nets 0.400 um
                                       wide, no other net on TopMetal1 or
                                       TopMetal2
check-latency (sign-off run 8 logs)    pass, 336.5 positions, 18,656 +
                                       828 <= 21,182 cycles
check-mutants-equiv                    pass: 26, 103 and 105 proved, at
                                       induction depths 4, 3 and 1
check-antenna-strict (final GDS)       pass: 10 gate shapes over 200,
                                       none over 220, worst 210.26
check-em (sign-off run 8 currents)     **fail**: Metal1 at 90.9 %, 26
                                       pieces over 60 %
check-em-grid (sign-off run 8 power)   pass: Metal1 35.4 %, TopMetal2
                                       19.8 %, no piece over 50 %
metal-density (final GDS)              report: Metal1 25.96 % to
                                       TopMetal2 7.58 % over the die, the
                                       figures of run route-7 within 0.03
                                       point
extra DRC rules (final GDS)            pass, 122 minutes at three cores
                                       beside sign-off run 8 and the
                                       checks
=====================================  ===================================

The stricter antenna deck gave the same ten gate shapes over 200 as on
run route-7's GDS, four of them on the clock pins of ``g_buffer[7]``,
which get no macro diode. Its report::

       ratio  step            x um       y um  instance                            pin                     found     net
      210.26  Metal3       956.690   1490.110  g_buffer[7].u_sram.u_macro          A_BIST_CLK A_CLK        traced    clknet_3_3_0_clk_regs
      210.26  Metal3       958.503   1490.110  g_buffer[7].u_sram.u_macro          A_BIST_CLK A_CLK        traced    clknet_3_3_0_clk_regs
      209.95  Metal3       956.690   1488.580  g_buffer[7].u_sram.u_macro          A_BIST_CLK A_CLK        traced    clknet_3_3_0_clk_regs
      209.95  Metal3       958.503   1488.580  g_buffer[7].u_sram.u_macro          A_BIST_CLK A_CLK        traced    clknet_3_3_0_clk_regs
      200.40  Metal2       330.500    685.250  _198718_                            A1                      traced    _114066_
      200.40  Metal2       330.500    686.800  _198718_                            A1                      traced    _114066_
      200.33  Metal4      2666.635   1321.780  dec_bank_address[28]$_DFF_P_        D                       traced    net25089
      200.33  Metal4      2666.895   1320.180  dec_bank_address[28]$_DFF_P_        D                       traced    net25089
      200.27  Metal2       529.700    707.930  _198314_                            A1                      traced    _114161_
      200.27  Metal2       529.700    709.480  _198314_                            A1                      traced    _114161_
    10 gate shapes over 200, 0 over 220, worst 210.26
    PASS: stricter antenna check, 0 failures

The kit's extra DRC rules, started in the background as soon as the GDS
existed (``signoff run signoff/tdec-extra-rules.toml --only drc -j 3``),
ended with these lines::

    PASS  drc          3 of 3 items passed, 7309 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

``make signoff`` ended at 16:09, 5 h 5 min after it started, with ``make:
*** [flow/backend.mk:153: signoff] Error 1``, which ``check-em`` alone
caused (section 5).

5 Current Density
=================

On the grid with the inner taps near the middle of each edge, the
stand-in solve (``make check-em-grid``, without the pin joints of
OpenROAD's model, at 1.25 times the 162.1 mW of sign-off run 8) passes,
with the worst share of the DC limit per layer, against the derate of
60 %, given in the following table.

=========  ======  ==================================================
Layer      Share   Place (um)
=========  ======  ==================================================
Metal1     35.4 %  VDD, 0.17 um finger at (1388.2, 60.4)
Via1 to 3  3.6 %   VSS stack at (1866.5, 986.6)
Metal4     15.2 %  VSS strap at (2031.6, 1725.9)
Via4       13.8 %  VSS at (2030.3, 1726.5)
Metal5     9.8 %   VDD strap at (1983.9, 1721.5)
TopVia1    17.3 %  VSS at (2048.9, 1727.7)
TopMetal1  13.7 %  VDD strap between the north inner taps, x 1480.1
TopVia2    11.6 %  VSS, one cut at (2048.9, 1738.4)
TopMetal2  19.8 %  VSS south inner bus beside its tap at x 1518
=========  ======  ==================================================

``check-em`` on sign-off run 8's own current files reads 90.9 % on
Metal1 in a 0.26 um VDD piece at (2484.0, 60.2) um, 49 um inside the
core on the south side, with 26 pieces over 60 %. Every other layer and via
stays under 20 % there, within two points of the stand-in. The worst
piece carries 0.189 mA in sign-off's file (``ir/VDD.current.csv``) and
0.021 mA in the stand-in's solve of the same network, and the difference
is the pin-joint current of the tool's model (Procyon-TDEC Verification,
section 4.1), which run route-6 showed at 83.6 %. The row ``current_density`` of
``signoff/pending`` therefore keeps a ``tool:`` reason only, and the
target is met by the stand-in.

6 Release Run
=============

``signoff run signoff/tdec.toml --release -j 8`` at commit d65eec4, on
the same database and GDS, ended SIGNOFF PASS in 36 minutes, with 30
checks passed and frozen, rebuilt, levels and faults not applicable. The
record check compares the run's main figures with ``runs/signoff.csv`` of
that commit, which sign-off run 8 wrote, and passed all 24. The tool's own
lines, in part::

    PASS  coverage     3 of 3 items passed, 156 s
    PASS  slack        78 of 78 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 1718 s
            note: survivor 7 (all): rtl/sram_256x48.sv:55: bit 42 of 'read_data ^ {48{bist_expect}}' stuck at 0, in the logic of g_buffer[7].u_sram.bist_mismatch (Yosys's $xor, pin Y, bit 42 of 48)
            note: survivor 17 (all): rtl/sram_256x64.sv:55: '|(read_data ^ {64{bist_expect}})' stuck at 0, in the logic of g_bank[0].u_sram.bist_mismatch
    PASS  drc          3 of 3 items passed, 2142 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release does not count an extra bench, so ``bist_fault`` did not count
there, and mutants 7 and 17 of the BIST compare, which only that run
catches, survived with 26. The mutant check caught 27 of 30 (90 %, at
least 85) and 18 of 20 in control logic (90 %, at least 70), where 103
and 105 survived as in every run, and ``make check-mutants-equiv`` proves
them and 26 equivalent. The
release's coverage is that of the main bench alone, 100 % of lines and
branches.

7 Hand-off Views
================

``make views`` ran at commit d65eec4 on the final database and sign-off
run 8 in 14 minutes, without rebuilding a stage, and wrote the 16 views
and their manifest into ``build/tdec/views``. None of them is committed.
Its own lines::

    PASS: every pin on the die edge with a free approach, abstract in build/tdec/views-work/tdec.lef
    PASS: every SPEF within 0.1 % of the wire capacitance that sign-off timed
    PASS: func, flow/sdc/views/func.sdc reads on build/tdec/10_final.v without a warning and matches sign-off's constraints
    PASS: shift, flow/sdc/views/shift.sdc reads on build/tdec/10_final.v without a warning and matches sign-off's constraints
    PASS: capture, flow/sdc/views/capture.sdc reads on build/tdec/10_final.v without a warning and matches sign-off's constraints
    PASS: bist, flow/sdc/views/bist.sdc reads on build/tdec/10_final.v without a warning and matches sign-off's constraints
    PASS: pin order of 147 signal pins (84 west, 40 east, 23 south, 0 north) from build/tdec/10_final.def
    Current density: PASS: current density without pin joints, 0 of 1216280 over 50 %
    PASS: reports in build/tdec/views/tdec_ir.rpt, build/tdec/views/tdec_ir.png and build/tdec/views/tdec_em.rpt
    PASS: 16 views, 428351639 bytes, checksums in build/tdec/views/MANIFEST.sha256

The integration constraints first named the budget reference registers
of run route-6, and sign-off run 8 took other registers as nearest the
mean (``g_decoder[0].u_dec_core.u_app.group[46]$_DFF_P_`` for ``clk``,
``u_tap_controller.u_status_sync.first_stage[0]$_DFF_PN0_`` for ``tck``),
so the four files were changed in commit d65eec4 before the views were
made. The pin order in the integration notes was written from this run's
DEF by ``scripts/pin_order.py --update`` in the same commit, since the
smaller die of run route-7 had moved every pin. The manifest's checksums
are given below.

::

    c88831edf4f85c18c2a74c5a3f840856888d993c29f2fd6c72ef794d65429080  tdec.gds
    a71b9fb7c326f425057947eac06090ed45d039022158dd0737db33993fc5abe8  tdec.lef
    b0017963343973a676e52a0f922bbeef757d5fada04446e8af3bffe9dff09365  tdec.v
    20efaa20b261418f14df34709b6085b61a4eba3a4d447a690001ac690cdc60cd  tdec_bist.sdc
    1e39bdc809ce5ff26ebe7da84be8ca5f09c93637f51ec45fb7679a2b0dea0f20  tdec_capture.sdc
    8b56d47555b69307cf40ab14c1260d9fa1ec347967c112e1385208d0e9e6178f  tdec_em.rpt
    c87996d544e9c424e9cc92c3a349725f8a7683ec09c60b65d4c3308dbd1a1b75  tdec_fast.lib
    7ac0b57d7906821fd96991118202c12e7aa555bd4ad121ecfe67a187849aedac  tdec_fast.spef
    e4d1596efdb4fd611c49cb342f03a50298d50cd8c99a9a9893e724f8923ecc14  tdec_func.sdc
    e095a40f6c979419286d1d0503af7df7eb8a13879ff2a3912a6e2562ab45fe30  tdec_ir.png
    f855675ce2149a289b6e63978fefda7749c6caec9bfb65219eb2b75eec7759ac  tdec_ir.rpt
    8ca0109f176877c7e2194b4b0f52a12fe65c338a9ca2a2e6530adbd746d010f2  tdec_pins.tsv
    8144d6aff80161ddfee6210ef08cfcfd0b5d49a98bf820c5f831c36d661cbf86  tdec_shift.sdc
    5eebb8c11f99b1d4ba470e5d43e9c7aed2f4951a8db8a177d14c86c60456626b  tdec_slow.lib
    6f1bd49baab9b6be63b950c349401311935b36b8876e38ed5227f123568a5a75  tdec_slow.spef
    b72c8eadde0eabb59f00a01aaee907d91b792871de2998934bdcb3045ed7a2f3  tdec_typ.spef

The drop map of the IR report is shown below, with the taps outlined and
the worst drop of each rail crossed.

.. image:: release-1.0-ir.png

8 Not Run or Open
=================

- ``check-em`` fails on sign-off run 8's own current files at 90.9 %
  on Metal1 (section 5), so ``make signoff`` ended with an error, and the
  row ``current_density`` stays in ``signoff/pending`` with a ``tool:``
  reason. The stand-in passes.
- The kit's extra DRC rules are not part of the full or the release run,
  which leave them out above 10,000 cells. They ran on the final GDS in
  the background, as in section 4. Both DRC runs took the SRAM macros as
  black boxes and did not check density.
- No metal fill was inserted, and the kit's density rules were not run
  (the unfilled densities are in the integration notes, section 8).
- Power, drop and current density are estimates: the activity comes from
  a zero-delay simulation of the ``workload`` run, so glitch power is
  left out, and the macros' power from the kit's SRAM Liberty at the
  typical corner.
- The Liberty models were not compared with flat timing of the block, and
  no abstract was read by a chip-level router.
- ``bist_fault`` is an extra bench, which the release run does not count
  and sign-off's ``gatesim`` check does not run. ``make
  check-bist-fault`` ran it on the final netlist (section 4).
