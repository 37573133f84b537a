#!/usr/bin/env python3
"""Design descriptions

Writes designs/hawfinch_chip.json and designs/hawfinch_decoder.json from the RTL file lists below. The ECO 2
description, designs/hawfinch_chip_eco.json, was written by this script at tag v2.1 (commit b86f476), with that
release's eleven runs, and is no longer written.
Run from the project root: python3 designs/gen_designs.py
"""

import json
import pathlib

DECODER_FILES = [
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
]

TOP_FILES = [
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
    "rtl/hawfinch_chip.sv",
]

BENCH_FILES = ["tb/hawfinch_tb.sv"]
BENCH_INC = ["tb"]
RUNS = ["workload", "basic", "burst", "flags", "failure", "host", "blocks", "spi", "soft_reset", "reset_length",
        "stop_rule", "reset_report"]
PLUSARGS = [f"+test={name}" for name in RUNS]
CASES = sorted(str(path) for path in pathlib.Path("tests/cases").glob("*.hex"))
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
CHIP_MACROS = MACROS + ["hawfinch_decoder"]
SPEC = "doc/specification.rst"
MODEL = "model/hawfinch_model.py"


def chip():
    return {
        "top": "hawfinch_chip",
        "files": DECODER_FILES + TOP_FILES,
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0},
            {"port": "rc_clk", "period_ns": 12.5, "target_ns": 12.5},
            {"port": "host_clk", "period_ns": 10.0, "target_ns": 10.0},
            {"port": "spi_sclk", "period_ns": 50.0, "target_ns": 50.0},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": {
            "top": "hawfinch_tb",
            "files": BENCH_FILES,
            "inc": BENCH_INC,
            "data": CASES,
            "seconds": 40,
            "plusargs": PLUSARGS,
        },
        "spec": SPEC,
        "model": MODEL,
        "macros": CHIP_MACROS,
        "platform": "ihp-sg13g2",
        "flow": {
            "config": "Makefile",
            "sdc": ["constraints/hawfinch_chip.func.sdc", "constraints/hawfinch_chip.shift.sdc"],
        },
        "goal": {"figure": "bench_turnaround_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def decoder():
    return {
        "top": "hawfinch_decoder",
        "files": DECODER_FILES,
        "inc": [],
        "clocks": [{"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": {
            "top": "hawfinch_tb",
            "files": TOP_FILES + BENCH_FILES,
            "inc": BENCH_INC,
            "data": CASES,
            "seconds": 40,
            "plusargs": PLUSARGS,
            "instance": "dut.u_core.u_decoder",
        },
        "spec": SPEC,
        "model": MODEL,
        "macros": [],
        "platform": "ihp-sg13g2",
        "flow": {
            "config": "Makefile",
            "sdc": ["constraints/hawfinch_decoder.func.sdc", "constraints/hawfinch_decoder.shift.sdc"],
        },
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


# Write the descriptions
for name, content in (("hawfinch_chip", chip()), ("hawfinch_decoder", decoder())):
    path = pathlib.Path("designs") / f"{name}.json"
    path.write_text(json.dumps(content, indent=2) + "\n")
    print(f"wrote {path}")
