#!/usr/bin/env python3
import argparse
import random
import sys

PORTS = 4
BANKS = 4
SETS = 32
WAYS = 4
SLOTS = 256
ENTRIES = 64
FILL_BUFFER_LINES = 2

ID_VALUE = 0x4E46_4301
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_BIST = 0x00C
REG_ERROR = 0x010
REG_SCRATCH = 0x014
REG_ERRCOUNT = 0x018
COUNT_LIMIT = 255

OFF, UP_RESET, UP_WALK, ON, DRAIN, DOWN, BIST, BIST_RESET = range(8)
STRAY_LINE = (1 << 26) - 1


class ModelError(Exception):
    pass


# address fields

def make_line(bank, set_index, tag):
    return ((tag & 0x7FFFF) << 7) | ((set_index & 0x1F) << 2) | (bank & 0x3)


def bank_of(line):
    return line & 0x3


def set_of(line):
    return (line >> 2) & 0x1F


def tag_of(line):
    return line >> 7


def port_of(slot):
    return slot >> 6


# l1 data, unique in every word, with every bit varying from line to line
def line_data(line, beat):
    data = 0
    for word in range(8):
        seed = (line << 4) | (beat << 3) | word
        product = (seed * 0x9E3779B1) & 0xFFFFFFFF
        data |= (product ^ (product >> 16) ^ 0xA5A55A5A) << (32 * word)
    return data


class Scoreboard:
    """Rules that every run of the coalescer must keep, checked event by event."""

    def __init__(self):
        self.waiting = {}
        self.resident = {}
        self.missed = set()
        self.outstanding = [dict() for _ in range(BANKS)]
        self.credits = [0] * BANKS
        self.answered = 0

    # requests and returns
    def accept(self, slot, line):
        if slot in self.waiting:
            raise ModelError(f"slot {slot} sent a second request")
        self.waiting[slot] = [line, [False, False]]

    def beat(self, port, beat, data, mask):
        if mask == 0:
            raise ModelError(f"port {port} beat {beat} carries an empty mask")
        lines = set()
        for bit in range(64):
            if not (mask >> bit) & 1:
                continue
            slot = 64 * port + bit
            if slot not in self.waiting:
                raise ModelError(f"port {port} beat {beat}: mask bit of slot {slot}, which waits for nothing")
            line, seen = self.waiting[slot]
            if seen[beat]:
                raise ModelError(f"slot {slot} receives beat {beat} of line {line:07x} a second time")
            if data != line_data(line, beat):
                raise ModelError(f"port {port} beat {beat}: data for slot {slot} is not line {line:07x}")
            if line not in self.missed:
                raise ModelError(f"slot {slot}: line {line:07x} returned without a miss since the last tag walk")
            lines.add(line)
            seen[beat] = True
            if all(seen):
                del self.waiting[slot]
                self.answered += 1
        if len(lines) > 1:
            raise ModelError(f"port {port} beat {beat} carries slots of different lines")

    # miss and fill link of one bank
    def miss(self, bank, entry, line):
        if entry in self.outstanding[bank]:
            raise ModelError(f"bank {bank}: second miss on entry {entry} before its fill")
        set_index = set_of(line)
        ways, sure = self.resident.setdefault((bank, set_index), [0, set()])
        if line in sure:
            raise ModelError(f"bank {bank}: miss for line {line:07x}, which is resident or in flight")
        held = sum(1 for other in self.outstanding[bank].values() if set_of(other) == set_index)
        if held + 1 > WAYS:
            raise ModelError(f"bank {bank}: {held + 1} misses outstanding in set {set_index}, more than its ways")
        # an invalid way is taken first, and once the set is full any line but its own may go
        if ways < WAYS:
            self.resident[(bank, set_index)] = [ways + 1, sure | {line}]
        else:
            self.resident[(bank, set_index)] = [ways, {line}]
        self.missed.add(line)
        self.outstanding[bank][entry] = line

    def fill(self, bank, entry):
        if self.credits[bank] == 0:
            raise ModelError(f"bank {bank}: fill sent without a credit")
        self.credits[bank] -= 1
        return self.outstanding[bank].pop(entry, STRAY_LINE)

    def credit(self, bank):
        self.credits[bank] += 1
        if self.credits[bank] > FILL_BUFFER_LINES:
            raise ModelError(f"bank {bank}: credit for line {self.credits[bank]}, beyond the fill buffer")

    # resets and power
    def core_reset(self):
        self.waiting.clear()
        self.credits = [0] * BANKS
        self.outstanding = [dict() for _ in range(BANKS)]
        self.tag_walk()

    def tag_walk(self):
        self.resident.clear()
        self.missed.clear()

    def sleep_ack(self):
        if self.waiting:
            raise ModelError(f"rt_sleep_ack rose with {len(self.waiting)} accepted requests unanswered")
        if any(self.outstanding):
            raise ModelError("rt_sleep_ack rose with misses unfilled")

    def idle(self):
        if self.waiting:
            slot = sorted(self.waiting)[0]
            raise ModelError(f"{len(self.waiting)} accepted slots unanswered at idle, first slot {slot}")
        for bank in range(BANKS):
            if self.credits[bank] != FILL_BUFFER_LINES:
                raise ModelError(f"bank {bank}: L1 holds {self.credits[bank]} credits at idle")


