# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows and seven register-file macros each) sit under the top
(`tps_top`) with dispatch, two port arbiters, the time base, the register port
and a 576-bit pass-through. A metal-only respin carries two changes.

![Routed top of run S14 on the RTL of e27ebf1: eight partitions with register files (orange) and logic, the spine, supply straps and pins](runs/tps_top_final_s14.png)

Documents: [Design Specification](doc/spec.rst),
[Interface Specification](doc/interface.rst),
[Integration Notes](doc/integration.rst),
[Design Review Findings](doc/design_review.rst),
[Implementation Runs](runs/README.rst).

## Status

The RTL on `main` is that of `d1045cf` (`2bbc835`, `84e59f3` and
`d1045cf`), which keeps a slice at one departure every two cycles across
changes of slot and while the scrub visits the flow at the front's head
(Design Specification, 5.3, 5.5 and 5.9). The bench runs `slot_change` and
`scrub_head` fail on the RTL of `e27ebf1` and pass on it; lock, design,
bench, coverage and mutants pass at both levels (slice 26 of 30 and 18 of
20, top 27 of 30 and 18 of 20), and CI passed at `9b13878`. That RTL has no
layout: run S15, one clean `make -j2 signoff` of `d1045cf`, stopped at the
slice's slew repair after 141 slew misses and a pin without access point
(record Frames Mend, Run S15 Stopped at the Slice). Every layout and
sign-off figure below is therefore run S14's, on the RTL of `e27ebf1`, and
the block is not signed off at `main`. On top of the four port faults
that `574155e` mends, `298a0ae` and `e27ebf1` bound the scrub under a load
of due departures (a step at most 76 cycles after its request, a pass
within 512 x (`INTERVAL` + 77) cycles), and the pacing assertions leave out
the cycles in which a port holds its departures for a credit load. The
bench runs `scrub_load` and `credit_reload` fail on the RTL before the
mends, and `frames` brings the slice's mutant bar to 26 of 30 (record The
Scrub Mend Laid Out, Run S14).

Run S14 laid this RTL out whole at `e27ebf1` with the bench of `64167b2`:
both levels to GDS, both respin changes on the new base, and sign-off of all
four configurations with the project's own checks. Its first sign-off passed
both slices and failed both tops on `electrical` alone: after the top's
whole hold route, one repeater with 72 loads drove 16 pins up to 7 ps over
the 320 ps slew limit. The new top stage `flow/slew_repair.tcl` (with
the Makefile of `c7e3f84`) sized that driver up and routed its nets again, and
the tops were judged again on the repaired base. All four configurations
then end SIGNOFF PASS (record The Scrub Mend Laid Out, Run S14).

The requirements count the block as signed off when one `make signoff` from
a clean checkout gives SIGNOFF PASS at every level. Run S14 needed steps by
hand: the repair ran in a scratch folder and was copied in with its content
stamp written by hand, and the tops' sign-off and the steps that read them
were started by hand. A clean `make signoff` of the commit that carries the
repair has not been run, so that condition is not yet shown.

Release 1.1.1 (tag `release-1.1.1`, RTL of `3751566`) stays the last
release. Run S14 is not tagged, and it has not been rebuilt from an empty
folder to compare its hand-off with `runs/handoff.sha256`, which is now
S14's manifest.

`signoff/pending` holds no row.

![Routed slice of run S14 on the RTL of e27ebf1: register files (orange), cells, supply straps and the north pins](runs/tps_slice_final_s14.png)

## Targets

The column S14 gives the figures of the RTL of `e27ebf1` from run S14 and
the bench's and CI's checks; run A's are those of release 1.1.1 on the RTL
of `3751566`. The check behind each is in Integration Notes, 15.1.

| Target | Required | Run A (1.1.1) | S14 (e27ebf1) | State |
|---|---|---|---|---|
| Departures per kcycle, port / slice | ≥ 1000 / ≥ 500 | 1000 / 500 | 1000 / 500 | met |
| Bench runs | all pass | 12 of 12 each level | 12 of 12 each level, respin too | met |
| Gate-level runs | all pass | 24 of 24 each level | 24 of 24 each level, respin too | met |
| Coverage, lines and branches | ≥ 90% | top 99.0, 98.0%; slice 98.7, 97.4% | top 99.0, 97.8%; slice 98.7, 97.1% | met |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | 28, 17 | met |
| Mutants, slice | 26 of 30, 14 of 20 | 25, 18 | 26, 18; respin 26, 18 | met |
| Sign-off, slice | SIGNOFF PASS | OPEN: mutants | PASS; respin PASS | met |
| Sign-off, top | SIGNOFF PASS | OPEN: `levels` | PASS after the slew repair; respin PASS | met on run S14's databases |
| One clean `make signoff` | PASS at every level | one run, verdicts OPEN | run S14 needed steps by hand | open |
| Setup SS, hold FF, slice | ≥ 0 | +13.5, +5.1 ps | +11.733, +5.851 ps | met |
| Setup SS, hold FF, top | ≥ 0 | +14.912, +8.459 ps | +12.256, +5.214 ps | met |
| Flat timing, func and shift | ≥ 0 | +13.5, +5.1 ps | func +11.7, +1.2 ps; shift +771.5, +1.2 ps | met |
| IR drop, slice / top | ≤ 1.5% / ≤ 1% | 0.925% / 0.90% | 0.925% / 0.90% | met |
| DRC, LVS, routing | clean | pass | pass | met |
| Slew, capacitance | within Liberty | pass | pass after the slew repair (top worst 289.8 of 320 ps) | met |
| Clock slew at TT / target | ≤ 60 / ≤ 55.6 ps | 32.4 / 40.6 ps | 50.9 / 52.2 ps (boundary[1].now_out[23]_reg at SS) | met |
| Partition utilization | 54% | 53.9% | 53.8% | met |
| Plain channels | ≤ 12 um | not measured | slice 9.028 um, top 10.020 um | met |
| SLVT share | ≤ 25% | slice 6.3%, top 3.3% | slice 3.1%, top 3.2% | met |
| Spares: area, reach, flops | 1.5%, 20 um, all | slice 1.59%, top 4.49%; pass | slice 1.60%, top 4.48%; 18.7 and 16.8 um; pass | met |
| Scan shift, four-state | all flops, none unknown | pass | pass | met |
| Pacing bounds | ≤ 9, ≤ 38 cycles, not counting cycles held for a credit load | pass; fail on bad builds | pass; fail on bad builds | met |
| Scrub pass under load | < 2^31 cycles | no bound | 512 x (INTERVAL + 77) cycles; bench `scrub_load` | met |
| Respin: setup, hold | ≥ 0 | slice +13.5, +5.1; top +14.912, +8.436 ps | slice +11.737, +5.832; top +12.257, +5.217 ps | met |
| Respin: gates, XOR | ≤ 30 each; empty | 5 and 2 spares; empty | 5 and 2 spares; empty | met |
| Hand-off SDC | as committed | 24 of 24 within 0.5 ps | 24 of 24 within 0.5 ps | met |
| Rebuild from the commit | hand-off equal to the manifest | run B: 67 of 67 files equal | not rebuilt | open |
| Cells, slice / top (estimates) | 20,600 / 18,500 | 20,435 / 18,473 | 20,286 / 18,584 | estimate |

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
