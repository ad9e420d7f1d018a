The 850 MHz bin of release 1.2 (eco-3)
======================================

Run eco-3 is the ``make eco`` step of run signoff-3 (commit 3ae3611, clean
clone, empty HOME). It started from a copy of the 820 MHz bin of release 1.2
that the spare ECO of the same run had written (``build/eco-1.2/hjt_slice.odb``,
whose DEF equals that of run eco12-1 byte for byte). Round 0 counted 67,998
standard cells (5,228 taps, 106,383 fill and decap and 10 macros left out),
so the 5% limit is 3,399 cells. Its netlist was proved equal to the revision
1.1 RTL in 25 s, and the sign-off's slack, electrical and clock checks passed
at 850 MHz (36, 13 and 16 items). Rounds 1 and 2 did not run, and the ECO
touched 0 cells. The step took 836 s, 786 of them in the sign-off's timing.

The sign-off's own lines for round 0::

    setup/func/SS   pass 0.16469 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    setup/func/FF   pass 0.35243 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF    pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    setup/shift/SS  pass 2.4045 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/shift/FF   pass 0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]

============ ========== ========== ========= ===============
Round        Setup WNS  Hold WNS   TNS       Cells touched
             SS (func)  FF (both)
============ ========== ========== ========= ===============
round0       +164.7 ps  +11.1 ps   0         0
round1_setup not run, setup meets after round0
round2_hold  not run, hold meets after round1_setup
============ ========== ========== ========= ===============

Against the 850 MHz bin of release 1.1 (run eco-2), setup at SS lost 0.3 ps
and hold at FF gained 0.9 ps, as at 820 MHz. The clock slew at TT, which a
first trial of the spare ECO had broken, is 26.7 ps at its worst.

The ECO writes the 820 MHz bin through, so the 850 MHz DEF equals that of
the 820 MHz bin byte for byte. The sign-off's frozen check stops on a start
with the content of the final layout ("frozen.start is the final layout
itself", seen on the development build), so the 850 MHz configuration
compares with the routed 1.0 database, where it found 982 cells added (the
122 of revision 1.1 and the 860 of the spare ECO) and none removed, resized
or moved. Its touched-share goal takes those 982 off.
