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

**Releases 1.1, 1.2 and 1.3 are signed off at both levels. Release 1.3
(d5d8be6, built from the inputs of 93afe9c) is the one to integrate.**
Release 1.2 added the `FENCE` register and error code 4, so that firmware can
fence a tile that fails production test (Drava-TCA interface, Fenced tiles). It was made on the routed cluster
database of release 1.1 by an ECO, with the RTL and bench change as
`eco/fence.patch` on a copy of the frozen sources and the tile unchanged
([runs/closure_9.rst](runs/closure_9.rst) to
[runs/closure_12.rst](runs/closure_12.rst)).

Release 1.3 mends six defects of release 1.2 (design review record, Defects of
release 1.2). A `FENCE` write acts from its command handshake and `FENCE`
reads keep command order, a released tile stays in reset until its requests
still inside the cluster are answered, the reset clears the shift sequencer,
a short `scan_en` pulse shifts nothing or one whole round, and the SRAM
model's fault masks start at zero. Each mend has a bench test that failed
before it. The fence is in `rtl/` from 81566f8 on, and the cluster is laid out
from its sources by the flow of release 1.1. The fence ECO (`eco/`,
`signoff/tca_cluster_eco.toml` and the endpoint-slack scripts) stays in the
tree outside the build and CI, and runs at c44639a.

The first `make signoff` of release 1.3, at 7fe694f
([runs/closure_13.rst](runs/closure_13.rst)), missed cluster setup at SS on
the scan inputs of tile 3, which the router had laid on M2 across the spine,
and on the `FENCE` compare behind the command port. The decoder registers the
command fields ahead of that compare since 34f67c9, and the cluster's global
routes hold M2 between the tile rows to a fifth of its tracks since 2ca7b1c.
The second `make signoff`, in a clean checkout at 93afe9c
([runs/closure_14.rst](runs/closure_14.rst)), gave SIGNOFF PASS at both
levels: the tile with 28 checks passed, the cluster with 30, after
`runs/signoff.csv` had been recorded again from a second checkout's cluster
whose databases equal this run's byte for byte (d5d8be6, the commit of the
cluster's sign-off). `signoff run --release` then passed at both levels on the
same databases, and `make handoff` wrote its 24 files. Every project script of
the run passed. The margins are thin: cluster setup into registers and ports
+4.7 ps (shift) to +7.7 ps, hold +1.75 ps at FF.

