# Drava-TCA

Drava-TCA is a triangle-counting cluster for a graph-mining accelerator, built
in ASAP7 at 1.0 GHz. For each edge (a, b) that the host sends, one of eight
hash-intersection tiles builds a hash table of a's neighbour list and probes it
with b's list on four lanes, and the cluster returns the number of common
neighbours. The top level queues edge descriptors in four 256x64 SRAMs, fetches
lists from the fabric, runs SRAM BIST and divides the clock into four staggered
shift clocks for scan. The tile `tca_tile` is hardened once and placed eight
times in `tca_cluster`.

![cluster layout](runs/tca_cluster_final.png)

## Status

The tile is signed off: `signoff run signoff/tca_tile.toml` ends in SIGNOFF
PASS (27 checks) on the tile rebuilt at 97.2 um with the synthesis hook that
keeps the RTL's register names (tile flow at 5ebad5e, the same as f93b954).
**The cluster is not signed off.** It was rebuilt to GDS with the fixes of
this round (flow at ec8c870: ports buffered, clock leaves balanced, read
streams over the tiles, new lockup latches) on the views of that tile, and
judged by `signoff run` without the function checks, which do not depend on the
layout and passed in CI. That run ends in SIGNOFF FAIL with slack, clocks and
electrical open and the goal on the bench figure unmeasured (the bench was left
out); DRC ran apart. The flow has no ECO stage on the routed cluster yet.
Cluster rows below marked "first pass" come from the runs at 348d738.
Every miss stands in `signoff/pending` with its figure, and the runs are
recorded in [runs/](runs/runs.rst) ([closure round](runs/closure_1.rst)).
Cluster figures rest on the tile's views and on the SRAM's typical-only model,
so they are estimates.

RTL freeze is declared at commit 5b31079, the last change to `rtl/`. No run
since has called for an RTL change. Later RTL changes need a reason from a
report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| probe rate, lowest tile | at least 3,000 per 1,000 cycles | 3,149 (tile bench), 3,143 (cluster bench) | `signoff run`, bench |
| tile port to count update | at most 8 cycles | 7 | tile bench, run latency |
| tile setup at SS, func / shift / capture | clean | +32.3 / +2,942 / +32.3 ps | `signoff run signoff/tca_tile.toml` |
| tile hold, worst corner (all modes) | clean | +7.1 ps (FF) | same |
| tile slew, DRC, LVS, IR | clean; IR 0.4% | 0 pins over; 0 / pass; 0.33% | same |
| tile outline and utilization | at most 9,550 um2; 54% +/- 2 | 97.2 um square (9,447.8 um2); 54.5% final | `signoff run`, goals; `make tile-check-final` |
| cluster setup at SS, func / shift | clean | 0.0 ps through a lockup latch (time borrowed) / **-76.6 ps**, req_ready into the request port register (first pass +33.5 / -29.3 ps) | `signoff run signoff/tca_cluster.toml` |
| cluster hold, worst corner | clean | **-27.7 ps** at FF, 336 func endpoints (first pass -47.7 ps) | same |
| cluster slew and ports | within 320 ps, every port buffered | **3 pins over** (group gate SE pins, worst 416 ps), 0 unbuffered ports (first pass 527 and 568) | same, electrical |
| port-register skew | within 50 ps of the mean | 36.6 ps at SS (first pass 89 ps); **6 clock pins over the 60 ps clock slew limit** | same, clocks |
| cluster DRC and LVS | no class beyond a stock block's | DRC pass on 241 of 1,204 windows (run apart), LVS pass, routing 0 violations | `signoff run`, drc, lvs, routing |
| cluster outline | at most 121,000 um2 | 428.8 x 279.4 um (119,810 um2), channels 8.19 um at most (limit 12) | `signoff run`, goals; `check_floorplan.tcl` |
| read streams | over the south tiles on M7 | 1,040 of 1,040 bits over their own tile in the guides; global-route overflow 0 (first pass 1,162) | `make cluster-grt` |
| keep-out 30 x 30 um | no cells, no signal wire below M7 | 0 cells, placement blockage in place; wires not yet judged on this round's routes | `check_floorplan.tcl` |
| group skew / separation in shift | under 100 ps / at least 0.8 ns | tree stage: every leaf of the four groups within 562 to 614 ps at SS (placement estimates); routed, this round: **115 to 201 ps** at SS (first pass 124 to 204 ps) | `clock_tree.tcl`; `make group-clocks` |
| scan chains | 8 a tile, 4 at the top, within 5% | tile 742 to 743; top 1,935 to 1,936 (0.05%), 3 crossings between groups through DHLx1 latches | `make tile-check-final`, `check_floorplan.tcl` |
| static IR, func | 0.4% tile, 2.0% top | 0.33% (tile); 1.50% / 1.77% (cluster, VDD / VSS, 149.3 mW) | `signoff run`, ir |
| BIST on the final netlist | first failing address of each macro | 12 of 12 (first pass) | `make bist-sim` |
| SLVT share | at most 28% | 8.19% (tile), 4.23% (cluster, global routes) | `make tile-check-final cluster-check` |
| coverage, lines / branches | at least 90% | tile 100% / 99.35%, cluster 100% / 99.67% | `signoff run`, coverage |
| mutants, all / control | 26 of 30, 14 of 20 | tile 28 / 19, cluster 30 / 20; tile 18, 23 and 103 proved equivalent | `signoff run`, mutants; `make formal` |

