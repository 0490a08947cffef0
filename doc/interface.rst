.. ------------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and collision rules of Ringsted-TPS
.. ------------------------------------------------------------------------------

==========================================
Ringsted-TPS Interface Specification
==========================================

1 Design
========

Ringsted-TPS paces 4,096 transmit flows onto two ports. Software and the queue
manager arm flows and set their rates through two valid/ready interfaces, the
block issues departures on each port against credits from the DMA engine, and a
register port on its own clock gives access to the time base, the credit
counters and the status of each slice. A 576-bit bus from the DMA engine passes
through the block in exactly two cycles.

A flow ID is 12 bits. Bit 11 selects the port, bits 10 to 9 the slice within the
port and bits 8 to 0 the flow within the slice, so slice *k* serves the flows
whose ID bits 11 to 9 equal *k*.

All times below are in cycles of ``clk_core`` (1.111 ns) unless a unit is given.

2 Clocks and Resets
===================

The block has two clocks and two resets. Each reset clears only its own clock
domain.

.. table:: Clocks and resets

   ==============  ==========  =====================================================================
   Port            Value       Description
   ==============  ==========  =====================================================================
   ``clk_core``    1.111 ns    core clock of every unit except the register port
   ``clk_csr``     10 ns       register port clock, asynchronous to ``clk_core`` except in ``shift``
   ``rst_core_n``  active low  asynchronous assertion, synchronised inside
   ``rst_csr_n``   active low  asynchronous assertion, synchronised inside
   ==============  ==========  =====================================================================

2.1 Minimum reset length
------------------------

``rst_core_n`` must be held low for at least 16 ``clk_core`` cycles and
``rst_csr_n`` for at least 4 ``clk_csr`` cycles, whether they are asserted
alone or together. Both clocks must run during a reset.

The core reset passes a two-stage synchroniser, a reset register in the top and
the input register of each slice, so the last register of a slice sees it
5 cycles after the pin. Clock gates are held open while their domain is in reset,
so one more edge clears the registers behind them. The remaining cycles are
margin for the synchroniser's sampling phase. After a core reset the core side
of the register port waits 15 cycles before it performs an access, so that an
acknowledge cut short by the reset has left the ``clk_csr`` synchroniser
(section 9.4). The register-port reset
must outlast the core side of an access that is in progress (at most 8 core
cycles, 8.9 ns, after the first edge at which the reset acts) and the
two-stage synchroniser of the acknowledge, which 40 ns covers.

2.2 Reset of one domain alone
-----------------------------

A core reset alone clears every slice, the dispatch, both port arbiters and the
time base. Every flow is disarmed, every list is empty, the time base restarts
at 0 and both credit counters are cleared and disabled (section 6.3). The
register port is not reset. An access that is waiting for the core is completed
after the core reset ends. An access whose core side had already completed but
whose acknowledge had not yet reached ``csr_ack`` may be performed a second time.
An access whose acknowledge has reached ``csr_ack`` is not performed again,
however long the master then holds ``csr_req``.

A register-port reset alone clears the ``clk_csr`` side of the register port.
``csr_ack`` is low during the reset, the core side sees the request fall and
finishes any access in progress, and the port accepts the next request only
once the core side has dropped its acknowledge.

No port accepts a transfer while the logic behind it is in reset. During a
register-port reset ``csr_ack`` is low. A core reset acts at the ``clk_core``
edges from the fourth one at which ``rst_core_n`` is low to the third one at
which it is high again. From the first of them on, through the reset and the
flow-state initialisation that follows it, ``db_ready``, ``rate_ready``,
``dep0_valid`` and ``dep1_valid`` are low. A doorbell or rate update
transferred before that edge is lost.

Credit pulses are ignored until a write to ``CREDITP`` loads the counter, which
can happen during the initialisation. A pulse while the core reset acts sets
nothing.

3 Top-Level Ports
=================

The ports are grouped by interface. Each interface has one edge of the die.

