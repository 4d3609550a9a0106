# ---------------------------------------------------------------------------
# test_directory_model.py   Tests of the reference model and directed cases
# ---------------------------------------------------------------------------

import importlib.util
import os
import random
import tempfile

import pytest

import directory_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")


def new_system():
    return model.System()


def responses(system, pipeline):
    return [(word >> 60, (word >> 49) & 7, (word >> 48) & 1, (word >> 47) & 1, (word >> 44) & 7,
             word & 0xFFFFFFFF) for word in system.pipelines[pipeline].responses]


def settle(system):
    system.settle()
    assert system.violations == []


# ---------------------------------------------------------------------------
# Hashing and error correction
# ---------------------------------------------------------------------------
def test_hash_round_trip():
    generator = random.Random(5)
    for _ in range(2000):
        line = generator.getrandbits(32)
        shard = model.line_shard(line)
        set_index = model.line_set(line)
        assert model.make_line(model.line_tag(line), shard, set_index) == line


def test_consecutive_lines_spread_over_shards():
    for base in (0x0, 0x5A5A3C40, 0xFFFFFFC0, 0x12345600):
        counts = [0] * model.SHARDS
        for offset in range(64):
            counts[model.line_shard(base + offset)] += 1
        assert counts == [8] * model.SHARDS


def test_aligned_block_spreads_over_sets():
    sets = {model.line_set(line) for line in range(0, 2048 * 8, 8)}
    assert len(sets) == model.SETS


def test_ecc_corrects_every_single_error_and_detects_doubles():
    generator = random.Random(7)
    for _ in range(50):
        word = model.encode(generator.getrandbits(26))
        assert model.decode(word) == ("good", word)
        for first in range(32):
            assert model.decode(word ^ (1 << first)) == ("single", word)
            for second in range(first + 1, 32):
                assert model.decode(word ^ (1 << first) ^ (1 << second))[0] == "double"


def test_all_zero_word_is_an_invalid_entry():
    assert model.decode(0) == ("good", 0)
    assert model.entry_fields(0)[1] == model.INVALID
    assert model.make_entry(0, model.INVALID, 0) == 0


# ---------------------------------------------------------------------------
# Decisions and collisions
# ---------------------------------------------------------------------------
def test_grant_recall_and_release():
    system = new_system()
    line = model.make_line(0x321, 2, 40)
    system.send(1, model.ACQUIRE, line)
    settle(system)
    system.send(2, model.ACQUIRE, line)
    settle(system)
    system.send(2, model.RELEASE, line)
    settle(system)
    assert responses(system, 1) == [(model.GRANT, 0, 0, 0, 0, line), (model.RECALL, 2, 0, 0, 0, line)]
    assert responses(system, 2) == [(model.GRANT, 0, 0, 0, 0, line),
                                    (model.RELEASE_ACK, 0, 0, 0, 0, line)]
    shard = system.shards[2]
    assert shard.counters[model.RECALL_COUNT] == 1
    assert shard.counters[model.LOOKUP_COUNT] == 3


def test_writeback_overtaken_by_recall_is_stale():
    system = new_system()
    line = model.make_line(0x400, 3, 3)
    system.send(1, model.ACQUIRE, line)
    settle(system)
    system.send(2, model.ACQUIRE, line)
    system.shards[3].arrive(system.arrivals.popleft())
    # The owner sends its WRITEBACK and ACQUIRE before the RECALL reaches it
    system.send(1, model.WRITEBACK, line)
    system.send(1, model.ACQUIRE, line)
    settle(system)
    owner = responses(system, 1)
    assert (model.RELEASE_ACK, 0, 0, 1, 0, line) in owner
    assert owner[-1][0] == model.GRANT
    assert responses(system, 2)[-1] == (model.RECALL, 1, 0, 0, 0, line)


