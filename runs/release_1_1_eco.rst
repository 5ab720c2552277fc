Release 1.1: the counters' ECO
==============================

Release 1.1 lays the saturating counters and ID revision 2 into both
revisions' release 1.0 tops as a functional ECO (the specification's section
on release 1.1). All runs below start from the release 1.0 layouts, which
``make`` rebuilt byte for byte from the released scripts: the base top at
+13.2 ps setup and +10.2 ps hold, the stepping's at +20.9 and +9.7 ps, as in
``top-route-j`` and ``step-top-route-5``. Slack is the flow's final stage on
sign-off's kind of extraction, SS setup and FF hold.

How the cones were found
------------------------

The first runs copied each changed register's whole cone from the patched
netlist. That copied the FIFO's drop logic and the collector's statistics
with the adders, placed them in the spine far from their inputs, and missed
setup by 787 ps (``eco-base-1``). Later runs end a copied cone where the
routed netlist already has a net with the same values on random states, and
each way of matching was broken once by a false match:

========================= ===================================== =================================================
run                       matching                              what failed, and how it was seen
========================= ===================================== =================================================
``eco-base-2``            640 states                            nearly constant nets matched: ID bits 0 and 1 and
                                                                ``STAGED_COUNT`` kept their 1.0 logic (limit
                                                                testbench: ID 0x5DD0_0801, count wrapped)
``eco-base-3``            5,120 states, nets that take a value  none seen; equivalence not run to the end
                          in under 16 of them never matched
``eco-base-5``            as ``-3``                             19 ``DROP_COUNT`` and ``STAGED_COUNT`` bits
                                                                differed (sign-off's equiv and gate-level checks
                                                                in a stopped ``signoff-top-eco-1``; another set of
                                                                states showed 2 differences in 5,120)
``eco-step-5b``           as ``-3``, and four further sets      ``drop_count_q[29]`` and ``[30]`` (the new screen,
                                                                ``make eco-verify-top``)
``eco-base-6``,           as ``-5b``, and no net of the         none: 162 of 162 registers agree on 40,960 further
``eco-step-6``            released cones ever reused            states, and the base is proved equivalent
========================= ===================================== =================================================

The released adders' carries agree with the new adders' wherever the
counter's step is 0, and the step comes from wide FIFO and collector logic
that random register states seldom drive to anything else. No count of
states makes that safe, so the released cones are not reused at all.

The counter logic
-----------------

``eco-step-3`` took the saturation from the carry out of a 33-bit sum and
missed setup by 22.7 ps at ``drop_count_q[18]``: the step, which arrives
from the input column about 320 um away, went through the carry and a
buffered fan-out of 32 to every bit. The patch now builds each counter from
``sdd_saturating_add``, where the wide term comes from the count alone and
the step meets one OR gate more than in the plain sum. The stepping's worst
counter path went from -22.7 ps to +9.3 ps (``eco-step-5``).

Layout
------

``eco-base-4`` was rejected by the equivalence check: a copied full adder's
second output, whose value the routed netlist already had, drove that routed
net too (``_32218_ has two sources``). Such outputs are now left open, and
the script stops if a new gate would drive a routed net. In the same runs
sign-off's frozen check found 24 released cells moved by the repair on
extracted wires, which legalizes after it and moves cells that are only
untouchable, and that repair padded hold at 79 and 139 endpoints that met it
(``tools/README.rst``). The repair stage now locks every released cell and
keeps a hold margin just under zero.

The new gates are repaired first on the placement's wire estimate, with
every released cell untouchable. The aim of that repair decides how much of
the timing the repair on extracted wires has left to do:

===================== ============ ============ ============ ============
placement repair aim  base before  base after   step. before step. after
===================== ============ ============ ============ ============
0 ps                  -12.0        -12.0        -14.4        -6.3
20 ps                 +5.5         +13.2        -13.1        -10.6
40 ps                 +7.1         +10.6        +2.3         +9.3
===================== ============ ============ ============ ============

(``before`` and ``after`` are the repair on extracted wires, in ps, on the
``eco-*-5`` cones.) At 20 ps the stepping's worst path ran through released
adder carries stitched into new ones, eleven gates from the step to the
register; the later cones no longer reuse those. The flow keeps 40 ps.

Results
-------

=========================== ================= ================= ================= =================
figure                      base 1.0          base 1.1          stepping 1.0      stepping 1.1
=========================== ================= ================= ================= =================
run                         ``top-route-j``   ``eco-base-6``    ``step-top-       ``eco-step-6``
                                                                route-5``
