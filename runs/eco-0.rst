The 820 MHz database at 850 MHz (eco-0)
=======================================

The round that counts ran on the database of run grid-5 (``make eco``,
commit 64607c1 with the fixed failing-list test of tools/eco.mk). Round 0
counted 67,016 standard cells (5,228 taps and 106,404 fill and decap left
out), so the 5% limit is 3,350 cells. The sign-off's slack, electrical and
clock checks passed at 850 MHz: setup +165.4 ps at SS (the read address of
the east register file), hold +10.2 ps at FF, shift setup +2,405 ps. Rounds 1
and 2 did not run, and the ECO touched 0 cells. The sections below are the
first trial of the same scripts on the grid-1 database.

Run eco-0 took the routed database of run grid-1 (commit 34cd774) through
``make eco``, on a copy. Round 0 wrote it through unchanged, proved its
netlist equal to the RTL and timed it at 850 MHz with the sign-off's slack,
electrical and clock checks (``signoff/hjt_slice_850.toml``, functional
period 1.176 ns, axil_clk 2.352 ns, port budgets scaled with the period).
Every check passed, so no later round ran and the ECO touched no cell. On
that database the revision is the grid-1 layout as it stands.

``make eco`` took 39 minutes at 3 threads, 37 of them in the sign-off's
timing (the clock check alone 31), 53 s in the equivalence check and 16 s in
the GDS merge, whose result differs from the flow's GDS only in its time
stamps. A
second call redid nothing and took 5 s. ``make eco-signoff`` then passed
slack, electrical, clocks and frozen in 32 minutes, with 0 cells added,
resized, moved or removed, 0 nets rerouted and 0 changes in the five kept
parts.

Timing at 850 MHz
-----------------

The worst setup path is the one that bound at 820 MHz, the carry chain of
the BUILDS counter, and it lost exactly the 43.5 ps by which the period
shrank. Hold does not depend on the period and is unchanged. The sign-off's
own lines::

    setup/func/SS         pass 0.071907 ns, u_csr.build_counted$_SDFF_PP0_/QN to u_csr.g_counter[0].value[30]$_SDFF_PP0_/D
    output_setup/func/SS  pass 0.36802 ns, u_out_buffer.first_rows[11]$_DFFE_PP_/QN to match_data[11]
    hold/func/FF          pass 0.003866 ns, probe_data[52] to u_probe_in.skid_data[52]$_DFFE_PP_/D
    output_hold/func/FF   pass 0.052612 ns, u_axil_regs.s_axil_rdata[26]$_DFFE_PP_/QN to s_axil_rdata[26]
    port_skew/func/SS/clk pass 0.012583 ns (at most 0.0588), 0 of 437 port registers over
    slew/func/TT          pass 31.68 ps (at most 60), 0 of 24549 pins over
    slew/func/SS          pass 0 pins over; worst u_bank[3].u_core.cont_mem[2][23]$_DFFE_PP_/D 0.2146 ns (at most 0.32)

================================ ================ ================
Figure (sign-off command)        820 MHz (grid-1) 850 MHz (eco-0)
================================ ================ ================
Period, clk and axil_clk         1.2195, 2.439 ns 1.176, 2.352 ns
Setup slack, func, SS            +115.4 ps        +71.9 ps
Setup slack, func, TT            not recorded     +283.6 ps
Hold slack, func, FF             +3.9 ps          +3.9 ps
Setup slack, shift, SS           +2,345 ps        +2,345 ps
Total negative slack             0                0
Clock skew, port skew            28.8 ps, 12.6 ps 28.8 ps, 12.6 ps
Router violations                0                0
Cells touched                    none             0 of 3,258
================================ ================ ================

Rounds
------

=============== ===== ======= ===== ===== =========== ==========================
Round           Added Resized Moved Share Proof       Outcome
=============== ===== ======= ===== ===== =========== ==========================
round0          0     0       0     0%    46 s        timed, every check passes
round1_setup    0     0       0     0%    of round 0  not run, setup meets
round2_hold     0     0       0     0%    of round 0  not run, hold meets
=============== ===== ======= ===== ===== =========== ==========================

The proof of round 0 covers the routed netlist, with its clock trees and
hold buffers, against the RTL.

Trials of the rounds
--------------------

Rounds 1 and 2 were run by hand on scratch copies of the same database, with
settings that make them act, to see that their edits route, keep the frozen
parts and prove. None of these copies is part of the revision.

* Round 1 at a trial period of 1.1 ns found 4 ends under its aim and swapped
  61 cells to LVT, which left +37.5 ps.
* Round 1 at 1.0 ns swapped 383 cells to a faster flavour, 4 more on its
  second pass, and sized up 7, each kept only where it shortened the failing
  paths. The sized cells were
  legalized with every other cell locked (at most 4.5 um of displacement),
  and 20 nets were routed again with 0 violations. The logic does not reach
  1.0 ns (-19.1 ps left).
* Round 2 with a hold aim of 8 ps, on that result, added 10 buffers at the 10
  ends under the aim. They were placed within 3 um of their pins and routed
  with 0 violations, and hold rose to +8.1 ps.

The equivalence check proved the netlist of the last copy, with the swaps,
sizes and buffers of both trials, equal to the RTL in 57 s. The sign-off's frozen check
passed on the copy of round 1 alone with 390 cells resized, 4 moved and none
added, and on a copy of round 2 alone on the grid-1 database with 10 added,
so the fill and decap that are taken out and put back are not counted. On
that copy the sign-off read +8.187 ps of hold where the router's timing had
read +8.1 ps.

A first try at round 1 sized up every cell of the failing paths, and the 3
ends that the swaps had left short ended at -83.0 ps, because each larger OR3
loaded the one before it. Each size is now timed and kept only if the failing ends
gain. A first try at round 2 placed two buffers 186 um away, because the room
cleared beside a macro pin lay inside the keep-out. The room now reaches 3 um
and one row around each new cell.

Not checked
-----------

The full sign-off of the revision was not run, nor its DRC and LVS on the GDS
of ``make eco``, which is the merge of the unchanged layout. Round 3 for
electrical faults does not exist. The count of standard cells in the
specification and in the sign-off goal is now that of grid-5 (67,016), so a
later 820 MHz database needs a new count there.
