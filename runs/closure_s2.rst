.. ------------------------------------------------------------------------------
.. closure_s2.rst
.. Both levels to GDS and sign-off, runs S2 and S3
.. ------------------------------------------------------------------------------

===================================
Both Levels to Sign-off, S2 and S3
===================================

1 Runs
======

Run S2 took the slice and the top from RTL to GDS with ``make views-slice
views-top`` at 8 threads, and ran ``signoff run`` on both levels. S3 is the
top alone, rebuilt from its floorplan with the fixes that the S2 sign-off
called for, on the S2 slice. Trials of the top on the S1 slice, in a build
folder of their own (``make BUILD=build/trial``), brought up each change to
the top's flow before S2 reached it.

.. table:: Results by run

   ==========  =========================  =================  ===============  ====================================
   Run, level  Stage                      Setup WNS (ps)     Hold WNS (ps)    Note
   ==========  =========================  =================  ===============  ====================================
   S2 slice    placement                  +27.3              +1.4 (ideal)     150 port buffers
   S2 slice    clock tree                 +13.5              +13.4
   S2 slice    global route               +3.5               +5.4             no overflow
   S2 slice    detailed route             n/a                n/a              0 markers, 27 min
   S2 slice    change stage, extracted    -34.4, then +3.7   +6.6, then +5.1  361 SLVT swaps
   S2 slice    sign-off                   +3.7               +5.1             27 checks pass, mutants open
   S2 top      placement                  +27.1              +9.4 (ideal)
   S2 top      clock tree                 -62.7              +13.1            2,946 hold buffers
   S2 top      detailed route             n/a                n/a              0 markers, 31 min
   S2 top      final, flow's session      +3.1               -0.9
   S2 top      sign-off                   +3.1               -3.9 (FF)        16 checks pass, 12 fail
   S2 flat     func and shift             +0.5 (SS)          -3.5 (FF)        ``make flat-timing``
   ==========  =========================  =================  ===============  ====================================

The slice's figures are at SS for setup and FF for hold, the top's group
``clk_core``. The top's placed and routed worst paths in the group ``path
delay`` (-44 ps at global route) run from ``scan_in[4]`` to the register
clock's reset synchroniser, which leads chain 4. Only the flow times them,
since it leaves the scan enable free. Sign-off holds ``scan_en`` at 0 in
``func`` and times shift at 10 ns.

2 Causes and Fixes
==================

**Slice outline.** S1 read 51.6% against the specification's 54%. The
channels were narrowed from 9.5 to 9 um and the height cut from 268 to 261
rows (121.9 x 70.5 um). Sign-off's utilization in S2 is 54.07%.