class Registers:
    """APB registers as software sees them."""

    def __init__(self, faults=()):
        self.faults = set(faults)
        self.core_in_reset = True
        self.state = OFF
        self.counts = [0] * BANKS
        self.reset_core()

    def reset_core(self):
        self.scratch = 0
        self.error = 0
        if "count_kept_by_reset" not in self.faults:
            self.counts = [0] * BANKS
        self.bist_done = 0
        self.bist_fail = 0
        self.idle = 0
        self.bist_running = False

    def stray_fill(self, bank):
        self.error |= 1 << bank
        if "count_wraps" in self.faults:
            self.counts[bank] = (self.counts[bank] + 1) & 0xFF
        else:
            self.counts[bank] = min(self.counts[bank] + 1, COUNT_LIMIT)

    def clear_errors(self, mask, pulses):
        """A write of mask to ERROR in the cycle in which the banks in pulses flag a stray fill."""
        for bank in range(BANKS):
            if not (mask >> bank) & 1:
                continue
            self.error &= ~(1 << bank)
            self.counts[bank] = 0
            if (pulses >> bank) & 1 and "clear_drops_pulse" not in self.faults:
                self.counts[bank] = 1
        for bank in range(BANKS):
            if (pulses >> bank) & 1:
                self.error |= 1 << bank
                if not (mask >> bank) & 1:
                    self.stray_fill(bank)

    def access(self, write, offset, data=0, pulses=0):
        """Returns (read data, pslverr). pulses are the banks whose stray fills meet a write."""
        mapped = (REG_ID, REG_CTRL, REG_STATUS, REG_BIST, REG_ERROR, REG_SCRATCH, REG_ERRCOUNT)
        if offset & 3 or offset not in mapped:
            return 0, 1
        if offset == REG_ID:
            return (0 if write else ID_VALUE), 0
        if self.core_in_reset and "no_reset_error" not in self.faults:
            return 0, 1
        if write:
            if offset == REG_CTRL and data & 1 and self.state == ON:
                self.bist_done = 0
                self.bist_fail = 0
                self.bist_running = True
                self.state = DRAIN
            elif offset == REG_ERROR and "error_not_w1c" not in self.faults:
                self.clear_errors(data & 0xF, pulses)
            elif offset == REG_ERRCOUNT and "errcount_writable" in self.faults:
                self.counts = [(data >> (8 * bank)) & 0xFF for bank in range(BANKS)]
            elif offset == REG_SCRATCH:
                self.scratch = data & 0xFFFFFFFF
            return 0, 0
        if offset == REG_CTRL:
            return 0, 0
        if offset == REG_STATUS:
            idle = self.idle if self.state not in (OFF, UP_RESET, DOWN) else 0
            return idle | (self.state == ON) << 4 | self.bist_running << 5 | self.state << 8, 0
        if offset == REG_BIST:
            return self.bist_done | self.bist_fail << 8, 0
        if offset == REG_ERROR:
            return self.error, 0
        if offset == REG_ERRCOUNT:
            return sum(count << (8 * bank) for bank, count in enumerate(self.counts)), 0
        return self.scratch, 0


