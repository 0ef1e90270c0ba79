import pathlib

import pytest

from lemhi_model import (
    BROADCAST_ID,
    EXECUTE_DOWNSTREAM,
    EXECUTE_UPSTREAM,
    FWD_TIMEOUT,
    OWN_CHIP_ID,
    STOP_BIT,
    TRIG_CMD_ADDRESS,
    TYPE_HIT,
    TYPE_READ,
    TYPE_WRITE,
    CaseError,
    Event,
    LemhiModel,
    compare_ports,
    config_packet,
    field,
    format_expect,
    hit_packet,
    parity_ok,
    parse_stim,
    predict,
    receive_error,
    sar_convert,
    sar_steps,
    with_parity,
)


def hits_of(departures):
    return [packet for _, port, packet in departures if port == 0 and field(packet, 0, 2) == TYPE_HIT]


def relayed_hit(chip=9, channel=3):
    return hit_packet(chip, channel, 0x1234, 0x56, 0, False)


# parity and receive checks

def test_parity_is_odd():
    for body in (0, 1, 0x7FFF_FFFF_FFFF_FFFF, 0x0123_4567_89AB_CDEF):
        packet = with_parity(body)
        assert bin(packet).count("1") % 2 == 1
        assert parity_ok(packet)


def test_even_parity_is_rejected():
    good = config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x008, 0x42)
    even = good ^ (1 << 63)
    assert receive_error(good) is None
    assert receive_error(even) == "parity"


def test_reserved_bit_is_rejected():
    packet = with_parity(relayed_hit() | 1 << 60)
    assert parity_ok(packet)
    assert receive_error(packet) == "reserved"


# conversion

def test_sar_code_equals_vin():
    assert [sar_convert(vin) for vin in range(256)] == list(range(256))


def test_sar_decides_msb_first():
    assert sar_steps(100) == [0x80, 0x40, 0x60, 0x70, 0x68, 0x64, 0x66, 0x65, 0x64]


def test_stale_comparison_gives_wrong_code():
    dac, previous = 0x80, 0x80
    for bit in range(7, -1, -1):
        comp = 1 if 100 >= previous else 0
        previous = dac
        dac = (dac & ~(1 << bit)) | (comp << bit) | ((1 << (bit - 1)) if bit else 0)
    assert dac != 100


# forwarding decisions

@pytest.mark.parametrize("port, packet, command, targets, relay", [
    (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x008, 1), True, set(), False),
    (0, config_packet(TYPE_WRITE, BROADCAST_ID, 0x008, 1), True, {1, 2, 3}, False),
    (0, config_packet(TYPE_READ, BROADCAST_ID, 0x008), False, {1, 2, 3}, False),
    (0, config_packet(TYPE_READ, 7, 0x008), False, {1, 2, 3}, False),
    (0, relayed_hit(), False, {1, 2, 3}, False),
    (2, config_packet(TYPE_READ, OWN_CHIP_ID, 0x008), True, set(), False),
    (2, config_packet(TYPE_WRITE, BROADCAST_ID, 0x008, 1), False, set(), True),
    (3, relayed_hit(), False, set(), True),
])
def test_classify(port, packet, command, targets, relay):
    state = LemhiModel().classify(port, packet, 0)
    assert (state["command"], state["targets"], state["relay"]) == (command, targets, relay)


def test_port_enable_limits_forwarding():
    model = LemhiModel()
    model.port_enable = 0b1010
    assert model.classify(0, relayed_hit(), 0)["targets"] == {1, 3}


# whole runs

def test_timestamps_of_disc_and_external():
    events = [
        Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x05))),
        Event("P", 250, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x003, 0x02))),
        Event("D", 1000, (37, 200)),
        Event("X", 2000),
        Event("E", 9000),
    ]
    hits = hits_of(predict(events)[0])
    first = hits[0]
    assert (field(first, 10, 6), field(first, 16, 32), field(first, 48, 8)) == (37, 1000, 200)
    assert len(hits) == 65
    assert {field(packet, 16, 32) for packet in hits[1:]} == {2002}


def test_parity_error_keeps_next_frame():
    bad = relayed_hit(channel=1) ^ (1 << 63)
    good = relayed_hit(channel=2)
    events = [
        Event("P", 200, (1, bad)),
        Event("P", 266, (1, good)),
        Event("P", 600, (0, config_packet(TYPE_READ, OWN_CHIP_ID, 0x012))),
        Event("E", 1200),
    ]
    departures, _ = predict(events)
    upstream = [packet for _, port, packet in departures if port == 0]
    assert good in upstream and bad not in upstream
    reply = [packet for packet in upstream if field(packet, 0, 2) == TYPE_READ]
    assert field(reply[0], 20, 8) == 1


