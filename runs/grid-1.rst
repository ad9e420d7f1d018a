Power grid over the register files and the full sign-off (grid-1)
=================================================================

Run grid-1 (commit 34cd774) rebuilt the block from the floorplan with a denser
power grid (``make final``). The sign-off command then ran every check on it
(``signoff run signoff/hjt_slice.toml -j 8 --record``) from the tree of commit
67e3d15, whose flow inputs equal those of 34cd774 and whose testbench has one
more check (bvalid and rvalid low in an AXI4-Lite reset). That run also had
``patience = 4`` in the configuration, a trial to let the mutant proofs
finish, which changed no survivor and was not committed. A ``make signoff``
from a clean clone of commit 9c17997, without it, rebuilt the same layout (its
final DEF equal but for the header lines) and gave the same figures, with the
record check passing. The synthesized netlist and the placement are those of
run route-1.

Cause
-----

The first full sign-off, on the layout of run route-1 (commit a5c8479),
failed three checks: ir, structure and record. The drop check read::

    fail drop/VDD 4.0306 % (at most 2.5), 28.2 mV at u_out_buffer.u_rf_hi.u_macro (251.78, 19.104)
    fail drop/VSS 4.1021 % (at most 2.5), 28.7 mV at u_out_buffer.u_rf_lo.u_macro (251.78, 18.72)

The drop was 5 to 6 mV at the bank macros and over most of the core, but 17
to 28 mV at the two register files in the south-east corner. Each register
file draws about 6.5 mW (4.5 mW of its own Liberty power and 2 mW of the
budget) through a macro 8.4 um wide. The east one had a single M5 stripe of
each net across its M4 pins, and its M6 stripes ran 8 um to the nearest M7
strap at x = 242.75 um, with no strap east of it. That lateral M6 path alone
accounts for about 14 mV.

Structure listed 20 constant outputs and 16 unread inputs, all of them bits
that the interface ties or ignores. Record had no row to compare with.

Fix
---

``flow/pdn.tcl`` gives the register files a macro grid of their own with M5
stripes at 1.08 um pitch, joined to their M4 pins and to the M6 mesh, and
halves the pitch of the M7, M8 and M9 straps to 10.8 um, so that a strap
stands over each register file and no M6 stripe carries a macro's current
more than about 5 um. The M9 straps stay the block's supply pins, now 23 and
24 shapes. The sign-off configuration lists the tied and ignored port bits
under ``[[allow]]`` with their reason, and ``--record`` wrote
``runs/signoff.csv``, which is that command's output and is committed as it
stands.

Results
-------

================================ ======================= =======================
Figure (sign-off command)        route-1 (a5c8479)       grid-1 (34cd774)
================================ ======================= =======================
Static drop, VDD                 4.03% (28.2 mV)         1.22% (8.5 mV)
Static drop, VSS                 4.10% (28.7 mV)         0.65% (4.6 mV)
Setup slack, func, SS            +200.0 ps               +115.4 ps
Hold slack, func, FF             +6.1 ps                 +3.9 ps
Setup slack, shift, SS           +2,416 ps               +2,345 ps
Placed cells (final)             66,195                  65,161
Wire length                      556,100 um              538,831 um
Power, workload at TT            76.05 mW                75.80 mW
Clock skew, port skew            28.7 ps, 14.2 ps        28.8 ps, 12.6 ps
Router violations, DRC           0, 0                    0, 0
Verdict                          FAIL (ir, structure,    OPEN (mutants)
                                 record)
================================ ======================= =======================

The full run took 40 minutes at ``-j 8`` and passed 27 checks: lock,
design, bench, coverage (100% of lines and branches), gatesim (the 12 runs on
the synthesized and final netlists from three random starts and all ones),
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc (258 rules, 0 violations, 78,714 markers in the 14 rules that
stock blocks break too, on 99 of 494 windows), lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. Mutants
stays open as listed (25 of 30, 83%, and 19 of 20 in control). Antenna,
rebuilt, levels, faults and frozen had nothing to judge, and record wrote
its first figures.

The worst paths from the sign-off timing reports::

    func SS setup  +115.4 ps  u_csr.build_counted -> u_csr.g_counter[0].value[30]
    func SS setup  +122.9 ps  u_csr.probe_counted -> u_csr.g_counter[1].value[31]
    func FF hold     +3.9 ps  probe_data[52] -> u_probe_in.skid_data[52]
    func FF hold     +5.4 ps  u_compactor.staged_second_rows[32] -> u_out_buffer.u_rf_hi.u_macro

The setup ends are the carry chains of the 32-bit counters. The hold ends are
the probe input ports, timed from an input delay of zero, and a write data pin
of the east register file. The flow's own report of the same layout reads
+107.0 ps of setup at SS and +5.9 ps of hold at FF.

The worst setup path moved. In route-1 it was the match_ready input (+200.0
ps, set by the port budget), and the counters' carry chains were not among the
five worst clk paths of its report. In grid-1 the chain of BUILDS ends at
+115.4 ps with about 940 ps of logic, and its capture flip-flop, behind the
counter's clock gate, is clocked 59 ps before the launch flip-flop. The clock
tree is built afresh on each run, so the skew at these gated registers changed
with the grid, while the synthesized logic did not. The layout picture in
``doc/images/hjt_slice_routed.png`` is of this run.

Not checked
-----------

The drop is static, with the macros' power taken from Liberty and the
budget, since the fakeram and fakeregfile models have no power of their own.
Current density is not judged by the sign-off, and no own check of it was
written. The hold slack of 3.9 ps at FF is positive, but a chip that times
the block flat may read a few picoseconds less.