| release | commit | build inputs of | `tca_tile` | `tca_cluster` |
|---|---|---|---|---|
| 1.0 | f2dd36d | c846882 | SIGNOFF PASS | SIGNOFF OPEN (slack) |
| 1.1 | 9c165be | bea338e | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | c44639a | 95d733a | SIGNOFF PASS (release 1.1's tile) | SIGNOFF PASS (`signoff/tca_cluster_eco.toml`) |
| 1.3 | d5d8be6 | 93afe9c | SIGNOFF PASS | SIGNOFF PASS |

| run | `tca_tile` | `tca_cluster` |
|---|---|---|
| `make signoff` at bea338e, clean checkout | SIGNOFF PASS | SIGNOFF FAIL (stale pending row; every slack item passed) |
| `signoff run` at 65a2bde on the databases of bea338e | (not run) | SIGNOFF PASS (29 passed, lock compared; slack 63 of 63) |
| `make signoff` at 9c165be, clean checkout (release 1.1) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (30 passed; slack 63 of 63) |
| `signoff run --release` at 9c165be on the same databases | SIGNOFF PASS (28 passed) | SIGNOFF PASS (30 passed) |
| fence ECO, first run (6b8f9a2 before its SLVT gates, on release 1.1's databases; runs/closure_9.rst) | (release 1.1's) | SIGNOFF FAIL (26 passed): slack -14.9 ps, routing and DRC corner spacing (221), record |
| fence ECO, second run: `make signoff` in a clean checkout, ECO inputs of b3b12ec (runs/closure_10.rst) | SIGNOFF PASS (28 passed) | SIGNOFF OPEN (28 passed, lock compared): routing and DRC, 125 corner-spacing markers |
| fence ECO, third run: `make signoff` in a clean checkout, ECO inputs of ef2f499 (runs/closure_11.rst) | SIGNOFF PASS (28 passed) | SIGNOFF OPEN (29 passed, lock compared): routing and DRC, 2 corner-spacing markers |
| fence ECO, fourth run: `make signoff` in a clean checkout at 95d733a, at c44639a from the cluster's sign-off on (release 1.2; runs/closure_12.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (31 passed, lock compared) |
| `signoff run --release` at c44639a on the same databases | SIGNOFF PASS (28 passed) | SIGNOFF PASS (31 passed) |
| release 1.3, first run: `make signoff` in a clean checkout at 7fe694f, the tile built there at 81566f8 with the same inputs (runs/closure_13.rst) | SIGNOFF PASS (28 passed) | SIGNOFF FAIL (28 passed): slack 60 of 63, setup -44.1 / -16.7 / -46.8 ps in func / shift / capture; record |
| release 1.3, second run: `make signoff` in a clean checkout at 93afe9c, at d5d8be6 (recorded figures, no pending row) from the cluster's sign-off on (runs/closure_14.rst) | SIGNOFF PASS (28 passed) | SIGNOFF PASS (30 passed, lock compared; slack 63 of 63) |
| `signoff run --release` at d5d8be6 on the same databases | SIGNOFF PASS (28 passed) | SIGNOFF PASS (30 passed) |

The release 1.2 figures come from the fourth run. Its `make signoff` started
in a clean checkout at 95d733a, rebuilt release 1.1 and matched its
checksums, and applied the ECO. Once the ECO's fourth route round had left no
corner-spacing marker, the checkout moved to c44639a, which only removes the
pending rows of routing and drc, before the cluster's sign-off began. The ECO
adds 257 cells (221 of the change, 24 of them scan flops, and 36 from
repair), moves and removes none, sizes 19 old cells in place and routes 955
nets again. Every sign-off item passes at both levels, and so do flat timing
in every mode and corner, scan shift through all 36 chains and BIST on the
final netlist. One figure of the ECO misses its bound and stays listed (the
`eco_slack` row of `signoff/pending` at c44639a): outside the changed cones 67 endpoint
checks move by more than 2 ps, by at most 5.17 ps. Each is traced to its cause
in runs/closure_12.rst, a held net whose neighbour the ECO routed away or
added, or a port reference register that changed.

| figure | specification | release 1.1 (make signoff at 9c165be) | release 1.2 (fourth ECO run) | release 1.3 (second run, make signoff at 93afe9c) |
|---|---|---|---|---|
| cluster setup / hold at SS and FF, every mode | clean | 0.0 ps (latches) / +7.1 ps | 0.0 ps (latches) / +6.6 ps | 0.0 ps (latches), into registers and ports +4.7 ps / +1.75 ps |
| flat timing, both levels | clean | clean | clean in every mode and corner | clean in every mode and corner |
| group skew / separation in shift | under 100 ps / at least 0.8 ns | 36.1 / 41.6 / 50.5 / 67.1 ps; 855.0 ps | 35.8 / 41.5 / 51.1 / 67.0 ps; 854.5 ps | 36.3 / 30.1 / 37.4 / 91.3 ps; 858.2 ps |
| port-register skew, clock slew | within 50 ps; 60 ps | 35.3 ps; 50.2 ps | 35.5 ps; 53.5 ps | 45.0 ps; 43.8 ps |
| static IR, func / shift with the tile's share | 2.0% top | 1.14% VDD, 1.26% VSS (149.7 mW) / 1.39%, 1.29% | 1.14% VDD, 1.26% VSS (149.8 mW) / 1.39% VDD, 1.29% VSS | 1.14% VDD, 1.26% VSS (150.0 mW) / 1.24% VDD, 1.03% VSS |
| scan chains, top | within 5% | 1,935 to 1,936 | 1,935 to 1,949 (0.72%); 36 of 36 shift | 1,952 to 1,953 (0.05%); 36 of 36 shift |
| scan-enable settling | within 4 cycles | +1,286.6 ps setup, +57.1 ps hold | +1,278.7 ps setup, +57.1 ps hold | +1,265.9 ps setup, +55.5 ps hold |
| SLVT share, cluster | at most 28% | 3.16% | 3.26% | 3.10% |
| BIST on the final netlist | first failing address of each macro | 12 of 12 | 12 of 12 | 12 of 12 |
| cluster routing and DRC | no class beyond a stock block's | router 0, pass | router 0, pass (4 route rounds, the last with no corner-spacing marker) | router 0, pass |
| endpoint moves outside the changed cones | at most 2 ps | | **67 checks, at most 5.17 ps** (listed, each with its cause) | not applicable (laid out from its sources) |

Release 1.0's figures come from `make signoff` at c846882 (records in
[runs/closure_3.rst](runs/closure_3.rst) and
[runs/closure_4.rst](runs/closure_4.rst)). The runs since are recorded in
[runs/closure_5.rst](runs/closure_5.rst) to
[runs/closure_8.rst](runs/closure_8.rst). The figures of release 1.1 below
come from `make signoff` at 9c165be, which reproduced those of bea338e.