.. table:: Top-level ports

   ==================  =====  =====  ========  ================================================
   Port                Dir    Width  Edge      Timing (from the mean clock arrival)
   ==================  =====  =====  ========  ================================================
   ``clk_core``        in     1      north     clock
   ``clk_csr``         in     1      north     clock
   ``rst_core_n``      in     1      north     asynchronous
   ``rst_csr_n``       in     1      north     asynchronous
   ``db_valid``        in     1      north     input 445 ps
   ``db_data``         in     13     north     input 445 ps
   ``db_ready``        out    1      north     output 445 ps
   ``rate_valid``      in     1      north     input 555 ps
   ``rate_data``       in     36     north     input 555 ps
   ``rate_ready``      out    1      north     output 445 ps
   ``csr_req``         in     1      north     input 4 ns, ``clk_csr``
   ``csr_write``       in     1      north     input 4 ns, ``clk_csr``
   ``csr_addr``        in     10     north     input 4 ns, ``clk_csr``
   ``csr_wdata``       in     32     north     input 4 ns, ``clk_csr``
   ``csr_ack``         out    1      north     output 4 ns, ``clk_csr``
   ``csr_rdata``       out    32     north     output 4 ns, ``clk_csr``
   ``scan_mode``       in     1      north     static in each mode
   ``scan_en``         in     1      north     input 4 ns in ``shift``
   ``scan_in``         in     8      north     input 4 ns in ``shift``
   ``scan_out``        out    8      north     output 4 ns in ``shift``
   ``dep0_valid``      out    1      south     output 500 ps
   ``dep0_flow``       out    12     south     output 500 ps
   ``dep0_credit``     in     1      south     input 500 ps
   ``dep1_valid``      out    1      south     output 500 ps
   ``dep1_flow``       out    12     south     output 500 ps
   ``dep1_credit``     in     1      south     input 500 ps
   ``pt_in``           in     576    west      input 610 ps
   ``pt_out``          out    576    east      output 445 ps
   ==================  =====  =====  ========  ================================================

``scan_mode`` is 0 in functional operation and 1 in scan shift. ``scan_en``
and the scan chains are described in the specification.

4 Doorbell Interface
====================

A doorbell is transferred in each cycle in which ``db_valid`` and ``db_ready``
are both high. Its data is ``db_data = {flow[11:0], arm}``.

.. table:: Doorbell effect

   =====  ====================  ==========================================================
   arm    Flow before           Effect
   =====  ====================  ==========================================================
   1      not queued            armed, and inserted at the later of now and its eligible time
   1      queued                armed; it stays where it is in its list
   0      any                   disarmed; a queued flow is dropped when it reaches the head of its slot
   =====  ====================  ==========================================================

``db_ready`` is registered. It falls while the doorbell queue of any slice is
nearly full, during a core reset and until every slice has initialised its flow
state, which takes at most 160 cycles after ``rst_core_n`` is released. Doorbells
for one flow take effect in the order in which they were transferred.

A slice applies a doorbell with one maintenance operation on the flow, in the
cycles that section 5.1 gives for a rate update. A flow that the doorbell
inserts is selected once it heads its slot and its slice holds a token.

5 Rate Update Interface
=======================

A rate update is transferred in each cycle in which ``rate_valid`` and
``rate_ready`` are both high. Its data is
``rate_data = {flow[11:0], work_conserving, interval[22:0]}``.

The interval is in units of 1/16 cycle, so it ranges from 0 to 524,287.9375
cycles. The update replaces the flow's interval and work-conserving bit and
changes neither its eligible time nor its place in a list. The new interval is
used by every departure of the flow that is selected after the update has been
applied in the slice. A change of the work-conserving bit takes effect for early
selection from the flow's next insertion into a list.

``rate_ready`` follows the same rules as ``db_ready`` for the rate queues.

After a core reset every flow is disarmed with an eligible time of 0, an interval
of 0 and the work-conserving bit clear.

5.1 Timing of an update
-----------------------

A slice applies a rate update with one maintenance operation on the flow. A
slice selects flows in every other cycle and starts maintenance operations in
the cycles between, so a maintenance cycle lies an odd number of cycles from
every selection of its slice. An operation writes the flow's state in its
seventh cycle. A rate update transferred in cycle *t* reaches its slice's queue
in cycle *t* + 4, and it starts in the first maintenance cycle *m* that meets
both of these conditions:

* *m* >= *t* + 4;
* *m* >= *s* + 7, where *s* is the flow's last selection before cycle *m*, so
  that the departure has written the flow's state before the update starts.

Doorbells and rate updates wait in queues of their own, which take turns, so
the requests ahead of the update in its queue and one request of the other
queue that has the turn can take that cycle first, and so can the slice's own
operations: a prefetch or the pointer's advance (once per wheel slot), and a
spill or scrub step, which takes turns with requests, or a scrub step that has
waited 63 cycles, which comes first (section 10.6). A departure that writes a
slot's new head leaves the next maintenance cycle empty, and while maintenance
work waits the slice makes no two such departures in a row. For a flow alone in
its slice with no other request waiting, the update is therefore held back by
at most two maintenance cycles.

