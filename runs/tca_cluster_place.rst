Cluster placement, first pass
=============================

The top was taken from synthesis to detailed placement with the tiles as
hardened blocks. Their views were written by ``flow/cluster/tile_views.tcl``
from the tile's globally placed database (``build/tca_tile/place_gpl.odb``),
because the tile was not routed yet. Every timing figure below rests on those
views and on the typical-only SRAM model, so all of them are estimates. Clocks
are ideal and parasitics are placement estimates.

What ran
--------

.. code-block:: sh

   make -f flow/cluster/cluster.mk cluster-synth TILE_VIEWS=... TILE_PLACED=...
   openroad -threads 4 flow/cluster/tile_views.tcl     # VIEW_CORNER = slow, typical, fast
   openroad -threads 4 flow/cluster/floorplan.tcl
   openroad -threads 4 flow/cluster/global_place.tcl
   openroad -threads 4 flow/cluster/place.tcl
   openroad -threads 4 flow/cluster/report.tcl         # CLUSTER_MODE = shift, capture, func
   signoff run <private copy of signoff/tca_cluster.toml> --early build/tca_cluster/synth/1_synth.v
   signoff run <private copy of signoff/tca_cluster.toml> --early build/tca_cluster/place.odb --out build/tca_cluster/so_early

Synthesis was run through the make fragment. The netlist it wrote was taken
through the stages by hand, with ``CLUSTER_FLOW=1`` as the fragment sets it,
because the RTL kept changing during the session and make would have started
synthesis again. The netlist was synthesized against an 80 um stand-in tile
view. The tile's ports are the same, so the layout stages read it with the real
views.

Floorplan
---------

The tile came out at 102.6 x 102.6 um, not the 80 um that the plan assumed, so
every size is derived from the tile's LEF in ``floorplan.tcl``:

* width 4 x 102.6 + 5 x 8 = 450.4 um (8 um channels between the tiles and at
  both ends)
* height 2 x 102.6 + 2 x 8 + 60 + 2 x 4.5 = 290.2 um (spine 115.1 to 175.1 um)

The spine height is set by the wires that pass the keep-out. M4 has a 48 nm
pitch (20.8 tracks per um) and M6 a 64 nm pitch (15.6 tracks per um). The
spine's M6 supply pair (2 x 0.288 um plus 0.096 um spacing, every 5.4 um)
takes about 14% of M6, which leaves about 34.3 horizontal tracks per um of
band. About 440 wires at no more than 70% need 629 tracks, so the two bands
beside the 30 um keep-out need 18.3 um together and the spine at least
48.3 um. We keep 60 um, which also holds the 42 um SRAM with a 9 um margin
each side. The crossing wires then take about 43% of the band tracks.

.. list-table::
   :header-rows: 1

   * - object
     - placement
   * - ``u_tile_0`` to ``u_tile_3``
     - north row, R0, x = 8 + 110.6 g um
   * - ``u_tile_4`` to ``u_tile_7``
     - south row, MX, pins towards the spine
   * - SRAMs of columns 0 and 1
     - west end of their spine segment, MY (pins face east)
   * - SRAMs of columns 2 and 3
     - east end of their spine segment, R0 (pins face west)
   * - keep-out
     - 30 x 30 um at (225.2, 145.1), placement blockage and M1 to M6
       obstructions, rows cut 1 um clear of it
   * - bumps
     - 50 um array from (25, 25), 27 on VDD and 27 on VSS, fed at 108 M9
       points listed in ``build/tca_cluster/power_sources.txt``

Standard-cell rows exist only in the spine. The grid is M1 and M2 rails, M5
and M6 straps at 5.4 um, M7 straps at 10.8 um joined to the tiles' M6 straps,
and M8 and M9 straps of 1.6 um at 10 um. ``check_power_grid`` reported
``All shapes on net VDD are connected`` and the same for VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (tiles and SRAMs included)
     - 27,894
   * - placed cells (taps, buffers and 3 lockup latches included)
     - 31,687, cell area 4,797.5 um2
   * - utilization of the spine's rows by standard cells
     - 21.8%
   * - scan flops swapped, chains 32 to 35
     - 7,743, chains of 1,936, 1,936, 1,936 and 1,935
   * - func setup WNS / TNS at SS
     - -481.5 / -3,082 ps (8 tile ``scan_en`` pins, see below), +29.8 ps
       without them
   * - shift setup WNS / TNS at SS
     - -18.7 / -898.5 ps
   * - capture setup WNS at SS
     - +61.0 ps
   * - hold WNS / TNS at FF, ideal clocks (every mode)
     - -10.7 / -477.1 ps
   * - global route overflow
     - 0 on every layer, 724,928 um of wire

The func figures come from the flow's own session, in which the test controls
are free (next section). The 8 failing endpoints are the tiles' ``scan_en``
pins, which the tile view gives a setup time of 1,040 ps because the tile's
scan enable was not yet buffered when its view was written. With sign-off's
case analysis they carry a constant.