class Sequencer:
    """Power sequencer at the level of its handshake, credits and request gate."""

    def __init__(self, registers):
        self.registers = registers
        self.credits_given = [False] * BANKS
        self.ack = 1
        self.state = OFF

    def core_reset(self, sleep_request):
        self.credits_given = [False] * BANKS
        self.registers.reset_core()
        self.ack = 1
        self.state = OFF if sleep_request else UP_RESET
        self.registers.state = self.state

    def accepting(self):
        return self.state == ON

    def bank_credits(self, bank):
        """Credits that reach the pin when a bank's tag walk ends."""
        if self.credits_given[bank]:
            return 0
        self.credits_given[bank] = True
        return FILL_BUFFER_LINES

    def power_up(self):
        self.state = UP_RESET
        self.registers.state = self.state
        self.state = UP_WALK
        self.registers.state = self.state
        credits = [self.bank_credits(bank) for bank in range(BANKS)]
        self.state = ON
        self.registers.state = ON
        self.registers.bist_running = False
        self.ack = 0
        return credits

    def drain_done(self):
        if self.registers.bist_running:
            self.state = BIST
            self.registers.state = BIST
            self.registers.bist_done = 0x1F
            self.state = BIST_RESET
            self.registers.state = BIST_RESET
            return self.power_up()
        self.state = DOWN
        self.state = OFF
        self.registers.state = OFF
        self.ack = 1
        return [0] * BANKS

    def sleep_request(self):
        if self.state == ON:
            self.state = DRAIN
            self.registers.state = DRAIN


class Entry:
    def __init__(self, line, way, filled):
        self.line = line
        self.way = way
        self.filled = filled
        self.open = True
        self.waiters = set()


