Top level: first clock tree and route
=====================================

The top was taken from its placement through the clock tree, global and
detailed routing, the ECO on extracted parasitics and a final extraction,
with the engines as hardened blocks described by the routed engine's LEF and
by Liberty views written one corner a session.

Pin access
----------

The first detailed route stopped before it began (DRT-0073): 3,426 pins of
the partitions and the reorder SRAMs had no access point. The floorplan had
placed every macro with ``place_macro -exact``, which leaves a block's pins
off the top's tracks. Without ``-exact`` place_macro moves each macro by up
to 36 nm onto the tracks, and the channel stays at 11.99 um.

The next route left seven violations. Six sat where the two staging SRAMs
of a pair abut: the pins at their facing corners are on the shared edge,
and the router cannot reach one without touching the other macro. The
seventh was a test pin placed at the corner of ``u_engine3``. The pair now
has four rows between its two SRAMs, and the south and north pin regions
keep 0.5 um from the partitions' corners. The route after that had no
violation.

Hold on the sample inputs
-------------------------

With hold repaired right after the tree, the routed top missed setup by
26.4 ps (TNS -4,270 ps) on ``smp_data`` to ``u_gearbox.beat_q``: eleven hold
buffers sat on each input, and the routed tree then passed hold there with
65 ps to spare at FF. The gearbox registers are clocked 80 ps after the
port budget's reference at FF but 30 ps before it at SS, because the top's
tree reaches them through more wire than the registers around the mean.
Repairing hold from the global route on, and routing clocks on M5 to M7,
brought the miss to 3.5 ps (TNS -5.4 ps).

Flat timing of that layout with the engines' netlists and parasitics read
the scan-enable path at -971 ps in functional mode: the top bounded
``scan_en`` by 2 ns there, and the engines' scan-enable nets were not
buffered (their own SDC holds scan_en by case analysis). Functional mode
now holds ``scan_en`` at 0 at the top too, and the engines' repair buffers
the net.

Results
-------

============================= ========== ========== ========== ===========
figure                        route 1    route 2    route 3    route 4
============================= ========== ========== ========== ===========
router violations             stopped    7          0          0
setup WNS at SS (ps)          --         -7.8       -26.4      -3.5
setup TNS (ps)                --         -85.8      -4,270     -5.4
hold WNS at FF (ps)           --         +9.6       +10.1      +6.5
utilization (no fill)         --         77%        77%        77%
============================= ========== ========== ========== ===========

All four were made on working trees between 144143a and 668adad, with
the engine's views of its first route. The top's clock tree spans 336 to
648 ps at SS, because the partitions' clock pins must lead the top's
registers by the engines' own insertion delay of about 290 ps. How well
the top's port registers sit around the mean at every corner is for the
sign-off clocks check and the flat timing to show.
