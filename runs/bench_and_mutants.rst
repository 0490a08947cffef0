.. ------------------------------------------------------------------------------
.. bench_and_mutants.rst
.. Bench, mutant, coverage and four-state results
.. ------------------------------------------------------------------------------

=============================================
Bench, Mutants, Coverage and Four-State
=============================================

1 Bench
=======

The testbench (``tb/tps_tb.sv``, with the DMA credit model
``tb/tps_tb_dma.sv``) drives the top at its pins and checks every departure
against a scoreboard of the flows that it has armed. It sees the block only
through the top's ports, since sign-off fails a bench that reaches inside the
design, so the slice is tested where it stands in the top, as all eight
copies. The figures in this record come from the RTL of commit bdaca94 and
the bench of commit 5e52c49 with the two checks of section 2 added.

The bench has twelve runs, each chosen by its ``+test`` argument. The table
gives what each run covers and its length in the top-level run of
``signoff run --only design,bench`` (``build/bench2/top``).

.. table:: Bench runs

   ========  ==========================================================================  =========  ========
   Run       Covers                                                                      Simulated  Wall
                                                                                         (us)       (s)
   ========  ==========================================================================  =========  ========
   workload  both ports saturated by 24 flows per slice, one slice alone, mixed traffic  18         0.52
   pacing    single flows at 4, 8 and 10 cycles, rate updates beside selections, a mix   21         0.55
   hazards   the collisions of the hazard table, in-flight requests, early pops          22         0.63
   early     work-conserving flows beside due backlogs, one credit on a port             11         0.32
   credit    one-credit loops, a stall of 5,000 cycles, pulses against grants and loads  41         1.28
   wrap      time base loaded near 2^32, a stall of three wheel turns across the wrap    20         0.56
   slow      long and clamped intervals, re-arm mid-interval, scrub passes               158        5.28
   resets    each reset alone and together, in traffic and in each cycle of a transfer   83         2.40
   csr       every register, unused addresses, write-one-to-clear against its event      70         2.21
   sweep     the hazard cases, early pops and early departures on every slice            47         1.43
   upkeep    TIME loads, spill walks and scrub under request floods                      79         2.31
   order     early departures from the first nonempty slot only, the wheel search        24         0.79
   ========  ==========================================================================  =========  ========

Every run passes at both levels. In the final runs the twelve runs took
18.3 s together at the top and 25.6 s at the slice level
(``rtl_simulation_s``), against the 40 s that sign-off allows, and the bench
check, which also compiles the bench in Verilator, took 35 s and 43 s at
three threads. The machine ran at a load of 3 to 6, and the sum of the runs
lay between 18 and 26 s in every run made for this record. Before the checks
of section 2 the same command at the top gave 25.7 s and 46 s. The new checks
add about 1,000 simulated cycles to ``credit``. The workload run gives
``FIGURE port_departures_per_kcycle 1000`` and
``FIGURE slice_departures_per_kcycle 500``.

1.1 Known weaknesses
--------------------

Every run checks ``csr_rdata`` at each ``clk_csr`` edge against the rules
of the interface specification for read data while ``csr_ack`` is low
(section 9.1). The check takes a reference word at each rise of ``csr_ack``
that it samples and fails on any other change outside a register-port
reset. In such a reset it allows no change unless an access was waiting
for its acknowledge. The master's own read data is taken only at an
acknowledge, so nothing else in the bench covers the gaps in the following
table.

.. table:: Gaps of the read-data check

   =========================  ==================================================================  ====================================================
   Case                       What the check does                                                 What goes unchecked
   =========================  ==================================================================  ====================================================
   read cut short by a reset  When a register-port reset starts to act while a request waits for  The word itself. Any word passes, where the
                              its acknowledge, the check allows one change of ``csr_rdata`` in    interface allows only the word already held or the
                              the reset, or two if a core reset began after the edge before the   data of the read.
                              request, and takes the last word as its reference. The master
                              drops the access and returns no data.
   ``scan_mode`` high         At an edge that sees ``scan_mode`` high, or a pulse of it since     ``csr_rdata`` from that edge to the next
                              the edge before, the check drops its reference, and it takes a new  acknowledge, in a register-port reset or out of it.
                              one only at the next rise of ``csr_ack``.                           The ``resets`` run raises ``scan_mode`` once, inside
                                                                                                  both resets.
   power-up                   The check starts without a reference and takes its first at the     ``csr_rdata`` from power-up to the first
                              first rise of ``csr_ack`` after the first register-port reset has   acknowledge, the power-up reset included.
                              ended, because ``csr_ack`` can be high from power-up.
   =========================  ==================================================================  ====================================================

