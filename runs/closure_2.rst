Closure, second round
=====================

This round adds ECO stages on the routed databases of both levels and finds
why the flow's own port slacks disagreed with sign-off's. The tile and the
cluster were not rebuilt from their floorplans: each ECO ran on the routed
database of the first closure round (tile flow at 5ebad5e, cluster flow at
ec8c870), so the databases judged here are those routes plus the ECO. A clean
`make signoff` of the whole flow has not run yet.

Port budgets read before the wires
----------------------------------

The port budgets count from the register nearest the mean clock arrival, and
that register is chosen when the constraints are read. Every flow session read
them before any parasitics, so the reference register was picked on arrivals
without wires. Read after the SPEF, a session with both corners loaded gives
sign-off's figures within 1 ps on the routed cluster of ec8c870:

.. list-table::
   :header-rows: 1

   * - cluster, func
     - sign-off
     - flow, constraints read first
     - flow, SPEF read first
   * - setup at SS
     - -5.9 ps
     - not comparable (ports up to 33 ps off, see below)
     - -5.5 ps
   * - hold at SS
     - -10.7 ps
     -
     - -10.2 ps
   * - hold at FF
     - -27.7 ps (336 endpoints)
     -
     - -28.6 ps

Both levels now read their constraints after the parasitics at the tree and
global-route stages and in the ECO. With the shift constraints, two corners
in one session still mix the generated clocks' latency (the fast corner read
-154 ps of shift hold against sign-off's -44.9 ps on the first pass), so the
ECO's shift steps load one corner each (`FLOW_CORNERS`).

ECO stages
----------

The cluster's ECO runs four repair steps, one route and three swap steps:

