Drava-TCA design review record
==============================

The plan was checked against the statement of work before design work began,
by working concrete cases through it. Each row below is a fault shown by a
failing case, with its severity, the fix that the specification now carries,
and the test or run that covers it. R1 to R11 come from the review of the plan.
S1 to S5 were found in a further reading of the plan while the specification
was written. Run names are those of the Verification plan section of the
Drava-TCA specification. Model tests are in ``tests/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Random IDs with four-deep lane FIFOs give 2.60 to 3.06 probes a cycle,
       below the 3.0 target.
     - high
     - Eight-deep lane FIFOs with credit admission of the read stream (3.17 to
       3.19 in cycle models). The figure is the steady state of a probe pass
       of at least 2,048 IDs, lowest tile.
     - tile workload, cluster workload, goal of 3,000 at both levels
   * - R2
     - A chunk ended at a full window in beat n while beat n+1 was already
       granted, and the next chunk inserted beat n+1 again, counting a common
       neighbour twice.
     - high
     - A chunk never ends at a full window. It ends only at a beat boundary
       decided before admission.
     - tile spill, model tests of a full window on a chunk's last beat
   * - R3
     - A seed write during the build of a complete list left a table that the
       next edge probed under the new seed, counting about one eighth.
     - high
     - The tile samples the seed per edge and stores it with the table. Reuse
       needs an equal seed.
     - tile seed, tile reuse, cluster seed, model tests of reuse after a seed
       change
   * - R4
     - After a reset with 14 beats of a 24-beat response outstanding, the
       first new request received the old beats and every later response was
       off by one.
     - high
     - The fabric drops its outstanding responses while ``rst_n`` is low. A
       4-bit request tag is echoed in every field, and a tile discards and
       counts beats with the wrong tag.
     - tile reset, tile stale, cluster reset
   * - R5
     - Chunks ended at the first full window, a median of 53 IDs, so lists of
       54 to 96 IDs were probed twice and lost reuse.
     - medium
     - A 32-entry spill buffer takes failed inserts, and the next chunk takes
       them first.
     - tile lists, model tests of lists of 0, 1, 96, 97 and 500 IDs
   * - R6
     - The latency figure taken from the random workload read 9 to 18 cycles,
       because the final beat waits behind lane backlog.
     - medium
     - ``port_to_count_cycles`` comes only from a directed conflict-free run.
       The pipeline aims at 7 cycles.
     - tile latency, goal of at most 8
   * - R7
     - With both arbiters of all eight tiles on one side of the keep-out,
       about 690 wires pass it in two 13 um bands, over the track limit.
     - medium
     - Each column merges its two tiles' requests and results, which brings the
       crossing to about 440 wires. The spine height is derived from that count
       at no more than 70% of the M4 and M6 tracks. At the ASAP7 pitches the 690
       wires would use 77%, still over the limit.
     - global route of the cluster with no overflow, congestion map in runs/
   * - R8
     - A path from group 0 to group 1 closes in ``func`` with 50 ps of slack
       and fails by about 40 ps in ``shift``, where it carries 0.12 ns of
       uncertainty because the scan flop's setup on D ignores SE.
     - medium
     - Every path between groups is register to register with little logic,
       and the flow times ``shift`` as well as ``func`` before routing.
     - sign-off timing of ``shift`` at both corners, flat timing script
   * - R9
     - Pair chains grow by about 50 flops a step of ``ENTRIES_PER_BANK`` while
       top chains stay near 1,225, so one 5% bound over all cluster chains
       fails at 24 entries.
     - medium
     - Balance within 5% is held at each level, as the statement of work lists
       it. The specification reports the longest cluster chain.
     - chain script, which checks each level and prints the cluster's chain
       lengths
   * - R10
     - A list of 7 million IDs needs about 97,000 chunks at 12 entries, past
       the 16-bit chunk count field.
     - low
     - The field saturates at 65,535, and the interface says so.
     - model tests of the saturating counter and of an edge at a lowered
       limit, cluster registers
   * - R11
     - A 60,000-cell tile passes the locked cell count but needs about 124 um a
       side.
     - low
     - None to the lock, which stays at twice the estimate because synthesis
       settings alone move the count by half. ``ENTRIES_PER_BANK`` is set from
       the first synthesis, and the outline becomes a locked goal on die area
       at RTL freeze.
     - sizing record in runs/, die area goal
   * - S1
     - 40 IDs in one bank and slot fill the spill buffer in nine beats. At the
       tenth, the free room and the IDs in flight are both 0, 0 < 0 is false,
       and four IDs are lost.
     - high
     - A beat is admitted only if the free room is at least the IDs in flight
       plus four. The controller pauses, and ends the chunk only if the rule
       still fails after the IDs in flight have drained.
     - tile spill (40 or more IDs in one bank and slot, beats ten cycles
       apart), model tests of one bank and slot
   * - S2
     - After the host changes a neighbour list, the next edge on the same
       vertex reuses the complete table of the old list, because only reset
       cleared the flag.
     - medium
     - ``CTRL`` bit 1 clears every table flag, ordered after every earlier
       edge. The integration notes require it after any change of lists.
     - tile clear, cluster reuse_clear, model test of a clear after a change
       of lists
   * - S3
     - The scan ports are timed against internal divided clocks whose phase
       the tester cannot see at the boundary.
     - medium
     - ``scan_phase``, a registered output on the west edge, is high in each
       cycle that begins with a group 0 edge.
     - cluster scan_modes, which checks the period of ``scan_phase`` and the
       capture announcement at the ports, and the constraints of every mode,
       which time it
   * - S4
     - The ``scan_en`` transition between shift and capture is timed in no
       mode, because case analysis holds ``scan_en`` in each.
     - medium
     - The sequencer stops shifting only at the end of a round of four groups
       and keeps every group gate closed for 4 cycles around each change of
       the internal scan enable.
     - assertion in the sequencer, cluster scan_modes, and ``make
       se-settling`` on the routed cluster, which times ``se_hold`` and the
       scan enable tree to every scan flop, clock gate and tile with
       ``scan_en`` free, setup at SS against the 4-cycle window and hold at FF
   * - S5
     - The IR analysis assumed one bump array a rail, twice the real bumps.
     - medium
     - One 50 um array with alternate sites on VDD and VSS, and only those
       sites as feed points.
     - cluster IR run (not built yet)

The model tests in this table were run with pytest and pass. They were also
seen to fail on a copy of the model with the plan's admission rule, where the
40-ID case counted 36. The bench runs, the layout runs and the IR runs are the
cover named above, and their results are recorded in runs/ as they are made.