The interface specification leaves ``csr_rdata`` undefined in the last two
cases, so those gaps hide no rule. In the first case it gives the word, and a
register port that loaded a wrong word when a reset cut a read short would
still pass. The testbench is not changed for these gaps.

2 Selection, Departure and Re-insertion
=======================================

The specification bounds the time from a flow's selection to its departure
at the port by 38 cycles, and the requirements bring a departed flow back into
the wheel at most 9 cycles after its slot was selected. A selection is the
issue of a D operation inside the slice, which no port shows, and a reference
to it from the bench would fail the sign-off rule and would not survive in a
netlist. Both bounds are therefore checked through what the ports show, in
cases built so that the selection can be pinned from outside.

2.1 Re-insertion
----------------

In ``pacing`` one flow is alone on the block at an interval of 4 cycles and
then of 8 cycles, with credits to spare. Its eligible time never runs ahead
of its selections, so it is due whenever it is back in the wheel, and its
offer always finds an empty queue, so each gap between departures equals the
gap between selections. A flow back in the wheel 9 cycles after its
selection is selected again in the next even cycle, so the bench fails as
soon as more than 10 cycles pass without a departure of the flow. The
longest gap measured is 8 cycles.

2.2 Selection to departure
--------------------------

In ``credit`` each port holds one credit and one flow that is always due,
and the DMA model returns each credit 1 to 4 cycles after its departure, at
random, so the pulse falls in both frame phases. Every departure needs the
credit of the one before, so its selection follows the pulse that returned
that credit by at most 6 cycles: the pin register, the counter, the
registers on both sides of the partition edge, the slice's token count and
the wait for an even cycle. This allowance is the bench's own, because
neither specification gives the credit path in cycles. The bench fails when
a departure comes more than 6 + 38 = 44 cycles after that pulse, or not at
all. Each port makes 48 such departures, and the longest measured is
13 cycles.

2.3 Seen to fail
----------------

Both checks were run against a copy of the project outside the repository,
with one RTL change each, and the copy was deleted afterwards. The table
gives the change and the outcome.

.. table:: RTL changes in the scratch copy

   ===========================================================================  =========================  ===============================================
   Change                                                                       Result of the change       Outcome
   ===========================================================================  =========================  ===============================================
   offers delayed by 32 cycles ahead of the slice's output register             selection to departure 39  ``credit`` fails at the first late departure
   a flow appended by a D commit kept out of the front for 4 more cycles        re-insertion 11 cycles     ``pacing`` fails at the first long gap
   the same for 3 more cycles                                                   re-insertion 10 cycles     passes, longest gap 10 cycles
   ===========================================================================  =========================  ===============================================

The first two changes gave these lines.

.. code-block:: text

   BENCH FAIL: port 0: flow 028 departed 45 cycles after the credit pulse that allowed it, 44 allowed (cycle 614, 682000)
   BENCH FAIL: flow 00a alone: no departure for 11 cycles after the one at 512, 10 allowed (cycle 523, 581000)

With the delayed offers ``early`` and ``resets`` failed as well, on their
rate checks, because the slice's throughput fell to 190 departures per
kcycle. In the first trial the loop check failed only when no departure came
at all, so the departure at 45 cycles passed. The check now fails on a late
departure as well.

2.4 Limits of these checks
--------------------------

The ports resolve the re-insertion to one frame. A D operation commits in an
even cycle, so a re-insertion takes an odd number of cycles, but a design
that came back after 10 cycles would give the same gaps as one that comes
back after 9, as the third change shows. The selection-to-departure check
covers the path through an empty offer queue only, and it leans on the
6-cycle allowance, so a latency of 39 cycles is caught only in the frame
phase that takes 6 cycles to the selection. Waits behind other offers in a
full queue (up to 4 x 7 + 3 cycles) are seen only through the spacing check,
which allows 40 cycles of spread as the reference model does, and through
the rate checks.

