# hjt_slice

`hjt_slice` is one Robin Hood hash join table slice of an analytics
accelerator. It takes build keys and probe keys from the filter stage as 64-bit
valid/ready streams, hashes each key by a GF(2^32) multiply with a programmed
seed, stores build entries in four single-port table banks of 256 buckets of
four entries (eight fakeram_256x128), and returns the matches of every probe,
two to a 128-bit word, through an output buffer of two fakeregfile_128x64.
Seed, control and counters sit behind AXI4-Lite. The block is taken from RTL to
GDS in ASAP7 at 820 MHz, and then to 850 MHz by timing ECO on the routed
database.

![Routed layout, run signoff-1 at commit 3afffc4](doc/images/hjt_slice_routed.png)

The picture is the routed design of run signoff-1 (`make signoff` from a clean
clone of commit 3afffc4), whose layout equals that of run grid-5 byte for
byte. The four banks stand along the north edge in the column order 0, 1, 3,
2, each as a mirrored pair of macros around its logic channel, and the output
buffer macros sit in the south-east under the match pins.

## Targets and results

Both revisions share one layout: round 0 of the ECO found every timing check
of the 850 MHz revision met on the routed 820 MHz database, so no cell was
touched. Figures are from the runs named in the last column, recorded in
`runs/`. Run signoff-1 is the `make signoff` of commit 3afffc4 with the
850 MHz power workload fixed at dfe03ab, and run release-1 the sign-off
command with `--release` on the same build (`runs/signoff-1.rst`).

| Target | Required | 820 MHz revision | 850 MHz revision | Run |
|---|---|---|---|---|
| Core clock | 820 MHz (1.2195 ns), then 850 MHz (1.176 ns) by ECO, at SS and FF | setup +189.3 ps at SS, hold +10.2 ps at FF | setup +165.4 ps at SS, hold +10.2 ps at FF | sign-off slack check, signoff-1, 3afffc4 |
| ECO changes | at most 5% of 67,016 cells, SLVT at most 32% | | 0 cells touched, rounds 1 and 2 not needed | eco-1 in signoff-1, 3afffc4 |
| Build throughput | 500 keys per 1,000 cycles to 85% full | 500 | 500 | sign-off bench, signoff-1, 3afffc4 |
| Probe throughput | 1,000 keys per 1,000 cycles | 1000 | 1000 | sign-off bench, signoff-1, 3afffc4 |
| Home-bucket probe latency | output-buffer write by edge 9 | first word on the port at edge 10, second at 11 | the same RTL | bench latency, 980ce7f |
| Displacement step | at most 3 cycles | 2 cycles | the same RTL | pipeline model, dcbcce7 |
| Utilization at the floorplan | 52% | 52.1% of the fixed core | the same outline | `make targets`, signoff-1, 3afffc4 |
| Aspect ratio and outline | 1.4:1, die at most 48,300 um2 | core 253.638 x 181.170 um, die 259.686 x 185.490 um, both 1.400, die 48,169 um2 | unchanged (frozen and own checks) | signoff-1, 3afffc4 |
| SLVT share | at most 32% of cells | 0.62% final, 1.02% placed | 0.62% | `make targets`, `make targets-eco`, signoff-1, 3afffc4 |
| Placed cells | about 50,000 | 55,901 and 5,228 taps, against a plan of about 56,000 (53,200 to 58,800, `make placed_cells`) | 67,016 final cells, none added | signoff-1, 3afffc4 |
| SRAM macros | 10 | 10 | 10, in place (`make check-frozen`) | signoff-1, 3afffc4 |
| Scan chains | at most 1,000 flip-flops each | 27 chains carry a pattern through the final netlist (`make scan-shift-final`) | the same (`make scan-shift-eco`) | signoff-1, 3afffc4 |
| Static IR drop | at most 2.5% per rail | 1.15% worst rail, 75.8 mW | 1.19% worst rail, 77.3 mW | sign-off ir check, signoff-1 (3afffc4; 850 MHz renewed at dfe03ab) |
| DRC and LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | sign-off drc and lvs checks, signoff-1, 3afffc4 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage check, signoff-1, 3afffc4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 95% (19 of 20) | the same | sign-off mutants check, signoff-1, 3afffc4 |
| Equivalence, final netlist | proved | equiv and rtl checks pass | equiv and rtl pass, each ECO round proved | signoff-1, 3afffc4 |
| Control outputs after reset | never unknown | known from all-X and three random starts, RTL and placed netlist (`make reset-x`) | the same netlist | signoff-1, 3afffc4 |
| Sign-off | SIGNOFF PASS for both revisions | SIGNOFF PASS (28 checks in `make signoff`, 29 with the release bars) | SIGNOFF PASS with the release bars (30 checks) | signoff-1 (3afffc4), release-1 (dfe03ab) |

