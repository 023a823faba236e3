Drava-TCA integration notes
===========================

``tca_cluster`` is delivered as one hard block, placed eight times on the
accelerator. It holds eight copies of the hardened tile ``tca_tile`` in two
rows of four and a spine between them with the top logic, four descriptor
SRAMs and a keep-out for the chip's thermal sensor and process monitor. Its
ports, fields, registers and ordering rules are those of the Drava-TCA
interface, and its design is in the Drava-TCA specification. These notes give
what the chip around it must do, and what is still open.

Release 1.1 (commit 9c165be) is signed off at both levels. Both levels were
built and judged by one ``make signoff`` from a clean checkout at 9c165be,
which gave SIGNOFF PASS for ``tca_tile`` and ``tca_cluster`` with every
project script passing, and the hand-off views come from that run. Its build
inputs are those of bea338e. Release 1.0 (commit f2dd36d) signed off the tile
only. Every cluster figure rests on the tile's views and on the SRAM's
typical-only model, so it is an estimate.

Release 1.2 (commit c44639a) adds the tile fence (see Fencing a tile) as an
ECO on the routed cluster of release 1.1, with the tile unchanged. Both
levels gave SIGNOFF PASS in one ``make signoff`` from a clean checkout, with
the lock compared and the frozen start checked, and every project script
passing. Its hand-off views come from that run and replace those of release
1.1. One figure of the ECO is listed, not met: 67 endpoint checks outside the
changed cones moved by more than 2 ps against release 1.1, by at most 5.17 ps,
each with its cause in the record of that run (runs/, fence ECO, fourth run).

Release 1.3 (commit d5d8be6, built from the inputs of 93afe9c) mends six
defects of release 1.2 (Drava-TCA design review record, Defects of release
1.2), and the cluster is laid out again from its sources with the fence in the
RTL. Both levels gave SIGNOFF PASS in one ``make signoff`` from a clean
checkout, with the lock compared, and again under ``signoff run --release`` on
the same databases; every project script passed (the record of that run in
runs/, release 1.3, second run). Its hand-off views come from that run and
replace those of release 1.2. The cluster's margins are a few picoseconds:
setup into registers and ports +4.7 ps at SS (``res_ready`` in ``shift``),
hold +1.75 ps at FF.

Placement and pins
------------------

The die is 428.8 x 279.4 um (119,806.7 um²) as built at ec8c870. The north
tiles (0 to 3, west to east) are placed R0 and the south tiles (4 to 7) MX, so
every tile's pins face the spine, which runs east to west across the middle of
the die.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``clk``
     - west
     - M4
     - on the spine's centre line, y = 139.7 um
   * - ``rst_n``, ``cmd_*``, ``res_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``scan_phase``
     - west
     - M4
     - within the spine, 1 um clear of its ends (y = 110.7 to 168.7 um)
   * - ``req_*``
     - south
     - M7
     - within 12 um of the die's centre line, x = 202.4 to 226.4 um, over the
       centre channel and the corners of tiles 5 and 6
   * - ``rdN_*`` and ``rd(N+4)_*``, N = 0 to 3
     - south
     - M7
     - spread over the width of tile N+4 (column N), the two streams' bits
       interleaved, clear of the M7 supply straps

The views describe the cluster in R0. Any orientation keeps every bump site on
its rail, because the sites are symmetric about the die centre and the rail
follows the parity of i + j (see Power).

The cluster routes signals on M2 to M7. M8 and M9 over the whole die carry its
grid and nothing else, so the chip cannot route across the cluster. The read
streams climb over the south tiles on M7, so the fabric reaches them from
below the south edge.

Keep-out for the sensor
~~~~~~~~~~~~~~~~~~~~~~~

A 30 x 30 um keep-out at the die centre (x = 199.4 to 229.4 um, y = 124.7 to
154.7 um) is left for the chip's thermal sensor and process monitor, at the
cluster's hottest point. The cluster places no cell there, and its rows stop
1 um short of it. The floorplan puts routing obstructions on M1 to M6 over it.
M7 signal wires of the cluster may cross it, and the M7, M8 and M9 supply
straps run over it.

