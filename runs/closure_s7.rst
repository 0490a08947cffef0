.. ------------------------------------------------------------------------------
.. closure_s7.rst
.. Flat timing, the respin's routing and run S7
.. ------------------------------------------------------------------------------

==================================================
Flat Timing, the Respin's Routing and Run S7
==================================================

1 Causes and Fixes
==================

1.1 Flat hold at the top's input registers
------------------------------------------

On S6, sign-off of the top read +0.02 ps of hold at FF and flat timing
-4.2 ps, both on the doorbell and rate-update input registers. The top's
constraints count the input budgets from the register nearest the mean
clock arrival. Sign-off of the top takes that mean over the top's own
registers, the partitions being timing views; flat timing takes it over
every register of the hierarchy, and at FF the partitions' registers,
balanced to the target at SS, arrive earlier than the top's. The flow now
repairs hold at every register behind an input port (682 on S6) with 8 ps
more uncertainty, which reads as follows on S6's final top::

    route_db_data[3]_reg/D   355.14  347.16   -7.98 (VIOLATED)   with the margin
    route_db_data[3]_reg/D   347.14  347.16    0.02 (MET)        as sign-off reads it

77 endpoints fall under the margin on S6. The views and the respin's
timing report read the constraints without it.

1.2 Flat setup on the lockup into a partition
---------------------------------------------

Flat timing's setup miss (-0.4 ps at SS) was the half-period path from
``scan_lockup_1_0`` into ``u_slice1/scan_in[0]``. The latch stood beside
the last top flop of its chain segment, at x = 215.9 um, and the slice's
pin is at x = 14.8 um: four repeaters and 145 ps of wire after the latch,
which opens on the falling edge. Sign-off of the top read +18.0 ps on the
same path through the slice's timing view. After a segment of ``clk_core``
flops, the lockup of the hand-off now stands 1 um outside the partition's
edge at its scan input, on the partition's clock net, so the long wire lies
on the full-period path from the last flop into the latch.

The first version of this change put every hand-off latch on the
partition's net, also after the ``clk_csr`` flops that end chains 2, 4 and
6. Such a latch would stay open while the register clock, which reaches its
flops about 300 ps before the core clock reaches the top's registers at SS,
launches the next bit, and the partition's first flop would take that bit.
Shift mode cuts hold on the crossing from ``clk_csr`` to ``clk_core``, and
the shift simulation has no delays, so no check would have shown it. It
was found by reasoning before the run, and those hand-offs keep their latch
on ``clk_csr`` beside the last flop, as before.

1.3 The respin's routing
------------------------

With only the clock nets held, the router on the S5 slice moved 76 other
nets, and sign-off found 9 corner-spacing markers between moved nets and
held clock wires outside the box of the changed nets, where the round's
check did not look. A check of base and respin over the whole die gives
exactly those 9 new markers (393 markers in the base, which sign-off's
routing check does not count, and 402 in the respin). Each round's check
now covers the whole die when only the clock nets are held. On the same
base the rounds went from 20 to 8 to 1 to 0 new markers in four rounds,
and sign-off of that respin slice passed frozen, size, equivalence,
routing, DRC, LVS, slack, electrical and placement.

At the top the change now holds every unchanged net, as on the S2 trial.
On S6 the check of the changed nets' box found 2 new markers in the first
round and none in the second. Sign-off of that respin top passed size,
equivalence, placement, frozen, electrical, clocks, LVS and routing (DRC
was left out), and missed hold by 0.2 ps on ``db_data[3]``, the S6 base having kept only +0.02 ps there; 1.1
gives that path its margin.

1.4 The rebuild
---------------

Run S7 rebuilt the slice at 48d0fc5 from its synthesis, which was
unchanged, and its databases, netlist and views came out byte-identical to
S5's (the SPEF differs in its date line alone). The top was built at the
same commit in a second folder on a copy of those slice outputs, while the
slice was rebuilt, and was moved into the build folder once the two
slices' checksums were shown equal; ``make`` then found every stage up to
date. That top, called S7a below, missed sign-off's slack, and the top was
rebuilt from its change stage at 5d1050a and its final stage at 172aa97
(1.5 and 1.6), in the second folder again, and moved in the same way.

