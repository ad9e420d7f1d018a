# hjt_slice

`hjt_slice` is one Robin Hood hash join table slice of an analytics
accelerator. It takes build keys and probe keys from the filter stage as 64-bit
valid/ready streams, hashes each key by a GF(2^32) multiply with a programmed
seed, stores build entries in four single-port table banks of 256 buckets of
four entries (eight fakeram_256x128), and returns the matches of every probe,
two to a 128-bit word, through an output buffer of two fakeregfile_128x64.
Seed, control, counters and MAX_DISTANCE sit behind AXI4-Lite. The block is
taken from RTL to GDS in ASAP7 at 820 MHz, and then to 850 MHz by timing ECO
on the routed database. Release 1.1 adds MAX_DISTANCE by a functional ECO on
the routed 1.0 database, release 1.2 adds spare cells for metal-only changes
by an ECO on the routed 1.1 database, with the function of 1.1, and release
1.3 makes refused writes visible (SLVERR on a read-only register,
STATUS.WRITE_ERROR, CTRL.CLEAR_ERROR, ID MINOR 2) as a metal-only change of
both bins on the spares of 1.2. Release 1.4 adds a 1 GHz grade with the
function of 1.3, made by timing ECO rounds on a copy of the routed 820 MHz
bin of 1.3. Release 1.5 holds build_ready, probe_ready and match_valid low
from the edge at which the core reset rises (revision 1.5), as a metal-only
change of the 820 and 850 MHz masks and of the 1 GHz masks.

![Revision 1.5 on the 820 MHz bin: the spares taken and the nets routed again, run eco15-1 at commit db82a46](doc/images/hjt_slice_routed_1.5.png)

The picture is the whole die of the routed 820 MHz bin of release 1.5 with
only the wiring of the revision 1.5 change drawn: from the copy of the
inverted core reset in the west, through the spare AND2 and buffer of each
output, to the pins of build_ready, probe_ready and match_valid on the south
edge, with the ten SRAM macros for reference. It was drawn by
`eco/reset_image.tcl` on the development build of run eco15-1
(`runs/eco15-1.rst`) and reduced by `make images`. The same change on the
1 GHz bin is `doc/images/hjt_slice_routed_1.5_1000.png`.
Run signoff-7 (`make signoff` from a clean clone of 3641e17) drew both
pictures byte for byte.

The 1 GHz bin of release 1.4 with the cells that its timing ECO touched is
`doc/images/hjt_slice_routed_1000.png` (run eco1000-1 at commit 4576441,
drawn again by run signoff-6 at 62ddc8e), and the west edge near hjt_csr,
where its logic round worked, `doc/images/hjt_slice_routed_1000_csr.png`.
The picture of release 1.3,
`doc/images/hjt_slice_routed_1.3.png`, is the west edge of the routed 820 MHz bin of release 1.3 near
hjt_csr, drawn by `eco/metal_image.tcl` on the development build of run
eco13-1 and reduced by `make images`. Runs signoff-4 and signoff-5 (`make
signoff` from clean clones of commits e7bfae6 and 65fb02d) drew the same
picture byte for byte. The 37 nets that the metal-only
change routed again, on M2 to M4, are drawn in yellow over the cells, and the
19 spares that it took from groups g22 and g32 in magenta. The whole die of
release 1.2 with its 52 spare groups numbered is
`doc/images/hjt_slice_routed_1.2.png` (run signoff-3), the 1.1 layout with
the functional ECO marked `doc/images/hjt_slice_routed_1.1.png` (run
signoff-2), and the 1.0 layout `doc/images/hjt_slice_routed.png` (run
signoff-1).

## Targets and results

