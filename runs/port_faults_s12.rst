.. ------------------------------------------------------------------------------
.. port_faults_s12.rst
.. Four port faults, the slice's change route and run S12
.. ------------------------------------------------------------------------------

========================================
Four Port Faults and Run S12
========================================

1 Faults and mends
==================

Four faults broke rules of the interface specification with input that the
interface allows, in both revisions. Commit ``574155e`` mends all four in
one change of the RTL, and the layout of both levels is built again from
it (section 2). The table gives each fault, its cause and its mend.

.. table:: Faults and mends of 574155e

   ===  ====================================  ==========================================================  ==========================================================
   No.  Fault                                 Cause                                                       Mend
   ===  ====================================  ==========================================================  ==========================================================
   1    requests for one flow stop every      D holds the front's head while a queued request names it,   D may take the head in the cycle after an M operation on it
        departure of its slice                and the hazard test while its M operation is in flight, so  has written its state (``head_turn``, registered from M
                                              requests every 8 cycles hold the slot for good              stage 6); interface 5.1 states the exception
   2    a register write acknowledged before  the ``clk_csr`` request stayed high until the master        the request falls when its acknowledge is taken, and a new
        a core reset is performed again       released the port, and the core reset cleared the record    one is accepted only once ``csr_ack`` is low; interface 2.2
                                              that it was done
   3    a ``CREDITP`` load is topped up by    the load left reserved tokens outside the count: returned   a reload flag from the load until no entry is reserved: no
        tokens granted before it              tokens were added to it and old offers departed on top      grant, each departure takes a credit, a returned token adds
                                                                                                          nothing; interface 6.3, 10.3 and 12.1
   4    crossing registers loaded during the  the request word, ``csr_rdata`` and access word gates were  the three gates open only on their qualifier; interface 9.1
        register-port reset                   forced open during a reset, with no reset on the registers  reads unchanged for every reset, spec 2.2 names them
   ===  ====================================  ==========================================================  ==========================================================

Each of faults 1 to 3 has a test in ``tb/tps_tb.sv`` that reproduces the
input of the fault. The table gives what each test read on the RTL before
``574155e`` and after it (``signoff run --only design,bench`` at both
levels, from a copy of each tree).

.. table:: The new tests before and after the mend

   ============================  ========  ===========================================  ===========================================
   Test                          Run       RTL before 574155e                           RTL of 574155e
   ============================  ========  ===========================================  ===========================================
   ``requests_for_head``         hazards   other three flows 0, 0 and 1 departures      31, 32, 32 (doorbells) and 31, 31, 31
                                           per 2,000 cycles (30 to 33 allowed)          (rate updates)
   ``writes_before_core_reset``  resets    all 17 cases fail: ``CREDIT0`` reads         all pass: 0, cleared and disabled
                                           0x149, ``TIME`` 0x40000136 to 0x40000171
   ``load_with_tokens_out``      credit    3 of 12 loads fail: loads of 3, 4 and 5      all 12 loads exact: *n* in the base,
                                           give 11, 12 and 13 departures                *n* - 2 in the respin
   ============================  ========  ===========================================  ===========================================

Fault 4 cannot be seen in simulation. Sign-off's crossing check, with the
waivers whose reasons now hold in every mode, is its check; it runs in the
top's sign-off, which has not run on the new RTL (section 4).

The respin's bench took two changes with the mends. Its reserve of two
credits is now a localparam of the base bench (0) that
``eco/credit_stall_at_two.patch`` sets to 2, so ``load_with_tokens_out``
expects *n* - 2 there. And the pulse sweep across a load of three
credits, which allowed at most two pulses to be lost to the load, now
allows the pulses whose token is still out when the load is performed,
since a load charges those tokens to itself (interface 6.3): one run of
offsets, at most the pulse-to-selection and selection-to-port cycles and
two more (15). On the mended RTL 12 pulses, offsets 1 to 12, are charged
to the load; before the mend one was lost.

2 Run S12
=========

