.. ------------------------------------------------------------------------------
.. respin_trial.rst
.. Respin change scripts on trial bases
.. ------------------------------------------------------------------------------

=====================================
Respin Change Scripts on Trial Bases
=====================================

The two metal-only changes ran on copies of earlier bases, not on a closed
one: the slice of run S2 and the top of run S2, which still has S2's 32 M6
pin-to-strap shorts. The make targets ``respin-slice``, ``respin-top``,
``check-respin`` and ``handoff`` ran end to end into a folder of their own
at 2 threads. Nothing here is a figure of a signed-off respin.

.. table:: Changes on the trial bases

   ===============  ============  ============  ===========  ===========  ==============
   Change           Spare cells   Cells         Nets routed  Clock nets   Routing rounds
                                  rewired       again        changed
   ===============  ============  ============  ===========  ===========  ==============
   sticky clamp     5             1             20           0 of 315     4 (36 min)
   credit stall     2             3             11           0 of 752     1 (3.4 min)
   ===============  ============  ============  ===========  ===========  ==============

The sticky bit took spare cluster 8, whose flop shares a clock leaf with
functional flops and sits in a scan chain. The stall took one spare OR2 at
each arbiter. The gate count (``tools/count_eco_gates.py``) and the XOR of
the base layers (``tools/xor_gds.py``) pass at both levels, and each rejects
its self-test's faulty copy.

.. table:: Timing before and after, with the extracted parasitics

   ================  ===============  ===============  ===========================
   Level and check   Base             Respin           Worst path through the change
   ================  ===============  ===============  ===========================
   slice, setup SS   +3.7 ps          +3.7 ps          +446 ps
   slice, hold FF    +5.1 ps          +5.1 ps          +62.3 ps
   top, setup SS     -8.6 ps          -8.6 ps          +266 ps
   top, hold FF      -1.7 ps          -1.7 ps          +115.7 ps
   ================  ===============  ===============  ===========================

``signoff run`` with a subset of checks: on the slice respin, frozen, equiv,
routing, LVS, DRC (36 of 104 windows), slack and electrical pass. On the top
respin, frozen and equiv pass, and routing fails on the 32 M6 shorts that the
S2 base already had.

The router cannot see corner and end-of-line spacing against the nets held
as fixed wiring, so the first slice respin failed sign-off's routing on 19
corner-spacing markers. Each routing round is now checked by the router's
rule check against the base in the same box, and each new marker becomes a
keep-out for the next round, which starts again from the base. An earlier
version, which freed the held nets in the markers, went from 12 to 9 to 12
markers in three rounds (commit dba60d3); the rounds of this record ran the
version of the next commit.

On the S5 base
==============

``make respin-slice`` ran on the slice of run S5 at 8 threads. The change
took spare cluster 8 again (5 spare cells, 25 nets routed, 14 of them held
nets freed along the way) and did not reach a clean routing check:

.. table:: Routing rounds of the sticky bit on the S5 slice

   =====  ==============================================  =========
   Round  Outcome                                         Markers
   =====  ==============================================  =========
   1      routing check, corner spacing on M2 to M4       13
   2      router against two keep-outs near pins          6
   3      routing check                                   5
   4, 5   router against one held net each                1
   6      routing check                                   7
   7      router against a keep-out                       1
   8      routing check                                   12
   =====  ==============================================  =========

The first version of the rounds read the word ``obstruction:`` in the
router's markers as a net and repeated the same 6 markers for six rounds;
the fixed version (commit 5009022) removes such a keep-out and frees the
held net that made it, which produced the rounds above. Each freed net is
routed again beside other held wiring and brings corner-spacing markers of
its own (``_06998_`` against ``_07013_`` on M3 in round 8), so the count
does not fall.

With only the clock nets held (commit 8e50441) the same change on the same
slice routed with 0 router markers, and the check in the box of the changed
nets was clean in the second round (11 markers in the first, all
keep-outs). Sign-off of that respin slice (``signoff/tps_slice_respin.toml``,
the run in which the patched synthesis was still missing) then found what
the box did not hold: the router had moved signal nets elsewhere in the
slice, and 9 of them stand at corner spacing to held clock wires on M3
(routing), 7 of them M3.S.6 in the DRC deck. Frozen, LVS, slack and
electrical passed; equivalence and size could not run without the patched
synthesis, which ``make signoff-respin`` now builds first; mutants are the
base's 24 of 30. The next step is a routing check over the whole die
rather than the changed nets' box.

