Release 1.1: goals of the partitions' ECO, and ``scan_en`` on the delivered layouts
===================================================================================

The partitions' scan-enable ECO (``runs/release_1_1_scan_enable.rst``) was
signed off with a ``[frozen]`` table against the released layouts, but with
no goal of its own: the goals check of ``signoff-engine-eco-1`` and
``signoff-engine-stepping-eco-1`` judged the locked die-area goal alone,
and the ECO's frozen figures (cells added, removed, moved and resized, and
nets routed again) were reported and compared with nothing. The documents
also quoted the tops' ``scan_en`` hold in shift from layouts made before the
partitions' ECO (``scan-enable-eco-3``: +41.7 ps base, +12.6 ps stepping at
FF; flat timing from ``eco-flat-base-13`` and ``eco-flat-step-13``). No
layout changed here: every run below is on the working build of ea4d40b,
whose layouts are those of ``runs/release_1_1_scan_enable.rst``, and the
sign-off runs judge it with the goals that 23e83a2 adds.

Goals
-----

``signoff/sdd_engine_eco.toml`` and ``signoff/sdd_engine_stepping_eco.toml``
now hold five goals each, derived in the specification's section on release
1.1 (ECO targets) from what the ECO's plan puts in:

============== ====== ========
goal (at most) base   stepping
============== ====== ========
cells_moved    0      0
cells_resized  0      0
cells_removed  0      0
cells_added    24     6
nets_rerouted  45     9
============== ====== ========

``cells_added`` counts one port buffer, the hold buffers of the pin that
missed (ceil((10 + 46.3) / 15) - 1 = 3 and ceil((10 + 48.1) / 15) - 1 = 3,
the port buffer counting as one, with the misses that the repair's log
reads before the ECO), and one buffer for each scan-enable pin that held by
10 to 25 ps in the released layout. ``nets_rerouted`` counts two nets for
the port buffer and for each later buffer, and one for each of the three in
front of the pin that missed.

The pins near the margin were counted by ``shift-hold-near-1``, a scratch
session on each released engine with the repair's own timing: the final
stage's settings with the shift constraints, the routed DEF extracted as
sign-off does, and every path from ``scan_en`` with less than 40 ps of hold
slack listed. It reads the pin that missed at -46.2 ps (base; the repair's
log has -46.3 ps, with SS and FF loaded where this session also loads TT)
and -48.1 ps (stepping).

=========================== ====== ========
released hold in shift      base   stepping
=========================== ====== ========
pins under 10 ps            1      1
pins from 10 to 25 ps       20     2
pins from 25 to 40 ps       177    0
=========================== ====== ========

The base's 20 are ``u_west.u_forward.state_q`` flops from +13.1 ps up; the
stepping's 2 are ``u_config.forward_triple[44]`` and ``[46]`` at +21.1 and
+21.2 ps, the two that its ECO's second round buffered after they read
+6.9 ps: taking the inverter and the flop off the port's net made the rest
of the port's tree 14.2 ps earlier there. The base's 20 stayed above the
margin after the first round, so its ECO took one round.

Sign-off
--------

``signoff-engine-stepping-eco-2`` (``-j 7``): **SIGNOFF PASS**, 29
passed. Goals 6 of 6: ``cells_added`` 6 (at most 6), ``nets_rerouted`` 8
(at most 9), ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
and the locked die area. Frozen 6 of 6, electrical 13 of 13, slack 36 of
36 (setup +11.1 ps, hold +8.2 ps; hold in shift +24.9, +14.2 and +8.2 ps
at SS, TT and FF), ir 0.58%, drc on 96 windows, lvs, mutants 29 of 30 and
16 of 20 (excerpt ``runs/excerpts/signoff-engine-stepping-eco-2.txt``).

