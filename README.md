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
the routed 1.0 database.

![Routed layout of release 1.1 with the functional ECO marked, run signoff-2 at commit 6c5cc9e](doc/images/hjt_slice_routed_1.1.png)

The picture is the routed 820 MHz bin of release 1.1 from run signoff-2
(`make signoff` from a clean clone of commit 6c5cc9e), with the 122 cells and
182 nets of the functional ECO in green. The four banks stand along the north
edge in the column order 0, 1, 3, 2, each as a mirrored pair of macros around
its logic channel. The distance wires come down each bank's channel and run
west to the registers unit, and the output buffer macros sit in the
south-east under the match pins. The 1.0 layout without the ECO is
`doc/images/hjt_slice_routed.png` (run signoff-1).

## Targets and results

Both bins of release 1.1 share one layout: the functional ECO on the routed
1.0 database, which round 0 of the timing ECO found met at 850 MHz, so that
no cell was touched for 850 MHz. Figures are from the runs named in the last
column, recorded in `runs/`. Run signoff-2 is `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 6c5cc9e with an empty
HOME, and run release-2 the sign-off command with `--release` on the same
build (`runs/signoff-2.rst`).

| Target | Required | 820 MHz bin, 1.1 | 850 MHz bin, 1.1 | Run |
|---|---|---|---|---|
| Core clock | 820 MHz (1.2195 ns), then 850 MHz (1.176 ns) by ECO, at SS and FF | setup +188.9 ps at SS, hold +10.1 ps at FF | setup +165.0 ps at SS, hold +10.1 ps at FF | sign-off slack check, signoff-2, 6c5cc9e |
| Functional ECO | on the routed 1.0 database, a few hundred cells | 122 cells added (0.18% of 67,016), 0 removed, resized or moved, 182 nets routed again, 892 fill and decap cells taken out | the same layout | eco11-1 in signoff-2, 6c5cc9e |
| Timing ECO | at most 5% of 67,138 cells, SLVT at most 32% | | 0 cells touched, rounds 1 and 2 not needed | eco-2 in signoff-2, 6c5cc9e |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500 | 500 | sign-off bench, signoff-2, 6c5cc9e |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | 1000 | sign-off bench, signoff-2, 6c5cc9e |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | the same RTL | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | the same RTL | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.1% of the fixed core | the same outline | `make targets`, signoff-2, 6c5cc9e |
| Aspect ratio and outline | 1.4:1, die at most 48,300 um2 | core 253.638 x 181.170 um, die 259.686 x 185.490 um, both 1.400, die 48,169 um2 | unchanged (frozen and own checks) | signoff-2, 6c5cc9e |
| SLVT share | at most 32% of cells | 0.62% (415 of 67,138 cells) | 0.62% | `make targets-1.1`, `make targets-eco`, signoff-2, 6c5cc9e |
| Placed cells | about 50,000 | 55,901 and 5,228 taps in the 1.0 placement, against a plan of about 56,000 (53,200 to 58,800, `make placed_cells`); 67,138 final cells in 1.1 | the same | signoff-2, 6c5cc9e |
| SRAM macros | 10 | 10, in place (`make check-frozen-1.1`) | 10, in place (`make check-frozen`) | signoff-2, 6c5cc9e |
| Scan chains | at most 1,000 flip-flops each | 27 chains carry a pattern through the netlist (`make scan-shift-1.1`), longest 945 | the same (`make scan-shift-eco`) | signoff-2, 6c5cc9e |
| Static IR drop | at most 2.5% per rail | 1.15% worst rail, 75.8 mW | 1.19% worst rail, 77.3 mW | sign-off ir check, signoff-2, 6c5cc9e |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | sign-off drc and lvs checks, signoff-2, 6c5cc9e |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage check, signoff-2, 6c5cc9e |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 95% (19 of 20), the draw of 1.0 | the same | sign-off mutants check, signoff-2, 6c5cc9e |
| Faults of MAX_DISTANCE | planted wrong designs fail the bench | 3 of 3 caught | the same bench | sign-off faults check, signoff-2, 6c5cc9e |
| Equivalence, final netlist | proved | equiv and rtl checks pass against revision 1.1 | equiv and rtl pass, each ECO round proved | signoff-2, 6c5cc9e |
| Control outputs after reset | never unknown | known from all-X and three random starts, 1.1 RTL and netlist (`make reset-x-1.1`) | the same netlist | signoff-2, 6c5cc9e |
| Rebuilt 1.0 database | equal to release 1.0 | DEF, database and netlist equal (`make check-base`) | | signoff-2, 6c5cc9e |
| Sign-off | SIGNOFF PASS for both bins | SIGNOFF PASS (30 checks in `make signoff`, 31 with the release bars) | SIGNOFF PASS (29 checks, 30 with the release bars) | signoff-2, release-2 (6c5cc9e) |

## Status

Release 1.1 is the design and scripts of commit 6c5cc9e, built and signed off
in runs signoff-2 and release-2. The commits after it change documents,
records and the picture, and share two repeated make recipes (the ECOs' GDS
merge and SLVT check) without changing what they run. Both bins are signed off: `make signoff` from a clean
clone gave SIGNOFF PASS for `hjt_slice` (820 MHz) and `hjt_slice_850`
(850 MHz) of revision 1.1, every own check of that run passed, and the
sign-off command with the release bars then passed both on the same build.
The rebuilt 1.0 database equals that of release 1.0.

Release 1.0 is the design and scripts of commit dfe03ab (runs signoff-1 and
release-1). This checkout rebuilds its routed database with `make final` and
compares it with release 1.0 by `make check-base`. To build and sign off
release 1.0 again as it was released, check out commit c5722ac (the records of
release 1.0, whose design and scripts are those of dfe03ab) into a folder of
its own beside this one, make its `build` a link to an empty folder, and run
`make signoff` and then `make release` there.

Closed: the specification and interface of revision 1.1 (MAX_DISTANCE, the
MINOR field of ID, and the proof in the specification that the stored
distances follow from the keys alone), its RTL as a patch of the 1.0 RTL, the
bench, reference model and register unit bench, the functional ECO and the
timing ECO on its database, the hand-off views of both bins, and the
project's own checks of both bins, each with a selftest that plants bad
inputs. The 1.0 review's findings are closed: the 10 ps hold margin is the
specification's choice, and the flow's two rules that could not fire are
taken out.

Open: three mutants survive, as in 1.0, each argued in
`doc/verification.rst`; the draw of 1.1 is that of 1.0 and holds no mutant in
the new logic, which the three planted faults cover instead. No committed view
is compared with a rebuilt one. The known weaknesses are listed at the end of
`runs/signoff-2.rst`.

The RTL is frozen at commit 9780353. Revision 1.1 changes it only through
`eco/rev1.1/rtl.patch`, for the reason of specification revision 1.1. After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It patches
the revision 1.1 sources, lints the RTL of both revisions, runs the unit
testbenches, runs the sign-off command on the revision 1.1 sources (`lock`,
`design`, `bench`, `coverage`, `mutants`), runs the 1.0 flow through global
placement, proves that netlist equal to the 1.0 RTL, runs the sign-off
command's early checks, and runs the project's own floorplan, scan shift,
target, reset and flow-check selftests, in five lanes side by side. A miss
listed in `signoff/pending` is named but does not fail the run. A run from a
clean clone with an empty HOME passed all 19 steps in 414 s (commit
2c6f44c).

The RTL and benches of release 1.0 stay in `rtl/` and `tb/`, described by
`design.json`. Revision 1.1 is the patch `eco/rev1.1/rtl.patch` with its bench
changes in `eco/rev1.1/tb.patch`, which `make rev-1.1` applies to copies in
`build/rev1.1/`, described by `design-1.1.json`. The flow builds the 1.0
database, and the ECOs build revision 1.1 on it.

`make signoff` rebuilds both bins of release 1.1 from the sources: the 1.0
flow to GDS and its comparison with release 1.0, the functional ECO of
revision 1.1 on it, the timing ECO on a copy of that, the hand-off views of
both bins, the full sign-off of each configuration (`signoff/hjt_slice.toml`
and `signoff/hjt_slice_850.toml`, both of revision 1.1) and the project's own
checks of both bins. With `SIGNOFF_ARGS=--record` both sign-offs write their
figures to `runs/signoff.csv`. `make release` then runs both sign-offs with
the release bars. From a clean clone `make signoff` took 94 minutes (run
signoff-2), 36 of them in the 820 MHz sign-off, 30 in the 850 MHz one
and 15 in the two ECOs. Run one sign-off at a time, because each takes much
of the machine's memory. Only the sign-off command's SIGNOFF PASS signs the
block off.

| Command | What it does |
|---|---|
| `make test` | what CI runs |
| `make rev-1.1` | the revision 1.1 RTL and benches, patched into `build/rev1.1/` |
| `make bench` | the top-level testbench of revision 1.1 in Verilator |
| `make model` | the protocol models (outside CI, needs rumur) |
| `make place` | synthesis, floorplan and placement of 1.0 into `build/flow/` |
| `make final` | clock trees, repair, routing and GDS of 1.0 after placement |
| `make check-base` | the rebuilt 1.0 database against the digests of release 1.0 |
| `make synth-1.1` | synthesis of revision 1.1, the netlist that its sign-off compares with |
| `make eco-1.1` | the functional ECO of revision 1.1 on the routed 1.0 database, into `build/eco-1.1/` |
| `make eco` | the 850 MHz bin by timing ECO rounds on a copy of the 820 MHz bin, into `build/eco/` |
| `make eco-hold-selftest` | a shift-link hold failure planted in a copy of the 1.0 database, mended by the hold round |
| `make views` | the hand-off views of both bins into `build/views/820/` and `build/views/850/` |
| `make check-floorplan` | the floorplan and scan target check |
| `make place-global` | the flow through global placement, where CI stops |
| `make flow-checks-selftest` | plants faults in the flow's design checks and expects each to fail |
| `make signoff` | both bins from the sources, their full sign-offs and the own checks |
| `make release` | both sign-offs with the release bars, after `make signoff` |
| `make check-frozen-1.1`, `make check-frozen` | each bin against the outline, pins, macros, taps and power grid of the 1.0 database |
| `make scan-shift`, `make reset-x`, `make targets` and their `-1.1` forms | the project's own checks |

You need these tools:

- the installed `signoff` command, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools described in
  `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the
  ASAP7 platform;
- Verilator, OpenROAD, Python 3, ImageMagick for `make images` and, for
  `make model`, rumur.

`build/` holds every result and is never committed. Make it a link to a folder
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
