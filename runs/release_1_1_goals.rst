Release 1.1: the ECO's own goals
================================

After STATUS's mend (``runs/release_1_1_status.rst``) each revision's ECO
missed one of its own goals: the base added 1,804 cells against its
``cells_added`` goal of 1,800 (``signoff-top-eco-4``), and the stepping
routed 6,107 nets again against its ``nets_rerouted`` goal of 6,100
(``signoff-top-stepping-eco-3``). Before the mend both met all eight goals
(``signoff-top-eco-3``: 1,460 cells added, 4,304 nets routed again;
``signoff-top-stepping-eco-2``: 1,766 and 4,769). The goals are not changed
here. Slack is the flow's final stage on sign-off's kind of extraction
unless a row is a sign-off run.

Cause
-----

The new cones copy 633 gates in each revision, and the removed cones were
the same as before, so the growth was in what the repairs add. The ECO's
repairs held every released cell untouched, but every released net stayed
free, and both repairs aim above zero (40 ps on the placement's estimate,
35 ps on extracted wires). Paths that the change does not touch but whose
slack lay under those margins were therefore buffered too, each buffer
splitting a released net that was then routed again, with its neighbours.

In the ECO'd netlists of ``eco-base-10`` and ``eco-step-10`` each buffer
that the repairs added was followed back through the added buffers to the
cell that drives its net (a scratch script on the routed netlists against
the released ones):

=============================================== =============== ===============
buffers that the repairs added                  base            stepping
=============================================== =============== ===============
all                                             1,125           1,537
on a net driven by a new gate                   146             90
on a released net that reaches a new gate       338 (108 nets)  258 (67 nets)
on a released net that reaches no new gate      636 (483 nets)  1,184 (881 nets)
=============================================== =============== ===============

Without the last row the base would have added about 1,170 cells and the
stepping about 1,000. The layouts before the mend were not broken down this
way, so how much each change between the runs (the new synthesis, the area
price) added to such buffers is not measured.

Mend
----

The placement's repair (``flow/top/functional_eco.tcl``) now marks as
untouched, beside every released cell, every net off the paths into the new
gates. A path into a new gate is walked back from the gate's inputs through
released gates until a register, a macro or a port. The marks go into the
stage's database; the repair on extracted wires
(``flow/top/functional_eco_repair.tcl``) holds the same nets and released
cells, may also resize and buffer the cells that the first repair added,
and clears the marks. The margins, the area price and the patches are
unchanged.

=================== =========================================== ======================== ==========================
run                 rule                                        base setup / hold (ps)   stepping setup / hold (ps)
=================== =========================================== ======================== ==========================
``eco-base-12``,    only the nets that a new gate drives or     **-4.9** / +10.2, at     **-25.9** / +9.7, at
``eco-step-12``     reads are free; the first repair's cells    ``drop_count_q[0]``      ``corr_bits_q[29]``
                    are held in the second
``eco-base-13``,    the nets on the paths into the new gates    +13.4 / +10.2            +17.3 / +9.7
``eco-step-13``     are free; the first repair's cells may
                    change in the second
=================== =========================================== ======================== ==========================

In ``eco-base-12`` the failing path ran from ``u_fifo.next_parity_q``
through six released gates and a chain of five new buffers to the
counters; in ``eco-step-12`` from ``u_collector.g_window[1].item_q[122]``
through four ``BUFx3`` that the first repair added for slew (up to 97 ps
slew on 14 to 24 fF) to ``corr_bits_q[29]``. Both needed buffers further
back than the gates' own nets, and the second the freedom to resize the
first repair's buffers.

Results
-------

=================================== ========================== ==========================
figure                              base (``eco-base-13``)     stepping (``eco-step-13``)
=================================== ========================== ==========================
nets on the paths into new gates    1,198                      1,204
nets held as released               64,770                     66,787
flow setup, SS (ps)                 +13.4, the distributor's   +17.3 at
                                    released path; the         ``parity_fail_q[31]``
                                    counters +26.6
flow hold, FF (ps)                  +10.2                      +9.7
placement repair, buffers           186 for slew, 201 for      177 for slew, 166 for
                                    setup                      setup
routed repair, buffers              125                        2
shift-hold step                     none needed                2 buffers, as before
cells added                         1,154: 621 copied gates,   984: 617 copied gates,
                                    509 buffers, 24 rebuilt    334 buffers, 33 rebuilt
                                    gates                      gates
