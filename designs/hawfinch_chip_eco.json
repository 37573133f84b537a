{
  "top": "hawfinch_chip",
  "files": [
    "build/eco/src/rtl/hawfinch_gf_pkg.sv",
    "build/eco/src/rtl/hawfinch_clock_gate.sv",
    "build/eco/src/rtl/hawfinch_gf_inverse.sv",
    "build/eco/src/rtl/hawfinch_key_equation.sv",
    "build/eco/src/rtl/hawfinch_chien_forney.sv",
    "build/eco/src/rtl/hawfinch_syndrome_lane.sv",
    "build/eco/src/rtl/hawfinch_syndrome_unit.sv",
    "build/eco/src/rtl/hawfinch_flag_update.sv",
    "build/eco/src/rtl/hawfinch_burst_status.sv",
    "build/eco/src/rtl/hawfinch_correction_output.sv",
    "build/eco/src/rtl/hawfinch_decoder_control.sv",
    "build/eco/src/rtl/hawfinch_decoder.sv",
    "build/eco/src/rtl/hawfinch_sync.sv",
    "build/eco/src/rtl/hawfinch_reset_sync.sv",
    "build/eco/src/rtl/hawfinch_clock_mux.sv",
    "build/eco/src/rtl/hawfinch_reset_control.sv",
    "build/eco/src/rtl/hawfinch_async_fifo.sv",
    "build/eco/src/rtl/hawfinch_rc_capture.sv",
    "build/eco/src/rtl/hawfinch_deinterleaver.sv",
    "build/eco/src/rtl/hawfinch_drain.sv",
    "build/eco/src/rtl/hawfinch_host_port.sv",
    "build/eco/src/rtl/hawfinch_spi_slave.sv",
    "build/eco/src/rtl/hawfinch_spi_bridge.sv",
    "build/eco/src/rtl/hawfinch_sram_1024x32.sv",
    "build/eco/src/rtl/hawfinch_sram_256x16.sv",
    "build/eco/src/rtl/hawfinch_bank_station.sv",
    "build/eco/src/rtl/hawfinch_correction_distributor.sv",
    "build/eco/src/rtl/hawfinch_scan_sequencer.sv",
    "build/eco/src/rtl/hawfinch_pass_controller.sv",
    "build/eco/src/rtl/hawfinch_flag_port.sv",
    "build/eco/src/rtl/hawfinch_metal_bit.sv",
    "build/eco/src/rtl/hawfinch_registers.sv",
    "build/eco/src/rtl/hawfinch_core.sv",
    "build/eco/src/rtl/hawfinch_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hawfinch_tb",
    "files": [
      "build/eco/src/tb/hawfinch_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases/basic.in.hex",
      "build/eco/src/tests/cases/basic.out.hex",
      "build/eco/src/tests/cases/basic.status.hex",
      "build/eco/src/tests/cases/blocks.in.hex",
      "build/eco/src/tests/cases/blocks.out.hex",
      "build/eco/src/tests/cases/blocks.status.hex",
      "build/eco/src/tests/cases/burst.in.hex",
      "build/eco/src/tests/cases/burst.out.hex",
      "build/eco/src/tests/cases/burst.status.hex",
      "build/eco/src/tests/cases/failure.in.hex",
      "build/eco/src/tests/cases/failure.out.hex",
      "build/eco/src/tests/cases/failure.status.hex",
      "build/eco/src/tests/cases/flags.in.hex",
      "build/eco/src/tests/cases/flags.out.hex",
      "build/eco/src/tests/cases/flags.status.hex",
      "build/eco/src/tests/cases/host.in.hex",
      "build/eco/src/tests/cases/host.out.hex",
      "build/eco/src/tests/cases/host.status.hex",
      "build/eco/src/tests/cases/reset_length.in.hex",
      "build/eco/src/tests/cases/reset_length.out.hex",
      "build/eco/src/tests/cases/reset_length.status.hex",
      "build/eco/src/tests/cases/soft_reset.in.hex",
      "build/eco/src/tests/cases/soft_reset.out.hex",
      "build/eco/src/tests/cases/soft_reset.status.hex",
      "build/eco/src/tests/cases/spi.in.hex",
      "build/eco/src/tests/cases/spi.out.hex",
      "build/eco/src/tests/cases/spi.status.hex",
      "build/eco/src/tests/cases/stop_rule.in.hex",
      "build/eco/src/tests/cases/stop_rule.out.hex",
      "build/eco/src/tests/cases/stop_rule.status.hex",
      "build/eco/src/tests/cases/workload.in.hex",
      "build/eco/src/tests/cases/workload.out.hex",
      "build/eco/src/tests/cases/workload.status.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=burst",
      "+test=flags",
      "+test=failure",
      "+test=host",
      "+test=blocks",
      "+test=spi",
      "+test=soft_reset",
      "+test=reset_length",
      "+test=stop_rule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hawfinch_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "hawfinch_decoder"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hawfinch_chip.func.sdc",
      "constraints/hawfinch_chip.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
