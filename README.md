# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows each, seven register-file macros each) sit under the
top (`tps_top`), which holds the doorbell and rate dispatch, one departure
arbiter per port, the time base, the register port and a 576-bit pass-through.

![Routed slice: seven register files along the south edge, logic toward the spine](runs/tps_slice_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` keeps the review findings and
what covers each.

## Status

Both levels are built from RTL through scan, spares, clock trees, routing
and the change stage to GDS and hand-off views by `make`, and both have run
the whole sign-off. Nothing is signed off yet. The slice is OPEN (only its
mutants are pending); the top failed seven physical checks in run S2, and
run S3, the top rebuilt with their fixes, had not finished its change stage
when this README was written, so its figures are not given. Runs S2 and S3
are in `runs/closure_s2.rst` and `runs/README.rst`; S2 is the flow of commit
`864aed5` with the top's clock balance of `41a3f03`, and the sign-off
configuration of later commits. The RTL is frozen at commit `3751566`.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | 12 of 12 (16 items) | `signoff run`, S2, both levels | met |
| gate-level bench | all pass | 24 of 24 at each level | `signoff run`, S2 | met |
| coverage, lines and branches | at least 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | `signoff run --only coverage` | met |
| mutants, top | 26 of 30, 14 of 20 | pass | `signoff run`, S2 | met |
| mutants, slice | 26 of 30, 14 of 20 | 23, 18 | `signoff run`, S2 | open, `signoff/pending` |
| slice sign-off | SIGNOFF PASS | OPEN: 27 checks pass, mutants open | S2, `runs/signoff.csv` | open |
| slice setup and hold | slack at least 0 | +3.7 ps at SS, +5.1 ps at FF | S2 sign-off | met |
| slice routing, slew, ports | no marker, Liberty's limits | 0 markers, no slew miss, every port buffered | S2 sign-off | met |
| slice IR drop | at most 1.5% | 0.93% | S2 sign-off | met |
| partition utilization | 54% | 54.07% (121.9 x 70.5 um) | S2 sign-off | met |
| top sign-off | SIGNOFF PASS | FAIL: 16 pass; routing, lvs, drc, ir, electrical, slack, clocks fail | S2 | open, `signoff/pending`; S3 not judged |
| top setup and hold | slack at least 0 | +3.1 ps setup; hold -3.9 ps at FF | S2 sign-off | open |
| top IR drop | at most 1% | 4.65% | S2 sign-off | open |
| flat timing, func and shift | slack at least 0 | setup +0.5 ps (func) and +870.6 ps (shift) at SS; hold -3.5 ps at FF | `make flat-timing`, S2 | open |
| top clock target | within 55.6 ps | 3,421 of 3,421 top registers; u_slice4 65.7 ps off | `tools/check_clocks.tcl`, S2 | open |
| SLVT share | at most 25% | slice 3.9%, top 2.5% | `tools/check_floorplan.py`, S2 | met |
| spare kit | 1.5% of cell area, 20 um, on leaves and chains | slice 1.59%, 18.7 um; top 4.85%, 15.1 um; 11 of 20 and 4 of 66 spare flops alone on a leaf | `tools/check_spares.py`, S2 | open |
| scan chains | every flop, shift passes | slice 4 chains of 525 to 528; top 8 chains | `tools/scan_shift.py` on both final layouts, S2 | met |
| slice cells placed | about 23,000 (ceiling 46,000) | 20,568 | S2 | recorded |
| top cells placed | about 14,000 (ceiling 28,000) | 18,457 | S2 | recorded |

`WHEEL_SLOTS` is 256, the value nearest the size estimate: the slice has
17,862 cells after synthesis and 20,568 placed at 256 wheel slots, and 128
would take it further from 23,000.

The die is 521.7 x 197.9 um and each partition 121.9 x 70.5 um (8,593
um2), which gave 54.07% utilization in S2 and 69.9% at the top. The top's
clock tree is balanced after it is built (`flow/clock_balance.tcl`): in S2
every top register lay within 55.6 ps of the target, against 2,443 of 3,186
outside in S1.

The checks that `signoff` does not make are the project's: the floorplan,
utilization, SLVT and scan targets (`tools/check_floorplan.py`), the spare
kit (`tools/check_spares.py`), the shift through every chain
(`tools/scan_shift.py`), flat timing across the hierarchy
(`tools/flat_timing.tcl`) and the clock target at port registers
(`tools/check_clocks.tcl`). Each has been seen to fail on a bad input.
`signoff/pending` lists every miss with its figure.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, read where it
lies.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the reference
model's tests, the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice through detailed
placement with the flow's own checks, the floorplan, spare and scan-shift
checks on it (each also on its bad input in `tests/cases/`), and `signoff
run --early` at both levels.

## Building

    make views-slice views-top      # both levels to GDS and hand-off views (LEF, Liberty at SS, TT and FF)
    make signoff                    # the above, then sign-off and the project's checks

Each stage reads the previous stage's database and writes its own under
`build/flow/LEVEL/`: synthesis, floorplan, global placement (with spares and
scan stitching), placement, clock tree, global route, detailed route, the
change stage on extracted parasitics, final (fillers, DEF, netlist, SPEF,
SDC), views (LEF and one Liberty per corner, one corner a session) and GDS.
A stage reruns only when the content of an input changes. `NUM_THREADS`
sets the thread count (default 4). The top reads the routed slice's views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, the macro models and the wrappers |
| `tb/` | self-checking testbench and the four-state check |
| `model/` | Python reference model of the pacing contract and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/` | design descriptions of both levels |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface and review findings |
| `runs/` | run table, run records and pictures |
| `tools/` | floorplan, spare, scan-shift, flat-timing, clock and four-state checks |
| `tests/cases/` | inputs that the project's own checks must reject |
