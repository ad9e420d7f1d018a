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
the routed 1.0 database, and release 1.2 adds spare cells for metal-only
changes by an ECO on the routed 1.1 database, with the function of 1.1.

![Routed layout of release 1.2 with the spare groups marked, run signoff-3 at commit 3ae3611](doc/images/hjt_slice_routed_1.2.png)

The picture is the routed 820 MHz bin of release 1.2 from run signoff-3
(`make signoff` from a clean clone of commit 3ae3611), drawn by
`eco/spare_image.tcl`. The 52 spare groups are marked with
their numbers, the gates in yellow and each group's flip-flop, which stands
beside its clock register, in magenta. The four banks stand along the north
edge in the column order 0, 1, 3, 2, each as a mirrored pair of macros around
its logic channel, with three groups up each channel. The output buffer
macros sit in the south-east under the match pins. The 1.1 layout with the
functional ECO marked is `doc/images/hjt_slice_routed_1.1.png` (run
signoff-2), and the 1.0 layout `doc/images/hjt_slice_routed.png` (run
signoff-1).

## Targets and results

Both bins of release 1.2 share one layout: the spare ECO on the 820 MHz bin of
revision 1.1, which round 0 of the timing ECO found met at 850 MHz, so that
no cell was touched for 850 MHz. Figures are from the runs named in the last
column, recorded in `runs/`. Run signoff-3 is `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 3ae3611 with an empty
HOME, and run release-3 the sign-off command with `--release` on the same
build (`runs/signoff-3.rst`).

| Target | Required | 820 MHz bin, 1.2 | 850 MHz bin, 1.2 | Run |
|---|---|---|---|---|
| Core clock | 820 MHz (1.2195 ns), then 850 MHz (1.176 ns) by ECO, at SS and FF | setup +188.6 ps at SS, hold +11.1 ps at FF | setup +164.7 ps at SS, hold +11.1 ps at FF | sign-off slack check, signoff-3, 3ae3611 |
| Spare cells | about 1% of the cells, every logic cell within 30 um of a group, two groups or more in each bank channel, each flop clocked from clk and in a chain | 52 groups, 832 cells (728 spares and 104 ties, 1.2%), largest distance 23.6 um, 3 groups in each channel, 52 flops on clk leaves in 20 chains | the same layout | eco12-1 in signoff-3, `make spare-report`, 3ae3611 |
| Spare ECO | function unchanged, hold at FF at least 10 ps in both modes, setup at SS within a few ps | 860 cells added (832 spares and ties, 28 hold buffers), 0 removed, resized or moved, 311 nets routed again; hold at FF +11.1 ps in both modes (+10.1 ps in 1.1), setup at SS -0.3 ps, proved equal to the 1.1 RTL | the same layout | eco12-1 in signoff-3, 3ae3611 |
| Functional ECO | on the routed 1.0 database, a few hundred cells | 122 cells added in revision 1.1 (0.18% of 67,016), rebuilt equal to release 1.1 | the same | eco11-1 (6c5cc9e); rebuilt and compared in signoff-3, 3ae3611 |
| Timing ECO | at most 5% of 67,998 cells, SLVT at most 32% | | 0 cells touched, rounds 1 and 2 not needed | eco-3 in signoff-3, 3ae3611 |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500 | 500 | sign-off bench, signoff-3, 3ae3611 |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | 1000 | sign-off bench, signoff-3, 3ae3611 |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | the same RTL | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | the same RTL | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.1% of the fixed core | the same outline | `make targets`, signoff-3, 3ae3611 |
| Aspect ratio and outline | 1.4:1, die at most 48,300 um2 | core 253.638 x 181.170 um, die 259.686 x 185.490 um, both 1.400, die 48,169 um2 | unchanged (frozen and own checks) | signoff-3, 3ae3611 |
| SLVT share | at most 32% of cells | 0.61% (415 of 67,998 cells) | the same | `make targets-1.2`, `make targets-eco`, signoff-3, 3ae3611 |
| Placed cells | about 50,000 | 55,901 and 5,228 taps in the 1.0 placement, against a plan of about 56,000 (53,200 to 58,800, `make placed_cells`); 67,998 final cells in 1.2 | the same | signoff-3, 3ae3611 |
| SRAM macros | 10 | 10, in place (`make check-frozen-1.2`) | 10, in place (`make check-frozen`) | signoff-3, 3ae3611 |
| Scan chains | at most 1,000 flip-flops each | 27 chains carry a pattern through the netlist (`make scan-shift-1.2`), longest 950, spare flops included | the same (`make scan-shift-eco`) | signoff-3, 3ae3611 |
| Static IR drop | at most 2.5% per rail | 1.15% worst rail, 75.9 mW | 1.19% worst rail, 77.4 mW | sign-off ir check, signoff-3, 3ae3611 |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | sign-off drc and lvs checks, signoff-3, 3ae3611 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage check, signoff-3, 3ae3611 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 95% (19 of 20), the draw of 1.0 and 1.1 | the same | sign-off mutants check, signoff-3, 3ae3611 |
| Faults of MAX_DISTANCE | planted wrong designs fail the bench | 3 of 3 caught | the same bench | sign-off faults check, signoff-3, 3ae3611 |
| Same-edge takes | observed in the bench | 242 edges in traffic, 1,237 in workload (`make bench-takes`) | the same RTL | signoff-3, 3ae3611 |
| Equivalence, final netlist | proved | equiv and rtl checks pass against revision 1.1 | equiv and rtl pass, round 0 proved | signoff-3, 3ae3611 |
| Control outputs after reset | never unknown | known from all-X and three random starts, 1.1 RTL and 1.2 netlist (`make reset-x-1.2`) | the same netlist | signoff-3, 3ae3611 |
| Rebuilt 1.0 and 1.1 databases | equal to their releases | DEF, database and netlist equal (`make check-base`, `make check-base-1.1`) | | signoff-3, 3ae3611 |
| Sign-off | SIGNOFF PASS for both bins | SIGNOFF PASS (30 checks in `make signoff`, 31 with the release bars) | SIGNOFF PASS (29 checks, 30 with the release bars) | signoff-3, release-3 (3ae3611) |

## Status

Release 1.2 is the design and scripts of commit 3ae3611, built and signed off
in runs signoff-3 and release-3. Both bins are signed off: `make signoff`
from a clean clone gave SIGNOFF PASS for `hjt_slice` (820 MHz) and
`hjt_slice_850` (850 MHz) of release 1.2, every own check of that run
passed, and the sign-off command with the release bars then passed both on
the same build. The rebuilt 1.0 and 1.1 databases equal those of their
releases. The commits after 3ae3611 change documents and records only.

Release 1.1 is the design and scripts of commit 6c5cc9e (runs signoff-2 and
release-2), and release 1.0 those of commit dfe03ab (runs signoff-1 and
release-1). This checkout rebuilds both databases on the way to 1.2 and
compares them with their releases by `make check-base` and `make
check-base-1.1`. To build and sign off an earlier release again as it was
released, check out its records commit (a43d6b9 for 1.1, c5722ac for 1.0)
into a folder of its own beside this one, make its `build` a link to an
empty folder, and run `make signoff` and then `make release` there.

Closed in release 1.2: the spare cells (52 groups by ECO on the routed 1.1
database, with their acceptance on the sign-off's hold and setup, their own
report and its selftest), the 850 MHz bin on the result, the views of both
bins, and the two findings of the 1.1 review. Same-edge takes in several
banks are now counted in the bench's RTL runs (`make bench-takes`), and the
850 MHz touched share counts the timing ECO alone. The 850 MHz frozen check
could not start from the 820 MHz bin as planned, because the sign-off stops
a frozen check whose start equals the final layout, which it does when round
0 changes nothing. It starts from the 1.0 database, and its goal takes off
the 982 cells of the two earlier ECOs (`doc/specification.rst`, Frozen
layout).

Open: three mutants survive, as in 1.0, each argued in
`doc/verification.rst`. No metal-only change is made or rehearsed, as the
plan asks; the integration notes say how one takes the spares. No committed
view is compared with a rebuilt one. The known weaknesses are listed at the
end of `runs/signoff-3.rst`.

The RTL is frozen at commit 9780353. Revision 1.1 changes it only through
`eco/rev1.1/rtl.patch`, for the reason of specification revision 1.1, and
release 1.2 keeps that RTL. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit
message.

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
clean clone with an empty HOME passed all 20 steps in 673 s (commit
db2efcb, on 6 cores, with run release-3 beside it).

The RTL and benches of release 1.0 stay in `rtl/` and `tb/`, described by
`design.json`. Revision 1.1 is the patch `eco/rev1.1/rtl.patch` with its bench
changes in `eco/rev1.1/tb.patch`, which `make rev-1.1` applies to copies in
`build/rev1.1/`, described by `design-1.1.json`. Release 1.2 keeps that RTL.
Revision 1.3 is `eco/rev1.3/rtl.patch` and `eco/rev1.3/tb.patch`, which `make
rev-1.3` applies after the 1.1 patches to copies in `build/rev1.3/`,
described by `design-1.3.json`. The flow builds the 1.0 database, and the
ECOs build revision 1.1, release 1.2 and release 1.3 on it.

`make signoff` rebuilds both bins of release 1.3 from the sources: the 1.0
flow to GDS and its comparison with release 1.0, the functional ECO of
revision 1.1 on it and its comparison with release 1.1, the spare ECO on
that and its comparison with release 1.2, the metal-only change of revision
1.3 on that with its acceptance, layer comparison and spare report, the
timing ECO on a copy of the result, the hand-off views of both bins, the
full sign-off of each configuration (`signoff/hjt_slice.toml` and
`signoff/hjt_slice_850.toml`, both of release 1.3) and the project's own
checks of both bins. With `SIGNOFF_ARGS=--record`
both sign-offs write their figures to `runs/signoff.csv`. `make release` then
runs both sign-offs with the release bars. From a clean clone `make signoff` took 112 minutes (run signoff-3), 38 of them in the 820 MHz sign-off, 29 in the 850 MHz one and 31 in the three ECOs and the acceptance of the spares. Run one sign-off at a time, because each takes much
of the machine's memory. Only the sign-off command's SIGNOFF PASS signs the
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
| `make eco-hold-selftest` | a shift-link hold failure planted in a copy of the 1.0 database, mended by the hold round |
| `make views` | the hand-off views of both bins into `build/views/820/` and `build/views/850/` |
| `make views-commit` | the views, then their LEF and Liberty copied into `views/` for a commit |
| `make check-floorplan` | the floorplan and scan target check |
| `make place-global` | the flow through global placement, where CI stops |
| `make flow-checks-selftest` | plants faults in the flow's design checks and expects each to fail |
| `make signoff` | both bins from the sources, their full sign-offs and the own checks |
| `make release` | both sign-offs with the release bars, after `make signoff` |
| `make check-frozen-1.3`, `make check-frozen` | each bin against the outline, pins, macros, taps and power grid of the 1.0 database |
| `make scan-shift`, `make reset-x`, `make targets` and their `-1.2` and `-1.3` forms | the project's own checks |

You need these tools:

- the installed `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools described in
  `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the
  ASAP7 platform;
- Verilator, OpenROAD, Python 3, ImageMagick for `make images` and, for
  `make model`, rumur.

`views/` holds the committed LEF and Liberty models of both bins, written by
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
