#!/usr/bin/env python3
"""Scan shift simulation of the placed netlists."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ["sca_hash_lane", "sca_stats", "inhassoro_sca"]
PARTITIONS = {"sca_hash_lane": [0, 1, 2, 3], "sca_stats": [4]}
CLOCKS = ["core_clk", "enc_clk"]
SCAN_PORTS = ["scan_en", "scan_in", "scan_out"]
# The top's reset pins stay released (1) through shift, as the shift-mode
# constraints hold them; every other functional input is tied low.
RELEASED_RESETS = ["core_rst_n", "enc_rst_n"]


class ScanError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def write_netlist(level, build, out, stage):
    database = build.parent / level / f"{stage}.odb"
    if not database.exists():
        raise ScanError(f"{level}: no database {database}")
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {out / 'netlist.v'}\n")
    code = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], out / "write_netlist.log", 600)
    if code != 0 or not (out / "netlist.v").exists():
        raise ScanError(f"{level}: write_verilog failed, see {out / 'write_netlist.log'}")
    return out / "netlist.v"


def read_chains(level, build):
    # Each line is: scan input port, scan output port, clock, flop count
    path = build.parent / level / "scan_chains.txt"
    if not path.exists():
        raise ScanError(f"{level}: no chain list {path}")
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[2] not in CLOCKS or not fields[3].isdigit():
            raise ScanError(f"{level}: cannot read chain line '{line}' in {path}")
        index = re.fullmatch(r"scan_in(?:\[(\d+)\])?", fields[0])
        if not index:
            raise ScanError(f"{level}: unknown scan input '{fields[0]}' in {path}")
        chains.append({"index": int(index.group(1) or 0), "clock": fields[2], "length": int(fields[3])})
    if not chains:
        raise ScanError(f"{level}: {path} lists no chain")
    return chains


def module_ports(text, name):
    # Port directions of one module in a netlist written by OpenROAD
    match = re.search(r"^module " + re.escape(name) + r"\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise ScanError(f"no module {name} in the netlist")
    ports = {}
    for direction, width, port in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);", match.group(0), re.M):
        ports[port] = (direction, width)
    return ports


def kit_cells(kit):
    # Port directions of the kit's RVT cell models
    cells = {}
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    for path in files:
        text = path.read_text()
        for name, body in re.findall(r"^module (\w+_ASAP7_75t_R)\b(.*?)^endmodule", text, re.S | re.M):
            ports = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                ports += [(direction, port.strip()) for port in names.split(",")]
            cells[name] = ports
    return cells, files


def write_vt_cells(netlists, kit, out):
    # Model every LVT and SLVT cell by its RVT twin
    # The kit ships Verilog for RVT only, and the three flavours have the same function.
    cells, files = kit_cells(kit)
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", netlist.read_text(), re.M))
    lines = ["// LVT and SLVT cells as their RVT twins", ""]
    for name in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", name)
        if twin not in cells:
            raise ScanError(f"the kit has no model of {twin} for {name}")
        ports = [port for direction, port in cells[twin]]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"module {name} ({', '.join(ports)});")
        for direction, port in cells[twin]:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    path = out / "vt_cells.v"
    path.write_text("\n".join(lines))
    return path, files


def write_stub(level, netlist, out):
    # Ports of a partition without its cells
    # The top's own chains do not pass through the partitions, whose chains
    # are checked on their own netlists, so the top runs six times faster.
    ports = module_ports(netlist.read_text(), level)
    lines = [f"module {level} ({', '.join(sorted(ports))});"]
    for port, (direction, bus) in sorted(ports.items()):
        lines.append(f"  {direction} {bus + ' ' if bus else ''}{port};")
    lines.append("endmodule")
    path = out / "stub.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_wrapper(level, netlist, chains, out):
    # Tie the functional inputs, hold the resets released, bring out the scan ports
    ports = module_ports(netlist.read_text(), level)
    width = max(chain["index"] for chain in chains) + 1
    lines = [
        "module scan_shift_dut (",
        "  input  core_clk,",
        "  input  enc_clk,",
        "  input  scan_en,",
        f"  input  [{width - 1}:0] scan_in,",
        f"  output [{width - 1}:0] scan_out",
        ");",
        f"  {level} shifted (",
    ]
    connections = []
    for port, (direction, bus) in sorted(ports.items()):
        if port in CLOCKS or port in SCAN_PORTS:
            if port == "scan_in" or port == "scan_out":
                connections.append(f"    .{port}({port}{'' if bus else '[0]'})")
            else:
                connections.append(f"    .{port}({port})")
        elif direction == "input" and port in RELEASED_RESETS:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    for port in ["core_clk", "scan_en", "scan_in", "scan_out"]:
        if port not in ports:
            raise ScanError(f"{level}: the netlist has no port {port}")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    path = out / "wrapper.v"
    path.write_text("\n".join(lines) + "\n")
    return path, width


def simulate(level, args, build):
    out = build / level
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    start = time.time()

    # Netlists of the level and, at the top, of its partitions
    if level in args.netlist:
        print(f"scan-shift: {level}: using {args.netlist[level]}", flush=True)
        netlists = [Path(args.netlist[level]).resolve()]
    else:
        print(f"scan-shift: {level}: writing the netlist of {args.stage}.odb", flush=True)
        netlists = [write_netlist(level, build, out, args.stage)]
    chains = read_chains(level, build)
    if level == "inhassoro_sca":
        for partition, indices in PARTITIONS.items():
            partition_out = out / partition
            partition_out.mkdir()
            if partition in args.netlist:
                netlist = Path(args.netlist[partition]).resolve()
            else:
                netlist = write_netlist(partition, build, partition_out, args.stage)
            if args.with_partitions:
                netlists.append(netlist)
                length = read_chains(partition, build)[0]["length"]
                chains += [{"index": index, "clock": "core_clk", "length": length} for index in indices]
            else:
                netlists.append(write_stub(partition, netlist, partition_out))
    chains.sort(key=lambda chain: chain["index"])

    # Build the simulation
    vt_cells, kit_files = write_vt_cells(netlists, args.kit, out)
    wrapper, width = write_wrapper(level, netlists[0], chains, out)
    if len({chain["index"] for chain in chains}) != len(chains):
        raise ScanError(f"{level}: a chain is listed twice")
    command = ["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={width}", str(PROJECT / "tests/scan_shift/scan_shift_tb.sv"),
               str(wrapper), *map(str, netlists), str(vt_cells), *map(str, kit_files),
               *map(str, sorted((PROJECT / "models").glob("*.sv")))]
    print(f"scan-shift: {level}: compiling {len(netlists)} netlists", flush=True)
    if run(command, out / "compile.log", 1800) != 0:
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "sorry" not in line]
        print("\n".join(errors[:20]))
        raise ScanError(f"{level}: Icarus cannot compile the netlist, see {out / 'compile.log'}")

    # Shift every chain at once
    plusargs = []
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={chain['length']}")
        if chain["clock"] == "enc_clk":
            plusargs.append(f"+enc{chain['index']}")
    print(f"scan-shift: {level}: shifting " + ", ".join(
        f"chain {chain['index']} ({chain['length']} flops, {chain['clock']})" for chain in chains), flush=True)
    log = out / "sim.log"
    with open(log, "w") as handle:
        # Line-buffer vvp so that its progress shows while it runs
        unbuffer = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
        process = subprocess.Popen([*unbuffer, "vvp", "-n", str(out / "sim.vvp"), *plusargs],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift_tb:"):
                print(f"scan-shift: {level}: {line[15:].rstrip()}", flush=True)
        process.wait()
        watchdog.cancel()
    if process.returncode != 0:
        raise ScanError(f"{level}: vvp ended with status {process.returncode} (killed after {args.timeout} s?)")
    text = log.read_text()
    seconds = time.time() - start
    passed = {int(index) for index in re.findall(r"^scan_shift_tb: chain (\d+) PASS", text, re.M)}
    results = [(level, chain["index"], chain["length"], chain["clock"], chain["index"] in passed) for chain in chains]
    if "scan_shift_tb: PASS" not in text or process.returncode != 0:
        passed_all = False
    else:
        passed_all = len(passed) == len(chains)
    return level, passed_all, results, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to check, every level if none")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="simulate FILE instead of the netlist of LEVEL's placed database")
    parser.add_argument("--with-partitions", action="store_true",
                        help="simulate the top with the partition netlists and check chains 0 to 4 there too")
    parser.add_argument("--stage", default="11_place",
                        help="database to simulate: 11_place (placed) or final (routed and filled)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.netlist = dict(item.split("=", 1) for item in args.netlist)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args.kit = flow_home / "platforms/asap7/verilog/stdcell"
    build = Path(os.environ.get("BUILD_DIR", PROJECT / "build")) / "scanshift"
    levels = args.level or LEVELS

    # Fail at once on a missing tool or kit
    for tool in ["openroad", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            print(f"scan-shift: {tool} is not installed\nSCAN-SHIFT FAIL")
            return 1
    if not args.kit.is_dir():
        print(f"scan-shift: no cell models in {args.kit}\nSCAN-SHIFT FAIL")
        return 1

    failures = []
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 3)) as pool:
        jobs = {pool.submit(simulate, level, args, build): level for level in levels}
        for job in concurrent.futures.as_completed(jobs):
            level = jobs[job]
            try:
                level, passed, chains, seconds = job.result()
            except (ScanError, subprocess.TimeoutExpired, OSError) as error:
                print(f"scan-shift: {level}: {error}")
                failures.append(level)
                continue
            results += [(*chain, seconds) for chain in chains]
            print(f"scan-shift: {level}: {'pass' if passed else 'FAIL'} in {seconds:.0f} s", flush=True)
            if not passed:
                failures.append(level)

    # Summarize by chain
    print("scan-shift: level          chain  flops  clock     result  run time")
    for level, index, length, clock, passed, seconds in sorted(results):
        print(f"scan-shift: {level:14} {index:5} {length:6}  {clock:8}  {'pass' if passed else 'FAIL':6}  {seconds:.0f} s")
    if failures:
        print(f"SCAN-SHIFT FAIL ({', '.join(sorted(failures))})")
        return 1
    print("SCAN-SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
