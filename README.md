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
misses one hold path by 0.15 ps at FF, and flat timing misses by 16.3 ps in
setup on one scan input, as listed below and in `signoff/pending`.

| release | commit | build inputs of | `tca_tile` | `tca_cluster` |
|---|---|---|---|---|
| 1.0 | f2dd36d | c846882 | SIGNOFF PASS | SIGNOFF OPEN (slack) |

Release 1.0's figures come from `make signoff` at c846882 from a clean
checkout (record in [runs/closure_3.rst](runs/closure_3.rst) and
[runs/closure_4.rst](runs/closure_4.rst)). `make signoff` ran again at e690f49
from a clean checkout with the flow of the fifth round
([runs/closure_5.rst](runs/closure_5.rst)): the tile signed off as before, and
the cluster failed in slack (shift setup -14.8 ps on the request port's spare
register, hold -3.6 ps at FF) with one clock pin's slew open, and its scan shift
simulation did not start (record in [runs/closure_6.rst](runs/closure_6.rst)).
The skid buffer, the repair stage and the chain tracer have changed since. The
cluster column below comes from one build of the cluster at 52f1d10, made in
the build folder with `make cluster-gds` on the tile of c846882, whose build
inputs the tile still has, and judged by `signoff run` and the project's
scripts at 8c3ea21, whose changes since 52f1d10 touch no build input. It is
not a clean checkout, so no release carries it.

Cluster figures rest on the tile's views and on the SRAM's typical-only model,
so they are estimates. RTL freeze is declared at commit 5b31079. Since then
`rtl/` changed once, at 61e114f, where the skid buffer's spare register stopped
taking its load enable from the ready input, for the sign-off report named in
that commit and in runs/closure_6.rst.

The tile column of this round comes from `make signoff` at e690f49, whose tile
build inputs are those of c846882. The cluster columns give release 1.0
(`make signoff` at c846882) and the cluster build at 52f1d10.

| target | specification | release 1.0 (c846882) | e690f49 tile, 52f1d10 cluster | run |
|---|---|---|---|---|
| probe rate, lowest tile | at least 3,000 per 1,000 cycles | 3,149 (tile bench), 3,143 (cluster bench) | 3,149 (tile bench), 3,143 (cluster bench) | `signoff run`, bench |
| tile port to count update | at most 8 cycles | 7 | 7 | tile bench, run latency |
| tile setup at SS, func / shift / capture | clean; margin at least +15.3 ps | +16.5 / +2,926.5 / +16.5 ps | +16.5 / +2,926.5 / +16.5 ps, SIGNOFF PASS | `signoff run signoff/tca_tile.toml` |
| tile hold, worst corner (all modes) | clean; margin at least +9.6 ps | +13.6 ps (FF) | +13.6 ps (FF) | same |
| tile slew, DRC, LVS, IR | clean; IR 0.4% | 0 pins over; pass / pass; 0.33% | same as release 1.0 | same |
| tile outline and utilization | at most 9,550 um2; 54% +/- 2 | 97.2 um square (9,447.8 um2); 54.9% final | same as release 1.0 | `signoff run`, goals; `make tile-check-final` |
| cluster setup at SS, func / shift / capture | clean | 0.0 ps (latch borrowing) / **-2.0 ps** / 0.0 ps | 0.0 ps in every mode, set by lockup latches that borrow; shift passes at every corner | `signoff run signoff/tca_cluster.toml`, slack |
| cluster hold, worst corner | clean | **-0.6 ps** at FF (rd5_data[121]) | **-0.15 ps** at FF in func and capture, one endpoint; +0.6 ps in shift | same |
| cluster slew and ports | within 320 ps, every port buffered | 0 pins over | 0 pins over | same, electrical |
| port-register skew, clock slew | within 50 ps of the mean; 60 ps at TT | 37.2 ps; 44.6 ps | 24.8 ps; 48.7 ps | same, clocks |
| cluster DRC and LVS | no class beyond a stock block's | pass, pass, router 0 | pass, pass, router 0 | same, drc, lvs, routing |
| cluster outline | at most 121,000 um2 | 428.8 x 279.4 um, channels 8.19 um at most (limit 12) | same | same, goals; `make cluster-check` |
| read streams | over the south tiles on M7 | every rd pin under its own south tile | same | `make cluster-check`, runs/tca_cluster_final.png |
| keep-out 30 x 30 um | no cells, no signal wire below M7 | 0 cells, 0 nets | 0 cells, 0 nets | `make cluster-check` |
| group skew / separation in shift | under 100 ps / at least 0.8 ns | 50.0 / 54.9 / 46.5 / 76.1 ps; 866 ps or more | 35.4 / 53.1 / 51.8 / 90.2 ps; 840.9 ps or more | `make group-clocks` |
| flat timing, both levels | clean, every mode and corner | setup **-8.8 ps** (scan_out[26]), **-2.0 ps** in shift; hold **-0.4 ps** at FF | setup **-16.3 ps** at SS in func and capture (scan_in[27]), shift clean; hold **-0.1 ps** at FF, +31.2 ps at SS | `make flat-timing` |
| scan-enable settling | within 4 cycles | +1,265.8 ps setup, +112.4 ps hold | +1,071.1 ps setup at SS, +53.3 ps hold at FF | `make se-settling` |
| scan chains | 8 a tile, 4 at the top, within 5% | tile 742 to 743; top 1,935 to 1,936; 8 and 36 shift | top 1,935 to 1,936 (0.05%); 36 of 36 shift on the phases of the chain order file | `make cluster-check`, `make scan-sim` |
| static IR, func | 0.4% tile, 2.0% top | 0.33% (tile); 1.14% VDD, 1.24% VSS | 1.14% VDD, 1.26% VSS (151.7 mW); `shift` 1.34% VDD, 1.12% VSS with the tile's share | `signoff run`, ir; `make ir-shift` |
| BIST on the final netlist | first failing address of each macro | 12 of 12 | 12 of 12 | `make bist-sim` |
| SLVT share | at most 28% | 8.05% (tile), 3.94% (cluster) | 3.12% (cluster) | `make cluster-check` |
| coverage, lines / branches | at least 90% | tile 100% / 99.35%, cluster 100% / 99.67% | cluster 100% / 99.67% | `signoff run`, coverage |
| mutants, all / control | 26 of 30, 14 of 20 | tile 28 / 19, cluster 30 / 20; tile 18, 23 and 103 proved equivalent | cluster 30 / 20 | `signoff run`, mutants; `make formal` |

