Top level: first full-size placement
====================================

The top level was synthesized with the four engines as hardened blocks,
described by the placed engine's abstract (LEF, and SS and FF Liberty
written in sessions of their own), and taken through detailed placement on
a floorplan derived from the engine's measured outline.

Floorplan
---------

The partition is 317.0 x 147.42 um, so the die became 734.02 x 365.04 um:
a 50 um input column on the west, a 38 um output column on the east, the
four partitions two by two around a 70.2 um spine, and an 11.97 um channel
between west and east partitions. Engines 1 and 3 are mirrored (MX), so
every partition's pins face the spine. The staging SRAMs are flush with the
west edge and the reorder SRAMs with the east edge, each with a 1.08 um
keep-out. West, south and east pins are below 332 um.

Results
-------

==================================== ============== ==============
figure                               working tree   5c4e373
==================================== ============== ==============
own cells after synthesis            38,646         39,077
registers                            12,380         12,380
utilization (cells, taps, macros)    76.4%          76.4%
worst setup slack at SS (ps)         -0.6           -3.5
total negative slack (ps)            -1.1           -12.7
SLVT share of the top's cells        15%            not measured
global-route overflow                0              not run
==================================== ============== ==============

The first column is the first placement, on a working tree with the
engine's abstract of that time. The second is run ``top-place``, made
again from a clean checkout of 5c4e373, where the top's RTL had its
later timing changes and the engine's abstract its TT view.

The worst path ran from a staging SRAM's read data
(``u_staging.g_bank[0].u_high.u_macro/rd_out``) to
``u_distributor.g_stage[2|3].word_q``, which feeds the east engines: 240 ps
of SRAM read with the 10% derate of a typical-only view, then a chain of ten
buffers across about 400 um. Registering the staging read data beside the
SRAMs would cost one cycle on a path that is off the lane's direct path.
The tightest congestion, 117% of an edge's capacity, sits beside the pin
wall of the north staging SRAMs; 1.1% of the die is above 100%.

Checks
------

``scripts/check_targets.py`` reports every floorplan and scan target met.
Early sign-off on the placed DEF passes lock, taps, exceptions, sdc and
constrained (SIGNOFF PARTIAL). At that time the engine had no typical view,
so the run used a copy of the SS view as the typical one; that result is an
estimate until the engine writes its own TT view, which it now does.

Not run: clock trees (the top must be balanced against the engines'
insertion delay), hold, routing, IR and the crossings check on a final
netlist.
