Closure, third round
====================

This round finds the causes of the second round's last cluster misses, fixes
them in the floorplan, the tree stage and the tile's views, and runs
`make signoff` once from a clean checkout with an empty `build/`.

Bump feed points
----------------

Sign-off fed each bump through one point on each M9 strap under its pad, at
the site's height. All of a bump's current then entered one node of the thin
M9 (0.4 ohm a square), and the drop followed where that node fell against the
M8 crossings: on the same routed cluster (second round, after its ECO), points
1.62 um apart read 1.50% and 2.66% on VDD. A pad touches its straps along the
whole 25 um that it covers, so the floorplan now writes a point every 2.5 um
along each strap under a pad (11 a strap, 1,232 in all), and
`flow/cluster/power_sources.py` copies them into the configuration. On that
same database, `signoff run --only ir` then reads 1.14% on VDD and 1.24% on
VSS (limit 2.0%).

Group 3's skew
--------------

Group 3's latest registers after routing were column 3's `result_out` bank
(61 flops, 607 to 619 ps at SS against 514 ps for the group's tiles). The
tree builder put that bank's clock gate at the centre of its registers: 59
lie west of the keep-out and 2 east, so the centre fell inside it, and
legalising after the balance moved the gate 16 um north. The balance had timed
the gate where it no longer stood, and the three nets from the group's tree
through the gate to its root buffer then routed round the keep-out, each about
24 um longer than estimated. From the group gate down that branch came out
30 ps later than estimated, while the group's tiles came out 25 ps earlier.

The tree stage now puts each data clock gate beside the root buffer of its
own tree (its only load) and legalises it before anything is timed. Two more
terms pushed the top's registers late against the tiles':

* the balance counted a tile's registers at the view's longest clock path
  (222 ps at SS), while they spread from 188 to 222 ps; it now aims at the
  middle of that spread;
* it padded an early tile in front of its clock pin with a BUFx4, which gave
  the 8.5 fF pin a 38 ps edge, where the views are written for the BUFx12
  beside the pin (20 ps); every arc of the tile was then 5 ps slower than its
  view. A tile is now padded ahead of that BUFx12.

Clock slew
----------

The balance put each padding buffer at its first sink and sized it by pin
count. Where the padded sinks spread over a leaf (column 2's SRAM clock pin
with two lockup latches and a read register, and `result_out.out_valid` with
`enqueue.in_ready`), a BUFx4 at one end gave the far pins 102 to 116 ps at SS;
these are the pins that broke the 60 ps clock slew limit at TT after routing.
A buffer for several sinks now goes to their centre, and is a BUFx12 where
they spread beyond 15 um or one is a macro's clock pin.

The tree stage alone, on the placed cluster of the second round with the
same tile views (group skew on midway arrivals, estimated parasitics, SS):

.. list-table::
   :header-rows: 1

   * - tree stage
     - group 0
     - group 1
     - group 2
     - group 3
     - worst clock pin slew
     - balance buffers
   * - second round
     - 33.8 ps
     - 35.6 ps
     - 53.3 ps
     - 55.2 ps
     - 116.4 ps
     - 2,379
   * - gates moved, mid insertion, tiles padded ahead
     - 25.1 ps
     - 24.7 ps
     - 52.5 ps
     - 28.9 ps
     - 116.4 ps
     - 1,900
   * - and padding buffers centred and sized
     - 24.0 ps
     - 24.8 ps
     - 26.0 ps
     - 24.1 ps
     - 63.6 ps
     -

Tile views against flat timing
------------------------------

Flat timing read setup -13.8 ps at scan_out[16] in `func`, where the cluster
on the tile's views read +1.8 ps. Stage by stage, 11.9 ps of the 15.6 ps is on
the capture side: the port budgets count from the register nearest the mean
clock arrival, and that mean takes in all 55,330 registers flat but only the
top's 7,798 on the views, since a tile's clock pin is a macro pin there.
With the top aimed at the tiles' longest clock path, the top's mean was 16 ps
later than the tiles' (547.5 against 531.6 ps at SS). The rest is the tile's
clock edge (the BUFx4 above, 3.8 ps) and the view's lumped load at the output
(1.9 ps). The tree-stage changes above take up the first two; aiming at the
middle of the tiles' spread rather than their mean register latency (209 ps
at SS) still leaves about 4 ps.

The same comparison over every tile pin found two more gaps, which are left
as stated here:

* write_timing_model writes the late clock-to-output arrival only, so the fast
  view is 7 to 10.5 ps optimistic for hold on the tile's registered outputs.
  The cluster's ECO repairs hold with a 15 ps margin, which covers it, and flat
  timing checks it. The hand-off's cluster views have the same property, which
  the integration notes state.
* The views gave the tile's pins no max_transition, and a library-wide
  default left inputs unchecked in OpenSTA, so neither the flow nor sign-off
  saw u_tile_3/scan_in[1] at 490.6 ps and scan_in[6] at 475.2 ps at SS. Every
  pin of the tile views and of the hand-off's cluster views now carries the
  kit's 320 ps; a cluster session on the old database with these views
  reports both pins.

The `make signoff` run
----------------------

`make signoff` ran once at c846882 from a clean clone with an empty `build/`,
tile and cluster flows at 12 threads, in 3 h 32 min, with the tile's
sign-off and scripts beside the cluster's flow and the cluster's sign-off
beside its scripts. `make handoff` followed on its databases and read every
view back (28 files, the cluster netlist linked at SS, TT and FF). An earlier
start at 8fb3009 was stopped at the cluster's global route to take in the
tree-stage changes; its tile was identical.