Cluster figures rest on the tile's views and on the SRAM's typical-only model,
so they are estimates. RTL freeze is declared at commit 5b31079. Since then
`rtl/` changed at 61e114f, where the skid buffer's spare register stopped
taking its load enable from the ready input, for the sign-off report named in
that commit and in runs/closure_6.rst, at 81566f8, where the fence of release
1.2 was applied, and for release 1.3's six mends and the registered command
fields of the `FENCE` compare.

| target | specification | release 1.0 (c846882) | release 1.1 (make signoff at 9c165be) | run |
|---|---|---|---|---|
| probe rate, lowest tile | at least 3,000 per 1,000 cycles | 3,149 (tile bench), 3,143 (cluster bench) | 3,149 (tile bench), 3,143 (cluster bench) | `signoff run`, bench |
| tile port to count update | at most 8 cycles | 7 | 7 | tile bench, run latency |
| tile setup at SS, func / shift / capture | clean; margin at least +15.3 ps | +16.5 / +2,926.5 / +16.5 ps | +16.5 / +2,926.5 / +16.5 ps, SIGNOFF PASS | `signoff run signoff/tca_tile.toml` |
| tile hold, worst corner (all modes) | clean; margin at least +9.6 ps | +13.6 ps (FF) | +13.6 ps (FF) | same |
| tile slew, DRC, LVS, IR | clean; IR 0.4% | 0 pins over; pass / pass; 0.33% | 0 pins over; pass / pass; 0.33% | same |
| tile outline and utilization | at most 9,550 um2; 54% +/- 2 | 97.2 um square (9,447.8 um2); 54.9% final | same as release 1.0 | `signoff run`, goals; `make tile-check-final` |
| cluster setup at SS, func / shift / capture | clean | 0.0 ps (latch borrowing) / **-2.0 ps** / 0.0 ps | 0.0 ps in every mode, set by lockup latches that borrow; into registers and ports +6.4 / +7.0 / +6.4 ps (scan_in[24] into tile 3, req_ready into the request port) | `signoff run signoff/tca_cluster.toml`, slack |
| cluster hold, worst corner | clean | **-0.6 ps** at FF (rd5_data[121]) | +7.1 ps at FF in func and capture, +7.2 ps in shift; +22.9 ps at SS | same |
| cluster slew and ports | within 320 ps, every port buffered | 0 pins over | 0 pins over; tile inputs within 150 ps (worst 130.8 ps) | same, electrical |
| port-register skew, clock slew | within 50 ps of the mean; 60 ps at TT | 37.2 ps; 44.6 ps | 35.3 ps; 50.2 ps | same, clocks |
| cluster DRC and LVS | no class beyond a stock block's | pass, pass, router 0 | pass, pass, router 0 | same, drc, lvs, routing |
| cluster outline | at most 121,000 um2 | 428.8 x 279.4 um, channels 8.19 um at most (limit 12) | same | same, goals; `make cluster-check` |
| read streams | over the south tiles on M7 | every rd pin under its own south tile | same | `make cluster-check`, runs/tca_cluster_final.png |
| keep-out 30 x 30 um | no cells, no signal wire below M7 | 0 cells, 0 nets | 0 cells, 0 nets | `make cluster-check` |
| group skew / separation in shift | under 100 ps / at least 0.8 ns | 50.0 / 54.9 / 46.5 / 76.1 ps; 866 ps or more | 36.1 / 41.6 / 50.5 / 67.1 ps; 855.0 ps or more | `make group-clocks` |
| flat timing, both levels | clean, every mode and corner | setup **-8.8 ps** (scan_out[26]), **-2.0 ps** in shift; hold **-0.4 ps** at FF | clean: setup 0.0 ps (lockup latches), hold +7.1 ps at FF, +25.0 ps at SS; views against flat 4.3 ps | `make flat-timing` |
| scan-enable settling | within 4 cycles | +1,265.8 ps setup, +112.4 ps hold | +1,286.6 ps setup at SS, +57.1 ps hold at FF | `make se-settling` |
| scan chains | 8 a tile, 4 at the top, within 5% | tile 742 to 743; top 1,935 to 1,936; 8 and 36 shift | top 1,935 to 1,936 (0.05%); 8 and 36 of 36 shift (Verilator 5.046) | `make cluster-check`, `make scan-sim` |
| static IR, func | 0.4% tile, 2.0% top | 0.33% (tile); 1.14% VDD, 1.24% VSS | 1.14% VDD, 1.26% VSS (149.7 mW); `shift` 1.39% VDD, 1.29% VSS with the tile's share | `signoff run`, ir; `make ir-shift` |
| BIST on the final netlist | first failing address of each macro | 12 of 12 | 12 of 12 (Verilator 5.046) | `make bist-sim` |
| SLVT share | at most 28% | 8.05% (tile), 3.94% (cluster) | 8.05% (tile), 3.16% (cluster) | `make cluster-check` |
| coverage, lines / branches | at least 90% | tile 100% / 99.35%, cluster 100% / 99.67% | tile 100% / 99.35%, cluster 100% / 99.67% | `signoff run`, coverage |
| mutants, all / control | 26 of 30, 14 of 20 | tile 28 / 19, cluster 30 / 20; tile 18, 23 and 103 proved equivalent | tile 28 / 19, cluster 30 / 20 | `signoff run`, mutants; `make formal` |

