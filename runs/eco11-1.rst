The functional ECO of revision 1.1 (eco11-1)
============================================

Run eco11-1 is the ``make eco-1.1`` step of run signoff-2 (commit 6c5cc9e,
clean clone, empty HOME). It took the routed 1.0 database that the same run
had rebuilt from the 1.0 RTL (``make check-base`` found its DEF, database and
netlist equal to those of release 1.0) and added revision 1.1 by script, in
82 s: 8 s for the logic, placement and routing, 10 s for hold on the new
links, 22 s for the proof and 6 s for the scan shift. Its DEF equals byte for
byte the one that the development build made from the same scripts.

What it touched
---------------

================================ ======== ==========================================
Item                             Count    Note
================================ ======== ==========================================
Cells added                      122      0.18% of the 67,016 standard cells of 1.0
Cells removed, resized, moved    0, 0, 0
Nets routed again                182      new nets and the nets whose pins changed
Fill and decap taken out         892      beside the new cells; 890 put back
================================ ======== ==========================================

The added cells are 4 scan flip-flops (SDFHx1, named
``u_csr.max_distance[0..3]$_SDFFE_PP0P_`` as synthesis of revision 1.1 names
them), 21 inverters, 31 buffers and 66 gates. Each bank's four distance bits
leave their decide registers through one inverter placed beside each
register, its only new load, and 31 LVT repeaters about 80 um apart carry
them west to the registers unit. The largest-distance logic (about 45 cells)
is in LVT, because in RVT the path from bank 2 missed setup by 11.7 ps in
the script's own timing. Each bank's took is an OR of the stored and
displaced events at the counters' end. One gate before the D pin of
ack_rdata bits 3:0 and 12 and of ack_error adds the reads of 0x02C and of ID,
with an address decode of its own from aw_addr, ar_addr and req_write.

The new flip-flops hang on ``clknet_leaf_110_clk``, driven by a clock buffer
that traces back to clk through no gate, and sit on chain 9 ahead of
``u_csr.g_counter[4].value[1]``, which now holds 945 flip-flops (27 chains,
none over 1,000). The cut link had no hold buffer.

.. image:: ../doc/images/hjt_slice_routed_1.1.png

The picture (``make images``, from run signoff-2) marks the new cells and
the rerouted nets in green: the distance wires come down each bank's channel
from the decide registers and run west along one track to the registers unit
at the west edge, where the logic, the flip-flops and the read path sit.

Proof and checks
----------------

The netlist was proved equal to the revision 1.1 RTL by the project's
equivalence step (EQUIVALENT, exit 0, 22 s), and the scan shift check carried
its pattern through all 27 chains. The sign-off's equiv and rtl checks of
run signoff-2 read the same netlist (see runs/signoff-2.rst). The ECO's own
timing of the 15 link ends that it made or cut, on extracted wires with
scan_en free:

=========================================== ========== ==========
End                                         Hold FF    Setup SS
=========================================== ========== ==========
``u_csr.max_distance[0..3]`` D              +78.4 ps   +209.6 ps
``u_csr.max_distance[0..3]`` SI             +21.9 ps   +1,011.9 ps
``u_csr.g_counter[4].value[1]`` SI          +22.8 ps   +1,026.8 ps
``u_csr.ack_rdata[0..3,12]`` D              +50.4 ps   +211.2 ps
``u_csr.ack_error`` D                       +49.2 ps   +251.1 ps
=========================================== ========== ==========

Every end met the 10 ps hold margin before any repair, so no hold buffer was
added. The worst new setup path runs from bank 3's decide register to
max_distance[0] (+209.6 ps at SS at 820 MHz).

Timing before and after
-----------------------

The sign-off's slack check at 820 MHz, on parasitics that it extracted
itself, for the routed 1.0 database (run signoff-1) and for the 820 MHz bin
of revision 1.1 (run signoff-2):

================================ =========== =========== =====================================
Item                             1.0         1.1         Worst end in 1.1
================================ =========== =========== =====================================
setup, func, SS                  +189.3 ps   +188.9 ps   match_ready to u_rf_hi raddr_in[1]
setup, func, FF                  +377.4 ps   +376.6 ps   the same
hold, func, SS                   +27.9 ps    +27.9 ps    bank 3 queue_head[6] to an SI pin
hold, func, FF                   +10.2 ps    +10.1 ps    bank 3 wb_data[0][121] to u_sram_lo
output hold, func, FF            +43.1 ps    +42.8 ps    s_axil_rdata[11]
setup, shift, SS                 +2,405 ps   +2,404.8 ps match_ready to u_rf_hi raddr_in[1]
hold, shift, FF                  +10.2 ps    +10.1 ps    as in func
================================ =========== =========== =====================================

No worst end is on a path that the ECO made, and none moved by more than
0.8 ps. Static drop (1.15% on VDD) and power at TT (75.8 mW) read as in 1.0.
