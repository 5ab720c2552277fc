Lizardite-SDD interface
=======================

``sdd_top`` has two clocks. ``clk`` (0.740 ns) runs the data path and the
engines. ``reg_clk`` (4.0 ns, asynchronous to ``clk``) runs the register
port and the register file. Every flop has a synchronous reset or none. All
edges below are rising edges, and "sampled at edge E" means the value that
the flops capture at E. Edge numbers count in the clock named.

Ports
-----

============ ===== ===== ======= ==================================================
port         width dir   edge    function
============ ===== ===== ======= ==================================================
clk          1     in    west    main clock
rst_n        1     in    west    main reset, active low, asynchronous to ``clk``
smp_valid    1     in    west    a sample beat is present
smp_data     768   in    west    96 symbols, symbol ``i`` in bits ``8i+7:8i``,
                                 flag in bit ``8i+7``
pay_valid    1     out   east    a payload pair is present (one cycle per pair)
pay_data     240   out   east    payload ``2m`` in bits 119:0, ``2m+1`` in 239:120
reg_clk      1     in    north   register clock
reg_rst_n    1     in    north   register reset, active low, asynchronous
rp_req       1     in    north   register request
rp_we        1     in    north   1 for a write
rp_addr      16    in    north   byte address, bits 1:0 ignored
rp_wdata     32    in    north   write data
rp_ack       1     out   north   request done (one ``reg_clk`` cycle)
rp_rdata     32    out   north   read data while ``rp_ack`` is 1, otherwise 0
scan_en      1     in    south   scan shift enable, 0 in functional mode
test_mode    1     in    south   test mode (reset synchronizers bypassed), 0 in
                                 functional mode
scan_in      37    in    south   scan chain inputs
scan_out     37    out   south   scan chain outputs
============ ===== ===== ======= ==================================================

Scan chains ``8e`` to ``8e+7`` belong to ``u_engine<e>`` (e = 0..3). Chains 32
to 35 are the top level's ``clk`` chains and chain 36 its ``reg_clk`` chain.
In the RTL every bit of ``scan_out`` is 0, and the chains are stitched in
the layout. ``pay_data`` is undefined while ``pay_valid`` is 0.

Sample input
------------

A beat is accepted at each ``clk`` edge at which ``smp_valid`` is 1 and the
main domain is out of reset. There is no back pressure. Every pair of
accepted beats carries three codewords: the first lies in symbols 0 to 63
of the first beat, the second in symbols 64 to 95 of the first beat and 0 to
31 of the second, and the third in symbols 32 to 95 of the second. The first
beat accepted after the main reset ends is the first beat of a pair, and
"Resets" below says when the source may send it. Codewords get sequence
numbers 0, 1, 2, ... in the order in which they are framed. A dropped
codeword gets no number, so the numbers on the output have no gaps.

The admissible input pattern is at most 8 valid beats in any 9 consecutive
cycles and at most 876 in any 1,000. The lane delivers 7 valid beats in 8
cycles, with an eighth about once in 3,450 cycles. At the admissible
pattern every codeword is decoded and delivered in order, none is staged or
dropped, and the latency bound holds.

A burst beyond the pattern is absorbed when the input then pauses: a burst
of ``K`` back-to-back beats (``K`` at most 288) after the lane's pattern,
followed by at least ``5K/6`` idle cycles, loses nothing. Its codewords may
take longer than the latency bound, and every pair whose codewords are
framed after the gap is within it. Beyond that allowance, a codeword is
dropped when staging (128 codewords) is full and the FIFO is full, or when
its number would be 448 or more ahead of the next payload due on the
output. Dropped codewords count in ``DROP_COUNT``, and every codeword that
is not dropped is still delivered in order.

A codeword that meets the 448 limit starts a flush. From that codeword on,
every framed codeword is dropped until all codewords numbered before it
have been released to the output (an even last one may still wait for its
partner). A flush lasts at most 336 cycles and drops one unbroken run of
codewords, so at most 504 of them. After it nothing is left in staging or
the reorder memory, and input at the admissible pattern is again decoded
without loss and within the latency bound.

Both rules count, for the codewords of a beat accepted at edge i, the pairs
sampled on ``pay_valid`` up to edge i-1 as released.

