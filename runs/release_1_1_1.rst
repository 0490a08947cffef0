.. ------------------------------------------------------------------------------
.. release_1_1_1.rst
.. Release 1.1.1: runs A and B
.. ------------------------------------------------------------------------------

========================================
Release 1.1.1, Runs A and B
========================================

1 Run A
=======

Run A is one ``make -j2 signoff NUM_THREADS=8`` of ``3df893e`` in a new
clone with an empty build folder, alone on the machine and with no edit
while it ran. It started at 20:37 UTC, took 12,898 s and exited 0: every
step passed. Its build folder is ``/var/cache/r13a_build``, linked as
``build`` in the clone ``/work/r13a``.

``3df893e`` holds the flow of the trial builds B1 and B2 (``1949f7c``,
record Repeatable Builds, section 4) with two later changes, both in
section 2 below:

* the top's timing views are written without the driving cell on its
  inputs, as the slice's already were;
* the finish stage's copy of the constraints (``final_flow_margins.sdc``)
  has its library-cell derates sorted, as the hand-off SDC had.

1.1 Run A against trial build B1
--------------------------------

Every stage output of run A's build folder was compared by MD5 with B1's
(databases after each stage, netlists, DEF, SPEF, LEF, Liberty, SDC, GDS
and the hand-off manifest): 144 files stand in both folders, and 128 of
them are equal. The 16 that differ are those that the two changes of
``3df893e`` write, and one self-test file:

* the top's three timing views, in the base and the respin, and their six
  copies in the hand-off (section 2), and with them the hand-off manifest;
* ``final_flow_margins.sdc`` of the slice and the top, whose derates now
  stand sorted;
* ``respin/self_test/moved_cell.gds``, the copy with one moved cell that
  the GDS XOR's self-test writes with klayout, which stamps its dates of
  writing into it (936 bytes, all in date records); it is neither a stage
  output nor a hand-off file.

Every database from the floorplan to the final stage is equal at both
levels and in both revisions, and so are both levels' netlists, DEF, SPEF,
GDS, LEF and the slice's views. The top's clock-tree stage mirrored the
same cells as in B1 and B2. 38 files stand only in run A's folder: the
sign-off steps' inputs and outputs (flat timing, clock check, scan shift)
and the respin's synthesis for sign-off, which B1 did not run.

The project's compare of run A's hand-off against B1's manifest named
exactly the six views::

    differs  base/tps_top/tps_top_ff.lib
    differs  base/tps_top/tps_top_ss.lib
    differs  base/tps_top/tps_top_tt.lib
    differs  respin/tps_top/tps_top_ff.lib
    differs  respin/tps_top/tps_top_ss.lib
    differs  respin/tps_top/tps_top_tt.lib
    FAIL r13a_build/handoff: 6 of the files differ from ra_build/handoff/MANIFEST.sha256

Run A's manifest is committed as ``runs/handoff.sha256``, unchanged: 67
files, written by ``tools/handoff_manifest.py`` during the run.

2 The top's timing views
========================

``write_timing_model`` counts the driving cell set on an input into every
arc of the view it writes. The slice's constraints have left the driver
out of the session that writes its views since the flow's first commits;
the top's did not, although the Integration Notes, section 9, said that
every view was written without it. So the top's views in releases 1.0 to 1.1 carried a
``BUFx2`` driver on the clock and data inputs, which chip integration
would then count a second time.

On B1's routed top, the FF view was written once more by the changed
stage (at 4 threads) in a folder of its own, and compared with B1's view
arc by arc. Run A later wrote the same file byte for byte at 8 threads.

=============================================  ==================
Arcs of ``tps_top_ff.lib``                     B1 less new (ps)
=============================================  ==================
clock-to-output (``rising_edge``), 1,288 rows  +18.9 to +19.3
clock insertion, min and max                   +17.7 to +19.2
setup constraints, 683 rows each edge          -15.8 to +10.7
hold constraints, 681 rows each edge           -10.1 to +16.8
=============================================  ==================

So the old view gave every output 19 ps more clock-to-output than the
block has without a driver, which hides up to 19 ps of hold at the
chip's registers behind it. The hand-off SDC, written by the same session
type from the constraints with the driver (which it keeps as the port
environment), was byte-identical to B1's. Only the six top views (three
corners, two revisions) change in the hand-off.

3 Figures
=========

The table compares the top of release 1.1 (run S11) with run A. Sign-off's
figures come from each run's report; the flow's view is
``final_flow_margins.rpt``; flat timing from the step ``flat_timing``; the
spread from the step ``check_clocks``; the spare share from
``check_final``.

