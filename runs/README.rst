.. ------------------------------------------------------------------------------
.. README.rst
.. Table of the implementation runs
.. ------------------------------------------------------------------------------

====================
Implementation Runs
====================

1 Runs
======

The table lists every run that decided something. Timing is at the slow
corner (setup) and the fast corner (hold). Up to placement the clocks are
ideal, so those hold figures are estimates. Overflow and DRC are given where
a run reached global or detailed routing. Area is the standard-cell area.
Up to F1 the slice's core was 9,857 um2 with 1,873 um2 of macros and the
top's core 115,839 um2 with the eight slices as macros; from S1 they are
8,938 um2 and 107,297 um2, and from S2 8,461 um2 and 102,555 um2. Each record named in the last column gives the tool's
lines and the diagnosis.

.. table:: Runs

   ===  =====  =========  =============  =================  ========  =====  ========  =========  =============================================
   Run  Level  Commit     Stage reached  WNS (ps)           TNS (ns)  Hold   Overflow  Cell area  Record
                                                                      (ps)   / DRC     (um2)
   ===  =====  =========  =============  =================  ========  =====  ========  =========  =============================================
   P1   slice  12c3636    global place   -880               -553.6    n/a    n/a       2,301      Slice Placement Timing (trial netlist)
   P2   slice  7d8d369    placement      -683               -306.8    -6.7   n/a       2,591      Slice Placement Timing (trial netlist)
   P3   slice  work tree  placement      -400               -267.8    -6.6   n/a       2,603      Slice Placement Timing (trial netlist)
   P4   slice  work tree  placement      -497               -323.0    -6.6   n/a       2,739      Slice Placement Timing (trial netlist)
   P5   slice  work tree  placement      -297               -198.3    -6.6   n/a       2,606      Slice Placement Timing (trial netlist)
   P6   slice  242fc6e    placement      -333               -110.9    -6.6   n/a       2,558      Slice Placement Timing (trial netlist)
   P7   slice  242fc6e    placement      -111               -5.7      n/a    n/a       n/a        Slice Placement Timing (trial netlist)
   F1   slice  242fc6e    placement      -103               -4.8      -6.6   n/a       2,577      this table
   F1   top    242fc6e    placement      +2.3               0.0       +21.0  n/a       2,225      this table
   R8   slice  bdaca94    placement      -0.1               -0.0      n/a    n/a       n/a        Slice Placement Timing (trial netlist)
   D1   slice  work tree  global route   -118.2 (tree)      -5.7      +10.1  1,828     2,678      Slice Clock Tree and Routing
   D2   slice  work tree  routed         -119.0 (global)    -6.1      +12.1  0 / 0     2,717      Slice Clock Tree and Routing
   S1   slice  a714e28    final          +4.7 (extracted)   0.0       +5.0   0 / 1     2,673      Slice Clock Tree and Routing
   S1   top    a714e28    placement      +26.2              0.0       +7.1   n/a       2,437      this table
   S1   top    a714e28    routed         -33.0 (extracted)  n/a       -8.6   0 / 0     2,742      this table
   S2   slice  864aed5    sign-off       +3.7 (extracted)   0.0       +5.1   0 / 0     2,637      Both Levels to Sign-off, S2 and S3
   S2   top    864aed5    sign-off       +3.1 (extracted)   0.0       -3.9   0 / 0     2,849      Both Levels to Sign-off, S2 and S3
   S3   top    8d3257f    change stage   -13.8 (extracted)  n/a       -16.6  0 / 558   n/a        Top Closure by Class, Runs S3 and S4
   S4   slice  a10d1c1    sign-off       +1.4 (extracted)   0.0       +5.5   0 / 0     2,620      Top Closure by Class, Runs S3 and S4
   S4   top    2b73368    routed         -20.8 (sign-off)   -0.089    -2.5   0 / 0     2,797      Top Closure by Class, Runs S3 and S4
   S5   slice  42285e4    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      Top Closure, Runs S5 and S6
   S5   top    2ea80aa    sign-off       +1.1 (sign-off)    0.0       +0.26  0 / 0     3,192      Top Closure, Runs S5 and S6
   S6   top    61bdeff    sign-off       +5.2 (sign-off)    0.0       +0.02  0 / 0     3,190      Top Closure, Runs S5 and S6
   S7   slice  48d0fc5    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      Flat Timing, the Respin's Routing and Run S7
   S7a  top    48d0fc5    sign-off       -2.1 (sign-off)    -0.002    -2.45  0 / 0     n/a        Flat Timing, the Respin's Routing and Run S7
   S7   top    172aa97    sign-off       +0.17 (sign-off)   0.0       -0.01  0 / 0     3,222      Flat Timing, the Respin's Routing and Run S7
   S8   slice  a6b481f    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      The Register Port's Hold Miss and Run S8
   S8   top    a6b481f    sign-off       +0.35 (sign-off)   0.0       +7.3   0 / 0     3,259      The Register Port's Hold Miss and Run S8
   S9   slice  6aab603    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      Hand-off Constraints, Final Report and Run S9
   S9   top    6aab603    sign-off       +0.35 (sign-off)   0.0       +7.3   0 / 0     3,259      Hand-off Constraints, Final Report and Run S9
   T1   top    work tree  global route   +5.1 (global)      0.0       -11.2  0 / n/a   3,093      Hold Buffers of the Top and Run S10
   T2   top    work tree  final          +10.1 (sign-off)   0.0       -7.0   0 / 0     3,081      Hold Buffers of the Top and Run S10
   T3   top    d86bf3e    final          +8.2 (sign-off)    0.0       +7.8   0 / 0     3,081      Hold Buffers of the Top and Run S10
   S10  slice  d86bf3e    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      Hold Buffers of the Top and Run S10
   S10  top    d86bf3e    sign-off       +8.19 (sign-off)   0.0       +7.8   0 / 0     3,081      Hold Buffers of the Top and Run S10
   S11  slice  9ee04cf    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      Release 1.1 and Run S11
   S11  top    9ee04cf    sign-off       +8.42 (sign-off)   0.0       +4.8   0 / 0     3,081      Release 1.1 and Run S11
   A    slice  3df893e    sign-off       +13.5 (sign-off)   0.0       +5.1   0 / 0     2,623      Release 1.1.1, Runs A and B
   A    top    3df893e    sign-off       +14.91 (sign-off)  0.0       +8.5   0 / 0     3,082      Release 1.1.1, Runs A and B
   B    slice  3df893e    hand-off       +13.52 (flow)      0.0       +5.1   0 / 0     2,623      Release 1.1.1, Runs A and B
   B    top    3df893e    hand-off       +14.91 (flow)      0.0       +3.5   0 / 0     3,082      Release 1.1.1, Runs A and B
   S12  slice  01324cd    final          +3.68 (sign-off)   0.0       +3.7   0 / 0     2,618      Four Port Faults and Run S12
   S12  top    2ad629a    global route   +2.9 (global)      0.0       -4.3   0 / n/a   3,088      Four Port Faults and Run S12
   S13  slice  8d44272    sign-off       +3.68 (sign-off)   0.0       +3.7   0 / 0     2,618      The New RTL Laid Out Whole, Run S13
   S13  top    8d44272    sign-off       +2.36 (sign-off)   0.0       +8.0   0 / 0     3,093      The New RTL Laid Out Whole, Run S13
   S14  slice  e27ebf1    sign-off       +11.73 (sign-off)  0.0       +5.9   0 / 0     2,611      The Scrub Mend Laid Out, Run S14
   S14  top    e27ebf1    sign-off       +12.26 (sign-off)  0.0       +5.4   0 / 0     3,090      The Scrub Mend Laid Out, Run S14
   S14  top    c7e3f84    sign-off       +12.26 (sign-off)  0.0       +5.2   0 / 0     3,091      The Scrub Mend Laid Out, Run S14
   P15  slice  2bbc835    global route   +27.5 (placement)  0.0       -0.5   58 / n/a  2,562      Frames Mend, Run S15 Stopped at the Slice
   S15  slice  d1045cf    change route   +3.4 (change)      0.0       +7.3   0 / 0     2,639      Frames Mend, Run S15 Stopped at the Slice
   S16  slice  8ec5b06    sign-off       +9.13 (sign-off)   0.0       +5.0   0 / 0     2,641      The Frames Mend Laid Out, Run S16
   S16  top    8ec5b06    sign-off       +7.82 (sign-off)   0.0       +5.5   0 / 0     3,086      The Frames Mend Laid Out, Run S16
   ===  =====  =========  =============  =================  ========  =====  ========  =========  =============================================