Note that no path out of the keep-out is reserved for the sensor's own wiring.
The spine around it routes on M2 to M7, and M8 and M9 are the grid. The
sensor's connections must be agreed before the sensor is placed, for instance
as M7 tracks that the cluster keeps free above the keep-out, which the flow
does not do yet.

Clock
-----

``clk`` is the 1.0 GHz core clock from the chip's PLL, in every mode. No other
clock enters. The cluster divides it into four group clocks behind the group
clock gates, one a column, and in ``shift`` into four 250 MHz shift clocks 1 ns
apart. They never leave the block.

* Each group gate drives its two tiles' clock pins, each through a BUFx12
  beside the pin, and its column's tree. Every clock leaf is padded to the
  latest one at the tree stage, where the leaves of the four groups lay within
  540 to 566 ps at SS (placement estimates). Routed, group skew is 50.0 to
  76.1 ps at SS and groups are at least 866 ps apart (``make group-clocks``
  at c846882).
* The tile's views are written with a 20 ps edge at its clock pin. The tile's
  registers see that edge about one insertion delay later, 210 ps at SS on the
  first full pass (flow at 348d738).
* ``scan_phase`` is a register on ``clk`` at the west edge. It is valid 0.5 ns
  before the next ``clk`` edge in every mode, the output budget of the result
  stream.

Reset
-----

``rst_n`` is asserted asynchronously and must stay low for at least 16 cycles
of ``clk``. It passes a two-flop synchronizer and three reset registers, so the
ports follow it a few edges later: ``cmd_ready`` falls at edge 3 or 4 after
``rst_n`` falls and rises at edge 5 or 6 after it rises, and each ``rdN_ready``
one edge later. The Drava-TCA interface, Reset, gives the table.

* The fabric must drop every response that it still owes the cluster while
  ``rst_n`` is low. A response that arrives after reset with a tag that the
  tile does not expect is discarded and counted in ``STALE``, but one whose tag
  happens to match is taken as data, and the count of that edge is wrong.
* A handshake at the first edges after ``rst_n`` falls (up to edge 4 on the
  command stream and edge 5 on the read streams) may still complete, and its
  effect is lost with the reset. The host must treat every command that
  it sent after asserting ``rst_n`` as lost, and resend from the first edge
  after ``cmd_ready`` rises.
* Request tags start at 0 again after reset, and ``SEED`` returns to
  0x9E37_79B9.
* In ``test_mode`` the synchronizer is bypassed, and the reset reaches the
  columns and tiles only with group clock pulses. The reset registers of the
  columns, the central units and the tiles are scan flops in test mode.

Fencing a tile
--------------

Release 1.2 adds the ``FENCE`` register (0x06), one bit a tile, and error code
4 for an edge sent to a fenced tile. The Drava-TCA interface, Fenced tiles,
gives the rules. Nothing else changes at the ports: no port, pin, pin order,
clock or supply was added, moved or removed, and the tiles are those of
release 1.1.

Harvesting is done by firmware after every reset, before the first edge:

#. Read the production test record of the cluster, which names the tiles that
   failed scan or BIST.
#. Write ``FENCE`` with a 1 for each of them. The write returns no result.
#. Read ``FENCE`` back. The read returns the bits in the register data
   result.
#. Send edges only to the other tiles. An edge sent to a fenced tile is
   answered with error code 4 and is not counted, so firmware that receives
   one sends the edge again to another tile.

A tile that fails while the cluster runs can be fenced whenever the command
stream takes the ``FENCE`` write. It takes none while a table clear that waits
for the tile holds two commands behind it, or while edges for the tile fill its
queue and the command path, and a tile that then never finishes holds the
cluster until a reset. Edges of that tile without a count result after the
fence are lost and must be sent again to another tile. Counts of the tile that
still arrive, within 64 cycles with ``res_ready`` high, are correct. To release
a fenced tile, firmware waits until its queue has been drained (1,024 cycles,
longer if BIST ran in that time) and until the fabric has answered every
request that it took from the tile, then clears its bit. A request that
``req_ready`` still held inside the cluster leaves later, and the cluster keeps
the tile in reset until its response has arrived. A reset clears every fence.

