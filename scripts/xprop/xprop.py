import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent / "scan_shift"))
import kit_models

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--out", default="build/simscripts/xprop")
arguments = parser.parse_args()
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
started = time.time()


def step(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def run(command, log, environment=None):
    with open(log, "w") as text:
        result = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        print(f"XPROP FAIL: {command[0]} failed, see {log}")
        sys.exit(1)


# Icarus rejects parts of the RTL (assignments of whole unpacked arrays, constant selects in always_comb), so Yosys
# reads it with slang and writes it out as plain Verilog. proc and opt_clean alone leave every flop without a reset
# uninitialised. An unknown select of a two-way mux gives an unknown result here, where an if of the RTL would take
# its else branch. Each partition is written once, so that Icarus builds the four slices from one module.
partitions = ["demux_slice", "slot_switch"]
levels = partitions + ["dmx_top"]
converted = []
libraries = [name for name in kit_models.kit_libraries() if "_SEQ_" in name] + kit_models.sram_libraries()
for level in levels:
    design = json.loads(pathlib.Path(f"designs/{level}.json").read_text())
    files = [str(pathlib.Path(arguments.rtl) / pathlib.Path(name).name) if name.startswith("rtl/") else name
             for name in design["files"]]
    blackboxes = [f"--blackboxed-module {block}" for block in partitions if level == "dmx_top"]
    step(f"converting the RTL of {level} from {arguments.rtl}/ with Yosys")
    converted.append(out / f"{level}_rtl.v")
    script = " ".join(["read_liberty -lib", *libraries, ";",
                       f"read_slang --top {level} --ignore-assertions", *blackboxes, *files, ";",
                       f"hierarchy -check -top {level}; proc; opt_clean; write_verilog -noattr", str(converted[-1])])
    run(["yosys", "-q", "-l", str(out / f"yosys_{level}.log"), "-p", script], out / f"yosys_{level}.out",
        dict(os.environ, TMPDIR="/tmp"))

# slang gives each partition instance the partition's own localparams, which Icarus rejects as overrides
top = converted[-1].read_text()
top = re.sub(r"^(  (?:%s)) #\(\n(?:    \..*\n)*  \)" % "|".join(partitions), r"\1", top, flags=re.MULTILINE)
converted[-1].write_text(top)

clock_gates = out / "clock_gates.v"
gates = set()
for path in converted:
    gates |= set(re.findall(r"^\s*(ICG\w+)\s", path.read_text(), re.MULTILINE))
kit_models.write_clock_gate_models(clock_gates, gates)
memories = sorted(str(path) for path in pathlib.Path("tb/models").glob("fakeram7_*.sv"))

step("building the simulation in Icarus")
simulation = out / "xprop.vvp"
run(["iverilog", "-g2012", "-o", str(simulation), "-s", "xprop_tb", str(here / "xprop_tb.sv"), *map(str, converted),
     str(clock_gates), *memories], out / "iverilog.log")
step("simulating")
log = out / "vvp.log"
with open(log, "w") as text:
    subprocess.run(["vvp", "-n", str(simulation)], stdout=text, stderr=subprocess.STDOUT)
lines = log.read_text().splitlines()
for line in lines:
    if line.startswith("XPROP") and not line.startswith("XPROP: response"):
        print(line)
step("done")
passed = any(line == "XPROP PASS" for line in lines)
if not passed and not any(line.startswith("XPROP FAIL") for line in lines):
    print("XPROP FAIL: the simulation ended without a verdict")
sys.exit(0 if passed else 1)
