Runs
====

One row a run that decided something. Setup is at SS and hold at FF. Runs that
stop at placement use ideal clocks and placement parasitics; routed runs use
propagated clocks and extracted parasitics as ``signoff run`` reads them.
Cluster figures rest on tile views and the SRAM's typical-only model, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS func / shift (ps)
     - TNS func (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - RTL snapshot before 5b31079, E = 16
     - tile
     - detailed placement
     - +89.0 / +2,999
     - 0
     - +15.4
     - not run
     - not run
     - 33,582 cells, 5,193.0 um2
     - tca_tile_place.rst
   * - 5b31079, E = 12
     - tile
     - detailed placement
     - +16.4 / +2,926
     - 0
     - +15.3
     - not run
     - not run
     - 29,013 cells, 4,612.5 um2
     - tca_tile_place.rst
   * - RTL snapshot before 5b31079, tile views E = 16
     - cluster
     - detailed placement, global route estimate
     - -481.5 (+29.8 without tile scan_en) / -18.7
     - -3,082
     - -10.7
     - 0
     - not run
     - 31,687 cells, die 450.4 x 290.2 um
     - tca_cluster_place.rst
   * - 5b31079, tile views E = 12
     - cluster
     - detailed placement, global route estimate
     - -853.6 (+48.3 without tile scan_en) / +11.9
     - -6,221.5
     - -10.5
     - 0
     - not run
     - 30,351 cells, die 422.3 x 276.2 um
     - tca_cluster_place.rst
   * - 3358a10, E = 12
     - tile
     - GDS, full sign-off
     - +15.3 / +2,925
     - 0
     - +9.6
     - 0
     - 0 (router and deck)
     - 30,520 cells, 4,896.5 um2, 56.5%
     - tca_tile_route.rst
   * - 348d738, tile views from the routed tile
     - cluster
     - GDS, full sign-off (DRC apart)
     - +33.5 / -29.3
     - 0
     - -47.7
     - 1,162 (M7, global route)
     - 0 (router), DRC pass
     - 33,767 top cells, die 422.3 x 276.2 um
     - tca_cluster_route.rst
   * - 14def27, die from final growth, first synthesis
     - tile
     - GDS, sign-off of size, placement, slack, clocks, electrical, IR
     - slack check passed, figures not kept
     - 0
     - passed
     - 0
     - 0; 22 pins over the slew limit
     - 54.7% final, die 97.2 um
     - closure_1.rst
   * - f93b954, synthesis keeps array indices
     - tile
     - GDS, full sign-off, SIGNOFF PASS
     - +32.3 / +2,942
     - 0
     - +7.1
     - 0
     - 0 (router and deck)
     - 28,875 cells at synthesis, 4,884.3 um2, 54.5% final
     - closure_1.rst
   * - be216c0, 6 ps more hold margin on global routes
     - tile
     - GDS, floorplan check only
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (router)
     - 56.1% final, over 54% +/- 2; taken back at 5ebad5e
     - closure_1.rst
   * - ec8c870, tile views of f93b954
     - cluster
     - GDS, sign-off without function checks, DRC apart
     - 0.0 / -76.6
     - 0
     - -27.7
     - 0
     - 0 (router), DRC pass
     - 38,035 top cells, die 428.8 x 279.4 um
     - closure_1.rst
   * - 83412b8 ECO on the route of 5ebad5e
     - tile
     - GDS, full sign-off (SIGNOFF PASS, 28 checks)
     - +33.9 / +2,944
     - 0
     - +13.6
     - 0
     - 0 (router and deck)
     - 516 hold buffers, 54.9% final
     - closure_2.rst
   * - 83412b8 ECO on the route of ec8c870, tile views of the tile above
     - cluster
     - GDS, full sign-off with DRC
     - 0.0 / passes
     - 0
     - -1.5
     - 0
     - 0 (router), DRC pass
     - tie cells, 1,415 new cells in the functional step and 267 in the shift step, 3 threshold-voltage swaps
     - closure_2.rst
   * - clock leaves rebalanced on routed parasitics (not kept)
     - cluster
     - full reroute, flow report only
     - -67.0 / not judged
     - -206.6
     - -11.0
     - 0
     - not judged
     - 349 padding buffers taken off, 9 added
     - closure_2.rst
   * - 8fb3009 feed points along each pad, on the cluster of the second round (after its ECO)
     - cluster
     - ``signoff run --only ir``
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - static IR 1.14% VDD, 1.24% VSS (2.66% VDD with one point a strap)
     - closure_3.rst
   * - 8c4d708 tree stage on the placed cluster of the second round
     - cluster
     - tree stage, placement estimates
     - -75.0 / not judged
     - -586.2
     - +10.0
     - not run
     - not run
     - 1,900 padding buffers (2,379 before); group skew 25.1 / 24.7 / 52.5 / 28.9 ps
     - closure_3.rst
   * - c846882 tree stage on the same placement
     - cluster
     - tree stage, placement estimates
     - -75.1 / not judged
     - -586.2
     - +10.0
     - not run
     - not run
     - group skew 24.0 / 24.8 / 26.0 / 24.1 ps, worst clock pin slew 63.6 ps at SS
     - closure_3.rst
   * - c846882 ``make signoff`` from a clean checkout
     - tile
     - GDS, full sign-off with DRC
     - +16.5 / +2,926.5
     - 0
     - +13.6
     - 0
     - 0 (router), DRC pass
     - SIGNOFF PASS, 54.9% final
     - closure_3.rst
   * - c846882 ``make signoff`` from a clean checkout
     - cluster
     - GDS, full sign-off with DRC, every script
     - 0.0 / -2.0
     - 0
     - -0.6
     - 0
     - 0 (router), DRC pass
     - 4,118 ECO cells in func, 376 in shift; IR 1.14% VDD, 1.24% VSS; group skew 50.0 / 54.9 / 46.5 / 76.1 ps
     - closure_3.rst
   * - bba32a6 ``make signoff`` from a clean checkout (ECO port margins, shift repair on the routed extraction)
     - cluster
     - GDS, full sign-off with DRC, every script
     - -1.9 / -27.9
     - -1.9
     - +6.4
     - 0
     - 0 (router), DRC pass
     - 4,879 ECO cells in func, 808 in shift; 1 pin at 346 ps; ECO stage taken back at eff3bb2
     - closure_4.rst
   * - eff3bb2 release sign-off on the c846882 databases
     - tile and cluster
     - full sign-off with DRC
     - 0.0 / -2.0 (cluster), +16.5 (tile)
     - 0
     - -0.6 (cluster), +13.6 (tile)
     - 0
     - DRC pass
     - tile SIGNOFF PASS, cluster SIGNOFF OPEN (slack only, 28 passed)
     - closure_4.rst
   * - cluster build at b2ff1a3's flow on the c846882 tile, judged at 69496fc (ports beside their pins, repairs before the one detailed route, scan outputs gated)
     - cluster
     - GDS, full sign-off with DRC, every script
     - 0.0 / 0.0 (latches); flops +23.2 / +3.0 flat
     - 0
     - +0.2 (FF); flat -7.3 at SS
     - 0
     - 0 (router), DRC pass
     - 6,843.1 um2; 4,506 hold cells in func, 979 in shift; clock slew 63.45 ps on one pin; SIGNOFF FAIL (record) with clocks open
     - closure_5.rst
   * - e690f49 ``make signoff`` from a clean checkout
     - tile and cluster
     - GDS, full sign-off with DRC, every script
     - 0.0 (latches) / -14.8 (cluster), +16.5 (tile)
     - 0
     - -3.6 at FF (cluster), +13.6 (tile)
     - 0
     - 0 (router), DRC pass
     - 6,895.6 um2; 5,349 hold cells in func, 736 in shift; clock slew 64.7 ps on one pin; tile SIGNOFF PASS, cluster SIGNOFF FAIL (slack) with clocks open
     - closure_6.rst
   * - cluster build at 52f1d10 (skid buffer's spare off the ready input, far clock pins buffered, func hold 20 ps past the budget) on the c846882 tile
     - cluster
     - GDS, full sign-off with DRC, every script
     - 0.0 (latches) / 0.0; flat -16.3 at SS (scan_in[27])
     - 0
     - -0.15 at FF (one endpoint)
     - 0
     - 0 (router), DRC pass
     - 6,710.0 um2; 8,101 hold cells in func, 386 in shift; clock slew 48.7 ps; SIGNOFF FAIL (slack, record on power)
     - closure_6.rst
   * - 02082f4 ``make signoff`` from a clean checkout (tile views with OCV and a 150 ps input edge, func hold margin 30 ps)
     - tile and cluster
     - tile GDS and sign-off; cluster stopped in the func repair
     - +16.5 (tile)
     - 0
     - +13.6 (tile)
     - 0
     - 0 (router, tile)
     - RSZ-0060, max buffer count reached after 8,379 hold buffers; tile SIGNOFF PASS
     - closure_7.rst
   * - bea338e ``make signoff`` from a clean checkout (func hold margin 20 ps, capturing register in the threshold-voltage step)
     - tile and cluster
     - GDS, full sign-off with DRC, every script
     - 0.0 (latches; +6.4 into registers and ports) / 0.0 (+7.0) (cluster), +16.5 (tile)
     - 0
     - +7.1 at FF (cluster), +13.6 (tile)
     - 0
     - 0 (router), DRC pass
     - 6,641.7 um2; 8,366 hold cells in func, 569 in shift; tile SIGNOFF PASS, cluster SIGNOFF FAIL on the stale pending row alone; flat timing and every script pass
     - closure_7.rst
   * - 65a2bde ``signoff run`` on the databases of bea338e, pending list empty
     - cluster
     - sign-off only
     - as bea338e
     - 0
     - as bea338e
     - 0
     - as bea338e
     - SIGNOFF PASS, 29 passed with the lock compared (record written, not compared)
     - closure_7.rst
   * - 9c165be ``make signoff`` from a clean checkout, pending list empty (release 1.1)
     - tile and cluster
     - GDS, full sign-off with DRC, every script
     - as bea338e (databases byte-identical)
     - 0
     - as bea338e
     - 0
     - as bea338e
     - tile SIGNOFF PASS (28 passed), cluster SIGNOFF PASS (30 passed, slack 63 of 63), lock compared; flat timing and every script pass; 3 h 25 min
     - closure_8.rst
   * - fence ECO on the databases of 9c165be (release 1.2 in progress)
     - cluster
     - ECO placed, routed in three rounds with other wires held, threshold-voltage step, full sign-off
     - -14.9 (28 endpoints, tile 6's read buffer) / 0.0 (latches)
     - -231.2
     - +1.3 (worst in the endpoint comparison, shift at FF); sign-off hold items pass
     - not applicable (incremental global route)
     - 0 (router, third round); sign-off routing rules 221 (corner spacing, M2 and M3)
     - 266 cells added, 0 moved or removed, 31 sized in place; SIGNOFF FAIL on slack and routing rules among the checks listed in closure_9.rst
     - closure_9.rst
   * - fence ECO, second run: ``make signoff`` in a clean checkout started at 1d8b1da and continued at b3b12ec (every ECO input as at b3b12ec); release 1.1 rebuilt and matched by checksum
     - tile and cluster
     - tile to GDS and sign-off; cluster 1.1 to GDS, ECO placed, two route rounds with a check each, threshold-voltage step, GDS, full sign-off, every script
     - 0.0 / 0.0 (lockup latches); every slack item passes
     - 0
     - +6.8 (FF)
     - not applicable (incremental global route)
     - 0 (router, second round); sign-off routing rules 125 and DRC deck 118 (corner spacing, M2 and M3)
     - 257 cells added, 0 moved or removed, 19 sized in place, 1,083 nets rerouted; tile SIGNOFF PASS (28 passed), cluster SIGNOFF OPEN (28 passed; open routing, drc, record)
     - closure_10.rst
   * - fence ECO, third run: ``make signoff`` in a clean checkout started at 691f73d and started again at ef2f499 once the ECO had begun; release 1.1 rebuilt and matched by checksum
     - tile and cluster
     - tile to GDS and sign-off; cluster 1.1 to GDS, ECO placed, three route rounds with held M2/M3 shapes near each round as obstructions and a check each, threshold-voltage step, GDS, full sign-off, every script
     - 0.0 / 0.0 (lockup latches); every slack item passes
     - 0
     - +6.6 (FF)
     - not applicable (incremental global route)
     - 0 (router, third round); sign-off routing rules 2 and DRC deck 2 (corner spacing, M3)
     - 257 cells added, 0 moved or removed, 19 sized in place, 954 nets rerouted; tile SIGNOFF PASS (28 passed), cluster SIGNOFF OPEN (29 passed; open routing, drc)
     - closure_11.rst
   * - fence ECO, fourth run (release 1.2): ``make signoff`` in a clean checkout at 95d733a, at c44639a from the cluster's sign-off on; release 1.1 rebuilt and matched by checksum
     - tile and cluster
     - tile to GDS and sign-off; cluster 1.1 to GDS, ECO placed, four route rounds until a round left no corner-spacing marker, threshold-voltage step, GDS, full sign-off, every script
     - 0.0 / 0.0 (lockup latches); every slack item passes
     - 0
     - +6.6 (FF)
     - not applicable (incremental global route)
     - 0 (router, fourth round); sign-off routing rules and DRC deck pass
     - 257 cells added, 0 moved or removed, 19 sized in place, 955 nets rerouted; tile SIGNOFF PASS (28 passed), cluster SIGNOFF PASS (31 passed)
     - closure_12.rst
   * - release 1.3, first run: ``make signoff`` in a clean checkout at 7fe694f, fence in the RTL and six mends, cluster laid out from its sources; tile built there at 81566f8 with the same inputs
     - tile and cluster
     - tile to GDS and sign-off; cluster to GDS, full sign-off, every script
     - -44.1 / -16.7 (scan inputs of tile 3 on M2; the ``FENCE`` compare on the command port); capture -46.8
     - -99.4
     - +5.5 (FF)
     - 0
     - 0 (router, ninth pass); DRC deck pass
     - cluster 6,927.4 um2, 27,107 synthesized cells, wire 612,390 um; tile SIGNOFF PASS (28 passed), cluster SIGNOFF FAIL (28 passed; failed slack, record)
     - closure_13.rst
   * - release 1.3, second run: ``make signoff`` in a clean checkout at 93afe9c, at d5d8be6 from the cluster's sign-off on (figures recorded from a second checkout's identical databases, no pending row); decoder fields registered, M2 held over the spine
     - tile and cluster
     - tile to GDS and sign-off; cluster to GDS, full sign-off, every script; ``signoff run --release`` at both levels; ``make handoff``
     - 0.0 / 0.0 (lockup latches); into registers and ports +5.8 / +4.7, capture +7.7
     - 0
     - +1.75 (FF)
     - 0
     - 0 (router); DRC deck pass
     - cluster 6,684.5 um2, 27,117 synthesized cells, wire 654,252 um, 150.0 mW; tile SIGNOFF PASS (28 passed), cluster SIGNOFF PASS (30 passed)
     - closure_14.rst

Function runs at 5b31079 (``signoff run --only lock,design,bench``): the tile
bench passes 13 of 13 items with ``bench_tile_probes_per_kcycle`` 3,149 and
``bench_port_to_count_cycles`` 7; the cluster bench passes 13 of 13 with 3,143.
The first mutant runs at 5b31079 caught 26 of 30 in the tile and 24 of 30 in
the cluster (26 needed). The benches then gained crafted tables that fill bank
windows exactly on every tile and lane, a bound on the column's result merge
and STALE counts past bit 9. At 13ef5fc the tile catches 28 of 30 over all
modules and 19 of 20 in control logic, and the cluster 30 of 30 and 19 of 20.

Survivors left:

* tile 18 (``!rd_ready`` in ``cut_now``), 23 (``held + ready_q == 8`` in
  ``lane_credit``) and 103 (``&replay_credit`` in ``replay_take``). Each was
  argued by hand to change no output, and bound monitors on every bench run
  with seeds 1 to 3 never saw the deciding condition. A SymbiYosys proof of 18
  and 103 did not finish in 15 minutes, so they are not proved.
* cluster control mutant 102 (``drained`` stuck at 1 in ``cut_now``), not yet
  worked on.

In the closure round, cluster control mutant 102 is caught by the chunk-end
check (20 of 20), and tile mutants 18, 23 and 103 are proved to change no
output by ``make formal``. Tile 23, recorded as equivalent before, survives the
mutant check of this round, with the old benches too (28 of 30 over all
modules).