setup, SS (ps)              +13.2             +12.7             +20.9             +10.1
hold, FF (ps)               +10.2             +10.2             +9.7              +9.4
worst counter path (ps)     +37.1             +17.4             +44.0             +10.1
router violations           0                 0                 0                 0
gates copied / kept         --                699 / 624         --                699 / 644
buffers of the repairs      --                998               --                1,467
gates removed               --                717               --                664
cells added (frozen)        --                1,622             --                2,111
nets routed again (frozen)  --                4,073             --                5,555
released cells moved        --                0                 --                0
frozen items                --                7 of 7            --                7 of 7
screen against patched      --                162 of 162        --                162 of 162
counter limit testbench     --                LIMITS PASS       --                LIMITS PASS
equivalence to patched RTL  --                EQUIVALENT        --                EQUIVALENT
partition drop (VSS)        0.82%             0.82%             0.79%             0.79%
=========================== ================= ================= ================= =================

Tests of the change
-------------------

The counter-limit testbench (``tb/sdd_limit_tb.sv``, added by the patch)
forces the counter registers' D inputs near the limit for one edge, in RTL
and netlists alike, then drives traffic through the ports and reads the
counters through the register port. It passed on the patched RTL, the
patched netlist and both ECO'd netlists (``make eco-limits``). The three
demonstrations (``make eco-limits-demos``) each pass only when the bench
fails on every counter:

- release 1.0's RTL against the new expectation: ``ID read 5dd00801,
  expected 5dd00802`` and ``CW_COUNT read 00000023, expected ffffffff``,
  with such a line for each counter (``LIMITS FAIL (11 errors)``); the same
  RTL passes with the old expectation;
- the patched RTL against the old one: ``CW_COUNT read ffffffff, expected
  00000023`` and the like (``LIMITS FAIL (9 errors)``);
- the patched RTL with the saturation taken out of ``sdd_saturating_add``
  (``eco/mutants/no_saturation.patch``): ``LIMITS FAIL (9 errors)``.

The bench never reaches a ``CORR_BITS`` step above 5 or a ``DROP_COUNT``
step above 2 through the ports, so the largest steps are covered by the
equivalence proof only. Sign-off's own testbench cannot reach the limit
(it may not reach inside the design), so a mutant inside the saturation is
caught there only if it also changes counting below the limit.

``doc/images/sdd_top_eco_routed.png`` (``make picture-eco``) shows the
base's ECO'd top with the 1,622 added cells in orange. They lie along the
spine between the input column and the collector, with a group in the
channel above the register block: the counters' registers are spread over
the spine where the release 1.0 placement put them, and the repairs'
buffers follow the steps' long nets from the input column and the
collector.

Sign-off of the ECO'd tops
--------------------------

Each ECO'd top was signed off with its own configuration after its
engine's run on the same GDS, one run at a time, on the working build.
``signoff-top-eco-1`` (base, on the cones of ``eco-base-5``) was stopped
after its gate-level and equivalence checks had failed on the false match
described above.

============================ ================================== ==========================================
check                        base (``signoff-top-eco-2``)       stepping (``signoff-top-stepping-eco-1``)
============================ ================================== ==========================================
verdict                      SIGNOFF OPEN: 29 passed, ir open   SIGNOFF OPEN: 29 passed, ir open
                             on its ``tool:`` row               on its ``tool:`` row
setup (SS), hold (FF)        +12.8 ps, +10.2 ps                 +10.2 ps, +9.4 ps
frozen                       7 of 7 (717 removed gates          7 of 7 (664 removed gates
                             excepted)                          excepted)
goals                        8 of 8                             8 of 8
equiv, rtl, gatesim          passed                             passed
mutants                      27 of 30, 18 of 20                 27 of 30, 18 of 20
ir at the partitions' nodes  5.34% (VDD), 5.55% (VSS)           5.67% (VDD), 5.92% (VSS)
drc                          563 of 2,812 windows passed;       533 of 2,664 windows passed;
                             nothing fails under the M4.S.2 row nothing fails under the M4.S.2 row
============================ ================================== ==========================================

The engines were signed off again as released, SIGNOFF PASS in both
(``signoff-engine-6``, 28 checks, and ``signoff-engine-stepping-4``, 29),
with the figures of release 1.0's runs. The five surviving mutants of the
base run are the release's (``runs/mutants_top_1_0.rst``) less mutant 4,
which the 1.1 testbench now catches; none lies in the new logic. Excerpts
are in ``excerpts/``.

Not run
-------

The clean ``make signoff`` of the release 1.1 commit has not been run yet,
so release 1.1 has no verdict of its own; the figures above, the sign-off
runs included, come from the working build of 573a5bf. The flow read the
ECO'd tops' setup within 0.1 ps of sign-off (+12.7 against +12.8 ps, +10.1
against +10.2 ps); the endpoint-by-endpoint comparison of
``scripts/compare_timing.py`` was not run on them. CI proves the base's equivalence on every landing, and
``make signoff`` both revisions'.
