{
  "top": "prehnite",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gate_reset_flag.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_inverse.sv",
    "rtl/ribm_solver.sv",
    "rtl/delay_ram.sv",
    "rtl/c1_syndrome.sv",
    "rtl/c1_chien_forney.sv",
    "rtl/c1_decoder.sv",
    "rtl/track_fifo.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_array.sv",
    "rtl/c1_writer.sv",
    "rtl/c2_reader.sv",
    "rtl/c2_syndrome_lane.sv",
    "rtl/c2_root_search.sv",
    "rtl/c2_column_group.sv",
    "rtl/c2_counter.sv",
    "rtl/c2_audit.sv",
    "rtl/log_ram.sv",
    "rtl/margin_log.sv",
    "rtl/rewrite_port.sv",
    "rtl/spi_port.sv",
    "rtl/reg_file.sv",
    "rtl/prehnite_core.sv",
    "rtl/prehnite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "trk_clk",
      "period_ns": 9.95,
      "target_ns": 9.95
    },
    {
      "port": "spi_sclk",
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
    "top": "prehnite_tb",
    "files": [
      "tb/prehnite_tb_pkg.sv",
      "tb/prehnite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=c1",
      "+test=c2",
      "+test=sets",
      "+test=spi",
      "+test=rewrite",
      "+test=track_stop",
      "+test=long_hold",
      "+test=audit_wait",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prehnite_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func/prehnite.sdc"
    ]
  },
  "goal": {
    "figure": "audit_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
