# ---------------------------------------------------------------------------
# directory_model.py   Message-level reference model of Hubnerite-DIR
# ---------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes, opcodes and codes
# ---------------------------------------------------------------------------
PIPELINES = 8
SHARDS = 8
WAYS = 8
SETS = 256
TRANSACTION_ENTRIES = 16

ACQUIRE = 0x1
RELEASE = 0x2
WRITEBACK = 0x3
ACK_CLEAN = 0x8
ACK_DIRTY = 0x9
ACK_ABSENT = 0xA

GRANT = 0x1
RECALL = 0x2
RELEASE_ACK = 0x3
ERROR = 0xF

UNEXPECTED_ACK = 1
LINE_LOST = 2
BAD_OPCODE = 3

INVALID = 0
OWNED = 1
FAILED = 3

CLASS0_OPCODES = (ACQUIRE, RELEASE, WRITEBACK)
CLASS1_OPCODES = (ACK_CLEAN, ACK_DIRTY, ACK_ABSENT)

IDENTITY_VALUE = 0x48554244

LOOKUP_COUNT = 0x0
RECALL_COUNT = 0x1
EVICTION_COUNT = 0x2
CORRECTED_COUNT = 0x3
DOUBLE_COUNT = 0x4
HARD_COUNT = 0x5
ERROR_LOG = 0x6
INJECT = 0x7
CLEAR_WAY = 0x8
SHARD_STATUS = 0x9

LOG_CORRECTED = 1
LOG_DOUBLE = 2
LOG_HARD = 3


# ---------------------------------------------------------------------------
# Line hashing
# ---------------------------------------------------------------------------
def line_tag(line):
    return (line >> 11) & 0x1FFFFF


def fold3(tag):
    result = 0
    for shift in range(0, 21, 3):
        result ^= (tag >> shift) & 0x7
    return result


def fold8(tag):
    return (tag & 0xFF) ^ ((tag >> 8) & 0xFF) ^ ((tag >> 16) & 0x1F)


def line_shard(line):
    return (line & 0x7) ^ fold3(line_tag(line))


def line_set(line):
    return ((line >> 3) & 0xFF) ^ fold8(line_tag(line))


def make_line(tag, shard, set_index):
    low = (shard ^ fold3(tag)) & 0x7
    middle = (set_index ^ fold8(tag)) & 0xFF
    return (tag << 11) | (middle << 3) | low


# ---------------------------------------------------------------------------
# Entry word and SEC-DED code
# ---------------------------------------------------------------------------
DATA_POSITIONS = [position for position in range(3, 32) if position & (position - 1)]
assert len(DATA_POSITIONS) == 26


def check_bits(data):
    check = 0
    for k in range(5):
        parity = 0
        for index, position in enumerate(DATA_POSITIONS):
            if position >> k & 1:
                parity ^= data >> index & 1
        check |= parity << k
    overall = bin(data).count("1") + bin(check).count("1")
    check |= (overall & 1) << 5
    return check


def encode(data):
    data &= (1 << 26) - 1
    return (check_bits(data) << 26) | data


def make_entry(tag, state, owner):
    return encode(tag | (state << 21) | (owner << 23))


def decode(word):
    """Returns (kind, corrected word) with kind 'good', 'single' or 'double'."""
    data = word & ((1 << 26) - 1)
    stored = word >> 26
    expected = check_bits(data)
    syndrome = (stored ^ expected) & 0x1F
    parity_error = bin(word).count("1") & 1
    if syndrome == 0 and not parity_error:
        return "good", word
    if not parity_error:
        return "double", word
    if syndrome == 0:
        return "single", word ^ (1 << 31)
    if syndrome & (syndrome - 1) == 0:
        return "single", word ^ (1 << (26 + syndrome.bit_length() - 1))
    if syndrome in DATA_POSITIONS:
        return "single", word ^ (1 << DATA_POSITIONS.index(syndrome))
    return "double", word


