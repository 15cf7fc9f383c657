==========================================================
Procyon-TDEC Runs
==========================================================

Each run that decided something has a record beside this file. The runs
are listed in the following table. WNS and TNS are setup figures at the
slow corner with the flow's constraints on the placement's wire
estimate. Overflow is the global route's total after the stated overflow
iterations, with the clock nets left to the tree.

===========  =======  ==============================  ==========  ===========  ======  ===============  ===  ==========================
Run          RTL      Stage reached                   WNS (ns)    TNS (ns)     Hold    Overflow         DRC  Area
===========  =======  ==============================  ==========  ===========  ======  ===============  ===  ==========================
place-1      29b542a  detailed placement              +0.02       0            n/r     n/r              n/r  core 5.442 mm2, 50.1 %
place-2      6a53fbb  detailed placement, estimate    -0.22       -123.48      n/r     4,495 tiles, 3   n/r  core 5.401 mm2, 50 %
place-3      ac2a8b7  detailed placement, estimate    +0.13       0            n/r     3,091, 10        n/r  core 5.401 mm2, 50 %
place-4      ac2a8b7  global placement, failed        n/r         n/r          n/r     n/r              n/r  core 5.401 mm2
place-5      ac2a8b7  detailed placement, estimate    -0.03       -0.07        n/r     3,291, 10        n/r  core 5.401 mm2, 49.9 %
place-6      ac2a8b7  detailed placement, estimate    -0.03       -0.07        n/r     3,291, 10        n/r  core 5.401 mm2, 49.9 %
place-7      309624e  detailed placement, estimate    +0.09       0            n/r     2,454, 10        n/r  core 5.401 mm2, 49.9 %
place-8      309624e  detailed placement, estimate    +0.09       0            n/r     2,102, 10        n/r  core 5.401 mm2, 49.9 %
place-9      309624e  detailed placement, estimate    +0.09       0            n/r     2,415, 10        n/r  core 5.401 mm2, 49.9 %
tree-1       309624e  clock tree, estimate            +0.05       0            +0.05   n/r              n/r  52 %, 1,339 hold buffers
route-1      309624e  global route, before repair     -4.68       -199.19      -0.84   1,281, 10        n/r  52 %
route-2      309624e  global route after repair       -2.85       -234.13      -2.94   1,300, 10        n/r  52 %
place-10     309624e  detailed placement, estimate    -0.07       -0.53        n/r     849, 10          n/r  core 5.401 mm2, 49.9 %
tree-2       309624e  clock tree, estimate            +0.01       0            +0.05   n/r              n/r  52 %, 698 hold buffers
route-3      309624e  global route after repair       -0.03       -0.03        0.00    0, 10            n/r  52 %
route-4      309624e  GDS, sign-off run 3             -0.238      -0.238       +0.057  0                0    51.7 %, 93,111 cells
route-5      309624e  GDS, sign-off run 4             +0.184      0            +0.057  0                0    51.8 %, 93,283 cells
route-6      309624e  GDS, sign-off run 6 (PASS)      +0.068      0            +0.065  0                0    51.7 %, 92,800 cells
place-11     309624e  global placement                -2.19       -274.59      n/r     n/r              n/r  core 5.275 mm2, pin stand-ins
route-7      309624e  GDS, sign-off run 7 (PASS)      +0.205      0            +0.062  0                0    53.2 %, 94,687 cells
taps-1       309624e  grid trials on route-7's final  n/r         n/r          n/r     n/r              n/r  Metal1 46.0 %, middle gaps
release-1.0  309624e  GDS, sign-off run 8 (PASS),     +0.194      0            +0.062  0                0    53.2 %, 94,663 cells
                      release run
views-1      309624e  views of release-1.0's final    n/r         n/r          n/r     n/r              n/r  models within 6.62 ps,
                      database                                                                               trial route clean
release-1.1  6adbf16  ECO on release-1.0, sign-off    +0.131      0            +0.062  0                0    831 added, 140 removed,
                      run 11 and release run (PASS)                                                          0 moved, 53.3 %
gated-1      6adbf16  global route, stopped in        -0.11       -0.30        +0.01   0, 10            n/r  53.9 % at the tree,
                      detailed routing                                                                       1,483 buf_16
