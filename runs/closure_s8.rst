.. ------------------------------------------------------------------------------
.. closure_s8.rst
.. The register port's hold miss and run S8
.. ------------------------------------------------------------------------------

=========================================
The Register Port's Hold Miss and Run S8
=========================================

1 Causes and Fixes
==================

1.1 The hold miss on ``csr_addr[2]``
------------------------------------

Sign-off of S7's top missed hold at FF by 7 fs on one path, the register-port
input ``csr_addr[2]`` into ``u_csr.request_address[2]_reg``, whose only cell
is its RVT port buffer. Flat timing missed on the same path. Sessions of the
flow's own scripts on S7's final database, with S7's final SPEF, gave::

    one corner (fast)      reference csr_rdata[1]_reg/CLK at 105.03 ps, capture 123.64 ps, slack -0.0066 ps
    two corners (fast)     reference csr_rdata[3]_reg/CLK at 105.03 ps, capture 123.64 ps, slack -0.0065 ps
    two corners (slow)     reference csr_rdata[3]_reg/CLK at 190.89 ps, capture 226.45 ps, slack +10.64 ps

so on the final database the two kinds of session agree. The register
port's inputs are budgeted from the ``clk_csr`` register nearest that
clock's mean arrival (``at_mean_arrival``). ``clk_csr`` reaches its 46
registers through two clock gates, the request branch (``u_csr.request_clock``,
123.6 ps at FF) and the response branch (``u_csr.response_clock``, 105.0 ps),
and the mean lies between them. Which branch gives the reference register
therefore turns on small changes of the parasitics. At the change stage the
path read at least +14 ps, the stage's repair margin, so the reference then
lay on the late branch; after the full route that follows, it lay on the
early one, and the path lost the 18.6 ps between the branches.

The flow was meant to hold such paths with more uncertainty at every
register behind an input port (``port_hold_margin`` in
``flow/openroad.tcl``, 8 ps more since run S6). Every stage log of S7's top
carries 672 warnings that a pin was not found (STA-0363): the proc passed
the 680 clock pins to ``get_pins`` as one Tcl list, whose quoting doubled
the backslash of every name with a bus index, so only the 8 registers
without one got the margin. Section 1.5 of the record of run S7 took the
missing effect for a property of two-corner sessions; that reading was
wrong. Each pin is now looked up by its own name with ``sta::find_pin``,
and a missing one stops the stage. A session on S7's final database with
the fix reads, in two corners::

    port hold margin: 46 clk_csr registers at 32 ps, 634 clk_core registers at 16 ps
    csr_addr[2] -> u_csr.request_address[2]_reg/D   uncertainty 32.0 ps   slack -24.0 ps (fast)

The registers behind the ``clk_csr`` ports now take 16 ps more uncertainty
in the flow, the branches' 18.6 ps less the change stage's own 14 ps margin
plus room for the route, and those behind the ``clk_core`` ports the 8 ps
of the design since S6. Sign-off, the views and the respin's timing report
read the constraints as written. At S7's final top, read as sign-off reads
it at FF, 53 of the 634 ``clk_core`` input registers and 24 of the 46
``clk_csr`` ones held less than 12 ps of hold, so the repair now buffers
about that many more paths.

1.2 Setup margin for the respin
-------------------------------

The final stage's SLVT swaps (``flow/setup_swap.tcl``) left S7's top at
+0.17 ps of setup, and the respin's change, whose new wires pass beside the
arbiter's credit counter, took 0.35 ps of it (``tps_top_respin:slack``).
The swaps now reach for 6 ps where the cells allow it.

1.3 The build
-------------

Run S8 is one ``make -j2 signoff`` in a new clone of the repository at
a6b481f, with ``build`` a link to an empty folder under ``/var/cache``, at 8
threads for every stage. A second build of the top in another folder, on
S7's slice, ran beside it as a trial and read the new top's slack an hour
early. Twice the run was stopped and resumed in the same folder:

* The respin slice's whole-die routing check (20 GB) was killed for want of
  memory while both tops were routing. make stopped, and was run again at
  b68eed4, which added the base's four-state check to the sign-off steps
  and took the top's hold row out of ``signoff/pending``.
