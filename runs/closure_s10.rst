.. ------------------------------------------------------------------------------
.. closure_s10.rst
.. Hold buffers of the top and run S10
.. ------------------------------------------------------------------------------

========================================
Hold Buffers of the Top and Run S10
========================================

1 Causes and Fixes
==================

1.1 Setup uncertainty at the input registers
--------------------------------------------

Up to run S9 the flow gave the 680 registers behind the top's input ports a
pin-level ``set_clock_uncertainty -hold`` of 16 ps (24 ps behind the
``clk_csr`` ports). OpenSTA keeps one uncertainty object for a pin, so the
pin's setup uncertainty became 0 where the specification gives 33 ps, and
every flow stage since S6 timed setup into those registers 33 ps too kindly
(Hand-off Constraints, Final Report and Run S9, section 1.1).

The margin is now a lower minimum delay on the input ports themselves
(``port_hold_margin`` in ``flow/openroad.tcl``): ``set_input_delay -min -8
-add_delay`` behind ``clk_core`` and ``-16`` behind ``clk_csr``, on the same
reference register that the constraints chose. A trial on S9's top showed
that ``-add_delay`` replaces the 0 ps minimum rather than adding a second
delay, and that it moves hold alone::

    u_pass_through.west_stage[10]_reg/D   hold 66.612 ps -> 58.612 ps
                                          setup 285.634 ps -> 285.634 ps

The setup uncertainty at every register is now the clock's 33 ps in every
stage. ``final_flow_margins.rpt`` now covers TT as well, and section 3 gives
both views of run S10.

1.2 Where the top's hold buffers went
-------------------------------------

Run S9's top holds 3,014 hold buffers (BUFx2): 2,600 from the clock-tree
stage and 414 from the change stage on extracted parasitics::

    [INFO RSZ-0046] Found 1374 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -74.822 | -8535.203 | u_arbiter0.offer_queue[3].entry[12]_reg/SI
    [INFO RSZ-0032] Inserted 2600 hold buffers.

The hold slack of every register input was read on S9's placement just
before that repair, with the tree built and the constraints as the stage
reads them, once with the flow's pin uncertainty and once without. The
table sums the slack below each repair target over the endpoints, split by
the input pin and by whether the register sits behind an input port. One
BUFx2 gives about 8 ps of this sum on average.

.. table:: Hold shortfall before the clock-tree stage's repair, S9 (ps summed over endpoints)

   ======================================  ===========  ===========  ===========  ===========
   Endpoints                               Flow, 15 ps  Flow, 0 ps   Plain, 15    Plain, 0
   ======================================  ===========  ===========  ===========  ===========
   scan input, other registers             12,354       5,600        12,354       5,600
   data input, other registers             1,496        427          1,496        427
   scan input, input registers             4,858        1,584        2,512        887
   data input, input registers             2,514        1,147        1,496        746
   total                                   21,223       8,758        17,858       7,659
   ======================================  ===========  ===========  ===========  ===========

The scan inputs carried four fifths of the shortfall, and the port paths
(data inputs of the input registers) one eighth. The 576 pass-through
registers on the west edge took 580 hold buffers in S9, all of them on
their scan inputs and none on the paths from ``pt_in``, whose long wires
from the west edge leave 31 ps of hold at sign-off.

Every scan-input shortfall lay on a link between two flops on different
clock nets. Of 3,488 links in the top's chains, 1,350 join flops of one
leaf and none of them was short of 15 ps; 2,138 cross from one leaf or
gated branch to another, and 365 of those were short of 0 ps and 897 of
15 ps. Such a link carries the skew between the two leaves (up to 60 ps at
FF between gated branches, a mean of +11.9 ps from a gated to an ungated
leaf) and the derate of 5% on the clock paths below their common point,
which reach about 300 ps at FF. The chains were stitched by place after
global placement, before the tree existed (``flow/scan_chains.tcl``), so a
sweep through a row band crossed leaves at three of every five links.