def entry_fields(word):
    return word & 0x1FFFFF, (word >> 21) & 0x3, (word >> 23) & 0x7


# ---------------------------------------------------------------------------
# Messages
# ---------------------------------------------------------------------------
def message(opcode, ident=0, line=0, owner=0, evict=0, stale=0, code=0):
    return ((opcode << 60) | (ident << 52) | (owner << 49) | (evict << 48) | (stale << 47)
            | (code << 44) | (line & 0xFFFFFFFF))


def describe(word):
    names = {GRANT: "GRANT", RECALL: "RECALL", RELEASE_ACK: "RELEASE_ACK", ERROR: "ERROR"}
    opcode = word >> 60
    return "%s id %d line %08x owner %d evict %d stale %d code %d" % (
        names.get(opcode, hex(opcode)), (word >> 52) & 0xFF, word & 0xFFFFFFFF,
        (word >> 49) & 7, (word >> 48) & 1, (word >> 47) & 1, (word >> 44) & 7)


@dataclass
class Request:
    pipeline: int
    message_class: int
    opcode: int
    ident: int
    line: int


@dataclass
class TableEntry:
    line: int
    recalled_from: int
    requester: Request
    way: int
    evict: bool
    install_line: int = None
    queue: deque = field(default_factory=deque)
    acknowledged: bool = False

    def matches(self, line):
        if line == self.line or line == self.install_line:
            return True
        return any(waiting.line == line for waiting in self.queue)


