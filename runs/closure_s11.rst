.. ------------------------------------------------------------------------------
.. closure_s11.rst
.. Release 1.1 and run S11
.. ------------------------------------------------------------------------------

========================================
Release 1.1 and Run S11
========================================

1 Run S11
=========

Run S11 is one ``make -j2 signoff NUM_THREADS=8`` of ``9ee04cf`` in a new
clone with an empty build folder, alone on the machine and with no edit
while it ran. It took 15,228 s and exited 0: every step passed.

``9ee04cf`` holds the flow of run S10 (``d86bf3e``) with two later changes
that S10 lacked: the spare check that follows lockup latches, and the
tops' rows of ``runs/signoff.csv`` renewed from S10's record runs (record
Hold Buffers of the Top and Run S10, sections 3.3 and 3.4).

1.1 The slice
-------------

The slice came out as in S9 and S10. Its netlist, DEF and views are
byte-identical to theirs, and its GDS gives the same MD5 digest once the
dates that the GDS writer stamps on the library and its cells are set to
zero::

    1ce8891704721fdcefd5e619c9549456  tps_slice/final.v       (S9, S10, S11)
    a47544a5308822f514a7caa8f6802a44  tps_slice/final.def     (S9, S10, S11)
    b32c21d130ca5a4f307657988585aa10  tps_slice/final.gds     (S9, S10, S11, dates zeroed)

1.2 The top
-----------

The top is not byte-identical to S10's. Its floorplan, global placement
and placement databases equal S10's; the clock-tree stage's databases
differ. Every line of the two clock-tree logs is the same up to the
mirroring step after the last legalisation, which mirrored 4,625 cells in
S11 and 4,626 in S10::

    S10: [INFO DPL-0020] Mirrored 4626 instances
         [INFO DPL-0022] HPWL after           497316.7 u
    S11: [INFO DPL-0020] Mirrored 4625 instances
         [INFO DPL-0022] HPWL after           497316.4 u

So ``optimize_mirroring`` did not repeat on the same input at the same
thread count, and every later stage of the top moved with it. Read with
OpenDB, the two clock-tree databases hold the same 20,645 instances at the
same locations, and differ in one orientation: the flop
``boundary[0].rate_data_out[18]_reg`` at (50.112, 121.230) um stands R180
in S10 and MX in S11. Why the mirroring step chose differently was not
traced. The change stage inserted no hold buffer where S10's
inserted 2, and the last hold stage 2 where S10's inserted 1; the top
places 18,467 cells in both, 459 of them the kit's hold buffers.

2 Figures before and after
==========================

The table compares the top of release 1.0.1 (run S9) with that of release
1.1 (run S11), with S10 beside them. Sign-off's figures come from its
report of each run; the flow's view is ``final_flow_margins.rpt``; flat
timing from ``make flat-timing``; the spread from ``tools/check_clocks.tcl``.

.. table:: The top in releases 1.0.1 and 1.1

   ======================================  ==================  ==================  ==================
   Figure                                  S9 (1.0.1)          S10                 S11 (1.1)
   ======================================  ==================  ==================  ==================
   hold buffers                            3,014 BUFx2         459 HB4xp67         459 HB4xp67
   cells placed                            21,081              18,467              18,467
   cell area                               3,258.8 um2         3,081.3 um2         3,081.3 um2
   utilization, sign-off                   70.27%              70.10%              70.10%
   power at TT                             485.3 mW            485.1 mW            485.0 mW
   spare share of the cell area            4.25%               4.49%               4.49%
   setup at SS, top's sign-off             +0.351 ps           +8.193 ps           +8.423 ps
   hold at FF, top's sign-off              +7.314 ps           +7.763 ps           +4.797 ps
   setup at SS, flow's view                +0.351 ps           +8.193 ps           +8.423 ps
   hold at FF, flow's view                 +2.402 ps           +4.158 ps           +4.287 ps
   flat timing, func, setup and hold       +0.4, +5.1 ps       +8.2, +5.1 ps       +8.4, +4.8 ps
   flat timing, shift, setup and hold      +808.2, +5.1 ps     +807.1, +5.1 ps     +804.7, +4.8 ps
   port skew at FF (sign-off)              51.8 ps             39.0 ps             38.6 ps
   top registers from the target, SS       50.7 ps             37.8 ps             39.4 ps
   clock slew at TT                        not read here       33.9 ps             32.5 ps
   IR drop                                 0.90%               0.90%               0.90%
   ======================================  ==================  ==================  ==================

