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
while it ran. It started at 20:37 UTC on 26 December 2026, took 12,898 s
and exited 0: every step passed. Its build folder is
``/var/cache/r13a_build``, linked as ``build`` in the clone ``/work/r13a``.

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

Run B is a second build of ``3df893e``: a new clone (``/work/r14b``) with
another empty build folder (``/var/cache/r14b_build``), built with ``make
-j2 handoff NUM_THREADS=8`` through the hand-off of both levels and both
revisions. It started at 02:50 UTC on 27 December 2026 (run A: 20:37 UTC on
26 December), with nothing else running, took 11,920 s and exited 0.
Nothing was edited while it ran; the only other work on the machine was one
read-only checksum pass over its build folder at ``nice 19``, about two
hours in. Its routing stages took longer than run A's (the top's detailed
routing 2,041 s against 1,640 s), with the same results.

Run B's hand-off passed the project's compare against the committed
manifest of run A::

    $ make check-handoff-manifest HANDOFF_MANIFEST=/work/main/runs/handoff.sha256
    PASS build/handoff: 67 files equal to /work/main/runs/handoff.sha256

(The clone of ``3df893e`` has no ``runs/handoff.sha256`` yet, since the
manifest was committed after it, so the compare was pointed at the
committed file of ``main``.) Run B's own ``MANIFEST.sha256`` is byte-identical to
``runs/handoff.sha256``. The hand-off files of both builds, side by side
(SHA-256, first sixteen characters; run A, then run B)::

    ff653b55f40591e3  ff653b55f40591e3  equal   base/tps_slice/final.gds
    562af0b4793fd580  562af0b4793fd580  equal   base/tps_slice/final.odb
    a0e4a64b17fc0624  a0e4a64b17fc0624  equal   base/tps_slice/final.spef
    ac23f1c14fa744a4  ac23f1c14fa744a4  equal   base/tps_slice/final.v
    af5577efd2c7ec43  af5577efd2c7ec43  equal   base/tps_slice/func_ff.sdc
    ba1a57bc0d4df35a  ba1a57bc0d4df35a  equal   base/tps_slice/func_ss.sdc
    69ac3df4b2f3e539  69ac3df4b2f3e539  equal   base/tps_slice/func_tt.sdc
    ce733c4068aa0ce5  ce733c4068aa0ce5  equal   base/tps_slice/shift_ff.sdc
    eabd821384185c29  eabd821384185c29  equal   base/tps_slice/shift_ss.sdc
    a29c9525f0d33a80  a29c9525f0d33a80  equal   base/tps_slice/shift_tt.sdc
    a4a6bd688cc51dfe  a4a6bd688cc51dfe  equal   base/tps_slice/tps_slice.lef
    498e791d682199bc  498e791d682199bc  equal   base/tps_slice/tps_slice_ff.lib
    cf699b7b14ee5ad8  cf699b7b14ee5ad8  equal   base/tps_slice/tps_slice_ss.lib
    1ca110ba84214ab5  1ca110ba84214ab5  equal   base/tps_slice/tps_slice_tt.lib
    d712444ec62e16e6  d712444ec62e16e6  equal   base/tps_top/final.gds
    8585523332fa527d  8585523332fa527d  equal   base/tps_top/final.odb
    0ff974a7e3da5289  0ff974a7e3da5289  equal   base/tps_top/final.spef
    0ae2465de8d9aa28  0ae2465de8d9aa28  equal   base/tps_top/final.v
    28ca990447bbff4e  28ca990447bbff4e  equal   base/tps_top/func_ff.sdc
    ccb90f1b346dd6cb  ccb90f1b346dd6cb  equal   base/tps_top/func_ss.sdc
    e78da18c115553af  e78da18c115553af  equal   base/tps_top/func_tt.sdc
    a01394f4d82cd670  a01394f4d82cd670  equal   base/tps_top/shift_ff.sdc
    f30485e9f743f644  f30485e9f743f644  equal   base/tps_top/shift_ss.sdc
    0c74dc5016a80b36  0c74dc5016a80b36  equal   base/tps_top/shift_tt.sdc
    8f6c442f4ec36741  8f6c442f4ec36741  equal   base/tps_top/tps_top.lef
    c1c84ec27754835c  c1c84ec27754835c  equal   base/tps_top/tps_top_ff.lib
    f47bce9ce4ac5386  f47bce9ce4ac5386  equal   base/tps_top/tps_top_ss.lib
    36501674aed5fe24  36501674aed5fe24  equal   base/tps_top/tps_top_tt.lib
    de04603c549214e0  de04603c549214e0  equal   respin/eco/README.rst
    548443bead208189  548443bead208189  equal   respin/eco/check_routing.tcl
    25171409bc8c2549  25171409bc8c2549  equal   respin/eco/credit_stall_at_two.patch
    0199d2aa37024579  0199d2aa37024579  equal   respin/eco/credit_stall_at_two.tcl
    0be84d8fe7a29976  0be84d8fe7a29976  equal   respin/eco/metal_change.tcl
    5224604794dd9b24  5224604794dd9b24  equal   respin/eco/pin_access.tcl
    027395dde2885691  027395dde2885691  equal   respin/eco/report_timing.tcl
    2beb70d606743507  2beb70d606743507  equal   respin/eco/route_rounds.tcl
    a04b8f62bfc60980  a04b8f62bfc60980  equal   respin/eco/sticky_clamp_bit.patch
    e5d0c6e8f55540c2  e5d0c6e8f55540c2  equal   respin/eco/sticky_clamp_bit.tcl
    2e05183b753e89c0  2e05183b753e89c0  equal   respin/eco/views.tcl
    569033b545e07377  569033b545e07377  equal   respin/tps_slice/final.gds
    8fb4275f7f5db749  8fb4275f7f5db749  equal   respin/tps_slice/final.odb
    43e721bfcd5a8146  43e721bfcd5a8146  equal   respin/tps_slice/final.spef
    554e0fee795b5cbe  554e0fee795b5cbe  equal   respin/tps_slice/final.v
    472fff4cd118c3aa  472fff4cd118c3aa  equal   respin/tps_slice/func_ff.sdc
    ba1a57bc0d4df35a  ba1a57bc0d4df35a  equal   respin/tps_slice/func_ss.sdc
    652820ede4878609  652820ede4878609  equal   respin/tps_slice/func_tt.sdc
    32cb495615ab92cd  32cb495615ab92cd  equal   respin/tps_slice/shift_ff.sdc
    41825138d6755892  41825138d6755892  equal   respin/tps_slice/shift_ss.sdc
    54b194e95d3dc97e  54b194e95d3dc97e  equal   respin/tps_slice/shift_tt.sdc
    a4a6bd688cc51dfe  a4a6bd688cc51dfe  equal   respin/tps_slice/tps_slice.lef
    01c0fe706934d57c  01c0fe706934d57c  equal   respin/tps_slice/tps_slice_ff.lib
    4fcef4b22b9d05f0  4fcef4b22b9d05f0  equal   respin/tps_slice/tps_slice_ss.lib
    e7caf25e93c8b8ce  e7caf25e93c8b8ce  equal   respin/tps_slice/tps_slice_tt.lib
    9def52803fef3622  9def52803fef3622  equal   respin/tps_top/final.gds
    2850380a7dd9ec54  2850380a7dd9ec54  equal   respin/tps_top/final.odb
    2c4e03da9b025814  2c4e03da9b025814  equal   respin/tps_top/final.spef
    1dcd886ab4958157  1dcd886ab4958157  equal   respin/tps_top/final.v
    1f49d1426e6808b1  1f49d1426e6808b1  equal   respin/tps_top/func_ff.sdc
    fee85b996b9ca5ad  fee85b996b9ca5ad  equal   respin/tps_top/func_ss.sdc
    88159b6284f298e8  88159b6284f298e8  equal   respin/tps_top/func_tt.sdc
    1dc7c56521f3c520  1dc7c56521f3c520  equal   respin/tps_top/shift_ff.sdc
    b6032fe58030007f  b6032fe58030007f  equal   respin/tps_top/shift_ss.sdc
    58396d71da7f1b8a  58396d71da7f1b8a  equal   respin/tps_top/shift_tt.sdc
    8f6c442f4ec36741  8f6c442f4ec36741  equal   respin/tps_top/tps_top.lef
    2ecbd2d6f2d521b9  2ecbd2d6f2d521b9  equal   respin/tps_top/tps_top_ff.lib
    f53f94bdec67615e  f53f94bdec67615e  equal   respin/tps_top/tps_top_ss.lib
    de004ff14ff76009  de004ff14ff76009  equal   respin/tps_top/tps_top_tt.lib

