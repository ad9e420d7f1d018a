Integration of hjt_slice
========================

``hjt_slice`` is handed to chip integration as a routed block in three
speed grades. Each grade comes with its abstract, timing models, netlist,
parasitics and constraints. ``make views`` builds the three sets into
``build/views/820/``, ``build/views/850/`` and ``build/views/1000/`` and
checks each view as it is written. The interface description gives the ports, the registers and
what you see at them.

Revisions
---------

======== ========= ========= ============================================ ===================
Bin      clk       axil_clk  Layout (release 1.5)                         Views
======== ========= ========= ============================================ ===================
820 MHz  1219.5 ps 2439 ps   metal-only changes of revisions 1.3 and 1.5  ``build/views/820``
                             on the 820 MHz bin of 1.2
850 MHz  1176 ps   2352 ps   timing ECO on a copy of the 820 MHz bin      ``build/views/850``
1 GHz    1000 ps   2000 ps   timing ECO rounds on a copy of the 820 MHz   ``build/views/1000``
                             bin of 1.3, with cells swapped, moved and
                             added, and the metal-only change of 1.5
======== ========= ========= ============================================ ===================

Every grade ships. The ECOs change standard cells only, so the grades have
the same outline, pins, macros, power grid and clock trees, and a chip can
take any one in the same place. ``make views`` checks that the abstract of
each faster grade has the size and pin shapes of the 820 MHz one, that the
netlists have the same ports, and that the functional constraints differ in
their period alone.

Release 1.1 adds MAX_DISTANCE at 0x02C and the revision field of ID, and
ID now reads 0x484A1104 (see the interface description). Both bins of
release 1.1 are functional ECOs of the routed 1.0 database, followed for the
850 MHz bin by the timing ECO. The ports, the outline, the pins, the macros,
the power grid and the clock tree buffers are those of release 1.0, so a
chip that placed a 1.0 view takes the 1.1 view in the same place. Software
reads MINOR in ID before it reads MAX_DISTANCE.

Release 1.2 adds spare cells to both bins for metal-only changes, with the
function of revision 1.1 unchanged (ID still reads 0x484A1104). They are an
ECO on the routed 820 MHz database of revision 1.1, and the 850 MHz bin is
the timing ECO on a copy of the result. The ports, the outline, the pins, the
macros, the power grid and the clock tree buffers stay as in releases 1.0
and 1.1, so a chip that placed a 1.1 view takes the 1.2 view in the same
place.

Release 1.3 makes refused writes visible, as a metal-only change of both
bins on the base layers of release 1.2. The interface description gives each
rule. At the ports you see:

=================================== ====================== ======================
Event                               Release 1.2            Release 1.3
=================================== ====================== ======================
Write to ID, STATUS, a counter or   BRESP OKAY             BRESP SLVERR, nothing
MAX_DISTANCE                                               changes
STATUS bit 3                        reads 0                WRITE_ERROR, set by
                                                           every SLVERR write
CTRL bit 2                          ignored, reads 0       CLEAR_ERROR, write 1
                                                           with strobe 0; reads 0
ID                                  0x484A1104             0x484A2104
=================================== ====================== ======================

Every cell, fill and decap cell of release 1.2 stays in place, so a chip
that placed a 1.2 view takes the 1.3 view in the same place, and only the
masks M2 to M4 and the vias V1 to V3 differ from release 1.2.

Release 1.4 adds the 1 GHz grade with the function of revision 1.3 (ID
still reads 0x484A2104), and leaves the 820 and 850 MHz bins of release 1.3
as they were. The 1 GHz bin is the 820 MHz bin of release 1.3 after timing
ECO rounds (run eco1000-1): 63 logic cells swapped from RVT to LVT, 15 of
them, all used spares of revision 1.3, moved to the middle of the pins that
they join, and 3 hold buffers added before write-data pins of bank 3's low
SRAM. That is 81 of the 3,399 cells that the rounds may touch. No register,
clock tree cell, hold buffer, tie or free spare changed, so the ports,
outline, pins, macros, power grid and clock trees are those of the other
bins and a chip takes the 1 GHz view in the same place. Its base layers and
M1 to M7 differ from the 820 and 850 MHz bins (V7 to M9 are equal), so a
later metal-only change must be made once on the masks of those two bins and
once on the masks of the 1 GHz bin.