Release 1.5 makes revision 1.5 by a metal-only change of each mask set: the
820 MHz bin is the change on the 820 MHz bin of release 1.3, the 850 MHz bin
is round 0 of the timing ECO on a copy of it, which met 850 MHz so that no
cell was touched, and the 1 GHz bin is the change on the 1 GHz bin of
release 1.4. The figures come from run signoff-7, `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 3641e17 with an empty
HOME (`runs/signoff-7.rst`), unless the last column names another run. The
changes are recorded in `runs/eco15-1.rst`, and signoff-7 made the same
DEF files and pictures byte for byte.

| Target | Required | 820 MHz bin, 1.5 | 850 MHz bin, 1.5 | 1 GHz bin, 1.5 | Run |
|---|---|---|---|---|---|
| Core clock | 820 MHz (1.2195 ns), then 850 MHz (1.176 ns) and 1 GHz (1.000 ns) by ECO, at SS and FF | setup +79.6 ps at SS (the match_valid output from the core reset; register ends +98.3 ps), hold +11.1 ps at FF | setup +54.8 ps at SS (the WRITE_ERROR flip-flop of 1.3; match_valid output +55.6 ps), hold +11.1 ps at FF | setup +9.4 ps at SS (u_bank[2] queue_count[7], as in 1.4; the three outputs +209.7 ps and more), hold +12.0 ps at FF | sign-off slack check |
| Revision 1.5 | build_ready, probe_ready and match_valid low from edge 1 of a core reset, no transfer while the core is in reset | bench passes, with 19 core resets under held streams and 6 with a word waiting; 9 of 9 planted faults caught, the two of 1.5 by reset_core | the same netlist | the same RTL; the netlist proved equal to it | sign-off bench and faults checks |
| Metal-only change of 1.5 | no cell added, removed, moved or resized; the masks that each bin keeps unchanged | 6 spares taken (AND2 and BUFx4 of g23, g24 and g37), 0 cells changed, 13 nets routed again on M2 to M4; M2 to M4 and V1 to V3 changed, M1 and V4 to M9 equal (`make metal-layers-1.5`) | the same layout | 6 spares taken (g12, g14 and g17), 0 cells changed, 13 nets on M2 to M7; M2 to M7 and V1 to V6 changed, V7 to M9 equal (`make metal-layers-1.5-1000`) | eco15-1, repeated in signoff-7 |
| Acceptance on every end | hold at least 10 ps and setup at least 0 at SS and FF in both modes, against the start | every end keeps 0 ps of setup and 10 ps of hold at SS and FF in both modes; register ends +98.3 ps at SS (+98.2 before), hold +11.1 ps at FF as before; the three outputs lost 246 to 333 ps of setup at SS, match_valid from +413.0 to +79.6 ps (accept-7) | round 0 at 850 MHz, see the clock row | every end keeps 0 ps of setup and 10 ps of hold at SS and FF in both modes; worst setup +9.4 ps and hold +12.0 ps as in 1.4; 50 register ends lost 50 to 90.4 ps of setup at SS (the worst of them now +134.9 ps), since the new branches load the core reset register's own net; the three outputs lost 61 to 81 ps, match_valid from +291.2 to +209.7 ps (accept-7) | run accept-7 (`make eco-accept-1.5`, `-1.5-1000`) at 98c00cd on the build of signoff-7 |
| Revision 1.3 | read-only writes answered SLVERR, STATUS.WRITE_ERROR, CTRL.CLEAR_ERROR, ID MINOR 2 | bench and reference model pass, its 7 planted faults caught | the same netlist | the same RTL | sign-off bench and faults checks |
| Spare cells | about 1% of the cells, every logic cell within 30 um of a group with free gates | 807 of 832 left (25 used), largest distance 23.6 um, every group with free gates | the same layout | 807 of 832 left (25 used), 23.6 um | `make spare-report-1.5`, `-1.5-1000` |
| Timing ECO | at most 5% of 67,998 cells, SLVT at most 32% | | 0 cells touched, round 0 alone | 81 cells touched (0.12%) by the rounds of release 1.4, none by the change | frozen check and goals |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500 | 500 | the same RTL | sign-off bench |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | 1000 | the same RTL | sign-off bench |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | the same RTL | the same RTL | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | the same RTL | the same RTL | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.1% of the fixed core | the same outline | the same outline | `make targets` |
| Aspect ratio and outline | 1.4:1, die at most 48,300 um2 | core 253.638 x 181.170 um, die 259.686 x 185.490 um, both 1.400, die 48,169 um2 | unchanged (frozen and own checks) | unchanged (frozen and own checks) | |
| SLVT share | at most 32% of cells | 0.61% (415 of 67,998 cells) | the same | 0.61% (415 of 68,001 cells) | `make targets-1.5`, `-eco`, `-1.5-1000` |
| Placed cells | about 50,000 | 55,901 and 5,228 taps in the 1.0 placement, against a plan of about 56,000 (53,200 to 58,800, `make placed_cells`); 67,998 final cells | the same | 68,001 final cells | |
| SRAM macros | 10 | 10, in place (`make check-frozen-1.5`) | 10, in place (`make check-frozen`) | 10, in place (`make check-frozen-1.5-1000`) | |
| Scan chains | at most 1,000 flip-flops each | 27 chains carry a pattern through the netlist (`make scan-shift-1.5`), longest 950 | the same (`make scan-shift-eco`) | the same (`make scan-shift-1.5-1000`) | |
| Static IR drop | at most 2.5% per rail | 1.15% worst rail, 75.9 mW | 1.19% worst rail, 77.4 mW | 1.38% worst rail, 84.4 mW | sign-off ir check |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | sign-off drc and lvs checks |
| Coverage | 90% of lines and branches | 100% and 100% (505 lines, 259 branches) | the same RTL | the same RTL | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 95% (19 of 20), the same three survivors as 1.1 | the same | the same | sign-off mutants check |
| Same-edge takes | observed in the bench | 242 edges in traffic, 1,237 in workload (`make bench-takes`) | the same RTL | the same RTL | `make bench-takes` |
| Equivalence, final netlist | proved | equiv and rtl checks pass against revision 1.5 | equiv and rtl pass, round 0 proved | equiv and rtl pass, the change proved | |
| Control outputs after reset | never unknown | known from all-X and three random starts, 1.5 RTL and netlist (`make reset-x-1.5`) | the same netlist | known (`make reset-x-1.5-1000`) | |
| Committed views | equal to the rebuilt ones | LEF and Liberty at SS, TT and FF equal (rebuilt check) | the same | the same | |
| Rebuilt 1.0 to 1.4 databases | equal to their releases | DEF, database and netlist of 1.0, 1.1, 1.2 and 1.3 equal (`make check-base`, `-1.1`, `-1.2`, `-1.3`) | | the 1 GHz bin of 1.4 equal to the digests of its rebuild (`make check-base-1000`) | |
| Sign-off | SIGNOFF PASS for every bin | SIGNOFF PASS (31 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | |

## Status

Release 1.5 is the design, scripts and configurations of commit 3641e17,
with the acceptance script of commit 98c00cd.
Run signoff-7, `make signoff SIGNOFF_ARGS=--record` from a clean clone of
that commit with an empty HOME, passed 51 of 53 steps in 239 minutes with
SIGNOFF PASS for `hjt_slice` (31 checks), `hjt_slice_850` (30 checks) and
`hjt_slice_1000` (30 checks), every other own check passing and the rebuilt
1.0, 1.1, 1.2, 1.3 and 1.4 databases equal to their releases. The revision
1.5 change gave the DEF files, netlists and pictures of the development run
eco15-1 byte for byte. The two steps that failed, `eco-accept-1.5` and
`eco-accept-selftest`, failed on a consistency check of the acceptance
script, which held the setup figure of the sign-off to the register ends
alone, while the worst end of the 820 MHz bin is now the match_valid
output. Commit 98c00cd mends the script, and run accept-7 passed the three
acceptance steps at that commit on the build of signoff-7
(`runs/signoff-7.rst`). The commits after 3641e17 change only that script,
its make include, documents, records and the pictures' make target.

Release 1.4 is the design, scripts and configurations of commit 62ddc8e.
Run signoff-6, `make signoff SIGNOFF_ARGS=--record` from a clean clone of
that commit with an empty HOME, passed all 51 steps in 197 minutes with SIGNOFF
PASS for `hjt_slice` (31 checks), `hjt_slice_850` (30 checks) and
`hjt_slice_1000` (30 checks), every own check passing and the rebuilt 1.0,
1.1, 1.2 and 1.3 databases equal to their releases. Its 1 GHz bin equals
that of the development run eco1000-1 by digest. Run release-6, the sign-off of `hjt_slice_1000` with the release bars on
that build, gave SIGNOFF PASS (31 checks, the record of signoff-6, goals and
frozen included).

Release 1.3 is the design and scripts of commit 7aa2bb4. Run signoff-5,
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 65fb02d,
which changes only documents and records after 7aa2bb4, passed all 38 steps
in 141 minutes with SIGNOFF PASS for `hjt_slice` (31 checks) and
`hjt_slice_850` (30 checks), every own check passing and the rebuilt 1.0,
1.1 and 1.2 databases equal to their releases. Run release-5, `make release`
on that build, gave SIGNOFF PASS with the release bars for `hjt_slice` (32 checks)
and `hjt_slice_850` (31 checks), the record of signoff-5 included. The earlier run signoff-4 (at e7bfae6,
whose configurations still held M1 under the frozen layers) and release-4
are kept in `runs/signoff-4.rst`.

Release 1.2 is the design and scripts of commit 3ae3611 (runs signoff-3 and
release-3), release 1.1 those of commit 6c5cc9e (runs signoff-2 and
release-2), and release 1.0 those of commit dfe03ab (runs signoff-1 and
release-1). This checkout rebuilds the five databases on the way to 1.5 and
compares them with their releases by `make check-base`, `make
check-base-1.1`, `make check-base-1.2`, `make check-base-1.3` and `make
check-base-1000`. To build and sign off an earlier release again as it was
released, check out its records commit (280d4bc for 1.4, 96e0064 for 1.2,
a43d6b9 for 1.1, c5722ac for 1.0) into a folder of its own beside this one,
make its `build` a link to an empty folder, and run `make signoff` and then
`make release` there.

Closed in release 1.3: revision 1.3 (write errors) as a metal-only change of
both bins on the spares of release 1.2, with its bench, faults, proof,
acceptance, layer comparison and spare report; the committed LEF and Liberty
of both bins, compared with rebuilt ones on every `make signoff`; and the
findings of the 1.2 review. The 850 MHz frozen check now starts from the
820 MHz bin of release 1.2 and its touched-share goal takes off no constant,
the integration notes give one distance figure (23.6 um, with what it
measures), and they state that every spare flip-flop is on clk.

Closed in release 1.4: the 1 GHz grade by four timing ECO rounds on a copy
of the 820 MHz bin of 1.3 (81 cells touched), with its own configuration,
make include and folder, its acceptance on every end, its spare report by
kind, its views, and a 10 ps hold goal in all three configurations;
`make signoff` now compares the rebuilt 1.3 bin with release 1.3.

Closed in release 1.5: revision 1.5 (build_ready, probe_ready and
match_valid low from edge 1 of a core reset) as a metal-only change of the
820 and 850 MHz masks and of the 1 GHz masks, with its bench, faults,
proof, acceptance on every end, layer comparisons, spare reports and views,
and the interface's corrections of the build rate, the removal of entries,
the readys after a clear, MATCHES after a clear, the longest insert chain
and the unused CTRL and STATUS bits.

Open in release 1.5: `make release` with the release bars was not run on
any of the three bins, for lack of time after run signoff-7, whose full
sign-offs passed with `--record`. ID keeps 0x484A2104, since revision 1.5
was to change nothing else, so software cannot tell release 1.5 from 1.3
and 1.4 by ID. While the core is in reset, bit 63 of match_data follows the
output register though match_valid is low, and no check looks at data while
valid is low. Only 3 builds and 2 probes of the 19 held-stream resets of the
bench are taken at edge 1, on fixed seeds. The unit benches of hjt_stream_in
and hjt_out_buffer still read the 1.0 RTL. In the 820 and 850 MHz bins the
gates stand 33 to 69 um from the output buffers and read the core reset
through seven stages and long M2 to M4 wires (match_valid +55.6 ps at
850 MHz), because 35 of the 104 spare tie nets and every other copy of the
core reset reach M5 or above. `eco/metal_reset.tcl` repeats procedures of
`eco/metal.tcl`, and `tools/reset_eco.mk` parts of `tools/metal_eco.mk`.

Open in release 1.4: the 820 and 850 MHz configurations gained the hold
goal after release-5, and make release with the release bars was not run on
them at commit 62ddc8e (their layouts are those of release 1.3, which passed the release bars in
run release-5, and both passed make signoff with the goal in run
signoff-6). The rounds read the sign-off's slack only
for the ends that they list, the moved gates' new wires are timed only by
the sign-off after each route, and the three gates of revision 1.3 on scan
links stay unmoved. Open from earlier: three mutants survive, as in 1.0, each argued in `doc/verification.rst`.
`make signoff` no longer reruns the acceptance and spare report of release
1.2, whose bin it compares with release 1.2 by digest instead. The known
weaknesses are listed at the end of `runs/signoff-4.rst` (its first item
is closed by run signoff-5).

The RTL is frozen at commit 9780353. Revision 1.1 changes it only through
`eco/rev1.1/rtl.patch`, for the reason of specification revision 1.1,
release 1.2 keeps that RTL, revision 1.3 changes it only through
`eco/rev1.3/rtl.patch`, for the reason of specification revision 1.3,
release 1.4 keeps that RTL, and revision 1.5 changes it only through
`eco/rev1.5/rtl.patch`, for the reason of specification revision 1.5 (the
stream outputs in core reset). After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It patches
the revision 1.1, 1.3 and 1.5 sources, lints the RTL of 1.0, 1.1, 1.3 and 1.5,
runs the unit testbenches and the count of same-edge takes in the RTL bench,
runs the sign-off command on the revision 1.5 sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), runs the 1.0 flow through global placement, proves
that netlist equal to the 1.0 RTL, runs the sign-off command's early checks,
and runs the project's own floorplan, scan shift, target, reset and
flow-check selftests, in five lanes side by side. A miss
listed in `signoff/pending` is named but does not fail the run. A run from a
clean clone of commit 3641e17 with an empty HOME passed all 22 steps in
1,009 s (on 5 cores, with run signoff-7 beside it), and CI passed in 369 s on
the landing of release 1.4.

The RTL and benches of release 1.0 stay in `rtl/` and `tb/`, described by
`design.json`. Revision 1.1 is the patch `eco/rev1.1/rtl.patch` with its bench
changes in `eco/rev1.1/tb.patch`, which `make rev-1.1` applies to copies in
`build/rev1.1/`, described by `design-1.1.json`. Release 1.2 keeps that RTL.
Revision 1.3 is `eco/rev1.3/rtl.patch` and `eco/rev1.3/tb.patch`, which `make
rev-1.3` applies after the 1.1 patches to copies in `build/rev1.3/`,
described by `design-1.3.json`. Revision 1.5 is `eco/rev1.5/rtl.patch` and
`eco/rev1.5/tb.patch`, which `make rev-1.5` applies after those of 1.1 and
1.3 to copies in `build/rev1.5/`, described by `design-1.5.json`, which the
benches and the three sign-off configurations read. The flow builds the 1.0
database, and the ECOs build revision 1.1, releases 1.2, 1.3 and 1.4 and
then release 1.5 on it.

`make signoff` rebuilds the three bins of release 1.5 from the sources: the
1.0 flow to GDS and its comparison with release 1.0, the functional ECO of
revision 1.1 on it and its comparison with release 1.1, the spare ECO on
that and its comparison with release 1.2, the metal-only change of revision
1.3 on that and its comparison with release 1.3, the 1 GHz timing ECO rounds
on a copy of that and their comparison with release 1.4, the metal-only
change of revision 1.5 on the 820 MHz bin of 1.3 and on the 1 GHz bin of
1.4 (side by side), the 850 MHz round 0 on a copy of the 820 MHz result,
the hand-off views of the three bins, the full sign-off of each
configuration (`signoff/hjt_slice.toml`, `signoff/hjt_slice_850.toml` and
`signoff/hjt_slice_1000.toml`), the acceptance of each changed bin on every
end, and the project's own checks of every bin. With `SIGNOFF_ARGS=--record`
the sign-offs write their figures to `runs/signoff.csv`. `make release`
then runs the three sign-offs with the release bars. Steps that
`SIGNOFF_STEPS` joins with `+` run side by side. The acceptance, layer
comparison and spare report of release 1.3 (`make eco-1.3-accept`,
`-850`, `make metal-layers`, `make spare-report-1.3`, `make
metal-accept-selftest`) and the acceptance and layer comparison of the
1.4 rounds (`make eco-accept-1000`, `make metal-layers-1000`) judge layouts
that release 1.5 has replaced, so `make signoff` no longer runs them. They
stay in the tree and run as they were released in `make signoff` at commit
62ddc8e (release 1.4). From a clean clone `make signoff` took 239 minutes for the three bins of
release 1.5 (run signoff-7), 52, 45 and 42 of them in the 820 MHz, 850 MHz
and 1 GHz sign-offs and 41 in the 1 GHz rounds of release 1.4. Run one sign-off at a time, because each takes much of the
machine's memory: the sign-off's own process grew to 14.5 GB in one run
here, beside its timing sessions, and a second job beside it ran the
machine out of memory. Only the sign-off command's SIGNOFF PASS signs the
block off.

| Command | What it does |
|---|---|
| `make test` | what CI runs |
| `make rev-1.1`, `make rev-1.3`, `make rev-1.5` | the revision 1.1, 1.3 and 1.5 RTL and benches, patched into `build/rev1.1/`, `build/rev1.3/` and `build/rev1.5/` |
| `make bench` | the top-level testbench of revision 1.5 in Verilator |
| `make model` | the protocol models (outside CI, needs rumur) |
| `make place` | synthesis, floorplan and placement of 1.0 into `build/flow/` |
| `make final` | clock trees, repair, routing and GDS of 1.0 after placement |
| `make check-base` | the rebuilt 1.0 database against the digests of release 1.0 |
| `make synth-1.1` | synthesis of revision 1.1, the netlist that its sign-off compares with |
| `make eco-1.1` | the functional ECO of revision 1.1 on the routed 1.0 database, into `build/eco-1.1/` |
| `make check-base-1.1` | the rebuilt 820 MHz database of 1.1 against the digests of release 1.1 |
| `make eco-1.2` | the spare ECO of release 1.2 on the 1.1 database, into `build/eco-1.2/` |
| `make eco-1.2-accept` | the sign-off's hold and setup of the 1.1 and 1.2 bins, before and after |
| `make check-base-1.2` | the rebuilt 820 MHz bin of 1.2 against the digests of release 1.2 |
| `make spare-report`, `make spare-report-selftest` | the spare cells of the 1.2 database, and the plants that the report must catch |
| `make synth-1.3` | synthesis of revision 1.3, the netlist that its sign-off compares with |
| `make eco-1.3` | the metal-only change of release 1.3 on the 1.2 bin, into `build/eco-1.3/` |
| `make eco-1.3-accept`, `make eco-1.3-accept-850` | the sign-off's slack of each 1.3 bin beside the same bin of 1.2 |
| `make metal-layers` | the GDS of the 1.2 and 1.3 bins compared layer by layer; fails if a layer above M4 changed |
| `make spare-report-1.3`, `make spare-report-1.3-selftest` | used and free spares of the 1.3 database, and the plants that the report must catch |
| `make metal-route-selftest`, `make metal-layers-selftest`, `make metal-accept-selftest` | plants that the route check, the layer comparison and the acceptance must catch |
| `make bench-takes` | the traffic and workload runs with the count of same-edge takes |
| `make eco` | the 850 MHz bin by timing ECO rounds on a copy of the 820 MHz bin, into `build/eco/` |
| `make eco-1000` | the 1 GHz bin by timing ECO rounds on a copy of the 820 MHz bin of 1.3, into `build/eco-1000/` |
| `make eco-1000-selftest` | plants that the edit check of the 1 GHz rounds and their period check must catch |
| `make eco-accept-1000`, `make eco-accept-selftest` | the sign-off's hold and setup at SS and FF in both modes on every end, before and after the 1 GHz rounds, and its plants |
| `make spare-report-1000`, `make spare-report-1000-selftest` | used and free spares of the 1 GHz database, with the list that its ECO writes |
| `make metal-layers-1000` | the GDS of the 820 MHz and 1 GHz bins compared layer by layer; fails if V7 to M9 changed |
| `make check-base-1.3`, `make check-base-1000` | the rebuilt 820 MHz bin of 1.3 and 1 GHz bin of 1.4 against the digests of their releases |
| `make synth-1.5` | synthesis of revision 1.5, the netlist that the sign-offs of release 1.5 compare with |
| `make eco-1.5`, `make eco-1.5-1000` | the metal-only change of revision 1.5 on the 820 MHz bin of 1.3 and on the 1 GHz bin of 1.4, into `build/eco-1.5/` and `build/eco-1.5-1000/` |
| `make slack-1.3` | the sign-off's slack check of the 820 MHz bin of 1.3, the start of the 1.5 acceptance |
| `make eco-accept-1.5`, `make eco-accept-1.5-1000` | the sign-off's hold and setup at SS and FF in both modes on every end of each 1.5 bin, against its start |
| `make metal-layers-1.5`, `make metal-layers-1.5-1000` | the GDS of each 1.5 bin against its start, layer by layer; fails if V4 to M9 (V7 to M9 at 1 GHz) changed |
| `make spare-report-1.5`, `make spare-report-1.5-1000` and their `-selftest` forms | used and free spares of each 1.5 bin |
| `make eco-hold-selftest` | a shift-link hold failure planted in a copy of the 1.0 database, mended by the hold round |
| `make views` | the hand-off views of the three bins into `build/views/820/`, `850/` and `1000/` |
| `make views-commit` | the views, then their LEF and Liberty copied into `views/` for a commit |
| `make check-floorplan` | the floorplan and scan target check |
| `make place-global` | the flow through global placement, where CI stops |
| `make flow-checks-selftest` | plants faults in the flow's design checks and expects each to fail |
| `make signoff` | the three bins from the sources, their full sign-offs and the own checks |
| `make release` | the three sign-offs with the release bars, after `make signoff` |
| `make check-frozen-1.5`, `make check-frozen`, `make check-frozen-1.5-1000` | each bin against the outline, pins, macros, taps and power grid of the 1.0 database |
| `make scan-shift`, `make reset-x`, `make targets` and their `-1.2`, `-1.3`, `-1000`, `-1.5` and `-1.5-1000` forms | the project's own checks |

You need these tools:

- the installed `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools described in
  `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the
  ASAP7 platform;
- Verilator, OpenROAD, Python 3, ImageMagick for `make images` and, for
  `make model`, rumur.

`views/` holds the committed LEF and Liberty models of the three bins, written by
`make views-commit` and compared with the rebuilt ones by the sign-off's
rebuilt check on every `make signoff`. `build/` holds every other result and is never committed. Make it a link to a folder
outside the checkout if you want results to survive a clean checkout.

## Documents

- `doc/specification.rst`: the table function, units and pipeline, clocks,
  resets, modes, memories and the sizing of the queues.
- `doc/interface.rst`: ports, registers and what you see at them.
- `doc/design_review.rst`: faults found in the plan and what covers them.
- `doc/models.rst`, `doc/verification.rst`: the models and the test plan.
- `doc/integration.rst`: the hand-off views and how chip integration reads them.
- `runs/`: the runs table and a record of each run that decided something.
  `runs/signoff.csv` is written by the sign-off command's `--record`.
