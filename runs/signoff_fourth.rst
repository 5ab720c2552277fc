Fourth sign-off pass: the stepping on 519 rows, strap ends, the SRAM clock feeds and the reorder memories' walls
==================================================================================================================

What was run, on which commits, what failed and what followed. Layout figures
are the flow's own, read on sign-off's extraction (``extract_signoff``).
Sign-off's own figures are in ``signoff.csv`` and the excerpts in
``excerpts/``.

A new build machine
-------------------

The pass began on a machine with an empty build folder, so every stage ran
again from the committed files. The base engine came out as before: setup
+9.7 ps, hold +9.1 ps, 29,129 um2 and 61.1%, the figures of
``engine-route-4``, so the pinned thread count still repeats a layout
exactly.

The stepping's rows
-------------------

The first stepping engine on 522 rows held 64.9%, 0.1 point short of
66 +- 1 (``step-engine-route-1``). The stepping now has 519 rows, 38 fewer
than the base, so each partition loses 10.26 um and the die 20.52 um (5.5%
of its height). The base's west and east pin windows follow from that
shrink (``PARTITION_SHRINK``), so the base's top was laid out again as well.

========================= ================ =================== ================
run                       rows             setup / hold (ps)   area, use
========================= ================ =================== ================
``step-engine-route-1``   522              +20.9 / +5.7        28,911, 64.9%
``step-engine-route-2``   519              +8.3 / +5.5         28,847, 65.2%
``step-engine-route-3``   519, new feeds   +11.0 / +8.2        29,060, 65.6%
========================= ================ =================== ================

Strap ends past the die
-----------------------

The stepping's router left 136 violations, every one "outside die" on M7
(``step-top-route-1`` and again ``step-top-route-2``). The top's core fills
its die, so the M1 and M2 rails of the edge rows lie half outside it
(y = -9 nm and 9 nm past the top), as the cells' own rails do, and pdngen
ran every strap to the rails' ends: 136 M7 straps and 22 others ended 9 nm
past the die, in the base too. The grid script now clips strap shapes and
the supply pins on them to the die (the rails are left as they are). The
stepping's router then left no violation (``step-top-route-3`` onward).

The same pass found that the stepping's pin step, which takes the base's
pins from a table, had also taken the supply nets' rows: each row replaced
every shape of its net, so the stepping's VDD and VSS kept one pin shape
each. Supply pins now come from the stepping's own grid; the pin comparison
compares signal pins and the supply nets' names, as before.

Scan ports' hold in shift
-------------------------

``step-top-route-2`` missed hold by 3.3 ps at FF in shift, from
``scan_in[34]`` to the first flop of its chain in the spine, which sits
10.26 um nearer the south edge than in the base. Functional mode has no
hold check on the scan ports, and the flow repairs in functional mode, so
the flow's constraints now carry shift's minimum delay of 0 on the scan
ports (``constraints/sdd_top/flow.sdc``). No later run misses hold.

SRAM clock feeds
----------------

In ``step-top-route-2`` the worst setup path was the staging read
(-4.1 ps), and the ECO's rounds had read +25.9 ps on the router's own extraction,
30 ps more than sign-off's. With the ECO's aim raised from 25 to 35 ps, the
next layout (``step-top-route-3``) came out worse, -23.4 ps, and both ECO
rounds were undone. Its worst path:

=============================================== =========
point                                           time (ps)
=============================================== =========
south staging SRAM's clock pin (``u_low``)      541.0
read data out (239.8 ps in the SRAM)            780.8
five cells over about 330 um to the spine       1209.8
capture register's clock (distributor stage 3)  496.5 + 740
slack                                           -23.4
=============================================== =========

The SRAM was clocked 45 ps after its capture registers where it should be
60 ps before the registers' mean. The tree step had tried 19 feeds for it:
those early enough came out with a branch slew of 107 to 182 ps, over the
80 ps limit, since the branch had one repeater every 160 um and no more.
Each feed is now also tried with one and two repeaters more. In the next
layouts every staging and reorder SRAM found a legal feed within 27 ps of its
target at the tree step's estimate, and the same path class closed:

