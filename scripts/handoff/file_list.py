import argparse
import collections
import os
import re
import sys

CONTENTS = {
    "tca_tile": [
        ("tca_tile.lef", "abstract"),
        ("tca_tile_ss.lib", "timing model at SS, propagated clock, extracted parasitics"),
        ("tca_tile_tt.lib", "timing model at TT"),
        ("tca_tile_ff.lib", "timing model at FF"),
        ("tca_tile.gds", "layout"),
        ("tca_tile.v", "scan-inserted final netlist, without tap and fill cells"),
        ("tca_tile.spef", "parasitics of the one extraction, for every corner"),
        ("constraints/", "SDC of the func, shift and capture modes and the file they source"),
        ("tca_tile_chains.txt", "scan chain order, walked on the final database"),
    ],
    "tca_cluster": [
        ("tca_cluster.gds", "layout with the eight tiles merged"),
        ("tca_cluster.lef", "abstract"),
        ("tca_cluster_ss.lib", "timing model at SS, propagated clock, extracted parasitics"),
        ("tca_cluster_ff.lib", "timing model at FF"),
        ("tca_cluster.v", "scan-inserted final netlist, without tap and fill cells"),
        ("tca_tile.v", "the tile's final netlist, for a flat netlist of the cluster"),
        ("tca_cluster.spef", "parasitics of the one extraction, for every corner"),
        ("constraints/", "SDC of the func, shift and capture modes and the file they source"),
        ("tca_cluster_chains.txt", "scan chain order down to every tile register, walked on the final database"),
    ],
}

NOTES = """\
Notes

The timing models carry no driving cell on any port and were written one
corner per session with the clock alone (clk, 1000 ps), propagated through
the clock tree. The tile's models take a 20 ps transition at clk, the edge of
the buffer that the cluster places beside each tile's clock pin. The
cluster's models link the tile's models of the same corner and the SRAM's
typical model, so their SRAM arcs are estimates.

The common constraint file of each level sources /opt/signoff/sdc.tcl, which
is installed with the sign-off command and places the port budgets at the
mean clock arrival of the registers. It must be on the same path where the
constraints are read.

Chains 8g+k of the cluster pass chain k of tiles g and g+4, and chains 32+g
hold the top's own registers. Both shift on group g's clock (shift_clk0 to
shift_clk3 in the shift constraints). Every scan flop has only QN, so the
data inverts at each register. The chain files give the polarity at each
register's scan input and at scan_out.
"""


def describe_abstract(path):
    size = None
    edges = collections.Counter()
    obstructions = []
    pin = None
    use = "SIGNAL"
    first_rect = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, first_rect = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER" and (pin or in_obstruction):
            layer = words[1]
            if in_obstruction and re.fullmatch(r"M[0-9]", layer):
                obstructions.append(layer)
        elif words[0] == "RECT" and pin and first_rect is None:
            first_rect = (layer, *map(float, words[1:5]))
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND") and first_rect:
                layer, x1, y1, x2, y2 = first_rect
                width, height = size
                edge = ("south" if y1 == 0 else "west" if x1 == 0 else "north" if y2 >= height
                        else "east" if x2 >= width else "inside")
                edges[f"{edge} ({layer})"] += 1
            pin = None
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
    pins = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    return f"{size[0]:g} x {size[1]:g} um, signal pins: {pins}, obstructions on {', '.join(obstructions)}"


def describe_liberty(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
        if len(values) == 2:
            break
    return f"nominal {values.get('voltage', 0):g} V, {values.get('temperature', 0):g} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    args = parser.parse_args()

    lines = ["Drava-TCA hand-off views", ""]
    missing = []
    for level, entries in CONTENTS.items():
        lines.append(f"{level}/")
        for name, text in entries:
            path = os.path.join(args.handoff, level, name)
            if not os.path.exists(path):
                missing.append(f"{level}/{name}")
                continue
            if os.path.isdir(path):
                files = sorted(os.listdir(path))
                lines.append(f"  {name:<26} {text}: {', '.join(files)}")
            else:
                if name.endswith(".lef"):
                    text = f"{text}, {describe_abstract(path)}"
                elif name.endswith(".lib"):
                    text = f"{text}, {describe_liberty(path)}"
                lines.append(f"  {name:<26} {text}, {os.path.getsize(path):,} bytes")
        lines.append("")

    lines.append("Parasitics")
    lines.append("")
    lines.append("ASAP7 has one set of OpenRCX extraction rules (one process corner), so")
    lines.append("each level has one SPEF file, and every timing corner reads it. The")
    lines.append("corners differ in the cells only.")
    lines.append("")
    lines.append(NOTES)

    with open(os.path.join(args.handoff, "README.txt"), "w") as stream:
        stream.write("\n".join(lines))
    for name in missing:
        print(f"FAIL {name} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
