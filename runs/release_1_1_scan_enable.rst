Release 1.1: the partitions' scan enable
========================================

Sign-off failed both released engines under the scan-shift constraints
that time ``scan_en`` (``signoff-engine-7``, ``signoff-engine-stepping-5``),
and a clean ``make signoff`` of 9bf739e failed the same items:

- electrical, ``port_buffers``: the port ``scan_en`` meets logic with no
  buffer between;
- slack, hold in shift, one endpoint each: ``u_control.tag_seq[15]``'s scan
  enable in the base (-45.2 ps at SS, -33.5 at TT, -29.9 at FF) and
  ``u_config.cfg_q[40]``'s in the stepping (-48.0, -41.9 and -34.1 ps).

Each top then failed sign-off's levels check, because its engine's run said
FAIL. Slack here is the flow's final stage on sign-off's kind of extraction
unless a row is a sign-off run.

Cause
-----

The placement's port buffering leaves an input alone while a mode holds it
by case analysis, and the functional constraints hold ``scan_en`` at 0. The
repair then builds the port's tree (the router's option for such ports,
``tools/README.rst``), but kept loads on the port's own net. In the routed
netlists that net met, besides the tree's buffers:

- base: two ``INVx4`` of the tree and ``u_control.tag_seq[15]``, whose scan
  enable missed hold in shift by 45.2, 33.5 and 29.9 ps at SS, TT and FF;
- stepping: one ``INVx4`` of the tree and ``u_config.cfg_q[40]``, 48.0, 41.9
  and 34.1 ps.

That flop's scan enable is reached straight from the port, with no delay
beyond the wire, while its clock arrives 42 to 51 ps after the register that
the shift budget counts from. The flow repairs hold in functional mode only,
where ``scan_en`` is constant, so these paths were never repaired. The hold
figures are the scratch timing session ``scan-enable-engine-eco-1`` (one
session a corner, the shift constraints, each level's extracted SPEF),
which gives the sign-off runs' SS figures to 0.1 ps.

Mend
----

An ECO on each revision's released engine (``flow/engine/engine.mk``,
``eco-shift-hold-engine`` to ``eco-gds-engine``, in ``sdd_engine/eco/``)
runs the shift-hold step that the top's ECO already used, now in
``flow/common/shift_hold_repair.tcl``, on the released routed database with
the shift constraints and every placed cell locked:

1. Port buffers (``PORT_BUFFER_PORTS=scan_en``): the loads of the port's net
   that are not buffers move behind one ``BUFx2_ASAP7_75t_R`` placed at the
   port.
2. Hold: each scan-enable pin with less than 10 ps of hold slack (the
   engine flow's hold margin) gets as many buffers in front of it as its
   miss holds 15 ps steps (``SHIFT_HOLD_STEP``), the port buffer counting as
   one. The misses are read before the port buffer goes in.
3. The split nets are routed again incrementally, the fill is put back, and
   the stage repeats from 2 until no pin misses, at most four rounds.

The base took one round: one port buffer and three hold buffers in front
of the one flop (-46.3 ps on the flow's extraction before). The stepping's
first round did the same (-48.1 ps before); its second found
``u_config.forward_triple[44]`` and ``[46]`` at +6.9 ps, under the margin,
and put one buffer in front of each. The ECO added 4 cells and routed 5
nets again in the base, 6 and 8 in the stepping (sign-off's frozen
figures). The final stage, GDS, LEF and the three timing views follow as for
the released engine. The top's ECO calls the same script without the two
new settings and works as before.

The released engine and its views are left as they are. The ECO'd engine's
LEF is byte-identical to the released one, but its Liberty views differ in
every table: the first load index moves from 1.1175 to 1.1196 fF. A scratch
synthesis of the released top against the ECO'd views gave 39,427 cells
where the released views give 39,478, so the released top would not have
rebuilt. The released top therefore keeps the released views, and the
released engine views built by this commit were compared with copies
written before the change and are byte-identical. The ECO'd top is laid
out, timed, merged and checked with the ECO'd engine (its repair, shift
and final stages, GDS, flat timing, scan shift, partition checks and
hand-off), while the patched synthesis and the cones of the released top
keep the released views.

Sign-off judges each ECO'd engine with a configuration of its own
(``signoff/sdd_engine_eco.toml``, ``signoff/sdd_engine_stepping_eco.toml``),
whose ``[frozen]`` table keeps the ports, pins, pin order, outline,
placement and clock tree of the released layout.

Results
-------

- Flow, after the ECO (``eco-engine-base-1``, ``eco-engine-step-1``): the
  worst hold of all endpoints in shift is +8.3 ps (base) and +8.2 ps
  (stepping), the same endpoints as the functional mode's worst at FF.
- ``scan_en`` hold in shift at SS, TT and FF (``scan-enable-engine-eco-1``):
  the worst endpoint reads +70.8, +43.3 and +25.4 ps in the base (the flop
  that missed, ``u_control.tag_seq[15]``) and +59.7, +36.5 and +21.8 ps in
  the stepping (other flops); ``u_config.cfg_q[40]`` reads +96.3, +50.4 and
  +31.0 ps.

``signoff-engine-eco-1`` (working build of 28433f1, ``-j 6``): SIGNOFF PASS,
29 checks passed. Frozen 6 of 6, with 4 cells added, 5 nets routed again
and no cell removed, moved or resized. Electrical 13 of 13. Setup +20.7 ps
(func SS), hold +8.4 ps (FF), in both modes; hold in shift +21.7, +14.6 and
+8.4 ps at SS, TT and FF. ir 0.63%, drc on 103 windows, lvs, mutants 29 of
30 and 16 of 20 (excerpt ``runs/excerpts/signoff-engine-eco-1.txt``).

``signoff-engine-stepping-eco-1`` (the same build, ``-j 6``): SIGNOFF PASS,
29 checks passed. Frozen 6 of 6, with 6 cells added, 8 nets routed again
and none removed, moved or resized. Electrical 13 of 13. Setup +11.1 ps,
hold +8.2 ps, in both modes; hold in shift +24.9, +14.2 and +8.2 ps. ir
0.58%, drc on 96 windows, lvs, mutants 29 of 30 and 16 of 20 (excerpt
``runs/excerpts/signoff-engine-stepping-eco-1.txt``).

The ECO'd tops (``eco-base-14``, ``eco-step-14``) read as before the change
on the flow's extraction: base +13.4 ps setup and +10.2 ps hold, stepping
+17.3 and +9.7 ps; the stepping's shift step again puts two buffers in front
of ``u_distributor.g_stage[3].word_q[5]``. With the ECO'd engine's views the
base's repairs put in 27 cells more than in ``eco-base-13`` (1,181 cells
added, 621 of them copied gates, and 2,408 nets routed again, against 1,154
and 2,377); the stepping's counts are unchanged (984 and 2,182).

