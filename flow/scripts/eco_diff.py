#!/usr/bin/env python3
"""Functional ECO patch."""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A net that is 1 (or 0) on fewer than 1 in 64 random patterns is never
# matched by its signature: such nets (wide compares, counters at a value)
# agree by chance too easily. Their cells are copied instead.
RARE = WIDTH // 64
# Half the patterns are uniform, the rest weighted by bus in segments
UNIFORM = WIDTH // 2
SEGMENT = 64
DENSITIES = ("uniform", "uniform", "sparse", "dense")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SCAN_PORTS = {"scan_in", "scan_out"}


def log(message):
    print(f"eco_diff: {message}", flush=True)


def library_files():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            files += sorted(platform.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
    # The memories of both partitions, so that their pins have directions
    files += sorted(platform.glob("fakeram7_64x28.lib")) + sorted(platform.glob("fakeregfile_64x64.lib"))
    return files


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def cell_functions(files):
    # Output functions of the combinational cells, as Python expressions
    functions = {}
    for path in files:
        for block in re.split(r"\n\s*cell\s*\(", read_text(path))[1:]:
            name = block[:block.index(")")].strip().strip('"')
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", block):
                continue
            outputs = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                match = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if match and re.search(r"direction\s*:\s*output", body):
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin] = compile(text, name, "eval")
            if name.startswith("TIEHI"):
                outputs = {"H": compile("1", name, "eval")}
            elif name.startswith("TIELO"):
                outputs = {"L": compile("0", name, "eval")}
            if outputs:
                functions[name] = outputs
    return functions


def flatten(netlist, top, libraries, work, label):
    # Flatten a netlist with Yosys and read it back as JSON
    json_path = work / f"{label}.json"
    reads = "; ".join(f"read_liberty -lib {path}" for path in libraries)
    script = f"{reads}; read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; write_json {json_path}"
    with open(work / f"{label}.yosys.log", "w") as handle:
        code = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0:
        sys.exit(f"eco_diff: yosys could not read {netlist}, see {work / (label + '.yosys.log')}")
    return json.loads(json_path.read_text())["modules"][top]


def normal(name):
    # One spelling for both netlists: no escapes, dots between levels
    return name.replace("\\", "").replace("/", ".")


def escaped(name):
    # Database spelling of a name from a netlist that OpenROAD wrote
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return REGISTER_SUFFIX.sub("", normal(name))


