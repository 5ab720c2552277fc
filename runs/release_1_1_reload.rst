Release 1.1: configuration reload, scan enable in shift, hand-off constraints
=============================================================================

Three faults of the delivered block were mended in release 1.1 together,
so that each revision's top is laid out and signed off once more: a
configuration write at the end of a main reset that never reached the
engines, hand-off constraints that a chip-level timer could not read, and a
scan enable that no mode timed. The counters' change (``release_1_1_eco``)
stays as it was. Slack is the flow's final stage on sign-off's kind of
extraction unless a row is a sign-off run.

Configuration reload
--------------------

The configuration copy's toggle synchronizer and last-seen flop were
cleared by the main reset. After the reset the change detector compared the
crossing toggle with 0, so a write whose register change came between the
reset's last edge (E0+2) and E0+3 and left the toggle at 0 was never
loaded. ``eco/config_reload.patch`` keeps both flops out of the reset. The
main testbench's new case (the end of ``+test=sweep_main``, or
``+test=reset_end_write`` alone) makes one timed write after a register
reset, with its change after each edge from E0-6 to E0+9, and checks the
decode against the reference model. On the patched RTL without the mend it
fails in the E0+2 step alone::

  ERROR ... single write changing the register after edge E0 + 2 of a main reset: CORR_BITS: read 00000051 at 0104, expected 0000008e
  ERROR ... single write changing the register after edge E0 + 2 of a main reset: PARITY_FAIL: read 0000001a at 0108, expected 0000002b
  BENCH FAIL (6 errors)

(``make eco-reload-demo``), and it passes on the mended RTL, in the
four-state simulator and in sign-off's bench with random register states.
The first version of the case stepped the reset by whole ``clk`` cycles from
a common ``reg_clk`` edge and skipped E0+2 at seed 14, where the phases
drifted. The bench now places each step on its edge and fails if it lands
elsewhere.

The ECO names the three flops among its registers (165). Its first run with
the three flops added failed the screen: ``drop_count_q[30]`` differed from
the patched netlist in about half of the screen's sets of states, through a
net of ``DROP_COUNT``'s released cone that other logic reads too and that
had held on the five sets of the matching. Copying those shared parts as
well put 150 to 180 more gates on the counters' paths, and repair left
-24.8 ps (base) and -98.0 ps (stepping). With twelve further sets of states
in the matching the net is refused, the cones copy 671 gates, both
revisions pass the screen (165 of 165 registers on 40,960 states) and both
are proved equivalent to the patched RTL.

Scan enable in shift
--------------------

Both levels' shift constraints held ``scan_en`` at 1, and the functional
ones at 0, so the scan-enable tree was timed in no mode. The shift
constraints now give it the shift budget like every other input (and, at the
top, against ``reg_clk`` too, since it reaches chain 36). Three hold misses
showed up, each at one scan-enable pin:

========== ========================================== ===================== ==========
level      pin                                        hold (ps)             corner
========== ========================================== ===================== ==========
engine     ``u_control.tag_seq[15]`` (base)           -46.0                 SS
engine     ``u_config.cfg_q[40]`` (stepping)          -48.7                 SS
top        ``u_distributor.g_stage[3].word_q[5]``     -12.9                 FF
           (stepping)
========== ========================================== ===================== ==========

(run ``scan-enable-1.0``, a timing session a level, revision and corner on
the release 1.0 layouts with the new constraints). Each pin is fed from the
port with little or no buffering and is clocked 42 to 51 ps after the
register that the budget counts from. The flow repairs hold in functional
mode only, where ``scan_en`` is held at 0, so these nets were never
repaired. Setup meets by more than 5 ns everywhere, ``test_mode`` meets at
all 940 of its endpoints, and with the enable free the clock gates pass the
clock, so 40,346 engine and 14,251 top endpoints that the old shift
constraints left untimed in our own sessions are now timed.

The stepping top's miss is mended in its ECO by two ``BUFx2`` in front of
the pin (``flow/top/shift_hold_repair.tcl``). A general hold repair there
first put 167 buffers in for the one pin and was not kept. The engines'
misses are inside the released partition, which this release does not lay
out again. Flat timing of each revision, with the top's tree in front of
the engines' pins, meets hold at every scan-enable pin, so the misses are
against the partition's own budget of 0 ns at its port, which the top
never drives that early.

Hand-off constraints
--------------------

