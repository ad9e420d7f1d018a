Release 1.4, the three bins from a clean clone (signoff-6)
==========================================================

Run signoff-6 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 62ddc8e, with an empty HOME and an empty build folder (a link to a
folder outside the clone), at the default of 8 threads for the flow and 6
cores for each full sign-off, from 02:39 to 05:56 on 2026-12-25. A CI trial
(``.ci/run`` on a clean clone of b5f52a7 at 6 cores) and, for its first hour,
development runs shared the machine.

All 51 steps passed in 197 minutes (11,842 s). The three full sign-offs
gave SIGNOFF PASS: ``hjt_slice`` with 31 checks passed, ``hjt_slice_850``
with 30 and ``hjt_slice_1000`` with 30 (not applicable: antenna and levels,
record, which ``--record`` writes rather than compares, and faults in the
850 MHz and 1 GHz configurations, which list none).

The run rebuilt the 1.0 database, the 820 MHz database of revision 1.1 and
the 820 MHz bins of releases 1.2 and 1.3, and found each equal to its
release (``make check-base``, ``-1.1``, ``-1.2``, ``-1.3``). Its 1 GHz rounds
gave the same cells, DEF, database, netlist, used list, touched count and
pictures as the development run eco1000-1, byte for byte, and its views of
the three bins equal the committed ones (the sign-off's rebuilt check).
``--record`` left the rows of the 820 and 850 MHz bins in
``runs/signoff.csv`` as they were and added that of ``hjt_slice_1000``.

======================== ======= ======= =====================================
Step                     Verdict Time    Notes
======================== ======= ======= =====================================
final                    pass    149 s   the 1.0 flow to GDS
check-base to -1.3       pass    1 to    DEF, database and netlist equal to
                                 2 s     releases 1.0, 1.1, 1.2 and 1.3
eco-1.1, eco-1.2,        pass    80,     the functional, spare and metal-only
eco-1.3                          379,    ECOs
                                 174 s
eco-1.3-accept           pass    428 s   hold +11.1 ps unchanged
spare-report-1.3         pass    2 s
eco + eco-1000           pass    836,    side by side: round 0 at 850 MHz;
                                 2123 s  four rounds at 1 GHz, 81 cells
views                    pass    538 s   three sets written and checked
signoff-full (820 MHz)   pass    2268 s  SIGNOFF PASS, 31 passed
signoff-850              pass    2096 s  SIGNOFF PASS, 30 passed
signoff-1000             pass    2125 s  SIGNOFF PASS, 30 passed
eco-accept-1000          pass    9 s     every end, see below
equivalence              pass    30 s    the 1.0 placed netlist
scan-shift-final, -1.3,  pass    8 s     27 chains carry the pattern in each
-eco, -1000                      each    netlist
targets, -1.3, -eco,     pass    11, 7,  SLVT 0.61%; 81 cells touched of
-1000                            6, 8 s  3,399 in the 1 GHz bin
placed_cells             pass    3 s     55,901 cells (plan 53,200 to 58,800)
reset-x, -1.3, -1000     pass    72, 76, 1.0 base netlist; 1.3 RTL and the
                                 88 s    1.3 and 1 GHz netlists
check-floorplan          pass    12 s
check-frozen-1.3,        pass    6, 5,   outline, pins, 10 macros, taps and
check-frozen, -1000              7 s     the power grid of 1.0
metal-layers, -1000      pass    4,      V4 to M9 and M1 equal to 1.2; V7 to
                                 148 s   M9 equal to the 1.3 bin
eco-1.3-accept-850       pass    481 s   hold +11.1 ps unchanged
spare-report-1000        pass    3 s     19 used (kind match), 23.6 um
selftests                pass    398 s   base, scan shift, targets, reset,
                                         frozen, spare reports (1.3 and
                                         1000, 21 plants each), route,
                                         layers, both acceptances, the 1 GHz
                                         edit and period checks
bench-takes              pass    67 s    edges with takes in two or more
                                         banks
======================== ======= ======= =====================================

Sign-off figures
----------------

From the sign-off command's report of each configuration
(``build/signoff/*/report.json`` of the run):

======================================= ============ ============ ============
Figure (sign-off command)               820 MHz bin  850 MHz bin  1 GHz bin
======================================= ============ ============ ============
Setup slack, func, SS                   +98.2 ps     +54.7 ps     +9.4 ps
Hold slack, func and shift, FF          +11.1 ps     +11.1 ps     +12.0 ps
Hold slack, func and shift, SS          +28.2 ps     +28.2 ps     +28.2 ps
Power (workload)                        75.9 mW      77.4 mW      84.4 mW
Static IR drop, worst rail              1.15%        1.19%        1.38%
DRC violations                          0            0            0
Cells added, resized, moved             0, 0, 0      0, 0, 0      3, 63, 15
eco_touched_share                                    0            0.0012
======================================= ============ ============ ============

The sign-off's own lines of the three bins, and the figures line of the
1 GHz bin::

    SIGNOFF PASS hjt_slice: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS hjt_slice_850: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hjt_slice_1000: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=84.401 period_ns=1 setup_slack_ns=0.009413 hold_slack_ns=0.012012
      timed_endpoints=1.0443e+05 exceptions=2 excepted_endpoints=0 eco_touched_share=0.0011912

The 820 and 850 MHz figures equal those of run signoff-5, and at 1 GHz the
figures before the rounds are those of round 0 in ``runs/eco1000-1.rst``
(setup -121.3 ps at SS, hold +11.1 ps at FF). The pictures
``build/eco-1000/hjt_slice.png`` and ``hjt_slice_detail.png`` of this run
equal those of eco1000-1 that are committed, reduced, under ``doc/images/``.

Acceptance of the 1 GHz bin
---------------------------

``make eco-accept-1000`` compared every end of the sign-off's timing tables
of round 0 (the 1.3 bin at 1 GHz) and of the full sign-off (worst slack in
ps, ends under the bar before and after):

====== ============= ====== ========= ========= ====== ======
Mode   Check         Corner 1.3 (ps)  1.4 (ps)  Under  Under
                                                 1.3    1.4
====== ============= ====== ========= ========= ====== ======
func   setup         SS        -121.3      +9.4      5      0
func   setup         FF        +255.9    +256.0      0      0
func   output_setup  SS        +270.0    +268.9      0      0
func   output_setup  FF        +397.7    +397.6      0      0
func   hold          SS         +28.2     +28.2      0      0
func   hold          FF         +11.1     +12.0      0      0
func   output_hold   SS         +90.3     +90.3      0      0
func   output_hold   FF         +42.8     +42.8      0      0
shift  setup         SS       +2404.4   +2405.5      0      0
shift  setup         FF       +2592.5   +2592.6      0      0
shift  output_setup  SS       +2574.5   +2573.4      0      0
shift  output_setup  FF       +2723.8   +2723.7      0      0
shift  hold          SS         +28.2     +28.2      0      0
shift  hold          FF         +11.1     +12.0      0      0
shift  output_hold   SS         +90.3     +90.3      0      0
shift  output_hold   FF         +42.8     +42.8      0      0
====== ============= ====== ========= ========= ====== ======

The ends that lost the most are hold ends at SS on the paths that the logic
round sped up: the WRITE_ERROR flip-flop from +185.5 to +125.0 ps and
ack_rdata[3] from +190.7 to +136.1 ps, and at FF the WRITE_ERROR flip-flop
from +66.1 to +35.6 ps. Every end keeps at least 10 ps of hold and 0 ps of
setup at SS and FF in both modes.

Release bars
------------

Run release-6 is ``signoff run signoff/hjt_slice_1000.toml --release`` on
the build of signoff-6 in the same clone, at 8 cores, from 05:56 to 06:23
(27 minutes)::

    PASS  frozen       9 of 9 items passed, 302 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hjt_slice_1000: 31 passed; not applicable: antenna, levels, faults

The 820 and 850 MHz configurations were not run with the release bars at
this commit, for lack of time in the session. Their layouts are those of
release 1.3, which passed the release bars in run release-5, and they
differ from release 1.3 only by the hold goal, which passed in signoff-6.

Not checked here
----------------

The GDS files were compared only layer by layer (``make metal-layers``,
``make metal-layers-1000``). ``make release`` as a whole, with the release
bars on the 820 and 850 MHz configurations, was not run at this commit.
