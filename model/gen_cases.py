#!/usr/bin/env python3
import pathlib
import random

from lemhi_model import (
    BROADCAST_ID,
    OWN_CHIP_ID,
    TYPE_HIT,
    TYPE_READ,
    TYPE_RESERVED,
    TYPE_WRITE,
    Event,
    config_packet,
    format_expect,
    format_stim,
    predict,
    with_parity,
)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
END_LIMIT = 30000
READ_SPACING = 250
DRAIN_MARGIN = 300


def channel_address(channel, register):
    group, local = divmod(channel, 16)
    return 0x200 | group << 7 | (0x40 + 4 * local + register)


def group_address(group, register):
    return 0x200 | group << 7 | register


def random_packet(rng, kind, chips):
    body = rng.getrandbits(59) & ~0x3FF
    body |= kind | rng.choice(chips) << 2
    return with_parity(body)


def bad_parity(packet):
    return packet ^ (1 << 63)


class Case:
    def __init__(self):
        self.events = []

    def packet(self, cycle, port, packet):
        self.events.append(Event("P", cycle, (port, packet)))

    def write(self, cycle, address, data, port=0, chip=OWN_CHIP_ID):
        self.packet(cycle, port, config_packet(TYPE_WRITE, chip, address, data))

    def read(self, cycle, address, port=0, chip=OWN_CHIP_ID):
        self.packet(cycle, port, config_packet(TYPE_READ, chip, address))

    def disc(self, cycle, channel, vin):
        self.events.append(Event("D", cycle, (channel, vin)))

    def external(self, cycle):
        self.events.append(Event("X", cycle))

    def finish(self):
        events = sorted(self.events, key=lambda event: event.cycle)
        departures, _ = predict(events + [Event("E", END_LIMIT)])
        last = max(cycle for cycle, _, _ in departures)
        end = -(-(last + 66 + DRAIN_MARGIN) // 100) * 100
        events.append(Event("E", end))
        departures, _ = predict(events)
        return events, departures


def basic_case():
    rng = random.Random(1)
    case = Case()

    # trigger enables
    case.write(100, 0x101, 0x05, chip=BROADCAST_ID)
    case.write(250, 0x003, 0x02)
    case.write(400, channel_address(40, 1), 0x07)
    case.write(550, channel_address(17, 1), 0x0D)
    case.write(700, channel_address(21, 0), rng.randrange(64))
    case.write(850, 0x008, rng.randrange(256))

    # traffic for other chips
    case.read(1000, 0x008, chip=7)
    case.write(1150, 0x101, 0x03, chip=9)

    # last grant in every group on its channel 15, so the burst below starts at channel 0
    for index, channel in enumerate((15, 31, 47, 63)):
        case.disc(1500 + 40 * index, channel, 0)
    case.external(1800)

    # full code range over all four groups
    vins = [0, 1, 127, 128, 254, 255] + [rng.randrange(256) for _ in range(8)]
    channels = rng.sample([c for c in range(64) if c != 17], len(vins))
    for index, (channel, vin) in enumerate(zip(channels, vins)):
        case.disc(2200 + 40 * index, channel, vin)

    # threshold disabled on channel 17
    case.disc(2800, 17, rng.randrange(256))

    # read back
    reads = [0x000, 0x008, channel_address(21, 0), channel_address(22, 0), 0x101, group_address(3, 1),
             channel_address(40, 1), channel_address(5, 2), 0x002, 0x00F, 0x180]
    for index, address in enumerate(reads):
        case.read(3000 + READ_SPACING * index, address)

    # hits written into the FIFO, then cleared by a write of the low byte
    done = 3000 + READ_SPACING * len(reads)
    case.read(done, 0x022)
    case.read(done + READ_SPACING, 0x023)
    case.write(done + 2 * READ_SPACING, 0x022, 0x00)
    case.read(done + 3 * READ_SPACING, 0x022)
    return case.finish()


def relay_case():
    rng = random.Random(2)
    case = Case()
    others = [c for c in range(255) if c != OWN_CHIP_ID]
    kinds = [TYPE_HIT, TYPE_RESERVED, TYPE_WRITE, TYPE_READ]

    case.write(100, 0x101, 0x01)

    # relayed traffic, ports staggered so the relay buffer order is fixed
    for round_number in range(6):
        for port in (1, 2, 3):
            cycle = 300 + 200 * round_number + 41 * port
            case.packet(cycle, port, random_packet(rng, rng.choice(kinds), others))
    case.write(1550, 0x008, 0xA5, port=1, chip=BROADCAST_ID)

    # receive errors
    case.packet(1700, 2, bad_parity(random_packet(rng, TYPE_HIT, others)))
    case.packet(1766, 2, random_packet(rng, TYPE_HIT, others))
    case.packet(1750, 1, bad_parity(random_packet(rng, TYPE_RESERVED, others)))
    case.packet(1900, 0, bad_parity(config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x008, 0x3C)))
    case.packet(1811, 3, with_parity(random_packet(rng, TYPE_HIT, others) | 1 << 61))
    case.packet(2011, 3, with_parity(config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x008, 0x11) | 1 << 59))
    case.packet(2100, 2, bad_parity(random_packet(rng, TYPE_READ, others)))

    # commands for other chips, forwarded on every downstream port
    forwarded = [
        config_packet(TYPE_WRITE, 9, 0x101, 0x07),
        config_packet(TYPE_READ, 12, 0x010),
        config_packet(TYPE_READ, BROADCAST_ID, 0x008),
        random_packet(rng, TYPE_HIT, others),
        random_packet(rng, TYPE_RESERVED, others),
    ]
    for index, packet in enumerate(forwarded):
        case.packet(2200 + 150 * index, 0, packet)

    # commands for this chip from downstream ports
    case.write(3000, 0x008, 0x5A, port=3)
    case.read(3200, 0x008, port=2)
    case.read(3300, 0x002, port=1)

    # local hits mixed with relayed traffic
    for index, channel in enumerate((2, 19, 44)):
        case.disc(3100 + 60 * index, channel, rng.randrange(256))
    case.packet(3120, 1, random_packet(rng, TYPE_HIT, others))
    case.packet(3250, 3, random_packet(rng, TYPE_RESERVED, others))

    # error and drop counters
    counter_reads = [0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x1A, 0x20, 0x008]
    for index, address in enumerate(counter_reads):
        case.read(3600 + READ_SPACING * index, address)
    case.write(6400, 0x14, 0x00)
    case.read(6550, 0x14)
    case.read(6800, 0x16)
    return case.finish()


