#!/usr/bin/env python3
# ============================================================================
# gds.py  Final DEF merged with the cells' layouts into GDS
# ============================================================================

import os
import subprocess
import sys


def settings(names):
    script = "source flow/settings.tcl\n"
    script += "".join(f"puts ${name}\n" for name in names)
    script += "foreach macro $macro_masters { puts [macro_lef $macro] }\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py FINAL.def OUT.gds")
    def_file, gds_file = sys.argv[1:]
    if not os.path.isfile(def_file):
        sys.exit(f"gds: no DEF at {def_file}")

    flow_home = os.environ["FLOW_HOME"]
    kit_root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    tech_lef, cell_lef, platform_dir, *macro_lefs = settings(["tech_lef", "cell_lef", "platform_dir"])

    # The technology file names its LEFs relative to the DEF's folder, or the
    # merged layout loses its vias with only a warning
    def_folder = os.path.dirname(os.path.abspath(def_file))
    tech_file = os.path.join(def_folder, "taimen_hdc.lyt")
    subprocess.run(
        [sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
         "--template", os.path.join(platform_dir, "sg13g2.lyt"),
         "--output", tech_file,
         "--reference-dir", def_folder,
         "--lef-files", tech_lef, cell_lef, *macro_lefs,
         "--map-files", os.path.join(platform_dir, "sg13g2.map")],
        check=True)

    cell_layouts = [os.path.join(kit_root, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for lef in macro_lefs:
        name = os.path.splitext(os.path.basename(lef))[0]
        layout = os.path.join(kit_root, "sg13g2_sram", "gds", name + ".gds")
        if not os.path.isfile(layout):
            sys.exit(f"gds: no layout for {name}")
        cell_layouts.append(layout)

    command = [
        "klayout", "-zz",
        "-rd", "design_name=taimen_hdc",
        "-rd", f"in_def={os.path.abspath(def_file)}",
        "-rd", f"in_files={' '.join(cell_layouts)}",
        "-rd", f"tech_file={tech_file}",
        "-rd", "layer_map=",
        "-rd", "seal_file=",
        "-rd", f"out_file={os.path.abspath(gds_file)}",
        "-r", os.path.join(flow_home, "util", "def2stream.py"),
    ]
    # The kit's SRAM layouts hold these bit-kit cells empty on purpose
    environment = dict(os.environ)
    environment["GDS_ALLOW_EMPTY"] = (
        r"RM_IHPSG13_\dP_BITKIT_16x2_"
        r"(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
    print(" ".join(command), flush=True)
    result = subprocess.run(command, env=environment)
    if result.returncode != 0 or not os.path.isfile(gds_file):
        sys.exit(f"gds: merge failed with exit {result.returncode}")


if __name__ == "__main__":
    main()