The flow is not selected while its update is first in the queue or in progress,
until cycle *m* + 7. A flow that is due, in a slice that holds a token, is
selected in cycle *m* + 7, and that selection uses the new interval. This holds
even when a further doorbell or rate update for the same flow is first in a
queue by then, provided that the flow was the head of its slice's first
nonempty wheel slot in cycle *m* + 6; otherwise the flow waits for the further
request as for the first. The further request starts after that selection, by
the second condition above, so a request holds back the flows behind its own in
their slot only until it has written the flow's state, however closely requests
for one flow follow each other. For example, with the last selection in cycle
96, rate updates transferred in cycles 100 and 101 start in cycles 105 and 119,
and the flow is selected in cycles 112 and 126. With credit on its port and no
other offer waiting, a departure appears at the port 7 cycles after its
selection, so each of these cycles can be read at the ports.

The table gives examples for a flow that is always due and alone on its port,
with the update transferred in cycle 100.

.. table:: Start of a rate update transferred in cycle 100

   ===============  =========  ===============  =========================
   Last selection   Start      Next selection   Next departure at the port
   ===============  =========  ===============  =========================
   96               105        112              119
   98               105        112              119
   102              109        116              123
   ===============  =========  ===============  =========================

6 Departure Interface
=====================

6.1 Departures
--------------

Each port *p* (0 or 1) issues at most one departure per cycle. A departure is a
cycle in which ``depP_valid`` is high, and ``depP_flow`` then gives the flow ID.
Port 0 carries the flows of slices 0 to 3 and port 1 those of slices 4 to 7.

While ``depP_valid`` is low, ``depP_flow`` holds the flow ID of the port's last
departure. A core reset sets it to 0, which it shows until the first departure
after the reset.

6.2 Credits
-----------

Each cycle in which ``depP_credit`` is high returns one credit to port *p*. A
port issues a departure only against a credit that it holds. The credit is
taken when the port arbiter grants a token to a slice, which reserves it for the
departure that follows, and a token that a slice gives back returns its credit.

6.3 Credit counter
------------------

The counter of port *p* holds the credits that are neither reserved nor used. It
is cleared and disabled by a core reset, and credit pulses are ignored while it
is disabled. A write to ``CREDITP`` loads the counter and enables it. Software
must load it only after the DMA engine has returned or discarded every credit
of earlier departures, so after a core reset the counter never holds more
credits than the DMA engine has room for. A pulse that arrives while the counter
is disabled after the reset sets ``STATUS.CREDIT_IGNOREDP``, and a pulse that
would take the counter past 255 sets ``STATUS.CREDIT_OVERFLOWP`` and is lost.

The port stops granting tokens when its counter reaches 0 remaining credits.

A load also settles the tokens that the port granted before it and that have
neither departed nor come back. Until each of them has, the port grants no
token, a departure against one of them takes a credit from the counter and
waits while the counter holds none, and a token that comes back adds nothing.
So a port loaded with *n* credits issues at most *n* departures from the load
on, plus one for each credit pulse after it. ``COUNT`` reads the loaded value
less those departures, plus the pulses counted since the load. In the cycle of
the load the port grants no token and issues no departure.

6.4 Departure rule
------------------

Every flow has an eligible time *e* with 4 fractional bits. When a flow is
selected for a departure at time *now*, its next eligible time is

* ``e' = max(now, e) + interval`` for a departure that is due,
* ``e' = e + interval`` for an early departure.

Here *now* is taken at the granularity of the wheel: it is the start of the
16-cycle wheel slot that contains the time of the selection. A departure is due
once the time has reached the wheel slot that holds *e*, so a due departure is
selected at the earliest 15 cycles before *e*. A flow that is never late
therefore keeps its interval exactly over the long run, and two of its
departures are selected at least interval - 30 cycles apart. Flows due in the
same wheel slot may leave in any order. A disarmed flow never departs. The
departure of a selected flow appears on its port at most 40 cycles after the
selection, not counting the cycles in which its port holds departures back
for a credit load. Those are the cycle of a load and each cycle in which a
departure against a token granted before the last load waits for a credit of
the counter (section 6.3).

