Lizardite-SDD specification
===========================

Lizardite-SDD is the soft-decision demapper and decoder for the (128,120)
extended-Hamming inner code of one 200G PAM4 receive lane. It runs on a
1.35 GHz main clock (``clk``, 0.740 ns) and decodes up to 4/3 codewords per
cycle, 1.5% above the lane's 1.3125. The top level is ``sdd_top``. The four
decode engines are one hardened partition, ``sdd_engine``, placed four times
(``u_engine0`` to ``u_engine3``).

Code and symbol mapping
-----------------------

A codeword has 128 bits, numbered 0 to 127, carried by 64 PAM4 symbols.
Symbol ``j`` carries bit ``2j`` (MSB) and bit ``2j+1`` (LSB) with Gray
mapping:

=========== ============= ============
level index nominal level bits MSB LSB
=========== ============= ============
0           -48           0 0
1           -16           0 1
2           +16           1 1
3           +48           1 0
=========== ============= ============

The parity-check matrix has column ``i`` for bit ``i``: the 7-bit binary
value of ``i`` and a 1 for the overall parity. The syndrome of a hard word
``h`` is ``s = XOR of i over all i with h[i] = 1`` (7 bits) and the parity
``par = XOR of all h[i]``. A codeword has ``s = 0`` and ``par = 0``.

Bits 0, 1, 2, 4, 8, 16, 32 and 64 are parity bits. The other 120 positions,
in increasing order, are the data bits: payload bit ``k`` is the decision at
the ``k``-th data position. The encoder sets bit ``2^m`` (m = 0..6) to the
XOR of the data bits whose index has bit ``m`` set, then bit 0 to the XOR of
bits 1 to 127.

A sample is a 7-bit two's complement value ``y`` (-64 to 63), nominal levels
-48, -16, +16 and +48. The DFE's slicer-error flag ``f`` rides with it. In a
768-bit input beat, symbol ``i`` is in bits ``8i+7:8i``, the sample in bits
``8i+6:8i`` and the flag in bit ``8i+7``. A channel word (one codeword, 512
bits) uses the same layout for its 64 symbols.

LLR sign convention: an LLR is ``log P(b=0)/P(b=1)``, so a negative value
decides 1. A hard decision is ``h = (L < 0)``; zero decides 0.

Decoding one pass
-----------------

Each codeword gets three passes. A pass takes the channel word, the a
priori extrinsic LLRs ``x[i]`` (4-bit signed, -8 to 7, position ``i`` in bits
``4i+3:4i`` of the 512-bit extrinsic word; all zero in pass 1) and the
configuration, and produces a decision and new extrinsic LLRs. All
arithmetic is on exact integers; every bound below is met without overflow.
The model in ``model/`` is the reference: the RTL must match it bit for bit.

Configuration fields (from the register block, static during traffic):

================ ====== ========================================================
field            bits   meaning
================ ====== ========================================================
t_nn t_nb t_bn   3 each transition costs (normal to normal, normal to burst,
t_bb                    burst to normal, burst to burst), 0 to 7
c_n0 c_n1        3 each emission cost in the normal state for indicator 0 / 1
c_b0 c_b1        3 each emission cost in the burst state for indicator 0 / 1
c_init           3      cost of starting the codeword in the burst state
ind_thr          4      extrinsic magnitude at which a sign disagreement sets the
                        re-estimated indicator, 0 to 15
dm_thr_half      6 s    posterior below this halves the channel LLRs
dm_thr_quarter   6 s    posterior below this quarters them
ext_shift        2      right shift of a metric difference into an extrinsic
ext_default      3      extrinsic magnitude where no test pattern competes
================ ====== ========================================================

Step 1, indicators. Pass 1 uses the DFE flags, ``e[j] = f[j]``. Passes 2 and
3 re-estimate them from the a priori LLRs. With the channel LLRs
``ch[2j] = -y[j]`` and ``ch[2j+1] = |y[j]| - 32``, bit ``b`` disagrees when
``(x[b] < 0) != (ch[b] < 0)`` and ``|x[b]| >= ind_thr``. Then ``e[j]`` is 1
when either bit of symbol ``j`` disagrees.

Step 2, burst-state recursion. A two-state (normal N, burst B) forward-backward
recursion in the min-sum form of max-log over costs. Because there are only
two states, each 2x2 max-plus matrix acts on the difference of the two state
metrics as a clamp-and-shift map. With ``clamp(v, a, b) = min(max(v, a), b)``:

* ``k = t_bb - t_nn``
* ``lo_f = t_bb - t_bn``, ``hi_f = max(t_nb - t_nn, lo_f)``
* ``lo_b = t_bb - t_nb``, ``hi_b = max(t_bn - t_nn, lo_b)``
* ``dc(0) = c_b0 - c_n0``, ``dc(1) = c_b1 - c_n1``

Forward, ``d[-1] = c_init`` and for ``j = 0..63``:
``d[j] = clamp(d[j-1] + k, lo_f, hi_f) + dc(e[j])``.

Backward, ``g[63] = 0`` and for ``j = 62..0``:
``g[j] = clamp(g[j+1] + dc(e[j+1]) + k, lo_b, hi_b)``.

Posterior: ``p[j] = d[j] + g[j]``, the cost of the burst state minus that of
the normal state at symbol ``j`` (negative means burst is more likely).
Ranges: ``d`` in [-14, 14], ``g`` in [-7, 7], ``p`` in [-21, 21].

This is the exact max-log recursion whenever ``t_nn + t_bb <= t_nb + t_bn``
(a persistent burst model); outside that condition the same formulas apply.
Maps of the form ``x -> clamp(x + s, l, u)`` with ``l <= u`` are closed under
composition: applying ``(s1, l1, u1)`` and then ``(s2, l2, u2)`` equals
``(s1 + s2, clamp(l1 + s2, l2, u2), clamp(u1 + s2, l2, u2))``. The RTL may
evaluate the recursion as any parallel prefix of such maps, provided the
shift ``s`` is kept exact (wide enough, or canonicalized to the input
range) so that the result equals the serial definition.

Step 3, demapper. For each symbol, ``sh[j] = 2 + (p[j] < dm_thr_quarter ? 2 :
p[j] < dm_thr_half ? 1 : 0)``. For each of its two bits,
``L[b] = clamp((ch[b] >>> sh[j]) + x[b], -31, 31)``, where ``>>>`` is an
arithmetic shift (floor). Hard decision ``h[b] = (L[b] < 0)`` and reliability
``r[b] = |L[b]|`` (0 to 31).

Step 4, syndrome and least reliable positions. ``s`` and ``par`` of ``h`` as
above. The five least reliable positions ``lrp[0..4]`` are the first five
positions in ascending order of the key ``(r[i], i)``; ties go to the lower
index.

Step 5, test patterns. NUM_TEST_PATTERNS (``T``, 8 to 28) patterns are taken
from a fixed order of the 32 subsets of {0..4} (a 5-bit mask over LRP ranks):
by number of members, then by mask value. The first ones are 0b00000,
0b00001, 0b00010, 0b00100, 0b01000, 0b10000, 0b00011, 0b00101, 0b00110,
0b01001, 0b01010, 0b01100, 0b10001, 0b10010, 0b10100, 0b11000, 0b00111, ...
For pattern ``t`` with mask ``P``:

