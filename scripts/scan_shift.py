#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every stitched chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_models  # noqa: E402

NETLIST_SECONDS = 300
COMPILE_SECONDS = 600
SIMULATION_SECONDS = 900

PORT_COUNTS = {"hyx_lane": 16, "hyx_top": 78}

# Own chains of each level and their clocks, from the interface reference.
# Top ports 0 to 63 carry the lanes' chains through the lane instances.
OWN_CHAINS = {
    "hyx_lane": {index: "clk" for index in range(16)},
    "hyx_top": {**{index: "clk" for index in range(64, 76)}, 76: "hclk", 77: "hclk"},
}
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first} to {last}" for first, last in spans)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, directions):
    text = path.read_text()
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    top = body.group(1)
    cells = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    aliases = {}

    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unparsed netlist statement: {statement[:120]}")
        master, name, connections = instance.group(1), plain(instance.group(2)), instance.group(3)
        cells[name] = master
        pins = master_pins(master, directions)
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^(){}\s]+|\{[^}]*\})?\s*\)", connections):
            if not net or net.startswith("{"):
                continue
            if pins is None:
                continue
            if pin not in pins:
                fail(f"{master} has no pin {pin} in the cell models")
            if pins[pin] == "output":
                drivers[plain(net)].append((name, pin))
            else:
                loads[plain(net)].append((name, pin))

    # An assigned port takes the loads of the net behind it
    for port, net in aliases.items():
        loads[net].append((None, port))
    return top, cells, loads, drivers


def master_pins(master, directions):
    if master in directions:
        return directions[master]
    if master.startswith("fake") or master == "hyx_lane":
        return None
    fail(f"no model for cell {master}")