Run S12 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_RECORD=--record
RESPIN_RECORD=--record`` in a new clone (``/work/r15``) with an empty build
folder (``/var/cache/r15_build``), started at 14:25 UTC on 27 December 2026
at ``979aaa4``, the RTL of ``574155e`` with the Makefile's record switch.
It failed in the slice's change stage (section 2.1), was stopped by hand
when the slice's final stage missed setup (section 2.2), and was taken up
again in the same folder after each fix, at ``223a04b`` and ``2ad629a``. It
then failed on the respin slice's change, and the top went on alone
(section 4). Only the slice was finished in this session.

2.1 The slice's change route
----------------------------

The slice placed at +27.5 ps, read +10.7 ps after the clock tree and +4.2
ps at global route, and detailed routing reached 0 markers in 13 passes
(2,090 s). On the extracted parasitics of that route the change stage read
-96.6 ps of setup at SS, swapped 1,048 cells to SLVT in one round
(+5.3 ps), sized 5 drivers and added 9 hold buffers. Its incremental route
then stopped, and the full route that ``eco.tcl`` ran next in the same
session did not close::

    [ERROR DRT-1231] Pin offer_flow\[3\]_reg/SI does not have access point
    incremental detailed routing stopped: DRT-1231
    full detailed routing on the global routes: wires of 20216 nets destroyed
    full detailed routing: 110 markers
    Error: eco.tcl, 203 detailed routing of the change left 110 markers

None of the 14 changed cells stands beside ``offer_flow[3]_reg``. The 110
markers (96 metal spacing, 9 shorts, 5 end-of-line and cut rules) lay on
M1 and M2 in the slice's north rows, clock nets of the request queues'
entry gates against the rails. The full route stayed at 110 from its 14th
pass to its 20th, where it ended, and never took the tile passes with which
the route stage had closed. The top met the same in runs S3 and S4 and has
since routed its change whole in ``flow/eco_route.tcl``, a session of its
own. ``223a04b`` gives the slice the same fallback: a slice whose
incremental route fails saves ``eco_placed.odb``, and ``eco_route.tcl``
routes it whole with a new pin access and global route. A slice whose
incremental route succeeds is built as before. Taken up again, the change
stage repeated its swaps and buffers exactly, handed its route over, and
``eco_route.tcl`` reached 0 markers in 2,010 s.

2.2 The slice's last setup miss
-------------------------------

The new wires cost the timing that the change stage had bought on the old
ones. The finish stage's sign-off view read -32.382 ps of setup at SS on
one endpoint, ``u_core.commit[1]_reg/D``, behind an INVx1 that drives
20.7 fF at 328 ps of slew, and +3.655 ps of hold at FF. The top mends such
misses after its final route with ``setup_swap.tcl`` and ``hold_swap.tcl``;
``2ad629a`` runs both at the slice too. Each saves the database only when
it swaps a cell, so a slice that meets timing after an incremental change
route is left as the finish stage wrote it. The setup swap took 14 cells
of the failing path to SLVT, and the hold swap found nothing to do.

The new prerequisites of the final stage did not make it run again: their
content stamps were older than the slice's ``final.odb``, because the top's
rule had already made them. The final database was deleted by hand before
the run was taken up, and the final stage then ran on the change stage's
database.

2.3 The slice's slew after the whole route
------------------------------------------

The slice's sign-off on that database failed one check, electrical: 21 pins
over the 0.32 ns slew limit at SS, the worst ``place4634/A`` at 0.385 ns on
``state_write_data[6]``, which an OAI22x1 drives into two buffers (section
5). The change stage repairs slew on the wires of the route stage, and
``eco_route.tcl`` then laid every wire again with no repair after it.
``01324cd`` adds ``eco_slew.tcl`` to the slice: on the extracted parasitics
of the change's route it sizes up or buffers the driver of every slew or
capacitance miss and routes only their nets again; with no miss, as after
an incremental change route, it changes nothing. It found 23 misses on
the extracted wires, changed 9 drivers (7 cells added or resized), and its
incremental route reached 0 markers in 7 passes. It ran by hand on the
change stage's database, with the commands of the Makefile's stage, after
its content stamp was made, so that ``make`` took the new ``eco.odb`` as up
to date and built the final stage and views from it. The final stage's
setup swap then found nothing to swap.

