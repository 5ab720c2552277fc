Runs
====

One row for each run that decided something. Slack is setup (WNS, TNS) at
SS and hold (WNS) at FF, with 5% OCV and the locked uncertainties; from the
clock tree on the clocks are propagated, and routed figures are on the
layout's own extraction unless the row is a sign-off run. Area is the
standard cells', taps' and macros' area with the utilization of the core,
without filler and decap cells. Records of the runs are beside this file,
and ``signoff.csv`` holds the figures that ``signoff run --record`` wrote.

============================= ============== ============ ======== ======== ============ ======== ========== =============== ============== ==========================
run                           commit         stage        WNS (ps) TNS (ps) hold         overflow DRC        area (um2)      cells          record
============================= ============== ============ ======== ======== ============ ======== ========== =============== ============== ==========================
engine-synth-24               before 5c497d3 synthesis    --       --       --           --       --         26,727          100,627        sdd_engine_first_placement
engine-place-24               before 5c497d3 placement    +3.4     0        not run      not run  --         29,438 (71%)    107,217 placed sdd_engine_first_placement
engine-synth                  5c4e373        synthesis    --       --       --           --       --         --              85,602         sdd_engine_first_placement
engine-place                  5c4e373        placement    -10.1    -25.3    not run      0        --         27,538 (60.0%)  95,013 placed  sdd_engine_first_placement
engine-route-trial            5c497d3, tree  global route -60.1    -636     not run      0        --         27,538 (60.0%)  95,013 placed  sdd_engine_first_placement
top-place                     5c4e373        placement    -3.5     -12.7    not run      0        --         204,638 (76.4%) 39,077 own     sdd_top_first_placement
mutants-lane                  c59c6ce        bench        --       --       --           --       --         --              --             mutants_first
bench                         63d323f        bench        --       --       --           --       --         --              --             mutants_first
engine-route-1                144143a, tree  routed       +4.5     0        +8.0         0        0          28,862 (63%)    hold 9,927     sdd_engine_first_route
signoff-engine-0              144143a, tree  sign-off     stopped  --       -20 (shift)  --       --         --              --             sdd_engine_first_route
engine-route                  029e577        routed       +19.3    0        +9.5         0        0          29,196 (63.6%)  111,053 placed sdd_engine_first_route
top-route-1                   144143a, tree  routed       --       --       --           --       stopped    --              --             sdd_top_first_route
top-route-2                   144143a, tree  routed       -7.8     -85.8    +9.6         0        7          206,152 (77%)   --             sdd_top_first_route
top-route-3                   144143a, tree  routed       -26.4    -4,270   +10.1        0        0          206,125 (77%)   --             sdd_top_first_route
top-route-4                   668adad, tree  routed       -3.5     -5.4     +6.5         0        0          205,688 (77%)   --             sdd_top_first_route
top-route                     029e577        routed       -25.5    -1,384.5 +3.9         0        0          206,180 (76.9%) 81,527 std     sdd_top_first_route
flat-timing                   029e577        flat         -60.1    -9,367.6 -19.5        --       --         --              --             checks_first
coverage-top                  c407b89        bench        --       --       --           --       --         --              --             sdd_engine_first_route
signoff-engine-1              029e577        sign-off     +13.9    0        +8.2         --       0          29,103 (63.6%)  85,594 synth   signoff_first
mutants-2                     f92709c        bench        --       --       --           --       --         --              --             signoff_first
signoff-top-1                 60c8dba        sign-off     -31.4    -268.8   -3.3 (shift) --       unfinished 206,180 (76.9%) --             signoff_first
signoff-top-1b                60c8dba        sign-off     --       --       --           --       --         --              --             signoff_first
engine-route-2                7b05d70        routed       +14.3    0        +9.5         0        0          29,444 (64.2%)  --             signoff_second
top-route-a                   7b05d70, tree  pins         --       --       --           --       --         --              --             signoff_second
top-route-b                   0f08403, tree  routed       -55.8    -4,483.9 +10.0        0        0          206,148 (77%)   --             signoff_second
top-route-c                   0f08403, tree  routed ECO   stopped  --       -185         2,514    --         --              --             signoff_second
top-route-d                   0f08403, tree  routed       -53.5    -12,517  +10.0        0        0          --              --             signoff_second
top-route-e                   0f08403, tree  routed       -53.5    -11,191  +10.0        0        0          206,066 (77%)   --             signoff_second
top-route-f                   a51d7e5        routed       0.0      0        +9.9         0        0          205,895 (77%)   --             signoff_second
top-route-g                   8174f9d        routed ECO   -19.0    -68.3    -11.9        --       --         --              --             signoff_second
flat-timing-2                 a51d7e5        flat         +1.6     0        +9.5         --       --         --              --             signoff_second
signoff-engine-2              a51d7e5        sign-off     +16.2    0        +8.5         --       0          29,352 (64.2%)  85,594 synth   signoff_second
signoff-top-4                 a51d7e5        sign-off     -22.9    -51.7    met          --       50         205,895 (77%)   --             signoff_second
engine-route-3                f8596a0        routed       +22.7    0        +9.6         0        0          29,205 (62.0%)  --             signoff_third
top-route-h                   3dac3f2        routed       +5.6     0        +5.5         0        0          212,276 (77%)   --             signoff_third
engine-route-4                3dac3f2        routed       +9.7     0        +9.1         0        0          29,129 (61.1%)  --             signoff_third
flat-timing-3                 3dac3f2        flat         +4.0     0        +5.6         --       --         --              --             signoff_third
signoff-engine-3              6a168f5        sign-off     +9.7     0        +9.1         --       0          29,034 (61.3%)  85,594 synth   signoff_third
signoff-top-5                 6a168f5        sign-off     +5.2     0        +5.5         --       stopped    212,276 (77%)   --             signoff_third
step-engine-route-1           3dac3f2        routed       +20.9    0        +5.7         0        0          28,911 (64.9%)  --             signoff_third
step-top-route-1              3dac3f2        routed       +5.3     0        +9.8         0        136 (edge) 200,246 (77%)   --             signoff_third
signoff-engine-stepping-1     6a168f5        sign-off     met      0        met          --       not run    28,911 (64.9%)  85,594 synth   signoff_third
top-route-i1                  bd4ea3e, tree  routed       +19.2    0        +10.3        0        0          212,428 (77%)   --             signoff_fourth
step-engine-route-2           7e674a2        routed       +8.3     0        +5.5         0        0          28,847 (65.2%)  --             signoff_fourth
step-top-route-2              7e674a2, tree  routed       -4.1     -18.2    -3.3 (shift) 0        136 (edge) 199,312 (77%)   --             signoff_fourth
step-top-route-3              c5f92a6        routed       -23.4    -64.7    +9.2         0        0          199,219 (77%)   --             signoff_fourth
retimed-probe                 e9181e1, tree  rtl only     --       --       --           --       --         --              --             signoff_fourth
signoff-top-6-drc             bd4ea3e, tree  drc only     --       --       --           --       stopped    --              --             signoff_fourth
engine-route-5                c54cb32        routed       +20.6    0        +8.3         0        0          29,359 (61.8%)  --             signoff_fourth
top-route-i                   c54cb32        routed       +27.9    0        +10.1        0        0          212,237 (77%)   --             signoff_fourth
step-engine-route-3           c54cb32        routed       +11.0    0        +8.2         0        0          29,060 (65.6%)  --             signoff_fourth
step-top-route-4              c54cb32        routed       +31.1    0        +9.1         0        0          199,329 (77%)   --             signoff_fourth
flat-timing-4                 c54cb32        flat         +1.8     0        +8.3         --       --         --              --             signoff_fourth
step-flat-timing-1            c54cb32        flat         +25.3    0        +8.2         --       --         --              --             signoff_fourth
signoff-engine-4              bf5036e        sign-off     +20.7    0        +8.4         --       0          29,359 (61.8%)  85,594 synth   signoff_fourth
signoff-engine-stepping-2     bf5036e        sign-off     +11.1    0        +8.2         --       0          29,060 (65.6%)  85,594 synth   signoff_fourth
signoff-top-6                 bf5036e        sign-off     killed   --       --           --       not run    --              --             signoff_fourth
signoff-top-7                 bf5036e        sign-off     +28.1    0        +10.1        --       0          212,237 (77%)   39,468 synth   signoff_fourth
signoff-top-stepping-1        640a62f        sign-off     +31.2    0        +9.1         --       0          199,329 (77%)   39,468 synth   signoff_fourth
signoff-top-8                 e5d291a        sign-off     +28.1    0        +10.1        --       0          212,237 (77%)   39,468 synth   signoff_fourth
partition-drop-i              9f89223        drop check   --       --       --           --       --         --              --             release_1_0
top-route-j                   fe8b707        routed       +13.2    0        +10.2        0        0          212,102 (77%)   --             release_1_0
step-top-route-5              fe8b707        routed       +20.9    0        +9.7         0        0          199,234 (77%)   --             release_1_0
signoff-engine-5              fe8b707        sign-off     +20.7    0        +8.4         --       0          29,359 (61.8%)  85,594 synth   release_1_0
signoff-top-9                 fe8b707        sign-off     +13.3    0        +10.2        --       0          212,102 (77%)   39,468 synth   release_1_0
flat-timing-5                 fe8b707        flat         +1.8     0        +8.3         --       --         --              --             release_1_0
signoff-engine-stepping-3     fe8b707        sign-off     +11.1    0        +8.2         --       0          29,060 (65.6%)  85,594 synth   release_1_0
signoff-top-stepping-2        fe8b707        sign-off     +21.1    0        +9.7         --       0          199,234 (77%)   39,468 synth   release_1_0
step-flat-timing-2            fe8b707        flat         +20.9    0        +8.2         --       --         --              --             release_1_0
flat-review-1                 40be519        flat         +1.8     0        +8.3         --       --         --              --             flat_timing_partition
flat-review-2                 40be519, tree  flat         +13.2    0        +8.3         --       --         --              --             flat_timing_partition
engine-review-1               40be519        engine STA   +1.8     --       --           --       --         --              --             flat_timing_partition
engine-review-2               40be519, tree  engine STA   +20.6    --       --           --       --         --              --             flat_timing_partition
engine-review-3               40be519, tree  engine STA   +20.6    --       --           --       --         --              --             flat_timing_partition
step-flat-review-1            40be519        flat         +20.9    --       --           --       --         --              --             flat_timing_partition
step-flat-review-2            40be519, tree  flat         +20.9    --       --           --       --         --              --             flat_timing_partition
mutants-1.0                   40be519        mutants      --       --       --           --       --         --              --             mutants_top_1_0
eco-base-1                    573a5bf, tree  ECO          -787.3   -49,569  +10.2        --       0          212,111 (77%)   --             release_1_1_eco
eco-base-2                    573a5bf, tree  ECO          +5.1     0        +10.2        --       0          212,134 (77%)   --             release_1_1_eco
eco-base-3                    573a5bf, tree  ECO          +4.3     0        +10.2        --       0          212,147 (77%)   --             release_1_1_eco
eco-step-3                    573a5bf, tree  ECO          -22.7    -28.4    +9.7         --       0          199,281 (77%)   --             release_1_1_eco
eco-base-5                    573a5bf, tree  ECO          +10.6    0        +10.2        --       0          212,196 (77%)   --             release_1_1_eco
eco-step-5                    573a5bf, tree  ECO          +9.3     0        +9.7         --       0          199,428 (77%)   --             release_1_1_eco
eco-base-6                    573a5bf        ECO          +12.7    0        +10.2        --       0          212,227 (77%)   1,622 added    release_1_1_eco
eco-step-6                    573a5bf        ECO          +10.1    0        +9.4         --       0          199,410 (77%)   2,111 added    release_1_1_eco
signoff-engine-6              40be519, tree  sign-off     +20.7    0        +8.4         --       0          29,359 (61.8%)  85,594 synth   release_1_1_eco
signoff-engine-stepping-4     573a5bf, tree  sign-off     +11.1    0        +8.2         --       0          29,060 (65.6%)  85,594 synth   release_1_1_eco
signoff-top-eco-1             573a5bf, tree  sign-off     stopped  --       --           --       not run    --              --             release_1_1_eco
signoff-top-eco-2             573a5bf        sign-off     +12.8    0        +10.2        --       0          212,227 (77%)   39,862 synth   release_1_1_eco
signoff-top-stepping-eco-1    573a5bf        sign-off     +10.2    0        +9.4         --       0          199,410 (77%)   39,862 synth   release_1_1_eco
eco-base-shared               25a990b, tree  ECO          -24.8    --       +10.2        --       not run    --              854 copied     release_1_1_reload
eco-step-shared               25a990b, tree  ECO          -98.0    --       +9.7         --       not run    --              824 copied     release_1_1_reload
eco-step-hold-general         25a990b, tree  shift ECO    --       --       +9.7         --       0          --              167 buffers    release_1_1_reload
eco-base-7                    d8acec1        ECO          +10.5    0        +10.2        --       0          212,200 (77%)   1,460 added    release_1_1_reload
eco-step-7                    d8acec1        ECO          +17.4    0        +9.7         --       0          199,373 (77%)   1,766 added    release_1_1_reload
eco-flat-base-7               d8acec1        flat         +10.5    0        +8.3         --       --         --              --             release_1_1_reload
eco-flat-step-7               d8acec1        flat         +17.4    0        +8.2         --       --         --              --             release_1_1_reload
scan-enable-1.0               25a990b, tree  shift STA    --       --       -48.7        --       --         --              --             release_1_1_reload
scan-enable-eco               d8acec1        shift STA    --       --       +14.2        --       --         --              --             release_1_1_reload
signoff-engine-stepping-5     d8acec1        sign-off     +11.1    0        -48.0 shift  --       0          29,060 (65.6%)  85,594 synth   release_1_1_reload
signoff-engine-7              d8acec1        sign-off     +20.7    0        -45.2 shift  --       0          29,359 (61.8%)  85,594 synth   release_1_1_reload
signoff-top-stepping-eco-2    60dfd85        sign-off     +16.8    0        +9.7         --       0          199,373 (77%)   40,075 synth   release_1_1_reload
signoff-top-eco-3             60dfd85        sign-off     +10.6    0        +10.2        --       0          212,200 (77%)   40,075 synth   release_1_1_reload
eco-base-8                    08e218a, tree  ECO          +7.4     0        +10.2        --       0          212,175 (77%)   --             release_1_1_status
eco-step-8                    08e218a, tree  ECO          -31.8    -99.9    +9.7         --       0          199,298 (77%)   --             release_1_1_status
eco-base-9                    08e218a, tree  routed ECO   +13.5    --       +10.2        --       --         --              --             release_1_1_status
eco-step-9                    08e218a, tree  routed ECO   -32.5    --       +9.7         --       --         --              --             release_1_1_status
eco-base-10                   6db9500        ECO          +21.2    0        +10.2        --       0          212,244 (77%)   1,804 added    release_1_1_status
eco-step-10                   6db9500        ECO          +17.4    0        +9.7         --       0          199,438 (77%)   2,182 added    release_1_1_status
eco-base-11                   6db9500, tree  ECO          +22.3    0        +10.2        --       0          --              1,926 added    release_1_1_status
eco-step-11                   6db9500, tree  routed ECO   -1.8     --       +9.7         --       --         --              --             release_1_1_status
eco-flat-base-10              6db9500        flat         +20.6    0        +8.3         --       --         --              --             release_1_1_status
eco-flat-step-10              6db9500        flat         +17.4    0        +8.2         --       --         --              --             release_1_1_status
scan-enable-eco-2             6db9500        shift STA    --       --       +12.6        --       --         --              --             release_1_1_status
signoff-top-eco-4             6db9500        sign-off     +21.3    0        +10.2        --       0          212,244 (77%)   39,437 synth   release_1_1_status
signoff-top-stepping-eco-3    6db9500        sign-off     +17.3    0        +9.7         --       0          199,438 (77%)   39,437 synth   release_1_1_status
eco-base-12                   3aa6bca, tree  ECO          -4.9     -4.9     +10.2        --       --         --              --             release_1_1_goals
eco-step-12                   3aa6bca, tree  ECO          -25.9    --       +9.7         --       --         --              --             release_1_1_goals
eco-base-13                   155aa9a        ECO          +13.4    0        +10.2        --       0          212,175 (77%)   1,154 added    release_1_1_goals
eco-step-13                   155aa9a        ECO          +17.3    0        +9.7         --       0          199,273 (77%)   984 added      release_1_1_goals
goals-base-1                  155aa9a        goals        --       --       --           --       --         --              1,154 added    release_1_1_goals
goals-step-1                  155aa9a        goals        --       --       --           --       --         --              984 added      release_1_1_goals
eco-flat-base-13              155aa9a        flat         +13.4    0        +8.3         --       --         --              --             release_1_1_goals
eco-flat-step-13              155aa9a        flat         +17.3    0        +8.2         --       --         --              --             release_1_1_goals
scan-enable-eco-3             155aa9a        shift STA    --       --       +12.6        --       --         --              --             release_1_1_goals
signoff-top-eco-5             155aa9a        sign-off     +13.6    0        +10.2        --       0          212,175 (77%)   39,437 synth   release_1_1_goals
signoff-top-stepping-eco-4    155aa9a        sign-off     +17.6    0        +9.7         --       0          199,273 (77%)   39,437 synth   release_1_1_goals
eco-engine-base-1             28433f1        engine ECO   +20.6    0        +8.3         --       0          29,360 (61.8%)  4 added        release_1_1_scan_enable
eco-engine-step-1             28433f1        engine ECO   +11.0    0        +8.2         --       0          29,060 (65.6%)  6 added        release_1_1_scan_enable
scan-enable-engine-eco-1      28433f1        shift STA    --       --       +21.8        --       --         --              --             release_1_1_scan_enable
eco-base-14                   28433f1        ECO          +13.4    0        +10.2        --       0          212,179 (77%)   --             release_1_1_scan_enable
eco-step-14                   28433f1        ECO          +17.3    0        +9.7         --       0          199,273 (77%)   --             release_1_1_scan_enable
own-base-31                   28433f1        own checks   +13.4    0        +8.3         --       --         --              --             release_1_1_scan_enable
own-step-31                   28433f1        own checks   +17.3    0        +8.2         --       --         --              --             release_1_1_scan_enable
signoff-engine-eco-1          28433f1        sign-off     +20.7    0        +8.4         --       0          29,360 (61.8%)  85,594 synth   release_1_1_scan_enable
signoff-engine-stepping-eco-1 28433f1        sign-off     +11.1    0        +8.2         --       0          29,060 (65.6%)  85,594 synth   release_1_1_scan_enable
signoff-top-eco-6             28433f1        sign-off     +13.6    0        +10.2        --       not run    212,179 (77%)   39,437 synth   release_1_1_scan_enable
signoff-top-eco-6-drc         28433f1        sign-off     --       --       --           --       0          --              --             release_1_1_scan_enable
signoff-top-stepping-eco-5    28433f1        sign-off     +17.6    0        +9.7         --       0          199,273 (77%)   39,437 synth   release_1_1_scan_enable
shift-hold-near-1             ea4d40b        shift STA    --       --       -48.1        --       --         --              --             release_1_1_engine_goals
signoff-engine-stepping-eco-2 23e83a2        sign-off     +11.1    0        +8.2         --       0          29,060 (65.6%)  85,594 synth   release_1_1_engine_goals
signoff-engine-eco-2          23e83a2        sign-off     +20.7    0        +8.4         --       0          29,360 (61.8%)  85,594 synth   release_1_1_engine_goals
levels-step-1                 23e83a2        levels       --       --       --           --       --         --              --             release_1_1_engine_goals
scan-enable-eco-4             ea4d40b        shift STA    --       --       +13.1        --       --         --              --             release_1_1_engine_goals
scan-enable-flat-1            ea4d40b        shift flat   --       --       +11.2        --       --         --              --             release_1_1_engine_goals
signoff-top-eco-7             23e83a2        sign-off     +13.6    0        +10.2        --       0          212,179 (77%)   39,437 synth   release_1_1_engine_goals
signoff-top-stepping-eco-6    03bd0f9        sign-off     +17.6    0        +9.7         --       0          199,273 (77%)   39,437 synth   release_1_1_engine_goals
============================= ============== ============ ======== ======== ============ ======== ========== =============== ============== ==========================

