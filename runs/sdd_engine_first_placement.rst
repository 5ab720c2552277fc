Engine: first synthesis and first full-size placement
=====================================================

These runs sized the engine partition and took it through detailed placement
at 0.740 ns, with scan flops, clock gates, 5% OCV and 22 ps of setup
uncertainty at SS. Clocks are ideal, since the clock tree comes later.

Cell count and the test-pattern count
-------------------------------------

The first synthesis of the complete engine RTL gave 100,627 cells, 24,378 of
them registers, at NUM_TEST_PATTERNS = 24. That is well above the 70,000 that
the plan assumed, but below the 110,000 that one sign-off run can take. We
synthesized the same RTL at two other pattern counts to see how much of the
engine the list decoder holds:

============================ ======= ========== =========================
NUM_TEST_PATTERNS            cells   registers  area with SRAMs (um2)
============================ ======= ========== =========================
8                            87,676  22,520     24,955
16                           96,266  23,681     26,114
24                           100,627 24,378     26,727
============================ ======= ========== =========================

Each pattern costs only about 800 cells on average, so the count that comes nearest to
70,000 is the bottom of the range, 8, and even there the engine has 88,000
cells. Most of the size lies in the per-symbol datapath (the recursion, the
demapper and the pipeline registers of 24,000 flops), which the pattern
count does not touch. The RTL kept changing during these runs; the last
synthesis at 24 patterns gave 96,864 cells, and the one after the count was
set to 8 gave 85,602 cells with 22,424 registers.

Outline
-------

Utilization counts standard cells, taps and SRAMs over the core. At the
first placement the standard cells took 16,900 um2 after the scan swap
(which adds 0.073 um2 to each of 24,000 flops) and repair, and the eight
SRAMs and the taps 12,590 um2. We allow about 500 um2 for the clock tree and
for the hold buffers at the SRAM inputs. At 8 patterns that gives about
28,000 um2, or a core of 45,900 um2 at 61%. Kept near the plan's aspect
ratio, and with the SRAM columns flush with the north edge of the core,
this is a die of 317.0 x 147.42 um and a core of 315.9 x 145.26 um.

The last run, at 8 patterns, confirms it: 15,000 um2 of standard cells and
12,590 um2 of SRAMs and taps make 60.0% after placement, so the clock tree
and the hold buffers will bring it to about 61%. At 24 patterns the same
outline was at 64% after placement, and the plan's 300 x 140 um reached 71%.

Placement
---------

===================== ============ ============== ============== ==============
figure                300 x 140    317.0 x 147.42 317.0 x 147.42 317.0 x 147.42
===================== ============ ============== ============== ==============
NUM_TEST_PATTERNS     24           24             24             8
RTL cells             100,627      97,786         96,864         85,602
registers             24,378       23,901         23,883         22,424
cells after placement 107,217      109,845        107,900        95,013
utilization           71.4%        64.3%          64.0%          60.0%
worst slack (ps)      +3.4         +7.4           +5.2           -10.1
total neg. slack (ps) 0            0              0              -25.3
SLVT share of cells   6.1%         5.3%           5.0%           6.5%
after global route    not run      -49.2          -67.0          -60.1
===================== ============ ============== ============== ==============

The RTL changed between the runs, and the last one has the test-pattern
count set to 8 from the figures above. The slack at placement is timed with
ideal clocks and placement wires. With wires from a global route (the
congestion stage), the last run has a worst slack of -60.1 ps and a total of
-636 ps, all on one register (``u_decoder.u_patterns.loc_rel_q``). The
global route has no overflow: 108 gcell edges exceed the capacity after our
25% reduction, by 109 tracks, and all of them have free tracks (214 edges in
the run before, at 24 patterns). They lie in the middle of the
partition (x from 120 to 200 um), where the crossing between the two halves
runs over the extrinsic SRAMs on M6, and in the decoder logic east of them.

Long RTL paths
--------------

From the failing-path report after the global route of the third run (24
patterns); at 8 patterns only the ``loc_rel_q`` path remains, at -60.1 ps
with 339 ps in buffers:

::

  register                          start                          slack  logic  buffer  wire   distance
  u_decoder.u_scatter.ext_word      u_scatter.row_hot_q[282]       -67.0  283.1  293.1   111.6  105.7 um
  u_decoder.u_patterns.loc_rel_q    u_patterns.loc_q[67]           -42.8  415.5  72.7    163.8  9.1 um
  u_decoder.u_scatter.payload       u_scatter.slot_flip_qq[5]      -22.0  128.3  324.7   168.6  154.7 um
  u_decoder.u_lrp.lrp_index         u_lrp.u_west.g32_rel_q[28]     -19.3  532.9  0.0     111.3  47.5 um
  u_decoder.u_lrp.u_west.oct_rel_q  u_lrp.u_west.swap_q[4]         -6.1   589.0  0.0     41.3   12.1 um

The first three are wire-bound: the scatter of the decoder's result over
the 128 positions (``row_hot_q``, ``slot_flip_qq``) runs 100 to 150 um from
the decoder in the middle to the halves, and ``loc_q`` fans out to many
ends. A register stage or a copy for each half on these crossings would fix
them in the RTL. The least-reliable selection (``u_lrp``) and the recursion
stages take 530 to 590 ps of logic in 15 to 19 gates, which leaves no room
for the clock tree's skew. An earlier run also showed the SRAM address from
``u_control.tag_slot`` reaching the east channel SRAM 237 um away at
-15.5 ps: the address wants a register copy beside each SRAM column.

Checks
------

- ``signoff run signoff/sdd_engine.toml --only lock,design``: lock and
  design pass.
- ``signoff run signoff/sdd_engine.toml --early`` on the placed DEF, once the
  port budgets were written into the configuration: lock, placement (taps),
  exceptions, constrained and sdc pass, SIGNOFF PARTIAL. The first early run
  failed sdc only because no ``[[timing.port]]`` gave the engine's budgets.
- The placed netlist was proved equal to the RTL (equivalence check, scan_en held at 0)
  on two versions of the RTL. On the last one the job without a named reset
  ended inconclusive (exit 2), with 18 payload outputs that it could not
  relate, and it suggested naming ``rst_n``. With ``rst_n`` held low for
  four cycles the same netlist was proved equal in two minutes.
- Placement runs from the same database gave identical DEF files three times
  out of four; one pair differed by 100 cells, and the cause was not found.

Not run: clock tree, routing, hold, the shift mode's timing beyond the
early checks, power and IR. The abstract views rest on ideal clocks and
placement wires, so their figures are estimates.