========================= ======================= ============================
run                       setup / hold (ps)       note
========================= ======================= ============================
``top-route-i1``          +19.2 / +10.3           base, new pin windows
``step-top-route-2``      -4.1 / -3.3 (shift FF)  136 strap ends (router)
``step-top-route-3``      -23.4 / +9.2            clipped straps, scan hold
``top-route-i``           +27.9 / +10.1           new feeds
``step-top-route-4``      +31.1 / +9.1            new feeds, router clean
========================= ======================= ============================

The flat timing of both levels together then read func SS setup +1.8 ps and
FF hold +8.3 ps in the base (``flat-timing-4``), and +25.3 and +8.2 ps in the
stepping (``step-flat-timing-1``). The base's worst flat path lies inside a
partition (``u_engine2``, the decoder's least-reliable-position stage), whose
own run reads +20.6 ps. This record first put that down to the clock, since
in the top the partition's launching register is clocked 85 ps after its
capturing one. That was wrong: common path pessimism removal gives the
difference back, and the 18.9 ps come from the flat session timing a gate's
inputs joined, where every layout stage and sign-off time them one by one
(``runs/flat_timing_partition.rst``).

The reorder memories' walls (M4.S.2)
------------------------------------

The markers at x = 717.306 to 717.330 um, which earlier passes put down to
the SRAM grid's vias and then to the router's pin access, lie between the
reorder macro's own shapes. Its LEF (the kit's fakeram_256x128) puts the
signal pins at x = 0 to 0.024 um and the VDD and VSS bars from 0.048 um,
and 67 of its pins share their M4 track with a bar: 24 nm end to end, under
M4.S.2's 40 nm. The kit's fakeram7_64x256, which the engine's drc passes,
leaves 60 nm. The block's stream draws nothing of the macro, and the kit's
M4.S.2 rule, run by hand on a clip of that stream over part of a reorder
macro's pin wall (x 715 to 720 um, y 222 to 240 um, layout ``top-route-i1``),
found no marker; sign-off's drc check draws the kit's black box and so
finds the macro's own pairs in any window over its wall. The requirements
name the 256x128 macro, so no layout can remove them.

The row in ``signoff/pending`` is therefore a ``tool:`` row, and the
project's own check stands in: ``make macro-walls-top``
(``scripts/check_macro_walls.py``) holds the block's own M4 to the macro's
pins at its walls. On the base's routed top it read 134 pairs in the
macros' abstracts, no metal of the block over the macros away from their
pins and bars, and none beside a bar's end. Its tests fail on a wire that
runs 12 nm past a pin, on metal over the macro, on a wire ending beside a bar
and on a macro that is missing.

A drc-only run of sign-off on the base (``signoff-top-6-drc``) was stopped
after 49 of its 563 windows, to give the machine to the full runs below.

Exceptions
----------

``[[retimed]]`` in the top's configurations named the whole collector and
staging. Run without it (``retimed-probe``), the rtl check could not pair
2,072 of 12,380 registers, all in twelve registers of the collector and
staging; with those twelve listed it passed (two compare points rest on
20,000 random cycles). ``[[allow]] unread_input`` now names the twelve write
data bits that no register's field holds (7, 15 and 22 to 31) instead of the
whole bus.

Sign-off
--------

Each run is ``make signoff-engine`` or ``make signoff-top`` (``--record``)
for one revision on the committed layouts. The full ``make signoff`` runs
the same steps in this order; it was not run in one piece from a clean
checkout in this pass.

``signoff-engine-4`` (base engine, 4 jobs) says **SIGNOFF PASS**: 28 checks,
setup +20.7 ps, hold +8.4 ps, IR drop 0.63% (VDD) and 0.63% (VSS), port
skew 12.7 ps against 37, mutants 29 of 30 and 16 of 20, drc on 103 windows.
``signoff-engine-stepping-2`` (stepping engine) says **SIGNOFF PASS**: 29
checks with frozen (no port, pin or pin-order change against the base),
setup +11.1 ps, hold +8.2 ps, IR drop 0.58% and 0.55%, port skew 10.5 ps,
drc on 96 of 480 windows. Excerpts are in ``excerpts/``.

