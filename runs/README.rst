Runs
====

One row for each run that decided something. Slack is setup slack at SS
with 5% OCV and 22 ps of uncertainty, ideal clocks; hold, DRC and routing
come with the clock trees and routing, which no run has reached yet. Area is
the standard cells', taps' and macros' area with the utilization of the
core. Records of the runs are beside this file.

================== ================== ============ ============== ========== ======= ======== ===== ===================== ================= ==============================
run                commit             stage        WNS (ps)       TNS (ps)   hold    overflow DRC   area (um2)            cells             record
================== ================== ============ ============== ========== ======= ======== ===== ===================== ================= ==============================
engine-synth-24    before 5c497d3     synthesis    --             --         --      --       --    26,727                100,627           sdd_engine_first_placement
engine-place-24    before 5c497d3     placement    +3.4           0          not run not run  --    29,438 (71%)          107,217 placed    sdd_engine_first_placement
engine-synth       5c4e373            synthesis    --             --         --      --       --    --                    85,602            sdd_engine_first_placement
engine-place       5c4e373            placement    -10.1          -25.3      not run 0        --    27,538 (60.0%)        95,013 placed     sdd_engine_first_placement
engine-route-trial 5c497d3, tree      global route -60.1          -636       not run 0        --    27,538 (60.0%)        95,013 placed     sdd_engine_first_placement
top-place          5c4e373            placement    -3.5           -12.7      not run 0        --    204,638 (76.4%)       39,077 own        sdd_top_first_placement
mutants-lane       c59c6ce            bench        --             --         --      --       --    --                    --                mutants_first
bench              63d323f            bench        --             --         --      --       --    --                    --                mutants_first
================== ================== ============ ============== ========== ======= ======== ===== ===================== ================= ==============================

The run marked "5c497d3, tree" was made on the working tree of that commit,
with the engine's RTL as committed later; the runs marked "before 5c497d3" were made on working trees before the
engine's RTL was first committed, at NUM_TEST_PATTERNS 24. Run ``bench`` is
sign-off's lock, design, bench and mutant checks: 1312.5 codewords per 1000
cycles, a latency of 88 cycles, and 21 of 30 mutants caught at the top level
and 23 of 30 at the engine level (the bar is 26). The rows at 5c4e373 and 63d323f were
run again from clean checkouts of those commits; the top's slack there was
-3.5 ps, against -0.6 ps on the working tree of its first placement.
