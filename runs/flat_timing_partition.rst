Flat timing: the 19 ps lost inside a partition
==============================================

Flat timing of release 1.0 (``flat-timing-5``) kept +1.8 ps of setup at SS
in func, on a path inside ``u_engine2`` whose own run reads +20.6 ps: from
``u_decoder.g_rel[11].q[463]`` to ``u_decoder.u_lrp.u_east.oct_index_q[54]``,
the least-reliable search. The fourth pass's record put the loss down to the
clock, since in the top the launching register is clocked 85 ps after the
capturing one. We timed that path again on the release layouts, flat and in
the engine alone, and the clock costs it exactly the same at both levels.
The 18.9 ps are in the data path, because the flat session times a gate's
inputs joined together, while every layout session and sign-off time them
one by one.

What was run
------------

The layouts are the base engine and top in ``build/`` (the current main, the
same layout as fe8b707). Each run is one timer session per mode and corner,
on the netlists, extracted parasitics and constraints that ``make
flat-timing`` reads, with four threads.

========================= ===============================================================
run                       session
========================= ===============================================================
``flat-review-1``         ``flow/common/flat_timing.tcl`` as it stands, four sessions
``flat-review-2``         the same, with the estimates hook sourced after the link, as
                          ``flow/common/load.tcl`` does in every layout stage
``engine-review-1``       the engine alone on its own func constraints, without the hook
``engine-review-2``       the same, with the hook
``engine-review-3``       as ``engine-review-2``, with the clock port driven at 20.5 ps
                          instead of by the constraints' BUFx4
``step-flat-review-1``    the stepping's layouts, func SS, as ``flat-review-1``
``step-flat-review-2``    the same, with the hook
========================= ===============================================================

``flat-review-1`` repeats ``flat-timing-5`` to the tenth of a picosecond:
func SS setup +1.8 ps, func FF hold +8.3 ps, shift hold +21.6 ps (SS) and
+8.3 ps (FF).

The clock
---------

Both registers hang on clock gates of the decoder (``g_gate[11]`` and
``g_gate[12]``), whose branches part at the engine's second tree level,
``clkbuf_2_1__f_clk``. No SRAM clock branch is on the path. The top drives
the partition's clock pin from its leaf buffer ``clkbuf_leaf_2_clk``.

==================================================== ================= =================
figure (SS, func, ps)                                engine alone      flat, u_engine2
==================================================== ================= =================
clock at the partition's pin, late and early         16.2, 14.1        281.5, 247.2
slew at the partition's clock pin, late              46.2 (BUFx4)      20.5
launch register's clock, late                        326.6             594.2
capture register's clock, early                      274.6             509.7
launch after capture                                 52.0              84.5
common path pessimism removed                        13.3              45.8
cost of the clock to the path                        38.7              38.7
data path, inputs joined                             660.6             660.6
data path, inputs one by one                         641.8             641.8
slack, inputs joined                                 +1.8              +1.8
slack, inputs one by one                             +20.6             +20.6
==================================================== ================= =================

In the engine alone the clock starts at the BUFx4 driver of the
constraints, so its first row is that driver's delay. The 85 ps is real,
but it is not a loss. The derates act on the top's 250 to 280 ps of clock
as well, and common path pessimism removal gives back the whole difference
at the common buffer. The flat report shows the launch clock there (late),
the capture clock one period on (early), and the credit:

::

       4   24.17   30.14   35.96  372.20 ^ u_engine2/clkbuf_2_1__f_clk/Y (BUFx16f_ASAP7_75t_L)
       4   22.30   29.09   31.70 1066.36 ^ u_engine2/clkbuf_2_1__f_clk/Y (BUFx16f_ASAP7_75t_L)
                               45.84 1273.53   clock reconvergence pessimism

With the removal turned off in the same session the path reads -44.1 ps,
so it does act across the partition's pin. The engine's constraints assume
a slower clock port than the top delivers: the BUFx4 driver gives 46.2 ps
(late) at ``clk``, and the top's leaf buffers give 16.2 to 20.6 ps at
``u_engine0`` to ``u_engine2`` and 25.4 to 28.1 ps at ``u_engine3``. The
slew only changes the common root, though. ``engine-review-3`` moved the
two registers' clocks 18 to 21 ps earlier and kept +20.63 ps. Flat, all
four engines read +1.76 ps on this path, although their pins see the clock
at 281 to 297 ps with slews from 20 to 28 ps.

The data path
-------------

Without the hook, the router's timer times the joined inputs of a gate
together, and three multi-input gates on the path read slower:

=============== ==================== ============== ================ ==========
gate            cell                 inputs joined  one by one       difference
=============== ==================== ============== ================ ==========
``_126202_``    AO32x1_ASAP7_75t_SL  39.13          35.49            3.64
``_134372_``    OA332x1_ASAP7_75t_SL 45.84          38.33            7.51
``_143570_``    OA332x1_ASAP7_75t_SL 46.10          38.58            7.52
two others      AO32                 --             --               0.19
path                                 660.64         641.78           18.86
=============== ==================== ============== ================ ==========

``tools/README.rst`` records the same effect on one OA332x1 of the top's
scan enable fan-out. Every layout stage sources the hook through
``flow/common/load.tcl``, but ``flow/common/flat_timing.tcl`` reads the
netlists itself and never does. A bare session of the engine alone
(``engine-review-1``) reads +1.76 ps on the same path as well.

Flat timing with the hook
-------------------------

======================= ================= =================
figure (ps)             ``flat-review-1`` ``flat-review-2``
======================= ================= =================
func SS setup           +1.8              +13.2
func SS hold            +21.6             +21.6
func FF setup           +139.4            +139.4
func FF hold            +8.3              +8.3
shift SS setup          +6064.8           +6076.7
shift SS hold           +21.6             +21.6
shift FF setup          +6939.5           +6945.2
shift FF hold           +8.3              +8.3
======================= ================= =================

With the hook the worst flat setup path is the top's own, from the
distributor to ``u_distributor.g_stage[3].word_q[198]`` at +13.16 ps, the
figure of ``top-route-j`` (+13.2 ps) and near that of ``signoff-top-9``
(+13.3 ps). The partition's path reads +20.63 ps in every engine, its own
run's figure. ``scripts/check_flat_timing.py`` passes on both runs.

Fix
---

``flow/common/flat_timing.tcl`` now sources the hook after ``link_design``,
as ``flow/common/load.tcl`` does. The layouts do not change with it, and
flat timing of the released layouts reads as in ``flat-review-2``. The
+1.8 ps of ``flat-timing-5`` was a pessimism of the flat session, 18.9 ps on
this path, and not a loss of the layout, and the clock skew that the fourth
pass's record named costs nothing. The engine's next layout needs no change
for it: driving its clock port at the top's 20.5 ps instead of the
constraints' BUFx4 moved the two registers' clocks 18 to 21 ps earlier and
kept the path at +20.63 ps.

If the engine's constraints are touched anyway, its clock port can be
modelled with the slowest slew that the top delivers (28 ps, at
``u_engine3``) in place of the BUFx4 driver, which brings the engine's own
insertion delay about 20 ps nearer to what the top sees.

The stepping is not hurt at its worst path. Its func SS session read
+20.9 ps with and without the hook (``step-flat-review-1`` and
``step-flat-review-2``), the stepping top's own distributor path, as
``step-flat-timing-2`` did. Its worst engine path reads +25.3 ps with
joined inputs and above +32 ps one by one. The stepping's other modes and
corners and the typical corner were not run.
