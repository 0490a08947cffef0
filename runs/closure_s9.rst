.. ------------------------------------------------------------------------------
.. closure_s9.rst
.. Hand-off constraints, final report and run S9
.. ------------------------------------------------------------------------------

==============================================
Hand-off Constraints, Final Report and Run S9
==============================================

1 Causes and Fixes
==================

1.1 The final report
--------------------

``finish.tcl`` wrote ``final.rpt`` in the session that adds the fillers. It
read the constraints before any parasitics, so the port budgets' reference
register was chosen on ideal wires, and it kept the flow's extra hold
uncertainty at the top's input registers. At the top it also came before the
threshold swaps. On S8's top it read -16.5 ps of hold at FF and -222 ps of
hold TNS, where sign-off read +7.3 ps.

The report is now a stage of its own after the swaps
(``flow/final_report.tcl``), one corner a session with ``final.spef`` read
ahead of the constraints, as sign-off reads the level. ``final.rpt`` holds
the sign-off view at SS, TT and FF, and ``final_flow_margins.rpt`` the view
with the flow's margin at SS and FF. The flow's own constraint dump is now
``final_flow_margins.sdc``. On S9 the sign-off view gives sign-off's slack
to the femtosecond at every corner::

    setup_wns_ss_ps   0.351     hold_wns_ss_ps   31.972
    setup_wns_tt_ps 145.976     hold_wns_tt_ps   18.950
    setup_wns_ff_ps 201.082     hold_wns_ff_ps    7.314

The flow-margin view reads +2.4 ps of hold at FF and +234.082 ps of setup,
33.000 ps more than sign-off. ``set_clock_uncertainty -hold`` on the 680
input registers' clock pins replaces the clock's uncertainty at those pins
for setup as well, which is then zero. Every flow stage since S6 has
therefore timed setup into the input registers without the 33 ps. Sign-off
reads the constraints as written, and the top's worst setup path at SS is
inside the port 0 arbiter, so no sign-off figure is affected. The flow was
not changed, because a change would move the layout.

1.2 Hand-off constraints
------------------------

The hand-off folder held copies of the committed constraints, which source
the sign-off environment's helper and read a flow variable.
``flow/handoff_sdc.tcl`` now reads each finished level as sign-off does and
writes the constraints back with ``write_sdc``, one file for each mode and
corner, since the budgets' reference register can differ between corners.
``tools/handoff_sdc_check.sh`` times the hand-off netlist, SPEF and Liberty
of all 24 revisions, levels, modes and corners twice, with the committed
constraints in ``openroad`` and with the hand-off SDC alone in ``sta``.

A first version read the committed constraints in ``sta`` too. There the
helper has no database to tell the register files and slices from
registers, counts their clock pins, and on S8's top picked another
reference at FF: setup +200.536 ps against sign-off's +201.082 ps. The
committed session now runs in ``openroad`` with the LEF views.

In ``shift`` both sessions leave 2,569 endpoints of the top and 344 of the
slice untimed, and the top's figures lie up to 99 ps of setup and 2 ps of
hold from sign-off's. Sign-off reads its own copy of the kit's sequential
libraries, in which the clock arcs of the ``ICGx*`` cells have lost their
``when : "(ENA) + (!ENA * SE)"`` conditions; that is the only difference
between the files. ``shift_ss.sdc`` of S8's top read in ``sta`` against such
a copy gave sign-off's figures exactly (+809.627 ps, +31.972 ps, no endpoint
untimed). Integration Notes, section 9.1 tells the chip team.

1.3 Register-port read data
---------------------------

The interface specification now gives ``csr_rdata`` while ``csr_ack`` is
low, as the frozen RTL shows it (section 9.1): a ``clk_csr`` register that
no reset clears, loaded when ``csr_ack`` rises, and reloaded by the
register-port reset with the last completed access's word. The bench checks
it from the pins at every ``clk_csr`` edge of every run. Copies of the
register port whose read data loads at every edge, clears when the
acknowledge drops, or clears in the register-port reset each fail the
``csr`` or ``resets`` run with the new check's message. A first version
took the power-up value of ``csr_ack`` for an acknowledge and failed under
the all-ones start that the mutant check uses, which let mutants 12 and 29
survive; it now starts at the first acknowledge after a register-port
reset. The top's mutants stay at 26 of 30 and 17 of 20 in control.

2 Run S9
========