nets routed again                   2,377                      2,182
screen (``make eco-verify-top``)    167 of 167                 167 of 167
equivalence to the patched RTL      EQUIVALENT                 EQUIVALENT
flat timing, func setup / hold (ps) +13.4 / +8.3               +17.3 / +8.2
flat timing, shift hold (ps)        +21.6 (SS), +8.3 (FF)      +24.9 (SS), +8.2 (FF)
``scan_en`` in shift, top (ps)      setup +5,419.2 (SS), hold  setup +5,174.9 (SS), hold
                                    +41.7 (FF)                 +12.6 (FF)
=================================== ========================== ==========================

Flat timing is ``eco-flat-base-13`` and ``eco-flat-step-13``; the
``scan_en`` row is ``scan-enable-eco-3``, a timing session a revision and
corner with the shift constraints on the ECO'd tops, worst over SS, TT and
FF. The cells added and nets routed again are sign-off's frozen check, run
alone on these layouts (``goals-base-1``, ``goals-step-1``, 7 of 7 items
each). The base's worst setup path is now the released one that release
1.0 signed off at +13.3 ps (``signoff-top-9``); before, the repairs had
buffered it too. The own scripts pass on both ECO'd layouts: slack,
targets, the reorder walls, the partitions' feed and drop, flat timing,
scan shift through every chain and the counter limits on the routed
netlists.

Sign-off
--------

Both tops were signed off once with the mend, on the working build of
155aa9a (the engines' runs are those of ``runs/release_1_1_reload.rst``,
unchanged). The stepping's first run, started beside the base's ir check at
``-j 8`` and ``oom_score_adj`` 900, was killed for memory after 15 minutes
(the machine at 46.4 GB of 47); it was started again at ``-j 6`` during the
base's drc and ran to the end.

=============================== ================================ ================================
figure                          base (``signoff-top-eco-5``)     stepping
                                                                 (``signoff-top-stepping-eco-4``)
=============================== ================================ ================================
verdict                         SIGNOFF FAIL, 28 passed          SIGNOFF FAIL, 28 passed
failed                          levels (the engine fails)        levels
open                            ir (``tool:`` row): 5.34% VDD,   ir: 5.67% and 5.92%
                                5.55% VSS at partition nodes
goals                           8 of 8: 1,154 cells added        8 of 8: 984 cells added
                                (at most 1,800), 2,377 nets      (at most 2,350), 2,182 nets
                                routed again (at most 4,500)     routed again (at most 6,100)
frozen                          7 of 7; 723 removed              7 of 7; 669 removed
setup / hold (ps)               +13.6 / +10.2                    +17.6 / +9.7
mutants                         27 of 30, 18 of 20               27 of 30, 18 of 20
drc, lvs                        passed (563 windows), passed     passed (533 windows), passed
=============================== ================================ ================================

The ir check again puts each partition's 0.20 W at one node, so its
``tool:`` row stays open; the project's partition-drop check reads 0.82%
(base) and 0.79% (stepping) on VSS from the feed points to the partitions'
pins. The sampled drc windows again missed the reorder walls' M4.S.2 pairs.
Excerpts: ``runs/excerpts/signoff-top-eco-5.txt`` and
``runs/excerpts/signoff-top-stepping-eco-4.txt``. ``make handoff`` was run
again for both revisions on these layouts: the 24 written constraint files
pass their check and the pins are kept.

Left unchecked
--------------

- The engines still fail sign-off on ``scan_en`` hold in shift, at one pin
  each; the partition is not laid out again here, so each top fails levels.
- ``eco-*-12`` and ``eco-*-13`` changed two things at once: the nets on the
  paths further back became free, and the first repair's cells became free
  in the second repair. No run separates the two.
- A released path that the change does not touch now keeps its release 1.0
  slack, give or take the wires routed again beside it: the base's worst,
  +13.4 ps, is such a path. The repairs no longer add slack there.
- The buffer count by driving net was made by a scratch script on the
  routed netlists; it is not part of the project. After the mend the same
  script finds no buffer of the two repairs on a net off the paths into the
  ECO's gates (counting the gates that the repairs rebuilt), and the
  stepping's two shift-step buffers on the scan-enable tree, which that
  later step adds after the marks are cleared.
- The ECO's area price of 20 is not derived, and was not tried again at
  the default with the new rule.
- The goals for ``cells_added`` and ``nets_rerouted`` were set from early
  runs and are unchanged; each revision now meets them with room to spare.
- Sign-off ran on the working build, one stage at a time, not as a clean
  ``make signoff`` of one commit. Neither revision was rebuilt from a clean
  clone for this change, and CI was not run on it before it landed.