.. table:: The slice in run A and run S12

   ======================================  ==================  ==================
   Figure                                  A (1.1.1)           S12
   ======================================  ==================  ==================
   RTL                                     3751566             574155e
   cells placed                            20,435              20,258
   cell area                               2,623.0 um2         2,618.1 um2
   utilization                             53.9%               53.9%
   SLVT share                              6.3%                8.2%
   setup at SS, sign-off view              +13.523 ps          +3.684 ps
   hold at FF, sign-off view               +5.063 ps           +3.672 ps
   widest plain channel                    not measured        9.028 um
   spare area, reach                       1.59%, pass         1.60%, 18.8 um
   ======================================  ==================  ==================

3 Bench and mutants
===================

The mutant check draws from each expression's text, so the RTL change moved
the draw at both levels. On ``574155e`` with the bench of ``574155e`` the top
caught 25 of 30 (at least 26) and 16 of 20. Against the draw of the RTL
before it (26 of 30), two survivors were new, and both have an effect that
the specification forbids:

* top survivor 24, ``!db_not_empty`` stuck at 1 in ``rate_ready``: a rate
  update never gives its turn to a waiting doorbell;
* top survivor 93, ``!head_turn`` stuck at 0: D never holds the head for
  its queued request, so a flow can be selected while its own update waits.

The slice caught 23 of 30 and 18 of 20; its survivor 6, a bit of the wheel
search's last group, is reachable. Three tests were added from the
specification (``dff4d67``), each seen to fail on its mutant by hand:

.. table:: Bench tests for the new draw

   ===============================  =======  =======================================================  ============================
   Test                             Run      Check                                                    Design / mutant
   ===============================  =======  =======================================================  ============================
   ``doorbell_before_rate_stream``  hazards  arm of an always-due flow, then rate updates for idle    23 to 25 / 38 to 77 cycles
                                             flows of its slice in every cycle: departure at most 31
                                             cycles after the doorbell's transfer
   ``update_behind_other_work``     hazards  a rate update waits behind a doorbell and an update:     one selection at +8 to +15 /
                                             exactly one selection in 48 cycles after its arrival,    two selections
                                             7 to 25 cycles after it
   ``order_last_group``             order    a work-conserving flow alone in slot 251 leaves early    2 / 578 cycles
                                             within 64 cycles
   ===============================  =======  =======================================================  ============================

With them the checks read as the table gives (``signoff run --only
lock,design,bench,coverage,mutants`` on ``1e59626``, which CI runs).

.. table:: Function checks on the RTL of 574155e

   =========  ============  ===========  ===========  =====================================
   Level      Mutants, all  Control      Coverage     Verdict
   =========  ============  ===========  ===========  =====================================
   tps_top    26 of 30      17 of 20     99.0, 98.0%  PASS (5 of 5 checks)
   tps_slice  24 of 30      18 of 20     98.7, 97.4%  OPEN on mutants (``tps_slice:mutants``)
   =========  ============  ===========  ===========  =====================================

The slice's six survivors (7, 11, 22, 24, 26 and 31) have no visible
effect within the specification, as ``signoff/pending`` argues for each;
11, 22 and 24 are of the same kinds as survivors 11, 23 and 25 of the
earlier draw. All twelve runs together stay under 40 s; simulated cycles
grew by 3.4% with the three tests.

Two statements of the interface specification were found wrong by the new
tests and corrected (``1e59626``): the doorbell and rate queues take turns,
so one request of the other queue can take a request's maintenance cycle
first, and a flow that an update or doorbell makes selectable is selected in
cycle *m* + 7 only while its slice holds a token.

4 What S12 did not reach
========================

