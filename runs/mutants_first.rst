Testbench: first mutant runs
============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them.

The first run on the top level caught 18 of 30 (60%) in all modules and met
the control bar. Most survivors sat in the engines' datapath (reliability
delay lines, the least-reliable search, the recursion's maps). The stream
vectors then held 180 clean codewords out of 192, so most of the datapath
never decided a payload. We made the streams noisier (noise sigma 6.0 and
bursts twice as frequent), so that 139 of 192 codewords need a correction,
27 of them a test pattern beyond the first. The next run caught 21 of 30.

================================ ========== ==========
figure                           lane-like  noisier
================================ ========== ==========
codewords that need a correction 12 of 192  139 of 192
all modules, caught              18 of 30   21 of 30
control logic                    met        met
================================ ========== ==========

Survivors of the second run include ``u_patterns.pattern_metric`` bit 6
(metrics of 64 and above are rare at 8 patterns), reliability bits in the
least-reliable merge and delay line, a recursion clamp bit, a configuration
map bit, a stats bit of the collector's window, and, in control,
``u_return.near`` and the register port's request match. They want
stimulus with other configurations and longer streams in the top-level
runs.

The engine's unit test (108 pass vectors over seven configurations, and 200
random configurations) cannot count towards the check, because it reads the
SRAM wrappers' pins by hierarchical name, which the mutant build does not
keep.