def test_reply_leaves_on_port_of_arrival():
    events = [
        Event("P", 200, (2, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x008, 0x33))),
        Event("P", 400, (2, config_packet(TYPE_READ, OWN_CHIP_ID, 0x008))),
        Event("E", 1000),
    ]
    departures, _ = predict(events)
    assert [(port, field(packet, 20, 8)) for _, port, packet in departures] == [(2, 0x33)]


def test_forwarding_timeout_drops_for_held_port_only():
    first = config_packet(TYPE_WRITE, 9, 0x008, 1)
    second = config_packet(TYPE_WRITE, 9, 0x008, 2)
    events = [
        Event("H", 10, (2, 1)),
        Event("P", 200, (0, first)),
        Event("P", 400, (0, second)),
        Event("H", 6000, (2, 0)),
        Event("E", 7000),
    ]
    departures, model = predict(events)
    by_port = {port: [packet for _, p, packet in departures if p == port] for port in range(4)}
    assert by_port[1] == [first, second]
    assert by_port[3] == [first, second]
    assert by_port[2] == [first]
    assert model.counters[("tx_drop", 2)] == 1
    assert model.counter_changes[("tx_drop", 2)][0] - (400 + 67) >= FWD_TIMEOUT


def test_counter_high_byte_is_captured_on_low_read():
    model = LemhiModel()
    model.counters[("rx_err", 1)] = 0x01FF
    assert model.read_register(0x12, 0) == 0xFF
    model.counters[("rx_err", 1)] = 0x0200
    assert model.read_register(0x13, 1) == 0x01


def test_hit_writes_counts_hits_and_clears_on_low_write():
    events = [
        Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x01))),
        Event("D", 1000, (4, 9)),
        Event("D", 1000, (20, 10)),
        Event("D", 1050, (40, 11)),
        Event("P", 1300, (0, config_packet(TYPE_READ, OWN_CHIP_ID, 0x022))),
        Event("P", 1600, (0, config_packet(TYPE_READ, OWN_CHIP_ID, 0x023))),
        Event("P", 1900, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x023, 0x55))),
        Event("P", 2200, (0, config_packet(TYPE_READ, OWN_CHIP_ID, 0x022))),
        Event("P", 2500, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x022, 0x55))),
        Event("P", 2800, (0, config_packet(TYPE_READ, OWN_CHIP_ID, 0x022))),
        Event("E", 5000),
    ]
    departures, model = predict(events)
    replies = [field(packet, 20, 8) for _, port, packet in departures if field(packet, 0, 2) == TYPE_READ]
    assert replies == [3, 0, 3, 0]
    assert model.counters[("hit_writes", 0)] == 0


def test_hit_writes_wraps_and_shares_the_holding_register():
    model = LemhiModel()
    model.counters[("hit_writes", 0)] = 0xFFFF
    model.count(("hit_writes", 0), 0)
    assert model.counters[("hit_writes", 0)] == 0x0000
    model.counters[("hit_writes", 0)] = 0x0123
    assert model.read_register(0x22, 1) == 0x23
    model.counters[("hit_writes", 0)] = 0x0400
    assert model.read_register(0x23, 2) == 0x01
    assert model.read_register(0x21, 3) == 0x01


def read_counter(model, address, cycle):
    low = model.read_register(address, cycle)
    return low | model.read_register(address + 1, cycle + 1) << 8


def test_hit_writes_rate_across_the_wrap():
    model = LemhiModel()
    key = ("hit_writes", 0)
    model.counters[key] = 0xFFF0
    first = read_counter(model, 0x22, 0)
    for cycle in range(0x30):
        model.count(key, cycle)
    second = read_counter(model, 0x22, 100)
    assert (first, second) == (0xFFF0, 0x0020)
    assert (second - first) % 0x10000 == 0x30