Run S9 is one ``make -j2 signoff`` of ``6aab603`` in a new clone with an
empty build folder, at 8 threads, alone on the machine and with no edit
while it ran. It took 10,119 s and exited 0. Every stage's netlist and
picture is byte-identical to S8's. The table gives the sign-off verdicts.

.. table:: Sign-off in run S9

   ======================  ============  =============  ==============================
   Configuration           Verdict       Checks passed  Open
   ======================  ============  =============  ==============================
   ``tps_slice``           SIGNOFF OPEN  28             mutants (25 of 30, at least 26)
   ``tps_top``             SIGNOFF OPEN  29             levels, with the slice
   ``tps_slice_respin``    SIGNOFF OPEN  29             mutants, as the base
   ``tps_top_respin``      SIGNOFF OPEN  30             levels, with its slice
   ======================  ============  =============  ==============================

Every project step passed: flat timing, the clock target, the floorplan and
spare checks and the spare check's bad input, scan shift and its self-test,
the four-state check, the respin's gate count and GDS XOR, the hand-off,
and the hand-off SDC compare and its bad copy. The main figures are those
of S8.

.. table:: Figures of run S9

   =====================  ================  ================
   Figure                 Slice             Top
   =====================  ================  ================
   setup slack, SS        +13.5 ps          +0.351 ps
   hold slack, FF         +5.1 ps           +7.314 ps
   static drop            0.925%            0.900%
   power                  58.5 mW           485.3 mW
   cells placed           20,435            21,081
   cell area              2,623.0 um2       3,258.8 um2
   clock slew at TT       22.0 ps           32.0 ps
   =====================  ================  ================

3 Records and Release Runs
==========================

``signoff run --release`` refuses ``--record``, so each configuration's row
of ``runs/signoff.csv`` was recorded by an ordinary ``signoff run --record``
on S9's build, and the release runs then compared with it. Both kinds ran
after ``make signoff`` ended, each into a folder of its own.

The table gives the record runs. The first record run of the respin top
was killed for want of memory 155 s in, beside the base top's record run, a
slice's release run and a CI run, and the second 818 s in, beside the base
top's record run and the respin slice's release run. Its row was then
renewed by a run of the checks that give the row's figures alone. In the
base top's record run the routing check's session was killed in the same
episode (``openroad exited with -9`` on tile 17); the row's figures come
from other checks, and the release run passed routing.

.. table:: Record runs on S9's build

   ======================  =================================  =============  ======
   Configuration           Verdict                            Checks passed  Time
   ======================  =================================  =============  ======
   ``tps_slice``           SIGNOFF OPEN (mutants)             27             865 s
   ``tps_slice_respin``    SIGNOFF OPEN (mutants)             28             893 s
   ``tps_top``             SIGNOFF FAIL (routing, killed)     27             1887 s
   ``tps_top_respin``      SIGNOFF PARTIAL, 11 checks run     11             271 s
   ======================  =================================  =============  ======

The rows moved from S2's and S7's figures to S9's: the slice's setup slack
from +3.7 ps to +13.5 ps, the respin top's from -0.18 ps to +0.35 ps and its
hold from -0.007 ps to +7.3 ps. The release runs came last, the tops after
their slices, whose release reports they read.

.. table:: Release runs on S9's build

   ======================  ==============  =============  ==========================================  ======
   Configuration           Verdict         Checks passed  Failed                                      Time
   ======================  ==============  =============  ==========================================  ======
   ``tps_slice``           SIGNOFF FAIL    28             mutants, 25 of 30 (at least 26)             872 s
   ``tps_slice_respin``    SIGNOFF FAIL    29             mutants, as the base                        740 s
   ``tps_top``             SIGNOFF FAIL    29             levels: the slice's release report is FAIL  1473 s
   ``tps_top_respin``      SIGNOFF FAIL    30             levels, as the base                         1469 s
   ======================  ==============  =============  ==========================================  ======

``record`` passed in all four against the new rows. Release 1.0.1 is named
on these databases, not signed off.

4 Not Done
==========

* The slice's mutant bar stays at 25 of 30 against 26. No new test was
  written for the five survivors.
* The flow's pin hold uncertainty drops the setup uncertainty at the input
  registers (1.1). It was found and left, because fixing it moves the
  layout.
* The hand-off compare reads the kit's libraries as they are, so its
  ``shift`` figures differ from sign-off's (1.2).
