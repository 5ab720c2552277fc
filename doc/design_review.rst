Design review
=============

The plan was reviewed against the requirements before any RTL was written.
Each finding was worked as a concrete failing case, and the plan was fixed.
Findings R12 to R16 came up while the specification was written, and R17
and R18 in a second review of the plan. R19 to R27 come from a review of the
stepping's plan (the specification's sections on sizes, floorplan and
stepping) by a reviewer who had only the requirements and the specification;
it was made before the first stepping layout. R28 to R34 come from a review
of the plan of release 1.1 (the specification's section on release 1.1, the
interface and the ECO's sign-off table) by a reviewer who had only those and
the requirements; it was made after the first complete ECO runs, so R29,
R32 and R33 record a plan that was already being followed. R35 is a fault
of the released RTL found by a reset sweep outside the project's own
testbench, with a single write, and R36 one found outside it by a STATUS
read in the first cycle after a register reset. The last column names the testbench
run, assertion or flow run that covers the finding; runs are the ``+test=``
names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Staging in the main path: at 7 beats in 8 cycles a staged codeword
       reaches a slot two cycles late, slots are lost, every codeword ends
       up staged and the single-port banks need 102 accesses in 48 cycles.
     - serious
     - A four-entry in-order flop FIFO carries the lane. Staging only takes
       codewords that find the FIFO full. The cycle model bounds the FIFO
       at the admissible pattern and derives the burst allowance.
     - Runs ``workload`` and ``latency`` (nothing staged, 1312.5 codewords per 1000 cycles) and ``burst``; the FIFO occupancy assertion in every run; the cycle model's exhaustive search.
   * - R2
     - Once one payload is parked, every later one finds the next expected
       payload in memory and is parked too; output falls to 0.69 payloads a
       cycle and the window wraps.
     - serious
     - Payloads within eight sequence numbers stay in flops. Reads are
       issued two cycles early and win over writes. The backlog drains a
       pair per cycle from both macros while arrivals wait in flops.
     - Run ``burst`` (bursts of 18, 72 and 288 beats: order, no loss, recovery and staged latency against the allowance table).
   * - R3
     - The stage table gave D = 24, where a pass-2 write meets the pass-2
       read of the slot eight later in the same bank.
     - serious
     - D = 25 at the macro edges, with F = 26. The RTL asserts D, F and the
       bank rule.
     - The pass-depth, pass-spacing and bank assertions in every run; the engine's unit test, where a write one edge early fired ``a_d_first``.
   * - R4
     - After an even number of writes the update toggle is back at 0, so a
       main reset alone leaves the engines on defaults while the registers
       show the written priors. A main reset during a counter read clears
       the snapshot as it is sampled.
     - serious
     - The clk-side copy is reloaded whole when either reset ends. The
       snapshot register has no reset, and a counter read is not
       acknowledged while the main domain is in reset.
     - Runs ``main_reset`` (two seeds), ``reg_reset``, ``both_resets``, ``sweep_main`` and ``sweep_reg``, from random start states.
   * - R5
     - rst_n released while beats arrive every cycle: if the first accepted
       beat is a B beat, every codeword is framed 32 symbols off.
     - serious
     - The interface states the clk edge after rst_n rises at which the
       first beat is accepted, and that beat starts a pair.
     - Runs ``main_reset``, ``both_resets`` and ``sweep_main``, with beats in the last cycle of reset and the first after it.
   * - R6
     - The area estimate left 0.019 um2 for each non-flop cell, and the
       stripped outline did not fit.
     - serious
     - Partitions about 300 x 140 um, die about 700 x 350 um, re-derived
       from the first synthesis.
     - Run ``engine-place`` (60.0% on the re-derived 317.0 x 147.42 um outline) and the target script (``make check-engine``).
   * - R7
     - With overtaking, two pairs complete in one cycle and a single pair
       register loses one.
     - serious
     - In-order traffic brings at most one pair a cycle; a two-entry pair
       FIFO covers bursts.
     - Runs ``burst`` and ``overflow``.
   * - R8
     - Staged codewords were exempted from the latency bound although 81%
       of codewords were staged at the lane's rate.
     - minor
     - The bound holds for every codeword at the admissible pattern.
     - Runs ``latency`` (88 cycles at most) and the pair-latency check of every run at the admissible pattern.
   * - R9
     - A lone payload waits for its partner without bound.
     - minor
     - A payload leaves with its partner; latency is measured at the
       admissible pattern and streams end on an even count.
     - Run ``latency``; every run ends on an even codeword count and checks that nothing is left behind.
   * - R10
     - M5 is vertical and the macros block M1 to M4, so east-west wires
       over the extrinsic columns have only M6.
     - minor
     - The crossing uses M6 and the strip beside the macros; only each
       half's totals cross.
     - The trial global route of run ``engine-place``: no overflow, the hottest edges over the extrinsic SRAMs on M6.
   * - R11
     - The lock allows 140,000 engine cells, but sign-off fits about
       110,000 synthesized cells in one level.
     - minor
     - No change; the test-pattern count is set from the first synthesis.
     - Run ``engine-synth``: 100,627 cells at 24 patterns, 87,676 at 8.
   * - R12
     - The two-state recursion written as a clamp-and-shift map equals the
       max-log recursion only when t_nn + t_bb <= t_nb + t_bn. With other
       priors the hardware and a true max-log decoder differ.
     - minor
     - The specification defines the clamp form as the function, exact for
       every persistent burst model; the model and the RTL both follow it.
     - The model's tests of the recursion against max-log and of map composition, and the engine's unit test with 200 random configurations.
   * - R13
     - A pass was said to fail when every pattern is invalid, but with two or
       more patterns an odd-parity pattern is always valid, so the parity
       failure flag and its counter would stay at 0.
     - minor
     - The flag marks a hard word with a detected double error (even parity,
       nonzero syndrome).
     - The model's ``test_parity_fail`` and ``test_two_patterns_always_valid``;
       the engine's pass vectors.
   * - R14
     - The plan had the FIFO at most two entries at the lane's pattern; with
       two entries written at one edge while one waits, it reaches three.
     - minor
     - No change to the four entries; the specification states three, and
       the RTL asserts that the FIFO never holds four while no nine
       consecutive beats have been accepted.
     - The cycle model's exhaustive search; the assertion in every run.
   * - R15
     - Staging never fills: the 448-ahead reorder limit drops codewords first
       (50 of 128 entries at most), so the staging-full drop path cannot be
       reached from the ports.
     - minor
     - None in this revision; the specification says so, and the drop
       counter counts the reorder-limit drops.
     - Run ``overflow`` (1002 dropped, 148 staged). The staging-full path itself
       is not covered.
   * - R16
     - The engine came out at 85,602 cells even at 8 patterns, above the
       70,000 estimate, so the partitions grew to 317.0 x 147.42 um and the
       die to 734 x 365 um.
     - minor
     - NUM_TEST_PATTERNS is 8; the outline is derived from the measured
       area; west, south and east pins stay below 332 um.
     - Runs ``engine-synth``, ``engine-place`` and ``top-place``; the target
       script.
   * - R17
     - rst_n is asynchronous, so a rise near edge N can be taken at N or at
       N+1. A source that sends beat A at the stated first edge loses it at
       the late release, B starts a pair, and every codeword is framed 32
       symbols off until the next reset. Simulation always resolves the same
       way, so the existing reset runs could not show it.
     - serious
     - The interface gives the earliest and latest release. With the main
       reset synchronizer's three stages, the source holds smp_valid low
       from the rise of rst_n through edge N+3 and starts with beat A at
       N+4. The gearbox is unchanged, because the stream carries no framing
       that it could realign on.
     - Runs ``main_reset``, whose last section gives six main resets in
       traffic with rst_n rising 10 ps before or after the edge. The cycle
       model's ``ResetTest`` shows A sent at N+3 dropped at the late
       release, with B then starting a pair.
   * - R18
     - 30 back-to-back beats followed by the lane's pattern without a pause.
       Later payloads overtake the few staged codewords and park at 1.31 a
       cycle, which the two reorder macros cannot write and read back, so
       the 448 limit dropped single codewords (about 22%) for as long as the
       lane ran and the collector never returned to the direct path.
     - serious
     - The first codeword that meets the 448 limit starts a flush, which
       drops every codeword until all numbered ones have been released. A
       flush lasts at most 336 cycles and drops one counted run. The RTL
       asserts that numbers in flight stay within 448, and the cycle model
       checks it over random inputs beyond the pattern.
     - Run ``overflow``, whose first section has this case (one run of 378
       dropped and counted, then nothing staged or dropped and the lane's
       latency); the cycle model's ``FlushTest``. The section fails on the
       gearbox without the flush.
   * - R19
     - Utilization did not follow from the stated rows. The core is 315.92
       um wide, so 552 rows hold 29,444 um2 at 62.5%, outside 61 +- 1, and
       the stepping's 517 rows at 66.8%. The ratio of 35 rows leaves the
       base a window of about one point.
     - serious
     - The core's margins are stated, the routed area is measured at the
       frozen RTL, and the partition takes 557 rows (61.5% at 29,205 um2),
       the stepping 522 (65.6%). The stepping on 522 rows then routed at
       64.9% (run ``step-engine-route-1``), so it has 519 rows.
     - The target check on each revision's routed engine (``check-engine``,
       ``REVISION=stepping check-engine``); runs ``engine-route-4``: 61.1%,
       ``step-engine-route-2``: 65.2%.
   * - R20
     - The compare array of the extrinsic update is called congestion-prone
       at 66%, and the plan gave no pass criterion. The stepping's partition
       has 6% fewer horizontal tracks for the same netlist, and the frozen
       netlist leaves only physical settings to change.
     - moderate
     - The stepping's engine must route with no global-route overflow and
       no detailed-route violation, with the base's settings. The congestion
       report of both revisions is read over the array before any setting is
       changed.
     - The stepping engine's global and detailed route (``REVISION=stepping
       route-engine``) and its sign-off routing check.
   * - R21
     - The split of the 3% IR limit between the levels was not written in
       the specification. The same current through a partition 10.26 um
       shorter raises its current density by about 7%.
     - moderate
     - Each level keeps 1.5% per rail, as the locked limits give it. The
       stepping's partition is judged on its own layout at 66%.
     - The ``ir`` check of both sign-off configurations of the engine.
   * - R22
     - The east pin window ended exactly at the base's south reorder macro
       (151.2 um) and the stepping's north one (211.95 um), so a pin at
       either end would meet a macro's edge in one revision.
     - moderate
     - West and east pins keep 2 um from every macro on their edge, in both
       revisions (``flow/top/pins.tcl``).
     - The pin comparison and the top's routing in both revisions.
   * - R23
     - The west pins had the same 60 um window as the east ones, about 79 nm
       a pin, although the edge between the staging pairs is free for
       164 um in both revisions.
     - minor
     - West pins use the edge between the south staging pair's top and the
       stepping's north pair's foot, less 2 um at each end.
     - The pin comparison and the top's routing in both revisions.
   * - R24
     - The input and output columns are 50 and 38 um wide, wider than the
       12 um that the requirements allow for top-level channels.
     - minor
     - No change. The columns are placement regions that hold the input and
       output logic, the staging and reorder macros and their clock tree;
       the channel between the west and east partitions is 11.97 um.
     - The target check's channel item (``check-top``).
   * - R25
     - The stepping's top must be timed with the stepping's engine views,
       whose tree is built again, and the staging SRAMs' early clock must be
       built again too.
     - minor
     - The stepping's top reads the stepping's engine abstract, and the SRAM
       clock branches are chosen again by arrival in the stepping's tree.
     - The stepping's top flow and its sign-off timing.
   * - R26
     - North pins had no stated x range, and only part of the north edge is
       free of macros below M7.
     - minor
     - The register port's pins lie in the channel between the west and east
       partitions, in port order, at the same x in both revisions.
     - The pin comparison (north order) and the top's routing.
   * - R27
     - The stepping has no die-area goal of its own.
     - minor
     - No goal is added to the locked limits. The stepping's die is
       261,605 um2, under the base's goal of 279,200 um2.
     - The floorplan stage's die report in the stepping's top flow.
   * - R28
     - Every count from 0xFFFF_FFB9 to the limit, the edges 2^32 - 2^k and
       2^32 - 2^k - 1, 0 and 2^31, with every step each counter's inputs allow:
       the near-limit logic must give min(count + step, 0xFFFF_FFFF).
     - none
     - No mismatch. Below the near condition the count is at most
       2^32 - 2^k - 1 and the step at most 2^k - 1, so no sum passes the limit.
     - ``make eco-limits`` (RTL, patched netlist, both ECO'd netlists) and
       the ECO's equivalence check.
   * - R29
     - The data flow section still described the 33-bit carry and select,
       the structure whose late step missed setup by 22.7 ps in the stepping.
     - medium
     - The data flow section gives the function only and refers to the plan's
       near-limit logic.
     - Specification text; the ECO's timing in ``eco-step-4``.
   * - R30
     - The releases table said a wrapped counter reads ``s - 1`` after step
       ``s``, which holds only from 0xFFFF_FFFF, and "revision" also names
       the base and the stepping, which read the same ID.
     - low
     - The table says "wraps modulo 2^32" and that both layouts of a release
       read the same ID.
     - ``+test=registers`` (ID value) and ``eco-limits-demo-release``.
   * - R31
     - The plan claimed that fill is not judged by the frozen table without
       a run that shows it.
     - low
     - The plan names the frozen checks that passed with fill changed.
     - Sign-off's frozen check in both ECO'd tops.
   * - R32
     - ``cells_added`` and ``nets_rerouted`` were not derived from the plan,
       one bound served both revisions, and the stepping's extra buffers
       (about twice the base's) were not explained.
     - medium
     - Goals per revision, with the buffer counts of each repair given. The
       two goals are stated as set from the first runs, and the stepping's
       larger buffer count as not analysed.
     - Sign-off's goals check in both ECO'd tops.
   * - R33
     - The late step was said to come from about 600 um away; the input
       column and the collector are about 320 um from the spine's middle.
       The stepping's release 1.0 counter slack was not given.
     - low
     - Distance corrected; the stepping's +44.0 ps and both ECO'd figures are
       given.
     - ``eco-base-4``, ``eco-step-4`` and the ECO'd tops' sign-off timing.
   * - R34
     - "Hold does not change" is not true of new data paths, and read-data
       bits 0 and 1 are ``reg_clk`` registers fed from the ``clk`` snapshot.
     - low
     - Hold and the crossings are judged again by the ECO's sign-off.
     - Sign-off's slack and crossings checks in both ECO'd tops.
   * - R35
     - The configuration copy's toggle synchronizer and last-seen flop were
       cleared by the main reset, so a write whose register change came
       between the reset's last edge and the next one, and left the toggle
       at 0, was never loaded into the copy. The engines decoded with the
       old values until the next write or main reset.
     - serious
     - Both flops stay out of the main reset and follow the toggle through
       it (release 1.1).
     - ``+test=sweep_main`` on the patched RTL, which ends with the case
       (``+test=reset_end_write`` alone), and ``eco-reload-demo``, where the
       case fails on the RTL without the change, only in the step whose
       change follows the reset's last edge.
   * - R36
     - STATUS's synchronizer was cleared by the register reset, so a STATUS
       read captured at R0+2, the first edge that can start a transfer
       after a register reset alone, returned 1 (main domain in reset)
       while the main domain ran.
     - moderate
     - Both flops stay out of the register reset and follow the main
       domain's reset through it (release 1.1). The request and acknowledge
       synchronizers keep their resets, since their constant equals the
       crossing signal in the first cycles after a reset (the
       specification's section on resets and crossings).
     - ``+test=reg_reset`` on the patched RTL (STATUS reads held through
       twelve minimum register resets, in traffic and without, each
       captured at R0+2 and followed by a second read) and
       ``+test=main_reset`` (one inside a long main reset, which must read
       1), and ``eco-status-demo``, where the six reads in traffic
       (``+test=reg_reset_status``) return 1 on the RTL without the change
       and nothing else fails.