class Coalescer:
    """A transaction-level coalescer that keeps the rules, with faults that can be switched on."""

    def __init__(self, rng, faults=(), table=ENTRIES):
        self.rng = rng
        self.faults = set(faults)
        self.table = table
        self.registers = Registers()
        self.sequencer = Sequencer(self.registers)
        self.events = []
        self.core_reset(False)

    def core_reset(self, sleep_request):
        self.tags = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.data = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.rotate = [[0] * SETS for _ in range(BANKS)]
        self.entries = [dict() for _ in range(BANKS)]
        self.last_held = [dict() for _ in range(BANKS)]
        self.l1 = [dict() for _ in range(BANKS)]
        self.l1_credits = [0] * BANKS
        self.events.append(("core_reset",))
        self.registers.core_in_reset = False
        self.sequencer.core_reset(sleep_request)
        if not sleep_request:
            self.power_up()

    def power_up(self):
        self.tags = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.events.append(("tag_walk",))
        credits = self.sequencer.power_up()
        if "extra_credit" in self.faults:
            credits = [FILL_BUFFER_LINES] * BANKS
        for bank in range(BANKS):
            for _ in range(credits[bank]):
                self.l1_credits[bank] += 1
                self.events.append(("credit", bank))

    # lookup of up to two requests of one bank in one cycle
    def lookup(self, bank, requests):
        replays = []
        allocated = {}
        missed_sets = set()
        chosen = {}
        free_at_start = self.table - len(self.entries[bank])
        for lane, (slot, line) in enumerate(requests):
            set_index = set_of(line)
            entry = self.open_entry(bank, line)
            if entry is None and line in allocated:
                entry = allocated[line]
            if entry is not None:
                if "lost_merge" in self.faults and entry.filled and self.rng.random() < 0.3:
                    continue
                entry.waiters.add(slot)
                continue
            # two lanes allocate in one set only when both hit
            way = self.find_way(bank, line)
            conflict = set_index in missed_sets or (way is None and set_index in {set_of(other) for other in allocated})
            if conflict and "same_set_pair" not in self.faults:
                replays.append((slot, line))
                continue
            # lanes allocate in order, so lane 1 takes the last free entry whenever lane 0 took none
            lane0_only = "last_entry_lane0_only" in self.faults and lane == 1 and free_at_start == 1
            if self.free_identifier(bank) is None or lane0_only:
                replays.append((slot, line))
                continue
            if way is not None:
                entry = self.allocate(bank, line, way, True)
            else:
                # with the same-set fault the second lane takes the victim of the first
                if "same_set_pair" in self.faults and set_index in chosen:
                    way = chosen[set_index]
                else:
                    way = self.victim(bank, set_index)
                chosen[set_index] = way
                if way is None:
                    replays.append((slot, line))
                    continue
                entry = self.allocate(bank, line, way, False)
                self.tags[bank][set_index][way] = line
                missed_sets.add(set_index)
                self.l1[bank][entry.identifier] = line
                self.events.append(("miss", bank, entry.identifier, line))
                if "redundant_miss" in self.faults and self.rng.random() < 0.1:
                    spare = self.free_identifier(bank)
                    if spare is not None:
                        self.events.append(("miss", bank, spare, line))
            entry.waiters.add(slot)
            allocated[line] = entry
        return replays

    def open_entry(self, bank, line):
        for entry in self.entries[bank].values():
            if entry.line == line and entry.open:
                return entry
        return None

    def find_way(self, bank, line):
        row = self.tags[bank][set_of(line)]
        for way in range(WAYS):
            if row[way] == line and not ("parity_way1" in self.faults and way == 1):
                return way
        return None

    def held_ways(self, bank, set_index):
        return {entry.way for entry in self.entries[bank].values() if set_of(entry.line) == set_index}

    def victim(self, bank, set_index):
        held = self.held_ways(bank, set_index)
        row = self.tags[bank][set_index]
        if "victim_held" in self.faults and held:
            return min(held)
        for way in range(WAYS):
            parity_failed = "parity_way1" in self.faults and way == 1
            if (row[way] is None or parity_failed) and way not in held:
                return way
        for step in range(WAYS):
            way = (self.rotate[bank][set_index] + step) % WAYS
            if way not in held:
                self.rotate[bank][set_index] = (way + 1) % WAYS
                return way
        return None

    def free_identifier(self, bank):
        for identifier in range(self.table):
            if identifier not in self.entries[bank]:
                return identifier
        return None

    def allocate(self, bank, line, way, filled):
        identifier = self.free_identifier(bank)
        entry = Entry(line, way, filled)
        entry.identifier = identifier
        self.entries[bank][identifier] = entry
        self.last_held[bank][identifier] = entry
        return entry

    def has_room(self, bank):
        return self.free_identifier(bank) is not None

    # l1 side
    def fill_step(self, bank):
        if not self.l1[bank] or self.l1_credits[bank] == 0:
            return
        identifier = self.rng.choice(sorted(self.l1[bank]))
        line = self.l1[bank].pop(identifier)
        self.l1_credits[bank] -= 1
        self.events.append(("fill", bank, identifier))
        entry = self.entries[bank].get(identifier)
        if entry is None or entry.filled:
            self.registers.stray_fill(bank)
        else:
            self.data[bank][set_of(line)][entry.way] = line
            entry.filled = True
        self.l1_credits[bank] += 1
        self.events.append(("credit", bank))

    # return side
    def return_step(self):
        for port in range(PORTS):
            for bank in self.rng.sample(range(BANKS), BANKS):
                entry = self.ready_entry(bank, port)
                if entry is None:
                    continue
                entry.open = False
                slots = {slot for slot in entry.waiters if port_of(slot) == port}
                mask = 0
                for slot in slots:
                    mask |= 1 << (slot - 64 * port)
                stored = self.data[bank][set_of(entry.line)][entry.way]
                for beat in (0, 1):
                    self.events.append(("beat", port, beat, line_data(stored, beat), mask))
                    if "double_beat" in self.faults and self.rng.random() < 0.05:
                        self.events.append(("beat", port, beat, line_data(stored, beat), mask))
                entry.waiters -= slots
                if not entry.waiters:
                    del self.entries[bank][entry.identifier]
                break

    def ready_entry(self, bank, port):
        for identifier in sorted(self.entries[bank]):
            entry = self.entries[bank][identifier]
            if entry.filled and any(port_of(slot) == port for slot in entry.waiters):
                return entry
        return None

    def quiet(self):
        return not any(self.entries) and not any(self.l1)

    def stray(self, bank, identifier):
        if self.l1_credits[bank] == 0:
            return
        self.l1_credits[bank] -= 1
        self.events.append(("fill", bank, identifier))
        if identifier not in self.entries[bank] or self.entries[bank][identifier].filled:
            self.registers.stray_fill(bank)
            last = self.last_held[bank].get(identifier)
            if "stray_written" in self.faults and last is not None:
                self.data[bank][set_of(last.line)][last.way] = STRAY_LINE
        self.l1_credits[bank] += 1
        self.events.append(("credit", bank))

    def sleep(self):
        self.sequencer.sleep_request()
        self.events.append(("sleep_ack",))
        self.sequencer.drain_done()
        if "skip_tag_walk" not in self.faults:
            self.tags = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.events.append(("tag_walk",))
        credits = self.sequencer.power_up()
        if "extra_credit" in self.faults:
            credits = [FILL_BUFFER_LINES] * BANKS
        for bank in range(BANKS):
            for _ in range(credits[bank]):
                self.events.append(("credit", bank))


