# Drava-TCA

Drava-TCA is a triangle-counting cluster for a graph-mining accelerator, built
in ASAP7 at 1.0 GHz. For each edge (a, b) that the host sends, one of eight
hash-intersection tiles builds a hash table of a's neighbour list and probes it
with b's list on four lanes, and the cluster returns the number of common
neighbours. The top level queues edge descriptors in four 256x64 SRAMs, fetches
lists from the fabric, runs SRAM BIST and divides the clock into four staggered
shift clocks for scan. The tile `tca_tile` is hardened once and placed eight
times in `tca_cluster`.

![cluster floorplan](runs/tca_cluster_floorplan.svg)

## Status

**The block is not signed off.** The tile is: `signoff run signoff/tca_tile.toml`
ends in SIGNOFF PASS (28 checks) on the tile after its ECO stage (tile flow at
83412b8 from its routed database of 5ebad5e). The cluster's ECO stage (flow at
83412b8, run on the routed cluster of ec8c870 with the views of that tile)
leaves `signoff run signoff/tca_cluster.toml` at SIGNOFF OPEN with four small
misses, each in `signoff/pending` with its figure and cause: hold -1.5 ps at
FF on one port path, 3 clock pins over the clock slew limit, static IR on VDD
2.66% with the floorplan's bump feed points, and in the project's own checks
group 3's skew (115.5 ps) and flat timing (-13.8 ps setup). `make signoff` has
not yet run as one command from a clean checkout: the ECO stages ran on the
previous round's routes, and the simulations, shift IR and settling check ran
on older databases. The runs are recorded in [runs/](runs/runs.rst)
([second closure round](runs/closure_2.rst), [first](runs/closure_1.rst)).
Cluster figures rest on the tile's views and on the SRAM's typical-only model,
so they are estimates.

RTL freeze is declared at commit 5b31079, the last change to `rtl/`. No run
since has called for an RTL change. Later RTL changes need a reason from a
report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| probe rate, lowest tile | at least 3,000 per 1,000 cycles | 3,149 (tile bench), 3,143 (cluster bench) | `signoff run`, bench |
| tile port to count update | at most 8 cycles | 7 | tile bench, run latency |
| tile setup at SS, func / shift / capture | clean; margin at least +15.3 ps | +33.9 / +2,944 / +33.9 ps | `signoff run signoff/tca_tile.toml` after the tile ECO |
| tile hold, worst corner (all modes) | clean; margin at least +9.6 ps | +13.6 ps (FF; +7.1 ps before the ECO) | same |
| tile slew, DRC, LVS, IR | clean; IR 0.4% | 0 pins over; 0 / pass; 0.33% | same |
| tile outline and utilization | at most 9,550 um2; 54% +/- 2 | 97.2 um square (9,447.8 um2); 54.9% final | `signoff run`, goals; `make tile-check-final` |
| cluster setup at SS, func / shift | clean | 0.0 ps through a lockup latch (time borrowed) / passes (before the ECO -76.6 ps) | `signoff run signoff/tca_cluster.toml` after the cluster ECO |
| cluster hold, worst corner | clean | **-1.5 ps** at FF, 1 endpoint, rd7_data[4] (before the ECO -27.7 ps, 336 endpoints) | same |
| cluster slew and ports | within 320 ps, every port buffered | 0 pins over (before the ECO 3, the group gates' shared tie cell), 0 unbuffered ports | same, electrical |
| port-register skew | within 50 ps of the mean | 28.9 ps at SS; **3 clock pins over the 60 ps clock slew limit** at TT, worst 115.6 ps | same, clocks |
| cluster DRC and LVS | no class beyond a stock block's | DRC pass (in the sign-off run, 241 windows), LVS pass, routing 0 violations | `signoff run`, drc, lvs, routing |
| cluster outline | at most 121,000 um2 | 428.8 x 279.4 um (119,810 um2), channels 8.19 um at most (limit 12) | `signoff run`, goals; `check_floorplan.tcl` |
| read streams | over the south tiles on M7 | 1,040 of 1,040 bits over their own tile in the guides; global-route overflow 0 (first pass 1,162); every rd pin under its own south tile | `make cluster-grt`, `make cluster-check` |
| keep-out 30 x 30 um | no cells, no signal wire below M7 | 0 cells, 0 nets on M6 or below inside | `make cluster-check` after the ECO |
| group skew / separation in shift | under 100 ps / at least 0.8 ns | 45.6 / 63.4 / 76.6 / **115.5 ps** at SS on midway arrivals (early-to-late span 116 to 189 ps); 826 ps or more | `make group-clocks` after the ECO |
| flat timing, both levels | clean | setup **-13.8 ps** at SS (scan_out[16], func and capture), hold **-1.8 ps** at FF | `make flat-timing` after both ECOs |
| scan chains | 8 a tile, 4 at the top, within 5% | tile 742 to 743; top 1,935 to 1,936 (0.05%), 3 crossings between groups through DHLx1 latches | `make tile-check-final`, `check_floorplan.tcl` |
| static IR, func | 0.4% tile, 2.0% top | 0.33% (tile); **2.66%** VDD at the floorplan's bump feed points (1.50% / 1.78% at the first pass's, 1.62 um lower) | `signoff run`, ir |
| BIST on the final netlist | first failing address of each macro | 12 of 12 (first pass; not rerun since) | `make bist-sim` |
| SLVT share | at most 28% | 8.05% (tile), 4.07% (cluster) | `make tile-check-final cluster-check` |
| coverage, lines / branches | at least 90% | tile 100% / 99.35%, cluster 100% / 99.67% | `signoff run`, coverage |
| mutants, all / control | 26 of 30, 14 of 20 | tile 28 / 19, cluster 30 / 20; tile 18, 23 and 103 proved equivalent | `signoff run`, mutants; `make formal` |

## Closed and open

Closed at this commit:

- specification, interface and integration notes, and the design review record
  in [doc/](doc/), checked against the RTL; the reference model and its tests
- the RTL of both levels at full size, frozen at 5b31079
- both benches, coverage above 90% at both levels, and the mutant check, all in
  CI; a proof that tile mutants 18, 23 and 103 change no output (`make formal`)
- the tile signed off at 97.2 um with an ECO stage on its routed database, its
  margins above the first pass's (+33.9 ps setup, +13.6 ps hold)
- the cluster's ECO stage: tie cells, clock leaf drivers, hold, setup and slew
  repair per mode and corner, one full reroute, threshold-voltage swaps; port
  budgets read after the parasitics in every flow session
- the cluster's read streams over the south tiles on M7, ports buffered,
  every pin on its edge, keep-out clear, lockup latches that keep the whole
  interval between groups
- `make handoff`: abstracts, Liberty per corner, GDS, netlists, SPEF,
  constraints and chain order of both levels, read back in a fresh session
- the project's scripts, each seen failing on its case in `tests/cases/`, and
  one floorplan picture drawn from the database

Open (each stands in `signoff/pending` with its figure and cause):

- cluster hold -1.5 ps at FF on one port path, and 3 clock pins over the clock
  slew limit; both need another route of the cluster
- cluster static IR on VDD 2.66% with the floorplan's bump feed points
- group 3 skew 115.5 ps at SS; a rebalance of the routed clock leaves was
  tried and not kept (see the second closure round)
- flat timing: setup -13.8 ps at SS on scan_out[16], hold -1.8 ps at FF
- `make signoff` has not run as one command from a clean checkout; the scan,
  BIST and reset simulations, shift IR and scan-enable settling have not been
  rerun on the databases of this round
- release 1.0 is not tagged: the block is not signed off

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