* ``s_t = s XOR (XOR of lrp[k] for k in P)``, ``par_t = par XOR popcount(P) mod 2``
* ``par_t = 1``: one more error at ``loc_t = s_t`` (0 means position 0)
* ``par_t = 0`` and ``s_t = 0``: no further error
* ``par_t = 0`` and ``s_t != 0``: the pattern is invalid
* the flip set ``F_t`` is ``{lrp[k] : k in P}`` with ``loc_t`` toggled in or out
* metric ``m_t = sum of r[i] over F_t`` (0 to 186); an invalid pattern has
  ``m_t = 255``

Step 6, decision. ``best`` is the pattern of least metric, the lowest ``t`` on
a tie. Patterns 0 and 1 differ in parity and a pattern of odd parity is
always valid, so with two or more patterns ``best`` is valid and ``m_best``
is at most 186. The decision is ``c = h XOR F_best`` and the corrected count
is ``|F_best|`` (0 to 6). The parity-failure flag is set when the hard word
itself shows a double error, ``par = 0`` and ``s != 0``, which the code's
own check detects but cannot correct.

Step 7, extrinsic update (passes 1 and 2). For each position ``i``, the
competing metric ``mc[i]`` is the least ``m_t`` over valid patterns whose
candidate ``h XOR F_t`` differs from ``c`` at ``i`` (that is, ``i`` lies in
``F_t`` symmetric difference ``F_best``). The magnitude is
``a[i] = min(7, (mc[i] - m_best) >> ext_shift)`` where a competitor exists,
else ``ext_default``. The extrinsic is ``+a[i]`` if ``c[i] = 0`` and
``-a[i]`` if ``c[i] = 1``.

Pass 3 writes no extrinsics. It emits the 120-bit payload and the 4-bit
statistics ``{parity_fail, corrected[2:0]}`` of pass 3.

Default configuration
~~~~~~~~~~~~~~~~~~~~~

=================== =========
field               reset
=================== =========
t_nn t_nb t_bn t_bb 0 5 3 1
c_n0 c_n1 c_b0 c_b1 0 4 2 0
c_init              5
ind_thr             4
dm_thr_half         0
dm_thr_quarter      -6
ext_shift           1
ext_default         6
=================== =========

Decode engine
-------------

Ports of ``sdd_engine``. Inputs are registered at the edge, outputs come from
flops.

=============== ====== ===== ====================================================
port            width  dir   function
=============== ====== ===== ====================================================
clk             1      in    main clock
rst_n           1      in    synchronous reset, active low, already synchronized
eng_phase       2      in    admission phase, tied per instance (0, 0, 1, 2)
in_valid        1      in    a codeword is admitted
in_seq          9      in    its sequence number
in_data         512    in    its channel word
out_valid       1      out   a payload is ready (one cycle)
out_seq         9      out   its sequence number
out_payload     120    out   payload bits
out_stats       4      out   {parity_fail, corrected[2:0]}
cfg             48     in    static configuration, ``sdd_pkg::cfg_t``
scan_en         1      in    scan shift enable
scan_in         8      in    scan chain inputs
scan_out        8      out   scan chain outputs (tied low until scan insertion)
=============== ====== ===== ====================================================

Timing. The engine keeps a phase counter, 0 in reset and counting 0, 1, 2, 0
... from the first edge at which ``rst_n`` is high. An edge at which the
counter (before it updates) equals ``eng_phase`` is an admission edge. Only
at admission edges are ``in_valid``, ``in_seq`` and ``in_data`` captured; the
top drives ``in_valid`` low at other edges. Admission slot numbers count
admission edges (valid or not) from reset.

For a codeword admitted at edge A (slot ``n``), pass 1 starts at A, pass 2 at
A + F and pass 3 at A + 2F, with F = 26. In each pass, edge 0 samples the read
address at the macros (for pass 1, edge 0 captures the input register), read
data is registered at edge 1, and the extrinsic write is sampled at edge D =
25. ``out_valid`` of pass 3 rises at edge A + 2F + D = A + 77. The channel
word of pass 1 is written at edge A + 1.

Memories. Channel and extrinsic memories are two banks of two fakeram7_64x256
macros each (512-bit words). The bank is ``n mod 2`` and the address
``n[6:1]``. Per-slot valid bits live in flops.

Bank use. Every edge belongs to one of three kinds, counted from the
admission edge A of slot ``n``. The table lists every macro access at each
kind; a bank is ``slot mod 2``.

============ ========================================= ==========================================
edge         channel memory                            extrinsic memory
============ ========================================= ==========================================
A            none                                      write, pass 2 of slot ``n-17``
A + 1        write slot ``n``; read slot ``n-17``      write, pass 1 of slot ``n-8``; read slot
             (pass 3)                                  ``n-17`` (pass 3)
A + 2        read slot ``n-8`` (pass 2)                read slot ``n-8`` (pass 2)
============ ========================================= ==========================================

Slots ``n`` and ``n-8`` share a bank, and ``n-17`` uses the other one, so
no bank sees two accesses at one edge. At D = 24 the pass-2 write of slot
``m`` would fall on the edge of the pass-2 read of slot ``m+8``, in the same
bank. At D = 26 the pass-1 write of slot ``n`` would fall on its own pass-2
read. So with F = 26, D = 25 is the only depth free of conflicts.

Stage budget (a first plan, balanced in the RTL; D and F are asserted):

======== ===================================================================
stage    step
======== ===================================================================
0 to 1   read address to the macros (edge 0), read data registered
2        indicator re-estimation (pass 1 uses the DFE flags)
3 to 8   forward-backward burst-state recursion and posteriors
9 to 10  demapper
11 to 14 hard decisions, syndrome, and the five least reliable positions
15 to 17 test patterns: syndrome update, error location, metric
18 to 19 best candidate and decision
20 to 22 extrinsic compare array
23 to 24 scaled, saturated 4-bit extrinsics
25       write data and address sampled by the macros (edge 25)
======== ===================================================================

Sizes and outline
-----------------

The test-pattern count sets the engine's size. The first synthesis of the
complete engine (SS libraries, 740 ps, registers kept) gave these counts:

=================== ======= ========= ==========
NUM_TEST_PATTERNS   cells   registers decoder
=================== ======= ========= ==========
24                  100,627 24,378    42,619
16                  96,266  --        37,979
8                   87,676  --        30,173
=================== ======= ========= ==========

The decoder's counts come from its own synthesis. A pattern costs only
about 800 cells, because the recursion, the demapper, the delay lines that
the fixed stage budget needs and the least-reliable search do not depend on
it. Even at 8 the engine stays above the 70,000-cell estimate, so
NUM_TEST_PATTERNS is 8, the value nearest to that estimate. It is well under
the 110,000 cells that sign-off fits in one level, so it does not go below
its range. The current RTL synthesizes to 85,602 cells with 22,424
registers.

