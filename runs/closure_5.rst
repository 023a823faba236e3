Closure, fifth round
====================

Release 1.0 left the cluster open on two port paths (hold -0.6 ps at FF on
rd5_data[121], shift setup -2.0 ps at SS on res_ready) and flat timing at
-8.8 ps on scan_out[26]. The four rounds before this one changed repair margins
on one structure. This round removes the causes that the fourth round's record
names, in the design and the flow, and judges each on saved databases from the
stage that it changes: the c846882 databases (the release build) for the
measurements, and one cluster build at this round's flow on the released tile.
`make signoff` was not run in this round.

Netlist simulations on Verilator 5.046
--------------------------------------

`make signoff` at f2dd36d on another machine stopped in both cluster netlist
simulations while Verilator built the model::

   %Error: Internal Error: ../V3TSP.cpp:355: No unmarked edges found in tour

Both scripts built the model with ``--threads 4``. The fault is in Verilator's
thread scheduler, which a single-threaded model does not use, so both now build
with ``--threads 1`` and keep ``-j 4`` for the C++ compile. The reason stands in
``scripts/sim/tools.py``, and each run prints the simulator's version. On the
c846882 databases::

   longest chain 1936, 3936 shifts, build 273 s, run 7 s
   simulator Verilator 5.046 2026-02-28 rev conda-forge build 0, model threads 1
   36 passed, 0 failed

   build 244 s, run 3 s
   simulator Verilator 5.046 2026-02-28 rev conda-forge build 0, model threads 1
   12 passed, 0 failed

On this machine the same build with ``--threads 4`` also passed (36 of 36,
build 320 s), so the fault does not show here, and the change is seen to pass
but not seen to cure it.

Scan outputs in func and capture
--------------------------------

The func and capture constraints held every scan output to the result stream's
0.5 ns budget against ``clk``, and flat timing missed there (scan_out[26],
-8.8 ps; scan_out[16], -1.9 ps in the fourth round). Nothing reads scan_out in
mission mode, and the tester reads the captured bit only in the following
shift. The specification now has a table of when each scan port is observed in
each mode, and the constraints follow it:

* The flow puts an AND gate with ``test_mode`` before each of the 36 outputs, so
  in ``func`` every scan output is held low and has no path. The chain tracer
  passes the gate only when its other input comes from ``test_mode``; the new
  bad input ``phys_cluster_ungate_scan_out`` ties it to ``scan_en`` instead.
  Equivalence compares outputs 0 to 31 no more, and the ``[[inserted]]`` entry
  says why.
* In ``capture`` the path to scan_out is timed as 6 cycles with the 0.5 ns
  budget (5.5 ns), against the strobe 1.6 ns before the first shift edge, which
  comes at least 8 cycles after the capture pulse (6.4 ns). The cluster
  testbench starts a shift in the cycle of the capture pulse and asserts the
  8 cycles: it read 8. With the bound set to 9 in a scratch copy, the bench
  failed as it should::

     BENCH FAIL scan_modes: first group 0 shift edge 8 cycles after the capture pulse, at least 9 expected (cycle 438)

Every other path of each mode stays timed, scan inputs included.

Port registers far from their pins
----------------------------------

Placed freely, the result port's 131 registers sat at x = 146 to 174 um, while
its pins are on the west edge, and the request port sat over the south centre
channel where its pins enter. The global placement stage now finds each port's
registers, the cells between the ready input and them and the cells between
them and the outputs, and gives them an area beside the pins: the result port
east of SRAM 0 over the height of its pins, the request port between the
spine's south edge and the keep-out. Each area is sized for its cells at 35%
of its rows. The placer's own regions diverged on areas this small (GPL-0305,
GPL-0307), and a region counted 909.6 um2 of fixed cells into a 412 um2 area,
so each area is blocked while the rest is placed and the port's cells are then
set into it. ``make cluster-port-picture`` draws them
(runs/tca_cluster_ports.png).

At placement, ideal clocks, shift at SS:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - c846882
     - this round
   * - result port, from res_ready
     - -7.3 ps
     - +73.0 ps
   * - request port, from req_ready
     - -22.3 ps
     - -24.8 ps
   * - result port registers
     - x = 146.0 to 174.2 um
     - x = 27.0 to 35.8 um

A first trial left the result port's output inverters where the placer had put
them, at x = 160 um, so res_data went out and back 290 um; the output cones
were added before the build below.

The port reference in shift
---------------------------

In ``shift`` the port budgets count from the clock controller's registers, the
only registers on ``clk`` in that mode. On the routed c846882 database, at SS
and midway between early and late arrival, the clock controller's registers
arrive at 539.0 ps and the result and request port registers at 539.6 and
540.0 ps, so the reference already lies within 1 ps of the registers that
capture the ports. The 80 ps of the fourth round's record (573 ps against
494 ps) compares the reference's late arrival with the capturing register's
early arrival. It is the 5% derate on about 540 ps each way (54 ps) and the
26 ps between the reference register that sign-off picks and that one port
register, which any mode pays. What sets shift apart is its 120 ps of setup
uncertainty, 3% of the 4 ns shift period, against 30 ps in ``func``, so the
ready inputs have 90 ps less in ``shift``.

