Both bins of release 1.3 from a clean clone (signoff-4)
========================================================

Run signoff-4 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit e7bfae6, with an empty HOME and an empty build folder (a link to a
folder outside the clone), at the default of 8 threads for the flow and 6
cores for each full sign-off. It rebuilt the 1.0 database, the 820 MHz
database of revision 1.1 and the 820 MHz bin of release 1.2 and found each
equal to its release, made the metal-only change of revision 1.3 on the 1.2
bin (run eco13-1, whose DEF, netlist and picture it repeated byte for byte)
and accepted it on the sign-off's slack, made the 850 MHz bin by round 0 of
the timing ECO on a copy (run eco-4), wrote the views of both bins, ran the
full sign-off of each configuration and the project's own checks. Of its 38 steps,
36 passed and the two full sign-offs failed, in 131 minutes (7,832 s).

Both full sign-offs failed one item, the frozen check's layer M1, and passed
every other check. The configurations of e7bfae6 still held M1 under the
frozen section's layers item. The sign-off counts a via on both of its
metals, so the 36 new M1 to M2 vias on the pins of the rewired nets read as
changes on M1, although the GDS layer M1 is unchanged (``make
metal-layers``). The development build had shown the same failure and its
fix, which was left out of the commit; commit 7aa2bb4 holds V4 to M9 alone.
The release runs (release-4) ran every check of both configurations of
7aa2bb4, with the release bars, on this build, which that commit does not
change. No ``make signoff`` from a clean clone of 7aa2bb4 was run.

======================== ======= ======= =====================================
Step                     Verdict Time    Notes
======================== ======= ======= =====================================
final                    pass    175 s   the 1.0 flow to GDS
check-base, -1.1, -1.2   pass    2, 3,   DEF, database and netlist equal to
                                 3 s     releases 1.0, 1.1 and 1.2
eco-1.1, eco-1.2         pass    72,     the functional and spare ECOs
                                 369 s
eco-1.3                  pass    187 s   19 spares, 0 cells changed, 37 nets,
                                         proved, 27 chains, masks M2 to M4
eco-1.3-accept           pass    447 s   hold +11.1 ps unchanged, setup -0.1 ps
                                         on ends that the change left
spare-report-1.3         pass    3 s     19 of 832 used, 23.6 um
eco                      pass    694 s   round 0 meets at 850 MHz, 0 touched
views                    pass    351 s   both sets written and checked
signoff-full (820 MHz)   fail    2370 s  30 passed, frozen layer/M1 failed
signoff-850              fail    2105 s  29 passed, frozen layer/M1 failed
equivalence              pass    29 s    the 1.0 placed netlist
scan-shift-final, -1.3,  pass    8, 7,   27 chains carry the pattern,
-eco                             8 s     longest 950
targets, -1.3, -eco      pass    12, 8,  SLVT 0.61% of 67,998 cells
                                 7 s
placed_cells             pass    3 s     55,901 cells (plan 53,200 to 58,800)
reset-x, reset-x-1.3     pass    68, 58  1.0 base netlist; 1.3 RTL and
                                 s       netlist (ID 0x484A2104)
check-floorplan          pass    6 s
check-frozen-1.3,        pass    5, 3 s  outline, pins, 10 macros, 5,228 taps
check-frozen                             and the power grid of 1.0
metal-layers             pass    4 s     V4 to M9 equal to release 1.2
eco-1.3-accept-850       pass    439 s   hold +11.1 ps unchanged, setup -0.1 ps
                                         on ends that the change left
selftests                pass    259 s   base, scan shift, targets, reset,
                                         frozen, spare report (20 plants),
                                         route (6), layers (3), acceptance
bench-takes              pass    77 s    same-edge takes in traffic and
                                         workload
======================== ======= ======= =====================================

Sign-off figures
----------------

