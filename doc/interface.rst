Lizardite-SDD interface
=======================

``sdd_top`` has two clocks. ``clk`` (0.740 ns) runs the data path and the
engines. ``reg_clk`` (4.0 ns, asynchronous to ``clk``) runs the register
port and the register file. Every flop has a synchronous reset or none.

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
rp_rdata     32    out   north   read data, valid while ``rp_ack`` is high
scan_en      1     in    south   scan shift enable
test_mode    1     in    south   test mode (reset synchronizers bypassed)
scan_in      37    in    south   scan chain inputs
scan_out     37    out   south   scan chain outputs
============ ===== ===== ======= ==================================================

Scan chains ``8e`` to ``8e+7`` belong to ``u_engine<e>`` (e = 0..3). Chains 32
to 35 are the top level's ``clk`` chains and chain 36 its ``reg_clk`` chain.
In the RTL the scan outputs are driven low; the chains are stitched in the
layout.

Sample input
------------

A beat is accepted at each ``clk`` edge at which ``smp_valid`` is 1 and the
main domain is out of reset. Every pair of accepted beats carries three
codewords: the first lies in symbols 0 to 63 of the first beat, the second
in symbols 64 to 95 of the first beat and 0 to 31 of the second, and the
third in symbols 32 to 95 of the second. The first beat accepted after the
main reset ends is the first beat of a pair. Codewords get sequence numbers
0, 1, 2, ... (9 bits, wrapping) in the order in which they are accepted; a
codeword dropped at the input gets no number.

Admissible input pattern: at most 8 valid beats in any 9 consecutive cycles
and at most 876 in any 1,000. The lane delivers 7 valid beats in 8 cycles,
with one more every few thousand cycles. Under the admissible pattern every
codeword is decoded and delivered in order, and the latency bound holds.

Payload output
--------------

``pay_valid`` is high for one cycle for each pair of payloads ``2m`` and
``2m+1``, in sequence order. Payload bit ``k`` is the decision at the
``k``-th data position of the codeword. The first payload of a pair leaves
with its partner, so a stream that stops after an odd number of codewords
keeps its last payload until the next codeword is decoded.

Latency of codeword ``n`` is the number of ``clk`` cycles from the edge that
accepts the beat holding its last symbol to the edge at which ``pay_valid``
carrying it is sampled. At the admissible pattern it is at most 100.

Register port
-------------

A transfer starts at a ``reg_clk`` edge at which ``rp_req`` is 1. The host
holds ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable until it sees ``rp_ack``.
``rp_ack`` is 1 for exactly one cycle per transfer and never in two
consecutive cycles, and ``rp_rdata`` is valid in that cycle (0 for a write).
If ``rp_req`` is 1 in the cycle after ``rp_ack``, a new transfer starts.

Register map (*draft*; 32-bit registers, reserved bits read 0 and ignore
writes, unmapped addresses read 0 and ignore writes):

====== ============ ====== ============ ===========================================
offset name         access reset        fields
====== ============ ====== ============ ===========================================
0x0000 ID           RO     0x5DD0_1801  [15:8] NUM_TEST_PATTERNS, [7:0] revision 1,
                                        [31:16] 0x5DD0
0x0004 STATUS       RO     --           [0] main domain in reset
0x0010 TRANS        RW     0x0005_1350  [2:0] t_nn, [6:4] t_nb, [10:8] t_bn,
                                        [14:12] t_bb, [18:16] c_init
0x0014 EMIT         RW     0x0000_0240  [2:0] c_n0, [6:4] c_n1, [10:8] c_b0,
                                        [14:12] c_b1
0x0018 THRESH       RW     0x003A_0004  [3:0] ind_thr, [13:8] dm_thr_half,
                                        [21:16] dm_thr_quarter (signed)
0x001C EXTR         RW     0x0000_0061  [1:0] ext_shift, [6:4] ext_default
0x0100 CW_COUNT     RO     0            payloads decoded
0x0104 CORR_BITS    RO     0            sum of corrected counts
0x0108 PARITY_FAIL  RO     0            decodes that failed
0x010C DROP_COUNT   RO     0            codewords dropped because staging was full
0x0110 STAGED_COUNT RO     0            codewords that went through staging
====== ============ ====== ============ ===========================================

The configuration fields are those of the decoding specification. Counters
are 32 bits, wrap, and are cleared by the main reset only. A read of any
counter address takes a new snapshot of all counters at one ``clk`` edge
and returns the addressed one.

Resets (*draft*)
----------------

Each reset is asserted asynchronously at its pin and released through a
synchronizer in its own domain. Minimum lengths: ``rst_n`` low for at least
16 ``clk`` cycles, ``reg_rst_n`` low for at least 4 ``reg_clk`` cycles. If
``rst_n`` is sampled high for the first time at ``clk`` edge E0, the first
beat that can be accepted is the one sampled at edge E0 + 3. If
``reg_rst_n`` is sampled high for the first time at ``reg_clk`` edge R0, the
first request that can start is the one sampled at edge R0 + 3.

A main reset alone discards every codeword in flight (nothing partial leaves
``pay_data``), clears the counters and the drop counter, and keeps the
register file. When it ends, the ``clk``-side copy of the configuration is
reloaded whole from the register file. A counter read in flight during a
main reset is not acknowledged until the main reset has ended; it then
returns the cleared counters. A register reset alone aborts a transfer in
flight without an acknowledge, returns the register file to its reset
values, and leaves the data path running; when it ends, the ``clk``-side
copy is reloaded with those values.