The estimate-to-route spread
----------------------------

On the c846882 databases, the global-route estimate (a fresh global route) was
compared with the routed extraction, endpoint by endpoint, over endpoints that
missed in either:

.. list-table::
   :header-rows: 1

   * - mode, check
     - endpoints
     - routed minus estimate, median
     - worst
   * - func, hold at FF
     - 266
     - -4.4 ps
     - -20.0 ps (5% point -16.3 ps)
   * - func, setup at SS
     - 3
     - 0.0 ps
     - the estimate is pessimistic (-51.9 ps against 0.0)
   * - shift, setup at SS
     - 153
     - -22.8 ps
     - -71.0 ps, u_req_arbiter.u_port.out_data[42]
   * - shift, hold at FF
     - 156
     - +14.2 ps
     - -3.7 ps

On the worst shift path, the data side of the estimate and of the route agree
(414.5 against 403.4 ps). The clocks do not: the group trees route 63 ps faster
than their estimate and the clock controller's branch 24 ps, so the capturing
register moves 39 ps earlier against the port reference.

A repair that routes the block again
------------------------------------

The ECO took up every signal wire after its repairs and routed the block again,
which moved an untouched port net. The last stages are now:

#. global route, with a first repair on its estimate (as before);
#. the repair stage, one session a step (clock slew and tie cells, func, shift
   at SS, shift at FF), each on a fresh global route whose estimate is written
   out and read back over placement estimates, so that only the nets that a
   repair changes fall back to placement estimates. Margins from the spread
   above: func hold 15 ps (the 5% point), shift hold 10 ps, shift setup 10 ps,
   and the stream inputs 40 ps tighter in shift (the clock part of the spread).
   Each hold cell is set beside the register or macro pin that it delays,
   from the register back along the chain, and legalised;
#. one global and one detailed route of the whole block;
#. threshold-voltage swaps only, which keep every footprint, pin and wire.

Two tries failed on the way. With the global router as the resizer's source,
hold repair had not finished its first pass after 4 minutes; read back as SPEF
it took about a minute. Routed incrementally, the 7,821 hold buffers of a 20 ps
margin stopped the router::

   [ERROR GRT-0183] Net _04642_: heap underflow during 3D maze routing.

So no step routes incrementally, and the margin became the 5% point of the
spread, which on the c846882 global route left 4,386 hold buffers and a hold
WNS of +15.0 ps at FF on the estimate.

Review of the scan port changes
-------------------------------

A reader with only the statement of work and the changed files worked the
test protocol through edge by edge and showed three faults (doc/design_review,
T1 to T3):

