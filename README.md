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

The RTL on `main` is that of `574155e`. It mends four faults seen at the
ports: a slice stalled by requests for one flow, a register write repeated
after a core reset, a credit load exceeded by earlier tokens, and the
register port's crossing registers loaded during its reset. Each of the
first three has a bench test that fails on the RTL before the mend (record
Four Port Faults and Run S12). Its layout is not complete. Run S12 built
the slice to its final database and views, with three fixes of the slice's
flow on the way, and the slice's sign-off is open only on its mutants. The
top was started again on that slice and was in detailed routing, on the
first top's global route, when this work was landed; the respin and
sign-off above the slice were not run. No level
of this RTL is signed off, and `signoff/pending` lists the item as
`layout`.

Release 1.1.1 (tag `release-1.1.1`, RTL of `3751566`) stays the last
release laid out and signed off as far as it goes. Run A is its release
build, and run B rebuilt it with a hand-off equal in all 67 files to
`runs/handoff.sha256` (record Release 1.1.1, Runs A and B). No release is
signed off; only SIGNOFF PASS from the `signoff` command counts.

The rows of `signoff/pending` are open: `tps_slice:mutants` (24 of 30 on
the new RTL's draw, against 26; the six survivors are argued unreachable),
`tps_slice_respin:mutants` (not run on the new
RTL), `respin` (the slice's change stopped on a pin without an access point
on the new base) and `layout`.

![Routed slice of run S12 on the RTL of 574155e: register files (orange), cells, supply straps and the north pins](runs/tps_slice_final_s12.png)

## Targets

The column S12 gives the figures of the RTL of `574155e` (the bench's and
CI's checks, and run S12's slice); run A's are those of release 1.1.1 on
the RTL before the mends. The check behind each is in Integration Notes,
15.1.

| Target | Required | Run A (1.1.1) | S12 (574155e) | State |
|---|---|---|---|---|
| Departures per kcycle, port / slice | ≥ 1000 / ≥ 500 | 1000 / 500 | 1000 / 500 | met |
| Bench runs | all pass | 12 of 12 each level | 12 of 12 each level, respin too | met |
| Gate-level runs | all pass | 24 of 24 each level | slice 24 of 24; top not run | open |
| Coverage, lines and branches | ≥ 90% | top 99.0, 98.0%; slice 98.7, 97.4% | top 99.0, 98.0%; slice 98.7, 97.4% | met |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | 26, 17 | met |
| Mutants, slice | 26 of 30, 14 of 20 | 25, 18 | 24, 18 | open |
| Sign-off, slice and top | SIGNOFF PASS | OPEN: mutants; `levels` | slice OPEN: mutants; top not run | open |
| Setup SS, hold FF, slice | ≥ 0 | +13.5, +5.1 ps | +3.684, +3.672 ps | met at the slice |
| Setup SS, hold FF, top | ≥ 0 | +14.912, +8.459 ps | not built | open |
| Flat timing, func and shift | ≥ 0 | +13.5, +5.1 ps | not run | open |
| IR drop, slice / top | ≤ 1.5% / ≤ 1% | 0.925% / 0.90% | slice 0.925%; top not run | open |
| DRC, LVS, routing, slew | clean | pass | slice pass; top not run | open |
| Clock slew at TT / target | ≤ 60 / ≤ 55.6 ps | 32.4 / 40.6 ps | slice 23.9 ps (sign-off's clock_slew_ps); top not run | open |
| Partition utilization | 54% | 53.9% | 53.9% | met |
| Plain channels | ≤ 12 um | not measured | slice 9.028 um, top 10.020 um | met |
| SLVT share | ≤ 25% | slice 6.3%, top 3.3% | slice 8.2% | met at the slice |
| Spares: area, reach, flops | 1.5%, 20 um, all | slice 1.59%, top 4.49%; pass | slice 1.60%, 18.8 um; pass | met at the slice |
| Scan shift, four-state | all flops, none unknown | pass | four-state pass; shift not run | open |
| Pacing bounds | ≤ 9, ≤ 38 cycles | pass; fail on bad builds | bench pass; bad builds not run | met in the bench |
| Respin: setup, hold | ≥ 0 | slice +13.5, +5.1; top +14.912, +8.436 ps | not built | open |
| Respin: gates, XOR | ≤ 30 each; empty | 5 and 2 spares; empty | not built | open |
| Respin sign-off | SIGNOFF PASS | as the base | not run | open |
| Hand-off SDC | as committed | 24 of 24 within 0.5 ps | not built | open |
| Rebuild from the commit | hand-off equal to the manifest | run B: 67 of 67 files equal | not built | open |
| Cells, slice / top | 20,600 / ≤ 18,500 | 20,435 / 18,473 | 20,258 / not built | open |

Run S12's top channel figure is from its top floorplan, which the
placement keeps; the top was not routed.

## Build and test

The project needs the machine's `signoff` command, OpenROAD, Yosys and the
tools of Integration Notes, 14.1. The test command, which `.ci/run` calls:

    make ci NUM_THREADS="${NUM_THREADS:-8}"

Building and signing off both revisions takes about four hours, and more
when a change route falls back to a full route:

    make -j2 signoff NUM_THREADS=8
    make handoff
    make check-handoff-manifest
