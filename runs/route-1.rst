Clock trees and routing of place-1 (route-1)
============================================

Run route-1 (commit a5c8479) took the placement of run place-1 through the flow's own clock
tree step, global and detailed routing, the final report and the GDS merge
(``make final``), with both corners loaded from the clock tree on. The
placement it started from is the same as that of place-1 (the placed DEF is
unchanged to the byte).

Cause
-----

In run route-explore-1 the stock tree gave clk a latency of 364 to 391 ps and
axil_clk one of 116 to 128 ps, so the single-cycle crossings saw edges about
250 ps apart. The macros sat on a tree of their own, hold was left unrepaired
at 452 endpoints, and the final report stopped on M8 and M9, which have no
resistance.

Fix
---

Before the tree is built, ``flow/cts_macros.tcl`` takes the ten macros off
clk. After it, ``flow/cts.tcl`` hangs each macro on a BUFx12f of its own,
placed by its clock pins and driven from the ungated tree net whose arrival
comes nearest to the mean register latency. BUFx4 cells are then added one at
a time between the axil_clk port and its tree until its mean latency at the
slow corner is within half a cell of clk's. The functional SDC is read again
against the propagated trees, scan_en is freed so that the shift paths get
hold repair too, and setup and hold are repaired at both corners with 10 ps of
hold margin. ``flow/final.tcl`` gives M8 and M9 the resistance of the
extraction rules.

The hook's own lines from the clock tree step::

    cts: 155 strong nets in the ungated clk tree, mean register latency 379.1 ps
    cts: u_bank\[2\].u_core.u_sram_hi.u_macro on clkbuf_macro_5 from clknet_leaf_80_clk, 142.1 um, about 388.1 ps
    cts: mean latency at slow, clk 379.1 ps, axil_clk 140.7 ps
    cts: 8 delay cells, axil_clk 384.6 ps, last cell 31.4 ps
    cts: mean latency at fast, clk 206.1 ps, axil_clk 196.4 ps

Results
-------

The timing figures are from ``hjt_slice_routed_report.txt``, with the
extracted SPEF read for each corner and the functional SDC (scan_en at 0).
Latencies are midway between early and late at the register clock pins. The
latencies of route-explore-1 are those that the tree builder reported.

================================== ====================== ======================
Figure                             route-explore-1        route-1
================================== ====================== ======================
clk latency, SS                    364 to 391 ps          347 to 384 ps, mean 356.7
axil_clk latency, SS               116 to 128 ps          377 to 389 ps, mean 381.5
clk latency, FF                    not read               183 to 218 ps, mean 191.8
axil_clk latency, FF               not read               191 to 197 ps, mean 193.5
Mean clk less mean axil_clk, SS    about +250 ps          -24.8 ps
Mean clk less mean axil_clk, FF    not read               -1.6 ps
Macro clock pins, SS               own tree               356.6 to 383.6 ps
Setup WNS, SS                      +50.5 ps (global       +198.2 ps, TNS 0
                                   route)
Setup WNS, FF                      not read               +384.5 ps, TNS 0
Hold WNS, SS                       452 endpoints failing  +17.2 ps, TNS 0
Hold WNS, FF                       not read               +7.0 ps, TNS 0
Hold buffers                       none                   5,982 after the tree,
                                                          2,251 after global route
Global route                       0 edges short          0 edges short
Detailed route                     0 violations           0 violations
Cells, without fill and taps       55,924 (placed)        66,205
Utilization, cells and macros      53.2% (placed)         55%
SLVT share                         0.9% (placed)          1.8% (1,172 of 66,195)
================================== ====================== ======================

The spread of each tree includes the clock gates' branches. The latest clk
register reads exactly the latest macro pin at both corners, so the macro pins
may be counted among the sinks there.

Stage times on 8 threads:

============================= ========
Stage                         Wall
============================= ========
Clock trees, balance, repair  57 s
Global route and repair       17 s
Detailed route                23 s
Fill cells and density fill   4 s
Final report                  9 s
GDS merge                     16 s
============================= ========

``make final`` from a placed tree took 3 min 34 s, the floorplan and placement
included, because the changed ``flow/config.mk`` redoes them once.

The balance holds at the placement estimate (clk 379.7 ps against 387.3 ps at
SS) but drifts once routed, where the clk tree comes out 23 ps faster and the
axil_clk tree 6 ps faster. Each delay cell is worth 31 ps at SS, so the tools
cannot set the two trees closer than about 16 ps at one corner. The macros on
bank 2 and bank 3 hang on branches of 80 to 140 um and are clocked up to 27 ps
after the mean register.

Sign-off timing
---------------

``signoff run signoff/hjt_slice.toml --only slack,clocks,electrical -j 8``
on ``6_final.def`` and ``6_final.gds`` passed all three checks: slack (36 of
36 items), clocks (16 of 16) and electrical (13 of 13), in 19 minutes, most
of them in clocks. Its worst slacks, in both modes:

====== =========== =========== ============ ===========
Corner Setup, func Hold, func  Setup, shift Hold, shift
====== =========== =========== ============ ===========
SS     +200.0 ps   +21.2 ps    +2,416 ps    +21.2 ps
TT     +322.6 ps   +14.4 ps    +2,538 ps    +14.4 ps
FF     +385.2 ps   +6.1 ps     +2,601 ps    +6.1 ps
====== =========== =========== ============ ===========

The flow's own report is within 4 ps of these at both corners. The closest
hold end at FF is a write data pin of the fakeregfile (wdata_in[22]), and
the closest at SS a scan input of bank 3.

============================ ======== ======== ========
Sign-off clock figure        SS       TT       FF
============================ ======== ======== ========
Mean clk arrival             357.2 ps 252.2 ps 192.8 ps
Mean axil_clk arrival        380.3 ps 260.9 ps 193.0 ps
Difference                   -23.1 ps -8.8 ps  -0.2 ps
============================ ======== ======== ========

Sign-off also reads a clock skew of 28.7 ps, a port skew of 14.2 ps and a
largest clock slew of 26.6 ps.

Not checked
-----------

The flow's report times the functional mode alone, and the shift mode was
checked only by sign-off. The stock drop analysis of the final report ran on
its own sources and activity, not on those of the specification. No sign-off
check other than slack, clocks and electrical was run, and the equivalence
of the routed netlist with the RTL was not run. The fast SIMPLE RVT library
carries XOR and XNOR arcs that the slow one lacks, and the timer passes them
by with a warning.