def test_queue_released_in_arrival_order():
    system = new_system()
    line = model.make_line(0x500, 4, 90)
    system.send(0, model.ACQUIRE, line)
    settle(system)
    for pipeline in (3, 5, 1):
        system.send(pipeline, model.ACQUIRE, line)
    settle(system)
    assert responses(system, 0)[-1] == (model.RECALL, 3, 0, 0, 0, line)
    assert responses(system, 3)[-1] == (model.RECALL, 5, 0, 0, 0, line)
    assert responses(system, 5)[-1] == (model.RECALL, 1, 0, 0, 0, line)
    assert responses(system, 1) == [(model.GRANT, 0, 0, 0, 0, line)]


def test_evictions_rotate_over_the_ways():
    system = new_system()
    lines = [model.make_line(0x700 + way, 5, 77) for way in range(model.WAYS)]
    for way, line in enumerate(lines):
        system.send(way, model.ACQUIRE, line)
        settle(system)
    victims = []
    for round_index in range(model.WAYS):
        line = model.make_line(0x800 + round_index, 5, 77)
        before = [len(pipeline.responses) for pipeline in system.pipelines]
        system.send((round_index + 3) % 8, model.ACQUIRE, line)
        settle(system)
        recalls = [word for pipeline in system.pipelines
                   for word in pipeline.responses[before[pipeline.index]:] if word >> 60 == model.RECALL]
        assert len(recalls) == 1 and (recalls[0] >> 48) & 1 == 1
        victims.append(recalls[0] & 0xFFFFFFFF)
    assert len(set(victims)) == model.WAYS
    assert system.shards[5].counters[model.EVICTION_COUNT] == model.WAYS


def hold_acknowledgements(system):
    held = list(system.acknowledgements)
    system.acknowledgements.clear()
    return held


def held_recall(system, shard, line, owner, requester):
    """Recall of line from owner to requester, its acknowledgement held."""
    system.send(owner, model.ACQUIRE, line)
    settle(system)
    system.send(requester, model.ACQUIRE, line)
    shard.arrive(system.arrivals.popleft())
    system.deliver()
    return hold_acknowledgements(system)


def test_full_table_holds_the_next_recall():
    system = new_system()
    shard = system.shards[2]
    lines = [model.make_line(0x900 + index, 2, index * 5) for index in range(40)]
    for line in lines:
        system.send(1, model.ACQUIRE, line)
    settle(system)
    for line in lines:
        system.send(2, model.ACQUIRE, line)
    while system.arrivals:
        request = system.arrivals.popleft()
        shard.arrive(request)
        system.deliver()
    held = hold_acknowledgements(system)
    assert len(held) == model.TRANSACTION_ENTRIES
    assert len(shard.entries) == model.TRANSACTION_ENTRIES
    assert len(shard.held) == 40 - model.TRANSACTION_ENTRIES
    system.acknowledgements.extend(held)
    settle(system)
    assert sum(1 for word in system.pipelines[2].responses if word >> 60 == model.GRANT) == 40


def test_full_wait_pool_holds_the_next_message():
    system = new_system()
    shard = system.shards[3]
    line = model.make_line(0xA00, 3, 12)
    system.send(1, model.ACQUIRE, line)
    settle(system)
    system.send(2, model.ACQUIRE, line)
    for index in range(34):
        system.send(3 + index % 5, model.ACQUIRE, line)
    while system.arrivals:
        shard.arrive(system.arrivals.popleft())
        system.deliver()
    held = hold_acknowledgements(system)
    assert shard.wait_slots() == model.TRANSACTION_ENTRIES
    assert len(shard.held) == 34 - model.TRANSACTION_ENTRIES
    system.acknowledgements.extend(held)
    settle(system)