## Closed and open

Closed:

- specification, interface and integration notes, and the design review record
  in [doc/](doc/); the reference model and its tests
- the RTL of both levels at full size, frozen at 5b31079 but for one change to
  the skid buffer at 61e114f, whose reason is a sign-off report
- both benches, coverage above 90% at both levels and the mutant check, all in
  CI; a proof that tile mutants 18, 23 and 103 change no output (`make formal`)
- the tile signed off (+16.5 ps setup, +13.6 ps hold), again by `make signoff`
  at e690f49
- on the cluster build at 52f1d10: setup clean in every mode and corner on the
  tile views, shift included; clock slew, port-register skew, electrical, DRC,
  LVS, routing, equivalence, IR, group skew and separation, chains, scan shift
  and BIST
- the scan outputs, held low by `test_mode` in mission mode and timed in
  capture against the strobe that reads them; the scan ports of the top chains
  on the phases of their first and last registers
- the result and request ports beside their pins (runs/tca_cluster_ports.png),
  and the ready inputs no longer reach the skid buffers' spare registers
- every repair before the one detailed route, and only threshold-voltage swaps
  after it; clock pins far from their driver get a buffer of their own
- the port reference of each mode within 17 ps of the mean arrival at the
  registers that capture each stream (`make port-reference` on the build at
  52f1d10)
- netlist simulations on a single-threaded Verilator model, with the simulator's
  version in each run; one SPEF per level in the hand-off

Open (each in `signoff/pending` with its figure and cause):

- cluster hold -0.15 ps at FF in func and capture on one path whose data side
  is RVT already, so the threshold-voltage step after the route cannot slow it
- flat timing, setup -16.3 ps at SS in func and capture on scan_in[27] into
  tile 3, which the tile views pass by +24.7 ps; the views' setup constraints
  on tile inputs are scalars written for a sharp edge, and this pin receives a
  170 ps one
- the cluster build at 52f1d10 is not a clean checkout, and `make signoff` has
  not run at that commit, so no release carries it
- the flow's own chain file numbers the top chains 0 to 3 (review finding T3)

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 check

It runs the model's tests, `signoff run --only lock,design,bench,coverage` and
the mutant check at both levels, the four-state reset simulation, the tile
through global placement, `signoff run --early` on the placed tile and on the
synthesized cluster, and the floorplan and scan check. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, then every script below; 3 h 26 min at e690f49 |
| `make tile-gds`, `make cluster-gds` | one level to GDS in `build/tca_tile/final/` or `build/tca_cluster/final/` |
| `make handoff` | GDS, abstract, Liberty per corner, netlists, SPEF, SDC and chain order in `build/handoff/` |
| `make scan-sim reset-sim bist-sim` | scan shift through every chain, four-state reset, BIST on the final netlist |
| `make port-reference` | each mode's port reference against the mean clock arrival at the registers behind each input stream, at SS |
| `make flat-timing group-clocks se-settling` | flat timing of both levels in every mode and corner, group skew and separation, scan-enable settling against its four-cycle window |
| `make formal` | proofs that tile mutants 18, 23 and 103 change no output |
| `make tile-check-final cluster-check` | floorplan, keep-out, SLVT, channel and chain targets on the final databases |
| `make ir-shift ir-maps` | `shift` IR with random scan fill, IR maps of both modes |
| `make cluster-port-picture cluster-layout-picture` | the stream ports on the placed spine, and the routed cluster, in `runs/` |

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