# ---------------------------------------------------------------------------
# One shard
# ---------------------------------------------------------------------------
class Shard:

    def __init__(self, index, entries=TRANSACTION_ENTRIES):
        self.index = index
        self.entry_limit = entries
        self.ways = [[0] * WAYS for _ in range(SETS)]
        self.entries = []
        self.held = deque()
        self.victim_pointer = 0
        self.counters = {LOOKUP_COUNT: 0, RECALL_COUNT: 0, EVICTION_COUNT: 0,
                         CORRECTED_COUNT: 0, DOUBLE_COUNT: 0, HARD_COUNT: 0}
        self.error_log = 0
        self.inject = 0
        self.suspect = set()
        self.responses = []

    # Storage with error injection
    def write(self, set_index, way, word):
        armed = self.inject >> 31 & 1
        if armed and (self.inject & 0xFF) == set_index and (self.inject >> 8 & 0x7) == way:
            word ^= 1 << (self.inject >> 11 & 0x1F)
            if self.inject >> 21 & 1:
                word ^= 1 << (self.inject >> 16 & 0x1F)
            if not self.inject >> 30 & 1:
                self.inject &= 0x7FFFFFFF
        self.ways[set_index][way] = word

    def log_error(self, kind, set_index, way):
        self.error_log = (1 << 31) | (kind << 29) | (way << 8) | set_index

    def read_set(self, set_index):
        words = []
        for way in range(WAYS):
            kind, word = decode(self.ways[set_index][way])
            if kind == "good":
                self.suspect.discard((set_index, way))
            elif kind == "single":
                self.counters[CORRECTED_COUNT] += 1
                if (set_index, way) in self.suspect:
                    self.counters[HARD_COUNT] += 1
                    self.log_error(LOG_HARD, set_index, way)
                else:
                    self.log_error(LOG_CORRECTED, set_index, way)
                self.suspect.add((set_index, way))
                self.write(set_index, way, word)
            else:
                self.counters[DOUBLE_COUNT] += 1
                self.log_error(LOG_DOUBLE, set_index, way)
                word = make_entry(0, FAILED, 0)
                self.write(set_index, way, word)
            words.append(word)
        return words

    def respond(self, pipeline, word):
        self.responses.append((pipeline, word))

    def wait_slots(self):
        return sum(len(entry.queue) for entry in self.entries)

    def way_recalled(self, set_index, way):
        return any(line_set(entry.line) == set_index and entry.way == way and not entry.acknowledged
                   for entry in self.entries)

    def line_of(self, tag, set_index):
        return make_line(tag, self.index, set_index)

    # Decision of a class 0 message from the set; False when it must be held
    def decide(self, request, entry=None):
        line = request.line
        tag = line_tag(line)
        set_index = line_set(line)

        # A bad opcode released from a wait queue reads its set like any
        # replay. Neither kind counts in LOOKUP_COUNT.
        if request.opcode not in CLASS0_OPCODES:
            if entry is not None:
                self.read_set(set_index)
            self.respond(request.pipeline, message(ERROR, request.ident, line, code=BAD_OPCODE))
            return True

        words = self.read_set(set_index)
        hit_way = None
        failed = False
        for way, word in enumerate(words):
            way_tag, state, owner = entry_fields(word)
            if state == OWNED and way_tag == tag:
                hit_way = way
            if state == FAILED:
                failed = True

        if hit_way is None and failed:
            self.counters[LOOKUP_COUNT] += 1
            self.respond(request.pipeline, message(ERROR, request.ident, line, code=LINE_LOST))
            return True

        if request.opcode in (RELEASE, WRITEBACK):
            self.counters[LOOKUP_COUNT] += 1
            if hit_way is not None and entry_fields(words[hit_way])[2] == request.pipeline:
                self.write(set_index, hit_way, make_entry(0, INVALID, 0))
                self.respond(request.pipeline, message(RELEASE_ACK, request.ident, line, stale=0))
            else:
                self.respond(request.pipeline, message(RELEASE_ACK, request.ident, line, stale=1))
            return True

        if hit_way is not None:
            owner = entry_fields(words[hit_way])[2]
            if owner == request.pipeline:
                self.counters[LOOKUP_COUNT] += 1
                self.respond(request.pipeline, message(GRANT, request.ident, line))
                return True
            if entry is None and len(self.entries) >= self.entry_limit:
                return False
            self.counters[LOOKUP_COUNT] += 1
            self.counters[RECALL_COUNT] += 1
            self.start_recall(entry, line, owner, request, hit_way, False, None)
            self.respond(owner, message(RECALL, 0, line, owner=request.pipeline))
            return True

        # A cleared way under a recall in flight stays locked for its completion
        free = [way for way, word in enumerate(words)
                if entry_fields(word)[1] == INVALID and not self.way_recalled(set_index, way)]
        if free:
            self.counters[LOOKUP_COUNT] += 1
            self.write(set_index, free[0], make_entry(tag, OWNED, request.pipeline))
            self.respond(request.pipeline, message(GRANT, request.ident, line))
            return True

        candidates = [way for way in range(WAYS)
                      if entry_fields(words[way])[1] == OWNED and not self.way_recalled(set_index, way)]
        if not candidates:
            return False
        if entry is None and len(self.entries) >= self.entry_limit:
            return False
        victim = min(candidates, key=lambda way: (way - self.victim_pointer) % WAYS)
        self.victim_pointer = (victim + 1) % WAYS
        victim_tag, _, victim_owner = entry_fields(words[victim])
        victim_line = self.line_of(victim_tag, set_index)
        self.counters[LOOKUP_COUNT] += 1
        self.counters[RECALL_COUNT] += 1
        self.counters[EVICTION_COUNT] += 1
        self.start_recall(entry, victim_line, victim_owner, request, victim, True, line)
        self.respond(victim_owner, message(RECALL, 0, victim_line, owner=request.pipeline, evict=1))
        return True

    def start_recall(self, entry, line, owner, request, way, evict, install_line):
        if entry is None:
            entry = TableEntry(line, owner, request, way, evict, install_line)
            self.entries.append(entry)
        else:
            entry.line = line
            entry.recalled_from = owner
            entry.requester = request
            entry.way = way
            entry.evict = evict
            entry.install_line = install_line
            entry.acknowledged = False

    # Arrival of a class 0 message, held in order behind older held ones
    def arrive(self, request):
        self.held.append(request)
        self.drain_held()

    def drain_held(self):
        while self.held:
            request = self.held[0]
            entry = next((candidate for candidate in self.entries if candidate.matches(request.line)),
                         None)
            if entry is not None:
                if self.wait_slots() >= self.entry_limit:
                    return
                entry.queue.append(request)
                self.held.popleft()
                continue
            if not self.decide(request):
                return
            self.held.popleft()

    # Class 1 messages are never held
    def acknowledge(self, request):
        if request.opcode not in CLASS1_OPCODES:
            self.respond(request.pipeline, message(ERROR, request.ident, request.line, code=BAD_OPCODE))
            return
        entry = next((candidate for candidate in self.entries
                      if not candidate.acknowledged and candidate.line == request.line
                      and candidate.recalled_from == request.pipeline), None)
        if entry is None:
            self.respond(request.pipeline, message(ERROR, request.ident, request.line,
                                                   code=UNEXPECTED_ACK))
            return
        requester = entry.requester
        set_index = line_set(entry.line)
        granted_line = entry.install_line if entry.evict else entry.line
        self.write(set_index, entry.way, make_entry(line_tag(granted_line), OWNED, requester.pipeline))
        self.respond(requester.pipeline, message(GRANT, requester.ident, granted_line))
        entry.acknowledged = True
        self.release_queue(entry)
        self.retry()

    # A completion can unblock held messages and stalled queues
    def retry(self):
        progress = True
        while progress:
            progress = False
            for entry in list(self.entries):
                if entry.acknowledged and entry.queue:
                    before = (len(entry.queue), entry.acknowledged)
                    self.release_queue(entry)
                    progress |= entry not in self.entries or before != (len(entry.queue),
                                                                        entry.acknowledged)
            held = len(self.held)
            self.drain_held()
            progress |= len(self.held) != held

    def release_queue(self, entry):
        while entry.queue:
            waiting = entry.queue[0]
            if not self.decide(waiting, entry):
                return
            entry.queue.popleft()
            if not entry.acknowledged:
                return
        self.entries.remove(entry)

    # Registers
    def read_register(self, offset):
        if offset in self.counters:
            return self.counters[offset] & 0xFFFFFFFF
        if offset == ERROR_LOG:
            value = self.error_log
            self.error_log &= 0x7FFFFFFF
            return value
        if offset == INJECT:
            return self.inject
        if offset == SHARD_STATUS:
            return 1 | (len(self.entries) << 8) | (self.wait_slots() << 16)
        return 0

    def write_register(self, offset, value):
        if offset == INJECT:
            self.inject = value & 0xC03FFFFF
        elif offset == CLEAR_WAY:
            set_index = value & 0xFF
            way = value >> 8 & 0x7
            if entry_fields(self.ways[set_index][way])[1] == FAILED:
                self.write(set_index, way, make_entry(0, INVALID, 0))


