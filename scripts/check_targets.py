import bisect
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

import odb

from pin_order import pin_order

level = sys.argv[1]
database = sys.argv[2] if len(sys.argv) > 2 else f"build/flow/{level}/6_final.odb"
partitions = ["demux_slice", "slot_switch"]
is_top = level not in partitions
failures = []


def judge(condition, target, text):
    print(("pass  " if condition else "FAIL  ") + f"{target}: {text}")
    if not condition:
        failures.append(target)


def measure(target, function):
    # a target that cannot be measured fails with the reason
    try:
        function(target)
    except Exception as error:
        judge(False, target, f"not measured ({error})")


def read_block(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_settings(name, names):
    script = "source flow/outlines.tcl; source flow/%s.tcl; " % name + "".join(
        'if {[info exists %s]} {puts [list %s $%s]}; ' % (each, each, each) for each in names)
    found = {}
    for line in subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines():
        key, _, value = line.partition(" ")
        found[key] = value.strip("{}")
    return found


# sign-off run of each level where it is not build/signoff/LEVEL, as for the late change, in pairs of
# level and folder
run_words = os.environ.get("SIGNOFF_RUNS", "").split()
runs = dict(zip(run_words[0::2], run_words[1::2]))


# a sign-off report counts only if it was made on this layout
def read_report(name, layout):
    path = pathlib.Path(runs.get(name, f"build/signoff/{name}")) / "report.json"
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    report = json.loads(path.read_text())
    if hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest() not in report.get("inputs", {}).values():
        raise ValueError(f"{path} was made on another layout than {layout}")
    return report


settings = read_settings(level, ["target_utilization", "hardened_blocks"])
try:
    db, block = read_block(database)
except FileNotFoundError as error:
    print(f"FAIL  database: {error}, so no target was measured")
    sys.exit(1)
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
blocks = settings.get("hardened_blocks", "").split()
macros = [inst for inst in instances if inst.getMaster().isBlock()]
print(f"      {level} from {database}")

# physical-only cells
# taps, end caps, fill and decap count towards no cell share, and fill and decap towards no utilization
physical = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def logic_cells(cells):
    return [inst for inst in cells if not inst.getMaster().isBlock() and inst.getMaster().getType() not in physical]


# threshold mix
def slvt_count(cells):
    return sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))


def slvt(target):
    cells = logic_cells(instances)
    count = slvt_count(cells)
    share = count / len(cells)
    judge(share <= 0.28, target, f"{100 * share:.1f}% of {len(cells):,} cells on {level} ({count:,} SLVT), at most 28%, "
          "taps, end caps, fill and decap excluded")
    if is_top:
        # the subsystem as placed counts every slice four times, from the partitions' databases of the same stage
        total, total_slvt = len(cells), count
        counted = {}
        for inst in macros:
            name = inst.getMaster().getName()
            if name not in counted:
                _, part_block = read_block(f"build/flow/{name}/{pathlib.Path(database).name}")
                part_cells = logic_cells(part_block.getInsts())
                counted[name] = (len(part_cells), slvt_count(part_cells))
            total += counted[name][0]
            total_slvt += counted[name][1]
        judge(total_slvt / total <= 0.28, target + " as placed",
              f"{100 * total_slvt / total:.1f}% of {total:,} cells over all {len(macros)} partition instances and the top, at most 28%")


