# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows each, seven register-file macros each) sit under the
top (`tps_top`), which holds the doorbell and rate dispatch, one departure
arbiter per port, the time base, the register port and a 576-bit pass-through.

![Routed top of run S4: eight partitions with their register files (orange) and logic, the spine, the supply straps and the pins](runs/tps_top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration needs is in
`doc/integration.rst`, and `doc/design_review.rst` keeps the review findings
and what covers each.

## Status

Nothing is signed off. Run S4 built both levels from an empty build folder
with `make views-slice views-top` at 8 threads: the slice at commit
`a10d1c1`, finished and judged SIGNOFF OPEN (27 checks pass, only its
mutants are open), and the top, rebuilt from its clock tree at `2b73368`,
which routed to 0 markers but whose change stage did not converge in
routing. The top was judged by `signoff run` on its routed database before
the change stage: SIGNOFF FAIL, with DRC, slack, clocks and electrical open
and the stale S2 rows of routing, LVS and IR failing because those checks
now pass. Fixes found by that run (M6 straps at the rule's width) are
committed and not yet built. Runs S3 and S4 and each class of fault are in
`runs/closure_s4.rst`, the run table in `runs/README.rst`. The RTL is frozen
at `3751566`; later RTL commits add simulation-only assertions, and the
slice's and top's netlists are byte-identical to the freeze's.

The table gives the targets with the figures of the runs named.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | every run passes at both levels | `signoff run`, S4 | met |
| gate-level bench | all pass | 24 of 24 at each level | `signoff run`, S4 | met |
| coverage, lines and branches | at least 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | `signoff run`, S4 | met |
| mutants, top | 26 of 30, 14 of 20 | 26, 17 | bench of `40e4369` | met |
| mutants, slice | 26 of 30, 14 of 20 | 24, 18 | bench of `40e4369` | open, `signoff/pending` |
| slice sign-off | SIGNOFF PASS | OPEN: 27 checks pass, mutants open | S4 | open |
| slice setup and hold | slack at least 0 | +1.4 ps at SS, +5.5 ps at FF | S4 sign-off | met |
| slice routing, slew, DRC, LVS | no marker, Liberty's limits | all pass | S4 sign-off | met |
| slice IR drop | at most 1.5% | 0.925% (VDD), 0.80% (VSS) | S4 sign-off | met |
| partition utilization | 54% | 53.88% (121.9 x 70.5 um) | S4 sign-off | met |
| top sign-off | SIGNOFF PASS | FAIL on the routed database before the change stage; the change stage did not converge | S4 | open, `signoff/pending` |
| top setup and hold | slack at least 0 | setup -20.8 ps at SS, hold -2.5 ps at FF | S4 sign-off, routed, no change stage | open |
| top IR drop | at most 1% | 0.82% (VDD), 0.81% (VSS) | S4 sign-off | met on S4; the committed grid (0.64 um M6) is solved at 0.90% on the floorplan and not yet judged |
| top DRC | no class beyond a stock block's | 152 M6.W.2 markers | S4 sign-off | open, fix committed, not built |
| top routing and LVS | no short or open | pass | S4 sign-off | met on S4 |
| top slew and clock slew | Liberty's limits, 60 ps clock | 15 data pins up to 439 ps; 10 spare clock pins up to 100.5 ps | S4 sign-off | open |
| flat timing, func and shift | slack at least 0 | setup +0.5 ps (func), hold -3.5 ps at FF | `make flat-timing`, S2 | open, not run since S2 |
| top clock target | within 55.6 ps | partitions within 19.7 ps; 154 of 3,421 top registers outside at SS (worst 65.4 ps) | `tools/check_clocks.tcl`, S4 routed | open |
| SLVT share | at most 25% | slice 5.8%, top 2.9% | `tools/check_floorplan.py`, S4 | met |
| spare kit | 1.5% of cell area, 20 um, on leaves and chains | slice 1.60%, 18.7 um, 20 of 20 on shared leaves; top 4.94%, 15.1 um, 66 of 66 | `tools/check_spares.py`, S4 | met |
| scan chains | every flop, shift passes | slice 4 chains of 525 to 528; top 8 chains | `tools/scan_shift.py`, S2 | met on S2, not run on S4 |
| pacing bounds, cycle-exact | 9 cycles to re-insertion, 38 to departure | simulation-only assertions pass; each fails on its bad build | `make check-pacing-bad` | met |
| cells placed, slice | 20,600 (corrected plan) | 20,401 | S4 | recorded |
| cells placed, top | 18,500 (corrected plan) | 17,530 before the change stage | S4 | recorded |

The plan's first estimate of about 198,000 placed cells (23,000 a slice,
14,000 at the top) is corrected in `doc/spec.rst` section 8 to 183,000, what
run S2 placed with `WHEEL_SLOTS` at 256, the top of its range. The design is
neither padded nor cut to meet the first estimate.

The die is 521.7 x 197.9 um and each partition 121.9 x 70.5 um (8,593
um2). The top's clock tree is balanced after it is built
(`flow/clock_balance.tcl`), with a clock buffer of its own for each
partition's pin.

The respin (issue 10) is in `eco/`: one patch for each change, applied by
`make respin-src` to a copy under `build/`, with its own sign-off
configurations `signoff/tps_slice_respin.toml` and
`signoff/tps_top_respin.toml`, whose lock, design and bench pass in CI. The
metal-only change scripts and the gate-count and GDS-XOR checks are in
`eco/` and `tools/`; the respin has not been built on a closed base.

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
`read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, GNU
patch, KLayout's Python module, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, read where it
lies.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the reference
model's tests, the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice through detailed
placement with the flow's own checks, the floorplan, spare and scan-shift
checks on it (each also on its bad input in `tests/cases/`), `signoff
run --early` at both levels, and, on the respin's patched copy, the patched
model's tests and `signoff run --only lock,design,bench` of both respin
configurations. The pacing assertions' bad builds (`make check-pacing-bad`)
and the respin's (`make check-respin-bad`) run outside CI.

## Building

    make views-slice views-top      # both levels to GDS and hand-off views (LEF, Liberty at SS, TT and FF)
    make signoff                    # the above, then sign-off and the project's checks

Each stage reads the previous stage's database and writes its own under
`build/flow/LEVEL/`: synthesis, floorplan, global placement (with spares and
scan stitching), placement, clock tree, global route, detailed route, the
change stage on extracted parasitics, final (fillers, DEF, netlist, SPEF,
SDC), views (LEF and one Liberty per corner, one corner a session) and GDS.
A stage reruns only when the content of an input changes. `NUM_THREADS`
sets the thread count of every stage (default 8, the count of runs S2
and S4). The top reads the routed slice's views.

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
