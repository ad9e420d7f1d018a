Both revisions from a clean clone (signoff-1)
==============================================

Run signoff-1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 3afffc4, with an empty HOME and an empty build folder, at the default
of 8 threads for the flow and 6 cores for each full sign-off. It rebuilt the
820 MHz database from the RTL, ran the ECO on a copy of it, wrote the views of
both revisions, ran the full sign-off of each configuration and the project's
own checks. The routed DEF equals that of run grid-5 byte for byte, so the
layout picture of grid-5 stands for this run too (``make images`` gave the
same pixels).

The run took 151 minutes. The 820 MHz sign-off ended SIGNOFF PASS, and
every own check passed. The 850 MHz sign-off ended SIGNOFF FAIL on power and,
behind it, ir.

======================== ======= ======= =====================================
Step                     Verdict Time    Notes
======================== ======= ======= =====================================
final                    pass    202 s   0 router violations, 67,016 cells
eco                      pass    1249 s  round 0 meets at 850 MHz, rounds 1
                                         and 2 not run, 0 cells touched
views                    pass    660 s   both sets written and checked
signoff-full (820 MHz)   pass    3458 s  SIGNOFF PASS, 28 checks passed
signoff-850              fail    3171 s  SIGNOFF FAIL on power and ir
equivalence              pass    41 s
scan-shift-final, -eco   pass    11, 8 s 27 chains carry the pattern
targets, targets-eco     pass    15, 9 s SLVT 0.62% of cells in both
placed_cells             pass    4 s     55,901 cells (plan 53,200 to 58,800)
reset-x                  pass    76 s    9 runs
check-floorplan          pass    10 s    18 items
check-frozen             pass    5 s     outline, pins, 10 macros, 5,228
                                         taps and 104,394 grid entries kept
selftests                pass    152 s   scan shift, targets, reset, frozen
======================== ======= ======= =====================================

The power fault
---------------

The 850 MHz configuration named the workload run without a period, so the
bench ran clk at its default of 1.22 ns::

    fail period/clk: the workload test=workload runs clk at 1.22 ns, and the mode func signs it off at 1.176 ns; pass the bench that period in power.workload
    error run: the workload's power is not known (...)

The bench already reads ``+period_ns``, and its workload run passes at
1.176 ns. Commit dfe03ab adds ``+period_ns=1.176`` to the workload of
``signoff/hjt_slice_850.toml``. The ECO's rounds read only the slack,
electrical and clock checks, which do not read the power settings, so the
ECO result of this run stands. The ``make signoff`` of this run was not
repeated with the fix. Instead, in the same clone at dfe03ab, the sign-off
command renewed the power and ir figures of the 850 MHz record (``--only
power,ir --record``), and the release run of the next section judged the
whole revision. The power run read 77.3 mW at TT with clk at 1.176 ns, and a
static drop of 1.19% on VDD and 1.18% on VSS::

    pass period/clk: the workload test=workload +period_ns=1.176 runs clk at 1.176 ns, and the mode func signs it off at 1.176 ns
    pass drop/VDD: 1.1877 % (at most 2.5), 8.31 mV at clkbuf_macro_1 (245.538, 34.29)

=============================== ======================= =======================
850 MHz sign-off                Before (3afffc4)        After (dfe03ab)
=============================== ======================= =======================
Workload clk period             1.22 ns                 1.176 ns
power                           FAIL (period/clk)       PASS, 77.3 mW at TT
ir                              ERROR (no power)        PASS, 1.19% VDD
Verdict                         SIGNOFF FAIL, 27 passed SIGNOFF PASS, 30 passed
                                                        (release bars)
=============================== ======================= =======================

Sign-off figures
----------------