@pytest.mark.parametrize("key, address", [
    (("rx_err", 0), 0x10),
    (("rx_err", 3), 0x16),
    (("tx_drop", 1), 0x1A),
    (("relay_drop", 0), 0x20),
])
def test_error_counters_saturate_until_cleared(key, address):
    model = LemhiModel()
    model.counters[key] = 0xFFFD
    for cycle in range(5):
        model.count(key, cycle)
    assert read_counter(model, address, 10) == 0xFFFF
    model.write_register(address + 1, 0x00, 20)
    assert model.counters[key] == 0xFFFF
    model.write_register(address, 0x5A, 30)
    model.count(key, 31)
    assert read_counter(model, address, 40) == 0x0001


def test_period_loads_whole_on_last_byte():
    model = LemhiModel()
    for address, data in ((0x04, 0x10), (0x05, 0x27), (0x06, 0x00)):
        model.write_register(address, data, 0)
    assert model.period == 0
    model.write_register(0x07, 0x00, 0)
    assert model.period == 0x2710


def test_lost_flag_before_write_goes_with_that_hit():
    events = [
        Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x01))),
        Event("D", 1000, (4, 9)),
        Event("D", 1006, (4, 9)),
        Event("E", 2000),
    ]
    hits = hits_of(predict(events)[0])
    assert len(hits) == 1 and field(hits[0], 58, 1) == 1


def test_overlapping_frames_are_refused():
    events = [
        Event("P", 200, (1, relayed_hit())),
        Event("P", 230, (1, relayed_hit())),
        Event("E", 1000),
    ]
    with pytest.raises(CaseError):
        predict(events)


# bench comparison rule

def test_compare_allows_interleaving_between_classes():
    hit = hit_packet(OWN_CHIP_ID, 1, 10, 20, 0, False)
    relayed = relayed_hit()
    assert compare_ports([(0, hit), (0, relayed)], [(0, relayed), (0, hit)]) == []


def test_compare_catches_order_within_class():
    first = hit_packet(OWN_CHIP_ID, 1, 10, 20, 0, False)
    second = hit_packet(OWN_CHIP_ID, 2, 10, 20, 0, False)
    assert compare_ports([(0, first), (0, second)], [(0, second), (0, first)]) != []


@pytest.mark.parametrize("name", ["basic", "relay", "triggers"])
def test_committed_cases_match_model(name):
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    events = parse_stim((cases / f"{name}.stim").read_text())
    departures, _ = predict(events)
    assert format_expect(departures) == (cases / f"{name}.expect").read_text()


@pytest.mark.parametrize("reset_length, gap, taken", [(2, 12, 2), (2, 11, 1), (5, 15, 2), (5, 14, 1), (0, 11, 2)])
def test_trigger_every_ten_plus_reset_length(reset_length, gap, taken):
    events = [
        Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x01))),
        Event("P", 250, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x100, reset_length))),
        Event("D", 1000, (12, 40)),
        Event("D", 1000 + gap, (12, 40)),
        Event("E", 2000),
    ]
    assert len(hits_of(predict(events)[0])) == taken


def test_coincident_requests_give_one_flagged_external_hit():
    events = [
        Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x05))),
        Event("P", 250, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x003, 0x02))),
        Event("D", 1002, (19, 90)),
        Event("X", 1000),
        Event("E", 9000),
    ]
    hits = [packet for packet in hits_of(predict(events)[0]) if field(packet, 10, 6) == 19]
    assert len(hits) == 1
    assert (field(hits[0], 16, 32), field(hits[0], 56, 2), field(hits[0], 58, 1)) == (1002, 2, 1)


# command trigger

def command(port=0, data=0x01, chip=OWN_CHIP_ID):
    return config_packet(TYPE_WRITE, chip, TRIG_CMD_ADDRESS, data)


def hit_fields(packet):
    return field(packet, 10, 6), field(packet, 16, 32), field(packet, 56, 2), field(packet, 58, 1)


def periodic_setup(period=0, run=False, enable=0x02):
    events = [Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, enable)))]
    if period:
        for index in range(4):
            data = (period >> (8 * index)) & 0xFF
            events.append(Event("P", 250 + 150 * index, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x04 + index, data))))
    if run:
        events.append(Event("P", 1000, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x03, 0x01))))
    return events


@pytest.mark.parametrize("port, delay", [(0, EXECUTE_UPSTREAM), (2, EXECUTE_DOWNSTREAM)])
def test_command_timestamp_counts_from_stop_bit(port, delay):
    start = 1500
    events = periodic_setup() + [Event("P", start, (port, command(port))), Event("E", 7000)]
    departures, model = predict(events)
    hits = hits_of(departures)
    assert len(hits) == 64
    assert {hit_fields(packet)[1:] for packet in hits} == {(start + STOP_BIT + delay, 1, 0)}
    assert model.executions[-1] == (start + STOP_BIT + delay, port, True)


