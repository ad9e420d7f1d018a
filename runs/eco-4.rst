The 850 MHz bin of release 1.3 (eco-4)
======================================

Run eco-4 is ``make eco`` on a copy of the 820 MHz bin of release 1.3
(``build/eco-1.3/hjt_slice.odb``), on the development build of run eco13-1
and again as a step of run signoff-4. Release 1.3 runs round 0 alone: both
bins share the base layers of release 1.2, so a miss here would be mended
inside the metal-only change and not by a sizing or buffering round. Round
0 counted 67,998 standard cells (5,228 taps, 106,383 fill and decap and 10
macros left out), and its netlist was proved equal to the revision 1.3 RTL
in 22 s, with the spare flip-flop of WRITE_ERROR named as synthesis names
it in the proof's copy. The sign-off's slack, electrical and clock checks
passed at 850 MHz (36, 13 and 16 items), and the ECO touched 0 cells.

The sign-off's own lines for round 0::

    setup/func/SS   0.054692 ns (at least 0), u_axil_regs.req_write$_DFFE_PP_/QN to spare_g22_sdfh_0/D
    setup/func/FF   0.35273 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/func/FF    0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    setup/shift/SS  2.4044 ns (at least 0), match_ready to u_out_buffer.u_rf_hi.u_macro/raddr_in[1]
    hold/shift/FF   0.011073 ns (at least 0), u_bank[3].u_core.wb_data[0][126]$_DFFE_PP_/QN to u_bank[3].u_core.u_sram_lo.u_macro/wd_in[126]
    slew/func/TT    26.732 ps (at most 60), u_csr.g_counter[2].value[0]$_SDFF_PP0_/CLK; 0 of 24605 pins over

============ ========== ========== ========= ===============
Round        Setup WNS  Hold WNS   TNS       Cells touched
             SS (func)  FF (both)
============ ========== ========== ========= ===============
round0       +54.7 ps   +11.1 ps   0         0
============ ========== ========== ========= ===============

The worst setup end at SS is the WRITE_ERROR flip-flop, on the path from
req_write on axil_clk that the change added. The worst end that the change
left is the match port into an output buffer macro at +164.6 ps, against
+164.7 ps in release 1.2 (``make eco-1.3-accept-850``, in run signoff-4).
Hold at FF did not move.

The ECO writes the 820 MHz bin through, so the 850 MHz DEF equals that of
the 820 MHz bin byte for byte. Both configurations now start their frozen
check from the 820 MHz bin of release 1.2, which differs from either 1.3
layout, so the sign-off no longer stops on a start equal to the final
layout, and the 850 MHz touched-share goal counts from that start with no
constant taken off (0 cells, share 0).
