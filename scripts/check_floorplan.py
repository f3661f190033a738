#!/usr/bin/env python3
"""Floorplan and scan check of a placed database"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
import tomllib

EXTRACT = r'''
import json, os, odb
db = odb.dbDatabase.create()
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
odb.read_lef(db, platform + "/lef/asap7_tech_1x_201209.lef")
for lef in os.environ["CHECK_LEFS"].split():
    odb.read_lef(db, lef)
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
um = lambda v: v / dbu
box = lambda b: [um(b.xMin()), um(b.yMin()), um(b.xMax()), um(b.yMax())]
facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
         "macros": [], "blockages": [], "pins": [], "supply_layers": {}, "special_layers": [],
         "cell_area": 0.0, "cells": [], "scan": {}}
for blockage in block.getBlockages():
    facts["blockages"].append(box(blockage.getBBox()))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        facts["macros"].append({"name": inst.getName(), "master": master.getName(),
                                "orient": inst.getOrient(), "box": box(inst.getBBox()),
                                "status": inst.getPlacementStatus()})
        continue
    facts["cell_area"] += um(master.getWidth()) * um(master.getHeight())
    if not master.getName().startswith("TAPCELL"):
        facts["cells"].append(box(inst.getBBox()))
for bterm in block.getBTerms():
    net = bterm.getNet()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            entry = {"name": bterm.getName(), "layer": shape.getTechLayer().getName(), "box": box(shape)}
            if net is not None and net.getSigType() in ("POWER", "GROUND"):
                facts["supply_layers"].setdefault(bterm.getName(), []).append(entry["layer"])
            else:
                facts["pins"].append(entry)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                # Count straps and rails, not the landing pads of via stacks
                if not shape.isVia() and max(shape.getDX(), shape.getDY()) > dbu:
                    facts["special_layers"].append(shape.getTechLayer().getName())
facts["special_layers"] = sorted(set(facts["special_layers"]))

# Trace each scan chain back from its output port, through repair buffers
def driver(net):
    while net is not None:
        found = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                found = iterm
        if found is None or not found.getInst().getMaster().getName().startswith("BUF"):
            return found
        net = found.getInst().findITerm("A").getNet()
    return None
def source_port(net):
    while net is not None:
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        outputs = [i for i in net.getITerms() if i.isOutputSignal()]
        if not outputs or not outputs[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = outputs[0].getInst().findITerm("A").getNet()
    return None
scan_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
facts["scan"]["flops"] = len(scan_flops)
facts["scan"]["without_enable"] = sum(1 for i in scan_flops if source_port(i.findITerm("SE").getNet()) != "scan_en")
facts["scan"]["chains"] = {}
for bterm in block.getBTerms():
    if not bterm.getName().startswith("scan_out") or bterm.getNet() is None:
        continue
    length = 0
    seen = set()
    iterm = driver(bterm.getNet())
    source = None
    while iterm is not None and iterm.getInst().getMaster().getName().startswith("SDFH"):
        inst = iterm.getInst()
        if inst.getName() in seen:
            break
        seen.add(inst.getName())
        length += 1
        net = inst.findITerm("SI").getNet()
        if net is None:
            break
        source = source_port(net)
        if source is not None:
            break
        iterm = driver(net)
    if iterm is not None and source is None:
        source = iterm.getInst().getMaster().getName() + "/" + iterm.getMTerm().getName()
    facts["scan"]["chains"][bterm.getName()] = {"length": length, "source": source}
with open(os.environ["CHECK_OUT"], "w") as out:
    json.dump(facts, out)
'''

BREAK = r'''
import os, odb
db = odb.dbDatabase.create()
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
odb.read_lef(db, platform + "/lef/asap7_tech_1x_201209.lef")
for lef in os.environ["CHECK_LEFS"].split():
    odb.read_lef(db, lef)
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
macro = next(i for i in block.getInsts() if i.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)
pin = block.findBTerm("core_clk").getBPins()[0]
box = pin.getBoxes()[0]
die = block.getDieArea()
layer = box.getTechLayer()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, die.xMax() - 48, die.yMax() // 2, die.xMax(), die.yMax() // 2 + 48)
odb.write_db(db, os.environ["CHECK_BAD"])
'''

# Pin sides of each level: port prefixes and the die edge they must lie on
PIN_SIDES = {
    "sca_hash_lane": [("in_valid", "west"), ("in_first", "west"), ("in_last", "west"), ("in_abort", "west"),
                      ("in_data", "west"), ("cfg_", "west"), ("in_ready", "east"), ("in_credit", "east"), ("in_idle", "east"),
                      ("cnt_", "east"), ("core_clk", "south"), ("rst_n", "south"), ("scan_", "south")],
    "sca_stats": [("in_", "west"), ("cfg_", "west"), ("fwd_", "east"), ("ft", "east"),
                  ("core_clk", "south"), ("rst_n", "south"), ("scan_", "south")],
    "inhassoro_sca": [("pix_", "west"), ("core_rst_n", "west"), ("dec_", "east"), ("enc_", "east"),
                      ("scan_", "south"), ("core_clk", "south")],
}
MACROS = {"sca_hash_lane": "fakeregfile_64x64", "sca_stats": "fakeram7_64x28", "inhassoro_sca": "fakeram7_64x28"}
PARTITION_LAYERS = ["M1", "M2", "M5", "M6"]
TOP_LAYERS = ["M1", "M2", "M5", "M6", "M7", "M8", "M9"]


def lefs(level, build):
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    files.append(f"{platform}/lef/{MACROS[level]}.lef")
    if level == "inhassoro_sca":
        views = os.path.join(os.path.dirname(build), "views")
        files += [f"{views}/sca_hash_lane.lef", f"{views}/sca_stats.lef"]
    return files


def run_openroad(code, env):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(code)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", script.name], env=env,
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"FAIL: openroad -python stopped\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def side(pin, die):
    x0, y0, x1, y1 = pin["box"]
    if x0 <= die[0] + 0.01:
        return "west"
    if x1 >= die[2] - 0.01:
        return "east"
    if y0 <= die[1] + 0.01:
        return "south"
    if y1 >= die[3] - 0.01:
        return "north"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def covers(outer, inner, margin):
    return (outer[0] <= inner[0] - margin + 1e-3 and outer[1] <= inner[1] - margin + 1e-3
            and outer[2] >= inner[2] + margin - 1e-3 and outer[3] >= inner[3] + margin - 1e-3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(MACROS))
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--odb", help="database to check (default: the placed one)")
    parser.add_argument("--make-bad", metavar="ODB", help="write a broken copy of the placed database and stop")
    args = parser.parse_args()

    project = os.environ.get("PROJECT_DIR", os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    env = dict(os.environ, CHECK_LEFS=" ".join(lefs(args.level, args.build)))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    odb_file = args.odb or os.path.join(args.build, "11_place.odb")
    if not os.path.exists(odb_file):
        sys.exit(f"FAIL: no database {odb_file}")

    if args.make_bad:
        print(f"writing a broken copy of {odb_file}: a macro turned R90, keep-outs removed, core_clk moved east")
        run_openroad(BREAK, dict(env, CHECK_ODB=odb_file, CHECK_BAD=args.make_bad))
        print(f"wrote {args.make_bad}")
        return

    print(f"reading {odb_file}")
    with tempfile.NamedTemporaryFile(suffix=".json", delete=False) as out:
        facts_file = out.name
    run_openroad(EXTRACT, dict(env, CHECK_ODB=odb_file, CHECK_OUT=facts_file))
    with open(facts_file) as handle:
        facts = json.load(handle)
    os.unlink(facts_file)

    with open(os.path.join(project, "signoff", f"{args.level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits["routing"]["top_layer"]
    outline = {}
    with open(os.path.join(args.build, "outline.tcl")) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set":
                outline[words[1]] = float(words[2])
            elif words:
                sys.exit(f"FAIL: unparsed line in outline.tcl: {line.strip()}")

    failures = []

    def check(ok, text):
        print(("  ok    " if ok else "  FAIL  ") + text)
        if not ok:
            failures.append(text)

    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    keep_out_area = sum((m["box"][2] - m["box"][0] + 2) * (m["box"][3] - m["box"][1] + 2) for m in facts["macros"])

    print("utilization")
    start = 100 * outline["outline_cell_area"] / (core_area - keep_out_area)
    placed = 100 * facts["cell_area"] / (core_area - keep_out_area)
    if args.level == "inhassoro_sca":
        check(abs(width - 2 * height) <= 0.02 * width, f"outline {width:.1f} x {height:.1f} um is twice as wide as tall")
    else:
        check(46.0 <= start <= 49.0, f"starting utilization {start:.1f}% is 48% within 2 points")
    check(placed <= 75.0, f"placed utilization of the free core {placed:.1f}% is at most 75%")

    print("macros and keep-outs")
    macros = [m for m in facts["macros"] if m["master"] == MACROS[args.level]]
    check(all(m["status"] in ("FIRM", "LOCKED") for m in facts["macros"]), "every macro is fixed")
    check(all(m["orient"] in ("R0", "MY", "MX", "R180") for m in facts["macros"]), "no macro is rotated")
    for macro in facts["macros"]:
        margin = 1.0 if macro["master"] in MACROS.values() else 0.0
        if margin and not any(covers(b, macro["box"], margin) for b in facts["blockages"]):
            check(False, f"{macro['name']} has a keep-out of {margin} um")
            break
    else:
        check(True, "every SRAM macro has a keep-out of 1 um")
    intruders = sum(1 for cell in facts["cells"] for m in facts["macros"] if overlaps(cell, m["box"]))
    check(intruders == 0, f"{intruders} cells overlap a macro")
    if args.level == "sca_hash_lane":
        rows = {round(m["box"][1], 2) for m in macros}
        check(len(macros) == 8 and len(rows) == 1, f"{len(macros)} macros stand in {len(rows)} row")
        check(all(core[3] - m["box"][3] <= 1.0 for m in macros), "the macro row lies along the north edge")
        ordered = sorted(macros, key=lambda m: m["box"][0])
        check([m["orient"] for m in ordered] == ["MY", "R0"] * 4,
              "the two macros of each bank face each other (MY, R0)")
    elif args.level == "sca_stats":
        check(len(macros) == 4 and all(m["orient"] == "R0" for m in macros), "four macros, unrotated")
        check(all(core[2] - m["box"][2] <= 1.0 for m in macros), "the macros lie along the east edge")
    else:
        check(all(core[2] - m["box"][2] <= 1.0 for m in macros), "the tree macros lie along the east edge")
        blocks = sorted((m for m in facts["macros"] if m["master"] not in MACROS.values()), key=lambda m: m["box"][0])
        for a in blocks:
            for b in blocks:
                if a is b:
                    continue
                gap_x = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2])
                gap_y = max(b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
                gap = max(gap_x, gap_y)
                if 0 < gap <= 30 and gap > 12.0 + 1e-3:
                    check(False, f"channel of {gap:.1f} um between {a['name']} and {b['name']}")
        check(True, "partition channels are at most 12 um")

    print("pins")
    wrong = []
    for pin in facts["pins"]:
        for prefix, edge in PIN_SIDES[args.level]:
            if pin["name"].startswith(prefix):
                if side(pin, die) != edge:
                    wrong.append(f"{pin['name']} on {side(pin, die)}")
                break
        else:
            wrong.append(f"{pin['name']} has no planned side")
    check(not wrong, f"{len(facts['pins'])} pins on their planned edges" + (f" ({', '.join(wrong[:5])})" if wrong else ""))
    clock = [p for p in facts["pins"] if p["name"] == "core_clk"]
    if clock:
        centre = (clock[0]["box"][0] + clock[0]["box"][2]) / 2
        check(abs(centre - width / 2) <= 0.05 * width, f"core_clk at x = {centre:.1f} um, the middle of the south edge")
    else:
        check(False, "core_clk has a pin")

    print("layers")
    order = [f"M{i}" for i in range(1, 10)]
    high = [p["name"] for p in facts["pins"] if order.index(p["layer"]) > order.index(top_layer)]
    check(not high, f"signal pins at most on {top_layer}" + (f" ({high[:3]})" if high else ""))
    if args.level == "inhassoro_sca":
        check(set(facts["special_layers"]) <= set(TOP_LAYERS), f"grid layers {facts['special_layers']}")
    else:
        check(facts["special_layers"] == PARTITION_LAYERS, f"grid layers {facts['special_layers']} are M1, M2, M5, M6")
        supply = facts["supply_layers"]
        check(sorted(supply) == ["VDD", "VSS"] and all(set(v) == {"M6"} for v in supply.values()),
              f"supply pins on M6: {supply and {k: sorted(set(v)) for k, v in supply.items()}}")

    print("scan")
    scan = facts["scan"]
    check(scan["flops"] > 0, f"{scan['flops']} scan flops")
    check(scan["without_enable"] == 0, f"{scan['without_enable']} scan flops without scan_en on SE")
    chains = scan["chains"]
    expected = 1 if args.level != "inhassoro_sca" else 2
    stitched = {name: c for name, c in chains.items() if c["length"] > 0}
    check(len(stitched) == expected, f"{len(stitched)} stitched chains, {expected} expected")
    check(sum(c["length"] for c in stitched.values()) == scan["flops"],
          f"chains hold {sum(c['length'] for c in stitched.values())} of {scan['flops']} scan flops")
    for name, chain in sorted(stitched.items()):
        check(chain["source"] is not None and chain["source"].startswith("scan_in"),
              f"{name}: {chain['length']} flops from {chain['source']}")

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} of the checks above")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