S16 is in the record The Frames Mend Laid Out, Run S16: ``make -j2
signoff`` of the RTL of d1045cf in run S15's clone and folder, taken up at
the slice's extracted route and started three times as the flow was
mended (4b5b081, 4da5fca, 8ec5b06), with the bench of b71d8c8. All four
configurations end SIGNOFF PASS; the project's clock target check fails at
the top at SS (13 registers, up to 62.1 ps against 55.6 ps), so the make
exited 1.
P15 and S15 are in the record Frames Mend, Run S15 Stopped at the Slice.
P15 placed and routed globally the slice of 2bbc835, whose global route
overflowed. S15 is one ``make -j2 signoff`` of d1045cf in a new clone with
an empty build folder. It stopped at the slice's slew repair after the
change route (WNS and hold above are those of the change route's report),
and the top was not reached.

S14 is in the record The Scrub Mend Laid Out, Run S14: one ``make -j2
signoff`` of the RTL of e27ebf1 in a new clone with an empty build folder,
with the bench of 64167b2 copied in before its sign-off steps. The respin's
sign-off was run again by hand after its step failed on a netlist that three
side-by-side steps had written again. Both slices end SIGNOFF PASS. Both
tops failed ``electrical`` on the slew of one net (the first top row); the
slew repair of c7e3f84, run by hand on the routed top, mended it, and both
tops then end SIGNOFF PASS (the second row).
S13 is in the record The New RTL Laid Out Whole, Run S13: one ``make -j2
signoff`` of the RTL of 574155e in a new clone with an empty build folder,
started at 8d44272. Its base levels and their sign-off ran without an edit.
Its respin ran with the routing rounds of d1c49df and then of 17085f7,
each pulled in before the stage that reads it, and the respin's sign-off
and the hand-off steps were run again after the second mend. Its slice is
byte-identical to S12's. Both respin configurations end OPEN as the base
does.
S12 is in the record Four Port Faults and Run S12: one ``make -j2 signoff``
of the RTL of 574155e in a new clone with an empty build folder, started at
979aaa4. It failed in the slice's change stage, was stopped by hand when the
slice's final stage missed setup, and was taken up in the same folder after
each fix of the flow (223a04b, 2ad629a). It failed again on the respin
slice's change, and the top then went on alone to detailed routing. The
slice's sign-off then failed its slew check; the slice's slew repair after
a whole change route (01324cd) was run on its change database, the top was
built again on the repaired slice and stopped when the session's work was
landed. The slice's sign-off is open only on mutants. Its rows are the
first of the RTL of 574155e; the top row is from the first top, on the
slice before the slew repair.
A is in the record Release 1.1.1, Runs A and B: one ``make -j2 signoff``
of 3df893e in a new clone with an empty build folder, alone on the machine
and without an edit while it ran (12,898 s, exit 0), the release build of
release 1.1.1. Every stage output equals that of trial build B1 (record
Repeatable Builds, section 4) except the top's timing views, which now
leave out the input driver, and the flow-margin SDC, whose derates now
stand sorted. Its hand-off manifest is committed as ``handoff.sha256``.
B, in the same record, is the second build of 3df893e: ``make -j2 handoff
NUM_THREADS=8`` from another empty build folder, alone on the machine
(11,920 s, exit 0). Its hand-off equals run A's manifest in all 67 files,
and its 142 stage outputs are byte-identical to run A's. It ran no
sign-off; its rows give the flow's final report, whose hold at FF keeps
the flow's port hold margin at the top (run A's sign-off reads +8.5 ps on
the same database).
S11 is in the record Release 1.1 and Run S11: one ``make -j2 signoff`` of 9ee04cf in a new
clone with an empty build folder, alone on the machine and without an edit
while it ran (15,228 s, exit 0), the run of release 1.1. Its slice equals
S9's and S10's; its top differs from S10's from the clock-tree stage on.
The record Repeatable Builds repeats single stages of S11 from its
databases, traces where the top stopped repeating, and gives the fixes of
the flow that followed release 1.1, with trial builds B1 and B2 of one
commit compared file by file.
S10 is in the record Hold Buffers of the Top and Run S10: one ``make -j2 signoff`` of d86bf3e in a new
clone with an empty build folder, alone on the machine and without an edit
while it ran (12,671 s). T1 to T3 are the three attempts at the top's
hold buffers before it, each on S9's slice in a folder of its own: T1 was
judged at global route, T2 and T3 at their final databases read as sign-off
reads them (T3 took T2's change-stage database). S10's top equals T3's.
S9 is in the record Hand-off Constraints, Final Report and Run S9: one ``make -j2 signoff`` of 6aab603 in a new
clone with an empty build folder, alone on the machine and without an edit
while it ran (10,119 s), the run of release 1.0.1. Its netlists, pictures
and sign-off figures equal S8's. S8 is in the record The Register Port's Hold Miss and Run S8: one ``make -j2 signoff`` in a new clone with
an empty build folder, from a6b481f, resumed twice in the same folder (at
b68eed4 and f59f4e0, which changed no stage's input; 991f44e, a pending
row, came in during the sign-off steps). S7 is in the record Flat Timing, the Respin's Routing and Run S7. Its slice was rebuilt at 48d0fc5 and came out
byte-identical to S5's. S7a is its first top, built at 48d0fc5, whose
sign-off was killed for want of memory during DRC after slack had failed.
S7's top was built again from the change stage (5d1050a) and the final
stage (172aa97) in a second folder on a copy of the slice and moved into
the build folder, where ``make -j2 signoff`` at 172aa97 found every stage
up to date and ran the sign-off steps. S5 and S6 are in the record Top Closure, Runs S5 and S6. S6 rebuilt the top from its clock tree
on S5's slice and placement. S5: an empty build folder, the slice and the top
to detailed routing at 42285e4, and the top's change stage taken up again
from its routed database at the commits up to 2ea80aa. S3 and S4 are in
the record Top Closure by Class, Runs S3 and S4. S3's DRC column counts the markers
that its change stage's second detailed route left when it stopped. S4 ran
from an empty build folder; its top was rebuilt from the clock tree at
2b73368 and judged by sign-off on its routed database before the change
stage, which did not converge.

"Work tree" marks runs on uncommitted RTL or flow scripts between two
commits; their changes landed in a later commit. P6, P7 and F1 ran on the RTL that landed in
242fc6e, with P6 and P7 before setup repair joined the placement stage. F1 is ``make place-slice abstract-slice
place-top`` at 8 threads. The top in F1 is timed with the slice's timing
model from the placed slice, which leaves out the paths inside the slice.

S1 is ``make views-slice views-top`` at 10 to 12 threads on the retimed
RTL with spares, scan and the resized slice (125.4 x 72.4 um). Its slice
figures are from the final stage on parasitics extracted by OpenRCX after
the engineering change; the DRC column counts the router's markers (one
short into a register file's M4 obstruction). Its slice was placed at
+28.3 ps, and the tree stage read +8.9 ps of setup and +13.6 ps of hold.
The top in S1 is timed with the routed slice's timing views; its routed
row is from the change stage's first extraction, in the flow's session that
also times the scan paths, before any repair.

Synthesis in F1 gave 17,464 cells and 2,077 flip-flops for the slice and
8,439 cells and 3,199 flip-flops for the top, all flip-flops scan, with no
SLVT cells. The slice was placed at 45.1% utilization of its 129 x 77.5 um
outline; the outline is resized once the clock tree and repair give the
final cell area.

S2 is ``make views-slice views-top`` at 8 threads on the resized slice
(121.9 x 70.5 um) with port buffers, the top's clock balance and the fixed
top constraints; both levels then ran the whole sign-off. Its rows give
sign-off's slack (the top's hold at FF), and the DRC column the router's
markers. The flow and scripts are those of 864aed5 and 41a3f03 (the top's
clock balance), with the sign-off configuration of later commits.