1.5 Slack of the first top
--------------------------

Sign-off of S7a read -2.06 ps of setup at SS and -2.45 ps of hold at FF,
and flat timing -2.1 ps and -4.1 ps on the same endpoints::

    fail setup/func/SS: -0.002059 ns, u_arbiter0.read_pointer[12]_reg/QN to u_arbiter0.outstanding[12]_reg/D
    fail hold/func/FF: -0.002451 ns, rate_data[15] to route_rate_data[15]_reg/D; 16 of 7730 endpoints miss

The change stage had left setup at +3.8 ps, and the full route after it
took 5.9 ps. The hold repair of the change stage ran at 6 ps (16 ps at the
input registers) and inserted 3 buffers for 133 endpoints; after the route
the rate-update inputs sat 2.5 ps short. A single-corner session of the
flow's own scripts gives sign-off's figures exactly, while the two-corner
sessions of the change and swap stages read -1.5 ps of hold on the same
path with and without the extra uncertainty on the input registers' clock
pins, so that uncertainty does not reach those stages' repair. The
registers nearest the mean arrival at FF in the two kinds of session lie
0.1 ps apart, so the port reference is not the cause.

The change stage of the top now swaps to SLVT up to 8 ps of setup and
repairs hold to 14 ps on every path. In S7 the swaps stopped at +3.8 ps,
with every cell on the paths under the margin already SLVT, and the hold
repair inserted 55 buffers for 401 endpoints and reached +14.0 ps in its
own view. After the full route S7's top read -5.9 ps of setup at SS (the same two
arbiter paths, ``u_arbiter0.outstanding[12]`` and ``[5]``) and +3.3 ps of
hold at FF, both in a single-corner session of the flow's scripts, which
gives sign-off's figures.

1.6 Setup after the full route
------------------------------

A new stage, ``flow/setup_swap.tcl``, runs ahead of the hold swaps in the
top's final stage. It reads every setup path under 3 ps at SS, and swaps
each combinational cell on them to its SLVT twin where the cell's output
keeps 8 ps of hold, without routing. The paths and slacks are read once,
before any swap: in a first trial on S7a's top, the two-corner session's
own update read -693 ps at SS after six swaps, where a new session on the
saved database read +0.6 ps, and a hold query between the reads of the
paths stopped the session. On S7's top it swapped 11 cells, and a new
session read +0.17 ps of setup and +3.3 ps of hold.

2 Results
=========

``make -j2 signoff`` ran at 172aa97 on S7's build. It ran the steps side
by side, and the top's sign-off was killed for want of memory during DRC,
as S7a's had been; the respin top's sign-off, started beside its slice's,
found no slice report for its power, IR and levels checks. Both top
sign-offs were run again alone, with the same commands, and the Makefile
now judges each slice before its top in one step (8f129cf). The table
gives S7 against S6.

.. table:: Run S7 against S6

   ==============================  ========================  ==========================
   Check                           S6                        S7
   ==============================  ========================  ==========================
   slice sign-off                  OPEN, mutants (S5)        OPEN, mutants, 27 pass
   top setup at SS (sign-off)      +5.2 ps                   +0.17 ps
   top hold at FF (sign-off)       +0.02 ps                  -0.007 ps
   flat setup at SS                -0.4 ps                   +0.2 ps
   flat hold at FF                 -4.2 ps                   -0.01 ps (one path)
   clock target, top registers     within 40.5 ps            within 51.7 ps
   clock target, partitions        within 12.3 ps            within 11.1 ps
   top cells                       20,129                    20,576
   top SLVT share                  2.6%                      3.3%
   spare, scan-shift, floorplan    pass                      pass
   ==============================  ========================  ==========================

The one path that fails both the top's hold and flat timing is the
register-port input ``csr_addr[2]`` into ``u_csr.request_address[2]_reg``
on ``clk_csr``. It holds only its RVT port buffer: the change stage's hold
repair at 14 ps did not buffer it, and the swap stage has no slower flavour
to give it. Why the two-corner repair passed it by was not traced; it is
the pending row ``tps_top:slack``. S7a's clock-target check failed on 9
registers behind one arbiter clock gate (58.6 ps against 55.6 ps); S7's
passes, on the same tree, after the change stage's full route.
