Second sign-off pass: fixes to the first run's misses, layouts and runs
=======================================================================

What was run, on which commits, what failed and what followed. Figures from
the layout are the flow's own extraction (both corners in one session)
unless a line says otherwise; sign-off's own figures are in ``signoff.csv``
and the excerpts below.

Engine: scan-enable slew
------------------------

``signoff-engine-1`` failed 71 pins of the scan-enable net at up to 0.453 ns
of slew against 0.32. Both modes hold ``scan_en`` by case analysis, and the
timer leaves a constant net out of design repair, so the flow had never
buffered it for slew. Fix (3874c4c): every design repair lifts the case
analysis on ``scan_en`` and ``test_mode``, repairs with a 10% slew margin,
and reads the constraints again.

``engine-route-2`` (3874c4c to 7b05d70): setup +14.3 ps, hold +9.5 ps, no
router violation, 29,444 um2 (64.2% of the core). The worst scan-enable
slew on the flow's extraction, with the case analysis lifted, is 0.284 ns.
The scan-enable net now has 1,355 buffers and inverters. The utilization
misses the project's 61 +- 3 by 0.2 points and is listed as
``targets_engine_utilization``; the split of the 248 um2 of growth between
that tree and the repair margin was not measured. The engine's stages were
run again later with the thread count pinned and gave byte-identical DEF,
netlist, SPEF, LEF and Liberty views.

A stage run with another thread count had rebuilt every stage, since a
stage's signature holds its command line; synthesis, layout and
equivalence now run on a pinned count of eight threads (7b05d70).

Top: the runs that led to the layout signed off
------------------------------------------------

=================== ============================================ ========= ======== ======== ===============
run                 change                                       WNS (ps)  TNS (ps) hold     result
=================== ============================================ ========= ======== ======== ===============
top-route-a         M5 and M6 straps at 5.4 um, SRAM straps      --        --       --       stopped at pins
top-route-b         M5 back at 10.8 um, M6 at 5.4 um, own SDC    -55.8     -4,484   +10.0    routed, 0 DRC
top-route-c         hold repair only on the routed extraction    --        --       --       stopped in ECO
top-route-d         port registers' clock leaves moved up        -53.5     -12,517  +10.0    routed, 0 DRC
top-route-e         ECO with exact extraction, constraints again -53.5     -11,191  +10.0    no change
top-route-f         surplus hold buffers trimmed after the ECO   0.0       0        +9.9     routed, 0 DRC
top-route-g         one second reset stage (8174f9d)             -19.0     --       -11.9    stopped in ECO
=================== ============================================ ========= ======== ======== ===============

- ``top-route-a``: pin placement stopped (the register port's 85 ordered pins
  no longer fit the 11 um spine channel on one layer once M5 had straps
  every 5.4 um). M5 went back to 10.8 um.
- ``top-route-b``: the sample inputs missed setup at SS. Their capture
  registers, in the west column, were clocked 56 ps (SS) and 34 ps (FF)
  after the registers' mean, which the port budgets count from, and hold
  repair before routing had put ten buffers on each input (about 400 ps at
  SS). Single-corner timing of the routed top at FF gave those paths 69 ps
  of hold to spare.
- ``top-route-c``: with hold repair left to the routed ECO, its first round
  put 9,599 hold buffers in, overflowed global routing and was undone (hold
  -185 ps, setup -92 ps). Hold repair stayed before routing.
