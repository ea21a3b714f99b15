{
  "top": "clenc",
  "files": [
    "rtl/clenc_pkg.sv",
    "rtl/clenc_front_pkg.sv",
    "rtl/clenc_clock_mux.sv",
    "rtl/clenc_clock_gate.sv",
    "rtl/clenc_reset.sv",
    "rtl/clenc_sram_64x64.sv",
    "rtl/clenc_sram_2p_256x32.sv",
    "rtl/clenc_sram_256x64.sv",
    "rtl/clenc_input.sv",
    "rtl/clenc_half_runs.sv",
    "rtl/clenc_labeler.sv",
    "rtl/clenc_cluster_entry.sv",
    "rtl/clenc_record_queue.sv",
    "rtl/clenc_cluster_table.sv",
    "rtl/clenc_centroid.sv",
    "rtl/clenc_config.sv",
    "rtl/clenc_code_select.sv",
    "rtl/clenc_packer.sv",
    "rtl/clenc_out_fifo.sv",
    "rtl/clenc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "clenc_tb",
    "files": [
      "tb/clenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +stall=3 +frame_gap=400",
      "+test=joins +seed=2 +stall=10",
      "+test=stalls +seed=3 +gap=20 +stall=40 +long=800 +long_rate=3",
      "+test=frames +seed=4 +gap=30 +stall=20 +long=300",
      "+test=config +seed=5 +gap=10 +stall=20",
      "+test=table +seed=6 +stall=30 +long=400",
      "+test=shapes +seed=7 +stall=5",
      "+test=resets +seed=8 +gap=20 +stall=30 +long=300 +stream_resets",
      "+test=random +seed=9 +gap=15 +stall=25 +long=200",
      "+test=random +seed=11",
      "+test=random_dense +seed=10 +stall=50 +long=600",
      "+test=dense +seed=13 +frame_gap=400"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/clenc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/clenc_func.sdc",
      "constraints/clenc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
