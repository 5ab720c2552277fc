Lizardite-SDD integration notes
===============================

``sdd_top`` is a hardened block of one lane: samples come in on the west
edge from the equalizer, payload pairs leave on the east edge for the RS
decoder, and the register port sits on the north edge. Inside it, four
copies of the ``sdd_engine`` partition sit two by two around a horizontal
spine. We deliver it in two revisions from the same synthesized netlists.
The base fills the full outline. The stepping gives a full-width strip off
the north edge to the lane equalizer and is otherwise the same block: the
same ports, the same logic and the same pins on the west, south and east
edges.

Outline
-------

Every size below is on the ASAP7 placement grid (0.054 um sites, 0.270 um
rows). The partition's height is the only figure that the revision
changes, and the die follows from it.

======================= ===================== =====================
item                    base                  stepping
======================= ===================== =====================
die (sdd_top)           734.022 x 375.300 um  734.022 x 354.780 um
partition (sdd_engine)  317.000 x 152.550 um  317.000 x 142.290 um
partition core rows     557                   519
spine                   70.20 um tall         70.20 um tall
north strip given away  --                    20.52 um (5.5%)
partition utilization   61.8%                 65.6% (target 66 +- 1)
======================= ===================== =====================

The input column (50.0 um, with the four staging SRAMs on the west edge)
and the output column (38.0 um, with the two reorder SRAMs on the east edge)
run the full height of the die. The partitions sit between them with a
channel of 11.99 um between the west and east copies. The south copies are
mirrored about the x axis, so every partition has its pins on the edge that
faces the spine.

================ =========== ====================== ======================
instance         orientation base, lower left (um)  stepping, lower left (um)
================ =========== ====================== ======================
``u_engine0``    R0          (50.02, 222.75)        (50.02, 212.49)
``u_engine1``    MX          (50.02, 0.00)          (50.02, 0.00)
``u_engine2``    R0          (379.01, 222.75)       (379.01, 212.49)
``u_engine3``    MX          (379.01, 0.00)         (379.01, 0.00)
================ =========== ====================== ======================

Pins
----

Every signal pin sits on the die edge. East pins face the part of the
spine that both revisions share, west pins the column between the two pairs
of staging SRAMs, and south pins the channel between the partitions, so the
stepping keeps every one of them in place, clear of the macros on its lower
floorplan. The north pins (the register port) move down with the edge by
20.52 um and keep their x positions, and so their order. The tables give each port or bus with the span
that its pins take along the edge (y on the west and east edges, x on the
north and south edges) in each revision. They are written by
``scripts/compare_pins.py --tables`` from the routed layouts of runs
``top-route-j`` and ``step-top-route-5`` (release 1.0), which
``make pins-compare`` also compares pin by pin.

========= ==== ===== ====== ================ ================
port      pins edge  layers base (um)        stepping (um)
========= ==== ===== ====== ================ ================
smp_data  768  west  M4 M6  132.67 to 206.62 132.67 to 206.62
smp_valid 1    west  M6     185.73 to 185.76 185.73 to 185.76
clk       1    west  M4     188.06 to 188.09 188.06 to 188.09
rst_n     1    west  M4     202.18 to 202.20 202.18 to 202.20
reg_clk   1    north M5     370.08 to 370.10 370.08 to 370.10
reg_rst_n 1    north M5     370.18 to 370.20 370.18 to 370.20
rp_req    1    north M5     370.27 to 370.30 370.27 to 370.30
rp_we     1    north M5     370.37 to 370.39 370.37 to 370.39
rp_addr   16   north M5     370.46 to 371.93 370.46 to 371.93
rp_wdata  32   north M5     372.00 to 375.00 372.00 to 375.00
rp_ack    1    north M5     375.07 to 375.10 375.07 to 375.10
rp_rdata  32   north M5     375.17 to 378.17 375.17 to 378.17
pay_data  240  east  M4 M6  159.17 to 210.46 159.17 to 210.46
pay_valid 1    east  M4     191.04 to 191.06 191.04 to 191.06
scan_in   37   south M5 M7  367.58 to 377.30 367.58 to 377.30
scan_out  37   south M5 M7  368.74 to 378.46 368.74 to 378.46
test_mode 1    south M5     375.17 to 375.19 375.17 to 375.19
scan_en   1    south M5     376.42 to 376.44 376.42 to 376.44
========= ==== ===== ====== ================ ================

