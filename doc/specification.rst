Drava-TCA specification
=======================

Drava-TCA counts the triangles of a graph one edge at a time. For an edge (a, b)
a tile builds a hash table from the neighbour list of a and probes it with the
neighbour list of b, and the number of hits is the number of triangles on the
edge. The cluster ``tca_cluster`` holds eight identical tiles ``tca_tile`` and
a top level that queues edge descriptors in four SRAMs, fetches lists from the
fabric and returns counts. It is built in ASAP7 at 1.0 GHz.

Everything seen at the ports, every field, register and ordering rule, is fixed
in the Drava-TCA interface. This note describes how the design meets it, cycle
by cycle where a bench needs the timing, and derives the main sizes and margins.
It follows the build: the tile as signed off (tile flow at f93b954) and the
routed cluster of release 1.3 (``make signoff`` at 93afe9c). Where the build departs
from the plan, the section says what changed. Figures marked as estimates rest
on the plan and on the platform's Liberty and LEF data, and measured figures
name their run.

Tile
----

A tile takes one edge at a time from its descriptor port. It asks the fabric for
a's list, inserts the IDs into its table, then asks for b's list and probes the
table with it. Lists arrive on the 128-bit read stream, four IDs a beat, one
beat a cycle at most.

Units
~~~~~

* Stream input. The port register takes one beat, checks its request tag
  against the oldest outstanding request, and splits it into four lanes. A beat
  with a wrong tag is discarded and flagged on ``res_stale``.
* Hash units, one a lane. Each computes bank and slot from the ID and the seed
  sampled for the edge, as the Drava-TCA interface, Hash, defines them.
* Lane FIFOs, one a lane, eight entries deep. An entry holds the ID, its bank,
  its slot and an insert flag. The head of each FIFO sits in its own register.
* Crossbar arbiters, one a bank. Each is a round-robin arbiter over the four
  lane heads that address its bank. A grant pops the winning lane in the same
  cycle. A losing lane keeps its head and its bank.
* Banks, eight, each of ``ENTRIES_PER_BANK`` (E) entries of a 24-bit key and a
  valid bit. An entry's write is clock gated. A probe compares the key with
  every valid entry of the bank. An insert writes the first free entry of the
  window slot, slot+1, slot+2, slot+3, taken modulo E.
* Spill buffer of 32 IDs, which holds the IDs whose window was full.
* Count. The eight hit bits are added each cycle into the 32-bit count of the
  edge. A count cannot overflow, because a list holds each 24-bit ID at most
  once.
* Edge controller. It takes descriptors, issues fetch requests, sequences the
  chunks of build and probe passes, decides table reuse and emits one result an
  edge.

Probe pipeline
~~~~~~~~~~~~~~

A probe ID takes the stages below when it meets no bank conflict. Edge 0 is the
clock edge at which the beat transfers at the tile port, and the work of stage
n happens in the cycle that ends at edge n.

.. list-table::
   :header-rows: 1

   * - stage
     - name
     - work, and the register loaded at the end
   * - 0
     - handshake
     - ``rd_valid`` and ``rd_ready`` high, port register
   * - 1
     - input register and hash
     - tag check and four hashes, lane FIFO
   * - 2
     - lane head and arbitration
     - bank decode of each head, round-robin grant and pop, granted request
   * - 3
     - bank request register
     - the request travels to its bank, bank request register
   * - 4
     - compare
     - E comparators of the bank, hit bit
   * - 5
     - hit register and add
     - the eight hit bits are summed, sum register
   * - 6
     - count register
     - the edge count
   * - 7
     - result
     - the controller sees the pipeline empty, ``res_data`` and ``res_valid``
   * - 8
     - spare
     - the limit

The latency of an edge is the number of the edge at which ``res_valid`` rises,
counted from the handshake of the edge's final probe beat. It must be at most 8
and the design aims at 7, which leaves one cycle in hand. The loop from a lane
head through bank decode, arbiter and pop back to the next head is the one
single-cycle loop of the tile, and it is kept inside the placement region of
the stream input.

Build pipeline
~~~~~~~~~~~~~~

An insert takes the same stages 0 to 3. In stage 4 the bank checks the four
slots of the window and writes the first free one, or returns the ID as a
spill. A spilled ID is written into the spill buffer in stage 5. The controller
counts every ID pushed into a lane FIFO and not yet placed or spilled. This is
the count of IDs in flight that the admission rule below uses.

A probe pass starts only when the IDs in flight are zero, so every probe of a
chunk sees the whole table of that chunk.

Read-stream admission
~~~~~~~~~~~~~~~~~~~~~

``rd_ready`` is a register in the tile, and the column unit feeds the tile from
a skid buffer. A beat accepted at edge 0 is written into the lanes at edge 1,
after ``rd_ready`` has already been set for the next cycle, so the tile admits
by credit. It sets ``rd_ready`` for the next cycle
only when every lane FIFO can take one ID from the beat in the port register
and one from the beat that the present ``rd_ready`` may still accept, counting
a pop in the same cycle as a free place. With eight-entry FIFOs this keeps the
stream moving at full rate while no lane is backed up.

The depth of eight follows from the probe rate. A losing lane keeps its bank,
so even unbounded FIFOs reach only about 3.27 probes a cycle on random IDs.
Cycle models of the plan gave 2.60 to 3.06 with four entries and 3.17 to 3.19
with eight, against the target of 3.0 (estimates until the workload run
measures ``tile_probes_per_kcycle``).

Fetch requests
~~~~~~~~~~~~~~

* A build asks for a's list once a chunk, at the offset where the last chunk
  stopped, for 6E IDs less the spilled IDs that the chunk takes first.
* A probe pass asks for b's list from offset 0 in pieces of 384 IDs. The size
  is chosen so that probe pieces set count bits 7 and 8 and builds the bits
  below, and no bit of the request port is constant. A second
  piece is asked for once eight beats of the first have arrived, so at most two
  probe requests are outstanding. The tile stops at the beat with the
  end-of-list flag. A piece asked for beyond the end is answered with one empty
  beat, which the tile consumes.
* Requests of one tile carry a 4-bit tag that starts at 0 after reset and steps
  by one a request.

Chunks and the spill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chunk fills at most three quarters of the table, 6E IDs (96 at E = 16),
spilled ones included. Random lists at E = 16 meet their first full window
after a median of 54 IDs (10th percentile 36) and spill 8.2 IDs on average in
a 96-ID build, 16 at most. These figures come from the reference model over 300
random lists (``tca_model.py spill``, seed 3). Ending a chunk at the first full
window would halve the chunk length, so a full window sends the ID to the spill
buffer and the build goes on.

* The next chunk starts with an empty table and inserts the spilled IDs first,
  then continues the list where the last chunk stopped.
* The first insert into an empty table always succeeds, so every chunk places
  at least one ID.
* When a's list is exhausted and the spill buffer still holds IDs, the next
  chunk holds only spilled IDs. Such chunks repeat until the buffer is empty.
* For every chunk the whole of b's list is probed, and the edge's count is the
  sum over its chunks.

