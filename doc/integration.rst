.. ------------------------------------------------------------------------------
.. integration.rst
.. Integration notes of Ringsted-TPS
.. ------------------------------------------------------------------------------

==========================================
Ringsted-TPS Integration Notes
==========================================

1 Design
========

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. The
chip takes it as one hard block, ``tps_top``, built in the ASAP7 kit at
900 MHz, with eight hardened slice partitions (``tps_slice``) inside. The
chip places the block from its abstract and its timing views and connects
its ports, two clocks, two resets, the scan ports and the two supplies.
What the ports and registers do is given in the interface specification,
and the design and its budgets in the design specification.

Two revisions ship: the base and a metal-only respin (section 11). They
share the outline, the pins, the placement and the clock tree.

Run S16, on the RTL of d1045cf, ends SIGNOFF PASS on both levels of both
revisions, and the project's clock target check fails at SS on 13 of the
top's registers (section 12). The figures below come from run A, the run of
release 1.1.1: one ``make -j2 signoff`` of commit 3df893e in a new clone
with an empty build folder, at 8 threads and alone on the machine, which
the record Release 1.1.1, Runs A and B describes. It built both levels of
both revisions to GDS, ran the whole sign-off and the project's own checks
on each, took 12,898 s and exited 0. A second build of the same commit,
run B, gave the same hand-off file for file (section 14.5). Run A's slice has the netlist, cells
and placement of the slice of runs S8 to S11; its change stage's wiring
differs from theirs (record Repeatable Builds, section 4), and the top's
layout differs from placement on. Where a table names an
earlier run, the figure is that run's.

These figures and the release's hand-off are those of the RTL of
``3751566``. The RTL is now frozen at ``d1045cf``. ``574155e`` mends four
faults seen at the ports (interface specification, sections 2.2, 5.1, 6.3
and 9.1), ``298a0ae`` and ``e27ebf1`` bound the scrub under load (section
10.6), and ``2bbc835`` to ``d1045cf`` keep a slice at one departure every
two cycles across slot changes and scrub steps. Run S16 built that RTL
and made the hand-off that ``runs/handoff.sha256`` lists (record The
Frames Mend Laid Out, Run S16).

2 Outline
=========

The block is a rectangle with its origin at its lower left corner. It holds
two rows of four partitions with the spine between the rows, 10 um channels
between the columns and 2 um to every edge, and its width is rounded up to
the 0.054 um site. The table gives the outline and what it holds, as run
S8's abstract has it.

.. table:: Outline

   ===========================  ==============================================================
   Item                         Value
   ===========================  ==============================================================
   cell name, LEF class         ``tps_top``, BLOCK
   size                         521.748 x 197.860 um (103,233 um2), 2.64:1
   orientation                  R0, so that the pins lie on the edges of section 3
   partitions                   8 x ``tps_slice``, 121.932 x 70.470 um, two rows of four; the north row mirrored (MX)
   spine                        y = 72.47 to 125.39 um, the whole width; the top's own cells stand here only
   layers used                  M1 to M7 for signals, clocks and supplies
   obstruction in the LEF       M1 to M7 and the threshold layers, over the whole outline
   routing over the block       M8, M9 and Pad only
   ===========================  ==============================================================

The abstract obstructs every layer that the block uses over its whole
outline, so the chip routes nothing across it below M8. The chip's M8 and
M9 may cross it.

The plan's first estimate was about 198,000 placed cells (23,000 a slice
and 14,000 at the top). The design specification corrects it to 183,000
(section 8, Size), the count that run S2 placed with ``WHEEL_SLOTS`` at 256,
the top of its range. The table gives the cells placed in runs S8 and S9
against the corrected plan, and those of run A (release 1.1.1), run S14
(the RTL of e27ebf1) and run S16 (the RTL of d1045cf).

.. table:: Cells placed

   ============  ===============  ===============  ===============  ===============  ===============
   Level         Corrected plan   Runs S8 and S9   Run A            Run S14          Run S16
   ============  ===============  ===============  ===============  ===============  ===============
   slice         20,600           20,435           20,435           20,286           20,579
   top           18,500           21,081           18,473           18,584           18,583
   block         183,000          184,561          181,953          180,872          183,215
   ============  ===============  ===============  ===============  ===============  ===============

The top's share holds about 2,400 repeaters on nets over 100 um, which run
S4 showed to need them. Its hold buffers fell from 3,014 in S9 to 459 in
S10 and S11 (465 in run A), when the scan chains were ordered by clock leaf and the kit's hold
buffers (``HB4xp67``) took the place of ``BUFx2``. The design is neither
padded nor cut to meet the first estimate.

3 Pins
======

Every interface has one edge. Doorbell, rate update, register port, scan,
clocks and resets are on the north edge, the departures and credits on the
south edge under each port's half, and the pass-through bus on the west
(``pt_in``) and east (``pt_out``) edges within the spine. The table gives
each group's edge, layer and place in run S8, which are those of S5. Later
builds keep the order and the edges, and the places may move by a few
tracks.