``signoff-engine-eco-2`` (``-j 8``, run alone): **SIGNOFF PASS**, 29
passed. Goals 6 of 6: ``cells_added`` 4 (at most 24), ``nets_rerouted`` 5
(at most 45), the other three 0. Frozen 6 of 6, electrical 13 of 13, slack
36 of 36 (setup +20.7 ps, hold +8.4 ps; hold in shift +21.7, +14.6 and
+8.4 ps), ir 0.63%, drc on 103 windows, lvs, mutants 29 of 30 and 16 of 20
(excerpt ``runs/excerpts/signoff-engine-eco-2.txt``). A first run of it,
side by side with the stepping's at ``-j 7`` each, was killed for memory
(the machine's 47 GB) after 16 minutes; it was run again alone.

Every figure but the goals equals that of ``signoff-engine-eco-1`` and
``signoff-engine-stepping-eco-1``: the layouts are the same.

The ECO'd tops' levels check reads these verdicts. ``levels-step-1``
(``signoff run signoff/sdd_top_stepping_eco.toml --only levels``, its own
``--out``): levels 1 of 1 passed, SIGNOFF PARTIAL, since the other checks
were left out. The stepping's whole run followed (below).

``signoff-top-eco-7`` (``signoff run signoff/sdd_top_eco.toml -j 10
--record``, alone, after both engines' runs): **SIGNOFF OPEN**, 29 passed,
ir alone open on its ``tool:`` row (5.34% VDD and 5.55% VSS at the
partitions' single nodes). Levels passed on the new engine verdicts, drc on
563 windows (nothing failing under the M4.S.2 row), lvs, goals 8 of 8
(1,181 cells added of at most 1,800, 2,408 nets routed again of at most
4,500, 723 removed of at most 800, none moved or resized), frozen 7 of 7,
setup +13.6 ps, hold +10.2 ps, hold in shift +27.4, +17.7 and +10.2 ps at
SS, TT and FF, mutants 27 of 30 and 18 of 20 (excerpt
``runs/excerpts/signoff-top-eco-7.txt``). It took 91 minutes, and the
machine's used memory peaked at 37.3 GB. This is the base's ECO'd top's
first whole run with the ECO'd engines; before it, its checks were judged
over two partial runs (``signoff-top-eco-6``, ``signoff-top-eco-6-drc``).

``signoff-top-stepping-eco-6`` (``-j 10 --record``, alone, after the base's
top run, on the working build of 03bd0f9, whose files are the same):
**SIGNOFF OPEN**, 29 passed, ir alone open on its ``tool:`` row (5.67% VDD
and 5.92% VSS). Levels passed on the new engine verdict, drc on 533
windows, lvs, goals 8 of 8 (984 cells added of at most 2,350, 2,182 nets
routed again of at most 6,100, 669 removed of at most 800, none moved or
resized), frozen 7 of 7, setup +17.6 ps, hold +9.7 ps, hold in shift
+27.1, +17.2 and +9.7 ps at SS, TT and FF, mutants 27 of 30 and 18 of 20
(excerpt ``runs/excerpts/signoff-top-stepping-eco-6.txt``). It took 77
minutes; used memory peaked at 35.8 GB. The 15 figures that it records in
``runs/signoff.csv`` equal those of ``signoff-top-stepping-eco-5``.

``scan_en`` on the delivered layouts
------------------------------------

Two scratch timing sessions time the paths from ``scan_en`` on the ECO'd
tops as they stand (with the ECO'd partitions):

- ``scan-enable-eco-4``: the ECO'd top with the ECO'd partitions' timing
  views, one session a revision and corner (SS, TT, FF), the shift
  constraints and the top's extracted SPEF; every path from ``scan_en`` to
  the 12,417 endpoints at the top.
- ``scan-enable-flat-1``: the flat timing script's loading (both levels'
  routed netlists and SPEFs, the timer settings of the layout stages), one
  session a revision and corner (SS, FF), with only the paths from
  ``scan_en`` reported, to the top's 12,417 endpoints and the four
  partitions' 89,844.

=================================== ================= =================
worst slack from ``scan_en``        base              stepping
=================================== ================= =================
top, partitions as models, hold     +41.8 ps (FF)     +13.1 ps (FF)
top, partitions as models, setup    +5,417.7 ps (SS)  +5,175.4 ps (SS)
flat, the top's endpoints, hold     +42.1 ps (FF)     +11.2 ps (FF)
flat, the partitions', hold         +365.6 ps (FF)    +444.8 ps (FF)
flat, setup                         +4,982.3 ps (SS)  +5,178.0 ps (SS)
=================================== ================= =================

The base's worst hold is at ``u_reset_sync_main.copy_q[1]``, the
stepping's at ``u_distributor.g_stage[3].word_q[5]``, behind the top ECO's
two buffers. Against ``scan-enable-eco-3`` (before the partitions' ECO) the
tops read +0.1 ps (base) and +0.5 ps (stepping) more, from the ECO'd
partitions' views. Flat, the partitions' endpoints hold by far more than
the partition alone shows (+25.4 and +21.8 ps from its own port), since the
top's buffer tree delays ``scan_en`` before it reaches each partition's pin.

Misses and weaknesses
---------------------

- The later rounds' share of ``cells_added`` and ``nets_rerouted`` rests on
  the port buffer making the rest of the port's tree earlier by less than
  one 15 ps step. In the stepping it was 14.2 ps. A pin that lost more
  would take two buffers, and the goal would then fail rather than pass.
- The stepping meets ``cells_added`` with no room (6 of at most 6), since
  both of its pins near the margin came under it and were buffered.
- The count of pins near the margin comes from a scratch session, not a
  committed check, and it loads the TT corner too, where the repair loads
  SS and FF (the pin that missed reads 0.1 ps apart in the base).
- ``scan-enable-eco-4`` and ``scan-enable-flat-1`` are scratch sessions,
  not committed checks. The flat one ran at SS and FF, not TT.
- Neither ECO'd top was laid out or timed again by the flow here; their
  sign-off runs judge the layouts of 28433f1.