3 Mutants
=========

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and requires 26 and 14 of them caught. The table gives the figures
before and after the bench of 5e52c49, and the slice-level rerun with the
checks of section 2.

.. table:: Mutant results

   =========  ======================================  ===========  ===========  ==============  ==========================
   Level      Bench and RTL                           All (of 30)  Control      Equivalent      Run
                                                                   (of 20)      (all, control)
   =========  ======================================  ===========  ===========  ==============  ==========================
   tps_top    before the runs sweep and upkeep        20           13           n/a             earlier record
   tps_top    after them                              27           17           n/a             earlier record
   tps_top    bench of 5e52c49, RTL of bdaca94        26           17           0 and 1         ``build/bench/mut_top``
   tps_slice  CI run of 5375256                       21           12           n/a             earlier record
   tps_slice  bench of 5e52c49, RTL of bdaca94        23           18           2 and 1         ``build/bench/mut_slice3``
   tps_slice  with the checks of section 2            23           18           2 and 1         ``build/bench2/mut_slice``
   tps_slice  bench of 40e4369, RTL of a4b6f8e        24           18           2 and 1         ``build/bench_h/mut``
   tps_top    bench of 40e4369, RTL of a4b6f8e        26           17           0 and 1         ``build/bench_h/mut_top``
   tps_slice  with the rate-update check of 3.1       25           18           2 and 1         ``/var/cache/mut/slice``
   tps_top    with the rate-update check of 3.1       26           17           0 and 1         ``/var/cache/mut/top``
   =========  ======================================  ===========  ===========  ==============  ==========================

The top passes both bars. The slice passes the control bar and misses the
other by three, which ``signoff/pending`` lists. The rerun took 461 s at three
threads and drew the same mutants with the same verdicts, so the new checks
neither lose nor gain a mutant.

The bench of 40e4369 catches survivor 28. Sign-off's version of it inverts
the whole input of the spill-pending register, and its only visible effect
is that early departures from a slot ahead of the pointer leave one per two
frames. The specification lets such a departure wait a frame only while M
work waits, and the early run now requires most gaps in a burst to be one
frame (64 one-frame gaps to 26 longer ones on the design, 6 to 54 on the
mutant). The slice then misses the bar by two. The run took 551 s at three
threads for the mutants step.

The rate-update check of section 3.1 catches survivor 19, and the slice misses
the bar by one. The five survivors left have no effect in any state that the
specification allows, as the table below gives.

Each slice survivor is listed below with the reason it has no visible effect
at the ports. Bit numbers refer to the packed pipeline registers as Yosys
reads them (291 bits for an M stage, 275 for a D stage, 9 for a flow).
Section 3.3 gives what the command's own proofs found for each of them.

