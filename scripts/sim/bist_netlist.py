import argparse
import os
import re
import sys
import time

from tools import fail as report_failure
from tools import MODEL_THREADS, run_tool, simulator_version

parser = argparse.ArgumentParser(description="BIST simulation of the cluster netlist with the SRAM model.")
parser.add_argument("--netlist", required=True, nargs="+", help="cluster netlist, or the cluster RTL")
parser.add_argument("--tile-netlist", nargs="*", default=[], help="tile netlist, when the cluster's is a netlist")
parser.add_argument("--cells", required=True, help="cell library from cells.py")
parser.add_argument("--sram-model", default="tb/fakeram_256x64.sv")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

CHECKS = 12


def fail(message):
    report_failure("BIST simulation", message)


bench = "tca_bist_netlist_tb"
sources = [arguments.cells, "tb/tca_tb_fault_pkg.sv", arguments.sram_model] + arguments.netlist
sources += arguments.tile_netlist + [f"tb/{bench}.sv"]
for path in sources:
    if not os.path.exists(path):
        fail(f"{path} is missing")

# BUILD
version = simulator_version("BIST simulation")
os.makedirs(arguments.work, exist_ok=True)
build_log = os.path.join(arguments.work, "build.log")
command = [
    "verilator", "--binary", "--timing", "--top-module", bench,
    "--Mdir", os.path.join(arguments.work, "obj"), "-j", str(arguments.threads),
    "--threads", str(MODEL_THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
    "--timescale", "1ns/1ps", "-O1", "--x-assign", "unique", "--x-initial", "unique",
] + sources
start = time.time()
run_tool("BIST simulation", command, build_log, arguments.timeout)
build_seconds = time.time() - start

# RUN
run_log = os.path.join(arguments.work, "run.log")
start = time.time()
run_tool("BIST simulation", [os.path.join(arguments.work, "obj", f"V{bench}"), f"+seed={arguments.seed}",
                             f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"], run_log, arguments.timeout)
run_seconds = time.time() - start

# RESULT
lines = open(run_log).read().splitlines()
for line in lines:
    if "BENCH FAIL" in line:
        fail(f"{line.strip()}, see {run_log}")
shown = [line for line in lines if re.match(r"(SRAM \d|clean run|faulty run|two-fault run)", line)]
judged = [line for line in lines if re.fullmatch(r"SRAM \d, [\w -]+: .*, (pass|FAIL)", line)]
summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
for line in shown:
    print(line)
if len(judged) != CHECKS or len(summary) != 1:
    fail(f"expected {CHECKS} macro results and a summary, see {run_log}")
passed, failed = map(int, re.findall(r"\d+", summary[0]))
if passed + failed != CHECKS or failed != sum(line.endswith("FAIL") for line in judged):
    fail(f"the summary does not add up, see {run_log}")
print(f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")
print(f"simulator {version}, model threads {MODEL_THREADS}")
print(summary[0])
sys.exit(1 if failed else 0)