# Follows scan_in[index] through buffers, inverters and scan flops to a
# scan_out port. Functional loads of each flop output are passed over.
def trace_chain(index, cells, loads, outputs):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    while True:
        frontier = [(net, 0)]
        seen = {net}
        endpoints = []
        while frontier:
            current, parity = frontier.pop()
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                endpoints.append(("port", int(port.group(1)), parity))
                continue
            for inst, pin in loads.get(current, []):
                if inst is None:
                    frontier.append((pin, parity))
                    continue
                master = cells[inst]
                if master.startswith("SDF") and pin == "SI":
                    endpoints.append(("flop", inst, parity))
                elif master.startswith(PASS_THROUGH):
                    following = outputs.get(inst)
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity ^ master.startswith(INVERTING)))
        if len(endpoints) != 1:
            described = ", ".join(str(endpoint[1]) for endpoint in endpoints) or "nothing"
            fail(f"chain {index}: net {net} after {len(flops)} flops reaches {described}")
        kind, target, parity = endpoints[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, target
        flops.append(target)
        inversions += 1
        net = outputs.get(target)
        if net is None:
            fail(f"chain {index}: {target} has no QN net")
        if len(flops) > 100000:
            fail(f"chain {index}: loop through {target}")


# ----------------------------------------------------------------------------
# Lane black box for the top
# ----------------------------------------------------------------------------

def lane_stub(lef_path, stub_path):
    if not lef_path.is_file():
        fail(f"missing lane abstract {lef_path}")
    ports = {}
    for name, direction in re.findall(r"PIN\s+(\S+)\s+.*?DIRECTION\s+(\w+)", lef_path.read_text(), re.S):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        entry = ports.setdefault(base, {"dir": direction.lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [
        "// " + "=" * 76,
        f"// {stub_path.name}",
        "// Port-only model of hyx_lane, generated from its LEF",
        "// " + "=" * 76,
        "",
        f"module hyx_lane ({', '.join(sorted(ports))});",
    ]
    for name in sorted(ports):
        entry = ports[name]
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        lines.append(f"  {entry['dir']} {width}{name};")
    lines.append("endmodule")
    stub_path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PORT_COUNTS))
    parser.add_argument("--db", help="placed database (default build/LEVEL/3_place.odb)")
    parser.add_argument("--chains", help="chain report (default build/LEVEL/reports/scan_chains.txt)")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--build", help="work folder (default build/checks/scan_LEVEL)")
    args = parser.parse_args()

    level = args.level
    build = Path(args.build or f"build/checks/scan_{level}")
    build.mkdir(parents=True, exist_ok=True)
    chain_report = Path(args.chains or f"build/{level}/reports/scan_chains.txt")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not chain_report.is_file():
        fail(f"missing chain report {chain_report}")

    # Netlist from the database
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        database = Path(args.db or f"build/{level}/3_place.odb")
        if not database.is_file():
            fail(f"missing database {database}")
        netlist = build / f"{level}_scan.v"
        netlist.unlink(missing_ok=True)
        environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", "scripts/scan_netlist.tcl"],
                                    env=environment, capture_output=True, text=True, timeout=NETLIST_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"write_verilog ran past {NETLIST_SECONDS} s")
        (build / "netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"openroad exited with {result.returncode}, see {build / 'netlist.log'}")
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")

    # Cell pin directions from the wrapped kit models
    directions = {}
    for path in scan_models.kit_model_files():
        for name, cell in scan_models.read_cells(path).items():
            for flavour in ("R",) + scan_models.FLAVOURS:
                directions[f"{name}_ASAP7_75t_{flavour}"] = cell["dir"]
    top, cells, loads, drivers = read_netlist(netlist, directions)
    if top != level:
        fail(f"netlist holds {top}, not {level}")
    width = re.search(r"\binput\s+\[(\d+):0\]\s+scan_in;", netlist.read_text())
    if not width:
        fail(f"no scan_in bus in {netlist}")
    ports = int(width.group(1)) + 1
    outputs = {}
    for net, sources in drivers.items():
        for inst, pin in sources:
            if inst in cells and cells[inst].startswith(PASS_THROUGH + ("SDF",)):
                outputs[inst] = net

    # Chains as stitched, against the report
    reported = {}
    for number, line in enumerate(chain_report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = re.match(r"(\d+)\s+(\w+)\s+(\d+)\s+(.*)$", line)
        if not fields:
            fail(f"{chain_report}:{number}: unparsed line")
        names = [plain(braced or bare) for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", fields.group(4))]
        if len(names) != int(fields.group(3)):
            fail(f"{chain_report}:{number}: {len(names)} flops listed against a count of {fields.group(3)}")
        reported[int(fields.group(1))] = (fields.group(2), names)
    if not reported:
        fail(f"no chain in {chain_report}")
    extra = sorted(set(reported) - set(range(ports)))
    if extra:
        fail(f"report lists chains {ranges(extra)} beyond the {ports} scan ports")

    table = []
    for index in range(ports):
        if index not in reported:
            table.append(0)
            continue
        clock, names = reported[index]
        flops, inversions, port = trace_chain(index, cells, loads, outputs)
        if port != index:
            fail(f"chain {index} ends at scan_out[{port}]")
        if flops != names:
            first = next((i for i, (a, b) in enumerate(zip(flops, names)) if a != b), min(len(flops), len(names)))
            fail(f"chain {index}: netlist order differs from the report at flop {first} "
                 f"({len(flops)} traced, {len(names)} reported)")
        table.append((1 << 31) | ((inversions & 1) << 30) | len(flops))
        print(f"scan-shift: chain {index:2d} {clock:4s} {len(flops):4d} flops, {inversions:4d} inversions")
    if level == "hyx_top":
        print(f"scan-shift: note: ports {ranges(set(range(64)))} pass the lanes' chains through "
              "black-box lane instances and are not checked here")

    # Differences from the interface reference fail once the shift has run
    problems = []
    if ports != PORT_COUNTS[level]:
        problems.append(f"the netlist has {ports} scan ports, the interface reference {PORT_COUNTS[level]}")
    own = OWN_CHAINS[level]
    missing = sorted(set(own) - set(reported))
    if missing:
        problems.append(f"scan ports {ranges(missing)} carry no chain")
    stray = sorted(set(reported) - set(own))
    if stray:
        problems.append(f"chains on ports {ranges(stray)}, which are not {level}'s own")
    wrong_clock = sorted(index for index in reported if index in own and reported[index][0] != own[index])
    if wrong_clock:
        problems.append(f"chains {ranges(wrong_clock)} are on the wrong clock")

    table_path = build / "chains.hex"
    table_path.write_text("".join(f"{word:08x}\n" for word in table))

    # Compile
    kit_files = [str(path) for path in scan_models.kit_model_files()]
    sources = ["tests/scan_shift_tb.sv", str(netlist)] + sorted(str(path) for path in Path("tests/models").glob("*.v"))
    sources += kit_files + sorted(str(path) for path in Path("rtl/models").glob("fake*.v"))
    defines = [f"-DSCAN_PORTS={ports}"]
    if level == "hyx_top":
        stub = build / "hyx_lane_stub.v"
        lane_stub(Path("build/hyx_lane/hyx_lane.lef"), stub)
        sources.append(str(stub))
        defines.append("-DSCAN_TOP")
    image = build / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", str(image)] + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {COMPILE_SECONDS} s")
    (build / "compile.log").write_text(result.stdout + result.stderr)
    mismatches = [line for line in result.stderr.splitlines() if "warning: Port" in line]
    if mismatches:
        fail(f"port width mismatch: {mismatches[0]}")
    if result.returncode != 0 or not image.is_file():
        print(result.stderr[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {build / 'compile.log'}")

    # Shift
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+chains={table_path}"],
                                capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIMULATION_SECONDS} s")
    (build / "simulation.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("SCAN-SHIFT ERROR", "scan-shift:")):
            print(line)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {build / 'simulation.log'}")
    if any(line.startswith("SCAN-SHIFT FAIL") or "ERROR" in line for line in lines):
        fail(f"a chain did not shift the pattern back, see {build / 'simulation.log'}")
    if "SCAN-SHIFT PASS" not in lines:
        fail(f"no verdict from the testbench, see {build / 'simulation.log'}")
    for problem in problems:
        print(f"scan-shift: {problem}")
    if problems:
        fail(f"{level} shifts as stitched, but its chains differ from the interface reference")
    print(f"scan-shift: {level} PASS")


if __name__ == "__main__":
    main()