def run_traffic(rng, coalescer, requests, lines):
    """Drives random requests through the coalescer until every slot is answered."""
    free = set(range(SLOTS))
    scanned = len(coalescer.events)
    pending = []
    lanes = [[] for _ in range(BANKS)]
    sent = 0
    steps = 0
    while sent < requests or pending or any(lanes) or not coalescer.quiet():
        steps += 1
        if steps > 200 * requests + 10000:
            raise ModelError("traffic did not drain")
        for _ in range(PORTS):
            if sent < requests and free and len(pending) < 8:
                slot = rng.choice(sorted(free))
                free.discard(slot)
                pending.append((slot, rng.choice(lines)))
                sent += 1
        taken = []
        for slot, line in pending:
            bank = bank_of(line)
            if len(lanes[bank]) < 2 and coalescer.has_room(bank):
                lanes[bank].append((slot, line))
                coalescer.events.append(("accept", slot, line))
                taken.append((slot, line))
        for request in taken:
            pending.remove(request)
        for bank in range(BANKS):
            lanes[bank] = coalescer.lookup(bank, lanes[bank])
            coalescer.fill_step(bank)
        coalescer.return_step()
        for event in coalescer.events[scanned:]:
            if event[0] == "beat" and event[2] == 1:
                for bit in range(64):
                    if (event[4] >> bit) & 1:
                        free.add(64 * event[1] + bit)
        scanned = len(coalescer.events)


def replay(events, scoreboard):
    for event in events:
        kind = event[0]
        if kind == "accept":
            scoreboard.accept(event[1], event[2])
        elif kind == "beat":
            scoreboard.beat(event[1], event[2], event[3], event[4])
        elif kind == "miss":
            scoreboard.miss(event[1], event[2], event[3])
        elif kind == "fill":
            scoreboard.fill(event[1], event[2])
        elif kind == "credit":
            scoreboard.credit(event[1])
        elif kind == "core_reset":
            scoreboard.core_reset()
        elif kind == "tag_walk":
            scoreboard.tag_walk()
        elif kind == "sleep_ack":
            scoreboard.sleep_ack()


def settle(coalescer):
    """Fills and returns until every entry is answered."""
    for _ in range(10000):
        for bank in range(BANKS):
            coalescer.fill_step(bank)
        coalescer.return_step()
        if coalescer.quiet():
            return
    raise ModelError("fills and returns did not settle")


def send(coalescer, bank, requests):
    for slot, line in requests:
        coalescer.events.append(("accept", slot, line))
    return coalescer.lookup(bank, requests)


