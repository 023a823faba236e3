Release 1.1 check
=================

The seventh round met every timing item of the cluster in ``make signoff`` at
bea338e, but that run kept a stale pending row and so ended SIGNOFF FAIL. The
row was removed at 65a2bde, which changed no build input. We then ran
``make signoff`` once more at 9c165be, from a clean clone with an empty
``build/``, the locked limits beside it and 12 threads. It took 3 h 25 min
(22:28 to 01:54) and is the run that release 1.1 rests on.

Verdicts
--------

Both levels signed off with the lock compared::

   SIGNOFF PASS tca_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tca_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  slack        63 of 63 items passed, 310 s

No step of ``make signoff`` reported a failure, and every bad input of the
project's own checks failed as expected. The scripts printed::

   simulator Verilator 5.046 2026-02-28 rev conda-forge build 0, model threads 1
   36 passed, 0 failed            (scan shift, cluster)
   12 passed, 0 failed            (BIST on the final netlist)
   reference: mean clk arrival 592.3 ps at the top's 7802 registers, 588.1 ps at all 55330; views against flat 4.3 ps
   result func slow setup: WNS 0.0 ps, TNS 0.0 ps
   result func slow hold: WNS 25.0 ps, TNS 0.0 ps
   result shift slow hold: WNS 25.9 ps, TNS 0.0 ps
   result capture slow hold: WNS 25.0 ps, TNS 0.0 ps

Flat timing passed in every mode at both corners, with hold at FF +7.1 ps as
in the sign-off. The routed databases and netlists of both levels are
byte-identical to those of the bea338e run (same MD5 of ``6_final.odb`` and
``6_final.v``). The GDS files differ only in their date records and the SPEF
files only in their ``*DATE`` line. Every figure of this run therefore equals
the bea338e figures in runs/closure_7.rst, except the run times.

Release bars
------------

We also ran ``signoff run --release`` on the same databases, each level with
an ``--out`` folder of its own. It applies the release bars, under which an
open item fails. No ``[[fault]]`` is configured, so it judged the same checks.

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --release`` at 9c165be
   * - ``tca_tile``
     - SIGNOFF PASS, 28 passed, lock compared
   * - ``tca_cluster``
     - SIGNOFF PASS, 30 passed, lock compared, slack 63 of 63

Hand-off and port reference
---------------------------

``make handoff`` on this build wrote 24 files, one SPEF per level, and read
them back::

   inventory: 24 files present
   netlist: 47423 instances of 143 cells, linked at ss tt ff
   worst slack min 7.0
   read-back: every view read and linked

``make port-reference`` on the same databases, at SS on the tile views,
placed each mode's reference within 27 ps of the mean arrival at the
registers behind every input stream (limit 50 ps):

.. list-table::
   :header-rows: 1

   * - mode
     - reference (ps)
     - req_ready
     - res_ready
     - rd*_data*
     - largest distance
   * - func
     - 592.3
     - +26.6
     - +18.5
     - -2.8
     - 26.6 ps
   * - shift
     - 592.1
     - +26.9
     - +18.8
     - -2.5
     - 26.9 ps
   * - capture
     - 592.3
     - +26.6
     - +18.5
     - -2.8
     - 26.6 ps

Pictures and what stays open
----------------------------

The layout picture and the four IR maps drawn from this build are
byte-identical to those in runs/ from bea338e. The floorplan picture of the
README named an earlier cluster database and was drawn again from this one.
Review finding T3 (the flow's own chain file numbers the top chains 0 to 3)
stays open, because its fix changes a build input of the tile.
