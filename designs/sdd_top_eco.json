{
 "top": "sdd_top",
 "files": [
  "build/eco/src/rtl/sdd_pkg.sv",
  "build/eco/src/rtl/engine/sdd_eng_pkg.sv",
  "build/eco/src/rtl/engine/sdd_dec_pkg.sv",
  "build/eco/src/rtl/sdd_check_enable.sv",
  "build/eco/src/rtl/sdd_clock_gate.sv",
  "build/eco/src/rtl/sdd_ram_64x256.sv",
  "build/eco/src/rtl/sdd_ram_256x128.sv",
  "build/eco/src/rtl/sdd_reset_sync.sv",
  "build/eco/src/rtl/sdd_sync.sv",
  "build/eco/src/rtl/engine/sdd_dec_best.sv",
  "build/eco/src/rtl/engine/sdd_dec_compete.sv",
  "build/eco/src/rtl/engine/sdd_dec_lrp.sv",
  "build/eco/src/rtl/engine/sdd_dec_lrp_half.sv",
  "build/eco/src/rtl/engine/sdd_dec_lrp_merge.sv",
  "build/eco/src/rtl/engine/sdd_dec_patterns.sv",
  "build/eco/src/rtl/engine/sdd_dec_scatter.sv",
  "build/eco/src/rtl/engine/sdd_decoder.sv",
  "build/eco/src/rtl/engine/sdd_eng_chain.sv",
  "build/eco/src/rtl/engine/sdd_eng_config.sv",
  "build/eco/src/rtl/engine/sdd_eng_control.sv",
  "build/eco/src/rtl/engine/sdd_eng_half.sv",
  "build/eco/src/rtl/engine/sdd_engine.sv",
  "build/eco/src/rtl/top/sdd_collector.sv",
  "build/eco/src/rtl/top/sdd_config_sync.sv",
  "build/eco/src/rtl/top/sdd_counters.sv",
  "build/eco/src/rtl/top/sdd_distributor.sv",
  "build/eco/src/rtl/top/sdd_fifo.sv",
  "build/eco/src/rtl/top/sdd_gearbox.sv",
  "build/eco/src/rtl/top/sdd_pair_fifo.sv",
  "build/eco/src/rtl/top/sdd_pipe.sv",
  "build/eco/src/rtl/top/sdd_regs.sv",
  "build/eco/src/rtl/top/sdd_saturating_add.sv",
  "build/eco/src/rtl/top/sdd_return_lanes.sv",
  "build/eco/src/rtl/top/sdd_spine_stage.sv",
  "build/eco/src/rtl/top/sdd_staging.sv",
  "build/eco/src/rtl/top/sdd_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.74,
   "target_ns": 0.74
  },
  {
   "port": "reg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sdd_tb",
  "files": [
   "build/eco/src/tb/sdd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/stream",
   "tests/cases/stream_alt",
   "tests/cases/configs"
  ],
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency +seed=2",
   "+test=latency +seed=7",
   "+test=registers +seed=4",
   "+test=main_reset +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
   "+test=main_reset +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
   "+test=reg_reset +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
   "+test=both_resets +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
   "+test=sweep_main +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
   "+test=sweep_reg +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
   "+test=burst +seed=5",
   "+test=overflow +seed=6"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sdd_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "sdd_engine"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/top.mk",
  "sdc": [
   "constraints/sdd_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