2 Release Runs
==============

Release 1.1.1, tagged ``release-1.1.1``, carries run A's databases; run
B, a second build of the same commit, matched run A's hand-off manifest.
Each configuration's row of ``signoff.csv`` was renewed by a record run on
run A's build, and ``signoff run --release`` then ran on each configuration
into a folder of its own (record Release 1.1.1, Runs A and B, section 5).

.. table:: Release runs on run A's build

   ======================  ============  =============  ==========================================  ======
   Configuration           Verdict       Checks passed  Failed                                      Time
   ======================  ============  =============  ==========================================  ======
   ``tps_slice``           SIGNOFF FAIL  28             mutants, 25 of 30 (at least 26)             918 s
   ``tps_slice_respin``    SIGNOFF FAIL  29             mutants, as the base                        1319 s
   ``tps_top``             SIGNOFF FAIL  29             levels: the slice's release report is FAIL  2580 s
   ``tps_top_respin``      SIGNOFF FAIL  30             levels: the respin slice's report is OPEN   2613 s
   ======================  ============  =============  ==========================================  ======

Release 1.1 is named on run S11's databases. Each configuration's row of
``signoff.csv`` comes from a record run in which no check was killed (the
slices' on S9's build, the tops' on S10's), and S11's own runs passed
``record`` against them. ``signoff run --release`` then ran on each
configuration into a folder of its own, the slices first.

