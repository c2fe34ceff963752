#!/usr/bin/env python3
# Approved ASAP7 cell set

import gzip
import os
import shutil
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
OUT = Path(sys.argv[1] if len(sys.argv) > 1 else "build/tech")

# The SLVT and SRAM flavours are never loaded, so no step can pick them.
FLAVOURS = {"RVT": "R", "LVT": "L"}
PRIMARY = "RVT"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
          ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_128x64"]

DONT_USE = [
    ("*_ASAP7_75t_SL", "SLVT mask dropped"),
    ("*_ASAP7_75t_SRAM", "SRAM flavour, not a logic cell"),
    ("*x1p*_ASAP7*", "kit default, eases congestion"),
    ("*xp*_ASAP7*", "kit default, eases congestion"),
    ("DFFHQx4_ASAP7*", "no scan twin"),
    ("DFFLQx4_ASAP7*", "no scan twin"),
    ("DFFASRHQNx1_ASAP7*", "asynchronous set and reset, no scan twin"),
]


def copy_lib(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as data, open(target, "wb") as out:
        shutil.copyfileobj(data, out)


def tcl_list(paths):
    return "[list \\\n    " + " \\\n    ".join(str(path) for path in paths) + "]"


def main():
    lib_dir = OUT / "lib"
    lef_dir = OUT / "lef"
    lib_dir.mkdir(parents=True, exist_ok=True)
    lef_dir.mkdir(parents=True, exist_ok=True)

    # unzip the cell libraries by corner
    libs = {}
    for role, corner in CORNERS.items():
        libs[role] = []
        for flavour in FLAVOURS:
            for group, tail in GROUPS:
                name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{tail}"
                target = lib_dir / name.removesuffix(".gz")
                copy_lib(KIT / "lib" / "NLDM" / name, target)
                libs[role].append(target)
        print(f"tech: {role} corner, {len(libs[role])} libraries")

    # copy the macro views, which have a typical corner only
    macro_libs = []
    macro_lefs = []
    for macro in MACROS:
        lib = lib_dir / f"{macro}.lib"
        lef = lef_dir / f"{macro}.lef"
        shutil.copyfile(KIT / "lib" / "NLDM" / f"{macro}.lib", lib)
        shutil.copyfile(KIT / "lef" / f"{macro}.lef", lef)
        macro_libs.append(lib)
        macro_lefs.append(lef)
    print(f"tech: {len(MACROS)} macros")

    # copy the technology and cell LEFs
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    shutil.copyfile(KIT / "lef" / tech_lef.name, tech_lef)
    cell_lefs = []
    for flavour, tag in FLAVOURS.items():
        lef = lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        shutil.copyfile(KIT / "lef" / lef.name, lef)
        cell_lefs.append(lef)

    # write the dont-use list
    (OUT / "dont_use.txt").write_text("".join(f"{pattern}\n" for pattern, _ in DONT_USE))

    # write the set for Tcl and make
    tag = FLAVOURS[PRIMARY]
    cell_gds = [KIT / "gds" / f"asap7sc7p5t_28_{FLAVOURS[flavour]}_220121a.gds" for flavour in FLAVOURS]
    lines = [
        f"set tech_lef {tech_lef}",
        f"set cell_lefs {tcl_list(cell_lefs)}",
        f"set macro_lefs {tcl_list(macro_lefs)}",
        f"set macro_libs {tcl_list(macro_libs)}",
    ]
    for role in CORNERS:
        lines.append(f"set libs({role}) {tcl_list(libs[role])}")
    lines += [
        f"set seq_lib {lib_dir}/asap7sc7p5t_SEQ_{PRIMARY}_SS_nldm_220123.lib",
        f"set dont_use {{{' '.join(pattern for pattern, _ in DONT_USE)}}}",
        f"set tie_high TIEHIx1_ASAP7_75t_{tag}",
        f"set tie_low TIELOx1_ASAP7_75t_{tag}",
        f"set tap_cell TAPCELL_ASAP7_75t_{tag}",
        f"set fill_cells {{FILLERxp5_ASAP7_75t_{tag} FILLER_ASAP7_75t_{tag} DECAPx1_ASAP7_75t_{tag} DECAPx2_ASAP7_75t_{tag} "
        f"DECAPx4_ASAP7_75t_{tag} DECAPx6_ASAP7_75t_{tag} DECAPx10_ASAP7_75t_{tag}}}",
        f"set cell_gds {tcl_list(cell_gds)}",
        f"set rc_script {KIT / 'setRC.tcl'}",
        f"set tracks_script {KIT / 'openRoad' / 'make_tracks.tcl'}",
        f"set place_site asap7sc7p5t",
    ]
    (OUT / "tech.tcl").write_text("\n".join(lines) + "\n")
    print(f"tech: wrote {OUT / 'tech.tcl'}")


if __name__ == "__main__":
    main()