The fabric sees no change in its rules. It must still answer every request that
a tile sent before it was fenced. The cluster takes and drops those beats with
``rdN_ready`` high, so the read stream of a fenced tile never stalls. A request
that is never answered keeps a released tile in reset, and edges sent to it
wait in its queue.

A fenced tile keeps its clock and is held in reset, so it draws its clock
tree's power and its leakage. The IR and power figures count every tile as
running.

Test protocol
-------------

``test_mode`` is 1 in every test mode and 0 in mission mode. It must be stable
through a whole test, and ``scan_en`` changes only while it is high. ``rst_n``
stays high from the rise of ``scan_en`` until the edge after the capture pulse,
because a reset clears the sequencer and closes every group gate.

#. Shift. Raise ``scan_en``. The cluster samples it through a two-flop
   synchronizer and keeps every group clock off while the internal scan enable
   settles. The first group 0 shift edge is the eighth ``clk`` edge after the
   rise, or the ninth if the rise falls within the setup window of the first.
   ``scan_en`` must stay high for at least 5 cycles, since a shorter pulse
   shifts nothing.
   Groups 0, 1, 2 and 3 then shift on consecutive ``clk`` edges, so each group
   shifts at 250 MHz.
#. ``scan_phase`` is high in each ``clk`` cycle that begins with a group 0
   shift edge. The tester applies each chain's ``scan_in`` on the phase of its
   first register and strobes its ``scan_out`` on the phase of its last, the
   phase of group g coming g cycles after ``scan_phase``. For chains 8g+k both
   are group g. Chains 32 to 35 may start or end on registers lent by another
   group, and ``tca_cluster_chains.txt`` gives the clock of every stage.
   ``scan_in`` and ``scan_out`` have 1.6 ns against those shift clocks.
#. Capture. Lower ``scan_en`` in a ``scan_phase`` cycle, which ends shifting
   with the round that the cycle begins. A fall in any other cycle lets one
   more round shift. The cluster keeps every group off while the scan enable
   settles and gives one capture pulse on all four groups at the sixth ``clk``
   edge after the last group 3 shift edge. ``scan_phase`` is high in the cycle
   of the capture pulse, which tells the tester when to start the next shift.
   ``scan_en`` must stay low until the ``clk`` edge after the capture pulse,
   because it reaches the scan enables through logic alone and the capture
   edge reaches the registers one clock insertion delay after the pin.
#. Time the scan data from ``scan_phase`` and not from the tester's own edge of
   ``scan_en``, because the synchronizer adds 2 to 3 cycles.

The settling window of 4 cycles around each change of the internal scan enable
is what lets the sign-off modes hold ``scan_en`` by case analysis. ``make
se-settling`` times the scan enable tree against it without case analysis:
+1,352 ps setup at SS and +36.3 ps hold at FF on the first pass (flow at
348d738). It has not yet run on the cluster of record.

There are 36 chains. Chain 8g+k is chain k of tile g followed by chain k of
tile g+4 through a lockup latch on group g's clock, and chain 32+g is the top
logic of group g, with a few flops lent by other groups for balance.

* A tile chain holds 742 or 743 flops (tile in use, ``make tile-check-final``),
  so a pair chain holds 1,484 or 1,486.
* The top chains hold 1,935 or 1,936 flops, with three crossings between
  groups through DHLx1 latches (``check_floorplan.tcl`` on the closure round).
  They are the longest, so a full load takes 1,936 rounds of four ``clk``
  cycles, 7,744 cycles in all.
* The chain flops have inverting outputs. The chain order files of the hand-off
  give the order and polarity of every stage.

The scan shift simulation passed 36 of 36 chains on the first pass's final
netlist (``make scan-sim-cluster``, flow at 348d738).

BIST
----

BIST runs March C- on all four SRAMs at once and reports, for each, done,
fail and the first failing address.

#. Make every queue empty and every tile idle. The simplest way is one ``CTRL``
   write of 0x3, which clears the tables, waits for the cluster to drain and
   then starts BIST.
#. A start at any other time is refused with error code 3 and ``BIST`` bit 9.
   A start while BIST runs restarts it.
#. Poll ``BIST`` until bits 3:0 are all set. A run takes 2,560 SRAM operations
   plus the read latency, about 2.6 us.
