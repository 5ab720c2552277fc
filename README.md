# Lizardite-SDD

Lizardite-SDD is the soft-decision demapper and decoder for the (128,120)
extended-Hamming inner code of one 200G PAM4 receive lane, in ASAP7 at
1.35 GHz. Four identical decode engines, one hardened partition
(`sdd_engine`) placed four times, give every codeword three passes of a
burst-state recursion, a demapper and a Chase-type list decoder. The top
level (`sdd_top`) frames 768-bit sample beats into codewords, hands them to
the engines, restores order and delivers payload pairs to the outer RS
decoder. The design is described in `doc/specification.rst`, its ports and
registers in `doc/interface.rst`, and the review of the plan in
`doc/design_review.rst`.

![Routed sdd_top: four partitions (green) around the spine, staging and reorder SRAMs (red), standard-cell density (blue)](doc/images/sdd_top_routed.png)

The picture is the routed top level of run `top-route` (`make picture`); the
routed engine is in `doc/images/sdd_engine_routed.png`.

## Status

Both levels are routed, streamed to GDS and run through the sign-off
command in both modes (func and shift) at every corner. The engine's run
is complete. The top's run has every check but DRC, exceptions, levels and
goals: DRC needs about six hours on this machine for the top's GDS with its
four partitions, and the last three had not reported when the session's
runs ended. The design is **not signed off**: neither level's sign-off run
says SIGNOFF PASS. Every
miss stands in `signoff/pending` with its figure and cause, and the runs are
recorded in `runs/`.

The RTL is frozen at commit c407b89 (see the specification's section on RTL
freeze). Later RTL changes need a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Throughput | at least 1312 codewords per 1000 cycles | 1312.5 | `signoff-engine-1` (bench) | 029e577 |
| Latency at the admissible pattern | at most 100 cycles | 88 | `signoff-engine-1` (bench) | 029e577 |
| Engine setup and hold, routed, sign-off's extraction | no negative slack | setup +13.9 ps (SS), hold +8.2 ps (FF), both modes | `signoff-engine-1` | 029e577 |
| Top setup and hold, routed, own extraction | no negative slack | setup **-25.5 ps** (TNS -1384.5 ps), hold +3.9 ps | `top-route` | 029e577 |
| Flat timing, both levels together | no negative slack | func SS setup **-60.1 ps**, func FF hold **-19.5 ps**, shift hold **-23.2 ps** (FF) | `flat-timing` | 029e577 |
| Engine slew, capacitance, fanout | Liberty and SDC limits | **71 pins** of the scan-enable net over 0.32 ns | `signoff-engine-1` | 029e577 |
| IR drop | at most 1.5% | 0.62% (engine), **3.37%** (top, at the reorder SRAMs) | `signoff-engine-1`, `signoff-top-1b` | 029e577, 60c8dba |
| Engine DRC, LVS, routing | clean | 0 beyond a stock block's classes, LVS and router clean | `signoff-engine-1` | 029e577 |
| Top setup and hold, sign-off's extraction | no negative slack | setup **-31.4 ps** (SS, staging read path), hold **-3.3 ps** (shift, FF) | `signoff-top-1` | 60c8dba |
| Top port registers' clock arrival | within 37 ps of the mean | **54.5 ps** (SS), 40.7 ps (FF) | `signoff-top-1` | 60c8dba |
| Top LVS, routing | clean | clean | `signoff-top-1` | 60c8dba |
| Top DRC | nothing beyond a stock block's classes | **not completed** (37 of 548 windows) | `signoff-top-1` | 60c8dba |
| Engine cells (synthesis) | about 70,000, at most 140,000 | 85,594 at NUM_TEST_PATTERNS 8 | `signoff-engine-1` | 029e577 |
| Partition utilization | 61% | 63.6% | `engine-route` | 029e577 |
| Top-level channels | at most 12 um | 11.99 um | `top-route` | 029e577 |
| SLVT share | at most 35% | 17.7% (engine), 10.2% (top) | `engine-route`, `top-route` | 029e577 |
| Coverage, lines and branches | 90% | engine 99.4% and 98.3%, top 99.6% and 98.6% | `signoff-engine-1`, `coverage-top` | 029e577, c407b89 |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (engine), 26 of 30 (top) | `mutants-2`, `signoff-top-1b` | f92709c, 60c8dba |
| Mutants caught, control logic | 14 of 20 | 16 of 20 (engine), 18 of 20 (top) | `mutants-2` | f92709c |

Runs are recorded in `runs/README.rst`, with a short record for each run
that decided something; sign-off's own figures go to `runs/signoff.csv`
(`signoff run --record`).

## Building

The project needs the installed tools: the sign-off command `signoff`
(required; only its SIGNOFF PASS signs the design off), the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`, Verilator, KLayout
and Python 3.11. `make help` lists the targets. The main ones:

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, the engine's unit test, both levels through routing with the slack, target, scan-shift and early checks, equivalence of both routed netlists, flat timing, the testbench and the reset check in the four-state simulator, and sign-off's lock, design, bench, mutant and coverage checks at both levels |
| `make signoff` | both levels to GDS, the full sign-off run of each (`--record`), and the project's own scripts; every step runs, and the target fails if any did |
| `make final-engine`, `make final-top` | synthesis and layout through routing, the timing ECO and extraction |
| `make gds-engine`, `make gds-top` | the GDS of a level |
| `make abstract-engine` | the routed engine's LEF and its Liberty views for SS, FF and TT, one corner a session |
| `make vectors` | the test vectors from the reference model |
| `make picture` | the layout pictures |

Every stage saves its database under `build/` and runs again only when the
content of its inputs changes.

## Checks of the project's own

These cover what the sign-off command does not measure. The first five were
each seen to fail on a bad input, as `runs/checks_first.rst` records;
equivalence is the proof tool's own verdict.

| Check | Command | What it holds |
| --- | --- | --- |
| Targets | `make check-engine`, `make check-top` | utilization, keep-outs, pin sides and heights, macro columns and orientations, channel widths, routing layers, SLVT share, scan flops and chains (`scripts/check_targets.py`, tested by `tests/test_check_targets.py`) |
| Routed slack | `make slack-engine`, `make slack-top` | no negative setup or hold slack that `signoff/pending` does not list (`scripts/check_slack.py`, `tests/test_check_slack.py`) |
| Flat timing | `make flat-timing` | both levels' netlists and parasitics together at SS and FF in func and shift, and the clock arrival at each level's port registers and at the partitions' pins (`flow/common/flat_timing.tcl`, `scripts/check_flat_timing.py`, `tests/test_check_flat_timing.py`) |
| Scan shift | `make scan-shift-engine`, `make scan-shift-top` | a pattern through every chain of the routed netlists; a swapped or cut chain fails (`tests/scan/`) |
| Reset, four states | `make xcheck` | no control output unknown after reset (`tests/xcheck/`) |
| Equivalence | `make equivalence-engine`, `make equivalence-top` | the routed netlists against the RTL |
