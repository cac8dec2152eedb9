{
 "top": "frp_partition",
 "files": [
  "rtl/frp_pkg.sv",
  "rtl/sync_cell.sv",
  "rtl/clock_mux.sv",
  "rtl/partition_reset.sv",
  "rtl/sram_256x64.sv",
  "rtl/clock_gate.sv",
  "rtl/gated_register.sv",
  "rtl/complex_multiplier.sv",
  "rtl/lag_sequencer.sv",
  "rtl/sample_window.sv",
  "rtl/lag_lane.sv",
  "rtl/dump_read.sv",
  "rtl/bist_compare.sv",
  "rtl/frp_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.45,
   "target_ns": 6.45
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "frp_tb",
  "files": [
   "rtl/frp_pkg.sv",
   "rtl/angle_table.sv",
   "rtl/broadcast.sv",
   "rtl/clock_controller.sv",
   "rtl/cordic_vector.sv",
   "rtl/core_datapath.sv",
   "rtl/derotator.sv",
   "rtl/estimator.sv",
   "rtl/frp_top.sv",
   "rtl/identity_bit.sv",
   "rtl/input_stage.sv",
   "rtl/integration_control.sv",
   "rtl/mbist_engine.sv",
   "rtl/register_block.sv",
   "rtl/register_port.sv",
   "rtl/reset_synchronizer.sv",
   "rtl/result_sequencer.sv",
   "rtl/sync_cell_clear.sv",
   "rtl/sync_cell_noreset.sv",
   "rtl/tap_controller.sv",
   "rtl/toggle_receiver.sv",
   "rtl/sync_cell.sv",
   "rtl/clock_mux.sv",
   "rtl/clock_gate.sv",
   "rtl/sram_256x64.sv",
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
  "instance": "dut.u_part_lr",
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
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/frp_partition/func.sdc"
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
