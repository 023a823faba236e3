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

**The block is not signed off.** The tile ends in SIGNOFF PASS. The cluster
is open in `slack` and in the project's flat timing, as listed below and in
`signoff/pending`.

| release | commit | build inputs of | `tca_tile` | `tca_cluster` |
|---|---|---|---|---|
| 1.0 | f2dd36d | c846882 | SIGNOFF PASS | SIGNOFF OPEN (slack) |

Release 1.0's figures come from `make signoff` at c846882 from a clean
checkout (record in [runs/closure_3.rst](runs/closure_3.rst) and
[runs/closure_4.rst](runs/closure_4.rst)). Since then the cluster's flow and
constraints have changed (record in [runs/closure_5.rst](runs/closure_5.rst)):
the scan outputs are held low by `test_mode` and timed against the strobe that
reads them, the result and request ports sit beside their pins, every repair
comes before the one detailed route and only threshold-voltage swaps after it,
and the tile's FF view carries early clock-to-output arrivals. `make signoff`
has not yet run at these changes. The cluster column below comes from one
build of the cluster at CLUSTER_COMMIT on the tile of c846882, whose build
inputs the tile still has, judged by `signoff run` and the project's scripts on
that build.

Cluster figures rest on the tile's views and on the SRAM's typical-only model,
so they are estimates. RTL freeze is declared at commit 5b31079, the last
change to `rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | specification | measured at c846882 | run |
|---|---|---|---|
| probe rate, lowest tile | at least 3,000 per 1,000 cycles | 3,149 (tile bench), 3,143 (cluster bench) | `signoff run`, bench |
| tile port to count update | at most 8 cycles | 7 | tile bench, run latency |
| tile setup at SS, func / shift / capture | clean; margin at least +15.3 ps | +16.5 / +2,926.5 / +16.5 ps | `signoff run signoff/tca_tile.toml`, SIGNOFF PASS |
| tile hold, worst corner (all modes) | clean; margin at least +9.6 ps | +13.6 ps (FF) | same |
| tile slew, DRC, LVS, IR | clean; IR 0.4% | 0 pins over; pass / pass; 0.33% | same |
| tile outline and utilization | at most 9,550 um2; 54% +/- 2 | 97.2 um square (9,447.8 um2); 54.9% final | `signoff run`, goals; `make tile-check-final` |
| cluster setup at SS, func / shift | clean | 0.0 ps / **-2.0 ps**, 1 endpoint (res_ready) | `signoff run signoff/tca_cluster.toml` |
| cluster hold, worst corner | clean | **-0.6 ps** at FF, 1 endpoint (rd5_data[121]) | same |
| cluster slew and ports | within 320 ps, every port buffered | 0 pins over, tile pins included | same, electrical |
| port-register skew, clock slew | within 50 ps of the mean; 60 ps at TT | 37.2 ps at SS; worst clock pin 44.6 ps | same, clocks |
| cluster DRC and LVS | no class beyond a stock block's | DRC pass, LVS pass, router 0 violations | same, drc, lvs, routing |
| cluster outline | at most 121,000 um2 | 428.8 x 279.4 um (119,806.7 um2), channels 8.19 um at most (limit 12) | same, goals; `make cluster-check` |
| read streams | over the south tiles on M7 | every rd pin under its own south tile; M7 wiring over the tiles in the layout picture | `make cluster-check`, runs/tca_cluster_final.png |
| keep-out 30 x 30 um | no cells, no signal wire below M7 | 0 cells, 0 nets on M6 or below inside | `make cluster-check` |
| group skew / separation in shift | under 100 ps / at least 0.8 ns | 50.0 / 54.9 / 46.5 / 76.1 ps at SS on midway arrivals; 866 ps or more | `make group-clocks` |
| flat timing, both levels | clean | setup **-8.8 ps** at SS (scan_out[26], func and capture), **-2.0 ps** in shift; hold **-0.4 ps** at FF | `make flat-timing` |
| scan-enable settling | within 4 cycles | +1,265.8 ps setup at SS, +112.4 ps hold at FF | `make se-settling` |
| scan chains | 8 a tile, 4 at the top, within 5% | tile 742 to 743; top 1,935 to 1,936 (0.05%); every chain shifts in simulation (8 and 36) | `make cluster-check`, `make scan-sim` |
| static IR, func | 0.4% tile, 2.0% top | 0.33% (tile); 1.14% VDD, 1.24% VSS (cluster, 149.4 mW); `shift` 0.92% / 0.86% | `signoff run`, ir |
| BIST on the final netlist | first failing address of each macro | 12 of 12 | `make bist-sim` |
| SLVT share | at most 28% | 8.05% (tile), 3.94% (cluster) | `make tile-check-final cluster-check` |
| coverage, lines / branches | at least 90% | tile 100% / 99.35%, cluster 100% / 99.67% | `signoff run`, coverage |
| mutants, all / control | 26 of 30, 14 of 20 | tile 28 / 19, cluster 30 / 20; tile 18, 23 and 103 proved equivalent | `signoff run`, mutants; `make formal` |

## Closed and open

Closed at this commit:

- specification, interface and integration notes, and the design review record
  in [doc/](doc/), checked against the RTL; the reference model and its tests
- the RTL of both levels at full size, frozen at 5b31079
- both benches, coverage above 90% at both levels, and the mutant check, all in
  CI; a proof that tile mutants 18, 23 and 103 change no output (`make formal`)
- the tile signed off in `make signoff`, its margins above the first pass's
  (+16.5 ps setup, +13.6 ps hold)
- `make signoff` as one command from a clean checkout, and `make handoff` on
  its databases, read back in a fresh session
- the cluster's clocks: group skew, separation, port-register skew and clock
  slew within their limits, with data clock gates placed beside their trees
  and padding buffers placed and sized by their sinks' spread
- static IR with each bump fed along its whole pad
- slew limits on every pin of the timing views, which the top now repairs to
- the project's scripts, each seen failing on its case in `tests/cases/`

Open (each in `signoff/pending` with its figure and cause):

- cluster hold -0.6 ps at FF (rd5_data[121]) and shift setup -2.0 ps at SS
  (res_ready), one endpoint each; the ECO's full reroute moves port nets by up
  to 22 ps after their repair, and the res_ready fanout starts 160 um from its
  pin; the next attempt keeps the fourth round's port hold margin and places
  the request and result port registers beside their pins
- flat timing -8.8 ps at scan_out[26] in `func` and `capture`, which the tile
  views read as passing (a reference register about 4 ps apart and the
  tile's output model)
- the FF timing views carry the late clock-to-output arrival only, 7 to
  10.5 ps optimistic for hold on the tile's registered outputs; the cluster's
  ECO keeps a 15 ps hold margin and flat timing checks it
- release 1.0 is tagged although the block is not signed off, with the
  misses above

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 check

It runs the model's tests, `signoff run --only lock,design,bench,coverage` and
the mutant check at both levels, the four-state reset simulation, the tile
through global placement, `signoff run --early` on the placed tile and on the
synthesized cluster, and the floorplan and scan check. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, then every script below; 3 h 32 min at c846882 |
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