Release 1.5 holds build_ready, probe_ready and match_valid low from the
edge at which the core reset rises (edge 1 of the Core reset table in the
resets notes), one edge earlier than before, so that no key and no match
word is transferred on the edge that resets the core. The register map and
ID (0x484A2104) stay those of revision 1.3. The change is metal-only on both
mask sets. In the 820 and 850 MHz bins, masks M2 to M4 and V1 to V3 differ
from release 1.3. In the 1 GHz bin, masks M2 to M7 and V1 to V6 differ from
release 1.4, since its route may use the layers up to M7 that are the
bin's own. In each bin a spare AND2 with the inverted core reset and a spare
BUFx4 now stand between the output buffer and each of the three ports, so
the port is driven by a BUFx4 instead of a BUFx2, and the clock-to-output
paths of these ports are longer (see the acceptance in the record of run
signoff-7). The base layers, M1, the pins and the macros are unchanged, so a
chip takes the 1.5 views in the same place.

Against release 1.0 (run signoff-1), no port margin of release 1.1 moved by
more than 1.3 ps (axil_clk outputs, setup at SS), the clk insertion delays
still round to 368 ps at SS and 210 ps at FF, and the clk minimum period of
the models rose by 3.1 ps, which the summaries do not trace to a path. The ECO's paths into the read data run inside the
block, between clk registers, and reach no port.

Take all the views of a chip from one folder. The timing models of the
grades have the same cell name (``hjt_slice``), but their libraries are
named after the grade and the corner (``hjt_slice_820_SS``,
``hjt_slice_850_FF``, ``hjt_slice_1000_TT`` and so on), so you can see which
set a session has read.

Spare cells
-----------

The base layers of release 1.2 hold 52 groups of spare cells, the same in
both bins. Each group has one scan flip-flop and 13 gates and buffers, with
its own tie cells. The specification's Spare cells section gives the mix and
its reason.

============ ===== ========== =========================================
Cell         Count Per group  Inputs
============ ===== ========== =========================================
SDFHx1       52    1          D low, CLK on clk, SI and SE in a chain
INVx2        104   2          low
BUFx4        52    1          low
NAND2x1      104   2          low
NOR2x1       104   2          high
AND2x2       52    1          low
OR2x2        52    1          high
AO22x1       52    1          low
AO21x1       52    1          low
OA21x2       52    1          low
XOR2x1       52    1          low
TIELOx1      52    1          drives the group's ``spare_gNN_lo``
TIEHIx1      52    1          drives the group's ``spare_gNN_hi``
============ ===== ========== =========================================

Each bank's channel holds three groups, and the band south of the banks a
grid of ten columns and four rows, less the points on the output buffer's
macros. Every logic cell lies within 30 um, Manhattan, of a group's gates.
The largest such distance is 23.6 um, from the spare report of runs eco12-1
and signoff-3, measured from each logic cell's center to the nearest edge
of a group's footprint. The footprint is the box around the group's free
gates and ties. The flip-flop and any used gate are left out, because a used
gate is logic that a later timing round may move. ``make spare-report`` writes
``build/eco-1.2/spare_report.txt`` with every group's cells and place, and
``build/eco-1.2/scan_links.txt`` gives each spare flip-flop's clock net and
the chain that it sits in.

Every spare flip-flop is clocked from clk. A late change in the AXI4-Lite
domain that needs a register finds none, and would need every layer.

Every spare and tie cell is named ``spare_gNN_KIND_I``: the group, the kind
in lower case (sdfh, inv, buf, nand2, nor2, and2, or2, ao22, ao21, oa21,
xor2, tielo, tiehi) and the index in the group. A spare gate's outputs are
unconnected and its inputs are on its group's tie nets. A spare flip-flop
holds 0, is clocked from the clk leaf net of a nearby register and shifts
with its chain, so the chains are one flip-flop longer for each spare that
they hold.