1.3 Port paths in both views
----------------------------

The hold requirement of a port path is the capture register's clock
arrival against the early arrival of the budget's reference register, plus
the wire and buffers from the port. On S9's final database read as sign-off
reads it, the worst port paths at FF had these slacks: ``rate_data`` 9.8 ps,
``db_valid`` 13.1 ps, ``db_data`` 15.4 ps, ``csr_wdata`` 21.6 ps,
``pt_in`` 31.4 ps and ``csr_addr`` 35.8 ps.

Flat timing of S9 at FF chose ``u_slice5/u_core.commit[119]_reg`` as the
``clk_core`` reference (mean arrival 300.7 ps against the top's 302.3 ps),
and ``csr_rdata[3]_reg`` for ``clk_csr`` as the top does. Every ``clk_core``
port path read exactly 1.83 ps less slack there than at the top's sign-off,
and every ``clk_csr`` port path the same slack::

    chosen clk_core,u_slice5/u_core.commit[119]_reg/CLK arrival_max 320.168854 arrival_min 281.304199
    mean clk_core 300.73601057110307 clk_csr 113.22779564783899

Later stages take more than that. Between the clock-tree stage and the
final database, the port paths' hold slack moved by a median of -9.2 ps and
by as much as -22.7 ps, against a median of -0.3 to -0.7 ps for the other
paths, because the reference register's arrival and the port wires are
estimated at the tree and extracted later. The port margin of 8 ps (16 ps
at ``clk_csr``) and the repair target of 15 ps cover that.

1.4 Fixes
---------

Scan chains by clock leaf. After the tree, ``scan_order_by_leaf``
(``flow/scan_chains.tcl``, called by ``flow/cts.tcl`` at the top) walks
every run of flops between lockup latches leaf by leaf: all flops of one
clock net in nearest-neighbour order, then the leaf whose nearest flop lies
closest. Chain membership, chain lengths, lockup latches, spare flops and
chain ends stay; only the scan inputs are reconnected, before any scan wire
is routed::

    scan order: chain 0: 197 links across leaves before, 74 after
    scan order: chain 2: 353 links across leaves before, 48 after

Over the eight chains, 2,165 links crossed leaves and 499 do now. The scan
wires got shorter, not longer (global-route wirelength 541,886 um in S9,
537,435 um now). The slice, which is outside this job, still stitches by
place alone.

Port margin on the ports. The margin moved from the registers' clock pins
to the port delays (1.1), so the scan and internal paths of the 680 input
registers are repaired to the same target as every other path.

Hold buffers. Hold repair at the top may use the kit's hold buffers
(``HB1xp67`` to ``HB4xp67``), which the flow's list of unused cells bars
with the kit's other weak cells. ``HB4xp67`` gives 35 ps at FF for 1.4
times the area of ``BUFx2``, which gives 14 ps. The slice keeps ``BUFx2``.

The repair targets (15 ps at the tree, 14 ps at the change stage) stay. Read
against the final database, the endpoints within 30 ps lost up to 25 ps
between the tree and the routed database, and up to 14.3 ps between the
routed database and the final one (the change stage's threshold swaps and
the full route after it).

1.5 Last hold misses on the final wires
---------------------------------------

The first trial build with these fixes (attempt 2 below) ended with one hold
miss at sign-off, at FF::

    route_db_data[5]_reg/D (SDFHx1_ASAP7_75t_R)  366.34  359.34   -7.00 (VIOLATED)
         1    7.77   24.49   12.67  298.22 v db_data[5] (in)
         1    0.59   13.60   46.91  345.13 v hold12837/Y (HB4xp67_ASAP7_75t_R)

The clock-tree stage had put ``hold12837`` on this port path. On the first
route the port's wire took 33.3 ps and the buffer 68.5 ps, and the path had
+39.6 ps at sign-off, so the change stage left it alone. The change stage's
full route, on a global route of its own, laid both wires shorter (12.7 ps
and 46.9 ps), and the path lost 46 ps. The reference register moved by
0.2 ps between the two. ``hold_swap.tcl`` swapped ``input9401`` to RVT
(+2 ps) and had nothing else to swap.

The flow now reads the level on its final wires after that route
(``flow/eco_hold.tcl``, on ``eco.spef``), buffers every path under 4 ps of
hold in the flow's view, and routes the level again in a session of its own
on the global routes that the database keeps (``flow/eco_hold_route.tcl``).
An incremental route of the one new buffer, in the same session, found 525
M1 and M2 spacing markers over the die in its first pass and did not reduce
them in its second, so it was stopped; the full detailed route on the kept
guides is the route that the first routing stage runs.

1.6 Spare kit
-------------

The top's spares stand in 66 clusters of 19 cells (1,254 cells, 141.5 um2,
4.25% of the standard-cell area in S9). ``flow/spares.tcl`` lays one cluster
at each free point of a 24 um grid over the rows and along each channel
beside a macro, so that every instance lies within 20 um of one; the
farthest lay 16.9 um from its cluster in S9. The reach therefore sets the
number of clusters, and the kit of 19 cells a cluster sets the share: at 66
clusters, 1.5% would allow about 7 cells a cluster. The kit was kept and is
not part of this recovery. The target was met without it, and the respin's
top change draws two two-input gates from two clusters 25 to 28 um from the
changed logic, which a smaller kit would make harder to find.