- ``top-route-d``: ``flow/common/port_clocks.tcl`` feeds 35 late leaf nets
  of port registers from higher in the tree (the sample registers from
  +75 ps to about +25 ps of the mean in the tree's own estimate); the
  setup miss stayed. The routed ECO's own timing read +1.7 ps where the
  final extraction read -53.5 ps, so it stopped early.
- ``top-route-e``: the ECO with every net extracted exactly and the
  constraints read again on that extraction gave the same ECO figures; the
  change was not kept.
- ``top-route-f``: ``flow/common/trim_hold.tcl`` times the routed top as the
  final stage does (extraction written and read back as SPEF) and removes
  hold buffers from paths that miss setup while their hold at every corner
  has more than 15 ps to spare: 578 buffers on 470 endpoints, then 40 on
  40, setup -53.5 to 0.0 ps, hold +9.9 ps, no router violation.
- ``top-route-g``: after the reset synchronizer's first stage was made to
  feed one second stage (for sign-off's crossings check), the top's tree
  came out differently (mean arrival 727 ps against 844 ps) and paths into
  the gearbox missed setup by 90 ps after the tree; the routed ECO stopped
  at -19 ps with 66 slew and capacitance misses. The RTL change was
  reverted (a51d7e5) and the crossing finding listed.

Own single-corner timing of ``top-route-f`` (one corner a session, as
sign-off times): every port register's clock within -45.1 to +22.1 ps of
the mean at SS (the output-valid register the only one beyond 37 ps), and
-28.3 to +16.6 ps at FF. The tree stage then gave that one register a
clock buffer of its own (``PORT_CLOCK_EARLY``).

Top: power grid
---------------

``signoff-top-1b`` failed IR at 3.37% (VDD) and 3.26% (VSS) against 1.5%,
at the east reorder SRAMs, and the west column's logic read about 2.5%. The
drop was lowest right under each M5 strap and highest between them, and
varied with the distance to the M6 straps. Fix (4fb9a49, 0f08403): M6 at
5.4 um, and each SRAM with M5 and M6 straps every 2.16 um joined to the M7
straps above.

Engine sign-off: ``signoff-engine-2``
--------------------------------------

``signoff run signoff/sdd_engine.toml --record`` on ``engine-route-2``
(started 07:52, 92 minutes at four jobs beside the top's layout runs):
**SIGNOFF PASS**, 27 checks passed, none open. Setup +16.2 ps (func, SS)
and hold +8.5 ps (FF) in both modes; the scan-enable net within its slew
limit at every corner; port skew 14.6 ps and clock skew 36 ps; IR 0.62%;
DRC on 96 of the die's 480 windows with nothing beyond a stock block's ten
classes; LVS and routing clean; coverage 99.4% of lines and 98.3% of
branches; 29 of 30 mutants caught, 16 of 20 in control logic. The verdict
lines are in ``excerpts/signoff-engine-2.txt`` and the figures in
``signoff.csv``. Two earlier starts on the same layout were stopped: one
while a rebuild of the same stages was rewriting the engine's files, and
one (started 06:49) because the pending list still held the two fixed slew
rows, which its electrical check flagged as stale.

Top sign-off: ``signoff-top-2`` to ``signoff-top-4``
-----------------------------------------------------

- ``signoff-top-2`` (07:57, layout ``top-route-f``): stopped after its
  crossings check found the reset synchronizer's first stage feeding five
  second-stage copies (the test-mode bypass finding of ``signoff-top-1``
  was gone); that led to ``top-route-g`` and its revert.
- ``signoff-top-3`` (08:39, same layout): killed by the kernel's
  out-of-memory handler after 17 checks, with the engine's run and the
  project's own CI steps beside it (47 GB in all).
- ``signoff-top-4`` (09:16 to about 10:40, same layout, the engine's run
  finishing beside it): **SIGNOFF FAIL**, 23 checks passed. Failed: slack
  (setup -22.9 ps at func SS on the staging SRAM read to the distributor,
  6 endpoints; hold met everywhere), electrical (one staging SRAM clock
  buffer input at 0.376 ns), drc (50 markers of M4.S.2 at a reorder SRAM's
  west edge, first seen with this pass's SRAM straps; DRC ran on 548 of
  2,738 windows in about 80 minutes), levels (no engine run judged the
  engine GDS inside the top's). Open: crossings (the synchronizer finding)
  and IR (2.11% VDD, 1.96% VSS, now in the west column's logic, against
  3.37% and 3.26%). Passed among others: clocks (port skew within 37 ps),
  LVS, routing, bench, coverage, mutants, gatesim, power, equivalence.
  Excerpt: ``excerpts/signoff-top-4.txt``; figures in ``signoff.csv``.
  Every miss is a row of ``signoff/pending``.
