"""Causes of the endpoint slack moves outside the changed cones, stage by stage along each worst path."""

import argparse
import re
import sys

# A stage's delay moves when its own net's load or wire moved, or when the
# slew at its input moved. The first is put on the net, the second on the
# last net upstream whose stage moved for the first reason.
CAP_STEP = 0.02     # fF
SLEW_STEP = 0.2     # ps
LISTED = 0.1        # ps, smallest share printed

PIN_ROW = re.compile(r"^([\^v]) (\S+) \((.+)\)$")
KNOWN_ROW = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
                       r"time given to startpoint|time borrowed from endpoint|clock uncertainty|clock reconvergence pessimism|"
                       r"library (setup|hold) time|(input|output) external delay)$")

class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_names(path):
    try:
        with open(path) as stream:
            return {plain(line.strip()) for line in stream if line.strip()}
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


def read_pin_nets(path):
    """Net of every instance pin and port, from the first release's connection list."""
    nets = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with stream:
        for count, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0]:
                raise InputError(f"{path}:{count}: can't parse '{line.rstrip()}'")
            for pin in fields[1].split():
                nets[plain(pin.split(":")[0])] = plain(fields[0])
    if not nets:
        raise InputError(f"{path}: no net")
    return nets


def number(text, where):
    text = text.strip()
    if not text:
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def parse_report(lines, where):
    """Rows of one report_checks path: arrival part, then required part."""
    header = next((index for index, line in enumerate(lines) if line.lstrip().startswith("Cap ")), None)
    if header is None:
        raise InputError(f"{where}: no column header")
    columns = []
    for word in ("Cap", "Slew", "Delay", "Time"):
        end = lines[header].index(word) + len(word)
        columns.append(end)
    if "Description" not in lines[header]:
        raise InputError(f"{where}: no description column")
    if not re.match(r"^Startpoint: (\S+)", lines[0]):
        raise InputError(f"{where}: no startpoint")
    startpoint = lines[0].split()[1]
    parts = {"arrival": [], "required": []}
    part = "arrival"
    last = 0.0
    launch = None
    slack = None
    for offset, line in enumerate(lines[header + 2:], start=header + 3):
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if part == "summary":
            # the slack lines after the required time, whose numbers may run past the columns
            match = re.match(r"^\s*(-?\d+\.\d+)\s+(data required time|data arrival time|slack \((MET|VIOLATED)\))$", line)
            if not match:
                raise InputError(f"{where}, line {offset}: can't parse '{line.rstrip()}'")
            if match.group(2).startswith("slack"):
                slack = float(match.group(1))
                break
            continue
        fields = []
        begin = 0
        for end in columns:
            fields.append(number(line[begin:end], f"{where}, line {offset}"))
            begin = end
        description = line[columns[-1]:].strip()
        cap, slew, delay, time = fields
        if description == "data arrival time" and part == "arrival":
            part = "required"
            last = 0.0
            continue
        if description == "data required time" and part == "required":
            part = "summary"
            continue
        if delay is not None and time is not None and abs(time - last - delay) > 0.002:
            # an input delay from a reference pin is shown as a step in the time alone
            parts[part].append({"kind": "row", "name": "port reference",
                                "delay": time - last - delay})
        if time is not None:
            last = time
        match = PIN_ROW.match(description)
        if match:
            parts[part].append({"kind": "pin", "name": match.group(2), "edge": match.group(1), "cell": match.group(3),
                                "cap": cap, "slew": slew, "delay": delay})
        elif delay is not None and cap is None and KNOWN_ROW.match(description):
            clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", description)
            if clock and part == "arrival" and launch is None:
                launch = clock.group(1)
            parts[part].append({"kind": "row", "name": description, "delay": delay})
        else:
            raise InputError(f"{where}, line {offset}: can't parse '{line.rstrip()}'")
    if slack is None:
        raise InputError(f"{where}: no slack line")
    return {"startpoint": startpoint, "launch": launch, "slack": slack, **parts}


def read_references(path):
    """Port reference register and its clock arrival, by clock, from a slack table."""
    references = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    with stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# reference":
                if len(fields) != 4:
                    raise InputError(f"{path}: can't parse '{line.rstrip()}'")
                references[fields[1]] = (fields[2], fields[3])
    if not references:
        raise InputError(f"{path}: no port reference")
    return references