For example, 30 back-to-back beats after at least 300 cycles of the lane's
pattern, at any phase, followed by the lane's pattern without a pause,
stage a few codewords. Later payloads overtake them and park faster
than the reorder memory drains, so a flush starts 330 to 470 cycles after
the burst and drops 366 to 387 codewords. Every payload framed from 750
cycles after the burst's end on is delivered within the latency bound.

Payload output
--------------

``pay_valid`` is 1 for one cycle for each pair of payloads ``2m`` and
``2m+1``, in sequence order. Payload bit ``k`` is the decision at the
``k``-th data position of the codeword. A pair leaves at most once per
cycle. The first payload of a pair leaves with its partner, so a stream
that stops after an odd number of codewords keeps its last payload until
the next codeword is decoded.

Latency of pair ``m`` is the number of ``clk`` cycles from the edge that
accepts the beat holding the last symbol of codeword ``2m+1`` to the edge at
which ``pay_valid`` carrying the pair is sampled. It is at least 86, and at
the admissible pattern at most 88, within the bound of 100. For example,
beats accepted at edges 0 and 1 after a reset give codewords 0, 1 and 2, and
the pair (0, 1) is sampled at edge 87. Counted from its own last beat, the
even codeword of a pair also waits for its partner.

Throughput equals the input rate at the admissible pattern: at the lane's
pattern, 1,312.9 codewords leave per 1,000 cycles.

Register port
-------------

A transfer starts at a ``reg_clk`` edge R at which the port is idle and
``rp_req`` is 1. The port captures ``rp_we``, ``rp_addr`` and ``rp_wdata``
at R, and the host holds them, with ``rp_req``, until it samples ``rp_ack``.
``rp_ack`` is 1 for exactly one cycle per transfer, and ``rp_rdata`` carries
the read data in that cycle (0 for a write). The edge after ``rp_ack`` falls
is ignored, so ``rp_ack`` is never 1 in two consecutive cycles. If
``rp_req`` is 1 at the next edge, a new transfer starts there.

================================= ======================= ======================
transfer                          ``rp_ack`` high after   next transfer from
================================= ======================= ======================
write, or read of ID, STATUS,     edge R+1                edge R+3
configuration or unmapped address
read of a counter                 edge R+4                edge R+6
================================= ======================= ======================

The counter read takes longer because it crosses to ``clk`` and back. Its
timing holds for any phase between the clocks. A counter read also waits
while the main domain is in reset (below).

Register map (32-bit registers; reserved bits read 0 and ignore writes;
unmapped addresses and read-only registers ignore writes; unmapped
addresses read 0):

====== ============ ====== ============ ===========================================
offset name         access reset        fields
====== ============ ====== ============ ===========================================
0x0000 ID           RO     0x5DD0_0802  [31:16] 0x5DD0, [15:8] NUM_TEST_PATTERNS,
                                        [7:0] revision 2
0x0004 STATUS       RO     --           [0] main domain in reset
0x0010 TRANS        RW     0x0005_1350  [2:0] t_nn, [6:4] t_nb, [10:8] t_bn,
                                        [14:12] t_bb, [18:16] c_init
0x0014 EMIT         RW     0x0000_0240  [2:0] c_n0, [6:4] c_n1, [10:8] c_b0,
                                        [14:12] c_b1
0x0018 THRESH       RW     0x003A_0004  [3:0] ind_thr, [13:8] dm_thr_half,
                                        [21:16] dm_thr_quarter (signed)
0x001C EXTR         RW     0x0000_0061  [1:0] ext_shift, [6:4] ext_default
0x0100 CW_COUNT     RO     0            payloads delivered on ``pay_data``
0x0104 CORR_BITS    RO     0            sum of their corrected counts
0x0108 PARITY_FAIL  RO     0            payloads with the parity-failure flag
0x010C DROP_COUNT   RO     0            codewords dropped at the input
0x0110 STAGED_COUNT RO     0            codewords written to staging
====== ============ ====== ============ ===========================================

The configuration fields are those of the decoding specification. The ID
value above is for NUM_TEST_PATTERNS = 8. A read captured at edge R returns
in STATUS bit 0 the main domain's reset as sampled at ``reg_clk`` edge R-1:
1 when that edge comes after ``clk`` edge L+2 and not after edge E0+2 (see
Resets), either way when it is close to one of them, and in test mode the
level of ``rst_n`` at that edge.