# utilization
def footprint(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit ** 2


def utilization(target):
    area = sum(footprint(inst) for inst in instances
               if inst.getMaster().getName() not in blocks and inst.getMaster().getType() != "CORE_SPACER")
    room = core.dx() * core.dy() / unit ** 2 - sum(footprint(inst) for inst in instances if inst.getMaster().getName() in blocks)
    figure = 100 * area / room
    # the specification sets the partitions' targets, and the top's is the floorplan's own
    goal = {"demux_slice": 52.0, "slot_switch": 50.0}.get(level, 100 * float(settings["target_utilization"]))
    judge(figure <= goal + 0.5, target, f"{figure:.1f}% against the target of {goal:.0f}% ({figure - goal:+.1f} points), "
          f"held to {goal + 0.5:.1f}%; cells, taps and macros over the core, fill and decap excluded")


# channels at the top
def channels(target):
    if not is_top:
        print(f"n/a   {target}: partitions have no channels, so this is measured at the top")
        return
    limit = 12.0
    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    gaps = []
    for name, box in boxes.items():
        others = [other for other_name, other in boxes.items() if other_name != name]
        across_x = [other for other in others if other.yMin() < box.yMax() and box.yMin() < other.yMax()]
        across_y = [other for other in others if other.xMin() < box.xMax() and box.xMin() < other.xMax()]
        sides = {
            "west": (box.xMin() - max([other.xMax() for other in across_x if other.xMax() <= box.xMin()], default=core.xMin())),
            "east": (min([other.xMin() for other in across_x if other.xMin() >= box.xMax()], default=core.xMax()) - box.xMax()),
            "south": (box.yMin() - max([other.yMax() for other in across_y if other.yMax() <= box.yMin()], default=core.yMin())),
            "north": (min([other.yMin() for other in across_y if other.yMin() >= box.yMax()], default=core.yMax()) - box.yMax()),
        }
        edge_gap = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                    "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}
        for side, gap in sides.items():
            kind = "core edge" if gap == edge_gap[side] else "partition"
            gaps.append((gap / unit, f"{name} {side} to the {kind}"))
    # the limit holds for plain channels between partitions; the strips along the die edges hold the
    # top's stations and decoder, so they are reported and not judged
    wide = [entry for entry in gaps if entry[0] > limit and entry[1].endswith("partition")]
    between = max((gap for gap, text in gaps if text.endswith("partition")), default=0.0)
    widest_strip = max((entry for entry in gaps if entry[1].endswith("core edge")), default=(0.0, "none"))
    judge(not wide, target, f"between partitions at most {between:.2f} um, limit {limit:.0f} um; widest edge strip "
          f"{widest_strip[0]:.2f} um ({widest_strip[1]}), not judged"
          + (f"; over the limit: {', '.join(f'{text} {gap:.2f}' for gap, text in sorted(set(wide), reverse=True))}" if wide else ""))


# m6 left to the top
def m6_tracks(origin_y, height, shapes, grid):
    # a track is free when no shape comes within half a wire and one spacing of its centre line across the full width
    m6 = db.getTech().findLayer("M6")
    reach = m6.getWidth() // 2 + m6.getSpacing()
    tracks = sorted(y for y in grid if origin_y <= y <= origin_y + height)
    blocked = set()
    for low, high in shapes:
        blocked.update(range(bisect.bisect_right(tracks, low - reach), bisect.bisect_left(tracks, high + reach)))
    return len(tracks), len(tracks) - len(blocked)


def m6_grid(of_block):
    m6 = db.getTech().findLayer("M6")
    grid = of_block.findTrackGrid(m6)
    if grid is None:
        raise ValueError("no M6 track grid")
    return list(grid.getGridY())


def m6_shapes_routed(of_block):
    m6 = db.getTech().findLayer("M6")
    spans = []
    for net in of_block.getNets():
        for special in net.getSWires():
            for box in special.getWires():
                if not box.isVia() and box.getTechLayer() == m6:
                    spans.append((box.yMin(), box.yMax()))
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            path = odb.dbWirePath()
            segment = odb.dbWirePathShape()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    if not segment.shape.isVia() and segment.shape.getTechLayer() == m6:
                        spans.append((segment.shape.yMin(), segment.shape.yMax()))
    for term in of_block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == m6:
                    spans.append((box.yMin(), box.yMax()))
    return spans


def free_m6(target):
    if not is_top:
        total, free = m6_tracks(die.yMin(), die.dy(), m6_shapes_routed(block), m6_grid(block))
        judge(free >= total / 3, target, f"{free} of {total} M6 tracks ({100 * free / total:.1f}%) free of this partition's "
              "wires, straps and pins across its full width, at least a third")
        return
    # at the top the router sees each partition through its abstract, so the open m6 there is what the top can use
    grid = m6_grid(block)
    m6 = db.getTech().findLayer("M6")
    for inst in macros:
        master = inst.getMaster()
        x, y = inst.getLocation()
        spans = [(y + box.yMin(), y + box.yMax()) for box in master.getObstructions() if box.getTechLayer() == m6]
        spans += [(y + box.yMin(), y + box.yMax()) for term in master.getMTerms() for pin in term.getMPins()
                  for box in pin.getGeometry() if box.getTechLayer() == m6]
        total, free = m6_tracks(y, master.getHeight(), spans, grid)
        judge(free >= total / 3, f"{target} {inst.getName()}", f"{free} of {total} top M6 tracks ({100 * free / total:.1f}%) "
              "open across the abstract of the partition (obstructions and supply pins), at least a third")


# pins
def pins(target):
    counted, misplaced, disordered = pin_order(block, level)
    judge(not misplaced and not disordered, target, f"{counted} pins, {len(misplaced)} off their edge"
          + (f" ({', '.join(misplaced[:5])})" if misplaced else "") + f", {disordered} out of bus and group order")


# macros
def macro_placement(target):
    turned = [inst.getName() for inst in macros if inst.getOrient() != "R0"]
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() != "FIRM"]
    if not macros:
        raise ValueError("no macro found")
    judge(not turned and not loose, target, f"{len(macros)} macros, {len(turned)} not in R0"
          + (f" ({', '.join(turned[:3])})" if turned else "") + f", {len(loose)} not fixed" + (f" ({', '.join(loose[:3])})" if loose else ""))


