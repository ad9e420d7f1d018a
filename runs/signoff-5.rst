Both bins of release 1.3 from a clean clone of the release configurations (signoff-5)
====================================================================================

Run signoff-5 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 65fb02d, with an empty HOME and an empty build folder (a link to a
folder outside the clone), at the default of 8 threads for the flow and 6
cores for each full sign-off, from 20:44 to 23:05 on 2026-12-24. Commit
65fb02d has the design, scripts and configurations of the release commit
7aa2bb4; the commits between them change ``README.md``,
``doc/design_review.rst`` and files under ``runs/`` only (``git diff --stat
7aa2bb4 65fb02d``). This is the run from a clean clone that run signoff-4
(at e7bfae6, whose frozen layers item still held M1) could not stand for.

All 38 steps passed in 141 minutes (8,458 s). Both full sign-offs gave
SIGNOFF PASS: ``hjt_slice`` with 31 checks passed, ``hjt_slice_850`` with 30
(not applicable in both: antenna, levels, and record, which ``--record``
writes rather than compares; faults also in the 850 MHz configuration, which
has none).

The run rebuilt the 1.0 database, the 820 MHz database of revision 1.1 and
the 820 MHz bin of release 1.2 and found each equal to its release
(``make check-base``, ``-1.1``, ``-1.2``). The metal-only change (eco13-1)
and round 0 at 850 MHz repeated the build of signoff-4: the DEF, database
and netlist of ``build/eco-1.3`` and ``build/eco`` and the picture
``build/eco-1.3/hjt_slice.png`` have the SHA-256 digests of signoff-4's,
and the LEF and Liberty at SS, TT and FF of both bins equal the committed
ones under ``views/`` (also the sign-off's rebuilt check). The figures that
``--record`` wrote to ``runs/signoff.csv`` equal those that signoff-4 wrote,
byte for byte, so the committed file is unchanged. The GDS files differ from
signoff-4's in bytes; they were not compared beyond the layer comparison of
``make metal-layers``, which found the same changed and equal layers.

======================== ======= ======= =====================================
Step                     Verdict Time    Notes
======================== ======= ======= =====================================
final                    pass    121 s   the 1.0 flow to GDS
check-base, -1.1, -1.2   pass    1, 2,   DEF, database and netlist equal to
                                 3 s     releases 1.0, 1.1 and 1.2
eco-1.1, eco-1.2         pass    70,     the functional and spare ECOs
                                 374 s
eco-1.3                  pass    232 s   19 spares, 0 cells changed, 37 nets,
                                         proved, masks M2 to M4
eco-1.3-accept           pass    549 s   hold +11.1 ps unchanged, setup -0.1 ps
                                         on ends that the change left
spare-report-1.3         pass    3 s     19 used, 23.6 um
eco                      pass    829 s   round 0 meets at 850 MHz, 0 touched
views                    pass    407 s   both sets written and checked
signoff-full (820 MHz)   pass    2468 s  SIGNOFF PASS, 31 passed
signoff-850              pass    2352 s  SIGNOFF PASS, 30 passed
equivalence              pass    30 s    the 1.0 placed netlist
scan-shift-final, -1.3,  pass    8, 8,   27 chains carry the pattern,
-eco                             9 s     longest 950
targets, -1.3, -eco      pass    16, 9,  SLVT 0.61% of 67,998 cells
                                 9 s
placed_cells             pass    4 s     55,901 cells (plan 53,200 to 58,800)
reset-x, reset-x-1.3     pass    72, 68  1.0 base netlist; 1.3 RTL and
                                 s       netlist
check-floorplan          pass    8 s
check-frozen-1.3,        pass    4, 5 s  outline, pins, 10 macros, taps and
check-frozen                             the power grid of 1.0
metal-layers             pass    3 s     V4 to M9 and M1 equal to release 1.2
eco-1.3-accept-850       pass    451 s   hold +11.1 ps unchanged, setup -0.1 ps
                                         on ends that the change left
selftests                pass    265 s   base, scan shift, targets, reset,
                                         frozen, spare report, route, layers,
                                         acceptance
bench-takes              pass    76 s    242 and 1,237 edges with takes in
                                         two or more banks
======================== ======= ======= =====================================

Sign-off figures
----------------

From the sign-off command's report of each configuration
(``build/signoff/*/report.json`` of the run), equal to signoff-4's:

======================================= ============ ============
Figure (sign-off command)               820 MHz bin  850 MHz bin
======================================= ============ ============
Setup slack, func, SS                   +98.2 ps     +54.7 ps
Setup slack, func, TT                   +310.6 ps    +286.7 ps
Setup slack, func, FF                   +376.7 ps    +352.7 ps
Hold slack, func and shift, FF          +11.1 ps     +11.1 ps
Hold slack, func and shift, SS          +28.2 ps     +28.2 ps
Setup slack, shift, SS                  +2,404.4 ps  +2,404.4 ps
Static drop, VDD                        1.15%        1.19%
Power, workload at TT                   75.9 mW      77.4 mW
DRC violations                          0            0
Cells added, removed, resized, moved    0            0
Nets routed again                       37           37
Touched share from the 1.2 start        no goal      0
Coverage, lines and branches            100%, 100%   100%, 100%
Mutants, all and control                90%, 95%     90%, 95%
======================================= ============ ============

The frozen check passed 16 of 16 items in both configurations (V4 to M9
held under layers). The worst setup end at SS in func is the path from
req_write on axil_clk into the WRITE_ERROR flip-flop, which the change
added; on ends that the change left, setup at SS moved -0.1 ps (188.6 to
188.5 ps at 820 MHz) and hold at FF did not move (``make eco-1.3-accept``
and ``-850``).

Release runs (release-5)
------------------------

Run release-5 is ``make release`` in the same clone on signoff-5's build,
with the ``runs/signoff.csv`` that signoff-5 had just recorded, from 23:05
to 00:22 (77 minutes, one configuration after the other, 6 cores each)::

    frozen                16 of 16 items passed
    rebuilt               4 of 4 items passed
    faults                7 of 7 items passed
    record                16 of 16 items passed
    SIGNOFF PASS hjt_slice: 32 passed; not applicable: antenna, levels

    frozen                16 of 16 items passed
    rebuilt               4 of 4 items passed
    goals                 5 of 5 items passed
    record                17 of 17 items passed
    SIGNOFF PASS hjt_slice_850: 31 passed; not applicable: antenna, levels, faults

Known weaknesses
----------------

The list at the end of ``runs/signoff-4.rst`` stands, without its first
item, which this run closes. The GDS is not compared byte for byte with an
earlier build, only layer by layer with release 1.2.