gated-2      6adbf16  global route, stopped           -1.33       -34.95       -0.04   728, 10          n/r  52.7 % at the tree,
                                                                                                             wire length +22 %
gated-3      6adbf16  GDS, sign-off runs 12 to 15     +0.047      0            +0.013  0                0    53.2 %, 131.65 mW,
                      (14 and 15 PASS), release run                                                          trunk widened (run 15)
chain-1      6adbf16  make signoff from empty, both   n/r         n/r          n/r     n/r              n/r  out of memory after the
                      flows to GDS, stopped                                                                  flows (47.8 GB)
chain-2      6adbf16  make signoff under locks from   +0.047      0            +0.013  0                0    figures of sign-off runs
                      chain-1's flows, three PASS                                                            8, 11 and 15; 37.4 GB peak
chain-3      6adbf16  make signoff from empty under   +0.047      0            +0.013  0                0    figures of sign-off runs
                      locks, three PASS, 3 h 35 min                                                          8, 11 and 15; 38.0 GB peak
gated-4      c7df97b  GDS, sign-off run 16 (PASS),    +0.039      0            +0.022  0                0    53.0 %, 131.03 mW,
                      BIST status crossing                                                                   trunk at width
chain-4      c7df97b  make signoff from both flows    +0.039      0            +0.022  0                0    figures of sign-off runs
                      under locks, three PASS                                                                8, 11 and 16; 39.3 GiB peak
gated-5      3803aa3  GDS, sign-off run 19 (PASS),    +0.058      0            +0.024  0                0    53.2 %, 131.30 mW, one tck
                      status under rst_n                                                                     net split, trunk widened
chain-5      3803aa3  make signoff from both flows    n/r         n/r          n/r     n/r              n/r  1.0 and 1.1 PASS with runs 8
                      under locks, 1.2 stopped                                                               and 11's figures; run 17 FAIL
releases-1   d824df9  make signoff-releases on        n/r         n/r          n/r     n/r              n/r  1.0 and 1.1 PASS with runs 8
                      chain-5's databases                                                                    and 11's figures
===========  =======  ==============================  ==========  ===========  ======  ===============  ===  ==========================

n/r: not reached in that run. The figures of route-4 to route-7 and release-1.0 are sign-off's, at
the slow corner for setup and the fast corner for hold, on the extracted
final database; its record gives the rest. The taps-1 trials changed
only the supply taps of a copy of route-7's final database and are given in
section 8 of route-7's record. Run views-1 made the abstract and the timing models again from
release-1.0's final database and checked them with a trial route and flat timing. Run
release-1.1 is the ECO of release 1.1 on release-1.0's final database, with the RTL of the
patch in eco/ at 6adbf16; its figures are those of sign-off run 11, made by one make signoff
from an empty build folder with the ECO's trunk stage (commit fe532dc), whose release run at
that commit also passes. Runs gated-1 to gated-3 are release 1.2's
implementations, whose record is run release-1.2's; the figures of gated-1
and gated-2 are the flow's own at global route, and gated-3's are those of
sign-off runs 14 and 15, which differ only in the trunk stage's one widened
segment. Runs chain-1 to chain-3 are the ``make signoff`` chains of all three
releases (record of run release-1.2, section 8), chain-3 the one from an
empty folder under the locks at commit f3f6b9e; the figures of chain-2 and
chain-3 are release 1.2's, and those of releases 1.0 and 1.1 equal sign-off runs 8
and 11. Run gated-4 is release 1.2 placed and routed anew with the BIST status
crossing of ``gated/``, and its figures are those of sign-off run 16, made in run
chain-4, whose record is run gated-4's. Run gated-5 is release 1.2 placed and routed anew with the status
crossing that ``rst_n`` changes by one bit, with the split stage and the trunk stage
(commit c3a8031) after sign-off runs 17 and 18; its figures are those of sign-off run 19.
Run chain-5 is the ``make signoff`` whose release 1.2 part was stopped after run 17; its
record is run gated-5's. Run releases-1 signed releases 1.0 and 1.1 off again after
their crossing reasons changed in wording; its figures equal those of runs 8 and 11.