Admission rule. Before a build beat is admitted, the spill buffer's free room
must be at least the IDs in flight plus four. Because ``rd_ready`` is a
register, the rule is applied a cycle ahead, and the IDs in flight then also
count the beat in the port register and the beat that the present ``rd_ready``
may still admit, four IDs each. With 32 entries the rule reads: spilled IDs,
plus IDs in the lanes and banks, plus those two beats, at most 28. When the
rule fails, the controller holds ``rd_ready`` low until the IDs in flight have
drained and checks again. Only if it still fails does the chunk end at that
beat boundary. The beats of the response after the boundary are drained without
insertion and fetched again by the next chunk. The decision is taken before
admission, so an ID is never in two chunks and never lost.

The plan's rule was to stop when the free room was less than the IDs in flight.
It fails on a list of 40 IDs that all hash to one bank and slot. The first beat
fills the window and the next eight beats fill the buffer with 32 IDs. At the
tenth beat the free room and the IDs in flight are both 0, and 0 < 0 is false,
so the beat was admitted and its four IDs were lost. With the rule above the
tenth beat waits for the next chunk. That list then takes ten chunks of four
placed IDs each, and its count is exact.

Within a bank the RTL places IDs in arbitration order, while the model places
them in list order. Which ID finds a full window can therefore differ, and
with it the chunk boundaries. The chunk count of the model is exact only for
edges with no spill. The count is always the size of the intersection of the
two lists, whatever the chunking.

The chunk count saturates at 65,535. A list of 7 million IDs needs about 73,000
chunks at E = 16.

Table reuse
~~~~~~~~~~~

The table keeps the vertex it was built from, the 32-bit seed it was built with
and a complete flag. The flag is set when the whole list fitted in one chunk
with nothing spilled. A tile samples ``cfg_seed`` when it accepts a descriptor.
The next edge reuses the table when the flag is set, one of its endpoints is
the table's vertex, and the sampled seed equals the table's seed in all 32 bits.
It then probes the other endpoint's list and reports a chunk count of 0.
Otherwise it builds a and probes b.

The seed is compared because the hash of a table built under one seed is
useless under another. A seed write that lands during the build of v's
complete list would otherwise leave a table that the next edge (v, w) probes
with the new seed, counting about one eighth of the true value. Bits 31:24 do
not enter the hash but are compared.

Table clear
~~~~~~~~~~~

The complete flag is cleared by reset, by a build that is not reused, and by
``cfg_clear``. The top pulses ``cfg_clear`` on every tile for a ``CTRL`` write
with bit 1, after every queue is empty and every tile idle. Without it a host
that loads another graph with the seed unchanged would get a reused table of
the old list, and a wrong count, whenever the first edge shared the last
endpoint.

Status outputs
~~~~~~~~~~~~~~

``res_idle``, ``res_probes`` and ``res_stale`` are registered and feed the
``STATUS``, ``PROBES``, ``BUSY`` and ``STALE`` registers of the top.
``res_probes`` counts the probe IDs that reached a comparator in the previous
cycle, 0 to 4.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - role
   * - command decoder
     - takes ``cmd_*`` beats, sends edges to their tile's queue and register
       commands to the register block, and holds ``FENCE``
   * - descriptor queues
     - four ``fakeram_256x64`` behind ``tca_sram_256x64``, SRAM g holding 128
       entries for tile g (words 0 to 127) and 128 for tile g+4
   * - column unit, one a column
     - queue pointers, one prefetched descriptor a tile, read-stream skid
       buffers of both tiles, round-robin merge of the two tiles' requests and
       results, the BIST engine of SRAM g, the group clock gate, the
       column's reset registers and the fence of its two tiles
   * - request arbiter
     - round-robin over the four columns onto ``req_*``, adding the tile number
   * - result arbiter
     - round-robin over the four columns and the register block onto ``res_*``
   * - register block
     - ``SEED``, ``CTRL``, ``STATUS``, ``BIST``, ``BIST_ADDR``, its own
       ``FENCE`` register for reads, and the counters of each tile
   * - clock and test control
     - reset synchronizer, the central reset register, the phase sequencer and
       the capture pulse

Commands and queues
~~~~~~~~~~~~~~~~~~~

The decoder takes the command stream as the Drava-TCA interface, Command
stream, lays it out. An edge for a full queue holds ``cmd_ready`` low, and every
command behind it waits. A ``CTRL`` write with bit 1 waits in the register
block until every queue is empty and every tile idle, so the clear acts after
every edge accepted before it. Behind a waiting clear up to two commands
transfer into the command buffer, which then holds ``cmd_ready`` low, and
they wait there until the clear has been performed. A ``FENCE`` write among
them is the exception: it acts at its handshake, so the clear ignores the tile
that it fences. A write with several ``CTRL`` bits set performs
each action once the write is consumed, so a BIST start in the same write as a
clear is judged after the wait and is accepted.

Results of one tile leave in descriptor order, because a tile finishes its
edges in order and the column merges the two tiles' results without
reordering either. Register data and error results leave in command order.

Registers and errors
~~~~~~~~~~~~~~~~~~~~

The register map, the reset values and the error codes are those of the
Drava-TCA interface, Registers and Result stream. A counter read waits a few
cycles while the register block selects the tile's counter, and other register
commands wait behind it, so the command order of register results holds.

Fence
~~~~~

The decoder holds the eight fence bits. It registers the kind, address and
low data byte of every command at its handshake, and loads the bits from them
one cycle after the handshake of a ``FENCE`` write, so a write that transfers
behind a waiting command acts at once. The compare follows those registers
rather than the port, because after the 450 ps input budget it missed setup
in ``shift``. An edge at the decoder's head whose tile is
fenced is sent down the register path, which answers an edge with error code
4. The write itself goes down the register path in command order. It returns
no result, but it leaves the register block's head only when the result
register has room, as an error result would. The register block loads its own
``FENCE`` register as it performs the write and answers reads from it, so
reads and writes of ``FENCE`` keep command order.

Each column keeps a copy of its two tiles' bits, one cycle behind the decoder,
and a hold bit for each tile. The hold bit follows the copy, and once the bit
is cleared it stays high until every request of the tile that entered
``u_fetch`` has had its last read beat (flag bit 25) leave the read skid buffer.
A count of up to three such requests a tile is kept for this. A request past
``u_fetch`` cannot be recalled, because the request port keeps its valid until
the transfer, so the release waits for its answer instead. The column applies
the fence at the tile's pins:

* the tile's ``rst`` is driven high while the hold bit is high
* ``fetch_valid`` and ``res_valid`` are masked low ahead of the column's input
  registers while the hold bit is high, so a request or result that is already
  in them still leaves
* ``rd_ready`` towards the skid buffer is forced high while the hold bit is
  high, so read beats are dropped
* ``desc_ready`` is forced high while the fence bit is set, so prefetched
  descriptors are discarded and the queue drains, and edges queued after the
  bit is cleared wait for the tile to leave reset
