import argparse
import json
import os
import re
import sys
import time

from tools import fail as report_failure
from tools import run_tool

parser = argparse.ArgumentParser(description="Four-state reset simulation of the tile or cluster RTL in Icarus.")
parser.add_argument("--level", choices=["tile", "cluster"], required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--replace", nargs="*", default=[], help="files whose module replaces the RTL file of its name")
parser.add_argument("--design", help="design file of the cluster, design.json by default")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def fail(message):
    report_failure("reset simulation", message)


design = "designs/tca_tile.json" if arguments.level == "tile" else (arguments.design or "design.json")
if not os.path.exists(design):
    fail(f"{design} is missing")
rtl_files = json.load(open(design))["files"]

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
kit = os.path.join(flow_home, "platforms", "asap7")
kit_cells = os.path.join(kit, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
kit_libraries = [os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"),
                 os.path.join(kit, "lib", "NLDM", "fakeram_256x64.lib")]

replacements = {}
for path in arguments.replace:
    if not os.path.exists(path):
        fail(f"{path} is missing")
    module = re.search(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M)
    if not module:
        fail(f"{path} holds no module")
    replacements[f"{module.group(1)}.sv"] = path

sources = []
for path in rtl_files:
    sources.append(replacements.pop(os.path.basename(path), path))
if replacements:
    fail(f"no RTL file for {sorted(replacements)}")
for path in sources + kit_libraries + [kit_cells]:
    if not os.path.exists(path):
        fail(f"{path} is missing")

# ELABORATION
# Icarus 13 reads neither the RTL's concurrent assertions, its array parameter, packed arrays written at a variable
# index nor enum values from a conditional operator. The RTL is therefore elaborated by the synthesis front end into
# registers and multiplexers, with nothing optimized. Case statements are split into two-input multiplexers, because
# the front end writes a whole case as a casez function that takes its default on an unknown state and hides it.
# An unknown select then gives X, where the RTL's if statement would take its else branch. Memory write enables stay
# if statements, so an unknown enable leaves a word unwritten.
os.makedirs(arguments.work, exist_ok=True)
top = "tca_tile" if arguments.level == "tile" else "tca_cluster"
elaborated = os.path.join(arguments.work, f"{top}_elaborated.v")
elaborate_log = os.path.join(arguments.work, "elaborate.log")
script = (f"read_liberty -lib {' '.join(kit_libraries)}; "
          f"read_slang --keep-hierarchy --ignore-assertions --top {top} {' '.join(sources)}; "
          f"proc; pmuxtree; write_verilog -noattr {elaborated}")
if os.path.exists(elaborated):
    os.remove(elaborated)
start = time.time()
run_tool("reset simulation", ["yosys", "-q", "-p", script], elaborate_log, arguments.timeout)
if not os.path.exists(elaborated):
    fail(f"elaboration wrote no netlist, see {elaborate_log}")

bench = f"tca_{arguments.level}_reset_x_tb"
sources = [kit_cells, "tb/tca_tb_fault_pkg.sv", "tb/fakeram_256x64.sv", elaborated, f"tb/{bench}.sv"]
for path in sources:
    if not os.path.exists(path):
        fail(f"{path} is missing")

# BUILD AND RUN
compiled = os.path.join(arguments.work, f"{bench}.vvp")
build_log = os.path.join(arguments.work, "build.log")
run_log = os.path.join(arguments.work, "run.log")
run_tool("reset simulation", ["iverilog", "-g2012", "-o", compiled, "-s", bench] + sources, build_log,
         arguments.timeout)
run_tool("reset simulation", ["vvp", "-n", compiled], run_log, arguments.timeout)
seconds = time.time() - start

# RESULT
expected_outputs = 8 if arguments.level == "tile" else 13
lines = open(run_log).read().splitlines()
outputs = [line for line in lines if re.fullmatch(r"\w+: (known|unknown) .*, (pass|FAIL)", line)]
before = [line for line in lines if line.startswith("before reset:")]
summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
for line in before + outputs:
    print(line)
if len(outputs) != expected_outputs or len(summary) != 1:
    fail(f"expected {expected_outputs} output lines and a summary, see {run_log}")
passed, failed = map(int, re.findall(r"\d+", summary[0]))
if passed + failed != expected_outputs or failed != sum(line.endswith("FAIL") for line in outputs):
    fail(f"the summary does not add up, see {run_log}")
print(f"run {seconds:.0f} s")
print(summary[0])
sys.exit(1 if failed else 0)