The partition has every pin on its south edge in its own frame (the edge
that faces the spine), so the strip, which comes off the partition's north
edge, leaves all of them in place.

=========== ==== ===== ====== ================ ================
port        pins edge  layers base (um)        stepping (um)
=========== ==== ===== ====== ================ ================
in_data     512  south M5     2.21 to 313.85   2.21 to 313.85
out_payload 120  south M5     9.70 to 314.76   9.70 to 314.76
scan_in     8    south M5     149.66 to 151.03 149.66 to 151.03
cfg         48   south M5     151.20 to 165.62 151.20 to 165.62
rst_n       1    south M5     155.81 to 155.83 155.81 to 155.83
eng_phase   2    south M5     156.00 to 156.22 156.00 to 156.22
in_valid    1    south M5     156.38 to 156.41 156.38 to 156.41
in_seq      9    south M5     156.58 to 158.14 156.58 to 158.14
clk         1    south M5     158.30 to 158.33 158.30 to 158.33
out_valid   1    south M5     158.50 to 158.52 158.50 to 158.52
out_seq     9    south M5     158.69 to 160.25 158.69 to 160.25
out_stats   4    south M5     160.42 to 161.02 160.42 to 161.02
scan_en     1    south M5     165.79 to 165.82 165.79 to 165.82
scan_out    8    south M5     165.98 to 167.35 165.98 to 167.35
=========== ==== ===== ====== ================ ================

Port budgets
------------

Input and output delays count from the mean arrival of the port's clock at
the block's registers, not from the clock pin, so the clock tree's
insertion delay is inside the block's share. The timing models carry that
delay in their arcs. Every input is timed with a BUFx4_ASAP7_75t_R driver
and every output with a 4 fF load.

======================================== ========= ============= ============== ====================
ports                                    clock     input (ps)    output (ps)    mode
======================================== ========= ============= ============== ====================
``smp_valid``, ``smp_data``              clk       0 to 300      --             functional
``pay_valid``, ``pay_data``              clk       --            0 to 330       functional
``rp_req``, ``rp_we``, ``rp_addr``,      reg_clk   0 to 2000     --             functional
``rp_wdata``
``rp_ack``, ``rp_rdata``                 reg_clk   --            0 to 2000      functional
every port                               clk or    0 to 2000     0 to 2000      scan shift
                                         reg_clk
``scan_en``, ``test_mode``               clk and   0 to 2000     --             scan shift
                                         reg_clk
======================================== ========= ============= ============== ====================

The resets are asynchronous. In functional mode ``rst_n`` reaches its
synchronizer within 740 ps and ``reg_rst_n`` within 4,000 ps, without a hold
check. The scan ports are held still in functional mode and get the bounds
of shift (2,000 ps, and 4,000 ps for chain 36 on ``reg_clk``).

In scan shift the tester holds ``scan_en`` at 1 while the chains shift and
lowers it for each capture, which runs at the shift clock. The shift
constraints therefore time ``scan_en`` like any other input, to the scan
enable of every scan flop and the test enable of every clock gate, and they
time the functional paths at 10 ns as well. ``scan_en`` reaches registers in
both clock domains, as ``test_mode`` does through the two reset bypasses, so
both are timed against ``clk`` and against ``reg_clk``. Each partition's
``scan_en`` pin has the same budget of 0 to 2,000 ps. The partitions' timing
models are written from the functional constraints, which hold ``scan_en``
at 0, so they carry no check at that pin, and the paths from the block's
port into the partitions' flops are timed only flat, with the netlists and
parasitics of both levels.