Each slice drains its wheel slot by slot, and its pointer is the start of the
slot being drained. Half-turns are half the wheel, 2,048 cycles (1,024 with 128
wheel slots), counted from time 0. Early departures are made only by
work-conserving flows whose eligible time lies at most 64 half-turns after the
pointer's half-turn, only while their slice has nothing due, and only while
every slice of the same port that requests a token for due work already has
two on their way and the port's offer queues are nearly empty, so due work
keeps its credits and early work uses what is left. While these conditions hold
and the port holds a credit, the work-conserving flow at the head of the
slice's first nonempty wheel slot from the pointer leaves early.

Times compare modulo 2^32. An eligible time whose half-turn lies more than 65
half-turns after the pointer's is clamped to the last coarse slot. The clamp
therefore starts between 133,136 and 135,168 cycles ahead of the pointer, by
the pointer's place in its half-turn (66,576 to 67,584 with 128 wheel slots).
Such a flow is re-examined when its coarse slot spills and departs at its own
eligible time.

7 Pass-Through
==============

``pt_out`` equals ``pt_in`` delayed by exactly two ``clk_core`` cycles. The bus
carries no valid bit and its registers have no reset, so ``pt_out`` is
undefined for two cycles after the clock starts.

8 Scan
======

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns, in phase from one source. Chain *k* enters at ``scan_in[k]`` and leaves
at ``scan_out[k]``. It passes the top's own segment and then the four chains of
slice *k*. Functional outputs are not defined in ``shift``.

9 Register Port
===============

9.1 Protocol
------------

The register port is a four-phase request and acknowledge handshake on
``clk_csr``. The master sets ``csr_write``, ``csr_addr`` and, for a write,
``csr_wdata``, and then raises ``csr_req``. It must hold them until
``csr_ack`` rises. The block raises ``csr_ack`` when the access is complete, and
for a read ``csr_rdata`` is valid while ``csr_ack`` is high. The master then
drops ``csr_req`` and the block drops ``csr_ack``. The master may raise
``csr_req`` again once ``csr_ack`` is low.

``csr_rdata`` is a ``clk_csr`` register that no reset clears. It is loaded at
the edge at which ``csr_ack`` rises, for a write as well as for a read, and it
holds that word until the next rise of ``csr_ack``. The word that a write
loads is not specified. Because ``rst_csr_n`` passes a two-stage synchroniser,
the register-port reset acts at the ``clk_csr`` edges from the third one at
which ``rst_csr_n`` is low to the second one at which it is high again. At the
first edge at which it acts, ``csr_rdata`` can still take the word of an access
whose acknowledge reaches the ``clk_csr`` side at that edge. At the later edges
neither ``csr_rdata`` nor the request word is loaded.

The word on ``csr_rdata`` while ``csr_ack`` is low is given in the following
table.

.. table:: Read data while csr_ack is low

   ==================================================================  ==========================================================================================================================================
   Condition                                                           ``csr_rdata``
   ==================================================================  ==========================================================================================================================================
   after a read                                                        the data of that read
   after a write                                                       the word loaded with the write's acknowledge
   during and after a core reset alone                                 unchanged
   during and after a register-port reset, alone or with a core reset  unchanged, or replaced at its first acting edge by the word of an access whose acknowledge reaches the ``clk_csr`` side at that edge
   after power-up, or once ``scan_mode`` was high                      undefined until the next rise of ``csr_ack``
   ==================================================================  ==========================================================================================================================================

When the two resets meet an access, its core side can perform it once before
the core reset and again after it, because the request is still seen until the
register-port reset drops it (section 2.2). Neither changes ``csr_rdata`` after
the first edge at which the register-port reset acts.

9.2 Latency
-----------

A request is synchronised into the core domain, performed there and
acknowledged through a synchroniser back to ``clk_csr``. An access takes at most
6 ``clk_csr`` cycles from the rise of ``csr_req``, or from the last edge at which
a register-port reset acts if that is later, to the rise of ``csr_ack``.

9.3 Addresses
-------------

``csr_addr`` is a word address. Reads of an unused address return 0, and writes
to it are ignored. Bits that the tables below do not name read as 0 and ignore
writes.

9.4 Access during reset
-----------------------

During a register-port reset no access is accepted and ``csr_ack`` stays low.
During a core reset an access waits, and it is performed once the core reset has
ended, so a read returns the value after the reset.

10 Registers
============

10.1 Map
--------

The top's registers lie at 0x000 to 0x003 and slice *k* has 16 words at
0x100 + 16 *k*.

