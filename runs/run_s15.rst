.. ------------------------------------------------------------------------------
.. run_s15.rst
.. The frames mend and run S15, stopped at the slice
.. ------------------------------------------------------------------------------

==============================================
Frames Mend, Run S15 Stopped at the Slice
==============================================

1 Faults and mends
==================

Two faults kept a slice below one departure every two cycles with flows that
are always due, one slice alone on its port with 255 credits. The bench tests
``slot_change`` and ``scrub_head`` (``ccbc4ba``, extended to every slice in
``9b13878``) write ``TIME`` at ten consecutive values so that the slot
boundaries move one cycle at a time against the slice's frames, and count
departures over 4,096 cycles.

A change of slot lost frames when an append started a list in an empty slot
between the front and a prefetch in flight. The append discarded the
prefetch and entered no register, the pointer's slot emptied before the
prefetch issued again, and the next frames found no front. ``2bbc835`` puts
such an append into the second register, or into the front when the front
is empty or empties in the same cycle (Design Specification, 5.3).

A scrub step on the flow at the front's head stopped every departure of the
slice for up to three frames. ``2bbc835`` lets the D issue take a flow while
a scrub on it is in flight and no longer holds the head for a waiting step.
That left a second cause: a pending scrub step counted as M work, and the
frame after a departure that writes a head took no departure while M work
waited. ``84e59f3`` stopped counting a step that is not overdue, which broke
the bench run ``order`` (no scrub pass within 4,496 cycles beside early
departures), and ``d1045cf`` applies the change to due departures only
(Design Specification, 5.5 and 5.9).

.. table:: Departures per window, slice 0, ten TIME values

   ========================  ======================================  ======================
   Test                      RTL of e27ebf1                          RTL of d1045cf
   ========================  ======================================  ======================
   ``slot_change``           1,924 or 1,928 at five values, 2,048    2,048 at every value
                             at the others
   ``scrub_head``, 0         1,983 to 2,036                          2,048 at every value
   ``scrub_head``, 1         1,976 to 2,038                          2,048 at every value
   ========================  ======================================  ======================

On the RTL of 2bbc835 ``scrub_head`` still gave 1,996 or 1,997 at the five
values whose boundaries fall on departure cycles. Prints in
``tps_slice_core`` showed every lost frame with a due front, a token, the
pointer lagging and ``early_blocked_last`` set, the scrub step being the only
M work waiting. A copy of the test at ``INTERVAL`` 2, 4, 16, 32, 64 and 256
gave 2,048 in all 60 windows on d1045cf. With ``9b13878`` the slices other
than 0 run a short form (two values, 512 departures in 1,024 cycles), which
fails on the RTL of e27ebf1 in every slice. The mutant checks give slice
26 of 30 and 18 of 20, top 27 of 30 and 18 of 20; the top's survivor 20
is the D issue's compare with M stage 4, which Design Specification 5.11
lists as redundant.

2 Global route of 2bbc835 (P15)
===============================

The first layout of the mend, at 2bbc835, overflowed in the slice's global
route:

.. code-block:: text

   M2              160531         83696           52.14%             1 /  0 / 20
   M4              200795         87709           43.68%             1 /  0 / 35
   Total           783824        321812           41.06%             4 /  0 / 58
   [ERROR GRT-0116] Global routing finished with congestion.

Its netlist had 110 cells more than run S14's, and placement came out with
5.6% more wire (HPWL 138,843 against 131,501 um) and 231,315 um of global
routes against 205,567. The 53 congested cells stood in columns at x = 94 to
100 um, y = 33 to 68 um, above the west half of ``u_state2``, where the M5
straps' via stacks cut the horizontal tracks and the east register files'
read data turn west. Three trials did not clear it:

.. table:: Trials on the placement of 2bbc835

   ======================================================  ==============================
   Trial                                                   Result
   ======================================================  ==============================
   global placement with ``-routability_use_grt``          crash (signal 8) in its timing-driven repair
   150 rip-up iterations instead of 50                     67 overflows, stopped at iteration 78
   M4 and M5 reduction 0.05 instead of 0.10                14 overflows
   ======================================================  ==============================

The RTL of d1045cf, 39 cells fewer (17,763 after synthesis), placed with 213,284 um of global
routes and no overflow after 11 iterations, with the flow unchanged. The
slice's routing margin is therefore thin: a netlist change of about 0.5%
can decide between no overflow and 58. None of the trials was kept.

3 Run S15
=========

Run S15 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_RECORD=--record
RESPIN_RECORD=--record`` in a new clone (``/work/r18c``) with an empty build
folder (``/var/cache/r18c_build``), started at 08:52 UTC on 28 December 2026
at d1045cf. It stopped at 10:52:

.. code-block:: text

   tps_slice: detail_route took 3075 s
   tps_slice: eco took 438 s
   tps_slice: eco_route took 3104 s
   slew and capacitance misses after the change's route: 141
   cells added or resized: 5
   [ERROR DRT-1231] Pin u_core.last_commit\[10\]_reg/SE does not have access point
   tps_slice: eco_slew failed

.. table:: Slice of run S15 by stage

   ================  ======  ============  ============  ==========  ===============
   Stage             Cells   Utilization   Setup (ps)    Hold (ps)   Routing
   ================  ======  ============  ============  ==========  ===============
   placement         21,595  52.5%         +30.9         +2.0        n/a
   global route      n/a     n/a           n/a           n/a         213,284 um, no overflow
   detailed route    n/a     n/a           n/a           n/a         0 violations at the end
   change route      20,573  53.3%         +3.4          +7.3        0 violations at the end
   ================  ======  ============  ============  ==========  ===============

The detailed route took 51 minutes (run S14: about 20), and the change
stage's route ran 52 minutes with repair iterations, where run S14's ran
none. After it, 141 pins missed their
slew or capacitance limit (run S14: none), and the slew repair's routing
could not reach the scan-enable pin of a flop beside its five sized
cells. The run ended there, so the top, the respin and every sign-off step
were not run. The placement picture is ``runs/tps_slice_place_s15.png``.

4 Not done
==========

- The RTL of d1045cf has no layout, no sign-off at any level and no
  hand-off. Every layout and sign-off figure of the README remains run
  S14's, on the RTL of e27ebf1.
- The cause of the 141 slew misses after the whole change route and of the
  missing access point has not been read from the database. The change
  route's fall-back, the misses and the repair's placement are the next
  work, judged on ``eco_placed.odb`` of run S15.
- Gate-level runs of the new tests were not made.
