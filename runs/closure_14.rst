Release 1.3, second run: the cluster laid out with both fixes
=============================================================

The first run of release 1.3 (closure_13.rst) missed setup at SS on the scan
inputs of tile 3, laid on M2 across the spine, and on the ``FENCE`` compare
behind the command port. Both fixes were in the tree before this run: the
decoder registers the command fields ahead of that compare (34f67c9), and the
cluster's global routes hold M2 between the tile rows to a fifth of its tracks
(2ca7b1c). Nothing else in the RTL, the constraints or the flow changed
between 2ca7b1c and 93afe9c, the commit of this run.

Two builds
----------

* The release run: ``make signoff`` in a clean clone at 93afe9c with an empty
  ``build/``, started at 14:37, the tile built there as well.
* A preview in a second checkout at 93afe9c, whose cluster stages up to the
  global route had been built at f29fc12 with the same inputs (the stage
  stamps hash the inputs' content, and every stage up to the global route
  was found up to date): ``make cluster-gds`` from the repair stage on, started
  at 14:38. Its tile views are byte for byte those of the release run's tile
  (``cmp`` of ``tca_tile.lef``, ``tca_tile_slow.lib`` and
  ``tca_tile_fast.lib``), and its tile database and netlist equal the release
  run's; the tile GDS and SPEF differ only in their date stamps.

The preview's stages, with the first run's figures beside them:

=====================================  ================================================  ======================
stage                                  this layout                                       first run
=====================================  ================================================  ======================
global route, after repair             setup -3.1 ps at SS, no overflow (M2 14.3%,       -48.8 ps
                                       M4 30.8%)
repair, func step                      7,943 hold cells; setup 0.0 ps before, -20.5 ps   -257.3 / -32.2 ps
                                       after at two endpoints (``u_tile_3/scan_in[4]``)
repair, shift steps                    setup at SS -99.0 ps before the slow step on      -41.3 ps after
                                       ``u_res_arbiter.u_port`` (the ready inputs'
                                       budget tightened by the clocks' 40 ps), -11.8 ps
                                       after at 7 endpoints; 993 hold cells
detailed route                         0 violations, 46 min at 12 threads                0 violations
threshold-voltage swaps                func: 5 cells, setup -21.1 to 0.0 ps; shift: 12   func -69.2 to -44.5 ps;
                                       cells, -51.1 to 0.0 ps; hold +1.8 ps at FF        shift -34.3 to -16.7 ps
=====================================  ================================================  ======================

``signoff run --only slack,clocks,electrical,constrained,exceptions`` on the
preview's databases: slack 63 of 63 items pass, and the 64th item fails only
because the ``tca_cluster:slack`` row of ``signoff/pending`` then had nothing
under it. Setup is 0.0 ps in every mode at SS, set by the lockup latches that
borrow; into registers and ports it is +5.8 ps in func (``scan_in[25]`` into
``u_tile_3/scan_in[1]``), +4.7 ps in shift (``res_ready`` into
``u_res_arbiter.u_port.out_data[57]``) and +7.7 ps in capture (``scan_in[25]``
again). Hold is +1.75 ps at FF (``u_column_3.probes_count[0]``, a scan path
inside column 3) and +15.3 ps at SS. Clocks, electrical, constrained and
exceptions pass. ``make flat-timing`` on the same databases passes in every
mode at both corners: setup 0.0 ps, hold +15.3 ps at SS and +1.8 ps at FF.

The setup margins and the hold margin are thin: a few picoseconds at the
scan inputs of tile 3, at the ready inputs in shift and on the worst hold path
at FF. They are recorded as they are.

Recorded figures
----------------

``signoff run --only bench,size,structure,placement,routing,power,slack,constrained,exceptions
--record`` on the preview's databases wrote 17 cluster figures to
``runs/signoff.csv``. The power figure of that run, 44.43 mW, left the tiles
out, because the cluster's power counts each tile with its own sign-off run
and the preview had none that matched its tile GDS by checksum. With the
release run's tile GDS and tile report copied into the preview's build
(``cmp`` had found the two GDS files equal but for their date stamps),
``signoff run --only power --record`` wrote the power again.

The power figure is 149.97 mW, against 149.795 recorded for release 1.2.
Seven cluster figures changed in ``runs/signoff.csv`` (d5d8be6): cell area
6,684.5 um2 (6,673.1), excepted endpoints 15,832 (15,746), hold +1.752 ps
(+6.618), power 149.97 mW (149.80), synthesized cells 27,117 (26,856), timed
endpoints 61,493 (61,190) and wire 654,252 um (628,156). The flops that the
mends add bring their scan enable pins under the ``se_hold`` multicycle, which
would account for the 86 excepted endpoints more; that was not checked pin by
pin. The pending rows ``tca_cluster:slack`` and ``tca_cluster:record`` were
removed in the same commit, and the release run was moved to d5d8be6 before
its cluster sign-off began (the tile's sign-off had run at 93afe9c; the two
commits differ only in ``runs/signoff.csv`` and ``signoff/pending``).

The release run
---------------

* The tile: 14:37 to 15:42 to GDS (1 h 05 min at 12 threads). Its views
  equal the preview's, as above.
* The cluster: 15:42 to 16:48 to GDS (1 h 06 min at 12 threads). Every stage's
  figures equal the preview's, and so do its databases: ``6_final.odb``
  (39aa664e...), ``6_final.v`` (64a1d22d...) and ``6_final.def`` (60404198...)
  are byte for byte the preview's; the SPEF differs in its date stamp.
* ``tca_tile``: SIGNOFF PASS, 28 passed, lock compared; setup +16.5 ps, hold
  +13.6 ps, record 16 of 16. The formal proofs, the tile's scan shift (8
  chains, longest 743) and reset simulations and ``make tile-check-final``
  (utilization 54.9%, SLVT 8.05%, chains 742 to 743) pass.
