Both bins of release 1.2 from a clean clone (signoff-3)
========================================================

Run signoff-3 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 3ae3611, with an empty HOME and an empty build folder, at the default
of 8 threads for the flow and 6 cores for each full sign-off. It rebuilt the
1.0 database from the 1.0 RTL and found it equal to that of release 1.0, made
the 820 MHz database of revision 1.1 by the functional ECO and found it equal
to that of release 1.1, added the spare cells (run eco12-1, whose DEF it
repeated byte for byte) and accepted them on the sign-off's slack check, made
the 850 MHz bin by the timing ECO on a copy (run eco-3), wrote the views of
both bins, ran the full sign-off of each configuration and the project's own
checks. All 31 steps passed, in 112 minutes. The clone's ``build`` was a
folder inside the clone rather than a link, which changes no result.

Two earlier starts were stopped and are not counted. At commit f3437a1 the
850 MHz configuration started its frozen check from the 820 MHz bin, which
the sign-off refuses when the timing ECO writes that bin through unchanged
(seen on the development build, fixed at d4f53a8). At d4f53a8 the view check
stopped on the spare gates' outputs, which have no net (seen on the
development build, fixed at 3ae3611).

======================== ======= ======= =====================================
Step                     Verdict Time    Notes
======================== ======= ======= =====================================
final                    pass    163 s   the 1.0 flow to GDS
check-base               pass    1 s     DEF, database and netlist equal to
                                         release 1.0
eco-1.1                  pass    89 s    122 cells added, proved, 27 chains
check-base-1.1           pass    2 s     DEF, database and netlist equal to
                                         release 1.1
eco-1.2                  pass    397 s   860 cells added, proved, 27 chains,
                                         292 s in the sign-off's timing
eco-1.2-accept           pass    522 s   hold at FF +11.1 ps in both modes,
                                         setup at SS -0.3 ps against 1.1
spare-report             pass    1 s     832 spares in 52 groups, largest
                                         distance 23.6 um
eco                      pass    836 s   round 0 meets at 850 MHz, rounds 1
                                         and 2 not run, 0 cells touched
views                    pass    354 s   both sets written and checked
signoff-full (820 MHz)   pass    2289 s  SIGNOFF PASS, 30 checks passed
signoff-850              pass    1765 s  SIGNOFF PASS, 29 checks passed
equivalence              pass    18 s    the 1.0 placed netlist
scan-shift-final, -1.2,  pass    6, 5,   27 chains carry the pattern,
-eco                             5 s     longest 950
targets, -1.2, -eco      pass    8, 5,   SLVT 0.61% of 67,998 cells in both
                                 6 s     bins
placed_cells             pass    2 s     55,901 cells (plan 53,200 to 58,800)
reset-x, reset-x-1.2     pass    46, 47  1.0 base netlist; 1.1 RTL and 1.2
                                 s       netlist
check-floorplan          pass    6 s
check-frozen-1.2,        pass    4, 2 s  outline, pins, 10 macros, 5,228 taps
check-frozen                             and the power grid of 1.0
selftests                pass    92 s    base, scan shift, targets, reset,
                                         frozen, spare report (14 plants)
bench-takes              pass    55 s    242 and 1,237 edges with same-edge
                                         takes in traffic and workload
======================== ======= ======= =====================================

Sign-off figures
----------------

The sign-off command's own lines, 820 MHz bin::

    setup/func/SS         pass 0.18861 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    setup/shift/SS        pass 2.4045 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    drop/VDD              pass 1.1484 % (at most 2.5), 8.04 mV at clkbuf_macro_1 (245.538, 34.29)
    frozen clock_tree     pass 0 changes
    equiv registers       pass 24605 of 24605 registers' next states proved equal to the synthesised netlist
    rtl registers         pass 24605 of 24605 registers' next states proved equal to the RTL
    mutants all           pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control       pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS hjt_slice: 30 passed; not applicable: antenna, rebuilt, levels, record

and 850 MHz bin::

    setup/func/SS         pass 0.16469 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    drop/VDD              pass 1.1879 % (at most 2.5), 8.31 mV at clkbuf_macro_1 (245.538, 34.29)
    power total           pass 77.35 mW on the run test=workload +period_ns=1.176, mode func, corner TT
    goals                 pass period_ns 1.176 (at most 1.176), eco_touched_share 0 (at most 0.05)
    SIGNOFF PASS hjt_slice_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ============ ============ ============
