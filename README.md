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

The picture is the routed top level of run `top-route-j` (`make picture`); the
routed engine, of run `engine-route-5`, is in `doc/images/sdd_engine_routed.png`,
and the stepping's top, of run `step-top-route-5`, in
`doc/images/sdd_top_stepping_routed.png`.

## Status

The design is delivered in two revisions from the same synthesized netlists:
the base, and the stepping, whose die is 20.52 um (5.5%) shorter, on
partitions of 519 rows instead of 557 (the specification's section on the
stepping; the chip team's notes are in `doc/integration.rst`).

**Release 1.1 is in preparation and not yet cut.** It makes the five
counters saturate at 0xFFFF_FFFF, sets the ID's revision byte to 2, keeps
the configuration copy's toggle synchronizer out of the main reset, so that
a write whose register change falls in the reset's last cycle reaches the
engines (release 1.0 lost it), and keeps STATUS's synchronizer out of the
register reset, so that a STATUS read captured in the first cycle after a
register reset shows the main domain's state (release 1.0 showed it in
reset). These are a functional ECO on both revisions' release 1.0 tops. The
engines get an ECO of their own on their release 1.0 layouts: a buffer
between the `scan_en` port and the scan flop that it met directly, and
buffers in front of that flop's scan enable, so that it meets hold in scan
shift (the specification's section on release 1.1,
the run records `runs/release_1_1_eco.rst`, `runs/release_1_1_reload.rst`,
`runs/release_1_1_status.rst`, `runs/release_1_1_goals.rst` and
`runs/release_1_1_scan_enable.rst`, and `eco/`;
the picture
`doc/images/sdd_top_eco_routed.png` shows the 1,181 cells that the ECO adds
to the base's top, of run `eco-base-14`). The scan-shift constraints time
`scan_en` within the shift budget at both levels, and the hand-off
constraints are written from the routed layouts so that a standard timer
reads them. A release is the commit whose clean `make signoff` gives the
verdicts, and that run has not been made for 1.1. On the working build of
this commit:

- Both ECO'd tops route with no violation and meet timing on the flow's
  extraction: base +13.4 ps setup (a released path; the counters +26.6 ps)
  and +10.2 ps hold (`eco-base-14`), stepping +17.3 and +9.7 ps
  (`eco-step-14`), timed with the ECO'd engines. No released cell moved or changed size, both ECO'd
  netlists pass the screen (167 of 167 registers) and are proved equivalent
  to the patched RTL. The ECO's repairs change only the new gates and the
  nets of the paths into them; the ECO adds 1,181 cells and routes 2,408
  nets again in the base (`signoff-top-eco-7`; 1,154 and 2,377 with the
  released engine's views, `runs/release_1_1_goals.rst`), 984 and 2,182 in
  the stepping (`signoff-top-stepping-eco-6`). The counters' sum is a carry select on
  the step's low bits (`runs/release_1_1_status.rst`).
- The main testbench's STATUS read held through a minimum register reset
  and captured at R0+2 passes on the patched RTL (`+test=reg_reset`, twelve
  reads, and one inside a long main reset in `+test=main_reset`) and returns
  1 on the RTL without the mend (`make eco-status-demo`). The single write
  at the end of a main reset passes on the patched RTL and fails, in the one
  step after the reset's last edge, on the RTL without its mend (`make
  eco-reload-demo`). The counter-limit testbench passes on the patched RTL
  and netlists, and the four-state reset check on the patched RTL.
- `scan_en` in shift meets hold at every endpoint of both levels as
  delivered: in the ECO'd engines by +25.4 ps (base) and +21.8 ps
  (stepping) at FF (`scan-enable-engine-eco-1`); at the ECO'd tops, with
  the partitions as timing models, by +41.8 and +13.1 ps
  (`scan-enable-eco-4`); and flat, with both levels' netlists and
  parasitics, by +42.1 and +11.2 ps at the tops' endpoints and +365.6 and
  +444.8 ps at the partitions' (`scan-enable-flat-1`). The engines' ECO adds
  4 cells to the base's engine and 6 to the stepping's and moves none
  (`runs/release_1_1_scan_enable.rst`).
- The own scripts pass on both ECO'd layouts: flat timing, scan shift,
  targets, slack, partitions' feed, walls, the counter limits on the routed
  netlists and the patched reset check.
- Sign-off, on the working build: **both ECO'd engines are SIGNOFF PASS**
  (`signoff-engine-eco-2` and `signoff-engine-stepping-eco-2`, 29 checks
  each, frozen against the released layouts included). The ECO meets its
  own goals (the specification's section on release 1.1, ECO targets): 4
  cells added against at most 24 and 5 nets routed again against 45 in the
  base, 6 against 6 and 8 against 9 in the stepping, and none moved,
  resized or removed. Electrical and slack pass, with hold in shift +21.7
  and +24.9 ps at SS and +8.4 and +8.2 ps at FF, setup +20.7 and +11.1 ps.
  Both ECO'd tops are **SIGNOFF OPEN**, 29 passed, with only ir open on
  its `tool:` row; levels (which reads the engines' verdicts), drc, lvs,
  frozen (7 of 7), slack and mutants (27 of 30 and 18 of 20) passed. The
  base (`signoff-top-eco-7`, a whole run): ir 5.34% and 5.55% at the
  partitions' single nodes, drc on 563 windows, goals 8 of 8 (1,181 cells
  added against 1,800, 2,408 nets routed again against 4,500, 723 removed
  against 800), setup +13.6 ps, hold +10.2 ps. The stepping
  (`signoff-top-stepping-eco-6`, a whole run): ir 5.67% and 5.92%, drc on
  533 windows, goals 8 of 8 (984 cells added against 2,350, 2,182 nets
  routed again against 6,100, 669 removed against 800), setup +17.6 ps,
  hold +9.7 ps. The own partition-drop
  check, with each ECO'd engine's own power, reads 0.82% and 0.79% (VSS)
  on the ECO'd tops.

**Release 1.0 is commit fe8b707.** One `make signoff` from a clean checkout
of that commit rebuilt both revisions at both levels from the RTL to GDS,
ran the sign-off command on each (the engine before the top, on the same
files) and ran the project's own scripts. It took 3 hours 30 minutes on this machine (15 cores, at most 20.9 GB in one process). Its runs and
verdicts (run record `runs/release_1_0.rst`):

- Engine, base: **SIGNOFF PASS** (`signoff-engine-5`, 28 checks).
- Engine, stepping: **SIGNOFF PASS** (`signoff-engine-stepping-3`, 29
  checks, frozen included: no port, pin or pin-order change against the
  base).
- Top, base: **SIGNOFF OPEN** (`signoff-top-9`): 28 checks passed and ir
  open on its `tool:` row; drc, lvs, levels, slack, crossings and mutants
  passed.
- Top, stepping: **SIGNOFF OPEN** (`signoff-top-stepping-2`): 29 checks passed,
  frozen included, and ir open on its `tool:` row; drc, lvs, levels, slack,
  crossings and mutants passed.
- Own scripts: every step passed in both revisions: the reorder walls, the
  partitions' feed and drop, flat timing, scan shift through every chain,
  the targets, routed slack, the four-state reset check and the pin
  comparison (PINS KEPT), as `runs/excerpts/release-1.0-make-signoff.txt`
  shows.

So the engines are signed off in both revisions, and the top is **not
signed off** in either: sign-off's ir check stays open. Two `tool:` rows
stand in `signoff/pending`, each with its evidence and the project's own
check that stands in for it:

- ir at the top: the check adds each partition's own power (0.20 W) at a
  single node that it places on M1 at the partition's centre, where the top
  has no M1. That node reads 5.3% (VDD) and 5.6% (VSS) in the base and
  5.7% and 5.9% in the stepping, while every other node of the top stays within
  0.73% and 0.81% (base) and 0.77% and 0.80% (stepping). `make partition-feed-top` finds a via at every
  crossing of a top strap with a partition's supply pin (1,624 per net and
  partition in the base, 1,508 in the stepping), and `make
  partition-drop-top` computes the top's drop from the feed points to the
  partitions' pins: 0.82% (VSS) and 0.28% (VDD) in the base, 0.79% and 0.28%
  in the stepping, within the top's 1.5%.
- drc rule M4.S.2 at the reorder memories' pin walls: the kit's own
  fakeram_256x128 abstract puts 67 pins 24 nm from a supply bar on the same
  track. `make macro-walls-top` stands in and shows that the block's own M4
  adds nothing there. The sampled windows of the release's top runs missed
  both walls, so their drc passed, and sign-off notes that nothing fails
  under the row. The row is kept, since the pairs stand in the macro and a
  later draw of windows would find them.

Other misses, each with its figure: the flow reads the engines' `scan_out`
ports 26.3 ps (base, TT) and 18.7 to 34.3 ps (stepping) more pessimistically
than sign-off, against an aim of 5 ps, because the router's timer takes the
early clock arrival of an output delay's reference register and sign-off's
the late one (`tools/README.rst`); CI, which builds both levels and the
base's ECOs from the RTL, the engine's ECO among them, took 94 minutes
(5,647 s) on the clean checkout of ea4d40b (every step passed), against an
aim of 30. Flat timing's +1.8 ps inside a partition was
the flat session's own pessimism, which is fixed: it now reads +13.2 ps on
the released base (`runs/flat_timing_partition.rst`).

The RTL is frozen at commit 788ead5 (see the specification's section on RTL
freeze, which also gives the reset synchronizer's sign-off findings and their
fix). Later RTL changes need a reason from a report, a review or a failing
test, and are made as ECOs: release 1.1's is a patch in `eco/` on a copy of
the frozen RTL.

| Target | Specification | Base | Stepping | Runs | Commit |
| --- | --- | --- | --- | --- | --- |
| Engine sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks) | `signoff-engine-5`, `signoff-engine-stepping-3` | fe8b707 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 passed, ir open (`tool:` row) | **SIGNOFF OPEN**: 29 passed, ir open (`tool:` row) | `signoff-top-9`, `signoff-top-stepping-2` | fe8b707 |
| Engine sign-off, release 1.1 working build (the scan enable's ECO; shift constraints time `scan_en`) | SIGNOFF PASS, and the ECO's own goals | **SIGNOFF PASS** (29 checks, frozen and goals included: 4 cells added of at most 24, 5 nets routed again of at most 45, none moved, resized or removed); setup +20.7 ps, hold +8.4 ps, both modes | **SIGNOFF PASS** (29 checks; 6 cells added of at most 6, 8 nets of at most 9, none moved, resized or removed); setup +11.1 ps, hold +8.2 ps | `signoff-engine-eco-2`, `signoff-engine-stepping-eco-2` | 23e83a2, working build |
| ECO'd top sign-off, release 1.1 working build (with the ECO'd engines) | SIGNOFF PASS | **SIGNOFF OPEN**: 29 passed, levels and drc passed, ir open (`tool:` row); goals 8 of 8 (1,181 cells added, 2,408 nets routed again); setup +13.6 ps, hold +10.2 ps | **SIGNOFF OPEN**: 29 passed, levels and drc passed, ir open (`tool:` row); goals 8 of 8 (984 cells added, 2,182 nets routed again); setup +17.6 ps, hold +9.7 ps | `signoff-top-eco-7`, `signoff-top-stepping-eco-6` | 23e83a2 (base), 03bd0f9 (stepping), working build |
| `scan_en` in shift, hold, release 1.1 working build | no negative slack within the shift budget (0 to 2 ns) | engine +25.4 ps (FF); top +41.8 ps (FF), partitions as models; flat +42.1 ps at the top's endpoints and +365.6 ps at the partitions' (FF); sign-off's hold in shift over every endpoint +10.2 ps (top) and +8.4 ps (engine) | engine +21.8 ps; top +13.1 ps, at `u_distributor.g_stage[3].word_q[5]` behind the top ECO's two buffers; flat +11.2 and +444.8 ps; sign-off +9.7 ps (top) and +8.2 ps (engine) | `scan-enable-engine-eco-1`, `scan-enable-eco-4`, `scan-enable-flat-1`, `signoff-top-eco-7`, `signoff-top-stepping-eco-6`, `signoff-engine-eco-2`, `signoff-engine-stepping-eco-2` | 28433f1 (layouts), working build |
| Throughput | at least 1312 codewords per 1000 cycles | 1312.5 | same netlist | `signoff-top-9` (bench) | fe8b707 |
| Latency at the admissible pattern | at most 100 cycles | 88 | same netlist | `signoff-top-9` (bench) | fe8b707 |
| One pass, extrinsic read to extrinsic write | at most 26 cycles | 25 (D = 25: `a_d_second` in `rtl/engine/sdd_engine.sv` asserts that each extrinsic write of a second or third pass comes 25 edges after that pass's extrinsic read, in every bench run) | same netlist | `signoff-engine-5` (bench) | fe8b707 |
| Engine setup and hold, sign-off's extraction | no negative slack | setup +20.7 ps (SS), hold +8.4 ps (FF), both modes | setup +11.1 ps, hold +8.2 ps | `signoff-engine-5`, `signoff-engine-stepping-3` | fe8b707 |
| Top setup and hold, sign-off's extraction | no negative slack | setup +13.3 ps (SS), hold +10.2 ps (FF), both modes | setup +21.1 ps (SS), hold +9.7 ps (FF), both modes | `signoff-top-9`, `signoff-top-stepping-2` | fe8b707 |
| Flow against sign-off, 20 worst endpoints | within 5 ps | top within 0.9 ps in every mode and corner; engine within 1.2 ps except one output port at TT (**26.3 ps**, flow pessimistic, timers' reading of the port's reference register) | top within 1.3 ps; engine within 0.1 ps except one output port (**18.7 to 34.3 ps**, flow pessimistic, same cause) | `signoff-top-9`, `signoff-engine-5`, `signoff-top-stepping-2`, `signoff-engine-stepping-3` (`scripts/compare_timing.py`) | fe8b707 |
| Flat timing, both levels together | no negative slack | func SS setup +1.8 ps, FF hold +8.3 ps; shift hold +21.6 ps (SS), +8.3 ps (FF) | func SS setup +20.9 ps, FF hold +8.2 ps | `flat-timing-5`, `step-flat-timing-2` | fe8b707 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | met at both levels | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |
| Clock-domain crossings | every crossing with its scheme | met at both levels | met at both levels | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |
| Port registers' clock arrival | within 37 ps of the mean | engine 12.7 ps; top 16.0 ps (clk) | engine 10.5 ps; top 15.3 ps (clk) | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |
| IR drop | at most 1.5% | engine 0.63%; top **5.3% (VDD), 5.6% (VSS)** at the partitions' single nodes, 0.73% and 0.81% elsewhere (`tool:` row); the top's own check to the partitions' pins 0.28% and 0.82% | engine 0.58%; top **5.7% (VDD), 5.9% (VSS)** at the partitions' single nodes, 0.77% and 0.80% elsewhere (`tool:` row); own check 0.28% and 0.79% | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2`, `make partition-drop-top` | fe8b707 |
| DRC, LVS, routing | clean | clean at both levels (the top's 563 sampled windows missed the reorder walls' M4.S.2 pairs, `tool:` row) | clean at both levels (533 windows, walls missed) | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |
| Engine cells (synthesis) | about 70,000, at most 140,000 | 85,594 at NUM_TEST_PATTERNS 8 | same netlist | `signoff-engine-5` | fe8b707 |
| Partition utilization | 61% base, 66% stepping (the project's check: within 1 point) | 61.8% | 65.6% | `signoff-engine-5`, `signoff-engine-stepping-3` (`make check-engine`) | fe8b707 |
| Die area at RTL freeze | at most 49,200 um2 (engine), 279,200 um2 (top) | 48,358 um2; 275,478 um2 | 45,106 um2; 260,416 um2 | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |
| Pins of the stepping | west, south and east kept, north order kept | -- | every pin kept at both levels | `make pins-compare` (release run) | fe8b707 |
| Top-level channels | at most 12 um | 11.99 um | 11.99 um | `make check-top` (release run) | fe8b707 |
| SLVT share | at most 35% | engine 18.5%, top 8.2% | engine 15.8%, top 8.5% | `make check-engine`, `make check-top` (release run) | fe8b707 |
| Coverage, lines and branches | 90% | engine 99.4% and 98.3%; top 99.6% and 99.0% | same RTL | `signoff-engine-5`, `signoff-top-9` | fe8b707 |
| Mutants caught, all modules | 26 of 30 | engine 29 of 30; top 26 of 30 | engine 29 of 30; top 26 of 30 | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |
| Mutants caught, control logic | 14 of 20 | engine 16 of 20; top 18 of 20 | engine 16 of 20; top 18 of 20 | `signoff-engine-5`, `signoff-top-9`, `signoff-engine-stepping-3`, `signoff-top-stepping-2` | fe8b707 |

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
| `make ci` | the test command: model and script tests, the engine's unit test, both levels through routing with the slack, target, scan-shift and early checks, equivalence of both routed netlists, flat timing, the testbench and the reset check in the four-state simulator, and sign-off's lock, design, bench, mutant and coverage checks at both levels; then the base engine's release 1.1 ECO with its slack check, equivalence and scan shift, and the base top's release 1.1 ECO through routing with its slack check, screen and equivalence, the counter-limit testbench and its demonstrations, the reset-end write and STATUS demonstrations, the reset check and sign-off's lock, design and bench checks on the patched RTL |
| `make signoff` | release 1.1: both revisions side by side to GDS with the ECOs laid in (the engine's scan enable, the top's functional change), each ECO'd engine's full sign-off run and then its ECO'd top's (`--record`, one sign-off run at a time), the project's own scripts on the ECO'd layouts and the pin comparison; every step runs, and the target fails if any did. `make signoff-top` still signs off a released top |
| `make REVISION=stepping TARGET` | any layout target for the stepping, built in `build/stepping/` from the base's synthesized netlists |
| `make handoff` | both revisions' release 1.1 views for the chip team (GDS, netlists, SDCs for each mode and corner written from the routed layouts and checked by OpenSTA alone, LEF, Liberty at SS, TT and FF, SPEF, pin comparison) in `build/handoff/`; the top's from the ECO'd layout |
| `make pins-compare` | the stepping's pins against the base's at both levels (`scripts/compare_pins.py`) |
| `make eco-gds-top` | release 1.1: the ECO (counters, configuration reload, STATUS's synchronizer) laid into the revision's release 1.0 top, through routing, repair, the scan-enable hold step in shift, extraction and GDS (`eco/eco.mk`, in `build/.../sdd_top/eco/`), timed and merged with the ECO'd engine |
| `make eco-gds-engine` | release 1.1: the scan enable's ECO on the revision's release 1.0 engine: a buffer at the port in front of the loads that are not buffers, hold buffers in shift, extraction, views (`make eco-abstract-engine`) and GDS (`flow/engine/engine.mk`, in `build/.../sdd_engine/eco/`) |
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
| Routed slack | `make slack-engine`, `make slack-top`, `make eco-slack-engine`, `make eco-slack-top` | no negative setup or hold slack that `signoff/pending` does not list (`scripts/check_slack.py`, `tests/test_check_slack.py`) |
| Flat timing | `make flat-timing` | both levels' netlists and parasitics together at SS and FF in func and shift, and the clock arrival at each level's port registers and at the partitions' pins (`flow/common/flat_timing.tcl`, `scripts/check_flat_timing.py`, `tests/test_check_flat_timing.py`) |
| Scan shift | `make scan-shift-engine`, `make scan-shift-top` | a pattern through every chain of the routed netlists; a swapped or cut chain fails (`tests/scan/`) |
| Reset, four states | `make xcheck` | no control output unknown after reset (`tests/xcheck/`) |
| Equivalence | `make equivalence-engine`, `make equivalence-top`, `make eco-equivalence-engine` | the routed netlists against the RTL (the ECO'd engine's too) |
| Stepping targets and pins | `make check-stepping`, `make pins-compare` | the stepping's utilization (66 +- 1) and other targets; west, south and east pins kept in name, layer and shape, north pins in order (`scripts/compare_pins.py`, `tests/test_compare_pins.py`; a moved pin fails) |
| Reorder memories' walls | `make macro-walls-top` | the block's own M4 at the kit's fakeram_256x128 pin walls: nothing over the macro away from its pins and bars, nothing beside a bar's end (`scripts/check_macro_walls.py`, `tests/test_check_macro_walls.py`); stands in for sign-off's drc at the 134 pin and bar pairs of the kit's own abstract (`signoff/pending`) |
| Partitions' supply feed | `make partition-feed-top` | a via wherever a top-level M7 strap crosses a partition's M6 supply pin (`scripts/check_partition_feed.py`, `tests/test_check_partition_feed.py`); stands in for the feed where sign-off's ir check takes each partition as one node (`signoff/pending`) |
| Partitions' drop | `make partition-drop-top` | the static drop of the top's M7 straps and V6 vias from sign-off's feed points to the partitions' M6 pins, each partition drawing its own run's power along its pins, within the top's 1.5% (`scripts/partition_drop.py`, `tests/test_partition_drop.py`; it failed at 1.73% on VSS on the layout of `top-route-i`); with the feed check, it stands in for sign-off's ir check at the partitions |
| ECO screen | `make eco-verify-top` | the ECO'd netlist's changed registers against the patched netlist on 40,960 random states, ahead of the equivalence proof (`scripts/eco_cones.py --verify`; fails on the release 1.0 netlist, and found two false matches in `eco-step-5b`) |
| ECO equivalence | `make eco-equivalence-top` | the ECO'd routed netlist against the patched RTL |
| Counter limits | `make eco-limits`, `make eco-limits-demos` | each counter reaching, holding and passing 0xFFFF_FFFF, a main reset clearing it, and ID revision 2, in the patched RTL, the patched netlist and the ECO'd netlist (`tb/sdd_limit_tb.sv` in `eco/counters_saturate.patch`); the demonstrations pass only when the bench fails on release 1.0's RTL, on the old expectation and on a copy without the saturation |
| Reset-end write | `make eco-reload-demo` | the main testbench's single write at the end of a main reset fails on the RTL of the patches before the reload's mend, in the E0+2 step alone (and the demonstration's check rejects a passing run) |
| STATUS after a register reset | `make eco-status-demo` | the main testbench's STATUS reads held through a minimum register reset return 1 at R0+2 on the RTL of the patches before STATUS's mend, in all six reads and nothing else (`make eco-status-demo STATUS_DEMO_WITHOUT=none`, on the patched RTL, is rejected) |
| Hand-off constraints | `make handoff-views` | each written SDC is plain SDC that OpenSTA reads alone on the routed netlist, with a delay on every port (`scripts/check_handoff_sdc.py`, `tests/test_check_handoff_sdc.py`; fails on the files in `constraints/`) |
| Flow against sign-off | `scripts/compare_timing.py` | the flow's final endpoint reports against sign-off's timing of a mode and corner, 20 worst endpoints within 5 ps (`tests/test_compare_timing.py`) |
