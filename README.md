# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows each, seven register-file macros each) sit under the
top (`tps_top`), which holds the doorbell and rate dispatch, one departure
arbiter per port, the time base, the register port and a 576-bit pass-through.

![Routed top of run S7: eight partitions with their register files (orange) and logic, the spine, the supply straps and the pins](runs/tps_top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration needs is in
`doc/integration.rst`, and `doc/design_review.rst` keeps the review findings
and what covers each.

## Status

Nothing is signed off. Run S7 is the latest build of both levels, at 8
threads, from one `make -j2 signoff` in a build folder whose slice was
rebuilt at `48d0fc5` and came out byte-identical to run S5's; its top was
built at `5d1050a` and `172aa97` in a second folder on a copy of that
slice and moved in, after which make found every stage up to date (the
way is set out in `runs/closure_s7.rst`). Its sign-off steps ran at
`172aa97`. Sign-off:

- `tps_slice`: SIGNOFF OPEN. 27 checks pass; only its mutants are open (25
  of 30 caught against 26; the five survivors are argued unreachable in
  `runs/bench_and_mutants.rst`).
- `tps_top`: SIGNOFF FAIL, 27 checks passing, `levels` open with the
  slice, and `slack` failed on one hold path of 7 fs at FF (`csr_addr[2]`
  to `u_csr.request_address[2]_reg`, which has no hold buffer); setup
  passes at +0.17 ps. That miss is now a row of `signoff/pending`, which
  was committed after the run. The sign-off ran alone after `make signoff`,
  whose own run of it was killed for want of memory during DRC.
- The respin (issue 10): the slice's change (5 spare cells) routes clean
  over the whole die in four rounds, and its sign-off is OPEN on the
  mutants it shares with the base, 27 checks passing. The top's change (2
  spare cells) routes in one round; its sign-off carries the base's hold
  miss and misses setup by 0.18 ps on a credit-counter path beside the
  change. Gate count and GDS XOR pass at both levels. The figures are in
  `runs/respin_trial.rst`.

On S7 the clock-target, floorplan, utilization, SLVT, spare and scan-shift
checks pass at both levels, and flat timing passes setup (+0.2 ps) and
misses hold only on the same 7 fs path. The causes and fixes of this round
are in `runs/closure_s7.rst`, the run table in `runs/README.rst`. The RTL
is frozen at `3751566`; later RTL commits add simulation-only assertions,
and the netlists are byte-identical to the freeze's.

The table gives the targets with the figures of the runs named.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | every run passes at both levels | `signoff run`, S7 | met |
| gate-level bench | all pass | 24 of 24 at each level | `signoff run`, S7 | met |
| coverage, lines and branches | at least 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | `signoff run`, S7 | met |
| mutants, top | 26 of 30, 14 of 20 | 26, 17 | `signoff run`, S7 | met |
| mutants, slice | 26 of 30, 14 of 20 | 25, 18 | `signoff run`, S7 | open, `signoff/pending` |
| slice sign-off | SIGNOFF PASS | OPEN: 27 checks pass, mutants open | S7 | open |
| slice setup and hold | slack at least 0 | +13.5 ps at SS, +5.1 ps at FF | S7 sign-off | met |
| slice routing, slew, DRC, LVS | no marker, Liberty's limits | all pass | S7 sign-off | met |
| slice IR drop | at most 1.5% | 0.925% | S7 sign-off | met |
| partition utilization | 54% | 53.9% (121.9 x 70.5 um) | S7 sign-off | met |
| top sign-off | SIGNOFF PASS | FAIL: hold by 7 fs on one path | S7 | open |
| top setup and hold | slack at least 0 | +0.17 ps at SS, -0.007 ps at FF | S7 sign-off | open |
| top IR drop | at most 1% | 0.90% | S7 sign-off | met |
| top DRC, routing, LVS | no marker, no short or open | pass (DRC on 212 of 1,060 windows) | S7 sign-off | met |
| top slew | Liberty's limits | pass | S7 sign-off | met |
| top clock slew | 60 ps at TT | 31.5 ps | S7 sign-off | met |
| flat timing, func and shift | slack at least 0 | setup +0.2 ps, hold -0.01 ps on the same path (S6: -0.4, -4.2) | `make flat-timing`, S7 | open, `signoff/pending` |
| top clock target | within 55.6 ps | partitions within 11.1 ps, top registers within 51.7 ps, facing registers within 39.3 ps | `tools/check_clocks.tcl`, S7 | met |
| SLVT share | at most 25% | slice 6.3%, top 3.3% | `tools/check_floorplan.py`, S7 | met |
| spare kit | 1.5% of cell area, 20 um, on leaves and chains | slice 1.59%, 18.7 um, 20 of 20; top 4.30%, 16.9 um, 66 of 66 | `tools/check_spares.py`, S7 | met |
| scan chains | every flop, shift passes | slice 4 chains of 525 to 528; top 8 chains | `tools/scan_shift.py`, S7 | met |
| pacing bounds, cycle-exact | 9 cycles to re-insertion, 38 to departure | simulation-only assertions pass; each fails on its bad build | `make check-pacing-bad` | met |
| cells placed, slice | 20,600 (corrected plan) | 20,435 | S7 | recorded |
| cells placed, top | 18,500 (corrected plan) | 20,576 | S7 | recorded |

The plan's first estimate of about 198,000 placed cells (23,000 a slice,
14,000 at the top) is corrected in `doc/spec.rst` section 8 to 183,000, what
run S2 placed with `WHEEL_SLOTS` at 256, the top of its range. S7 placed
8 x 20,435 + 20,576 = 184,056; the top's share grew by about 2,400 repeaters
on nets over 100 um, which run S4 showed to need them, and by its hold
buffers. The design is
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
`eco/` and `tools/`. With only the clock nets held the router may move any
other net, so each routing round of the slice's change is checked over the
whole die; the top's change holds every net. No respin is signed off,
`signoff run --release` has not been run, and release 1.0 has not been
made (`runs/respin_trial.rst`).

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

`make signoff` builds the respin slice beside the top, then runs the
sign-off steps side by side, at most `STEPS_JOBS` (3) at a time
(`tools/steps.sh`, logs in `build/flow/signoff_steps`): both levels'
configurations, the slice's before the top's, which reads its report, the
project's checks, and `make signoff-respin`, which builds the respin top
and runs both respin configurations, the gate count, the GDS XOR and the
project's checks on the respin. Two top sign-offs side by side need about
30 GB of memory at their DRC; in run S7 more steps beside them ran the
machine's 47 GB out. A respin configuration's first run records its row of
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
