{
  "top": "kerrville_xpt",
  "files": [
    "rtl/bist_collar.sv",
    "rtl/clock_gate.sv",
    "rtl/core_registers.sv",
    "rtl/core_sequencer.sv",
    "rtl/datapath_map_writer.sv",
    "rtl/datapath_slot_sequencer.sv",
    "rtl/egress_reader.sv",
    "rtl/engine_first_one.sv",
    "rtl/engine_hints.sv",
    "rtl/frame_timer.sv",
    "rtl/group_power.sv",
    "rtl/ingress_writer.sv",
    "rtl/kerrville_xpt.sv",
    "rtl/link_datapath.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/memory_bist.sv",
    "rtl/occupancy_array.sv",
    "rtl/page_control.sv",
    "rtl/path_engine.sv",
    "rtl/repack_frontier.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_output_select.sv",
    "rtl/spi_registers.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_wrapper.sv",
    "rtl/sync_2ff.sv",
    "rtl/take_queue.sv",
    "rtl/test_clock_mux.sv",
    "rtl/xpt_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",    "period_ns": 8.695,  "target_ns": 8.695},
    {"port": "link_in_clk", "period_ns": 10.172, "target_ns": 10.172},
    {"port": "spi_sclk",    "period_ns": 40.0,   "target_ns": 40.0},
    {"port": "scan_clk",    "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kerrville_xpt_tb",
    "files": ["tb/kerrville_xpt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=chains",
      "+test=marker",
      "+test=salvo",
      "+test=candidates",
      "+test=resets",
      "+test=bist",
      "+test=control",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+6",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
