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
bin of 1.3.

![1 GHz bin of release 1.4 with the cells that its timing ECO touched, run eco1000-1 at commit 4576441, drawn again by run signoff-6 at 62ddc8e](doc/images/hjt_slice_routed_1000.png)

The picture is the routed 1 GHz bin with only the cells that its rounds
touched drawn: 48 swapped from RVT to LVT in cyan, 15 used spares of 1.3
moved and swapped in yellow, and 3 hold buffers added in green. It was drawn
by `eco/speed_image.tcl` on the development build of run eco1000-1
(`runs/eco1000-1.rst`) at commit 4576441 and reduced by `make images`. Run
signoff-6 (`make signoff` from a clean clone of 62ddc8e) drew both pictures
byte for byte.
`doc/images/hjt_slice_routed_1000_csr.png` shows the west edge near hjt_csr,
where the logic round worked, at a larger scale with the other cells.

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

The 820 and 850 MHz bins of release 1.3 share one layout: the metal-only
change of revision 1.3 on the 820 MHz bin of release 1.2, which round 0 of
the timing ECO found met at 850 MHz, so that no cell was touched for 850 MHz.
Release 1.4 leaves them as they are and adds the 1 GHz bin, whose column
comes from run signoff-6, `make signoff SIGNOFF_ARGS=--record` in a clean
clone of commit 62ddc8e with an empty HOME (`runs/signoff-6.rst`); the
rounds are recorded in `runs/eco1000-1.rst`. Figures are from the
runs named in the last column, recorded in `runs/`. Run signoff-5 is `make
signoff SIGNOFF_ARGS=--record` in a clean clone of commit 65fb02d (the
design, scripts and configurations of the release commit 7aa2bb4) with an
empty HOME, and run release-5 `make release` on the same build
(`runs/signoff-5.rst`). Its figures equal those of the earlier run signoff-4
at e7bfae6 (`runs/signoff-4.rst`).