* T1, high. Top chains start with flops lent by a later group (chain 32 with
  75 of group 3's), so a tester applying ``scan_in[32]`` on group 0's phase,
  as the interface said, would see the chain one stage short. The scan shift
  bench hid it by changing every input 3.5 ns after the group 0 edge. Each
  chain is now applied on the phase of its first register and strobed on the
  phase of its last, taken from the chain order file, in the interface, the
  shift constraints and the bench. On the c846882 netlists::

     phases in 000000001111111122222222333333333323, out 000000001111111122222222333333330123
     36 passed, 0 failed

  and with chain 32 given its own group's phase (``tests/cases/sim_scan_group_phase.py``)::

     chain 32: length 1936, true, FAIL (measured 1935 true)
     35 passed, 1 failed

* T2, high. ``scan_en`` reaches the scan enables through logic alone, and the
  protocol let it rise right after the capture pulse at the pin, about 0.6 ns
  before the pulse reaches the registers at SS. It must now stay low until the
  ``clk`` edge after the capture pulse. The testbench raises it then and reads
  9 cycles to the first shift edge (at least 8 required).
* T3, low, open. The flow's own chain file numbers the top chains 0 to 3. The
  hand-off's chain order file numbers them by port.

Tile views against flat timing
------------------------------

write_timing_model gives each clock-to-output arc the late arrival only. The
tile's FF view is now moved to the early arrival of each output and edge,
measured in the view's own session: 6.6 to 9.0 ps on the registered outputs
and 88 to 155 ps on rd_ready, fetch_valid, res_valid and desc_ready, which the
tile's reset also drives. The SS and TT views keep the late arrival, so flat
timing now judges hold at SS as well as at FF, and setup at FF as well as at SS.

The port reference of the views (the top's registers) and of flat timing (all
registers) differed by 11.0 ps on the c846882 databases::

   reference: mean clk arrival 526.6 ps at the top's 7802 registers, 515.6 ps at all 55330; views against flat 11.0 ps

The specification bounds the difference at 15 ps and lets flat timing decide.

The cluster build of this round
-------------------------------

The cluster was built from global placement to GDS at this round's flow, on
the tile of c846882 (the tile's build inputs are unchanged), in the build
folder, stage by stage. Three faults of the new stages showed on the way and
were fixed before the figures below:

* The output gate left the chain's net with the port's name from synthesis,
  and the netlist writer took that net for the port. The written netlist had
  36 combinational loops and two drivers on each scan output, which
  ``signoff run`` failed in structure, equiv and rtl. The place stage now
  renames the chain's net. On this build the 36 nets were renamed on the
  routed database by a one-time script before the finish stage, since the
  layout does not change with a name.
* Routed in the same session as its global route, the detailed router put 18
  nets on M8 beside the keep-out (routing, top_layer). The last repair step
  now routes globally, and the detailed route reads its guides in a session of
  its own, as after the global route stage. ``detailed_route`` refuses layer
  flags in this version (DRT-0509).
* The first threshold-voltage step left five hold misses at FF of -5.9 ps
  between two fetch registers of column 3, set by 75 ps of routed skew inside
  the group, with a multiplexer between them that has no slower twin. Hold
  swaps may now take the launching register too, guarded so that no other
  endpoint of the same check gets worse.

Figures of the cluster build
----------------------------

``signoff run`` at 69496fc, with the tile's own run beside it::

   SIGNOFF PASS tca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  clocks       24 of 27 items passed
         fail slew/func/TT: 63.45 ps (at most 60), u_column_3.res_probes_q[3]$_SDFF_PP0_/CLK; 1 of 7798 pins over
   FAIL  record       13 of 19 items passed
   SIGNOFF FAIL tca_cluster (not signed off): 28 passed; failed: record; open: clocks

``record`` failed on the figures that this round changes (cell area
6,843.1 um2, 154.9 mW, 18 multicycles), which ``runs/signoff.csv`` now holds.
The slew miss is a wire buffer that repair put on one leaf net, a BUFx6f in
SLVT driving 19 fF over 76 um, which the clock-slew step passed over because
its size ladder named LVT masters only. The ladder now keeps each driver's
flavour, and this is not yet built.

.. list-table::
   :header-rows: 1

   * - item
     - c846882 (release 1.0)
     - this build
   * - hold at FF, func and capture
     - -0.6 ps, 1 endpoint
     - +0.2 ps
   * - setup at SS, shift
     - -2.0 ps, 1 endpoint
     - 0.0 ps (latches); flops +3.0 ps flat
   * - setup at SS at flops and ports, func (flat)
     - -8.8 ps (scan_out[26])
     - +23.2 ps
   * - flat hold at FF / at SS
     - -0.4 ps / not judged
     - +1.2 ps / **-7.3 ps** (scan_in[34], func and capture)
   * - clock slew, worst pin at TT
     - 44.6 ps
     - **63.45 ps**
   * - port-register skew
     - 37.2 ps
     - 40.6 ps
   * - group skew at SS
     - 50.0 / 54.9 / 46.5 / 76.1 ps
     - 47.9 / 44.5 / 59.2 / 84.3 ps
   * - clock latency (mean, SS)
     - 0.539 ns
     - 0.615 ns
   * - cell area, power
     - 6,039.9 um2, 149.5 mW
     - 6,843.1 um2, 154.9 mW
   * - IR, func worst rail / shift with the tile's share
     - 1.24% / 0.92%
     - 1.26% / 1.45%
   * - SLVT share
     - 3.94%
     - 3.30%

Flat timing's hold miss at SS is the port reference: the views count the
budgets from the top's registers, 11.5 ps after flat timing's mean over all
registers, so an input's hold that the views pass by 4 ps misses flat by
7.3 ps. The repair stage now repairs every func input for hold 15 ps past its
budget, the specification's bound on that difference; not yet built. The
clock latency rose by 76 ps because group 3's tree now reaches the result port
at the west end and the balance pads every leaf to the latest.

These project scripts ran on this build and passed: scan shift 36 of 36 on
the chain order file's phases, BIST 12 of 12, group clocks, settling
(+1,167.6 ps setup, +83.3 ps hold), ``shift`` IR, and the floorplan and chain
check, after its tracer was allowed 16 buffers in a row, since a tile's chain
output now crosses the die through repeaters and hold buffers (it had stopped
at 6). Each bad input of ``phys-cases`` failed as expected,
``phys_cluster_ungate_scan_out`` included, and so did those of ``ir-cases``,
``power-sources-case`` and ``floorplan-picture-case``. The IR maps of both
modes were drawn (runs/), and ``make handoff`` on this build wrote the views
and read every one back in a fresh session.

Hand-off
--------

The three SPEF files of each level were one extraction under three names. Each
level now hands over one SPEF, and the integration notes say that every
corner reads it. ``make handoff`` on the c846882 databases wrote 24 files and
read them back.