.. table:: Signal pins, run S8

   ==========================================================  =====  ======  ==================  ====
   Group                                                       Edge   Layer   Span (um)           Pins
   ==========================================================  =====  ======  ==================  ====
   ``rate_data``, ``rate_valid``, ``rate_ready``               north  M7      x = 223.2 to 245.3  38
   ``db_data``, ``db_valid``, ``db_ready``                     north  M7      x = 248.9 to 258.0  15
   ``clk_core``, ``rst_core_n``, ``clk_csr``, ``rst_csr_n``    north  M7      x = 259.9 to 261.5  4
   ``csr_*``                                                   north  M7      x = 263.8 to 314.1  77
   ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``       north  M7      x = 317.0 to 328.3  18
   ``dep0_credit``, ``dep0_valid``, ``dep0_flow``              south  M7      x = 127.9 to 136.0  14
   ``dep1_credit``, ``dep1_valid``, ``dep1_flow``              south  M7      x = 387.9 to 395.7  14
   ``pt_in``                                                   west   M4, M6  y = 76.2 to 121.4   576
   ``pt_out``                                                  east   M4, M6  y = 76.2 to 121.4   576
   ==========================================================  =====  ======  ==================  ====

North and south pins are 0.032 x 0.384 um on M7, about 0.5 um apart, and
skip the supply straps. The bus pins are 0.384 um deep, on every third M4
track (0.024 um wide, 0.144 um apart) and every second M6 track clear of
the straps (0.032 um wide, 0.128 um apart), in order of height. In run S8,
315 bus pins are on M4 and 261 on M6, and ``pt_out[i]`` stands at the height
of ``pt_in[i]``, so the bus keeps its bit order from west to east across
the block.

4 Supplies
==========

4.1 Supply pins
---------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins on
M7: vertical straps of 0.544 um, one of each net in a pair, running the
whole height of the block. In run S8 the pairs stand 5.4 um apart, with 96
straps of ``VDD`` and 97 of ``VSS``, and the LEF gives each strap's place.

The chip's grid must land on every M7 strap of both nets, with M8 straps
crossing them and V7 arrays at the crossings, because the block's drop
figures feed each net at its M7 pins. The block also has short pin shapes at
the edges (M7 at the north and south ends of the straps, M6 at the west and
east ends of its M6 straps) and the ends of the rows' M1 and M2 rails at the
spine's west and east edges. The chip connects to none of these.

Inside, M6 straps over the partitions join each slice's M5 supply pins to
M7, and the spine has M1 and M2 rails and M5 straps. Each slice's own grid
has M1 and M2 rails and M5 straps, which are its supply pins.

4.2 Static drop
---------------

The specification's limit of 2.5% static drop per rail is taken inside the
block, counted from its M7 pins. It is shared as 1.0% in the top's grid and
1.5% inside each slice, since the drops of the two levels add. The chip must
budget its own drop to the M7 pins on top of this. The analysis runs at the
typical corner (0.70 V) on the power of the workload run of the testbench,
and counts 3 mW for each 128x64 register file and 2 mW for each 64x64 one,
as the specification sets. The table gives the shares and the figures of
run S8, where each level's figure is that of its worse rail.

.. table:: Static drop per rail at 0.70 V

   ==========  ======================  ====================================  ==================
   Level       Share                   Measured                              Run
   ==========  ======================  ====================================  ==================
   slice       1.5% (10.5 mV)          0.93% (6.5 mV) on VDD                 S8, sign-off
   top         1.0% (7.0 mV)           0.90% (6.3 mV) on VSS                 S8, sign-off
   block       2.5% (17.5 mV)          1.83% (12.8 mV), sum of the levels    S8
   ==========  ======================  ====================================  ==================

The top's worst points lie over the east partitions, on ``VSS`` over
``u_slice7`` and on ``VDD`` (0.83%, 5.8 mV) over ``u_slice6``. The slice's
lie at its tail memory. The block's figure adds each level's worst point
wherever it lies, so the drop at any one place is no higher.

4.3 Power
---------

In run S8 sign-off read 485.3 mW for the block at the typical corner in the
testbench's workload, of which each slice took 58.5 mW (53.8 mW of it in its
register files) and the top's own logic 17.3 mW. The figure rests on the
register files' typical-only model (section 10) and is an estimate.

5 Clocks
========

The block has two clocks, which enter at the north centre on M7. The table
gives them by mode.

.. table:: Clocks

   =============  ============  =======================  ========================================================
   Pin            ``func``      ``shift`` and capture    Use
   =============  ============  =======================  ========================================================
   ``clk_core``   1.111 ns      10 ns, in phase          every unit but the register port's ``clk_csr`` side
   ``clk_csr``    10 ns         10 ns, in phase          the register port's request and acknowledge side
   =============  ============  =======================  ========================================================

Both clocks carry an uncertainty of 33 ps for setup and 8 ps for hold. In
``func`` the only crossings are inside the register port, through two-stage
synchronisers, so the clocks need no phase relation. In ``shift`` and capture
both clocks must be driven in phase from one source, because chains 2, 4 and
6 cross between them through lockup latches (section 8).

The block's clock trees start at its pins. The top's registers, the slices'
registers and the registers beside each partition share one latency target,
within 5% of the period (55.6 ps). The chip balances its own launching and
capturing registers to the block's insertion delay, which the timing views
carry. The table gives the mean arrival at the top's registers in run A,
as sign-off measured it.