## Status

Release 1.0 is the design and scripts of commit dfe03ab, built and signed
off in runs signoff-1 and release-1. The commit that records it changes only
documents and records. Both revisions are signed off: the sign-off command with the
release bars gave SIGNOFF PASS for `hjt_slice` (820 MHz) and `hjt_slice_850`
(850 MHz) on the build of `make signoff` from a clean clone, and every own
check of that run passed. The 850 MHz revision is the 820 MHz database
unchanged, because round 0 of the ECO found every timing check met at
1.176 ns.

One step is not as planned. In `make signoff` at commit 3afffc4 the 850 MHz
sign-off failed power, because its workload ran clk at the 820 MHz period,
and ir with it. Commit dfe03ab passes the workload the 850 MHz period. The
ECO does not read that setting, so the build was kept: the sign-off command
renewed the 850 MHz power and drop figures on it and then passed the whole
revision with the release bars. A new `make signoff` from a clean clone of
dfe03ab has not been run.

Closed: the specification, the interface, the protocol and cycle models, the
RTL, the testbenches, constraints for the func and shift modes, the flow to
GDS on the designed floorplan and power grid, the ECO rounds and their
sign-off configuration, the hand-off views of both revisions (`make views`,
`doc/integration.rst`), and the project's own checks (scan shift, reset from
an unknown state, utilization, SLVT share, placed cells and the frozen layout
of the ECO), each with a selftest that plants bad inputs.

Open: three mutants survive, each argued in `doc/verification.rst`. Neither
configuration lists a project fault for the sign-off command (its faults
check is not applicable), and no committed view is compared with a rebuilt
one. The known weaknesses of the flow's own checks and of the ECO rounds are
listed at the end of `runs/signoff-1.rst`.

The RTL is frozen at commit 9780353. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message.

## Using the repository

The test command is `make test`, which CI runs through `.ci/run`. It lints the
RTL, runs the unit testbenches, runs the sign-off command on the sources
(`lock`, `design`, `bench`, `coverage`, `mutants`), runs the flow through
global placement, proves that netlist equal to the RTL, runs the sign-off
command's early checks, and runs the project's own floorplan, scan shift,
target, reset and flow-check selftests, in five lanes side by side. A miss
listed in `signoff/pending` is named but does not fail the run. A run from a
clean clone with an empty HOME passed all 18 steps in 559 s (commit a2b4f1d).

`make signoff` rebuilds both revisions from the sources: the flow to GDS, the
ECO on a copy of the routed database, the hand-off views of both, the full
sign-off of each configuration (`signoff/hjt_slice.toml` and
`signoff/hjt_slice_850.toml`) and the project's own checks, among them the
frozen-layout check of the ECO (`make check-frozen`). With
`SIGNOFF_ARGS=--record` both sign-offs write their figures to
`runs/signoff.csv`. `make release` then runs both sign-offs with the release
bars. From a clean clone `make signoff` took 151 minutes (run signoff-1), 58 of
them in the 820 MHz sign-off, 53 in the 850 MHz one and 21 in the ECO. Run one
sign-off at a time, because each takes much of the machine's memory. Only the
sign-off command's SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | what CI runs |
| `make bench` | the top-level testbench in Verilator |
| `make model` | the protocol models (outside CI, needs rumur) |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make final` | clock trees, repair, routing and GDS after placement |
| `make check-floorplan` | the floorplan and scan target check |
| `make place-global` | the flow through global placement, where CI stops |
| `make eco` | the 850 MHz revision by ECO rounds on a copy of the routed database, into `build/eco/` |
| `make views` | the hand-off views of both revisions into `build/views/820/` and `build/views/850/` |
| `make flow-checks-selftest` | plants faults in the flow's design checks and expects each to fail |
| `make signoff` | both revisions from the sources, their full sign-offs and the own checks |
| `make release` | both sign-offs with the release bars, after `make signoff` |
| `make check-frozen` | the ECO layout against the 820 MHz outline, pins, macros, taps and power grid |
| `make scan-shift`, `make reset-x`, `make targets` | the project's own checks |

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