* That run took the killed round's database as done, since the round had
  written it before its check. make was stopped, the respin slice's folder
  emptied, and make now deletes the target of a failed recipe
  (``.DELETE_ON_ERROR``, f59f4e0). The run was resumed at f59f4e0 and ran to
  the end.

No stage's input changed between a6b481f and f59f4e0. The respin top's
slack row was removed (991f44e) while the sign-off steps ran, after the
respin top's sign-off had read the file. The trial's top and S8's have the
same netlist and timing views (checksums equal), and S8's slice has the
netlist and views of S5 and S7.

2 Results
=========

The change stage read the input registers with their new margin, and the
clock-tree stage's hold repair, which runs with the same margin, inserted
2,600 hold buffers against S7's 2,104. The final SLVT swaps found nothing
to swap: every cell on the arbiter paths under 6 ps is SLVT already or
would leave its output under the swap's hold guard, so setup stays at
+0.35 ps. The table gives S8 against S7.

.. table:: Run S8 against S7

   ==============================  ========================  ==========================
   Check                           S7                        S8
   ==============================  ========================  ==========================
   slice sign-off                  OPEN, mutants, 27 pass    OPEN, mutants, 28 pass
   top sign-off                    FAIL, slack               FAIL, record (cell area)
   top setup at SS (sign-off)      +0.17 ps                  +0.35 ps
   top hold at FF (sign-off)       -0.007 ps                 +7.3 ps
   flat setup at SS                +0.2 ps                   +0.4 ps
   flat hold at FF                 -0.01 ps                  +5.1 ps
   clock target, top registers     within 51.7 ps            within 50.7 ps
   clock target, partitions        within 11.1 ps            within 11.1 ps
   top cells                       20,576                    21,081
   top cell area                   3,222 um2                 3,258.8 um2
   top SLVT share                  3.3%                      3.2%
   top IR drop                     0.90%                     0.90%
   block power (TT)                485 mW                    485.3 mW
   respin slice sign-off           OPEN, mutants             OPEN, mutants, 29 pass
   respin top sign-off             FAIL, slack               FAIL, stale pending row
   spare, scan-shift, floorplan    pass                      pass
   ==============================  ========================  ==========================

The base top's sign-off failed its record alone: the cell area lay 2.1%
over the row of ``runs/signoff.csv``, which the extra hold buffers explain.
The row was recorded again from the placement check, which gives that
figure::

    signoff run signoff/tps_top.toml --only placement --record
    PASS  placement    4 of 4 items passed, 38 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared

The respin top's slack check passed every item, and failed only the pending
row that S7's two misses had left::

    FAIL  slack        30 of 31 items passed, 447 s
            fail pending/*: nothing fails under the pending row tps_top_respin:slack: remove the row

Both tops keep ``levels`` open while the slice is OPEN on its mutants. No
make run has yet judged the top with the new record row; the release runs
of section 3 are the first.

3 Release Runs
==============

``signoff run --release`` ran on each of the four configurations on S8's
build at 40303ee, each into a folder of its own. The base top's first
release run was killed for want of memory beside the three others and a
CI run, and ran
again alone. A release run fails what the ordinary run leaves open on a row
of ``signoff/pending``, and the tops read their slices' release reports.

.. table:: Release runs

   ======================  ==============  =============  ==========================================
   Configuration           Verdict         Checks passed  Failed
   ======================  ==============  =============  ==========================================
   ``tps_slice``           SIGNOFF FAIL    28             mutants, 25 of 30 (at least 26)
   ``tps_slice_respin``    SIGNOFF FAIL    29             mutants, as the base
   ``tps_top``             SIGNOFF FAIL    29             levels: the slice's release report is FAIL
   ``tps_top_respin``      SIGNOFF FAIL    30             levels, as the base
   ======================  ==============  =============  ==========================================

The base top's ``record`` passes on the row recorded in section 2, and the
respin top's ``slack`` passes without its old row. Release 1.0 is named at
40303ee on these databases, not signed off. The slice's mutant bar is the
one item between it and sign-off at every level.

4 Not Done
==========

* The five slice survivors were not attacked again in this round.
* The setup margin for the respin was not gained (1.2); the respin top
  passes at +0.35 ps, the same as its base.
* The final report of the flow (``final.rpt``) reads hold with the flow's
  own margins and with the constraints read before the parasitics, and
  shows -16.5 ps where sign-off reads +7.3 ps; it is not a sign-off figure.
