Closure, seventh round
======================

The sixth round left the cluster build at 52f1d10 with two misses: flat timing
read -16.3 ps of setup at SS on scan_in[27] into tile 3, which the sign-off on
the tile views passed by +24.7 ps, and one hold path missed by 0.146 ps at FF.
This round takes both apart on those databases, fixes their causes, and runs
`make signoff` on the result from a clean checkout.

Views against flat timing on scan_in[27]
----------------------------------------

The tile's slow view gave scan_in[3] a scalar setup constraint of -131.2 ps.
A tile-only session on the routed tile reproduces it from a 0 ps edge at the
pin and no derate::

   input transition   0 ps: arrival at SI  40.2 ps, setup 27.6 ps, clock 199.0 ps -> -131.2 ps
   input transition 170 ps: arrival at SI  71.4 ps, setup 22.2 ps, clock 199.0 ps -> -105.4 ps

Flat timing sees the 170 ps edge that the top brings to the pin (162.0 ps at
input2439/A) and applies the cluster constraints' 5% OCV to the tile's own
clock tree and data path, which `write_timing_model` leaves out: the capture
clock behind the tile pin is 187.5 ps in flat timing against 199.0 ps in the
tile session. The edge accounts for 26 ps of the 41 ps and the OCV for the rest.
Every other tile input kept at least 54 ps of setup on the old view, so only
this path showed.

Fix (02082f4): the view session measures each data input's setup and hold
constraint itself, with the cluster's OCV, setup with a 150 ps edge at the
input and hold with a sharp one, and writes them into the view. Every tile
input gets max_transition 150 ps, so the top's repair keeps its edges within
what the constraints assume. With derate and edge set to none the same
measurement reproduces `write_timing_model`'s 848 constraints within 0.0003 ps.
On the 52f1d10 databases, read with the new views:

.. list-table::
   :header-rows: 1

   * - scan_in[27] into tile 3, setup at SS, func
     - old slow view
     - new slow view
     - flat timing
   * - slack
     - +27.1 ps (rise), +24.7 ps (fall)
     - -16.3 ps
     - -16.3 ps
   * - scan_in[3] setup constraint (fall)
     - -138.7 ps
     - -94.7 ps
     -
   * - least setup slack at any other tile input
     - +54.5 ps (u_tile_1/rst)
     - +13.1 ps (u_tile_3/scan_in[7])
     -
   * - least hold slack at a tile input, FF
     - +17.3 ps (u_tile_1/scan_in[5])
     - +10.0 ps (u_tile_1/scan_in[5])
     -

On the 52f1d10 build, 97 tile inputs carried an edge above 120 ps, 32 above
150 ps and the worst 208 ps.

Hold at FF, estimate against route
----------------------------------

The one hold miss, u_column_0.u_result_out.out_data[8] to
u_res_arbiter.g_source[0].u_source.out_data[8], read +27.3 ps on the estimate
that the last repair step worked on and -0.146 ps routed. Over the 11,870
endpoints within 40 ps of hold at FF the spread of the two had a median of
0.1 ps, 10.7 ps at the 99th percentile and 27.4 ps at most, on this path. Its
capture clock comes 100 ps after its launch clock. Routed, the launch branch
came 27.9 ps earlier than its estimate and the capture branch 14.0 ps, and the
last hold cell's net was 6.0 fF against 12.7 fF estimated. The top's clock
arrivals at FF routed 7.6% earlier than estimated (median), by 20 to 34 ps by
column, so hold paths whose capture branch is longer than their launch branch
are the hopeful ones.

A 30 ps margin, past the largest spread, was tried first (02082f4) and did
not get through `make signoff`: the func repair started from 11,519 endpoints
short of it, inserted 8,379 hold buffers and stopped on the resizer's buffer
limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8379 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tile of that run signed off (SIGNOFF PASS, 28 passed, lock compared).

Fix (bea338e): the margin stays at 20 ps, the hold repairs may insert buffers
up to 40% of the instances so that the limit cannot stop the flow, and hold is
repaired once more after the setup sizing, since the func step had ended at
+17.5 ps against its margin. The path that the spread leaves short is taken up
after the route by a swap that keeps every footprint: the threshold-voltage
step now also tries the capturing register's slower twin, after the data
cells. On this register SDFHx1 RVT has a 4.3 ps smaller hold constraint at FF
than LVT. Run on the 52f1d10 routed database, the step reads::

   eco: vt_func before, hold at fast: WNS -6.3 ps, TNS -9.7 ps, 2 endpoints below 0
   eco: vt_func, 4 cells swapped to a slower twin for hold, 0 taken back
   eco: vt_func after, setup at slow: WNS 0.0 ps, TNS 0.0 ps, 0 endpoints below 0
   eco: vt_func after, hold at fast: WNS 4.1 ps, TNS 0.0 ps, 0 endpoints below 0