.. table:: Mean clock arrival at the top's registers, run A

   =============  ==========  ==========  ==========
   Clock          SS          TT          FF
   =============  ==========  ==========  ==========
   ``clk_core``   517.8 ps    381.5 ps    305.3 ps
   ``clk_csr``    204.3 ps    144.6 ps    111.8 ps
   =============  ==========  ==========  ==========

In run A every partition's clock pin plus its insertion delay lies within
12.0 ps of the target at SS and 7.6 ps at FF, and all 3,421 of the top's
registers lie within the window at both corners. The farthest is a register
of the port 1 arbiter's offer queue, 38.4 ps from the target at SS, and the
farthest port register a pass-through register at the west end of the
spine, 31.6 ps at SS and 34.9 ps at FF. In runs S8 and S9 the farthest stood
50.7 ps from the target, in S10 37.8 ps, in S11 39.4 ps and in S14 52.2 ps.
In run S16, 13 of the top's registers lie outside the window at SS, up to
62.1 ps from the target, which misses the window (section 12).

The top's clock tree is balanced after it is built
(``flow/clock_balance.tcl``), with a clock buffer of its own for each
partition's clock pin.

Clock gates are ICG cells, held open while ``scan_mode`` is 1.

6 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-stage synchroniser on their own clock inside the block. Each clears
only its own domain, and both clocks must run while either is asserted. The
table gives the minimum lengths, which hold whether the resets are asserted
alone or together.

.. table:: Minimum reset lengths

   ===============  ===========================  ============
   Reset            Minimum                      Domain
   ===============  ===========================  ============
   ``rst_core_n``   16 ``clk_core`` cycles       ``clk_core``
   ``rst_csr_n``    4 ``clk_csr`` cycles         ``clk_csr``
   ===============  ===========================  ============

The design specification derives them (section 2.4). The block bounds each
reset from its pin to its synchroniser within one core period, after an
input delay of 445 ps from the clock's source edge, and checks no hold on
them, so the chip needs no timing on the resets beyond their length.

After a core reset ``db_ready`` and ``rate_ready`` stay low until every
slice has written its flow state, at most 160 cycles after the release, and
both credit counters stay disabled until software loads them through
``CREDIT0`` and ``CREDIT1``. The interface specification gives what each
port shows during and after each reset (section 2).

7 Port Budgets
==============

Each port budget is the delay outside the block, counted from the mean
clock arrival at the block's registers. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output sees 4 fF. Minimum delays are 0 on
every port, so the block meets hold for a path outside of any length. The
table gives the budgets in ``func``.

.. table:: Port budgets in func

   ==============================================================  ===  ========  =========  =========
   Ports                                                           Dir  Clock     Max delay  Min delay
   ==============================================================  ===  ========  =========  =========
   ``db_valid``, ``db_data``                                       in   clk_core  445 ps     0
   ``db_ready``                                                    out  clk_core  445 ps     0
   ``rate_valid``, ``rate_data``                                   in   clk_core  555 ps     0
   ``rate_ready``                                                  out  clk_core  445 ps     0
   ``dep0_credit``, ``dep1_credit``                                in   clk_core  500 ps     0
   ``dep0_valid``, ``dep0_flow``, ``dep1_valid``, ``dep1_flow``    out  clk_core  500 ps     0
   ``pt_in``                                                       in   clk_core  610 ps     0
   ``pt_out``                                                      out  clk_core  445 ps     0
   ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``         in   clk_csr   4 ns       0
   ``csr_ack``, ``csr_rdata``                                      out  clk_csr   4 ns       0
   ``scan_en``, ``scan_in``                                        in   clk_core  445 ps     0
   ``scan_out``                                                    out  clk_core  445 ps     0
   ==============================================================  ===  ========  =========  =========

``scan_mode`` is held at 0 in ``func`` and has no budget, and the resets are
asynchronous (section 6). In ``shift`` every port has 4 ns against its
clock, and ``scan_mode`` is held at 1. The committed constraint files by
mode (``constraints/tps_top/func.sdc`` and ``shift.sdc``) refer the budgets
to the mean arrival through a helper of the sign-off environment, which
picks the register nearest the mean while they are read. The hand-off
folder holds the same budgets in plain SDC, one file for each mode and
corner, with that register's clock pin as reference (section 9.1).

8 Scan and Test Modes
=====================

The block has two modes, ``func`` and ``shift``. The shift constraints leave
``scan_en`` free, so they also time capture, which runs in the test mode
with ``scan_en`` low at the shift period. The tester holds both resets
inactive through shift and capture and drives both clocks in phase from one
source (section 5). The table gives the settings.

.. table:: Modes

   ==========  =============  ===========  =========================  =========================================
   Mode        ``scan_mode``  ``scan_en``  Clocks                     Use
   ==========  =============  ===========  =========================  =========================================
   ``func``    0              0            1.111 ns and 10 ns         normal operation
   ``shift``   1              1            both 10 ns, in phase       load and unload the chains
   capture     1              0            both 10 ns, in phase       one or more capture cycles between shifts
   ==========  =============  ===========  =========================  =========================================

