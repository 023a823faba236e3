Fence ECO, fourth run: release 1.2 signed off
=============================================

The third run (closure_11) left 2 corner-spacing markers after three route
rounds, and a fourth round tried on its database left none. The stage has
since routed rounds until a round's check finds no marker (83b351b). This run
is ``make signoff`` from a clean checkout with that stage. Its fourth round
left no marker, and both levels gave SIGNOFF PASS with the lock compared.

The run
-------

``make signoff`` started at 20:35 in a clean clone at 95d733a with an empty
``build/``. It rebuilt release 1.1 and matched its checksums::

   build/tca_cluster/final/6_final.odb: OK
   build/tca_cluster/final/6_final.v: OK
   eco start: release 1.1 by checksum

The pending list of 95d733a still held rows for the cluster's routing and drc
items, written for the third run's 2 markers. Such a row fails the sign-off
once nothing fails under it, so the checkout was moved to c44639a, whose only
change removes those two rows, at 23:35, after the fourth round's check had
found no marker and before the cluster's sign-off began (23:40). No build
input changed.

=====  ===========  =======================  ===============  ==============  ===============
round  nets routed  obstructions on M2, M3   detailed route   router, at end  corner markers
=====  ===========  =======================  ===============  ==============  ===============
1      946          83,516                   709 s            2 nets          28
2      55           22,830                   441 s            2 nets          6
3      13           7,466                    177 s            0               2
4      4            1,555                    93 s             0               0
=====  ===========  =======================  ===============  ==============  ===============

Rounds 1 to 3 repeat the third run's figures exactly, and round 4 those of the
trial on its database (run there at four threads, here at twelve).

Results
-------

* ``tca_tile``: SIGNOFF PASS, 28 passed, lock compared; setup +16.5 ps, hold
  +13.6 ps. The formal proofs, the tile's scan shift and reset simulations and
  ``make tile-check-final`` pass.
* ``tca_cluster`` (``signoff/tca_cluster_eco.toml``)::

     PASS  frozen       6 of 6 items passed, 144 s
     PASS  slack        63 of 63 items passed, 418 s
     PASS  routing      6 of 6 items passed, 451 s
     PASS  drc          3 of 3 items passed, 1591 s
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS tca_cluster: 31 passed; not applicable: antenna, rebuilt, faults

  Frozen: cells_added 257, cells_removed 0, cells_moved 0, cells_resized 19,
  nets_rerouted 955. Setup 0.0 ps (the lockup latches) in every mode and
  corner, hold +6.6 ps at FF in func and capture and +7.2 ps in shift; port
  skew 35.5 ps, clock slew 53.5 ps; IR 8.79 mV (1.26%) at 149.8 mW; router
  violations 0, DRC violations 0; equivalence 6 of 6, rtl 6 of 6, LVS 7 of
  7; bench, coverage (100% of lines, 99.67% of branches), mutants and gate
  simulation pass.
* ``signoff run --release`` on the run's databases, each with its own
  ``--out``: ``tca_tile`` SIGNOFF PASS (28 passed), ``tca_cluster`` SIGNOFF
  PASS (31 passed).
* Scripts on the ECO database: scan shift through all 36 chains, BIST 12 of
  12, flat timing passes in all six sessions (hold +6.6 ps at FF, +24.7 ps at
  SS), group skew 35.8 / 41.5 / 51.1 / 67.0 ps and separation 854.5 ps or more
  at SS, scan-enable settling +1,278.7 ps setup at SS and +57.1 ps hold at
  FF, ``make cluster-check`` (keep-out clear, channels 8.19 um at most, SLVT
  3.26%, 36 chains with 3 crossings and no fault, chains 1,935 to 1,949),
  ``shift`` IR with the tile's share 1.39% VDD and 1.29% VSS.
* ``make fence-ports-sim``: 2 passed; ``make fence-ports-case``: 0 passed, 2
  failed, as expected (``rd5_ready low while tile 5 is fenced``).
* ``make ir-maps``: the cluster's func drop 7.98 mV on VDD and 8.79 mV on VSS,
  shift 7.03 and 6.86 mV, the tile's 2.32 / 1.93 mV and 2.70 / 2.18 mV, as in
  the third run (``runs/ir_*.png``).
* ``make handoff`` on the run's databases, once the ECO database was final:
  exit 0, every view read back and linked.
* Every bad-input case of the scripts failed as expected (43 lines).
* ``make signoff`` ended at 01:19 with no step failed, 4 h 44 min after its
  start.

