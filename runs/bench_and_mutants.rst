.. ------------------------------------------------------------------------------
.. bench_and_mutants.rst
.. Bench, mutant and four-state results of the trial netlist
.. ------------------------------------------------------------------------------

=============================
Bench, Mutants and Four-State
=============================

1 Bench
=======

The bench has eleven runs, each named by its ``+test`` argument. They were run
by ``signoff run --only lock,design,bench`` at both levels; the slice is tested
where it stands in the top, as all eight copies.

.. table:: Bench results

   =========  ======  ==============================================  =============
   Level      Result  Figures                                         Time
   =========  ======  ==============================================  =============
   tps_top    PASS    port_departures_per_kcycle 1000                 32 to 41 s
   tps_slice  PASS    slice_departures_per_kcycle 500                 30 to 41 s
   =========  ======  ==============================================  =============

The bench time includes about 27 s of Verilator compilation and rises with the
load of the machine. Two runs failed before the RTL changed: ``early``, since
early departures could not run further than the wheel, and ``slow``, since a
flow that joined the pointer's slot late set ``SPLICE``. Both were fixed in
the RTL (work-conserving flows park in the wheel's last slot, and ``SPLICE``
counts only slots that held flows when the pointer reached them).

2 Mutants
=========

.. table:: Mutant results

   =========  ===========  ===========  ============================================
   Level      All (of 30)  Control      Run
   =========  ===========  ===========  ============================================
   tps_top    20           13           before the sweep and upkeep runs
   tps_top    27           17           after them (passes 26 and 14)
   tps_slice  21           12           after them (fails; listed in signoff/pending)
   =========  ===========  ===========  ============================================

The slice's survivors lie in the hazard compares of the M issue, the
find-first search, the prefetch bookkeeping and the reset of the second
register. These are paths where a fault changes the order or the moment of an
operation, which the short runs seldom turn into a visible failure.

3 Four-state simulation
=======================

``tools/xcheck.sh`` simulates the top in Icarus with both resets at their
minimum length and checks that no 1-bit control output is X or Z afterwards.
It passes on the design, and its self-test fails as it must on a top with one
unreset ready register.
