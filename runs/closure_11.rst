Fence ECO, third run: corner spacing against held wires
=======================================================

The second run (closure_10) left 125 corner-spacing markers between wires that
the ECO's route rounds made and wires that they held. This round found why the
router misses them, tried fixes on the second run's databases, and ran
``make signoff`` again with the one that worked. That run left 2 markers after
its three route rounds; a fourth round, tried on its database, left none, and
the stage now runs rounds until none is left.

Cause
-----

The markers of the second run's last round look alike: a new wire's end and
a held via on the next track, 18 nm apart across the tracks and a few nm
along them, where the rule asks for 20 nm in one of the two directions
(``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02`` on M2 and M3)::

   violation type: Corner Spacing
           srcs: net:fence_0_0_fetch_in net:net23405
           bbox = (37.8900, 164.8720) - (37.9080, 164.8750) on Layer M3

``drt::check_drc`` in a 4 um box around such markers on the round's
database, each setup in a session of its own, gives the router's view:

==========================================================  =================  ==============
held wires in the session                                   markers tried      corner markers
==========================================================  =================  ==============
all ordinary wires                                          6                  6
every held net special, as in the route                     6                  0
all special but the marker's held partner                   1                  1
only the 45 held nets that cross a 2 um box special         1                  0
only the marker's held partner special                      1                  0
only the marker's held partner, as placement obstructions   1                  1 (and 2 more)
==========================================================  =================  ==============

The router's corner check returns early unless the other shape's net has a
polygon corner at the facing point. The table shows that a special net's
shapes never pass it and an obstruction's do. ``check_drc`` keeps the design that its
first call in a session loaded and does not see later edits, so only the
first call after each setup counts.

Attempts
--------

1. Patch moves. 115 of the 128 markers of round 2 touch a patch that the
   router put on the new wire's end. A script moved each patch to the other
   end of its wire (same length) and checked again: 109 corner markers were
   left, since the wire end without its patch is still 14 nm from the held via
   along the track. The patch only narrowed the gap, so this was not the
   cause. Dropped.
2. Held shapes as obstructions within 0.3 um of the round's guides on every
   layer: 876,424 obstructions; 3,576 violations after the first iteration,
   35 after the fifth, then the kernel killed the router in the first
   stubborn-tile iteration, at 34 GB of its own beside the release run.
3. Held M2 and M3 shapes within 0.05 um of the same layer's guides: 248,272
   obstructions; 57 violations left after six iterations (eolKeepOut 47,
   EOL 4, short 3, spacing 3), then killed the same way at 33 GB. Each
   obstruction is a shape of its own to the router, so the ends where a held
   wire's boxes meet read as line ends, and those eolKeepOut markers are
   false.
4. As 3, with each held net's boxes on one track merged first: 83,516
   obstructions, 7 router violations after the sixth iteration (eolKeepOut 6,
   EOL 1 on M2), 14.0 GB at most at four threads, and 28 corner-spacing
   markers in the round's own check, against 195 in the second run's first
   round.

The stage took 4 at ef2f499, with the router's iterations capped at six and
three rounds.

The release run
---------------

``make signoff`` started at 14:40 in a clean clone at 691f73d with an empty
``build/``. It rebuilt release 1.1::

   build/tca_cluster/final/6_final.odb: OK
   build/tca_cluster/final/6_final.v: OK
   eco start: release 1.1 by checksum

The ECO had begun with the scripts of 691f73d. The run was stopped in the
ECO's threshold-voltage step and started again at ef2f499, and make redid
the ECO and everything after it (``eco start: release 1.1 by checksum``
again). No tile or release 1.1 input changed between the two commits.

=====  ===========  =======================  ================  ===============
round  nets routed  obstructions on M2, M3   router, at end    corner markers
=====  ===========  =======================  ================  ===============
1      946          83,516                   7 (2 nets)        28
2      55           22,830                   4 (2 nets)        6
3      13           7,466                    0                 2
=====  ===========  =======================  ================  ===============

The round's own check left 2 markers after round 3, and the stage stopped
there (``route: violations left after the last round``).

Results:

* ``tca_tile``: SIGNOFF PASS, 28 passed, lock compared; the formal proofs,
  the tile's scan shift and reset simulations and ``make tile-check-final``
  pass.