2 Attempts
==========

Each attempt ran the top from its floorplan (attempt 1) or from the clock
tree (attempts 2 and 3) on S9's slice, at 8 threads, in a folder of its own.
The slice is outside this job and was not rebuilt.

.. table:: Attempts at the top's cell count

   =======  ==============================================  ==========  ============  ==========  =====================
   Attempt  Change                                          Hold bufs   Cells at      Cells at    Result
                                                            at tree     global route  final
   =======  ==============================================  ==========  ============  ==========  =====================
   S9       none                                            2,600       20,667        21,081      over by 2,581
   1        chains by leaf, port margin on the port delays  806         18,812        not routed  over at global route
   2        as 1, and the kit's hold buffers                397         18,405        18,466      hold -7.0 ps at FF
   3        as 2, and the last hold stage                   397         18,405        18,467      met, hold +7.8 ps
   =======  ==============================================  ==========  ============  ==========  =====================

Attempt 1 was judged at global route: 18,812 cells before the change
stage, which added 414 cells in S9. Attempt 2's change stage found 117
endpoints under its 14 ps target (437 in S9) and added 61 cells. Attempt 3
took attempt 2's change-stage database: the last hold stage found one
endpoint under 4 ps (``route_db_data[5]_reg/D`` at -16.9 ps in the flow's
view), added one buffer, and routed the level again with 0 markers in
2,249 s. The threshold swaps after it found nothing to do. Its final
report::

    cells                         18467
    cell_area_um2                3081.3
    setup_wns_ss_ps               8.193
    hold_wns_ff_ps                7.763

Attempt 2's final layout passed sign-off's placement, electrical, routing,
LVS and DRC checks (``signoff run --only``), which shows that the kit's hold
buffers raise no rule of those checks. The other checks were not run on it.

3 Run S10
=========

Run S10 is one ``make -j2 signoff`` of ``d86bf3e`` in a new clone with an
empty build folder, at 8 threads, alone on the machine and with no edit
while it ran. It took 12,671 s and exited 2.

The slice was rebuilt from its RTL with the new scripts and came out as in
S9. The checksums of its netlist, DEF and views equal S9's. Its GDS differs
in 936 bytes, all of them in the dates that the GDS writer stamps on the
library and on each of its 155 cells; with those dates set to zero both
files give the same MD5 digest::

    1ce8891704721fdcefd5e619c9549456  tps_slice/final.v       (S9 and S10)
    a47544a5308822f514a7caa8f6802a44  tps_slice/final.def     (S9 and S10)
    b32c21d130ca5a4f307657988585aa10  tps_slice/final.gds     (S9 and S10, dates zeroed)

