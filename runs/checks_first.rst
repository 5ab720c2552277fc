The project's own checks: first runs and failures on bad inputs
===============================================================

Each check below was run on the routed layouts of 029e577 and made to fail
once on an input broken on purpose, so that a pass means something.

Scan shift
----------

The chains were traced in the netlists and a pattern of each chain's own
was shifted through them in the four-state simulator.

=========== ========================= ============ =========
level       chains                    shift cycles run time
=========== ========================= ============ =========
sdd_engine  8 of 2,803 flops          2,859        5 s
sdd_top     32 engine chains of 2,803 3,120        16 s
            and 4 of 3,063 (clk),
            1 of 128 (reg_clk)
=========== ========================= ============ =========

No chain mixes clocks, and none ends on a synchronizer's first stage
(chain 36 starts on one). On copies of the placed netlists made by
``tests/scan/mutate_netlist.py``, swapping two chains' scan inputs failed
both the tracer and the simulation (``chain 2 (2803 flops): 29 of 56 bits
wrong``), and so did cutting one link (``at shift cycle 1400 scan_out is
x``), at both levels. A bench built from the good netlist also failed on
the broken ones, so the simulation catches a fault by itself.

Reset check in four states
--------------------------

``make xcheck`` holds both resets for their minimum lengths with every
input known, then checks ``pay_valid``, ``rp_ack``, ``rp_rdata`` and
``scan_out`` at every edge, and ``pay_data`` whenever ``pay_valid`` is
high, through 800 cycles of traffic and register transfers (815 ``clk`` and
148 ``reg_clk`` cycles checked, 703 beats, 469 pairs, 30 acknowledges). A
copy of ``sdd_pair_fifo`` without the reset of ``tail_valid_q`` failed it at
once (``pay_valid is unknown``), and a copy of ``sdd_collector`` without the
reset of ``memory_valid_q`` let unwritten reorder words reach ``pay_data``
with ``pay_valid`` high (363 errors).

Flat timing
-----------

``make flat-timing`` reads both routed netlists and their parasitics, one
corner and one mode a session, about 30 s each. Its checker failed on the
first real run, since four figures were negative and not yet listed (now
they are, in ``signoff/pending``), and its tests show it failing on a
missing session, a missing clock report and an unparsed figure.

The clock arrival at the port registers at SS in func:

================================ ===== =============== ========
registers                        count earliest-latest mean
================================ ===== =============== ========
top, sample and register inputs  807   114.6-736.6 ps  703.0 ps
top, payload and register output 274   115.3-658.0 ps  592.0 ps
top, driving ``u_engine0``       572   335.7-702.2 ps  670.6 ps
top, taking from ``u_engine0``   135   500.9-645.9 ps  639.9 ps
``u_engine0`` inputs             572   629.4-660.9 ps  633.1 ps
``u_engine0`` outputs            134   624.1-633.8 ps  628.6 ps
================================ ===== =============== ========

The earliest top registers in each group are on ``reg_clk`` (the register
block) or sit behind the configuration crossing; the script does not yet
split the groups by clock, which is a known weakness. Inside an engine the
port registers sit within 32 ps of each other. Flat, the port budgets'
reference is the mean of all registers, about 100,000 of them the engines',
so it moves about 40 ps from the top's own: the top's payload outputs then
miss setup by 60.1 ps at SS and the sample inputs hold by 19.5 ps at FF.

Targets and slack
-----------------

``tests/test_check_targets.py`` and ``tests/test_check_slack.py`` run in
``make test-model``. On the routed top, the target script first missed the
partitions' columns by 12 nm: place_macro had moved them onto the tracks,
and the script tested the east edge of a west partition against the die's
middle. It now tests the partition's centre.
