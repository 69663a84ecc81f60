{
  "top": "port_partition",
  "files": [
    "rtl/common/gw_pkg.sv",
    "rtl/common/gw_async_fifo.sv",
    "rtl/common/gw_bundle_sync.sv",
    "rtl/common/gw_regfile_128x64.sv",
    "rtl/common/gw_reset_pipe.sv",
    "rtl/common/gw_reset_sync.sv",
    "rtl/common/gw_sram_256x128.sv",
    "rtl/common/gw_sync.sv",
    "rtl/partition/rx/pp_rx_pkg.sv",
    "rtl/partition/core/pp_core_egress.sv",
    "rtl/partition/core/pp_core_ingress.sv",
    "rtl/partition/core/pp_core_status.sv",
    "rtl/partition/core/pp_toggle_sync.sv",
    "rtl/partition/rx/pp_link_control.sv",
    "rtl/partition/rx/pp_receive.sv",
    "rtl/partition/rx/pp_rx_crc.sv",
    "rtl/partition/rx/pp_rx_extract_control.sv",
    "rtl/partition/rx/pp_rx_extract_datapath.sv",
    "rtl/partition/rx/pp_rx_fec_decode.sv",
    "rtl/partition/rx/pp_rx_fec_syndrome.sv",
    "rtl/partition/rx/pp_rx_fix_map.sv",
    "rtl/partition/rx/pp_rx_header_cap.sv",
    "rtl/partition/rx/pp_rx_unit_store.sv",
    "rtl/partition/rx/pp_rx_verdict.sv",
    "rtl/partition/tx/pp_transmit.sv",
    "rtl/partition/tx/pp_tx_crc64.sv",
    "rtl/partition/tx/pp_tx_fec_encoder.sv",
    "rtl/partition/tx/pp_tx_flit_builder.sv",
    "rtl/partition/tx/pp_tx_packer.sv",
    "rtl/partition/tx/pp_tx_replay_control.sv",
    "rtl/partition/port_partition.sv",
    "rtl/partition/pp_reset_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grasswren_tb",
    "files": [
      "rtl/common/gw_pkg.sv",
      "rtl/common/gw_async_fifo.sv",
      "rtl/common/gw_bundle_sync.sv",
      "rtl/common/gw_regfile_128x64.sv",
      "rtl/common/gw_reset_pipe.sv",
      "rtl/common/gw_reset_sync.sv",
      "rtl/common/gw_sram_256x128.sv",
      "rtl/common/gw_sync.sv",
      "rtl/top/buffer/gw_buffer_column.sv",
      "rtl/top/buffer/gw_buffer_find_first.sv",
      "rtl/top/buffer/gw_buffer_free_arbiter.sv",
      "rtl/top/buffer/gw_buffer_lane_arbiter.sv",
      "rtl/top/buffer/gw_buffer_pool.sv",
      "rtl/top/buffer/gw_buffer_read_rotator.sv",
      "rtl/top/buffer/gw_buffer_round_robin.sv",
      "rtl/top/buffer/gw_buffer_stream.sv",
      "rtl/top/buffer/gw_buffer_write_rotator.sv",
      "rtl/top/buffer/gw_shared_buffer.sv",
      "rtl/top/control/gw_apb_registers.sv",
      "rtl/top/control/gw_control.sv",
      "rtl/top/control/gw_core_registers.sv",
      "rtl/top/control/gw_egress_scheduler.sv",
      "rtl/top/control/gw_event_counter.sv",
      "rtl/top/control/gw_receive_credits.sv",
      "rtl/top/engine/gw_cell_engine.sv",
      "rtl/top/engine/gw_desc_store.sv",
      "rtl/top/engine/gw_egress_engine.sv",
      "rtl/top/engine/gw_egress_lookahead.sv",
      "rtl/top/engine/gw_engine_arbiter.sv",
      "rtl/top/engine/gw_engine_fifo.sv",
      "rtl/top/engine/gw_fix_lookup.sv",
      "rtl/top/engine/gw_ingress_commit.sv",
      "rtl/top/engine/gw_ingress_engine.sv",
      "rtl/top/engine/gw_ingress_router.sv",
      "rtl/top/grasswren.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/partition/partition_tb.sv",
      "tb/partition/tb_core_side.sv",
      "tb/partition/tb_flit_monitor.sv",
      "tb/selftest/partner_loopback_tb.sv",
      "tb/bench_pkg.sv",
      "tb/grasswren_tb.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_link_partner.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_tlp_generator.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=ordering",
      "+test=routing",
      "+test=drain",
      "+test=reset_each",
      "+test=reset_all",
      "+test=overload",
      "+test=credits_full_rate",
      "+test=egress_burst +class_mix",
      "+test=apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gw_model/__init__.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port_partition.mk",
    "sdc": [
      "constraints/port_partition.func.sdc",
      "constraints/port_partition.scan.sdc"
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