.. table:: Slice survivors

   ====  ==========================================  ================================================================================================
   No.   Place and change                            Why nothing changes at the ports
   ====  ==========================================  ================================================================================================
   7     ``tps_find_first.sv:68``, group 5 reads     The search then counts group 5 (slots 80 to 95) as lying after the start when the start is in
         as group 7 in the compare against the       group 5 or 6, which changes its result only if group 5 holds a list below the start. Every list
         start group                                 lies between the pointer and the end of the next half-turn, so with the pointer in the lower
                                                     half no list lies below it, and with the pointer in the upper half the front is the first
                                                     nonempty slot after the wrap. Either way group 5 holds no list below a start in group 5 or 6.
                                                     A probe in a scratch copy of the RTL found that state in none of the twelve runs.
   11    ``tps_slice_core.sv:370``, bit 3 of the     M operations issue in odd cycles, so M stage 3 holds an operation only in even cycles, when
         flow of M stage 3 inverted in the M         the M issue is idle. The compare is never qualified by a valid stage.
         issue's hazard test
   23    ``tps_slice_core.sv:370``, bit 4 of the     As for survivor 11: M stage 5 holds an operation only in even cycles.
         flow of M stage 5 stuck at 0 in the M
         issue's hazard test
   25    ``tps_slice_core.sv:1383``, the valid bit   A valid M append placed at the pointer then goes to the slot of its own eligible time. Only a
         of M stage 5 inverted where it qualifies    doorbell is placed there, with its eligible time in now's slot, and an advance commits at
         the pointer-slot override of the commit     least seven cycles after now leaves that slot, so the pointer has not moved by the commit and
                                                     both slots are the same. An idle stage with the override set appends nothing. Only a TIME
                                                     write with a doorbell in flight moves the pointer first, and the interface forbids it. A
                                                     probe counted 1,750 such appends in the twelve runs, each with both slots the same.
   27    ``tps_slice_core.sv:1437``, reset of the    The front register is reset, and an empty front takes the second and clears its valid bit,
         second register removed                     so the second is empty from the third cycle of a reset, long before the slice leaves it. Its
                                                     other fields are read only while it is valid. The resets run applies core resets of the
                                                     minimum 16 cycles in traffic and with lists built, and the mutant survives them.
   92    ``tps_slice_core.sv:660``, every M          Prefetch, advance, spill start and rate update then read flow state too. The M operations
         operation reads flow state                  use the state port in odd cycles, which D never uses, and these kinds ignore the word read.
   100   ``tps_slice_core.sv:804``, the              A re-insertion then always goes to the slot of its new eligible time and reads that slot's
         pointer-slot bit of D stage 5 stuck at 0    tail from memory. It is placed at the pointer only when that time lies in now's slot, so as
                                                     for survivor 25 both slots are the same at the commit, and the front register, which holds
                                                     that slot, supplies the tail ahead of the memory.
   ====  ==========================================  ================================================================================================

3.1 Rate update beside a departure
----------------------------------

Survivor 19 breaks the hazard test of the rate update against D stage 3. The
update then starts while a departure of its flow is in flight, 4 cycles earlier
than in the design, and the flow is selected again 10 cycles after its last
selection instead of 14. It uses the right interval either way, and the
interface left the cycle in which an update takes effect open, so no check
could see the difference.

The interface specification now settles it in section 5.1, from the frozen RTL.
An update starts in the first maintenance cycle at least 4 cycles after its
transfer and 7 cycles after its flow's last selection, the flow is held until
the update has written its state 7 cycles later, and a due flow is then
selected at once. The reference model gives this as ``update_start``, with its
own test. In ``pacing`` the flow alone at 4 cycles takes 16 rate updates,
between 4 and 5 cycles, each sent one cycle later after a departure than the
one before, which covers the eight offsets from its selections twice. The bench reads each
selection as the departure less 7 cycles and requires the first selection
after each update in the predicted cycle or up to two frames later, for the
pointer's advance or a spill start. On the design 15 come in the predicted
cycle and 1 a frame later. The mutant fails at the first update that lands
while its flow is in D stage 3:

.. code-block:: text

   BENCH FAIL: flow 00a: rate update transferred at 3112, last selection 3115, next 3125, expected 3129 to 3133 (cycle 3149, 3502000)

The check also passed with 13 other seeds on the design and failed with 6 seeds
on the mutant. The commands were
``signoff run signoff/tps_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out /var/cache/mut/slice``
and the same for ``signoff/tps_top.toml`` into ``/var/cache/mut/top``. The
table gives the results before and after.

.. table:: Rate-update check

   =========================  ==============  ==============  ===============  ===============
   Item                       Slice before    Slice after     Top before       Top after
   =========================  ==============  ==============  ===============  ===============
   mutants, all (of 30)       24              25              26               26
   mutants, control (of 20)   18              18              17               17
   lines                      98.71%          98.72%          98.99%           99.01%
   branches                   97.42%          97.42%          98.01%           98.01%
   ``rtl_simulation_s``       25.6            26.0            18.3             19.4
   ``pacing`` simulated       21 us           22 us           21 us            22 us
   =========================  ==============  ==============  ===============  ===============

Both patches of ``eco/`` still apply without fuzz (``make respin-src``), and
the patched ``pacing`` run passed on the patched RTL. The gate-level runs, the
respin's sign-off and the four-state simulation were not rerun for this
record. The slice still misses the mutant bar by one, and no test within the
specification reaches the five survivors left.