Every functional flip-flop is on a chain, except the first stage of each of
the four synchronisers in the top (two reset synchronisers and the
register port's request and acknowledge synchronisers). Chain *k* enters at
``scan_in[k]``, runs through the top's segment in the column of slice *k*
and then the four chains of slice *k*, and leaves at ``scan_out[k]``. A
lockup latch stands at each hand-off from the top's segment to a slice and
where a segment changes clock. A segment that holds ``clk_csr`` flip-flops
runs through its ``clk_core`` flip-flops first, so its hand-off to the slice
goes through a lockup latch on ``clk_csr`` beside its last flip-flop. After
a segment of ``clk_core`` flip-flops alone, the latch stands 1 um outside
the slice's edge at its scan input, on the slice's clock net, so the
half-period path from the latch into the slice is short. The table gives
the chains of run S8, which ``tools/scan_shift.py`` traced and shifted in
simulation.

.. table:: Scan chains, run S8

   =============  ==================  ==============  ========================
   Chain          Flip-flops          Lockup latches  Clocks
   =============  ==================  ==============  ========================
   0, 1, 3, 5, 7  2,546 to 2,547      1               ``clk_core``
   2, 4, 6        2,546 to 2,547      2               ``clk_core``, ``clk_csr``
   =============  ==================  ==============  ========================

From run S10 the flow orders the flip-flops of each segment by clock leaf
once the clock tree is built, and links them in that order. The chains'
members, lengths, lockup latches and ends are those that placement gave.

The top's segments hold 437 to 438 flip-flops, and each slice contributes
four chains of 525 to 528, so a full load takes 2,547 shift cycles. No
pattern set has been generated, and test coverage is not measured.

9 Timing Views and Corners
==========================

Sign-off times the block at the three corners of the kit's libraries, which
the table gives, with 5% on-chip variation on every cell and net, early and
late, and 10% on the register files, whose model is typical only.

.. table:: Corners

   ======  ===============  ==========================================================
   Corner  Conditions       Checks
   ======  ===============  ==========================================================
   SS      0.63 V, 100 C    setup and hold in both modes
   TT      0.70 V, 25 C     setup and hold, clock slew at the pins, power and static drop
   FF      0.77 V, 0 C      setup and hold in both modes
   ======  ===============  ==========================================================

Parasitics come from one extraction of the routed block, since the kit has
one set of rules. Each Liberty view is written by ``write_timing_model`` in a
session that holds its corner alone, without a driving cell on the inputs,
so the chip's own driver is counted once. Up to release 1.1 the top's
views carried a ``BUFx2`` driver on every input, which added about 19 ps
to each clock-to-output arc at FF; views of those releases should be
replaced (record Release 1.1.1, Runs A and B, section 2). The table gives the views of each
revision and level, which ``make`` builds into ``build/handoff/REVISION/LEVEL/``
(``make handoff``).

.. table:: Views of a level

   ==============================  =========================================================
   File                            Contents
   ==============================  =========================================================
   ``LEVEL.lef``                   abstract: outline, pins, obstructions
   ``LEVEL_ss.lib``                timing view at SS
   ``LEVEL_tt.lib``                timing view at TT
   ``LEVEL_ff.lib``                timing view at FF
   ``final.v``                     netlist without physical cells
   ``final.spef``                  parasitics of the routed level
   ``MODE_CORNER.sdc``             plain constraints of ``func`` and ``shift`` at ``ss``,
                                   ``tt`` and ``ff`` (section 9.1)
   ``final.gds``                   layout, the slices' layouts included at the top
   ``final.odb``                   OpenROAD database
   ==============================  =========================================================

9.1 Hand-off Constraints
------------------------

The committed constraints need the sign-off environment's helper and a flow
variable, so a chip team cannot read them as they are. ``flow/handoff_sdc.tcl``
therefore reads each finished level as sign-off does, one corner a session,
with the level's parasitics in place ahead of the constraints and without
the flow's extra hold uncertainty at the top's input registers. It then
writes the constraints back with ``write_sdc``. Each port budget names the
clock pin of the register that it counts from, and that register can
differ between corners, so the files come one per mode and corner
(``func_ss.sdc`` to ``shift_ff.sdc``). Times are in ps and loads in fF, the
units of the kit's libraries. The files hold the clocks, uncertainties,
case analysis, derates, port environment, budgets and exceptions of the
committed constraints, and nothing of the flow.

``make check-handoff-sdc`` times the hand-off netlist, parasitics and
Liberty (the slice's views at the top) of every revision, level, mode and
corner twice. One session reads the committed constraints in ``openroad``,
and the other reads the hand-off SDC alone in ``sta``. Worst setup and hold
must agree within 0.5 ps, and both sessions must leave the same endpoints
untimed. The check prints sign-off's figures beside its own, and ``make
check-handoff-sdc-bad`` must see it fail on a copy in which the ``pt_in[0]``
budget is raised by 500 ps. The committed session runs in ``openroad``
because the helper tells register files and slices from registers by their
LEF. In a plain ``sta`` session it counts their clock pins as registers and
can pick another reference. On run S8's top that moved the worst setup at
FF from +201.08 ps to +200.54 ps.

In ``shift`` the two sessions agree with each other but not with
sign-off, because sign-off reads its own copy of the kit's sequential
libraries, in which the clock arc of each integrated clock gate has lost
its ``when`` condition (``(ENA) + (!ENA * SE)``). With the kit's libraries as
they are, shift's case analysis leaves those arcs off, so 2,569 endpoints of
the top and 344 of the slice are untimed in both sessions. On run S8's top
that hid sign-off's worst setup path at SS, from the lockup latch
``scan_lockup_6_0`` into the scan input of ``csr_rdata[29]_reg`` (+809.6 ps
at sign-off, +908.7 ps in both sessions). The hand-off ``shift_ss.sdc`` read
in ``sta`` against sequential libraries without those conditions gave
sign-off's figures exactly (+809.627 ps setup, +31.972 ps hold, no endpoint
untimed). A chip team that times ``shift`` must therefore drop the
conditions on the clock gates' clock arcs, or take the ``shift`` figures
from sign-off. ``func`` is not affected.

The flow's ``final_flow_margins.sdc`` holds the constraints as the flow
read them, ahead of the parasitics and with its hold margin, and is not
handed off.

9.2 Slack
---------

The latest timing is that of run A, in the table below. The slice's
figures are within 0.002 ps of those of runs S8 to S11. The top's figures come from its
timing with the slice's views, and flat timing reads both levels' netlists
and parasitics together.

.. table:: Slack, run A

   ============  ======================  ======================  =======
   Level         Setup (SS)              Hold (FF)               State
   ============  ======================  ======================  =======
   slice, func   +13.5 ps                +5.1 ps                 met
   slice, shift  +5,024.2 ps             +5.1 ps                 met
   top, func     +14.912 ps              +8.459 ps               met
   top, shift    +812.3 ps               +8.459 ps               met
   flat, func    +13.5 ps                +5.1 ps                 met
   flat, shift   +804.6 ps               +5.1 ps                 met
   ============  ======================  ======================  =======

Flat timing's worst setup and hold slack are the slice's. At both
levels SS gives the least setup slack of the three corners and FF the least
hold slack. The respin's figures differ from these by at most 0.4 ps.

10 Estimates
============

The register files (``fakeregfile_128x64``, ``fakeregfile_64x64``) have one
Liberty view in the kit, at the typical corner (0.70 V, 25 C), which gives
read data 218 ps after the clock. Timing at SS and FF uses it with a 10%
derate. The figures below rest on that view and are estimates:

* the slice's setup and hold at SS and FF on every path into or out of a
  register file, and therefore the slice's sign-off slack and flat timing;
* the power of section 4.3, most of which is the register files' own;
* the static drop of section 4.2, which is computed on that power.

The port budgets, the top's timing against the slices' views, the outline,
the pins and the scan chains do not depend on it, because every slice port
is a register inside the slice.

11 Respin
=========

The respin carries two changes for the next stepping, each made on the
routed base in metal and vias on spare cells, with no cell added, moved or
resized and the clock tree unchanged. The table gives what differs from the
base.

.. table:: Respin differences

   ===========================  ===================================================  ==============================================
   Item                         Base                                                 Respin
   ===========================  ===================================================  ==============================================
   port stall                   a port stops granting tokens at 0 remaining          at 2 remaining credits, for the extra stage
                                credits                                              in the DMA engine's credit return
   ``SLICEk_STATUS`` bit 2      reserved, reads 0                                    sticky clamp bit: set when an eligible time
                                                                                     is clamped to the coarse horizon, cleared by
                                                                                     writing 1, 0 after a core reset; a clamp in
                                                                                     the cycle of a clearing write leaves it set
   slice ``cfg_status_rsvd``    driven by a tie cell                                 driven by the sticky bit; the top's
                                                                                     constraints no longer hold it at 0
   layers                       as built                                             only metal and via layers differ; an XOR of
                                                                                     every other layer with the base is empty
   outline, pins, grid          as sections 2 to 4                                   unchanged
   timing views                 from the base's extracted database                   from the respin's extracted database
   sign-off                     ``signoff/tps_slice.toml``,                          ``signoff/tps_slice_respin.toml``,
                                ``signoff/tps_top.toml``                             ``signoff/tps_top_respin.toml``
   ===========================  ===================================================  ==============================================

The base goes with the DMA engine's current stepping and the respin with
the next one. Software that loads ``CREDIT0`` or ``CREDIT1`` on the respin
must count the two credits that the port keeps in reserve. The respin's
section of the interface specification gives the rules, with the outcome
where a credit pulse meets a grant at the threshold.

Each change is a patch in ``eco/``, which ``make respin-src`` applies to a
copy of the sources under ``build/``, the credit stall first. The sticky
clamp bit's patch does not apply alone, because one of its testbench hunks
has the first patch's include of ``tps_tb_stall.svh`` in its context
(Respin Changes, section 1). Both respin configurations take their
RTL from that copy, and their lock, design and bench checks run in CI. The
metal-only change scripts are in ``eco/``, and the gate count
(``tools/count_eco_gates.py``) and the GDS XOR (``tools/xor_gds.py``) are in
``tools/``. The slice's change holds only the clock nets, so the router may
move any other net, and each of its routing rounds is checked over the
whole die. The top's change holds every net. On run S8's base the slice's
change used 5 spare cells and the top's 2 (record Respin Change Scripts on
Trial Bases), and neither respin was signed off.