## Closed and open

Closed at this commit:

- specification, interface and integration notes, and the design review record
  in [doc/](doc/); the reference model and its tests; planned sizes measured
  on the synthesized netlists, and tile utilization defined on the final
  database
- the RTL of both levels at full size, frozen at 5b31079
- both benches, coverage above 90% at both levels, and the mutant check, all in
  CI; a proof that tile mutants 18, 23 and 103 change no output (`make formal`)
- the tile signed off at 97.2 um, with the `rtl` check passing once synthesis
  keeps the arrays' indices in the flip-flop names
- the cluster's read streams over the south tiles on M7 with no global-route
  overflow, ports buffered at placement, repeaters on long nets, every clock
  leaf balanced to the latest at the tree stage, lockup latches that keep the
  whole interval between groups
- the project's scripts: floorplan and scan targets at both levels, the scan
  shift simulation through all 36 chains, the four-state reset simulation,
  BIST on the final netlist, flat timing (every register clocked in every
  mode), group skew and separation, scan-enable settling, shift IR and the IR
  maps, each seen failing on its case in `tests/cases/`

Open (each stands in `signoff/pending` with its figure):

- the cluster's routed database of this round: hold, shift setup on req_ready,
  3 slew pins, 6 clock slew pins (see `signoff/pending`); the scan, BIST and
  reset simulations, scan-enable settling and shift IR ran on the first pass's
  databases only
- the ECO stage on the routed cluster (hold, slew and setup repair, the clock
  balance again on extracted parasitics, incremental routing) was developed on
  the first pass's routed database and is not yet part of the flow; its full
  reroute took over an hour at 4 threads
- group skew and separation, port-register skew and flat timing, measured on
  the first pass (see `signoff/pending`)
- `make signoff` has not yet run as one command from a clean checkout; the
  levels and scripts ran one by one
- tile hold margin: +7.1 ps at FF against the first pass's +9.6 ps; 6 ps more
  repair margin brought the final utilization to 56.1%, over 54% +/- 2, and was
  taken back

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 check

It runs the model's tests, `signoff run --only lock,design,bench,coverage` and
the mutant check at both levels, the four-state reset simulation, the tile
through global placement, `signoff run --early` on the placed tile and on the
synthesized cluster, and the floorplan and scan check. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, then every script below; hours |
| `make tile-gds`, `make cluster-gds` | one level to GDS in `build/tca_tile/final/` or `build/tca_cluster/final/` |
| `make handoff` | GDS, abstract, Liberty per corner, netlists, SPEF, SDC and chain order in `build/handoff/` |
| `make scan-sim reset-sim bist-sim` | scan shift through every chain, four-state reset, BIST on the final netlist |
| `make flat-timing group-clocks se-settling` | flat timing of both levels in every mode and corner, group skew and separation, scan-enable settling against its four-cycle window |
| `make formal` | proofs that tile mutants 18, 23 and 103 change no output |
| `make tile-check-final cluster-check` | floorplan, keep-out, SLVT, channel and chain targets on the final databases |
| `make ir-shift ir-maps` | `shift` IR with random scan fill, IR maps of both modes |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.

## Tools

- `signoff`, the sign-off command that judges every level; only its SIGNOFF
  PASS counts as signed off
- OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform
- Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
- SymbiYosys with Yices, for `make formal`
- Python 3 with pytest, which `.ci/run` installs

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the tile and cluster benches, the SRAM model, the netlist benches and cell models |
| `model/`, `tests/` | reference model and its tests, bad inputs of the own checks in `tests/cases/` |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level, the scripts' make fragments |
| `scripts/` | floorplan, timing, clock, IR and simulation checks |
| `signoff/` | sign-off configurations, the specification's limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `formal/` | SymbiYosys proofs that surviving tile mutants change no output |
| `runs/` | run table, run records, layout pictures, IR maps, recorded figures |
