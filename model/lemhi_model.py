import collections
import dataclasses

OWN_CHIP_ID = 5
BROADCAST_ID = 255
HIT_DEPTH = 6
LINK_CREDITS = 4
GROUPS = 4
CHANNELS_PER_GROUP = 16
PORTS = 4
FRAME_CYCLES = 66
FWD_TIMEOUT = 4096
FIFO_DEPTH = 1024
RELAY_DEPTH = 256
RECEIVE_QUEUE_DEPTH = 2
RESYNC_ONES = 65

TYPE_HIT = 0
TYPE_RESERVED = 1
TYPE_WRITE = 2
TYPE_READ = 3

TRIG_THRESHOLD = 0
TRIG_PERIODIC = 1
TRIG_EXTERNAL = 2

# nominal latencies where the specification leaves the cycle open
RX_QUEUE_DELAY = 67
CONFIG_REPLY_DELAY = 4
HIT_LINK_DELAY = 2
CREDIT_DELAY = 2
FIFO_WRITE_DELAY = 2
RESYNC_END = RESYNC_ONES + 3

# execution of a command with nothing ahead of it, in cycles after its stop bit
STOP_BIT = FRAME_CYCLES - 1
EXECUTE_UPSTREAM = 5
EXECUTE_DOWNSTREAM = 4
EXECUTE_BOUND = 32

TRIG_CMD_ADDRESS = 0x09

# margins that keep a case clear of those latencies
GUARD = 40
HOLD_MARGIN = 8
ORDER_MARGIN = 4
COMMAND_MARGIN = 8

MASK64 = (1 << 64) - 1

# error counters stop at their top, HIT_WRITES wraps
COUNTER_TOP = 0xFFFF
WRAPPING_COUNTERS = {"hit_writes"}


class CaseError(Exception):
    pass


def parity_ok(packet):
    return bin(packet & MASK64).count("1") % 2 == 1


def with_parity(packet):
    body = packet & ((1 << 63) - 1)
    if bin(body).count("1") % 2 == 0:
        body |= 1 << 63
    return body


def field(packet, low, width):
    return (packet >> low) & ((1 << width) - 1)


def packet_type(packet):
    return field(packet, 0, 2)


def packet_chip(packet):
    return field(packet, 2, 8)


def reserved_bits(packet):
    return field(packet, 59, 4)


def config_address(packet):
    return field(packet, 10, 10)


def config_data(packet):
    return field(packet, 20, 8)


def hit_packet(chip, channel, timestamp, code, trigger, lost):
    body = TYPE_HIT
    body |= (chip & 0xFF) << 2
    body |= (channel & 0x3F) << 10
    body |= (timestamp & 0xFFFFFFFF) << 16
    body |= (code & 0xFF) << 48
    body |= (trigger & 0x3) << 56
    body |= (1 if lost else 0) << 58
    return with_parity(body)


def config_packet(kind, chip, address, data=0):
    body = kind | (chip & 0xFF) << 2 | (address & 0x3FF) << 10 | (data & 0xFF) << 20
    return with_parity(body)


def reply_packet(command, chip, data):
    body = command & ~((0xFF << 2) | (0xFF << 20) | (1 << 63))
    body |= TYPE_READ | (chip & 0xFF) << 2 | (data & 0xFF) << 20
    return with_parity(body)


def receive_error(packet):
    if not parity_ok(packet):
        return "parity"
    if reserved_bits(packet):
        return "reserved"
    return None


def source_class(packet, chip=OWN_CHIP_ID):
    if packet_chip(packet) == chip and packet_type(packet) == TYPE_HIT:
        return "hit"
    if packet_chip(packet) == chip and packet_type(packet) == TYPE_READ:
        return "reply"
    return "relayed"


def sar_steps(vin):
    # afe_dac after E1 .. E9; comp at edge k answers the code launched at edge k-1
    dac = 0x80
    trace = [dac]
    for bit in range(7, -1, -1):
        comp = 1 if vin >= dac else 0
        dac = (dac & ~(1 << bit)) | (comp << bit)
        if bit > 0:
            dac |= 1 << (bit - 1)
        trace.append(dac)
    return trace