The paths from ``scan_en`` were timed on the release 1.1 layouts by a
timing session with the shift constraints, one revision and corner at a
time, on each level's extracted parasitics: the ECO'd partition alone (run
``scan-enable-engine-eco-1``, SS, TT and FF), the ECO'd top with the ECO'd
partitions as timing models (run ``scan-enable-eco-4``, SS, TT and FF), and
both levels flat, with the routed netlists and parasitics of both (run
``scan-enable-flat-1``, SS and FF). The table gives the worst slack over
those corners, with its corner. Every endpoint in the port's fan-out is
timed. With the partitions as models, the four partition pins at the top
carry no check, since the models are written from the functional
constraints; the flat rows time the paths through them to every partition
endpoint. Sign-off's slack check times every endpoint in shift, the
scan-enable paths among them, and its worst hold in shift is a scan chain's
path: +10.2 ps (base, ``signoff-top-eco-7``) and +9.7 ps (stepping,
``signoff-top-stepping-eco-6``) at the tops, and +8.4 and +8.2 ps in the
partitions (``signoff-engine-eco-2``, ``signoff-engine-stepping-eco-2``), all at
FF.

========== =================================== ========= ============== ============
revision   timing                              endpoints setup (ps)     hold (ps)
========== =================================== ========= ============== ============
base       ``sdd_engine`` alone                22,461    +6,283.2 (SS)  +25.4 (FF)
base       ``sdd_top``, partitions as models   12,417    +5,417.7 (SS)  +41.8 (FF)
base       flat, the top's endpoints           12,417    --             +42.1 (FF)
base       flat, the partitions' endpoints     89,844    --             +365.6 (FF)
base       flat, all endpoints                 102,261   +4,982.3 (SS)  --
stepping   ``sdd_engine`` alone                22,461    +6,369.0 (SS)  +21.8 (FF)
stepping   ``sdd_top``, partitions as models   12,417    +5,175.4 (SS)  +13.1 (FF)
stepping   flat, the top's endpoints           12,417    --             +11.2 (FF)
stepping   flat, the partitions' endpoints     89,844    --             +444.8 (FF)
stepping   flat, all endpoints                 102,261   +5,178.0 (SS)  --
========== =================================== ========= ============== ============

The endpoints are the scan enables of 22,424 scan flops and the test
enables of 37 clock gates in a partition, and 12,382 and 35 at the top.
The layout flow repairs hold in functional mode, where ``scan_en`` is held
at 0, so on these paths hold in shift is repaired only by the ECOs' shift
step, where it falls short. In each partition
the port ``scan_en`` meets buffers alone: release 1.1's ECO puts a buffer at
the port in front of the loads that were not buffers, the inverters of the
tree and one scan flop, ``u_control.tag_seq[15]`` (base) or
``u_config.cfg_q[40]`` (stepping), and three buffers in front of that flop's
scan enable (the stepping's also one each in front of
``u_config.forward_triple[44]`` and ``[46]``). That flop, clocked 42 to 51
ps after the register that the budget counts from, holds by +25.4 ps (base)
and +31.0 ps (stepping) at FF (``scan-enable-engine-eco-1``). At the
stepping's top, ``u_distributor.g_stage[3].word_q[5]``, one buffer from the
port, has two buffers in front of it from the top's ECO and is the worst
endpoint of the table's stepping top rows. The release 1.0 partitions
missed hold at these flops (see Standing misses).
``test_mode`` meets its budget at both tops, at all 940 endpoints (worst
setup +6,075.8 ps at SS and hold +95.9 ps at FF, in the base).

Inside the block, the spine gives each partition 40% of the cycle at its
ports: every partition input is registered at its edge and every output
comes from a flop, with 444 ps of input and output delay left for the top's
wires and stages.

Clocks, resets and scan
-----------------------

