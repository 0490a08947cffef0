.. ------------------------------------------------------------------------------
.. closure_s4.rst
.. Top closure by class, runs S3 and S4
.. ------------------------------------------------------------------------------

=====================================
Top Closure by Class, Runs S3 and S4
=====================================

1 Run S3, the Top Rebuilt After S2
==================================

S3 rebuilt the top from its floorplan on the S2 slice with the fixes that
the S2 sign-off called for (pins clear of the core's M6 straps, M6 of 0.576
um every 5.4 um and M7 every 10.8 um, the bus pins inside the spine, a 25%
slew margin at placement, a 12 ps hold margin in the change stage). It
routed to 0 markers in 31 minutes and never reached its final stage, so
sign-off did not run on it. Its classes were judged on the routed database
instead, as the following sections say.

The change stage began at -13.8 ps of setup and -16.6 ps of hold at FF. The
first round of SLVT swaps moved hold at SS from +4.7 to -51.8 ps::

    before   setup    -13.8 ps  hold fast    -16.6 ps  hold slow      4.7 ps
    swap 1   setup    -20.3 ps  hold fast    -16.6 ps  hold slow    -51.8 ps
    round 1: 108 cells swapped to SLVT
    swap 2   setup     19.5 ps  hold fast    -23.0 ps  hold slow    -41.1 ps
    [INFO RSZ-0046] Found 344 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 45 hold buffers.
    cells added or resized: 309

The swaps took every cell on a failing path, and a path's pins in OpenSTA
include its launch clock path. Listing the pins of one register-to-register
path on the top gave the register's leaf buffer, eight levels of the tree
and the root's delay chain ahead of the data pins. So clock buffers became
SLVT, the registers under them clocked earlier, and 344 endpoints missed
hold. That is why S3 made 309 changes where S2 made 29. The change stage
now leaves every cell that drives a clock net as built.

The detailed route after the changes stopped on a pin without an access
point (``[ERROR DRT-1231] Pin boundary\[1\].rate_data_out\[14\]_reg/SE``),
destroyed that net's wires and routed again. The second route ran 64
optimization passes and ended at 558 markers, and the stage then stopped
with ``invalid command name "boundary\[1\].rate_data_out\[14\]_reg/SE"``,
which was not traced to a line of the script. It is listed as a weakness.

2 Run S4, Both Levels From an Empty Build
=========================================

S4 is ``make views-slice views-top`` at 8 threads in a fresh clone with an
empty build folder. The slice and the top through placement ran at commit
a10d1c1. The top's clock tree stage showed spare flops behind clock gates
(section 3.6), so the top was stopped in detailed routing and rebuilt from
its clock tree at 2b73368, which changes only the top's clock balance and
the Makefile's dependency list. Its change stage did not converge, as
section 2.2 says, and it was stopped after three router passes. The top was then judged
by ``signoff run`` on its routed database before the change stage, finished
by the final stage's own script in a folder of its own.

.. table:: Run S4

   =================================  ==============  ===============  =============================================
   Level and stage                    Setup (ps)      Hold (ps)        Note
   =================================  ==============  ===============  =============================================
   slice, tree                        +11.5           +13.8            20 of 20 spare flops on shared leaves
   slice, change stage, extracted     -53.1, +1.7     +6.0, +1.5       673 SLVT swaps, 5 hold buffers
   slice, sign-off                    +1.4            +5.5 (FF)        SIGNOFF OPEN, 27 pass, mutants open
   top, placement                     +30.5           -6.3 (ideal)
   top, tree                          -58.1           +13.2            all partitions within 20 ps of the target
   top, global route                  -20.4           -5.3             no overflow
   top, detailed route                n/a             n/a              0 markers, 34 min
   top, change stage, extracted       -20.8, +5.5     -16.9            75 SLVT swaps, 209 hold buffers
   top, routed, sign-off              -20.8 (SS)      -2.5 (FF)        before the change stage
   =================================  ==============  ===============  =============================================

The slice's sign-off gives 53.88% utilization, 0.925% drop on VDD and
0.80% on VSS, 58.5 mW, and no slew, capacitance, clock or DRC miss. The
project's floorplan, utilization, SLVT (5.8%) and spare checks pass on its
final layout.

2.1 The top's routed database
-----------------------------

Sign-off on the top's routed database, before any change, passed 20 checks,
among them placement, grid, equivalence, crossings, gate-level bench and
power. Routing, LVS and IR passed their items: their only failing item is
the pending row of S2, which no longer has a miss beneath it. The open
items were:

.. table:: S4 top before the change stage, sign-off

   ============  ==========================================================================
   Check         Result
   ============  ==========================================================================
   ir            0.82% on VDD and 0.81% on VSS (at most 1%)
   routing, lvs  no short, no open
   drc           152 M6.W.2 markers (maximum M6 width 0.64 um) on the 0.864 um straps;
                 no M4.S.2, M6.S.1 or M6.AUX.3 marker; 212 of 1,060 windows run
   electrical    15 slews over 320 ps at SS, worst place8803/A at 439 ps and the
                 reserved input boundary[0].cfg_rdata_in[21]_reg/D at 385 ps
   slack         setup -20.8 ps at SS (12 endpoints), hold -2.5 ps at FF (9 endpoints),
                 -2.0 ps at TT (1 endpoint)
   clocks        10 spare flops' clock pins at up to 100.5 ps of slew at TT (at most 60)
   ============  ==========================================================================

The project's floorplan, SLVT (2.9%) and spare checks pass on that database
(66 of 66 spare flops on leaves of ``clk_core``). The clock-target check
puts every partition's pin plus insertion within 19.7 ps of the target at
SS (65.7 ps in S2), but 154 of 3,421 top registers lie outside the 55.6 ps
window at SS, worst 65.4 ps, and the registers facing u_slice4 to u_slice7
up to 84.0 ps from their targets. At FF all pass.

2.2 The top's change stage
--------------------------

The change stage read -16.9 ps of hold at FF where sign-off reads -2.5 ps,
and inserted 209 hold buffers (the resizer's own summary line reports 9).
Legalised into the routed top, they left the incremental detailed route
with 1,250 markers, 1,166 after one pass and 1,828 after three, nearly all
metal spacing on M1 and M2 next to the new cells::

    [ERROR DRT-1231] Pin pt_out\[52\]_reg/D does not have access point
    [INFO DRT-0199]   Number of violations = 1828.
    Metal Spacing      639    940      0     18

S3 failed the same way after 309 changes. The flow's hold view and
sign-off's differ by 14 ps at FF on the input ports, which was not traced
in this session. The next run takes hold repair at the tree with the margin
that the change stage needs, so that the change stage adds few cells, and
falls back to routing every net again on its global guides, as the closing
notes of sign-off's help describe, when the incremental route does not
converge.

3 Classes
=========

3.1 Routing, LVS and DRC at the top
-----------------------------------

S2 failed routing and LVS on 32 shorts of VDD and VSS to ``pt_in`` pins on
M6, and DRC on the same shorts (6 M6.S.1, 6 M6.AUX.3) and on 20 M4.S.2
markers at the east pins. The M6 shorts came from the pin keep-clear being
counted from the die's corner while the straps count from the core's, two
rows higher. S3 counts it from the core.

The M4 markers pair up 20 nm apart in x, at the inner ends of east M4 pins
(x = 521.364 um)::

    M4.S.2 521.344 123.378 521.344 123.384
    M4.S.2 521.364 123.378 521.364 123.384
    M4.S.2 : Min. horizontal spacing between M4 : 40nm

The S2 GDS at that point holds the pin ``pt_out[442]`` on M4 from x =
521.364 to 521.748 um, and 20 nm west of it the M4 landing of a
``VIA45_1_2_58_58`` from 521.240 to 521.344 um. The DEF names that via
under the special net's stripes (``NEW M4 0 + SHAPE STRIPE ( 521292 123390
) VIA45_1_2_58_58``): the rail via stack of the last M5 pair of the core
grid, whose offset of 2.7 um and pitch of 5.4 um put it at x = 521.292 um.
A stack stands on every second rail, and the pins step every third M4
track, so a few pins in every column of rails meet one. S3 kept that grid,
so it would have shown the same markers. The core's M5 offset is now 2.2
um, and the last pair ends at x = 520.852 um, 0.51 um from the pins (read
back from the floorplan of the S4 commit).

3.2 IR drop at the top
----------------------

S2 read 4.65% on VDD and 4.78% on VSS against 1%. The worst nodes in
``ir/VDD.voltage.csv`` are the eight partitions themselves (north row 32.5
mV, south row 20.6 mV); standard cells in the spine drop at most 11 mV.
S3's grid (M6 0.576 um every 5.4 um, M7 every 10.8 um) was solved with the
sign-off's own solver script on S3's routed database, with S3's M7 pins as
the sources: 10.7 mV on VDD (1.52%).

The drop analysis draws each partition's current at the middle of each of
its M5 pin shapes. In ``VDD.current.csv`` the node at the middle of a south
partition's pin (y = 37.235 um) joins the nearest M6 cut at y = 36.345 um
through 0.89 um of the 0.12 um M5 pin, 3.4 ohm at 1.9 mA. Setting one
layer's resistance near zero at a time, on the S3 floorplan with the
partitions' power, located the drop:

.. table:: S3 grid, VDD drop with one layer's resistance removed

   ==============  ===========
   Layer removed   Drop (mV)
   ==============  ===========
   none            10.7
   M5              2.2
   V5              9.7
   M6              8.4
   V6              9.6
   M7              10.7
   ==============  ===========

So most of the drop lay in the partitions' own M5 pins between the feed
point and the nearest M6 strap, and the rest in M6 and the cuts above and
below it. The grid over the partitions is now a macro grid of its own: M6
straps of 0.864 um every 5.4 um, phased so that one strap of each net
lies next to the middle row of the M5 pins, and M7 every 5.4 um. The
candidates were solved the same way before the run.

.. table:: Grid candidates, partitions' power only, worst of VDD and VSS

   ===============================================  ===========
   Grid over the partitions                         Drop (mV)
   ===============================================  ===========
   S3: core M6 0.576 / 5.4, M7 0.544 / 10.8         11.1
   macro M6 0.576 / 5.4 at the pins' middle         10.5
   as above, M7 every 5.4                           8.7
   as above, phase shifted by 0.15 um               7.0
   macro M6 0.864 / 5.4, M7 every 5.4 (chosen)      5.8
   macro M6 0.864 / 5.4, M7 every 10.8              7.5
   macro M6 1.152 / 5.4, M7 every 5.4               5.8
   ===============================================  ===========

3.3 Electrical at the top
-------------------------

S2's five ``scan_mode`` clock-gate enables at up to 378 ps came from a net
that repair passed over while case analysis held it. S3 repaired it with a
25% slew margin: on S3's routed database with the case lifted the enables
read at most 275 ps. The same database showed another constant net,
``boundary[6].cfg_rdata_in[24]_reg/D`` at 564 ps, one of the partitions'
reserved outputs, which the constraints also hold at 0. Their case analysis
is now lifted at placement too.

3.4 Hold and the change stage
-----------------------------

See section 1 for S3's 309 changes: the SLVT swaps reached the launch clock
path. The change stage now leaves every cell that drives a clock net alone.

3.5 Clocks and the clock target
-------------------------------

S2's check put u_slice4's pin plus insertion 65.7 ps from the target, and
S3's tree stage 56 ps (u_slice4 at 670.4 ps against 613.9), with 56 top
registers outside the window. A partition pin hung straight on a tree net
could only take the arrivals that the tree offered there. Each partition's
clock pin now has a buffer of its own in the spine, which the balance moves
like a register unit. On S3's placement every partition's inside then lay
within 22 ps of the target and no top register outside the window.

3.6 Spare flip-flops on clock leaves
------------------------------------

In S2, 11 of 20 slice and 4 of 66 top spare flops sat alone on a leaf,
because the tree builder clustered each spare group by place. The tree
stage now holds the spare flops out of the tree. In the slice they are
hung on the nearest leaf buffer that clocks functional flops; S4's slice
has all 20 on shared, ungated leaves. At the top that rule put 30 of 66
behind clock gates and 9 up to 78 ps from the target in S4's first tree
stage, so the balance hangs them beside the nearest functional flop with no
gate above it, which S4's final tree stage ran.

4 Fixes After S4
================

.. table:: Fixes by class

   ============  ======================================================  ============================
   Class         Fix                                                     Judged on
   ============  ======================================================  ============================
   drc, M4       last M5 pair 0.51 um from the east bus pins             S4: no M4.S.2 marker
   drc, M6       partition M6 straps at 0.64 um, phased anew             floorplan solve: 0.90%
   ir            macro grid over the partitions, M7 every 5.4 um         S4: 0.82% and 0.81%
   electrical    constant partition outputs repaired at placement        S4: 15 slews left, not fixed
   slack         no SLVT swap in the clock tree                          S4: swaps left hold as it was
   clocks        a clock buffer per partition pin, balanced              S4: pins within 19.7 ps
   spares        spare flops beside ungated functional flops             S4: 66 of 66 on ungated
                                                                         leaves, 10 at 100 ps of slew
   ============  ======================================================  ============================

Left for the next run: the spare flops' clock slew (each now hangs on the
net of the nearest ungated functional flop, up to tens of um away), the
top registers' spread around the partitions' target after routing, the
slews on repair chains of long nets, the top's setup at SS, the gap between
the flow's hold and sign-off's, and the change stage's routing. No figure
in this record comes from a full sign-off of a finished top.