| Target | Required | 820 MHz bin, 1.3 | 850 MHz bin, 1.3 | 1 GHz bin, 1.4 | Run |
|---|---|---|---|---|---|
| Core clock | 820 MHz (1.2195 ns), then 850 MHz (1.176 ns) and 1 GHz (1.000 ns) by ECO, at SS and FF | setup +98.2 ps at SS (+188.5 ps on paths the change left), hold +11.1 ps at FF | setup +54.7 ps at SS, hold +11.1 ps at FF | setup +9.4 ps at SS, hold +12.0 ps at FF (signoff-6) | sign-off slack check, signoff-5, 65fb02d |
| Revision 1.3 | read-only writes answered SLVERR, STATUS.WRITE_ERROR, CTRL.CLEAR_ERROR, ID MINOR 2 | bench and reference model pass, 7 of 7 planted faults caught | the same netlist | the 1.3 RTL; each round's netlist proved equal to it | sign-off bench and faults checks, signoff-5, 65fb02d |
| Metal-only change | no cell added, removed, moved or resized; masks above M4 unchanged; hold at FF at least 10 ps; setup within a few ps on paths the change leaves | 19 spares taken, 0 cells changed, 37 nets routed again on M2 to M4; M2 to M4 and V1 to V3 changed, M1 and V4 to M9 equal; hold +11.1 ps (unchanged), setup -0.1 ps on paths the change left | the same layout; setup -0.1 ps on paths the change left | not one: 63 cells swapped, 15 moved, 3 added, so its base layers and M1 to M7 are its own; V7 to M9 equal to 1.3 (`make metal-layers-1000`) | eco13-1 in signoff-5 (`make eco-1.3-accept`, `-850`, `make metal-layers`), 65fb02d |
| Spare cells | about 1% of the cells, every logic cell within 30 um of a group with free gates | 813 of 832 left (19 used), largest distance 23.6 um, every group with free gates | the same layout | 813 of 832 left, 18 used gates swapped to LVT and 15 moved, largest distance 23.6 um (`make spare-report-1000`) | `make spare-report-1.3`, signoff-5, 65fb02d |
| Timing ECO | at most 5% of 67,998 cells, SLVT at most 32% | | 0 cells touched, round 0 alone | 81 cells touched (0.12%): 63 swapped RVT to LVT, 15 of them moved, 3 hold buffers added; 4 rounds (eco1000-1, repeated in signoff-6) | round 0 in signoff-5, 65fb02d |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500 | 500 | the same RTL | sign-off bench, signoff-5, 65fb02d |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | 1000 | the same RTL | sign-off bench, signoff-5, 65fb02d |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | the same RTL | the same RTL | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | the same RTL | the same RTL | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.1% of the fixed core | the same outline | the same outline | `make targets`, signoff-5, 65fb02d |
| Aspect ratio and outline | 1.4:1, die at most 48,300 um2 | core 253.638 x 181.170 um, die 259.686 x 185.490 um, both 1.400, die 48,169 um2 | unchanged (frozen and own checks) | unchanged (frozen and own checks) | signoff-5, 65fb02d |
| SLVT share | at most 32% of cells | 0.61% (415 of 67,998 cells) | the same | 0.61% (415 of 68,001 cells), no SLVT swap (`make targets-1000`) | `make targets-1.3`, `make targets-eco`, signoff-5, 65fb02d |
| Placed cells | about 50,000 | 55,901 and 5,228 taps in the 1.0 placement, against a plan of about 56,000 (53,200 to 58,800, `make placed_cells`); 67,998 final cells | the same | 68,001 final cells | signoff-5, 65fb02d |
| SRAM macros | 10 | 10, in place (`make check-frozen-1.3`) | 10, in place (`make check-frozen`) | 10, in place (`make check-frozen-1000`) | signoff-5, 65fb02d |
| Scan chains | at most 1,000 flip-flops each | 27 chains carry a pattern through the netlist (`make scan-shift-1.3`), longest 950, the used spare flop included | the same (`make scan-shift-eco`) | the same 27 chains carry a pattern (`make scan-shift-1000`) | signoff-5, 65fb02d |
| Static IR drop | at most 2.5% per rail | 1.15% worst rail, 75.9 mW | 1.19% worst rail, 77.4 mW | 1.38% worst rail, 84.4 mW | sign-off ir check, signoff-5, 65fb02d |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | sign-off drc and lvs checks, signoff-5, 65fb02d |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | the same RTL | sign-off coverage check, signoff-5, 65fb02d |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 95% (19 of 20), the same three survivors as 1.1 | the same | the same | sign-off mutants check, signoff-5, 65fb02d |
| Same-edge takes | observed in the bench | 242 edges in traffic, 1,237 in workload (`make bench-takes`) | the same RTL | the same RTL | signoff-5, 65fb02d |
| Equivalence, final netlist | proved | equiv and rtl checks pass against revision 1.3 | equiv and rtl pass, round 0 proved | equiv and rtl pass, every round proved | signoff-5, 65fb02d |
| Control outputs after reset | never unknown | known from all-X and three random starts, 1.3 RTL and netlist (`make reset-x-1.3`) | the same netlist | known (`make reset-x-1000`) | signoff-5, 65fb02d |
| Committed views | equal to the rebuilt ones | LEF and Liberty at SS, TT and FF equal (rebuilt check) | the same | LEF and Liberty at SS, TT and FF equal (rebuilt check) | signoff-5, 65fb02d |
| Rebuilt 1.0, 1.1, 1.2 and 1.3 databases | equal to their releases | DEF, database and netlist equal (`make check-base`, `-1.1`, `-1.2`) | | the 1.3 bin that it starts from equals release 1.3 (`make check-base-1.3`) | signoff-5, 65fb02d |
| Sign-off | SIGNOFF PASS for every bin | SIGNOFF PASS in make signoff (31 checks) and with the release bars (32 checks in release-5) | SIGNOFF PASS in make signoff (30 checks) and with the release bars (31 checks in release-5) | SIGNOFF PASS in make signoff (30 checks, signoff-6) and with the release bars (31 checks in release-6) | signoff-5 and release-5, 65fb02d |