.. table:: The top in release 1.1 and run A

   ======================================  ==================  ==================
   Figure                                  S11 (1.1)           A (1.1.1)
   ======================================  ==================  ==================
   hold buffers                            459 HB4xp67         465 HB4xp67
   cells placed                            18,467              18,473
   cell area                               3,081.3 um2         3,081.9 um2
   utilization, sign-off                   70.10%              70.10%
   SLVT share                              3.2%                3.3%
   power at TT                             485.0 mW            485.1 mW
   spare share of the cell area            4.49%               4.49%
   wire length                             511,103 um          511,088 um
   setup at SS, top's sign-off             +8.423 ps           +14.912 ps
   hold at FF, top's sign-off              +4.797 ps           +8.459 ps
   setup at SS, flow's view                +8.423 ps           +14.912 ps
   hold at FF, flow's view                 +4.287 ps           +3.512 ps
   flat timing, func, setup and hold       +8.4, +4.8 ps       +13.5, +5.1 ps
   flat timing, shift, setup and hold      +804.7, +4.8 ps     +804.6, +5.1 ps
   port skew at FF (sign-off)              38.6 ps             38.5 ps
   top registers from the target, SS       39.4 ps             38.4 ps
   clock slew at TT                        32.5 ps             32.4 ps
   IR drop                                 0.90%               0.90%
   ======================================  ==================  ==================

The top's layout moved from S11's at placement, since the slice's change
stage now routes on a database without access points (record Repeatable
Builds, section 4) and the slice's views moved with it. Run A's top is B1's
top. Flat timing's worst setup in ``func`` is now the slice's (+13.5 ps),
with the top's own at +14.9 ps; its worst hold is the slice's (+5.1 ps).
The flow's hold view at FF reads 4.9 ps less than sign-off, as the flow
keeps its port hold margin (Integration Notes, section 7).

The slice barely moved: setup at SS +13.523 ps (S11 +13.521), hold at FF
+5.063 ps (the same), 20,435 cells, 2,622.96 um2 and SLVT 6.3% as in S11,
wire length 175,765.8 um against 175,765.8 um and 272,932 vias against
272,955.

4 Verdicts
==========

The verdicts are those of S11.

.. table:: Sign-off in run A

   ======================  ============  =============  ======================================
   Configuration           Verdict       Checks passed  Open
   ======================  ============  =============  ======================================
   ``tps_slice``           SIGNOFF OPEN  28             mutants (25 of 30, at least 26)
   ``tps_slice_respin``    SIGNOFF OPEN  29             mutants, as the base
   ``tps_top``             SIGNOFF OPEN  29             levels, with its slice
   ``tps_top_respin``      SIGNOFF OPEN  30             levels, as the base
   ======================  ============  =============  ======================================

