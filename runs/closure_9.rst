Release 1.2: tile fence as an ECO
=================================

Release 1.2 adds the tile fence that production test needs to ship a cluster
with seven working tiles. It is an RTL change after freeze, made for the
release 1.2 request, and it is made as a late change to a handed-off block is
made: on the routed cluster database of release 1.1, without a new
implementation. The tile is not changed.

What changed
------------

The RTL and bench change is ``eco/fence.patch``, which ``make eco-src``
applies to a copy of ``rtl/``, ``tb/`` and ``design.json`` under
``build/eco/src``. ``rtl/`` and ``tb/`` stay as release 1.1 froze them, so that
``make`` rebuilds the 1.1 database. The interface gains ``FENCE`` (0x06) and
error code 4 (Drava-TCA interface, Fenced tiles); the specification, Fence,
gives the structure.

* The decoder holds ``FENCE`` (eight scan flops on group 0) and sends an edge
  for a fenced tile down the register path, where the register block answers
  it with code 4.
* The register block keeps a copy (group 1) for reads. A ``FENCE`` write
  returns nothing but still waits for room at the result register, as the
  address error that it replaced did, so the block's handshake is unchanged.
* Each column keeps its two tiles' bits (one flop a tile on its group), holds
  a fenced tile's ``rst`` high, masks its valid, idle, probe and stale outputs,
  and forces its ``rd_ready`` and ``desc_ready`` high, which drops read beats
  and drains its queue.

The ECO stage
-------------

``make cluster-eco-fence`` runs three sessions on
``build/tca_cluster/final/6_final.odb`` (release 1.1, checked by the MD5 sums
in ``runs/release_1.1.md5``).

#. ``eco/fence.tcl`` finds every object by its synthesis name or by the pin
   that it drives, and adds the change as 221 cells, 24 of them scan flops
   named as synthesis names them in the new RTL. Where synthesis shares an
   inverted handshake among the decoder's logic, the fence enters at that net.
   The new flops join the top chain of their neighbour's group, after the
   neighbour, so no chain crosses a phase: the chains hold 1,946, 1,949, 1,937
   and 1,935 stages (0.7%). Fill is taken out, each new cell starts at the
   centre of its old neighbours' pins and is legalised with every old cell
   locked, while the clock nets' shapes on M1 to M3 are placement blockages.
   Repair then runs on the new nets only, every old net held, with the
   release's extraction for old nets and placement estimates for new ones.
   Old cells that repair sized stay at their origin where the new size fits,
   and go back to their old master where it does not. The fill is put back
   wherever no new cell landed.
#. ``eco/route_changed.tcl`` routes the changed nets with every other wire
   held: held nets become special nets whose wires are rebuilt as special
   shapes, the router routes the rest, and each held net gets its own wire
   back. Held wires that cross or crowd a new cell's pin, on its layer or on
   the layer above where the via lands, are released and routed again.
#. ``eco/fence_finish.tcl`` fills the gaps with ``FILLER_FENCE_*`` cells and
   writes the database, netlist and SPEF.

Routing attempts
----------------

* A plain ``detailed_route`` on the patched database worked through the whole
  die, with every net in play::

     [INFO DRT-0199]   Number of violations = 3780.
     [INFO DRT-0199]   Number of violations = 1468.

  It was stopped after 60 minutes in its second iteration. The router rips up
  and reroutes neighbours of the nets that it routes, whatever their wire
  type, so it cannot keep untouched wires.
* Held nets as special nets, in a session that read the ``.odb``, converged to
  0 violations in about 17 minutes and then stopped inside the router, twice::

     [INFO DRT-0198] Complete detail routing.
     double free or corruption (!prev)

* The same method in a session that reads the patched design as DEF, with the
  global-route guides written and read back, routed to 0 violations. This is
  the stage as committed. Releasing held wires only where they cross a new
  pin on its own layer (23 nets) left one short that the router could not
  mend (``fence_kind_write_y`` under ``net3261`` on M2), so the layer above a
  new cell's pins is checked too.

Function
--------

* Main cluster bench, ``make bench`` with ``signoff/tca_cluster_eco.toml``: 12
  runs pass, the fence run among them. It checks every rule of the fence at
  the cluster's ports, and makes a tile stuck busy by withholding a response.