The hand-off copied ``constraints/``, which source the sign-off
installation's procedure for the port budgets' reference register. Each
level's mode constraints are now written back from the routed layout, one
session a corner, with every delay a number against a named register
(``flow/common/handoff_constraints.tcl``), and checked by OpenSTA alone
(``scripts/check_handoff_sdc.py``, which fails on the five project files).

Results
-------

=============================== ======================= ======================= ======================= =======================
figure                          base, before            base, 1.1               stepping, before        stepping, 1.1
=============================== ======================= ======================= ======================= =======================
flow setup, SS (ps)             +12.7 (``eco-base-6``)  +10.5 (``eco-base-7``)  +10.1 (``eco-step-6``)  +17.4 (``eco-step-7``)
flow hold, FF (ps)              +10.2                   +10.2                   +9.4                    +9.7
``scan_en`` hold in shift, top  not timed               +41.7 (FF)              not timed (-12.9 when   +14.2 (FF)
                                                                                timed)
flat timing, setup / hold (ps)  +12.7 / +8.3            +10.5 / +8.3            +10.1 / +8.2            +17.4 / +8.2
cells added                     1,622                   1,460                   2,111                   1,766
gates removed                   717                     720                     664                     667
sign-off setup / hold (ps)      +12.8 / +10.2           +10.6 / +10.2                   +10.2 / +9.4            +16.8 / +9.7
sign-off verdict                OPEN, ir                FAIL, levels                    OPEN, ir                FAIL, levels; ir open
=============================== ======================= ======================= ======================= =======================

The "before" columns are the counters' ECO alone (``release_1_1_eco``),
signed off as ``signoff-top-eco-2`` and ``signoff-top-stepping-eco-1``; the
1.1 columns are ``signoff-top-eco-3`` and ``signoff-top-stepping-eco-2``.
The engines, with the new shift constraints, are ``signoff-engine-7`` and
``signoff-engine-stepping-5``: both SIGNOFF FAIL on slack (``scan_en`` hold in shift, -45.2 and -48.0 ps at
SS, one pin each) and electrical (``port_buffers``: the port meets that
flop with no buffer), so each top fails its levels check. Functional timing
of the engines still meets: setup +20.7 and +11.1 ps, hold +8.4 and
+8.2 ps. Apart from levels the stepping's ECO'd top passed every check
but ir, which stays open on its ``tool:`` row (5.67% and 5.92% at the
partitions' single nodes). Its frozen check passed 7 of 7 (1,766 cells
added, 667 removed, 4,769 nets routed again, none moved or resized), its
goals 8 of 8, mutants 27 of 30 and 18 of 20, and drc passed. The base's
ECO'd top passed 29 checks and failed levels only: frozen 7 of 7 (1,460
added, 720 removed, 4,304 nets routed again), goals 8 of 8, setup
+10.6 ps, hold +10.2 ps, mutants 27 of 30 and 18 of 20, drc passed, and ir
passed without the partitions' power (see below). Its levels check found no
run of the engine that had judged its GDS, since the top's run started
before the engine's had ended; with the engine's run ended it would read
that run's FAIL, as the stepping's did.

Left unchecked
--------------

- The engines' scan-enable hold misses are not mended: the partition is
  not laid out again in release 1.1. A buffer between the port and the one
  flop on the port's net would mend both of each engine's failures.
- The partitions' timing models are written from the functional
  constraints, so the top's sign-off does not time ``scan_en`` into a
  partition; only flat timing does, and it gives the mode's worst hold, not
  a figure for each scan-enable pin of the ECO'd layouts.
- The comment in ``flow/engine/place.tcl`` still says that ``scan_en`` is
  held by case analysis in both modes. It is left, since an edit changes
  the released stages' signatures and rebuilds both revisions.
- No simulation toggles ``scan_en`` between shift and capture.
- The hand-off constraints name reference registers that the layout tool's
  session picked. OpenSTA's own pick moves port slack by up to 3.3 ps.
- The release 1.0 tops' sign-off configurations got the same crossing
  entries but were not run again.
- The base's ECO'd top ran its ir check while the base engine's run was
  still going, and that check passed, with every partition node at the full
  supply: it found no partition power to add. That pass does not stand, and
  the ir row stays open in both revisions.
- A clean ``make signoff`` of this commit was not run; the sign-off runs
  above come from the working build, one stage at a time.