Untimed groups in func
----------------------

The first placement reported ``No setup violations found`` while
``check_setup`` said ``There are 20418 unconstrained endpoints``. In func the
case analysis holds ``test_mode`` at 0, which holds every group gate's enable
at 1, and OpenSTA passes no clock edge through an ICG cell whose enable is
constant. Every register behind a group gate was unclocked in the flow, and
repair saw nothing. The func SDC now applies its case analysis only when
``CLUSTER_FLOW`` is not set. The flow's sessions set it, so they time the
groups, and sign-off still holds the controls.

.. list-table::
   :header-rows: 1

   * - run
     - unconstrained endpoints
     - setup endpoints repaired
   * - first placement, case analysis in the flow
     - 20,418
     - 0
   * - after the change
     - 0 apart from the 8 below
     - 8

Scan
----

Group sizes after the swap were 1,861, 1,844, 1,999 and 2,039 flops. To meet
5% balance, chain 32 takes 75 flops of group 3 at its head and chain 33 takes
29 of group 3 and 63 of group 2 at its head. Each group change passes from a
later phase to an earlier one through a DLLx1 latch on the launching group's
clock (3 latches). The order is written to ``build/tca_cluster/scan/chains.txt``.

Run on the tile at ENTRIES_PER_BANK 12
--------------------------------------

With the tile at 95.58 um (commit 5b31079), the same stages ran through make
(``make -f flow/cluster/cluster.mk cluster-place cluster-report
cluster-picture cluster-early``), with tile views written from the tile's
placed database:

.. code-block:: text

   outline: tile 95.580 x 95.580, die 422.320 x 276.160, spine 108.080 to 168.080
   REPORT func slow max worst_slack_ps -853.6 tns_ps -6221.5
   REPORT shift slow max worst_slack_ps 11.9 tns_ps 0.0
   REPORT capture slow max worst_slack_ps 63.5 tns_ps 0.0
   REPORT func fast min worst_slack_ps -10.5 tns_ps -312.9
   REPORT func placed_cells 30351
   Total          6011502       1117112           18.58%             0 /  0 /  0

The func figure is again set by the eight tiles' ``scan_en`` pins. The tile
view gives that pin a setup time of 1,470 ps, because the tile's own SDC holds
``scan_en`` by case analysis in every mode and its enable tree is never timed
against a budget. Sign-off holds ``scan_en`` in func too, so these pins carry
a constant there. The next worst func endpoint is
``u_column_2.g_result[1].u_result.out_data[45]`` at +48.3 ps. The scan enable
itself is the subject of a timing check of its own after layout.

The early run on the placed database now passes every item, constrained
included (26 of 26), since probe pieces of 384 IDs leave no request-count bit
constant at the tile's edge.

.. list-table::
   :header-rows: 1

   * - figure
     - tile views at E = 16, gpl
     - tile views at E = 12, placed
   * - die
     - 450.4 x 290.2 um
     - 422.3 x 276.2 um
   * - placed cells of the top
     - 31,687
     - 30,351
   * - func setup WNS at SS, tile scan_en aside
     - +29.8 ps
     - +48.3 ps
   * - shift setup WNS at SS
     - -18.7 ps
     - +11.9 ps
   * - hold WNS at FF, ideal clocks
     - -10.7 ps
     - -10.5 ps
   * - global-route overflow
     - 0
     - 0
   * - early sign-off
     - constrained failed on 8 endpoints
     - PARTIAL, nothing failed

Failed or not checked
---------------------

* Shift misses setup by up to 18.7 ps on the read-stream inputs into the
  column registers (400 ps input budget, 120 ps uncertainty, one clk period
  to the group's shift clock). The flow repairs against func only, so this is
  the next step.
* Hold was not repaired. The misses are the SRAM inputs (the fakeram needs
  about 50 ps) and ports with a 0 ps minimum delay, which belong after the
  tree.
* The early run on the placed database passed ``lock``, ``placement``,
  ``exceptions`` and ``sdc``, and failed ``constrained`` on 8 registers
  (``u_column_*.g_fetch[*].u_fetch.out_data[55]``) in every mode. The tile's
  ``fetch_data[55]`` has no timing arc in its view, so the bit is constant
  inside the tile. The run before it, on the synthesized netlist, had also
  failed ``sdc`` on the scan ports in func and capture and on ``scan_phase``,
  which no locked port entry covers, and ``exceptions`` on the shift and
  capture case analysis, which had no reason. The reasons were added, and the
  port entries that the second run used are taken into
  the cluster configuration (``signoff/tca_cluster.toml``).
* The multicycle path in capture rests on the assertion of
  ``settled_scan_enable`` in the clock control. It was not simulated here.
* The tile views come from an unrepaired, unrouted tile, and the top's
  netlist from an RTL that changed during the run.
* No clock tree, routing, IR or DRC was run.