.. table:: Release runs of release 1.1 on run S11

   ======================  ============  =============  ==================================================================
   Configuration           Verdict       Checks passed  Failed
   ======================  ============  =============  ==================================================================
   ``tps_slice``           SIGNOFF FAIL  28             ``mutants``, open in the ordinary run (25 of 30 caught against 26)
   ``tps_slice_respin``    SIGNOFF FAIL  29             ``mutants``, as the base
   ``tps_top``             SIGNOFF FAIL  29             ``levels``, its slice's release report being FAIL
   ``tps_top_respin``      SIGNOFF FAIL  30             ``levels``, as the base
   ======================  ============  =============  ==================================================================

Run S10's build was judged by ``signoff run --release`` after record runs
renewed the tops' rows (the record Hold Buffers of the Top and Run S10, section 3.4). Release 1.1 is
not named on it, because S10's ``make signoff`` failed the spare check,
which was corrected after the run. The table gives those release runs.

.. table:: Release runs on run S10

   ======================  ============  =============  ==================================================================
   Configuration           Verdict       Checks passed  Failed
   ======================  ============  =============  ==================================================================
   ``tps_slice``           SIGNOFF FAIL  28             ``mutants``, open in the ordinary run (25 of 30 caught against 26)
   ``tps_slice_respin``    SIGNOFF FAIL  29             ``mutants``, as the base
   ``tps_top``             SIGNOFF FAIL  29              ``levels``, its slice's release report being FAIL
   ``tps_top_respin``      SIGNOFF FAIL  30              ``levels``, as the base
   ======================  ============  =============  ==================================================================


A release is named on the databases of one run. Release 1.0.1 is named on
run S9's. Each configuration's row of ``signoff.csv`` was recorded first by
an ordinary ``signoff run --record`` on S9's build, and ``signoff run
--release`` then ran on each configuration. The record runs are in
the record Hand-off Constraints, Final Report and Run S9, section 3, with the one whose routing check was killed for
want of memory. The table gives the release runs of release 1.0.1.

.. table:: Release runs of release 1.0.1 on run S9

   ======================  ============  =============  ==================================================================
   Configuration           Verdict       Checks passed  Failed
   ======================  ============  =============  ==================================================================
   ``tps_slice``           SIGNOFF FAIL  28             ``mutants``, open in the ordinary run (25 of 30 caught against 26)
   ``tps_slice_respin``    SIGNOFF FAIL  29             ``mutants``, as the base
   ``tps_top``             SIGNOFF FAIL  29             ``levels``, its slice's release report being FAIL
   ``tps_top_respin``      SIGNOFF FAIL  30             ``levels``, as the base
   ======================  ============  =============  ==================================================================

Release 1.0, named on run S8's databases, drew the same verdicts.
