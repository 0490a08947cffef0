.. ------------------------------------------------------------------------------
.. run_s14.rst
.. The scrub and credit-load mends laid out in run S14
.. ------------------------------------------------------------------------------

========================================
The Scrub Mend Laid Out, Run S14
========================================

1 Faults and mends
==================

Two faults broke a rule with input that the interface allows, in both
revisions. Under a steady load of due departures from a slot ahead of the
pointer, the scrub made no step, so a pass had no bound below the 2^31
cycles that the modulo-2^32 compare of eligible times needs. A port probe
with five flows of interval 0, credits returned one every other cycle and
one return held back in each half-turn saw no step in 10^6 cycles at
``INTERVAL`` 1 and 64. And after a ``CREDITP`` load of 0 between a flow's
selection and its departure, the offer waited for a credit of the counter,
as interface 6.3 requires, while the top's pacing assertion stopped the run
39 cycles after the selection.

``298a0ae`` lets a scrub step that has waited 64 cycles go ahead of all
other M work, with the D issue holding back a departure that would empty its
M cycle, and it leaves the cycles in which an arbiter holds its port for a
credit load out of the pacing assertions' count. The bench's ``scrub_load``
run met its bound on that RTL, but the load then took the M cycles that the
spill starts needed:

.. code-block:: text

   scrub_load: SLICE0_STATUS 0000010a at the end of the load

``SPILL_LATE`` was set, the pointer fell more than a half-turn behind and all
six flows of the run stopped for about 146 cycles. ``e27ebf1`` mends the
common cause: while M work waits, a due departure that writes a head is held
in the frame after another, as an early one already was. Interface 10.6 and
Design Specification 5.9 state the bound that results, a step at most 76
cycles after its request under any load and a pass within
512 x (``INTERVAL`` + 77) cycles.

.. table:: The new bench runs on the RTL before and after the mends

   ==========================  ==========================================================  ======================================
   Run                         RTL of 574155e                                              RTL of e27ebf1
   ==========================  ==========================================================  ======================================
   ``upkeep,scrub_load``       no scrub pass within 40,176 cycles at interval 1            whole pass within 1,151 cycles,
                                                                                           SLICE0_STATUS 0x109
   ``credit,credit_reload``    ``depart_waiting``: offer of flow 24d still waits 39        the held offer leaves 2 to 3 cycles
                               cycles after its selection, 38 allowed                      after the second load
   ``pacing,frames``           passes                                                      passes (512 departures a window)
   ==========================  ==========================================================  ======================================

The third run, ``frames`` of ``64167b2``, requires one departure every two
cycles of a slice across slot changes. It catches the new draw's survivor
30, and the slice's mutant bar is met at 26 of 30 (record Bench, Mutants,
Coverage and Four-State, section 3.5).

2 Run S14
=========

Run S14 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_RECORD=--record
RESPIN_RECORD=--record`` in a new clone (``/work/r17``) with an empty build
folder (``/var/cache/r17_build``), started at 02:01 UTC on 28 December 2026
at ``e27ebf1``. A first start at ``298a0ae`` was stopped at the top's
detailed route when the bench showed the late spills above, and the folder
was emptied. The bench of ``64167b2`` (``tb/``, ``designs/``, ``model/`` and
an empty ``signoff/pending``) was copied into the clone at 03:28, while the
top routed, so that the sign-off steps judged it.

That copy changed ``designs/tps_slice.json`` and ``designs/tps_top.json``,
which the synthesis stages hash although only the bench's arguments
changed. The sign-off steps run side by side, and three of them (``respin``,
``flat_timing`` and ``check_clocks``) each ran the slice's synthesis again in
the base folder at 04:27, the first also the top's. A hand-started ``make respin-top`` did the same and
was stopped. The slice's netlist was written again from the same RTL into a
scratch folder, gave the MD5 of the netlist that the floorplan's stamp holds
(``ae3822c6c2480c90475900533530aae1``), and was put back. The top's netlist
equals its stamp's MD5 (``71d467b788c095c98e2a611ebe5b933a``), and its date
was renewed by hand. No stage after synthesis ran again. The ``respin`` step
failed on the missing netlist (``md5sum: build/flow/tps_slice/synth.v: No
such file or directory``), and ``make signoff-respin NUM_THREADS=8
RESPIN_RECORD=--record`` was started by hand at 04:30, beside the base's
remaining steps.

.. table:: The slice by stage

   ==================  ==========  ======  ==========  ==========  =============================================
   Stage               Cells       Util.   Setup (ps)  Hold (ps)   Note
   ==================  ==========  ======  ==========  ==========  =============================================
   synthesis           17,692                                      2,090 flops
   placement           21,274      52.2%   +28.6       +1.5        ideal clocks
   clock tree          20,254      53.0%   +14.7       +13.3
   global route        20,283      53.0%   +4.9        +3.6        205,567 um, no overflow
   detailed route                                                  0 markers, 1,221 s
   change stage                            -39.2,      -1.4        131 cells to SLVT, 3 hold buffers, 482 s
                                           +11.8
   final, sign-off     20,286      53.8%   +11.733     +5.851
   ==================  ==========  ======  ==========  ==========  =============================================