#. ``BIST`` bits 7:4 flag the failed SRAMs, and byte g of ``BIST_ADDR`` is the
   first failing address of SRAM g, in the order of the March elements.

While BIST runs, edge commands wait and register commands go on. The SRAMs are
left holding zeros, which does not matter because the queues are empty. BIST on
the final netlist found the first failing address of each macro in 12 of 12
cases on the first pass (``make bist-sim``, flow at 348d738).

Host rules
----------

* Order each edge so that vertex a has the longer neighbour list. The count is
  the same either way, but the chunk count and the run time are not.
* Issue a ``CTRL`` write with bit 1 (table clear) after changing any neighbour
  list in the fabric's memory, before the first edge that reads the new lists.
  Without it a tile may reuse a table built from the old list and return a
  wrong count. The clear waits with the command stream held until every queue
  is empty and every tile idle, so it also acts as a barrier.
* Keep accepting results while commands are sent. A tile is idle once it has
  handed its result to the column, so a table clear issued while one count
  result is held by ``res_ready`` low is performed. A table clear or a BIST
  start waits, or is refused, only while held results have filled the buffers
  behind a tile, so that the tile cannot hand over its own result.
* A ``SEED`` write affects only the edges that a tile accepts after it. Counts
  never depend on the seed.

Fabric rules
------------

* Answer every request with exactly one response on the read stream of the
  tile that the request names, and answer the requests of one tile in request
  order.
* Echo the request tag in bits 31:28 of every field, and set the last-beat and
  end-of-list flags as the Drava-TCA interface, Read streams, defines them.
* A request may ask for IDs beyond the end of a list. Answer it with one beat
  with no valid field and both flags set.
* Each tile keeps at most two requests outstanding, and asks for at most 384
  IDs in one request.

Power
-----

The cluster's grid is fed from the chip's 50 um bump array, centred on the
die. The cluster takes the 45 sites whose centres lie on its die, at
x = 214.4 + 50i um (i = -4 to 4) and y = 139.7 + 50j um (j = -2 to 2). Sites
with i + j even are VDD (23 bumps) and the others VSS (22 bumps), so every
bump's four neighbours are of the other rail. Each pad is taken as 25 x 25 um,
and a bump feeds its rail on every M9 strap of that rail under its pad, at a
point every 2.5 um along the pad (1,232 feed points in all). The
chip's bump plan must put a site at the die centre and the same rail on each
site.

The static drop limit is shared between the levels: 0.4% in the tile and 2.0%
in the top at the measured power, which is 3% at 1.25 times that power. The
chip's own package and bump drop comes on top of this.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - static drop
   * - tile, ``func``, ``signoff run`` (f93b954)
     - 13.18 mW at TT
     - 0.33%
   * - cluster, ``func``, ``signoff run`` in ``make signoff`` (c846882)
     - 149.4 mW
     - 1.14% VDD, 1.24% VSS
   * - cluster, ``shift`` at 1.25 times power, ``make ir-shift``, same run
     - random scan fill, 106.2 mW
     - 0.92% VDD, 0.86% VSS, 1.31% and 1.17% with the tile's drop

The IR maps of both modes are ``runs/ir_tca_tile_func.png``,
``runs/ir_tca_tile_shift.png``, ``runs/ir_tca_cluster_func.png`` and
``runs/ir_tca_cluster_shift.png``, drawn in ``make signoff`` at c846882.

The IR analysis counts each SRAM as 3 mW in ``func`` and 0.5 mW in ``shift``.
These are assumed figures for the ``fakeram_256x64`` macro, which has no power
data of its own. If the chip's memory gives higher figures, the top's IR must
be run again with them.

Hand-off views
--------------