The run marked "5c497d3, tree" was made on the working tree of that commit,
with the engine's RTL as committed later; the runs marked "before 5c497d3" were made on working trees before the
engine's RTL was first committed, at NUM_TEST_PATTERNS 24. Run ``bench`` is
sign-off's lock, design, bench and mutant checks: 1312.5 codewords per 1000
cycles, a latency of 88 cycles, and 21 of 30 mutants caught at the top level
and 23 of 30 at the engine level (the bar is 26). The rows at 5c4e373 and 63d323f were
run again from clean checkouts of those commits; the top's slack there was
-3.5 ps, against -0.6 ps on the working tree of its first placement.

Rows marked "144143a, tree" or "668adad, tree" were made on working trees
between those commits and the next. The rows at 029e577 were made on the
working tree that was then committed as 029e577 (flow, constraints and
RTL); the flow is deterministic with its pinned thread count, and the same
stages gave the same slack when they ran again in another build folder.
``coverage-top`` is sign-off's coverage check alone at the top level,
which passed once the decoder's table let the testbench build.
``mutants-2`` is sign-off's lock, design, bench and mutant checks at both
levels on the testbench of f92709c.

Rows marked "7b05d70, tree" and "0f08403, tree" were made on working trees
after those commits, with the change that the record names on top.
``top-route-f`` was first made on the working tree of 1fde037 and made again
at a51d7e5 with every stage's inputs unchanged, and ``engine-route-2`` was
made again at a51d7e5 with byte-identical results. ``flat-timing-2`` is
flat timing of those two layouts together.

