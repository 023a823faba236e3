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
