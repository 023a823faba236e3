# Drava-TCA

Drava-TCA is a triangle-counting cluster for a graph-mining accelerator, built
in ASAP7 at 1.0 GHz. For each edge (a, b) that the host sends, one of eight
hash-intersection tiles builds a hash table of a's neighbour list and probes it
with b's list on four lanes, and the cluster returns the number of common
neighbours. The top level queues edge descriptors in four 256x64 SRAMs, fetches
lists from the fabric, runs SRAM BIST and divides the clock into four staggered
shift clocks for scan. The tile `tca_tile` is hardened once and placed eight
times in `tca_cluster`.

![cluster placed](runs/tca_cluster_placed.png)

## Status

This is the trial netlist: the RTL, benches, model and documents are complete,
and both levels are placed at full size at 1.0 GHz. Nothing is routed yet, so
**the design is not signed off**. The figures below come from the runs at
commit 5b31079 (RTL, flow and benches), recorded in [runs/](runs/runs.rst).
Timing at placement uses ideal clocks and placement parasitics, and the
cluster's figures rest on tile views written from the placed tile and on the
SRAM's typical-only model, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| probe rate, lowest tile | at least 3,000 per 1,000 cycles | 3,149 (tile bench), 3,143 (cluster bench) | `make bench` |
| tile port to count update | at most 8 cycles | 7 | tile bench, run latency |
| tile setup at SS, func / shift | clean | +16.4 ps / +2,926 ps at placement | `make tile-report` |
| tile hold at FF | clean | +15.3 ps at placement, ideal clocks | `make tile-report` |
| tile utilization | 54% | 52.9% of a 95.58 um square | `make tile-check` |
| tile cells (ENTRIES_PER_BANK 12) | about 25,000 | 29,013 placed | `make tile-place` |
| tile scan chains | 8, balanced within 5% | 8 of 744 to 745 flops | `make tile-check` |
| SLVT share | at most 28% | 8.3% (tile) | `make tile-report` |
| cluster setup at SS, func / shift / capture | clean | +48.3 ps (tile `scan_en` pins aside, see runs) / +11.9 ps / +63.5 ps at placement | `make cluster-report` |
| cluster hold at FF | clean | -10.5 ps at placement, ideal clocks, before hold repair | `make cluster-report` |
| cluster global route | no overflow | 0 on M2 to M7 | `make cluster-report` |
| cluster outline | about 360 x 245 um | 422.3 x 276.2 um, tiles R0 north and MX south, 8 um channels | `make cluster-place` |
| top chains 32 to 35 | balanced within 5% | 1,935 to 1,936 flops | `make cluster-place` |
| group skew, IR drop, DRC, LVS, antennas | see the specification | not run yet | |

## Closed and open

Closed at this commit:

- specification, interface and integration notes, and the design review record
  in [doc/](doc/)
- the Python reference model and its 59 tests
- the RTL of both levels, hand-written, at full size
- both benches: every run passes at both levels under `signoff run --only lock,design,bench`
- the mutant check at both levels: 28 of 30 and 19 of 20 caught in the tile,
  30 of 30 and 19 of 20 in the cluster
- constraints for `func`, `shift` and `capture` at both levels
- the flow through detailed placement at both levels, with scan inserted and
  stitched, and the floorplan check on the tile

Open (misses that were measured are listed with their figures in
`signoff/pending`):

- clock trees, routing, GDS, the tile's abstract from the routed tile, and every
  sign-off check after layout
- mutant survivors: three in the tile (argued by hand to change no output, not
  proved) and one control mutant at the cluster, see runs/runs.rst
- some older cluster-bench probe lists can hold an ID twice, which the
  interface forbids; counts stay consistent, but those lists are not legal
  fabric data
- coverage, gate-level simulation, the scan shift simulation, the four-state
  reset simulation, flat timing, group skew, IR in both modes and the BIST
  simulation on the final netlist
- the tile is above its planned size at the smallest accepted
  `ENTRIES_PER_BANK` (29,000 placed cells against 25,000)

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 check

It runs the model's tests, `signoff run --only lock,design,bench` and the
mutant check at both levels, the tile through global placement, `signoff run
--early` on the placed tile and on the synthesized cluster, and the floorplan
and scan check. Other targets:

| target | result |
|---|---|
| `make tile-place` | tile from RTL to detailed placement in `build/tca_tile/` |
| `make tile-report tile-check tile-image` | timing in every mode, the floorplan check, the layout picture |
| `make cluster-place` | cluster views, synthesis and placement in `build/tca_cluster/` |
| `make cluster-report cluster-picture` | cluster timing in every mode and its picture |
| `make bench`, `make mutants` | the function checks |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Tools

- `signoff`, the sign-off command that judges every level; only its SIGNOFF
  PASS counts as signed off
- OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform
- Yosys with `read_slang`, Verilator, KLayout
- Python 3 with pytest, which `.ci/run` installs

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the tile and cluster benches and the bench's SRAM model |
| `model/`, `tests/` | reference model and its tests, test inputs in `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the specification's limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