``signoff-top-stepping-eco-5`` (whole run, ``-j 6``): **SIGNOFF OPEN**, 29
passed. Levels passed (the ECO'd engine's run says PASS), drc passed on 533
windows, and ir alone is open on its ``tool:`` row (5.67% VDD and 5.92% VSS
at the partitions' single nodes). Goals 8 of 8, frozen 7 of 7, setup
+17.6 ps, hold +9.7 ps, mutants 27 of 30 and 18 of 20 (excerpt
``runs/excerpts/signoff-top-stepping-eco-5.txt``).

``signoff-top-eco-6`` (``--only`` every check but drc, ``-j 4``, its own
``--out``): **SIGNOFF PARTIAL**, 28 passed, levels passed, ir open on its
``tool:`` row (5.34% and 5.55%). Goals 8 of 8, frozen 7 of 7, setup
+13.6 ps, hold +10.2 ps, mutants 27 of 30 and 18 of 20, lvs passed (excerpt
``runs/excerpts/signoff-top-eco-6.txt``). Three whole runs of the base's
top were killed for memory (the machine's 47 GB) beside the engines'
sign-off, the own checks, scratch timing and the stepping's top run; the
partial run was made at four cores beside the stepping's drc. Its drc then
ran alone (``signoff-top-eco-6-drc``, ``--only drc``, ``-j 12``, its own
``--out``): passed on 563 windows, with nothing failing under the M4.S.2
row (excerpt ``runs/excerpts/signoff-top-eco-6-drc.txt``). No whole run of the base's ECO'd top was made.

The own partition-drop check, with each ECO'd engine's own power from its
sign-off run, reads 0.82% (base) and 0.79% (stepping) on VSS. ``make handoff``
was run again (``handoff-31``): the partition's views now come from the
ECO'd engine, the 24 written SDCs pass their check, and the pin comparison
says PINS KEPT.

The project's own checks on both revisions' ECO'd levels passed
(``own-base-31``, ``own-step-31``): the ECO'd engine's targets, slack,
scan shift (8 chains) and equivalence (EQUIVALENT), and the ECO'd top's
slack, screen, equivalence, targets, walls, feed, flat timing (shift hold
+21.6 ps at SS and +8.3 ps at FF in the base), scan shift (37 chains) and
routed counter limits.

Misses and weaknesses
---------------------

- The placement script is unchanged, so a new layout of the engine from
  scratch would again leave loads on the port's net; the ECO mends the
  released layouts only.
- The base's ECO'd top has no whole sign-off run with this change, only
  the two partial runs above.
- The sign-off runs come from the working build, not from a clean
  ``make signoff``.
- The hold figures per flop come from a scratch timing script, not from a
  committed check; sign-off's slack check covers every endpoint.
