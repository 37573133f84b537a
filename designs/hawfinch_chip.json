{
  "top": "hawfinch_chip",
  "files": [
    "rtl/hawfinch_gf_pkg.sv",
    "rtl/hawfinch_clock_gate.sv",
    "rtl/hawfinch_gf_inverse.sv",
    "rtl/hawfinch_key_equation.sv",
    "rtl/hawfinch_chien_forney.sv",
    "rtl/hawfinch_syndrome_lane.sv",
    "rtl/hawfinch_syndrome_unit.sv",
    "rtl/hawfinch_flag_update.sv",
    "rtl/hawfinch_burst_status.sv",
    "rtl/hawfinch_correction_output.sv",
    "rtl/hawfinch_decoder_control.sv",
    "rtl/hawfinch_decoder.sv",
    "rtl/hawfinch_sync.sv",
    "rtl/hawfinch_reset_sync.sv",
    "rtl/hawfinch_clock_mux.sv",
    "rtl/hawfinch_reset_control.sv",
    "rtl/hawfinch_async_fifo.sv",
    "rtl/hawfinch_rc_capture.sv",
    "rtl/hawfinch_deinterleaver.sv",
    "rtl/hawfinch_drain.sv",
    "rtl/hawfinch_host_port.sv",
    "rtl/hawfinch_spi_slave.sv",
    "rtl/hawfinch_spi_bridge.sv",
    "rtl/hawfinch_sram_1024x32.sv",
    "rtl/hawfinch_sram_256x16.sv",
    "rtl/hawfinch_bank_station.sv",
    "rtl/hawfinch_correction_distributor.sv",
    "rtl/hawfinch_scan_sequencer.sv",
    "rtl/hawfinch_pass_controller.sv",
    "rtl/hawfinch_flag_port.sv",
    "rtl/hawfinch_metal_bit.sv",
    "rtl/hawfinch_registers.sv",
    "rtl/hawfinch_core.sv",
    "rtl/hawfinch_chip.sv"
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
      "tb/hawfinch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/basic.in.hex",
      "tests/cases/basic.out.hex",
      "tests/cases/basic.status.hex",
      "tests/cases/blocks.in.hex",
      "tests/cases/blocks.out.hex",
      "tests/cases/blocks.status.hex",
      "tests/cases/burst.in.hex",
      "tests/cases/burst.out.hex",
      "tests/cases/burst.status.hex",
      "tests/cases/failure.in.hex",
      "tests/cases/failure.out.hex",
      "tests/cases/failure.status.hex",
      "tests/cases/flags.in.hex",
      "tests/cases/flags.out.hex",
      "tests/cases/flags.status.hex",
      "tests/cases/host.in.hex",
      "tests/cases/host.out.hex",
      "tests/cases/host.status.hex",
      "tests/cases/reset_length.in.hex",
      "tests/cases/reset_length.out.hex",
      "tests/cases/reset_length.status.hex",
      "tests/cases/reset_report.in.hex",
      "tests/cases/reset_report.out.hex",
      "tests/cases/reset_report.status.hex",
      "tests/cases/soft_reset.in.hex",
      "tests/cases/soft_reset.out.hex",
      "tests/cases/soft_reset.status.hex",
      "tests/cases/spi.in.hex",
      "tests/cases/spi.out.hex",
      "tests/cases/spi.status.hex",
      "tests/cases/stop_rule.in.hex",
      "tests/cases/stop_rule.out.hex",
      "tests/cases/stop_rule.status.hex",
      "tests/cases/workload.in.hex",
      "tests/cases/workload.out.hex",
      "tests/cases/workload.status.hex"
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
      "+test=stop_rule",
      "+test=reset_report"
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