## Closed and open

Closed:

- specification, interface and integration notes, and the design review record
  in [doc/](doc/); the reference model and its tests
- the RTL of both levels at full size, frozen at 5b31079 but for the skid
  buffer's change at 61e114f, the fence of release 1.2 and the mends of
  release 1.3, each with its reason in its commit
- the six defects of release 1.2 mended in the RTL and the bench's SRAM model,
  each with a test in the cluster bench or the four-state bench that failed
  before its mend (runs/closure_13.rst)
- both benches, coverage above 90% at both levels and the mutant check, all in
  CI; a proof that tile mutants 18, 23 and 103 change no output (`make formal`)
- both levels signed off in release 1.1 by `make signoff` at 9c165be: the tile
  at +16.5 ps setup and +13.6 ps hold, the cluster with every slack, clock,
  electrical, placement, routing, DRC, LVS, equivalence, IR and power item
  passed; in the same run flat timing in every mode and corner, group skew and
  separation, settling, chains, scan shift through all 36 chains and BIST
- release 1.2, the tile fence, signed off at both levels by `make signoff` in
  a clean checkout (95d733a, then c44639a from the cluster's sign-off on):
  cluster SIGNOFF PASS with `frozen` passing
  (cells added 257, moved 0, removed 0, sized 19, nets routed again 955),
  every route round's corner-spacing marker gone after four rounds
- release 1.3 signed off at both levels by `make signoff` in a clean checkout
  at 93afe9c (d5d8be6 from the cluster's sign-off on) and by `signoff run
  --release` on the same databases; every project script of the run passed
  (runs/closure_14.rst)
- `make handoff` on the build of 9c165be: 24 files, one SPEF per level, every
  view read back and linked; the same on every fence ECO run since the second,
  the fourth (release 1.2) included, with the cluster's views from the ECO
  database
- `make handoff` on the build of release 1.3's second run: 24 files, every view
  read back and linked, worst slack 0.0 ps setup and +1.8 ps hold on the
  cluster's netlist with its SPEF
- the tile's timing views agree with flat timing: their input constraints carry
  the cluster's OCV and the edge that the top may bring, which the top keeps
  within 150 ps; on the 52f1d10 databases the new view and flat timing both
  read -16.3 ps on scan_in[27], where the old view read +24.7 ps
- the scan outputs, held low by `test_mode` in mission mode and timed in
  capture against the strobe that reads them; the scan ports of the top chains
  on the phases of their first and last registers
- the result and request ports beside their pins (runs/tca_cluster_ports.png),
  and the ready inputs no longer reach the skid buffers' spare registers
- every repair before the one detailed route, and only threshold-voltage swaps
  after it, the capturing register's included; clock pins far from their
  driver get a buffer of their own
- the port reference of each mode within 26.9 ps of the mean arrival at the
  registers that capture each stream (`make port-reference` on the build at
  9c165be)
- netlist simulations on a single-threaded Verilator model, with the simulator's
  version in each run; one SPEF per level in the hand-off

Open:

- release 1.3's cluster passes with thin margins: setup into registers and
  ports +5.8 ps in func (`scan_in[25]` into tile 3), +4.7 ps in shift
  (`res_ready` into the result port) and +7.7 ps in capture; hold +1.75 ps at
  FF (a scan path in column 3); group 3 skew 91.3 ps against 100 ps. A change
  of the layout may lose them
- the count of a tile's requests that holds a released tile steps down on any
  beat with the last-beat flag and saturates at 3, so a fabric that breaks its
  rules, or a tile with `fetch_valid` stuck high, can end the hold early; a
  reset in `test_mode` clears the sequencer, so no capture is taken with
  `rst_n` low
- release 1.2 (tile fence): endpoint moves outside the changed cones, 67
  checks above the bound of 2 ps, at most 5.17 ps, after three attempts at
  the route; each is traced to its cause in
  [runs/closure_12.rst](runs/closure_12.rst)
- the mutant survivor `taken_recently[0]` bit 1 of column 2, which no test at
  the ports can reach without breaking the interface (runs/closure_9.rst)
- the flow's own chain file numbers the top chains 0 to 3 (review finding T3)

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 check

It runs the model's tests, `signoff run --only lock,design,bench,coverage` and
the mutant check at both levels, the four-state reset simulation, the
tile-port bench of the fence, the tile through global placement,
`signoff run --early` on the placed tile and on the synthesized cluster, and
the floorplan and scan check. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, then every script below; 3 h 25 min at 9c165be; at 93afe9c the tile took 1 h 05 min and the cluster 1 h 06 min to GDS, the cluster's sign-off 27 min |
| `make tile-gds`, `make cluster-gds` | one level to GDS in `build/tca_tile/final/` or `build/tca_cluster/final/` |
| `make fence-ports-sim` | the cluster bench with its checks at the tiles' ports, a tile forced faulty among them |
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
| `eco/` | the fence ECO of release 1.2, outside the build: RTL and bench patch, ECO stages on the routed cluster, picture (they run at c44639a) |
| `runs/` | run table, run records, layout pictures, IR maps, recorded figures |
