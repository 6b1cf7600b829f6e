# ASAP7 kit files

import glob
import os

import netlist as nl

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
VTS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
# the Liberty releases that the platform's flow reads
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
SRAMS = ("fakeram_256x128", "fakeram_256x64")


def only(pattern):
    found = sorted(glob.glob(os.path.join(PLATFORM, pattern)))
    if len(found) != 1:
        nl.fail(f"expected one kit file for {pattern}, found {len(found)}")
    return found[0]


def liberty(corner):
    """Standard-cell Liberty of every threshold voltage at a corner (TT, SS or FF), then the SRAMs' typical views."""
    files = [only(f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{RELEASES[group]}.lib*")
             for vt in VTS for group in GROUPS]
    return files + [only(f"lib/NLDM/{sram}.lib") for sram in SRAMS]


def lefs():
    cells = [only(f"lef/asap7sc7p5t_28_{tag}_1x_*.lef") for tag in ("L", "R", "SL")]
    return [only("lef/asap7_tech_1x_*.lef")] + cells + [only(f"lef/{sram}.lef") for sram in SRAMS]


def cell_models():
    """Cell models for netlist simulation, RVT only in the kit, and the empty physical cells."""
    models = [only(f"verilog/stdcell/asap7sc7p5t_{group}_RVT_TT_*.v") for group in GROUPS]
    return models + [only("verilog/stdcell/empty.v")]


def sram_models():
    return [only(f"verilog/{sram}.v") for sram in SRAMS]
