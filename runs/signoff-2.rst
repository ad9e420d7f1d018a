Both bins of release 1.1 from a clean clone (signoff-2)
========================================================

Run signoff-2 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 6c5cc9e, with an empty HOME and an empty build folder, at the default
of 8 threads for the flow and 6 cores for each full sign-off. It rebuilt the
1.0 database from the 1.0 RTL and found it equal to that of release 1.0, made
the 820 MHz bin of revision 1.1 by the functional ECO (run eco11-1), the
850 MHz bin by the timing ECO on a copy of it (run eco-2), wrote the views of
both bins, ran the full sign-off of each configuration and the project's own
checks. All 25 steps passed, in 94 minutes.

Two earlier starts of the same run were stopped and are not counted. At
commit 0ef898d the reset check still expected the 1.0 value of ID from the
1.1 RTL (seen first in a CI trial of that commit), fixed at 4ffd675 and
183f5c0. At commit 183f5c0 the functional ECO's proof ran before the 1.1
synthesis that gives it its hints, and ended undecided after 541 s
(INCONCLUSIVE, exit 2), where the development build had proved the same
netlist in 25 s. Commit 8ec2a2b makes that synthesis a prerequisite of the
proof and fails a proof whose hints are missing (seen failing on a build
without them).

======================== ======= ======= =====================================
Step                     Verdict Time    Notes
======================== ======= ======= =====================================
final                    pass    161 s   the 1.0 flow to GDS
check-base               pass    1 s     DEF, database and netlist equal to
                                         release 1.0
eco-1.1                  pass    82 s    122 cells added, proved, 27 chains
eco                      pass    757 s   round 0 meets at 850 MHz, rounds 1
                                         and 2 not run, 0 cells touched
views                    pass    330 s   both sets written and checked
signoff-full (820 MHz)   pass    2175 s  SIGNOFF PASS, 30 checks passed
signoff-850              pass    1802 s  SIGNOFF PASS, 29 checks passed
equivalence              pass    27 s    the 1.0 placed netlist
scan-shift-final, -1.1,  pass    8, 7,   27 chains carry the pattern
-eco                             8 s
targets, -1.1, -eco      pass    11, 7,  SLVT 0.618% of 67,138 cells in both
                                 7 s     bins
placed_cells             pass    2 s     55,901 cells (plan 53,200 to 58,800)
reset-x, reset-x-1.1     pass    62, 71  1.0 base netlist and 1.1 RTL; 1.1
                                 s       RTL and netlist
check-floorplan          pass    7 s
check-frozen-1.1,        pass    5, 5 s  outline, 435 pins, 10 macros, 5,228
check-frozen                             taps and 104,394 grid entries of 1.0
selftests                pass    122 s   base, scan shift, targets, reset,
                                         frozen
======================== ======= ======= =====================================

Sign-off figures
----------------

The sign-off command's own lines, 820 MHz bin::

    setup/func/SS         pass 0.18893 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.010147 ns (at least 0), u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]
    setup/shift/SS        pass 2.4048 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    drop/VDD              pass 1.1483 % (at most 2.5), 8.04 mV at clkbuf_macro_1 (245.538, 34.29)
    frozen clock_tree     pass 0 changes
    equiv registers       pass 24553 of 24553 registers' next states proved equal to the synthesised netlist
    rtl registers         pass 24553 of 24553 registers' next states proved equal to the RTL
    faults max_distance_or pass caught by bench:run/test=workload: BENCH FAIL: edge 11904: MAX_DISTANCE after the workload reads 00000007 (7), expected 4
    mutants all           pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control       pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS hjt_slice: 30 passed; not applicable: antenna, rebuilt, levels, record

and 850 MHz bin::

    setup/func/SS         pass 0.16501 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.010147 ns (at least 0), u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]
    drop/VDD              pass 1.1877 % (at most 2.5), 8.31 mV at clkbuf_macro_1 (245.538, 34.29)
    power total           pass 77.28 mW on the run test=workload +period_ns=1.176, mode func, corner TT
    goals                 pass period_ns 1.176 (at most 1.176), eco_touched_share 0.0018172 (at most 0.05)
    SIGNOFF PASS hjt_slice_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================= ============ ============ ============