Figure (sign-off command)               1.1, 820 MHz 1.2, 820 MHz 1.2, 850 MHz
======================================= ============ ============ ============
Setup slack, func, SS                   +188.9 ps    +188.6 ps    +164.7 ps
Setup slack, func, FF                   +376.6 ps    +376.4 ps    +352.4 ps
Hold slack, func and shift, FF          +10.1 ps     +11.1 ps     +11.1 ps
Hold slack, func, SS                    +27.9 ps     +28.2 ps     +28.2 ps
Output hold slack, FF                   +42.8 ps     +42.8 ps     +42.8 ps
Setup slack, shift, SS                  +2,404.8 ps  +2,404.5 ps  +2,404.5 ps
Static drop, VDD                        1.15%        1.15%        1.19%
Power, workload at TT                   75.8 mW      75.9 mW      77.4 mW
Cell area                               13,584.8 um2 13,674.8 um2 13,674.8 um2
Cells added since the 1.0 database      122          982          982
======================================= ============ ============ ============

The 1.1 column is run signoff-2. The equiv and rtl checks count the 52
spare flip-flops among the registers (24,605 against 24,553), each proved
against the synthesized netlist and the RTL, where none of them is read. The
frozen check of both bins starts from the routed 1.0 database. The 850 MHz
goal takes the 982 cells of the two earlier ECOs off its count, so its share
of 0 is the timing ECO's alone. The draw of mutants is that of 1.1 and 1.0
(the bench that the sign-off builds is unchanged, since the new monitor is
compiled only into the project's own RTL builds), with the same three
survivors.

Known weaknesses
----------------

* The 850 MHz frozen check can't start from the 820 MHz bin, as the plan of
  release 1.2 asked, while the timing ECO changes nothing: the sign-off stops
  on a start with the final layout's content. It starts from the 1.0
  database, so it keeps no logic against the 820 MHz bin. The equivalence
  proof of round 0 and ``build/eco/touched.txt`` (0 of 3,399) stand for that.
* The same-edge take count runs only in the project's RTL builds of the
  bench (``make bench-takes``, in CI), not in the sign-off's bench, which may
  not look inside the design. It counts whole runs, not only the fill phases
  that the fault plants rely on.
* The spare groups' flip-flops stand beside their clock registers, up to
  about 40 um from their gates at the tops of the channels, where no
  register lies.
* The spare ECO's hold step repairs only ends that its own timing shows. A
  macro input read 6 ps apart between the router's extraction and the
  sign-off's, so the last round on the sign-off's parasitics is what holds the
  10 ps margin.
* The timing ECO's hold round would stop on a failing end at a spare's pin,
  since the spares carry dont_touch. None fails now.
* No metal-only change is made or rehearsed; the integration notes say how
  one takes the spares.
* As in 1.1: the top bench cannot see the exact edge of a take; a
  completely full table is not tested; the hold round's selftest cannot show
  a shift-only failure; the functional ECO relies on the structure synthesis
  gave its inputs; check-frozen reads DEF text only; the axil_clk tree mean
  is about 30 ps later than clk's at SS; three mutants survive; repeated code
  (macro model packages, two flow fault plants, library-reading lines of the
  ECO scripts and the route report; the touched-cell count of the spare ECO
  repeats that of the functional ECO with fill and decap apart).

Release runs (release-3)
------------------------

After run signoff-3, in the same clone and build, the sign-off command ran
each configuration with the release bars (the commands of ``make release``,
one after the other, 6 cores each), comparing its figures with the record
that signoff-3 had just written::

    record                16 of 16 items passed
    SIGNOFF PASS hjt_slice: 31 passed; not applicable: antenna, rebuilt, levels

    record                17 of 17 items passed
    goals                 5 of 5 items passed
    SIGNOFF PASS hjt_slice_850: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran from 08:20 to 09:25 together. The CI trial of commit db2efcb (a
clean clone with an empty HOME, 6 cores) ran beside them and passed all 20
steps in 673 s.