The sign-off command's own lines, 820 MHz bin::

    setup/func/SS         pass 0.098192 ns (at least 0), u_axil_regs.req_write$_DFFE_PP_/QN to spare_g22_sdfh_0/D
    setup/func/FF         pass 0.37665 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    setup/shift/SS        pass 2.4044 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    drop/VDD              pass 1.1484 % (at most 2.5), 8.04 mV at clkbuf_macro_1 (245.538, 34.29)
    power total           pass 75.91 mW on the run test=workload, mode func, corner TT
    frozen base_layers    pass 0 changes
    frozen layer/M1       fail 36 changes: _0313_ (VIA12 new at 5.265 22.635), eco11_access_error_next (VIA12 new at 7.911 36.135), ...
    frozen layer/V4 to M9 pass 0 changes each
    equiv registers       pass 24605 of 24605 registers' next states proved equal to the synthesised netlist
    rtl registers         pass 24605 of 24605 registers' next states proved equal to the RTL
    coverage lines        pass 100 % (at least 90), 505 of 505 covered
    coverage branches     pass 100 % (at least 90), 259 of 259 covered
    mutants all           pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control       pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    faults                pass 7 of 7 items passed
    rebuilt               pass 4 of 4 items passed
    SIGNOFF FAIL hjt_slice (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, record

and 850 MHz bin::

    setup/func/SS         pass 0.054692 ns (at least 0), u_axil_regs.req_write$_DFFE_PP_/QN to spare_g22_sdfh_0/D
    setup/func/FF         pass 0.35273 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF          pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    drop/VDD              pass 1.1879 % (at most 2.5), 8.31 mV at clkbuf_macro_1 (245.538, 34.29)
    power total           pass 77.35 mW on the run test=workload +period_ns=1.176, mode func, corner TT
    goals                 pass period_ns 1.176 (at most 1.176), eco_touched_share 0 (at most 0.05)
    frozen layer/M1       fail 36 changes, as at 820 MHz
    rebuilt               pass 4 of 4 items passed
    SIGNOFF FAIL hjt_slice_850 (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

======================================= ============ ============ ============ ============
Figure (sign-off command)               1.2, 820 MHz 1.3, 820 MHz 1.2, 850 MHz 1.3, 850 MHz
======================================= ============ ============ ============ ============
Setup slack, func, SS                   +188.6 ps    +98.2 ps     +164.7 ps    +54.7 ps
Setup slack, func, FF                   +376.4 ps    +376.7 ps    +352.4 ps    +352.7 ps
Hold slack, func and shift, FF          +11.1 ps     +11.1 ps     +11.1 ps     +11.1 ps
Hold slack, func, SS                    +28.2 ps     +28.2 ps     +28.2 ps     +28.2 ps
Setup slack, shift, SS                  +2,404.5 ps  +2,404.4 ps  +2,404.5 ps  +2,404.4 ps
Static drop, VDD                        1.15%        1.15%        1.19%        1.19%
Power, workload at TT                   75.9 mW      75.9 mW      77.4 mW      77.4 mW
Cell area                               13,674.8 um2 13,674.8 um2 13,674.8 um2 13,674.8 um2
Cells added, frozen start               982 (1.0)    0 (1.2 bin)  982 (1.0)    0 (1.2 bin)
======================================= ============ ============ ============ ============

The 1.2 columns are run signoff-3. The worst setup end at SS in func is new
in both bins: the path from req_write on axil_clk into the WRITE_ERROR
flip-flop, which the change added.

The equiv and rtl checks count the 52 spare flip-flops among the registers,
the one that holds WRITE_ERROR included, and prove the netlist as it is,
with the spare's own name. The faults check caught all seven plants, each
in the run named in its line (for example id_minor_one in workload: "ID
reads 484a1104, expected 484a2104"). The draw of mutants is that of 1.1,
with the same three survivors. The frozen checks start from the 820 MHz bin
of release 1.2 and found no cell added, removed, resized or moved, 37 nets
routed again, and the base layers, pins, outline, placement and clock trees
unchanged.

Release runs (release-4)
------------------------

After run signoff-4, in a clone of commit 7aa2bb4 whose build was a link to
the build of signoff-4 and whose ``runs/signoff.csv`` was the one that
signoff-4 had just recorded, the sign-off command ran each configuration
with the release bars (the commands of ``make release``, 6 cores each, the
850 MHz one from 18:44 to 19:22 beside the last own checks of signoff-4, the
820 MHz one from 19:22 to 20:03)::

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

The CI trial of commit e7bfae6 (a clean clone with an empty HOME, 4 cores)
ran beside signoff-4 and passed all 21 steps in 889 s.

Known weaknesses
----------------

* No ``make signoff`` from a clean clone of the fixed configurations
  (7aa2bb4) was run; the release runs on signoff-4's build stand for it.
* The project's equivalence step proves a copy of the netlist in which the
  spare flip-flop of WRITE_ERROR carries the name of synthesis; the rename
  comes from the change's own list. The sign-off's equiv and rtl checks
  prove the netlist as it is.
* The route lays each changed net afresh on M2 to M4, so an existing net
  that gains a load is rerouted whole (the access copy ``net3112``, 42
  pins). A net whose wiring reaches M5 and has no low copy could not be read
  without changing masks above M4.
* The acceptance reads the ten worst setup paths that the sign-off lists for
  each mode; if all ten ended at rewired registers it could not decide and
  would fail.
* The kit's LEF files carry no antenna rules, so the antenna check is N/A
  and the route's antenna count shows nothing.
* A refused write pending at an AXI4-Lite reset is not tested in either
  bench, and the refused-while-in-reset case is seen only as WRITE_ERROR
  reading 0 afterwards.
* Every spare flip-flop is on clk; a late change in the AXI4-Lite domain
  that needs a register finds none.
* As in 1.2: the top bench cannot see the exact edge of a take; a completely
  full table is not tested; the hold round's selftest cannot show a
  shift-only failure; the functional ECO relies on the structure synthesis
  gave its inputs; check-frozen reads DEF text only; the axil_clk tree mean
  is about 30 ps later than clk's at SS; three mutants survive; repeated
  code.