3.2 Attempts on the slice's bar
-------------------------------

The slice's mutant row stood in ``signoff/pending`` through three attempts,
each a different bench check, and the fourth, the ``frames`` run of section
3.5, met the bar. Before them the CI run of 5375256 caught 21 of 30. The
table gives each attempt, its result and the survivor that it caught where
the record names one. The fourth counts against a later draw, on the RTL of
the scrub and hold changes that followed 574155e.

.. table:: Attempts on the slice's mutant bar

   =======  ==========================================================================  =========  ==========  ======
   Commit   Bench change                                                                All        Control     Caught
                                                                                        (of 30)    (of 20)
   =======  ==========================================================================  =========  ==========  ======
   5e52c49  new run ``order`` (early departures from the first nonempty slot only,      21 to 23   12 to 18    n/a
            the wheel search over all 256 target slots), stronger early and reset
            checks
   40e4369  the early run requires early departures from a slot ahead of the            23 to 24   18          28
            pointer to leave one frame apart while no M work waits
   89ea368  the pacing run checks the cycle in which a rate update takes effect         24 to 25   18          19
   64167b2  new run ``frames``, joined to ``pacing``: one slice alone holds one         25 to 26   18          30
            departure every two cycles across slot changes (section 3.5)
   =======  ==========================================================================  =========  ==========  ======

Before the fourth attempt the best figure was 25 of 30 against the bar of 26. The five survivors left
(7, 11, 23, 25 and 27) limit it, and each has no visible effect within the
specification, as the survivor table of section 3 argues. Four of them
(11, 23, 25 and 27) come from redundant logic that the design specification
lists with its cost in section 5.11, Known weaknesses. The control bar
passes at 18 of 20.

3.3 Proofs of the survivors
---------------------------

For each mutant the command tries a proof with ABC's ``dprove`` on a miter
of the design and the mutant, under a CPU limit of 20 s and a conflict limit
of 500 (``prlimit --cpu=20`` and ``-E 500`` on its command line), and a
second run with ``pdr`` under a CPU limit of 12 s (the ``spread`` logs). In
run S8's sign-off (``build/signoff/tps_slice/mutants/proofs`` of that run)
the proofs of survivors 7, 11, 23 and 27 stop at the conflict limit within
0.10 s, not at a time-out:

.. code-block:: text

   proof7.log:   No output failed in 4 frames.  Time =     0.10 sec
                 Reached local conflict limit (500).
   proof11.log:  No output failed in 4 frames.  Time =     0.06 sec
                 Reached local conflict limit (500).
   proof23.log:  No output failed in 3 frames.  Time =     0.07 sec
                 Reached local conflict limit (500).
   proof27.log:  No output failed in 4 frames.  Time =     0.06 sec
                 Reached local conflict limit (500).

Their ``pdr`` runs end with no verdict line, after 15.1 to 19.6 s by the
log's own clock, and the 12 s of CPU is the only limit that their command
line sets. Neither run decides these four.

Survivor 25 is not undecided. Its proof finds a difference at frame 3, and
its ``pdr`` run one at frame 9:

.. code-block:: text

   proof25.log:   Output 0 of miter "proof_proof_miter" was asserted in frame 3. Time =     0.02 sec
                  Networks are not equivalent.
   spread25.log:  Output 0 of miter "spread" was asserted in frame 9.  Time =     4.57 sec

The proof model's inputs are free (``.inputs free[0] free[1] ...`` up to
``free[572]``, and 16 named ``seen``), and nothing in the command holds them
to the interface's rules. A trace of three cycles from a start of zeros
therefore shows only that the mutant differs under some inputs, and it does
not contradict the argument above that it differs only after a TIME write
with a doorbell in flight, which the interface forbids.

3.4 Mutant check with patience 4
--------------------------------

The slice's mutant check was run once more with ``patience = 4`` at the top
level of a temporary copy of its configuration, which was deleted
afterwards, on the RTL and bench of 7ba7da3. The check needed no other check
first. The command was
``signoff run signoff/tps_slice_patience4.toml --only mutants`` with an output folder of its own.
The table compares it with the mutant check of run S8's sign-off.

