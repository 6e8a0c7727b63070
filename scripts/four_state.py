#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Icarus four-state reset simulation of hyx_top
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SIMULATION_SECONDS = 300


def fail(message):
    print(f"four-state: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/hyx_top.json")
    parser.add_argument("--bench", default="tests/four_state_tb.sv")
    parser.add_argument("--build", default="build/checks/four_state")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Sources
    design = json.loads(Path(args.design).read_text())
    sources = list(design["files"]) + sorted(str(path) for path in Path("rtl/models").glob("*.v"))
    sources.append(args.bench)
    for source in sources:
        if not Path(source).is_file():
            fail(f"missing source {source}")

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    image = build / "four_state.vvp"
    compile_log = build / "compile.log"
    simulation_log = build / "simulation.log"
    image.unlink(missing_ok=True)

    # Compile
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        print(result.stderr[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")

    # Icarus accepts these constructs but widens the sensitivity of the
    # process, which changes no result. They are listed so that a new kind
    # of message is seen.
    approximations = {}
    for line in (result.stdout + result.stderr).splitlines():
        match = re.match(r"(\S+?):(\d+): sorry: (.*)", line)
        if match:
            kind = match.group(3).split(" (")[0]
            approximations.setdefault(kind, set()).add(match.group(1))
        elif re.search(r"\berror\b", line, re.IGNORECASE) and "System task ($error)" not in line:
            fail(f"compiler error: {line}")
    for kind, files in approximations.items():
        print(f"four-state: note: Icarus '{kind}' in {', '.join(sorted(files))}")

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    simulation_log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("FOUR-STATE ERROR") or line.startswith("four-state:"):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {simulation_log}")
    if any(line.startswith("FOUR-STATE FAIL") or "ERROR" in line for line in lines):
        fail(f"unknown control output after reset, see {simulation_log}")
    if "FOUR-STATE PASS" not in lines:
        fail(f"no verdict from the testbench, see {simulation_log}")

    print("four-state: PASS")


if __name__ == "__main__":
    main()