## Status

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
release-1). This checkout rebuilds the three databases on the way to 1.3 and
compares them with their releases by `make check-base`, `make
check-base-1.1` and `make check-base-1.2`. To build and sign off an earlier
release again as it was released, check out its records commit (96e0064 for
1.2, a43d6b9 for 1.1, c5722ac for 1.0) into a folder of its own beside this
one, make its `build` a link to an empty folder, and run `make signoff` and
then `make release` there.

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
release 1.2 keeps that RTL, and revision 1.3 changes it only through
`eco/rev1.3/rtl.patch`, for the reason of specification revision 1.3. After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It patches
the revision 1.1 and 1.3 sources, lints the RTL of 1.0, 1.1 and 1.3, runs the unit
testbenches and the count of same-edge takes in the RTL bench, runs the
sign-off command on the revision 1.3 sources (`lock`, `design`, `bench`,
`coverage`, `mutants`), runs the 1.0 flow through global placement, proves
that netlist equal to the 1.0 RTL, runs the sign-off command's early checks,
and runs the project's own floorplan, scan shift, target, reset and
flow-check selftests, in five lanes side by side. A miss
listed in `signoff/pending` is named but does not fail the run. A run from a
clean clone of commit b5f52a7 with an empty HOME passed all 21 steps in
711 s (on 6 cores, with run signoff-6 beside it), and CI passed in 368 s on
the landing of release 1.3.

The RTL and benches of release 1.0 stay in `rtl/` and `tb/`, described by
`design.json`. Revision 1.1 is the patch `eco/rev1.1/rtl.patch` with its bench
changes in `eco/rev1.1/tb.patch`, which `make rev-1.1` applies to copies in
`build/rev1.1/`, described by `design-1.1.json`. Release 1.2 keeps that RTL.
Revision 1.3 is `eco/rev1.3/rtl.patch` and `eco/rev1.3/tb.patch`, which `make
rev-1.3` applies after the 1.1 patches to copies in `build/rev1.3/`,
described by `design-1.3.json`. The flow builds the 1.0 database, and the
ECOs build revision 1.1, release 1.2 and release 1.3 on it.

`make signoff` rebuilds the three bins of release 1.4 from the sources: the
1.0 flow to GDS and its comparison with release 1.0, the functional ECO of
revision 1.1 on it and its comparison with release 1.1, the spare ECO on
that and its comparison with release 1.2, the metal-only change of revision
1.3 on that with its comparison with release 1.3, acceptance, layer
comparison and spare report, the 850 MHz timing ECO and the 1 GHz timing ECO
rounds on copies of the result (side by side), the hand-off views of the
three bins, the full sign-off of each configuration (`signoff/hjt_slice.toml`,
`signoff/hjt_slice_850.toml` and `signoff/hjt_slice_1000.toml`), the
acceptance of the 1 GHz bin on every end, and the project's own checks of
every bin. With `SIGNOFF_ARGS=--record` the sign-offs write their figures to
`runs/signoff.csv`. `make release` then runs the three sign-offs with the
release bars. Steps that `SIGNOFF_STEPS` joins with `+` run side by side. From a clean clone `make signoff` took 197 minutes for the three bins of
release 1.4 (run signoff-6), 38, 35 and 35 of them in the 820 MHz, 850 MHz
and 1 GHz sign-offs and 35 in the 1 GHz rounds beside the 850 MHz ECO. That
is under four hours, so the sign-offs run one after another. Run one sign-off at a time, because each takes much of the
machine's memory: the sign-off's own process grew to 14.5 GB in one run
here, beside its timing sessions, and a second job beside it ran the
machine out of memory. Only the sign-off command's SIGNOFF PASS signs the
block off.

| Command | What it does |
|---|---|
| `make test` | what CI runs |
| `make rev-1.1`, `make rev-1.3` | the revision 1.1 and 1.3 RTL and benches, patched into `build/rev1.1/` and `build/rev1.3/` |
| `make bench` | the top-level testbench of revision 1.3 in Verilator |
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
| `make check-base-1.3` | the rebuilt 820 MHz bin of 1.3 against the digests of release 1.3 |
| `make eco-hold-selftest` | a shift-link hold failure planted in a copy of the 1.0 database, mended by the hold round |
| `make views` | the hand-off views of the three bins into `build/views/820/`, `850/` and `1000/` |
| `make views-commit` | the views, then their LEF and Liberty copied into `views/` for a commit |
| `make check-floorplan` | the floorplan and scan target check |
| `make place-global` | the flow through global placement, where CI stops |
| `make flow-checks-selftest` | plants faults in the flow's design checks and expects each to fail |
| `make signoff` | the three bins from the sources, their full sign-offs and the own checks |
| `make release` | the three sign-offs with the release bars, after `make signoff` |
| `make check-frozen-1.3`, `make check-frozen`, `make check-frozen-1000` | each bin against the outline, pins, macros, taps and power grid of the 1.0 database |
| `make scan-shift`, `make reset-x`, `make targets` and their `-1.2`, `-1.3` and `-1000` forms | the project's own checks |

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