* clock: one tie cell per tied pin (`repair_tie_fanout`; a single TIELOx1
  held the four group gates' SE pins across the die at 416 ps of slew), and
  clock leaf drivers sized up while a clock pin is over 50 ps at SS;
* func, both corners: `repair_design` with 15% margin, hold repair with 10 ps
  margin, setup repair;
* shift at SS alone: setup and hold repair; shift at FF alone: hold repair;
* one route of the whole block;
* threshold-voltage swaps, which keep every footprint and wire: faster twins
  on paths that miss setup at SS, slower ones on paths that miss hold at FF.

::

   eco: func before, hold at fast: WNS -26.7 ps, TNS -1783.7 ps, 375 endpoints
   eco: func after, changed nets estimated, hold at fast: WNS 10.0 ps
   eco: shift_slow before, setup at slow: WNS -76.6 ps, TNS -6411.0 ps, 160 endpoints
   eco: shift_slow after, changed nets estimated, setup at slow: WNS 0.0 ps
   eco: shift_fast before, hold at fast: WNS -15.8 ps, TNS -100.3 ps, 46 endpoints
   eco: routed, setup at slow: WNS -1.5 ps; hold at fast: WNS -3.4 ps (func, 1 endpoint each)
   eco: vt_func, 1 cells swapped to a faster twin for setup, 1 to a slower twin for hold
   eco: vt_shift_slow, 2 cells swapped to a faster twin for setup

The shift setup miss of -76.6 ps (req_ready into the request arbiter's port
register, counted from the clock control's registers, which arrive about
90 ps after group 2's) went by sizing on that path; no exception was added.

Routing after the repairs took three tries. Routed around the wires that the
repairs left, the detailed router's first pass reached 1,058,430 violations on
the tile and 313,198 at 20% on the cluster, and the tile's run ended with
`checkConnectivity break` on nets with unvisited pins. Even with no change at
all, a detailed route over the routed cluster stopped after 20 minutes with
DRT-1231 (a pin without an access point) on two scan-enable pins. The stage
therefore takes up every signal wire and routes the block again from its
guides: 0 violations on both levels (tile 38 minutes at 5 threads, cluster
85 minutes at 8 threads with other runs beside it).

The tile's ECO repairs hold on the routed wires with a 15 ps margin (516 hold
buffers) and routes the tile again.

Threshold-voltage swaps replace repair_timing's own move, which crashed in the
global router's net callback (signal 11 in `GlobalRouter::addDirtyNet`) on the
routed database.

Tried and not kept: rebalancing the clock leaves on the routed parasitics
(padding buffers taken off late leaves, added to early ones) took 349 buffers
off and put 9 on, and narrowed group 3's leaves from 525-631 ps to 506-584 ps
at SS in the flow's reading. Removing buffers inside an incremental global
route stopped with GRT-0703, so that variant routed the block globally in
full; after routing it read -67.0 ps of setup at SS (7 endpoints), which was
not explained in this round, and it was left out of the flow.

Group skew
----------

`make group-clocks` took the latest late arrival minus the earliest early one,
which counts the 5% derate of the whole insertion delay (about 55 ps at SS) as
skew; the timing checks take that back as common path pessimism. It now takes
each register's arrival midway between early and late, as sign-off does for
port skew, and prints the early-to-late span beside it. A cluster SPEF with
one group 3 clock leaf slowed down fails it (`phys-cases`).

.. list-table::
   :header-rows: 1

   * - at SS, ps
     - group 0
     - group 1
     - group 2
     - group 3
   * - ec8c870, early to late (old figure)
     - 115.4
     - 137.1
     - 171.1
     - 200.7
   * - ec8c870, midway arrivals
     - 45.2
     - 63.3
     - 98.1
     - **126.9**
   * - after the ECO, midway arrivals
     - 45.6
     - 63.4
     - 76.6
     - **115.5**

Group 3's top registers arrive up to 90 ps after its tiles' registers (3,619
against 3,530 ps): leaves padded at the tree stage on placement estimates came
out up to 70 ps later once routed. Separation is 826 ps or more. At FF every
group passes.

Figures
-------

Tile, `signoff run signoff/tca_tile.toml` after the ECO: SIGNOFF PASS, 28
checks. Setup +33.9 ps at SS, hold +13.6 ps at FF (+7.1 ps before, +9.6 ps on
the first pass), IR 0.33% / 0.27%, 54.9% final utilization and 8.05% SLVT
(`make tile-check-final`), scan chains 742 to 743.

Cluster, `signoff run signoff/tca_cluster.toml` (full, DRC inside, 31 minutes
of it) on the ECO
database, with the tile's views written from the tile above:

.. list-table::
   :header-rows: 1

   * - item
     - ec8c870
     - after the ECO
   * - hold at FF, func and capture
     - -27.7 ps, 336 endpoints
     - -1.5 ps, 1 endpoint (rd7_data[4] into its column read register)
   * - setup at SS, shift
     - -76.6 ps, 159 endpoints
     - passes
   * - output setup at SS
     - -5.9 ps (scan_out[18])
     - passes
   * - slew pins over 320 ps
     - 3 (group gate SE pins, 416 ps)
     - 0
   * - clock pins over 60 ps at TT
     - 6 (134 ps)
     - 3 (115.6 ps, u_column_2.u_result_out.out_valid CLK)
   * - static IR, VDD
     - 1.50%
     - **2.66%** (limit 2.0%), at u_tile_4; 1.50% with the old feed points
   * - flat timing, setup at SS / hold at FF
     - -25.9 / -28.7 ps
     - -13.8 ps (scan_out[16], func and capture) / -1.8 ps

That run ended in SIGNOFF FAIL: 25 checks passed (DRC, LVS, routing, equiv,
rtl, bench, coverage and mutants among them), slack and clocks open, and three
failed: ir (2.66%, now a pending row), electrical (a pending row with nothing
left under it, now removed) and record (runs/signoff.csv still held the first
pass's cluster figures; it now holds this run's). The IR figure moved with the bump feed points: the configuration still held
the first pass's sites (1.62 um lower than the floorplan's on this die), and
now carries the floorplan's; the floorplan stage checks that they agree.

Not run on these databases: the scan shift, BIST and reset simulations, shift
IR and the IR maps, `make se-settling`, and `make signoff` as one command.