def read_paths(path):
    """Reports by (section, check, pin): section is 'path', or 'latch' for the path into a start latch."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    reports = {}
    key = None
    body = []
    for count, line in enumerate(lines + ["path\tend\tend"], start=1):
        fields = line.split("\t")
        if fields[0] in ("path", "latch") and len(fields) == 3:
            if key is not None:
                if not body or not any(text.startswith("Startpoint:") for text in body):
                    reports[key] = None
                else:
                    first = next(index for index, text in enumerate(body) if text.startswith("Startpoint:"))
                    reports[key] = parse_report(body[first:], f"{path}, {key[0]} {key[2]}")
            key = tuple(fields)
            body = []
        elif key is None:
            raise InputError(f"{path}:{count}: text before the first path")
        else:
            body.append(line)
    if not reports:
        raise InputError(f"{path}: no path")
    return reports


class Shares:
    """Slack moves put on nets and on named rows."""

    def __init__(self, pin_nets, rerouted, extracted, references):
        self.pin_nets = pin_nets
        self.references = references
        self.rerouted = rerouted
        self.extracted = extracted
        self.nets = {}
        self.rows = {}
        self.unexplained = 0.0

    def net_of(self, pin):
        return self.pin_nets.get(plain(pin))

    def add_net(self, net, share, old_cap, new_cap):
        entry = self.nets.setdefault(net, {"share": 0.0, "cap": None})
        entry["share"] += share
        if entry["cap"] is None and old_cap is not None and new_cap is not None:
            entry["cap"] = (old_cap, new_cap)

    def add_row(self, name, share):
        self.rows[name] = self.rows.get(name, 0.0) + share

    def label(self, net):
        entry = self.nets[net]
        if net in self.rerouted:
            kind = "routed again"
        elif net in self.extracted:
            kind = "extraction changed"
        else:
            kind = "extraction within 0.1 fF"
        if entry["cap"] and abs(entry["cap"][1] - entry["cap"][0]) >= CAP_STEP:
            kind += f", {entry['cap'][0]:.2f} to {entry['cap'][1]:.2f} fF"
        return f"{net} ({kind}) {entry['share']:+.2f}"


def walk(old_rows, new_rows, sign, shares):
    """Puts each row's delay move, times sign, on its cause."""
    source = None
    previous_input = None
    for old, new in zip(old_rows, new_rows):
        move = (new["delay"] - old["delay"]) * sign
        if old["kind"] == "row":
            if abs(move) > 0.0005:
                shares.add_row(old["name"], move)
            continue
        net = shares.net_of(old["name"])
        changed = net is not None and (net in shares.rerouted or net in shares.extracted)
        if old["cap"] is not None:
            # driver: its own net's load, or the slew at its input
            load_moved = new["cap"] is not None and abs(new["cap"] - old["cap"]) >= CAP_STEP
            input_moved = previous_input is not None and abs(previous_input[1] - previous_input[0]) >= SLEW_STEP
            if net is not None and (changed or load_moved):
                shares.add_net(net, move, old["cap"], new["cap"])
                source = net
            elif input_moved and source is not None:
                shares.add_net(source, move, None, None)
            else:
                shares.unexplained += move
            previous_input = None
        else:
            # load pin: the wire of the net that reaches it
            previous_input = (old["slew"], new["slew"])
            if changed:
                shares.add_net(net, move, None, None)
                source = net
            elif source is not None and abs(move) > 0.0005:
                shares.add_net(source, move, None, None)
            else:
                shares.unexplained += move


def same_rows(old_rows, new_rows):
    return [(row["kind"], row["name"]) for row in old_rows] == [(row["kind"], row["name"]) for row in new_rows]


def with_latch(old, new, old_reports, new_reports, check):
    """Arrival rows of both releases, with the path into a start latch's D in place of its clock and the time
    given to it, and the part of the time given that the arrival at D does not explain."""
    names = [row["name"] for row in old["arrival"]]
    if "time given to startpoint" not in names:
        return old["arrival"], new["arrival"], 0.0
    index = names.index("time given to startpoint")
    if index + 1 >= len(names):
        raise InputError(f"{check} {old['startpoint']}: nothing after the time given")
    key = ("latch", check, names[index + 1])
    latch_old, latch_new = old_reports.get(key), new_reports.get(key)
    if not latch_old or not latch_new or not same_rows(latch_old["arrival"], latch_new["arrival"]):
        return old["arrival"], new["arrival"], 0.0

    def moved(rows_old, rows_new):
        return sum(row["delay"] for row in rows_new) - sum(row["delay"] for row in rows_old)

    given = new["arrival"][index]["delay"] - old["arrival"][index]["delay"]
    residual = given - (moved(latch_old["arrival"], latch_new["arrival"])
                        - moved(old["arrival"][:index], new["arrival"][:index]))
    return (latch_old["arrival"] + old["arrival"][index + 2:], latch_new["arrival"] + new["arrival"][index + 2:],
            residual)


