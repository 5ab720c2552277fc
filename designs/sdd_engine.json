{
 "top": "sdd_engine",
 "files": [
  "rtl/sdd_pkg.sv",
  "rtl/engine/sdd_eng_pkg.sv",
  "rtl/engine/sdd_dec_pkg.sv",
  "rtl/sdd_check_enable.sv",
  "rtl/sdd_clock_gate.sv",
  "rtl/sdd_ram_64x256.sv",
  "rtl/engine/sdd_dec_best.sv",
  "rtl/engine/sdd_dec_compete.sv",
  "rtl/engine/sdd_dec_lrp.sv",
  "rtl/engine/sdd_dec_lrp_half.sv",
  "rtl/engine/sdd_dec_lrp_merge.sv",
  "rtl/engine/sdd_dec_patterns.sv",
  "rtl/engine/sdd_dec_scatter.sv",
  "rtl/engine/sdd_decoder.sv",
  "rtl/engine/sdd_eng_chain.sv",
  "rtl/engine/sdd_eng_config.sv",
  "rtl/engine/sdd_eng_control.sv",
  "rtl/engine/sdd_eng_half.sv",
  "rtl/engine/sdd_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.74,
   "target_ns": 0.74
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sdd_tb",
  "files": [
   "rtl/sdd_ram_256x128.sv",
   "rtl/sdd_reset_sync.sv",
   "rtl/sdd_sync.sv",
   "rtl/top/sdd_collector.sv",
   "rtl/top/sdd_config_sync.sv",
   "rtl/top/sdd_counters.sv",
   "rtl/top/sdd_distributor.sv",
   "rtl/top/sdd_fifo.sv",
   "rtl/top/sdd_gearbox.sv",
   "rtl/top/sdd_pair_fifo.sv",
   "rtl/top/sdd_pipe.sv",
   "rtl/top/sdd_regs.sv",
   "rtl/top/sdd_return_lanes.sv",
   "rtl/top/sdd_spine_stage.sv",
   "rtl/top/sdd_staging.sv",
   "rtl/top/sdd_top.sv",
   "tb/sdd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/stream",
   "tests/cases/stream_alt",
   "tests/cases/configs"
  ],
  "instance": "dut.u_engine0",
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
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/engine/engine.mk",
  "sdc": [
   "constraints/sdd_engine/func.sdc"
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
