{
 "top": "frp_top",
 "files": [
  "rtl/frp_pkg.sv",
  "rtl/angle_table.sv",
  "rtl/bist_compare.sv",
  "rtl/broadcast.sv",
  "rtl/clock_controller.sv",
  "rtl/clock_gate.sv",
  "rtl/gated_register.sv",
  "rtl/clock_mux.sv",
  "rtl/complex_multiplier.sv",
  "rtl/cordic_vector.sv",
  "rtl/core_datapath.sv",
  "rtl/derotator.sv",
  "rtl/dump_read.sv",
  "rtl/estimator.sv",
  "rtl/frp_partition.sv",
  "rtl/frp_top.sv",
  "rtl/identity_bit.sv",
  "rtl/input_stage.sv",
  "rtl/integration_control.sv",
  "rtl/lag_lane.sv",
  "rtl/lag_sequencer.sv",
  "rtl/mbist_engine.sv",
  "rtl/partition_reset.sv",
  "rtl/register_block.sv",
  "rtl/register_port.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/result_sequencer.sv",
  "rtl/sample_window.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_cell.sv",
  "rtl/sync_cell_clear.sv",
  "rtl/sync_cell_noreset.sv",
  "rtl/tap_controller.sv",
  "rtl/toggle_receiver.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.45,
   "target_ns": 6.45
  },
  {
   "port": "reg_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "tck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "frp_tb",
  "files": [
   "tb/frp_tb_pkg.sv",
   "tb/reg_host.sv",
   "tb/tap_host.sv",
   "tb/frp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +idcode_version=5 +id_revision=0400",
   "+test=stalls +seed=1 +idcode_version=5 +id_revision=0400",
   "+test=stalls +seed=2 +idcode_version=5 +id_revision=0400",
   "+test=fullscale +idcode_version=5 +id_revision=0400",
   "+test=framing +idcode_version=5 +id_revision=0400",
   "+test=rotation +idcode_version=5 +id_revision=0400",
   "+test=registers +idcode_version=5 +id_revision=0400",
   "+test=resets +idcode_version=5 +id_revision=0400",
   "+test=reset_all +seed=3 +verilator+rand+reset+2 +idcode_version=5 +id_revision=0400",
   "+test=tap +idcode_version=5 +id_revision=0400",
   "+test=mbist +idcode_version=5 +id_revision=0400",
   "+test=dump_count +idcode_version=5 +id_revision=0400"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/frp_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "frp_partition"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/frp_top/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
