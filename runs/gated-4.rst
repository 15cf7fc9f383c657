==========================================================
Run gated-4: BIST Status Crossing
==========================================================

Run gated-4 placed and routed release 1.2 anew after a change to its BIST
status crossing and a corrected reason for the ``trst_n`` exception. The
flow, settings and outline are those of run gated-3 (run release-1.2),
and the RTL is release 1.1's patched copy with ``gated/status.patch``.

1 Cause
=======

``mbist_controller`` cleared ``active`` and set ``done`` on the same
``clk`` edge at the end of a run, and did the reverse at a start, where it
also cleared the fail bits. The TAP synchronized ``{done, running}``
through one two-bit ``sync_2ff``, so each bit had a first stage of its
own, and the constraints bound each path alone. A capture whose sampling
edge fell between the two bits' arrivals, or at which the two first stages
resolved differently, read running and done together or neither, and at a
start it could read done with the fail bits already cleared. At a start an
IR scan always lies between the Update-DR of BIST_CONTROL and a capture of
BIST_STATUS, so no capture met that change, but the end of a run is met by
any poll.

The other crossings were read for the same pattern. The BIST request
crosses into ``clk`` as one bit. The eight error flags cross apart, but
each is a sticky flag of its own that no rule ties to another, so a
capture between two flags' arrivals reads a state that held in ``clk`` a
cycle earlier for each flag.

2 Change
========

The status now crosses as two bits of which no ``clk`` edge changes both.
``started`` is set by the first start after ``rst_n`` and held, and
``done`` is unchanged. The TAP reads running as started and not done.
The first start changes only started, and the end of a run and every
later start change only done. The
fail bits are accumulated in a register of their own and copied into the
fail result in the cycle in which done is set, so they no longer change at
a start. The change adds 17 registers (started and the 16 accumulator
bits). ``done``, ``active`` and every cycle of the run sequence are
unchanged.

The ``trst_n`` exception's reason and the comment in ``flow/sdc`` now say
that ``trst_n`` may be released with ``tck`` running, with the timing of
``tms``. In Test-Logic-Reset the falling-edge TAP registers already see
their reset values at their inputs, and the release reaches the
rising-edge registers within the 7.299 ns bound. No timing value changed.

3 Test
======

``tb/bist_status_tb.sv`` (``make check-bist-status``) runs three BIST runs
on the RTL and takes, at every ``tck`` edge, the value that a Capture-DR
of BIST_STATUS would take. In each run one first-stage bit of the status
synchronizer takes its new value one ``tck`` edge after the other, by
holding it for one edge with ``force``. From the first capture that reads
running, every capture must read exactly one of running and done, and
every capture with done must read the result of the last completed run.
A mismatch forced into the compare sets fail bits 4 (run 0) and 15 and 0
(run 1). Runs 1 and 2 are started with the instruction held at
BIST_STATUS from the Update-DR on, so that the starts are read too.

On release 1.2's RTL it passes with 3,155 captures and none wrong. On
release 1.1's RTL (``make check-bist-status-case``) it fails, as it must,
with these lines among others:

::

    FAIL: capture 928 at 38680000 reads running 0 and done 0
    FAIL: capture 1056 at 44280000 reads done with fail 0000, the last run gave 0010
    FAIL: capture 1993 at 81760000 reads running 1 and done 1
    RESULT status 8 FAIL captures with a mixed status or wrong fail bits
    BENCH FAIL

The testbench of the sign-off configuration passes on the changed RTL
(15 of 15 runs).

4 Layout
========

The flow ran at eight threads from synthesis to GDS in 1 h 41 min
(23:20 to 01:01 UTC), beside release 1.0's flow. Synthesis gates the new
fail accumulator with an inserted gate. The figures of its stages against
run gated-3 are given in the following table.

========================  =====================  =====================
Stage                     Run gated-3            Run gated-4
========================  =====================  =====================
Placement, setup WNS      -0.085 ns              -0.00 ns
Clock tree, setup, hold   -0.02 ns, +0.05 ns     +0.02 ns, +0.05 ns
Global route, repaired    -0.16 ns, TNS -1.57    -0.09 ns, TNS -0.20
Fix stage start           -0.05 ns, +0.04 ns     -0.05 ns, +0.05 ns
Clock stage               n/r                    15 drivers sized up
Trunk stage               one segment widened    nothing to widen
========================  =====================  =====================

The clock trunk came out at the rule's width on every segment, so the
trunk stage's check passed on its input and the stage copied the database
unchanged. ``signoff run signoff/tdec_gated.toml --record`` (sign-off run
16, in ``make signoff`` at commit c7df97b, output
``build/signoff/tdec_gated``) ends SIGNOFF PASS with 29 checks. Its
figures against sign-off run 15 are given in the following table.