Counters are 32 bits and are cleared by the main reset only.
``CW_COUNT``, ``CORR_BITS`` and ``PARITY_FAIL`` count a pair when it is
released to the output, one ``clk`` cycle before ``pay_valid`` carries it,
so they never count an even payload that still waits for its partner.
``DROP_COUNT`` and ``STAGED_COUNT`` count the codewords of a beat accepted
at edge i at edge i+1. A read of any counter address takes a new snapshot
of all five counters at one ``clk`` edge and returns the addressed one, so
the five values of one snapshot are consistent only within that read. That
edge lies between the capture edge R and ``rp_ack``.

Each counter steps at most once per ``clk`` cycle:

================ =============================================================
counter          step
================ =============================================================
``CW_COUNT``     2 for each released pair
``CORR_BITS``    0 to 12, the corrected counts of both payloads of the pair
``PARITY_FAIL``  0 to 2, the parity-failure flags of both payloads of the pair
``DROP_COUNT``   0 to 2, the codewords of the beat that are dropped
``STAGED_COUNT`` 0 or 1
================ =============================================================

A counter saturates at 0xFFFF_FFFF. Once there, it holds that value until
the next main reset, and a step that would take it past 0xFFFF_FFFF leaves
it at exactly 0xFFFF_FFFF. For example, ``CORR_BITS`` at 0xFFFF_FFFC
followed by a pair with 2 and 3 corrected bits reads 0xFFFF_FFFF, and so
does ``CW_COUNT`` at 0xFFFF_FFFE after one more pair, although it
otherwise only holds even values. Saturation changes neither the main
reset, which clears every counter to 0, nor the snapshot, which copies the
counters as they stand.

Configuration updates
---------------------

The configuration is meant to be written before traffic. A write changes
the register at edge R+1 and reaches the engines within 4 ``clk`` cycles
after that. Codewords whose first beat is accepted after the ``reg_clk``
edge at which the write's ``rp_ack`` is sampled decode with the new values.
Codewords whose pair was sampled on ``pay_data`` before the write's capture
edge R decode with the old values. A codeword in between may decode with
any mix of old and new values, even within one pass. Its payload still
leaves in order and is counted.

Resets
------

Each reset pin is sampled by a synchronizer in its own domain. ``rst_n``
passes three flops (a first stage, a second stage and a third stage of
copies, one for the top level and one per engine), so the main reset takes
effect, and ends, three edges after the pin is sampled. ``reg_rst_n`` passes
two flops, so the register reset takes effect and ends two edges after the
pin is sampled.

============== =============== ======================================================
reset          minimum low     covers
============== =============== ======================================================
``rst_n``      16 ``clk``      synchronizer, one clearing edge, and about three
                               ``reg_clk`` cycles so that STATUS always shows it
``reg_rst_n``  4 ``reg_clk``   synchronizer and two clearing edges
============== =============== ======================================================

Main reset. If ``rst_n`` is first sampled low at edge L, every flop of the
main domain clears at edge L+3, and beats sampled from edge L+2 on are
discarded. A pair sampled on ``pay_data`` at edge L+3 or earlier is
complete and valid, and ``pay_valid`` is 0 after that until new pairs come
out. Every codeword in flight is discarded, so nothing partial leaves the
port. If ``rst_n`` is then first sampled high at edge E0, the first beat
that can be accepted is the one sampled at edge E0+3, and it is the first
beat of a pair. Sequence numbers restart at 0.

Because ``rst_n`` is asynchronous to ``clk``, E0 is known only within one
edge. Let N be the first ``clk`` edge after ``rst_n`` rises. When the rise
falls within the sampling window of the synchronizer's first flop at N,
the flop can resolve either way, so E0 is N or N+1 and the first beat that
can be accepted is sampled at N+3 (earliest release) or N+4 (latest). The
source must therefore hold ``smp_valid`` at 0 from the rise of ``rst_n``
until edge N+3 has passed, and send its first beat at N+4 or later. That
beat is the first of a pair at either release. A source that sent its first
beat at N+3 instead would have it dropped at the latest release, and every
codeword after it would be framed 32 symbols off until the next reset.
Only when ``rst_n`` is known to rise clear of that window (for example,
between edges in simulation) is E0 = N exactly, so that a beat at N+3 is
accepted.

