Fixed outline and hold repair on routed wires (grid-2 to grid-5)
================================================================

Runs grid-2 to grid-5 rebuilt the block from the floorplan (``make final``)
with two changes of the 820 MHz closure: an outline fixed from the frozen
netlist, and a last hold repair on the extracted wires of the routed design.
Runs grid-2 to grid-4 ended with router violations at one register file and
decided its placement. Run grid-5 (commit 3769c10) routed clean, and the
sign-off command ran every check on it.

Outline
-------

The floorplan derived the core from the synthesized area on every run. It now
takes the die and core from the flow settings: 4,697 sites by 671 rows of core
(253.638 x 181.170 um) and a die of 259.686 x 185.490 um, both exactly 1.4:1,
48,169 um2 against the limit of 48,300. The netlist fills 52.1% of the core.
The east edge of the core moved 0.70 um, and with it the two register files in
the south-east corner.

Their signal pins are 24 nm wide on the macro's edge, and their M4 supply pins
end 48 nm from it. The router reached those pins well only at some offsets of
the pin edge from the M3 and M5 tracks, which repeat every 0.144 um:

======= ======================================= ============================
Run     Pin edges (west macro, east macro)      Router violations left
======= ======================================= ============================
grid-1  237.600, 247.600 um                     0
grid-2  238.302, 248.302 um (outline moved)     351, at the west macro
grid-3  238.032, 247.968 um (0.432 um pitch)    338, at the east macro
grid-4  238.287, 248.271 um (pins midway        336, at the west macro
        between M3 tracks)
grid-5  238.176, 248.176 um (grid-1 offsets)    0
======= ======================================= ============================

The violations were metal and end-of-line spacing on M4 between the pin access
wires and the ends of the supply pins, for example::

    violation type: Corner Spacing
        srcs: net:u_out_buffer._033_ net:VDD
        bbox = (238.2540, 2.5200) - (238.2610, 2.5440) on Layer M4

``flow/macros.tcl`` now moves each register file west until its pin edge lies
at the offset of run grid-1 (0 um for the mirrored west macro and 0.064 um for
the east one, past a multiple of 0.144 um). The rule rests on these five runs
and was not derived from the router's pin access, so a new outline must be
checked again.

Hold
----

Sign-off hold at FF in run grid-1 was +3.9 ps (probe_data[52] into the probe
skid buffer) and +5.4 ps (a write data pin of the east register file), though
the flow repaired to a 10 ps margin. The flow repaired hold only on estimated
wires, after the clock tree and after global routing. A comparison of every
end below 40 ps at sign-off with its slack on the global route estimate of the
same run (database 5_1_grt) showed the cause. The estimate missed the extracted hold
slack of single ends by up to 12 ps either way, in every class:

============== ======= ================== ==================
Class          Ends    Mean (sign-off      Range (ps)
                       less estimate, ps)
============== ======= ================== ==================
Flip-flop D    2,313   +0.1               -12.5 to +11.0
Scan input SI  24,030  -0.3               -18.8 to +13.2
Macro input    1,105   -2.3               -18.1 to +15.7
Input port     307     -2.1               -11.3 to +2.1
============== ======= ================== ==================

For probe_data[52] the estimate put 5.7 fF of wire on the port net against
2.8 fF extracted, which slowed the hold buffer behind it by 5 ps, and the port
budget's reference register sat 9 ps later. Ends that the repair left just
above the margin on estimates then lost up to 9 ps. A larger margin on
estimates would pad thousands of ends to cover a few.

A hook after detailed routing (``tools/route_repair.tcl``) now reads the
constraints against the routed trees, repairs hold on extracted parasitics to
a 10 ps margin and routes the new cells. The margin on estimates went from 10
to 5 ps. On extracted wires the flow's slack is within 2 ps of sign-off's
(0.9 ps at route-1, 2.0 at grid-1, 1.7 at grid-5), so that gap alone would
call for a margin of about 2 ps. The 10 ps are kept as the specification's
choice (Clocks, resets and modes, Hold margin). No run of this project
measured hold at the chip: the figure of 4 to 6 ps for flat timing at the
chip, given here when this run was recorded, comes from the sign-off
command's notes on closing (section asap7, at 20,000 cells and more), on
another design.

Hold buffers, counted by ``scripts/hold_buffers.py`` on the final netlist:

================= ======= =======
Class             grid-1  grid-5
================= ======= =======
Shift links       4,829   3,409
Functional paths  1,554   1,344
Macro inputs      1,106   1,311
Ports             439     482
Total             7,928   6,546
================= ======= =======

Results
-------

================================ ======================= =======================
Figure                           grid-1 (34cd774)        grid-5 (3769c10)
================================ ======================= =======================
Die                              258.12 x 185.76 um      259.686 x 185.490 um
Setup slack, func, SS            +115.4 ps               +189.3 ps
Hold slack, func, FF             +3.9 ps                 +10.2 ps
Hold slack at ports, FF          +3.9 ps                 +12.5 ps
Hold slack at macro inputs, FF   +5.4 ps                 +10.2 ps
Hold slack at scan inputs, FF    +7.9 ps                 +11.6 ps
Setup slack, shift, SS           +2,345 ps               +2,405 ps
Flow report, setup SS / hold FF  +107.0 / +5.9 ps        +188.7 / +11.9 ps
Standard cells (final)           65,161                  67,016
================================ ======================= =======================

The slack figures are those of the sign-off command's slack check (``signoff
run signoff/hjt_slice.toml --only slack,clocks,electrical``, in a worktree of
commit 3769c10 with the build of run grid-5). The worst setup end is the read
address of the east register file, and the worst hold end a write data pin of
bank 3's west macro.