From this pass on, routed figures are the flow's final stage on sign-off's
kind of extraction (``runs/signoff_third.rst``). ``engine-route-3`` is the
trial of the taller partition on 552 rows. ``top-route-h``, ``engine-route-4``
and the stepping's rows were made at 3dac3f2 and signed off at 6a168f5,
whose later changes touch the testbench, documents and sign-off settings
only. The stepping top's 136 router violations are M7 supply-strap ends 9 nm
past the die, which the base's identical straps did not raise.
``signoff-top-5`` passed 26 checks and was stopped in its drc check (171 of
563 windows in 84 minutes on six threads), and ``signoff-engine-stepping-1``
was stopped after 17 passed checks; neither gave a verdict. Their check
lines are in ``excerpts/``. ``signoff-top-5-drc`` is drc and levels alone on
the same GDS, started on 14 threads.

``partition-drop-i`` is the partitions' drop check (``make partition-drop-top``)
on the layout of ``top-route-i``: 1.73% on VSS, over the top's 1.5%.
``top-route-j`` and ``step-top-route-5`` were made on the working tree that
became fe8b707. The rows from ``signoff-engine-5`` on are the one
``make signoff`` from a clean checkout of fe8b707, which is release 1.0; it
laid out every stage again and gave the same DEF as ``top-route-j``, the
engines of ``engine-route-5`` and ``step-engine-route-3``, and the
stepping's top of ``step-top-route-5``.

