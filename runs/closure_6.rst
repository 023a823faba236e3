Closure, sixth round
====================

The fifth round's fixes had been judged on a cluster build made stage by stage.
This round runs `make signoff` on them from a clean checkout, and removes the
causes of what that run still missed.

Release check at e690f49
------------------------

`make signoff` ran once at e690f49 from a clean clone with an empty build/ and
the locked limits beside it, at 12 threads, in 3 h 26 min::

   SIGNOFF PASS tca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  slack        59 of 63 items passed
         fail hold/func/FF: -0.003585 ns (at least 0), u_column_3.g_fetch[1].u_fetch.out_data[21]$_DFF_P_/QN to u_column_3.u_fetch_out.out_data[21]$_DFF_P_/D; 4 of 17561 endpoints miss
         fail setup/shift/SS: -0.014759 ns (at least 0), req_ready to u_req_arbiter.u_port.spare_data[1]$_DFF_P_/D; 17 of 17579 endpoints miss
   OPEN  clocks       24 of 27 items passed
         fail slew/func/TT: 64.717 ps (at most 60), u_column_3.res_probes_q[3]$_SDFF_PP0_/CLK; 1 of 7798 pins over
   SIGNOFF FAIL tca_cluster (not signed off): 28 passed; failed: slack; open: clocks
   signoff: scan-sim-cluster failed
   signoff: flat-timing failed

The same hold miss shows at FF in shift and capture. The tile came out as in
release 1.0 (+16.5 ps setup, +13.6 ps hold, lock compared). Flat timing
agrees with the cluster's sign-off on both misses and passes the rest: hold at
SS is now +17.6 ps in func and capture, where the fifth round's build missed by
7.3 ps on scan_in[34], since the repair now takes every func input 15 ps past
its budget.

The scan shift simulation of the cluster did not start. Its chain order file
is written into the hand-off folder, which an empty build/ does not have yet,
and once that folder was made by hand the chain tracer stopped on chain 35::

   FAIL chain 35: scan_in[35] after scan_in[35] (stage 0) reaches no scan input
   FAIL 1935 scan flops are on no chain

The input hold repair had put more than 8 buffers between scan_in[35] and its
first register, and the tracer passed 8 at most while the floorplan check
passes 16. Both are fixed (4e4a75c, and the tracer at 16 in the next commit).

The other scripts of the run passed:

.. list-table::
   :header-rows: 1

   * - script
     - e690f49
   * - BIST on the final netlist
     - 12 of 12 (Verilator 5.046, model threads 1, build 326 s)
   * - group skew at SS / separation
     - 45.7 / 42.2 / 54.8 / 79.3 ps; 853.8 ps or more
   * - scan-enable settling
     - +1,180.3 ps setup (tile flops), +71.0 ps hold
   * - floorplan and chain check
     - pass; SLVT 3.25%, channels 8.19 um, chains 1,935 to 1,936
   * - static IR, func (sign-off) / shift with the tile's share
     - 1.14% VDD, 1.26% VSS / 1.44% VDD, 1.16% VSS
   * - bad inputs of the phys, IR, power-source and picture cases
     - each failed as expected

The slack causes
----------------

Shift setup at SS. The request port's spare register took its load enable from
req_ready. After the route, one BUFx10 in SLVT drove 64 of those
multiplexers, 78.7 fF in an 18 x 13 um area, with 238 ps of slew at the far
loads::

   place3898/Y (BUFx10_ASAP7_75t_SL)      64   78.7   63.6   35.3 2300.2 v
   _28410_/A2 (AOI21x1_ASAP7_75t_L)                  238.2   77.9 2378.1 v
   u_req_arbiter.u_port.spare_data[1]$_DFF_P_/D                          2428.1   slack -14.8

On the global-route estimate the repair's shift step left every shift path at
-25.4 ps or better against ready and stream budgets 40 ps tighter than the
specification's, so at +14.6 ps or better against the real ones. After the
route the worst read -59.9 ps before the threshold-voltage swaps. The fifth
round's build had a buffer tree there (7 loads a buffer) and passed by +9.2 ps.
A ready input that reaches 128 flops is one of the causes that this release
set out to remove, so the skid buffer now loads its spare whenever the spare
is empty behind a valid output (61e114f). The spare's content is unused
while it is empty, so no output changes, and req_ready and res_ready reach the
64 output flops and the control flops only. Cluster bench 14 of 14, coverage
pass, mutants 30 of 30 and 20 of 20.

Hold at FF. The four endpoints are column 3's fetch output registers, fed by
the fetch registers through one OAI22 with 80 ps of routed skew between the
two leaves. The repair had taken every func endpoint to +15 ps or better at
FF on its estimate. Their path is
RVT already, so no swap after the route could slow it. The repair now takes
func hold to 20 ps past the budget, the worst estimate-to-route spread on
record (52f1d10).

Clock slew. The fifth round's fix took the driver up the size ladder, from
BUFx6f to BUFx16f in SLVT, and the pin still read 64.7 ps at TT. The driver
sits 78 um from the flop, so the wire and not the driver sets the edge. The
clock step now gives the pins of a net that are still over 50 ps after the
ladder a BUFx6f of their own at their centre. On the e690f49 global route it
put one in front of u_column_3.res_probes_q[3] and one in front of seven
column 1 registers, and the worst clock pin then read 46.0 ps at SS on the
placement estimate.

