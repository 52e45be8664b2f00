"""Sources and runs of the simulator for the project's own checks."""

import os
import shlex
import subprocess

from check_floorplan import Unreadable

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_64x32_c2")


def kit_models():
    models = [
        f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
        f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_ideal.v",
    ] + [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    for path in models:
        if not os.path.exists(path):
            raise Unreadable(f"{path}: missing")
    return models


def write_sources(folder, name, sources):
    """A file list of the design and bench, with the kit's models as libraries."""
    for path in sources:
        if not os.path.exists(path):
            raise Unreadable(f"{path}: missing")
    path = os.path.join(folder, f"{name}.f")
    with open(path, "w") as handle:
        # The SRAM models take their functional form, since no timing is simulated.
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join([os.path.abspath(source) for source in sources] + [f"-v {model}" for model in kit_models()]) + "\n")
    return path


def run(command, sources, folder, name, timeout):
    """Lines that the simulation printed; a run that fails or does not finish is an error."""
    log = os.path.join(folder, f"{name}.log")
    try:
        result = subprocess.run(shlex.split(command) + ["-f", sources], cwd=folder, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the {name} simulation ran past {timeout} s")
    except OSError as error:
        raise Unreadable(f"the simulator did not start: {error.strerror}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Unreadable(f"the simulator exited with {result.returncode}, see {log}")
    return result.stdout.splitlines()