* ``res_idle`` is forced high and ``res_probes`` and ``res_stale`` low while
  the hold bit is high, so the counters hold. The column's idle status bit
  follows the hold bit and its queue-empty status bit the fence bit.

Counted from the write's handshake (edge 0), the decoder loads the bits at
edge 1 and decides with them from edge 2, the tile's ``rst`` is high and its
outputs masked from edge 2, the status is forced at edge 3 and reaches the
register block at edge 4, so a waiting table clear can be performed from
edge 5.

BIST
~~~~

BIST runs March C- on all four SRAMs at once, one operation a cycle, with
solid backgrounds of all zeros and all ones. The elements run in this order.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

A run takes 2,560 operations plus the read latency. The first failing address
is the address of the first read, in this order, whose data differs from the
expected word. A stuck-at-1 cell therefore fails in element 1 and a stuck-at-0
cell in element 2, and a stuck-at-1 cell at a higher address is reported ahead
of a stuck-at-0 cell at a lower one. March C- detects every stuck-at,
transition and unlinked coupling fault that MATS++ detects, and more.

A start is accepted only when every queue is empty and every tile idle. A start
during a run meets that condition and restarts the test. While BIST runs, an
edge at the head of the command stream waits and register commands go on. The
SRAM contents after BIST are all zeros, which does not matter because the
queues are empty.

Reset
-----

The cluster has one clock domain, and ``rst_n`` resets all of it. ``rst_n``
clears the two-flop synchronizer ``tca_sync`` asynchronously. The synchronizer
feeds the central reset register, which feeds each column's reset register,
which feeds the column's tile reset register, which drives the tile's ``rst``.
Every functional flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. In ``test_mode`` the synchronizer is bypassed and the
tester drives the reset tree directly.

The table below counts rising edges of ``clk`` after ``rst_n`` falls or rises.
The later edge of each range applies when ``rst_n`` changes too close to an edge
for the register that samples it.

.. list-table::
   :header-rows: 1

   * - reset signal
     - high from edge
     - low from edge
   * - synchronizer output (active low)
     - 0, asynchronous
     - 2 to 3
   * - central reset register
     - 1 to 2
     - 3 to 4
   * - column reset register
     - 2 to 3
     - 4 to 5
   * - tile reset register, driving ``rst``
     - 3 to 4
     - 5 to 6

The command decoder, register block and both arbiters have a reset register of
their own at the depth of the column reset register. A unit's flops take their
reset values at the edge after their reset signal rises, and run again from the
edge after it falls. While a unit is in reset its ready and valid outputs are
low, and a tile's stay low for one more cycle. ``cmd_ready``, ``req_valid`` and
``res_valid`` are low from edge 3 or 4, and every ``rdN_ready``, which leaves
the column's read buffer on the tile reset, from edge 4 or 5. After ``rst_n``
rises, ``cmd_ready`` is high again from edge 5 or 6 and ``rdN_ready`` from
edge 6 or 7. Transfers may still take place on a port in the cycles before the
reset reaches it, and a beat taken then is dropped with the register that holds
it.

The table entries have no reset. Every build starts by clearing its table, and
reset clears the complete flag, so no entry is read before it is written.

The minimum length of ``rst_n`` low is 16 cycles. The design itself needs 5,
because the farthest flop takes reset at edge 5 at the latest. The synchronizer
is cleared asynchronously and the pulse is carried whole down the reset tree,
so every flop then stays in reset for as long as ``rst_n`` is low plus the 2 to
3 cycles of release. The rest covers the handshake that reset must clear beyond
the cluster. The fabric must drop every response that it owes while ``rst_n``
is low. Every ``rdN_ready`` is low from edge 5 at the latest, so 16 cycles give
the fabric at least 11 cycles of ``rst_n`` low in which nothing is accepted, to
flush its return path. The 16 cycles also keep the minimum unchanged if timing
closure adds a register to each of the three stages of the reset tree. The
benches apply the reset at exactly 16 cycles from a random state.

A stale beat that arrives after reset is discarded unless its tag equals the
tag of the tile's oldest outstanding request, so the fabric's rule is needed.

In ``test_mode`` the reset registers below the central one run on the group
clocks, which pulse only in shift and capture, and they are scan flops. ATPG
therefore controls the reset of the columns and tiles, and the central register
follows ``rst_n`` at the next ``clk`` edge. While the central register is high
the shift sequencer is held in its mission state, so no group is clocked.

Clocks and test
---------------

Clock groups
~~~~~~~~~~~~

Group g holds tiles g and g+4, SRAM g, column g and a quarter of the central
logic: the command decoder is on group 0, the register block on group 1, the
request arbiter on group 2 and the result arbiter on group 3. The clock control
runs on ``clk`` itself. Each group has one clock gate ``tca_clock_gate`` in its
column unit, driven from ``clk``, with its test enable tied low because the
sequencer drives its enable in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - group clocks
     - timed as
   * - ``func``
     - 0, 0
     - every gate open
     - ``clk`` at 1.0 ns
   * - ``shift``
     - 1, 1
     - gate g open in cycles g modulo 4 of the shift
     - ``shift_clk0`` to ``shift_clk3``, 4.0 ns, rising at g ns
   * - ``capture``
     - 1, 0
     - one pulse on every gate together
     - ``clk`` at 1.0 ns

Group skew must be under 100 ps and groups at least 0.8 ns apart at the
registers in ``shift``. The four group trees must also match each other within
the hold margin, because ``func`` and ``capture`` time paths between groups on
one edge.

Each group's tree starts at its group gate, which the flow sizes up to ICGx5
because it drives both tiles' clock pins and the head of the column's tree
across the spine. The two tiles hang on the gate's own net, each through a BUFx12
beside its clock pin, which gives the pin the 20 ps edge that the tile's views
are written with. A tile's registers spread between the slow view's shortest
and longest clock path behind its pin (188 to 222 ps), so the rest of the group
follows through a chain of buffers that the flow lengthens until the column's
mean register arrival is within half a stage of the middle of that spread. The
SRAM's clock pin is kept off the tree builder and joins the leaf of its
column's tree nearest to it, because the builder puts macros on a tree of
their own.

The builder moves each data clock gate to the centre of its registers. For a
bank that straddles the keep-out that centre lies inside it, and the gate then
moves again when it is legalised. The flow therefore puts every data clock
gate beside the root buffer of its own tree, its only load, and legalises it
before anything is timed.

The builder balances gated branches against free ones only coarsely, so every
clock leaf of ``clk`` is then padded until its mean arrival is within 10 ps of
the latest leaf at SS, a tile counting at the middle of its spread
(``flow/cluster/clock_balance.tcl``). A leaf is padded by one buffer in front
of its driver, so the leaf keeps its slew, and a tile ahead of the BUFx12
beside its pin, so the pin keeps its edge. Where the padded sinks share a leaf
with others, the buffer drives them alone. It then goes to their centre, and
it is a BUFx12 where they spread beyond 15 um or one is a macro's clock pin;
otherwise it is sized by the number of pins it drives. All four groups, the
clock control and every port register then sit close to one arrival, which
holds group skew, separation and port-register skew together. The trees route
on M4 to M7.