.. table:: The top by stage

   ==================  ==========  ======  ============  ==========  =============================================
   Stage               Cells       Util.   Setup (ps)    Hold (ps)   Note
   ==================  ==========  ======  ============  ==========  =============================================
   placement           19,335      69.9%   +33.3         -1.6        ideal clocks
   clock tree          18,471      70.0%   +10.0         +13.4
   global route        18,515      70.0%   +4.2          -4.7        530,123 um, no overflow
   detailed route                                                    0 markers, 1,794 s
   change stage                            -21.9, +9.0   -5.0        82 cells to SLVT, 3 hold buffers
   change route                                                      whole route, 0 markers, 1,741 s
   hold after route                        -3.1          -5.9        1 hold buffer
   hold route                                                        whole route, 0 markers, 1,767 s
   setup swap                              -1.5, +12.3   +1.0        12 cells to SLVT
   final, sign-off     18,584      70.1%   +12.259       +5.353      16 pins over the slew limit
   slew repair                                                       1 driver sized, whole-die route, 25 min
   final after repair  18,584      70.1%   +12.256       +5.214      sign-off
   ==================  ==========  ======  ============  ==========  =============================================

Up to the final stage the top's hold figures hold the flow's extra margin
at its input ports (8 ps at ``clk_core``, 16 ps at ``clk_csr``). Both change
routes of the top fell back to a whole route.

3 Sign-off of the base
======================

Both configurations ran with ``--record`` and renewed their rows of
``runs/signoff.csv``. The slice passed every check, for the first time::

    PASS  mutants      2 of 2 items passed, 452 s
    SIGNOFF PASS tps_slice

The top passed every check but ``electrical``. Its ``levels`` check passed
on the slice's report::

    FAIL  electrical   9 of 13 items passed, 232 s
            fail slew/func/SS: 14 pins over; worst _07184_/B 0.3242 ns (at most 0.32), _09602_/A 0.3242 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst _07184_/B 0.327 ns (at most 0.32), _09602_/A 0.327 ns (at most 0.32)
    SIGNOFF FAIL tps_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every pin over the limit is a load of one net, ``net7207``, driven by the
repeater ``place7207`` (``BUFx6f_ASAP7_75t_L``, 72 loads). The flow's own
report on the final database and parasitics lists the same 16 pins. The
top's flow has no slew stage after its hold route, which lays every wire
again; run S13's top met the limit without one. Its SLVT twin, tried in a
scratch session, took off 3 ps and left 10 pins over, because the wire sets
the slew.

3.1 Slew repair of the top
--------------------------

The top's flow gained a stage after its hold route, ``slew_repair.tcl``,
with an extraction of the hold route ahead of it (``extract_hold``). When
the slew or capacitance report of the routed top lists misses, the stage
gives each missed pin's driver the next size of its own kind, keeps every
other cell where it stands, and routes the changed nets again. With no
misses it writes nothing. On run S14's routed top it found the 16 misses
and sized one driver::

    slew and capacitance misses: 16
    sized place7207 from BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    detailed routing of the repair: 0 markers

The stage ran at 05:04 on a copy of the top's change database in a scratch
folder, since the respin's sign-off still read the base. Its detailed route
went through the whole die in four iterations (561, 521, 521 and 0
markers) and took 25 minutes. The database, its parasitics and the logs
were copied into the build folder after the stamp of the new script had
been written with ``md5sum``, and ``make final-top views-top`` then ran the
final stage, the GDS, the final report and the views from that database
alone. The flow's own report of the new final database lists no slew miss.
The top's sign-off and the respin's top change, its sign-off and the
project's steps of both tops were run again on the new base (section 4).

The top's sign-off on the repaired base (``signoff run signoff/tps_top.toml
--record``) passed every check::

    PASS  electrical   13 of 13 items passed, 232 s
    SIGNOFF PASS tps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: The top before and after the slew repair

   ==================================  ====================  ====================
   Figure                              before                after
   ==================================  ====================  ====================
   setup at SS, hold at FF             +12.259, +5.353 ps    +12.256, +5.214 ps
   worst slew, pins over 320 ps        327.0 ps, 16          289.8 ps, 0
   cells, cell area                    18,584, 3,090.5 um2   18,584, 3,090.6 um2
   wire length                         503,811 um            503,839 um
   worst register from its target      52.0 ps               52.2 ps
   ==================================  ====================  ====================

The project's own steps passed on the base: flat timing, the clock check,
the floorplan and spare checks of both final databases, the spare check's
self-test, the scan shift of every chain at both levels and its self-test,
and the four-state check.

