.. ------------------------------------------------------------------------------
.. repeatable_builds.rst
.. Repeatable builds and the hand-off manifest
.. ------------------------------------------------------------------------------

========================================
Repeatable Builds
========================================

1 The top's clock-tree stage
============================

Runs S10 and S11 built the same flow at 8 threads, and their tops differed
from the clock-tree stage on (record Release 1.1 and Run S11, section 1.2).
Floorplan, global placement and placement databases were byte-identical.
The two clock-tree logs are equal line for line except for the mirroring
step at the end of the stage::

    S10: [INFO DPL-0020] Mirrored 4626 instances
         [INFO DPL-0022] HPWL after           497316.7 u
    S11: [INFO DPL-0020] Mirrored 4625 instances
         [INFO DPL-0022] HPWL after           497316.4 u

1.1 The first command that differs
----------------------------------

The stage script was run twice from S11's placement database, each run in
a folder of its own at 8 threads, with the database written after every
command of the stage. The table lists the MD5 digests (first eight
characters) of those databases.

=====================================  ==========  ==========
After                                  Run 1       Run 2
=====================================  ==========  ==========
``clock_tree_synthesis``               b2bdb3e4    b2bdb3e4
clock balance and detailed placement   906bb2b4    906bb2b4
scan order by clock leaf               7f35fdd7    7f35fdd7
``repair_timing -setup``               0f67d1c3    0f67d1c3
``repair_hold``                        a74539a0    a74539a0
``detailed_placement``                 e1b21e0c    e1b21e0c
``optimize_mirroring``                 d22bdcb6    b70b7ff3
=====================================  ==========  ==========

Run 1 mirrored 4,625 cells and run 2 mirrored 4,626, so the two builds'
difference came from ``optimize_mirroring`` alone, on a database that was
the same in both.

1.2 What the choice depends on
------------------------------

The database before the mirroring (``e1b21e0c``) was then read in new
sessions that ran nothing but ``read_db`` and ``optimize_mirroring``. Six
such sessions, three of them with address-space randomisation turned off
(``setarch -R``), all mirrored 4,625 cells and wrote the same database as
run 1. A session that reads the cell libraries before the database, as
the stages do, mirrored 4,626 cells in each of five runs::

    read_db only, 6 runs:           [INFO DPL-0020] Mirrored 4625 instances
    libraries, then read_db, 5 runs: [INFO DPL-0020] Mirrored 4626 instances

The whole stage as it was, with the database written after each command,
was then run four times at one thread. All four mirrored 4,625 cells and
wrote run 1's database::

    whole stage, 1 thread, 4 runs:  [INFO DPL-0020] Mirrored 4625 instances

The mirroring therefore depends on neither its input nor the address
randomisation, but on what the session did before it: after the
multi-threaded timing and repair of the clock-tree stage it gave either
result, and after the same single-threaded commands it gave the same
result every time. The mirrored set is a greedy choice whose order follows the
session's memory layout; the 4,626th mirror raises the wire length by
0.3 um. The tool's source is not on this machine, so the container that
sets the order was not named.

1.3 Fix and cost
----------------

No setting of ``optimize_mirroring`` reaches its order, so the stage is
split. ``flow/cts.tcl`` builds and repairs the tree and saves
``cts_tree.odb``. ``flow/cts_mirror.tcl`` runs in a new session, reads the
libraries and that database, mirrors before any timing, then reads the
constraints and gives the checks and report that the stage gave before.
The mirroring itself is unchanged and keeps its 0.4% of wire length.

Two builds of the split stage from S11's placement and three more runs of
the mirroring session from one ``cts_tree.odb`` each mirrored 4,626
cells, and both builds wrote ``8cdcd3d5``, which is S10's ``cts.odb``.
The tree took 105 s and the mirroring session 80 s, against 160 s for the
whole stage in S11, so the split costs about 25 s. The stage at one thread
also repeats, but took 452 to 476 s on a loaded machine where the split
took 151 s and 117 s in the trial builds, so the split was kept.

2 Pin access points
===================

The slice's global-route stage was run the same way, twice from S11's
clock-tree database. The databases were equal after ``pin_access``, both
global routes, ``repair_design`` and ``detailed_placement``, and differed
after ``repair_timing``, although the repair's lines were the same in
both runs::

    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0040] Inserted 42 buffers.
    [INFO RSZ-0051] Resized 226 instances: 31 up, 0 up match, 0 down, 195 VT
    [INFO RSZ-0043] Swapped pins on 7 instances.

