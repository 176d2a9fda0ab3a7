{
  "top": "lbm_tile",
  "files": [
    "rtl/lbm_pkg.sv",
    "rtl/lbm_clock_gate.sv",
    "rtl/lbm_clock_mux.sv",
    "rtl/lbm_clock_reset.sv",
    "rtl/lbm_collide_lane.sv",
    "rtl/lbm_constant_multiply_cs.sv",
    "rtl/lbm_crossbar.sv",
    "rtl/lbm_csa_tree.sv",
    "rtl/lbm_halo_fetch.sv",
    "rtl/lbm_halo_link.sv",
    "rtl/lbm_halo_pin_stage.sv",
    "rtl/lbm_halo_relay_fifo.sv",
    "rtl/lbm_halo_rx_col.sv",
    "rtl/lbm_halo_rx_row.sv",
    "rtl/lbm_halo_tx.sv",
    "rtl/lbm_halo_unit.sv",
    "rtl/lbm_lane_equilibrium.sv",
    "rtl/lbm_lane_moments.sv",
    "rtl/lbm_multiply_cs.sv",
    "rtl/lbm_plane_buffer.sv",
    "rtl/lbm_quarter.sv",
    "rtl/lbm_read_order.sv",
    "rtl/lbm_record_pack.sv",
    "rtl/lbm_record_unpack.sv",
    "rtl/lbm_register_ring.sv",
    "rtl/lbm_relax_unit.sv",
    "rtl/lbm_reset_sync.sv",
    "rtl/lbm_saturate.sv",
    "rtl/lbm_segment_address.sv",
    "rtl/lbm_square_cs.sv",
    "rtl/lbm_sram_256x64.sv",
    "rtl/lbm_stream_unit.sv",
    "rtl/lbm_sweep_controller.sv",
    "rtl/lbm_sync.sv",
    "rtl/lbm_tile.sv",
    "rtl/lbm_write_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbm_tile_tb",
    "files": [
      "tb/lbm_axi_memory.sv",
      "tb/lbm_halo_neighbor.sv",
      "tb/lbm_ring_host.sv",
      "tb/lbm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=solids",
      "+test=disabled +then=planes_late",
      "+test=axi_stalls +then=write_stall",
      "+test=halo_skew +then=halo_eager",
      "+test=halo_stall",
      "+test=ring +then=ring_release,status_word,planes_held",
      "+test=core_reset",
      "+test=link +then=withdrawn_error",
      "+test=resets +verilator+rand+reset+2",
      "+test=axi_error +then=held_error,queued_error",
      "+test=long_column"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lbm_model.py",
  "macros": [
    "fakeram_256x64",
    "lbm_quarter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/lbm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