Tile: `signoff run signoff/tca_tile.toml` ends in SIGNOFF PASS (27 checks
passed; lock is not applicable in a clone without the locked files beside it).
Setup +16.5 ps at SS, hold +13.6 ps at FF, IR 0.33%, 54.9% utilization, SLVT
8.05%, chains 742 to 743. The ECO stage added its hold buffers and rerouted
the tile with 0 violations.

Cluster ECO, from the flow's own lines::

   eco: func before, hold at fast: WNS -23.1 ps, TNS -2829.2 ps, 453 endpoints below 0
   eco: func, 4118 new cells, 0 moved or resized, 8101 nets changed, 3983 unrouted
   eco: shift_slow before, setup at slow: WNS -78.7 ps, TNS -8882.1 ps, 192 endpoints below 0
   eco: routed, setup at slow: WNS 0.0 ps, TNS 0.0 ps, 0 endpoints below 0
   eco: routed, hold at fast: WNS -5.2 ps, TNS -5.2 ps, 1 endpoints below 0
   eco: vt_func after, hold at fast: WNS -0.9 ps, TNS -0.9 ps, 1 endpoints below 0

From the cluster's sign-off and the flow's global route::

   OPEN  slack        60 of 63 items passed
         fail hold/func/FF: -0.000563 ns (at least 0), rd5_data[121] to u_column_1.g_read[1].u_read.spare_data[121]$_DFF_P_/D
         fail setup/shift/SS: -0.002034 ns (at least 0), res_ready to u_res_arbiter.u_port.out_data[51]$_DFF_P_/D
   PASS  ir           drop/VDD 1.141 % (at most 2), 7.99 mV at u_tile_4; drop/VSS 1.24 %, 8.68 mV at u_column_3.u_sram.u_macro
   PASS  drc          PASS  lvs          PASS  routing      PASS  electrical
   global route: Total 6483422 resource, 1008036 demand, 15.55%, overflow 0 / 0 / 0

Cluster: `signoff run signoff/tca_cluster.toml`, full, with DRC, ended in
SIGNOFF FAIL: 27 checks passed (DRC, LVS, routing, electrical, IR, power,
equiv, rtl, bench, coverage, mutants and record among them), slack open under
its pending row, and clocks failed only because its pending row had nothing
left under it. The row is removed. With the renewed pending list,
`signoff run --only slack,clocks` on the same databases reads clocks PASS (27
of 27 items) and slack open, so a full run would end in SIGNOFF OPEN; that
full run has not been made.

.. list-table::
   :header-rows: 1

   * - item
     - second round
     - `make signoff` at c846882
   * - hold at FF, func and capture
     - -1.5 ps, 1 endpoint
     - -0.6 ps, 1 endpoint (rd5_data[121] into its column read register)
   * - setup at SS, func / shift
     - 0.0 / passes
     - 0.0 / -2.0 ps, 1 endpoint (res_ready into the result arbiter's port register)
   * - clock pins over 60 ps at TT
     - 3 (115.6 ps)
     - 0 (worst 44.6 ps)
   * - port-register skew at SS
     - 28.9 ps
     - 37.2 ps (limit 50)
   * - pins over 320 ps, tile pins now included
     - 0 (tile pins unchecked)
     - 0
   * - static IR, VDD
     - 2.66%
     - 1.14% VDD, 1.24% VSS (limit 2.0%), 149.4 mW; `shift` 0.92% / 0.86%
   * - group skew at SS, midway arrivals
     - 45.6 / 63.4 / 76.6 / 115.5 ps
     - 50.0 / 54.9 / 46.5 / 76.1 ps (limit 100)
   * - group skew at FF
     - passes
     - 30.9 / 32.9 / 38.2 / 45.4 ps
   * - group separation at SS
     - 826 ps or more
     - 866 ps or more
   * - flat timing, setup at SS / hold at FF
     - -13.8 / -1.8 ps
     - -8.8 ps (scan_out[26]) / -0.4 ps (rd5_data[121]); shift setup -2.0 ps

The scan shift simulation passes every chain of both levels (tile 8 of 8,
cluster 36 of 36, chains 1,484 to 1,936 long), the BIST simulation on the
final netlist passes 12 of 12 items, the four-state reset simulation 8 of 8
and 13 of 13, and scan-enable settling keeps at least 1,265.8 ps of setup
against its four-cycle window and 112.4 ps of hold at FF. The proofs of tile mutants 18, 23 and 103 pass
and each fails on its bad input.

`make phys-cases` failed on one case: the bad input that swaps 10,000 cells
to SLVT left the cluster at 11,637 of 41,562 cells, exactly 28.00%, which the
check rightly passes (the limit is at most 28%). The new tree needs fewer
fast cells (3.94% against 4.07%), so the case no longer went over. It now
swaps every cell that has an SLVT twin; run by hand on the same databases,
`check_floorplan.tcl` then fails both levels at 100.00%. Every other case of
`phys-cases`, `ir-cases`, `power-sources-case` and `floorplan-picture-case`
failed as expected in the run.

Left open
---------

* Cluster hold -0.6 ps and shift setup -2.0 ps, each on one port path. The
  ECO repairs to margins on estimated wires and then reroutes the whole block,
  which moved the worst hold endpoint by 20 ps; the threshold-voltage step
  that follows had no slower twin left. A repair on the rerouted database
  needs one more route of the block (50 minutes at 12 threads).
* Flat timing -8.8 ps at scan_out[26] in `func` and `capture`: a tile's chain
  output through the top to the west edge, against the 500 ps budget that the
  `func` constraints give the scan ports. The views' reference register still
  differs from the flat one by about 4 ps, and the tile's output model by 2 to
  4 ps; aiming the tree at the tiles' mean register latency, or timing the top
  flat in the ECO, would close it.
