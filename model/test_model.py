# ------------------------------------------------------------------------------
# test_model.py
# Tests of the pacing reference model
# ------------------------------------------------------------------------------

import pytest

import tps_model as m


def lone_flow(interval, count=3000, ident=0x005):
    port = m.PortModel()
    port.rate(ident, interval)
    port.doorbell(ident, True)
    port.run(count)
    return port.times_of(ident, start=200)


# ------------------------------------------------------------------------------
# Departure rule
# ------------------------------------------------------------------------------

def test_next_eligible_due_and_early():
    e = m.units(100.5)
    assert m.next_eligible(e, 90, m.units(10)) == m.units(110.5)
    assert m.next_eligible(e, 130, m.units(10)) == m.units(140)
    assert m.next_eligible(e, 130, m.units(10), early=True) == m.units(110.5)


def test_compare_wraps_at_2_to_32():
    near_wrap = m.TIME_MOD - 20
    e = m.units(5)
    assert m.next_eligible(e, near_wrap, m.units(8)) == m.units(13)
    assert m.next_eligible(0, near_wrap, 0) == m.units(0)
    assert m.time_diff(3, m.TIME_MOD - 3) == 6


def test_due_slot_and_clamp():
    e = m.units(47.9375)
    assert m.earliest_selection(e) == 32
    assert m.is_due(e, 32) and not m.is_due(e, 31)
    assert m.placement(m.units(135_167), 0)[2] is False
    assert m.placement(m.units(135_168), 0)[2] is True
    assert m.placement(m.units(67_584), 0, wheel_slots=128)[2] is True
    assert m.coarse_horizon(256) == 135_168


def test_update_waits_for_the_selection_in_flight():
    # arrival 104, 2 cycles after the selection: the state write comes first
    assert m.update_start(100, 102) == (109, 116)
    # arrival in the maintenance cycle after the state write
    assert m.update_start(100, 98) == (105, 112)
    # arrival in the cycle of the next selection, which is held
    assert m.update_start(100, 96) == (105, 112)
    # arrival long after the selection
    assert m.update_start(100, 40) == (105, 112)
    assert m.update_start(101, 40) == (105, 112)


def test_update_behind_another_for_the_flow():
    # updates transferred in 100 and 101: the flow is selected between them
    first = m.update_start(100, 96)
    assert first == (105, 112)
    assert m.update_start(101, first[1]) == (119, 126)


# ------------------------------------------------------------------------------
# Rates and spacing
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("interval_cycles", [4, 8, 10, 33.0625])
def test_lone_flow_rate_and_spacing(interval_cycles):
    interval = m.units(interval_cycles)
    times = lone_flow(interval)
    m.check_rate(times, interval)
    m.check_spacing(times, interval)


def test_mix_of_rates_keeps_each_rate():
    port = m.PortModel()
    mix = {0x001: 12.5, 0x002: 20, 0x003: 33.0625, 0x004: 50, 0x005: 100,
           0x206: 17.25, 0x207: 64, 0x408: 256}
    for ident, period in mix.items():
        port.rate(ident, m.units(period))
        port.doorbell(ident, True)
    port.run(20_000)
    for ident, period in mix.items():
        same = [m.units(p) for i, p in mix.items()
                if i != ident and (i >> 9) == (ident >> 9)]
        port_mates = [m.units(p) for i, p in mix.items() if (i >> 9) != (ident >> 9)]
        m.check_rate(port.times_of(ident, start=1000), m.units(period), same, port_mates)


def test_port_and_slice_throughput():
    port = m.PortModel(room=255)
    for part in range(4):
        for local in range(24):
            ident = (part << 9) | local
            port.rate(ident, m.units(16))
            port.doorbell(ident, True)
    port.run(3000)
    assert port.count_between(1000, 3000) == 2000
    alone = m.PortModel()
    for local in range(24):
        alone.rate(local, m.units(16))
        alone.doorbell(local, True)
    alone.run(3000)
    assert alone.count_between(1000, 3000, part=0) == 1000