The plan offset each group by a buffer chain alone. The first full pass (flow
at 348d738) built it that way and routed groups whose registers spread over
131 to 251 ps at SS, with 41 port registers more than 50 ps from the mean. The
leaf padding replaced it. The measured figures so far:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - tile insertion delay at SS
     - 210 ps
     - first pass, cluster tree stage (348d738)
   * - tile clock latency and skew at SS
     - 247 ps and 19 ps
     - first pass, tile sign-off (3358a10)
   * - leaf arrivals at the tree stage, four groups
     - 540 to 566 ps at SS, 1,961 padding buffers
     - ``clock_tree.tcl`` in ``make signoff`` at c846882, placement estimates
   * - group skew in ``shift``, routed, midway arrivals
     - 50.0, 54.9, 46.5 and 76.1 ps at SS, against 100 ps
     - ``make group-clocks`` in ``make signoff`` at c846882
   * - group separation in ``shift``, routed
     - 866 to 885 ps at SS, against 800 ps
     - same
   * - port-register skew and clock slew, routed
     - 37.2 ps at SS, against 50 ps; worst clock pin 44.6 ps at TT, against
       60 ps
     - ``signoff run``, clocks, same run

Group skew is taken on each register's arrival midway between its early and
late arrival, as sign-off takes clock latency. The span from the earliest
early to the latest late arrival adds the 5% derate of the whole insertion
delay, which the timing checks take back as common path pessimism; it is
printed beside the skew (116 to 189 ps at SS).

Before the data clock gates were placed by their trees, group 3 read 115.5 ps
routed: column 3's result bank had its gate inside the keep-out, and its
branch routed round it (runs, third closure round).

In ``shift`` a functional path from group g to group g+1, or from 3 to 0, keeps
about 1 ns but carries 0.12 ns of uncertainty, because the scan flop's setup
check on D is not conditioned on SE. Every path between groups is therefore
register to register with little logic, and the flow times ``shift`` as well as
``func`` before routing.

Shift sequencer
~~~~~~~~~~~~~~~

The sequencer runs on ``clk`` and samples ``scan_en`` through ``tca_sync``.
Its flops and the synchronizer's are not scanned. The central reset register
clears the sequencer in every mode, as ``test_mode`` low does, so after a reset
every gate is closed and the hold register low until ``scan_en`` rises. The
internal scan enable is high while ``test_mode`` is high and either ``scan_en``
or the sequencer's hold register is high. The sequencer sets the hold register
as soon as the synchronizer shows ``scan_en`` high, at edge 3 after the rise,
so the internal scan enable cannot change in the closed cycles before the
first shift edge, whatever the port does after that edge.

* After ``scan_en`` rises, every gate stays closed for 4 cycles after the
  sampled rise, then shifting starts at group 0 and rotates through the groups.
  If the synchronized ``scan_en`` falls within those 4 cycles, the sequencer
  clears the hold register and returns to idle with no shift.
* After ``scan_en`` falls, the sequencer finishes the rotation at group 3,
  clears the hold register in the next cycle, keeps every gate closed for
  4 cycles, gives one capture pulse on all four groups, and keeps them closed
  until ``scan_en`` rises again.
* ``scan_phase`` is a register on ``clk`` at the west edge, high in every cycle
  that begins with a group 0 edge and in the cycle of the capture pulse. It is
  timed in every mode with the output budget of the result stream, 0.5 ns,
  which the statement of work's port limits do not list for it.

Counted in ``clk`` edges, the first group 0 shift edge is edge 8 after
``scan_en`` rises (9 when the rise falls within the setup window of edge 1),
and the capture pulse is the sixth edge after the last group 3 shift edge. The
capture mode is timed as ``clk`` at 1.0 ns, which bounds those six cycles.

``scan_en`` is held by case analysis in every mode, so the sign-off modes do
not time its transition. The settling cycles make that transition safe by
construction, and an assertion in the sequencer checks that no group clock edge
follows a change of the internal scan enable within 4 cycles. ``make
se-settling`` times the hold register and the scan enable tree to every scan
flop, clock gate test enable and tile ``scan_en`` pin of the routed cluster,
without case analysis, against that 4-cycle window (+1,265.9 ps setup at SS
and +55.5 ps hold at FF on the cluster of release 1.3, ``make signoff`` at
93afe9c). The tester needs ``scan_phase``
because the divided clocks are internal. It aligns each chain's ``scan_in`` to
the phase of the chain's first register and its ``scan_out`` to the phase of
its last, which the chain order file gives.

The scan ports are observed as follows, and the constraints of each mode follow
this table.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_in``
     - ``scan_out``
   * - ``func``
     - not used, timed with the command budget
     - held low by ``test_mode`` (an AND gate that the flow puts before each
       output), so not timed
   * - ``shift``
     - applied on the phase of the chain's first register, 1.6 ns
     - strobed on the phase of the chain's last register, 1.6 ns
   * - ``capture``
     - not used, timed with the command budget
     - read in the next shift, at least 8 cycles after the pulse, so timed as
       6 cycles with the 0.5 ns output budget (the cluster testbench checks
       the 8 cycles with ``scan_en`` raised as early as the protocol allows)

Scan chains
~~~~~~~~~~~

* A tile has eight chains, balanced within 5%. The top has four, one a group,
  balanced within 5%.
* Cluster chain 8g+k is chain k of tile g, a lockup latch on group g's clock,
  and chain k of tile g+4. Chains 32 to 35 are the central logic of groups 0
  to 3.
* A top chain that must cross groups to stay balanced goes only from a later
  phase to an earlier one, through a lockup latch (DHLx1) on the launching
  group's clock that is transparent while that clock's 0.5 ns pulse is high.
  Data launched by a later group passes the latch with the launching edge and
  is captured at the earlier group's next edge, 1 to 3 ns later. The latch
  holds it from the end of the pulse to the launching group's next edge, past
  the capture. Data launched by an earlier group would be captured later in
  the same rotation and move two flops in one shift.
* The plan had this latch transparent while the launching clock is low. It then
  opened only at the end of the pulse, which left 0.5 ns from group 3 to
  group 0, and the first layout missed shift setup through it by 29 ps. The
  pair chains' latches (DLLx1 in ``tca_lockup``, placed by the RTL) stay
  transparent while their clock is low, since both tiles of a pair are on one
  group and the capture is 4 ns later.
* The tile flow stitches its eight chains after global placement. It cuts the
  scan flops into eight strips along x, and each chain climbs the west half of
  its strip and returns down the east half, so both ends lie at the south pins.
* The cluster flow orders each group's flops out along the lower half of the
  group and back along the upper half, so both ends lie towards the west edge,
  and evens the four top chains to within one flop. Flops lent by a later group
  go to the head of the short chain and flops of an earlier group to its tail.
* The flow writes the order and polarity of every chain to the chain order
  files. ``check_floorplan.tcl`` traces every chain and fails on any other
  crossing, and ``make scan-sim`` shifts through every chain of the final
  netlists.