A later change takes spares by rewiring metal alone, as releases 1.3 and
1.5 did (``eco/metal.tcl``, ``eco/metal_reset.tcl``). Such a script clears
dont_touch on each spare that it takes and on a tie net around each
disconnect, moves the inputs from the ties to the logic, keeps a flip-flop
on its clock net and in its chain, adds, removes and moves no cell, and
routes only the nets that it touched, on M2 to M4 where the masks from V4
up must stay. A port net keeps its wiring above the route and is routed to
the landing of its via down from the pin (``scripts/port_landing.py``). A
DEF carries no dont_touch, so it is set again by name in the final
database.

Spares used in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 took 19 spares from g22 and g32, the two groups nearest
hjt_csr. ``build/eco-1.3/used_spares.txt`` lists them and ``make
spare-report-1.3`` checks them.

=================== ======== ================================================
Spare               Kind     Function
=================== ======== ================================================
spare_g22_sdfh_0    SDFHx1   WRITE_ERROR (QN is WRITE_ERROR inverted)
spare_g22_inv_0     INVx2    WRITE_ERROR in true sense
spare_g22_inv_1     INVx2    copy of req_wstrb[0] in inverted sense
spare_g22_and2_0    AND2x2   decode: the low block 0x000 to 0x00C
spare_g22_nand2_0   NAND2x1  decode: not the low block
spare_g22_nor2_0    NOR2x1   decode: CTRL or SEED
spare_g22_nand2_1   NAND2x1  decode: not CTRL
spare_g32_nand2_1   NAND2x1  decode: not STATUS
spare_g22_oa21_0    OA21x2   refuse: a write that is not to CTRL or SEED
spare_g22_ao21_0    AO21x1   refuse: next state of ack_error
spare_g22_ao22_0    AO22x1   WRITE_ERROR set on a write answered SLVERR
spare_g32_and2_0    AND2x2   WRITE_ERROR: a write is taken
spare_g32_oa21_0    OA21x2   WRITE_ERROR kept unless cleared
spare_g32_ao22_0    AO22x1   WRITE_ERROR next state, zero on core reset
spare_g22_nor2_1    NOR2x1   CLEAR_ERROR: strobe 0 and bit 2 written
spare_g32_nand2_0   NAND2x1  CLEAR_ERROR: not a CTRL write of bit 2
spare_g22_or2_0     OR2x2    STATUS: address bit 3 or WRITE_ERROR low
spare_g32_nor2_0    NOR2x1   STATUS: WRITE_ERROR read at 0x008
spare_g32_ao21_0    AO21x1   STATUS: next state of ack_rdata[3]
=================== ======== ================================================

What is left, by kind: 51 SDFHx1, 102 INVx2, 52 BUFx4, 100 NAND2x1, 101
NOR2x1, 50 AND2x2, 51 OR2x2, 50 AO22x1, 50 AO21x1, 50 OA21x2 and 52 XOR2x1,
with every group's ties. Every group still has free gates, so the largest
distance from a logic cell to a group with free gates stays 23.6 um (spare
report of the 1.3 database). g22 has 2 gates left and g32 has 6.

Spares used in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 took 6 spares in each bin, an AND2x2 and a BUFx4 for each of
the three outputs. Each change takes the free AND2 nearest the output
buffer and the free BUFx4 nearest that AND2, among the spares whose tie
nets stay on the layers that the change may route. ``build/eco-1.5/used_spares.txt``
and ``build/eco-1.5-1000/used_spares.txt`` list them with those of 1.3, and
``make spare-report-1.5`` and ``make spare-report-1.5-1000`` check them.

============ ====================== ====================== ============================
Output       820 and 850 MHz bins   1 GHz bin              Function
============ ====================== ====================== ============================
build_ready  spare_g23_and2_0,      spare_g12_and2_0,      the output ANDed with the
             spare_g23_buf_0        spare_g12_buf_0        inverted core reset, and the
probe_ready  spare_g24_and2_0,      spare_g14_and2_0,      buffer that drives the port
             spare_g24_buf_0        spare_g14_buf_0
match_valid  spare_g37_and2_0,      spare_g17_and2_0,
             spare_g37_buf_0        spare_g17_buf_0
============ ====================== ====================== ============================

