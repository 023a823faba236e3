"""Nets whose extracted capacitance differs between two SPEF files of one design."""

import argparse
import sys


class InputError(Exception):
    pass


def database_name(name):
    """SPEF escapes every hierarchy character, where the database keeps the escapes of bus brackets only."""
    for character in "./$":
        name = name.replace("\\" + character, character)
    return name


def read_totals(path):
    """Total capacitance of every net in pF, by the net's name."""
    names = {}
    totals = {}
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with stream:
        for count, line in enumerate(stream, start=1):
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "names":
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not fields[0].startswith("*"):
                    raise InputError(f"{path}:{count}: can't parse name map line '{line.strip()}'")
                names[fields[0]] = database_name(fields[1])
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{path}:{count}: can't parse '{line.strip()}'")
                name = names.get(fields[1], fields[1])
                try:
                    totals[name] = float(fields[2])
                except ValueError:
                    raise InputError(f"{path}:{count}: '{fields[2]}' is not a capacitance") from None
    if not names:
        raise InputError(f"{path}: no name map")
    if not totals:
        raise InputError(f"{path}: no net")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=0.1, help="smallest change listed, in fF")
    parser.add_argument("--out", required=True, help="one net name a line")
    arguments = parser.parse_args()

    old = read_totals(arguments.old)
    new = read_totals(arguments.new)
    changed = []
    for name, total in sorted(new.items()):
        if name not in old:
            changed.append(name)
        elif abs(total - old[name]) * 1000 > arguments.threshold:
            changed.append(name)
    with open(arguments.out, "w") as stream:
        for name in changed:
            stream.write(name + "\n")
    print(f"spef changes: {len(changed)} of {len(new)} nets new or changed by more than "
          f"{arguments.threshold:g} fF, {len(old.keys() - new.keys())} nets only in {arguments.old}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"spef changes: FAIL {error}", file=sys.stderr)
        sys.exit(1)
