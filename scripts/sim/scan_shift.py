import argparse
import os
import re
import sys
import time

from tools import fail as report_failure
from tools import MODEL_THREADS, run_tool, simulator_version

parser = argparse.ArgumentParser(description="Scan shift simulation of a tile or cluster netlist through every chain.")
parser.add_argument("--level", choices=["tile", "cluster"], required=True)
parser.add_argument("--netlist", required=True, nargs="+", help="netlist of the level")
parser.add_argument("--chains", required=True, help="chain order file of the level")
parser.add_argument("--tile-netlist", help="tile netlist, for the cluster")
parser.add_argument("--tile-chains", help="tile chain order file, for the cluster")
parser.add_argument("--cells", required=True, help="cell library from cells.py")
parser.add_argument("--sram-model", default="tb/fakeram_256x64.sv")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--chain-order", help="the cluster's chain order file from make handoff, for each chain's phases")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()


def fail(message):
    report_failure("scan shift", message)


# CHAIN ORDER FILES
# Each stage line gives the polarity of the flop's state against scan_in. The scan output is the last stage's
# QN, so it carries the opposite polarity of that stage.
def read_chains(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        stage = re.fullmatch(r"(\d+) (\S+) (true|inverted)", line)
        if header:
            port = int(header.group(2))
            if int(header.group(3)) != port or port in chains:
                fail(f"{path}:{number}: chain on scan_in[{port}] is not paired or not unique")
            current = {"length": int(header.group(4)), "stages": []}
            chains[port] = current
        elif stage and current is not None:
            if int(stage.group(1)) != len(current["stages"]):
                fail(f"{path}:{number}: stage {stage.group(1)} is out of order")
            current["stages"].append(stage.group(3) == "inverted")
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for port, chain in chains.items():
        if chain["length"] != len(chain["stages"]) or chain["length"] == 0:
            fail(f"{path}: chain on scan_in[{port}] has length {chain['length']} and {len(chain['stages'])} stages")
        chain["inverted"] = not chain["stages"][-1]
    return chains


expected = {}
if arguments.level == "tile":
    tile_chains = read_chains(arguments.chains)
    if sorted(tile_chains) != list(range(8)):
        fail(f"{arguments.chains} gives chains {sorted(tile_chains)}, not 0 to 7")
    expected = {port: (chain["length"], chain["inverted"]) for port, chain in tile_chains.items()}
    chain_count = 8
else:
    if not arguments.tile_netlist or not arguments.tile_chains:
        fail("the cluster needs --tile-netlist and --tile-chains")
    tile_chains = read_chains(arguments.tile_chains)
    top_chains = read_chains(arguments.chains)
    if sorted(tile_chains) != list(range(8)):
        fail(f"{arguments.tile_chains} gives chains {sorted(tile_chains)}, not 0 to 7")
    if sorted(top_chains) != list(range(32, 36)):
        fail(f"{arguments.chains} gives chains {sorted(top_chains)}, not 32 to 35")

    # Chain 8g+k is tile g's chain k, a lockup latch, which does not invert, and tile g+4's chain k. The two
    # halves invert alike, so the pair is always true.
    for g in range(4):
        for k in range(8):
            tile = tile_chains[k]
            expected[8 * g + k] = (2 * tile["length"], False)
    for port, chain in top_chains.items():
        expected[port] = (chain["length"], chain["inverted"])
    chain_count = 36

    # PHASES
    # A chain is applied on the shift clock of its first register and strobed on that of its last, which the
    # chain order file gives for each stage.
    if not arguments.chain_order or not os.path.exists(arguments.chain_order):
        fail(f"the chain order file {arguments.chain_order} is missing")
    clocks = {}
    current = None
    for number, line in enumerate(open(arguments.chain_order), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 8:
            current = clocks.setdefault(int(words[1]), [])
        elif words[0] in ("tile", "lockup"):
            continue
        elif len(words) == 4 and words[0].isdigit() and current is not None:
            match = re.fullmatch(r"shift_clk([0-3])", words[2])
            if not match:
                fail(f"{arguments.chain_order}:{number}: stage clock {words[2]} is no shift clock")
            current.append(match.group(1))
        else:
            fail(f"{arguments.chain_order}:{number}: unparsed line: {line.strip()}")
    if sorted(clocks) != list(range(chain_count)) or not all(clocks.values()):
        fail(f"{arguments.chain_order} does not give the stages of chains 0 to {chain_count - 1}")
    in_phase = "".join(clocks[c][0] for c in range(chain_count))
    out_phase = "".join(clocks[c][-1] for c in range(chain_count))
    print(f"phases in {in_phase}, out {out_phase}")

# BUILD
version = simulator_version("scan shift")
sources = [arguments.cells] + arguments.netlist
if arguments.level == "cluster":
    sources += [arguments.tile_netlist, "tb/tca_tb_fault_pkg.sv", arguments.sram_model]
bench = f"tca_{arguments.level}_scan_shift_tb"
sources.append(f"tb/{bench}.sv")
for path in sources:
    if not os.path.exists(path):
        fail(f"{path} is missing")

os.makedirs(arguments.work, exist_ok=True)
build_log = os.path.join(arguments.work, "build.log")
command = [
    "verilator", "--binary", "--timing", "--top-module", bench,
    "--Mdir", os.path.join(arguments.work, "obj"), "-j", str(arguments.threads),
    "--threads", str(MODEL_THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
    "--timescale", "1ns/1ps", "-O1", "--x-assign", "unique", "--x-initial", "unique",
] + sources
start = time.time()
run_tool("scan shift", command, build_log, arguments.timeout)
build_seconds = time.time() - start

# RUN
longest = max(length for length, _ in expected.values())
shifts = 2 * longest + 64
run_log = os.path.join(arguments.work, "run.log")
start = time.time()
phase_arguments = [f"+in_phase={in_phase}", f"+out_phase={out_phase}"] if arguments.level == "cluster" else []
run_tool("scan shift", [os.path.join(arguments.work, "obj", f"V{bench}"), f"+shifts={shifts}", f"+seed={arguments.seed}",
                        f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"] + phase_arguments,
         run_log, arguments.timeout)
run_seconds = time.time() - start

# RECORDED STREAMS
sent = {}
seen = {}
done = False
for line in open(run_log):
    words = line.split()
    if len(words) == 3 and words[0] in ("SCAN_IN", "SCAN_OUT"):
        (sent if words[0] == "SCAN_IN" else seen)[int(words[1])] = words[2]
    elif line.startswith("SCAN DONE"):
        done = True
    elif "BENCH FAIL" in line:
        fail(f"{line.strip()}, see {run_log}")
if not done:
    fail(f"the bench did not finish, see {run_log}")
for c in range(chain_count):
    if c not in sent or c not in seen or len(sent[c]) != shifts or len(seen[c]) != shifts:
        fail(f"chain {c} was not recorded over {shifts} shifts, see {run_log}")


# CHECK
# scan_out after shift t must be scan_in of shift t - length, with the chain's polarity, from the first shift at
# which the pattern reaches the output. The measured length is the one delay that matches, if any.
def as_number(bits):
    if any(bit not in "01" for bit in bits):
        return None
    return int(bits[::-1], 2)


def matches(out_bits, in_number, delay, inverted):
    window = shifts - delay
    mask = (1 << window) - 1
    output = as_number(out_bits[delay:])
    if output is None:
        return False
    if inverted:
        output ^= mask
    return output == in_number & mask


passed = 0
failed = 0
for c in range(chain_count):
    length, inverted = expected[c]
    polarity = "inverted" if inverted else "true"
    in_number = as_number(sent[c])
    if in_number is None:
        fail(f"chain {c}: scan_in was not driven to 0 or 1, see {run_log}")
    if matches(seen[c], in_number, length, inverted):
        passed += 1
        print(f"chain {c}: length {length}, {polarity}, pass")
        continue
    failed += 1
    found = [
        f"{delay} {'inverted' if flip else 'true'}"
        for delay in range(0, shifts - 64)
        for flip in (False, True)
        if matches(seen[c], in_number, delay, flip)
    ]
    measured = ", ".join(found) if found else "no length matches"
    print(f"chain {c}: length {length}, {polarity}, FAIL (measured {measured})")

print(f"longest chain {longest}, {shifts} shifts, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
print(f"simulator {version}, model threads {MODEL_THREADS}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
