The 850 MHz bin of release 1.1 (eco-2)
======================================

Run eco-2 is the ``make eco`` step of run signoff-2 (commit 6c5cc9e, clean
clone, empty HOME). It started from the 820 MHz bin of revision 1.1 that the
functional ECO of the same run had written (``build/eco-1.1/hjt_slice.odb``,
run eco11-1). Round 0 counted 67,138 standard cells (5,228 taps, 106,402 fill
and decap and 10 macros left out), so the 5% limit is 3,356 cells. Its
netlist was proved equal to the revision 1.1 RTL in 24 s, and the sign-off's
slack, electrical and clock checks passed at 850 MHz (36, 13 and 16 items).
Rounds 1 and 2 did not run, and the ECO touched 0 cells. The step took
757 s, 710 of them in the sign-off's timing.

The sign-off's own lines for round 0::

    setup/func/SS   pass 0.16501 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    setup/func/FF   pass 0.35268 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF    pass 0.010147 ns (at least 0), u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]
    setup/shift/SS  pass 2.4048 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/shift/FF   pass 0.010147 ns (at least 0), u_bank[3].u_core.wb_data[0][121]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[121]

============ ========== ========== ========= ===============
Round        Setup WNS  Hold WNS   TNS       Cells touched
             SS (func)  FF (both)
============ ========== ========== ========= ===============
round0       +165.0 ps  +10.1 ps   0         0
round1_setup not run, setup meets after round0
round2_hold  not run, hold meets after round1_setup
============ ========== ========== ========= ===============

Against the 1.0 database at 850 MHz (run eco-1), setup at SS lost 0.4 ps and
hold at FF 0.1 ps. The worst ends are the same, and none of them is on a
path that the functional ECO made.

The hold round in both modes
----------------------------

The hold round now reads the shift constraints as a second mode beside the
functional ones, because the sign-off sends a failing shift hold item to it.
``make eco-hold-selftest`` shows it mending a planted failure. It was run in
the development build on a copy of the routed 1.0 database, at commit
b1053de's scripts (4 threads). The plant (``eco/hold_plant.tcl``) takes out
the five hold buffers of the scan link from
``u_bank[1].u_core.decide_valid`` (QN) to the SI pin of
``u_bank[0].u_core.match_bits[1][0]``, the link with the most, and routes the
link again. No functional path loses a cell.

============================== ============================================= ===========
Layout                         Sign-off hold/shift/FF                        Buffers
============================== ============================================= ===========
plant                          fail -13.4 ps, decide_valid/QN to             5 removed
                               match_bits[1][0]/SI, 1 of 51,976 ends
hold round, func and shift     pass +10.2 ps (the database's own worst end)  2 added
hold round of 1.0 (535f9d4)    pass +10.2 ps                                 2 added
============================== ============================================= ===========

The old round mends the plant too. The kit's Liberty gives the SI pin a hold
check that does not depend on the scan enable, so the functional timing of
the round sees the same failing link, and hold/func/FF failed on the plant
by the same 13.4 ps. On this design a shift-only hold failure is therefore
not seen apart from a functional one. The round now reads the constraints
that the sign-off uses for shift, so a shift failure that the functional
mode does not share would also be found. That case could not be planted
here.
