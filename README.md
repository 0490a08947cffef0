# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows and seven register-file macros each) sit under the top
(`tps_top`), which holds the doorbell and rate dispatch, one departure arbiter
per port, the time base, the register port and a 576-bit pass-through. A
metal-only respin carries two changes for the next stepping.

![Routed top of run S10: eight partitions with register files (orange) and logic, the spine, supply straps and pins](runs/tps_top_final.png)

Documents: [Design Specification](doc/spec.rst),
[Interface Specification](doc/interface.rst),
[Integration Notes](doc/integration.rst) (views, build, releases),
[Design Review Findings](doc/design_review.rst) and
[Implementation Runs](runs/README.rst).

## Status

| Run | Built from | Release | Tag |
|---|---|---|---|
| S10 | `d86bf3e` | 1.1, not yet named | none |
| S9 | `6aab603` | 1.0.1 | `release-1.0.1` |

The design is not signed off. Only SIGNOFF PASS from the `signoff` command
counts. Run S10, one `make -j2 signoff` of `d86bf3e` from an empty build
folder, exited 2. The slices ended SIGNOFF OPEN on their mutants, and the
tops SIGNOFF FAIL on `record`, because their rows still held S9's cell area.
Record runs on S10's build then renewed those rows and ended OPEN on
`levels` alone. The spare check failed in S10 on a spare flop that ends a
scan segment at a lockup latch, and the corrected check passes on S10's
databases. Release 1.1 waits for a `make signoff` of the commit that holds
both (Hold Buffers of the Top and Run S10, section 3).

Closed: every target marked met below. Every other sign-off check in S10
passed or had nothing to judge (Integration Notes, section 12).

Open, as the rows of `signoff/pending`:

- `tps_slice:mutants`: 25 of 30 caught against 26, and the five survivors
  are argued unreachable (Bench, Mutants, Coverage and Four-State).
- `tps_slice_respin:mutants`: the same survivors.
- `respin`: both changes pass their checks, but neither respin configuration
  is signed off.

Each top's `levels` check stays open with its slice.

## Targets

The specification's targets against run S10 (the pacing bounds against
`make check-pacing-bad`), with the check behind each figure in Integration
Notes, section 15.1.

| Target | Required | Run S10 | State |
|---|---|---|---|
| Departures per kcycle, port | ≥ 1000 | 1000 | met |
| Departures per kcycle, slice | ≥ 500 | 500 | met |
| Bench runs | all pass | all, both levels and revisions | met |
| Gate-level bench | all pass | 24 of 24 each level | met |
| Coverage, lines and branches | ≥ 90% | top 99.0%, 98.0%; slice 98.7%, 97.4% | met |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26, 17 | met |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 25, 18 | open |
| Slice sign-off | SIGNOFF PASS | OPEN, 28 checks pass | open |
| Slice setup SS, hold FF | ≥ 0 | +13.5 ps, +5.1 ps | met |
| Slice routing, slew, DRC, LVS | clean, Liberty limits | pass | met |
| Slice IR drop | ≤ 1.5% | 0.925% | met |
| Partition utilization | 54% | 53.9% (121.9 x 70.5 um) | met |
| Top sign-off | SIGNOFF PASS | FAIL on `record` (S9's row), then OPEN on `levels` after the record run; 28 checks pass | open |
| Top setup SS, hold FF | ≥ 0 | +8.193 ps, +7.763 ps | met |
| Top IR drop | ≤ 1% | 0.90% | met |
| Top DRC, routing, LVS | no marker, short or open | pass (DRC on 212 of 1,060 windows) | met |
| Top slew | Liberty limits | pass | met |
| Top clock slew at TT | ≤ 60 ps | 33.9 ps | met |
| Flat timing, func and shift | ≥ 0 | +8.2 ps, +5.1 ps, both revisions | met |
| Clock target | ≤ 55.6 ps | partitions 14.7, top registers 37.8, facing 45.7 ps | met |
| SLVT share | ≤ 25% | slice 6.3%, top 3.2% | met |
| Spare kit: area, reach, leaf and chain flops | 1.5%, 20 um, all | slice 1.59%, 18.7 um, 20 of 20; top 4.49%, 16.9 um, 66 of 66 (after the check's fix) | met |
| Scan chains | every flop shifts | slice 4 chains of 525 to 528; top 8 | met |
| Four-state after reset | none unknown | none, both revisions | met |
| Pacing bounds, cycles | ≤ 9 to re-insertion, ≤ 38 to departure | assertions pass, each fails on its bad build | met |
| Respin setup, hold | ≥ 0 | slice +13.5, +5.1 ps; top +8.195, +7.764 ps | met |
| Respin sign-off | SIGNOFF PASS | slice OPEN on mutants; top FAIL on `record` (S9's row), then OPEN on `levels` | open |
| Hand-off SDC | times as the committed constraints | 24 of 24 within 0.5 ps, bad copy fails | met |
| Respin gates per change | ≤ 30, none added or moved | slice 5, top 2 (3 routing rounds); none added, removed, resized or moved | met |
| Respin GDS XOR | empty outside metal and via | empty, both levels | met |
| Cells placed, slice | 20,600 planned | 20,435 | recorded |
| Cells placed, top | at most 18,500 | 18,467 (S9: 21,081), 459 hold buffers (S9: 3,014) | met |

## Build and test

The project needs the machine's `signoff` command, OpenROAD, Yosys and the
other tools of Integration Notes, section 14.1. The test command, which
`.ci/run` calls:

    make ci NUM_THREADS="${NUM_THREADS:-8}"

Building and signing off both revisions takes hours:

    make -j2 signoff
    make handoff

Integration Notes, section 14 gives the targets, stages, folders and settings.
