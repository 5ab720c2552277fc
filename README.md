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

![Placement of sdd_top: four partitions (green) around the spine, staging and reorder SRAMs (red), standard-cell density (blue)](doc/images/sdd_top_placed.png)

The picture is the placed top level of run `top-place` (`make picture`); the
engine's own placement is in `doc/images/sdd_engine_placed.png`.

## Status

This is the trial netlist: full-size RTL of every unit with all 38 SRAMs,
the testbench, constraints by level and mode, and both levels placed on
their floorplans. Clock trees, routing, GDS and a full sign-off run have
not been done, so the design is **not signed off**. Open items stand in
`signoff/pending`.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Throughput | at least 1312 codewords per 1000 cycles | 1312.5 | `bench` (workload run) | 5c4e373 |
| Latency at the admissible pattern | at most 100 cycles | 88 | `bench` (latency runs) | 5c4e373 |
| Engine setup slack at placement, SS, 740 ps | no worse than -37 ps | -10.1 ps (TNS -25.3 ps) | `engine-place` | 5c4e373 |
| Top setup slack at placement, SS, 740 ps | no worse than -37 ps | -3.5 ps (TNS -12.7 ps) | `top-place` | 5c4e373 |
| Engine cells (synthesis) | about 70,000, at most 140,000 | 85,602 at NUM_TEST_PATTERNS 8 | `engine-synth` | 5c4e373 |
| Top-level own cells (synthesis) | about 30,000, at most 60,000 | 39,077 | `top-place` | 5c4e373 |
| Partition utilization | 61% | 60.0% | `engine-place` | 5c4e373 |
| Top-level channels | at most 12 um | 11.97 um | `top-place` | 5c4e373 |
| SLVT share | at most 35% | 6.5% (engine); 15% (top, first placement on a working tree) | `engine-place`, `top-place` | 5c4e373 |
| Mutants caught, all modules | 26 of 30 | 21 of 30 (top), 23 of 30 (engine) | `bench` | 63d323f |
| Mutants caught, control logic | 14 of 20 | met at both levels | `bench` | 63d323f |
| Setup and hold after routing, IR drop, DRC, LVS | as locked | not run yet | | |

Runs are recorded in `runs/README.rst`, with a short record for each run
that decided something.

## Building

The project needs the installed tools: the sign-off command `signoff`
(required; only its SIGNOFF PASS signs the design off), the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`, Verilator, KLayout
and Python 3.11. `make help` lists the targets. The main ones:

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, the engine's unit test, both levels through placement with the slack, target and early checks, equivalence of the placed engine, the testbench in the four-state simulator, and sign-off's lock, design, bench and mutant checks at both levels |
| `make place-engine`, `make place-top` | synthesis and layout through detailed placement |
| `make abstract-engine` | the placed engine's LEF and Liberty views for the top |
| `make vectors` | the test vectors from the reference model |
| `make picture` | the placement pictures |

Every stage saves its database under `build/` and runs again only when the
content of its inputs changes.

## Checks of the project's own

`scripts/check_targets.py` holds a placed level to the floorplan and scan
targets (utilization, keep-outs, pin sides and heights, macro columns and
orientations, routing layers, scan flops and chains), and
`scripts/check_slack.py` fails on negative placed slack that
`signoff/pending` does not list. Their tests (`tests/test_check_targets.py`,
`tests/test_check_slack.py`) show each failing on a bad input.