def triggers_case():
    case = Case()

    # settings
    case.write(100, 0x101, 0x05)
    case.write(250, 0x003, 0x02)
    case.write(400, group_address(1, 0), 5)
    case.write(550, channel_address(50, 1), 0x0E)
    case.write(700, channel_address(9, 1), 0x0D)

    # external burst with a coincident discriminator edge on channel 6 and a lost one on channel 7
    for index, channel in enumerate((15, 31, 47, 63)):
        case.disc(1000 + 40 * index, channel, 0)
    case.external(1300)
    case.disc(1302, 6, 77)
    case.disc(1303, 7, 0)

    # lost during a conversion is reported by that conversion
    case.disc(2000, 3, 10)
    case.disc(2006, 3, 10)

    # last busy and first free cycle with the default reset length
    case.disc(2100, 35, 99)
    case.disc(2112, 35, 200)
    case.disc(2150, 36, 30)
    case.disc(2161, 36, 30)
    case.disc(2400, 36, 31)

    # group 1 runs a reset length of 5: lost after the write, then the first free cycle
    case.disc(2200, 22, 50)
    case.disc(2213, 22, 50)
    case.read(2350, channel_address(22, 2))
    case.disc(2900, 22, 180)
    case.disc(3000, 25, 60)
    case.disc(3015, 25, 61)

    # disabled channel and disabled threshold
    case.disc(3100, 50, 123)
    case.disc(3150, 9, 45)
    case.read(3200, channel_address(50, 2))

    # settings read back
    for index, address in enumerate((0x100, group_address(1, 0), 0x003, channel_address(9, 1))):
        case.read(3500 + READ_SPACING * index, address)

    # command triggers into group 2, channel 40 with its periodic trigger disabled
    case.write(4600, group_address(2, 1), 0x07)
    case.write(4750, channel_address(40, 1), 0x0B)
    case.write(4900, 0x009, 0x01)
    case.write(5100, 0x009, 0xFE)
    case.disc(5360, 35, 140)
    case.write(5300, 0x009, 0x03, port=2)
    case.disc(5375, 33, 90)
    case.disc(5367, 34, 60)
    case.disc(5369, 36, 20)
    case.read(5500, 0x009)

    # generator at 150 cycles with a broadcast command between its pulses and another on one of them
    for index, data in enumerate((150, 0, 0, 0)):
        case.write(5650 + 150 * index, 0x004 + index, data)
    case.write(6250, 0x003, 0x03)
    case.write(6450, 0x009, 0x01, chip=BROADCAST_ID)
    case.write(6701, 0x009, 0x01)
    case.write(6900, 0x003, 0x02)
    case.read(7100, 0x003)
    case.read(7350, 0x007)
    return case.finish()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, build in (("basic", basic_case), ("relay", relay_case), ("triggers", triggers_case)):
        events, departures = build()
        (CASES / f"{name}.stim").write_text(format_stim(events))
        (CASES / f"{name}.expect").write_text(format_expect(departures))
        print(f"{name}: {len(events) - 1} events, {len(departures)} packets, end at cycle {events[-1].cycle}")


if __name__ == "__main__":
    main()
