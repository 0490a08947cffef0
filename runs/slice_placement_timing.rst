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

3 Tool lines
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

4 Not checked
=============

Hold is an estimate with ideal clocks. The shift mode was not timed in these
runs, since OpenSTA leaves registers behind an ICG cell whose test enable is
held at 1 untimed.