def test_early_flows_leave_due_flows_paced():
    port = m.PortModel()
    for local in range(16):
        port.rate(local, m.units(100_000), work_conserving=True)
        port.doorbell(local, True)
    due = []
    for part in (1, 2, 3):
        for local in range(16):
            ident = (part << 9) | local
            port.rate(ident, m.units(64))
            port.doorbell(ident, True)
            due.append(ident)
    port.run(12_000)
    for ident in due:
        times = port.times_of(ident, start=2000)
        mean = (times[-1] - times[0]) / (len(times) - 1)
        assert mean == pytest.approx(64, rel=0.02)
    assert port.count_between(2000, 12_000, part=0) > 0


def test_credit_stall_keeps_spacing():
    port = m.PortModel(credits=16, credit_latency=20)
    idents = [(part << 9) | local for part in range(4) for local in range(4)]
    for ident in idents:
        port.rate(ident, m.units(256))
        port.doorbell(ident, True)
    port.run(1000)
    port.hold_credits = True
    port.run(5000)
    port.hold_credits = False
    port.run(3000)
    for ident in idents:
        m.check_spacing(port.times_of(ident), m.units(256))
    assert port.slices[0].spliced


def test_one_credit_keeps_due_flow_prompt():
    port = m.PortModel(credits=1, credit_latency=20)
    for local in range(16):
        port.rate(local, m.units(50_000))
        port.doorbell(local, True)
    port.run(2000)
    due = (1 << 9) | 3
    port.rate(due, m.units(300))
    port.doorbell(due, True)
    for local in range(4):
        port.rate((2 << 9) | local, m.units(20_000), work_conserving=True)
        port.doorbell((2 << 9) | local, True)
    port.run(6000)
    times = port.times_of(due)
    gaps = [b - a for a, b in zip(times, times[1:])]
    assert len(times) >= 18
    assert max(gaps) <= m.one_credit_period(m.units(300), 20)


def test_scrub_pass_length():
    assert m.scrub_pass_cycles(0) == m.scrub_pass_cycles(1) == 1024
    assert m.scrub_pass_cycles(2) == 2048
    assert m.scrub_pass_cycles((1 << 20) - 1) == 1 << 29


def test_scrub_pass_bound_under_load():
    assert m.scrub_pass_bound(0) == m.scrub_pass_bound(1) == 512 * 78
    assert m.scrub_pass_bound(64) == 512 * 141
    assert m.scrub_pass_bound((1 << 20) - 1) == 512 * ((1 << 20) + 76)
    for interval in (0, 1, 2, 64, 1000):
        assert m.scrub_pass_bound(interval) >= m.scrub_pass_cycles(interval)


def test_held_cycles_widen_departure_bounds():
    assert m.departure_latency_bound() == m.DEPART_LATENCY_MAX
    assert m.departure_latency_bound(held=267) == m.DEPART_LATENCY_MAX + 267
    assert m.min_departure_spacing(m.units(300)) == 245
    assert m.min_departure_spacing(m.units(300), held=267) == -22


def test_stalled_flows_leave_in_order():
    flows = [(m.units(300), 2, 0x010), (m.units(100), 3, 0x011),
             (m.units(110), 1, 0x012), (m.units(2000), 0, 0x013)]
    assert m.expected_order(flows) == [0x012, 0x011, 0x010, 0x013]


# ------------------------------------------------------------------------------
# Checks fail on bad traces
# ------------------------------------------------------------------------------

def test_spacing_check_fails_on_copies_back_to_back():
    times = [0, 256, 512, 514, 516]
    with pytest.raises(m.ContractError):
        m.check_spacing(times, m.units(256))


def test_rate_check_fails_on_slot_rate():
    times = list(range(0, 3200, 16))
    with pytest.raises(m.ContractError):
        m.check_rate(times, m.units(10))
    m.check_rate(list(range(0, 3200, 10)), m.units(10))


def test_credit_check_fails_without_credit():
    events = [(0, "depart"), (1, "depart"), (5, "credit"), (6, "depart"), (7, "depart")]
    m.check_credits(events[:3], loaded=2)
    with pytest.raises(m.ContractError):
        m.check_credits(events, loaded=2)


def test_armed_check_fails_after_window():
    doorbells = [(0, 0x20, True), (100, 0x20, False)]
    m.check_armed([(50, 0x20), (130, 0x20)], doorbells, window=64)
    with pytest.raises(m.ContractError):
        m.check_armed([(50, 0x20), (200, 0x20)], doorbells, window=64)