The outline follows from the routed area at the specification's 61%
utilization (cells, taps and macros over the core). The core keeps 0.54 um
from the die on the west and east and 1.08 um on the north and south, so it
is 315.92 um wide and a whole number of 0.27 um rows tall. The first outline,
317.0 x 147.42 um (538 rows), was sized from the first synthesis and held
64.2% once routed (run ``engine-route-2``, 29,444 um2), because design
repair had since started to buffer the scan-enable net (1,355 buffers and
inverters) and the tree and hold repair had grown.

The partition was therefore derived again from the routed area. It keeps its
width, so that the spine and the channel stay as they are, and takes its
height in whole rows. The base must land within a point of 61% and the
stepping within a point of 66%. The stepping's rows are fixed by its strip
of about 5% of the die's height, so the base sits in the upper half of its
range. A trial on 552 rows (run ``engine-route-3``) held 29,205 um2 at the
frozen RTL, or 62.0%, at the edge of the range, so the partition has 557
rows. The first stepping, 35 rows shorter on 522 rows, routed with 0.75%
less area than the base (28,911 um2) and held 64.9%, 0.1 point short of
its range (run ``step-engine-route-1``), so the stepping is 38 rows
shorter, on 519 rows:

=================== ====== ================= ================== ============
revision            rows   partition (um)    at 29,205 um2      target
=================== ====== ================= ================== ============
base                557    317.0 x 152.55    61.5%              61 +- 1
stepping            519    317.0 x 142.29    66.0%              66 +- 1
=================== ====== ================= ================== ============

The routed figures of each revision are in the run record. The partition is
48,358 um2, under the goal of 49,200 um2 at RTL freeze, and the die
275,477 um2 against 279,200 um2.

Top level
---------

The top level frames codewords from the sample beats, hands them to the
engines' admission slots, and puts the payloads back in order. It runs on
``clk`` except for the register block, which runs on ``reg_clk``. The ports,
registers and reset behaviour that verification needs are in the interface
specification. This section explains how the block meets them, and
``model/cycle_model.py`` models every unit below cycle for cycle.

Data flow
~~~~~~~~~

A beat is registered at the edge that accepts it (edge ``i``). At edge
``i+1`` the gearbox frames the registered beat. Two beats carry three
codewords: the first beat of a pair gives one codeword (symbols 0 to 63) and
leaves symbols 64 to 95 in the straddle register, and the second gives two
(the straddle register followed by symbols 0 to 31, then symbols 32 to 95).
The first beat accepted after the main reset is always the first of a pair.
Each framed codeword that is not dropped gets the next 9-bit sequence number
and is written, in the same edge, to the FIFO, or to staging when the FIFO is
full.

The FIFO has four flop entries and keeps sequence order. An entry written at
one edge can be handed on at the next. At each edge the distributor fills
the admission slots that lie two edges ahead: engines 0 and 1 admit at
phase 0 of the phase counter, engine 2 at phase 1 and engine 3 at phase 2,
so the slots come 2, 1, 1. Candidates are taken in this order: the FIFO's
first two entries, then the two oldest staged codewords whose words are
ready on a staging macro's read port. When two codewords go out at one
edge (phase 0) they must differ in the lowest sequence bit, otherwise the
second slot stays empty. At the admissible pattern the FIFO holds
consecutive numbers, so this rule never costs a slot there. It guarantees
that the collector gets at most one payload of each parity per cycle, which
bounds its hold registers.

A codeword is dropped before it gets a number in two cases: it finds the
FIFO full and staging full, or its number would be 448 or more ahead of the
collector's next expected number (``expect``, which reaches the west column
two edges late). The second rule keeps every payload in flight within 512
numbers of ``expect``, so the 9-bit numbers and the reorder memory never
wrap onto a live entry. Since ``expect`` only lags, the number handed out
next is at most 448 ahead of the true ``expect`` at every edge. The RTL
asserts this, and the cycle model checks it at every edge of its runs.

A codeword that meets the 448 limit also starts a flush. The gearbox then
drops every codeword it frames, whatever the FIFO and staging hold, until
the distance from the next number to ``expect`` (as the west column sees
it) is 0 or 1, that is, until every numbered payload has been released
but an even one that waits for its partner. At that point staging, the
hold registers and the reorder memory are empty, so numbering resumes on
the direct path. The gearbox already has that distance for the limit, so
the end of the flush costs one more comparison and no signal from the east
column. Ending as soon as staging and the reorder memory are empty would
save only a few cycles, because by then the last payloads are already on
their way out.

The second rule acts first. Under the 448 limit staging holds at most 50 of
its 128 entries (the cycle model's random runs beyond the pattern, and
4,000 back-to-back beats), so the first rule is a guard that no sequence
at the ports reaches, and its drop path is not covered by a test.

The spine carries each handed codeword through exactly two register stages,
the distributor's output register and one in the middle of the spine, to
the engine's input register. The return path has two stages as well: one
per engine beside the partition, and one near the east column that merges
the four engines into two lanes (engine 1 alone, and engines 0, 2 and 3,
which never complete in the same cycle). Every engine therefore has the
same depth, and completion order follows admission order.

================= ==============================================================
edge              event for a codeword (beat accepted at ``i``)
================= ==============================================================
``i``             beat in the input register
``i+1``           framed, numbered, written to the FIFO (or staging)
``d >= i+2``      distributor output register (spine stage 1)
``d+1``           spine stage 2
``A = d+2``       engine admission
``A+77``          engine ``out_valid``
``A+78``          return stage 1
``A+79``          return stage 2 (lanes)
``A+80``          collector window, or a hold register
``r >= A+81``     pair released into the pair FIFO, ``pay_valid`` high after ``r``
``r+1``           ``pay_valid`` sampled at the port
================= ==============================================================

The collector keeps ``expect``, always even, and a window of eight flop
entries for the numbers ``expect`` to ``expect+7``, indexed by the low three
bits. A payload that arrives inside the window is written there. One that
arrives beyond it waits in a hold register of its parity (two per parity)
and is then written to the reorder memory of its parity at address
``seq[8:1]``. A held payload whose number comes into the window goes to the
window instead. Valid bits for all 512 memory entries are flops.

The read pointer walks the pairs one per cycle. When the pair it points to
lies in the window, it reads both macros in one cycle if either half is in
memory (it skips the pair otherwise), and the data is written into the
window at the next edge. A pair enters the window at least three cycles
before ``expect`` can reach it, so every read is issued at least two cycles
before it is needed. A read wins over a write on its macro, unless that
parity's hold registers are both full, in which case the write goes first
and the read waits a cycle. The distributor's parity rule gives at most one
arrival of each parity per cycle, so two hold registers per parity never
overflow.

When the window holds both ``expect`` and ``expect+1``, the pair is released
into the pair FIFO and ``expect`` advances by two, one pair per cycle at
most. The pair FIFO's head drives ``pay_valid`` and ``pay_data`` from flops
and leaves at every edge. Because the collector releases at most one pair
per cycle, the model and the RTL never fill its second entry, which stays
as the design review asks in case a later change releases two pairs in one
cycle. The counters of delivered payloads, corrected bits and parity
failures count at the release.

