The spare ECO of release 1.2 (eco12-1)
======================================

Run eco12-1 is ``make eco-1.2`` and ``make eco-1.2-accept`` at commit d3ee32e
(scripts) and 49f34b1 (make steps), on the development build, whose 820 MHz
database of revision 1.1 equals that of release 1.1 (``make
check-base-1.1``). It added 52 spare groups to that database by script. The
spare step took about a minute, the hold step 17 s, the sign-off's timing of
the result 287 s, the hold round on the sign-off's parasitics 23 s, the proof
27 s and the scan shift 5 s. Run signoff-3 repeated it from a clean clone of
commit 3ae3611 and wrote the same DEF and netlist, byte for byte.

What it touched
---------------

================================ ======== ==========================================
Item                             Count    Note
================================ ======== ==========================================
Spare cells added                832      52 groups of 16 (728 spares, 104 ties)
Hold buffers added               28       26 on the links, 2 in the last round
Cells added in all               860      1.28% of the 67,138 standard cells of 1.1
Cells removed, resized, moved    0, 0, 0
Nets routed again                311      ties, the spare flip-flops' clock, scan
                                          enable and scan links, cut links, and the
                                          nets of the hold buffers
Fill taken out, put back         254, 444
Decap taken out, put back        685, 476
================================ ======== ==========================================

The fill and decap count of the database went from 106,402 to 106,383, and
the standard cells from 67,138 to 67,998. Every group has the mix of the
specification's Spare cells section. The gates and ties of 31 groups stand
in one window of two abutting rows, and those of 21 in two single rows near
their point, where the logic is packed. The legalizer moved none of them.

Every spare flip-flop stands beside the clk register nearest its group and
shares that register's leaf net. The 52 flip-flops went into 20 of the 27
chains, the longest now 950 (chain 20), and the scan shift of the netlist
passes through all 27. The spare report (``make spare-report``) reads::

    distance          PASS            0  largest 23.60 um from hold9381 to group g10, limit 30 um, over 67015 logic cells
    channel           PASS            0  4 channels with 3, 3, 3, 3 groups
    Result: PASS, 832 spare cells in 52 groups

Its selftest caught all 14 plants, each on its own check. The netlist is
proved equal to the revision 1.1 RTL by the equivalence step in 27 s, and the
router's DRC check found 0 violations after each step.

Hold and setup, before and after
--------------------------------

The spare ECO timed 156 link ends that it made or cut and 406 data and scan
inputs on the clk leaf nets that the spare flip-flops load, on the router's
own extraction at FF with scan_en free. The worst was -1.7 ps before repair,
26 buffers brought every one to 12.6 ps or more, and the sign-off's timing of
that layout then found 4 ends under 11 ps, which the last round, on the
sign-off's parasitics, mended with 2 buffers. The sign-off's slack check of
both bins at 820 MHz, side by side (``build/eco-1.2/accept.txt``)::

    mode   check  corner   1.1 (ps)   1.2 (ps)   change
    func   setup  SS        188.933    188.614   -0.319
    func   hold   FF         10.147     11.073   +0.926
    func   hold   SS         27.871     28.206   +0.335
    shift  setup  SS       2404.809   2404.489   -0.320
    shift  hold   FF         10.147     11.073   +0.926
    shift  hold   SS         27.871     28.206   +0.335
    spare-accept: PASS, hold at FF keeps the margin in both modes and setup at SS holds

The worst hold end at FF is now bank 3's wb_data[0][126] into its macro
(+11.1 ps). The worst end of 1.1, wb_data[0][121], got a buffer in the last
round.

Trials before the run
---------------------

Two trials on the same start did not pass and shaped the scripts.

* The first placed each flip-flop with its gates, repaired only the links
  made or cut, to 10 ps, and routed the clock leaves again. The sign-off read
  hold at FF down to 7.64 ps: 12 ends under 10 ps, existing scan links whose
  capture clock the new loads had delayed by up to 9 ps and new links that
  the router had read at 10.1 ps. A partial sign-off of that layout (clocks,
  electrical, equiv, rtl, frozen, constrained and others) failed only the
  clock slew limit at TT, 68.6 ps against 60 ps at ``spare_g05_sdfh_0/CLK``,
  a flip-flop at the top of channel 1 clocked over a long wire. The flip-flop
  now stands beside its clock register, and the ends on the loaded leaves
  are repaired too, to 12 ps.
* The second read +9.893 ps at FF on wb_data[0][121], the worst end of 1.1,
  which the ECO does not touch: coupling from the new wires moved the macro's
  clock 0.3 ps later. The router's own extraction read that end at 15.6 ps,
  so no aim in its timing would have found it. The last round, on the
  sign-off's parasitics, was added for that reason.

The clocks, gatesim, power, ir, drc and lvs checks of this layout were not
run here. Run signoff-3 ran every check of the sign-off on it, and all
passed.
