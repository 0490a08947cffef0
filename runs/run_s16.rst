.. ------------------------------------------------------------------------------
.. run_s16.rst
.. The frames mend laid out and signed off in run S16
.. ------------------------------------------------------------------------------

======================================
The Frames Mend Laid Out, Run S16
======================================

1 The change stage
==================

Run S15 stopped in the slice's change stage. Its database was read again
in this run, which took up S15's folder at the routed slice, so the slice
is S15's up to detailed routing. Three faults of the flow were found on
the way to sign-off.

The incremental route after the change stopped in its second pass on a pin
without an access point, on a net that the change had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rate_queue.entry_data\[116\]_reg/SI does not have access point

The stage then left the slice to a whole route, which took 52 minutes in
S15 and left 141 slew misses. ``4b5b081`` destroys the wires of the signal
nets on the named cell and runs the incremental route again in a session of
its own, up to three sessions, before the whole route
(``flow/eco_access.tcl``). In this run the second session routed in 21
minutes with no marker.

Extraction of the routed slice showed 113 pins over the 320 ps slew limit,
83 of them on one net:

.. code-block:: text

   NET net5643 83 place5643/Y BUFx24_ASAP7_75t_L 126
   NET net6509 13 place6509/Y BUFx5_ASAP7_75t_L 46

A BUFx24 has no larger size, and the stage sized drivers only, since
buffering by ``repair_design`` had stopped the incremental global route
(GRT-0183). ``4da5fca`` cuts the loads of a violating net with more than 32
into groups by halving the longer side of their spread and puts a BUFx12f at
each group's centre (``flow/eco_split.tcl``). The slice's change split
``net5643`` into four groups and ``net6509`` into two, and after the route
no pin missed its slew or capacitance limit. The top's change stage split
``net7200`` (72 loads). In run S14 a repeater of 72 loads at the top had
broken the slew limit after the hold route.

The slice's final stage then reported +1.342 ps of setup at SS, and the
setup swap, whose margin is 6 ps, swapped no cell. ``find_timing_paths
-slack_max`` and a pin's slack property are in the SDC's unit, ps, while
``setup_swap.tcl`` and ``hold_swap.tcl`` gave the margin in seconds and
scaled slacks by 10^12, so both swaps acted only on negative slack.
``8ec5b06`` reads both in ps. The setup swap then took 17 paths and
swapped 92 cells to SLVT, for +9.127 ps.

The bench of ``b71d8c8`` adds a second mix to ``slot_change``: five flows
of interval 0, four of 40, 400, 1,200 and 2,048 cycles, and a rate update
for an idle flow of the same slice every 5 cycles of the window. On the
RTL of e27ebf1 (run with ``+keep_going``) slices 0 and 4 make 1,959 to
1,969 of 2,048 departures at the five values whose slot boundaries fall on
departure cycles, and the short windows of the other slices 488 or 490 of
512. On the RTL of d1045cf every window holds 2,048 or 512. The twelve
bench runs take about 40 s in all, against 35 s before.

2 Run S16
=========

Run S16 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_RECORD=--record
RESPIN_RECORD=--record`` in run S15's clone (``/work/r18c``) and folder
(``/var/cache/r18c_build``), brought to each fix by a fast-forward pull
while no stage ran. It started at 15:31 UTC on 28 December 2026 at
``4b5b081``. The content stamps left every slice stage up to the extracted
route as S15 had built it. The first start was stopped at 16:10, in the
slice's slew repair, when it found 158 misses after the incremental route.
The second, at ``4da5fca`` with the bench of ``b71d8c8``, was stopped at
16:47, once the slice's final report read +1.342 ps. The third, at
``8ec5b06``, ran from the slice's final stage to the end of the sign-off
steps without an edit. Its stage outputs are those of the flow of
``8ec5b06``. ``abd5b9e`` mends the change route's marker check, which wrote
its report to a file named ``$drc_file`` in the clone. That file was
empty, and the router's last pass reported no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   incremental detailed routing, session 2: routed

.. table:: Run S16 by stage

   =========================  ======  ============  ==========  ==========  ================================
   Stage                      Cells   Utilization   Setup (ps)  Hold (ps)   Note
   =========================  ======  ============  ==========  ==========  ================================
   slice, placement (S15)     21,595  52.5%         +30.9       +2.0        no overflow at global route
   slice, extracted route     n/a     n/a           -50.0       +9.1        113 slew misses
   slice, change stage        n/a     n/a           +1.4        +5.0        154 SLVT swaps, 2 nets split
   slice, final               20,579  54.1%         +9.127      +5.034      92 SLVT swaps
   top, change stage          n/a     n/a           +0.1        -7.7        37 SLVT swaps, 1 net split
   top, whole change route    n/a     n/a           -0.1        -4.0        then 5 hold buffers
   top, final                 18,583  70.1%         +7.819      +5.832      36 SLVT and 4 RVT swaps
   =========================  ======  ============  ==========  ==========  ================================

