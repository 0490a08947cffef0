.. ------------------------------------------------------------------------------
.. README.rst
.. Table of the implementation runs
.. ------------------------------------------------------------------------------

====================
Implementation Runs
====================

The table lists every run that decided something. Timing is at the slow
corner (setup) and the fast corner (hold), with ideal clocks, so the hold
figures are estimates. No run has reached global routing, so overflow and DRC
were not measured. Area is the standard-cell area; the slice's core is
9,857 um2 with 1,873 um2 of macros, and the top's core 115,839 um2 with the
eight slices as macros. Each record named in the last column gives the tool's
lines and the diagnosis.

.. table:: Runs

   ====  =====  ========  =============  ==================  ========  ========  ========  ===========  ===============================
   Run   Level  Commit    Stage reached  WNS (ps)            TNS (ns)  Hold      Overflow  Cell area    Record
                                                                       (ps)      / DRC     (um2)
   ====  =====  ========  =============  ==================  ========  ========  ========  ===========  ===============================
   P1    slice  12c3636   global place   -880                -553.6    n/a       n/a       2,301        slice_placement_timing.rst
   P2    slice  7d8d369   placement      -683                -306.8    -6.7      n/a       2,591        slice_placement_timing.rst
   P3    slice  work tree placement      -400                -267.8    -6.6      n/a       2,603        slice_placement_timing.rst
   P4    slice  work tree placement      -497                -323.0    -6.6      n/a       2,739        slice_placement_timing.rst
   P5    slice  work tree placement      -297                -198.3    -6.6      n/a       2,606        slice_placement_timing.rst
   P6    slice  242fc6e   placement      -333                -110.9    -6.6      n/a       2,558        slice_placement_timing.rst
   P7    slice  242fc6e   placement      -111                -5.7      n/a       n/a       n/a          slice_placement_timing.rst
   F1    slice  242fc6e   placement      -103                -4.8      -6.6      n/a       2,577        this table
   F1    top    242fc6e   placement      +2.3                0.0       +21.0     n/a       2,225        this table
   ====  =====  ========  =============  ==================  ========  ========  ========  ===========  ===============================

"Work tree" marks runs on uncommitted RTL between two commits; their RTL
changes landed in a later commit. P6, P7 and F1 ran on the RTL that landed in
242fc6e, with P6 and P7 before setup repair joined the placement stage. F1 is ``make place-slice abstract-slice
place-top`` at 8 threads. The top in F1 is timed with the slice's timing
model from the placed slice, which leaves out the paths inside the slice.

Synthesis in F1 gave 17,464 cells and 2,077 flip-flops for the slice and
8,439 cells and 3,199 flip-flops for the top, all flip-flops scan, with no
SLVT cells. The slice was placed at 45.1% utilization of its 129 x 77.5 um
outline; the outline is resized once the clock tree and repair give the
final cell area.