# ---------------------------------------------------------------------------
# Pipelines, bound by the obligations of the specification
# ---------------------------------------------------------------------------
class Pipeline:

    def __init__(self, index):
        self.index = index
        self.held = set()
        self.releasing = {}
        self.outstanding = {}
        self.responses = []
        self.next_ident = 1

    def take(self, word, system):
        self.responses.append(word)
        opcode = word >> 60
        line = word & 0xFFFFFFFF
        ident = (word >> 52) & 0xFF
        if opcode == RECALL:
            if line not in self.held and line not in self.releasing:
                system.violation("RECALL of %08x to pipeline %d, which neither holds nor releases it"
                                 % (line, self.index))
            if line in self.releasing:
                self.releasing[line] = True
            answer = ACK_CLEAN if line in self.held else ACK_ABSENT
            self.held.discard(line)
            system.acknowledgements.append(Request(self.index, 1, answer, 0, line))
            return
        request = self.outstanding.pop(ident, None)
        if request is None:
            system.violation("%s to pipeline %d matches no request" % (describe(word), self.index))
            return
        if opcode == GRANT:
            for other in system.pipelines:
                if other is not self and line in other.held:
                    system.violation("GRANT of %08x to %d while %d holds it" % (line, self.index,
                                                                                other.index))
            self.held.add(line)
        elif opcode == RELEASE_ACK:
            recalled = self.releasing.pop(line, False)
            if (word >> 47 & 1) != int(recalled):
                system.violation("RELEASE_ACK stale %d for %08x, recalled %s" % (word >> 47 & 1, line,
                                                                                recalled))
        elif request.opcode in (RELEASE, WRITEBACK):
            self.releasing.pop(line, None)

    def send(self, message_class, opcode, line, ident=None):
        if ident is None:
            ident = self.next_ident
            self.next_ident = self.next_ident % 255 + 1
        request = Request(self.index, message_class, opcode, ident, line)
        self.outstanding[ident] = request
        if message_class == 0 and opcode in (RELEASE, WRITEBACK):
            self.held.discard(line)
            self.releasing[line] = False
        return request


