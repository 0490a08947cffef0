.. ------------------------------------------------------------------------------
.. closure_s5.rst
.. Top closure, runs S5 and S6
.. ------------------------------------------------------------------------------

=============================
Top Closure, Runs S5 and S6
=============================

1 Causes and Fixes
==================

1.1 The flow's hold against sign-off's
--------------------------------------

On S4's routed top the change stage read -16.9 ps of hold at FF and
sign-off -2.5 ps. One path shows the cause. Loaded with the fast corner
alone and the extracted SPEF, the flow put the input delay of
``rate_data[5]`` at the arrival of a reference register 266.5 ps after the
clock edge, where sign-off's own constraints put it at 277.4 ps
(``boundary[7].rate_data_out[22]_reg/CLK``)::

    flow      266.5172  266.5172   clock network delay (propagated)
              -12.9216   slack (VIOLATED)
    sign-off  0.2774 ^ boundary[7].rate_data_out[22]_reg/CLK
              -0.0020   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks while the constraints are read. Every stage
after the tree read its constraints before any parasitics, so the pick was
made on ideal wires and stayed wrong once the wires were known; sign-off
reads its constraints after extraction. The mean at FF on S4's routed top
is 296.1 ps over 3,429 registers. Stages after the tree now load placement
or extracted parasitics before the constraints.

1.2 Slews on long nets
----------------------

All 13 data slews of S4 at SS, apart from the constant nets, sit on the
input of a buffer that a ``BUFx12f`` at the west pins drives through a
single wire of 133 to 167 um (``pt_in[122]``: ``wire3508`` at x = 2 um to
``place8803`` at x = 163 um, 439 ps). Placement parasitics read them within
the 25% margin. The top's repair now cuts nets at 100 um, below the
resizer's own optimum of 151 um for the buffer.

1.3 Spare flops' clock pins
---------------------------

Hung on the net of the nearest ungated functional flop, a spare flop kept
its own place, up to tens of um from that flop, and the leaf's wire to it
gave 10 clock pins up to 100.5 ps of slew at TT. A spare flop more than 5
um from the flop whose leaf it takes is now moved beside it; its cluster's
other cells stay. On the trial top 39 of 66 moved, and the spare check
still passed (largest distance 16.9 um).

1.4 The clock target
--------------------

The project's clock check compares nominal latencies (midway between early
and late). The balance compared late arrivals, derated by 5%, against the
partitions' insertion from their views, which is nominal, so every
partition's inside came out about 9 ps late. It also aimed the partitions
at the registers' median where the check uses the mean. The insertion is
now scaled by the late derate and the target is the mean.

1.5 The scan inputs
-------------------

Chains 2, 4 and 6 began on ``clk_csr`` flops, the smaller domain first. The
functional constraints time ``scan_in`` against ``clk_core``, so the first
link was a crossing whose bound (1,111 ps, clock latency ignored) still
counted the port's 445 ps from the core clock's mean arrival. It read -20.4
ps at global route in S4 and -56.6 ps in a trial::

    Startpoint: scan_in[2] (input port clocked by clk_core)
    Endpoint: u_csr_reset_sync.stage2_reg
                   445.0 1025.1 ^ input external delay
                         -55.2   slack (VIOLATED)

Each chain now starts on its ``clk_core`` run.

1.6 The change stage's routing
------------------------------

The incremental detailed route after the change stage's cells assigns
tracks to every net again, and in S3, S4 and a trial of this run it
stopped on a pin without an access point on an untouched net
(``u_arbiter0.outstanding\[7\]_reg/SE`` in the trial). A full route in the
same session, with every signal wire destroyed, then held 233 markers from
its fifth pass on, nearly all metal spacing between clock nets and the
rails on M1 and M2, where the route stage had reached 0 from the same
guides. The top now makes the stage's changes with routing deferred
(``flow/eco_top.tcl``) and routes every net again, globally and in detail,
in a session of its own (``flow/eco_route.tcl``). The slice, whose
incremental route converges, is unchanged.

1.7 The last hold misses
------------------------

The full route moves every wire, clock nets among them, so hold repaired on
the routed parasitics before it does not hold exactly after it. On S5 the
top ended at -2.3 ps at FF on three endpoints. A buffer would need another
route, so ``flow/hold_swap.tcl`` swaps LVT and SLVT cells on the failing
paths to RVT, which shares their layout, and undoes a swap that leaves less
than 5 ps of setup at SS. Sixteen input and wire buffers took hold to +0.1
ps in the flow's view and +0.26 ps in sign-off's.

1.8 Crossings at the partitions' scan inputs
--------------------------------------------

With each chain starting on its ``clk_core`` run, chains 2, 4 and 6 end on
their ``clk_csr`` run, and the lockup latch that hands them to the
partition is clocked by ``clk_csr``. Sign-off's crossing check found the
three hand-overs unlisted::

    fail unlisted/func: 3 crossings with no [[crossing]] entry: scan_lockup_2_1 (clk_csr)
    to u_slice2.scan_in[0] (clk_core), ...

They carry data only in shift, where the lockup latch holds the bit through
the high phase, and the partition's scan enable leaves the input unused
otherwise. They are listed in both top configurations with that reason.

1.9 Clock slew on wide leaves
-----------------------------

The five slow clock pins sit on two leaves about 100 um wide, each with one
functional register at the far end and spare flops hung beside it::

    dep0_valid_reg/CLK slew 80.4 net clknet_leaf_173_clk_core_regs, buffer at x = 49.5 um, pin at x = 130.3 um
    boundary[1].now_out[3]_reg/CLK slew 88.0 net clknet_leaf_175_clk_core_regs, buffer at x = 108.8 um, pin at x = 31.7 um