def sar_convert(vin):
    return sar_steps(vin)[-1]


@dataclasses.dataclass
class Event:
    kind: str
    cycle: int
    args: tuple = ()

    def line(self):
        if self.kind == "D":
            channel, vin = self.args
            return f"D {self.cycle} {channel} {vin}"
        if self.kind == "X":
            return f"X {self.cycle}"
        if self.kind == "P":
            port, packet = self.args
            return f"P {self.cycle} {port} {packet:016x}"
        if self.kind == "H":
            port, value = self.args
            return f"H {self.cycle} {port} {value}"
        if self.kind == "E":
            return f"E {self.cycle}"
        raise ValueError(self.kind)


def parse_stim(text):
    events = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        kind, cycle = words[0], int(words[1])
        if kind == "D":
            args = (int(words[2]), int(words[3]))
        elif kind == "P":
            args = (int(words[2]), int(words[3], 16))
        elif kind == "H":
            args = (int(words[2]), int(words[3]))
        elif kind in ("X", "E"):
            args = ()
        else:
            raise ValueError(f"unknown stimulus line: {line}")
        events.append(Event(kind, cycle, args))
    return events


def format_stim(events):
    return "".join(event.line() + "\n" for event in events)


def format_expect(departures):
    return "".join(f"{port} {packet:016x}\n" for _, port, packet in departures)


def compare_ports(expected, seen, chip=OWN_CHIP_ID):
    # same multiset per port, same order within each source class
    problems = []
    for port in range(PORTS):
        want = [packet for p, packet in expected if p == port]
        got = [packet for p, packet in seen if p == port]
        if collections.Counter(want) != collections.Counter(got):
            problems.append(f"port {port}: packets differ")
            continue
        for name in ("hit", "reply", "relayed"):
            want_order = [x for x in want if source_class(x, chip) == name]
            got_order = [x for x in got if source_class(x, chip) == name]
            if want_order != got_order:
                problems.append(f"port {port}: order of {name} packets differs")
    return problems


class Channel:
    def __init__(self):
        self.trim = 0x20
        self.control = 0x0F
        self.vin = 0
        self.ready = 0
        self.lost = False
        self.buffer = collections.deque()
        self.conversion = None
        self.changes = []

    def status(self, cycle):
        busy = 1 if cycle < self.ready else 0
        return busy | (len(self.buffer) & 7) << 1 | (1 if self.lost else 0) << 4


class Group:
    def __init__(self, number):
        self.number = number
        self.reset_length = 2
        self.trigger_enable = 0
        self.channels = [Channel() for _ in range(CHANNELS_PER_GROUP)]
        self.credits = LINK_CREDITS
        self.stored = 0
        self.credit_returns = collections.deque()
        self.last_grant = CHANNELS_PER_GROUP - 1

    def read(self, address, cycle):
        if address == 0x00:
            return self.reset_length
        if address == 0x01:
            return self.trigger_enable
        if address >= 0x40:
            channel = self.channels[(address - 0x40) >> 2]
            register = address & 3
            if register == 0:
                return channel.trim
            if register == 1:
                return channel.control
            if register == 2:
                return channel.status(cycle)
        return 0

    def write(self, address, data):
        if address == 0x00:
            self.reset_length = data
        elif address == 0x01:
            self.trigger_enable = data & 0x7
        elif address >= 0x40:
            channel = self.channels[(address - 0x40) >> 2]
            register = address & 3
            if register == 0:
                channel.trim = data & 0x3F
            elif register == 1:
                channel.control = data & 0xF


class Transmitter:
    def __init__(self):
        self.packet = None
        self.frame_end = 0
        self.hold_changes = []

    def held(self, cycle):
        value = 0
        for when, level in self.hold_changes:
            if when <= cycle:
                value = level
        return value