========================  =============  =============
Figure                    Run 15         Run 16
========================  =============  =============
Setup, slow               +0.047 ns      +0.039 ns
Setup, shift, slow        +4.371 ns      +4.202 ns
Hold, fast                +0.013 ns      +0.022 ns
Power, ``workload``       131.65 mW      131.03 mW
Clock network             27.13 mW       26.36 mW
Sequential                56.48 mW       56.53 mW
IR drop, VDD              1.032 %        1.023 %
Cell area                 1.558 mm2      1.550 mm2
Placed cells              91,098         90,666
Wire length               6.350 m        6.419 m
Timed endpoints           117,122        117,330
========================  =============  =============

The worst setup path runs from ``g_decoder[0].u_dec_core.phase`` to a
backward-relative register of the a-posteriori unit (15 levels), and the
worst hold path is a forward metric into the window bank's write data
register. The macro lead report (``make gated-do-macro-lead``), which times
with the flow's constraints and leaves ``scan_en`` and ``test_mode`` free,
reads -0.067 ns into the inputs of buffer 4's macro at the slow corner,
where sign-off's modes give +0.046 ns on that macro's worst path. Which
path the report takes there was not traced.

Every own check passes on the database and files of run 16 except
``check-em``: floorplan, taps and gates, four-state reset (0 unknown
samples), scan (8 chains, 12,907 cells, 3,484 shift cycles), BIST and
TAP on the final netlist (12 results), ``bist_fault`` and the row checker
on the final netlist from four starts each, latencies (336.5 positions,
18,656 + 828 cycles), trunk, the status crossing, the proofs of mutants
103 and 105, the stricter antenna deck (4 gate shapes over 200, none over
220, worst 205.21) and the current density's stand-in (27.7 % on
Metal1). ``check-em`` reads 68.3 % of the DC limit on Metal1 in a ``VDD``
rail piece at (2357.7, 60.5) um, 24 pieces over 60 %, in the rail pieces
between cells where the pin-joint cause of the current-density row puts
them. The pieces were not traced one by one on this layout. The kit's extra
DRC rules pass on the final GDS (``signoff run
signoff/tdec_gated-extra-rules.toml --only drc``, 2,827 s), and the metal
density report was written, which judges nothing.

The layout picture is ``runs/release-1.2-layout.png``.

Because this layout needs no widening, the trunk stage was taken out of
release 1.2's flow after sign-off run 16, and the finish stage now reads
the clock stage's database, of which the trunk stage's output was a
byte-for-byte copy. ``make gated-gds`` then ran the finish stage again
and wrote a DEF, netlist and GDS with the same SHA-256 sums as those of
sign-off run 16. ``flow/trunk_widen.py`` stays in the tree with its case
(``make check-trunk-widen-case``), outside the flow and CI.

5 Release Run, Views and ``make signoff``
=========================================

The release run (``signoff run signoff/tdec_gated.toml --release``,
output ``build/signoff/tdec_gated-release``) on the same database ends
SIGNOFF PASS with 30 checks, its record check against the figures of run
16 among them.

The hand-off views of releases 1.0, 1.1 and 1.2 were built again (``make
views``, then ``make gated-views``), so that their mode constraints carry
the corrected ``trst_n`` comment. Release 1.2's views come from the
database and files of sign-off run 16. Its models agree with flat timing
within 10 ps at both corners (worst 6.59 ps at the slow corner and 3.87 ps
at the fast one), the trial route to the abstract is clean, every SPEF is
within 0.1 % of the wire capacitance that sign-off timed, the four mode
constraints match sign-off's, and the pin table equals release 1.2's own
table in the Procyon-TDEC Integration Notes, section 11. The views of
releases 1.0 and 1.1 pass the same checks.

``make gds`` (release 1.0, 23:14 to 00:48 UTC) and ``make gated-gds``
(23:20 to 01:01) ran side by side at eight threads each from an empty
build folder on a fresh machine, from the work tree that was then
committed as c7df97b, whose flow inputs did not change in between.
One ``make signoff`` at commit c7df97b (run chain-4) then ran from 01:03
to 03:33 (2 h 29 min) under the locks. Its results are given in the
following table.

=======  ==================  ===============  ================  ===============
Release  Sign-off            Figures          Extra DRC rules   ``check-em``
=======  ==================  ===============  ================  ===============
1.0      PASS, 29 checks     as run 8         PASS, 3,154 s     90.9 %, 26 over
1.1      PASS, 30 checks     as run 11        PASS, 2,962 s     91.2 %, 27 over
1.2      PASS, 29 checks     run 16           PASS, 2,827 s     68.3 %, 24 over
=======  ==================  ===============  ================  ===============

``runs/signoff.csv`` changed only in release 1.2's lines. Every own check
passes on each release but ``check-em``, so the run ends with exit status
2. Memory use peaked at 40,207 MiB at 01:39 (``free -m``, every 30 s),
with the chain alone running.

6 Open
======

- Under ``rst_n`` after a completed run both status bits clear on one
  edge, so one capture while ``rst_n`` acts can still read running. The
  Procyon-TDEC Interface, section 10.4, says so.