The main reset alone clears the counters and keeps the register file. While
it lasts, the ``clk``-side copy of the configuration reloads from the
register file at every edge, so the engines leave reset with the values the
registers show. A counter read that meets a main reset is acknowledged only
after the reset has ended and STATUS shows it. It returns either a snapshot
taken before the reset began or one taken after it ended (counters cleared,
plus whatever they counted since). A read whose acknowledge falls within
three ``clk`` cycles and three ``reg_clk`` cycles after ``rst_n`` falls can
still complete before the reset is seen, with the old snapshot.

Register reset. If ``reg_rst_n`` is first sampled low at ``reg_clk`` edge L,
the register block clears at edge L+2. A transfer whose ``rp_ack`` was not
yet 1 after edge L+1 is aborted without an acknowledge, and a write in it
is lost. ``rp_ack`` is 0 from edge L+2 until transfers resume. The register
file returns to its reset values, and the ``clk``-side copy follows within
4 ``clk`` cycles of the reset ending at the latest. The data path keeps
running, so codewords in flight may decode with any mix of old and reset
values, even within one pass. The counters keep counting. If
``reg_rst_n`` is then first sampled high at edge R0, the first request that
can start a transfer is the one sampled at edge R0+2.

Both resets together give both effects. The configuration ends equal to the
reset values whichever reset ends first.

In test mode (``test_mode`` = 1) the synchronizers are bypassed, and each
reset pin acts on its domain at the next edge.

Where requests meet
-------------------

The outcome wherever two requests meet on one address or resource:

================================================================== ============================================
case                                                               outcome
================================================================== ============================================
configuration write during traffic                                 any mix of old and new values as in
                                                                   "Configuration updates", and nothing is lost
write, then read of one address in the next transfer               the read returns the written value
two counter reads in consecutive transfers                         each takes its own snapshot, never older
                                                                   than the one before
counter read while the counters change                             all five come from one clk edge
counter read during a main reset                                   waits, then returns a pre-reset or a post-
                                                                   reset snapshot as in "Resets"
register reset during a counter read                               aborted without acknowledge, and the next
                                                                   counter read works normally
main reset during a configuration write                            the write completes, and the copy reloads
                                                                   with the new value
beat sampled at edge E0+2, last cycle of the main reset            discarded
beat sampled at edge E0+3, first cycle after the main reset        accepted, and it starts a pair
``rst_n`` rising within the sampling window of edge N              E0 is N or N+1, so the source keeps
                                                                   ``smp_valid`` at 0 through edge N+3
first beat sampled at edge N+4 after such a rise                   accepted, and it starts a pair at
                                                                   either release
request sampled at edge R0+2, first cycle after the register reset starts a transfer
burst beyond the admissible pattern                                staged and delivered in order within the
                                                                   allowance, otherwise dropped and counted
codeword 448 or more ahead of the next payload due                 a flush drops it and every codeword after
                                                                   it until the earlier ones have left
FIFO and staging both full                                         the codeword is dropped before it gets a
                                                                   number
two codewords of one parity ready for one admission edge           the second slot stays empty at that edge
write to a read-only or unmapped address                           ignored and acknowledged
================================================================== ============================================

Releases
--------

The releases differ only in the ID's low byte, in what a counter does at
its limit, in a configuration write at the end of a main reset, and in a
STATUS read in the first cycle after a register reset. Both layouts of a
release, the base and the stepping, read the same ID.

======= ============= ================================ ========================================== ==================================
release ID bits [7:0] counter at 0xFFFF_FFFF           write whose register change falls between  STATUS read captured at edge R0+2
                                                       ``clk`` edges E0+2 and E0+3                after a register reset
======= ============= ================================ ========================================== ==================================
1.0     1             wraps modulo 2^32                lost by the engines when it is an          returns 1, also while the main
                                                       odd-numbered configuration write since     domain is out of reset
                                                       the register reset (first, third, ...)
1.1     2             saturates, as in "Register port" as in "Where requests meet"                as in "Register port"
======= ============= ================================ ========================================== ==================================