* ``make fence-ports-sim``: the same bench built with ``TB_TILE_PORTS``, which
  forces a tile's outputs (valid stuck high, idle stuck low, ready stuck low)
  and watches each tile's reset and descriptor port. The sign-off bench may not
  reach inside the design, so this build runs as a project script: ``2 passed,
  0 failed``. ``make fence-ports-case`` runs it on a column that leaves a
  fenced tile's stream stalled, and it fails as expected (``rd5_ready low while
  tile 5 is fenced``).
* Coverage 100% of lines (811) and 99.67% of branches (306 of 307), the
  uncovered branch being the chunk-count saturation of release 1.1.
* Mutants 29 of 30 (one proved equivalent) and 20 of 20 in control logic. The
  draw now holds mutants in the new logic (the decoder's edge and CTRL
  decode, the register block's CTRL decode and the column's status lines).
  The survivor is ``taken_recently[0]`` bit 1 of column 2 stuck at 0. It
  changes an output only if a ``FENCE`` clear reaches the decoder no later
  than the cycle in which the tile's last queued descriptor is discarded,
  which the interface forbids, and then only makes a released, idle tile read
  idle one cycle earlier. No test at the ports can reach it, so it stays
  listed.

The ECO run on release 1.1's databases
---------------------------------------

The stages ran on a copy of the build of ``make signoff`` at 9c165be, whose
start database and netlist match ``runs/release_1.1.md5`` (``eco start:
release 1.1 by checksum``). They ran one by one with the scripts of 193f720
and the fixes that followed it, in the order that ``eco/eco.mk`` now gives;
the commit after this record holds every script as run, except as noted.

* ``eco/fence.tcl``: 221 cells of the change and 45 from repair, 266 in all;
  117,521 clock shapes on M1 to M3 blocked for placement; 31 old cells sized
  in place by repair and 5 sizes set back for lack of room; chains 1,946,
  1,949, 1,937 and 1,935 stages. The flow's own timing read setup 0.0 ps (the
  lockup latches) and hold +4.5 ps at FF after repair.
* Routing of the changed nets with the rest held: round 1 released 490 held
  data nets that crowd a new pin (no clock net) and ended with 8 violations
  on M2 between four nets; round 2 took those four up and left 2; round 3
  took those two up and ended at 0. Round 1 ran 64 router iterations, which
  the recipe now cuts to 20, since none of the last 40 mended anything.
* The release's threshold-voltage step on the result swapped 1 cell for setup
  at the flow's margin.
* The fill put back by ``eco/fence.tcl`` overlapped the 31 old cells that
  repair had sized in place (21 fill cells), and the finish stage set neither
  the core nor the supply connections that the DEF route had lost. The
  commit fixes all three; in this run the overlapping fill was taken out by
  hand before the finish, and the finish ran with its fixes.

``signoff run signoff/tca_cluster_eco.toml`` on the result (here without
``../shared/lock``, so the lock was not compared)::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       27 of 27 items passed
   PASS  sdc          32 of 32 items passed
   FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 94 in .../routing/violations.txt: _00045_ and _01254_ at 66.215 154.305 um, ...
        fail rules/Corner_Spacing/M3: 127 in .../routing/violations.txt: _00022_ and net23382 at 76.455 147.506 um, ...
   PASS  rtl          6 of 6 items passed
   FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 84 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (241.65, 113.81) ...
        fail rule/M3.S.6: 116 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (243.96, 111.14) ...
   FAIL  record       18 of 19 items passed
        fail excepted_endpoints: 15746, recorded as 15698 (within 0.02)
   FAIL  slack        61 of 63 items passed
        fail setup/func/SS: -0.014936 ns (at least 0), u_column_2.tile_rst$_DFF_P_/QN to
        u_column_2.g_read[1].u_read.out_data[123]$_DFF_P_/D; 28 of 17610 endpoints miss, by 0.2312 ns in all

The verdict was ``SIGNOFF FAIL tca_cluster (not signed off): 26 passed;
failed: routing, drc, slack, record``. Frozen figures: cells_added 266,
cells_removed 0, cells_moved 0, cells_resized 31, nets_rerouted 963. IR drop
1.1404% on VDD and 1.2554% on VSS (limit 2%) at 149.81 mW.

