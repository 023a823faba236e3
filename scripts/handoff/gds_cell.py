import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instances", type=int, required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []

    top = layout.cell(args.top)
    cell = layout.cell(args.cell)
    if top is None:
        faults.append(f"no top cell {args.top}")
    if cell is None:
        faults.append(f"no cell {args.cell}")

    # A merge that misses the macro's GDS still leaves the cell that the DEF
    # names, empty, so the layers under the cell and its subcells are counted.
    if cell is not None:
        layers = [str(layout.get_info(layer)) for layer in layout.layer_indexes()
                  if not cell.begin_shapes_rec(layer).at_end()]
        box = cell.dbbox()
        print(f"{args.cell}: geometry on {len(layers)} layers, bounding box {box.width():.3f} x {box.height():.3f} um, "
              f"{len(list(cell.each_child_cell()))} subcells")
        if not layers:
            faults.append(f"{args.cell} holds no geometry")

    if top is not None and cell is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        print(f"{args.top}: {placed} placements of {args.cell}")
        if placed != args.instances:
            faults.append(f"{args.top} places {args.cell} {placed} times, not {args.instances}")

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
