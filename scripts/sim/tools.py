import subprocess
import sys


def fail(check, message):
    print(f"{check}: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run_tool(check, command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(check, f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(check, f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        fail(check, f"{command[0]} ended with code {result.returncode}, see {log_path}")


# Verilator 5.046 stops in its thread scheduler on the cluster netlist with --threads 4
# (Internal Error: V3TSP.cpp:355, No unmarked edges found in tour), so the netlist models
# are built single-threaded. The C++ compile keeps its parallel jobs.
MODEL_THREADS = 1


def simulator_version(check):
    try:
        result = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=60)
    except FileNotFoundError:
        fail(check, "verilator is not installed")
    if result.returncode != 0 or not result.stdout.strip():
        fail(check, "verilator --version gave no version")
    return result.stdout.strip().splitlines()[0]