def test_ninth_line_waits_while_every_way_is_recalled():
    system = new_system()
    shard = system.shards[4]
    lines = [model.make_line(0xB00 + way, 4, 31) for way in range(model.WAYS)]
    for line in lines:
        system.send(1, model.ACQUIRE, line)
    settle(system)
    for line in lines:
        system.send(2, model.ACQUIRE, line)
    ninth = model.make_line(0xC00, 4, 31)
    system.send(3, model.ACQUIRE, ninth)
    while system.arrivals:
        shard.arrive(system.arrivals.popleft())
        system.deliver()
    held = hold_acknowledgements(system)
    assert len(shard.held) == 1
    system.send(5, model.ACK_CLEAN, model.make_line(0xC01, 4, 32))
    shard.acknowledge(system.arrivals.popleft())
    system.deliver()
    assert responses(system, 5)[-1][0] == model.ERROR and responses(system, 5)[-1][4] == 1
    system.acknowledgements.extend(held)
    settle(system)
    assert responses(system, 3)[-1][0] == model.GRANT


def test_unexpected_acknowledgement_and_bad_opcodes():
    system = new_system()
    line = model.make_line(0xD00, 6, 6)
    system.send(4, model.ACK_CLEAN, line)
    system.send(5, 0x5, line, message_class=0)
    system.send(6, model.ACQUIRE, line, message_class=1)
    settle(system)
    assert responses(system, 4) == [(model.ERROR, 0, 0, 0, model.UNEXPECTED_ACK, line)]
    assert responses(system, 5) == [(model.ERROR, 0, 0, 0, model.BAD_OPCODE, line)]
    assert responses(system, 6) == [(model.ERROR, 0, 0, 0, model.BAD_OPCODE, line)]


def test_bad_opcode_waits_behind_the_recall_of_its_line():
    system = new_system()
    shard = system.shards[0]
    line = 0x580000AC
    other = model.make_line(0xE00, 0, model.line_set(line))
    system.send(0, model.ACQUIRE, line, ident=122)
    settle(system)
    arrivals = ((3, model.ACQUIRE, line, 143), (3, 0x6, line, 222), (6, 0x6, other, 7),
                (5, model.ACQUIRE, line, 9))
    for pipeline, opcode, target, ident in arrivals:
        system.send(pipeline, opcode, target, message_class=0, ident=ident)
        shard.arrive(system.arrivals.popleft())
        system.deliver()
    held = hold_acknowledgements(system)
    assert responses(system, 3) == []
    assert responses(system, 6) == [(model.ERROR, 0, 0, 0, model.BAD_OPCODE, other)]
    assert shard.wait_slots() == 2
    system.acknowledgements.extend(held)
    settle(system)
    words = system.pipelines[3].responses
    assert [(word >> 60, (word >> 52) & 0xFF, (word >> 44) & 7) for word in words] == [
        (model.GRANT, 143, 0), (model.ERROR, 222, model.BAD_OPCODE), (model.RECALL, 0, 0)]
    assert responses(system, 5)[-1][0] == model.GRANT
    assert shard.counters[model.LOOKUP_COUNT] == 3


def test_bad_opcode_with_no_entry_is_answered_at_a_full_table():
    system = new_system()
    shard = system.shards[2]
    lines = [model.make_line(0xF00 + index, 2, index * 5) for index in range(model.TRANSACTION_ENTRIES)]
    for line in lines:
        system.send(1, model.ACQUIRE, line)
    settle(system)
    for line in lines:
        system.send(2, model.ACQUIRE, line)
    while system.arrivals:
        shard.arrive(system.arrivals.popleft())
        system.deliver()
    held = hold_acknowledgements(system)
    assert len(shard.entries) == model.TRANSACTION_ENTRIES
    lookups = shard.counters[model.LOOKUP_COUNT]
    fresh = model.make_line(0xF80, 2, 5)
    system.send(4, 0x4, fresh, message_class=0)
    shard.arrive(system.arrivals.popleft())
    system.deliver()
    assert responses(system, 4) == [(model.ERROR, 0, 0, 0, model.BAD_OPCODE, fresh)]
    assert shard.counters[model.LOOKUP_COUNT] == lookups
    system.acknowledgements.extend(held)
    settle(system)


