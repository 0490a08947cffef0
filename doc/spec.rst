.. ------------------------------------------------------------------------------
.. spec.rst
.. Ringsted-TPS design specification
.. ------------------------------------------------------------------------------

========================================
Ringsted-TPS Design Specification
========================================

1 Design
========

Ringsted-TPS is the transmit pacing scheduler of a dual-400G RDMA NIC. It
paces 4,096 flows, each at its own interval, onto two ports, and issues at
most one departure per port per cycle against credits from the DMA engine.
The block is built in the ASAP7 kit at 900 MHz. The ports, registers and
the rules that a user sees are given in the interface specification, which
this document does not repeat.

The block is hierarchical. Eight identical slice partitions (``tps_slice``,
instances ``u_slice0`` to ``u_slice7``) hold 512 flows each, and slices 0 to
3 serve port 0 and slices 4 to 7 port 1. The top (``tps_top``) holds the
units in the table below.

.. table:: Units of the top

   =====================  ===================================================================
   Unit                   Function
   =====================  ===================================================================
   ``tps_dispatch``       registers doorbells and rate updates at the north edge and routes each to the slice named by flow[11:9]
   ``tps_port_arbiter``   one per port: credit counter, token grants, offer queues, departure register
   ``tps_time_base``      the 32-bit time counter and its registered fan-out to every slice
   ``tps_csr``            the register port on ``clk_csr`` and its crossing into the core domain
   ``tps_pass_through``   two register stages from ``pt_in`` to ``pt_out``
   =====================  ===================================================================

Every port of a slice is registered inside the slice, and the top drives and
captures it with a register beside the partition. A slice therefore sees
every request two cycles after the top's unit issues it.

2 Clocking and Reset
====================

2.1 Clocks
----------

.. table:: Clocks by mode

   ========  ============  ===========  ================================================================
   Mode      ``clk_core``  ``clk_csr``  Use
   ========  ============  ===========  ================================================================
   func      1.111 ns      10 ns        normal operation; the clocks are asynchronous
   shift     10 ns         10 ns        scan shift with ``scan_mode`` and ``scan_en`` at 1, and capture;
                                        the clocks in phase from one source
   ========  ============  ===========  ================================================================

In ``func`` the only crossings are inside ``tps_csr``: the request into the
core domain and the acknowledge back, each through a two-stage synchroniser
(``tps_sync``), and the address, data and read data words, which are held
stable before the synchronised signal that qualifies them rises. Their
paths are bounded to one core period. In ``shift`` and capture the scan
chains also cross between the clocks through lockup latches (section 7),
so both clocks must then be driven in phase from one source.

The core clock enters at the north centre. The tree builder places the
trunk in the spine, and its branches reach the clock pin of each partition
at the centre of its spine edge and the top's leaf clusters. Every register
of the top then has one latency target, and each partition's clock pin is
hung on the trunk where its arrival plus the partition's insertion delay
from its timing view meets the same target, so the registers beside a
partition and those at the die's ends are balanced with the slice's own
registers. The target is the median arrival of the top's ungated registers
after the tree. Leaf buffers and clock gates whose registers miss it by more
than 20 ps are moved to a trunk net that arrives nearer it, or get a delay
buffer in front, and no register changes clock or gate. The port-register
window is 5% of the core period (55.6 ps).

2.2 Clock gating
----------------

Clock gates stand behind the wrapper ``tps_clock_gate`` and are ICG cells
after synthesis. A gate passes the clock while its functional enable is
high, while its domain is in reset, and while ``test_enable`` is high, which
``scan_mode`` drives. Because scan flip-flops have no asynchronous reset,
every reset is synchronous, and a gate that closed during reset would leave
its registers unreset. The exceptions are four gates of the register port,
whose registers have no reset and stay closed during a reset. The read data
gate of the core side stays closed during a core reset, so that an
acknowledge cut short by the reset cannot hand out a cleared value. The
request word gate and the ``csr_rdata`` gate of the ``clk_csr`` side and the
access word gate of the core side sample the other clock domain, so each
opens only on its own qualifier: the accepted request, the synchronised
acknowledge and the synchronised request.

2.3 Reset synchronisers
-----------------------

Each reset pin feeds a two-stage synchroniser (``tps_reset_sync``) on its own
clock. Assertion and release are both synchronous at the synchroniser's
output. The first stage is the only flip-flop outside the scan chains. In
``shift`` mode the synchroniser passes the pin directly.

2.4 Minimum reset length
------------------------