def explain(check, pin, old_reports, new_reports, shares):
    """Text of why one endpoint's path can't be split, or None and the slack move of its reports."""
    key = ("path", check, pin)
    if key not in old_reports or key not in new_reports:
        raise InputError(f"{check} {pin}: no path report in one release")
    old, new = old_reports[key], new_reports[key]
    if old is None or new is None:
        return "unconstrained in one release", None
    if old["startpoint"] != new["startpoint"]:
        return f"worst path changed, from {old['startpoint']} to {new['startpoint']}", None
    if not same_rows(old["arrival"], new["arrival"]) or not same_rows(old["required"], new["required"]):
        return f"worst path from {old['startpoint']} runs through other pins", None
    old_arrival, new_arrival, residual = with_latch(old, new, old_reports, new_reports, check)
    arrival_sign = -1.0 if check == "setup" else 1.0
    if abs(residual) > 0.0005:
        shares.add_row("time given to the start latch beyond its D arrival", residual * arrival_sign)
    walk(old_arrival, new_arrival, arrival_sign, shares)
    walk(old["required"], new["required"], -arrival_sign, shares)
    if "port reference" in shares.rows:
        old_pin, old_time = shares.references[0].get(old["launch"], ("none", "-"))
        new_pin, new_time = shares.references[1].get(new["launch"], ("none", "-"))
        name = (f"input delay counted from the {old['launch']} port reference, {old_pin} (mean arrival {old_time} ps), "
                f"now {new_pin} ({new_time} ps)")
        shares.rows[name] = shares.rows.pop("port reference")
    return None, new["slack"] - old["slack"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("moved", help="moved.txt of the endpoint slack comparison")
    parser.add_argument("paths", help="folder of the slack tables and path reports, as RELEASE_MODE_CORNER.tsv and .paths")
    parser.add_argument("--nets", required=True, help="first release's connection list of one mode and corner")
    parser.add_argument("--rerouted", required=True, help="nets that the ECO routed again")
    parser.add_argument("--extracted", required=True, help="nets whose extraction changed")
    parser.add_argument("--labels", default="1.1,1.2")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    old_label, new_label = arguments.labels.split(",")

    rerouted = read_names(arguments.rerouted)
    extracted = read_names(arguments.extracted)
    pin_nets = read_pin_nets(arguments.nets)
    try:
        with open(arguments.moved) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"{arguments.moved}: {error.strerror}") from None
    if not lines or not lines[0].startswith("mode\tcorner\tcheck\tendpoint"):
        raise InputError(f"{arguments.moved}:1: not a moved endpoint list")

    reports = {}
    references = {}
    results = []
    largest = {}
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise InputError(f"{arguments.moved}:{count}: can't parse '{line}'")
        mode, corner, check, pin, before, after, move, comparison = fields
        for label in (old_label, new_label):
            if (label, mode, corner) not in reports:
                reports[(label, mode, corner)] = read_paths(f"{arguments.paths}/{label}_{mode}_{corner}.paths")
                references[(label, mode, corner)] = read_references(f"{arguments.paths}/{label}_{mode}_{corner}.tsv")
        shares = Shares(pin_nets, rerouted, extracted,
                        (references[(old_label, mode, corner)], references[(new_label, mode, corner)]))
        note, traced = explain(check, pin, reports[(old_label, mode, corner)], reports[(new_label, mode, corner)],
                               shares)
        if note:
            results.append((mode, corner, check, pin, move, f"{note}; {comparison}"))
            continue
        total = sum(entry["share"] for entry in shares.nets.values()) + sum(shares.rows.values()) + shares.unexplained
        if abs(traced - float(move)) > 0.02 or abs(total - traced) > 0.05:
            raise InputError(f"{mode} {corner} {check} {pin}: the path reports move {traced:+.2f} ps, "
                             f"the comparison {float(move):+.2f} ps, the stages {total:+.2f} ps")
        items = sorted(shares.nets, key=lambda net: -abs(shares.nets[net]["share"]))
        parts = [shares.label(net) for net in items if abs(shares.nets[net]["share"]) >= LISTED]
        parts += [f"{name} {share:+.2f}" for name, share in sorted(shares.rows.items(), key=lambda item: -abs(item[1]))
                  if abs(share) >= LISTED]
        if abs(shares.unexplained) >= LISTED:
            parts.append(f"stages with no moved net or slew {shares.unexplained:+.2f}")
        results.append((mode, corner, check, pin, move, "; ".join(parts) + " ps"))
        shares_by_cause = [(net, shares.nets[net]["share"]) for net in items]
        shares_by_cause += [(name.split(",")[0], share) for name, share in shares.rows.items()]
        if shares_by_cause:
            cause = max(shares_by_cause, key=lambda item: abs(item[1]))[0]
            largest[cause] = largest.get(cause, 0) + 1

    with open(arguments.out, "w") as stream:
        stream.write("mode\tcorner\tcheck\tendpoint\tmove\tcauses\n")
        for row in results:
            stream.write("\t".join(row) + "\n")
    print(f"endpoint path causes: {len(results)} moved checks traced, written to {arguments.out}")
    for net, count in sorted(largest.items(), key=lambda item: (-item[1], item[0])):
        print(f"endpoint path causes: largest share on {net} in {count} checks")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"endpoint path causes: FAIL {error}", file=sys.stderr)
        sys.exit(1)
