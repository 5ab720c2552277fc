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
engine-synth       ENGINE_COMMIT      synthesis    --             --         --      --       --    --                    85,602            sdd_engine_first_placement
engine-place       ENGINE_COMMIT      placement    -10.1          -25.3      not run 0        --    27,538 (60.0%)        95,013 placed     sdd_engine_first_placement
engine-route-trial ENGINE_COMMIT      global route -60.1          -636       not run 0        --    27,538 (60.0%)        95,013 placed     sdd_engine_first_placement
top-place          ENGINE_COMMIT      placement    -0.6           -1.1       not run 0        --    204,748 (76.4%)       38,646 own        sdd_top_first_placement
mutants-lane       c59c6ce            bench        --             --         --      --       --    --                    --                mutants_first
bench              ENGINE_COMMIT      bench        --             --         --      --       --    --                    --                mutants_first
================== ================== ============ ============== ========== ======= ======== ===== ===================== ================= ==============================

The runs marked "before 5c497d3" were made on working trees before the
engine's RTL was first committed, at NUM_TEST_PATTERNS 24. Run ``bench`` is
sign-off's lock, design, bench and mutant checks: 1312.5 codewords per 1000
cycles, a latency of 88 cycles, and 21 of 30 mutants caught at the top level
(the bar is 26).
