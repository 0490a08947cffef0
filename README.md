# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows and seven register-file macros each) sit under the top
(`tps_top`) with dispatch, two port arbiters, the time base, the register port
and a 576-bit pass-through. A metal-only respin carries two changes.

![Routed top of run S13 on the RTL of 574155e: eight partitions with register files (orange) and logic, the spine, supply straps and pins](runs/tps_top_final_s13.png)

Documents: [Design Specification](doc/spec.rst),
[Interface Specification](doc/interface.rst),
[Integration Notes](doc/integration.rst),
[Design Review Findings](doc/design_review.rst),
[Implementation Runs](runs/README.rst).

## Status

The RTL on `main` is that of `574155e`. It mends four faults seen at the
ports: a slice stalled by requests for one flow, a register write repeated
after a core reset, a credit load exceeded by earlier tokens, and the
register port's crossing registers loaded during its reset. Each of the
first three has a bench test that fails on the RTL before the mend (record
Four Port Faults and Run S12).

Run S13 laid this RTL out whole: both levels to GDS, both respin changes on
the new base, and sign-off of all four configurations with the project's
own checks (record The New RTL Laid Out Whole, Run S13). The base was built
at `8d44272` and the respin at `17085f7`, whose routing rounds it needed.
Every check passes but the slice's mutant bar, so each slice ends SIGNOFF
OPEN on `mutants` and each top on `levels`, which reads its slice's report.
No configuration is signed off; only SIGNOFF PASS from the `signoff`
command counts.

Release 1.1.1 (tag `release-1.1.1`, RTL of `3751566`) stays the last
release. Run S13 is not tagged, and it has not been rebuilt from an empty
folder to compare its hand-off with `runs/handoff.sha256`, which is now
S13's manifest (release 1.1.1's stands in its tag).

`signoff/pending` holds no row. The bench's `frames` run, which requires
one departure every two cycles of a slice across slot changes, brings the
slice's mutant bar to 26 of 30 on the draw of the RTL that followed
`574155e`, in the base and in the respin (record Bench, Mutants, Coverage
and Four-State, section 3.5). No full sign-off has been run since S13, and
the design can still lose frames at slot changes in some mixes of flows
that the bench does not run (same section). The design also has a known
weakness in behaviour: a load of due departures can keep the scrub from
stepping for as long as it lasts (Design Specification, 5.9 and 5.11).

![Routed slice of runs S12 and S13 (byte-identical) on the RTL of 574155e: register files (orange), cells, supply straps and the north pins](runs/tps_slice_final_s12.png)

## Targets

The column S13 gives the figures of the RTL of `574155e` from run S13 and
the bench's and CI's checks; run A's are those of release 1.1.1 on the RTL
before the mends. The check behind each is in Integration Notes, 15.1.

| Target | Required | Run A (1.1.1) | S13 (574155e) | State |
|---|---|---|---|---|
| Departures per kcycle, port / slice | ≥ 1000 / ≥ 500 | 1000 / 500 | 1000 / 500 | met |
| Bench runs | all pass | 12 of 12 each level | 12 of 12 each level, respin too | met |
| Gate-level runs | all pass | 24 of 24 each level | 24 of 24 each level, respin too | met |
| Coverage, lines and branches | ≥ 90% | top 99.0, 98.0%; slice 98.7, 97.4% | top 99.0, 98.0%; slice 98.7, 97.4% | met |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | 26, 17 | met |
| Mutants, slice | 26 of 30, 14 of 20 | 25, 18 | 24, 18; respin 24, 18 | met in a later run: 26, 18 with `frames` |
| Sign-off, slice and top | SIGNOFF PASS | OPEN: mutants; `levels` | OPEN: mutants; `levels` | open |
| Setup SS, hold FF, slice | ≥ 0 | +13.5, +5.1 ps | +3.684, +3.672 ps | met |
| Setup SS, hold FF, top | ≥ 0 | +14.912, +8.459 ps | +2.357, +7.975 ps | met |
| Flat timing, func and shift | ≥ 0 | +13.5, +5.1 ps | func +2.4, +3.7 ps; shift +746.5, +3.7 ps | met |
| IR drop, slice / top | ≤ 1.5% / ≤ 1% | 0.925% / 0.90% | 0.925% / 0.90% | met |
| DRC, LVS, routing, slew | clean | pass | pass | met |
| Clock slew at TT / target | ≤ 60 / ≤ 55.6 ps | 32.4 / 40.6 ps | 32.0 / 54.6 ps (boundary[3].rate_valid_out_reg at SS) | met |
| Partition utilization | 54% | 53.9% | 53.9% | met |
| Plain channels | ≤ 12 um | not measured | slice 9.028 um, top 10.020 um | met |
| SLVT share | ≤ 25% | slice 6.3%, top 3.3% | slice 8.2%, top 2.7% | met |
| Spares: area, reach, flops | 1.5%, 20 um, all | slice 1.59%, top 4.49%; pass | slice 1.60%, top 4.48%; 18.8 and 16.8 um; pass | met |
| Scan shift, four-state | all flops, none unknown | pass | pass | met |
| Pacing bounds | ≤ 9, ≤ 38 cycles | pass; fail on bad builds | pass; fail on bad builds | met |
| Respin: setup, hold | ≥ 0 | slice +13.5, +5.1; top +14.912, +8.436 ps | slice +3.659, +3.698; top +2.352, +7.972 ps | met |
| Respin: gates, XOR | ≤ 30 each; empty | 5 and 2 spares; empty | 5 and 2 spares; empty | met |
| Respin sign-off | SIGNOFF PASS | as the base | as the base | open |
| Hand-off SDC | as committed | 24 of 24 within 0.5 ps | 24 of 24 within 0.5 ps | met |
| Rebuild from the commit | hand-off equal to the manifest | run B: 67 of 67 files equal | not rebuilt | open |
| Cells, slice / top (estimates) | 20,600 / 18,500 | 20,435 / 18,473 | 20,258 / 18,576 | estimate |

The cell counts are the corrected plan's estimates, not limits (Integration
Notes, 2). The design is neither padded nor cut to meet them.

## Build and test

The project needs the machine's `signoff` command, OpenROAD, Yosys and the
tools of Integration Notes, 14.1. The test command, which `.ci/run` calls:

    make ci NUM_THREADS="${NUM_THREADS:-8}"

Building and signing off both revisions takes about four hours, and more
when a change route falls back to a full route:

    make -j2 signoff NUM_THREADS=8
    make handoff
    make check-handoff-manifest
