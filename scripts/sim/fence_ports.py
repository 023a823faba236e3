import argparse
import json
import os
import re
import sys
import time

from tools import fail as report_failure
from tools import run_tool, simulator_version

parser = argparse.ArgumentParser(description="Cluster bench with the checks at the tiles' ports, on the RTL.")
parser.add_argument("--design", required=True, help="design file of the cluster")
parser.add_argument("--cells", default="tb/tca_cell_models.sv", help="models of the clock gate and latch cells")
parser.add_argument("--work", required=True)
parser.add_argument("--replace", nargs="*", default=[], help="files whose module replaces the RTL file of its name")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

RUNS = ["+test=fence_fault", "+test=fence"]


def fail(message):
    report_failure("tile-port bench", message)


# SOURCES
# The bench reaches the tiles' ports only when TB_TILE_PORTS is defined: it forces a tile's outputs for the faulty-tile
# run and watches each tile's reset and descriptor port in the fence run. The sign-off bench is built without it.
if not os.path.exists(arguments.design):
    fail(f"{arguments.design} is missing")
design = json.load(open(arguments.design))
replacements = {}
for path in arguments.replace:
    module = re.search(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M) if os.path.exists(path) else None
    if not module:
        fail(f"{path} is missing or holds no module")
    replacements[f"{module.group(1)}.sv"] = path
rtl = [replacements.pop(os.path.basename(path), path) for path in design["files"]]
if replacements:
    fail(f"no RTL file for {sorted(replacements)}")
sources = [arguments.cells] + rtl + design["bench"]["files"]
for path in sources:
    if not os.path.exists(path):
        fail(f"{path} is missing")

# BUILD
version = simulator_version("tile-port bench")
os.makedirs(arguments.work, exist_ok=True)
bench = design["bench"]["top"]
build_log = os.path.join(arguments.work, "build.log")
command = [
    "verilator", "--binary", "--timing", "--top-module", bench, "-DTB_TILE_PORTS",
    "--Mdir", os.path.join(arguments.work, "obj"), "-j", str(arguments.threads),
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-MODDUP",
    "--timescale", "1ns/1ps", "-O1", "--x-assign", "unique", "--x-initial", "unique",
] + sources
start = time.time()
run_tool("tile-port bench", command, build_log, arguments.timeout)
print(f"build {time.time() - start:.0f} s, simulator {version}")

# RUNS
passed = 0
period = design["clocks"][0]["period_ns"]
for plusarg in RUNS:
    name = plusarg.lstrip("+").replace("=", "_")
    run_log = os.path.join(arguments.work, f"{name}.log")
    run_tool("tile-port bench", [os.path.join(arguments.work, "obj", f"V{bench}"), plusarg, f"+period_ns={period}"],
             run_log, arguments.timeout)
    # Verilator's own report follows the bench's last line.
    lines = [line.strip() for line in open(run_log).read().splitlines() if line.startswith("BENCH")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures or not lines or lines[-1] != "BENCH PASS":
        print(f"{plusarg}: {failures[0] if failures else 'no BENCH PASS line at the end'}, see {run_log}")
        continue
    print(f"{plusarg}: BENCH PASS")
    passed += 1
print(f"{passed} passed, {len(RUNS) - passed} failed")
sys.exit(0 if passed == len(RUNS) else 1)
