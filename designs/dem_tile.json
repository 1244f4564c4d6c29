{
  "top": "dem_tile",
  "files": [
    "rtl/dem_pkg.sv",
    "rtl/common/dem_clock_gate.sv",
    "rtl/tile/dem_carry_save_adder.sv",
    "rtl/tile/dem_comparator_array.sv",
    "rtl/tile/dem_rank_counter.sv",
    "rtl/tile/dem_cost_unit.sv",
    "rtl/tile/dem_cell_state.sv",
    "rtl/tile/dem_selection_loop.sv",
    "rtl/tile/dem_requantizer.sv",
    "rtl/tile/dem_table_banks.sv",
    "rtl/tile/dem_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dem_top_tb",
    "files": [
      "rtl/common/dem_sync.sv",
      "rtl/common/dem_reset_sync.sv",
      "rtl/top/dem_link_node.sv",
      "rtl/top/dem_channel_pipe.sv",
      "rtl/top/dem_feeder.sv",
      "rtl/top/dem_driver.sv",
      "rtl/top/dem_table_ram.sv",
      "rtl/top/dem_table_loader.sv",
      "rtl/top/dem_regs.sv",
      "rtl/top/dem_cdc_bridge.sv",
      "rtl/top/dem_ahb_slave.sv",
      "rtl/top/dem_top.sv",
      "tb/dem_tb_if.sv",
      "tb/dem_tb_pkg.sv",
      "tb/dem_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=sustained",
      "+test=partial",
      "+test=idle",
      "+test=timing_only",
      "+test=enable",
      "+test=load_swap",
      "+test=table_writes",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=overflow",
      "+test=registers",
      "+test=random +seed=1"
    ],
    "instance": "dut.g_channel[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/dem_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dem_tile/config.mk",
    "sdc": [
      "constraints/dem_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