.. table:: Register map

   ==============  ===================  ======  ===========================
   Address         Name                 Access  Description
   ==============  ===================  ======  ===========================
   0x000           ``TIME``             RW      time base
   0x001           ``CREDIT0``          RW      credit counter of port 0
   0x002           ``CREDIT1``          RW      credit counter of port 1
   0x003           ``STATUS``           RW1C    credit events
   0x100 + 16 k    ``SLICEk_STATUS``    RW1C    status of slice *k*
   0x101 + 16 k    ``SLICEk_SCRUB``     RW      scrub interval of slice *k*
   ==============  ===================  ======  ===========================

10.2 TIME
---------

A read returns the time base, which counts ``clk_core`` cycles and wraps at
2^32. A write loads it. A write also realigns every slice to the new time: the
pointer moves to it and the eligible time of every flow is set to it, which
takes 128 cycles, during which ``db_ready`` and ``rate_ready`` are low. The
write must be made only while no flow is queued, for example after a core reset
and before the first doorbell.

10.3 CREDIT0 and CREDIT1
------------------------

.. table:: CREDITP fields

   ======  ===============  ======  ================================================================================
   Bits    Field            Access  Description
   ======  ===============  ======  ================================================================================
   7:0     ``COUNT``        RW      credits held, neither reserved nor used; a write loads the counter (section 6.3)
   8       ``ENABLED``      RO      set by a write, cleared by a core reset
   ======  ===============  ======  ================================================================================

10.4 STATUS
-----------

Every bit is set by its event, cleared by writing 1 to it, and 0 after a core
reset. When a write of 1 meets the event in the same cycle, the bit stays set.

.. table:: STATUS fields

   ====  ======================  ==========================================================
   Bit   Field                   Set when
   ====  ======================  ==========================================================
   0     ``CREDIT_IGNORED0``     a credit pulse of port 0 arrived while its counter was disabled
   1     ``CREDIT_IGNORED1``     the same for port 1
   2     ``CREDIT_OVERFLOW0``    a credit pulse of port 0 would have taken the counter past 255
   3     ``CREDIT_OVERFLOW1``    the same for port 1
   ====  ======================  ==========================================================

10.5 SLICEk_STATUS
------------------

Bits 0 to 3 follow the rule of ``STATUS``.

.. table:: SLICEk_STATUS fields

   ====  ===================  ======  ===================================================
   Bit   Field                Access  Description
   ====  ===================  ======  ===================================================
   0     ``SPLICE``           RW1C    the pointer moved past a slot that held flows both when the pointer reached it and when it left
   1     ``SPILL_LATE``       RW1C    a coarse slot had not finished spilling when the pointer entered the next half of the wheel
   2     reserved             RO      reads 0
   3     ``SCRUB_PASS``       RW1C    the scrub finished a pass over all 512 flows
   8     ``READY``            RO      the slice has initialised its flow state
   ====  ===================  ======  ===================================================

10.6 SLICEk_SCRUB
-----------------

.. table:: SLICEk_SCRUB fields

   ======  =============  ======  =======  =================================================================
   Bits    Field          Access  Reset    Description
   ======  =============  ======  =======  =================================================================
   19:0    ``INTERVAL``   RW      0x10000  cycles from a scrub step to the request of the next; 0 acts as 1
   ======  =============  ======  =======  =================================================================

The scrub visits one flow per step and every flow once per pass of 512 steps.
Counted from the cycle after a step, the next step is requested after
``INTERVAL`` cycles, and it takes the first maintenance cycle (section 5.1) that
no other operation takes. With no other maintenance work waiting, a step
therefore follows the previous one after ``INTERVAL`` + 1 cycles for an odd
``INTERVAL`` and ``INTERVAL`` + 2 for an even one, and each operation that takes
the cycle first adds 2. Prefetches and the pointer's advance come first,
requests take turns with the scrub, and the spill of a coarse slot comes before
it. A write applies to the step being counted, which is requested at once if its
count has already reached the new value.

A step that has waited 63 cycles goes ahead of all other maintenance work, and
the slice holds back a departure that would leave its maintenance cycle empty.
Once the slice is ready (``SLICEk_STATUS.READY``), a step is therefore made at
most 76 cycles after its request under any load, so steps are at most
``INTERVAL`` + 77 cycles apart and a pass takes at most 512 x (``INTERVAL`` + 77)
cycles, 2^29 + 38,912 at the largest ``INTERVAL``. In a slice that holds no
flows and receives no requests and no ``TIME`` write, a pass takes at most
512 x (``INTERVAL`` + 5) cycles for an odd ``INTERVAL`` and 512 x (``INTERVAL`` + 6)
for an even one.

