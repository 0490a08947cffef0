.. ------------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan review and how each is covered
.. ------------------------------------------------------------------------------

=========================
Design Review Findings
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work, and a
second review added the cases S1 to S4. Each finding below was worked as a
concrete case through the plan. The review of the first full pass added F1,
and probes at the ports of the laid-out design added F2 and F3.
The table gives the failing case, its severity, the fix that the design
carries, and the bench run or flow run that covers it. Bench runs are named by
their ``+test`` argument.

.. table:: Findings

   =====  ==============================================================================  ===========  ==============================================================================  ==========================
   Item   Failing case                                                                    Severity     Fix                                                                             Covered by
   =====  ==============================================================================  ===========  ==============================================================================  ==========================
   R1     An append aimed at slot p+1 commits after the pointer moved onto p+1, so the     high         An append to the pointer's slot is resolved at its commit against the front      bench ``hazards``
          drain clears the slot while the new flow is linked behind it, and the flow is                 register, and the last-flow test of a departure in the same cycle sees the
          lost with its queued bit set.                                                                 commit.
   R2     An early offer queued ahead of a due offer in one slice blocks it while other    high         Early tokens are requested only while nothing in the slice is due, and the       bench ``early``
          slices' due offers are served first.                                                          arbiter grants early requests only while no slice of the port requests due
                                                                                                        work.
   R3     An early pop leaves the old head in the head memory, so a later prefetch of     high         A departure from any slot other than the pointer's writes the new head to the    bench ``hazards``
          the slot serves that flow twice.                                                              head memory, and a read of that slot before the write takes it from the
                                                                                                        pipeline.
   R4     With the grant and offer registered twice across the boundary, one slice        high         Tokens, and an offer queue of 8 entries for each slice beside the arbiter.       bench ``workload``, figure
          offers once per four cycles.                                                                                                                                                   slice_departures_per_kcycle
   R5     With d = max(1, ...) a flow of interval 10 cycles leaves once per 16.            medium       d = max(0, ...): a flow whose new eligible time is at or behind the pointer      bench ``pacing``
                                                                                                        rejoins the pointer's slot.
   R6     During a credit stall a flow is selected every interval while its offers wait,  high         A slice selects only while it holds a token, one reserved credit, so a          bench ``credit``
          and the copies leave back to back when credit returns.                                       departure follows its selection within 38 cycles, not counting cycles that a
                                                                                                       credit load holds.
   R7     A horizon test on eligible times replaced a mid-interval eligible time by now,   high         No horizon test; a scrub moves eligible times that lie behind now up to now,     bench ``slow``
          and an idle flow near 2^32 cycles waited 111 us.                                              visiting every flow at the rate that ``SLICEk_SCRUB`` sets.
   R8     A clock gate closed during a synchronous reset leaves its registers unreset.     high         Gates are open while their domain is in reset, and the minimum reset length      bench ``resets``
                                                                                                        counts the synchroniser, the boundary registers and one gated edge.
   R9     A credit stall of seconds leaves the pointer 2.7e9 cycles behind now, which      high         The pointer advances with now, splicing the rest of its slot ahead of the        bench ``wrap``
          modulo 2^32 reads as ahead.                                                                   next slot's list, so its lag stays within one slot and one advance.
   R10    The pass-through's middle leg on M6 and M7 does not fit a 33 um spine, since     high         A 53 um spine, the leg on M4 and M6 with repeaters, pins alternating between    top pin placement and
          M7 is vertical.                                                                               M4 and M6.                                                                      placement run
   R11    A 115 x 76 um partition is at 54% before the clock tree.                        medium-high  Partitions of about 129 x 77.5 um, resized after first synthesis.               slice placement run
   R12    Taps of the trunk put the top's port registers about 200 ps apart.               medium       One latency target for every top register, with padded branches.                top clock tree run
                                                                                                                                                                                        (first full pass)
   R13    A 28 um spare grid leaves instances more than 20 um from a spare.                low-medium   A grid of at most 24 um and a cluster in every macro channel.                   spare distance script
                                                                                                                                                                                        (first full pass)
   S1     Flow F targets the slot being drained, and now leaves that slot while the        high         The target of a pointer-slot append is taken at commit, at most one pointer     bench ``hazards``
          append is in flight; the splice and the append both write next[T], and one                    advance is in flight, and a coarse list is detached at least 7 cycles after
          list is cut.                                                                                  the pointer entered a new half-turn, when every append placed before has
                                                                                                        committed.
   S2     A slice holding only a non-work-conserving flow takes the port's last credit     high         An early selection that gives no departure returns its token at once, and a     bench ``early``
          for early work and keeps it, so a due flow of another slice waits about                       slice requests early work only when the front's head is work-conserving, a
          4,000 cycles.                                                                                 bit that every list link carries.
   S3     After a core reset alone the counter is loaded again while the DMA engine        high         The counter is cleared and disabled by the reset and ignores credit pulses      bench ``resets``,
          still returns credits of earlier departures, so it holds more credits than                    until software writes it; software writes it only after every earlier credit    ``credit``
          the engine has room for.                                                                      has come back.
   S4     Early departures from a slot with several flows while doorbells arrive need     high         The head write of such a departure is made in the commit cycle of the M         bench ``hazards``; the
          three head-memory writes in one frame, and the macro has one write port.                      operation issued in its stage 1, which is left empty.                           reservation table of the
                                                                                                                                                                                        specification
   F1     The ports resolve a re-insertion only to one frame, so a flow back in the       medium       Simulation-only assertions in the slice, which synthesis does not read, follow  every bench run at both
          wheel 10 cycles after its selection passed the bench, and the 38-cycle bound                 each selection by its cycle count. The offer must reach the slice's pin 4       levels, all passing, and
          from selection to departure was checked only through a credit loop.                          cycles after the selection and the commit that relinks the flow 6 cycles after  ``make check-pacing-bad``,
                                                                                                       it, so the flow is back in the wheel after 7 cycles. A simulation-only          which fails a late commit,
                                                                                                       assertion in the top dates each selection from its offer at the slice's pin     a late offer and a stuck
                                                                                                       and holds every departure at the ports, and every offer still waiting, to 38    departure round robin
                                                                                                       cycles after the selection, not counting cycles that a credit load holds.
   F2     Five flows of interval 0 in one slice, with credits returned one every other    high         While M work waits, a due departure that writes a head is held in the frame     bench ``scrub_load``
          cycle and one return held back in each half-turn: due departures from a slot                 after another, as an early one is. A scrub step that has waited 63 cycles goes
          ahead of the pointer empty every M cycle that the advances leave, and the                    ahead of all other M work, with the departure before it held. A step issues at
          scrub makes no step in 10^6 cycles, so a pass has no bound below 2^31 cycles.                most 76 cycles after its request under any load.
   F3     A ``CREDITP`` load of 0 after a flow's selection and before its departure: the  medium       The interface states the exception. Cycles in which the arbiter holds its       bench ``credit_reload``
          offer waits for a credit of the counter, as the credit rule requires, and the                port's departures for a credit load do not count towards the 40-cycle bound,
          top's pacing assertion stops a legal run 39 cycles after the selection.                      and the assertions leave them out.
   =====  ==============================================================================  ===========  ==============================================================================  ==========================