From release 1.1 on, all five counters saturate: each one takes
min(count + step, 0xFFFF_FFFF) in place of the wrapped sum. A step of any
size that would pass the limit therefore ends on it, and every later step
leaves it there until the main reset clears the counter. The logic is
described in the section on release 1.1. The snapshot copies the counters as before. At the lane's rate
(1,312.9 payloads per 1,000 cycles at 1.35 GHz) ``CW_COUNT`` grows by about
1.77 billion a second, so it reaches the limit about 2.4 s after a main
reset. ``CORR_BITS`` at 6 corrected bits a payload would reach it in about
0.4 s.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

The die is 734.02 x 375.3 um, derived from the partition's outline. The
data path runs west to east, and the two partition rows sit above and below
the spine.

=================== ==================== =============================================
region              size (um)            contents
=================== ==================== =============================================
input column        50 wide, west        input register, gearbox, FIFO, staging macros
                                         stacked on the west edge, distributor
partitions          317.0 x 152.55, four ``u_engine0`` NW, ``u_engine1`` SW,
                                         ``u_engine2`` NE, ``u_engine3`` SE; south
                                         ones mirrored (MX)
spine               70.2 high, middle    spine stage 2 and return stage 1, register
                                         block and its synchronizers near the middle
channel             11.97 wide           between west and east partitions
output column       38 wide, east        return stage 2, collector, reorder macros,
                                         pair FIFO and output register
=================== ==================== =============================================

The staging macros (33.25 x 46.8 um each) are flush with the west edge, two
at each end of the input column, and the two reorder macros (16.72 x 84 um)
are flush with the east edge beside the spine. West and east pins lie in the
part of the edge that faces the spine in both revisions (see Stepping), where
no macro covers the edge.

The staging macros stay at the ends of the column, 50 to 150 um from the
distributor, rather than against the spine. The middle of the west edge
carries the sample pins, and the gearbox, the FIFO and the distributor
between them carry the lane on every beat. Staging only absorbs bursts: its
read path has a full cycle from an SRAM clocked about 60 ps early by its own
branch of the tree (see Top-level memories), which pays for the longer wire.
The clock-tree step chooses the branch's feed among the tree levels above
the SRAM's nearest leaf and the tree nets nearest it, each tried with the
repeaters that its distance needs and with one or two more, as the feed
that clocks the SRAM nearest 60 ps ahead of the registers' mean with every
slew on the branch within 80 ps. Without the extra repeaters the stepping's
south staging SRAM found no early feed with a legal slew and its read path
missed by 23 ps (run ``step-top-route-3``).

The spine's longest forward hop, from the distributor to an east
partition's pins, is about 600 um, which is why it has two stages. Both
stages and the return stages load only when their codeword or payload is
valid.

``clk`` (0.740 ns) clocks everything but the register block, and ``reg_clk``
(4.0 ns) clocks the register block. Wide registers that load rarely sit
behind ``sdd_clock_gate`` cells with the test enable on ``scan_en``: FIFO
entries, the straddle register, spine and return stages, window entries,
hold registers, pair FIFO entries, the counter snapshot and the
configuration copy. Valid bits and control state are not gated.

Input pattern and burst allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The admissible input pattern is at most 8 valid beats in any 9 cycles and
at most 876 in any 1,000. The first rule means that no 9 consecutive cycles
all carry a beat. The lane delivers 0.87529 beats per cycle (113.4375 GBd,
96 symbols a beat, 1.35 GHz), an idle cycle after every 7 beats and after
8 beats about once in 3,450 cycles.

The cycle model searches every input pattern of a class from reset,
breadth first over the input side's complete state (recent input history,
gearbox half, slot phase and the age of each FIFO entry), until no new state
appears. This is a proof for all patterns of the class, of any length.

================================================ ====== ========= ========
pattern class                                    states FIFO max  wait max
================================================ ====== ========= ========
lane: 7 or 8 valid beats between idle cycles     85     3         3
no 9 consecutive valid beats                     1,799  3         3
================================================ ====== ========= ========

Occupancy is counted after the edge, so it includes the two entries that the
second beat of a pair writes in that edge. The wait is the number of edges
from the write to the distributor's output register. The FIFO never holds
four, so no codeword is staged and no slot is lost while a codeword waits.
The first rule alone gives this bound. The second keeps about 19 slots in
every 1,000 cycles spare, which is what lets staged codewords in and the
collector drain after a burst. The RTL asserts the bound: as long as no 9
consecutive beats have been accepted since the main reset, the FIFO never
holds four entries.

A burst beyond the pattern (after an upstream stall, say) is absorbed by
staging and the reorder memory, provided the input then pauses. The model
runs the lane's pattern, a burst of ``K`` back-to-back beats, ``G`` idle
cycles and the lane's pattern again, at eight phases of the lane's pattern,
and bisects for the shortest gap ``G`` for which nothing is dropped, every
payload leaves in order, and all payloads after the gap are within the
latency bound. Recovery is counted from the end of the burst to the last
cycle in which staging, the hold registers or the reorder memory hold
anything, after which the collector stays on the direct path.

========= ========== ======= ========== ========== ======== ==============
burst (K) above lane gap (G) staged max memory max recovery staged latency
========= ========== ======= ========== ========== ======== ==============
9         1          1       1          0          3        89
18        2          3       2          7          104      99
36        4          18      5          31         108      117
72        9          48      11         80         138      153
144       18         108     23         182        198      229
288       36         228     47         386        318      384
========= ========== ======= ========== ========== ======== ==============

As a rule, a burst of up to 288 back-to-back beats followed by at least
``5K/6`` idle cycles loses nothing. The gap is needed because a parked
payload costs a write and a read, and the two single-port reorder macros
cannot drain a backlog while new payloads keep arriving at the lane's rate
(each arriving payload beyond the window would need two of the two accesses
per cycle that a pair read takes). Order is kept in every case, and
dropped codewords are counted in ``DROP_COUNT``.

Without the gap, one staged codeword is enough to lose the direct path.
Take 30 back-to-back beats, which bring 45 codewords against 40 slots, and
then the lane's pattern with no idle time beyond its own. The FIFO holds
four, so a few codewords are staged, and the lane leaves a spare slot only
about once in 49 cycles. Dozens of later payloads overtake the staged one
and park. Once it arrives, every further payload costs a write and a read,
1.31 of each per cycle against the two accesses that the macros give, so
the backlog grows by about 0.63 payloads a cycle. It reaches the 448 limit,
and the flush then clears it. The cycle model gives these figures over 64
phases of the lane's pattern and three lengths of lane traffic before the
burst:

=================================================== =============
quantity                                            30-beat burst
=================================================== =============
cycles from the burst's end to the flush            332 to 464
flush length                                        279 to 295
codewords dropped, one unbroken run                 366 to 387
cycles from the burst's end to the direct path      at most 747
pair latency before that, largest                   402
=================================================== =============