The ``flat-review`` and ``engine-review`` rows time the released layouts
again (``runs/flat_timing_partition.rst``): rows marked "40be519, tree" take
the layout stages' timer settings, which ``flow/common/flat_timing.tcl`` now
sources; ``engine-review`` rows time the engine's one path of interest
alone. ``mutants-1.0`` is sign-off's mutant check alone on the released RTL
(``runs/mutants_top_1_0.rst``). The ``eco-`` rows are the release 1.1 ECO
on the release 1.0 layouts, made on working trees that became 573a5bf
(``runs/release_1_1_eco.rst``); their cells column counts the cells that
sign-off's frozen check finds added.

The rows of ``runs/release_1_1_reload.rst`` lay the configuration reload
into the ECO as well and time ``scan_en`` in shift. Rows marked "25a990b,
tree" were trials on the working tree after that commit: copying the
released cones' shared parts (``-shared``), a general hold repair in the
shift step (``eco-step-hold-general``), and the scan-enable timing of the
release 1.0 layouts with the new shift constraints (``scan-enable-1.0``,
worst hold over both levels and revisions). The rows at d8acec1 were made
on the working build whose scripts and constraints that commit holds; their
cells column is the flow's count against the released DEF, and the
``scan-enable-eco`` row gives the ECO'd tops' worst ``scan_en`` hold.