Before the balance, a register more than 40 um from its ungated leaf buffer
now moves to the nearest ungated leaf within 40 um; on the rebuilt tree six
registers moved, from 40 to 85 um away to 2 to 18 um.

1.10 The clock target after routing
-----------------------------------

On S5 the partitions' insides lay 15 ps after the top's registers at SS
(target 529.0 ps, registers' mean 513.6 ps). Both the registers and the
partitions' pins came out about 9% earlier than the tree stage estimated
(registers' mean 589.2 ps late at the tree against 539.3 ps routed,
partition pins 407.8 against 367.0 ps), while the partitions' insertion
stays as their views give it. The balance now divides the insertion by
that ratio (0.91) when it compares it with estimated arrivals.

2 Run S5
========

S5 is a build from an empty build folder in a fresh clone at 8 threads.
The slice and the top up to detailed routing ran at commit 42285e4. The
top's change stage then stopped twice on the faults of sections 1.6 and 1.7
and was taken up again from the routed database at commits 7f7d31a,
a2d39d9 and 2ea80aa, which change only the top's change-stage scripts and
the Makefile's rules for them; make reran nothing before the change stage.
The sign-off commands and the project's checks then ran as separate make
targets side by side rather than as one ``make signoff``, to save time.

.. table:: Run S5

   ==============================  ==============  ===============  =================================================
   Level and stage                 Setup (ps)      Hold (ps)        Note
   ==============================  ==============  ===============  =================================================
   slice, tree                     +11.5           +13.8
   slice, global route             +3.7            -1.5
   slice, change stage             -68.7, +13.6    +0.7             SLVT swaps, 9 cells, incremental route 0 markers
   slice, sign-off                 +13.5 (SS)      +5.1 (FF)        SIGNOFF OPEN, 27 pass, mutants open
   top, placement                  +29.7           -6.6 (ideal)     19,234 cells, 2,400 buffers on nets over 100 um
   top, tree                       +1.8            +14.0            2,093 hold buffers
   top, global route               +5.4            -3.9             no overflow
   top, detailed route             n/a             n/a              0 markers, 37 min
   top, change stage               -9.6, +5.2      -3.7             60 cells, full route 0 markers, 40 min
   top, threshold swaps            +1.1            -2.3, +0.1       16 cells to RVT
   top, sign-off                   +1.1 (SS)       +0.26 (FF)       see below
   flat timing                     +1.1 (SS)       +0.3 (FF)        FLAT TIMING PASS, func and shift
   ==============================  ==============  ===============  =================================================

Top sign-off on S5 passed 22 checks, among them DRC (212 of 1,060 windows),
LVS, routing, IR, slack, electrical, gate-level bench, equivalence and
power (485.2 mW). It failed crossings (section 1.8, now listed), the check
``record`` (its figures against S2's), and the pending rows of DRC, slack
and electrical, under which nothing failed any more. It left clocks open on
5 of 3,514 clock pins at up to 88 ps of slew at TT (section 1.9) and levels
open while the slice is. The project's floorplan, utilization (slice
53.9%, top 70.2%), SLVT (slice 6.3%, top 2.7%), spare and scan-shift checks
pass at both levels. The clock-target check passes at FF and at SS for the
partitions and the registers facing them, but puts 18 of 3,421 top
registers outside the 55.6 ps window at SS, worst 60.4 ps (section 1.10).

3 Run S6
========

S6 rebuilt the top from its clock tree on S5's slice and placement, in a
clone at commit 61bdeff with S5's build folder copied in, at 8 threads, with
the two fixes of sections 1.9 and 1.10. Make reran the tree stage and
everything after it; nothing before it changed.

.. table:: Run S6

   ==============================  ==============  ===============  =================================================
   Stage                           Setup (ps)      Hold (ps)        Note
   ==============================  ==============  ===============  =================================================
   tree                            +1.8            +13.8            6 registers moved to a nearer leaf
   global route                    +5.1            -6.4             no overflow
   detailed route                  n/a             n/a              0 markers, 36 min
   change stage                    -7.3, +6.7      -8.3             68 cells, full route 0 markers, 34 min
   threshold swaps                 +5.2            -2.0, -0.2       16 cells to RVT
   sign-off                        +5.2 (SS)       +0.02 (FF)       26 checks pass, levels open
   flat timing                     -0.4 (SS)       -4.2 (FF)        FLAT TIMING FAIL
   ==============================  ==============  ===============  =================================================

Top sign-off on S6 (``--record``) passed 26 checks, clocks and the clock
slew among them, and DRC on 212 of 1,060 windows. Its one failure was the
pending row of clocks, under which nothing failed any more; the row is
removed, which leaves the top OPEN on levels while the slice is open. The
project's clock-target check passes at SS and FF: the partitions' insides
lie within 12.3 ps of the target at SS (514.0 ps), no top register lies
outside the window (worst 40.5 ps), and the registers facing each
partition lie within 40.1 ps of its target. The floorplan, SLVT (2.6%),
spare and scan-shift checks pass.

Flat timing fails by small margins that S5 did not show. Setup at SS reads
-0.4 ps on a half-cycle path from the falling edge of the lockup latch
``scan_lockup_1_0`` into ``u_slice1/spare_12_0/SI``. Hold at FF reads -4.2
ps on the doorbell and rate-update input registers, in both modes. In the
flat view the input budgets count from the mean arrival over every register
of the hierarchy, where sign-off counts from the top's own registers and
reads +0.02 ps on the same database. Moving the partitions 15 ps earlier
closed the clock target and cost these margins; a run that holds both was
not made in this session.