Over random inputs beyond the pattern (lane segments, bursts of up to 600
back-to-back beats, dense random stretches and gaps) a flush never lasts
more than 335 cycles, so it drops at most 504 codewords even at one beat
per cycle. The interface specification takes 336 cycles as the bound.
Without the flush the same 30-beat case never recovers. The 448 limit then
drops single codewords for as long as the lane runs (2,372 of 10,546 in
8,030 cycles), and the collector never returns to the direct path.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The shortest path is 86 cycles from the beat that completes a pair to its
``pay_valid``: 1 edge to frame, 1 to the distributor, 2 on the spine, 77 in
the engine, 2 back, 1 to the window, 1 to release and 1 to the port sample.
The FIFO wait adds up to 2 more and the partner wait is already inside a
pair's measure. The model gives these figures for pair latency (defined in
the interface specification) and the FIFO:

============================================== =============== =========
case                                           pair latency    FIFO max
============================================== =============== =========
lane pattern, 10 random phases, 5,000 cycles   88              3
random admissible patterns, 20 x 6,000 cycles  88              3
every 14-cycle start after reset, then 8 in 9  88              3
============================================== =============== =========

The bound of 100 therefore holds with 12 cycles to spare at every admissible
pattern. Counted from its own last beat, the even payload of a pair also
waits for its partner. That gives at most 88 cycles at the lane's pattern
and 90 at the random admissible patterns, plus the length of any input gap
between the two codewords.

The engines offer 4/3 codeword slots per cycle, 1,333 per 1,000 cycles,
against 1,312.9 at the lane's rate and 1,314 at the admissible limit, so the
throughput at the port equals the input rate: 1,312.9 codewords per 1,000
cycles at the lane's pattern.

Top-level memories
~~~~~~~~~~~~~~~~~~

Staging uses four ``sdd_ram_64x256`` macros as two banks of 512-bit words,
128 entries, with the entry's bank the low bit of its index. Only the second
codeword of a pair can find the FIFO full (a full FIFO always has a slot
leaving), so staging takes at most one write per edge. Its sequence numbers
are kept in a 128 x 9 flop table. Reads go ahead on both banks, for the two
oldest entries, one per bank, whenever the bank is not written in that edge.
A read word stays on the macro's output until the bank's next access, so no
flop copy is needed, and a write to the bank clears that readiness because
the macro then shows the old word of the written address. Each bank keeps
one flop that says whether its output shows its oldest entry, and the
sequence numbers of the two oldest entries are kept in flops, so the
distributor's choice starts from registers. For the same reason the FIFO
keeps the lowest sequence bits of its two oldest entries in flops, and the
collector keeps the valid bits of the pair at its read pointer. Staging drains
at up to two codewords per cycle when the FIFO leaves slots empty.

The collector uses two ``sdd_ram_256x128`` macros, even numbers in one and
odd in the other, at address ``seq[8:1]``, each word holding the 120-bit
payload in bits 119:0 and the statistics in bits 123:120. No memory word is
read before it was written since reset, because the valid bits and staging
pointers are flops and are reset.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``sdd_reset_sync`` synchronizes a reset without asynchronous reset flops,
because ASAP7's scan flops have none, so both the assertion and the release
of a reset pass through every stage. Its first flop feeds exactly one flop,
so that every copy takes the same resolution of a first stage that goes
metastable. The main reset has several copies (the top's own logic takes
one, and each engine one with exactly the same timing), so it has three
stages: the first flop, one second stage, and a third stage of one flop per
copy, which the layout places near its loads. The top's phase counter and
the engines' counters are therefore 0 together in reset and count together
afterwards, and the main reset reaches the logic three edges after the pin
is sampled. The register reset has one copy and keeps two stages. In
``test_mode`` the pin drives every copy directly.

The first flop samples ``rst_n``, which has no timing budget against
``clk``. When the pin rises within that flop's setup and hold window at an
edge N, the flop may take the new level at N or only at N+1, and every
copy follows one cycle later in the second case. The release therefore has
an earliest and a latest edge, one cycle apart, and no RTL change can
remove that. Realigning on something in the data does not help either,
because the beat stream carries no framing of its own and the gearbox can
only count beats from the release. We fix it at the interface instead:
the source holds ``smp_valid`` at 0 from the rise of ``rst_n`` through
edge N+3, so the first beat, at N+4, is accepted as the first of a pair at
either release. The testbench's main reset runs end with releases that move
the rise 10 ps before and after the edge, which is how the flop sees the two
outcomes.

Configuration crosses to ``clk`` through an update toggle. The register
block flips it on every write to a configuration register, and once at the
first edge after the register reset ends. Two flops synchronize it on the
``clk`` side, and when the synchronized toggle differs from the last one
seen, the whole ``clk``-side copy reloads from the register file. While the
main domain is in reset, the copy reloads at every edge. The synchronizer
and the last-seen flop have no reset, so they follow the toggle through a
main reset, and a write whose register change comes in the reset's last
cycles reloads the copy again once its toggle has crossed. Cleared by the
reset, they would compare the crossing toggle with a constant and miss a
write that leaves the toggle at that value. A reset of either domain alone
therefore always ends with the copy equal to the registers. The register
file is stable for at least one ``reg_clk`` period around the toggle, which
covers the synchronizer and the reload.

A counter read raises a request level in the register block. The ``clk``
side synchronizes it and, when out of reset, loads all five counters into a
snapshot register at one edge and raises an acknowledge level, which is
synchronized back. The register block returns the addressed snapshot word,
drops the request and does not start another snapshot until the acknowledge
has fallen. The snapshot register has no reset, so a main reset cannot
change it while the register block samples it. The main domain's reset
state reaches the register block through its own synchronizer (``STATUS``
bit 0), and a counter read is not acknowledged while it shows the main
domain in reset. That synchronizer has no reset, so it follows the main
domain's reset through a register reset, and a read in the first cycle
after a register reset shows the main domain's reset as sampled at the edge
before, as every other read does. Cleared by the register reset, it would
show the main domain in reset to a read captured at the first edge that can
start a transfer. The request and acknowledge synchronizers keep their
resets, since the constant they give after a reset is what the crossing
signal is then. After a register reset the acknowledge synchronizer is read
first by a counter read captured at the first edge that can start a
transfer, one edge later. The register reset dropped the request three
``reg_clk`` cycles (16 ``clk`` cycles) before the acknowledge is sampled
for that read, so the acknowledge has fallen by then, or the main
domain's reset has cleared it. After a main reset the request
synchronizer's 0 delays the first snapshot by at most two ``clk`` edges,
and that snapshot is still one taken after the reset ended, as the
interface allows.

Minimum reset lengths follow from this. ``rst_n`` must be low for 16
``clk`` cycles: three for the synchronizer, one to clear every flop, and
enough to span about three ``reg_clk`` cycles so that the register block's
synchronizer sees it. ``reg_rst_n`` must be low for 4 ``reg_clk``
cycles: two for the synchronizer and two with the register block held.

RTL freeze
----------

The RTL is frozen at commit 788ead5. Both levels are routed and run through
sign-off from it, and the testbench, vectors, constraints and flow may still
change. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and it is made as an ECO on the routed database
as the requirements describe.