Chain lengths move with E, because each step of E adds about 200 flops to a
tile. The tile in use holds 742 or 743 flops a chain, so a pair chain holds
1,484 or 1,486. The top's flops, less the 20 of the clock control that are not
scanned, make four chains of 1,935 or 1,936, with three crossings between
groups through DHLx1 latches (``make tile-check-final`` and
``check_floorplan.tcl`` on the closure round). The top chains are therefore the
longest and set the shift length, 1,936 rounds of four ``clk`` cycles, until the
pair chains pass them from E = 21. Balance is held at each level, and the chain
script reports the longest cluster chain. The first pass shifted 36 of 36
chains through its final netlist (``make scan-sim-cluster``, flow at 348d738).

Floorplan and sizes
-------------------

The statement of work estimated about 25,000 cells a tile and 14,000 at the
top. The synthesized netlists are larger, even at the smallest accepted
``ENTRIES_PER_BANK``, so the sizes planned here are measured at E = 12 on the
netlists and databases of the first full pass (flow at commit 348d738). Cell
counts leave out taps and fillers unless a row names them.

Tile size
~~~~~~~~~

A flop belongs to a unit by its instance name, and the 15 flops that synthesis
renames take the unit of the registers they feed. The synthesized netlist is
flat, so every other cell is counted with the unit whose registers its output
reaches, through any depth of logic. A cell whose output reaches registers of
more than one unit is counted as shared, one that reaches only output ports as
port logic, and the clock tree apart. The hash logic therefore counts with the
lane FIFOs, which capture the hash, and the comparators with the banks, which
register the hit.

.. list-table:: Tile cells by unit, E = 12
   :header-rows: 1

   * - unit
     - flops
     - cells at synthesis
     - cells placed
     - cells final
   * - banks, 8 x 12 entries of 25 bits, with 96 clock gates
     - 2,856
     - 8,763
     - 8,778
     - 10,027
   * - lane FIFOs and their hash logic
     - 1,248
     - 8,372
     - 7,909
     - 8,030
   * - spill buffer
     - 1,012
     - 7,333
     - 6,243
     - 6,265
   * - crossbar and arbiters
     - 264
     - 1,234
     - 1,135
     - 1,159
   * - stream input
     - 110
     - 541
     - 618
     - 624
   * - count
     - 36
     - 177
     - 175
     - 181
   * - edge controller
     - 427
     - 1,926
     - 1,991
     - 2,032
   * - shared between units
     - 0
     - 689
     - 683
     - 683
   * - port logic
     - 0
     - 64
     - 267
     - 267
   * - clock tree
     - 0
     - 0
     - 0
     - 1,252
   * - total
     - 5,953
     - 29,099
     - 27,799
     - 30,520
   * - taps
     -
     - 0
     - 1,214
     - 1,214

The scan swap replaces each flop with a scan flop of its own, so the cell count
stays and the area grows. Placement removes 3,171 buffers of the synthesized
netlist and adds 1,522 repair buffers and 349 port buffers. The clock tree and
hold repair then add 1,252 and 1,467 cells. Every hold buffer sits on a scan
path into an SI pin, and 1,249 of them lead into bank registers, mostly the
clock-gated entries.

.. list-table:: Tile totals by stage
   :header-rows: 1

   * - stage
     - cells
     - cell area (um²)
     - with taps (um²)
   * - synthesis
     - 29,099
     - 4,161.3
     -
   * - scan swap, the floorplan's netlist
     - 29,099
     - 4,595.3
     - 4,630.7
   * - detailed placement
     - 27,799
     - 4,577.1
     - 4,612.5
   * - final, routed and filled
     - 30,520
     - 4,896.5
     - 4,931.9

Tile outline
~~~~~~~~~~~~

Tile utilization is the area of every cell except fillers, taps included, over
the core area, measured on the final (routed and filled) database. The tile is
square at 54%. We derive its side from the scan netlist's cell area
:math:`A_s`, which the floorplan stage measures, and from the growth :math:`g`
of that area up to the final database:

.. math::

   c = \left\lfloor \frac{\sqrt{A_s\,g / 0.54}}{0.54} \right\rfloor \times 0.54,
   \qquad d = c + 2 \times 1.08

where c is the core side, rounded down to whole pairs of rows (0.54 um), and d
the die side, with the 1.08 um core margin on each side. The first pass
measured 4,595.3 um² of scan netlist and 4,931.9 um² of cells and taps on its
final tile, so g = 1.073 (``final_area_growth`` in ``flow/tile/settings.tcl``).
The tile in use is synthesized with the array mapping of
``flow/tile/synth_memories.tcl``, which keeps the RTL's register names, and its
scan netlist measures :math:`A_s` = 4,577.4 um² (closure round, floorplan
stage).

* :math:`\sqrt{4{,}577.4 \times 1.073 / 0.54}` = 95.37 um, which rounds down
  to 176 pairs of rows and a core side of 95.04 um.
* The die side is 97.20 um and the die 9,447.8 um², under the outline goal of
  9,550 um² for ``tca_tile``.
* The expected final utilization is 4,911.6 / 95.04² = 54.4%. The final
  database measured 54.5% (tile flow at f93b954, ``make tile-check-final``).

One more pair of rows would give a 97.74 um die of 9,553 um², over the goal, so
the goal leaves no spare pair. The formula reaches that pair when
:math:`A_s g` exceeds 95.58² x 0.54 = 4,933.2 um², 21.6 um² (0.4%) above the
present 4,911.6 um².

The first pass sized its core from the area after placement, with a growth of
1.02 and rounding up. Its 93.42 um core and 95.58 um die reached 52.9% after
placement and 56.5% on the final database, because the clock tree and hold
repair add about 7% to the cell area after placement. A rebuild with 6 ps more
hold margin on the global routes (be216c0) reached 56.1%, over 54% +/- 2, and
was taken back, so the tile keeps +7.1 ps of hold at FF.

Every tile pin is on the south edge, on M5, with ``clk`` at its middle. The
tile has 373 pins, about 0.26 um of edge each. West of ``clk`` lie the
descriptor and fetch ports, ``rst`` and read bits 63:0, next to the edge
controller's side of the column unit. East of it lie read bits 127:64 with
``rd_valid`` and ``rd_ready``, then the result, status, configuration and scan
ports.

The floorplan stage gives the stream input, lane FIFOs and crossbar one region
at the pins, so that the arbitration loop stays short. The banks ring it, three
up the west side, two along the north edge and three down the east side, and
the edge controller, spill buffer and count take the middle. Each region holds
its registers with their fan-in logic and the area that 54% gives them. The
regions serve global placement only, and the clock tree stage drops them.

Tile routing uses M2 to M6 for signals and M4 to M6 for the clock. The grid has
M1 and M2 rails on the 0.54 um row pitch and M5 (0.12 um) and M6 (0.288 um)
straps on a 5.4 um pitch, and its supply pins are the M6 straps. The abstract
written for the top blocks M1 to M6 over the whole tile and leaves M7 free.