# ---------------------------------------------------------------------------
# Error correction
# ---------------------------------------------------------------------------
def inject(system, shard, set_index, way, first, second=0, double=False, persistent=False):
    value = ((1 << 31) | (int(persistent) << 30) | (int(double) << 21) | (second << 16) | (first << 11)
             | (way << 8) | set_index)
    system.write_register(0x1000 + 0x100 * shard + model.INJECT, value)


def test_persistent_single_error_does_not_loop():
    system = new_system()
    shard = system.shards[1]
    line = model.make_line(0xE00, 1, 20)
    inject(system, 1, 20, 0, 23, persistent=True)
    for pipeline in (1, 2, 3):
        system.send(pipeline, model.ACQUIRE, line)
        settle(system)
    assert shard.counters[model.CORRECTED_COUNT] == 2
    assert shard.counters[model.HARD_COUNT] == 1
    assert shard.read_register(model.ERROR_LOG) >> 29 == 0b111
    assert shard.read_register(model.ERROR_LOG) >> 31 == 0
    system.write_register(0x1100 + model.INJECT, 0)
    system.send(1, model.ACQUIRE, line)
    settle(system)
    system.send(2, model.ACQUIRE, line)
    settle(system)
    assert shard.counters[model.HARD_COUNT] == 2
    assert shard.counters[model.CORRECTED_COUNT] == 3


def test_double_error_gives_line_lost_until_clear_way():
    system = new_system()
    good = model.make_line(0xF00, 2, 30)
    lost = model.make_line(0xF01, 2, 30)
    other = model.make_line(0xF02, 2, 30)
    system.send(1, model.ACQUIRE, good)
    settle(system)
    inject(system, 2, 30, 1, 3, 17, double=True)
    system.send(1, model.ACQUIRE, lost)
    settle(system)
    system.send(2, model.ACQUIRE, lost)
    system.send(2, model.ACQUIRE, good)
    system.send(2, model.ACQUIRE, other)
    system.send(1, model.RELEASE, lost)
    settle(system)
    codes = [(entry[0], entry[4]) for entry in responses(system, 2)]
    assert codes == [(model.ERROR, model.LINE_LOST), (model.ERROR, model.LINE_LOST), (model.GRANT, 0)]
    assert responses(system, 1)[-1][:5] == (model.ERROR, 0, 0, 0, model.LINE_LOST)
    system.write_register(0x1200 + model.CLEAR_WAY, (1 << 8) | 30)
    system.send(3, model.ACQUIRE, other)
    settle(system)
    assert responses(system, 3)[-1][0] == model.GRANT


def test_completion_beside_a_failed_way():
    system = new_system()
    shard = system.shards[4]
    recalled = model.make_line(0x1100, 4, 50)
    broken = model.make_line(0x1101, 4, 50)
    probe = model.make_line(0x1102, 4, 50)
    held = held_recall(system, shard, recalled, 1, 2)
    inject(system, 4, 50, 1, 2, 12, double=True)
    system.send(3, model.ACQUIRE, broken)
    system.send(4, model.ACQUIRE, probe)
    while system.arrivals:
        shard.arrive(system.arrivals.popleft())
        system.deliver()
    system.acknowledgements.extend(held)
    settle(system)
    assert responses(system, 2)[-1][0] == model.GRANT
    assert responses(system, 4)[-1][4] == model.LINE_LOST


