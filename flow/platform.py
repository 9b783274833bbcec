#!/usr/bin/env python3
# ------------------------------------------------------------------
# platform.py    Technology set-up for the layout flow
# ------------------------------------------------------------------

import argparse
import json
import os
import shutil
import sys
from pathlib import Path

KIT = "ihp-sg13g2"
CELL_LIBRARY = "sg13g2_stdcell"
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Corner name, standard-cell Liberty suffix, SRAM Liberty suffix
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Routing tracks: pitches on the cells' own grid for Metal1 to Metal5,
# and the technology pitches for the two thick layers
THIN_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
THIN_PITCH = (0.48, 0.42)
THICK_TRACKS = {"TopMetal1": (1.64, 2.28), "TopMetal2": (2.00, 4.00)}

DONT_USE = ["sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_sighold", "sg13g2_dfrbp_2",
            "sg13g2_sdfrbp_2", "sg13g2_ebufn_*", "sg13g2_einvn_*"]
FILL_CELLS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]

# Scan twins of the flops, and the cells that a clock or a chain passes
SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
SCAN_PINS = {"data": "SCD", "enable": "SCE", "output": "Q", "clock": "CLK", "functional": "D"}
BUFFERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]
INVERTERS = ["sg13g2_inv_*"]
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK", "SCE"), "sg13g2_lgcp_1": ("CLK", "GCLK", "")}
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOW = ("sg13g2_tielo", "L_LO")

# The kit's OpenRCX rules are nominal only. Sign-off raises their
# capacitance by 12% at the slow corner and lowers it by 12% at the fast
# one, the spread of the kit's maximum and minimum rule sets, and the
# parasitics of each corner are scaled alike.
RC_SCALE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}


def fail(message):
    print(f"platform: {message}", file=sys.stderr)
    sys.exit(1)


def copy(source, folder):
    if not source.is_file():
        fail(f"missing kit file {source}")
    target = folder / source.name
    shutil.copyfile(source, target)
    return str(target.resolve())


def first_of(*paths):
    for path in paths:
        if path.is_file():
            return path
    fail(f"missing kit file {paths[-1]}")


# Cut resistances of the technology LEF, in ohms
def cut_resistances(tech_lef):
    cuts = {}
    layer = None
    kind = None
    for line in Path(tech_lef).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer, kind = fields[1], None
        elif len(fields) >= 2 and fields[0] == "TYPE":
            kind = fields[1]
        elif len(fields) >= 2 and fields[0] == "RESISTANCE" and kind == "CUT":
            cuts[layer] = float(fields[1])
    if not cuts:
        fail(f"no cut resistance in {tech_lef}")
    return cuts


# The open flow's wire values set every via to a tenth of the cut
# resistance in the technology LEF, which the sign-off extraction uses,
# so long nets read half their resistance in the flow. The vias take the
# LEF's values here instead (kilohms, as the timer's units).
def write_wire_values(source, tech_lef, folder):
    if not source.is_file():
        fail(f"missing kit file {source}")
    cuts = cut_resistances(tech_lef)
    lines = [line for line in source.read_text().splitlines() if "-via" not in line]
    lines.append("")
    lines.append("# Cut resistances of the technology LEF")
    for cut, ohms in cuts.items():
        if cut != "Cont":
            lines.append(f"set_layer_rc -via {cut:<8} -resistance {ohms / 1000.0:.4E}")
    target = folder / source.name
    target.write_text("\n".join(lines) + "\n")
    return str(target.resolve())