The missing path runs from a column's tile reset register through the new OR
on tile 6's ``rst``, the tile's reset-to-``rd_ready`` arc (246.6 ps), the new
OR on ``rd_ready`` and two hold buffers of release 1.1 into the 128 data
registers of the tile's read buffer. The flow's own timing reads this path
with more than 30 ps to spare, so neither repair nor the threshold-voltage
step touched it. Swapping the new OR and the two hold buffers to SLVT by hand
(``signoff run --only slack`` on that copy) moved the worst to -3.7 ps on 4
endpoints of tile 0's read buffer, the same structure, with hold still met
(worst +1.3 ps). The commit therefore places both ORs of every tile in SLVT;
that has not been run yet.

``make eco-slack`` on the same databases (release 1.1 against this run):

   
   Slacks are in ps. An endpoint has moved when its slack changed by more than 2 ps. 336 endpoints exist in one release only.
   
   =======  ======  =====  ========  =========  =========  ===================  ====================  =============  ===============
   Mode     Corner  Check  Compared  Worst 1.1  Worst 1.2  Moved in data cones  Moved, clock changed  Moved outside  Largest outside
   =======  ======  =====  ========  =========  =========  ===================  ====================  =============  ===============
   func     slow    setup  17704     0.00       -14.94     1900                 110                   3272           -39.46
   func     slow    hold   17701     22.91      25.37      377                  103                   2108           37.36
   func     fast    setup  17704     0.00       0.00       912                  77                    1792           26.21
   func     fast    hold   17701     7.13       7.18       542                  129                   1619           -19.94
   shift    slow    setup  17757     0.00       0.00       1870                 114                   3423           -39.46
   shift    slow    hold   17754     25.89      30.31      733                  99                    2783           37.36
   shift    fast    setup  17757     0.00       0.00       1896                 82                    2589           27.44
   shift    fast    hold   17754     7.16       1.28       1162                 124                   2340           -20.98
   capture  slow    setup  25561     0.00       -14.94     2354                 149                   9325           -39.46
   capture  slow    hold   25558     22.91      25.37      911                  142                   8687           37.36
   capture  fast    setup  25561     0.00       0.00       1347                 116                   7752           26.21
   capture  fast    hold   25558     7.13       7.18       1039                 168                   7813           -19.94
   =======  ======  =====  ========  =========  =========  ===================  ====================  =============  ===============

This is a listed miss. Outside the cones whose connections the ECO changed,
thousands of endpoints move by more than 2 ps, by up to 39.5 ps, against the
request's bound of 2 ps. The comparison counts only nets whose pins changed as
changed. The 490 held nets that the route released and routed again, all of
them data nets, are not yet counted, and the largest moves seen lie behind
them (for example ``u_column_2.g_desc[0].desc_data[39]``, arrival +51 ps).
Column 2's registers also take about 7 ps more clock latency, where the new
flops joined its leaf nets. Separating the rerouted nets in the comparison,
and keeping fewer wires off new pins (placing new cells clear of held M2
wires, as the clock wires are kept clear now), are the next steps.

The routing misses are corner spacing between a wire that the ECO routed and
one that it held. The router judged the new wires against the held nets'
special shapes, and corner spacing is not applied to those; its own check of
the restored database (``drt::check_drc``) also reported none, so the rounds
could not take those nets up. Release 1.1 had none.

Open
----

* Routing rules: 221 corner-spacing misses on M2 and M3 between new and held
  wires, above.

* Setup at SS in func and capture, -14.9 ps on 28 endpoints (tile 6's read
  buffer), and -3.7 ps on 4 endpoints of tile 0's after three swaps; the
  commit's SLVT reset and ready gates are not yet judged.
* The endpoint comparison's moves outside the changed cones, above.
* The DRC deck's corner-to-corner misses (M2.S.6, M3.S.6), the layout side of
  the routing misses.
* runs/signoff.csv is recorded again only from the release run.
* ``make handoff`` has not run on the ECO database, and the project's scripts
  (flat timing, group clocks, settling, chains, IR in shift, scan shift, BIST
  on the netlist) were not all run on this database: flat timing gave setup
  -16.1 ps at SS in func, the path of the slack miss.
* The one ``make signoff`` from a clean checkout that would mark release 1.2,
  with ``runs/signoff.csv`` recorded again from it, has not run.
* Mutant survivor ``taken_recently[0]`` bit 1 of column 2, reasoned above.
* Review finding T3 stays open in this release, as its fix changes a tile
  build input.
