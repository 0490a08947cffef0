# ------------------------------------------------------------------------------
# tps_model.py
# Reference model of the pacing and credit contract
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Contract constants
# ------------------------------------------------------------------------------

TIME_BITS          = 32
FRACTION_BITS      = 4
UNITS_PER_CYCLE    = 1 << FRACTION_BITS
SLOT_CYCLES        = 16
COARSE_SLOTS       = 64
SELECT_EARLY_MAX   = 15          # a due flow is selected at most this early
DEPART_LATENCY_MAX = 40          # selection to departure on the port
REINSERT_CYCLES    = 9           # a departed flow is back in the wheel
FRAME_CYCLES       = 2           # one departure operation per two cycles
CREDIT_MAX         = 255
SCRUB_FLOWS        = 512
RESET_INIT_CYCLES  = 160         # flow state sweep after the core reset
CSR_LATENCY_MAX    = 6           # clk_csr cycles, request to acknowledge
UPDATE_ARRIVAL     = 4           # rate update transfer to its slice's queue
OPERATION_CYCLES   = 7           # an operation's start to the cycle after its state write
SCRUB_ISSUE_MAX    = 76          # a requested scrub step issues within this many cycles

TIME_MOD  = 1 << TIME_BITS
UNITS_MOD = 1 << (TIME_BITS + FRACTION_BITS)


def wheel_span(wheel_slots=256):
    return wheel_slots * SLOT_CYCLES


def coarse_horizon(wheel_slots=256):
    return wheel_span(wheel_slots) + COARSE_SLOTS * wheel_span(wheel_slots) // 2


# ------------------------------------------------------------------------------
# Time arithmetic
# ------------------------------------------------------------------------------

def cycles(units):
    return units / UNITS_PER_CYCLE


def units(cycle_count):
    return int(round(cycle_count * UNITS_PER_CYCLE))


def time_diff(a, b, modulus=TIME_MOD):
    """Signed distance a - b of two times that compare modulo 2^32."""
    d = (a - b) % modulus
    if d >= modulus // 2:
        d -= modulus
    return d


def later(a, b, modulus=TIME_MOD):
    return a if time_diff(a, b, modulus) > 0 else b


def next_eligible(e, now, interval, early=False):
    """Next eligible time in units of 1/16 cycle, modulo 2^36.

    now is in whole cycles. A due departure counts from the later of now and e,
    an early one from e.
    """
    now_units = (now * UNITS_PER_CYCLE) % UNITS_MOD
    if early:
        base = e
    else:
        base = later(e, now_units, UNITS_MOD)
    return (base + interval) % UNITS_MOD


def slot_of(e):
    return (e >> FRACTION_BITS) // SLOT_CYCLES


def earliest_selection(e):
    """First cycle at which a due flow with eligible time e can be selected."""
    return slot_of(e) * SLOT_CYCLES


