# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows each, seven register-file macros each) sit under the
top (`tps_top`), which holds the doorbell and rate dispatch, one departure
arbiter per port, the time base, the register port and a 576-bit pass-through.

![Placed top: eight slices in two rows of four, the top's logic in the spine](runs/tps_top_place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` keeps the review findings and
what covers each.

## Status

This is the trial netlist: the whole design at full size, simulated against
its specification, and synthesised and placed at both levels on the designed
floorplan. Nothing is routed yet, and nothing is signed off.

The figures below come from commit `242fc6e` and the runs named. Placed
timing is at the slow corner with ideal clocks.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | 11 of 11 | `signoff run --only bench`, both levels | met |
| mutants, top | 26 of 30, 14 of 20 | 27, 17 | `signoff run --only mutants` | met |
| mutants, slice | 26 of 30, 14 of 20 | 21, 12 | `signoff run --only mutants` | open, in `signoff/pending` |
| control outputs known after reset | no X | none X | `tools/xcheck.sh` | met |
| placed slice setup WNS at SS | at least -56 ps | -103 ps (TNS -4.8 ns) | `make place-slice`, runs/README.rst run F1 | open |
| placed top setup WNS at SS | at least -56 ps | +2.3 ps (hold +21 ps at FF) | `make place-top`, runs/README.rst run F1 | met at placement, with the slice's timing model |
| slice cells after synthesis | about 23,000 (ceiling 46,000) | 17,464 | `make synth-slice` | recorded |
| top cells after synthesis | about 14,000 (ceiling 28,000) | 8,439 | `make synth-top` | recorded |
| SLVT share | at most 25% | 0% | synthesis reports | met |
| slice utilization | 54% after tree and repair | 45.1% placed | `make place-slice` | open until the tree |

`WHEEL_SLOTS` is 256, the value nearest the size estimate: the slice has
17,464 cells at 256 wheel slots, and 128 would take it further from 23,000.

Open beyond the table: clock trees, routing, GDS, the hand-off views, the
spare kit, scan flushing, flat timing, coverage and a whole `signoff run`
at either level. The slice timing model that the top reads comes from the
placed slice, so the top's slack leaves out paths inside the slice.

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
lock,design,bench,mutants` at both levels, the slice through detailed
placement with the flow's own checks and the floorplan check (and the check's
self-test on a bad floorplan), and `signoff run --early` at both levels.

## Building

    make synth-slice place-slice abstract-slice synth-top place-top
    make check-floorplan

Each stage reads the previous stage's database and writes its own under
`build/flow/`, and reruns only when the content of an input changes.
`NUM_THREADS` sets the thread count (default 4).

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
| `tools/` | floorplan check and four-state check |
| `tests/cases/` | inputs that the project's own checks must reject |