The sign-off command's own lines, 820 MHz::

    setup/func/SS         pass 0.18932 ns, match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.010171 ns, u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]
    output_hold/func/FF   pass 0.043065 ns, u_axil_regs.s_axil_rdata[11]$_DFFE_PP_/QN to s_axil_rdata[11]
    setup/shift/SS        pass 2.4052 ns, match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/shift/FF         pass 0.010171 ns, u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]
    drop/VDD              pass 1.1483 % (at most 2.5), 8.04 mV at clkbuf_macro_1 (245.538, 34.29)
    mutants all           pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control       pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS hjt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and 850 MHz::

    setup/func/SS         pass 0.16539 ns, match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.010171 ns, u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]
    port_skew/func/SS/clk pass 0.014549 ns (at most 0.0588), 0 of 437 port registers over
    frozen                pass logic, clock_tree, pins, pin_order, outline: 0 changes each
    goals                 pass period_ns 1.176 (at most 1.176), eco_touched_share 0 (at most 0.05)
    SIGNOFF FAIL hjt_slice_850 (not signed off): 27 passed; failed: power, ir

======================================= ============ ============
Figure (sign-off command)               820 MHz      850 MHz
======================================= ============ ============
Period, clk                             1.2195 ns    1.176 ns
Setup slack, func, SS                   +189.3 ps    +165.4 ps
Setup slack, func, FF                   +377.4 ps    +353.5 ps
Hold slack, func and shift, FF          +10.2 ps     +10.2 ps
Hold slack, func, SS                    +27.9 ps     +27.9 ps
Output hold slack, FF                   +43.1 ps     +43.1 ps
Setup slack, shift, SS                  +2,405 ps    +2,405 ps
Port skew, clk at SS                    14.5 ps      14.5 ps
Static drop, VDD and VSS                1.15, 1.14%  1.19, 1.18%
Power, workload at TT                   75.8 mW      77.3 mW
Cells touched by the ECO                none         0 of 3,350
======================================= ============ ============

The worst setup end at SS is the read address of the east register file
behind match_ready, the path that the ECO would have had to mend first. It
loses exactly the 43.5 ps by which the period shrinks. Every hold figure is
the same in both revisions, because the ECO changed no cell.

Not covered
-----------

The sign-off command marks as not applicable: antenna (the kit has no
antenna rules), rebuilt (no committed view is compared with a built one),
levels (no hardened block), faults (no project fault is listed in either
configuration; the project's own selftests run in ``make test`` and
``make signoff`` instead) and, on a recording run, record. The DRC deck ran
on 99 of the die's 494 windows and left 79,203 markers in 14 rules that stock
blocks break too, which the command does not judge. Paths at the macros,
power and drop are estimates, because the macros have a typical view only.

Known weaknesses
----------------

These were found by reasoning or by probes and are not mended:

* The flow's design checks (``flow/checks.tcl``) never fire their rule on a
  macro that is not fixed, because the macro placer fixes every macro it
  places, and their manufacturing-grid rule cannot fire at a grid of one
  database unit. The power grid check after global placement fails on
  cells that are not yet legal, so the flow in CI checks nothing of its own
  there.
* The rule that keeps the register files' pin edges at the track offsets of
  run grid-1 rests on five runs, not on an analysis of pin access.
* The ECO has no round for electrical failures, and its hold round pads no
  output port. Neither was needed here.
* The axil_clk tree arrives 30.6 ps later on average than the clk tree at SS
  after routing, against about 16 ps aimed at in the clock tree step.
* ``make check-frozen`` compares DEF text, not the GDS. It finds macros and
  taps by their master names, and it does not compare non-default rules,
  blockages or supply wiring written among the signal nets.
* Three mutants survive (``doc/verification.rst``).

Release runs (release-1)
------------------------

In the same clone and build, at commit dfe03ab, the sign-off command ran each
configuration with the release bars, each into a folder of its own (the
commands of ``make release``, started one after the other). Both compare
their figures with ``runs/signoff.csv`` as recorded above.

======================= ========= ======= =======================================
Configuration           Verdict   Time    Checks
======================= ========= ======= =======================================
hjt_slice (820 MHz)     PASS      59 min  29 passed, record 16 of 16 within 2%;
                                          not applicable: frozen, antenna,
                                          rebuilt, levels, faults
hjt_slice_850 (850 MHz) PASS      55 min  30 passed, record 17 of 17 within 2%,
                                          frozen 5 of 5, goals 5 of 5; not
                                          applicable: antenna, rebuilt, levels,
                                          faults
======================= ========= ======= =======================================

::

    SIGNOFF PASS hjt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hjt_slice_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
