.. ------------------------------------------------------------------------------
.. run_s13.rst
.. The RTL of 574155e laid out whole in run S13
.. ------------------------------------------------------------------------------

========================================
The New RTL Laid Out Whole, Run S13
========================================

1 Run S13
=========

Run S13 is ``make -j2 signoff NUM_THREADS=8 SIGNOFF_RECORD=--record
RESPIN_RECORD=--record`` in a new clone (``/work/r16``) with an empty build
folder (``/var/cache/r16_build``). It started at 18:27 UTC on 27 December
2026 at ``8d44272``, the RTL of ``574155e`` with the flow of run S12's
fixes and the top's new dependence on the slice's timing views. The
respin's routing rounds were changed twice while it ran (section 4). Each
change was pulled into the clone before the respin stage that reads it, and
the content stamps of the changed scripts were written by hand with
``md5sum``, as the Makefile's stamp rule writes them. The base levels and
their sign-off steps ran without an edit and passed every step but the
hand-off, which needs the respin (10,767 s, exit 2).

.. table:: Commits of run S13

   =========  ================================================================  ==============================
   Commit     Change                                                            Stages it reached
   =========  ================================================================  ==============================
   8d44272    the top's stages after its floorplan hold the slice's views        every base stage and step
   d1c49df    a pin without an access point frees its net in the next round      the respin slice, first build
   17085f7    a net pair that meets again frees its held net; 12 rounds          both respin changes, sign-off
   =========  ================================================================  ==============================

2 Base levels
=============

The slice came out byte-identical to run S12's final slice, which had
needed a stage run by hand (record Four Port Faults and Run S12, section
2.3). Its netlist, DEF, SPEF, GDS and SS, TT and FF views have the same MD5
as S12's, so ``make`` now builds that slice from the committed files
alone. Its change stage again stopped on DRT-1231 in its incremental route
and handed the route to ``eco_route.tcl`` (1,780 s), and ``eco_slew.tcl``
repaired the same 23 slew misses with 9 drivers and routed them to 0
markers (573 s).

The top was built from its floorplan on the final slice's views. The table
gives each stage as the stage reports give it, slack at SS (setup) and FF
(hold). Up to the change stage the hold figures hold the flow's extra
margin at the top's input ports (8 ps at ``clk_core``, 16 ps at
``clk_csr``).

.. table:: The top by stage

   ==================  ==========  ======  ==========  ==========  =============================================
   Stage               Cells       Util.   Setup (ps)  Hold (ps)   Note
   ==================  ==========  ======  ==========  ==========  =============================================
   placement           19,313      69.9%   +41.1       +1.7        ideal clocks
   clock tree          18,436      70.0%   +13.5       +14.7
   global route        18,484      70.0%   +4.4        -4.2        531,505 um, no overflow
   detailed route                                                  0 markers, 1,640 s
   change stage                            -8.3, +6.9  -12.6       setup swaps, 50 hold buffers, 93 cells
   change route                                                    whole route, 0 markers, 1,658 s
   hold after route                                    +5.3        no hold buffer needed
   final, sign-off     18,576      70.1%   +2.357      +7.975      no swap needed
   ==================  ==========  ======  ==========  ==========  =============================================

3 Sign-off of the base
======================

Both configurations ran with ``--record`` and renewed their rows of
``runs/signoff.csv``. The slice ended as in run S12, on its mutants alone::

    OPEN  mutants      1 of 2 items passed, 472 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN tps_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top passed every check but ``levels``, which reads the slice's
report. Its crossing check, the check that stands for fault 4 of the
record Four Port Faults and Run S12, passed with 11 of 11 items::

    PASS  crossings    11 of 11 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1086 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail tps_slice: build/signoff/tps_slice/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN tps_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The project's own steps passed on the base: flat timing, the clock check,
the floorplan and spare checks of both final databases, the spare check's
self-test, the scan shift of every chain at both levels and its self-test,
and the four-state check.

.. table:: The base in run A and run S13

   ==================================  ==================  ==================
   Figure                              A (1.1.1)           S13
   ==================================  ==================  ==================
   RTL                                 3751566             574155e
   slice setup at SS, hold at FF       +13.523, +5.063 ps  +3.684, +3.672 ps
   top setup at SS, hold at FF         +14.912, +8.459 ps  +2.357, +7.975 ps
   flat timing, func: setup, hold      +13.5, +5.1 ps      +2.4, +3.7 ps
   flat timing, shift: setup, hold     not recorded        +746.5, +3.7 ps
   top cells placed                    18,473              18,576
   top cell area                       3,081.9 um2         3,092.7 um2
   top wire length                     511,088 um          505,164 um
   top SLVT share                      3.3%                2.7%
   top power, IR drop                  485.05 mW, 0.90%    485.17 mW, 0.90%
   top clock slew at TT                32.4 ps             32.0 ps
   worst register from its target      40.6 ps             54.6 ps (at most 55.6)
   widest plain channel, slice / top   not measured        9.028 / 10.020 um
   top spares: area, reach             4.49%, pass         4.48%, 16.8 um
   ==================================  ==================  ==================