Top size
~~~~~~~~

The top is counted in the same way on its flat synthesized netlist, where a
tile or an SRAM ends a path as a register does. Logic that drives only tile or
SRAM inputs counts with the registers that feed it, which are mostly those of
the read-stream skid buffers.

.. list-table:: Top cells by unit, at synthesis
   :header-rows: 1

   * - unit
     - flops
     - cells
   * - command decoder
     - 257
     - 742
   * - descriptor queues: pointers, SRAM port, enqueue stage and SRAM wrappers
     - 996
     - 2,935
   * - prefetch
     - 512
     - 1,131
   * - read-stream skid buffers
     - 2,072
     - 8,968
   * - fetch and result stages and merges
     - 1,510
     - 2,323
   * - tile status and counters
     - 960
     - 5,093
   * - BIST
     - 228
     - 1,172
   * - column configuration, reset registers and group clock gates
     - 144
     - 315
   * - request arbiter
     - 393
     - 1,164
   * - result arbiter
     - 433
     - 1,392
   * - register block
     - 238
     - 908
   * - clock and test control
     - 20
     - 95
   * - 32 lockup latches
     - 0
     - 32
   * - shared between units
     - 0
     - 439
   * - port logic
     - 0
     - 118
   * - total, besides 8 tiles and 4 SRAMs
     - 7,763
     - 26,827

The rows from the descriptor queues to the column configuration make up the
four column units, 21,937 cells and 6,422 flops in all. After the scan swap the
top's cells take 4,527.6 um². The first pass's final top has 33,767 cells and
3,394 taps in 5,426.7 um², about a quarter of the spine's room once the SRAMs
and the keep-out are taken out. The closure round's final top holds 38,035
cells, with its port buffers, repeaters and clock padding (flow at ec8c870).
The spine height is therefore set by the crossing wires and the SRAMs, as
derived below, and not by cell area. With its eight tiles the first pass's
final cluster holds 277,927 cells, against the statement's 214,000.

Spine
~~~~~

The spine between the tile rows holds the top's logic and its four SRAMs. The
30 x 30 um keep-out at its centre blocks placement of every cell and routing on
M1 to M6, so every east-west wire of the top passes it on M4 or M6 in the bands
above and below. With the decoder, the register block and both arbiters west of
the keep-out, and after each column merges its two tiles, about 440 wires cross
(estimate).

.. list-table::
   :header-rows: 1

   * - crossing group
     - wires
   * - requests of columns 2 and 3, 61 bits, tile bit, valid, ready
     - 128
   * - results of columns 2 and 3, 59 bits, tile bit, valid, ready
     - 124
   * - descriptor bus to columns 2 and 3
     - 64
   * - seed, ``CTRL`` pulses, reset
     - 36
   * - tile status, probe counts and stale flags of 4 tiles, BIST results of 2 SRAMs
     - 46
   * - scan data of chains 16 to 31, 34 and 35, scan controls
     - 44

The ASAP7 pitches are 0.048 um on M4 and 0.064 um on M6, 20.8 and 15.6 tracks
a micrometre. If the spine keeps the tile's M6 supply pair every 5.4 um, that
pair blocks about 14% of the M6 tracks, leaving 34.3 tracks a micrometre of
band. At most 70% of them may be used, so the 440 wires need
440 / (0.7 x 34.3) = 18.3 um of band, 9.2 um above and below the keep-out.

* The wires alone set the spine at 30 + 18.3 = 48.3 um or more.
* An SRAM placed upright needs 42 um plus a 1 um halo on each side, 44 um.
* We keep the spine at 60 um. The crossing then uses 43% of the tracks in two
  15 um bands, so the wire count can grow by 60% before it reaches 70%.

The plan's first arrangement, with both arbiters of all eight tiles on one side,
needed about 690 crossing wires. In two 13 um bands that is 77% of the usable
tracks at these pitches, over the 70% limit.

SRAM g sits at the outer end of spine segment g, centred on the spine's
height, with its pins toward the segment's logic. SRAMs 0 and 1 stand at the
west ends of their segments, mirrored (MY) to face east, and SRAMs 2 and 3 at
the east ends in R0, facing west. Rows are cut 1 um clear of every macro. The
column unit lies between the pin rows of its two tiles. The flow does not fence
the central units, and timing-driven placement puts them around the keep-out,
which the crossing count above took as a west-side arrangement.

The keep-out is a placement blockage with routing obstructions on M1 to M6,
30 x 30 um at the die centre (x = 199.4 to 229.4 um and y = 124.7 to 154.7 um
on the 428.8 x 279.4 um die). The grid's rails stop short of its obstructions,
so the rows across it are split by hand 1 um clear of it. The placed cluster of
the closure round has no cell in it; its routed wires are not yet judged
(``check_floorplan.tcl``).

Die outline
~~~~~~~~~~~

The cluster floorplan derives the die from the tile side s:

* width 4s + 5c, with channels c = 8 um between the tile columns and at both
  ends
* height 2s + 2c + h + 2e, with a channel c between each tile row and the
  spine, the spine height h = 60 um, and e = 4.5 um at the north and south
  edges, which leaves room for the south pins' M7 stubs

Each micrometre of tile side adds 4 um to the width and 2 um to the height,
about 1,980 um² of die.

.. list-table::
   :header-rows: 1

   * - tile side
     - cluster die
     - area
   * - 95.58 um, first pass as built
     - 422.32 x 276.16 um
     - 116,627.9 um²
   * - 97.20 um, as built (ec8c870)
     - 428.80 x 279.40 um
     - 119,806.7 um²

The outline goals, set at RTL freeze, are a ``tca_tile`` die of at most 9,550
um² and a ``tca_cluster`` die of at most 121,000 um². The cluster as built
keeps 1,193 um² in hand, and its widest channel measures 8.19 um against the
limit of 12 um (``check_floorplan.tcl``, closure round). The cluster goal holds
up to a tile side of 97.80 um and the tile goal up to 97.72 um, so the tile
goal binds first.

The north row is placed R0 and the south row MX, so every tile's pins face the
spine. The top routes signals on M2 to M7, and M8 and M9 carry only the grid.
The ports are placed as below.

* Read streams g and g+4 enter the south edge under column g and climb
  straight over tile g+4 on M7 to the column unit. Their 260 pins are spread
  evenly over the tile's width on M7 tracks clear of the supply straps, the
  two streams' bits interleaved in the order of the tiles' own read pins.
* The 66 request pins sit on M7 within 12 um of the die's centre line, over
  the centre channel and the corners of tiles 5 and 6, because the 8 um channel
  has too few M7 slots between the straps.
* Command, result, reset and test ports sit on the west edge on M4, within the
  spine's height, and ``clk`` on the spine's centre line.

The plan left the read streams to the router. On the first pass they found no
room over the tiles: the global router closes its top layer over a macro whose
blockage reaches the layer below, so with M7 on top it closed M7 over every
tile. It left 1,162 units of overflow on M7, and the detailed router took the
streams up the channels. The flow now gives the global router M8 as its top
layer, closed everywhere, closes M2 to M6 over every tile, and blocks M2 to M7
in the south channels from one tile's blockage to the next. On the closure
round every one of the 1,040 read bits runs over its own tile in the guides,
with no overflow (``make cluster-grt``, ec8c870).