================ ============ ============== =====================================
clock            functional   scan shift     notes
================ ============ ============== =====================================
``clk``          0.740 ns     10 ns          data path and the four partitions
``reg_clk``      4.0 ns       10 ns          register port, asynchronous to ``clk``
================ ============ ============== =====================================

Both clocks are timed with 22 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation. Setup is signed off at SS (0.63 V, 100 C), hold at SS
and FF.

Each reset pin is sampled by a synchronizer in its own domain. The main
reset's synchronizer has three stages, so ``rst_n`` takes effect, and ends,
three ``clk`` edges after the pin is sampled; the register reset's has two.
The chip must meet these rules from the interface specification (section
"Resets"):

* ``rst_n`` is held low for at least 16 ``clk`` cycles, and ``reg_rst_n``
  for at least 4 ``reg_clk`` cycles.
* ``smp_valid`` stays 0 from the rise of ``rst_n`` at edge N through edge
  N+3, and the first beat comes at N+4. It then starts a pair at either of
  the two possible release edges.
* The first request that can start a register transfer is the one sampled
  at the second ``reg_clk`` edge after the edge at which ``reg_rst_n`` is
  first sampled high.

In scan shift ``scan_en`` is 1 while the chains shift and 0 for each
capture, and ``test_mode`` at 1 bypasses both reset synchronizers, so that
each reset pin acts at the next edge. In functional mode both are 0. Every
flop is on one of 37 chains, each in one clock domain:

============ ============================ ========== =========================
chains       owner                        clock      flops per chain
============ ============================ ========== =========================
0 to 31      ``u_engine0`` to             clk        2,803 (chains ``8e`` to
             ``u_engine3``                           ``8e+7`` in ``u_engine<e>``)
32 to 35     top level                    clk        3,063, 3,063, 3,063, 3,064
36           register block               reg_clk    128
============ ============================ ========== =========================

Each scan flop passes its inverted output to the next, so a chain of odd
length inverts the shifted pattern. The chains are stitched by location,
and their order differs between the revisions, while their lengths and
ports do not.

Power
-----

The supplies are ``VDD`` and ``VSS``, with no power domains. The block's
supply pins are its M7 straps, 0.544 um wide, which run the full height of
the die on a 5.4 um pitch (``VSS`` at x = 5.4 + 5.4k um, ``VDD`` at
x = 6.2 + 5.4k um). The partitions' grids end in M6 straps, which the
top's M7 straps cross and join.

The straps are at M7's widest allowed width, and they were first on a
10.8 um pitch. The band along a partition's north or south edge is fed only
from the nearest M8 strap on one side, up to 20 um away, so at that pitch the
VSS straps dropped 12.1 mV (1.73%) between the feed points and the north
partitions' pins (``scripts/partition_drop.py`` on the layout of
``top-route-i``). At 5.4 um the same check reads 5.8 mV (0.82%) for VSS and
2.0 mV (0.28%) for VDD (``top-route-j``).

The static IR figures assume the chip's M8 straps crossing the top's M7
straps every 20 um for each net, ``VDD`` at y = 5 + 20k um and ``VSS`` at
y = 15 + 20k um, with a feed point at each crossing. The specification's
3% per rail is shared out as 1.5% for the partitions and 1.5% for the top
level. Power comes from the simulated workload at 1.35 GHz, and the SRAMs,
which have no power view, are taken at fixed figures:

===================== ======= =========== ==============
SRAM                  count   power each  total
===================== ======= =========== ==============
fakeram7_64x256       36      9 mW        324 mW
fakeram_256x128       2       12 mW       24 mW
===================== ======= =========== ==============

Keep-outs
---------

The block uses every layer from M1 to M7 over its whole outline (the
partitions M1 to M6, the top level up to M7), so chip wiring may cross it
only on M8 and above. Pins are on M4 to M7 at the die edge, as the pin
tables give. In the stepping, the 20.52 um strip above the north edge holds
nothing of the block.