12 Open Items
=============

Run S16 ran sign-off on each level of both revisions of the RTL of
d1045cf. The table gives each verdict.

.. table:: Sign-off verdicts, run S16

   ======================  ==============  =============  ==============================
   Configuration           Verdict         Checks passed  Failed
   ======================  ==============  =============  ==============================
   ``tps_slice``           SIGNOFF PASS    28             none
   ``tps_slice_respin``    SIGNOFF PASS    29             none
   ``tps_top``             SIGNOFF PASS    29             none
   ``tps_top_respin``      SIGNOFF PASS    30             none
   ======================  ==============  =============  ==============================

Every other check had nothing to judge (antenna, rebuilt, faults, record,
levels at the slices and frozen in the base). These were record runs, which
wrote the rows of ``runs/signoff.csv`` and compared none. ``signoff/pending``
holds one row, a key of the project's own for the clock target check, which
no sign-off check reads. Run S16 took up run S15's folder at the slice's extracted
route and was started three times, so the one clean ``make signoff`` that
the requirements ask for has not been shown.

On run S16 the project's own checks passed for both revisions, except the
clock target check: flat timing, the spare check and its bad input, the
scan shift simulation, the four-state simulation after reset, the floorplan
check, and for the respin the gate count and the GDS XOR. The pacing and
sticky clamp assertions failed on their bad builds as they must. The clock
target check fails at SS in both revisions, with 13 of the top's 3,423
registers up to 62.1 ps from the target against the window of 55.6 ps
(section 5). DRC ran on a drawn subset of windows, and LVS traced metal and
vias to the cells' pins, because the kit has no LVS deck.