The core reset reaches the last register of a slice five edges after the pin:
two synchroniser stages, the top's reset register, the register beside the
partition and the slice's input register. One more edge clears the registers
behind a clock gate, and the slice then spends 128 cycles writing its flow
state. The core side of the register port waits 15 cycles after a core reset
before it starts an access, so that an acknowledge cut short by the reset has
left the ``clk_csr`` synchroniser. A register-port reset drops the request at
the first edge at which it acts. The request synchroniser passes the fall
within 3 core edges, one of them for its sampling phase, and a slice access
that started in the cycle before still takes its 5 cycles to the slice and
back, so the core side has finished and dropped its acknowledge at most 8 core
cycles (8.9 ns) after that edge. The minimum lengths below cover these.

.. table:: Minimum reset lengths

   ===============  ===========================  =========================================================
   Reset            Minimum                      Set by
   ===============  ===========================  =========================================================
   ``rst_core_n``   16 ``clk_core`` cycles       5 edges to the slice, 1 gated edge, margin for the synchroniser's sampling phase
   ``rst_csr_n``    4 ``clk_csr`` cycles         2 synchroniser edges, and the core side of an access in progress (at most 8 core cycles, 8.9 ns, after the first edge at which the reset acts) finishing and dropping its acknowledge
   ===============  ===========================  =========================================================

2.5 Reset of one domain alone
-----------------------------

A core reset alone clears every slice, the dispatch, both arbiters and the
time base. The register port keeps its state: a request that is waiting is
performed once the core side has left reset and waited 15 cycles. A
register-port reset alone clears the ``clk_csr`` side, which then waits for
the core's acknowledge to be low before it accepts a request. The core side
sees the request fall and completes any access in progress, so an access is
either performed whole or not at all. Section 2.2 of the interface
specification gives what the ports show.

3 Floorplan
===========

3.1 Die and partitions
----------------------

The die is a rectangle of 521.7 x 197.9 um (2.64:1). The partitions stand in
two rows of four on either side of a west-east spine of 52.9 um, with
10 um channels between columns and 2 um to the die edge. Slice *k* stands in
column *k* div 2, in the north row for even *k*, so port 0's slices fill the
two west columns and port 1's the two east columns. The north row is
mirrored, so every partition's pins face the spine.

.. table:: Floorplan sizes

   ==============================  ==========================  ======================================
   Item                            Value                       Derivation
   ==============================  ==========================  ======================================
   partition                       121.932 x 70.47 um          2,258 sites x 261 rows, 8,593 um2
   partition core                  121.932 x 69.39 um          two rows kept clear at each edge
   die width                       2 + 4 x 121.9 + 3 x 10 + 2  521.7 um
   die height                      2 + 70.5 + 52.9 + 70.5 + 2  197.9 um
   macro area of a slice           5 x 280.9 + 2 x 234.1       1,873 um2
   macro row                       7 x (8.36 + 9.0)            121.7 um, within the partition width
   ==============================  ==========================  ======================================

The partition outline is set so that utilization after the clock tree and
repair, not at synthesis, is 54%, because the tree, repair and the macros'
hold buffers add 8 to 24% to the cell area. The plan's outline of about
129 x 77.5 um gave 46.6% after the tree and global routing. The outline of
125.4 x 72.4 um with 9.5 um channels gave 51.6% in run S1, with 2,673 um2 of
cells, 70 um2 of taps and 1,873 um2 of macros, which is 4,612 um2 in the
core. The channels were then narrowed to 9 um and the height cut to 261 rows
for 54.5% on the same cells. Run S2 finished at 54.1% (sign-off's
utilization, with 2,637 um2 of cells), and the die stays near 2.6:1 with the
spine at its planned height.

3.2 Inside a slice
------------------

The seven macros stand in one row along the outer edge, flush with the core
edge. Each has a 9 um channel on its pin side for its pin nets and hold
buffers. Global placement keeps logic out of the channels, so no pin net has
to cross a macro, and repair may then put buffers there. The next-pointer, head and tail macros sit in the middle, with two
flow-state banks on each side. The logic fills the region between the macros
and the spine edge, with the occupancy and search logic below the
next-pointer macro. A slice routes signals up to M5. Its grid has M1 and M2
rails and M5 straps that also cross the macros' M4 supply pins, and its
supply pins are on M5.

3.3 Top
-------

The top's own logic stands in the spine only, and the channels carry wires.
Dispatch, time base and register port sit at the spine's centre under the
north pins. The first pass-through stage sits at the west end of the spine
and the second at the east end. The middle leg runs on M4 and M6 with
repeaters, and the west and east pins alternate between M4 and M6 over the
spine's height. Each arbiter sits in its half of the spine above the south
departure pins. The top routes up to M7 and adds M6 straps over the
partitions and M7 straps, with its supply pins on M7.

3.4 Static drop
---------------

The drop limit of 2.5% per rail is shared as 1.5% inside a slice and 1.0% at
the top, since the drops of the two levels add. The drop analysis counts
3 mW for each 128x64 macro and 2 mW for each 64x64 macro.

4 Budgets
=========

4.1 Cycle
---------

