Both bins of release 1.3 from a clean clone of the release configurations (signoff-5)
=====================================================================================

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
selftests                pass    267 s   base, scan shift, targets, reset,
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

The sign-off command's own lines (from each report), 820 MHz bin::

    setup/func/SS         pass 0.098192 ns (at least 0), u_axil_regs.req_write$_DFFE_PP_/QN to spare_g22_sdfh_0/D
    setup/func/FF         pass 0.37665 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    hold/shift/FF         pass 0.011073 ns (at least 0), the same path
    setup/shift/SS        pass 2.4044 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    drop/VDD              pass 1.1484 % (at most 2.5), 8.04 mV at clkbuf_macro_1 (245.538, 34.29)
    power total           pass 75.91 mW on the run test=workload, mode func, corner TT
    equiv registers       pass 24605 of 24605 registers' next states proved equal to the synthesised netlist
    rtl registers         pass 24605 of 24605 registers' next states proved equal to the RTL
    lvs shorts, opens     pass 0 shorts; 0 of 68973 nets open
    frozen                16 of 16 items passed (base_layers, pins, pin_order, outline, placement, clock_tree: 0 changes)
    SIGNOFF PASS hjt_slice: 31 passed; not applicable: antenna, levels, record

and 850 MHz bin::

    setup/func/SS         pass 0.054692 ns (at least 0), u_axil_regs.req_write$_DFFE_PP_/QN to spare_g22_sdfh_0/D
    setup/func/FF         pass 0.35273 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.011073 ns (at least 0), the same path as at 820 MHz
    drop/VDD              pass 1.1879 % (at most 2.5), 8.31 mV at clkbuf_macro_1 (245.538, 34.29)
    power total           pass 77.35 mW on the run test=workload +period_ns=1.176, mode func, corner TT
    goals                 period_ns 1.176 (at most 1.176), eco_touched_share 0 (at most 0.05)
    frozen                16 of 16 items passed
    SIGNOFF PASS hjt_slice_850: 30 passed; not applicable: antenna, levels, faults, record

Before and after the change, from the sign-off's slack check on the 1.2
bin and on the 1.3 bin in this run (``make eco-1.3-accept`` and ``make
eco-1.3-accept-850``, worst slack of each mode, check and corner, in ps):

====== ====== ====== ========= ========= ========= ========= ========= =========
Mode   Check  Corner 1.2, 820  1.3, 820  Change    1.2, 850  1.3, 850  Change
====== ====== ====== ========= ========= ========= ========= ========= =========
func   setup  SS     188.614   98.192    -90.422   164.689   54.692    -109.997
func   hold   FF     11.073    11.073    +0.000    11.073    11.073    +0.000
func   setup  FF     376.358   376.650   +0.292    352.433   352.725   +0.292
func   hold   SS     28.206    28.206    +0.000    28.206    28.206    +0.000
shift  setup  SS     2404.489  2404.398  -0.091    2404.489  2404.398  -0.091
shift  hold   FF     11.073    11.073    +0.000    11.073    11.073    +0.000
shift  setup  FF     2592.234  2592.526  +0.292    2592.234  2592.526  +0.292
shift  hold   SS     28.206    28.206    +0.000    28.206    28.206    +0.000
====== ====== ====== ========= ========= ========= ========= ========= =========

The frozen check passed 16 of 16 items in both configurations (V4 to M9
held under layers). The worst setup end at SS in func is the path from
req_write on axil_clk into the WRITE_ERROR flip-flop, which the change
added (the large setup change in func at SS above); on ends that the change
left, setup at SS moved -0.1 ps (to 188.5 ps at 820 MHz and 164.6 ps at
850 MHz) and hold at FF did not move (``make eco-1.3-accept``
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

CI
--

``.ci/run`` on a clean clone of the records commit of this run, with an
empty HOME, passed 21 of 21 steps in 408 s.

Known weaknesses
----------------

The list at the end of ``runs/signoff-4.rst`` stands, without its first
item, which this run closes. The GDS is not compared byte for byte with an
earlier build, only layer by layer with release 1.2.