The table lists every item open at the time of writing, with the run that
its figure comes from.

.. table:: Open items

   ========================  ===================================================================  =========
   Item                      Figure and cause                                                     Run
   ========================  ===================================================================  =========
   clock target              13 of the top's 3,423 registers lie up to 62.1 ps from the latency   S16
                             target at SS (window 55.6 ps), on two late leaves of the top's
                             tree (``clkbuf_leaf_72`` and ``clkbuf_leaf_86``). The FF corner
                             and sign-off's own port skew (50.7 ps) pass.
   clean sign-off run        Run S16 took up run S15's folder and was started three times. A      S16
                             clean ``make signoff`` of one commit has not been run.
   release                   Release 1.1.1 (tag ``release-1.1.1``) carries run A's databases      A
                             on the RTL of 3751566 and no sign-off. Run S16 is not tagged and
                             has not been rebuilt to compare its hand-off.
   shift timing              With the kit's sequential libraries the clock gates' ``when``        S9
                             conditions leave 2,569 endpoints of the top untimed in ``shift``
                             (section 9.1). Sign-off reads the libraries without them.
   ========================  ===================================================================  =========

13 Releases
===========

A release is a tagged commit with the databases of one run in both
revisions. ``make handoff`` gathers them in ``build/handoff`` (section 9).
No release so far is signed off.

.. table:: Release tags

   =================  ============================================  =====  =========================
   Tag                Commit                                        Run    Built from
   =================  ============================================  =====  =========================
   ``release-1.1.1``  ``32af18e29599ed90e07664f673f00563cb614e9e``  A      ``3df893e``
   ``release-1.1``    ``4fe37dc69a93fde7bd1b6764195739181ee1fd86``  S11    ``9ee04cf``
   ``release-1.0.1``  ``b890c5d9f15eaaf7947c61752e4e20a9d496ed13``  S9     ``6aab603``
   ``release-1.0``    ``40303ee0feefb725a79840d664e9f5d15cb22433``  S8     ``a6b481f``
   =================  ============================================  =====  =========================

Each tagged commit adds only records to the commit its run was built from.
A checkout that has lost its tags gets them back with ``git tag -a NAME
COMMIT`` from this table. The tags ``release-1.0`` to ``release-1.1`` were
missing from the checkout of 27 December 2026: ``release-1.0`` and ``release-1.0.1``
were fetched back, as the same tag objects, from an earlier clone that
kept them, and ``release-1.1`` was made again on ``4fe37dc``, the last
commit of run S11's records, as its first tag object was not found on the
machine.

13.1 Release 1.1.1
------------------

Release 1.1.1 is the commit tagged ``release-1.1.1``, with the databases
of run A, a ``make -j2 signoff`` of ``3df893e``. The commit adds only
records to ``3df893e``. A second build of ``3df893e`` (run B), from
another empty build folder at the same 8 threads, gave a hand-off equal to
run A's manifest (then ``runs/handoff.sha256``) in all 67 files, and every stage
output that both builds write was byte-identical. Its flow rebuilds
exactly (record Repeatable Builds), and its top's timing views are written
without the input driver (section 9). Its top places 18,473 cells with 465
hold buffers; setup at SS is +14.912 ps and hold at FF +8.459 ps (release
1.1: +8.423 and +4.797 ps). The record Release 1.1.1, Runs A and B compares
the two releases and the two builds.

The rows of ``runs/signoff.csv`` come from record runs on run A's build in
which no check was killed, and run A's own runs passed ``record`` against
the earlier rows. ``signoff run --release`` then ran on each of the four
configurations, each with its own ``--out``. All four ended SIGNOFF FAIL,
the slices on ``mutants`` and the tops on ``levels`` alone, as the ordinary
runs left them open. Implementation Runs, section 2 gives the verdicts.

13.2 Release 1.1
----------------