class Netlist:
    def __init__(self, module, functions, label):
        self.label = label
        self.functions = functions
        # Scope cells of the flattened hierarchy carry no logic
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", self.port_bit(name, index))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.by_key = {}
        for name, cell in self.cells.items():
            self.by_key[register_key(name)] = name
        self.values = {}
        self.densities = {}

    def port_bit(self, name, index):
        return name if len(self.ports[name]["bits"]) == 1 else f"{name}[{index}]"

    def is_combinational(self, name):
        return self.cells[name]["type"] in self.functions

    def leaf(self, key):
        # Uniform patterns first, then segments in which each bus is mostly 0 or mostly 1
        # A changed compare of two buses (a masked equality, say) differs from
        # the old one only where the buses nearly agree, which uniform patterns
        # almost never give. Every bit of one bus shares its density in a
        # segment, so that words of the same bus often meet.
        generator = random.Random(key)
        value = generator.getrandbits(UNIFORM)
        bus = re.sub(r"\[\d+\]", "", key)
        if bus not in self.densities:
            self.densities[bus] = [random.Random(f"{bus}:{segment}").choice(DENSITIES)
                                   for segment in range((WIDTH - UNIFORM) // SEGMENT)]
        for segment, density in enumerate(self.densities[bus]):
            word = generator.getrandbits(SEGMENT)
            for _ in range(4):
                if density == "sparse":
                    word &= generator.getrandbits(SEGMENT)
                elif density == "dense":
                    word |= generator.getrandbits(SEGMENT)
            value |= word << (UNIFORM + segment * SEGMENT)
        return value

    def value(self, bit):
        # Signature of a net over the random patterns, evaluated without recursion
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.values[top] = self.leaf(f"{self.label}:undriven:{top}")
            elif source[0] == "port":
                self.values[top] = self.leaf("port:" + source[1])
            elif not self.is_combinational(source[1]):
                self.values[top] = self.leaf(register_key(source[1]) + "/" + source[2])
            else:
                cell = self.cells[source[1]]
                waiting = [b for pin, bits in cell["connections"].items()
                           if cell["port_directions"][pin] == "input" for b in bits
                           if b not in self.values and b not in ("0", "1", "x", "z")]
                if waiting:
                    stack += waiting
                    continue
                self.values[top] = self.evaluate(cell, source[2])
            stack.pop()
        return self.values[bit]

    def evaluate(self, cell, pin):
        code = self.functions[cell["type"]][pin]
        names = {}
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                names[input_pin] = self.value(bits[0])
        return eval(code, {"__builtins__": {}}, names) & MASK


def is_rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


def read_rectify(paths, top):
    # Masked register outputs of this level: LEVEL REGISTER MASK_REGISTER
    rules = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"eco_diff: {path}:{number}: expected LEVEL REGISTER MASK_REGISTER")
            if fields[0] == top:
                rules.append((fields[1], fields[2]))
    return rules


def scan_only(netlist, bit):
    # True when every path from the net ends at a scan input, through buffers
    for cell_name, pin in netlist.loads[bit]:
        if pin == "SI":
            continue
        cell = netlist.cells[cell_name]
        outputs = [bits[0] for output, bits in cell["connections"].items()
                   if cell["port_directions"].get(output) == "output"]
        if not cell["type"].startswith(("BUF", "HB")) or len(outputs) != 1 or not scan_only(netlist, outputs[0]):
            return False
    return True


def rectify(base, rules, prefix):
    # Clear each listed register's output while its mask register is set
    # The register's QN gets an OR with the mask register's Q, and every
    # functional load moves to the OR; loads that reach only scan inputs keep
    # the register's own output, so that the chain shifts unmasked. Returns
    # the patch cells and the moved loads.
    cells = []
    sinks = []
    masks = {}
    for index, (register, mask) in enumerate(rules):
        base_name = base.by_key.get(register)
        if base_name is None or "QN" not in base.cells[base_name]["connections"]:
            sys.exit(f"eco_diff: {register} is no register with QN in the base")
        if mask not in masks:
            inverter = f"{prefix}_mask_{len(masks)}"
            masks[mask] = (inverter, f"rectify:{mask}")
            cells.append((inverter, "INVx2_ASAP7_75t_R", {"A": ("mask", mask)}))
        inverter, mask_bit = masks[mask]
        output = base.cells[base_name]["connections"]["QN"][0]
        gate = f"{prefix}_rect_{index}"
        gate_bit = f"rectify:{gate}"
        base.cells[gate] = {"type": "OR2x2_ASAP7_75t_R",
                            "connections": {"A": [output], "B": [mask_bit], "Y": [gate_bit]},
                            "port_directions": {"A": "input", "B": "input", "Y": "output"}}
        base.driver[gate_bit] = ("cell", gate, "Y")
        cells.append((gate, "OR2x2_ASAP7_75t_R", {"A": ("base", base_name, "QN"), "B": ("new", inverter, "Y")}))
        kept = []
        for cell_name, pin in base.loads[output]:
            load = base.cells[cell_name]
            if pin == "SI" or (load["type"].startswith(("BUF", "HB")) and scan_only(base, load["connections"]["Y"][0])):
                kept.append((cell_name, pin))
                continue
            bits = base.cells[cell_name]["connections"][pin]
            base.cells[cell_name]["connections"][pin] = [gate_bit if bit == output else bit for bit in bits]
            base.loads[gate_bit].append((cell_name, pin))
            sinks.append((cell_name, pin, gate))
        base.loads[output] = kept + [(gate, "A")]
    return cells, sinks, masks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells")
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rectify", action="append", default=[],
                        help="file of register outputs that a new register masks")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    libraries = library_files()
    functions = cell_functions(libraries)
    log(f"{len(functions)} combinational cells in {len(libraries)} libraries")

    # Read both netlists flat
    base = Netlist(flatten(args.base, args.top, libraries, work, "base"), functions, "base")
    new = Netlist(flatten(args.new, args.top, libraries, work, "new"), functions, "new")
    log(f"base {len(base.cells)} cells, new {len(new.cells)} cells")

    # Mask the listed register outputs of the base, as the patched RTL does
    rules = read_rectify(args.rectify, args.top)
    rectified_cells, rectified_sinks, masks = rectify(base, rules, args.prefix)
    for mask, (inverter, mask_bit) in masks.items():
        mask_name = new.by_key.get(mask)
        if mask_name is None or mask in base.by_key:
            sys.exit(f"eco_diff: mask register {mask} is not a new register")
        mask_pin = "QN" if "QN" in new.cells[mask_name]["connections"] else "Q"
        mask_value = new.value(new.cells[mask_name]["connections"][mask_pin][0])
        base.values[mask_bit] = mask_value if mask_pin == "Q" else ~mask_value & MASK
    virtual = {name for name, _, _ in rectified_cells}
    if rules:
        log(f"{len(rules)} register outputs masked, {len(rectified_sinks)} loads moved to the masks")

    # Sign every net of the base
    by_value = defaultdict(list)
    for bit, source in base.driver.items():
        value = base.value(bit)
        if source[0] == "cell" and source[1] not in virtual and not is_rare(value):
            by_value[value].append(source)
    log(f"{len(by_value)} distinct base signatures")

    # Compare every sink of the new netlist with the base
    changed = []
    new_registers = []
    for name, cell in sorted(new.cells.items()):
        if new.is_combinational(name):
            continue
        base_name = base.by_key.get(register_key(name))
        if base_name is None:
            new_registers.append(name)
            continue
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"].get(pin) == "output" or pin == "CLK":
                continue
            base_bits = base.cells[base_name]["connections"].get(pin)
            if base_bits is None or new.value(bits[0]) != base.value(base_bits[0]):
                changed.append((("cell", escaped(base_name), pin), bits[0]))
    for port, description in sorted(new.ports.items()):
        if description["direction"] != "output" or port in SCAN_PORTS:
            continue
        for index, bit in enumerate(description["bits"]):
            base_bit = base.ports[port]["bits"][index]
            if new.value(bit) != base.value(base_bit):
                changed.append((("port", new.port_bit(port, index)), bit))
    new_keys = {register_key(name) for name in new.cells if not new.is_combinational(name)}
    removed = sorted(name for name in base.cells
                     if not base.is_combinational(name) and register_key(name) not in new_keys
                     and base.cells[name]["type"].startswith(("SDF", "DFF")))
    log(f"{len(changed)} changed sinks, {len(new_registers)} new registers, {len(removed)} registers removed")

    # Name new registers as the database names their module's cells
    prefixes = {}
    for name in base.cells:
        if "/" in name:
            prefix = name.rsplit("/", 1)[0]
            prefixes[normal(prefix) + "."] = escaped(prefix)
    def database_name(name):
        plain = normal(name)
        for key in sorted(prefixes, key=len, reverse=True):
            if plain.startswith(key):
                return prefixes[key] + "/" + escaped(plain[len(key):])
        return escaped(plain)
    register_names = {name: database_name(name) for name in new_registers}

    # Copy each changed cone back to nets that the base already has
    copies = {}
    inverters = {}
    lines = []
    reused = set()
    def source_of(bit):
        if bit in ("0", "1"):
            return ["const", bit]
        if bit in ("x", "z"):
            return ["const", "0"]
        value = new.value(bit)
        driver = new.driver.get(bit)
        if driver is None:
            sys.exit(f"eco_diff: net {bit} of the new netlist has no driver")
        if driver[0] == "port":
            return ["port", driver[1]]
        if value == 0:
            return ["const", "0"]
        if value == MASK:
            return ["const", "1"]
        if driver[1] in register_names:
            return ["new", register_names[driver[1]], driver[2]]
        if not is_rare(value) and value in by_value:
            reused.add(value)
            found = ["base"]
            for _, cell_name, pin in by_value[value][:16]:
                found += [escaped(cell_name), pin]
            return found
        # Take the complement of a base net through one inverter
        if not is_rare(value) and (~value & MASK) in by_value:
            if value not in inverters:
                inverters[value] = f"{args.prefix}_{len(copies) + len(inverters)}_inv"
                reused.add(~value & MASK)
                lines.append(["cell", inverters[value], "INVx1_ASAP7_75t_R"])
                found = ["pin", inverters[value], "A", "base"]
                for _, cell_name, pin in by_value[~value & MASK][:16]:
                    found += [escaped(cell_name), pin]
                lines.append(found)
            return ["new", inverters[value], "Y"]
        if not new.is_combinational(driver[1]):
            sys.exit(f"eco_diff: {driver[1]}/{driver[2]} has no counterpart in the base")
        return ["new", copy(driver[1]), driver[2]]
    def copy(name):
        if name in copies:
            return copies[name]
        copies[name] = f"{args.prefix}_{len(copies)}"
        cell = new.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                pins.append((pin, source_of(bits[0])))
        lines.append(["cell", copies[name], cell["type"]])
        for pin, source in pins:
            lines.append(["pin", copies[name], pin] + source)
        return copies[name]

    # Name the base registers on each new register's clock
    clocks = {}
    for name in new_registers:
        cell = new.cells[name]
        if "CLK" not in cell["connections"]:
            sys.exit(f"eco_diff: {name} ({cell['type']}) is new and has no CLK pin")
        clock = cell["connections"]["CLK"][0]
        if clock not in clocks:
            clocks[clock] = f"clock{len(clocks)}"
            peers = [escaped(base.by_key[register_key(load)]) for load, pin in new.loads[clock]
                     if pin == "CLK" and register_key(load) in base.by_key]
            if not peers:
                sys.exit(f"eco_diff: no base register shares the clock of {name}")
            lines.append(["clock", clocks[clock]] + peers)
        lines.append(["register", register_names[name], cell["type"], clocks[clock]])
    for name in new_registers:
        lines.append(["pin", register_names[name], "D"] + source_of(new.cells[name]["connections"]["D"][0]))
    for name, master, pins in rectified_cells:
        lines.append(["cell", name, master])
        for pin, source in sorted(pins.items()):
            if source[0] == "mask":
                mask_name = new.by_key[source[1]]
                mask_pin = "QN" if "QN" in new.cells[mask_name]["connections"] else "Q"
                if mask_pin != "QN":
                    sys.exit(f"eco_diff: mask register {source[1]} has no QN")
                lines.append(["pin", name, pin, "new", register_names[mask_name], mask_pin])
            elif source[0] == "base":
                lines.append(["pin", name, pin, "base", escaped(source[1]), source[2]])
            else:
                lines.append(["pin", name, pin, "new", source[1], source[2]])
    for cell_name, pin, gate in rectified_sinks:
        lines.append(["sink", escaped(cell_name), pin, "new", gate, "Y"])
    for sink, bit in changed:
        lines.append(["sink"] + list(sink[1:]) + source_of(bit))
    for name in removed:
        lines.append(["remove", escaped(name)])

    Path(args.out).write_text("".join("\t".join(line) + "\n" for line in lines))
    kinds = defaultdict(int)
    for name in copies:
        kinds[REGISTER_SUFFIX.sub("", new.cells[name]["type"]).split("_ASAP7")[0]] += 1
    log(f"{len(copies)} cells copied, {len(inverters)} inverters added, {len(reused)} base nets reused")
    modules = defaultdict(int)
    for name in copies:
        modules[re.sub(r"\[\d+\]", "[*]", normal(name).rsplit(".", 1)[0]) if "." in normal(name) else "top"] += 1
    log("copied by module: " + ", ".join(f"{module} {count}" for module, count in sorted(modules.items())))
    log("copied: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])))
    for sink, bit in changed:
        log("changed sink " + " ".join(sink[1:]))
    for name in new_registers:
        log(f"new register {register_names[name]} ({new.cells[name]['type']})")
    for name in removed:
        log(f"removed register {name}")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