.. table:: The base in runs S13 and S14

   ==================================  ==================  ==================
   Figure                              S13                 S14
   ==================================  ==================  ==================
   RTL                                 574155e             e27ebf1
   slice cells, synthesis / placed     17,666 / 20,258     17,692 / 20,286
   slice setup at SS, hold at FF       +3.684, +3.672 ps   +11.733, +5.851 ps
   slice SLVT share                    8.2%                3.1%
   top setup at SS, hold at FF         +2.357, +7.975 ps   +12.256, +5.214 ps
   flat timing, func: setup, hold      +2.4, +3.7 ps       +11.7, +1.2 ps
   flat timing, shift: setup, hold     +746.5, +3.7 ps     +771.5, +1.2 ps
   top cells placed                    18,576              18,584
   top SLVT share                      2.7%                3.2%
   worst register from its target      54.6 ps             52.2 ps (at most 55.6)
   widest plain channel, slice / top   9.028 / 10.020 um   9.028 / 10.020 um
   spares: area, reach, slice / top    1.60%, 4.48%        1.60%, 4.48%; 18.7, 16.8 um
   ==================================  ==================  ==================

Flat timing read 51,251 endpoints in ``func`` and 71,852 in ``shift``, none
untimed or without parasitics. Its hold of +1.3 ps at FF on the first base
and +1.2 ps on the repaired one is the thinnest margin of the run. The worst register from its clock target is
``boundary[1].now_out[23]_reg`` at SS.

4 Respin
========

Both changes were made on the first base with the spare cells of earlier
runs: five of cluster 9 in the slice (``spare_9_0``, ``spare_9_1``,
``spare_9_4``, ``spare_9_7`` and ``spare_9_15``) and two at the top
(``spare_33_16`` and ``spare_34_16``). No cell was added, removed, resized
or moved, no clock net changed, and the GDS XOR is empty outside metal and
vias at both levels. After the slew repair, ``make respin-top`` made the
top's change again on the repaired base, with the same spares and rounds.

.. table:: Routing rounds of the respin changes

   =============================  ==========================================  ========
   Change                         New markers by round                        Time
   =============================  ==========================================  ========
   slice                          12, 0                                       724 s
   top, first base                2, 4, 0                                     369 s
   top, repaired base             2, 4, 0                                     416 s
   =============================  ==========================================  ========

The top's change routed 14 nets, 4 of them freed by the rounds. In round 2
the routed ``_00161_`` met the held ``_06234_`` again, and the rule of
``17085f7`` freed ``_06234_``::

    round 2: _00161_ _06234_ met again, freeing _06234_
    routing check clean after 3 rounds

The respin's sign-off and steps ran first with ``make signoff-respin
NUM_THREADS=8 RESPIN_RECORD=--record`` (section 2), and the respin top
failed ``electrical`` on the base's net with the same 14 and 16 pins::

    SIGNOFF PASS tps_slice_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tps_top_respin (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

On the repaired base ``signoff run signoff/tps_top_respin.toml --record``
ran again::

    PASS  electrical   13 of 13 items passed, 364 s
    SIGNOFF PASS tps_top_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project step of the respin passed on the first base: gate count and
clock nets of both changes and the GDS XOR, floorplan and spare checks,
scan shift of both levels, flat timing (func +11.7 / +1.3 ps), the clock
check, the four-state check and the hand-off. On the repaired base the
steps that read the top ran again (section 5).

.. table:: The respin in runs S13 and S14

   ==================================  ==================  ==================
   Figure                              S13                 S14
   ==================================  ==================  ==================
   slice setup at SS, hold at FF       +3.659, +3.698 ps   +11.737, +5.832 ps
   top setup at SS, hold at FF         +2.352, +7.972 ps   +12.257, +5.217 ps
   spare gates, slice / top            5 / 2               5 / 2
   cells added, removed, moved         0                   0
   GDS XOR outside metal and vias      empty               empty
   ==================================  ==================  ==================

5 Steps, CI and Open Items
==========================

On the repaired base these steps ran again, three at a time, and passed:
flat timing of the base (func +11.7 / +1.2 ps) and of the respin (func
+11.7 / +1.2 ps, 51,259 endpoints), the clock check of both (worst register
52.2 ps from its target), the floorplan and spare checks of both final
databases, the scan shift of every chain of the base and of the respin top,
and the respin's gate count, clock nets and GDS XOR with their self-test.
``make handoff`` then gathered both revisions again (67 files, whose
manifest is committed as ``runs/handoff.sha256``), and the three hand-off
steps passed: all 24 hand-off SDC within 0.5 ps of the committed
constraints, and the self-tests of the SDC and manifest compares.

``.ci/run`` passed from a clean clone of ``e27ebf1`` with an empty HOME in
19 minutes at ``NUM_THREADS=4``, while the run's slice routed beside it, and
from a clean clone of ``e0c5dc9``, the first record of this run, in 1,150 s.

Run S14 is not one clean ``make signoff``: the slew repair was run by hand
and copied in with its stamp, and the tops' sign-off and the steps that read
them were started by hand. The requirements' condition for a signed-off
block, one such run with SIGNOFF PASS at every level, is therefore not yet
shown.

Not run: ``signoff run --release`` on any configuration, since no release
was made, and a second build of the same commit to compare hand-offs. The
bench probe that loses frames at slot changes (Design Specification, 5.11)
was run from a scratch copy of the bench and is not committed.
