{
  "top": "disparity_histogram",
  "files": [
    "rtl/obstacle_pkg.sv",
    "rtl/disparity_histogram.sv",
    "rtl/histogram_framing.sv",
    "rtl/histogram_update.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_2p_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "obstacle_tb",
    "files": [
      "rtl/blob_labeler.sv",
      "rtl/cell_gearbox.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/ground_threshold.sv",
      "rtl/label_closure.sv",
      "rtl/label_geometry.sv",
      "rtl/label_line_buffer.sv",
      "rtl/label_merge_table.sv",
      "rtl/label_record_combine.sv",
      "rtl/label_record_file.sv",
      "rtl/label_resolve.sv",
      "rtl/label_slot_table.sv",
      "rtl/label_union.sv",
      "rtl/label_update_engine.sv",
      "rtl/obstacle_extractor.sv",
      "rtl/readout_sequencer.sv",
      "rtl/record_output.sv",
      "rtl/register_port.sv",
      "rtl/slot_ring.sv",
      "rtl/sram_1p_256x64.sv",
      "rtl/sram_1p_64x64.sv",
      "tb/obstacle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_histogram_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=dense",
      "+test=shapes",
      "+test=backpressure",
      "+test=framing",
      "+test=reset",
      "+test=overrun",
      "+test=registers",
      "+test=forwarding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/obstacle_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/disparity_histogram.tcl",
    "sdc": [
      "constraints/disparity_histogram/func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}