Closure, first round
====================

This round burns down the misses of the first full pass (flow at 348d738) class
by class. The tile and the cluster were rebuilt from their floorplans; each fix
below names the run that showed the cause and the run that judged it.

Tile outline and utilization
----------------------------

The first pass sized the tile die from the placed growth of the scan netlist
and reached 56.5% utilization in the final database, against 54% +/- 2. The
specification now defines the figure on the final database (every cell but
fillers, over the core) and derives the die from the growth measured there
(1.073). Rounded down to whole row pairs, the core is 95.04 um and the die
97.2 um (9,447.8 um2, goal at most 9,550 um2).

::

   floorplan: scan netlist area 4577.4 um2, core side 95.04 um, die side 97.20 um
   ok   utilization                  54.7% of the core, target 54.0 +/- 2.0   (first synthesis)
   ok   utilization                  54.5% of the core, target 54.0 +/- 2.0   (synthesis hook, the tile in use)

The tile's RTL check
--------------------

``points.txt`` of the first pass led with 2,698 unmatched bank, spill and
result registers. Those were victims: synthesis had reshaped two flop arrays
before mapping them (``opt_mem`` dropped the constant slot bit of the lane FIFO
words, ``memory_share`` folded the 32 spill entries into two 384-bit words), so
948 flip-flops carried the name of a different RTL bit. A simulation of the RTL
against the final netlist from one start state showed every "unmatched" register
equal to its same-named flop, and 948 memory flops equal only under the
reshaped indices. Renaming them in a copy of the final database made ``rtl``
pass. The flow now maps the arrays in the synthesis canonicalize hook
(``flow/tile/synth_memories.tcl``), which keeps the written indices.

::

   FAIL  rtl   (348d738) 3,774 of 5,958 registers' next states differ
   PASS  rtl   (2176cac, synthesized tile) 5,571 of 5,955 proved; 0 differences in 64 random runs

The hook changes synthesis slightly: 28,875 cells against 29,099.

Tile slew and hold
------------------

The first rebuild at 97.2 um (old synthesis, 14def27) passed slack but not
``electrical``: 22 pins over the 320 ps slew limit at SS, worst 340 ps, all
loads of one 53-pin repair net (``place1054``). Repair on global routes now aims
15% below the limits. The rebuild with the synthesis hook then passed every
check but a stale pending row, with hold at +7.1 ps at FF on scan paths out of
the clock-gated bank entries, where the stage had repaired to a 12 ps margin.
A rebuild from global route with a 6 ps larger hold margin (be216c0)
added hold buffers on those paths and took the final utilization from 54.5% to
56.1%, over 54% +/- 2, so it was taken back (5ebad5e). The tile in use is the
one before it, at +7.1 ps; the first pass held +9.6 ps, so the tile's hold
margin is smaller than before and stays open.

Cluster clocks
--------------

The first pass offset each column's tree by a buffer chain to the tiles'
insertion delay, judged at the tree stage. Its registers then spread over
131 to 251 ps a group at SS, and 41 port registers lay over 50 ps from the mean
(worst 89 ps). ``flow/cluster/clock_balance.tcl`` now pads every early clock
leaf of the core clock ahead of its driver until it is within 10 ps of the
latest, counting a tile's registers one insertion delay (the slow view's
``max_clock_tree_path``) behind its pin, and each tile's clock pin gets a
BUFx12 of its own beside it. The tile's views take that 20 ps edge; from the
group gate's net the pin saw up to 185 ps, which added up to 33 ps to every arc
of the view.

::

   clock balance: tree before, group 0, 1872 sinks, arrival 472.9 to 553.8 ps, mean 518.6 ps
   clock balance: tree before, group 3, 2052 sinks, arrival 525.3 to 593.1 ps, mean 540.3 ps
   clock balance: tree after, group 0, 1872 sinks, arrival 562.1 to 586.0 ps, mean 571.4 ps
   clock balance: tree after, group 2, 2011 sinks, arrival 562.4 to 614.2 ps, mean 578.6 ps
   clock balance: tree, 2379 buffers added

The figures are the stage's own, on placement estimates at SS. The balance is
meant to run again in the ECO stage on extracted parasitics, which has not yet
run on a database of this round.

Lockup latches between groups
-----------------------------

The shift setup miss of the first pass (-29.3 ps, ``scan_lockup_32_1``) was a
group 3 to group 0 crossing through a latch transparent while group 3's clock is
low. With a 0.5 ns pulse, the latch opened only at the pulse's end and left
0.5 ns to group 0's edge. The top chains' crossing latches are now DHLx1,
transparent while the launching pulse is high: data passes with the launching
edge, the 1 ns to the capture stays whole, and the latch holds from the pulse's
end to the launching group's next edge.