Setup is at SS and hold at FF. The flow's reports of the change stage
and the whole change route hold the top's ports to the flow's lower minimum port
delays. The final rows are the sign-off view of the final report. The
slice took 32 minutes from the extracted route to its views in the second
start. The top took 1 hour 47 minutes from its floorplan to its views, of
which the detailed route, the whole route after the change and the route
of the hold buffers took 32, 31 and 27 minutes.

3 Sign-off
==========

All four configurations end SIGNOFF PASS, each run with ``--record``:

.. code-block:: text

   SIGNOFF PASS tps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tps_slice_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tps_top_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

.. table:: Sign-off figures of run S16

   ============================  ========================  ========================
   Figure                        Slice                     Top
   ============================  ========================  ========================
   Setup SS, hold FF             +9.127, +5.034 ps         +7.819, +5.547 ps
   Worst slew SS, limit 320 ps   309.1 ps                  268.2 ps
   Clock slew TT, limit 60 ps    27.3 ps                   34.8 ps
   Port skew SS, limit 55.6 ps   11.7 ps                   50.7 ps
   IR drop                       0.925% (limit 1.5%)       0.900% (limit 1%)
   Mutants, all and control      26 of 30, 18 of 20        27 of 30, 18 of 20
   Lines, branches               98.7%, 97.4%              99.0%, 98.1%
   Gate-level runs               24 of 24                  24 of 24
   ============================  ========================  ========================

Flat timing passes in both modes (func: setup +7.8 ps at SS, hold +5.0 ps
at FF; shift: +785.9 ps and +3.5 ps). Scan shift, the four-state run, the
floorplan and spare checks and the respin's gate count and GDS XOR pass.
The respin slice uses 5 spare gates and the respin top 2, with no cell
added, removed, moved or resized. The respin reads +8.748 ps of setup and
+5.025 ps of hold at the slice and +7.819 ps and +5.431 ps at the top.

The project's clock check (``tools/check_clocks.tcl``) fails at SS on both
revisions. Thirteen of the top's 3,423 registers lie outside the window of
55.6 ps around the latency target, up to 62.1 ps. Every other figure of
that check passes, the FF corner included:

.. code-block:: text

   FAIL tps_top slow: top registers within 55.6 ps of the target (13 of 3423 outside, worst 60.9 ps at boundary[6].reset_n_out_reg)
   FAIL tps_top slow: registers facing u_slice5 within 55.6 ps of its target (153 registers, worst 62.1 ps at boundary[5].now_out[31]_reg)

The late registers hang on leaves of two buffers of the tree's fourth
level, ``clkbuf_4_14__f`` and ``clkbuf_4_15__f``. The first stands at
x = 342.7 um, the east end of its 15 leaves, which reach west to
x = 255.8 um. Its eleven leaves west of x = 291 um (among them
``clkbuf_leaf_72``, with ``now_out[31]`` of slices 1 and 5) are clocked at
their inputs at 535 to 543 ps, its four nearer ones at 523 to 529 ps, and their sinks
at 593 to 604 ps against 579 to 591 ps. The stage from the fourth level to
``clkbuf_leaf_72`` takes 93.6 ps at SS for a BUFx8 that drives 8.7 fF,
most of it the wire. ``clkbuf_leaf_86``, under ``clkbuf_4_15__f``, takes
95.6 ps in the same way. The check's worst figure was 52.2 ps in run S14
and 50.7 ps in runs S8 and S9. No fix was tried in this run. A fourth-level buffer
at the centre of its leaves, or a leaf split from the far end, would
shorten those wires. The tree is built in ``flow/cts.tcl`` and balanced in
``flow/clock_balance.tcl``, and a change there routes the top again from
its tree, with the hold repair that follows.

4 Not done
==========

- The project's clock check fails at SS (section 3). Every configuration
  ends SIGNOFF PASS, but that target of the design is not met.
- The run is not one clean ``make signoff``. It took up S15's folder at the
  slice's extracted route and was started three times. The flow on
  ``main`` differs from the run's in the change stage (the marker check of
  ``abd5b9e`` and the swap margin below), so a rebuild at ``main`` runs
  both levels again from their change stages.
- The change stage's setup swaps (``flow/eco.tcl``) gave ``-slack_max`` in
  seconds as the threshold swaps did, so the top's margin of 8 ps there
  acted as 0 in this run (the slice's is 0). A later commit reads it in ps;
  no run has used that yet.
- ``make signoff`` exited 1 on the two clock target checks. Every other
  step passed, the hand-off SDC compare among them (24 of 24 within
  0.5 ps). The hand-off's manifest is committed as ``runs/handoff.sha256``;
  no rebuild has been compared with it.