What is left in each bin, by kind: 51 SDFHx1, 102 INVx2, 49 BUFx4, 100
NAND2x1, 101 NOR2x1, 47 AND2x2, 51 OR2x2, 50 AO22x1, 50 AO21x1, 50 OA21x2
and 52 XOR2x1, with every group's ties. Every group still has free gates,
so the largest distance from a logic cell to a group with free gates stays
23.6 um. A tie net that loses a pin is routed again, and 35 of the 104 tie
nets reach M5 or above, so a later metal-only change that must keep the
masks from V4 up can take spares only where the tie nets stay low (the
spare report does not list which).

Spares in the 1 GHz bin of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 GHz bin is made by timing rounds on a copy of the 1.3 database. These
may size, Vt-swap or move the 18 used spare gates, but never the used
flip-flop spare_g22_sdfh_0, a free spare or a tie. The ECO writes
``build/eco-1000/used_spares.txt`` from its own database, in the same three
columns, with the cell that each spare has now. ``make spare-report-1000``
checks it against ``build/eco-1000/hjt_slice.odb``. A listed spare matches
the database by kind, so NAND2x1p5_ASAP7_75t_SL is still a nand2 for
spare_g22_nand2_0. A line fails only where the list, the spare's name and
the database give different kinds.

The rounds of run eco1000-1 moved 15 of the 18 used gates and swapped all
18 to LVT. The flip-flop of WRITE_ERROR and the three gates on scan links
stayed in place. The 813 free spares and 104 tie nets are those of release
1.3, and ``make spare-report-1000`` passes with the largest distance from a
logic cell to a group with free gates still 23.6 um.

Views
-----

``make views`` writes the views of the 820 MHz bin into ``build/views/820/``
and those of the 850 MHz bin into ``build/views/850/``. Each folder holds the
same files.

================================================= ===============================================
File                                              Content
================================================= ===============================================
``hjt_slice.gds``                                 the final layout, cells and macros merged
``hjt_slice.lef``                                 the abstract: pins, supply straps, obstructions
``hjt_slice.v``                                   the routed netlist, without fill, tap and decap
``hjt_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``    timing models of the functional mode
``hjt_slice_SS.spef``, ``_TT.spef``, ``_FF.spef`` the extracted parasitics
``hjt_slice_func.sdc``, ``hjt_slice_shift.sdc``   the block's own constraints by mode
``summary.txt``                                   model values, port budgets and worst slacks
================================================= ===============================================

The abstract and the three timing models of each bin are also committed under
``views/820/`` and ``views/850/``, so you can take them from a clone without
running the layout. ``make views-commit`` copies them there once ``make
views`` has checked them. Each ``make signoff`` builds the views again, and
the sign-off compares the committed copies with the new ones, allowing 1% or
0.5 ps on timing values. The first line of each of these files names the bin,
the corner of a model, and the make target and script that wrote it. The
layout, netlist, parasitics and constraints are not committed, and you build
them with ``make views``.

Abstract and power
------------------

The signal pins are on M4 on the west edge and on M5 on the south edge. VDD
and VSS are straps on M8 and M9, 1.6 um wide at a 10.8 um pitch, which are the
block's supply pins. The obstructions follow the block's own shapes, so you
can run your M8 and M9 straps between the block's and drop vias onto its M8
pins. Most signal pins overlap an obstruction shape of their layer, as
OpenROAD's own abstract writer also gives them, and pin access from a real top
has not been tried. The block's own static drop, fed over all its M9 pins, is
1.15% on VDD and 1.14% on VSS at the workload's power of 75.8 mW at TT (run
signoff-1). The block's limit is 2.5% for each rail, measured from its M9
pins. The drop of the chip's
grid down to those pins adds to the block's, so the chip's budget must leave
room for both.

Clocks
------

clk and axil_clk must come from one source with aligned rising edges, axil_clk
at half the rate. The skew between the two clock ports, as the chip's clock
tree delivers them, must stay within 10 ps in either direction. The block's
constraints already add these 10 ps to every path between the two clocks, in
every grade, so you must check the skew at the two ports in the chip's own
timing and must not add it again inside the block.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock port. Balance the chip's tree so that the
block's registers and those of its neighbours see the same edge. The timing
models carry the block's insertion delay for that (at most 368 ps at SS and
210 ps at FF on clk, from run signoff-2).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers of the port's clock. An input may arrive that
late, and an output leaves that much of the cycle to the logic outside. Every
port also has a minimum delay of 0 ps, so data at an input must not change
before the mean clock arrival.