Port reference in each mode
---------------------------

`make port-reference` prints, on the tile views at SS, each mode's port
reference (the constraints' mean clock arrival) and the mean clock arrival at
the registers behind each input stream. On the fifth round's cluster build the
reference was 602.1 ps in func and capture and 614.7 ps in shift, and the
stream registers' means lay 2.3 ps before to 23.5 ps after it in func and
capture, and 14.9 ps before to 10.9 ps after it in shift:

.. list-table::
   :header-rows: 1

   * - stream
     - registers
     - mean arrival
     - from the func reference
     - from the shift reference
   * - res_ready
     - 131
     - 625.7 ps
     - +23.5 ps
     - +10.9 ps
   * - req_ready
     - 131
     - 606.1 ps
     - +4.0 ps
     - -8.6 ps
   * - cmd_valid, cmd_data
     - 3, 128
     - 610.7, 605.7 ps
     - +8.6, +3.6 ps
     - -4.0, -9.0 ps
   * - rd*_valid, rd*_data
     - 24, 2,048
     - 601.7, 599.8 ps
     - -0.4, -2.3 ps
     - -13.1, -14.9 ps

On the cluster build at 52f1d10 below, the same script reads a reference of
600.1 ps in func and capture and 605.2 ps in shift, with every stream's mean
within 16.8 ps and 11.7 ps of it. There res_ready and req_ready reach 67
registers each, against 131 before the skid buffer's change. Every mode keeps its reference within 50 ps
of the registers that capture the ports. Sign-off's port skew item on the e690f49 run agrees: the mean over the
port registers is 604.6 ps at SS in func and capture, 598.7 to 608.2 ps for
the four shift clocks, and no port register lies more than 39.2 ps from it.

The cluster build at 52f1d10
----------------------------

The cluster was built again from synthesis to GDS with the skid buffer of
61e114f and the repair of 52f1d10, on the tile of c846882 (its build inputs
are unchanged), in the build folder with ``make cluster-gds``, and judged by
``signoff run`` and the project's scripts at 8c3ea21, whose changes since
52f1d10 (the chain tracer and records) touch no build input. It is not a clean checkout, so no release carries it. The repair
put 8,101 hold cells in func (5,349 at e690f49) and 386 in shift, and the
clock step gave four clock pins of one net a buffer beside them. After the
route the threshold-voltage step swapped 9 cells for shift setup and 2 for
hold::

   FAIL  slack        61 of 63 items passed
         fail hold/func/FF: -0.000146 ns (at least 0), u_column_0.u_result_out.out_data[8]$_DFF_P_/QN to u_res_arbiter.g_source[0].u_source.out_data[8]$_DFF_P_/D; 1 of 17561 endpoints miss
         fail hold/capture/FF: (the same path)
   FAIL  clocks       27 of 28 items passed
         fail pending/*: nothing fails under the pending row tca_cluster:clocks: remove the row

Shift setup now passes at every corner, and so does every clock pin's slew, so
the pending row of the clock slew is gone. The hold miss is 0.15 ps on one
path whose data side is RVT already, behind four hold buffers, so no swap after
the route can slow it.

Flat timing passes shift at both corners and hold at SS, and misses in two
places::

   result func slow setup: WNS -16.3 ps, TNS -16.3 ps
   result func fast hold: WNS -0.1 ps, TNS -0.1 ps

The hold miss is sign-off's. The setup miss is scan_in[27], which crosses the
die from the west edge to tile 3's first scan register with a 170 ps edge at
the tile pin. Sign-off on the tile views passes the same path by +24.7 ps, so
the views and the flat netlist differ by 41 ps here. The func constraints
time scan_in with the command budget although the input is not used in func,
and the specification lets flat timing decide. The tile's slow view gives
scan_in[3] a scalar setup constraint (-131.2 ps rise, -138.7 ps fall), with no
table over the input edge, written in a session that set an edge on ``clk``
alone. Flat timing sees the tile's input buffer take 113 ps behind the 170 ps
edge that the top brings to the pin. So the view holds the constraint of a
sharp edge at a pin that receives a slow one. How much of the 41 ps that
accounts for, against the derates that the view leaves out of the tile's own
paths, was not measured. A fix would write the views with the edge that the
top may bring, and hold the top's repair to that edge at the tile pins.

The project's scripts on this build:

.. list-table::
   :header-rows: 1

   * - script
     - 52f1d10
   * - scan shift through every chain
     - 36 of 36, on the phases of the chain order file
   * - BIST on the final netlist
     - 12 of 12
   * - group skew at SS / separation
     - 35.4 / 53.1 / 51.8 / 90.2 ps; 840.9 ps or more
   * - scan-enable settling
     - +1,071.1 ps setup (tile flops), +53.3 ps hold
   * - floorplan and chain check
     - pass; SLVT 3.12%, chains 1,935 to 1,936, keep-out clear
   * - static IR, func (sign-off) / shift with the tile's share
     - 1.14% VDD, 1.26% VSS at 151.7 mW / 1.34% VDD, 1.12% VSS

Group 3's skew rose from 79.3 to 90.2 ps, under the limit of 100 ps. Which
registers set it was not looked at, and it leaves less room than before. ``record``
failed on the power, 151.7 mW against 154.9 mW recorded, and
``runs/signoff.csv`` now holds this build's figures.
