import json
import re
import sys

from openroad import Design, Tech

database, netlist, summary = sys.argv[1:4]
block_summaries = {}
for path in sys.argv[4:]:
    with open(path) as text:
        partition = json.load(text)
    block_summaries[partition["level"]] = {chain["bit"]: chain for chain in partition["chains"]}

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# netlist without taps, fill and decaps, which have no signal pins
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if not any(term.getSigType() == "SIGNAL" for term in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")

# chain tracing
# a chain runs from scan_in[b] to scan_out[b] through scan flops (SI to QN) and through buffers and
# inverters that repair may have put between them; a hardened block counts as its own chain of that bit
bit_of = lambda name: int(re.search(r"\[(\d+)\]$", name).group(1))
scan_flop = lambda inst: inst.getMaster().getName().startswith("SDFH")
buffer = lambda inst: re.match(r"(BUF|HB\d)", inst.getMaster().getName()) is not None
inverter = lambda inst: inst.getMaster().getName().startswith("INV")


def next_stops(net):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out["):
                stops.append(("port", term.getName(), None, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().isBlock() and pin.startswith("scan_in["):
                stops.append(("block", inst, pin, inversions))
            elif scan_flop(inst) and pin == "SI":
                stops.append(("flop", inst, pin, inversions))
            elif buffer(inst) or inverter(inst):
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                pending.append((output.getNet(), inversions + (1 if inverter(inst) else 0)))
    return stops


chains = []
chained = set()
scan_inputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in[")),
                     key=lambda term: bit_of(term.getName()))
for term in scan_inputs:
    bit = bit_of(term.getName())
    chain = {"bit": bit, "length": 0, "inversions": 0, "flops": 0, "blocks": [], "error": None}
    net = term.getNet()
    while chain["error"] is None:
        stops = next_stops(net)
        if len(stops) != 1:
            where = f"after {chain['length']} flops"
            chain["error"] = f"{'no' if not stops else len(stops)} scan loads {where}"
            break
        kind, target, pin, inversions = stops[0]
        chain["inversions"] += inversions
        if kind == "port":
            if target != f"scan_out[{bit}]":
                chain["error"] = f"ends at {target}"
            break
        name = target.getName() if kind == "flop" else f"{target.getName()}/{pin}"
        if name in chained:
            chain["error"] = f"meets {name} a second time"
            break
        chained.add(name)
        if kind == "flop":
            chain["length"] += 1
            chain["flops"] += 1
            chain["inversions"] += 1
            net = target.findITerm("QN").getNet()
            continue
        master = target.getMaster().getName()
        inner = block_summaries.get(master, {}).get(bit_of(pin))
        if inner is None or inner["error"] is not None:
            chain["error"] = f"enters {name}, whose chain is unknown or broken"
            break
        chain["length"] += inner["length"]
        chain["inversions"] += inner["inversions"]
        chain["blocks"].append(name)
        net = target.findITerm(pin.replace("scan_in", "scan_out")).getNet()
    chains.append(chain)

# ports of each hardened block, for the chain stand-ins at the top
block_ports = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() or master.getName() in block_ports:
        continue
    widths = {}
    directions = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        name = mterm.getName()
        base = name.split("[")[0]
        widths[base] = max(widths.get(base, 0), bit_of(name) + 1 if "[" in name else 0)
        directions[base] = mterm.getIoType()
    block_ports[master.getName()] = [[base, directions[base], widths[base]] for base in sorted(widths)]

flops = {inst.getName() for inst in block.getInsts() if scan_flop(inst)}
result = {
    "level": block.getName(),
    "database": database,
    "chains": chains,
    "scan_flops": len(flops),
    "unchained": sorted(flops - chained)[:20],
    "unchained_count": len(flops - chained),
    "blocks": {inst.getName(): inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()},
    "block_ports": block_ports,
}
with open(summary, "w") as text:
    json.dump(result, text, indent=1)