Revisions
---------

=============================== ========================== ==========================
item                            base                       stepping
=============================== ========================== ==========================
netlists                        synthesized once           the base's
outline                         734.022 x 375.300 um       734.022 x 354.780 um
west, south and east pins       placed below 332 um        the same shapes and layers
north pins                      at the north edge          20.52 um lower, same order
placement, clock tree, routing  its own                    its own
scan chains                     stitched by location       same lengths, own order
=============================== ========================== ==========================

``make handoff`` writes both revisions' views into ``build/handoff``: GDS,
routed netlists, the SDC of each mode and corner, LEF abstracts, timing models at SS,
TT and FF, the SPEF of each level and the pin comparison. The kit has one
set of extraction rules, so one SPEF serves every corner. The SRAMs have a
typical timing view only, which is used at every corner with a 10% derate,
so every timing figure through an SRAM pin is an estimate, as is the IR
drop that rests on the SRAM powers above.

The hand-off constraints are written from the routed layouts, not copied
from ``constraints/``. The project's own files take each port's reference
register from a procedure of the sign-off installation, which a chip-level
timer does not have. ``make handoff`` reads each mode's constraints on the
routed level with its SPEF, in one session per corner as sign-off times
them, and writes them back with the timer's ``write_sdc``. In the result
(``sdc/LEVEL_MODE_CORNER.sdc``) every port delay is a number counted from a
named register clock pin (``-reference_pin``), the one nearest the mean
clock arrival at that corner, and the file holds SDC commands only. The
register differs from corner to corner, so use each file with its own
corner's Liberty. A file written from all three corners at once would also
name the slow corner's library for its driving cells, which a timer loaded
with another corner's Liberty rejects. Run in OpenSTA on the same netlist
and SPEF of the base, the sign-off procedure picks other registers, as near
the mean, and against them the port slack moves by at most 3.3 ps (the
engine's inputs at SS, through the credit for the common clock path) and by
at most 1.1 ps at the top.

Before a file is copied, ``scripts/check_handoff_sdc.py`` has OpenSTA read
it alone, on the level's routed netlist and that corner's Liberty, and
fails on any message. It also fails unless every port other than the
clocks has a maximum and a minimum delay, apart from the ports that the
mode holds constant and those bounded only by ``set_max_delay`` (the
resets and the scan ports in functional mode).

Release 1.1
-----------

Release 1.1 changes the top level's logic, as a functional ECO on each
revision's release 1.0 layout, and buffers the partition's scan enable, as
an ECO on the partition's release 1.0 layout (the specification's section
on release 1.1).
Software sees four changes. The five counters hold at 0xFFFF_FFFF instead
of wrapping. The ID register reads revision 2 (0x5DD0_0802 at
NUM_TEST_PATTERNS = 8), so a driver tells the releases apart by the ID's
low byte. A configuration write whose register change falls in the last
``clk`` cycle of a main reset now reaches the engines. In release 1.0 such
a write was lost when it was an odd-numbered configuration write since the
register reset (the first, the third, and so on): the registers read back
the new value while the engines kept the old one until the next write or
main reset. With release 1.0, software can avoid it by writing the
configuration again after every main reset, once STATUS bit 0 reads 0.
A STATUS read captured at edge R0+2, the first that can start a transfer
after a register reset, now shows the main domain's reset like any other
read. In release 1.0 such a read returned 1 even while the main domain
ran, and a STATUS read captured at any later edge was right. With release
1.0, software can avoid it by not taking STATUS from a read captured at
R0+2, for example by reading it again.

The figures below are the flow's counts of runs ``eco-base-14`` and
``eco-step-14``, timed with the ECO'd partitions, which sign-off's frozen
check confirms (``signoff-top-eco-7``, ``signoff-top-stepping-eco-6``). Of the new cones' 633 gates, those that the repairs did
not rebuild are the gates added.

