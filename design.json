{
  "top": "truckee_ddc",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/scan_output_mux.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_1p_1024x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/ingress_capture.v",
    "rtl/ingress_fifo.v",
    "rtl/slot_demapper_position.v",
    "rtl/slot_demapper_pending.v",
    "rtl/slot_demapper.v",
    "rtl/write_stager.v",
    "rtl/buffer_banks.v",
    "rtl/group_tracker.v",
    "rtl/read_engine.v",
    "rtl/transposer.v",
    "rtl/egress_packer.v",
    "rtl/register_ring.v",
    "rtl/register_file.v",
    "rtl/memory_bist.v",
    "rtl/ddc_core.v",
    "rtl/tap_controller.v",
    "rtl/boundary_register.v",
    "rtl/truckee_ddc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ing_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "truckee_ddc_tb",
    "files": [
      "model/ddc_reference.v",
      "tb/ddc_bench_pkg.sv",
      "tb/ddc_ring_master.sv",
      "tb/ddc_tap_driver.sv",
      "tb/ddc_mapper.sv",
      "tb/truckee_ddc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vt15",
      "+test=zero_lag",
      "+test=access",
      "+test=mbist_exit",
      "+test=passing_frames",
      "+test=justify_all",
      "+test=mfi_change",
      "+test=justify_steady +seed=136",
      "+test=bound_switch",
      "+test=justify_opposite",
      "+test=justify_opposite_vt15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_reference.v",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