============================================ ===== ========= ===== ========= =========
Ports                                        Dir   Clock     Share 820 MHz   850 MHz
============================================ ===== ========= ===== ========= =========
build_valid, build_data, probe_valid,        in    clk       40%   487.8 ps  470.4 ps
probe_data
build_ready, probe_ready                     out   clk       40%   487.8 ps  470.4 ps
match_ready                                  in    clk       45%   548.8 ps  529.2 ps
match_valid, match_data                      out   clk       45%   548.8 ps  529.2 ps
rst_n                                        in    clk       50%   609.8 ps  588.0 ps
s_axil_* inputs                              in    axil_clk  55%   1341.5 ps 1293.6 ps
s_axil_* outputs                             out   axil_clk  55%   1341.5 ps 1293.6 ps
axil_rst_n                                   in    axil_clk  50%   1219.5 ps 1176.0 ps
scan_in, scan_out, chains 0 to 25            both  clk       40%   487.8 ps  470.4 ps
scan_in[26], scan_out[26]                    both  axil_clk  40%   975.6 ps  940.8 ps
============================================ ===== ========= ===== ========= =========

scan_en has no budget, because the tester changes it only while both clocks
are stopped. ``summary.txt`` lists the budgets as the timer reads them back
from each folder's functional constraints.

Port margins
------------

The table gives the worst slack of the paths between the ports and the
block's registers, in the functional mode with the block's parasitics and
constraints. It is the margin that the block leaves to the chip beyond the
budgets above, the 8 ps of hold uncertainty and the setup uncertainty of the
specification. The figures are those that ``make views`` printed in each
folder's ``summary.txt`` for release 1.3, on the development build of run
eco13-1, whose views equal those committed under ``views/`` and those that
run signoff-4 rebuilt (its rebuilt check). The 850 MHz bin is the 820 MHz
layout unchanged, because round 0 of the timing ECO found every timing check
met at 1176 ps, so the two bins differ only where the period counts.

========================= ========= ========= ========= =========
Worst slack (ps)          820 SS    820 FF    850 SS    850 FF
========================= ========= ========= ========= =========
clk inputs, setup         +188.7*   +376.9*   +164.8*   +353.0*
clk inputs, hold          +48.6     +17.6     +48.6     +17.6
clk outputs, setup        +390.5    +518.2    +366.6    +494.3
clk outputs, hold         +126.8    +55.9     +126.8    +55.9
axil_clk inputs, setup    +671.9    +849.9    +632.8    +810.8
axil_clk inputs, hold     +33.8     +12.3     +33.8     +12.3
axil_clk outputs, setup   +816.1    +920.6    +777.0    +881.5
axil_clk outputs, hold    +90.3     +42.8     +90.3     +42.8
all paths, setup          +98.2     +376.9*   +54.7     +353.0*
all paths, hold           +28.2     +11.1*    +28.2     +11.1*
========================= ========= ========= ========= =========

Against release 1.2 (run signoff-3), no port margin of release 1.3 moved by
more than 0.4 ps (clk inputs, hold at FF), and the axil_clk port margins
moved by 0.2 ps at most. The clk insertion delays still round to 368 ps at
SS and 210 ps at FF, and the clk minimum period of the models rose by
2.0 ps to 1009.6 ps at SS. The worst setup of all paths at SS (+98.2 ps at
820 MHz, +54.7 ps at 850 MHz) is new, from req_write on axil_clk into the
WRITE_ERROR flip-flop, inside the block. It reaches no port.

Hold at the axil_clk inputs is the tightest port margin. At FF it is 12.3 ps,
on s_axil_araddr[9] into the read address register, so the neighbour's data
must not change more than 12.3 ps before the mean clock arrival at the block.
At the clk inputs it is 17.6 ps (probe_data[37] into the probe input buffer).
Flat timing at the chip can read a few ps worse than the block alone, and the
chip's tree must take that into account. Hold does not depend on the period,
so both revisions have the same hold figures until an ECO round changes a
cell on those paths.

At 1 GHz, with axil_clk at 500 MHz, the figures of ``build/views/1000/summary.txt``
from the development build of run eco1000-1, whose views are committed under
``views/1000/`` and equal those that run signoff-6 rebuilt, are:

