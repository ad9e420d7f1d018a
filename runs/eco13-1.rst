The metal-only change of release 1.3 (eco13-1)
==============================================

Run eco13-1 is ``make eco-1.3``, ``make eco-1.3-accept``, ``make eco`` and
``make eco-1.3-accept-850`` on the development build, at the scripts of
commit 524a1e3 and the make steps of dcdaefa, whose 820 MHz bin of release
1.2 equals that of release 1.2 (``make check-base-1.2``). It made revision
1.3 on the spares of that bin by rewiring alone. The edit took 3 s, the
route 21 s and its check 7 s, the proof 28 s, the scan shift 7 s and the
layer comparison about 80 s. Run signoff-4 repeated it from a clean clone.

What it touched
---------------

=============================== ======= ==============================================
Item                            Count   Note
=============================== ======= ==============================================
Cells added, removed            0, 0    every cell, fill and decap of 1.2 in place
Cells resized, moved            0, 0
Spares taken                    19      11 of g22 (7 um from hjt_csr), 8 of g32
                                        (18 um), one of them the SDFHx1 of g22
Existing pins moved             5       D of ack_error, ack_rdata[3], [12] and [13],
                                        and B of the 1.1 gate that sets an ID bit
Nets made                       18      ``eco13_*``
Nets routed again               37      the 18 new ones, 14 existing logic nets and
                                        5 tie and scan nets, on M2 to M4
=============================== ======= ==============================================

The spares and their functions are in the integration notes (Spares used in
release 1.3) and in ``build/eco-1.3/used_spares.txt``. The ID bit moves from
12 to 13 by rewiring the AO21 of revision 1.1, so it takes no spare.

The route reported no rule violation on the changed nets and none in the
whole layout, every pin of every changed net joined, no other net with pins
apart, and every line of the DEF outside the 37 nets equal to the edit::

    metal: 0 rule violations in the layout, 0 of them on changed nets
    metal: 68934 other nets checked, 0 with pins apart
    metal: the router's own wiring check found 0 faults
    metal: PASS, routed.def.new keeps every line of edit/hjt_slice.def outside the 37 changed nets

The kit's LEF files carry no antenna rules, so the route's antenna count (0)
shows nothing, as in every earlier layout.

Masks
-----

``make metal-layers`` compared the GDS of the 1.2 and 1.3 bins layer by
layer (44 layers and datatypes):

======================= =========================================
Layers                  Result
======================= =========================================
M2, V1, V2, M3, V3, M4  changed (M3 XOR 8.3 um2, M4 4.3 um2)
M1                      equal
V4, M5 to M9, V5 to V8  equal, the power grid included
base layers             equal
======================= =========================================

The aim, no mask above M4 changed, is met. The sign-off's frozen check of
both bins holds V4 to M9 under its layers item. It counts the new M1 to M2
vias on pins as changes on M1 as well (36 nets), so M1 is not in that item
although its GDS layer is equal.

The first trial missed the aim. It loaded three nets whose wiring reached M5
to M7 (access, the inverted core reset, and req_wstrb[0]), and the route,
which lays each changed net afresh, moved V4, M5, V5, M6, V6 and M7. The
edit now reads the nearest copy of such a net behind the existing buffers
and inverters whose wiring stays on M1 to M4 (``net3112`` for access,
``net6889`` for the core reset, and ``u_csr._0485_`` for req_wstrb[0] in
the other sense, through the spare inverter ``spare_g22_inv_1``).

Proof and checks
----------------

The equivalence step proved the 1.3 netlist equal to the revision 1.3 RTL in
28 s. It pairs registers by the names of synthesis, so its first proof of
the first edit ended undecided after 532 s; the proof's copy now names
``spare_g22_sdfh_0`` as synthesis names ``u_csr.write_error``. The sign-off's
equiv check passed on the netlist as it is. The scan shift passes through
all 27 chains, the used flip-flop's chain 17 (944) included, and ``make
reset-x-1.3`` brings every control output to a known value with ID read as
0x484A2104 (9 runs). ``make spare-report-1.3``::

    spare-report: tie_nets PASS, 104 nets spare_gNN_lo and spare_gNN_hi
    spare-report: distance PASS, largest 23.60 um from hold9381 to group g10, limit 30 um, over 67015 logic cells and 52 of 52 groups with a free gate
    spare-report: free by kind: and2 50, ao21 50, ao22 50, buf 52, inv 102, nand2 100, nor2 101, oa21 50, or2 51, sdfh 51, xor2 52
    spare-report: PASS, 832 spare cells in 52 groups, 19 of them used

Timing
------

The sign-off's slack check on each bin of release 1.3, beside the same bin
of release 1.2. At 850 MHz the 1.2 bin is its 820 MHz bin, which round 0 of
release 1.2 left unchanged.

========== ====== ======= =========== =========== =========== ===========
Mode       Check  Corner  820, 1.2    820, 1.3    850, 1.2    850, 1.3
========== ====== ======= =========== =========== =========== ===========
func       setup  SS      +188.6      +98.2       +164.7      +54.7
func       hold   FF      +11.1       +11.1       +11.1       +11.1
func       hold   SS      +28.2       +28.2       +28.2       +28.2
shift      setup  SS      +2404.5     +2404.4     +2404.5     +2404.4
shift      hold   FF      +11.1       +11.1       +11.1       +11.1
========== ====== ======= =========== =========== =========== ===========

Every figure is in ps, the worst end of its mode and corner. Hold did not
move. The new worst setup end at SS is the WRITE_ERROR flip-flop, on the
path from req_write on axil_clk through the error term of ack_error
(+98.2 ps at 820 MHz); the next is ack_rdata[3] (+166.2 ps), through the new
STATUS term. Both paths are new or longer by the new gates. The worst end
that the change left (the match port into an output buffer macro) lost
0.1 ps in both bins (+188.5 and +164.6 ps). The 850 MHz figures are from
``make eco-1.3-accept-850`` in run signoff-4, the 820 MHz ones from the
development build and again from run signoff-4, equal to 0.001 ps.
``scripts/metal_accept.py`` accepts a bin when hold at FF keeps
10 ps in both modes and setup at SS loses at most 3 ps on ends other than
the five registers whose next state was rewired; ``make
metal-accept-selftest`` leaves the flip-flop off that list and sees the
new path fail as a 90 ps loss.

At 850 MHz, round 0 of the timing ECO on a copy of the 1.3 bin met every
slack, electrical and clock check (run eco-4), so no later round ran.

Picture
-------

``doc/images/hjt_slice_routed_1.3.png`` (from ``make images``) is the west
edge of the routed 820 MHz bin of release 1.3 near hjt_csr. The 37 nets
routed again are drawn in yellow over the cells, and the 19 spares taken in
magenta, the flip-flop of g22 in a colour of its own. It was drawn by
``eco/metal_image.tcl`` on the development build.
