.. ------------------------------------------------------------------------------
.. slice_routing.rst
.. Clock tree and routing of the slice, first pass
.. ------------------------------------------------------------------------------

============================
Slice Clock Tree and Routing
============================

1 Runs
======

The slice was first taken past placement on the trial floorplan
(129 x 77.5 um) with the RTL of run F1, in trial folders, to bring up the
clock tree, routing and final stages (D1 and D2). The run that followed (S1)
used the retimed RTL of bdaca94, spares, both scan steps and the resized
outline of 125.4 x 72.4 um. All ran at 6 to 12 threads.

.. table:: Slice runs after placement

   ====  ============================================  ==============  =========  ==========  ===============================
   Run   Change                                        Stage reached   WNS (ps)   Hold (ps)   Result
   ====  ============================================  ==============  =========  ==========  ===============================
   D1    first clock tree and global route             global route    -118.2     +10.1       1,828 overflows, stopped
   D2    logic kept out of the macro channels          detailed route  -119.0     +12.1       no overflow; 0 markers after
         during global placement                                                               27 iterations (38 min); fillers
                                                                                               refused (no LVT filler given)
   S1a   retimed RTL, resized outline, spares, scan    global route    n/a        n/a         1,396 overflows on M4 and M2
   S1b   lighter layer reductions                      global route    +5.0       -91.6       no overflow; hold repair on
                                                                                               routed parasitics too slow
   S1c   register files on clock buffers of their own  global route    +5.0       -5.5        no overflow
   ====  ============================================  ==============  =========  ==========  ===============================

2 Causes and fixes
==================

**Overflow across the macros (D1).** The first global route overflowed by
1,828, almost all of it in cells over the west register files with no
horizontal capacity (M2 to M4 are blocked there)::

    M2              152525         86664           56.82%             2 /  1 / 1029
    M4              218310         89986           41.22%             2 /  1 / 475
    Total           829142        371749           44.84%             5 /  7 / 1828

The placer had filled the pin channels with logic. A cell in the channel
east of a register file that reads that file's pins, which face west, pulled
its net across the macro. Placement blockages over the channels during
global placement only keep the logic above the macro row, and are removed
before repair, so hold buffers and repeaters still stand beside the pins.
D2 routed globally with no overflow.

**Fillers (D2).** Detailed routing reached 0 markers, but filler placement
stopped with ``[ERROR DPL-0050] No fillers found for LVTN``: each threshold
flavour has its own implant, so fillers of all three are given. Fillers
moved to the final stage, after the routed database is saved.

**Overflow on M4 and M2 (S1a).** With the smaller outline the east register
files' pin nets, which turn west toward the logic, overflowed on M4 and M2
by 1,396 with layer reductions of 0.45, 0.30 and 0.20. A five-iteration
trial with 0.30, 0.20 and 0.10 left six single overflows, and the full route
none. M5 carries 12% of its capacity.

**Clock of the register files (S1b).** Hung directly on the nearest leaf
of the register tree, two register files shared a leaf with spare flops.
Their 100 fF of clock pins behind about 20 um of M2 and M3 arrived 180 ps
after the registers at FF::

    clkbuf_leaf_193_clk_core_regs/Y (BUFx8_ASAP7_75t_L)      174.0
    u_tail.u_macro/wclk (fakeregfile_64x64)      293.0 130.0  303.9
                                                              -91.6   slack (VIOLATED)

Each register file now has a BUFx8 beside its clock pins, fed from the net
one level above the nearest leaf, and hold at global route is -5.5 ps.
Hold repair on routed parasitics rerouted the congested nets around each new
buffer and had not finished 285 endpoints in 20 minutes; on placement
parasitics the next incremental route crashed in ``addDirtyNet``. Hold is
therefore repaired at the tree stage (15 ps margin) and on the routed
database with extracted parasitics (``eco.tcl``, 5 ps margin).

3 Not checked
=============

The hold figures before the final stage come from estimated parasitics.
