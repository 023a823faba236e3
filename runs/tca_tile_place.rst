Tile placement, first runs on the tile RTL
==========================================

The tile was taken from the RTL through synthesis, floorplan, power grid, scan
swap, timing-driven global placement, scan stitching, port buffering, repair and
detailed placement. Every figure below comes from the last run, on the latest RTL snapshot,
unless a row says otherwise. The RTL was still changing between runs, so each
rerun started again from synthesis.

What ran
--------

.. code-block:: sh

   make -f flow/tile/tile.mk tile-place
   TILE_MODE=func TILE_STAGE_ODB=build/tca_tile/place.odb openroad -no_init -exit -threads 1 flow/tile/report.tcl
   TILE_MODE=shift ...   TILE_MODE=capture ...
   CHECK_ODB=build/tca_tile/place.odb CHECK_TARGETS=flow/tile/targets.tcl CHECK_SETTINGS=flow/tile/settings.tcl \
     openroad -no_init -exit scripts/check_floorplan.tcl
   signoff run signoff/tca_tile.toml --early build/tca_tile/place.odb \
     --out build/tca_tile/so_early

Every tool ran on 4 threads. Synthesis took about 1 minute, the floorplan and
grid 15 seconds, global placement with stitching about 3 minutes and repair with
detailed placement under 1 minute, so the CI path through global placement is
about 5 minutes.

Sizing
------

The core side is derived from the scan netlist (after the flop swap) as
``side = sqrt(A_scan x G / 0.54)``, rounded up to a pair of rows, with a margin
of 1.08 um (four rows) to the die edge. G is the ratio of placed cell and tap
area to the scan netlist's area. The first run used G = 1.10 and gave 49.6% at
global placement. The measured ratio was about 1.01, plus about 1% of port and
repair buffers, so G is now 1.02.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesis cells (ORFS, WC)
     - 33,022 (4,638.8 um2, 6,621 flops, 128 clock gates, SLVT 15.8%)
   * - scan netlist area
     - 5,121.4 um2
   * - core / die side
     - 98.82 um / 100.98 um
   * - placed cells (no filler)
     - 33,582, 5,193.0 um2
   * - utilization (cells and taps over the core)
     - 53.2%
   * - SLVT share, placed
     - 9.5%

Synthesis counts of the successive RTL snapshots were 31,351, 31,619, 32,603
and 33,022 cells. All are well above the planned 25,000, so the tile
is about 100 um a side and not the planned 80 um.

Timing at the placed stage
--------------------------

Ideal clocks, wire estimates from placement, 5% derates, SS for setup and FF
for hold, each mode's own SDC:

.. code-block:: text

   report func: setup at slow, WNS 89.0 ps, TNS 0.0 ps
   report func: hold at fast, WNS 15.4 ps, TNS 0.0 ps
   report shift: setup at slow, WNS 2999.0 ps, TNS 0.0 ps
   report shift: hold at fast, WNS 15.4 ps, TNS 0.0 ps
   report capture: setup at slow, WNS 89.0 ps, TNS 0.0 ps

The five worst setup endpoints in ``func`` all start at the ``rst`` port, which
reaches the synchronous reset logic of the edge controller and lane FIFOs
without a register of its own (856 ps of a 945 ps requirement). Register to
register paths have more slack. Repair found no setup violation at placement
and inserted only 4 buffers for slew, besides 212 input and 136 output port
buffers.

Detailed placement failures
---------------------------

The first three runs stopped in detailed placement (DPL-0036). The regions of
the front end and of the banks are fences for the global placer, and the
legalizer cannot move a cell that is not a member out of a region wider than its
search window.