def last_entry_case(faults=(), table=32):
    """One entry free, every other waiting for its fill, and a merge beside a new line."""
    coalescer = Coalescer(random.Random(21), faults, table)
    scoreboard = Scoreboard()
    lines = [make_line(0, index % 31, 0x160 + index // 31) for index in range(table - 1)]
    for slot, line in enumerate(lines):
        if send(coalescer, 0, [(slot, line)]):
            raise ModelError(f"line {line:07x} replayed before the table was full")
    new_line = make_line(0, 31, 0x163)
    if send(coalescer, 0, [(200, lines[0]), (201, new_line)]):
        raise ModelError(f"line {new_line:07x} replayed with the last entry free and a merge on lane 0")
    if len(coalescer.l1[0]) != table:
        raise ModelError(f"{len(coalescer.l1[0])} misses held, expected {table}")
    settle(coalescer)
    replay(coalescer.events, scoreboard)
    scoreboard.idle()


def stray_case(faults=()):
    """Stray fills on entries whose lines are resident, and a fill repeated at once, then read back."""
    coalescer = Coalescer(random.Random(22), faults)
    scoreboard = Scoreboard()
    lines = [make_line(2, 9 + index, 0x150) for index in range(4)]
    send(coalescer, 2, [(0, lines[0]), (64, lines[1])])
    send(coalescer, 2, [(128, lines[2]), (192, lines[3])])
    settle(coalescer)
    for event in list(coalescer.events):
        if event[0] == "miss" and event[3] in lines:
            coalescer.stray(2, event[2])
    repeated = make_line(2, 20, 0x151)
    send(coalescer, 2, [(1, repeated)])
    identifier = next(iter(coalescer.l1[2]))
    coalescer.fill_step(2)
    coalescer.stray(2, identifier)
    settle(coalescer)
    if coalescer.registers.error != 0x4:
        raise ModelError(f"ERROR reads {coalescer.registers.error:x} after stray fills on bank 2")
    if coalescer.registers.counts != [0, 0, 5, 0]:
        raise ModelError(f"ERRCOUNT holds {coalescer.registers.counts} after five stray fills on bank 2")
    send(coalescer, 2, [(65, lines[0]), (129, lines[1])])
    send(coalescer, 2, [(193, lines[2]), (2, lines[3])])
    send(coalescer, 2, [(66, repeated)])
    settle(coalescer)
    replay(coalescer.events, scoreboard)
    scoreboard.idle()


def traffic_case(seed, faults=(), requests=1500, sleeps=1):
    rng = random.Random(seed)
    coalescer = Coalescer(rng, faults)
    scoreboard = Scoreboard()
    lines = [make_line(rng.randrange(BANKS), rng.randrange(3), 0x40 + rng.randrange(9)) for _ in range(60)]
    for round_index in range(sleeps + 1):
        run_traffic(rng, coalescer, requests, lines)
        if round_index < sleeps:
            coalescer.sleep()
    replay(coalescer.events, scoreboard)
    scoreboard.idle()
    return coalescer


def register_case(faults=()):
    registers = Registers(faults)
    sequencer = Sequencer(registers)
    sequencer.core_reset(False)
    registers.core_in_reset = False
    sequencer.power_up()
    checks = [
        (registers.access(False, REG_ID), (ID_VALUE, 0)),
        (registers.access(False, REG_SCRATCH), (0, 0)),
        (registers.access(True, REG_SCRATCH, 0xA5C30F96), (0, 0)),
        (registers.access(False, REG_SCRATCH), (0xA5C30F96, 0)),
        (registers.access(True, REG_ID, 0xFFFFFFFF), (0, 0)),
        (registers.access(False, REG_CTRL), (0, 0)),
        (registers.access(False, 0x01C), (0, 1)),
        (registers.access(False, 0x016), (0, 1)),
    ]
    registers.stray_fill(2)
    checks.append((registers.access(False, REG_ERROR), (4, 0)))
    registers.access(True, REG_ERROR, 0x1)
    checks.append((registers.access(False, REG_ERROR), (4, 0)))
    registers.access(True, REG_ERROR, 0x4)
    checks.append((registers.access(False, REG_ERROR), (0, 0)))
    registers.core_in_reset = True
    checks.append((registers.access(False, REG_SCRATCH), (0, 1)))
    checks.append((registers.access(False, REG_ID), (ID_VALUE, 0)))
    for seen, expected in checks:
        if seen != expected:
            raise ModelError(f"register access gave {seen}, expected {expected}")


def errcount_case(faults=()):
    """Counts per bank, saturation, a clear that meets a stray fill, and the core reset."""
    registers = Registers(faults)
    sequencer = Sequencer(registers)
    sequencer.core_reset(False)
    registers.core_in_reset = False
    sequencer.power_up()

    def expect(flags, counts, what):
        error = registers.access(False, REG_ERROR)[0]
        seen = registers.access(False, REG_ERRCOUNT)[0]
        for bank in range(BANKS):
            if bool((seen >> (8 * bank)) & 0xFF) != bool((error >> bank) & 1):
                raise ModelError(f"{what}: ERRCOUNT {seen:08x} disagrees with ERROR {error:x} on bank {bank}")
        if (error, seen) != (flags, counts):
            raise ModelError(f"{what}: ERROR {error:x} and ERRCOUNT {seen:08x}, expected {flags:x} and {counts:08x}")

    # one field per bank
    for bank, strays in enumerate((3, 1, 4, 2)):
        for _ in range(strays):
            registers.stray_fill(bank)
    expect(0xF, 0x02040103, "stray fills on every bank")
    if registers.access(True, REG_ERRCOUNT, 0xFFFFFFFF) != (0, 0):
        raise ModelError("a write to ERRCOUNT did not complete without error")
    expect(0xF, 0x02040103, "ERRCOUNT after a write")
    registers.access(True, REG_ERROR, 0xA)
    expect(0x5, 0x00040003, "clear of banks 1 and 3")

    # saturation
    for _ in range(300):
        registers.stray_fill(0)
    expect(0x5, 0x000400FF, "300 stray fills on bank 0")

    # a clear meets a stray fill, which counts as the first after the clear
    registers.stray_fill(1)
    registers.stray_fill(1)
    registers.access(True, REG_ERROR, 0x3, pulses=0x3)
    expect(0x7, 0x00040101, "clears of banks 0 and 1 that meet their stray fills")
    registers.access(True, REG_ERROR, 0x4, pulses=0x8)
    expect(0xB, 0x01000101, "a clear of bank 2 beside a stray fill on bank 3")

    # core reset
    registers.core_in_reset = True
    if registers.access(False, REG_ERRCOUNT) != (0, 1):
        raise ModelError("ERRCOUNT read without pslverr with the core in reset")
    sequencer.core_reset(False)
    registers.core_in_reset = False
    expect(0x0, 0x00000000, "after the core reset")


def sequence_case(faults=()):
    registers = Registers()
    sequencer = Sequencer(registers)
    scoreboard = Scoreboard()
    sequencer.core_reset(True)
    registers.core_in_reset = False
    if sequencer.ack != 1 or sequencer.accepting():
        raise ModelError("core reset with the sleep request high must leave the banks off")
    credits = sequencer.power_up()
    for bank in range(BANKS):
        for _ in range(credits[bank]):
            scoreboard.credit(bank)
    for _ in range(3):
        sequencer.sleep_request()
        sequencer.drain_done()
        credits = sequencer.power_up()
        if "extra_credit" in faults:
            credits = [FILL_BUFFER_LINES] * BANKS
        for bank in range(BANKS):
            for _ in range(credits[bank]):
                scoreboard.credit(bank)
        registers.access(True, REG_CTRL, 1)
        credits = sequencer.drain_done()
        if "extra_credit" in faults:
            credits = [FILL_BUFFER_LINES] * BANKS
        for bank in range(BANKS):
            for _ in range(credits[bank]):
                scoreboard.credit(bank)
        if registers.access(False, REG_BIST) != (0x1F, 0):
            raise ModelError("BIST did not report five done bits")
    if sequencer.ack != 0 or not sequencer.accepting():
        raise ModelError("the banks are not up after the last power-up")


def late_request_case(faults=()):
    scoreboard = Scoreboard()
    scoreboard.missed.add(make_line(0, 1, 0x50))
    scoreboard.accept(5, make_line(0, 1, 0x50))
    if "lost_late_request" not in faults:
        data = line_data(make_line(0, 1, 0x50), 0)
        scoreboard.beat(0, 0, data, 1 << 5)
        scoreboard.beat(0, 1, line_data(make_line(0, 1, 0x50), 1), 1 << 5)
    scoreboard.sleep_ack()


PLANTED = {
    "double_beat": lambda: traffic_case(11, {"double_beat"}),
    "lost_merge": lambda: traffic_case(12, {"lost_merge"}),
    "victim_held": lambda: traffic_case(13, {"victim_held"}),
    "same_set_pair": lambda: traffic_case(14, {"same_set_pair"}),
    "redundant_miss": lambda: traffic_case(15, {"redundant_miss"}),
    "parity_way1": lambda: traffic_case(17, {"parity_way1"}),
    "skip_tag_walk": lambda: traffic_case(16, {"skip_tag_walk"}, sleeps=2),
    "extra_credit": lambda: sequence_case({"extra_credit"}),
    "error_not_w1c": lambda: register_case({"error_not_w1c"}),
    "no_reset_error": lambda: register_case({"no_reset_error"}),
    "count_wraps": lambda: errcount_case({"count_wraps"}),
    "clear_drops_pulse": lambda: errcount_case({"clear_drops_pulse"}),
    "count_kept_by_reset": lambda: errcount_case({"count_kept_by_reset"}),
    "errcount_writable": lambda: errcount_case({"errcount_writable"}),
    "lost_late_request": lambda: late_request_case({"lost_late_request"}),
    "last_entry_lane0_only": lambda: last_entry_case({"last_entry_lane0_only"}),
    "stray_written": lambda: stray_case({"stray_written"}),
}


def self_test(plant=None):
    failures = 0
    clean = [
        ("traffic", lambda: traffic_case(1)),
        ("traffic with sleeps", lambda: traffic_case(2, sleeps=3)),
        ("registers", register_case),
        ("stray fill counts", errcount_case),
        ("power sequence", sequence_case),
        ("late request", late_request_case),
        ("last entry at 32", last_entry_case),
        ("last entry at 64", lambda: last_entry_case(table=64)),
        ("stray fills read back", stray_case),
    ]
    if plant is not None:
        clean.append((f"planted {plant}", PLANTED[plant]))
    for name, case in clean:
        try:
            case()
            print(f"pass  {name}")
        except ModelError as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
    for name, case in PLANTED.items():
        try:
            case()
            print(f"FAIL  fault {name} not detected")
            failures += 1
        except ModelError as error:
            print(f"pass  fault {name} detected: {error}")
    print(f"{len(clean) + len(PLANTED) - failures} passed, {failures} failed")
    return failures == 0


# random_ports stimulus
def write_random_ports(path, seed=7, count=3000):
    rng = random.Random(seed)
    hot = [make_line(rng.randrange(BANKS), rng.randrange(SETS), 0x30 + rng.randrange(2)) for _ in range(48)]
    with open(path, "w") as out:
        out.write(f"// generated by model/nfc_ref.py --write-cases, seed {seed}\n")
        out.write("// {gap[3:0], request port[1:0], return port[1:0], line[25:0]} per request\n")
        for _ in range(count):
            if rng.random() < 0.35:
                line = rng.choice(hot)
            else:
                line = make_line(rng.randrange(BANKS), rng.randrange(SETS), 0x20 + rng.randrange(12))
            gap = rng.choice([0] * 12 + [1, 2, 3, 7])
            word = (gap << 30) | (rng.randrange(PORTS) << 28) | (rng.randrange(PORTS) << 26) | line
            out.write(f"{word:09x}\n")


def main():
    parser = argparse.ArgumentParser(description="Cirebon-NFC reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model's rules and their detection")
    parser.add_argument("--plant", choices=sorted(PLANTED), help="run a faulty case as if it were clean")
    parser.add_argument("--write-cases", metavar="DIR", help="write the bench's stimulus files")
    args = parser.parse_args()
    if args.write_cases:
        write_random_ports(f"{args.write_cases}/random_ports.hex")
    if args.self_test or args.plant:
        return 0 if self_test(args.plant) else 1
    if not args.write_cases:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