Read back, the two databases hold the same instances, masters, locations,
orientations, connections and routing guides, and give the same DEF. They
differ in the pin access points that the router's incremental update made
for masters new to the block. The 14 access points of
``AO222x2_ASAP7_75t_SL/Y`` (ids 17,301 to 17,314) come in another order,
and two instances of that master have their pin access index 0 and 1
exchanged. The same holds for the detailed router's own access points:
S10's and S11's routed slice databases differ in 34 bytes, in the order of
the access points of ``OA222x2_ASAP7_75t_SL/A1``, while their DEF,
netlist and views are byte-identical.

The order did not repeat with one thread after the first global route,
nor with address-space randomisation turned off at 8 threads, nor with
both (two runs each). The top's global-route stage gave the same database
in both of its runs, so it has no master that the repair adds.

Access points are derived data: every detailed routing run builds them
again (``DRT-0165 Start pin access``), and the global-route stage calls
``pin_access`` before it routes. ``save_stage`` in ``flow/openroad.tcl``
therefore destroys them, lowest id first, and resets each instance's pin
access index before it writes a database, and the respin's script writes
its database through ``save_stage`` too. With that done, both pairs above
(the two global-route runs and S10's and S11's routed slices) gave
byte-identical databases.

The respin's change scripts route with ``-no_pin_access`` and take the
access points from the base's database, because the router's own pass had
crashed on the held nets' pins. On the first trial builds with access
points removed, the slice's respin stopped on an assertion::

    Assertion '__n < this->size()' failed.
     8# drt::io::GuideProcessor::coverPins(drt::frNet*, ...)

With ``pin_access`` called in the change session right after reading the
base's database, the router of the first round ran for 68 minutes and also
routed the held clock nets::

    Error: sticky_clamp_bit.tcl, 155 net clk_core was routed while held

The base's access points are now found by ``eco/pin_access.tcl`` in a
session of its own before the first round, and every round reads the
database that it writes.

3 Dates and orders in the hand-off files
========================================

Three hand-off files changed between builds without any change of design.

* The SPEF writer stamps the hour into the header
  (``*DATE "10:02:30 Saturday December 26, 2026"``). ``write_parasitics``
  writes the date as ``00:00:00 Thursday January 1, 1970`` and copies
  every other line unchanged.
* The GDS writer stamps the library and each cell with the hour of writing
  (156 date records in the slice, 185 in the top).
  ``flow/gds_fixed_dates.py`` sets the date fields of those records to
  zero in place, as the writer does with its dates turned off, and leaves
  every other byte; S11's slice GDS gives ``b32c21d1`` this way, the
  digest of S9's and S10's with their dates zeroed.
* ``write_sdc`` lists the derates of library cells in an order that
  changed between S10 and S11 in the respin slice's TT constraints. The
  hand-off SDC sorts each run of such lines, which leaves the constraints
  as they were; both builds' files then give the same digest.

4 Two builds of one commit
==========================

Trial builds B1 and B2 are two clones of ``b5fc05e``, each with its own
empty build folder, started together with ``make -j2 handoff
NUM_THREADS=8``. Both stopped at the respin slice on the assertion of
section 2; the fix was committed as ``07c864c`` and both builds were
started again in the same folders, where make reran only the stages whose
inputs had changed. To keep the machine's memory, B2's respin slice was
stopped once more beside two top routings and its make restarted at
``-j1``, and B2's top routing was held while B1 went on.

The table gives the MD5 digests (first twelve characters) of every stage
output that both builds had written when this record was last updated.
Every one is equal.

