# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows each, seven register-file macros each) sit under the
top (`tps_top`), which holds the doorbell and rate dispatch, one departure
arbiter per port, the time base, the register port and a 576-bit pass-through.

![Routed top of runs S8 and S9 (byte-identical pictures): eight partitions with their register files (orange) and logic, the spine, the supply straps and the pins](runs/tps_top_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration needs is in
`doc/integration.rst`, and `doc/design_review.rst` keeps the review findings
and what covers each.

## Status

Nothing is signed off. Release 1.0.1 is named from run S9: one `make -j2
signoff` of `6aab603` at 8 threads in a new clone with an empty build
folder, alone on the machine and without an edit while it ran. It took
10,119 s and exited 0, and every netlist and picture equals run S8's. The
causes, fixes and results are in `runs/closure_s9.rst`. Sign-off in S9:

- `tps_slice`: SIGNOFF OPEN. 28 checks pass; only its mutants are open, 25
  of 30 caught against 26. This row of `signoff/pending` is why no
  configuration is signed off: both tops keep `levels` open while their
  slice is open. The five survivors are argued unreachable in
  `runs/bench_and_mutants.rst`, and four of them come from redundant logic
  that `doc/spec.rst` section 5.11 lists as known weaknesses.
- `tps_top`: SIGNOFF OPEN. 29 checks pass (+0.351 ps of setup at SS, +7.314
  ps of hold at FF); `levels` is open with the slice.
- `tps_slice_respin`: SIGNOFF OPEN, 29 checks pass, mutants open as in the
  base.
- `tps_top_respin`: SIGNOFF OPEN, 30 checks pass; `levels` is open with its
  slice.
- Release 1.0.1 is named on S9's databases without sign-off. `signoff run
  --release` fails each of the four configurations, the slices on their
  mutants and the tops on `levels` alone (section Release 1.0.1).

Every project check passes on S9 at both levels and in both revisions:
flat timing (func and shift, SS and FF: setup +0.4 ps, hold +5.1 ps), the
clock target, floorplan, utilization, channel, SLVT, spare kit, scan shift
through every chain, the four-state check, the respin's gate count and GDS
XOR, and the compare of the hand-off SDC with the committed constraints
(all 24 cases within 0.5 ps, and its bad copy fails). The RTL is frozen at
`3751566`; later RTL commits add simulation-only assertions, and the
netlists are byte-identical to the freeze's.

The table gives the targets with the figures of the runs named.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| port departures per kcycle | at least 1000 | 1000 | bench `workload`, both levels | met |
| slice departures per kcycle | at least 500 | 500 | bench `workload`, both levels | met |
| bench runs | all pass | every run passes at both levels, both revisions | `signoff run`, S9 | met |
| gate-level bench | all pass | 24 of 24 at each level | `signoff run`, S9 | met |
| coverage, lines and branches | at least 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | `signoff run`, S9 | met |
| mutants, top | 26 of 30, 14 of 20 | 26, 17 | `signoff run`, S9 | met |
| mutants, slice | 26 of 30, 14 of 20 | 25, 18 | `signoff run`, S9 | open, `signoff/pending` |
| slice sign-off | SIGNOFF PASS | OPEN: 28 checks pass, mutants open | S9 | open |
| slice setup and hold | slack at least 0 | +13.5 ps at SS, +5.1 ps at FF | S9 sign-off | met |
| slice routing, slew, DRC, LVS | no marker, Liberty's limits | all pass | S9 sign-off | met |
| slice IR drop | at most 1.5% | 0.925% | S9 sign-off | met |
| partition utilization | 54% | 53.9% (121.9 x 70.5 um) | S9 sign-off | met |
| top sign-off | SIGNOFF PASS | OPEN: 29 checks pass, `levels` open with the slice; the release run fails `levels` alone | S9, release run of 1.0.1 | open |
| top setup and hold | slack at least 0 | +0.351 ps at SS, +7.314 ps at FF | S9 sign-off | met |
| top IR drop | at most 1% | 0.90% | S9 sign-off | met |
| top DRC, routing, LVS | no marker, no short or open | pass (DRC on 212 of 1,060 windows) | S9 sign-off | met |
| top slew | Liberty's limits | pass | S9 sign-off | met |
| top clock slew | 60 ps at TT | 32.0 ps | S9 sign-off | met |
| flat timing, func and shift | slack at least 0 | setup +0.4 ps, hold +5.1 ps (both revisions) | `make flat-timing`, S9 | met |
| top clock target | within 55.6 ps | partitions within 11.1 ps, top registers within 50.7 ps, facing registers within 43.9 ps | `tools/check_clocks.tcl`, S9 | met |
| SLVT share | at most 25% | slice 6.3%, top 3.2% | `tools/check_floorplan.py`, S9 | met |
| spare kit | 1.5% of cell area, 20 um, on leaves and chains | slice 1.59%, 18.7 um, 20 of 20; top 4.25%, 16.9 um, 66 of 66 | `tools/check_spares.py`, S9 | met |
| scan chains | every flop, shift passes | slice 4 chains of 525 to 528; top 8 chains | `tools/scan_shift.py`, S9 | met |
| four-state outputs after reset | none unknown | pass, both revisions | `tools/xcheck.sh`, S9 | met |
| pacing bounds, cycle-exact | 9 cycles to re-insertion, 38 to departure | simulation-only assertions pass; each fails on its bad build | `make check-pacing-bad` | met |
| respin setup and hold | slack at least 0 | slice +13.5 ps, +5.1 ps; top +0.35 ps, +7.3 ps | S9 sign-off of both respin configurations | met |
| respin sign-off | SIGNOFF PASS | slice OPEN on the base's mutants; top OPEN on `levels` with it | S9, release runs of 1.0.1 | open |
| hand-off SDC | times as the committed constraints | 24 of 24 cases within 0.5 ps; the bad copy fails | `make check-handoff-sdc`, S9 | met |
| respin gate count | at most 30 a change, none added or moved | slice 5, top 2; none added, removed, resized or moved | `tools/count_eco_gates.py`, S9 | met |
| respin GDS XOR | empty outside metal and via | empty at both levels | `tools/xor_gds.py`, S9 | met |
| cells placed, slice | 20,600 (corrected plan) | 20,435 | S9 | recorded |
| cells placed, top | 18,500 (corrected plan) | 21,081 | S9 | recorded |

The plan's first estimate of about 198,000 placed cells (23,000 a slice,
14,000 at the top) is corrected in `doc/spec.rst` section 8 to 183,000, what
run S2 placed with `WHEEL_SLOTS` at 256, the top of its range. S8 and S9 placed
8 x 20,435 + 21,081 = 184,561; the top's share grew by about 2,400 repeaters
on nets over 100 um, which run S4 showed to need them, and by its hold
buffers. The design is
neither padded nor cut to meet the first estimate.

The die is 521.7 x 197.9 um and each partition 121.9 x 70.5 um (8,593
um2). The top's clock tree is balanced after it is built
(`flow/clock_balance.tcl`), with a clock buffer of its own for each
partition's pin.

The metal-only respin, with its two changes (the departure stall at two
remaining credits and a sticky clamp status bit in each slice), is in
`eco/`: one patch for each change, applied by
`make respin-src` to a copy under `build/`, with its own sign-off
configurations `signoff/tps_slice_respin.toml` and
`signoff/tps_top_respin.toml`, whose lock, design and bench pass in CI. The
metal-only change scripts and the gate-count and GDS-XOR checks are in
`eco/` and `tools/`. With only the clock nets held the router may move any
other net, so each routing round of the slice's change is checked over the
whole die; the top's change holds every net. On S8 the slice's change uses
5 spare cells and the top's 2, and no respin is signed off
(`runs/respin_trial.rst`).

The checks that `signoff` does not make are the project's: the floorplan,
utilization, SLVT and scan targets (`tools/check_floorplan.py`), the spare
kit (`tools/check_spares.py`), the shift through every chain
(`tools/scan_shift.py`), flat timing across the hierarchy
(`tools/flat_timing.tcl`) and the clock target at port registers
(`tools/check_clocks.tcl`). Each has been seen to fail on a bad input.
`signoff/pending` lists every miss with its figure.

## Release 1.0.1

Release 1.0.1 is the commit tagged `release-1.0.1`, with the databases of
run S9 in both revisions, which `make handoff` gathers in `build/handoff`
with plain SDC for each mode and corner. The commit adds records alone to
`6aab603`, from which S9 was built. It is not signed off. Each
configuration's row of `runs/signoff.csv` was recorded by an ordinary
`signoff run --record` on S9's build, because `--release` refuses
`--record`, and `signoff run --release` then ran on each of the four
configurations, each with its own `--out`:

| Configuration | Verdict | Failed |
|---|---|---|
| `tps_slice` | SIGNOFF FAIL, 28 checks pass | `mutants`, open in the ordinary run (25 of 30 caught against 26) |
| `tps_slice_respin` | SIGNOFF FAIL, 29 checks pass | `mutants`, as the base |
| `tps_top` | SIGNOFF FAIL, 29 checks pass | `levels`, its slice's release report being FAIL |
| `tps_top_respin` | SIGNOFF FAIL, 30 checks pass | `levels`, as the base |

A release run fails every item that the ordinary run leaves open on a row
of `signoff/pending`. What keeps release 1.0.1 from sign-off is therefore
the slice's mutant bar alone: the five survivors left are argued
unreachable within the specification, and neither the design nor the
bench's specification is changed to remove them. The record runs are in
`runs/closure_s9.rst` section 3, with the one whose routing check was
killed for want of memory.

Release 1.0 (tag `release-1.0`, `40303ee`) was named on run S8's
databases, which equal S9's, and drew the same release verdicts. Its
hand-off folder held the committed constraints, which need the sign-off
environment, where 1.0.1 holds plain SDC.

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
    make check-handoff-sdc          # hand-off SDC against the committed constraints

`make signoff` builds the respin slice beside the top, then runs the
sign-off steps side by side, at most `STEPS_JOBS` (3) at a time
(`tools/steps.sh`, logs in `build/flow/signoff_steps`): both levels'
configurations, the slice's before the top's, which reads its report, the
project's checks, and `make signoff-respin`, which builds the respin top
and runs both respin configurations, the gate count, the GDS XOR and the
project's checks on the respin. Once they end, `make check-handoff-sdc`
and its bad copy run. Two top sign-offs side by side need about
30 GB of memory at their DRC; in runs S7 and S8 more work beside them ran the
machine's 47 GB out. A respin configuration's first run records its row of
`runs/signoff.csv` (`RESPIN_RECORD=--record`).

Each stage reads the previous stage's database and writes its own under
`build/flow/LEVEL/`: synthesis, floorplan, global placement (with spares and
scan stitching), placement, clock tree, global route, detailed route, the
change stage on extracted parasitics (at the top, its routing in a session
of its own), final (fillers, DEF, netlist, SPEF; at the top, RVT swaps
for the last hold misses), the final report, views (LEF and one Liberty per corner, one corner a session),
plain SDC for each mode and corner, and GDS. The final report (`final.rpt`)
reads the level as sign-off does, one corner a session with the parasitics
ahead of the constraints; `final_flow_margins.rpt` keeps the flow's extra
hold uncertainty at the top's input registers.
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