At the slow corner a register-to-register path has (1,111 - 33) / 1.05, about
1,027 ps, before the flip-flop's own delays. After a macro read (218 ps, or
240 ps with the 10% derate of a typical-only view) about 750 ps remain, which
is why a memory's read data goes to at most one mux level and a register, or
to the write port of another macro, in the cycle it arrives.

4.2 Ports
---------

.. table:: Pin-to-register budgets at the slow corner

   ==================  ========  =========  ==========================================
   Interface           Budget    Remaining  Consequence
   ==================  ========  =========  ==========================================
   ``pt_in``           610 ps    468 ps     first stage at the west end of the spine
   ``rate_*``          555 ps    523 ps     input register under the north pins
   ``dep*_credit``     500 ps    578 ps     input register above the south pins
   ``db_*``            445 ps    633 ps     input register under the north pins
   ``dep*`` out        500 ps    578 ps     departure register above the south pins
   ``pt_out``          445 ps    633 ps     second stage at the east end of the spine
   ==================  ========  =========  ==========================================

The ready outputs take the tightest output budget, 445 ps, because the
requirements give them none. The pass-through's middle leg crosses about
480 um of spine in one cycle, about 85 ps for each 120 um repeated segment at
the slow corner.

4.3 Slice ports
---------------

Every slice port is a register on both sides of the partition edge. The
slice's constraints give each input and output 35% of the period outside the
partition, which leaves the top about 390 ps for the clock-to-output of its
boundary register and the wire to the pin.

5 Slice
=======

5.1 Memories
------------

Each slice holds seven macros behind the wrappers ``tps_rf_128x64`` and
``tps_rf_64x64``. A macro has one read and one write port, each usable once a
cycle. A read gives its data in the next cycle, 218 ps after the clock edge.
The model of each macro is written from its LEF pins.

.. table:: Slice memories

   ==============  ======================  ==================================================
   Instance        Macro                   Contents
   ==============  ======================  ==================================================
   ``u_state0-3``  ``fakeregfile_128x64``  flow state, bank flow[8:7], word flow[6:0]
   ``u_next``      ``fakeregfile_128x64``  next pointers, word flow[8:2], 16-bit field flow[1:0]
   ``u_head``      ``fakeregfile_64x64``   slot heads, word slot[5:0], 12-bit field slot[8:6]
   ``u_tail``      ``fakeregfile_64x64``   slot tails, laid out as the heads
   ==============  ======================  ==================================================

A slot number is 9 bits. Wheel slots are 0 to ``WHEEL_SLOTS`` - 1 and coarse
slot *c* is ``WHEEL_SLOTS`` + *c*, so 320 slots use fields 0 to 4 of the
head and tail words. Every write is masked to its own field or bits.

.. table:: Flow-state word

   ========  =====================  =================================================
   Bits      Field                  Description
   ========  =====================  =================================================
   35:0      eligible time          32 integer and 4 fractional bits of a core cycle
   58:36     interval               units of 1/16 cycle
   59        work-conserving
   60        armed
   61        queued                 the flow is in a list
   63:62     0
   ========  =====================  =================================================

