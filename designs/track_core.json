{
 "top": "track_core",
 "files": [
  "rtl/track_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_bit.sv",
  "rtl/mask_sram.sv",
  "rtl/sector_history.sv",
  "rtl/sector_fabric.sv",
  "rtl/sector_select.sv",
  "rtl/sector_peak.sv",
  "rtl/sector_encoder.sv",
  "rtl/sector_finder.sv",
  "rtl/core_hit_port.sv",
  "rtl/core_window.sv",
  "rtl/core_crossing.sv",
  "rtl/core_mask_reader.sv",
  "rtl/core_merger.sv",
  "rtl/core_registers.sv",
  "rtl/track_core.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_ref",
   "period_ns": 47.168,
   "target_ns": 47.168
  },
  {
   "port": "test_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "track_core_tb",
  "files": [
   "views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v",
   "views/pll/clock_pll.v",
   "tb/track_bench_pkg.sv",
   "tb/track_core_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=control,sector_timing +seed=2",
   "+test=resync +seed=3",
   "+test=boundary,sector_off +seed=4",
   "+test=resets +seed=5",
   "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=registers,sector_registers,sector_resets +seed=7",
   "+test=masks +seed=10",
   "+test=random,sector_random +seed=8",
   "+test=sector_resets,random +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
   "+test=boundary,sector_off +seed=11 +clock=test",
   "+test=sparse,sector_random +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/track_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8",
  "clock_pll",
  "sector_finder"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/track_core/config.mk",
  "sdc": [
   "constraints/track_core_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_crossing_cycles",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "doc/specification.rst",
   "doc/interface.rst"
  ]
 }
}