"""Endpoint slack of two releases of the cluster, every mode and corner."""

import argparse
import math
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
HEADER = ["endpoint", "setup_ps", "hold_ps", "setup_arrival_ps", "setup_required_ps",
          "hold_arrival_ps", "hold_required_ps", "change"]
CHANGES = ("data", "clock", "wire", "-")


class InputError(Exception):
    pass


def number(text, path, count):
    if text == "inf":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{count}: '{text}' is not a slack in ps") from None


def read_run(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines:
        raise InputError(f"{path}: empty")
    if lines[0].split("\t") != HEADER:
        raise InputError(f"{path}:1: header is not '{' '.join(HEADER)}'")
    endpoints = {}
    references = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "# reference" and len(fields) == 4:
            references[fields[1]] = (fields[2], number(fields[3], path, count))
            continue
        if len(fields) != len(HEADER) or fields[-1] not in CHANGES or not fields[0]:
            raise InputError(f"{path}:{count}: can't parse '{line}'")
        if fields[0] in endpoints:
            raise InputError(f"{path}:{count}: {fields[0]} is listed twice")
        values = [number(field, path, count) for field in fields[1:7]]
        endpoints[fields[0]] = {
            "setup": (values[0], values[2], values[3]),
            "hold": (values[1], values[4], values[5]),
            "change": fields[7],
        }
    if not endpoints:
        raise InputError(f"{path}: no endpoint")
    return endpoints, references


def text(value):
    return "inf" if math.isinf(value) else f"{value:.2f}"


def cause(name, old, new, old_references, new_references):
    """The part of the slack move that the arrival, the required time and the port reference explain."""
    reasons = []
    if math.isinf(old[0]) or math.isinf(new[0]):
        return "timed in one release only"
    if "/" not in name:
        for clock, (pin, arrival) in sorted(new_references.items()):
            old_pin, old_arrival = old_references.get(clock, ("none", math.nan))
            if (old_pin, old_arrival) != (pin, arrival):
                reasons.append(f"{clock} port reference {old_pin} at {text(old_arrival)} ps, now {pin} at {text(arrival)} ps")
    arrival = new[1] - old[1]
    required = new[2] - old[2]
    if abs(arrival) > 0.005:
        reasons.append(f"arrival {arrival:+.2f} ps")
    if abs(required) > 0.005:
        reasons.append(f"required {required:+.2f} ps")
    return ", ".join(reasons) if reasons else "no path change"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="first release's files, as PREFIX_MODE_CORNER.tsv")
    parser.add_argument("new", help="second release's files, as PREFIX_MODE_CORNER.tsv")
    parser.add_argument("--labels", default="1.1,1.2", help="release names for the table")
    parser.add_argument("--threshold", type=float, default=2.0, help="smallest move reported, in ps")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--single", required=True)
    arguments = parser.parse_args()
    old_label, new_label = arguments.labels.split(",")

    rows = []
    moved = []
    single = []
    for mode in MODES:
        for corner in CORNERS:
            old, old_references = read_run(f"{arguments.old}_{mode}_{corner}.tsv")
            new, new_references = read_run(f"{arguments.new}_{mode}_{corner}.tsv")
            common = sorted(old.keys() & new.keys())
            if not common:
                raise InputError(f"{mode} {corner}: the two releases have no endpoint in common")
            for name in sorted(old.keys() - new.keys()):
                single.append((mode, corner, name, old_label))
            for name in sorted(new.keys() - old.keys()):
                single.append((mode, corner, name, new_label))

            for check in CHECKS:
                compared = 0
                counts = dict.fromkeys(CHANGES, 0)
                largest = 0.0
                for name in common:
                    before = old[name][check]
                    after = new[name][check]
                    if math.isinf(before[0]) and math.isinf(after[0]):
                        continue
                    compared += 1
                    move = math.inf if math.isinf(before[0]) or math.isinf(after[0]) else after[0] - before[0]
                    if abs(move) <= arguments.threshold:
                        continue
                    change = new[name]["change"]
                    counts[change] += 1
                    if change != "-":
                        continue
                    largest = move if abs(move) > abs(largest) else largest
                    moved.append((mode, corner, check, name, text(before[0]), text(after[0]), text(move),
                                  cause(name, before, after, old_references, new_references)))
                worst_old = min(value[check][0] for value in old.values())
                worst_new = min(value[check][0] for value in new.values())
                rows.append([mode, corner, check, str(compared), text(worst_old), text(worst_new),
                             str(counts["data"]), str(counts["clock"]), str(counts["wire"]), str(counts["-"]),
                             text(largest)])

    heading = ["Mode", "Corner", "Check", "Compared", f"Worst {old_label}", f"Worst {new_label}",
               "Moved in data cones", "Moved, clock changed", "Moved, wire or extraction changed", "Moved outside",
               "Largest outside"]
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.rst, "w") as stream:
        stream.write(f"Endpoint slack, release {old_label} against {new_label}\n")
        stream.write("=" * len(f"Endpoint slack, release {old_label} against {new_label}") + "\n\n")
        stream.write(f"Slacks are in ps. An endpoint has moved when its slack changed by more than "
                     f"{arguments.threshold:g} ps. {len(single)} endpoints exist in one release only.\n\n")
        stream.write(rule + "\n")
        stream.write("  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip() + "\n")
        stream.write(rule + "\n")
        for row in rows:
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        stream.write(rule + "\n")

    with open(arguments.moved, "w") as stream:
        stream.write("\t".join(["mode", "corner", "check", "endpoint", f"slack_{old_label}", f"slack_{new_label}",
                                "move", "cause"]) + "\n")
        for line in moved:
            stream.write("\t".join(line) + "\n")

    with open(arguments.single, "w") as stream:
        stream.write("\t".join(["mode", "corner", "endpoint", "release"]) + "\n")
        for line in single:
            stream.write("\t".join(line) + "\n")

    print(f"endpoint slack: {len(moved)} endpoints outside the changed cones moved by more than "
          f"{arguments.threshold:g} ps, {len(single)} in one release only")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"endpoint slack: FAIL {error}", file=sys.stderr)
        sys.exit(1)
