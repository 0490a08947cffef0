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
section 2. The two fixes of section 2 were committed as ``07c864c`` and
``1949f7c``, and both builds were started again in the same folders at
``1949f7c``, where make reran only the stages whose inputs had changed:
the respin and the hand-off (the base stages' scripts were unchanged). To keep the machine's memory, B2's respin slice was
stopped once more beside two top routings and its make restarted at
``-j1``, and B2's top routing was held while B1 went on.

Both builds ran to the end (B2's last make exited 0 after 5,330 s). B2's
hand-off was compared with B1's manifest by the project's compare::

    PASS /var/cache/rb_build/handoff: 67 files equal to /var/cache/ra_build/handoff/MANIFEST.sha256

The two manifests are byte-identical. The hand-off files of both builds,
side by side (SHA-256, first sixteen characters)::

    ff653b55f40591e3  ff653b55f40591e3  equal   base/tps_slice/final.gds
    562af0b4793fd580  562af0b4793fd580  equal   base/tps_slice/final.odb
    a0e4a64b17fc0624  a0e4a64b17fc0624  equal   base/tps_slice/final.spef
    ac23f1c14fa744a4  ac23f1c14fa744a4  equal   base/tps_slice/final.v
    af5577efd2c7ec43  af5577efd2c7ec43  equal   base/tps_slice/func_ff.sdc
    ba1a57bc0d4df35a  ba1a57bc0d4df35a  equal   base/tps_slice/func_ss.sdc
    69ac3df4b2f3e539  69ac3df4b2f3e539  equal   base/tps_slice/func_tt.sdc
    ce733c4068aa0ce5  ce733c4068aa0ce5  equal   base/tps_slice/shift_ff.sdc
    eabd821384185c29  eabd821384185c29  equal   base/tps_slice/shift_ss.sdc
    a29c9525f0d33a80  a29c9525f0d33a80  equal   base/tps_slice/shift_tt.sdc
    a4a6bd688cc51dfe  a4a6bd688cc51dfe  equal   base/tps_slice/tps_slice.lef
    498e791d682199bc  498e791d682199bc  equal   base/tps_slice/tps_slice_ff.lib
    cf699b7b14ee5ad8  cf699b7b14ee5ad8  equal   base/tps_slice/tps_slice_ss.lib
    1ca110ba84214ab5  1ca110ba84214ab5  equal   base/tps_slice/tps_slice_tt.lib
    d712444ec62e16e6  d712444ec62e16e6  equal   base/tps_top/final.gds
    8585523332fa527d  8585523332fa527d  equal   base/tps_top/final.odb
    0ff974a7e3da5289  0ff974a7e3da5289  equal   base/tps_top/final.spef
    0ae2465de8d9aa28  0ae2465de8d9aa28  equal   base/tps_top/final.v
    28ca990447bbff4e  28ca990447bbff4e  equal   base/tps_top/func_ff.sdc
    ccb90f1b346dd6cb  ccb90f1b346dd6cb  equal   base/tps_top/func_ss.sdc
    e78da18c115553af  e78da18c115553af  equal   base/tps_top/func_tt.sdc
    a01394f4d82cd670  a01394f4d82cd670  equal   base/tps_top/shift_ff.sdc
    f30485e9f743f644  f30485e9f743f644  equal   base/tps_top/shift_ss.sdc
    0c74dc5016a80b36  0c74dc5016a80b36  equal   base/tps_top/shift_tt.sdc
    8f6c442f4ec36741  8f6c442f4ec36741  equal   base/tps_top/tps_top.lef
    e86466105ad7cda4  e86466105ad7cda4  equal   base/tps_top/tps_top_ff.lib
    19dfa73ea1f41f84  19dfa73ea1f41f84  equal   base/tps_top/tps_top_ss.lib
    d5dd600dcc319b8d  d5dd600dcc319b8d  equal   base/tps_top/tps_top_tt.lib
    de04603c549214e0  de04603c549214e0  equal   respin/eco/README.rst
    548443bead208189  548443bead208189  equal   respin/eco/check_routing.tcl
    25171409bc8c2549  25171409bc8c2549  equal   respin/eco/credit_stall_at_two.patch
    0199d2aa37024579  0199d2aa37024579  equal   respin/eco/credit_stall_at_two.tcl
    0be84d8fe7a29976  0be84d8fe7a29976  equal   respin/eco/metal_change.tcl
    5224604794dd9b24  5224604794dd9b24  equal   respin/eco/pin_access.tcl
    027395dde2885691  027395dde2885691  equal   respin/eco/report_timing.tcl
    2beb70d606743507  2beb70d606743507  equal   respin/eco/route_rounds.tcl
    a04b8f62bfc60980  a04b8f62bfc60980  equal   respin/eco/sticky_clamp_bit.patch
    e5d0c6e8f55540c2  e5d0c6e8f55540c2  equal   respin/eco/sticky_clamp_bit.tcl
    2e05183b753e89c0  2e05183b753e89c0  equal   respin/eco/views.tcl
    569033b545e07377  569033b545e07377  equal   respin/tps_slice/final.gds
    8fb4275f7f5db749  8fb4275f7f5db749  equal   respin/tps_slice/final.odb
    43e721bfcd5a8146  43e721bfcd5a8146  equal   respin/tps_slice/final.spef
    554e0fee795b5cbe  554e0fee795b5cbe  equal   respin/tps_slice/final.v
    472fff4cd118c3aa  472fff4cd118c3aa  equal   respin/tps_slice/func_ff.sdc
    ba1a57bc0d4df35a  ba1a57bc0d4df35a  equal   respin/tps_slice/func_ss.sdc
    652820ede4878609  652820ede4878609  equal   respin/tps_slice/func_tt.sdc
    32cb495615ab92cd  32cb495615ab92cd  equal   respin/tps_slice/shift_ff.sdc
    41825138d6755892  41825138d6755892  equal   respin/tps_slice/shift_ss.sdc
    54b194e95d3dc97e  54b194e95d3dc97e  equal   respin/tps_slice/shift_tt.sdc
    a4a6bd688cc51dfe  a4a6bd688cc51dfe  equal   respin/tps_slice/tps_slice.lef
    01c0fe706934d57c  01c0fe706934d57c  equal   respin/tps_slice/tps_slice_ff.lib
    4fcef4b22b9d05f0  4fcef4b22b9d05f0  equal   respin/tps_slice/tps_slice_ss.lib
    e7caf25e93c8b8ce  e7caf25e93c8b8ce  equal   respin/tps_slice/tps_slice_tt.lib
    9def52803fef3622  9def52803fef3622  equal   respin/tps_top/final.gds
    2850380a7dd9ec54  2850380a7dd9ec54  equal   respin/tps_top/final.odb
    2c4e03da9b025814  2c4e03da9b025814  equal   respin/tps_top/final.spef
    1dcd886ab4958157  1dcd886ab4958157  equal   respin/tps_top/final.v
    1f49d1426e6808b1  1f49d1426e6808b1  equal   respin/tps_top/func_ff.sdc
    fee85b996b9ca5ad  fee85b996b9ca5ad  equal   respin/tps_top/func_ss.sdc
    88159b6284f298e8  88159b6284f298e8  equal   respin/tps_top/func_tt.sdc
    1dc7c56521f3c520  1dc7c56521f3c520  equal   respin/tps_top/shift_ff.sdc
    b6032fe58030007f  b6032fe58030007f  equal   respin/tps_top/shift_ss.sdc
    58396d71da7f1b8a  58396d71da7f1b8a  equal   respin/tps_top/shift_tt.sdc
    8f6c442f4ec36741  8f6c442f4ec36741  equal   respin/tps_top/tps_top.lef
    79f026261bb1d83b  79f026261bb1d83b  equal   respin/tps_top/tps_top_ff.lib
    3a70f3afa6879d72  3a70f3afa6879d72  equal   respin/tps_top/tps_top_ss.lib
    c722cf3931ce52e6  c722cf3931ce52e6  equal   respin/tps_top/tps_top_tt.lib

Every other stage output of the two build folders (databases after each
stage, netlists, DEF, SPEF, LEF, Liberty, GDS and the respin's base
database with access points) was compared by MD5: 141 of 142 are equal.
The one that differs is the top's ``final_flow_margins.sdc``, the finish
stage's copy of the constraints with the flow's hold margin, which is
neither a database nor a hand-off file: its two derate lines of
``fakeregfile_64x64`` stand in another order, as in section 3, because the
sort was added to the hand-off SDC only.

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

* The trial builds were not uninterrupted: both were restarted in their
  folders once after the respin fix, and B2 once more for memory, with one
  of its routings held for an hour. The release build (run A) has since
  run from one commit without a stop, and so has its second build (run
  B), whose hand-off and stage outputs equal run A's (record Release
  1.1.1, Runs A and B, section 6).
* The top's ``final_flow_margins.sdc`` differed between B1 and B2 in the
  order of two derate lines. ``3df893e`` sorts them as in the hand-off
  SDC, and runs A and B of that commit wrote the file byte-identical at
  both levels (record Release 1.1.1, Runs A and B, section 6).
* B1's change stage at the top printed ``GRT-0304 Fail to restore routing
  segments from guides for net rate_data[12]`` for a new hold buffer,
  which S11 did not; the routing stage after it routes every net again.
* The cause inside ``optimize_mirroring`` and inside the router's pin
  access was inferred from repeats, not read in the tool's source.