where the step of 52f1d10 had ended at -0.1 ps with one endpoint below 0.

Release check at bea338e
------------------------

`make signoff` ran at bea338e from a clean clone with an empty build/ and the
locked limits beside it, at 12 threads, in 3 h 14 min::

   SIGNOFF PASS tca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  slack        63 of 64 items passed, 183 s
           fail pending/*: nothing fails under the pending row tca_cluster:slack: remove the row
   SIGNOFF FAIL tca_cluster (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Every timing item of the cluster passed, so the one failure is the pending
row that still listed the 52f1d10 miss. The rows are removed at 65a2bde, and
`signoff run` at that commit on the same databases read::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 388 s
   SIGNOFF PASS tca_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run was given ``--record``, so it wrote the recorded figures in
runs/signoff.csv instead of comparing them; the record item passed within its
bounds in the bea338e run.

The repair and the routed threshold-voltage step read, before and after:

.. list-table::
   :header-rows: 1

   * - step
     - 52f1d10 build
     - bea338e
   * - func repair, hold cells
     - 8,101
     - 8,366 (first pass), 0 (second pass)
   * - func repair end, estimate: setup at SS / hold at FF
     - 0.0 / +17.5 ps
     - -23.4 ps (u_tile_3/scan_in[7]) / +20.0 ps
   * - routed, before the swaps: func setup at SS / hold at FF
     - 0.0 / -6.3 ps (2 endpoints)
     - -28.9 ps (1 endpoint) / +7.0 ps
   * - routed, after the swaps
     - 0.0 / -0.1 ps
     - 0.0 / +7.0 ps (4 cells to a faster twin)
   * - shift setup at SS, routed before / after the swaps
     - -22.4 / 0.0 ps
     - -36.3 / 0.0 ps (8 cells)

The func step started from -102.8 ps of setup at six endpoints (which ones
was not recorded). After the hold repair four endpoints missed, the worst
u_tile_3/scan_in[7] at -10.8 ps, a scan input of tile 3 that the new views
hold to its real constraint. The resizer's setup pass, which works on total
slack, left one endpoint at -23.4 ps, the route took it to -28.9 ps, and four
faster twins closed it. With the views and flat timing in agreement,
the worst setup into a register or port is now +6.4 ps at SS on scan_in[24]
into tile 3, and flat timing passes.

.. list-table::
   :header-rows: 1

   * - script
     - 52f1d10 build
     - bea338e
   * - flat timing, setup at SS / hold at FF / hold at SS
     - -16.3 / -0.1 / +31.2 ps
     - 0.0 (latches) / +7.1 / +25.0 ps
   * - port reference, views against flat (SS)
     - 4.2 ps
     - 4.3 ps
   * - group skew at SS / separation
     - 35.4 / 53.1 / 51.8 / 90.2 ps; 840.9 ps or more
     - 36.1 / 41.6 / 50.5 / 67.1 ps; 855.0 ps or more
   * - scan-enable settling
     - +1,071.1 ps setup, +53.3 ps hold
     - +1,286.6 ps setup, +57.1 ps hold
   * - scan shift / BIST on the final netlist
     - 36 of 36 / 12 of 12
     - 36 of 36 / 12 of 12 (Verilator 5.046, model threads 1, builds 226 s and 239 s)
   * - floorplan and chain check
     - pass; SLVT 3.12%
     - pass; SLVT 3.16%, channels 8.19 um, chains 1,935 to 1,936
   * - static IR, func (sign-off) / shift with the tile's share
     - 1.14% / 1.26%; 1.34% / 1.12%
     - 1.14% / 1.26% (149.7 mW); 1.39% / 1.29%
   * - cluster cell area
     - 6,710.0 um2
     - 6,641.7 um2

Every bad input of the project's own checks failed as expected in the same
run (36 cases). `make handoff` ran afterwards on the same build folder, in
2 min 20 s: 24 files, one SPEF per level, and the read-back linked every view::

   netlist: 47423 instances of 143 cells, linked at ss tt ff
   worst slack max 0.0
   worst slack min 7.0
   read-back: every view read and linked

`make port-reference` was not run on these databases.
