{
  "top": "beam_cluster",
  "files": [
    "rtl/cpt_clock_gate.sv",
    "rtl/cpt_reset_sync.sv",
    "rtl/cpt_sram_256x64.sv",
    "rtl/cpt_sram_64x64.sv",
    "rtl/cluster_dump.sv",
    "rtl/beam_status.sv",
    "rtl/cluster_regs.sv",
    "rtl/engine_cordic.sv",
    "rtl/engine_adder.sv",
    "rtl/engine_discriminator.sv",
    "rtl/engine_divide.sv",
    "rtl/engine_mult.sv",
    "rtl/loop_filter.sv",
    "rtl/record_builder.sv",
    "rtl/slip_detector.sv",
    "rtl/cluster_engine.sv",
    "rtl/cluster_slot_seq.sv",
    "rtl/prefix_adder.sv",
    "rtl/accumulator_add.sv",
    "rtl/wipeoff_tree.sv",
    "rtl/correlator_lane.sv",
    "rtl/replica_lut.sv",
    "rtl/nco_ring.sv",
    "rtl/beam_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpt_tb",
    "files": [
      "rtl/cpt_sync_bit.sv",
      "rtl/gray_pointer.sv",
      "rtl/gray_sync.sv",
      "rtl/adc_fifo.sv",
      "rtl/cfg_arbiter.sv",
      "rtl/cpt_clock_mux.sv",
      "rtl/cpt_sram_2p_256x32.sv",
      "rtl/crossing_status.sv",
      "rtl/interp_mult.sv",
      "rtl/dyn_interp.sv",
      "rtl/host_in_fifo.sv",
      "rtl/meas_host_side.sv",
      "rtl/meas_packer.sv",
      "rtl/packet_decoder.sv",
      "rtl/sample_seq.sv",
      "rtl/cpt_top.sv",
      "tb/cpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_host",
      "+test=reset_sweep",
      "+test=malformed",
      "+test=backpressure",
      "+test=walk_traffic",
      "+test=overflow",
      "+test=walk_shift",
      "+test=walk_gains"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/beam_cluster.func.sdc"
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