The freeze was first declared at c407b89, after the flush at the reorder
limit (R18) and the decoder's unit-pair table, which sign-off's coverage
check needed to build the testbench. Sign-off's crossings check then failed
on the reset synchronizer (``rtl/sdd_reset_sync.sv``), and since both levels
were being laid out again for the power grid and the scan-enable repair, the
fix went into the RTL before the first complete sign-off rather than as an
ECO (1a735d7). In run ``signoff-top-1`` the raw reset reached 789 endpoints
in functional mode through the test-mode bypass: written as a mux, the
bypass had been mapped to a cell whose redundant third term joined the raw
reset to the synchronized one, so that ``test_mode`` low did not block it.
The raw reset now enters through one instantiated AND gate with
``test_mode``; the function and the cycle of reset release are unchanged.

The next run (``signoff-top-2``) found the synchronizer's first stage
feeding the five second-stage copies, so that a first stage resolving late
could release them in different cycles. One second stage driving every copy
was tried (8174f9d) and reverted (a51d7e5): the top's clock tree and repair
then came out differently, and paths into the gearbox missed setup by 90 ps
after the tree and 19 ps after routing. The finding stood open through run
``signoff-top-4`` and is now fixed in the RTL by a third stage: the first
stage feeds one second stage, which drives one copy flop for the top level
and one per engine, so every copy leaves reset in the same cycle. The main
reset therefore takes effect and ends one ``clk`` edge later (first beat at
E0+3, or at N+4 after a rise within the sampling window, in the interface
specification), while the register reset, which has a single copy, keeps
its two stages. The freeze moves to the commit of this change. The routed
top with it met the flow's timing (+9.1 ps setup, +9.1 ps hold) without the
gearbox misses of the earlier attempt.

Stepping
--------

The chip's next stepping takes a full-width strip of about 5% of the block's
height off the north edge, and it is delivered from the same frozen netlists
as the base: the layout starts from the base's synthesized netlists of both
levels, and only the floorplan, grid, pins and everything after them are
built again. The scripts are the base's, selected by the revision
(``make REVISION=stepping``), with the engine's height in rows as the only
setting that differs.

All four partitions shrink alike, by 38 rows (10.26 um), and keep their width.
The spine keeps its 70.2 um and the channel its 11.97 um, so the die loses
twice the partition's loss:

=================== ===================== =====================
item                base                  stepping
=================== ===================== =====================
die                 734.02 x 375.3 um     734.02 x 354.78 um
north strip         --                    20.52 um (5.5%)
partition           317.0 x 152.55 um     317.0 x 142.29 um
partition use       61.1% (routed)        65.2% (routed)
spine, y            152.55 to 222.75 um   142.29 to 212.49 um
staging macros, y   0, 47.88, 280.62,     0, 47.88, 260.10,
                    328.5 (foot)          307.98 (foot)
reorder macros, y   68.55, 222.75 (foot)  58.29, 212.49 (foot)
=================== ===================== =====================

Because the south row shrinks too, the spine moves 10.26 um south, and so do
the reorder macros beside it and the north row. The north staging pair
follows the north edge. The south staging pair, the south partitions' feet
and every pin on the south edge stay where they are.

The power grid is the base's script on the new outline. Its straps keep
their pitch from the die's origin, so the M7 supply pins that the chip's M8
straps cross stay on the same x positions, and the top's M7 straps over the
partitions still cross the partitions' M6 straps. The partitions' own grid
is the base's pattern on 519 rows; their drop is judged again at 66%, since
the same current flows through a shorter grid. As in the base, each level
keeps 1.5% of the 3% drop allowed per rail. In both revisions the straps and
the supply pins on them end at the die's edge: the top's core fills its die,
so the edge rows' rails lie half outside it, and the grid generator ran the
straps 9 nm past the die to meet them, which the stepping's router counted
as 136 violations.

Pins on the west, south and east edges keep their names, layers and shapes,
and the north pins keep their order at the same x positions on the lower
edge. The stepping takes its top-level pins from a table that the base's pin
step writes (``4_pins.pins``), so nothing is placed twice. The base keeps
its west and east pins between the south partitions' top and the foot of the
north partitions less 10.26 um, the part of the spine that both revisions
share: above and below it, reorder macros cover the edge in one revision or
the other. West pins use the part of the column between the staging pairs
that both revisions share, from the south pair's top to the stepping's north
pair's foot. Both windows keep 2 um from the macros. The north pins, the
register port, lie in the channel between the west and east partitions,
which leads to the register block in the spine. The engine's pins all lie on its spine edge, at
positions set by its width, so they are the same in both revisions. A pin
comparison (``scripts/compare_pins.py``) checks both levels.

The stepping is signed off at the same targets as the base, with its own
sign-off configurations and a ``[frozen]`` table against the base that keeps
the logic, the ports and the pin order. Placement, the clock tree, the scan
order (chains are stitched again by location) and the outline are not kept.
The compare array of the extrinsic update is the stepping's most congested
logic at 66%. The stepping's engine must route with the base's settings,
without global-route overflow or detailed-route violations, and its
congestion report is read over the array before any setting is changed.

Release 1.1
-----------

Release 1.1 makes the five counters saturate (see Data flow), sets the
ID register's revision field to 2 (the interface specification), keeps
the configuration copy's toggle synchronizer out of the main reset, and
keeps STATUS's synchronizer out of the register reset (see Resets and
crossings), and buffers the partition's scan enable so that it meets hold
in scan shift (see The partition's scan enable below). The pins, the
outline, the clock tree and every other cell of the released layouts stay
as they are. The change is made as a functional ECO on the routed top of
each revision, because both revisions were released from the frozen RTL,
and as a buffer ECO on each revision's routed engine. The released RTL, testbench and scripts are not
edited, so make still rebuilds the release 1.0 databases exactly. The RTL
and testbench changes are ``eco/counters_saturate.patch``,
``eco/config_reload.patch`` and ``eco/status_sync.patch``, which make
applies to a copy of ``rtl/`` and ``tb/``. The copy is synthesized with the
released script, and its netlist is the ECO's reference for the gates and
for equivalence.

Logic
~~~~~

Each counter's next value comes from ``sdd_saturating_add``, which adds a
step of ``STEP_BITS`` bits to the 32-bit count (2 for ``CW_COUNT``, whose
step is 2, and for ``PARITY_FAIL`` and ``DROP_COUNT``, 4 for ``CORR_BITS``,
1 for ``STAGED_COUNT``). The step is added to the low ``STEP_BITS`` bits
alone, and their carry selects the high bits: the count's own, or the
count's plus one. While every high bit is set (the count is within one step
of the limit), the sum either stays in those bits or passes the limit, so
they stay set, and the low bits take all ones on their own carry. Elsewhere
no step can pass the limit, and the plain sum stands. The widths cover every step that the counters' inputs can carry,
which is more than the decoder gives (``CORR_BITS`` takes two 3-bit counts,
up to 14, where the decoder corrects at most 6 bits a codeword). For
example, ``CORR_BITS`` at 0xFFFF_FFF5 with a step of 12 has bits 31 to 4
set, its low nibble 5 + 12 carries, and the counter reads 0xFFFF_FFFF. The step is the late input (``DROP_COUNT``'s comes from the
input column and ``CORR_BITS``' from the collector, each about 320 um from
the middle of the spine), so it meets the low bits' adder, the select and
one OR gate (AO21 for the low bits), however synthesis maps the high bits'
increment. The wide terms, the AND of the high bits and their increment,
come from the counter itself early in the cycle. A first version took the
carry out of a 33-bit sum and selected all ones with it: that put the late
step through the carry and a buffered fan-out of 32, and the stepping's ECO
missed setup by 22.7 ps at ``drop_count_q[18]``. Written as a plain
32-bit sum, the step's place in the carry chain was left to synthesis, and
one synthesis put it at the chain's head (``runs/release_1_1_status.rst``).
The ID
word's revision byte changes from 0x01 to 0x02, which changes the next-state
logic of read-data bits 0 and 1 only.