.. table:: Mutant check of run S8 and with patience 4

   ===================================  =====================================  =====================================
   Item                                 Run S8 sign-off                        Patience 4
   ===================================  =====================================  =====================================
   all (of 30)                          25                                     25
   control (of 20)                      18                                     18
   proved equivalent (all, control)     2 and 1                                2 and 1
   survivors                            7, 11, 23, 25, 27, 92, 100             7, 11, 23, 25, 27, 92, 100
   proof limits on the command lines    20 s CPU and 500 conflicts, ``pdr``    20 s CPU and 500 conflicts, ``pdr``
                                        12 s CPU                               12 s CPU
   wall time of the check               572.8 s                                143.9 s
   verdict                              OPEN                                   FAIL
   ===================================  =====================================  =====================================

The two runs' ``mutants.csv`` are identical line for line. The proofs of
survivors 7, 11, 23 and 27 end again at ``Reached local conflict limit
(500).`` and that of 25 at frame 3, and the ``pdr`` runs of the four end
with no verdict line, after 9.2 to 11.1 s by their own clock. The proof and ``pdr``
command lines carry the same limits in both runs, so patience did not raise
the limit at which the proofs stop, and it decides no survivor. The wall
times do not measure patience, because run S8's check ran inside a whole
sign-off beside the other steps of ``make signoff``, and this one beside at
most three syntheses of about 20 s each. The verdict is FAIL and not OPEN
because the pending rows name ``tps_slice`` and not the temporary
configuration. The slice's configuration stays without patience.

3.5 Frames across slot changes
------------------------------

The draw on the RTL after 574155e left five survivors. Three are of kinds
that the survivor table of section 3 argues: the find-first group compare
(7), the valid test of the pointer-slot override (22) and the second
register's reset (23). Survivor 29 forces a link's work-conserving bit only
in commits that write no link, since an advance never commits with an
append. The fifth, 30, is new. It forces the test for an append to an
occupied slot to 0 in the logic of ``prefetch_killed_kept``. An append of a
departure to the pointer's slot or to the front's then discards a prefetch
in flight. Departures of interval 0 go to the pointer's slot in every frame,
so a prefetch never lands and the second register stays empty. When the
pointer's slot empties at its last departure before the pointer's advance
has committed, the next frame finds no front and carries no departure.

The run ``frames``, joined to ``pacing``, keeps slice 0 alone with five
flows of interval 0 and three of 16, 16 and 32 cycles, which keep slots
ahead of the pointer filled. Each flow is back in the wheel at most 9 cycles
after its selection, so the five flows of interval 0 keep the slice due in
every frame, and the requirement that a slice sustains a departure every two
cycles applies. In a window of 1,024 cycles the bench requires at least 511
departures of the slice, one frame less than the window for its edges. It
opens one window after the core reset, with slot boundaries on maintenance
cycles, and one after a ``TIME`` write that puts them on departure cycles.
The write is made with every flow out of the wheel, as the interface
requires. With boundaries on maintenance cycles the advance commits in time
to give the front from the memories, so the mutant fails only in the second
window:

.. code-block:: text

   BENCH FAIL: frames: slot boundaries on departure cycles, slice 0 made 480 departures in 1024 cycles, at least 511 expected; a gap of 4 cycles followed the departure at 22607 (cycle 23619, 26265000)

The design made 512 departures in each window. Before the sign-off runs the
check was run against a scratch copy of the RTL with the mutation made by hand,
once in the logic of ``prefetch_killed_kept`` alone and once in the pop's
copy of the list update as well. Both failed as above, and with seeds 1 to
16 the design passed and the first copy failed in the second window every
time. The commands were
``signoff run signoff/tps_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out /var/cache/h17mut/slice_mut``,
the same for ``signoff/tps_slice_respin.toml`` into
``/var/cache/h17mut/respin_mut`` after ``make respin-src``, and
``signoff run signoff/tps_top.toml --only lock,design,bench -j 3 --out /var/cache/h17mut/top_bench``.
The table gives the results before and after.