``make handoff`` copies the views of the last routed run of each level into
``build/handoff/`` and reads them back in a fresh session. It never rebuilds a
level, so ``make tile-gds cluster-gds`` must have run first. Every cluster
view comes from ``build/tca_cluster/final``, which the flow lays out from the
sources with the fence in the RTL.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - built by
   * - ``tca_tile/tca_tile.lef``
     - abstract, pins on the south edge, obstructions M1 to M6, M7 free
     - all
     - ``make cluster-views``
   * - ``tca_tile/tca_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the routed tile, propagated clock
     - SS, TT, FF
     - ``make cluster-views``
   * - ``tca_tile/tca_tile.gds``
     - tile layout
     - all
     - ``make tile-gds``
   * - ``tca_tile/tca_tile.v``
     - scan-inserted final netlist
     - all
     - ``make tile-final``
   * - ``tca_tile/tca_tile.spef``
     - parasitics of the routed tile
     - all
     - ``make tile-final``
   * - ``tca_tile/constraints/``
     - ``tca_tile_func.sdc``, ``_shift.sdc``, ``_capture.sdc`` and
       ``tca_tile_common.tcl``
     - all
     - committed
   * - ``tca_tile/tca_tile_chains.txt``
     - order and polarity of the 8 chains
     - all
     - ``make handoff``
   * - ``tca_cluster/tca_cluster.gds``
     - cluster layout with the tile's GDS merged
     - all
     - ``make cluster-gds``
   * - ``tca_cluster/tca_cluster.lef``
     - abstract of the cluster
     - all
     - ``make handoff``
   * - ``tca_cluster/tca_cluster_ss.lib``, ``_ff.lib``
     - timing model of the cluster, written with ``clk`` as the only
       constraint
     - SS, FF
     - ``make handoff``
   * - ``tca_cluster/tca_cluster.v``, ``tca_tile.v``
     - final netlist of the top, with the tile's alongside
     - all
     - ``make cluster-final``
   * - ``tca_cluster/tca_cluster.spef``
     - parasitics of the top
     - all
     - ``make cluster-final``
   * - ``tca_cluster/constraints/``
     - ``tca_cluster_func.sdc``, ``_shift.sdc``, ``_capture.sdc`` and
       ``tca_cluster_common.tcl``
     - all
     - committed
   * - ``tca_cluster/tca_cluster_chains.txt``
     - order and polarity of the 36 chains, through the tiles
     - all
     - ``make handoff``

* The kit has one set of extraction rules, and the finish stage of each level
  extracts once. Each level therefore hands over one SPEF file, and every
  timing corner (SS, TT and FF) reads that file.
* The SRAM has a typical-only timing view, which every corner takes. The
  constraints derate its delays by 10%.
* The Liberty models are written with ``clk`` as the only constraint and no
  case analysis, so they stand for ``func``. The chip times ``shift`` and
  ``capture`` on the netlists and SPEF with the mode constraints.
* write_timing_model gives each clocked output the late clock-to-output
  arrival only. The tile's FF model, which the cluster's hold analysis reads,
  is moved to the early arrival of each output and edge (by 6.6 to 9.0 ps on
  registered outputs and 88 to 155 ps on the four ready and valid outputs that
  the tile's reset also drives, on the c846882 tile), so it agrees with flat
  timing for hold. Its FF setup is optimistic by the same amounts, and setup is
  judged at SS. The cluster's own FF model keeps the late arrival, so the chip
  should keep 15 ps of hold margin on paths from the cluster's outputs, or time
  them on the netlists.
* Every pin of the models carries a max_transition of 320 ps, the kit's
  limit, which write_timing_model leaves out.
* The constraint files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
  which sets each port budget against the mean clock arrival at the port
  registers. A chip session without that file must give the same reference.
* The IR maps of both modes are committed in ``runs/``, not built by this
  target.

Open items
----------

Each item below stands in the README with its figure. Release 1.0 was built
by ``make signoff`` at c846882, release 1.1 by ``make signoff`` at 9c165be,
and release 1.3 by ``make signoff`` at 93afe9c; the last two signed off both
levels.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - cluster margins, release 1.3
     - setup into registers and ports +5.8 ps func, +4.7 ps shift, +7.7 ps
       capture; hold +1.75 ps at FF; group 3 skew 91.3 ps
     - ``make signoff`` at 93afe9c
   * - FF timing model of the cluster
     - late clock-to-output only; the tile's FF model now carries the early
       arrivals
     - this note
   * - SRAM power and timing
     - assumed 3 mW and 0.5 mW, typical-only timing view
     - assumption
   * - sensor wiring
     - no path out of the keep-out reserved
     - this note