==========================================  ============  ============
File                                        B1            B2
==========================================  ============  ============
tps_slice synth.v                           5b6714b7aefc  5b6714b7aefc
tps_slice floorplan.odb                     4c96d9b4f004  4c96d9b4f004
tps_slice global_place.odb                  abfd4ff7ef42  abfd4ff7ef42
tps_slice place.odb                         1e315b48fec8  1e315b48fec8
tps_slice cts_tree.odb                      93af79eaf56d  93af79eaf56d
tps_slice cts.odb                           b5889a7333f3  b5889a7333f3
tps_slice global_route.odb                  ceca43212b01  ceca43212b01
tps_slice route.odb                         919c50f0533c  919c50f0533c
tps_slice route.spef                        d032f3cf70e1  d032f3cf70e1
tps_slice eco.odb                           03e6b8c6be54  03e6b8c6be54
tps_slice final.odb                         2548780d3de3  2548780d3de3
tps_slice final.def                         19df43694a52  19df43694a52
tps_slice final.v                           1ce889170472  1ce889170472
tps_slice final.spef                        72d2ea174625  72d2ea174625
tps_slice final.gds                         81eed785fede  81eed785fede
tps_slice final_flow_margins.sdc            41ec68e02724  41ec68e02724
tps_slice tps_slice.lef                     4052720699ed  4052720699ed
tps_slice tps_slice_ss.lib                  f3b1cb28c839  f3b1cb28c839
tps_slice tps_slice_tt.lib                  8c84500073b5  8c84500073b5
tps_slice tps_slice_ff.lib                  1941577b9ece  1941577b9ece
tps_slice func_ss.sdc (hand-off)            cf35ced9dd8b  cf35ced9dd8b
tps_slice func_tt.sdc (hand-off)            597e800f8fee  597e800f8fee
tps_slice func_ff.sdc (hand-off)            9d0d78318bb2  9d0d78318bb2
tps_slice shift_ss.sdc (hand-off)           a2895e9d144a  a2895e9d144a
tps_slice shift_tt.sdc (hand-off)           1883bb10a8e7  1883bb10a8e7
tps_slice shift_ff.sdc (hand-off)           79fac0ef8d29  79fac0ef8d29
tps_top synth.v                             d300c02721a2  d300c02721a2
tps_top floorplan.odb                       0822c08b37a0  0822c08b37a0
tps_top global_place.odb                    c8a292d32a8f  c8a292d32a8f
tps_top place.odb                           c89fc347aebf  c89fc347aebf
tps_top cts_tree.odb                        49ffda4b6986  49ffda4b6986
tps_top cts.odb                             60da76ee544a  60da76ee544a
tps_top global_route.odb                    feb5fafc7ef4  feb5fafc7ef4
tps_top route.odb                           d4d9411852c4  d4d9411852c4
tps_top route.spef                          b44d00e31adb  b44d00e31adb
==========================================  ============  ============

The slice's netlist, LEF, placement, tree and routed database before the
change stage are S11's (its route SPEF equals S11's once the date line is
left out). Its change stage routes the 9 cells that it sizes with the
router's own pin access, now on a database without access points, and
its final DEF differs from S11's in 671 of 727,473 lines, all of them wiring. The
slice's sign-off figures barely move: setup at SS +13.523 ps (S11
+13.521), hold at FF +5.063 ps (+5.063). The changed slice views move the
top's placement, so the top's layout from placement on is neither S10's
nor S11's; both builds mirrored 4,626 cells.

B1's top, read by the flow's final report as sign-off reads it, against
S11's:

==============================  ==================  ==================
Top                             S11                 B1
==============================  ==================  ==================
Cells placed / hold buffers     18,467 / 459        18,473 / 465
Cell area, utilization          3,081.3 um2, 70.1%  3,081.9 um2, 70.1%
Setup SS / hold FF              +8.423 / +4.797 ps  +14.912 / +8.459 ps
SLVT share                      3.2%                3.3%
==============================  ==================  ==================

These are flow figures of a trial build, not sign-off; the release build
is to be signed off. B1's respin slice used 5 spare cells and routed 11
nets, and its routing check against the base was clean after 3 rounds
(S11: 5 spare cells, 4 rounds). The respin top used 2 spare cells
(``spare_33_16`` and ``spare_34_16``, as in S11) and was clean after 3
rounds (S11: 2), at +14.912 ps setup and +8.436 ps hold. ``make
check-respin`` on B1 passed: no cell added, removed, resized or moved at
either level, and the GDS XOR outside metal and via empty at both, with
both self-tests rejecting their bad inputs. B1's hand-off holds 67 files,
and its manifest's self-test failed the changed copy as it must::

    self-test: respin/eco/pin_access.tcl changed by one byte
    differs  respin/eco/pin_access.tcl
    PASS self-test: the compare failed on respin/eco/pin_access.tcl alone

5 Hand-off manifest
===================