No register is added. All 160 counter flops are in the released netlist,
including ``CW_COUNT`` bit 0, which is always 0 in release 1.0 (the
counter steps by two) but was kept by synthesis's register policy. At the
limit that bit becomes 1. The scan chains and their order are therefore
unchanged, and the scan shift simulation must still pass on the ECO'd
netlist.

The configuration copy's two synchronizer flops and its last-seen flop
lose their synchronous reset. In gates, each loses the AND with the reset
in front of its data pin and reads the flop or register before it directly
(through an inverter where the released netlist has only the inverted
output). These three flops are in the released netlist too, so their chain
places are unchanged. STATUS's two synchronizer flops lose the register
reset in the same way.

The 167 registers whose next state the patches change are named in the
flow (``u_counters`` ``cw_count_q``, ``corr_bits_q``, ``parity_fail_q``,
``drop_count_q``, ``staged_count_q``, ``u_regs`` ``rp_rdata[0]`` and
``rp_rdata[1]``, ``u_config`` ``u_toggle_sync.stage1_q``,
``u_toggle_sync.stage2_q`` and ``toggle_seen_q``, and ``u_regs``
``u_status_sync.stage1_q`` and ``u_status_sync.stage2_q``). No tool computes the patch. The script
``scripts/eco_cones.py`` finds the cones as follows:

1. It takes each named register's data cone in the patched netlist, from
   the D pin back to register and macro outputs, ports, and the cells
   that the RTL instantiates (the reset bypass and the clock gates).
2. It simulates both netlists, the patched one and the routed release,
   on the same 5,120 random states of every register, port and macro
   output. Half of the states draw each bit with even odds and the rest
   with ones or zeros rare (down to 0.1%), so that narrow conditions such
   as a counter at its limit or a 14-bit address at zero are met too. A
   net of the patched cone whose values equal those of a routed net is
   not copied, and the routed net is used instead. Nets that take one
   value in fewer than 16 states are never matched in this way, a match
   must hold again on twelve further sets of 5,120 states, and a net of
   the released cones that only the named registers read is never used. A
   named register whose values do not change is an error.
3. The rest of each cone is copied into the database under new names
   (``eco_g*`` gates and ``eco_n*`` nets), and each named register's D pin
   is moved to its new cone.
4. The gates of the released cones that nothing else reads any more are
   removed.

A false match in step 2 would make a wrong netlist. Four earlier forms of
step 2 made one each. With 640 states and no floor, the ID bits and one
counter bit were matched to their release 1.0 logic (the limit testbench
failed). With 5,120 states, and again with four further sets, carries of
``DROP_COUNT``'s and ``STAGED_COUNT``'s released adders were matched to the
new ones: they differ only in states where the counter's step, which comes
from wide FIFO logic, is not 0, which random states rarely give (sign-off's
equivalence and gate-level checks failed, and another set of states showed
2 differences in 5,120). The released cones' own gates are therefore never
reused. With four further sets, a net of the part of ``DROP_COUNT``'s
released cone that other logic also reads was matched, and the ECO'd
netlist differed from the patched one in about half of the screen's sets of
states. Twelve further sets refuse it. Copying the shared parts as well
would avoid such matches, but it put 150 to 180 more gates on the counters' paths
and missed setup by 24.8 ps (base) and 98.0 ps (stepping) after repair. Each
ECO'd netlist is first screened on eight more sets of states
(``make eco-verify-top``, which fails on the release 1.0 netlist), then
proved by the equivalence check against the patched RTL, and sign-off's
equivalence checks and the counter-limit testbench run on it too.

Place and timing
~~~~~~~~~~~~~~~~

The counters and the register block sit in the middle of the spine, and
the new gates go there. Each new gate starts at the mean place of the
registers it feeds. With every routed cell locked, the detailed placer
moves it to the nearest free site. The removed gates free sites in the same
region, where the spine's use is about 77%. The new gates were sized by
synthesis for its wire estimate. They are then repaired on the placement's
wire estimate with every released cell marked untouchable, and every net
off the paths into the new gates too (a path runs back from a new gate
through released gates to a register, a macro or a port), so only the new
gates change size and only the nets of those paths get buffers. After that
the touched nets are routed again incrementally, and the final stage's
extraction and timing run unchanged.

In release 1.0 the counters' worst setup slack at SS was +37.1 ps in the
base (``corr_bits_q[18]``, run ``top-route-j``) and +44.0 ps in the
stepping (``corr_bits_q[9]``, run ``step-top-route-5``), against the tops'
worst +13.2 and +20.9 ps elsewhere. The OR gate on the step's path adds
about 10 to 15 ps at SS, and the new gates' places and wires some more, so
the counters must still meet 0.740 ns. After routing, a repair on extracted
wires may size the cells that the ECO added and buffer the same paths'
nets, with every released cell locked and untouchable. The ECO'd tops read
+13.4 ps (base, at the distributor's released path; the counters +26.6 ps
at ``corr_bits_q[29]``) and +17.3 ps (stepping, at ``parity_fail_q[31]``;
the distributor +21.1 ps) on the flow's extraction (runs ``eco-base-13``
and ``eco-step-13``). The 167 changed data paths are new paths for hold too,
and read-data bits 0 and 1 are ``reg_clk`` registers fed from the ``clk``
snapshot, so hold and the crossings are judged again by the ECO's sign-off
rather than assumed.

The scan-shift constraints time ``scan_en`` as an input within the shift
budget. In the stepping one scan-enable pin,
``u_distributor.g_stage[3].word_q[5]``, missed hold by 13.0 ps. A last ECO
step finds the scan-enable pins with less than 5 ps of hold slack in shift
and puts a ``BUFx2`` in front of each, one round at a time, with every
placed cell held. The stepping took two rounds (-13.2 to +2.1 ps, then
+13.1 ps at FF in the shift timing of the final layout with the
ECO'd partitions' views, run ``scan-enable-eco-4``), and the base needed none. A
general hold repair in that step put 167 buffers in for the one pin.