Power grid and bumps
--------------------

The tile grid has M1 rails, an M2 overlay and M5 and M6 straps on a 5.4 um
pitch. The top repeats it in the spine and adds M7 straps of 0.544 um on a
10.8 um pitch over the whole die, joined to the tiles' M6 supply pins, and M8
and M9 meshes of 1.6 um straps on a 10 um pitch. The SRAMs' M4 supply pins join
the spine's M5 straps.

The cluster sits under the chip's bump array on a 50 um pitch, centred on the
die, with sites at x = W/2 + 50i and y = H/2 + 50j. The cluster takes every site
whose centre lies on its die, so both the first pass's 422.3 x 276.2 um die and
the planned 428.8 x 279.4 um die have 9 columns (i = -4 to 4) and 5 rows
(j = -2 to 2). Sites alternate between VDD and VSS in
both directions, so every bump's four neighbours are of the other rail. Sites
with i + j even are VDD (23 bumps) and the others VSS (22 bumps). Each pad is
taken as 25 x 25 um. A bump feeds its rail on each M9 strap of that rail under
its pad, along the whole 25 um that the pad covers, with one feed point every
2.5 um (11 a strap, clamped to the strap's ends). These points are the only
feed points of the IR analysis. Counting a separate array for each rail would
have doubled the bumps.

A single point a strap, at the site's height, is not a fair model of a pad.
It puts the bump's whole current into one node of the thin M9 (0.4 ohm a
square), and the drop then depends on where that node falls against the M8
crossings. On one routed cluster, points 1.62 um apart read 1.50% and 2.66%
on VDD; the points along the pad read 1.14% on VDD and 1.24% on VSS on the
same database.

The statement of work allows a static drop of 3% at 1.25 times each mode's
power. A static drop scales with the current, so the allowance at the measured
power is 3% / 1.25 = 2.4%. The drops of the two levels add, and we split the
2.4% into 0.4% for the tile and 2.0% for the top. The tile's grid is short and
dense, and every point of it lies within half a strap pitch (2.7 um) of an M6
pin that the top's M7 straps feed. The top carries the whole cluster current
from the bumps down through M9, M8 and M7, so it gets the larger share.

For IR each SRAM counts as 3 mW in ``func`` and 0.5 mW in ``shift``. The
``func`` workload has every tile probing random IDs, and the ``shift`` workload
shifts random data through every chain. The measured drops fit the split.

.. list-table::
   :header-rows: 1

   * - level and mode
     - drop
     - allowance
     - run
   * - tile, ``func``, 13.18 mW
     - 0.33%
     - 0.4%
     - ``signoff run``, ir (f93b954)
   * - cluster, ``func``, 150.0 mW
     - 1.14% VDD, 1.26% VSS
     - 2.0%
     - ``signoff run``, ir, in ``make signoff`` (93afe9c, release 1.3)
   * - cluster, ``shift`` at 1.25 times power
     - 0.85% VDD, 0.72% VSS; 1.24% and 1.03% with the tile's drop
     - 2.5%; 3%
     - ``make ir-shift``, same run

The IR maps in ``runs/`` come from the same run.

Tile port budgets
-----------------

Every tile port meets a register of the column unit on the other side of a
channel wire. The budgets count from the mean clock arrival at the tile's
registers.

.. list-table::
   :header-rows: 1

   * - port kind
     - budget
   * - inputs
     - arrive at most 0.30 ns and at least 0.03 ns after the clock
   * - outputs
     - valid 0.30 ns before the next edge, hold 0

The 0.30 ns covers the column's side of each path at SS. The delays below are
estimates from the Liberty and from the platform's wire values (32 ohm and
0.17 fF a micrometre), for a wire of up to 80 um from the column register to
the farthest tile pin.

.. list-table::
   :header-rows: 1

   * - input path, column to tile
     - ns
   * - column register clock to output (SDFHx2, LVT)
     - 0.085
   * - one repeater
     - 0.035
   * - channel and spine wire
     - 0.050
   * - column clock later than the tile's mean arrival
     - 0.060
   * - 5% OCV on the above
     - 0.012
   * - total, against 0.30
     - 0.242

.. list-table::
   :header-rows: 1

   * - output path, tile to column
     - ns
   * - channel and spine wire, one repeater
     - 0.085
   * - column register setup (SDFHx2, LVT)
     - 0.028
   * - column clock earlier than the tile's mean arrival
     - 0.060
   * - 5% OCV on the above
     - 0.009
   * - total, against 0.30
     - 0.182

After 0.03 ns of setup uncertainty the tile keeps 0.67 ns for its own side of
each port, which is ample for a port register placed next to the pin. The 0.03
ns minimum is below the fastest clock to output of the column register at FF,
about 0.04 ns, so the top meets it as long as the column's launch clock is not
more than about 10 ps earlier than the tile's mean arrival. The hold of 0 on
outputs leaves the column's capture register a margin of the tile's own clock
to output, about 0.04 ns at FF. The flat timing of both levels checks both.

In ``shift`` the same budgets apply against the 4.0 ns shift clock of the
tile's group, because the paths and the wires are the same.

The cluster is signed off on the tile's timing views, and flat timing checks the
same netlists with every tile register visible. The two differ in two ways,
which are bounded here. Flat timing decides where they disagree, and it must
pass in every mode and at both corners, for setup and for hold.

* Clock to output. The tile's FF view carries the early arrival of each output
  and edge, so it agrees with flat timing for hold. The SS and TT views carry
  the late arrival, so hold at SS through a tile output rests on flat timing.
* Input constraints. ``write_timing_model`` ignores timing derates and takes
  each data input with a sharp edge. The views' setup and hold constraints are
  therefore measured in the view session with the 5% OCV of the cluster's
  constraints, setup with a 150 ps edge at the input and hold with a sharp one,
  and every tile input is limited to 150 ps, which the top's repair keeps. On
  the 52f1d10 databases the old slow view passed scan_in[27] into tile 3 by
  +24.7 ps where flat timing read -16.3 ps; the new view reads -16.3 ps on the
  same databases.
* Port reference. The cluster's port budgets count from the mean clock arrival
  at its registers on ``clk``. The views hide the tiles' registers, so the
  sign-off takes the mean over the top's registers alone, while flat timing
  takes it over all of them. The difference must stay within 15 ps at SS, about
  one padding stage of the clock balance. It was 11.0 ps on the databases of
  c846882 (526.6 ps at the top's 7,802 registers against 515.6 ps at all
  55,330). ``make flat-timing`` prints it for each run.

Sizing parameter
----------------

