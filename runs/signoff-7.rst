Release 1.5, the three bins from a clean clone (signoff-7)
==========================================================

Run signoff-7 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 3641e17, with an empty HOME and an empty build folder (a link to a
folder outside the clone), at the default of 8 threads for the flow and 6
cores for each full sign-off, from 13:58 on 2026-12-25. A CI trial
(``.ci/run`` on a clean clone of the same commit at 5 cores) and, for the
first hour, development runs shared the machine.

The run ended at 17:57 after 239 minutes (14,333 s): 51 of 53 steps passed.
The three full sign-offs gave SIGNOFF PASS: ``hjt_slice`` with 31 checks
passed, ``hjt_slice_850`` with 30 and ``hjt_slice_1000`` with 30 (not
applicable: antenna and levels, record, which ``--record`` writes rather
than compares, and faults in the 850 MHz and 1 GHz configurations, which
list none). The two steps that failed, ``eco-accept-1.5`` and
``eco-accept-selftest``, failed on a wrong consistency check of the
acceptance script, described under Acceptance; at commit 98c00cd both pass
on this build (run accept-7). ``--record`` rewrote the rows of the three
configurations in ``runs/signoff.csv``.

The run rebuilt the 1.0 database, the 820 MHz database of revision 1.1,
the 820 MHz bins of releases 1.2 and 1.3 and the 1 GHz bin of release 1.4,
and found each equal to the digests of its release (``make check-base``,
``-1.1``, ``-1.2``, ``-1.3`` and ``-1000``). The revision 1.5 change gave
the same DEF files, netlists and pictures as the development run eco15-1,
byte for byte, on both bins, and round 0 at 850 MHz the same DEF.

======================== ======= ========= =====================================
Step                     Verdict Time      Notes
======================== ======= ========= =====================================
final                    pass    193 s     the 1.0 flow to GDS
check-base to -1000      pass    2 to 3 s  DEF, database and netlist equal to
                                           releases 1.0 to 1.4
eco-1.1, eco-1.2,        pass    88, 401,  the functional, spare and metal-only
eco-1.3                          185 s     ECOs of 1.1 to 1.3
eco-1000                 pass    2486 s    the four rounds of release 1.4
eco-1.5 + eco-1.5-1000   pass    229,      side by side: the change on both
                                 231 s     mask sets, proved, shifted, masks
eco + slack-1.3          pass    858,      side by side: round 0 at 850 MHz;
                                 532 s     the 1.3 bin timed for the acceptance
views                    pass    728 s     three sets written and checked
signoff-full (820 MHz)   pass    3136 s    SIGNOFF PASS, 31 passed
signoff-850              pass    2671 s    SIGNOFF PASS, 30 passed
signoff-1000             pass    2518 s    SIGNOFF PASS, 30 passed
eco-accept-1.5           fail    9 s       the script's figure check, see below
eco-accept-1.5-1000      pass    6 s       every end, see below
equivalence              pass    26 s      the 1.0 placed netlist
scan-shift-final, -1.5,  pass    8 to 9 s  27 chains carry the pattern in each
-eco, -1.5-1000                            netlist
targets, -1.5, -eco,     pass    9 to 15 s SLVT 0.61%; 81 cells touched of
-1.5-1000                                  3,399 in the 1 GHz bin, by 1.4
placed_cells             pass    5 s       55,901 cells (plan 53,200 to 58,800)
reset-x, -1.5,           pass    78, 85,   1.0 base netlist; 1.5 RTL and the
-1.5-1000                        81 s      1.5 netlists
check-floorplan          pass    9 s
check-frozen-1.5,        pass    4 to 6 s  outline, pins, 10 macros, taps and
check-frozen, -1.5-1000                    the power grid of 1.0
metal-layers-1.5,        pass    5, 10 s   V4 to M9 and M1 equal to 1.3; V7 to
-1.5-1000                                  M9 equal to the 1 GHz bin of 1.4
spare-report-1.5,        pass    3 to 4 s  25 used, 23.6 um
-1.5-1000
selftests                pass    4 to      base, scan shift, targets, reset,
                                 144 s     frozen, spare reports (1.5 and
                                           1000), route, layers, the 1 GHz edit
                                           and period checks
eco-accept-selftest      fail    7 s       the same figure check
bench-takes              pass    4 s       242 edges in traffic, 1,237 in
                                           workload
======================== ======= ========= =====================================

Sign-off figures
----------------