``record`` passed at all four on the rows then committed (the slices' from
S9's record runs, the tops' from S10's). The project's steps all passed:
flat timing in both modes and revisions, the clock target (1,237 die port
registers, as in S10 and S11), the spare check (top 66 of 66 spare flops
on leaves and chains, 4.49% of the cell area, 16.9 um reach; slice 20 of
20) and its bad input, the scan shift simulation and its self-test, the
four-state check, the floorplan checks, the respin's gate count (slice 5,
top 2 spare gates, and the self-test's 31 rejected) and GDS XOR, the
hand-off, the hand-off SDC compare (24 of 24 within 0.5 ps) and its bad
copy, and the manifest's self-test.

The respin's change scripts ran unchanged. The slice's change used the 5
spare cells of S11 in 3 routing rounds (14, then 8, then 0 markers that the
base does not have); the top's used ``spare_33_16`` and ``spare_34_16`` in
3 rounds. The respin slice reads +13.544 ps of setup at SS and +5.074 ps of
hold at FF, the respin top +14.912 and +8.436 ps.

5 Record and release runs
=========================

Run A moved the layout at both levels, so every row of
``runs/signoff.csv`` was renewed by an ordinary ``signoff run --record`` on
run A's build, each configuration into a folder of its own
(``build/signoff_record/NAME``). ``signoff run --release`` then ran on each
configuration into ``build/signoff_release/NAME``. The base top reads its
slice's report from the folder beside its own; the respin top reads the
respin slice's report of the ordinary run, as its configuration names.

5.1 Memory
----------

The first attempt followed S10: the slices' record runs side by side, then
the tops' record runs beside the slices' release runs, four at once. In S10
that peaked at 36 of 47 GB. This time the kernel ran out of memory three to
four minutes in, while the tops ran their first checks: it killed both
tops' sign-off processes (exit 137) and, in the respin slice's release run,
the router of the check ``routing``::

    error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 29 STEP 2428 ;;

That release run then failed ``routing`` as well as ``mutants``. The
script then started the two tops' release runs on the old rows; they were
stopped six minutes in. None of those five runs is counted. The slices'
record runs had ended before the four began, and the base slice's release
run ended with no check killed, so it stands.

The second attempt ran the tops' record runs side by side, with the respin
slice's release run beside them at the highest OOM score, so that the
kernel would take it rather than a top. It did so two minutes in, with 595
MB free; the tops ran on. The respin slice's release run ran a third time
beside the tops' later checks, and ended with no check killed. Logged every
20 s, the two tops alone used up to 40.7 GB of the 47 GB, and 45.4 GB with
that third run beside them; the release runs of the two tops then ran side
by side with nothing else.

5.2 Record runs
---------------

.. table:: Record runs on run A's build

   ======================  ======================  =============  ======
   Configuration           Verdict                 Checks passed  Time
   ======================  ======================  =============  ======
   ``tps_slice``           SIGNOFF OPEN (mutants)  27             690 s
   ``tps_slice_respin``    SIGNOFF OPEN (mutants)  28             719 s
   ``tps_top``             SIGNOFF OPEN (levels)   28             2820 s
   ``tps_top_respin``      SIGNOFF OPEN (levels)   29             2824 s
   ======================  ======================  =============  ======

No check of these four was killed (``record`` itself is not applicable in a
record run). The rows moved:

* top: cell area 3,081.28 to 3,081.89 um2, setup slack 8.193 to 14.912 ps,
  hold slack 7.763 to 8.459 ps, power 485.056 to 485.052 mW, wire length
  511,046 to 511,088 um; the respin top likewise (setup 14.912 ps, hold
  8.436 ps, wire length 511,137 um);
* slice: setup slack 13.521 to 13.523 ps; respin slice: setup slack 13.542
  to 13.544 ps, power 58.5034 to 58.5033 mW, wire length 175,913 to
  175,909 um.

5.3 Release runs
----------------

.. table:: Release runs on run A's build

   ======================  ============  =============  ==========================================  ======
   Configuration           Verdict       Checks passed  Failed                                      Time
   ======================  ============  =============  ==========================================  ======
   ``tps_slice``           SIGNOFF FAIL  28             mutants, 25 of 30 (at least 26)             918 s
   ``tps_slice_respin``    SIGNOFF FAIL  29             mutants, as the base                        1319 s
   ``tps_top``             SIGNOFF FAIL  29             levels: the slice's release report is FAIL  2580 s
   ``tps_top_respin``      SIGNOFF FAIL  30             levels: the respin slice's report is OPEN   2613 s
   ======================  ============  =============  ==========================================  ======

Each ended as the ordinary runs left it: the slices fail ``mutants``, and
each top fails ``levels`` alone, on its slice's report. No check of these
four was killed; the respin slice's is its third run (section 5.1), and the
base slice's ran beside the first attempt's tops. The base slice's
release run took longer than S11's (669 s) because it shared the machine.

6 Run B
=======

Run B, a second build of ``3df893e`` from another empty build folder at 8
threads through the hand-off of both levels and both revisions, has not
run. Run A and its record and release runs took the session's time, and
run B's build (about 3.5 hours) would not have ended before the session's
stop, which ends every run. Until it has run and its hand-off has passed
``make check-handoff-manifest`` against ``runs/handoff.sha256``, release
1.1.1 is not tagged.

What stands for repeatability meanwhile is the record Repeatable Builds
(B1 and B2, one commit, 67 equal hand-off files) and section 1.1 above:
run A, built from a later commit whose changes touch only the views and
the SDC writers, equals B1 in every other stage output.

7 Not done
==========

* Run B has not run, and release 1.1.1 is not tagged (section 6).
* No configuration is signed off. The slice's mutant bar stays at 25 of 30
  against 26, with the survivors 7, 11, 23, 25 and 27; the bench is locked
  and was not changed.
* The top's views of releases 1.0 to 1.1 carried the input driver
  (section 2). They are not rebuilt under those tags; the tags keep their
  flow.
* The GDS XOR's self-test copy ``moved_cell.gds`` still carries klayout's
  dates of writing. It is not a hand-off file and is not in the manifest.
* The top's SS and TT views were not compared with B1's arc by arc; only
  the FF view was (section 2). All six differ from B1's by checksum.