Release 1.1 is the commit tagged ``release-1.1``, with the databases of run
S11. The commit adds only records to ``9ee04cf``, from which S11 was built.
Its top places 18,467 cells with 459 hold buffers, against the 21,081 cells
and 3,014 hold buffers of release 1.0.1; setup at SS is +8.423 ps and hold at
FF +4.797 ps (release 1.0.1: +0.351 and +7.314 ps). Its slice equals that of
release 1.0.1. The record Release 1.1 and Run S11 compares the two.

The rows of ``runs/signoff.csv`` come from record runs in which no check
was killed: the slices' on S9's build, whose slice S11's equals, and the
tops' on S10's. S11's own runs passed ``record`` against them. ``signoff run
--release`` then ran on each of the four configurations, each with its own
``--out``. All four ended SIGNOFF FAIL, the slices on ``mutants`` and the
tops on ``levels`` alone, as the ordinary runs left them open. Implementation
Runs, section 2 gives the verdicts.

A release run fails every item that the ordinary run leaves open on a row of
``signoff/pending``. What keeps release 1.1 from sign-off is therefore the
slice's mutant bar alone.

13.3 Release 1.0.1
------------------

Release 1.0.1 is the commit tagged ``release-1.0.1``, with the databases of
run S9. The commit adds only records to ``6aab603``, from which S9 was built.
Its hand-off folder holds plain SDC for each mode and corner (section 9.1).

``signoff run --release`` refuses ``--record``, so each configuration's row
of ``runs/signoff.csv`` was recorded by an ordinary ``signoff run --record``
on S9's build. ``signoff run --release`` then ran on each of the four
configurations, each with its own ``--out``. All four ended SIGNOFF FAIL,
the slices on ``mutants`` and the tops on ``levels`` alone. Implementation
Runs, section 2 gives the verdicts.

A release run fails every item that the ordinary run leaves open on a row of
``signoff/pending``. What keeps release 1.0.1 from sign-off is therefore the
slice's mutant bar alone. The five survivors left are argued unreachable
within the specification, and neither the design nor the bench's
specification is changed to remove them.

13.4 Release 1.0
----------------

Release 1.0 is ``40303ee``, tagged ``release-1.0``, with the databases of run
S8, which equal those of S9. Its release runs drew the same verdicts as
those of release 1.0.1. Its hand-off folder held the committed constraints,
which need the sign-off environment.

14 Building
===========

14.1 Tools
----------

The build needs these programs on the path:

* ``signoff``, the machine's sign-off command, whose SIGNOFF PASS alone
  counts as signed off
* Yosys with ``read_slang``, OpenROAD and OpenSTA (``sta``)
* Verilator and Icarus Verilog
* Python 3 with pytest, GNU patch, and KLayout with its Python module

The ASAP7 platform of OpenROAD-flow-scripts is read where it lies, under
``$FLOW_HOME`` (default ``/opt/orfs/flow``). ``.ci/run`` installs make,
Python 3, Icarus Verilog and GNU patch from Debian and pytest from PyPI
where they are missing, and stops when Yosys, OpenROAD, Verilator or
``signoff`` is missing.

14.2 Make Targets
-----------------

The table gives the targets that build and judge whole levels.

.. table:: Main make targets

   ==================================  ===================================================================
   Target                              Result
   ==================================  ===================================================================
   ``views-slice views-top``           both levels to GDS and hand-off views (LEF, Liberty at SS, TT
                                       and FF)
   ``signoff``                         the above and the respin, then sign-off and the project's checks
                                       of both revisions (section 14.4)
   ``signoff-respin``                  the respin top, both respin configurations, the gate count, the
                                       GDS XOR, the project's checks on the respin and the hand-off
   ``handoff``                         both revisions of both levels in ``build/handoff``
   ``check-handoff-sdc``               hand-off SDC against the committed constraints (section 9.1)
   ``check-handoff-manifest``          a build's hand-off against the release's manifest (section 14.5)
   ``respin-src``                      the patched copy of the sources in ``build/respin_src``
   ``ci``                              the checks of CI (section 15.2)
   ``check-pacing-bad``                the pacing assertions' bad builds, outside CI
   ``check-respin-bad``                the respin's bad builds, outside CI
   ==================================  ===================================================================

14.3 Stages and Folders
-----------------------

Every output is written under ``build/``, which git ignores and which can be
a symbolic link to a folder elsewhere. Each stage reads the previous stage's
database and writes its own under ``build/flow/LEVEL/``, in this order:

#. synthesis
#. floorplan
#. global placement, with spares and scan stitching
#. placement
#. clock tree, then cell mirroring in a session of its own
#. global route
#. detailed route
#. the change stage on extracted parasitics (at the top, its routing in a
   session of its own, the hold repair of that route, and the slew repair
   of the hold route with larger drivers)
#. final: fillers, DEF, netlist and SPEF (at the top, RVT swaps for the
   last hold misses)
#. the final report
#. views: LEF and one Liberty per corner, one corner a session
#. plain SDC for each mode and corner
#. GDS

The final report (``final.rpt``) reads the level as sign-off does, one
corner a session with the parasitics ahead of the constraints.
``final_flow_margins.rpt`` keeps the flow's extra hold uncertainty at the
top's input registers. A stage reruns only when the content of an input
changes. ``NUM_THREADS`` sets the thread count of every stage (default 8,
the count of runs S2, S4 and S5). The top reads the routed slice's views.