Flat timing read every endpoint of the eight slices and the top (51,109 in
``func``), none untimed or without parasitics.

4 Respin
========

Both changes were made on the new base with the same spare cells as in run
A. The slice's change (``sticky_clamp_bit.tcl``) used five spares of
cluster 9 and routed 11 nets, and the top's (``credit_stall_at_two.tcl``)
used two spares and routed 18 nets, 8 of them freed by the rounds. The
table gives each round's new markers: those of the routing check against
the base, or, marked r, those that the router itself left.

.. table:: Routing rounds of the respin changes

   ===================  ==========  ==========================================  ========
   Change               Commit      New markers by round                        Time
   ===================  ==========  ==========================================  ========
   slice                d1c49df     13, 1, 0                                    1,334 s
   top                  d1c49df     2, 4r, 9, 2r, 8, 1r, 2, 1 (failed)          not timed
   slice                17085f7     13, 1, 0                                    1,342 s
   top                  17085f7     2, 4r, 9, 2r, 8, 1r, 3, 0                   1,206 s
   ===================  ==========  ==========================================  ========

The slice's change met no pin without an access point on this base, so
the mend of ``d1c49df`` for run S12's DRT-1231 was not exercised. Its
rounds converged as a trial on run S12's slice at 4 threads had shown (3
rounds, 2,208 s), and the trial's DEF equals the run's.

The top's change holds every unchanged net, and each marker of its check
becomes a small keep-out that moves the routed net by about one track. In
the failed rounds 7 and 8 the same pair, the routed ``_05850_`` against
the held ``time_next[26]``, met again 36 nm further on. ``17085f7`` frees
the held net of a pair that the check has reported before, so that the
router lays both, and allows 12 rounds. In round 5 the check reported one
end-of-line miss between ``_05529_`` and ``_05850_`` in four forms, and
the second of them freed the held ``_05529_``. Round 7 then differed from
the first attempt, and round 8 was clean. A die-wide check, as at the
slice, holds only clock nets, which are never freed, and the slice's
rebuilt change equals its first build in its DEF and all four views.

Both respin configurations then ran with ``--record``
(``make -j2 signoff-respin NUM_THREADS=8 RESPIN_RECORD=--record``, 4,212 s)
and ended as the base::

    SIGNOFF OPEN tps_slice_respin (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tps_top_respin (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The respin slice's mutant check drew the base's six survivors of the draw
(7, 11, 22, 24, 26 and 31), catching 24 of 30 and 18 of 20 in control.
Every project step of the respin passed: gate count and clock nets of both
changes and the GDS XOR with their self-tests, floorplan and spare checks,
scan shift of both levels, flat timing, the clock check, the four-state
check and the hand-off. The three hand-off steps of the base's sign-off,
which had failed for want of the hand-off folder, were run after it and
passed: all 24 hand-off SDC within 0.5 ps, and both self-tests.

.. table:: The respin in run A and run S13

   ==================================  ==================  ==================
   Figure                              A (1.1.1)           S13
   ==================================  ==================  ==================
   slice setup at SS, hold at FF       +13.544, +5.074 ps  +3.659, +3.698 ps
   top setup at SS, hold at FF         +14.912, +8.436 ps  +2.352, +7.972 ps
   spare gates, slice / top            5 / 2               5 / 2
   cells added, removed, moved         0                   0
   GDS XOR outside metal and vias      empty               empty
   flat timing, func: setup, hold      not recorded        +2.4, +3.7 ps
   ==================================  ==================  ==================

The hand-off holds 67 files, and its manifest is committed as
``runs/handoff.sha256`` in place of run A's, which stays in the tag
``release-1.1.1``. ``make check-handoff-manifest`` against it passes on
run S13's folder. No second build from an empty folder has compared it yet.

5 Not run or open
=================

No configuration is signed off. Each slice's mutant bar (24 of 30
against 26) is open under ``tps_slice:mutants`` and
``tps_slice_respin:mutants``, and each top's ``levels`` check is open
because it reads its slice's report. Every other check of the four
configurations and every project step passed.

``make check-pacing-bad``, which no make target of the run calls, was run
by hand on ``main`` beside the run and stopped on its third bad build,
whose patch no longer applied to the port arbiter of ``574155e``.
``abeb35c`` mends the patch, and the self-test then passed, each bad build
failing its own assertion. ``make check-respin-bad`` passed. CI runs both
from ``abeb35c`` on.

``.ci/run`` passed from a clean clone of ``fc8a02c``, the commit of this
record, with an empty HOME in 1,022 s at ``NUM_THREADS=8``, with the new
``ci-assertions`` target.

Not run: ``signoff run --release`` on any configuration, since no release
was made, and a second build of the same commit to compare hand-offs.