Figure (sign-off command)               1.0, 820 MHz 1.1, 820 MHz 1.1, 850 MHz
======================================= ============ ============ ============
Setup slack, func, SS                   +189.3 ps    +188.9 ps    +165.0 ps
Setup slack, func, FF                   +377.4 ps    +376.6 ps    +352.7 ps
Hold slack, func and shift, FF          +10.2 ps     +10.1 ps     +10.1 ps
Hold slack, func, SS                    +27.9 ps     +27.9 ps     +27.9 ps
Output hold slack, FF                   +43.1 ps     +42.8 ps     +42.8 ps
Setup slack, shift, SS                  +2,405 ps    +2,404.8 ps  +2,404.8 ps
Static drop, VDD                        1.15%        1.15%        1.19%
Power, workload at TT                   75.8 mW      75.8 mW      77.3 mW
Cell area                               13,571.7 um2 13,584.8 um2 13,584.8 um2
Synthesized cells (files.synth)         50,588       49,728       49,728
======================================= ============ ============ ============

The 1.0 column is run signoff-1. The synthesized netlist of revision 1.1 is a
new synthesis of the 1.1 RTL, which the sign-off compares with the ECO's
netlist. It has 860 cells fewer than that of 1.0 and was not used to build
the layout. The 850 MHz goal on the touched share counts from the 1.0
database, so its 0.18% is the functional ECO's 122 cells.

Mutants
-------

The draw of revision 1.1 is the draw of 1.0: the same 53 mutants drawn, the
same verdicts, with line numbers moved by the patch (compared with a run of
the mutants check on the 1.0 configuration of commit c5722ac). No mutant
fell in the new logic, so none is new. The three survivors are those of 1.0
(the probe cap grant, a clock gate's test enable and a bank idle term), and
the control survivor is the bank's select_write term, as before. The new logic
is covered instead by the three planted designs of the faults check
(an OR of the banks' distances, the lowest bank's distance, no zeroing by a
clear), each caught by the bench, and by the register unit bench.

Known weaknesses
----------------

* The top bench cannot see the edge on which a take enters MAX_DISTANCE.
  The same-edge rule is checked in the register unit bench, at the csr's
  ports, and the top bench checks only that the figure never falls and never
  exceeds its final value during a fill.
* That several banks take on the same edge in the traffic and workload runs
  is inferred from the two wrong designs failing there, not observed.
* A completely full table (no empty slot) is not tested, and the rule of the
  interface does not claim equality there.
* The hold round's selftest could not show a shift-only hold failure: on
  this kit the SI pin's hold check does not depend on the scan enable, so the
  old round mended the plant too (run eco-2).
* The functional ECO finds the counters' enables and the access term by the
  structure that synthesis gave them, and stops if that changes.
* check-frozen compares DEF text only, finds macros and taps by master name,
  and ignores non-default rules, blockages and supply wiring in NETS.
* The axil_clk tree mean is about 30 ps later than clk's at SS, as in 1.0.
* Repeated code as in 1.0 (macro model packages, two flow fault plants,
  library-reading lines of the ECO scripts and the route report).

Release runs (release-2)
------------------------

After run signoff-2, in the same clone and build, the sign-off command ran
each configuration with the release bars (the commands of ``make release``,
one after the other, 6 and 8 cores), comparing its figures with the record
that signoff-2 had just written::

    record                16 of 16 items passed
    SIGNOFF PASS hjt_slice: 31 passed; not applicable: antenna, rebuilt, levels

    record                17 of 17 items passed
    goals                 period_ns 1.176 (at most 1.176), eco_touched_share 0.0018172 (at most 0.05)
    SIGNOFF PASS hjt_slice_850: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 42 and 34 minutes. The CI trial of commit c83cc28 (a clean clone
with an empty HOME, all 15 cores) ran beside the first of them and passed all
19 steps in 478 s.
