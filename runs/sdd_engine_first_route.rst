Engine: first clock tree and route
==================================

The placed engine was taken through the clock tree, global and detailed
routing, a timing ECO on extracted parasitics, filler cells and a final
extraction. Every stage after placement repairs the slow and fast corners
together, and the wire estimates come from the kit's extraction rules.

Clock tree and the SRAMs
------------------------

The tree builder gives macros a tree of their own, so the eight SRAMs'
clock pins are taken off the clock before the tree is built and hung on the
register tree afterwards. In the first try each SRAM went on the nearest
leaf net, 30 to 98 um from the leaf's driver. The SRAMs were then clocked
about 90 ps after the registers that write them, and with the SRAM's 50 ps
hold on every input, hold repair needed 15,789 buffers (+4.5% area):

::

  Endpoint: u_ext_b1_hi.u_macro (wd_in[74])  FF
    181.72  clock network delay at the launching register
    270.84  clock network delay at the SRAM
     50.00  library hold time
    -69.55  slack (VIOLATED)

Each SRAM now gets a clock buffer of its own beside its clock pin, fed from
the level of the tree, up to five above the nearest leaf, that clocks it
closest to 60 ps ahead of the registers' mean arrival at SS. The SRAMs'
writes come straight from registers with most of the cycle to spare, and
their reads gain the lead. The same placement then needed 9,927 hold
buffers.

Hold after the tree
-------------------

Hold repair right after the tree works on placement estimates, which at the
top level put up to eleven buffers on paths that the routed tree then
passed with 65 ps to spare (see the top's record). Hold is now repaired
from the global route on, and setup alone after the tree.

Results
-------

================================ ============== ================ ===============
figure                           first route    first route,     final candidate
                                                report fixed     (c407b89 tree)
================================ ============== ================ ===============
setup WNS at SS after ECO (ps)   +42.0 (wrong)  +4.5             +19.3
hold WNS at FF after ECO (ps)    -20.8 (wrong)  +8.0             +9.5
hold buffers                     9,927          9,927            12,414
router violations                0              0                0
utilization (no fill)            63%            63%              64%
SLVT share                       not measured   not measured     17.7%
================================ ============== ================ ===============

The first column's report was wrong: after ``extract_parasitics`` the
router's timer sees no wires until the SPEF is written and read back, so
the final stage reported wire-less timing. ``flow/common/final.tcl`` now
reads the SPEF back. The last column adds the fixes that the first full
sign-off asked for (below): hold repaired for inputs that change at the
edge, and the scan-enable net buffered at every stage. Its extra hold
buffers are the inputs' hold in shift.

First sign-off
--------------

A full ``signoff run`` on the "report fixed" layout was stopped after 75
minutes, once the checks that decided the next layout had reported. It
passed lock, size, placement, structure, design, grid, crossings, equiv,
lvs, macros, bench, parasitics, corners, power, rtl, routing, ir, gatesim,
constrained, clocks and sdc. It failed:

- coverage: the bench did not build, because Verilator's line coverage
  crashed inside ``sdd_dec_patterns`` on a constant function called in a
  loop. The function's values are now a table built at elaboration
  (c407b89), and the check built and passed at the top level.
- electrical: 68 clock-gate SE pins at 0.49 ns against 0.32, the scan
  enable net. Repair after the tree did not buffer it, because it is under
  case analysis; every repair_design now gets the router's option that
  buffers such nets.
- slack, hold in shift: -20 ps from ``in_data`` to the input registers at
  every corner (551 endpoints at FF). Shift's inputs may change at the
  edge, and the flow had repaired hold with func's 30 ps. The func SDC now
  gives inputs a minimum delay of 0, which the specification's 30 ps
  allows, so one repair serves both modes.

DRC had written 52 of 96 windows when the run was stopped. It listed
classes such as V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5, LIG.S.4-5
and GATE.S.1, whose verdict against a stock block's classes had not come
out. Mutants, exceptions and the DRC verdict were not reached on this
layout.