.. list-table::
   :header-rows: 1

   * - run
     - failed cells
     - cause
     - fix
   * - 1
     - 460
     - port and repair buffers inside the front-end region belong to no group
     - give each ungrouped cell the group of the region where it stands
   * - 2
     - 348
     - port buffers stand at their pins, below the first row
     - clamp the location into the core before the test
   * - 3
     - 1
     - the tie cell (LEF class CORE TIELOW) was skipped by a class test
     - test isCore, not the class name
   * - 4
     - 0, then check_placement failed on one tap
     - a tap that straddles a region edge was given the region
     - skip fixed cells
   * - 5
     - 0
     - clean
     -

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` on ``build/tca_tile/place.odb``:

.. code-block:: text

   ok   utilization                  53.2% of the core, target 54.0 +/- 2.0
   ok   pin_sides                    373 pins
   ok   centred_clk                  0.018 um from the middle of the south edge
   ok   routing_setting              settings route to M6, target M6
   ok   supply_pins                  38 shapes, 0 off M6
   ok   scan_chains                  8 chains, 0 scan flops outside them
   ok   scan_balance                 lengths 827 828 827 828 828 827 828 828, spread 0.12%
   check_floorplan: PASS

It was seen to fail on bad inputs, all from a copy of the global placement
database of the second run: with ``clk`` moved to the west edge by
``tests/cases/tile_move_clk_pin.tcl`` (``pin_sides`` and ``centred_clk`` fail),
with ``tests/cases/tile_settings_wrong_layer.tcl`` as settings
(``routing_setting`` fails) and with a database that does not exist (ERROR,
exit 2). On those copies the utilization also failed, at 49.6%, as expected
with the old G.

Early sign-off
--------------

With the proposed ``[[mode]]``, ``[[inserted]]``, ``[[allow]]`` and
``[[timing.port]]`` lines added to a private copy of the tile's configuration,
the run gave ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions,
constrained and sdc passing (29 of 29 sdc items). Without the
``[[timing.port]]`` lines, sdc failed on every port (no ``[[timing.port]]``
gives the budget, driver or load), so those lines are needed in the
configuration.

Sizing run at ENTRIES_PER_BANK 12
---------------------------------

The runs above were made at ENTRIES_PER_BANK 16, where the first complete RTL
synthesized to 33,022 cells and placed at 33,582. The parameter accepts 12 to
24 and is set once to come nearest 25,000 placed cells, so it was set to 12,
the nearest value. The benches were corrected where a list generator only held
at 16 entries, and both pass at 12.

The same flow on commit 5b31079 (``make -f flow/tile/tile.mk tile-place
tile-report tile-check tile-image``):

.. code-block:: text

   floorplan: scan netlist area 4595.3 um2, core side 93.42 um, die side 95.58 um
   report func: cells 29013, cell area 4612.5 um2, utilization 52.9%, SLVT 8.3%
   report func: setup at slow, WNS 16.4 ps, TNS 0.0 ps
   report func: hold at fast, WNS 15.3 ps, TNS 0.0 ps
   report shift: setup at slow, WNS 2926.4 ps, TNS 0.0 ps
   report capture: setup at slow, WNS 16.4 ps, TNS 0.0 ps
   ok   scan_balance                 lengths 744 744 744 744 744 744 744 745, spread 0.13%
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - ENTRIES_PER_BANK
     - synthesis cells
     - placed cells
     - die side
     - func WNS at SS
   * - 16
     - 33,022
     - 33,582
     - 100.98 um
     - +89.0 ps
   * - 12
     - 29,099
     - 29,013
     - 95.58 um
     - +16.4 ps

Even at 12 the tile is 16% over the planned 25,000 cells. The count has not
yet been broken down by unit, so the cause is not known. This stays open in the
pending list.

``signoff run signoff/tca_tile.toml --early build/tca_tile/place_gpl.odb``
passed lock, placement (taps), exceptions, constrained and sdc (SIGNOFF
PARTIAL).

What failed or went unchecked
-----------------------------

* Hold was not repaired, because the clocks are ideal until the tree is built.
* ``SYNTH_ARGS = -noabc`` was kept. No ABC_AREA run was made to compare.
* The placed picture (``runs/tca_tile_placed.png``) is drawn from
  ``build/tca_tile/place.def`` by ``flow/common/layout_image.py`` in KLayout.
  The GUI's save_image failed offscreen.
* Routed wires are not read by the check. Signal layers are held by the
  settings and the pins, and sign-off's routing check holds the top layer.
* Global-route congestion was not estimated.
