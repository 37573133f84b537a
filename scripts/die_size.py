#!/usr/bin/env python3
"""Die size at 52% core utilization

Reads the standard-cell area of both levels from their layout metrics and the ten SRAM
macros' area from the kit's LEF views, and prints the square core and die that hold them
at the specification's 52% utilization, then the utilization of the chip layout's own core.

    python3 scripts/die_size.py [DECODER_METRICS] [CHIP_METRICS]
"""

import math
import os
import pathlib
import re
import sys

UTILIZATION = 0.52
RING_MARGIN_UM = 350.0
PAD_RING_MIN_DIE_UM = 1960.0 + 2 * 180.0
SITE_WIDTH_UM = 0.48
ROW_HEIGHT_UM = 3.78
MACROS = {"RM_IHPSG13_2P_1024x32_c2_bm_bist": 9, "RM_IHPSG13_2P_256x16_c2_bm_bist": 1}


def fail(message):
    print(f"die size: FAIL {message}")
    sys.exit(1)


def read_metrics(path, keys):
    values = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line in {path}: {line!r}")
        values[fields[0]] = fields[1]
    for key in keys:
        if key not in values:
            fail(f"{path} has no {key}")
        try:
            values[key] = float(values[key])
        except ValueError:
            fail(f"{path}: {key} is {values[key]!r}")
    return values


def macro_area(name):
    lef = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{name}.lef"
    try:
        text = lef.read_text()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        fail(f"no SIZE in {lef}")
    return float(match.group(1)) * float(match.group(2))


# Gather the areas
decoder_metrics = sys.argv[1] if len(sys.argv) > 1 else "build/hawfinch_decoder/placed.metrics"
chip_metrics = sys.argv[2] if len(sys.argv) > 2 else "build/hawfinch_chip/placed.metrics"
decoder_cells = read_metrics(decoder_metrics, ["cell_area_um2"])["cell_area_um2"]
chip = read_metrics(chip_metrics, ["cell_area_um2", "core_area_um2"])
chip_cells = chip["cell_area_um2"]
macros = sum(count * macro_area(name) for name, count in MACROS.items())
total = decoder_cells + chip_cells + macros
print(f"die size: partition cells {decoder_cells:,.0f} um2 ({decoder_metrics})")
print(f"die size: chip-level cells {chip_cells:,.0f} um2 ({chip_metrics})")
print(f"die size: ten SRAM macros {macros:,.0f} um2")

# Size the core and the die
core_side = math.sqrt(total / UTILIZATION)
core_side = math.ceil(core_side / ROW_HEIGHT_UM) * ROW_HEIGHT_UM
die_side = max(core_side + 2 * RING_MARGIN_UM, PAD_RING_MIN_DIE_UM)
die_side = math.ceil(die_side / 10.0) * 10.0
print(f"die size: {total:,.0f} um2 at {UTILIZATION:.0%} needs a core of {core_side:.2f} um square")
print(f"die size: die {die_side:.0f} um square ({RING_MARGIN_UM:.0f} um for seal ring, pads and core ring on each side)")

# Measure the layout's core against the same areas
layout_core = chip["core_area_um2"]
print(f"die size: the layout's core of {layout_core:,.0f} um2 ({math.sqrt(layout_core):.2f} um square) "
      f"is {total / layout_core:.1%} utilized")
