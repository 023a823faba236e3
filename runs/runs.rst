Runs
====

One row a run that decided something. Timing is at placement with ideal clocks
and placement parasitics, setup at SS and hold at FF. Cluster figures rest on
tile views and the SRAM's typical-only model, so they are estimates.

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

Function runs at 5b31079 (``signoff run --only lock,design,bench``): the tile
bench passes 13 of 13 items with ``bench_tile_probes_per_kcycle`` 3,149 and
``bench_port_to_count_cycles`` 7; the cluster bench passes 13 of 13 with 3,143.
The tile's mutants pass (4 survivors); the cluster's catch 24 of 30, which is
listed in the pending file.