* ``tca_cluster`` (``signoff/tca_cluster.toml``), at d5d8be6::

     PASS  slack        63 of 63 items passed, 361 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS tca_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Slack as in the preview above. Clocks 27 of 27: port-register skew 45.0 ps
  at FF (at most 50; ``u_column_3.g_read[0].u_read.spare_data[1]``), clock
  slew 43.8 ps at TT (at most 60). Electrical: 0 pins over, the worst tile
  input 124.2 ps at SS (at most 150). Routing: 0 opens, 0 shorts, 0 rule
  violations, nothing above M7. DRC 3 of 3 (258 rules), LVS 7 of 7, IR 1.14%
  VDD and 1.26% VSS at 150 mW (at most 2%), equivalence 6 of 6, rtl 6 of 6,
  bench 15 of 15, coverage lines 100% and branches 99.68%, mutants 29 of 30
  and 20 of 20, gate simulation 24 of 24.
* ``signoff run --release`` on the same databases at d5d8be6: tile SIGNOFF
  PASS (28 passed); cluster SIGNOFF PASS (30 passed), mutants 29 of 30 with
  the survivor ``u_column_2.taken_recently[0]`` as before.
* ``make handoff``: 24 files, every view read back and linked; the cluster's
  netlist with its SPEF reads 0.0 ps setup and +1.8 ps hold.

Scripts on the cluster of this run:

* scan shift through all 36 chains, longest 1,953 (Verilator 5.046), pass;
  BIST 12 of 12 on the final netlist
* flat timing passes in every mode at both corners: setup 0.0 ps, hold +15.3
  ps at SS and +1.8 ps at FF
* group skew 36.3 / 30.1 / 37.4 / 91.3 ps (under 100), separation 858.2 ps or
  more (at least 800). Group 3's top registers arrive 3,576.1 to 3,641.6 ps and
  its tiles' 3,550.3 to 3,577.5 ps, so its skew is the top's spread against
  the tiles'
* scan-enable settling against the 4-cycle window: +1,265.9 ps setup at SS
  (a tile 7 bank flop), +55.5 ps hold at FF
* ``make cluster-check``: SLVT 3.10%, channels 8.19 um at most, every read pin
  under its south tile, no cell or net on M6 or below in the keep-out, SRAMs
  and tiles in their orientations, 36 chains, top chains 1,952 to 1,953 (0.05%)
* ``shift`` IR with random scan fill: 0.85% VDD and 0.72% VSS (at most 2.5%),
  1.24% and 1.03% with the tile's share (at most 3%); the tile alone 0.39% and
  0.31%. The IR maps in ``runs/`` are this run's
* every bad-input case failed as expected: ``make phys-cases`` (tile and
  cluster floorplan checks, flat timing, group clocks, settling), ``ir-cases``,
  ``power-sources-case``, ``floorplan-picture-case`` and ``fence-ports-case``;
  the tile-port bench of the fence (``make fence-ports-sim``) passes 2 of 2
* ``make signoff`` ended at 18:21 with no step failed, 3 h 44 min after its
  start

``runs/tca_cluster_final.png`` (M4 to M7 from the GDS) and
``runs/tca_cluster_placed.png`` are drawn from this run's cluster.

Report excerpts
---------------

Global route of the cluster (the stage's congestion report, no overflow on any
layer)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              302143         45254           14.98%             0 /  0 /  0
   M3             1189852        305886           25.71%             0 /  0 /  0
   M4              991244        320832           32.37%             0 /  0 /  0
   M5              984276        157957           16.05%             0 /  0 /  0
   M6              729686         98097           13.44%             0 /  0 /  0
   M7             1760911        220848           12.54%             0 /  0 /  0
   Total          5958112       1148874           19.28%             0 /  0 /  0

(that table is the last repair step's global route, which the detailed route
reads.) Timing and IR, from the cluster's sign-off report::

   setup/func/SS      worst into a register or port +0.005755 ns, u_tile_3/scan_in[1] from scan_in[25]
   setup/shift/SS     +0.004700 ns, u_res_arbiter.u_port.out_data[57]$_DFF_P_/D from res_ready
   setup/capture/SS   +0.007749 ns, u_tile_3/scan_in[1] from scan_in[25]
   hold/func/FF       +0.001752 ns, u_column_3.probes_count[0]$_SDFF_PP0_/SI
   drop/VDD           1.1404 % (at most 2), 7.98 mV at u_tile_4 (56.616, 53.823)
   drop/VSS           1.262 % (at most 2), 8.83 mV at u_column_3.u_sram.u_macro (412.44, 139.488)

Open
----

* The margins are thin: cluster setup +4.7 to +7.7 ps into registers and
  ports, hold +1.75 ps at FF, group 3 skew 91.3 ps. They are listed in the
  README.
* The weaknesses listed with the first run stay as they were.