# clock tree
def clock(target):
    if not is_top:
        # a partition's own tree is judged by sign-off, whose figures are shown here beside the top's flat ones
        report = read_report(level, database)
        figures = report["figures"]
        status = report["checks"].get("clocks", {}).get("status", "not run")
        if "clock_latency_ns" not in figures or "clock_skew_ns" not in figures:
            raise ValueError(f"sign-off gave no clock latency or skew figure, its clocks check: {status}")
        judge(status == "pass", target, f"insertion {1e3 * figures['clock_latency_ns']:.0f} ps and skew "
              f"{1e3 * figures['clock_skew_ns']:.0f} ps at the partition, sign-off's clocks check {status}")
        return
    # partition registers come from flat timing, which times every register through the top's tree at SS
    path = pathlib.Path("build/targets/flat/final/func_SS/clock.json")
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing; run flat timing on the final netlists")
    if path.stat().st_mtime < os.path.getmtime(database):
        raise ValueError(f"{path} is older than {database}")
    found = json.loads(path.read_text())
    for name, figures in found["levels"].items():
        print(f"      {name}: {figures['registers']:,} registers, insertion {figures['min']:.0f} to {figures['max']:.0f} ps, "
              f"mean {figures['mean']:.0f} ps")
    # the port budgets allow 60 ps between the launching and the capturing register of a path across levels
    limit = 60.0
    worst = max(found["interfaces"], key=lambda entry: entry["skew"])
    judge(all(entry["skew"] <= limit for entry in found["interfaces"]), target,
          f"insertion {found['min']:.0f} to {found['max']:.0f} ps over {found['registers']:,} registers of all levels; "
          f"port register skew between levels at most {worst['skew']:.0f} ps ({worst['name']}), at most {limit:.0f} ps, flat timing at SS")


# static ir drop
def ir_by_net(report):
    check = report["checks"].get("ir")
    # open is a failed check under a pending row, so it carries its figures as a failed one does
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"sign-off's ir check did not run on {report['name']}")
    drops = {}
    for item in check["items"]:
        matched = re.match(r"drop/(\S+)$", item["name"])
        number = re.match(r"\s*([0-9.eE+-]+)", item["text"])
        if matched and number:
            drops[matched.group(1)] = float(number.group(1))
    if not drops:
        raise ValueError(f"no drop per supply net in {report['name']}'s ir check")
    return drops


def ir_drop(target):
    limits = {name: tomllib.loads(pathlib.Path(f"signoff/{name}.limits.toml").read_text())["limits"]["ir_drop_pct"]
              for name in ["dmx_top"] + partitions}
    own = ir_by_net(read_report(level, database))
    for net, drop in sorted(own.items()):
        judge(drop <= limits[level], f"{target} {net}", f"{drop:.3f}% on {level}, at most {limits[level]}%")
    if not is_top:
        return
    # drops of the two levels add, so a partition's cells see the top's drop at its pins plus its own
    for name in partitions:
        total_limit = limits["dmx_top"] + limits[name]
        inner = ir_by_net(read_report(name, f"build/flow/{name}/{pathlib.Path(database).name}"))
        for net, drop in sorted(own.items()):
            if net not in inner:
                raise ValueError(f"{name} reports no drop on {net}")
            judge(inner[net] <= limits[name], f"{target} {net} in {name}", f"{inner[net]:.3f}% on {name}, at most {limits[name]}%")
            judge(drop + inner[net] <= total_limit, f"{target} {net} through {name}",
                  f"{drop:.3f}% top plus {inner[net]:.3f}% partition = {drop + inner[net]:.3f}%, at most {total_limit}% per rail")


# every target
for name, function in [("slvt share", slvt), ("utilization", utilization), ("channels", channels), ("free m6", free_m6),
                       ("pins", pins), ("macros", macro_placement), ("clock", clock), ("ir drop", ir_drop)]:
    measure(name, function)

print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "every target met")
sys.stdout.flush()
os._exit(1 if failures else 0)