The top's clock-tree database is byte-identical to attempt 2's, and its
final netlist to attempt 3's.

3.1 Figures before and after
----------------------------

The table compares the top of S9 with that of S10. Sign-off's figures come
from its reports; the flow's view is ``final_flow_margins.rpt``; flat timing
from ``make flat-timing``; the clock spread from sign-off's port skew at
the ``clk_core`` port registers and from ``tools/check_clocks.tcl``.

.. table:: The top before and after

   ======================================  ====================  ====================
   Figure                                  S9                    S10
   ======================================  ====================  ====================
   hold buffers                            3,014 BUFx2           459 HB4xp67
   cells placed                            21,081                18,467
   cell area                               3,258.8 um2           3,081.3 um2
   utilization, sign-off                   70.27%                70.10%
   power at TT                             485.3 mW              485.1 mW
   spare share of the cell area            4.25%                 4.49%
   setup at SS, top's sign-off             +0.351 ps             +8.193 ps
   hold at FF, top's sign-off              +7.314 ps             +7.763 ps
   setup at FF, sign-off and flow's view   +201.1, +234.1 ps     +240.2, +240.2 ps
   hold at FF, flow's view                 +2.402 ps             +4.158 ps
   flat timing, func, setup and hold       +0.4 ps, +5.1 ps      +8.2 ps, +5.1 ps
   flat timing, shift, setup and hold      +808.2 ps, +5.1 ps    +807.1 ps, +5.1 ps
   port skew at FF (sign-off)              51.8 ps               39.0 ps
   top registers from the target, SS       50.7 ps               37.8 ps
   ======================================  ====================  ====================

The flow's view now gives the same setup slack as sign-off's at every
corner (SS +8.193 ps, TT +190.574 ps, FF +240.181 ps) and differs only in
hold, where the port paths carry the flow's margin (FF +4.158 ps against
+7.763 ps, TT +20.163 ps against +22.046 ps). In S9 it read 33 ps more setup
than sign-off at FF, from the zero pin uncertainty of section 1.1; at SS the
worst path lay inside the port 0 arbiter and both views read +0.351 ps.

The top's layout changed from placement on, because the flow's timing
there now carries the setup uncertainty at the input registers. The
clock-target figures moved with it, and all of them pass.

3.2 Verdicts
------------

.. table:: Sign-off in run S10

   ======================  ============  =============  ======================================
   Configuration           Verdict       Checks passed  Not passed
   ======================  ============  =============  ======================================
   ``tps_slice``           SIGNOFF OPEN  28             mutants (25 of 30, at least 26)
   ``tps_top``             SIGNOFF FAIL  28             record (cell area), levels open
   ``tps_slice_respin``    SIGNOFF OPEN  29             mutants, as the base
   ``tps_top_respin``      SIGNOFF FAIL  29             record (cell area), levels open
   ======================  ============  =============  ======================================

Each top failed ``record`` on one figure, which the rows of S9 still held::

    cell_area_um2: 3081.3, recorded as 3258.8 (within 65.2)