Stage databases are written without the router's pin access points, whose
order changes from run to run; every routing stage builds them again. The
SPEF and GDS are written with fixed dates (record Repeatable Builds).

14.4 Sign-off Run
-----------------

``make -j2 signoff`` builds the respin slice beside the top and then runs
the sign-off steps side by side, at most ``STEPS_JOBS`` (default 3) at a
time (``tools/steps.sh``), with logs in ``build/flow/signoff_steps``. The
steps run both levels' configurations (the slice's first, because the top's
reads its report), the project's checks and ``make signoff-respin``.
Once they end, ``make check-handoff-sdc`` and its bad copy run, and the
self-test of the hand-off manifest. A respin
configuration's first run records its row of ``runs/signoff.csv``
(``RESPIN_RECORD=--record``).

The run takes hours (run A took 12,898 s), so it runs outside CI. Two top
sign-offs side by side need about 30 GB of memory at their DRC, and up to
41 GB in their first checks (logged in run A's record runs). In runs S7 and
S8, and in the first attempt at run A's record runs, more work beside them
ran the machine's 47 GB out.

14.5 Rebuilding and the Manifest
--------------------------------

A release's hand-off must be rebuilt exactly from its tagged commit, since
the respin's database must match the base masks below metal. ``make
handoff`` writes ``build/handoff/MANIFEST.sha256``, with one SHA-256
checksum per hand-off file, and the manifest of the last full build of
``main`` is committed as ``runs/handoff.sha256``. The committed manifest is run S16's,
of the RTL of d1045cf (67 files). Release 1.1.1's, of run A, stands in its
tag. To check a rebuild, chip integration
checks out the release's tag, points ``build/`` at an empty folder and runs
these commands with the same tools and thread count as the release build::

    make -j2 handoff NUM_THREADS=8
    make check-handoff-manifest

The compare prints PASS with the count of files, or names each file that
differs, is missing or is not listed, and fails. Run B did this for
release 1.1.1 (``make -j2 handoff NUM_THREADS=8``, 11,920 s on this
machine) and passed with 67 files. ``make
check-handoff-manifest-bad`` shows the compare failing on a copy with one
changed file. The manifest checks no property of the design.

15 Checks
=========

15.1 Project Checks
-------------------

The checks that ``signoff`` does not make are the project's own. The table
gives each with the targets it holds. The first five have each been seen to
fail on a bad input, and ``signoff/pending`` lists every miss with its
figure.

.. table:: Project checks

   ==================================  ====================================================================================
   Check                               Targets
   ==================================  ====================================================================================
   ``tools/check_floorplan.py``        floorplan, utilization, plain channels of at most 12 um, SLVT share and scan targets
   ``tools/check_spares.py``           spare kit
   ``tools/scan_shift.py``             shift through every chain
   ``tools/flat_timing.tcl``           flat setup and hold across the hierarchy (``make flat-timing``)
   ``tools/check_clocks.tcl``          clock target at the port registers
   ``tools/xcheck.sh``                 no control output unknown after reset, in both revisions
   ``tools/count_eco_gates.py``        the respin's gates per change, none added or moved
   ``tools/xor_gds.py``                the respin's GDS XOR outside metal and via
   ``make check-handoff-sdc``          hand-off SDC against the committed constraints
   ``make check-pacing-bad``           the cycle-exact pacing bounds, on bad builds
   ==================================  ====================================================================================

A plain channel is a gap between facing edges of two hard macros, or of a
hard macro and the die edge, that holds no other macro and that no row runs
out of. The floorplan check holds the gaps between a slice's register files
and the top's column channels and edge margins to at most 12 um, but not the
logic region above the register files or the spine.

The throughput figures come from the testbench's ``workload`` run at both
levels, and the remaining targets from sign-off.

15.2 Continuous Integration
---------------------------

``.ci/run`` calls ``make ci NUM_THREADS="${NUM_THREADS:-8}"``, which runs:

* the reference model's tests
* the four-state reset check and its self-test
* ``signoff run --only lock,design,bench,coverage,mutants`` at both levels
* the slice through detailed placement with the flow's own checks, and the
  floorplan, spare and scan-shift checks on it, each also on its bad input
  in ``tests/cases/``
* ``signoff run --early`` at both levels, the slice on its global placement
  and the top on its synthesized netlist
* on the respin's patched copy, the patched model's tests and ``signoff run
  --only lock,design,bench`` of both respin configurations

The bad builds of the pacing assertions and of the respin run outside CI.

16 Repository
=============

The table gives the folders of the repository.

.. table:: Folders

   ================  ======================================================================
   Folder            Contents
   ================  ======================================================================
   ``rtl/``          SystemVerilog of every unit, the macro models and the wrappers
   ``tb/``           self-checking testbench and the four-state check
   ``model/``        Python reference model of the pacing contract and its tests
   ``constraints/``  SDC by level and mode
   ``flow/``         Yosys and OpenROAD scripts, one per stage
   ``designs/``      design descriptions of both levels
   ``signoff/``      sign-off configurations, locked limits and open items
   ``doc/``          specification, interface, integration notes and review findings
   ``eco/``          the respin's patches and change scripts
   ``runs/``         run table, run records and pictures
   ``tools/``        the project's checks and helper scripts
   ``tests/cases/``  inputs that the project's own checks must reject
   ================  ======================================================================