``ENTRIES_PER_BANK`` moves the tile's size most. It may be set from 12 to 24.
It is set once, from the first synthesis, to the value whose cell count comes
nearest the statement's 25,000 a tile, and it is never overridden at
instantiation. Each step adds a 25-bit entry and its clock gate to each of the
eight banks, 200 flops and 8 comparators of 24 bits. It scales the chunk length
(6E) and the scan chains, and leaves the probe rate unchanged.

The first synthesis gave 33,022 cells at E = 16, on the RTL before its last
change, and 29,099 at E = 12 (ORFS synthesis at the slow corner), so the tile is
built with E = 12, the smallest accepted value. A chunk then holds 72 IDs. On
the frozen RTL the same synthesis gives 29,099, 30,744 and 35,986 cells at
E = 12, 16 and 24, so a step adds about 410 cells up to E = 16 and 655 above
it. Even at E = 12 the tile has 30,520 cells on the first pass's final
database, 22% over the estimate, so the sizes in Floorplan and sizes are
taken from the measured netlists.

Reference model
---------------

``model/tca_model.py`` is the reference model. It is untimed and bit-exact
where the Drava-TCA interface fixes bits.

* Hash, bank and slot for every E from 12 to 24.
* A tile with its table, the four-slot window, the spill buffer, the admission
  rule, chunking, table reuse with its seed rule, the clear and the saturating
  chunk count. It places the IDs of a beat in list order and takes each beat
  only after the last one is placed, so the IDs in flight are always 0 and the
  admission rule reduces to a free room of at least four. Its chunk count is
  exact only for edges with no spill. Its counts are always exact.
* The cluster with its command decoding, queues of 128, per-tile result order,
  registers, error results and BIST. Edges are processed when the caller steps a
  tile, and BIST finishes at once. ``BUSY`` depends on cycles and ``STALE`` on
  the fabric, so a bench supplies both.
* March C- over a 256 x 64 memory with an optional list of stuck-at cells,
  giving done, fail and the first failing address.

``tests/test_model.py`` checks the model with pytest, and
``python3 model/tca_model.py --help`` lists its commands.

Verification plan
-----------------

The tile bench and the cluster bench are written from this note and the
Drava-TCA interface by someone other than the RTL's author. Both are
self-checking. They compare every count with the set intersection of the two
lists, and compare chunk counts with the reference model only where no ID
spills.

Figures:

* ``tile_probes_per_kcycle`` is the number of probe IDs that a tile compares per
  1,000 cycles of its probe passes, in steady state over a probe pass of at
  least 2,048 IDs with the read stream always valid, from the handshake of the
  first probe beat to that of the last. The cluster bench prints the lowest
  tile. The goal is at least 3,000 at both levels.
* ``port_to_count_cycles`` is the latency of the Probe pipeline section,
  measured only by the directed latency run. The goal is at most 8.

The run list below is fixed. The labels in brackets name the findings of the
design review record that each run covers.

.. list-table:: Bench runs
   :header-rows: 1

   * - level
     - run
     - covers
   * - tile
     - workload
     - random IDs, read stream always valid, probe pass of at least 2,048 IDs,
       prints ``tile_probes_per_kcycle`` (R1)
   * - tile
     - latency
     - conflict-free final beat (four IDs in four banks, empty FIFOs), prints
       ``port_to_count_cycles`` (R6)
   * - tile
     - reset
     - reset alone in mid-traffic on every stream, access in the first cycle
       after reset ends, reset at minimum length from a random start state (R4)
   * - tile
     - backpressure
     - random stalls on ``rd_valid``, ``fetch_ready``, ``res_ready`` and
       ``desc_valid``
   * - tile
     - lists
     - empty lists, lists of 96 and 97 IDs, chunk counts (R5, R10)
   * - tile
     - spill
     - spill buffer forced full (40 or more IDs in one bank and slot, beats ten
       cycles apart), full window on a chunk's last beat (R2, S1)
   * - tile
     - reuse
     - reuse across consecutive edges sharing an endpoint, no reuse when
       incomplete (R3)
   * - tile
     - seed
     - seed change in each phase of an edge (idle, build, probe, result)
       followed by an edge sharing the endpoint (R3)
   * - tile
     - stale
     - stale beats with wrong tags after reset, discarded and counted on
       ``res_stale`` (R4)
   * - tile
     - clear
     - ``cfg_clear`` between edges on the same vertex with changed lists (S2)
   * - cluster
     - workload
     - every tile probing random IDs, prints ``tile_probes_per_kcycle`` of the
       lowest tile (R1)
   * - cluster
     - reset
     - ``rst_n`` alone in mid-traffic on every stream, access in the first cycle
       after, minimum length of 16 cycles from a random state (R4)
   * - cluster
     - backpressure
     - random stalls on ``res_ready``, ``req_ready``, ``rdN_valid`` and
       ``cmd_valid``
   * - cluster
     - queue_full
     - 129 or more descriptors to one tile holding ``cmd_ready`` low, order of
       results per tile
   * - cluster
     - registers
     - every register's reset value, writes and reads, error codes 1 and 2, read
       order, counters (R10 field)
   * - cluster
     - bist
     - BIST passing on all four SRAMs, start refused while busy (error 3)
   * - cluster
     - bist_fault
     - BIST with a stuck-at cell injected through the bench's SRAM model, first
       failing address of each macro
   * - cluster
     - reuse_clear
     - table reuse across edges, and ``CTRL`` table clear after a change of
       lists (S2)
   * - cluster
     - seed
     - ``SEED`` write in each phase of an edge, counts unchanged (R3)
   * - cluster
     - scan_modes
     - ``test_mode`` shift and capture sequencing, group clock rotation,
       ``scan_phase``, settling of 4 cycles around ``scan_en`` changes and
       pulses shorter than that, ``scan_en`` pulses of 1 to 8 cycles, a reset
       in mid-shift in ``test_mode``, capture pulse, at least 8 cycles from the
       capture pulse to the next shift edge with ``scan_en`` raised in the
       cycle after the pulse's (S3, S4, D4, D5)
   * - cluster
     - scan_fill
     - random data on every ``scan_in`` bit for 4,000 shift cycles, one
       capture, return to ``func`` through a reset, ``ID`` read and one edge per
       tile; the ``shift`` power workload on the final netlist
   * - cluster
     - fence
     - ``FENCE`` writes and reads, edges refused with code 4, a fence in
       mid-traffic with its 64-cycle bound, a write behind a waiting table
       clear and behind an edge for a full queue, drain and release, a request
       held across the release, a tile stuck busy (F1 to F4, D1 to D3)

The project's own scripts cover what ``signoff`` does not measure: SLVT share
(at most 28% of cells), group skew and separation, utilization and channels,
the keep-out, pin sides, macro orientation, chain tracing and balance, a scan
shift simulation through every chain, flat timing of both levels in every
mode, a four-state reset simulation in which no control output is unknown
after reset (in mission mode, in ``test_mode`` with the sequencer's rounds,
and with one edge and BIST on the SRAM model as declared), BIST on the final
netlist, and ``shift`` IR.

Figures that come from a run say which one, as do the reference model's and
the sizes measured on the first full pass. The others are estimates or targets
until the benches and the flow measure them.