def tcl_list(items):
    return "[list " + " ".join(items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    kit = pdk_root / KIT
    cells = kit / "libs.ref" / CELL_LIBRARY
    srams = kit / "libs.ref" / "sg13g2_sram"
    rcx = kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"

    # The open flow's platform for the kit gives the wire values it
    # correlated, and the LEF views that sign-off reads. Its technology
    # LEF names other via rules than the kit's, so a layout made with
    # the kit's own would not read back there.
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform_lef = flow_home / "platforms" / KIT / "lef"
    wire_values = flow_home / "platforms" / KIT / "setRC.tcl"

    folder = args.folder
    (folder / "lef").mkdir(parents=True, exist_ok=True)
    (folder / "lib").mkdir(parents=True, exist_ok=True)

    # Run-time copies of the kit views
    tech_lef = copy(first_of(platform_lef / "sg13g2_tech.lef", cells / "lef" / "sg13g2_tech.lef"),
                    folder / "lef")
    cell_lef = copy(first_of(platform_lef / f"{CELL_LIBRARY}.lef", cells / "lef" / f"{CELL_LIBRARY}.lef"),
                    folder / "lef")
    sram_lefs = [copy(first_of(platform_lef / f"{name}.lef", srams / "lef" / f"{name}.lef"), folder / "lef")
                 for name in SRAMS]
    libs = {}
    for corner, (cell_suffix, sram_suffix) in CORNERS.items():
        libs[corner] = [copy(cells / "lib" / f"{CELL_LIBRARY}_{cell_suffix}.lib", folder / "lib")]
        libs[corner] += [copy(srams / "lib" / f"{name}_{sram_suffix}.lib", folder / "lib")
                         for name in SRAMS]
    rcx_rules = copy(rcx, folder)
    wire_rc = write_wire_values(wire_values, tech_lef, folder)

    # Layouts for the GDS merge, and the map from DEF layers to GDS ones
    (folder / "gds").mkdir(parents=True, exist_ok=True)
    gds_map = copy(flow_home / "platforms" / KIT / "sg13g2.map", folder)
    cell_gds = copy(cells / "gds" / f"{CELL_LIBRARY}.gds", folder / "gds")
    sram_gds = [copy(srams / "gds" / f"{name}.gds", folder / "gds") for name in SRAMS]

    # Tracks
    lines = []
    for layer in THIN_LAYERS:
        lines.append(f"make_tracks {layer:<9} -x_offset 0.00 -x_pitch {THIN_PITCH[0]:.2f}"
                     f" -y_offset 0.00 -y_pitch {THIN_PITCH[1]:.2f}")
    for layer, (offset, pitch) in THICK_TRACKS.items():
        lines.append(f"make_tracks {layer:<9} -x_offset {offset:.2f} -x_pitch {pitch:.2f}"
                     f" -y_offset {offset:.2f} -y_pitch {pitch:.2f}")
    (folder / "tracks.tcl").write_text("\n".join(lines) + "\n")

    # Variables for the flow's scripts
    lines = [
        "# Generated by flow/platform.py from the installed kit; do not edit.",
        f"set platform(kit)        {KIT}",
        f"set platform(tech_lef)   {tech_lef}",
        f"set platform(cell_lef)   {cell_lef}",
        f"set platform(sram_lefs)  {tcl_list(sram_lefs)}",
        "set platform(site)       CoreSite",
        f"set platform(tracks)     {(folder / 'tracks.tcl').resolve()}",
        f"set platform(wire_rc)    {wire_rc}",
        f"set platform(rcx_rules)  {rcx_rules}",
        f"set platform(cut_ohms)   {tcl_list(f'{cut} {ohms}' for cut, ohms in cut_resistances(tech_lef).items())}",
        f"set platform(rc_scale)   {tcl_list(f'{corner} {scale:.2f}' for corner, scale in RC_SCALE.items())}",
        f"set platform(dont_use)   {tcl_list(DONT_USE)}",
        f"set platform(fill_cells) {tcl_list(FILL_CELLS)}",
        f"set platform(tie_high)   {{{' '.join(TIE_HIGH)}}}",
        f"set platform(tie_low)    {{{' '.join(TIE_LOW)}}}",
        f"set platform(buffers)    {tcl_list(BUFFERS)}",
        "set platform(buffer_cell) sg13g2_buf_2",
        f"set platform(inverters)  {tcl_list(INVERTERS)}",
        f"set platform(scan_twins) {tcl_list(f'{a} {b}' for a, b in SCAN_TWINS.items())}",
        f"set platform(scan_pins)  {tcl_list(f'{k} {v}' for k, v in SCAN_PINS.items())}",
        f"set platform(clock_gates) "
        f"{tcl_list(f'{name} {{{inp} {out} {test}}}' for name, (inp, out, test) in CLOCK_GATES.items())}",
    ]
    for corner, files in libs.items():
        key = f"lib,{corner})"
        lines.append(f"set platform({key:<10} {tcl_list(files)}")
    (folder / "platform.tcl").write_text("\n".join(lines) + "\n")

    # The same for the floorplan check
    description = {"kit": KIT, "tech_lef": tech_lef, "cell_lef": cell_lef,
                   "sram_lefs": sram_lefs, "libs": libs, "fill_cells": FILL_CELLS,
                   "gds_map": gds_map, "cell_gds": cell_gds, "sram_gds": sram_gds,
                   "scan_twins": SCAN_TWINS, "tie_high": list(TIE_HIGH), "tie_low": list(TIE_LOW),
                   "scan_pins": SCAN_PINS, "buffers": BUFFERS, "inverters": INVERTERS,
                   "clock_gates": {name: list(pins) for name, pins in CLOCK_GATES.items()}}
    (folder / "platform.json").write_text(json.dumps(description, indent=2) + "\n")


if __name__ == "__main__":
    main()
