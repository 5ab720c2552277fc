Top-level mutants of release 1.0: the six survivors
===================================================

The top's mutant check sat at the bar in the release run (26 of 30 over all
modules and 18 of 20 in control logic, ``signoff-top-9``). We ran it again
on the released RTL and testbench (``mutants-1.0``, sign-off's mutant check
alone, four jobs) and got the same draw and the same six survivors. Sign-off
noted that it did not look for survivors that no output uses, since the
design is too large, so each one was taken apart by hand. One gets a better
test in the release 1.1 testbench. Four cannot change any port, and the
fifth only the cycle of a pair after a burst beyond the admissible pattern,
which the interface leaves free.

======= ==================================== ================================================== ========================
mutant  place                                change                                             answer
======= ==================================== ================================================== ========================
3       ``sdd_dec_patterns.sv:212``,         bit 6 of pattern 6's metric stuck at 0             no port can see it
        ``u_engine0``
4       ``sdd_dec_lrp_merge.sv:59``,         the second entry of quad 11 of the east half gets  new test in the
        ``u_engine1``                        bit 1 of its reliability set, unless it is the     ``reg_reset`` run
                                             smaller entry of pair 22
10      ``sdd_collector.sv:78``              bit 865 of the odd-slot multiplexer's input        no port can see it
                                             stuck at 0
16      ``sdd_eng_control.sv:111``,          bit 1 of ``tag_pass[23]`` stuck at 0 in            no port can see it
        ``u_engine2``                        ``ext_write_next``, so pass 3 also writes the
                                             extrinsic memory
97      ``sdd_return_lanes.sv:44``           the window test's wrapped term stuck at 0 for      no port can see it at
        (control)                            engine 1 in a cycle that releases a pair           the admissible pattern
99      ``sdd_regs.sv:121``                  the IDLE case match stuck at 1 for ``word_q``, so  no port can see it while
        (control)                            ``word_q`` takes ``rp_addr`` whenever ``rp_req``   the host keeps the rules
                                             is 1
======= ==================================== ================================================== ========================

Mutant 4: a better test
-----------------------

The fault raises one reliability in the least-reliable search by 2 in some
codewords, which can reorder the five least reliable positions and their
metrics. We emulated it in a copy of the reference model that builds the
search's merge tree as the RTL does (``mutant-4-model``). Without the fault
that copy gives the model's positions on all 2,412 codewords of the four
vector sets. With the fault it changes the decision of three codewords, all
of the alternative stream (stream indexes 245, 572 and 686), and of none of
the default stream, the configs stream or the engine set. The release bench
decodes the alternative stream only in 128-beat checks and in reset runs,
and in one pass each codeword meets one engine. In none of those runs did
the three reach engine 1.

The ``reg_reset`` run now decodes the whole alternative stream in every
engine in place of its first 128-beat check. The new task
``decode_every_engine`` sends the stream in the eight passes a beat pair
apart that each configuration segment already gets, then reads CW_COUNT,
CORR_BITS and PARITY_FAIL. The change is ``eco/mutant_tests.patch``, which
applies to the release 1.1 copy after ``eco/counters_saturate.patch``. On the mutated netlist of
the sign-off folder, rebuilt with the patched bench, the run fails on
exactly the codewords that the model found:

::

  ERROR 2093.460 ns, clk edge 2830: payload of codeword 3041 (stream index 245): expected 05a9ebbec80426b9aa474234b097ab, seen 05ababbec00426a9aa474234b097ab
  ERROR 2278.460 ns, clk edge 3080: payload of codeword 3368 (stream index 572): expected 1bcbaf88f88eef0987eebaf8d4dd0e, seen 198bef8af88eef0987eebaf8d4dd0e
  ERROR 4651.729 ns, clk edge 6287: alternative configuration in every engine, four writes: CORR_BITS: read 0000146f at 0104, expected 00001475
  BENCH FAIL (10 errors)

Codeword 686 differs in its corrected count only, which the CORR_BITS read
catches.

The other five
--------------

