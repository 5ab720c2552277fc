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

The picture is the routed top level of run `top-route-i` (`make picture`); the
routed engine, of run `engine-route-5`, is in `doc/images/sdd_engine_routed.png`,
and the stepping's top, of run `step-top-route-4`, in
`doc/images/sdd_top_stepping_routed.png`.

## Status

The design is delivered in two revisions from the same synthesized netlists:
the base, and the stepping, whose die is 20.52 um (5.5%) shorter, on
partitions of 519 rows instead of 557 (the specification's section on the
stepping; the chip team's notes are in `doc/integration.rst`).

Both revisions are routed, streamed to GDS and run through the sign-off
command in full, one level and revision at a time (`make signoff-engine`,
`make signoff-top`, with `REVISION=stepping` for the stepping), on the
layouts of commit c54cb32 with the sign-off configurations of bf5036e (and,
for the stepping's top, the pending rows of 640a62f). The
single `make signoff` that runs all four in a row from a clean checkout was
**not** run in this pass.

- Engine, base: **SIGNOFF PASS** (`signoff-engine-4`, 28 checks).
- Engine, stepping: **SIGNOFF PASS** (`signoff-engine-stepping-2`, 29 checks,
  frozen included: no port, pin or pin-order change against the base).
- Top, base: **SIGNOFF OPEN** (`signoff-top-8`): 28 checks passed and ir
  open on its pending row; drc, lvs, levels, slack, crossings and mutants
  passed. The run before it (`signoff-top-7`) had the same findings and read
  SIGNOFF FAIL, since the ir row was written while it ran.
- Top, stepping: **SIGNOFF OPEN** (`signoff-top-stepping-1`): 29 checks
  passed, frozen included, and ir open on its pending row; drc, lvs, levels,
  slack, crossings and mutants passed.

So the top is **not signed off** in either revision. Two items stay open in
`signoff/pending` as `tool:` rows, each with its evidence:

- ir at the top: the check adds each partition's own power (0.20 W) at a
  single node that it places on M1 at the partition's centre, where the top
  has no M1; that node reads 7.7% (VDD) and 8.1% (VSS) in the base and 8.2%
  and 8.6% in the stepping, while every other node of the top stays within
  0.95% and 0.91% and each partition's M6 pins
  are joined by 812 vias. `make partition-feed-top` stands in for the feed: a
  via at every crossing of a top strap with a partition's supply pin (812 per
  net and partition in the base, 754 in the stepping). No check of the
  project's own computes the drop through them.
- drc rule M4.S.2 at the reorder memories' pin walls: the kit's own
  fakeram_256x128 abstract puts 67 pins 24 nm from a supply bar on the same
  track. `make macro-walls-top` stands in and shows that the block's own M4
  adds nothing there. The sampled windows of both top runs missed both walls,
  so their drc passed.

Release 1.0 has not been made: it waits for one `make signoff` from a clean
checkout. Every miss stands in `signoff/pending` or
below with its figure and cause, and the runs are recorded in `runs/` (this
pass in `runs/signoff_fourth.rst`).

The RTL is frozen at commit 788ead5 (see the specification's section on RTL
freeze, which also gives the reset synchronizer's sign-off findings and their
fix). Later RTL changes need a reason from a report, a review or a failing
test.

| Target | Specification | Base | Stepping | Runs | Commit |
| --- | --- | --- | --- | --- | --- |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks) | `signoff-engine-4`, `signoff-engine-stepping-2` | bf5036e |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 passed, ir open (`tool:` row) | **SIGNOFF OPEN**: 29 passed, ir open (`tool:` row) | `signoff-top-8`, `signoff-top-stepping-1` | e5d291a |
| Throughput | at least 1312 codewords per 1000 cycles | 1312.5 | same netlist | `signoff-top-7` (bench) | bf5036e |
| Latency at the admissible pattern | at most 100 cycles | 88 | same netlist | `signoff-top-7` (bench) | bf5036e |
| One pass, extrinsic read to extrinsic write | at most 26 cycles | 25 (D = 25: `a_d_second` in `rtl/engine/sdd_engine.sv` asserts that each extrinsic write of a second or third pass comes 25 edges after that pass's extrinsic read, in every bench run) | same netlist | `signoff-engine-4` (bench) | bf5036e |
| Engine setup and hold, sign-off's extraction | no negative slack | setup +20.7 ps (SS), hold +8.4 ps (FF), both modes | setup +11.1 ps, hold +8.2 ps | `signoff-engine-4`, `signoff-engine-stepping-2` | bf5036e |
| Top setup and hold, sign-off's extraction | no negative slack | setup +28.1 ps (SS), hold +10.1 ps (FF), both modes | setup +31.2 ps (SS), hold +9.1 ps (FF), both modes | `signoff-top-7`, `signoff-top-stepping-1` | bf5036e |
| Flow against sign-off, 20 worst endpoints | within 5 ps | top within 0.6 ps in every mode and corner; engine within 1.2 ps except one output port at TT (**26.3 ps**, flow pessimistic) | top within 1.9 ps; engine within 0.1 ps except one output port (**18.7 to 34.3 ps**, flow pessimistic) | `signoff-top-7`, `signoff-engine-4`, `signoff-top-stepping-1`, `signoff-engine-stepping-2` (`scripts/compare_timing.py`) | bf5036e |
| Flat timing, both levels together | no negative slack | func SS setup +1.8 ps, FF hold +8.3 ps; shift hold +21.6 ps (SS), +8.3 ps (FF) | func SS setup +25.3 ps, FF hold +8.2 ps | `flat-timing-4`, `step-flat-timing-1` | c54cb32 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | `signoff-engine-4`, `signoff-top-7`, `signoff-engine-stepping-2`, `signoff-top-stepping-1` | bf5036e |
| Clock-domain crossings | every crossing with its scheme | met at both levels | met at both levels | `signoff-engine-4`, `signoff-top-7` | bf5036e |
| Port registers' clock arrival | within 37 ps of the mean | engine 12.7 ps; top 17.7 ps (clk) | engine 10.5 ps; top 17.2 ps (clk) | `signoff-engine-4`, `signoff-top-7` | bf5036e |
| IR drop | at most 1.5% | engine 0.63%; top **7.7% (VDD), 8.1% (VSS)** at the partitions' single nodes, 0.95% and 0.90% elsewhere (`tool:` row) | engine 0.58%; top **8.2% (VDD), 8.6% (VSS)** at the partitions' single nodes, 0.94% and 0.91% elsewhere (`tool:` row) | `signoff-engine-4`, `signoff-top-7` | bf5036e |
| DRC, LVS, routing | clean | clean at both levels (the top's 563 sampled windows missed the reorder walls' M4.S.2 pairs, `tool:` row) | engine clean; top clean (533 windows, walls missed) | `signoff-engine-4`, `signoff-top-7` | bf5036e |
| Engine cells (synthesis) | about 70,000, at most 140,000 | 85,594 at NUM_TEST_PATTERNS 8 | same netlist | `signoff-engine-4` | bf5036e |
| Partition utilization | 61% base, 66% stepping (the project's check: within 1 point) | 61.8% | 65.6% | `engine-route-5`, `step-engine-route-3` (`make check-engine`) | c54cb32 |
| Die area at RTL freeze | at most 49,200 um2 (engine), 279,200 um2 (top) | 48,358 um2; 275,478 um2 | 45,106 um2; 260,421 um2 | `signoff-engine-4`, `signoff-top-7`, `signoff-engine-stepping-2` | bf5036e |
| Pins of the stepping | west, south and east kept, north order kept | -- | every pin kept at both levels | `make pins-compare` | c54cb32 |
| Top-level channels | at most 12 um | 11.99 um | 11.99 um | `top-route-i`, `step-top-route-4` (`make check-top`) | c54cb32 |
| SLVT share | at most 35% | engine 18.5%, top 10.7% | engine 15.8%, top 8.9% | `engine-route-5`, `top-route-i`, `step-engine-route-3`, `step-top-route-4` (`make check-engine`, `make check-top`) | c54cb32 |
| Coverage, lines and branches | 90% | engine 99.4% and 98.3%; top 99.6% and 99.0% | same RTL | `signoff-engine-4`, `signoff-top-7` | bf5036e |
| Mutants caught, all modules | 26 of 30 | engine 29 of 30; top 26 of 30 | engine 29 of 30 | `signoff-engine-4`, `signoff-top-7`, `signoff-engine-stepping-2` | bf5036e |
| Mutants caught, control logic | 14 of 20 | engine 16 of 20; top 18 of 20 | engine 16 of 20 | `signoff-engine-4`, `signoff-top-7`, `signoff-engine-stepping-2` | bf5036e |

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
| `make signoff` | both levels of both revisions to GDS, the full sign-off run of each (`--record`, the engine's before the top's), the project's own scripts and the pin comparison; every step runs, and the target fails if any did |
| `make REVISION=stepping TARGET` | any layout target for the stepping, built in `build/stepping/` from the base's synthesized netlists |
| `make handoff` | both revisions' views for the chip team (GDS, netlists, SDCs, LEF, Liberty at SS, TT and FF, SPEF, pin comparison) in `build/handoff/` |
| `make pins-compare` | the stepping's pins against the base's at both levels (`scripts/compare_pins.py`) |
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
equivalence is the proof tool's own verdict. The pin comparison fails on a
copy of the stepping's DEF with one pin moved by 48 nm (and its tests on
moved, renamed and unreadable pins), and the timing comparison failed on the
engine's own output ports at TT (`runs/signoff_third.rst`).

| Check | Command | What it holds |
| --- | --- | --- |
| Targets | `make check-engine`, `make check-top` | utilization, keep-outs, pin sides and heights, macro columns and orientations, channel widths, routing layers, SLVT share, scan flops and chains (`scripts/check_targets.py`, tested by `tests/test_check_targets.py`) |
| Routed slack | `make slack-engine`, `make slack-top` | no negative setup or hold slack that `signoff/pending` does not list (`scripts/check_slack.py`, `tests/test_check_slack.py`) |
| Flat timing | `make flat-timing` | both levels' netlists and parasitics together at SS and FF in func and shift, and the clock arrival at each level's port registers and at the partitions' pins (`flow/common/flat_timing.tcl`, `scripts/check_flat_timing.py`, `tests/test_check_flat_timing.py`) |
| Scan shift | `make scan-shift-engine`, `make scan-shift-top` | a pattern through every chain of the routed netlists; a swapped or cut chain fails (`tests/scan/`) |
| Reset, four states | `make xcheck` | no control output unknown after reset (`tests/xcheck/`) |
| Equivalence | `make equivalence-engine`, `make equivalence-top` | the routed netlists against the RTL |
| Stepping targets and pins | `make check-stepping`, `make pins-compare` | the stepping's utilization (66 +- 1) and other targets; west, south and east pins kept in name, layer and shape, north pins in order (`scripts/compare_pins.py`, `tests/test_compare_pins.py`; a moved pin fails) |
| Reorder memories' walls | `make macro-walls-top` | the block's own M4 at the kit's fakeram_256x128 pin walls: nothing over the macro away from its pins and bars, nothing beside a bar's end (`scripts/check_macro_walls.py`, `tests/test_check_macro_walls.py`); stands in for sign-off's drc at the 134 pin and bar pairs of the kit's own abstract (`signoff/pending`) |
| Partitions' supply feed | `make partition-feed-top` | a via wherever a top-level M7 strap crosses a partition's M6 supply pin (`scripts/check_partition_feed.py`, `tests/test_check_partition_feed.py`); stands in for the feed where sign-off's ir check takes each partition as one node (`signoff/pending`) |
| Flow against sign-off | `scripts/compare_timing.py` | the flow's final endpoint reports against sign-off's timing of a mode and corner, 20 worst endpoints within 5 ps (`tests/test_compare_timing.py`) |