11 Requests That Meet
=====================

The table gives the outcome wherever two requests can meet on one flow, register
or counter.

.. table:: Collisions

   ==========================================================  ==================================================================
   Case                                                        Outcome
   ==========================================================  ==================================================================
   doorbell and rate update for one flow in one cycle          both take effect; the insertion does not depend on the interval, and the new interval applies from the next selection after the update is applied
   departure selected and doorbell for the same flow           operations on one flow are applied in the order in which the slice issues them; a disarm applied after the selection takes effect at the flow's next selection, and an arm applied after a drop re-inserts the flow
   departure selected and rate update for the same flow        a departure selected before the update is applied uses the old interval; the update waits for that departure's state write, and section 5.1 gives the cycles
   two doorbells for one flow                                  applied in transfer order
   write of 1 to a status bit in the cycle that sets it        the bit stays set
   credit pulse and token grant in one cycle                   both counted: the counter moves by the pulse less the grant
   credit pulse and token return in one cycle                  both counted
   credit pulse and ``CREDITP`` write in one cycle             the write wins and the pulse is lost
   register access during a core reset                         performed after the reset
   register access during a register-port reset                not accepted
   ==========================================================  ==================================================================

12 Respin
=========

The respin is a metal-only change of the base layout that differs from the
base in the two rules below. Every other rule of this specification holds for
both revisions.

12.1 Departure stall at two credits
-----------------------------------

In the respin a port stops granting tokens when its counter holds two
remaining credits, instead of zero (section 6.3). A token is granted only in a
cycle that starts with at least three credits in the counter, so every grant
leaves at least two. The two credits stay in reserve for the stage that the
next stepping of the DMA engine adds to its credit return. The counter is
loaded and read as in the base, and a departure against a token granted before
the last load waits while the counter holds two or fewer. So a port loaded with
*n* credits can have at most *n* - 2 departures outstanding.

The table gives the departures of a port whose DMA engine returns no credit,
for each value written to ``CREDITP``.

.. table:: Departures against the loaded count, no credit returned

   ============  ==========  ====================
   Loaded        Departures  ``COUNT`` afterwards
   ============  ==========  ====================
   0             0           0
   1             0           1
   2             0           2
   3             1           2
   *n* >= 3      *n* - 2     2
   ============  ==========  ====================

The grant of a cycle is decided on the count at the start of that cycle. The
counter then moves by the returned tokens and the credit pulse less the grant.
A pulse counted in the cycle whose grant takes the counter from three to two
keeps it at three, and the next cycle can grant again. A pulse counted while
the counter holds two raises it to three, and the token that it allows can be
granted from the next cycle on. Either way the pulse allows exactly one more
departure, and the counter settles at two once no slice requests a token.

12.2 Sticky clamp bit
---------------------

In the respin bit 2 of ``SLICEk_STATUS``, reserved in the base, is ``CLAMP``.
It is set when the slice clamps an eligible time to the last coarse slot
(section 6.4), for example at each departure of a flow whose interval
exceeds the coarse horizon. It is cleared by writing 1 to it and is 0 after a
core reset. A register-port reset alone, a read, a write of 0 to the bit and a
write to another address leave it unchanged.

The bit follows the rule of ``STATUS`` (section 10.4): when a write of 1 meets
a clamp in the same cycle, the bit stays set, so no clamp is lost.

.. table:: SLICEk_STATUS bit 2 in the respin

   ====  ===========  ======  ====================================================
   Bit   Field        Access  Description
   ====  ===========  ======  ====================================================
   2     ``CLAMP``    RW1C    an eligible time was clamped to the last coarse slot
   ====  ===========  ======  ====================================================

12.3 Requests that meet in the respin
-------------------------------------

The table adds the respin's cases to those of section 11.

.. table:: Collisions in the respin

   ==========================================================  ==================================================================
   Case                                                        Outcome
   ==========================================================  ==================================================================
   credit pulse and the grant that leaves two credits          both counted: the counter stays at three and the next cycle can grant again
   credit pulse while the counter holds two                    the counter rises to three, and one token can be granted from the next cycle on
   clamp and a write of 1 to ``CLAMP`` in one cycle            the bit stays set
   ==========================================================  ==================================================================