The partition's scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each released engine the port ``scan_en`` met one scan flop directly,
besides the inverters and buffers of its tree: ``u_control.tag_seq[15]`` in
the base, ``u_config.cfg_q[40]`` in the stepping. The placement buffers
every input port except those that a mode holds by case analysis, and the functional
constraints hold ``scan_en`` at 0; the flow repairs hold in functional mode
only. That flop's scan enable therefore missed hold in shift, by 45.2 ps
(base) and 48.0 ps (stepping) at SS, and sign-off found the port wired to it
with no buffer.

Release 1.1 mends this by an ECO on each revision's routed engine
(``make eco-gds-engine``, ``flow/common/shift_hold_repair.tcl``), with every
placed cell locked. The loads of the port's net that are not buffers move
behind one ``BUFx2`` at the port, and each scan-enable pin with less than
10 ps of hold slack in shift gets buffers in front of it, one for each
15 ps of its miss, the port buffer counting as one, and the split nets are
routed again, in rounds until no pin misses. The base took one round: the
port buffer and three hold buffers (4 cells added, 5 nets routed again).
The stepping took two: the same in the first, then one buffer each in
front of ``u_config.forward_triple[44]`` and ``[46]``, which then held by
6.9 ps (6 cells, 8 nets). The scan enable of the flop that missed then holds by +70.8
and +96.3 ps at SS and +25.4 and +31.0 ps at FF (base and stepping, run
``scan-enable-engine-eco-1``). Each ECO'd engine is signed off with a
``[frozen]`` table against its released layout that keeps the ports, pins,
pin order, outline, placement and clock tree, and with goals on the cells
that the ECO adds and the nets that it routes again (see ECO targets below;
``signoff/sdd_engine_eco.toml``, ``signoff/sdd_engine_stepping_eco.toml``).

The ECO'd engine's LEF equals the released one, but its timing views differ
slightly in every table, and the top's synthesis reads them, so the
released top is still built against the released views and rebuilds
exactly. The ECO'd top is repaired, timed, merged and handed off with the
ECO'd engine's views and GDS (``runs/release_1_1_scan_enable.rst``).

ECO targets
~~~~~~~~~~~

The ECOs' own targets stand as goals in their sign-off configurations: the
tops' functional ECO in ``signoff/sdd_top_eco.toml`` and
``signoff/sdd_top_stepping_eco.toml``, the partitions' buffer ECO in
``signoff/sdd_engine_eco.toml`` and ``signoff/sdd_engine_stepping_eco.toml``.
Each configuration has a ``[frozen]`` table against that revision's release
1.0 routed level that keeps the ports, pins, pin order, outline, placement
and clock tree, and the goals are bounds on its figures:

================= ========= ============= ============== ==================
goal (at most)    top, base top, stepping partition,     partition,
                                          base           stepping
================= ========= ============= ============== ==================
``cells_moved``   0         0             0              0
``cells_resized`` 0         0             0              0
``cells_removed`` 800       800           0              0
``cells_added``   1,800     2,350         24             6
``nets_rerouted`` 4,500     6,100         45             9
================= ========= ============= ============== ==================

The tops' removed gates are listed under ``except``, written by
``make eco-config``. Fill cells come out where new gates go and are put back
around them, and the ``[frozen]`` table does not count them: with fill changed at about
2,000 places and no fill named under ``except``, sign-off's frozen check
passed all seven items in both revisions (runs ``frozen-base-4`` and
``frozen-step-4``).

The tops' goals follow from the plan, per revision. No released cell moves or
changes size, since all of them are locked and untouchable
(``cells_moved`` and ``cells_resized`` at most 0). The gates removed are
exactly the ones that the except list names, the released cones' gates that
nothing else reads: 723 in the base and 669 in the stepping
(``cells_removed`` at most 800). The script copies 633 gates in each
revision, more than the logic itself needs, because the released counters'
adders are never reused (step 2 of the list above) and are copied whole
with the new logic. The repairs then size the new gates and buffer the
nets of the paths into them, at an area price raised for the ECO (20% of
area for 1% of the period, against the repair's default of 1.2%; see
``tools/README.rst``): 1,198 nets in the base and 1,204 in the stepping,
with the other 64,770 and 66,787 held as released. On the placement's
estimate, aiming 40 ps above zero, they put in 186 and 201 buffers in the
base and 177 and 166 in the stepping, and on extracted wires 125 and 2
more. The stepping's shift step adds 2. Runs ``eco-base-13`` and
``eco-step-13`` added 1,154 and 984 cells (621 and 617 of the copied gates,
the rest buffers and rebuilt gates) and routed 2,377 and 2,182 nets again.
``cells_added`` is held at 1,800 (base) and 2,350 (stepping), and
``nets_rerouted`` at 4,500 and 6,100. These two goals were set from the
first runs of the counters' change, about a tenth over them, rather than
derived beforehand. Both revisions meet all eight goals (sign-off runs
``signoff-top-eco-5`` and ``signoff-top-stepping-eco-4``). Timed with the
ECO'd partitions' views (runs ``eco-base-14`` and ``eco-step-14``; see The
partition's scan enable), the base's repairs put in 27 cells more: 1,181
cells added (621 copied gates) and 2,408 nets routed again, while the
stepping's are unchanged. Both still meet all eight goals
(``signoff-top-eco-7`` and ``signoff-top-stepping-eco-6``).

The partitions' goals follow from their ECO's plan (see The partition's
scan enable), per revision, with the released layout's hold in shift as the
repair times it (sign-off's kind of extraction and the shift constraints).
The ECO locks every placed cell and takes none out (``cells_moved``,
``cells_resized`` and ``cells_removed`` at most 0). It adds:

- one port buffer;
- in front of the pin that missed, one buffer for each 15 ps step of its
  miss below the 10 ps margin, the port buffer counting as one:
  ceil((10 + 46.3) / 15) - 1 = 3 in the base and ceil((10 + 48.1) / 15) - 1
  = 3 in the stepping (-46.3 and -48.1 ps before the ECO);
- in a later round, one buffer for each scan-enable pin that held by 10 to
  25 ps, within one step above the margin: the port buffer takes the
  slowest loads off the port's net, so the rest of the port's tree switches
  earlier, by less than a step, and such a pin may come under the margin.
  The released layouts have 20 such pins in the base and 2 in the stepping
  (run ``shift-hold-near-1``).

``cells_added`` is therefore at most 1 + 3 + 20 = 24 (base) and 1 + 3 + 2 = 6
(stepping). Each buffer routes again the net that it splits and its own
output net: the port buffer two, the three in front of the pin that missed
one each (the net that they split is the port buffer's), and each later
buffer at most two, so ``nets_rerouted`` is at most 2 + 3 + 2 x 20 = 45 and
2 + 3 + 2 x 2 = 9. The ECO adds 4 cells and routes 5 nets again in the base,
and 6 and 8 in the stepping, where both near pins came under the margin
(``u_config.forward_triple[44]`` and ``[46]``, +21.1 ps before the ECO and
+6.9 ps after its first round). Both revisions meet all five goals
(``signoff-engine-eco-2``, ``signoff-engine-stepping-eco-2``).