========================= ========= ========= ========= =========
Worst slack (ps)          func SS   func TT   func FF   shift FF
========================= ========= ========= ========= =========
clk inputs, setup         +68.2*    +189.8*   +256.2*   +2592.8*
clk inputs, hold          +48.7     +30.2     +17.6     +17.6
clk outputs, setup        +269.6    +352.5    +397.4    +2723.5
clk outputs, hold         +126.6    +81.6     +55.8     +55.8
axil_clk inputs, setup    +474.5    +591.7    +652.4    +2675.6
axil_clk inputs, hold     +33.7     +20.3     +12.3     +12.3
axil_clk outputs, setup   +618.8    +685.4    +723.2    +2746.4
axil_clk outputs, hold    +90.3     +60.8     +42.8     +42.8
all paths, setup          +9.4      +189.8*   +256.2*   +2592.8*
all paths, hold           +28.2     +20.0     +12.0     +12.0
========================= ========= ========= ========= =========

The port budgets scale with the period: 400 ps for the build and probe
inputs and their readys, 450 ps for the match port, 1,100 ps for the
AXI4-Lite port. The tightest port margin at SS is match_ready into the
output buffer's register file, +68.2 ps. Hold at the ports is that of the
other bins, because no round touched a port path. The clk minimum period of
the SS model is 991.3 ps, down from 1009.6 ps in the 820 MHz model, since
the rounds shortened the path into WRITE_ERROR.

``summary.txt`` of each folder prints this table for SS, TT, FF and shift in
reStructuredText, with the start and end of each worst path, so that you can
paste the figures of a new run.

Estimates
---------

The macros (fakeram_256x128 and fakeregfile_128x64) have a typical timing view
only, which every corner reads with a 10% derate each way. Every figure that
rests on that view is an estimate:

* the slack of every path into or out of a macro, which ``summary.txt`` marks
  with a star;
* the setup slack of the clk inputs at TT and FF, and with it the worst setup
  slack at those corners, whose worst path runs from match_ready to the
  read address of a register file (starred in the table above);
* the setup and hold arcs of match_ready in the timing models, the only input
  that reaches a macro.

No output is driven by a macro, so the clock-to-output arcs and the output
margins do not rest on the macro view. The clock insertion delays include the
macros' clock pins, whose load also comes from the typical view.

Timing models
-------------

Each model is written with only its corner loaded, from the functional
constraints of its revision without their driving cell, so that no arc counts
the driver of the clock port. Their setup and hold arcs already include the
block's derates, but their clock-to-output arcs are nominal. You must
therefore derate the hjt_slice instances by 5% each way, as the block does,
and add no check derate.

A model holds no clock period, so ``make views`` ties each one to its
revision in two ways: by the library name, and by the minimum period of its
clock pins, which must fit the revision's clocks. The clk minimum period is
the period less the worst setup slack of the clk registers. In run signoff-3
it is 1007.6 ps at SS in both sets of release 1.2 (1006.1 ps in 1.1 and
1003.0 ps in 1.0), which fits both 1219.5 and 1176 ps.

The three SPEF files of a folder come from one extraction, because ASAP7 has
one set of extraction rules, and they equal the parasitics that the sign-off
times. Read the SPEF again after the SDC, because the SDC sets the port loads
after the first read.

Constraints
-----------

The SDC files are the block's own constraints. The functional copy in each
folder has the period of its revision written out, so you read it as it
stands, whatever CLK_PERIOD_PS is set to in your session. axil_clk and the
port budgets follow from that period. The shift copy is the same in both
folders. Both copies source ``/opt/signoff/sdc.tcl``, and they count the port
budgets from the mean clock arrival only if ``::clock_tree_built`` is 1 before
you read them. Twenty outputs (match_data 62:54 and 126:118, s_axil_bresp[0]
and s_axil_rresp[0]) are tied low by one cell and have no arcs. The ignored
inputs (build_data and probe_data 63:59, s_axil_awprot and s_axil_arprot) have
no load.

Time the shift mode with the netlist and SPEF, using copies of the sequential
libraries without the clock gates' ``when`` condition. Otherwise OpenSTA
leaves the registers behind the gates untimed. There is no shift-mode timing
model.