The respin slice's change was made on S12's slice with the same five spare
cells in one cluster as in run A, and its router then stopped in its first
round::

    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [ERROR DRT-1231] Pin u_core.occupied_wheel\[63\]_reg/SE does not have access point
    Error: sticky_clamp_bit.tcl, 151 DRT-1231
    eco/sticky_clamp_bit.tcl failed in round 1

It had routed the changed nets down to 7 markers. The cause was not looked
into; ``signoff/pending`` lists the respin as open. The top's own flow
went on without the respin (``make views-top final-top``) and was in
detailed routing when the session's work was landed, which stopped it. Its
placement read +28.9 ps of setup and +1.8 ps of hold on ideal clocks, with
19,340 cells at 69.9% utilization; after the clock tree it read +11.4 and
+13.7 ps, and at global route +2.9 ps of setup and -4.3 ps of hold at FF
(before the change stage's hold buffers), with no overflow on any layer and
530,953 um of wire. The floorplan check passed on the placement,
its widest plain channel 10.020 um (between u_slice5 and u_slice7) and the
others 9.972 to 10.020 um between columns and 1.992 to 2.016 um at the die
edges; the spare check passed (4.84% of the cell area, 15.1 um reach, 66 of
66 spare flops on leaves and chains).

Not run on the RTL of ``574155e``: the top's routing, change and final
stages, both respin changes after the slice's, the gate-level runs, the
crossing check that stands for fault 4, flat timing, the clock check, the
scan shift simulation, the hand-off and its SDC compare, and the sign-off
of the top and of both respin configurations. The slice's sign-off is in
section 5.

5 The slice's sign-off
======================

``signoff run signoff/tps_slice.toml --record`` first ran on S12's slice
before the slew repair, from the clone at ``2d79df1`` (the bench of
``dff4d67``), beside the top's routing, and took about 560 s::

    FAIL  electrical   11 of 13 items passed, 93 s
            fail slew/func/SS: 21 pins over; worst place4634/A 0.3852 ns (at most 0.32), place4633/A 0.3749 ns (at most 0.32)
    OPEN  mutants      1 of 2 items passed, 558 s
    SIGNOFF FAIL tps_slice (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. After the repair of section 2.3 a second record
run on the new final database found no slew or capacitance miss; it failed
``electrical`` only on the pending row that the first run had made
necessary (``nothing fails under the pending row tps_slice:electrical:
remove the row``), which was then removed. Its figures are the slice's rows
of ``runs/signoff.csv``. An ordinary run followed on the same database with
the row removed (section 5.1).

.. table:: The slice's sign-off figures in run A and run S12

   ==========================  ==============  ==============
   Figure                      A (1.1.1)       S12
   ==========================  ==============  ==============
   setup slack at SS           +13.523 ps      +3.684 ps
   hold slack at FF            +5.063 ps       +3.672 ps
   cell area                   2,622.96 um2    2,618.06 um2
   wire length                 175,766 um      185,462 um
   power                       58.503 mW       58.520 mW
   IR drop                     0.925%          0.925%
   synthesized cells           17,862          17,666
   timed endpoints             12,493          12,498
   gate-level runs             24 of 24        24 of 24
   ==========================  ==============  ==============

The whole route of the change lays 5.5% more wire than run A's
incremental one, and the setup margin is a quarter of run A's.

5.1 Ordinary run
----------------

``signoff run signoff/tps_slice.toml`` on the repaired slice, with the
electrical row removed and the renewed rows committed, gave::

    SIGNOFF OPEN tps_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` and ``electrical`` passed; ``mutants`` is the open row
``tps_slice:mutants`` (24 of 30). ``.ci/run`` passed from a clean clone of
``94ccc02`` with an empty HOME in 1,438 s at ``NUM_THREADS=4``, beside the
top's layout.

The top, built again on the repaired slice, took the floorplan again (52 s)
and, since its placement, clock tree and global route depend on the
floorplan database alone, which came out the same, went on from the first
top's global route into detailed routing, where this session's stop ended
it. Those stages were timed with the slice's first views; the next run of
the top should start from its floorplan.