* ``tca_cluster`` (``signoff/tca_cluster_eco.toml``): SIGNOFF OPEN, 29
  passed, lock compared; open routing and drc, each on the pending list, and
  record passes (19 of 19). frozen 6 of 6 (cells_added 257, cells_removed 0,
  cells_moved 0, cells_resized 19, nets_rerouted 954), equiv 6 of 6, rtl 6 of
  6, lvs 7 of 7, slack 63 of 63 (setup 0.0 ps, hold +6.6 ps at FF in func and
  capture, +7.2 ps in shift), clocks 27 of 27 (port skew 35.5 ps, clock slew
  53.5 ps), ir 2 of 2 (8.79 mV, 1.26%, at 149.8 mW), bench, coverage, mutants
  and gate simulation pass::

     OPEN  routing      5 of 6 items passed, 998 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _01513_ and net23390 at 234.351 161.327 um, _19256_ and net5096 at 239.967 162.947 um
     OPEN  drc          3 of 4 items passed, 1804 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (239.97, 162.95) in tca_cluster, (234.35, 161.33) in tca_cluster

  Both markers are those of round 3's own check. As in every cluster run,
  the deck ran on the windows that sign-off draws (241 of the die's 1,204).
* Scripts on the ECO database: scan shift through all 36 chains, BIST 12 of
  12, flat timing passes in all six sessions (hold +6.6 ps at FF, +24.7 ps at
  SS), group skew 35.8 / 41.5 / 51.1 / 67.0 ps and separation 854.5 ps or more
  at SS, scan-enable settling +1,278.7 ps setup at SS and +57.1 ps hold at FF,
  ``make cluster-check`` (keep-out clear, channels 8.19 um at most, SLVT
  3.26%, 36 chains with 3 crossings and no fault, chains 1,935 to 1,949),
  ``shift`` IR with the tile's share 1.39% VDD and 1.29% VSS.
* ``make handoff`` on the run's databases: exit 0, every view read back.
* ``make fence-ports-sim`` 2 passed and its case failed as expected; every
  bad-input case of the scripts failed as expected; ``make ir-maps``: the
  cluster's func drop 7.98 mV on VDD and 8.79 mV on VSS, shift 7.03 and
  6.86 mV (``runs/ir_tca_cluster_*.png``). ``make signoff`` ended at 19:57
  with no step failed.

A fourth round
--------------

The 4 nets that round 3 released were routed in a fourth round on the run's
``route_3`` database, with the same settings, at four threads: 0 router
violations and 0 corner-spacing markers in its check. The ECO's remaining
steps on that result, then
``signoff run signoff/tca_cluster_eco.toml --only routing,drc`` with its own
output folder::

   FAIL  routing      6 of 7 items passed, 251 s
         fail pending/*: nothing fails under the pending row tca_cluster:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1293 s
         fail pending/*: nothing fails under the pending row tca_cluster:drc: remove the row

Every routing and DRC item passes there; only the pending rows fail. The
stage now runs up to eight rounds and stops at the first that leaves no
marker (83b351b). That database is a trial and is not the release: the next
``make signoff`` decides.

Endpoint comparison
-------------------

``make eco-slack`` on the run's databases, with the 336 endpoints that exist
in release 1.2 only left out::

   =======================================
   =======  ======  =====  ========  =========  =========  ===================  ====================  =================================  =============  ===============
   Mode     Corner  Check  Compared  Worst 1.1  Worst 1.2  Moved in data cones  Moved, clock changed  Moved, wire or extraction changed  Moved outside  Largest outside
   =======  ======  =====  ========  =========  =========  ===================  ====================  =================================  =============  ===============
   func     slow    setup  17704     0.00       0.00       1543                 98                    563                                10             -5.17
   func     slow    hold   17701     22.91      24.45      235                  97                    391                                8              2.28
   func     fast    setup  17704     0.00       0.00       510                  63                    336                                1              -2.11
   func     fast    hold   17701     7.13       6.62       288                  58                    158                                0              0.00
   shift    slow    setup  17757     0.00       0.00       447                  104                   575                                10             -5.17
   shift    slow    hold   17754     25.89      25.74      233                  94                    390                                18             -2.44
   shift    fast    setup  17757     0.00       0.00       473                  66                    347                                1              -2.10
   shift    fast    hold   17754     7.16       7.16       283                  56                    162                                0              0.00
   capture  slow    setup  25561     0.00       0.00       2056                 120                   5883                               10             -5.17
   capture  slow    hold   25558     22.91      24.45      744                  109                   4372                               8              2.28
   capture  fast    setup  25561     0.00       0.00       1060                 76                    3737                               1              -2.11
   capture  fast    hold   25558     7.13       6.62       796                  71                    3161                               0              0.00
   =======  ======  =====  ========  =========  =========  ===================  ====================  =================================  =============  ===============

67 endpoint checks outside the changed cones move by more than 2 ps, the
largest -5.17 ps (``u_regs.u_command.out_data[18]`` scan input, arrival
+4.97 ps, as in the second run), 48 of them in column 3. Each is listed with
its arrival and required times in ``build/tca_cluster_eco/slack/moved.txt``.
This stays a listed miss (second run: 308 checks, -5.35 ps).

Before and after
----------------

=================================  ==========================  ==========================
figure                             second run (closure_10)     third run
=================================  ==========================  ==========================
corner-spacing markers (routing)   125                         2
DRC deck, M2.S.6 / M3.S.6          45 / 73                     0 / 2
nets rerouted                      1,083                       954
hold at FF                         +6.8 ps                     +6.6 ps
endpoint moves outside, > 2 ps     308                         67
largest move outside               -5.35 ps                    -5.17 ps
cells added / resized              257 / 19                    257 / 19
=================================  ==========================  ==========================

Open
----

* Routing rules and the DRC deck: 2 corner-spacing markers on M3 in this
  run. The next ``make signoff`` runs rounds until none is left; once its
  rounds end clean, the pending rows of routing and drc go before the
  cluster's sign-off reads them.
* Endpoint moves outside the changed cones: 67 checks above 2 ps, at most
  5.17 ps.
* Release 1.2 is not marked: the cluster is not signed off.
* The mutant survivor ``taken_recently[0]`` bit 1 of column 2, and review
  finding T3, as in closure_9.
