"""Self-test of the reference model against the specification's rules and examples."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import ifw_model as m  # noqa: E402


def entry(**fields):
    base = dict(tokens=0, capacity=1 << 17, rate=256, last=0, minimum=0, maximum=0, seen=0,
                enable=1)
    base.update(fields)
    return base


def run(start, heads):
    """heads: (ts, length); returns the verdict reasons and the final entry."""
    state, reasons = start, []
    for ts, length in heads:
        rate_ok, period_bad, state = m.police(state, ts, length, True)
        reasons.append(m.RATE if not rate_ok else m.PERIOD if period_bad else m.PASS)
    return reasons, state


# refill

def test_refill_ranges():
    assert m.refill(1000, 3) == 3000
    assert m.refill((1 << 20) - 1, 5) == ((1 << 20) - 1) * 5
    assert m.refill(1 << 20, 5) == (1 << 20) * 5
    assert m.refill((1 << 20) + 255, 5) == (1 << 20) * 5
    assert m.refill((1 << 20) + 256, 5) == ((1 << 20) + 256) * 5
    assert m.refill(1 << 30, 1) == m.refill((1 << 28) - 1, 1) == ((1 << 20) - 1) * 256


def test_full_capacity_fills_from_empty():
    largest = (1 << 18) - 1
    _, state = run(entry(capacity=largest, rate=1), [((1 << 28) - 1, 0)])
    assert state["tokens"] == largest * 1024


def test_one_tick_refill_is_not_truncated():
    # 3/256 byte per tick, one head per tick from empty
    reasons, state = run(entry(rate=3), [(ts, 1) for ts in range(1, 701)])
    assert reasons.count(m.PASS) == 700 * 3 // 256
    assert state["tokens"] == 700 * 3 - 256 * reasons.count(m.PASS)


def test_fractional_rate():
    # 0.25 byte per tick, 8-byte heads every 3 ticks: about 93 of 1,000 pass
    reasons, _ = run(entry(rate=64), [(3 * i, 8) for i in range(1, 1001)])
    assert reasons.count(m.PASS) == 93


def test_long_idle_with_large_capacity():
    start = entry(rate=2, capacity=32768 // 4)
    reasons, _ = run(start, [(5_000_000 + i, 1500) for i in range(16)])
    assert reasons == [m.PASS] * 16


def test_deduct_and_clamp():
    reasons, state = run(entry(capacity=25, tokens=0), [(100, 100), (200, 101)])
    assert reasons == [m.PASS, m.RATE]
    assert state["tokens"] == 100 * 256


# elapsed time and the later of two stamps

def test_heads_in_consecutive_slots():
    # two heads 10 ticks apart get 10 ticks of refill, not 110
    reasons, state = run(entry(capacity=50, minimum=1), [(100, 64), (110, 60)])
    assert reasons == [m.PASS, m.RATE]
    assert state["tokens"] == 46 * 256 and state["last"] == 110


def test_out_of_order_stamps():
    heads = [(1000, 990), (900, 5), (1010, 20), (910, 10), (1020, 15)]
    reasons, state = run(entry(capacity=500), heads)
    assert reasons == [m.PASS, m.PASS, m.RATE, m.PASS, m.PASS]
    assert state["last"] == 1020 and state["tokens"] == 0


def test_older_head_counts_as_zero():
    start = entry(last=5000, tokens=256, minimum=2, seen=1)
    rate_ok, period_bad, state = m.police(start, 5000 + (1 << 31) + 5000, 1, True)
    assert rate_ok and period_bad
    assert state["last"] == 5000 and state["tokens"] == 0


def test_timestamp_wrap():
    start = entry(last=(1 << 32) - 200, capacity=1000)
    _, _, state = m.police(start, 100, 0, True)
    assert state["tokens"] == 300 * 256 and state["last"] == 100


# period window

def test_long_period_window():
    start = entry(seen=1, minimum=16000, maximum=40000, capacity=(1 << 18) - 1)
    assert not m.police(start, 2_000_000, 0, True)[1]
    assert m.police(start, 3_000_000, 0, True)[1]
    assert m.police(start, 1_000_000, 0, True)[1]


def test_period_clamp_at_22_bits():
    start = entry(seen=1, maximum=65535, capacity=(1 << 18) - 1)
    assert not m.police(start, 64 * 65535, 0, True)[1]
    assert m.police(start, 64 * 65535 + 1, 0, True)[1]
    assert m.police(start, (1 << 31) - 1, 0, True)[1]
    unlimited = dict(start, maximum=0)
    assert not m.police(unlimited, (1 << 31) - 1, 0, True)[1]


def test_period_needs_seen():
    start = entry(seen=0, minimum=100)
    assert not m.police(start, 10, 0, True)[1]
    assert m.police(dict(start, seen=1), 10, 0, True)[1]


# refresh visit

def test_staleness_range():
    now = 0x9000_0000
    for d, stale in [((1 << 30) - 1, False), (1 << 30, True), ((1 << 31) - 1, True),
                     (1 << 31, False), ((1 << 32) - 5, False), (0, False)]:
        start = entry(last=(now - d) % (1 << 32), tokens=7, capacity=3, seen=1)
        after = m.refresh(start, now)
        if stale:
            assert after == dict(start, tokens=3 * 1024, seen=0, last=now)
        else:
            assert after == start


# lookup, profiles and registers

def test_second_refresh_visit():
    # the long refresh case: entry 0 unchanged at both visits, entry 1 stale at the second
    now = 0x9000_0000
    ahead = entry(last=now + 4000, tokens=5, capacity=100, seen=1)
    stale = entry(last=now - (3 << 29), tokens=5, capacity=100, seen=1)
    for seen_now in (now + 16, now + 1024, now + 1087):
        assert m.refresh(ahead, seen_now) == ahead
        assert m.refresh(stale, seen_now) == dict(stale, tokens=100 * 1024, seen=0, last=seen_now)


def test_hash_and_key():
    for tag, set_index in [(0, 0), (0x7FFFFFF, 255), (0x1234567, 0x5A)]:
        key = m.key_for(tag, set_index)
        assert m.rule_set(key) == set_index and m.rule_tag(key) == tag


def test_profile_layout_and_length_clearing():
    assert m.profile_record([(63, 0xFF, 0xAB)], 16) == 63 | 0xFF << 96 | 0xAB << 224
    for n in range(12, 21):
        record = m.profile_record([(10, 0xFF, 0x5A), (40, 0xFF, 0x00)], n, junk=(1 << 40) - 1)
        payload = [0] * 64
        payload[10], payload[40] = 0x5A, 0x77
        assert not m.profile_match(record, payload, 8, n)
        assert m.profile_match(record, payload, 11, n)
        assert not m.profile_match(record, payload, 41, n)


def test_registers():
    block = m.Block(16)
    assert block.read(m.ID) == (m.OKAY, 0x49465710)
    assert block.read(m.ID, size=1)[0] == m.ERROR
    assert block.write(m.STAGING + 1, 5) == m.ERROR
    assert block.write(0x002C, 5) == m.ERROR
    assert block.write(m.TBL_CMD, m.table_command(1, m.LOG, 0)) == m.ERROR
    assert block.write(m.TBL_CMD, m.table_command(0, m.RESERVED, 0)) == m.ERROR
    assert block.write(m.STAGING, 0x12) == m.OKAY
    assert block.write(m.TBL_CMD, m.table_command(1, m.COUNTER, 2047) | 0x0CFFF800) == m.OKAY
    assert block.read(m.TBL_CMD) == (m.OKAY, m.table_command(1, m.COUNTER, 2047))
    block.core_in_reset = True
    assert block.read(m.STAGING)[0] == m.ERROR
    assert block.read(m.BRIDGE_STATUS) == (m.OKAY, 1)


def test_log_full_drops():
    stats = m.Stats()
    for i in range(300):
        stats.event(i)
    assert stats.log == list(range(256)) and stats.dropped == 44
    assert stats.status() == 3


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