def is_due(e, pointer_cycle):
    slot_start = (pointer_cycle // SLOT_CYCLES) * SLOT_CYCLES
    return time_diff(e >> FRACTION_BITS, slot_start) < SLOT_CYCLES


# ------------------------------------------------------------------------------
# Insertion into the wheel and the coarse ring
# ------------------------------------------------------------------------------

def placement(e, pointer_cycle, wheel_slots=256):
    """Return (kind, index, clamped) for a flow with eligible time e."""
    pointer_slot = pointer_cycle // SLOT_CYCLES
    ahead = max(0, time_diff(e >> FRACTION_BITS, pointer_slot * SLOT_CYCLES))
    offset = ahead // SLOT_CYCLES
    if offset < wheel_slots:
        return ("wheel", (pointer_slot + offset) % wheel_slots, False)
    half = wheel_span(wheel_slots) // 2
    coarse = (ahead - wheel_span(wheel_slots)) // half
    clamped = ahead >= coarse_horizon(wheel_slots)
    return ("coarse", min(coarse, COARSE_SLOTS - 1), clamped)


# ------------------------------------------------------------------------------
# Bounds that the testbench checks
# ------------------------------------------------------------------------------

def departure_latency_bound(held=0):
    """Longest time in cycles from a selection to its departure at the port.

    held counts the cycles in between in which the port holds departures back
    for a credit load: the cycle of a load, and each cycle in which a departure
    against a token granted before the last load waits for a credit.
    """
    return DEPART_LATENCY_MAX + held


def min_departure_spacing(interval, held=0):
    """Shortest gap in cycles between two departures of a flow that is not
    work-conserving, seen at the port.

    e' >= s + I and s' > e' - 16, so s' - s >= floor(I) - 15. The latency from
    selection to the port varies by at most departure_latency_bound(held),
    where held is counted over the wait of the first departure.
    """
    return interval // UNITS_PER_CYCLE - SELECT_EARLY_MAX - departure_latency_bound(held)


def reselect_cycles():
    """Shortest period at which one flow alone can be selected again."""
    frames = -(-(REINSERT_CYCLES + 1) // FRAME_CYCLES)
    return frames * FRAME_CYCLES


def long_run_period(interval, slice_others=(), port_others=()):
    """Bounds (low, high) in cycles of the mean departure period of a flow that
    is not work-conserving, with credits plentiful and its port below capacity.

    A flow selected after its eligible time loses the difference, because the
    next eligible time counts from now. Each departure of another flow of the
    slice can delay it by one frame, and each departure of another slice of the
    port by one cycle, which gives the upper bound.
    """
    low = cycles(interval)

    def share(others):
        return sum(min(1.0, interval / other) for other in others if other > 0)

    high = max(low, reselect_cycles())
    high += FRAME_CYCLES * share(slice_others) + share(port_others)
    return low, high


def span_bounds(count, interval, slice_others=(), port_others=(), tolerance=0.01):
    """Bounds in cycles of the time from the first to the last of count
    departures."""
    low, high = long_run_period(interval, slice_others, port_others)
    slack = SELECT_EARLY_MAX + DEPART_LATENCY_MAX + 1
    return ((count - 1) * low * (1 - tolerance) - slack,
            (count - 1) * high * (1 + tolerance) + slack)


def departure_deadline(flows_on_port):
    """Cycles after a flow is due by which it must have departed, with
    credits plentiful and the port below capacity."""
    pointer_lag = 2 * SLOT_CYCLES
    queueing = FRAME_CYCLES * flows_on_port
    return pointer_lag + queueing + DEPART_LATENCY_MAX + 64


def one_credit_period(interval, credit_latency):
    """Upper bound of the period of a due flow when its port holds one credit.

    The credit can be out on one other departure, early or due, when the flow
    becomes due, and the flow is then selected once it has come back.
    """
    wait = DEPART_LATENCY_MAX + credit_latency + 2 * FRAME_CYCLES + SLOT_CYCLES
    return cycles(interval) + wait


def scrub_pass_cycles(interval):
    """Cycles of one scrub pass.

    A step follows INTERVAL + 1 cycles after the last one (0 acting as 1) and
    waits for the next maintenance cycle. With no other maintenance operation
    in its way a pass takes 2^29 cycles at the largest INTERVAL.
    """
    step = max(1, interval) + 1
    step = -(-step // FRAME_CYCLES) * FRAME_CYCLES
    return SCRUB_FLOWS * step


def scrub_pass_bound(interval):
    """Longest scrub pass in cycles, under any load, once the slice is ready.

    The next step is requested INTERVAL cycles after the cycle that follows a
    step (0 acting as 1) and issues at most SCRUB_ISSUE_MAX cycles after its
    request.
    """
    return SCRUB_FLOWS * (max(1, interval) + 1 + SCRUB_ISSUE_MAX)


def update_start(transfer, last_selection):
    """Start of a rate update in its slice, and the flow's next selection.

    last_selection is the flow's last selection before the update starts. The
    update starts in a maintenance cycle, at odd distance from every
    selection, once it has arrived and once that selection has written the
    flow's state. The flow is held from the arrival until the update has
    written its own, and is selected again at once if it is due. An update
    queued behind another request for the same flow does not hold it in the
    cycle after that request has written the state, so the flow can be
    selected between the two, and that selection is then the update's
    last_selection. The pointer's advance or a spill start can take the
    cycle first and delay both by a frame each.
    """
    start = max(transfer + UPDATE_ARRIVAL, last_selection + OPERATION_CYCLES)
    if (start - last_selection) % FRAME_CYCLES == 0:
        start += 1
    return start, start + OPERATION_CYCLES


def credit_count_after(loaded, pulses, departures):
    """Counter value once every token is used or returned."""
    return loaded + pulses - departures


# ------------------------------------------------------------------------------
# Trace checks
# ------------------------------------------------------------------------------

class ContractError(Exception):
    pass


def check_spacing(times, interval):
    bound = min_departure_spacing(interval)
    for first, second in zip(times, times[1:]):
        if second - first < bound:
            raise ContractError(
                f"departures at {first} and {second} closer than {bound}")


def check_rate(times, interval, slice_others=(), port_others=()):
    if len(times) < 2:
        raise ContractError("too few departures to measure a rate")
    low, high = span_bounds(len(times), interval, slice_others, port_others)
    span = times[-1] - times[0]
    if span < low or span > high:
        raise ContractError(
            f"{len(times)} departures span {span} cycles, outside {low:.1f} .. {high:.1f}")


def check_credits(events, loaded):
    """events is a list of (cycle, kind) with kind 'depart' or 'credit'."""
    held = loaded
    for cycle, kind in sorted(events, key=lambda item: (item[0], item[1] != "credit")):
        if kind == "credit":
            held = min(held + 1, CREDIT_MAX)
        else:
            held -= 1
            if held < 0:
                raise ContractError(f"departure without credit at {cycle}")


def check_armed(departures, doorbells, window):
    """departures: list of (cycle, flow); doorbells: list of (cycle, flow, arm)."""
    state = {}
    disarmed_at = {}
    order = sorted(doorbells)
    index = 0
    for cycle, flow in sorted(departures):
        while index < len(order) and order[index][0] < cycle:
            when, who, arm = order[index]
            state[who] = arm
            if not arm:
                disarmed_at[who] = when
            index += 1
        if not state.get(flow, False):
            if cycle - disarmed_at.get(flow, -window - 1) > window:
                raise ContractError(f"flow {flow:#x} departed disarmed at {cycle}")


# ------------------------------------------------------------------------------
# Port model
# ------------------------------------------------------------------------------

@dataclass
class Flow:
    ident: int
    interval: int
    work_conserving: bool = False
    eligible: int = 0
    armed: bool = False
    queued: bool = False
    slot: int = 0
    ready_at: int = 0


@dataclass
class Slice:
    slots: dict = field(default_factory=dict)
    pointer: int = 0
    tokens: int = 0
    spliced: bool = False

    def append(self, flow, slot):
        flow.slot = slot
        self.slots.setdefault(slot, []).append(flow)

    def first_slot(self):
        live = [s for s, q in self.slots.items() if q]
        return min(live) if live else None


class PortModel:
    """One port of four slices under the departure rule.

    Times are unbounded integers here; the modulo compare is covered by the
    time functions above. Selection happens on even cycles, a selected flow is
    back in its list REINSERT_CYCLES later, and its departure appears
    latency cycles after selection in selection order.
    """

    def __init__(self, credits=255, latency=8, credit_latency=16, room=None):
        self.slices = [Slice() for _ in range(4)]
        self.flows = {}
        self.now = 0
        self.credits = credits
        self.room = credits if room is None else room
        self.latency = latency
        self.credit_latency = credit_latency
        self.outstanding = []
        self.pipeline = []
        self.departures = []
        self.hold_credits = False
        self.grant_next = 0

    # flow control
    def rate(self, ident, interval, work_conserving=False):
        flow = self.flows.setdefault(ident, Flow(ident, interval))
        flow.interval = interval
        flow.work_conserving = work_conserving

    def doorbell(self, ident, arm):
        flow = self.flows.setdefault(ident, Flow(ident, 0))
        flow.armed = arm
        if arm and not flow.queued:
            flow.eligible = later(flow.eligible, self.now * UNITS_PER_CYCLE, UNITS_MOD)
            self._insert(flow, self.now)

    def _slice(self, flow):
        return self.slices[(flow.ident >> 9) & 3]

    def _insert(self, flow, ready_at):
        part = self._slice(flow)
        target = max(part.pointer, slot_of(flow.eligible))
        flow.queued = True
        flow.ready_at = ready_at
        part.append(flow, target)

    # one clock cycle
    def step(self):
        self._advance_pointers()
        self._grant()
        if self.now % FRAME_CYCLES == 0:
            for part in self.slices:
                self._select(part)
        self._issue()
        self._return_credits()
        self.now += 1

    def _advance_pointers(self):
        for part in self.slices:
            now_slot = self.now // SLOT_CYCLES
            while part.pointer < now_slot:
                left = part.slots.pop(part.pointer, [])
                if left:
                    part.spliced = True
                    ahead = part.slots.setdefault(part.pointer + 1, [])
                    for flow in left:
                        flow.slot = part.pointer + 1
                    part.slots[part.pointer + 1] = left + ahead
                part.pointer += 1

    def _due_head(self, part):
        queue = part.slots.get(part.pointer, [])
        for flow in queue:
            if flow.ready_at <= self.now:
                return flow
        return None

    def _early_head(self, part):
        slot = part.first_slot()
        if slot is None:
            return None
        head = part.slots[slot][0]
        if head.work_conserving and head.ready_at <= self.now:
            return head
        return None

    def _grant(self):
        if self.credits == 0:
            return
        due = [i for i, p in enumerate(self.slices)
               if p.tokens == 0 and self._due_head(p) is not None]
        early = [i for i, p in enumerate(self.slices)
                 if p.tokens == 0 and self._due_head(p) is None
                 and self._early_head(p) is not None]
        wanted = due if due else early
        if not wanted:
            return
        order = sorted(wanted, key=lambda i: (i - self.grant_next) % 4)
        chosen = order[0]
        self.slices[chosen].tokens += 1
        self.credits -= 1
        self.grant_next = (chosen + 1) % 4

    def _select(self, part):
        if part.tokens == 0:
            return
        flow = self._due_head(part)
        early = False
        if flow is None:
            if any(self._due_head(p) is not None for p in self.slices):
                part.tokens -= 1
                self.credits += 1
                return
            flow = self._early_head(part)
            early = True
        if flow is None:
            part.tokens -= 1
            self.credits += 1
            return
        part.slots[flow.slot].remove(flow)
        flow.queued = False
        if not flow.armed:
            return
        part.tokens -= 1
        flow.eligible = next_eligible(flow.eligible, self.now, flow.interval, early)
        self.pipeline.append((self.now + self.latency, flow.ident))
        self._insert(flow, self.now + REINSERT_CYCLES)

    def _issue(self):
        if self.pipeline and self.pipeline[0][0] <= self.now:
            _, ident = self.pipeline.pop(0)
            self.departures.append((self.now, ident))
            self.outstanding.append(self.now + self.credit_latency)

    def _return_credits(self):
        if self.hold_credits:
            return
        if self.outstanding and self.outstanding[0] <= self.now:
            self.outstanding.pop(0)
            self.credits = min(self.credits + 1, CREDIT_MAX)

    def run(self, count):
        for _ in range(count):
            self.step()

    def times_of(self, ident, start=0):
        return [t for t, f in self.departures if f == ident and t >= start]

    def count_between(self, start, stop, part=None):
        return sum(1 for t, f in self.departures
                   if start <= t < stop and (part is None or (f >> 9) & 3 == part))


def expected_order(flows):
    """Due flows of one slice leave by slot, and in list order within a slot.

    flows is a list of (eligible, sequence, ident) where sequence is the order
    in which the flows joined their lists.
    """
    return [ident for _, _, ident in sorted(flows, key=lambda f: (slot_of(f[0]), f[1]))]