The first run of the base's top (``signoff-top-6``) went beside the stepping
engine's run and was ended by the kernel for memory after its corners check
(the two runs held 12.9 and 11.6 GB, with their tools on top, of 47 GB). The
top's runs then went alone on 14 jobs.

The flow against sign-off on the engines (``excerpts/compare/``): within
1.2 ps on the 20 worst endpoints of every mode and corner, but for one
output port in each: the flow is pessimistic by 26.3 ps on ``scan_out[4]``
at TT in the base, and by 18.7 to 34.3 ps on ``scan_out[2]`` in the
stepping, where sign-off reads 61 ps of slack. This is the class of the last
pass, with the same cause not found, and is left as a listed miss.

``signoff-top-7`` (base top, alone on 14 jobs) passed 28 checks and failed
ir; its verdict reads SIGNOFF FAIL, since the pending row for ir was written
while it ran. Setup +28.1 ps (SS), hold +10.1 ps (FF), port skew 12.1 ps
(clk) and 1.0 ps (reg_clk), crossings, lvs, levels (the engine's
``signoff-engine-4`` on the same GDS), mutants 26 of 30 and 18 of 20, and
drc on 563 of 2,812 windows with no marker beyond the stock classes. Those
windows missed both reorder walls, so M4.S.2 did not appear; the pairs stand
in the macro's abstract all the same, and the row stays.

The ir item failed at 7.7% (VDD) and 8.1% (VSS). The run's voltages
(``ir/VDD.voltage.csv``) show where: each partition is one node, placed on
M1 at its centre, and these four nodes alone read 49 to 56 mV; every other
node of the top stays within 6.65 mV (0.95%) on VDD and 6.28 mV (0.90%) on
VSS. The top's power is now 939.1 mW, of which 889.6 mW is macros: the check
adds each partition's own run's power (0.20 W) to its instance, where the
last pass's run read 132.8 mW in all and 1.07% of drop. The top's grid
joins each partition's M6 supply pins through 812 V6 vias from its M7
straps, and the grid did not change but for the strap ends. The row in
``signoff/pending`` is a ``tool:`` row. The project's own check
``make partition-feed-top`` (``scripts/check_partition_feed.py``) stands in
for the feed: it finds a via at every crossing of a top M7 strap with a
partition's M6 supply pin, 812 per net and partition in the base and 754 in
the stepping, and its tests fail on a missing via, on pins read unmirrored
and on a missing partition. No project check computes the drop through
those vias, which is a standing weakness. The flow's timing
against sign-off's on this run: within 0.6 ps on the 20 worst endpoints of
every mode and corner (``excerpts/compare/top_*``).

``signoff-top-stepping-1`` (stepping top, alone on 14 jobs, with the ir row
in place) says **SIGNOFF OPEN**: 29 checks passed, frozen included (no port
or pin-order change against the base), and ir open at 8.2% (VDD) and 8.6%
(VSS), again at the partitions' single nodes; every other node stays within
0.94% and 0.91%. Setup +31.2 ps, hold +9.1 ps, port skew 17.2 ps, mutants 26
of 30 and 18 of 20, drc on 533 of 2,664 windows (the walls were missed
again), levels against ``signoff-engine-stepping-2``. The flow's timing
against sign-off's: within 1.9 ps on the 20 worst endpoints of every mode
and corner.

Not run in this pass: one ``make signoff`` from a clean checkout, which runs
these four in a row; release 1.0 waits for it.

``signoff-top-8`` ran the base's top again with the ir row in place and says
**SIGNOFF OPEN**: the same 28 checks passed with the same figures, ir open at
7.7% and 8.1%, drc on the same 563 windows.