.. table:: Frames check

   ===================================  ==================  ==================
   Item                                 Before              After
   ===================================  ==================  ==================
   slice mutants, all (of 30)           25                  26
   slice mutants, control (of 20)       18                  18
   proved equivalent (all, control)     2 and 0             2 and 0
   respin slice mutants, all (of 30)    n/a                 26
   slice lines, branches                98.73%, 97.06%      98.73%, 97.06%
   slice ``rtl_simulation_s``           22.9                23.1
   ``pacing`` run, cycles               19,357              23,809
   top bench runs                       12 of 12 pass       12 of 12 pass
   ===================================  ==================  ==================

The ``frames`` part adds 4,452 cycles to the run, 0.17 s of simulation on
its own. Both patches of ``eco/`` still apply without fuzz. The gate-level
runs and the four-state simulation were not rerun for this record. The four
survivors left in the draw are argued above, and the rows
``tps_slice:mutants`` and ``tps_slice_respin:mutants`` are gone from
``signoff/pending``.

The check holds only for mixes in which the slice keeps its front filled.
A probe in a scratch copy of the bench found mixes in which the design
itself loses frames at slot changes. Five flows of interval 0 with one of 32
cycles and two of 1,024 cycles made 1,936 departures in 4,096 cycles, not
2,048, with slot boundaries on departure cycles. There the flow of 32 cycles
is appended to an empty slot ahead, which discards a prefetch in flight as
the hazard rules state, the reissued prefetch delays the advance, and the
pointer's slot empties with the second register empty. The specification's
claim that a change of slot costs no frame therefore holds only while the
second register holds the next slot, and no run of the bench covers that
gap. The same probe, built once with the RTL of 574155e and once with that
of e27ebf1, gave the same counts at each of ten consecutive ``TIME``
offsets (1,932 to 1,936 at five of them, 2,048 at the others), so the loss
is older than the scrub mend (Design Specification, 5.11).

4 Coverage
==========

Coverage was measured by ``signoff run --only coverage`` with the bench of
5e52c49 on the RTL of bdaca94 (``build/bench/cov_top`` and
``build/bench/cov_slice``), with no exclusion. A rerun with the checks of
section 2 (``build/bench2/cov_*``) gave the same figures and the same
uncovered list. The table gives the figures.

.. table:: Coverage

   =========  ===========================  ============================
   Level      Lines                        Branches
   =========  ===========================  ============================
   tps_top    98.99% (1,076 of 1,087)      98.01% (344 of 351)
   tps_slice  98.71% (842 of 853)          97.42% (264 of 271)
   =========  ===========================  ============================

Everything left uncovered lies in the list updates of ``tps_slice_core.sv``
and is the same at both levels. The table gives each item and why no run
reaches it.

.. table:: Uncovered items

   ==========  ========================================================  =================================================================
   Lines       Branch                                                    Reason
   ==========  ========================================================  =================================================================
   1069-1071   second promoted after a last pop and an append            the append of a pop cycle never leaves a second behind an empty
                                                                         front, so the guard is not reached
   1113        new head written into the second register after a pop     needs a departure whose slot moved into the second by the cycle
                                                                         after its pop, that is a re-insertion landing ahead of the front
                                                                         during an early departure, which no run produces
   1119        promotion of the second into an empty front before the    the registers never hold an empty front beside a full second,
               append                                                    because every update promotes the second at once
   1172        advance held back by a spill still pending                needs a coarse slot with more flows than the M operations of a
               (``SPILL_LATE``)                                          half-turn can spill, and no run builds such a backlog
   1182        advance taking its next slot from the second register     needs an advance commit in the cycle after a departure from the
               while a departure renews that slot's head                 slot after the pointer, which no run lines up
   1209, 1211  advance while the pointer's slot holds flows but is not   the front is always the first nonempty slot from the pointer, so
               the front, or with a front further on                     neither case can arise
   ==========  ========================================================  =================================================================

5 Four-State Simulation
=======================

``tools/xcheck.sh`` simulates the top in Icarus with both resets at their
minimum length and checks that no 1-bit control output is X or Z afterwards.
It passes on the design, and its self-test fails as it must on a top with one
unreset ready register. It was not rerun for this record.