A next-pointer field holds {6'b0, wc, flow[8:0]} and a head field
{2'b0, wc, flow[8:0]}, where wc is the work-conserving bit of the flow that
the field points to, copied when the link is written. A tail field holds
{3'b0, flow[8:0]}.

Occupancy of all 320 slots is kept in flip-flops. A list pointer is valid
only where its slot's occupancy bit is set, so the list memories need no
initialisation. After a core reset the slice writes all four flow-state
banks in 128 cycles, and it holds its queues' nearly-full flags high until
then.

5.2 Time and slots
------------------

The slice uses its registered copy of the time base as *now*. A wheel slot
spans G = 16 cycles, so slot number *s* of an eligible time *e* is
e[35:8], and the wheel index is its low 8 bits. With 256 wheel slots the
wheel spans 4,096 cycles. A half-turn is 128 slots or 2,048 cycles, and coarse
slot *c* holds the half-turns whose index modulo 64 is *c*.

.. table:: Horizons

   =====================  =========================  =========================
   Quantity               256 wheel slots            128 wheel slots
   =====================  =========================  =========================
   wheel span             4,096 cycles               2,048 cycles
   half-turn              2,048 cycles               1,024 cycles
   coarse reach           66 half-turns              66 half-turns
   clamp from pointer     133,136 to 135,168 cycles  66,576 to 67,584 cycles
   =====================  =========================  =========================

The pointer *P* is the absolute number of the slot being drained. It never
passes now. An eligible time is placed as follows, where *h* is its half-turn
index and *hp* the pointer's.

* If its slot is at or behind *P*, it goes to the pointer's slot. The slot is
  resolved when the append commits, so an append never lands behind a pointer
  that moved while it was in flight.
* Otherwise, if h <= hp + 1, it goes to wheel slot e[15:8].
* Otherwise it goes to coarse slot h mod 64, and if h > hp + 65 it is
  clamped to hp + 65.

The first clamped time is the start of half-turn hp + 66, 66 x 2,048 =
135,168 cycles after the start of the pointer's half-turn. The pointer's slot
starts 0 to 127 x 16 = 2,032 cycles into that half-turn, so the clamp starts
133,136 to 135,168 cycles ahead of the pointer (66,576 to 67,584 with 128
wheel slots).

The wheel therefore holds the pointer's half-turn and the next one. When the
pointer enters half-turn *hp*, coarse slot hp + 1 spills into the half just
vacated, so a spilled flow enters the wheel at least a half-turn before it is
due. A clamped flow is placed again when its coarse slot spills.

A slot is due once now has reached it. While no spill is late, the pointer
trails now by at most one slot plus the latency of an advance (section 5.8),
and the front slot is due when its offset from the pointer is at most that of
now.

Eligible times compare modulo 2^32. The scrub (section 5.9) moves every
eligible time that lies behind now up to now once per pass, so the compare is
exact while a pass takes less than 2^31 cycles. A pass takes at most about a
quarter of that, at every INTERVAL and under every load.

5.3 Front and second slot
-------------------------

The slice keeps the first two nonempty wheel slots from the pointer in
registers, called the front and the second. Each holds the slot number, the
head, the head's work-conserving bit and the tail. A departure takes the
front's head, and the head of a slot that empties is replaced by the second
in the same cycle, so a change of slot costs no frame. When the second is
empty and another slot is nonempty, a prefetch operation reads its head and
tail from the memories. An append that starts a list in an empty slot enters
the registers at its commit when no nonempty slot lies between the front and
it. The slice knows this when no other wheel slot holds flows, and when the
new slot lies before that of a prefetch in flight that no append has
discarded, since every slot between the front and a prefetch was empty when
the prefetch was issued and an append to one of them discards it. The first
nonempty slot after the front is found in one cycle by a search over the 256
occupancy bits from the front, in two levels of 16 (``tps_find_first``).

The registers, not the memories, hold the truth for the front and the second.
The tail memory is written on every append. The head memory is written on
every append to an empty slot and whenever a departure takes the head of a
slot other than the pointer's, so a slot that leaves the registers has its
true head and tail in memory. The pointer's slot never leaves the registers
while it holds flows, because no slot precedes it.

5.4 Operations and frames
-------------------------

The slice works in two-cycle frames. Even cycles issue a departure operation
(D) and odd cycles a maintenance operation (M). Both run seven cycles, from
issue (stage 0) to commit (stage 6), so a D operation commits in an even
cycle and an M operation in an odd one, and exactly one commit happens in a
cycle.

.. table:: D operation

   =====  =========================================================================
   Stage  Work
   =====  =========================================================================
   0      take flow F from the front's head; read next[F] and the state of F; test whether F is the front's tail, and if so clear the slot's occupancy and promote the second
   1      next[F] returns and becomes the front's head
   2      state returns; decide: depart, drop (disarmed) or reinsert (an early selection whose flow is not work-conserving); new eligible time; the offer is registered
   3      place the new eligible time (section 5.2)
   5      read the target slot's tail
   6      commit: link after the tail or start the list, write the tail, the head of a new list, and the state
   =====  =========================================================================

The departed flow is back in the wheel in the cycle after the commit, 7 cycles
after its selection, within the 9 cycles allowed.

.. table:: M operations, by priority

   ===============  ===================================================================
   Kind             Work
   ===============  ===================================================================
   prefetch         read the head and tail of the first nonempty slot after the front
   advance          move the pointer one slot; splice the rest of its list ahead of the next slot's list
   request          a rate update or a doorbell; takes turns with upkeep when both wait
   spill start      detach a coarse list and start its walk
   spill step       move one flow of the detached list into its place
   scrub            move one flow's eligible time up to now if it lies behind
   ===============  ===================================================================

A scrub step that has waited 63 cycles goes ahead of all of these (section
5.9).

A rate update writes the interval and the work-conserving bit. A doorbell
reads the flow's state, writes its armed and queued bits, and appends a flow
that was not queued at the later of now and its eligible time.

5.5 Macro reservation
---------------------

The table gives the cycle in which each operation uses a macro port. An M
operation issued in cycle *m* uses its stage *k* in cycle *m* + *k*, and
likewise a D operation. D operations issue in even cycles and M operations in
odd ones, so the column shows that no two operations use one port in a cycle.

.. table:: Port use by cycle parity

   ==============  ==========================================  ============================================
   Port            Even cycles                                 Odd cycles
   ==============  ==========================================  ============================================
   state read      D stage 0                                   M stage 0 (doorbell, scrub, spill step)
   state write     D stage 6                                   M stage 6
   next read       D stage 0                                   M stage 0 (spill step)
   next write      D stage 6 (link)                            M stage 6 (link or splice)
   head read       M stage 5 (prefetch, spill start, advance)  unused
   head write      D stage 6 (new list)                        M stage 6 (new list), or an early head write
   tail read       M stage 5                                   D stage 5
   tail write      D stage 6                                   M stage 6
   ==============  ==========================================  ============================================

The head write of a departure from a slot other than the pointer's is made
in its stage 7, an odd cycle. The M operation that would commit in that cycle
is the one issued in the D operation's stage 1, and that issue slot is left
empty. While M work waits, the frame after such a departure takes no
departure from a slot other than the pointer's, early or due, so at most every
other M issue slot is left empty. A waiting scrub step holds back early
departures in this way but not due ones, and the frame before an overdue step
(section 5.9) takes no such departure either. Departures from the pointer's slot are never
held.

During the initialisation after reset all four state banks are written in
every cycle and no operation issues.

5.6 Hazards
-----------

.. table:: Hazard rules

   ===============================================================  ==================================================================
   Hazard                                                           Rule
   ===============================================================  ==================================================================
   two operations on one flow in flight                             an operation issues only when no other operation on its flow lies between its state read and its state write, except that a departure may follow a scrub step (section 5.9); D holds the front's flow while a queued request for it waits, but not in the cycle after an M operation on the front's head has written its state (``head_turn``, registered from M stage 6), so requests for one flow in every frame cannot hold its slot
   two appends to one slot in flight                                the commit takes the tail from the front or second register, from the commit of the previous cycle, or from the memory, in that order
   append to the slot being drained or reached by the pointer       the commit resolves a pointer-slot append against the pointer at commit time and links it to the front's tail register; the last-flow test of a departure in the same cycle sees the commit
   departure of F while an append links after F                     the next pointer that the departure reads is taken from the commit when the commit links after F in the same cycle
   append to an empty slot between the front and the second         the slot becomes the second (or the front) at the commit, and a prefetch in flight for a later slot is discarded
   append to a coarse slot being spilled                            the spill start detaches the list at its commit, at least 7 cycles after the pointer entered the half-turn, so every append placed with the old half-turn is in the detached list, and later appends start a new list
   departure from a slot other than the pointer's                   its new head is written to the head memory, and a prefetch or advance reading that slot before the write takes the value from the pipeline
   pointer moving while appends are in flight                       at most one advance is in flight, so a target placed ahead of the pointer is never behind it at commit
   read and write of one macro address in one cycle                 the read value is never used; the commit of that cycle is forwarded instead
   spill behind schedule                                            the pointer does not enter a new half-turn while a spill waits or walks; ``SPILL_LATE`` is set
   synchronous reset behind a clock gate                            the gate is open while its domain is in reset
   ===============================================================  ==================================================================

5.7 Selection to departure
--------------------------

A selected flow's offer reaches the slice's pin 4 cycles after the selection
and the port's departure register 3 cycles later if its offer queue is empty.
A queue holds at most 8 offers and the arbiter serves the four queues of a
port in turn, so an offer waits at most 4 x 7 + 3 cycles. A selected flow
therefore leaves its port at most 38 cycles after its selection, within the
40 cycles that the interface specification states. The arbiter holds every
departure of its port in the cycle of a credit load, and while a departure
against a token granted before the load waits for a credit of the counter
(section 6.2). Those cycles come on top of the 38.

5.8 Splice and spill
--------------------

When now has left the pointer's slot, an advance moves the pointer by one
slot. If the slot still holds flows, which happens during a credit stall, its
list is spliced ahead of the next slot's list with one next-pointer write,
and the flows keep their order. The next slot's head and tail come from the
second register or from the memories, read in the advance's stage 5. The
pointer therefore trails now by at most one slot plus one advance, whatever
the length of the stall, while no spill is late. A late spill holds the
pointer at the half-turn boundary, and the pointer can then trail now by more.
A spill walks one flow per M operation. A coarse slot holds at most 512 flows
and a half-turn gives 1,024 M operations, of which requests and upkeep share
those that prefetches, advances and the empty slots after head writes
(section 5.5) leave.

5.9 Scrub
---------

A scrub step visits the next flow in order. If the flow's eligible time lies
behind now, it is set to now. A pass visits all 512 flows.

The scrub counter runs from the cycle after a step, and once it reaches
``SLICEk_SCRUB.INTERVAL`` (20 bits, 0 acting as 1) it requests the next step.
The request takes the first M cycle that no other operation takes. M
operations issue in odd cycles, so with nothing else waiting a step follows
the previous one after INTERVAL + 1 cycles for an odd INTERVAL and
INTERVAL + 2 for an even one. Each operation that takes that cycle first adds
2. Prefetches and advances come first, requests take turns with upkeep, and
within upkeep spill starts and spill steps come before the scrub. The empty
issue slot after a departure from a slot other than the pointer's (section
5.5) also adds 2. The counter is compared with the register, so a write
applies to the step being counted.

A step waits for its flow while an operation on the flow lies between its
state read and state write, but D does not hold the flow for it. D may take
the flow while the step is in flight, because the step writes only the
eligible time, and it does so before the state write of any departure
issued after it. A step that is not overdue holds back no due departure, and
only the frame before an overdue step (below) can lose one.

While a step waits, the counter counts on up to 64. It runs one ahead of the
cycles waited, so a step that has waited 63 cycles is overdue. An overdue step
whose flow has no operation in flight goes ahead of every other M operation,
and in the even cycle before it the D issue holds back any departure from a
slot other than the pointer's, so that no head write empties its M cycle
(section 5.5). The last operation on the flow is at worst an M operation
issued in the cycle before the step became overdue, after whose state write
D may take the flow. A flow that D takes is back in a list 7 cycles later,
so D cannot take it again before the step. The flow is then free 12 cycles
after the step became overdue, and the step issues in the next M cycle at the
latest. Once the slice is ready, a step therefore issues at most 63 + 13 = 76
cycles after its request under any load, and a pass takes at most
512 x (INTERVAL + 77) cycles, 2^29 + 38,912 at the largest INTERVAL. That is
about a quarter of the 2^31 cycles that section 5.2 allows. The hold costs at most one departure frame per overdue step.

In a slice that holds no flows and receives no requests and no ``TIME`` write,
a step meets at most one advance and one spill start, because an advance is
in flight for the 6 cycles after its issue and a spill start comes once per
half-turn. A pass then takes at most 512 x (INTERVAL + 5) cycles for an odd
INTERVAL and 512 x (INTERVAL + 6) for an even one.

5.10 Tokens
-----------

A slice selects a flow only while it holds a token, which is one port credit
reserved by the arbiter. The slice requests tokens for due work while it
holds fewer than four, and for early work while nothing is due, the front's
head is work-conserving and it holds fewer than two. A due selection that
gives no departure keeps its token. An early selection that gives no
departure returns its token at once, so a slice without work-conserving flows
cannot hold a port's last credits. A slice that has had no use for its tokens
for four cycles returns them one a cycle.

Early departures are taken from the head of the first nonempty slot only. A
work-conserving flow further down a list, or in a later slot behind a flow
that is not work-conserving, waits for its own slot. An early departure whose
new eligible time lies beyond the wheel is placed in the wheel's last slot,
so the flow can leave early again while the port has spare capacity; when
the pointer reaches a flow whose eligible time is still ahead, the flow is
placed again without a departure. An early departure is made only while the
flow's eligible time lies at most 64 half-turns after the pointer's
half-turn. Its new eligible time can lie past the coarse horizon, and the
flow is then clamped (section 5.2) when it is placed again.

5.11 Known weaknesses
---------------------

The slice holds six pieces of redundant logic, four of them compares in the
hazard tests of the issue. None of them changes what the ports show within
the interface specification, so no test within it reaches them. Two leave
a surviving mutant in sign-off's mutant check, and the others leave none
among the mutants that the check draws. The RTL keeps them.

The table gives each item, where it lies in ``tps_slice_core``, why it is
redundant, what it costs and the mutant that it leaves in the draw on the
RTL of e27ebf1. Gates are the
generic gates before technology mapping, and the mapped figures are the
change of the slice's ASAP7 cell count and cell area when the item is
removed. The figures are synthesis estimates, not layout counts.

.. table:: Known weaknesses

   ========================================  =========================================  ===============================================================================  =============  ===============  ================================  ======
   Item                                      Where                                      Why it is redundant                                                              Gates, slice   Gates, eight     Mapped change, slice              Mutant
                                                                                                                                                                                        slices           (eight slices)
   ========================================  =========================================  ===============================================================================  =============  ===============  ================================  ======
   M issue's compare with M stages 3 and 5   ``flow_in_flight`` on ``busy_valid`` in    M operations issue in odd cycles, so M stages 3 and 5 hold an operation only in  160            1,280            -219 cells, -25.1 um2             none
                                             the rate, doorbell, spill step and scrub   even cycles, when the M issue is idle                                                                            (-1,752 cells, -200.8 um2)
                                             issue
   M issue's compare with M stage 1          ``flow_in_flight`` on ``busy_valid`` in    M stage 1 holds an operation only in even cycles, when the M issue is idle, as   80             640              +67 cells, -3.5 um2               none
                                             the rate, doorbell, spill step and scrub   for M stages 3 and 5                                                                                             (not resolved)
                                             issue
   M issue's compare with D stages 2 and 4   ``flow_in_flight`` on ``busy_valid`` in    D operations issue in even cycles, so D stages 2 and 4 hold an operation only    160            1,280            -267 cells, -28.2 um2             none
                                             the rate, doorbell, spill step and scrub   in even cycles, when the M issue is idle                                                                         (-2,136 cells, -225.6 um2)
                                             issue
   D issue's compare with M stages 2, 4, 6   ``flow_in_flight`` on ``d_blocked_by`` in  M stages 2, 4 and 6 hold an operation only in odd cycles, when the D issue is    60             480              -61 cells, -0.2 um2               none
                                             the D issue (``d_issue``)                  idle                                                                                                             (not resolved)
   reset of the second register              ``second`` in the reset of the list        the front is reset, and an empty front takes the second and clears its valid     28             224              +190 cells, +19.4 um2             23
                                             registers                                  bit, so the second is empty from the third cycle of a reset. Its other fields                                    (not resolved)
                                                                                        are read only while it is valid
   valid test of the pointer-slot override   ``at_pointer`` of M stage 5 in the         the commit's slot is used only with an append, which an idle stage never         1              8                -123 cells, -8.7 um2              22
                                             commit stage load (``commit_load``)        carries. A valid append at the pointer targets the pointer's own slot unless a                                   (not resolved)
                                                                                        TIME write moved the pointer with a doorbell in flight, which the interface
                                                                                        forbids
   ========================================  =========================================  ===============================================================================  =============  ===============  ================================  ======

Each figure is the difference between two runs of the flow's synthesis
script with the settings of the slice's build (a clock period of 1,111 ps,
LVT and RVT cells). One run read the RTL of commit 3751566 and gave 17,862
cells and 2,332.1 um2, the netlist of run S8. The other read a copy from which only
the item was removed, by the smallest edit that keeps the behaviour within
the interface specification. The gate count is the number of generic gates
that ABC reports extracting (``Extracted N gates``) in the script's log. The
rows of M stage 1, of D stages 2 and 4 and of M stages 2, 4 and 6 were
measured by running ``yosys -c flow/synth.tcl`` (Yosys 0.69) with the
slice's file list, ``DESIGN=tps_slice``, ``CLOCK_PERIOD_PS=1111`` and
``SYNTH_VT="LVT RVT"`` on the RTL of 3751566 and on one edited copy for each.
The edits were these:

- The seven hazard tests of the M issue read a copy of ``busy_valid`` with the
  bits of M stages 3 and 5 cleared.
- The same, with the bit of M stage 1 cleared.
- The same, with the bits of D stages 2 and 4 cleared.
- The hazard test of the D issue reads the bits of M stages 2, 4 and 6 of
  ``busy_valid`` as 0.
- ``second`` is loaded in a process of its own without reset. Its 28 flops
  remain, and the 28 reset gates go.
- The M side of the commit stage load takes ``at_pointer`` without the test
  of the stage's valid bit.

The mapper can answer a small change with a different netlist. A reordering
of the terms of one AND (``commit_to_front``), with the same function,
changed the mapped slice by -165 cells and -12.3 um2, and two other
reorderings changed nothing. Run again in the same way, the edit of M
stages 3 and 5 gave 160 gates but -315 cells and -34.2 um2, and that of the
second register 28 gates but +38 cells and +6.3 um2. Mapped changes of
that size are therefore not the cost of the logic, so only the gate counts
resolve the reset, the valid test and the compares of M stage 1 and of
M stages 2, 4 and 6. Layout adds repeaters, hold buffers and spare cells
that none of these figures includes.

6 Top
=====

6.1 Dispatch
------------

A doorbell or rate update at the pins reaches the slice's pin two cycles
later. ``db_ready`` and ``rate_ready`` are registered and fall while any
slice's nearly-full flag is high. A slice must absorb six more requests once
its queue count reaches the threshold, so each queue of eight entries signals
at two.

6.2 Port arbiter
----------------

The arbiter keeps the credit counter, an offer queue of 8 entries for each of
its four slices, and a count of the entries that granted tokens reserve. In a
cycle it grants at most one token. Slices that request due work, have a free
entry and hold fewer than two tokens that have not come back as offers are
served first, round robin. When there are none and the port's offer queues
hold at most one offer between them, slices that request early work are
served, and otherwise the remaining due requests. A grant requires a remaining credit. That test is a
separate signal on the counter's bits so that the respin can move the stall
to two remaining credits. The departure register takes one offer a cycle,
round robin among the non-empty queues.

A ``CREDITP`` load sets a reload flag, which stays set until no entry is
reserved. While it is set the arbiter grants no token, a departure needs the
same credit test as a grant and takes its credit from the counter, and a
returned token is not added. Tokens and offers granted before the load are
thereby charged to the loaded count, because software cannot see them and so
cannot wait for them.

6.3 Time base
-------------

The counter's next value is registered once for each slice, so every slice
sees the same time at its pin in the cycle that the counter shows it. A
``TIME`` write loads the counter and pulses ``now_load``, which sets each
slice's pointer to the new time.

6.4 Register port
-----------------

The ``clk_csr`` side captures the access word and raises a request register,
which is synchronised into the core domain. The core side performs the access
once for each rising request, places read data in a register and raises its
acknowledge, which is synchronised back. ``csr_ack`` rises with the
synchronised acknowledge while the request is pending and captures
``csr_rdata`` in that cycle. The request register falls in the same cycle,
and a new request is accepted only once ``csr_ack`` has fallen, so an access
that a core reset meets after its acknowledge is not started again. A slice register is reached over the ``cfg_``
bus, whose read data return two cycles after ``cfg_valid`` reaches the
slice's pin. For ``SLICEk_STATUS`` the top places the slice port
``cfg_status_rsvd`` at bit 2.

6.5 Pass-through
----------------

``pt_in`` passes two register stages, the first at the west end of the spine
and the second at the east end, and has no reset.

7 Scan, Spares and Respin
=========================

Every functional flip-flop is on a scan chain, except the first stage of
each synchroniser (the two reset synchronisers and the request and
acknowledge synchronisers of the register port). Those stay scan flip-flops
with the scan input tied low, so in shift they load 0 and the second stage,
which is on a chain, captures a known value. Each slice has four chains
stitched by location after global placement. Top chain *k* runs through the
top's own segment, stitched by location in the column of slice *k*, and then
the four chains of slice *k*. A lockup latch (``DLLx1``) stands where a
segment changes from ``clk_csr`` to ``clk_core`` and at every hand-off from
the top's segment to a slice, whose tree matches the top's only at the
latency target. In the RTL the scan outputs are tied low and the top's
chains pass straight to the slices; the chain ends keep the RTL's port
buffers.

Spare clusters stand on a grid of at most 24 um pitch over each partition's
rows and along the spine, with a cluster in every macro channel that has
rows. Each cluster holds two NAND2, two NOR2, NAND3, NOR3, AND2, OR2, XOR2,
AO21, AOI21, OAI21, AO22, two inverters and a BUFx4, tie cells and one scan
flip-flop on ``clk_core`` and its scan chain. The kit has no multiplexer
cell, so an AO22 with an inverter on its select stands in for one. Spare
inputs are tied low and the gates are marked do-not-touch. Spares take at
least 1.5% of each level's cell area.

The base is built for the two changes of the respin. The credit test of each
arbiter is a small separate compare, and the stall moves from zero to two
remaining credits by changing it. Each slice has the clamp event
(``clamp_event``) and a status register with write-one-to-clear bits, and its
reserved status bit reaches the top through the port ``cfg_status_rsvd``,
which a tie cell drives in the base.

8 Size
======

Each slice has ``WHEEL_SLOTS`` = 256 wheel slots, the top of the parameter's
range and the value nearest the first estimate. The counts after synthesis
and the choice between 256 and 128 are recorded in the run records.

The first estimate of the plan was about 23,000 placed cells a slice and
14,000 at the top, 198,000 in all. The design reached a full layout in run
S2, and the planned size is corrected to what that run placed, given in the
following table. It is neither padded nor cut to meet the first estimate.

=============  ===============  ================  =========
Level          First estimate   Corrected plan    Run S2
=============  ===============  ================  =========
Slice          23,000           20,600            20,568
Top            14,000           18,500            18,457
Whole design   198,000          183,000           183,001
=============  ===============  ================  =========

On the RTL of e27ebf1 the slice synthesizes to 17,692 cells at 256 wheel
slots, and no larger setting exists. The top synthesizes to 8,947 cells.
Run S14 placed 20,286 cells a slice and 18,584 at the top, 180,872 in all. In run S2 its layout
added about 2,970 hold buffers, 3,760 repeaters, 1,250 spare cells, 750
port buffers and 930 clock cells to them.

9 RTL Freeze
============

The RTL is frozen at commit e27ebf1. The freeze began at 3751566, the last
RTL change of the first full pass (each slice's copy of the reset and
time-base registers kept apart in synthesis). 574155e mends four faults seen
at the ports. 298a0ae and e27ebf1 mend two more, the scrub's wait under a load
of due departures and the pacing assertions' count after a credit load, each
with a bench test that fails before the mend. From the freeze on, CI also runs sign-off's coverage check at
both levels, and every RTL change must give its reason from a report, a
review finding or a failing test.

The first full pass settled the die at 521.7 x 197.9 um (103,230 um2) and
each partition at 121.9 x 70.5 um (8,593 um2). The partition's utilization
after the tree, repair and the change stage is 54.07% and the top's 69.9%
(sign-off's figure in run S2).
