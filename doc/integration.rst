Drava-TCA integration notes
===========================

``tca_cluster`` is delivered as one hard block, placed eight times on the
accelerator. It holds eight copies of the hardened tile ``tca_tile`` in two
rows of four and a spine between them with the top logic and four SRAMs. Its
ports, fields, registers and ordering rules are those of the Drava-TCA
interface, and its design is in the Drava-TCA specification. These notes list
what the chip around it must do.

Placement and pins
------------------

Inside the cluster the north tiles (0 to 3, west to east) are placed R0 and the
south tiles (4 to 7) MX, so every tile's pins face the spine. The cluster's
own pins are placed as below.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``clk``
     - west
     - on the spine's centre line
   * - ``rst_n``, ``cmd_*``, ``res_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``scan_phase``
     - west
     - within the spine's height
   * - ``req_*``
     - south
     - at the centre channel, between tiles 5 and 6
   * - ``rdN_*``
     - south
     - under the column of tile N

The cluster routes signals on M1 to M7. M8 and M9 over the whole die carry its
grid and nothing else, so the chip cannot route over the cluster.

A 30 x 30 um keep-out at the spine's centre is reserved for the chip's thermal
sensor and process monitor, at the cluster's hottest point. The cluster places
no cell there and no wiring of its own on M1 to M6.

Clock and reset
---------------

``clk`` is the 1.0 GHz core clock from the chip's PLL, in every mode. The
cluster divides it for shift internally. No other clock enters.

``rst_n`` is asserted asynchronously and must stay low for at least 16 cycles
of ``clk``. The logic leaves reset 2 to 6 cycles after ``rst_n`` rises.

* The fabric must drop every response that it still owes the cluster while
  ``rst_n`` is low. A response that arrives after reset with a tag that the
  tile does not expect is discarded and counted in ``STALE``, but one whose tag
  happens to match is taken as data, and the count of that edge is wrong.
* A command or response handshake in the first cycles after ``rst_n`` falls
  may still complete, because the reset reaches the port registers 2 to 4
  cycles later. Its effect is lost with the reset. The host must treat every
  command that it sent after asserting ``rst_n`` as lost.
* Request tags start at 0 again after reset.

Host rules
----------

* Order each edge so that vertex a has the longer neighbour list. The count is
  the same either way, but the chunk count and the run time are not.
* Issue a ``CTRL`` write with bit 1 (table clear) after changing any neighbour
  list in the fabric's memory, before the first edge that reads the new lists.
  Without it a tile may reuse a table built from the old list and return a
  wrong count. The clear waits with ``cmd_ready`` low until every queue is
  empty and every tile idle, so it also acts as a barrier.
* Keep accepting results while commands are sent. A tile is idle only when its
  result has left, so a table clear or a BIST start issued while ``res_ready``
  is held low waits, or is refused, for as long as it is held.
* Start BIST only with every queue empty and every tile idle, for instance
  right after a table clear. A start at any other time is refused with error
  code 3. A start while BIST runs restarts it. Poll ``BIST`` until bits 3:0 are
  all set.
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
* Each tile keeps at most two requests outstanding.

Scan
----

``test_mode`` is 1 in every test mode and 0 in mission mode. In ``test_mode``
the reset synchronizer is bypassed, so the tester drives the reset tree
directly from ``rst_n``.

* Shift. Raise ``scan_en`` with ``test_mode`` high. The cluster samples it
  through a two-flop synchronizer and keeps every group clock off for 4 more
  cycles, then shifts group 0, 1, 2 and 3 in consecutive cycles of ``clk``, so
  each group shifts at 250 MHz and the groups are 1 ns apart.
* ``scan_phase`` is high in each cycle of ``clk`` that begins with a group 0
  shift edge. The tester applies and samples chains 8g+k and 32+g on the phase
  of group g, g cycles after ``scan_phase``. ``scan_in`` and ``scan_out`` have
  1.6 ns against the shift clock of their chain.
* Capture. Lower ``scan_en``. The cluster finishes the rotation at group 3,
  keeps every group off for 4 cycles, gives one capture pulse on all four
  groups together, and keeps them off until ``scan_en`` rises again.
  ``scan_phase`` is also high in the cycle of the capture pulse, which tells
  the tester when to start the next shift.
* Hold ``test_mode`` stable through a whole test, and change ``scan_en`` only
  while ``test_mode`` is high. Time the scan data from ``scan_phase`` and not
  from the tester's own edge of ``scan_en``, because the synchronizer adds 2 to
  3 cycles.
* There are 36 chains. Chain 8g+k is chain k of tile g followed by chain k of
  tile g+4 through a lockup latch, and chains 32 to 35 are the top logic of
  groups 0 to 3. The chain flops have inverting outputs. The chain order file
  written by the flow gives the order and polarity of every chain and is part
  of the hand-off.

Power
-----

The cluster's grid is fed from one bump array on a 50 um pitch over the die,
with sites alternating between VDD and VSS in both directions, 7 columns by 5
rows centred on the die. The Drava-TCA specification, Power grid and bumps,
gives the site coordinates and the M9 feed point of each bump. The chip's bump
plan must put the same rail on each site.

The cluster holds its static drop within 2.4% of the supply at its measured
power in each mode, 0.4% in the tile and 2.0% in the top, which is 3% at 1.25
times that power. The chip's own package and bump drop comes on top of this.

The IR analysis counts each SRAM as 3 mW in ``func`` and 0.5 mW in ``shift``.
These are assumed figures for the ``fakeram_256x64`` macro, which has no power
data of its own. If the chip's memory compiler gives higher figures, the top's
IR must be run again with them.