The rows of ``runs/release_1_1_status.rst`` lay STATUS's mend into the ECO.
Rows marked "08e218a, tree" were made on the working tree after that commit,
with the plain-sum counters: ``-8`` at the layout repairs' default area price, ``-9``
at the ECO's price of 20, stopped after the routed repair (its slack is that
repair's). Rows at 6db9500 were made on the working build of that commit,
and ``-11`` on its sources with the default price (the stepping's stopped
after the routed repair).

The rows of ``runs/release_1_1_goals.rst`` bring the ECO back within its
own goals. Rows marked "3aa6bca, tree" were a first try on the working tree
after that commit (only the nets that a new gate drives or reads free,
stopped at the final stage's timing). Rows at 155aa9a were made on the
working build of that commit; ``goals-`` rows (stage "goals") are sign-off's frozen and
goals checks alone (``--only frozen,goals``), whose goals check fails there
on the figures that only a whole run measures.

The rows of ``runs/release_1_1_scan_enable.rst`` lay the scan enable's ECO
into each revision's released engine; all were made on the working build of
28433f1. ``eco-engine-`` rows are the ECO'd engines' final stage (their
hold is the worst endpoint in either mode), ``scan-enable-engine-eco-1`` is
a scratch timing session of the paths from ``scan_en`` in shift, one corner
at a time (its hold is the stepping's worst at FF; the base's is +25.4 ps),
``eco-base-14`` and ``eco-step-14`` are the tops' ECO timed with the ECO'd
engines, and ``own-`` rows are the project's own checks on both ECO'd levels
(their slack is flat timing's). ``signoff-top-eco-6`` ran every check but
drc and ``signoff-top-eco-6-drc`` drc alone (``--only``, SIGNOFF PARTIAL each).

The rows of ``runs/release_1_1_engine_goals.rst`` give the partitions' ECO
goals of its own and time ``scan_en`` on the delivered layouts, all on the
working build of ea4d40b, whose layouts are those of 28433f1; rows at
23e83a2 judged them with the goals that commit adds. ``shift-hold-near-1``
is a scratch session on the released engines with the shift repair's own
timing (its hold is the stepping's worst; the base's is -46.2 ps),
``scan-enable-eco-4`` times the ECO'd tops with the ECO'd partitions'
views, and ``scan-enable-flat-1`` both levels flat, each with only the
paths from ``scan_en`` reported (hold is the stepping's worst at the top's
endpoints; the base's are +41.8 and +42.1 ps). ``levels-step-1`` is the
stepping's ECO'd top with sign-off's levels check alone (``--only levels``,
SIGNOFF PARTIAL), and ``signoff-top-eco-7`` and
``signoff-top-stepping-eco-6`` are whole runs of the ECO'd tops; the
latter was made on the working build of 03bd0f9, whose files are the
same.
