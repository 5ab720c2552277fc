First full sign-off of both levels
==================================

``signoff run`` ran in full on each level's routed layout: every check, in
func and shift, at SS, TT and FF. Neither level says SIGNOFF PASS.

Engine (run signoff-engine-1)
-----------------------------

The engine's layout of 029e577, with ``-j 6`` and ``--record``, took 64
minutes and ended in SIGNOFF FAIL with 25 checks passed.

::

  PASS  slack        36 of 36 items passed, 1213 s
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed, 3704 s
  PASS  ir           2 of 2 items passed, 3246 s
  FAIL  electrical   11 of 13 items passed, 1197 s
        fail slew/func/SS: 71 pins over; worst u_west.g_rank_gate[6].u_gate.u_icg/SE 0.4527 ns (at most 0.32)
  FAIL  mutants      2 of 3 items passed, 3859 s
        fail pending/all: nothing fails under the pending row sdd_engine:mutants:all: remove the row

=========================== ==========================================
figure                      value
=========================== ==========================================
setup slack, SS             +13.9 ps (func), +7,718 ps (shift)
hold slack, FF              +8.2 ps (both modes)
clock latency, skew         296 ps, 45 ps; port registers within 30 ps
clock slew                  30.8 ps
IR drop                     0.62% (4.3 mV)
DRC                         0 beyond a stock block's classes (47,376 stock markers)
power                       200.9 mW, 103.1 mW of it the eight SRAMs
coverage                    99.4% of lines, 98.3% of branches
mutants                     29 of 30, control 16 of 20
cells                       85,594 synthesized, 107,906 placed
=========================== ==========================================

The mutant check caught more than the pending row claimed, because the
testbench had improved while the run was going (``mutants-2``), so the row
was removed. The electrical miss is the scan-enable net: both modes hold
``scan_en`` by case analysis, so the repair after the tree never sees its
slew, and the router's option that buffers case-analysed ports did not reach
the 71 clock-gate SE pins behind the first buffers. It stands in
``signoff/pending``; buffering that net with its case analysis lifted is the
next fix.

Top level (run signoff-top-1)
-----------------------------

A first top-level run on the layout of 029e577 was stopped after 70
minutes, once the checks below had reported, because its GDS had the two
mirrored engines 147.42 um below the die (the GDS merge had not found the
engine's LEF, see 60c8dba):

::

  FAIL  structure    fail unread_input: 14 unread inputs not listed under [[allow]]
  FAIL  crossings    fail reset/rst_n: rst_n reaches u_config.u_gate.u_icg.ENA, which is no flip-flop,
                     rst_n reaches u_engine0.rst_n, which is no flip-flop and 786 more
  FAIL  lvs          fail gds/cells: u_engine1 (sdd_engine) is not at its place in the GDS
  FAIL  electrical   fail slew/func/SS: 15 pins over; worst load_slew25296/A 0.3225 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.031354 ns, u_staging...u_macro/rd_out[188] to u_distributor.g_stage[3].word_q[444]
                     fail hold/shift/FF: -0.003336 ns, rst_n to u_reset_sync_main.first_q
  FAIL  rtl          fail registers: 2062 of 12379 registers' next states differ from the RTL (u_collector, u_staging)
  FAIL  clocks       fail port_skew/func/SS/clk: 0.054475 ns (at most 0.037), u_gearbox.beat_q[256]; 730 of 1010 port registers over

It passed lock, size, design, placement, equiv, grid, parasitics, corners,
bench, macros, coverage, routing, power, exceptions, constrained, sdc and
gatesim. The unread inputs are now allowed with their reason, and the equivalence check
proves the routed top equal to the RTL, so the collector's and staging's
registers are listed as re-encoded by synthesis; both checks then passed
alone (``--only structure,rtl``). The GDS was streamed again with the
engines in place, and signoff-top-1 ran on it (``-j 5``, ``--record``).

Run signoff-top-1 passed lock, size, structure, design, placement, grid,
equiv, parasitics, corners, coverage, macros, bench, power, rtl, lvs,
routing, constrained and sdc, and failed these:

::

  FAIL  crossings    fail reset/rst_n: rst_n reaches u_config.u_gate.u_icg.ENA, which is no flip-flop, ... and 786 more
  FAIL  electrical   fail slew/func/SS: 15 pins over; worst load_slew25296/A 0.3225 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.031354 ns, u_staging.g_bank[0].u_high.u_macro/rd_out[188] to u_distributor.g_stage[3].word_q[444]
                     fail hold/shift/FF: -0.003336 ns, rst_n to u_reset_sync_main.first_q
  FAIL  clocks       fail port_skew/func/SS/clk: 0.054475 ns (at most 0.037), u_gearbox.beat_q[256]; 730 of 1010 port registers over

DRC did not finish. The top's GDS holds the four partitions, and the check
cut it into 548 windows, of which 37 were done 24 minutes after they began
on five cores: about six hours in all. The run was stopped there, and the
checks that it had not yet reached (ir, mutants, gatesim, exceptions,
levels and goals) were run on their own (``--only``, run signoff-top-1b).
Gatesim (24 of 24) and mutants (26 of 30, control 18 of 20) passed. IR
drop failed:

::

  FAIL  ir           0 of 2 items passed, 2193 s
        fail drop/VDD: 3.3733 % (at most 1.5), 23.6 mV at u_collector.g_port[0].u_reorder.u_macro (725.642, 259.536)
        fail drop/VSS: 3.262 % (at most 1.5), 22.8 mV at u_collector.g_port[1].u_reorder.u_macro (725.642, 105.36)

The worst drop is at the reorder SRAMs on the east edge, 12 mW each, which
reach the feed points only through the M5 straps of their macro grid. The
exceptions, levels and goals checks had not reported when the session
ended and are not counted. The engine's own DRC found nothing beyond a stock
block's classes, so the top's DRC mainly has the top's own cells, the
partitions' edges and the straps over them left to show.

The reset crossing fails although func holds test_mode at 0 by case
analysis (and the crossing entries now list it as static): the check
traces the raw reset through the synchronizers' test-mode bypass to every
register that the synchronized reset clears. That is open. The staging
SRAM's read path to the distributor (-31.4 ps on sign-off's extraction,
-25.5 ps at the payload outputs on the flow's own) is the one the first
placement already showed: 240 ps of SRAM read, derated 10% as a
typical-only view, then about 400 um of wire. The port-register skew is the
top's clock tree, which spans about 320 ps because the partitions' clock
pins must lead the top's registers by the engines' own insertion delay; the
registers at the ports sit 40 to 55 ps from the mean. A register stage
beside the staging SRAMs, and a tree that builds the top's registers from a
common trunk after the partitions' taps, are the next steps for these two;
the first is an RTL change and now needs its reason from this report.
