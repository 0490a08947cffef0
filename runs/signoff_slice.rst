.. ------------------------------------------------------------------------------
.. signoff_slice.rst
.. Whole sign-off run of the slice, run S1
.. ------------------------------------------------------------------------------

===================
Slice Sign-off (S1)
===================

1 Run
=====

``signoff run signoff/tps_slice.toml --record`` ran whole on the routed slice
of run S1 (layout of a714e28, GDS streamed as in ad9f5c3, sign-off settings
of ad9f5c3) in about 13 minutes. Both modes, ``func`` and ``shift``, are
timed in the one run at SS, TT and FF on parasitics that the command
extracts itself. The verdict is FAIL on two checks, routing and electrical,
and OPEN on mutants; all three stand in ``signoff/pending``, so with this
commit's pending list the verdict reads OPEN.

2 Verdict lines
===============

The command printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 66 s
    PASS  bench        15 of 15 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 102 s
    FAIL  electrical   6 of 13 items passed, 103 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  macros       11 of 11 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  constrained  19 of 19 items passed, 185 s
    PASS  clocks       10 of 10 items passed, 185 s
    PASS  exceptions   3 of 3 items passed, 185 s
    PASS  sdc          20 of 20 items passed, 185 s
    FAIL  routing      4 of 5 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 491 s
    PASS  drc          3 of 3 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  power        3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 746 s
    OPEN  mutants      1 of 2 items passed, 752 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tps_slice (not signed off): 25 passed; failed: routing, electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Figures
=========

The run's figures are kept in ``runs/signoff.csv``; the main ones follow.

.. table:: Slice figures of run S1

   ==========================  ==============
   Figure                      Value
   ==========================  ==============
   setup slack                 +4.7 ps
   hold slack                  +5.0 ps
   clock latency               204 ps
   clock skew                  38 ps
   port skew                   19 ps
   clock slew                  30 ps
   placed cells                20,673
   utilisation                 51.6%
   power                       58.7 mW
   static drop                 0.98% (limit 1.5%)
   router markers              1
   ==========================  ==============

4 Misses and their causes
=========================

The one router marker is a short between a hold buffer's net and the M4
obstruction of ``u_head``'s register file, where its pins stand on the
obstruction's edge; detailed routing kept it through all its iterations.
The slew misses are on the spare flops' scan links, which run between
clusters up to 24 um apart from an SDFHx1 output, and on a few gates at TT
and FF. The 29 ports without a buffer are inputs such as ``now`` that feed
logic directly, because placement inserts no port buffers. Both need a
change in placement and a new run; neither was made in this pass. The
mutant survivors are those of the record Bench, Mutants, Coverage and Four-State.

5 Not run
=========

No [[fault]] is listed, so ``faults`` judged nothing. ``record`` wrote
``runs/signoff.csv`` and compared nothing in this run.