class LemhiModel:
    def __init__(self, chip_id=OWN_CHIP_ID, hit_depth=HIT_DEPTH):
        self.chip_id = chip_id
        self.hit_depth = hit_depth
        self.groups = [Group(g) for g in range(GROUPS)]

        # global registers
        self.upstream = 0
        self.upstream_written = False
        self.port_enable = 0xF
        self.trigger_control = 0
        self.period = 0
        self.period_shadow = [0, 0, 0]
        self.period_count = 0
        self.scratch = 0
        self.holding = 0
        self.counters = {("rx_err", p): 0 for p in range(PORTS)}
        self.counters.update({("tx_drop", p): 0 for p in range(PORTS)})
        self.counters[("relay_drop", 0)] = 0
        self.counters[("hit_writes", 0)] = 0
        self.counter_changes = collections.defaultdict(list)

        # hit path
        self.requests = collections.defaultdict(lambda: collections.defaultdict(set))
        self.vin_changes = collections.defaultdict(list)
        self.writes = collections.defaultdict(list)
        self.top_queues = [collections.deque() for _ in range(GROUPS)]
        self.last_group = GROUPS - 1
        self.external_edges = set()
        self.external_taken = set()
        self.periodic_pulses = set()
        self.command_pulses = set()
        self.period_restart = None
        self.phase_known = True
        self.fifo = collections.deque()

        # relay path
        self.receive_queues = [collections.deque() for _ in range(PORTS)]
        self.queue_busy_until = [0] * PORTS
        self.last_frame_start = [-FRAME_CYCLES] * PORTS
        self.last_good_start = [-RX_QUEUE_DELAY - HOLD_MARGIN] * PORTS
        self.last_relay_write = None
        self.arrivals = collections.defaultdict(list)
        self.head_state = [None] * PORTS
        self.relay_buffer = collections.deque()
        self.relay_last_port = PORTS - 1
        self.config_last_port = PORTS - 1
        self.config_busy_until = 0
        self.replies = [None] * PORTS
        self.last_reply = [-3 * FRAME_CYCLES] * PORTS
        self.transmitters = [Transmitter() for _ in range(PORTS)]
        self.upstream_last_source = 2
        self.departures = []
        self.volatile_reads = []
        self.config_effects = []
        self.command_times = []
        self.executions = []

    # configuration registers

    def counter_for(self, address):
        if 0x10 <= address <= 0x17:
            return ("rx_err", (address - 0x10) >> 1)
        if 0x18 <= address <= 0x1F:
            return ("tx_drop", (address - 0x18) >> 1)
        if address in (0x20, 0x21):
            return ("relay_drop", 0)
        if address in (0x22, 0x23):
            return ("hit_writes", 0)
        return None

    def count(self, key, cycle):
        if key[0] in WRAPPING_COUNTERS:
            self.counters[key] = (self.counters[key] + 1) & COUNTER_TOP
        elif self.counters[key] < COUNTER_TOP:
            self.counters[key] += 1
        self.counter_changes[key].append(cycle)

    def read_register(self, address, cycle):
        if address < 0x100:
            counter = self.counter_for(address)
            if counter:
                self.volatile_reads.append((cycle, "counter", counter))
                if address & 1:
                    return self.holding
                value = self.counters[counter]
                self.holding = value >> 8
                return value & 0xFF
            if address == 0x00:
                return self.chip_id
            if address == 0x01:
                return self.upstream
            if address == 0x02:
                return self.port_enable
            if address == 0x03:
                return self.trigger_control
            if 0x04 <= address <= 0x07:
                return (self.period >> (8 * (address - 0x04))) & 0xFF
            if address == 0x08:
                return self.scratch
            return 0
        if address < 0x180:
            group, local = 0, address & 0x7F
        elif address >= 0x200:
            group, local = (address >> 7) & 3, address & 0x7F
        else:
            return 0
        if local >= 0x40 and local & 3 == 2:
            self.volatile_reads.append((cycle, "status", (group, (local - 0x40) >> 2)))
        return self.groups[group].read(local, cycle)

    def write_register(self, address, data, cycle, exact=False):
        if address < 0x100:
            counter = self.counter_for(address)
            if counter and not address & 1:
                self.counters[counter] = 0
                self.counter_changes[counter].append(cycle)
            elif address == 0x01:
                self.upstream = data & 3
                self.upstream_written = True
            elif address == 0x02:
                self.port_enable = data & 0xF
            elif address == 0x03:
                if data & 1 and not self.trigger_control & 1:
                    self.restart_period(cycle, exact)
                self.trigger_control = data & 3
                if not exact:
                    self.config_effects.append(cycle)
            elif 0x04 <= address <= 0x06:
                self.period_shadow[address - 0x04] = data
            elif address == 0x07:
                shadow = self.period_shadow
                self.period = shadow[0] | shadow[1] << 8 | shadow[2] << 16 | data << 24
                self.restart_period(cycle, exact)
                if not exact:
                    self.config_effects.append(cycle)
            elif address == 0x08:
                self.scratch = data
            elif address == TRIG_CMD_ADDRESS and data & 1:
                if not exact:
                    raise CaseError(f"command trigger executed at cycle {cycle} behind other traffic")
                self.command_pulses.add(cycle)
            return
        if address < 0x180:
            targets, local = range(GROUPS), address & 0x7F
        elif address >= 0x200:
            targets, local = [(address >> 7) & 3], address & 0x7F
        else:
            return
        for group in targets:
            self.groups[group].write(local, data)
        self.config_effects.append(cycle)

    def restart_period(self, cycle, exact):
        # the count starts in the cycle after the write, so the first pulse comes N cycles after that
        self.period_count = 0
        self.period_restart = cycle + 1
        self.phase_known = exact

    def execute(self, command, port, cycle, exact=False):
        address = config_address(command)
        if packet_type(command) == TYPE_WRITE:
            self.write_register(address, config_data(command), cycle, exact)
            return None
        value = self.read_register(address, cycle)
        return reply_packet(command, self.chip_id, value)

    # stimulus

    def apply_event(self, event):
        cycle = event.cycle
        if event.kind == "D":
            channel, vin = event.args
            group, local = divmod(channel, CHANNELS_PER_GROUP)
            self.vin_changes[channel].append((cycle, vin))
            self.requests[cycle + 2][(group, local)].add(TRIG_THRESHOLD)
        elif event.kind == "X":
            self.external_edges.add(cycle + 2)
        elif event.kind == "P":
            port, packet = event.args
            self.receive_frame(port, packet, cycle)
        elif event.kind == "H":
            port, value = event.args
            self.transmitters[port].hold_changes.append((cycle, value))

    def receive_frame(self, port, packet, cycle):
        if cycle < RESYNC_END:
            raise CaseError(f"frame on port {port} at cycle {cycle} starts during resync")
        if cycle < self.last_frame_start[port] + FRAME_CYCLES:
            raise CaseError(f"frames overlap on port {port} at cycle {cycle}")
        queued = self.receive_queues[port] or self.queue_busy_until[port] > cycle - HOLD_MARGIN
        if queued or cycle < self.last_good_start[port] + RX_QUEUE_DELAY + HOLD_MARGIN:
            raise CaseError(f"frame on port {port} at cycle {cycle} may meet relay_rx_hold")
        if port != self.upstream and self.upstream_written:
            if RELAY_DEPTH - len(self.relay_buffer) < 16 + 2:
                raise CaseError(f"frame on port {port} at cycle {cycle} would meet relay buffer hold")
        self.last_frame_start[port] = cycle
        if receive_error(packet) is None:
            self.last_good_start[port] = cycle
        self.arrivals[cycle + RX_QUEUE_DELAY].append((port, packet, cycle + STOP_BIT))

    # hit path

    def vin_at(self, channel, cycle):
        value = 0
        for when, vin in self.vin_changes[channel]:
            if when <= cycle:
                value = vin
        return value

    def channel_step(self, cycle):
        pending = self.requests.pop(cycle, {})
        common = set()
        if cycle - 2 in self.external_taken:
            common.add(TRIG_EXTERNAL)
        if cycle - 2 in self.periodic_pulses or cycle - 2 in self.command_pulses:
            common.add(TRIG_PERIODIC)
        writes = set(self.writes.pop(cycle, []))
        if common:
            targets = [(g, c) for g in range(GROUPS) for c in range(CHANNELS_PER_GROUP)]
        else:
            targets = sorted(set(pending) | writes)

        for number, local in targets:
            group = self.groups[number]
            channel = group.channels[local]
            kinds = pending.get((number, local), set()) | common
            lost_now, conversion = self.trigger(group, local, channel, kinds, cycle)

            # write first, so a trigger lost in the write cycle flags the next hit
            if (number, local) in writes:
                channel.buffer.append((cycle + 1, channel.conversion["hit"], channel.lost))
                group.stored += 1
                channel.lost = False
                channel.conversion = None
                channel.changes.append(cycle)
            if conversion:
                channel.conversion = conversion
                self.writes[cycle + 10].append((number, local))
            if lost_now:
                channel.lost = True
                channel.changes.append(cycle)

    def trigger(self, group, local, channel, kinds, cycle):
        enabled = [
            kind for kind in kinds
            if group.trigger_enable >> kind & 1 and channel.control & 1 and channel.control >> (1 + kind) & 1
        ]
        if not enabled:
            return False, None
        stored = len(channel.buffer) + (1 if channel.conversion else 0)
        if cycle < channel.ready or stored >= self.hit_depth:
            return True, None
        # the lower types of a coincidence count as lost, so the hit just taken carries the flag
        kind = max(enabled)
        number = CHANNELS_PER_GROUP * group.number + local
        vin = self.vin_at(number, cycle + 1)
        code = sar_convert(vin)
        timestamp = (cycle - 2) & 0xFFFFFFFF
        channel.ready = cycle + 10 + max(group.reset_length, 1)
        channel.changes.append(cycle)
        return len(enabled) > 1, {"hit": (number, timestamp, code, kind)}

    def top_trigger_step(self, cycle):
        if cycle in self.external_edges and self.trigger_control & 2:
            self.external_taken.add(cycle)
        if self.period_restart == cycle:
            self.period_count = 0
            return
        if self.trigger_control & 1 and self.period > 0:
            self.period_count += 1
            if self.period_count >= self.period:
                if not self.phase_known:
                    raise CaseError(f"periodic pulse at cycle {cycle} depends on when the generator was started")
                self.period_count = 0
                self.periodic_pulses.add(cycle)

    def arbiter_step(self, cycle):
        for group in self.groups:
            while group.credit_returns and group.credit_returns[0] <= cycle:
                group.credit_returns.popleft()
                group.credits += 1
            if group.credits == 0 or group.stored == 0:
                continue
            for step in range(1, CHANNELS_PER_GROUP + 1):
                local = (group.last_grant + step) % CHANNELS_PER_GROUP
                channel = group.channels[local]
                if channel.buffer and channel.buffer[0][0] <= cycle:
                    _, hit, lost = channel.buffer.popleft()
                    channel.changes.append(cycle)
                    group.stored -= 1
                    group.last_grant = local
                    group.credits -= 1
                    self.top_queues[group.number].append((cycle + HIT_LINK_DELAY, hit, lost))
                    break

    def collector_step(self, cycle):
        for step in range(1, GROUPS + 1):
            number = (self.last_group + step) % GROUPS
            queue = self.top_queues[number]
            if queue and queue[0][0] <= cycle:
                _, (channel, timestamp, code, kind), lost = queue.popleft()
                self.last_group = number
                self.groups[number].credit_returns.append(cycle + CREDIT_DELAY)
                packet = hit_packet(self.chip_id, channel, timestamp, code, kind, lost)
                self.fifo.append((cycle + FIFO_WRITE_DELAY, packet))
                self.count(("hit_writes", 0), cycle + FIFO_WRITE_DELAY)
                if len(self.fifo) > FIFO_DEPTH - 64:
                    raise CaseError(f"hit FIFO nearly full at cycle {cycle}")
                break

    # relay path

    def is_command(self, packet):
        return packet_type(packet) in (TYPE_WRITE, TYPE_READ) and packet_chip(packet) == self.chip_id

    def router_step(self, cycle):
        for port, packet, stop in self.arrivals.pop(cycle, []):
            problem = receive_error(packet)
            if problem:
                self.count(("rx_err", port), cycle)
                continue
            if len(self.receive_queues[port]) >= RECEIVE_QUEUE_DEPTH:
                raise CaseError(f"receive queue overflow on port {port} at cycle {cycle}")
            self.receive_queues[port].append((packet, stop, cycle))

        for port in range(PORTS):
            if self.receive_queues[port] and self.head_state[port] is None:
                packet, stop, arrival = self.receive_queues[port][0]
                self.head_state[port] = self.classify(port, packet, cycle)
                delay = EXECUTE_UPSTREAM if port == self.upstream else EXECUTE_DOWNSTREAM
                self.head_state[port]["due"] = stop + delay
                self.head_state[port]["clear"] = arrival == cycle

        self.configuration_step(cycle)
        self.load_replies(cycle)
        self.forwarding_step(cycle)
        self.relay_write_step(cycle)

        for port in range(PORTS):
            state = self.head_state[port]
            if state and not state["command"] and not state["targets"] and not state["relay"]:
                self.receive_queues[port].popleft()
                self.head_state[port] = None
                self.queue_busy_until[port] = cycle + 1

    def classify(self, port, packet, cycle):
        state = {"packet": packet, "start": cycle, "command": False, "targets": set(), "relay": False}
        kind = packet_type(packet)
        if self.is_command(packet):
            state["command"] = True
        elif port == self.upstream:
            if kind == TYPE_WRITE and packet_chip(packet) == BROADCAST_ID:
                state["command"] = True
            state["targets"] = {
                p for p in range(PORTS) if p != self.upstream and self.port_enable >> p & 1
            }
        else:
            state["relay"] = True
        return state

    def configuration_step(self, cycle):
        if cycle < self.config_busy_until:
            return
        for step in range(1, PORTS + 1):
            port = (self.config_last_port + step) % PORTS
            state = self.head_state[port]
            if not state or not state["command"]:
                continue
            if cycle < state["due"]:
                continue
            packet = state["packet"]
            answered = packet_type(packet) == TYPE_READ
            if answered and self.replies[port] is not None:
                continue
            # a reply can wait up to three frames for the upstream merge, and a read behind it would hold the port
            if answered and cycle < self.last_reply[port] + 3 * FRAME_CYCLES:
                raise CaseError(f"read on port {port} at cycle {cycle} may wait for the reply register")
            for when, other in self.command_times:
                if other != port and cycle - when < COMMAND_MARGIN:
                    raise CaseError(f"commands from ports {other} and {port} meet at cycle {cycle}")
            self.command_times.append((cycle, port))
            exact = state["clear"] and cycle == state["due"]
            self.executions.append((cycle, port, exact))
            reply = self.execute(packet, port, cycle, exact)
            if reply is not None:
                self.replies[port] = (cycle + CONFIG_REPLY_DELAY, reply)
                self.last_reply[port] = cycle + CONFIG_REPLY_DELAY
            state["command"] = False
            self.config_last_port = port
            self.config_busy_until = cycle + CONFIG_REPLY_DELAY + 1
            return

    def load_replies(self, cycle):
        for port in range(PORTS):
            if port == self.upstream or self.replies[port] is None:
                continue
            ready, reply = self.replies[port]
            if ready <= cycle and self.transmitters[port].packet is None:
                self.transmitters[port].packet = reply
                self.replies[port] = None

    def forwarding_step(self, cycle):
        state = self.head_state[self.upstream]
        if not state or not state["targets"]:
            return
        for port in sorted(state["targets"]):
            if self.transmitters[port].packet is None:
                self.transmitters[port].packet = state["packet"]
                state["targets"].discard(port)
        if state["targets"] and cycle - state["start"] >= FWD_TIMEOUT:
            for port in state["targets"]:
                self.count(("tx_drop", port), cycle)
            state["targets"] = set()

    def relay_write_step(self, cycle):
        for step in range(1, PORTS + 1):
            port = (self.relay_last_port + step) % PORTS
            state = self.head_state[port]
            if not state or not state["relay"]:
                continue
            previous = self.last_relay_write
            if previous and previous[0] != port and state["start"] - previous[1] < ORDER_MARGIN:
                raise CaseError(f"relayed frames on ports {previous[0]} and {port} meet at cycle {cycle}")
            self.last_relay_write = (port, state["start"])
            if len(self.relay_buffer) >= RELAY_DEPTH:
                if self.upstream_written:
                    raise CaseError(f"relay buffer full at cycle {cycle}")
                self.count(("relay_drop", 0), cycle)
            else:
                self.relay_buffer.append(state["packet"])
            state["relay"] = False
            self.relay_last_port = port
            return

    def transmit_step(self, cycle):
        upstream = self.transmitters[self.upstream]
        if upstream.packet is None:
            sources = [
                self.relay_buffer[0] if self.relay_buffer else None,
                self.fifo[0][1] if self.fifo and self.fifo[0][0] <= cycle else None,
            ]
            reply = self.replies[self.upstream]
            sources.append(reply[1] if reply and reply[0] <= cycle else None)
            for step in range(1, 4):
                source = (self.upstream_last_source + step) % 3
                if sources[source] is None:
                    continue
                upstream.packet = sources[source]
                if source == 0:
                    self.relay_buffer.popleft()
                elif source == 1:
                    self.fifo.popleft()
                else:
                    self.replies[self.upstream] = None
                self.upstream_last_source = source
                break

        for port, transmitter in enumerate(self.transmitters):
            if transmitter.packet is None or transmitter.frame_end > cycle:
                continue
            if transmitter.held(cycle - 2):
                continue
            self.departures.append((cycle, port, transmitter.packet))
            transmitter.frame_end = cycle + FRAME_CYCLES
            transmitter.packet = None

    # run

    def busy(self):
        if self.fifo or self.relay_buffer or self.arrivals:
            return True
        if any(self.receive_queues) or any(r is not None for r in self.replies):
            return True
        if any(t.packet is not None for t in self.transmitters):
            return True
        if any(self.top_queues):
            return True
        for group in self.groups:
            for channel in group.channels:
                if channel.buffer or channel.conversion:
                    return True
        return False

    def run(self, events, end=None):
        events = sorted(events, key=lambda event: event.cycle)
        stop = [event.cycle for event in events if event.kind == "E"]
        end = end if end is not None else (stop[0] if stop else None)
        if end is None:
            raise CaseError("stimulus has no end")
        self.check_disc_spacing(events)

        by_cycle = collections.defaultdict(list)
        for event in events:
            by_cycle[event.cycle].append(event)
        for cycle in range(end + 1):
            for event in by_cycle.get(cycle, []):
                self.apply_event(event)
            self.top_trigger_step(cycle)
            self.channel_step(cycle)
            self.arbiter_step(cycle)
            self.collector_step(cycle)
            self.router_step(cycle)
            self.transmit_step(cycle)

        if self.busy():
            raise CaseError(f"traffic has not drained by cycle {end}")
        last = max((cycle for cycle, _, _ in self.departures), default=0)
        if last + FRAME_CYCLES > end:
            raise CaseError(f"a frame is still leaving at cycle {end}")
        self.check_guards(events)
        return self.departures

    def check_disc_spacing(self, events):
        last = {}
        for event in events:
            if event.kind != "D":
                continue
            channel = event.args[0]
            if channel in last and event.cycle - last[channel] < 6:
                raise CaseError(f"discriminator of channel {channel} pulses too close at cycle {event.cycle}")
            last[channel] = event.cycle

    def check_guards(self, events):
        requests = [event.cycle + 2 for event in events if event.kind == "D"]
        requests += [event.cycle + 4 for event in events if event.kind == "X"]
        for effect in self.config_effects:
            for request in requests:
                if abs(request - effect) < GUARD:
                    raise CaseError(f"trigger at cycle {request} too close to a setting changed at cycle {effect}")
        for cycle, kind, key in self.volatile_reads:
            if kind == "counter":
                changes = self.counter_changes[key]
            else:
                group, local = key
                changes = self.groups[group].channels[local].changes
            for change in changes:
                if abs(change - cycle) < GUARD:
                    raise CaseError(f"read at cycle {cycle} of {key} too close to a change at cycle {change}")


def predict(events, chip_id=OWN_CHIP_ID, hit_depth=HIT_DEPTH):
    model = LemhiModel(chip_id, hit_depth)
    departures = model.run(events)
    return sorted(departures, key=lambda item: (item[0], item[1])), model
