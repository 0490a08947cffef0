# Ringsted-TPS

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It paces
4,096 flows, each at its own interval, onto two ports against credits from the
DMA engine, in the ASAP7 kit at 900 MHz. Eight hardened slice partitions
(`tps_slice`, 512 flows and seven register-file macros each) sit under the top
(`tps_top`) with dispatch, two port arbiters, the time base, the register port
and a 576-bit pass-through. A metal-only respin carries two changes.

![Routed top of run S16 on the RTL of d1045cf: eight partitions with register files (orange) and logic, the spine, supply straps and pins](runs/tps_top_final_s16.png)

Documents: [Design Specification](doc/spec.rst),
[Interface Specification](doc/interface.rst),
[Integration Notes](doc/integration.rst),
[Design Review Findings](doc/design_review.rst),
[Implementation Runs](runs/README.rst).

## Status

The RTL on `main` is that of `d1045cf`. Against run S14's RTL (`e27ebf1`)
it keeps a slice at one departure every two cycles across changes of slot
and while the scrub visits the flow at the front's head (Design
Specification, 5.3, 5.5 and 5.9). The bench runs `slot_change` (two mixes,
the second beside rate updates of an idle flow, `b71d8c8`) and `scrub_head`
fail on the RTL of `e27ebf1` and pass on `d1045cf`.

Run S16 laid this RTL out: both levels to GDS, both respin changes on the
new base, and sign-off of all four configurations with `--record`. All
four end SIGNOFF PASS (record The Frames Mend Laid Out, Run S16). The run
took up run S15's folder at the slice's extracted route and was started
three times, as the flow's change stage and threshold swaps were mended
(`4b5b081`, `4da5fca`, `8ec5b06`). Its figures come from the flow of
`8ec5b06` and the bench of `b71d8c8`. Two later commits change the flow's
change stage and have not been run: `abd5b9e` mends the change route's
marker check, which in this run wrote its report under a wrong name, and
the next reads the change stage's swap margin in ps (the top's 8 ps acted
as 0 in this run). A rebuild at `main` therefore runs both levels again
from their change stages.

One target is missed. The project's clock target check fails at SS in
both revisions: 13 of the top's 3,423 registers, on two late leaves of the
top's clock tree, lie up to 62.1 ps from the latency target, where the
window is 55.6 ps. Sign-off's own port skew check passes (50.7 ps at SS).
No fix was tried. It would need the top's tree built and routed again.

The run's `make signoff` exited 1, since the clock target check failed in
both revisions. Every other step passed, the hand-off SDC compare among
them (24 of 24 within 0.5 ps). One clean `make signoff` of one commit has
not been shown, so the requirements' condition for a signed-off block is
not met. Release 1.1.1 (tag `release-1.1.1`, RTL of `3751566`) stays the
last release. `runs/handoff.sha256` is now run S16's manifest (69 lines,
67 files), and no rebuild has been compared with it. Both respin changes were made
again on run S16's base by the scripts in `eco/`, and no change script of
an earlier base is left over.

`signoff/pending` holds one row, the project's own: the clock target
check of the top at SS.

CI (`.ci/run` from a clean clone with an empty HOME) passed at `52149b5`
in about 1,055 s at 8 threads.

![Routed slice of run S16 on the RTL of d1045cf: register files (orange), cells, supply straps and the north pins](runs/tps_slice_final_s16.png)

## Targets

The column S16 gives the figures of the RTL of `d1045cf` from run S16 and
the bench's and CI's checks; run A's are those of release 1.1.1 on the RTL
of `3751566`. The check behind each is in Integration Notes, 15.1.

| Target | Required | Run A (1.1.1) | S16 (d1045cf) | State |
|---|---|---|---|---|
| Departures per kcycle, port / slice | ≥ 1000 / ≥ 500 | 1000 / 500 | 1000 / 500 | met |
| Bench runs | all pass | 12 of 12 each level | 12 of 12 each level, respin too | met |
| Gate-level runs | all pass | 24 of 24 each level | 24 of 24 each level, respin too | met |
| Coverage, lines and branches | ≥ 90% | top 99.0, 98.0%; slice 98.7, 97.4% | top 99.0, 98.1%; slice 98.7, 97.4% | met |
| Mutants, top | 26 of 30, 14 of 20 | 26, 17 | 27, 18 | met |
| Mutants, slice | 26 of 30, 14 of 20 | 25, 18 | 26, 18; respin 26, 18 | met |
| Sign-off, slice | SIGNOFF PASS | OPEN: mutants | PASS; respin PASS | met |
| Sign-off, top | SIGNOFF PASS | OPEN: `levels` | PASS; respin PASS | met |
| One clean `make signoff` | PASS at every level | one run, verdicts OPEN | run S16 took up S15's folder, three starts | open |
| Setup SS, hold FF, slice | ≥ 0 | +13.5, +5.1 ps | +9.127, +5.034 ps | met |
| Setup SS, hold FF, top | ≥ 0 | +14.912, +8.459 ps | +7.819, +5.547 ps | met |
| Flat timing, func and shift | ≥ 0 | +13.5, +5.1 ps | func +7.8, +5.0 ps; shift +785.9, +3.5 ps | met |
| IR drop, slice / top | ≤ 1.5% / ≤ 1% | 0.925% / 0.90% | 0.925% / 0.900% | met |
| DRC, LVS, routing | clean | pass | pass | met |
| Slew, capacitance | within Liberty | pass | pass (slice worst 309.1, top 268.2 of 320 ps) | met |
| Clock slew at TT / target | ≤ 60 / ≤ 55.6 ps | 32.4 / 40.6 ps | 34.8 / 62.1 ps (13 top registers over, `boundary[5].now_out[31]_reg` at SS) | open: target |
| Partition utilization | 54% | 53.9% | 54.1% | met |
| Plain channels | ≤ 12 um | not measured | slice 9.028 um, top 10.020 um | met |
| SLVT share | ≤ 25% | slice 6.3%, top 3.3% | slice 5.8%, top 3.2% | met |
| Spares: area, reach, flops | 1.5%, 20 um, all | slice 1.59%, top 4.49%; pass | slice 1.58%, top 4.49%; 18.7 and 16.8 um; pass | met |
| Scan shift, four-state | all flops, none unknown | pass | pass | met |
| Pacing bounds | ≤ 9, ≤ 38 cycles, not counting cycles held for a credit load | pass; fail on bad builds | pass; fail on bad builds | met |
| Scrub pass under load | < 2^31 cycles | no bound | 512 x (INTERVAL + 77) cycles; bench `scrub_load` | met |
| Respin: setup, hold | ≥ 0 | slice +13.5, +5.1; top +14.912, +8.436 ps | slice +8.748, +5.025; top +7.819, +5.431 ps | met |
| Respin: gates, XOR | ≤ 30 each; empty | 5 and 2 spares; empty | 5 and 2 spares; empty | met |
| Hand-off SDC | as committed | 24 of 24 within 0.5 ps | 24 of 24 within 0.5 ps | met |
| Rebuild from the commit | hand-off equal to the manifest | run B: 67 of 67 files equal | not rebuilt | open |
| Cells, slice / top (estimates) | 20,600 / 18,500 | 20,435 / 18,473 | 20,579 / 18,583 | estimate |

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
