# ------------------------------------------------------------------------------
# simulation_files.py    File lists for the checks' chip simulations
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os

SRAM_MACROS = (
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
)


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    files = [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    files += [os.path.join(srams, f"{macro}.v") for macro in SRAM_MACROS]
    return files


def design_files(netlist=None):
    # The RTL as the Makefile lists it, or one netlist in its place
    if netlist:
        return [netlist]
    files = os.environ.get("RTL_FILES", "").split()
    return files or sorted(glob.glob("rtl/*.sv"))


def bench_files(design="design.json"):
    with open(design) as handle:
        return list(json.load(handle)["bench"]["files"])


def write_file_list(path, files, defines=("FUNCTIONAL",)):
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError(missing[0])
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        for name in files:
            handle.write(os.path.abspath(name) + "\n")


def run_steps(check, prepare, evaluate, prepare_options):
    """A check's two steps: prepare writes the simulation's inputs, evaluate
    reads its log and exit status. A missing input fails prepare."""
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--out", required=True)
    prepare_options(step)
    step = steps.add_parser("evaluate")
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        try:
            return prepare(arguments)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {check}: cannot prepare the simulation ({error})")
            return 2
    return evaluate(arguments)