Every stage output was then compared by MD5, as in section 1.1. 142 files
stand in both build folders, and all 142 are equal: the databases after
every stage of the slice and the top (nine each), the respin's databases
at both levels, the netlists, DEF, SPEF, GDS, LEF and Liberty views of
both levels and revisions, both ``final_flow_margins.sdc`` files with
their sorted derates, every hand-off SDC, and the manifest. The 40 files
that stand only in run A's folder are those that ``make signoff`` writes
and ``make handoff`` does not: the inputs and outputs of flat timing, the
clock check and the scan-shift simulation in both revisions, the scan and
GDS XOR self-tests' scratch files, and the respin's synthesis for
sign-off (``flow/respin/*/synth.v``).

So two builds of one commit from empty folders at 8 threads give the same
hand-off, file for file, at both levels and in both revisions, and the
flow-margin SDC that differed between B1 and B2 now repeats.

Release 1.1.1 is tagged ``release-1.1.1`` on the commit that adds this
record to the records of run A. That commit changes no flow, script,
constraint or RTL file of ``3df893e``: it adds records, the committed
manifest, the rows of ``runs/signoff.csv``, the pictures and documents.

6.1 Tags
--------

The checkout in which run B was recorded held no tags: ``release-1.0``,
``release-1.0.1`` and ``release-1.1`` were gone, with no remote to fetch
them from. ``release-1.0`` (``40303ee``) and ``release-1.0.1``
(``b890c5d``) were fetched back as the same annotated tag objects from a
clone made for CI on 26 December, which still held them. That clone was
made before ``release-1.1`` was tagged, and no other copy of that tag was
found, so ``release-1.1`` was made again on ``4fe37dc``, the last commit of
run S11's records, which adds only records to ``9ee04cf``. The
Integration Notes, section 13, now list each tag with its full commit, so
that a checkout without tags can make them again.

7 Not done
==========

* No configuration is signed off. The slice's mutant bar stays at 25 of 30
  against 26, with the survivors 7, 11, 23, 25 and 27; the bench is locked
  and was not changed.
* The top's views of releases 1.0 to 1.1 carried the input driver
  (section 2). They are not rebuilt under those tags; the tags keep their
  flow.
* The GDS XOR's self-test copy ``moved_cell.gds`` still carries klayout's
  dates of writing. It is not a hand-off file and is not in the manifest,
  and run B did not write it.
* The top's SS and TT views were not compared with B1's arc by arc; only
  the FF view was (section 2). All six differ from B1's by checksum.
* Run B ran ``make handoff``, not ``make signoff``. The outputs of the
  sign-off steps that only ``make signoff`` writes (flat timing, clock
  check, scan shift, the self-tests) stand in run A alone and were not
  repeated.
* Release 1.1 was not rebuilt from its re-made tag. The tag names a
  commit that adds only records to ``9ee04cf``, from which run S11 was
  built.
* Both builds ran on this one machine with the same installed tools. A
  rebuild on another machine, or with other tool versions, was not tried.
