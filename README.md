# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows each, seven register-file macros each) sit under the
top (`tps_top`), which holds the doorbell and rate dispatch, one departure
arbiter per port, the time base, the register port and a 576-bit pass-through.

![Routed top of run S6: eight partitions with their register files (orange) and logic, the spine, the supply straps and the pins](runs/tps_top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration needs is in
`doc/integration.rst`, and `doc/design_review.rst` keeps the review findings
and what covers each.

## Status

Nothing is signed off. Run S5 built both levels from an empty build folder
at 8 threads (slice and top to detailed routing at `42285e4`; the top's
change stage, whose routing had to move to a session of its own, taken up
again from its routed database at `7f7d31a` to `2ea80aa`). Run S6 rebuilt
the top from its clock tree on S5's slice and placement at `61bdeff`, with
fixes for the clock slew and the clock target. Sign-off:

- `tps_slice` (S5): SIGNOFF OPEN. 27 checks pass; only its mutants are open
  (24 of 30 caught against 26, six survivors argued unreachable in
  `runs/bench_and_mutants.rst`).
- `tps_top` (S6): 26 checks pass, DRC, LVS, routing, IR, slack, electrical,
  clocks and crossings among them. The run failed only on the pending row
  of clocks, under which nothing failed any more and which is removed, so
  the top is OPEN on levels alone, while the slice is open.

On S6 the clock-target, floorplan, utilization, SLVT, spare and scan-shift
checks pass at both levels. Flat timing fails by -0.4 ps of setup and -4.2
ps of hold (it passed on S5, whose clocks failed). The respin is not
signed off (see below).
The causes and fixes of this round are in `runs/closure_s5.rst`, the run
table in `runs/README.rst`. The RTL is frozen at `3751566`; later RTL
commits add simulation-only assertions, and the netlists are
byte-identical to the freeze's.

The table gives the targets with the figures of the runs named.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | every run passes at both levels | `signoff run`, S5 | met |
| gate-level bench | all pass | 24 of 24 at each level | `signoff run`, S5 | met |
| coverage, lines and branches | at least 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | `signoff run`, S5 | met |
| mutants, top | 26 of 30, 14 of 20 | pass | `signoff run`, S5 | met |
| mutants, slice | 26 of 30, 14 of 20 | 24, 18 | `signoff run`, S5 | open, `signoff/pending` |
| slice sign-off | SIGNOFF PASS | OPEN: 27 checks pass, mutants open | S5 | open |
| slice setup and hold | slack at least 0 | +13.5 ps at SS, +5.1 ps at FF | S5 sign-off | met |
| slice routing, slew, DRC, LVS | no marker, Liberty's limits | all pass | S5 sign-off | met |
| slice IR drop | at most 1.5% | 0.925% | S5 sign-off | met |
| partition utilization | 54% | 53.9% (121.9 x 70.5 um) | S5 sign-off | met |
| top sign-off | SIGNOFF PASS | OPEN on levels (the slice is open); 26 checks pass | S6 | open |
| top setup and hold | slack at least 0 | +5.2 ps at SS, +0.02 ps at FF | S6 sign-off | met |
| top IR drop | at most 1% | 0.90% | S6 sign-off | met |
| top DRC, routing, LVS | no marker, no short or open | pass (DRC on 212 of 1,060 windows) | S6 sign-off | met |
| top slew | Liberty's limits | pass | S6 sign-off | met |
| top clock slew | 60 ps at TT | pass | S6 sign-off | met |
| flat timing, func and shift | slack at least 0 | setup -0.4 ps, hold -4.2 ps (S5: +1.1, +0.3) | `make flat-timing`, S6 | open, `signoff/pending` |
| top clock target | within 55.6 ps | partitions within 12.3 ps, top registers within 40.5 ps, facing registers within 40.1 ps | `tools/check_clocks.tcl`, S6 | met |
| SLVT share | at most 25% | slice 6.3%, top 2.6% | `tools/check_floorplan.py`, S5 and S6 | met |
| spare kit | 1.5% of cell area, 20 um, on leaves and chains | slice 1.59%, 18.7 um, 20 of 20; top 4.34%, 16.9 um, 66 of 66 | `tools/check_spares.py`, S5 and S6 | met |
| scan chains | every flop, shift passes | slice 4 chains of 525 to 528; top 8 chains | `tools/scan_shift.py`, S5 and S6 | met |
| pacing bounds, cycle-exact | 9 cycles to re-insertion, 38 to departure | simulation-only assertions pass; each fails on its bad build | `make check-pacing-bad` | met |
| cells placed, slice | 20,600 (corrected plan) | 20,435 | S5 | recorded |
| cells placed, top | 18,500 (corrected plan) | 20,129 | S6 | recorded |

The plan's first estimate of about 198,000 placed cells (23,000 a slice,
14,000 at the top) is corrected in `doc/spec.rst` section 8 to 183,000, what
run S2 placed with `WHEEL_SLOTS` at 256, the top of its range. S6 placed
8 x 20,435 + 20,129 = 183,609; the top's share grew by about 2,400 repeaters
on nets over 100 um, which run S4 showed to need them. The design is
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
`eco/` and `tools/`. On the S5 slice the sticky-bit change routes with 0
router markers once only the clock nets are held, but sign-off of that
respin slice found 9 corner-spacing markers where the router moved other
nets beside held clock wires, and the top's change was stopped in its first
round. No respin has been signed off and release 1.0 has not been made
(`runs/respin_trial.rst`).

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
    make -j2 signoff                # the above and the respin, then sign-off and the project's checks of both revisions
    make handoff                    # both revisions of both levels in build/handoff

`make signoff` builds the respin slice beside the top, then runs every
sign-off step side by side (`tools/steps.sh`, logs in
`build/flow/signoff_steps`): both levels' configurations, the project's
checks, and `make signoff-respin`, which builds the respin top and runs both
respin configurations, the gate count, the GDS XOR and the project's checks
on the respin. A respin configuration's first run records its row of
`runs/signoff.csv` (`RESPIN_RECORD=--record`).

Each stage reads the previous stage's database and writes its own under
`build/flow/LEVEL/`: synthesis, floorplan, global placement (with spares and
scan stitching), placement, clock tree, global route, detailed route, the
change stage on extracted parasitics (at the top, its routing in a session
of its own), final (fillers, DEF, netlist, SPEF, SDC; at the top, RVT swaps
for the last hold misses), views (LEF and one Liberty per corner, one corner a session) and GDS.
A stage reruns only when the content of an input changes. `NUM_THREADS`
sets the thread count of every stage (default 8, the count of runs S2,
S4 and S5). The top reads the routed slice's views.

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