**Slice slew and ports.** S1 failed ``electrical`` on 38 slews up to 407 ps
(the spare flip-flops' scan links) and 29 input ports that met logic with no
buffer. Placement now buffers every switching port (111 inputs and 39
outputs in the slice). Both levels' trials then stopped in global routing
with ``GRT-0183`` (heap underflow in the incremental maze route) on the first
buffer that ``repair_design`` added on routed parasitics, and at the top the
legaliser crashed in ``addDirtyNet`` when buffers were added before the
incremental route began. Repair on placement parasitics now runs inside the
incremental route, and slews found on routed or extracted parasitics are
mended by sizing the driver, or by a BUFx4 beside a driver with no larger
drive. The S2 slice passes ``electrical`` and ``routing`` (the S1 short into a
register file's obstruction did not recur).

**Boundary registers.** Synthesis merged the eight copies of the reset,
``now`` and ``now_load`` registers into one set (34 registers that drove all
eight partitions). The RTL marks them keep, and ``flow/synth.tcl`` moves the
attribute to the driving flip-flops, so each partition has its own set (238
more flip-flops).

**Top constraints.** The resets' port delays counted from the mean clock
arrival, which kept about 0.5 ns of tree latency under a bound that ignores
latency at the capture (-146 ps in S1). They now count from the clock's
source edge. In shift, ``scan_en`` reached register-clock enables under the
1.111 ns crossing bound (-4.2 ns in S1). The shift bounds now start at
registers, ``scan_en`` is timed against both clocks, and the resets are held
inactive by case analysis. The slices' reserved read-data bits and status
bit are tie cells without arcs in the slice's view; case analysis on them
clears 104 unconstrained endpoints.

**Top clock.** In S1 2,443 of 3,186 top registers lay outside 55.6 ps of the
target (partition pin plus insertion delay), with the registers 16 buffer
levels deep and gated branches and the partitions' pins hundreds of ps
earlier. ``flow/clock_balance.tcl`` takes the median of the ungated
registers as the target and re-hangs partition pins, leaf buffers and clock
gates on core-clock trunk nets, or adds delay buffers. Its first trial
re-hung units of the register clock on core-clock nets, which the trial's
constraints showed as -3.1 ns on the register port; the script now matches
units and taps by their clock and stops with an error if any register's
clock or gates change. S2 ended with 0 of 3,429 registers outside the
window at 600.2 ps.

**Change stage.** The S1 top's reroute stopped with ``DRT-1231`` (a pin
without access). The stage now destroys the named pins' wires and routes
again. Neither S2 level met the error, so that path has not run.

3 The S2 Top's Sign-off
=======================

``signoff run signoff/tps_top.toml --record`` on S2 (with the top's sign-off
configuration of commit 3751566 and later) passed lock, design, bench,
size, coverage, placement, grid, macros, gatesim, parasitics, corners,
power, exceptions, sdc, mutants and goals. Its failures, their causes and
what S3 changes:

.. table:: S2 top failures

   ===========  ===============================================  ===============================================
   Check        Finding                                          Cause and change
   ===========  ===============================================  ===============================================
   routing,     32 shorts of VDD and VSS to ``pt_in`` pins on    The M6 straps start at the core's corner, two
   lvs, drc     M6; M6 spacing and bend rules beside them        rows above the die's; the pins' keep-clear
                                                                 counted from the die. Now from the core.
   ir           4.6% on VDD and 4.8% on VSS, at the north        36 M6-M7 via arrays a slice. M6 straps now
                slices (limit 1%)                                0.576 um every 5.4 um, M7 every 10.8 um.
   electrical   5 clock-gate enables (``scan_mode``) at up to    Placement's slew margin at the top 25%, from
                378 ps                                           10%.
   slack        hold -3.9 ps at FF, rate update ports            Change-stage hold margin at the top 12 ps.
   clocks       one clock pin at 63 ps of slew at TT (limit 60)  Taps within 60 um, or 90 um for late units;
                                                                 BUFx4 delay buffers.
   constrained  ``scan_in[4]`` had its hold cut in shift         Shift's hold cut from the core clock starts at
                                                                 registers.
   structure    lockup latches, ``dep0_flow[11]`` constant       Listed under ``[[allow]]``.
   equiv, rtl   slices' ``scan_in[0]`` rewired by scan           Held at 0 under ``[[inserted]]``.
   crossings    79 crossings without an entry                    Listed under ``[[crossing]]``.
   drc          20 M4 spacing markers at the east pin edge       Not diagnosed; S3 shows whether they remain.
   levels       the slice's run is OPEN (mutants)                Stays open.
   ===========  ===============================================  ===============================================

The listing fixes were checked on the S2 layout (``--only
structure,crossings`` and ``--only equiv,rtl`` pass).

4 Project Checks on S2
======================

The project's checks ran on the S2 final layouts of both levels (the top's
copied aside before S3 replaced it).

.. table:: Project checks, run S2

   ===========================  ====================================================  ======
   Check                        Result                                                State
   ===========================  ====================================================  ======
   floorplan, slice             54.1% of 8,461 um2, 9 um channels, layers to M5,      pass
                                4 chains of 525 to 528, SLVT 3.9%
   floorplan, top               69.9% of 102,555 um2, pins on their edges, layers     pass
                                to M7, SLVT 2.5%
   spares, slice                1.59% of cell area, 18.7 um; 11 of 20 spare           fail
                                flip-flops alone on a clock leaf
   spares, top                  4.85% of cell area, 15.1 um; 4 of 66 alone on a leaf  fail
   scan shift                   every chain of both levels, 2,747 shift cycles at     pass
                                the top
   flat timing                  func +0.5 ps setup (SS), -3.5 ps hold (FF); shift     fail
                                +870.6 ps setup, -3.5 ps hold
   clock target, top            3,421 of 3,421 top registers within 55.6 ps at SS     fail
                                and FF; u_slice4 65.7 ps off, its facing registers
                                up to 80.5 ps
   clock, slice                 view and layout agree within 10 ps                    pass
   ===========================  ====================================================  ======

The floorplan check itself failed on the first final layouts: it counted
fillers into utilization (93.8%) and read routed wires with a call that the
database lacks. Both are fixed in ``tools/check_floorplan.py``, and the
check still rejects its bad input. The spare check's leaf rule fails
because the tree builder clusters a spare group's flip-flops on a leaf of
their own; the spares stay on clk_core and on the chains.

5 S3
====

S3 rebuilt the top from its floorplan on the S2 slice. A first attempt was
stopped at detailed routing: with the denser M6 straps the pass-through
pins ran past the spine (to 151.7 um) and read 600 ps of slew at global
route, so the bus was placed on its own tracks inside the spine. The second
attempt routed to 0 markers in 31 minutes and met ``DRT-1231`` in the change
stage's reroute (``boundary[1].rate_data_out[14]_reg/SE``), whose retry
stopped on an unescaped name. The stage was restarted at 10 threads with
that fixed; it met ``DRT-1231`` on the same pin again, destroyed the wires of
its net (``net10254``) and routed again, which is the first run of that
path. The stage had not finished at the end of the session, so S3 has not
been judged by sign-off.
