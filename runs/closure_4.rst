Closure, fourth round
=====================

The third round ended with two cluster port paths open after the ECO stage:
hold -0.6 ps at FF (rd5_data[121] into column 1's read register) and shift
setup -2.0 ps at SS (res_ready into the result arbiter's port register). This
round reads both on the third round's databases, changes the ECO stage, and
runs `make signoff` once more from a clean checkout with an empty `build/`.

The full reroute moves port nets
--------------------------------

The ECO stage repairs on the routed extraction, with estimates only on the nets
that it changes, and then routes every signal net again from its guides. The
read-stream path was not changed by the ECO (no buffer, no resize), yet its
hold slack went from +17.1 ps before the reroute to -4.9 ps after it, read in
the same way at FF. Stage by stage, the clock side moved by 1.6 ps; the data
side lost 20.5 ps, all of it on the input net and its buffer:

.. list-table::
   :header-rows: 1

   * - rd5_data[121] at FF
     - before the ECO route
     - after it
   * - input net capacitance
     - 21.7 fF
     - 12.7 fF
   * - port to input buffer
     - 27.2 ps
     - 15.6 ps
   * - input buffer (BUFx4)
     - 27.9 ps
     - 21.2 ps
   * - hold slack
     - +17.1 ps
     - -4.9 ps

The router took a different path for a net that the ECO left alone, so a
port path's slack can move by about 20 ps in the reroute whatever its repair
margin was.

The shift setup miss has a second cause. The res_ready fanout (one port into
the hold multiplexers of 128 port-register flops, 160 um from the west edge)
read -78.6 ps before the ECO. The shift repair resized a few of its drivers
and read 0.0 ps, on estimates for the nets it touched. A fresh session on the
same database, with the first route's extraction over those nets, read
-27.7 ps, and the routed result was -32.4 ps. On the database before the ECO,
where every net has its extraction, the estimate of the same path is 26 ps
more hopeful than the extraction, nearly all of it on one wire: a BUFx10
driving 33 fF, whose far pin sees 45.0 ps on the estimate and 81.1 ps once
routed.

Changes
-------

* The ECO repairs the stream ports against budgets 30 ps tighter for setup and
  the stream inputs against budgets 20 ps tighter for hold than the
  constraints give, in its own sessions only. The scan ports keep their
  budgets, since in `func` their paths already cross the die on the largest
  buffers and a tighter hold budget put hold buffers on them (scan_out[16]
  fell to -77.6 ps in a trial).
* The shift setup repair reads the routed extraction over the repaired nets
  and repairs again, up to three rounds, so that it does not stop on the
  hopeful estimates. On the third round's databases this left -42.5 ps with
  the tighter budgets (-12.5 ps on the constraints), where the estimate alone
  had read 0.0 ps.

Both were tried on the third round's routed database, through the repair
steps only. The reroute and the threshold-voltage step were not tried before
the run below.

The `make signoff` run at bba32a6
---------------------------------

`make signoff` ran once from a clean clone with an empty `build/` at bba32a6,
tile and cluster flows at 12 threads. The tile and the cluster up to its
routed database came out identical to the third round's (tile setup
+16.5 ps, hold +13.6 ps, SIGNOFF PASS), so the ECO stage started from the same
database as the trial above and repeated its repair lines exactly. From the
flow's own lines::

   eco: func before, port margins, hold at fast: WNS -33.6 ps, TNS -13648.9 ps, 1180 endpoints below 0
   eco: func, 4879 new cells, 1 moved or resized, 9623 nets changed, 4744 unrouted
   eco: shift setup round 2, -42.5 ps on the routed extraction
   eco: routed, hold at fast: WNS 6.4 ps, TNS 0.0 ps, 0 endpoints below 0
   eco: vt_shift_slow before, setup at slow: WNS -34.0 ps, TNS -626.7 ps, 35 endpoints below 0
   eco: vt_shift_slow after, setup at slow: WNS -27.9 ps, TNS -394.3 ps, 31 endpoints below 0

From `signoff run signoff/tca_cluster.toml` on that database::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst hold15525/A 0.3463 ns (at most 0.32)
   OPEN  slack        60 of 63 items passed
         fail output_setup/func/SS: -0.001878 ns (at least 0), u_tile_6/scan_out[0] to scan_out[16]
         fail setup/shift/SS: -0.027853 ns (at least 0), req_ready to u_req_arbiter.u_port.out_data[47]$_DFF_P_/D; 31 of 17579 endpoints miss
   SIGNOFF FAIL tca_cluster (not signed off): 26 passed; failed: electrical, record; open: slack

.. list-table::
   :header-rows: 1

   * - item
     - c846882 (third round)
     - bba32a6 (this round)
   * - hold at FF, func and capture
     - -0.6 ps, 1 endpoint
     - +6.4 ps
   * - setup at SS, shift
     - -2.0 ps, 1 endpoint
     - -27.9 ps, 31 endpoints (req_ready and res_ready)
   * - setup at SS, func and capture
     - 0.0 ps
     - -1.9 ps (scan_out[16])
   * - pins over 320 ps
     - 0
     - 1 (a hold buffer's input, 346 ps)
   * - flat timing, setup at SS (func / shift), hold at FF
     - -8.8 / -2.0 / -0.4 ps
     - -9.8 / -27.9 ps / passes
   * - group skew at SS
     - 50.0 / 54.9 / 46.5 / 76.1 ps
     - 45.4 / 53.4 / 46.1 / 75.3 ps
   * - cluster cell area, power
     - 6,039.9 um2, 149.4 mW
     - 6,234.8 um2, 149.5 mW

The port margins did what they were for: no hold miss is left after the
reroute. The shift repair rounds did not. Reading the extraction again put the
first route's whole wire back on each net that a buffer had split, so the
repair kept sizing up and swapping to SLVT against delays that the new wires
no longer had. After the reroute the req_ready and res_ready paths were
already on SLVT cells and the threshold-voltage step had nothing left to swap
(it took the third round's -32.4 ps to -2.0 ps, and this round's -34.0 ps only
to -27.9 ps). One of the 1,180 port hold buffers sits on a long read-stream
net and sees 346 ps of slew.

Taken together this run is worse than the third round's, so the ECO stage
goes back to the third round's (eff3bb2), and the release is built from
c846882. The next attempt keeps the port hold margin alone and leaves the
shift repair as it was, and moves the request and result port registers next
to their pins on the west and south edges: the res_ready fanout starts 160 um
from its pin, and in `shift` its budget counts from the clock controller's
registers (573 ps at SS), 80 ps after the capturing group's (494 ps).

Every other step of that `make signoff` ran and passed, the IR maps were
drawn, and each bad input of `phys-cases`, `ir-cases` and
`power-sources-case` failed as expected; `make flat-timing` and the cluster's
sign-off failed as listed above. `make handoff` was not run on this database.

Release sign-off
----------------

The release keeps every build input of c846882: RTL, constraints, flow,
scripts and sign-off configurations are unchanged from that commit at eff3bb2
and after. `signoff run` at both levels, at eff3bb2, on the databases of the
c846882 run, with the pending rows of the third round's record (the same
keys as now)::

   SIGNOFF PASS tca_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   OPEN  slack        60 of 63 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN tca_cluster (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The cluster's figures are those of the c846882 run: setup -2.0 ps in `shift`,
hold -0.6 ps at FF, cell area 6,147.2 um2, 149.4 mW. Lock is not applicable in
a clone without the locked files beside it.
