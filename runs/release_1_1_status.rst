Release 1.1: STATUS after a register reset
==========================================

A STATUS read captured at R0+2, the first edge that can start a transfer
after a register reset alone, returned 1 (main domain in reset) while the
main domain ran. The mend is laid into each revision's routed top with the
rest of release 1.1, as one functional ECO, and each revision is signed off
with it once. Slack is the flow's final stage on sign-off's kind of
extraction unless a row is a sign-off run.

The fault and its mend
----------------------

``sdd_regs`` cleared STATUS's synchronizer ``u_status_sync`` with the
register reset. A read captured at R is answered from the second stage as
it stood after R, which holds what the first stage sampled at R-1. For
R = R0+2 the first stage was still held in reset at R0+1, so the read took
the cleared 0 (``main_running`` low) and showed STATUS 1.
``eco/status_sync.patch``, applied after the configuration reload's patch,
instantiates the synchronizer with ``RESET`` 0, so that it follows the main
domain's reset through a register reset.

The other synchronizers that a reset clears were read for the same fault:

- ``u_regs.u_acknowledge_sync`` (register reset): its first reader after a
  register reset is a counter read captured at R0+2, at R0+3. The register
  reset dropped the request at L+2, three ``reg_clk`` cycles (16 ``clk``
  cycles) before the acknowledge is sampled for that read, so the
  acknowledge has fallen by then, or the main reset has cleared it. The
  constant 0 is then what the crossing signal is. Kept.
- ``u_counters.u_request_sync`` (main reset): its 0 after a main reset
  delays the first snapshot by at most two ``clk`` edges. That snapshot is
  still one taken after the reset ended, which the interface allows, and
  the register block waits for STATUS to show the reset's end anyway. Kept.
- ``u_config.u_toggle_sync`` and ``toggle_seen_q``: mended earlier in
  release 1.1 (``runs/release_1_1_reload.rst``).

The reset synchronizers themselves have no reset.

Testbench
---------

``reg_reset_status_read`` in the main testbench presents a STATUS read
while ``reg_rst_n`` is low, once the register block has cleared (after edge
L+2), holds it so that it is captured at R0+2, and checks the value, then
reads STATUS once more. ``+test=reg_reset`` runs it at the minimum register
reset six times in traffic and six times without, 20 to 35 ``clk``
cycles apart (a random wait), so that the phase between the clocks differs
from read to read, and ``+test=main_reset`` once inside a long main reset,
where it must read 1. ``+test=reg_reset_status`` runs the six in traffic
alone. A first version presented the request right after ``reg_rst_n``
fell; the block took it before the reset had cleared it and acknowledged
it, and the bench's monitor failed on an acknowledge without a transfer.

On the RTL of the patches before the mend, ``+test=reg_reset`` fails in
all 12 reads (and nothing else), ``+test=main_reset`` passes, and
``make eco-status-demo`` requires exactly the six failures of
``+test=reg_reset_status``::

  ERROR 140.090 ns, clk edge 190: register reset 0 in traffic: STATUS read 00000001 when captured at R0+2, expected 00000000
  ...
  ERROR 504.090 ns, clk edge 682: register reset 5 in traffic: STATUS read 00000001 when captured at R0+2, expected 00000000
  BENCH FAIL (6 errors)

The demonstration's check rejects a passing run
(``make eco-status-demo STATUS_DEMO_WITHOUT=none``, on the patched RTL:
``not the expected failure (simulator exit 0, 0 of 6 reads at R0+2, 0
errors)``). On the patched RTL, ``+test=reg_reset`` (seed 12),
``main_reset`` (11 and 21), ``registers`` (4) and ``reg_reset_status`` pass
in the four-state simulator, and sign-off's bench passed 16 of 16 items,
both on the patched RTL before the counters' change below (lock, design and
bench alone) and in the base's full sign-off run. The four-state reset check passes on the patched RTL
(``make eco-xcheck``).

The counters' sum, and the area price of the ECO's repairs
-----------------------------------------------------------

The ECO names STATUS's two flops among its registers (167). The patched
RTL was synthesized again for it, and that synthesis mapped the counters'
plain 32-bit sum differently from the one before the mend: the staged
count's step entered at the head of its carry chain. The ECO then missed
setup in the stepping:

=================== ================================ ========================= ===========================
run                 change                           base setup / hold (ps)    stepping setup / hold (ps)
=================== ================================ ========================= ===========================
``eco-base-8``,     STATUS's mend, plain sum         +7.4 / +10.2              **-31.8** / +9.7, at
``eco-step-8``                                                                 ``staged_count_q[31]``
``eco-base-9``,     area price 20 in both repairs    +13.5 after the routed    -32.5 after the routed
``eco-step-9``                                       repair (stopped there)    repair (stopped there)
``eco-base-10``,    carry-select sum                 +21.2 / +10.2             +17.4 / +9.7
``eco-step-10``
=================== ================================ ========================= ===========================

In ``eco-step-8`` the failing path left ``u_fifo.head_parity_q``, crossed
the released logic and buffers to the spine (998 ps) and then met 15 new
gates of the staged count's chain (AND2, AND3, OR3 and OA331) to
``staged_count_q[31]``. The depth from the count's own flops to that flop
was 16 gates in this synthesis and 12 in the one before the mend, of the
same counter RTL. Both repairs reported that they stopped on the price of
area with most of the core free (``tools/README.rst``), so ``eco-base-9`` and
``eco-step-9`` raised the price (``tools/eco_repair_config.tcl``). The base
gained 12 ps in its routed repair; the stepping did not move, since the
miss was the chain's depth.

