.. ------------------------------------------------------------------------------
.. slice_placement_timing.rst
.. Placed slow-corner timing of the slice while the RTL was pipelined
.. ------------------------------------------------------------------------------

=======================================
Slice Placement Timing (trial netlist)
=======================================

1 Runs
======

The slice was taken through synthesis, floorplan, global and detailed
placement after each RTL change below, at 6 threads, in build folders of
their own. Timing is at the slow corner with ideal clocks, 5% derates, 10% on
the register files and 33 ps of setup uncertainty.

.. table:: Slice placement runs

   ====  ================================================  =========  ===========  ==========================================
   Run   RTL or flow change                                WNS (ps)   TNS (ns)     Worst endpoint
   ====  ================================================  =========  ===========  ==========================================
   P1    first full RTL (global placement only)            -880       -553.6       ``u_core.pointer`` through the list update
   P2    advance decides on registered lists               -683       -306.8       ``u_core.front``
   P3    list compares against registers, pop selects      -400       -267.8       ``u_core.front``
   P4    early departures parked in the wheel              -497       -323.0       ``u_core.pointer_slot_held`` (new status)
   P5    status from the advance, D hazard on M only       -297       -198.3       ``u_core.prefetch_slot``
   P6    search result registered; ``scan_en`` held at 0   -333       -110.9       ``u_core.front`` from the M commit
         in the functional constraints
   P7    ``repair_timing`` after ``repair_design``          -111       -5.7         (one-off session on P6)
   ====  ================================================  =========  ===========  ==========================================

2 Causes and fixes
==================

In P1 the next state of the pointer, the front and second registers and the
occupancy came out of one chain of pop, head update, append rules, prefetch
return and advance, each reading the result of the one before. The advance
only commits in an odd cycle, when no pop or append can happen, so from P2 it
reads the registered lists. From P3 the compares that place a new list
against the front, second and prefetch slots read the registers in parallel,
and the pop of the cycle only selects between their results.

P4 added a status bit whose next value read the pointer's full next state,
and P5 took it from the advance alone. In P5 a departure also stopped
comparing its flow against the D stages, which can hold no flow that is in a
list. P6 registers the first-nonempty search for the prefetch issue, which
then waits one frame after any list change.

In P1 to P5 the functional constraints left ``scan_en`` free, and its
fan-out of about 2,000 scan-enable pins put paths of 1.4 ns on the report.
From P6 it is held at 0 in ``func``, and shift mode times it at 10 ns.

The worst paths after P6 start at the M stage that commits and run through
the append slot, the occupancy multiplexer of 320 slots and the list rules
into the front register. P7 showed that sizing, buffering and Vt swaps take
the slice to -111 ps, so ``repair_timing`` now runs in the placement stage.

3 Retiming of the commit stage
==============================

After F1 the RTL was changed in eight steps, each placed on the F1 floorplan
with the same flow as F1. Global placement is before repair and varies by
tens of ps from run to run, so the placed figures decide.

.. table:: Retiming steps (SS, placement)

   ====  ===================================================  ===================  ==============  =========
   Step  RTL change                                           Global place         Placed          Cells
                                                              WNS (ps) / TNS (ns)  WNS / TNS (ps)
   ====  ===================================================  ===================  ==============  =========
   F1    (the RTL of 242fc6e)                                 -329 / -110.0        -102.9 / -4797  22,432
   R1    commit-stage register loaded from D or M stage 5     -296 / -40.2         -138.2 / -138   23,233
   R2    pointer-slot candidates, masked find-first            -275 / -55.4         -3.8 / -15.5    22,236
   R3    occupancy of the pointer's and next slot in          -220 / -37.9         -2.2 / -3.5     22,107
         registers, registered queue heads
   R4    balanced priority tree                                -170 / -20.5         -1.3 / -1.3     22,682
   R5-7  equality tests in the list rules, scrub counter       -136 to -197         -1.7 to -1.9    21,702 to
         one ahead, registered pointer lag, split late pop                                          21,899
   R8    occupancy corrections for the cycle's updates         -158 / -15.4         -0.1 / -0.1     20,922
   ====  ===================================================  ===================  ==============  =========

The commit-stage register holds the resolved slot, the wheel or ring flag,
the kind and the slot's occupancy one cycle before the commit, which then
only selects. The F1 path from ``m_stage[6]`` through the 320-slot occupancy
multiplexer into ``front`` is gone. R1 alone placed worse than F1 because the
new register's load step carried the multiplexer, which R2 and R3 took apart.
``tps_priority`` had compiled to ripple chains, so R4 wrote it as a tree.

R8's last 0.1 ps is left by the flow: ``repair_timing`` stopped at +0.29 ps
and legalisation took a few tenths. A trial with a setup margin of 30 ps in
placement repair placed the same RTL at +26.5 ps, so the placement stage now
repairs with that margin. R8 landed in bdaca94. Equivalence of R8 with F1 at
the slice's ports rests on the bench at both levels and a lock-step
simulation against F1's slice (12 runs times 11 seeds, no mismatch); it was
not proved.

4 Tool lines
============

From P6 (the placement report of the slice)::

    setup_wns_slow_ps            -332.9
    setup_tns_slow_ps         -110885.8
    hold_wns_fast_ps               -6.6

From P7 (one-off ``repair_timing`` on the P6 database)::

    worst slack max -332.86
    repair took 76 s
    worst slack max -111.13
    tns max -5687.88

5 Not checked
=============

Hold is an estimate with ideal clocks. The shift mode was not timed in these
runs, since OpenSTA leaves registers behind an ICG cell whose test enable is
held at 1 untimed.