**Mutant 3.** Pattern 6 flips the two least reliable positions and the
error location. The demapper gives an LSB a channel LLR of at most 8 in
magnitude (``(|y| - 32) >>> 2``, with ``|y|`` at most 64) and an MSB at most 16, and
the a priori value adds at most 8, so an LSB's reliability is at most 16 and
an MSB's at most 24. Every codeword has 64 LSBs, so the two least reliable
positions are at most 16 each, and pattern 6's metric is at most
16 + 16 + 24 = 56. Bit 6 is never 1. The metric is seven bits wide because
the package sizes it at 31 a member.

**Mutant 10.** ``window_item[odd_slot]`` is read twice, for the payload and
for the statistics, and Yosys keeps one multiplexer for each. The mutant
sits in the payload's, whose output bits 123:120 go nowhere, as the mutated
netlist shows (``release_payload`` takes bits 119:0 of it). Bit 865 is bit
121 of slot 1's item, a statistics bit, so it never reaches a port.

**Mutant 16.** Pass 3 of slot k now also writes its extrinsics, at its
edge 25, 77 edges after admission. That edge is a pass-2 cycle, whose read
is of slot k + 17, in the other bank, and no other write falls there. The
entry belongs to a codeword that has finished, and the next codeword in
slot k writes it in pass 1 before any pass reads it. So only memory
content that is always written again before it is read changes.

**Mutant 97.** The return lanes test each engine's payload against the
collector's window a cycle early, against expect + 2 when a pair is being
released. The mutant calls a payload far when its number lies in the part
of that window past the next multiple of eight, which starts at expect + 4
or later. The payload then goes to a hold register, whose own test (not
mutated) moves it into the window one edge later than the lane would have.
The hold register always has room, because with both entries waiting one
of them is written to the reorder memory in that cycle. The later write
matters only if the payload's pair would have left in the second cycle
after the mutated test, which needs pairs to leave in three cycles running.
At the admissible pattern that never happens. The admission slots give at
most 2, 1 and 1 codewords in three cycles and completions keep that
pattern, so pairs complete in at most two cycles running. Beyond the
pattern, in the drain after a burst, a pair could leave one cycle later,
and the interface fixes the order, the completeness and the bounds there
but not each pair's cycle. A scratch count in the clean design found the
mutated term taken 1,809 times for engine 1 over the twelve runs, without
a change at any port (below).

**Mutant 99.** ``word_q`` now also follows ``rp_addr`` in EXEC, SNAP and GAP
whenever ``rp_req`` is 1. The host holds ``rp_addr`` with ``rp_req`` until it
samples ``rp_ack``, which is at GAP's edge at the latest, so the value taken
is the captured one. It differs only for a host that changes ``rp_addr``
during a transfer, which the interface does not allow and for which it
states no outcome.

Evidence
--------

The mutated netlist of ``mutants-1.0`` was built again with the patched
bench and a scratch trace of every ``pay_valid`` pair and every ``rp_ack``
with its data, and all twelve runs were made with each survivor
(``mutant-traces``). For mutants 3, 10, 16, 97 and 99 every run passed and
its trace equals the clean netlist's, 37,985 port events in all. Mutant 4
failed ``reg_reset`` as shown above and passed the other eleven.

The patch was then applied by hand to a copy of the patched release 1.1
sources, and sign-off's checks ran on that copy:

===================== ================= ======================== =======================
run                   bench             runs, time together      mutants caught
===================== ================= ======================== =======================
``mutants-1.0``       release 1.0       12 pass                  26 of 30, 18 of 20
``eco-bench-1``       1.1, first patch  12 pass, 14.9 s          --
``eco-bench-2``       1.1, both patches 12 pass, 16.5 s          --
``mutants-eco-1``     1.1, both patches --                       27 of 30, 18 of 20
===================== ================= ======================== =======================

``eco-bench-2`` is sign-off's design and bench checks (throughput 1312.5,
latency 88 cycles). The ``reg_reset`` run takes 1.6 s instead of 0.9 s.
In ``mutants-eco-1`` the draw over all modules differs from the release's
in one mutant, in the patched counters, which was caught. Its survivors are
mutants 3, 10, 16 and 97 and the one numbered 100 there, which is mutant 99
above.

The patched ``reg_reset`` run also passes in the four-state simulator.

Not run with the patch: the bench on the netlists (gatesim) and coverage.