``sdd_saturating_add`` now adds the step to the low ``STEP_BITS`` bits
alone and lets their carry select the high bits, the count's own or the
count's plus one, so the step meets that adder, the select and the
saturation's OR whatever the synthesis makes of the increment. In the new
synthesis the depth from the count's flops to ``staged_count_q[31]`` is 14
and from the FIFO's 16 (23 with the plain sum), and the counters are no
longer synthesis's worst paths (its estimate's worst is now in the staging's
read pointer). The counter-limit testbench and its demonstrations pass on
the new RTL (the mutant without saturation is rewritten to the new form,
``eco/mutants/no_saturation.patch``), and on its netlist.

Results
-------

=================================== ========================== ==========================
figure                              base                       stepping
=================================== ========================== ==========================
flow setup, SS (ps)                 +21.2 (``eco-base-10``)    +17.4 (``eco-step-10``)
flow hold, FF (ps)                  +10.2                      +9.7
shift-hold step                     none needed                2 buffers,
                                                               ``u_distributor.g_stage[3].word_q[5]``
                                                               -13.2 to +2.1 ps
new gates (cones)                   633                        633
gates removed (released cones)      723                        669
screen (``make eco-verify-top``)    167 of 167 on 40,960       167 of 167
                                    states
equivalence to the patched RTL      EQUIVALENT                 EQUIVALENT
flat timing, func setup / hold (ps) +20.6 / +8.3               +17.4 / +8.2
flat timing, shift hold (ps)        +21.6 (SS), +8.3 (FF)      +24.9 (SS), +8.2 (FF)
``scan_en`` hold in shift, top      +41.3 (FF)                 +12.6 (FF)
cells added (flow's count)          1,804                      2,182
=================================== ========================== ==========================

Flat timing is ``eco-flat-base-10`` and ``eco-flat-step-10``; the
``scan_en`` row is ``scan-enable-eco-2``, a timing session a revision and
corner with the shift constraints on the ECO'd tops. The own scripts pass on
both ECO'd layouts: slack, targets, the reorder walls, the partitions' feed,
scan shift through every chain and the counter limits on the routed
netlists.

Two trials on the sources of 6db9500, in a separate build folder, with
the repairs' default area price and the carry-select sum (``eco-base-11``,
``eco-step-11``): the base met setup by +22.3 ps with 1,926 cells added,
and the stepping ended -1.8 ps after its routed repair, so the price stays
at 20 for both revisions.

Sign-off
--------

Both tops were signed off once with the change, on the working build of
6db9500 (the engines' runs are those of ``runs/release_1_1_reload.rst``,
unchanged). The stepping's run went beside the base's drc, at ``-j 8`` and
``oom_score_adj`` 900; the machine's memory reached 45.9 GB of 47 and
nothing was killed.

=============================== ================================ ================================
figure                          base (``signoff-top-eco-4``)     stepping
                                                                 (``signoff-top-stepping-eco-3``)
=============================== ================================ ================================
verdict                         SIGNOFF FAIL, 27 passed          SIGNOFF FAIL, 27 passed
failed                          levels (the engine fails),       levels, goals (``nets_rerouted``
                                goals (``cells_added`` 1,804,    6,107, goal 6,100)
                                goal 1,800)
open                            ir (``tool:`` row): 5.34% VDD,   ir: 5.67% and 5.92%
                                5.55% VSS at partition nodes
setup / hold (ps)               +21.3 / +10.2                    +17.3 / +9.7
frozen                          7 of 7; 1,804 added, 723         7 of 7; 2,182 added, 669
                                removed, 4,441 nets routed       removed, 6,107 nets
bench, crossings, equivalence   16 of 16, 13 of 13, 6 of 6       the same
mutants                         27 of 30, 18 of 20               27 of 30, 18 of 20
drc, lvs                        passed (563 windows), passed     passed (533 windows), passed
=============================== ================================ ================================

The ir check ran with the partitions' power this time in both revisions and
still puts each partition's 0.20 W at one node, so the ``tool:`` row stays
open; the project's partition-drop check reads 0.82% (base) and 0.79%
(stepping) on VSS from the feed points to the partitions' pins. The
sampled drc windows again missed the reorder walls' M4.S.2 pairs.
Excerpts: ``runs/excerpts/signoff-top-eco-4.txt`` and
``runs/excerpts/signoff-top-stepping-eco-3.txt``. ``make handoff`` was run
again for both revisions on these layouts: the 24 written constraint files
pass their check and the pins are kept.

A clean clone of dcd80ee, with an empty build folder, rebuilt the base
from the RTL through the ECO (``make REVISION=base eco-slack-top
eco-verify-top``, as CI does) in 30 minutes: slack and screen passed, and
its ECO'd DEF is byte for byte the working build's.

Left unchecked
--------------

- The engines still fail sign-off on ``scan_en`` hold in shift, at one pin
  each; the partition is not laid out again here, so each top fails levels.
- Each revision misses one of the ECO's own goals, by 4 cells (base) and
  7 nets (stepping). The goals were set from the first runs of the
  counters' change and are not changed here.
- The carry-select sum was judged by its depth in one synthesis and by the
  ECO's timing; no other synthesis of it was tried.
- The ECO's area price of 20 is not derived; the default price left the
  stepping 1.8 ps short and was the only other price run with the
  carry-select sum.
- The claim that the acknowledge has fallen three ``reg_clk`` cycles after
  a register reset dropped the request is reasoning on the clocks' periods;
  no bench case forces an acknowledge still high at R0+3.
- Sign-off ran on the working build, one stage at a time, not as a clean
  ``make signoff`` of one commit. The stepping was not rebuilt from a clean
  clone, and the whole of CI was not run on this commit.
