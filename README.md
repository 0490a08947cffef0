# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows and seven register-file macros each) sit under the top
(`tps_top`) with dispatch, two port arbiters, the time base, the register port
and a 576-bit pass-through. A metal-only respin carries two changes.

![Routed top of run A: eight partitions with register files (orange) and logic, the spine, supply straps and pins](runs/tps_top_final.png)

Documents: [Design Specification](doc/spec.rst),
[Interface Specification](doc/interface.rst),
[Integration Notes](doc/integration.rst),
[Design Review Findings](doc/design_review.rst),
[Implementation Runs](runs/README.rst).

## Status

Release 1.1.1 is tagged `release-1.1.1`. Run A is its release build: one
`make -j2 signoff` of `3df893e` from an empty build folder, alone on the
machine, which passed every step in 12,898 s. Run B, a second build of
`3df893e` from another empty folder at the same 8 threads, gave a hand-off
equal to run A's committed manifest, `runs/handoff.sha256`, in all 67
files, and all 142 stage outputs that the two builds share are
byte-identical (record Release 1.1.1, Runs A and B). The tagged commit adds
only records to `3df893e`.

Release 1.1.1 is not signed off; only SIGNOFF PASS from the `signoff`
command counts. The slices are OPEN on their mutants and each top's
`levels` stays open with its slice. The rows of `signoff/pending` are open:
`tps_slice:mutants` (25 of 30 caught against 26; the five survivors are
argued unreachable), `tps_slice_respin:mutants`, and `respin` (both changes
pass their checks; neither respin is signed off). Run A's record runs
renewed every row of `runs/signoff.csv`, and its four `signoff run
--release` runs fail only on those open items (Implementation Runs,
section 2).

The flow rebuilds exactly: the top's mirroring runs in a session of its
own, and databases, SPEF, SDC and GDS are written without the parts that
changed from run to run (record Repeatable Builds). The top's timing views
now leave out the input driver (about 19 ps in each clock-to-output arc at
FF), so they differ from those of earlier releases. Release 1.1 keeps its
tag `release-1.1` (run S11) and release 1.0.1 its tag `release-1.0.1` (run
S9).

Run A against release 1.1, at the top (record Release 1.1.1, Runs A and B):

| Top | S11, 1.1 | Run A |
|---|---|---|
| Cells placed / hold buffers | 18,467 / 459 | 18,473 / 465 |
| Cell area, utilization | 3,081.3 um2, 70.10% | 3,081.9 um2, 70.10% |
| Setup SS / hold FF, sign-off | +8.423 / +4.797 ps | +14.912 / +8.459 ps |
| Flat timing, func | +8.4 / +4.8 ps | +13.5 / +5.1 ps |
| Port skew at FF | 38.6 ps | 38.5 ps |
| Power at TT, spare share | 485.0 mW, 4.49% | 485.1 mW, 4.49% |

## Targets

Figures of run A; the check behind each is in Integration Notes, 15.1.

| Target | Required | Run A | State |
|---|---|---|---|
| Departures per kcycle, port / slice | ≥ 1000 / ≥ 500 | 1000 / 500 | met |
| Bench and gate-level runs | all pass | all; 24 of 24 each level | met |
| Coverage, lines and branches | ≥ 90% | top 99.0, 98.0%; slice 98.7, 97.4% | met |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | met |
| Mutants, slice | 26 of 30, 14 of 20 | 25, 18 | open |
| Sign-off, slice and top | SIGNOFF PASS | OPEN: mutants; `levels` | open |
| Setup SS, hold FF, slice | ≥ 0 | +13.5, +5.1 ps | met |
| Setup SS, hold FF, top | ≥ 0 | +14.912, +8.459 ps | met |
| Flat timing, func and shift | ≥ 0 | +13.5, +5.1 ps | met |
| IR drop, slice / top | ≤ 1.5% / ≤ 1% | 0.925% / 0.90% | met |
| DRC, LVS, routing, slew | clean | pass | met |
| Clock slew at TT / target | ≤ 60 / ≤ 55.6 ps | 32.4 / 40.6 ps | met |
| Partition utilization | 54% | 53.9% | met |
| SLVT share | ≤ 25% | slice 6.3%, top 3.3% | met |
| Spares: area, reach, flops | 1.5%, 20 um, all | slice 1.59%, top 4.49%; pass | met |
| Scan shift, four-state | all flops, none unknown | pass | met |
| Pacing bounds | ≤ 9, ≤ 38 cycles | pass; fail on bad builds | met |
| Respin: setup, hold | ≥ 0 | slice +13.5, +5.1; top +14.912, +8.436 ps | met |
| Respin: gates, XOR | ≤ 30 each; empty | 5 and 2 spares; empty | met |
| Respin sign-off | SIGNOFF PASS | as the base | open |
| Hand-off SDC | as committed | 24 of 24 within 0.5 ps | met |
| Rebuild from the commit | hand-off equal to the manifest | run B: 67 of 67 files equal | met |
| Cells, slice / top | 20,600 / ≤ 18,500 | 20,435 / 18,473 | met |

## Build and test

The project needs the machine's `signoff` command, OpenROAD, Yosys and the
tools of Integration Notes, 14.1. The test command, which `.ci/run` calls:

    make ci NUM_THREADS="${NUM_THREADS:-8}"

Building and signing off both revisions takes about four hours:

    make -j2 signoff NUM_THREADS=8
    make handoff
    make check-handoff-manifest