Every other recorded figure of the top was within its band, hold and power
among them. ``make signoff`` exited 2 on the steps ``levels`` and
``respin`` (the two tops' verdicts and the spare check below) and
``check_final``. Flat timing, the clock target, the scan shift simulation
and its self-test, the four-state check, the floorplan check, the respin's
gate count and GDS XOR, the hand-off and the hand-off SDC compare (24 of 24
within 0.5 ps) and its bad copy passed.

The respin's change scripts ran unchanged on the new top. The top's change
again used 2 spare cells, and its routing took three rounds where S9's took
one (4, then 1, then 0 markers that the base does not have). The slice's
change used 5 spare cells in 4 rounds, as in S9.

3.3 Spare check
---------------

The spare check failed at the top, in the base and the respin::

    FAIL scan chain     65 of 66 spare flops stitched: spare_24_0 QN reaches no scan input

Ordered by leaf, chain 0's top segment now ends on ``spare_24_0``. Its
output passes two repeaters into ``scan_lockup_0_0``, the lockup latch
ahead of ``u_slice0/scan_in[0]``, so the flop is on the chain. The check
followed buffers and inverters only, and found neither a flop's scan input
nor a port behind the latch. It now also follows a lockup latch from its
data input and counts a partition's scan input. Run afterwards on S10's
databases, it passes at both tops (66 of 66) and at the slice (20 of 20),
and its bad input still fails all four items, the scan chain among them.
The check did not run again inside ``make signoff``.

3.4 Record runs
---------------

``record`` failed in S10 at both tops on S9's rows. Each top's row was then
renewed by an ordinary ``signoff run --record`` on S10's build, the two tops
side by side, each into a folder of its own.
No check of either was killed. The slices' rows were kept: their figures
equal S9's, and ``record`` passed at both slices in S10.

.. table:: Record runs on S10's build

   ======================  ======================  =============  ======
   Configuration           Verdict                 Checks passed  Time
   ======================  ======================  =============  ======
   ``tps_top``             SIGNOFF OPEN (levels)   28             2398 s
   ``tps_top_respin``      SIGNOFF OPEN (levels)   29             2429 s
   ======================  ======================  =============  ======

The rows moved the top's cell area from 3,258.83 to 3,081.28 um2, its setup
slack from 0.351 to 8.193 ps, its hold slack from 7.314 to 7.763 ps, its
power from 485.303 to 485.056 mW and its wire length from 514,155 to
511,046 um, and the respin top's likewise.

3.5 Release runs
----------------

``signoff run --release`` then ran on each configuration into a folder of
its own, the slices first, since the tops read their reports. The slices'
release runs ran beside the tops' record runs, which then had the machine
to four sign-off runs at once; the most memory in use seen was 36 of 47 GB,
and no check was killed.

.. table:: Release runs on S10's build

   ======================  ============  =============  ==========================================  ======
   Configuration           Verdict       Checks passed  Failed                                      Time
   ======================  ============  =============  ==========================================  ======
   ``tps_slice``           SIGNOFF FAIL  28             mutants, 25 of 30 (at least 26)             1142 s
   ``tps_slice_respin``    SIGNOFF FAIL  29             mutants, as the base                        945 s
   ``tps_top``             SIGNOFF FAIL  29             levels: the slice's release report is FAIL  2050 s
   ``tps_top_respin``      SIGNOFF FAIL  30             levels, as the base                         2081 s
   ======================  ============  =============  ==========================================  ======

Release 1.1 is not named. S10's ``make signoff`` failed the spare check,
which was corrected after the run, so the make that names the release must
run again on the commit that holds the correction and the renewed rows.

4 Not Done
==========

* The slice's mutant bar stays at 25 of 30 against 26, with the same five
  survivors.
* Release 1.1 is not named. Its ``signoff run --release`` runs have not run,
  and no tag was made.
* S10's ``make signoff`` exited 2 on the tops' ``record`` (S9's rows) and on
  the spare check, which was corrected after the run.
* The scan order by leaf does not choose where a segment ends. Chain 0's top
  segment ends on a spare flop far enough from its lockup latch that global
  routing put two repeaters on the link.
* Flat timing's reference register for ``clk_core`` lies inside a slice, so
  the port margin of 8 ps covers a measured 1.83 ps; the ``clk_csr`` margin
  of 16 ps was kept for the reference jump of S7 and was not measured again.
* The clock target check counted 1,237 die port registers in S10 against
  1,238 in S9. The difference was not traced.