Ports and long nets
-------------------

The place stage buffers every port (1,076 input and 176 output buffers in the
run at ec8c870) and puts repeaters on nets over 120 um (640 buffers); global
route repairs with the same limits and a 20% margin.

Read streams
------------

In the first pass's final DEF only 11 of the 1,040 read bits climbed over their
own south tile on M7. The congestion report put all 1,660 markers at
``capacity:0 usage:1`` in full-height columns over the south tiles. The global
router blocks its top layer over a macro whose blockage reaches the layer below
it, and the tile's abstract blocks M1 to M6, so with M7 on top no stream could
climb over a tile. A probe with one net showed it: with M7 on top
``rd6_data[2]`` went through the tile on M3; with M8 on top and closed, over
it on M7. The pin placer had also packed each column's 260 pins into two thirds
of the tile, and region adjustments leave their first and last routing cell
open, which drew bits into the channels at the die's edges.

The router now gets M8 as its top layer, closed everywhere. M7 takes no
further reserve, since the router already halves it over the tiles' M6
blockage. The south channels are closed by routing blockages on M2 to M7 from
one tile's blockage to the next, and the 260 read pins of each column are
placed on its south tile's M7 tracks clear of the straps, 5.3 to 5.7 tracks
apart. The straps are unchanged.

::

   (348d738)  M7     966019   28243   2.92%   0 /  1 / 1162
   (ec8c870)  Total 6483376 1008750  15.56%   0 /  0 /  0

In a detailed-routed sample of the streams on these guides every one of the
1,040 bits climbs over its own tile.

Flat timing and scan-enable settling
------------------------------------

OpenSTA 3.1 drops the ASAP7 ICG's only rising clock arc once its enable or
test enable is constant 1, so 22,374 registers behind data clock gates had no
clock in the flat shift session. The flat script now sets every gate enable to
X while the constraints are read. The tile SPEFs had been read before the
cluster's, which stripped 2,666 port nets of the cluster's wire. On the first
pass's databases:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - registers clocked in flat shift
     - 33,052 of 55,426
     - 55,426 of 55,426
   * - flat hold at FF, func
     - -72.4 ps
     - -39.2 ps (views at the top: -38.8 ps)
   * - flat setup at SS, func
     - -11.1 ps
     - -28.2 ps, ``scan_out[16]`` from tile registers
   * - group skew at SS
     - 131 to 251 ps, registers behind data gates unreached
     - 124 to 204 ps, all reached

``make se-settling`` times ``se_hold`` to every scan flop, clock gate and tile
``scan_en`` pin without case analysis, against the four-cycle window: +1,352 ps
setup at SS and +36.3 ps hold at FF on the first pass.

Mutants
-------

Cluster control mutant 102 is caught by a check on where a chunk ends against
the drain of the IDs in flight (20 of 20). Tile mutants 18, 23 and 103 are
proved to change no output (``make formal``, k-induction, each proof failing on
its bad input). Tile 23 was recorded as equivalent by the mutant check before
and now survives it, with the old benches too.

Not run or unmet in this round
------------------------------

* The ECO stage on the routed cluster was tried on the first pass's routed
  database only, in two sessions (shift, then func) with a full reroute: hold
  went from -38.8 to -20.0 ps (func, FF) and from -47.7 to -28.9 ps (shift,
  SS), but func setup fell to -25.0 ps and shift setup to -59.6 ps, and the
  func session took 83 minutes at 4 threads. It is not in the flow.
* The routed cluster of this round (flow at ec8c870), judged by ``signoff run``
  without the function checks: hold -27.7 ps at FF, shift setup -76.6 ps on
  req_ready, 3 slew pins (group gate SE), 6 clock pins over the clock slew
  limit; port-register skew 36.6 ps (passes), every port buffered, IR 1.50% /
  1.77%, DRC pass (run apart), LVS pass. ``make group-clocks``: skew 115 to
  201 ps, separation 804 to 886 ps (passes). ``make flat-timing``: setup
  -25.9 ps (func) and -76.6 ps (shift) at SS, hold -28.7 ps at FF.
* The cluster runs of this round use the views of the tile rebuilt with the
  synthesis hook and the 12 ps hold margin (tile flow at f93b954); the tile was then
  rebuilt with the larger route-stage margin.