=============================== ========================== ==========================
item                            base                       stepping
=============================== ========================== ==========================
registers whose logic changed   167: the five counters,    the same
                                read-data bits 0 and 1,
                                the configuration copy's
                                toggle synchronizer and
                                last toggle seen, and
                                STATUS's synchronizer
gates added (new cones)         621                        617
buffers and rebuilt gates added 560                        367, two of them buffers
by the repairs                                             for scan-enable hold in
                                                           shift
gates removed (released cones)  723                        669
released cells moved or resized none                       none
nets routed again               2,408                      2,182
ports, pins, outline, clock     unchanged                  unchanged
tree, scan chains
=============================== ========================== ==========================

The views that change are the top's GDS, routed netlist, SPEF, and its
LEF and timing models, which ``make handoff`` now writes from the ECO'd
layouts, the partition's GDS, routed netlist, SPEF and timing models, which
it writes from the ECO'd partition (four buffers more on the scan enable
in the base and six in the stepping, 5 and 8 nets routed again, nothing
else moved), and the constraints of both
levels, which are now written from the routed layouts (see Revisions
above). The pins of both levels and the partition's LEF are those of
release 1.0. No register was added, so the scan chains keep their lengths
and order.

Standing misses
---------------

These misses are open in release 1.0 (commit fe8b707). The figures come
from its ``make signoff`` run (``signoff-engine-5``, ``signoff-top-9``,
``signoff-engine-stepping-3`` and ``signoff-top-stepping-2``). The working
build of release 1.1 keeps them. The partitions' scan-enable hold in shift
(see Port budgets), which failed the released engines at sign-off, is
mended by the partitions' ECO: both ECO'd engines are SIGNOFF PASS
(``signoff-engine-eco-2``, ``signoff-engine-stepping-eco-2``, with the
ECO's goals), and both ECO'd tops are SIGNOFF OPEN, 29 passed, with only
the ir row open (``signoff-top-eco-7``, ``signoff-top-stepping-eco-6``).

=========================================== ============== ==================== ====================
item                                        limit          base                 stepping
=========================================== ============== ==================== ====================
top sign-off verdict                        SIGNOFF PASS   SIGNOFF OPEN: 28     SIGNOFF OPEN: 29
                                                           passed, ir open      passed, ir open
engine sign-off verdict                     SIGNOFF PASS   SIGNOFF PASS         SIGNOFF PASS
IR drop at the top, partition nodes         1.5%           5.3% (VDD), 5.6%     5.7% (VDD), 5.9%
                                                           (VSS); elsewhere     (VSS); elsewhere
                                                           0.73% and 0.81%      0.77% and 0.80%
M4.S.2 at the reorder memories' pin walls   none           134 pairs in the     the same
                                                           kit's abstract
flow against sign-off, engine outputs       5 ps           26.3 ps (flow        34.3 ps (flow
                                                           pessimistic)         pessimistic)
=========================================== ============== ==================== ====================

The IR and M4.S.2 items are judged by the sign-off command in ways that no
layout changes: it takes each partition's whole power at a single node on
M1 at its centre, although the top joins each partition's M6 supply pins by
a via at every crossing of its M7 straps (1,624 per net and partition in
the base, 1,508 in the stepping), and the project's own computation of the
top's drop from the feed points to those pins reads 0.82% (VSS) and 0.28%
(VDD) in the base and 0.79% and 0.28% in the stepping; and it draws the kit's own abstract of the
256x128 memory, whose pins stand 24 nm from its supply bars. Both stay open
with those reasons. The tops met setup (+13.3 and +21.1 ps) and hold (+10.2
and +9.7 ps) at sign-off, and the engines setup (+20.7 and +11.1 ps), hold
(+8.4 and +8.2 ps) and IR drop (0.63% and 0.58%). The flow's timing at the engines'
``scan_out`` ports is pessimistic against sign-off's, because the layout
tools' timer takes the early clock arrival of the output delay's reference
register, so sign-off's figures at those ports are the ones to use.