``runs/signoff.csv`` was then recorded again from this run's databases at
c44639a, each level with its own output folder (``signoff run --only
bench,size,structure,placement,routing,power,slack,constrained,exceptions
--record``): 14 tile and 17 cluster figures written, and 8 of them changed,
among them the cluster's hold (+6.775 to +6.618 ps), cell area (6,641.7 to
6,673.1 um2), synthesized cells (26,786 to 26,856, the patched RTL's) and
wire length (618,661 to 628,156 um).

Checksums of the ECO database: ``6_final.odb`` ac6af6b2..., ``6_final.v``
586b6dd8... (as in the third run), ``6_final.def`` 3d9f2167... (the fourth
round's 4 nets differ).

Endpoint moves and their causes
-------------------------------

``make eco-slack`` on the run's databases gives the third run's table
exactly: 67 endpoint checks outside the changed cones move by more than 2 ps,
the largest -5.17 ps. The comparison names only the arrival and required
times of each move, so ``make eco-slack`` now also traces each of these
checks (f235b61 and the commit after it; run here from main on this run's
databases). ``scripts/endpoint_paths.tcl`` reports each worst path in both
releases with its clock paths expanded, and the path into a start latch's D
where time is given to the latch. ``scripts/endpoint_path_causes.py`` puts
the move of each stage on the net whose load or wire changed, or, where only
the slew at its input changed, on the nearest such net upstream::

   endpoint path causes: 67 moved checks traced
   endpoint path causes: largest share on clknet_4_6__leaf_g_scan[3].g_chain[0].u_lockup.clk_regs in 45 checks
   endpoint path causes: largest share on _00191_ in 6 checks
   endpoint path causes: largest share on input delay counted from the shift_clk0 port reference in 4 checks
   endpoint path causes: largest share on clknet_leaf_86_g_scan[3].g_chain[0].u_lockup.clk_regs in 3 checks
   endpoint path causes: largest share on u_column_2.g_fetch[0].u_fetch.in_ready in 3 checks

The remaining 6 checks (hold into ``scan_out`` from tile 4, and one from
``u_column_0.g_desc[0].desc_data[0]``, in ``shift`` at SS) have a worst path
through other pins in release 1.2, because each port's reference register
changed. Their line in ``causes.txt`` gives the comparison's reference
change.

========  ===================================================  ======================================================
checks    largest share                                        cause
========  ===================================================  ======================================================
45        column 3 clock leaf net ``clknet_4_6__leaf...``,     two nets that ran beside it in release 1.1 were routed
          1.6 to 1.8 ps                                        elsewhere: ``net14015`` (changed by the ECO) for
                                                               16.9 um and ``net4586`` (released near a new pin) for
                                                               8.9 um; its load fell from 14.91 to 13.55 fF, so
                                                               its registers are clocked earlier
6         ``_00191_``, -4.70 ps at SS, -1.99 ps at FF          the new ``fence[3]`` register's output now runs
                                                               14.2 um beside it (6.49 to 7.15 fF); it drives
                                                               lockup latch ``scan_lockup_33_2``, which passes the
                                                               later arrival on to ``u_regs.u_command.out_data[18]``
                                                               by the time it borrows
4         input delay of ``scan_in`` into tile 0, +2.35 ps     the ``shift_clk0`` port reference moved to another
                                                               register nearer the mean arrival
3         column 3 clock leaf net ``clknet_leaf_86...``,       extraction 20.74 to 21.58 fF
          -1.27 ps
3         ``u_column_2.g_fetch[0].u_fetch.in_ready``,          its load moved by 0.08 fF, and column 2's clock net
          -0.91 ps                                             ``clknet_0_g_scan[2]...`` by 0.43 fF (-0.76 ps)
6         (path through other pins)                            port reference registers changed
========  ===================================================  ======================================================

The neighbours were found on the third run's databases, whose rounds 1 to 3
are those of this run, by the parallel run of each rerouted or re-extracted
net within 0.15 um of the net on its layer. Every move outside the cones thus
comes from a wire that the ECO routed or added, or from a port reference, and
none from a net that kept its wire and its neighbours. The bound of 2 ps is
still missed: the route keeps held wires in place, but a held clock net's
load changes when a released neighbour is routed away from it. A check that
is missing its report, an unparsed line, or a traced total that differs from the
comparison stops the tracing (``make eco-slack-case``
runs a cut report and it fails as expected).

Open
----

* Endpoint moves outside the changed cones: 67 checks above 2 ps, at most
  5.17 ps, each traced to its nets above. This stays a listed miss
  (pending ``eco_slack``) after three different attempts at its cause
  (closure_9 to closure_11).
* The mutant survivor ``taken_recently[0]`` bit 1 of column 2, and review
  finding T3, as in closure_9.
