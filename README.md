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

This is the first full pass of the block: both levels are taken from RTL
through scan, spares, clock trees and routing to GDS by `make`, and the
slice has run the whole sign-off. Nothing is signed off yet. Run S1 of
`runs/README.rst` (commit `a714e28` for the slice's layout, the flow and
sign-off settings of later commits up to the one that holds this README)
gives the figures below; the records in `runs/` give the tool lines.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | 12 of 12 | `signoff run --only bench`, both levels | met |
| gate-level bench (slice) | all pass | 24 of 24 | slice `signoff run`, S1 | met |
| coverage, lines and branches | at least 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | `signoff run --only coverage` | met |
| mutants, top | 26 of 30, 14 of 20 | 26, 17 | `signoff run --only mutants` | met |
| mutants, slice | 26 of 30, 14 of 20 | 23, 18 | `signoff run --only mutants` | open: seven survivors without a visible effect, `signoff/pending` |
| control outputs known after reset | no X | none X | `tools/xcheck.sh` | met |
| slice setup at SS, 5% OCV, 33 ps | slack at least 0 | +4.7 ps (extracted, after the change stage) | S1, `build/flow/tps_slice/final.rpt` | met; sign-off `slack` passes |
| slice hold at FF and SS | slack at least 0 | +5.0 ps at FF, +12.8 ps at SS | S1 | met; sign-off `slack` passes |
| slice routing | no marker | 1 short into a register file's M4 obstruction | S1 | open, `signoff/pending` |
| slice slew at every corner | Liberty's limit | 38 pins over at SS (spare flops' scan links) | sign-off `electrical`, S1 | open, `signoff/pending` |
| slice cells placed | about 23,000 (ceiling 46,000) | 20,673 | S1 | recorded |
| top cells placed | about 14,000 (ceiling 28,000) | 17,305 after the tree | S1 | recorded |
| SLVT share | at most 25% | slice 5.7%, top 2.6% | S1 stage reports | met |
| partition utilization | 54% after tree and repair | 50.9% without taps, about 51.7% with | S1 | open, `signoff/pending` |
| spare kit | 1.5% of cell area, 20 um | slice 1.82%, 16.1 um; top 6.3% at placement | `tools/check_spares.py`, S1 placement | met at placement |
| scan chains | every flop, shift passes | slice 4 x 527 to 528; top 8 x 408 plus slice chains | `tools/scan_shift.py` | met at placement |
| top timing | slack at least 0 | -6.2 ps setup, -8.6 ps hold at FF (routed, flow's session) | S1, `build/flow/tps_top/eco.log` | open |

`WHEEL_SLOTS` is 256, the value nearest the size estimate: the slice has
17,862 cells after synthesis and 20,673 placed at 256 wheel slots, and 128
would take it further from 23,000.

The top in S1 is placed (+26.2 ps setup, 16,030 cells, 69.9% utilization
of its 535.6 x 201.6 um die), clocked (the tree balances the top's
registers to each slice's clock pin plus its insertion delay from the
slice's timing view, with 2,689 hold buffers), globally routed without
overflow and detail-routed to 0 markers in 38 minutes. Extracted, the
routed top read -33.0 ps of setup and -8.6 ps of hold at FF in the flow's
own session, which also times the scan paths; SLVT swaps took setup to
-6.2 ps, but the change stage's detailed reroute stopped with DRT-1231 (no
access point for the SE pin of a boundary register), so the top has no final
database, GDS or sign-off run yet.
The top's worst paths are the asynchronous reset input and the scan-in
ports: their 1.111 ns bound counts from the mean clock arrival, which the
top's tree puts at about 600 ps. The clock check at the top after its tree
finds 51 of 3,186 registers outside the window around the latency target
(worst 111.7 ps).

Open beyond the table: the top's sign-off run, flat timing across the
hierarchy (`make flat-timing`, written but not yet run on routed views),
the clock checks at port registers (`make check-clocks`, likewise), and
RTL freeze. `signoff/pending` lists every miss with its figure.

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
placement with the flow's own checks, the floorplan, spare and scan-shift
checks on it (each also on its bad input in `tests/cases/`), and `signoff
run --early` at both levels.

## Building

    make views-slice views-top      # both levels to GDS and hand-off views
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
