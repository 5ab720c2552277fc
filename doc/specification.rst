Lizardite-SDD specification
===========================

Lizardite-SDD is the soft-decision demapper and decoder for the (128,120)
extended-Hamming inner code of one 200G PAM4 receive lane. It runs on a
1.35 GHz main clock (``clk``, 0.740 ns) and decodes up to 4/3 codewords per
cycle, 1.5% above the lane's 1.3125. The top level is ``sdd_top``. The four
decode engines are one hardened partition, ``sdd_engine``, placed four times
(``u_engine0`` to ``u_engine3``).

This file is the working specification. Sections marked *draft* are
completed together with the RTL.

Code and symbol mapping
-----------------------

A codeword has 128 bits, numbered 0 to 127, carried by 64 PAM4 symbols.
Symbol ``j`` carries bit ``2j`` (MSB) and bit ``2j+1`` (LSB) with Gray
mapping:

=========== ============ ==========
level index nominal level bits MSB,LSB
=========== ============ ==========
0           -48          0 0
1           -16          0 1
2           +16          1 1
3           +48          1 0
=========== ============ ==========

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

=============== =======
field           reset
=============== =======
t_nn t_nb t_bn t_bb  0 5 3 1
c_n0 c_n1 c_b0 c_b1  0 4 2 0
c_init          5
ind_thr         4
dm_thr_half     0
dm_thr_quarter  -6
ext_shift       1
ext_default     6
=============== =======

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

Top level (*draft*)
-------------------

The top-level ports, register map, resets, gearbox, FIFO, staging,
distributor, spine, collector and pair FIFO are specified in
``doc/interface.rst`` and in the sections that follow here.
