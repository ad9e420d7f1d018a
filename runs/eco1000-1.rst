The timing ECO of the 1 GHz grade (eco1000-1)
=============================================

Run eco1000-1 is ``make eco-1000`` on the development build, at the scripts
and make steps of commit c59a9c9 (the picture drawn again at 4576441),
starting from the 820 MHz
bin of release 1.3 (``make check-base-1.3`` passed on it). It made the 1 GHz
bin of release 1.4 in four rounds. Round 0 with its clock check took 17
minutes, each later round 5 to 6 minutes (the edit 14 to 22 s, the route 12
to 18 s and its check 6 to 9 s, the proof 21 to 23 s, the sign-off's timing
about 4 minutes), and the last round 15 minutes with the clock check. An
earlier pass of the same rounds, before the supply fix below, gave the same
cells and the same slack.

Where it started
----------------

Round 0 timed the 1.3 bin at 1 GHz. The sign-off's slack check failed on
setup alone::

    fail setup/func/SS: -0.12131 ns (at least 0), u_axil_regs.req_write$_DFFE_PP_/QN
      to spare_g22_sdfh_0/D; 5 of 52037 endpoints miss, by 0.1921 ns in all

The electrical and clock checks passed, and hold stood at +11.1 ps at FF.
The worst path runs from req_write on axil_clk through the decode of
hjt_csr, the AND of revision 1.1 and the AO22 spares of g22 and g32 into
the WRITE_ERROR flip-flop on clk, 1 ns later. Both AO22 gates were RVT x1
cells driving 4.5 fF and 4.1 fF of M2 to M4 wire (66 ps and 82 ps).

Rounds
------

============== ======= ======= ===== ===== ======= ======= ================================
Round          Swapped Sized   Moved Added Setup   Hold    Result
                                           SS (ps) FF (ps)
============== ======= ======= ===== ===== ======= ======= ================================
round0         0       0       0     0     -121.3  +11.1   5 ends fail, 192.1 ps in all
round1_logic   40      0       15    0     -7.4    +11.1   2 ends fail, 12.8 ps in all
round2_setup   23      0       0     0     +9.4    +11.1   setup met
round3_hold    0       0       0     3     +9.4    +12.0   every check met
============== ======= ======= ===== ===== ======= ======= ================================

The logic round moved 15 of the 18 used gates to the middle of the pins
that they join, and left three that drive or read a scan link
(spare_g22_inv_0 and spare_g22_or2_0 on the WRITE_ERROR flip-flop's output,
spare_g22_nor2_1 on _0313_). It swapped all 18 used gates to LVT, and 22
cells of their paths, among them the 1.1 AND and the decode chain of
hjt_csr. The setup round swapped 23 cells on the paths into the counter of
probes, a bank's SRAM address and MAX_DISTANCE. No cell was sized and none
went to SLVT, so the SLVT share stays 0.61% (415 of 67,998 cells) after
round 2. The hold round put a BUFx2 (RVT) before three write-data pins of
bank 3's low SRAM.

The five registers that revision 1.3 rewired, and the ends of round 2, in
the sign-off's slack at SS (ps):

============================================ ======== ======== ========
End                                          round0   round1   round2
============================================ ======== ======== ========
spare_g22_sdfh_0/D (WRITE_ERROR)             -121.3   +91.1    +91.1
u_csr.ack_rdata[3]/D                         -53.3    +95.2    +95.2
u_csr.ack_error/D                            -2.5     +143.6   +143.6
u_csr.ack_rdata[13]/D                        +27.1    +53.0    +53.0
u_csr.ack_rdata[12]/D                        +75.4    +102.4   +102.4
u_csr.g_counter[1].value[31]/D               -9.5     -7.4     +11.5
u_bank[1].u_core.u_sram_hi.u_macro/addr_in[1] -5.4    -5.4     +26.1
u_csr.max_distance[0]/D                      +4.8     +4.9     +26.1
============================================ ======== ======== ========

Hold at FF on the three padded pins went from +11.1, +11.7 and +11.9 ps to
+22.5, +22.5 and +22.7 ps. The worst hold end is now +12.0 ps on a shift
link in bank 3 (match_tail[0]/SI), which the round may not route again.

What it touched
---------------

81 of the 3,399 cells allowed (0.12%): 63 swapped (RVT to LVT), of which 15
were also moved, and 3 added, counted from the 1.3 bin as the sign-off's
frozen check counts them (a cell swapped and moved counts twice). No
register, clock tree cell, hold buffer, tie or free spare changed (the edit
check of each round), and 813 spares stay free. Each round's netlist was
proved equal to the revision 1.3 RTL (EQUIVALENT, 21 to 23 s). The routes
of rounds 1 and 3 reported 0 violations, 0 opens and every other line of
the DEF equal to the edit (28 and 6 nets, M2 to M7); round 2 changed no
pin.

``make metal-layers-1000`` against the GDS of the 820 MHz bin of release 1.3:
V7, M8, V8 and M9 equal, the layers that the configuration holds; M1 to M7,
V0 to V6, the LVT implant and the cell layers changed.

A first full run stopped the project's frozen check on the power grid: the
fill that a round puts back had no supply joins, so the DEF listed every
joined cell on VDD and VSS in place of ``*``. ``eco/speed_final.tcl`` now
joins the supply pins of every cell before it writes, and the rounds were
run again (commit c59a9c9).

Picture
-------

``doc/images/hjt_slice_routed_1000.png`` is the whole die with the touched
cells only (swapped cyan, moved yellow, added green), and
``doc/images/hjt_slice_routed_1000_csr.png`` the west edge near hjt_csr,
drawn by ``eco/speed_image.tcl`` on this run.

Not checked here
----------------

The rounds read the sign-off's slack of the ends they list (setup under
60 ps, hold under 30 ps) and time the rest in their own session. The
moved gates' wires are timed only by the sign-off after the route. The
full sign-off, views and acceptance of this bin are in the records of the
sign-off runs.