def test_cleared_way_stays_locked_by_its_recall():
    system = new_system()
    shard = system.shards[6]
    recalled = model.make_line(0x1300, 6, 70)
    probe = model.make_line(0x1301, 6, 70)
    newcomer = model.make_line(0x1302, 6, 70)
    held = held_recall(system, shard, recalled, 1, 0)

    # Two bits of the recalled line's way upset, then the way fails and is cleared
    shard.ways[70][0] ^= 0x3
    system.send(3, model.ACQUIRE, probe)
    shard.arrive(system.arrivals.popleft())
    system.deliver()
    assert responses(system, 3)[-1][4] == model.LINE_LOST
    system.write_register(0x1600 + model.CLEAR_WAY, 70)

    # The new line takes another way, so the completion leaves it in place
    system.send(5, model.ACQUIRE, newcomer)
    shard.arrive(system.arrivals.popleft())
    system.deliver()
    assert responses(system, 5)[-1][0] == model.GRANT
    system.acknowledgements.extend(held)
    settle(system)
    assert responses(system, 0)[-1][0] == model.GRANT
    system.send(6, model.ACQUIRE, newcomer)
    settle(system)
    assert responses(system, 5)[-1] == (model.RECALL, 6, 0, 0, 0, newcomer)


def test_correction_never_restores_an_old_owner():
    system = new_system()
    line = model.make_line(0x1200, 5, 60)
    other = model.make_line(0x1201, 5, 60)
    inject(system, 5, 60, 0, 24, persistent=True)
    system.send(1, model.ACQUIRE, line)
    settle(system)
    system.send(2, model.ACQUIRE, line)
    system.shards[5].arrive(system.arrivals.popleft())
    system.deliver()
    # A lookup of the same set is decided between the recall and its completion
    system.send(3, model.ACQUIRE, other)
    settle(system)
    system.send(4, model.ACQUIRE, line)
    settle(system)
    assert responses(system, 2)[-1] == (model.RECALL, 4, 0, 0, 0, line)


# ---------------------------------------------------------------------------
# Invariants under random traffic
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_keeps_one_owner_and_answers_everything(seed):
    generator = random.Random(seed)
    system = model.System(entries=16)
    lines = [model.make_line(generator.randrange(1, 40), generator.randrange(8), generator.randrange(4))
             for _ in range(120)]
    for _ in range(60):
        for _ in range(generator.randrange(1, 12)):
            pipeline = generator.randrange(8)
            line = generator.choice(lines)
            if line in system.pipelines[pipeline].held and generator.random() < 0.5:
                system.send(pipeline, generator.choice((model.RELEASE, model.WRITEBACK)), line)
            else:
                system.send(pipeline, model.ACQUIRE, line)
        system.settle()
        assert system.violations == []
    owners = {}
    for pipeline in system.pipelines:
        for line in pipeline.held:
            assert line not in owners
            owners[line] = pipeline.index


def test_checks_catch_a_broken_directory(monkeypatch):
    # A directory that forgets to recall must be caught by the invariants
    def grant_always(self, request, entry=None):
        self.respond(request.pipeline, model.message(model.GRANT, request.ident, request.line))
        return True

    monkeypatch.setattr(model.Shard, "decide", grant_always)
    system = new_system()
    line = model.make_line(0x1300, 0, 0)
    system.send(1, model.ACQUIRE, line)
    system.send(2, model.ACQUIRE, line)
    system.settle()
    assert any("while" in text for text in system.violations)


# ---------------------------------------------------------------------------
# Directed case files are current
# ---------------------------------------------------------------------------
def load_generator():
    path = os.path.join(CASES, "make_directed_cases.py")
    spec = importlib.util.spec_from_file_location("make_directed_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.mark.parametrize("name", ["directed", "ecc"])
def test_case_files_match_the_model(name):
    generator = load_generator()
    writer = generator.protocol_cases() if name == "directed" else generator.ecc_cases()
    with tempfile.TemporaryDirectory() as folder:
        stimulus = os.path.join(folder, "stimulus.hex")
        expected = os.path.join(folder, "expected.hex")
        writer.write(stimulus, expected)
        for built, committed in ((stimulus, "%s_stimulus.hex" % name),
                                 (expected, "%s_expected.hex" % name)):
            with open(built) as stream:
                fresh = stream.read()
            with open(os.path.join(CASES, committed)) as stream:
                assert stream.read() == fresh, committed + " is out of date"