The flow's view and sign-off give the same setup slack at every corner in
S11 (SS +8.423, TT +185.549, FF +233.583 ps) and differ only in hold (FF
+4.287 against +4.797 ps, TT +18.100 against +21.258 ps). The top's worst
hold at FF fell by 3.0 ps against S10's on the new wires, and flat timing's
worst hold is now the top's (+4.8 ps) rather than the slice's (+5.1 ps).

3 Verdicts
==========

.. table:: Sign-off in run S11

   ======================  ============  =============  ======================================
   Configuration           Verdict       Checks passed  Open
   ======================  ============  =============  ======================================
   ``tps_slice``           SIGNOFF OPEN  28             mutants (25 of 30, at least 26)
   ``tps_slice_respin``    SIGNOFF OPEN  29             mutants, as the base
   ``tps_top``             SIGNOFF OPEN  29             levels, with its slice
   ``tps_top_respin``      SIGNOFF OPEN  30             levels, as the base
   ======================  ============  =============  ======================================

``record`` passed at all four on the rows of ``runs/signoff.csv`` (the
slices' from S9's record runs, the tops' from S10's): every figure of S11
lies within its row's band. The project's steps all passed: flat timing in
both modes and revisions, the clock target, the spare check (the top 66 of
66 spare flops on leaves and chains, 4.49% of the cell area, 16.9 um
reach; the slice 20 of 20, 1.59%, 18.7 um) and its bad input, the scan
shift simulation and its self-test, the four-state check, the floorplan
checks, the respin's gate count (slice 5, top 2 spare gates) and GDS XOR,
the hand-off, and the hand-off SDC compare (24 of 24 within 0.5 ps) with
its bad copy.

The respin's change scripts ran unchanged. The slice's change used 5 spare
cells in 4 routing rounds, as in S9 and S10; the top's used 2 spare cells
(``spare_33_16``, ``spare_34_16``) in 2 rounds, against 3 in S10. The
respin top reads +8.426 ps of setup at SS and +4.613 ps of hold at FF.

4 Record and Release Runs
=========================

No record run was made on S11. Each row of ``runs/signoff.csv`` comes from
a record run in which no check was killed: the slices' from S9's, whose
databases S11's slice equals, and the tops' from S10's. S11's own runs
passed ``record`` against them.

``signoff run --release`` then ran on each configuration into a folder of
its own, the two slices side by side and then the two tops side by side,
since the tops read their slices' reports.

.. table:: Release runs of release 1.1 on run S11

   ======================  ============  =============  ==========================================  ======
   Configuration           Verdict       Checks passed  Failed                                      Time
   ======================  ============  =============  ==========================================  ======
   ``tps_slice``           SIGNOFF FAIL  28             mutants, 25 of 30 (at least 26)             669 s
   ``tps_slice_respin``    SIGNOFF FAIL  29             mutants, as the base                        693 s
   ``tps_top``             SIGNOFF FAIL  29             levels: the slice's release report is FAIL  1996 s
   ``tps_top_respin``      SIGNOFF FAIL  30             levels, as the base                         2022 s
   ======================  ============  =============  ==========================================  ======

Release 1.1 is named on S11: the commit that records it is tagged
``release-1.1``. It adds only records to ``9ee04cf``.

5 Not Done
==========

* No configuration is signed off. The slice's mutant bar stays at 25 of 30
  against 26, with the survivors 7, 11, 23, 25 and 27; the bench is locked
  and was not changed.
* The top's layout does not repeat exactly from the same commit at the same
  thread count (section 1.2). A release therefore rebuilds to a layout
  that passes the same checks but is not the same.
* The top's hold margin at FF is +4.797 ps, 3.0 ps less than S10's on the
  same flow.
* The clock check again counted 1,237 die port registers against S9's
  1,238; the difference was not traced.
