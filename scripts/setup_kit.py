#!/usr/bin/env python3

import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SHAPE = re.compile(r"^RM_IHPSG13_[12]P_\d+x\d+_c\d(_bm_bist)?$")

# the SRAM release has no -40 C view; its -55 C view stands in under the cells' corner name
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}

pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
sram = pdk / "libs.ref" / "sg13g2_sram"
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
kit = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit")

if kit.exists():
    shutil.rmtree(kit)
copied = []


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    copied.append((target, source))


# memories
shapes = sorted(p.stem for p in (sram / "lef").glob("*.lef") if SHAPE.match(p.stem) and p.stem != WITHDRAWN)
for shape in shapes:
    copy(sram / "lef" / f"{shape}.lef", kit / "sram" / "lef" / f"{shape}.lef")
    copy(sram / "gds" / f"{shape}.gds", kit / "sram" / "gds" / f"{shape}.gds")
    copy(sram / "verilog" / f"{shape}.v", kit / "sram" / "verilog" / f"{shape}.v")
    if (sram / "cdl" / f"{shape}.cdl").exists():
        copy(sram / "cdl" / f"{shape}.cdl", kit / "sram" / "cdl" / f"{shape}.cdl")
    for corner, source_corner in CORNERS.items():
        copy(sram / "lib" / f"{shape}_{source_corner}.lib", kit / "sram" / "lib" / f"{shape}_{corner}.lib")

for model in sorted((sram / "verilog").glob("RM_IHPSG13_*_core_behavioral*.v")):
    copy(model, kit / "sram" / "verilog" / model.name)

# standard cells and technology, as sign-off reads them
for name in ["lef/sg13g2_tech.lef", "lef/sg13g2_stdcell.lef", "gds/sg13g2_stdcell.gds", "cdl/sg13g2_stdcell.cdl"]:
    copy(platform / name, kit / "platform" / Path(name).name)
for corner in CORNERS:
    name = f"sg13g2_stdcell_{corner}.lib"
    copy(platform / "lib" / name, kit / "platform" / name)
copy(platform / "setRC.tcl", kit / "platform" / "setRC.tcl")
copy(platform / "sg13g2.lyt", kit / "platform" / "sg13g2.lyt")
copy(platform / "sg13g2.map", kit / "platform" / "sg13g2.map")

# the withdrawn shape must not reach the flow by any view
leaks = [str(target) for target, _ in copied if WITHDRAWN in target.name]
leaks += [str(target) for target, _ in copied
          if target.suffix in (".lef", ".lib", ".v", ".cdl") and WITHDRAWN in target.read_text(errors="replace")]
if leaks:
    sys.exit(f"setup_kit: withdrawn {WITHDRAWN} found in {leaks}")

with open(kit / "manifest.txt", "w") as manifest:
    manifest.write(f"withdrawn, not copied: {WITHDRAWN}\n")
    manifest.write("SRAM fast corner: fast_1p32V_m55C copied as fast_1p32V_m40C (characterized 15 C colder than the cells)\n")
    for target, source in copied:
        digest = hashlib.sha256(target.read_bytes()).hexdigest()
        manifest.write(f"{digest}  {target.relative_to(kit)}  {source}\n")

print(f"setup_kit: {len(shapes)} memory shapes, {len(copied)} files in {kit}, {WITHDRAWN} left out")
print("setup_kit: SRAM fast Liberty is characterized at -55 C and stands in for the -40 C corner")
