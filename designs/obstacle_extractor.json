{
  "top": "obstacle_extractor",
  "files": [
    "rtl/obstacle_pkg.sv",
    "rtl/blob_labeler.sv",
    "rtl/cell_gearbox.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/disparity_histogram.sv",
    "rtl/ground_threshold.sv",
    "rtl/histogram_framing.sv",
    "rtl/histogram_update.sv",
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
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_ring.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "tb/obstacle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=forwarding",
      "+test=stagger",
      "+test=labels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/obstacle_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "disparity_histogram"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/obstacle_extractor.tcl",
    "sdc": [
      "constraints/obstacle_extractor/func.sdc"
    ]
  },
  "goal": {
    "figure": "list_latency_excess",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}