From the sign-off command's report of each configuration
(``build/signoff/*/report.json`` of the run):

======================================= ============ ============ ============
Figure (sign-off command)               820 MHz bin  850 MHz bin  1 GHz bin
======================================= ============ ============ ============
Setup slack, func, SS                   +79.6 ps     +54.8 ps     +9.4 ps
Setup slack of register ends, func, SS  +98.3 ps     +54.8 ps     +9.4 ps
Hold slack, func and shift, FF          +11.1 ps     +11.1 ps     +12.0 ps
Hold slack, func and shift, SS          +28.2 ps     +28.2 ps     +28.2 ps
Power (workload)                        75.9 mW      77.4 mW      84.4 mW
Static IR drop, worst rail              1.15%        1.19%        1.38%
DRC violations                          0            0            0
Cells added, resized, moved             0, 0, 0      0, 0, 0      3, 63, 15
eco_touched_share                                    0            0.0012
======================================= ============ ============ ============

The worst setup end of the 820 MHz bin is the match_valid output from the
core reset register, and that of the 850 MHz bin the WRITE_ERROR flip-flop
of revision 1.3 (match_valid follows at +55.6 ps). The 1 GHz figures equal
those of release 1.4 (run signoff-6). The sign-off's own lines::

    SIGNOFF PASS hjt_slice: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS hjt_slice_850: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hjt_slice_1000: 30 passed; not applicable: antenna, levels, faults, record

The frozen check of the 820 and 850 MHz bins kept base_layers, pins,
pin_order, outline, placement, clock_tree and V4 to M9 of the 820 MHz bin of
release 1.2 (16 of 16 items), and that of the 1 GHz bin kept logic, pins,
pin_order, outline, clock_tree and V7 to M9 of the 820 MHz bin of release
1.5 (9 of 9), with 0 changes in each item.

The 820 MHz bin's faults check caught all nine faults of revision 1.5, the
two new ones in reset_core::

    stream_ready_not_held  caught by bench:run/test=reset_core: BENCH FAIL: edge 1260:
      build_ready 1, probe_ready 1, match_valid 0 before edge 2 of a core reset
    match_valid_not_held   caught by bench:run/test=reset_core: BENCH FAIL: edge 13525:
      build_ready 0, probe_ready 0, match_valid 1 before edge 2 of a core reset

Acceptance
----------

Both acceptance steps failed in the run, on a consistency check of
``scripts/eco_accept.py`` alone::

    eco-accept: FAIL, the worst setup at SS in func of 1.5 is 98.312 ps in the timing table
      but 79.557 ps in the report; ...

The script held each setup and hold figure of a report to the worst
register end of its timing table, while the sign-off's figure is the worst
of the register and output ends together, and the worst setup end of the
820 MHz bin is now an output. Every end passed its bars in the same output.
Commit 98c00cd mends the script and its selftest plant (the selftest passes
with its 11 plants). Run accept-7 is ``make eco-accept-1.5`` and ``make
eco-accept-1.5-1000`` at that commit on the build of signoff-7, after the
run: both pass. Worst slack in ps, and the count of ends under the bar:

====== ============= ====== ======== ======== ======== ========
Mode   Check         Corner 1.3      1.5      1.4      1.5
                            (820)    (820)    (1 GHz)  (1 GHz)
====== ============= ====== ======== ======== ======== ========
func   setup         SS       +98.2    +98.3     +9.4     +9.4
func   output_setup  SS      +390.7    +79.6   +268.9   +209.7
func   hold          FF       +11.1    +11.1    +12.0    +12.0
func   output_hold   FF       +42.8    +42.8    +42.8    +42.8
shift  output_setup  SS     +2574.5  +2295.4  +2573.4  +2503.7
shift  hold          FF       +11.1    +11.1    +12.0    +12.0
====== ============= ====== ======== ======== ======== ========

No end of either bin is under 0 ps of setup or 10 ps of hold at SS or FF
in either mode. In the 820 MHz bin the three outputs lost 246 to 333 ps of
setup at SS (match_valid from +413.0 to +79.6 ps), and register ends moved
by less than 1 ps. In the 1 GHz bin the three outputs lost 61 to 81 ps (match_valid from
+291.2 to +209.7 ps), and 50
register ends lost 50 to 90.4 ps of setup at SS (the worst of them now
+134.9 ps): the three new branches load the core reset register's own net,
which slows the reset paths that it feeds first.

Not run
-------

* ``make release``: no configuration was signed off with the release bars
  at release 1.5, for lack of time after this run.
* A second ``make signoff`` at commit 98c00cd: accept-7 ran the three
  acceptance steps again on this build, and no other step was repeated.
* The GDS of the run was compared with the development build only layer by
  layer against its start (``metal-layers-1.5``, ``-1.5-1000``); the DEF
  files, netlists and pictures were compared byte for byte.
* The unit benches of hjt_stream_in and hjt_out_buffer read the 1.0 RTL and
  were not run on revision 1.5 (CI runs them on 1.0).