The credit-stall change at the top, on the S6 top, ran its first round for
about 20 minutes (70 router markers falling to 50) and was stopped at the
end of the session. No respin is signed off, and release 1.0 was not made.

Run S7
======

``make -j2 signoff`` of run S7 made both changes on S7's base: the slice
(byte-identical to S5's) and S7's top. The slice change held only the
clock nets, and its routing check covered the whole die; the top change
held every unchanged net and was checked in the changed nets' box. The
table gives the changes.

.. table:: Changes on the S7 base

   ===============  ======================================  ==============  ===========  ===============  ======================================
   Change           Spare cells                             Functional      Nets routed  Clock nets       Routing rounds (new markers)
                                                            cells rewired                changed
   ===============  ======================================  ==============  ===========  ===============  ======================================
   sticky clamp     5 (SDFHx1, AO22x1, two NOR2x1, INVx2)   1               11           0 of 293         4 (20, 8, 1, 0)
   credit stall     2 (OR2x2, one at each arbiter)          3               11           0 of 793         1 (0)
   ===============  ======================================  ==============  ===========  ===============  ======================================

Sign-off's ``frozen`` check counts 145 nets rerouted in the respin slice,
the router having moved unheld nets near the change, and passes: no cell is
added, removed, moved or resized. The gate count (``tools/count_eco_gates.py``)
and the XOR of every layer but metal and via (``tools/xor_gds.py``) pass at
both levels, and each rejects its self-test's faulty copy (31 gates and two
changed clock nets; a cell moved by 0.054 um).

The respin slice's sign-off ends SIGNOFF OPEN: 27 checks pass, DRC,
routing, LVS, equivalence against the patched RTL's synthesis and slack
(+13.5 ps at SS, +5.1 ps at FF, as the base) among them, and only the
mutants, which the base shares, are open.

The respin top's sign-off, run alone after its slice's, ends SIGNOFF FAIL
with 27 checks passing, among them frozen, equivalence, routing, DRC and
LVS, and ``levels`` open. Slack fails on the base's hold miss of -0.007 ps
on ``csr_addr[2]``, whose wiring the change leaves alone, and on setup of
-0.18 ps at SS from ``u_arbiter1.read_pointer[4]`` into
``credit_count1[0]_reg``, which the base passes at +0.17 ps. That path holds
none of the change's cells; the 0.35 ps it lost was not traced further.
Both misses are rows of ``signoff/pending``. The rows of both respin
configurations in ``runs/signoff.csv`` were recorded by these runs
(``--record``).

Run S8
======

``make -j2 signoff`` of run S8 made both changes again, on S8's base: the
slice, whose netlist and views equal S7's, and S8's top. The changes took
the same spare cells, and the slice's rounds found the same new markers
(20, 8, 1, 0). The table gives what the checks counted.

.. table:: Changes on the S8 base

   ===============  =====================================  ==============  ===============  =======================================
   Change           Spare cells                            Nets rerouted   Clock nets       Timing, base and respin (setup, hold)
                                                           (frozen count)  changed
   ===============  =====================================  ==============  ===============  =======================================
   sticky clamp     5 (SDFHx1, AO22x1, two NOR2x1, INVx2)  149             0 of 293         +13.52, +5.06 ps; +13.54, +5.07 ps
   credit stall     2 (OR2x2, one at each arbiter)         12              0 of 793         +0.351, +7.314 ps; +0.350, +7.314 ps
   ===============  =====================================  ==============  ===============  =======================================

Gate count and XOR pass at both levels, and each rejects its self-test's
faulty copy. The respin slice's sign-off ends SIGNOFF OPEN, 29 checks
passing (frozen among them) and only the mutants open. The respin top's
ends SIGNOFF FAIL in make's run on ``slack`` alone: every path passes, and
the command failed the pending row of S7's misses, which nothing fell
under any more. The row was removed (991f44e) after that run had read the
file. ``levels`` stays open with the slice. Flat timing of the respin passes
(+0.4 ps, +5.1 ps), as do its clock target, floorplan, spare, scan-shift
and four-state checks, and the hand-off folder of both revisions was
built.