def test_command_trigger_ignores_trig_ctrl_and_period():
    events = periodic_setup() + [Event("P", 1500, (0, command())), Event("E", 7000)]
    _, model = predict(events)
    assert (model.trigger_control, model.period) == (0, 0)
    assert model.periodic_pulses == set()


def test_command_gated_by_group_and_channel_enables():
    events = periodic_setup() + [
        Event("P", 300, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x200 | 1 << 7 | 0x01, 0x05))),
        Event("P", 500, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x200 | 0x40 + 4 * 3 + 1, 0x0E))),
        Event("P", 700, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x200 | 0x40 + 4 * 5 + 1, 0x0B))),
        Event("P", 1500, (0, command())),
        Event("E", 7000),
    ]
    channels = {hit_fields(packet)[0] for packet in hits_of(predict(events)[0])}
    assert channels == set(range(64)) - set(range(16, 32)) - {3, 5}


def test_command_with_bit_zero_clear_does_nothing_and_reads_zero():
    events = periodic_setup() + [
        Event("P", 1500, (0, command(data=0xFE))),
        Event("P", 1700, (0, config_packet(TYPE_READ, OWN_CHIP_ID, TRIG_CMD_ADDRESS))),
        Event("E", 3000),
    ]
    departures, _ = predict(events)
    assert hits_of(departures) == []
    replies = [packet for _, _, packet in departures if field(packet, 0, 2) == TYPE_READ]
    assert [field(packet, 20, 8) for packet in replies] == [0]


def test_generator_starts_the_cycle_after_execution():
    events = periodic_setup(period=200, run=True, enable=0) + [Event("E", 3000)]
    _, model = predict(events)
    started = 1000 + STOP_BIT + EXECUTE_UPSTREAM
    assert min(model.periodic_pulses) == started + 1 + 200


def test_command_between_generator_pulses_keeps_phase():
    events = periodic_setup(period=300, run=True) + [
        Event("P", 1450, (0, command())),
        Event("P", 1700, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x03, 0x00))),
        Event("E", 16000),
    ]
    departures, model = predict(events)
    first = 1000 + STOP_BIT + EXECUTE_UPSTREAM + 1 + 300
    assert sorted(model.periodic_pulses) == [first, first + 300]
    executed = 1450 + STOP_BIT + EXECUTE_UPSTREAM
    assert model.command_pulses == {executed}
    stamps = sorted({hit_fields(packet)[1] for packet in hits_of(departures)})
    assert stamps == sorted([first, first + 300, executed])


def test_command_on_a_generator_pulse_is_one_request():
    first = 1000 + STOP_BIT + EXECUTE_UPSTREAM + 1 + 300
    start = first - STOP_BIT - EXECUTE_UPSTREAM
    events = periodic_setup(period=300, run=True) + [
        Event("P", start, (0, command())),
        Event("P", 1500, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x03, 0x00))),
        Event("E", 8000),
    ]
    hits = hits_of(predict(events)[0])
    assert len(hits) == 64
    assert {hit_fields(packet)[1:] for packet in hits} == {(first, 1, 0)}


def test_busy_channel_loses_command_trigger():
    executed = 1500 + STOP_BIT + EXECUTE_UPSTREAM
    events = periodic_setup() + [
        Event("P", 300, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x03))),
        Event("D", executed - 4, (7, 50)),
        Event("P", 1500, (0, command())),
        Event("E", 7000),
    ]
    hits = [hit_fields(packet) for packet in hits_of(predict(events)[0]) if field(packet, 10, 6) == 7]
    assert hits == [(7, executed - 4, 0, 1)]


def test_broadcast_command_is_forwarded_and_fired():
    packet = command(chip=BROADCAST_ID)
    events = periodic_setup() + [Event("P", 1500, (0, packet)), Event("E", 7000)]
    departures, model = predict(events)
    assert sorted(port for _, port, sent in departures if sent == packet) == [1, 2, 3]
    assert model.command_pulses == {1500 + STOP_BIT + EXECUTE_UPSTREAM}


def test_command_behind_another_is_refused():
    events = periodic_setup() + [
        Event("P", 1500, (1, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x08, 0x11))),
        Event("P", 1501, (0, command())),
        Event("E", 7000),
    ]
    with pytest.raises(CaseError):
        predict(events)