``make handoff`` writes ``build/handoff/MANIFEST.sha256``: one SHA-256
checksum for each file of both revisions of both levels, and of the
respin's scripts and patches, by path. ``tools/handoff_manifest.py``
writes and compares it. ``make check-handoff-manifest`` compares a build's
hand-off folder with the manifest committed as ``runs/handoff.sha256``
and names each file that differs, is missing or is not listed.
``make check-handoff-manifest-bad`` writes the folder's own manifest,
links a copy of the folder with the smallest file changed by one byte, and
passes only if the compare fails and names that file alone. On S11's
hand-off::

    self-test: base/tps_top/MANIFEST.md5 changed by one byte
    differs  base/tps_top/MANIFEST.md5
    PASS self-test: the compare failed on base/tps_top/MANIFEST.md5 alone

The compare of S10's hand-off against a manifest of S11's failed with 38
of 70 files named. The manifest records the hand-off and checks nothing
that sign-off checks.

6 Die port registers of the clock check
=======================================

The clock check counted 1,238 die port registers in S9 and 1,237 in S10
and S11. Both counts are right for their builds. The check counts the
registers that face any die port with a budget except the clocks, the
resets of the register port, ``scan_mode``, ``scan_en`` and ``csr_*``, so
the ``scan_in`` ports count as well, and each brings in the head of its
scan chain. ``scan_out`` brings in none, because every chain ends inside
a slice. The count was taken again with the check's own procedure at SS
on S11's final database and on S8's trial top, whose netlist, floorplan
and slice views equal S9's (S9's build is deleted).

==============  =====  ==========  ======================================
Run             Total  Functional  Chain heads facing only ``scan_in``
==============  =====  ==========  ======================================
S9 (S8 trial)   1,238  1,233       5 (chains 0, 1, 4, 6 and 7)
S11             1,237  1,233       4 (chains 0, 1, 4 and 6)
==============  =====  ==========  ======================================

The 1,233 functional port registers are the same in both. In S11 the head
of chain 7 is ``dep1_flow[5]_reg``, which also faces the output
``dep1_flow[5]``, so it is counted once. The chains are stitched at global
placement, and the reorder by clock leaf keeps each chain's first flop, so
the heads follow the global placement, which differs between S9 and S11.
Which of S10's flow changes moved the global placement was not tested.

7 Port hold margin of ``clk_csr``
=================================

The flow gives the ``csr_*`` input ports 16 ps more minimum delay behind
``clk_csr``, for the reference jump of run S7: two gated branches of
``clk_csr`` stood 18.6 ps apart at FF, and the register nearest the mean
arrival moved between them from stage to stage. The arrivals were
measured on S11's build at every stage with a database, at FF and SS.

=====================  ======  ==============  ===============  =============
Stage (parasitics)     Corner  Mean (ps)       Reference        Branches (ps)
=====================  ======  ==============  ===============  =============
cts (placement)        FF      122.98          csr_rdata[14]    1.53
global_route (routed)  FF      132.12          csr_rdata[7]     1.85
route (extracted)      FF      110.84          scan_lockup_6_1  0.98
eco (extracted)        FF      111.68          csr_rdata[25]    1.32
final, sign-off        FF      110.61          csr_rdata[6]     1.62
final, sign-off        SS      201.98          csr_rdata[28]    2.28
=====================  ======  ==============  ===============  =============

The branches now stand 1.0 to 1.9 ps apart at FF and 1.4 to 2.9 ps at SS,
and the reference stays on the response branch at every stage. Against
the 46 registers that capture the ``csr_*`` inputs, the reference of a
stage stands at most 2.2 ps at FF and 2.9 ps at SS from where sign-off
puts it (4.1 ps at SS on global-route parasitics, which no stage reads
its constraints on). The
worst hold at the ``csr_*`` inputs at sign-off is +28.6 ps at FF
(``csr_req`` to ``csr_ack_reg``).

The case that applies is the margin being larger than its cause now
needs. It is kept at 16 ps. Each of the 43 data inputs carries one
``HB4xp67`` hold buffer, and an estimate that takes that buffer's delay
away leaves ``csr_wdata[0]`` about 4.6 ps short of hold, so the buffers
stay with or without the margin. How much of their size the margin sets
was not measured, and a change would move the top's layout in a release
whose purpose is that the layout repeats.

8 Not done or unchecked
=======================

* The two trial builds of section 4 had not finished when this record was
  last updated; the top's routing, the respin and the hand-off of both
  builds are still to compare. The release build and its second build are
  to show the whole hand-off equal.
* The cause inside ``optimize_mirroring`` and inside the router's pin
  access was inferred from repeats, not read in the tool's source.