# ---------------------------------------------------------------------------
# The block with its eight pipelines
# ---------------------------------------------------------------------------
class System:

    def __init__(self, entries=TRANSACTION_ENTRIES):
        self.shards = [Shard(index, entries) for index in range(SHARDS)]
        self.pipelines = [Pipeline(index) for index in range(PIPELINES)]
        self.arrivals = deque()
        self.acknowledgements = deque()
        self.violations = []
        self.control = 0
        self.scratch = 0

    def violation(self, text):
        self.violations.append(text)

    def send(self, pipeline, opcode, line, message_class=None, ident=None):
        if message_class is None:
            message_class = 1 if opcode & 0x8 else 0
        request = self.pipelines[pipeline].send(message_class, opcode, line, ident)
        self.arrivals.append(request)
        return request

    def deliver(self):
        for shard in self.shards:
            for pipeline, word in shard.responses:
                self.pipelines[pipeline].take(word, self)
            shard.responses.clear()

    # Messages already sent arrive first, then the answers they cause
    def settle(self, limit=100000):
        steps = 0
        while self.arrivals or self.acknowledgements:
            steps += 1
            if steps > limit:
                self.violation("traffic does not settle")
                return
            if self.arrivals:
                request = self.arrivals.popleft()
                shard = self.shards[line_shard(request.line)]
                if request.message_class == 1:
                    shard.acknowledge(request)
                else:
                    shard.arrive(request)
            else:
                request = self.acknowledgements.popleft()
                self.shards[line_shard(request.line)].acknowledge(request)
            self.deliver()
        for pipeline in self.pipelines:
            for ident, request in pipeline.outstanding.items():
                if request.message_class == 0 or ident != 0:
                    self.violation("pipeline %d request %d for %08x unanswered"
                                   % (pipeline.index, ident, request.line))
        for shard in self.shards:
            if shard.held or shard.entries:
                self.violation("shard %d left with held messages or table entries" % shard.index)

    # Register port
    def read_register(self, address):
        if address == 0x0000:
            return IDENTITY_VALUE
        if address == 0x0001:
            return self.control
        if address == 0x0002:
            return 0xFF
        if address == 0x0003:
            return self.scratch
        if 0x1000 <= address < 0x1800:
            return self.shards[(address - 0x1000) >> 8].read_register(address & 0xFF)
        return 0

    def write_register(self, address, value):
        if address == 0x0001:
            self.control = value & 1
        elif address == 0x0003:
            self.scratch = value & 0xFFFFFFFF
        elif 0x1000 <= address < 0x1800:
            self.shards[(address - 0x1000) >> 8].write_register(address & 0xFF, value)
