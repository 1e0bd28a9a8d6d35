import random

import pytest

import te_model
from te_model import DecodeError, Decoder, Encoder, Group, RecordBuilder, Slice
from te_model import check_group, decode_beats
from scoreboard import Expected, check_core
from stimulus import MASK48, random_group, random_traffic, unique_pc

WIDTHS = te_model.WIDTHS


def run(traffic, asm_bytes, admit=None, triggers=(), close_cycles=16, sync_period=256):
    encoder = Encoder(asm_bytes=asm_bytes, sync_period=sync_period, close_cycles=close_cycles)
    encoder.enable()
    for cycle, groups in enumerate(traffic):
        allowed = admit(cycle) if admit else None
        encoder.step(groups, allowed, trigger=cycle in triggers, timestamp=1000 + cycle)
    for _ in range(4):
        encoder.step([None] * 4)
    encoder.flush()
    return encoder


def expected_groups(traffic, core):
    return [Expected(group.pc, group.ctx, group.events())
            for group in (row[core] for row in traffic) if group is not None]


# ROUND TRIP

@pytest.mark.parametrize("asm_bytes", WIDTHS)
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_round_trip(asm_bytes, seed):
    traffic = random_traffic(seed, 600)
    for row in traffic:
        for group in row:
            if group is not None:
                check_group(group)
    encoder = run(traffic, asm_bytes, triggers={50, 51, 300}, sync_period=16)
    decoder = decode_beats(encoder.beats(), asm_bytes)
    for core in range(4):
        result = check_core(expected_groups(traffic, core), decoder.streams[core].events, 16)
        assert result.errors == []
        assert result.lost == 0
        assert len(result.syncs) > 5
        kinds = [event.kind for event in decoder.streams[core].events]
        assert kinds.count("trigger") in (2, 3)
        assert kinds.count("timestamp") == len(result.syncs)
    assert encoder.max_cycle_bytes <= te_model.WORST_CYCLE_BYTES


@pytest.mark.parametrize("asm_bytes", WIDTHS)
def test_round_trip_with_drops(asm_bytes):
    rng = random.Random(7)
    traffic = []
    serial = 0
    last = 0
    for _ in range(800):
        row = []
        for core in range(4):
            group = random_group(rng, unique_pc(core, serial), last)
            if not group.events():
                group = Group(pc=group.pc, br_valid=1, br_taken=1)
            row.append(group)
            serial += 1
            if group.address_event():
                last = group.target
        traffic.append(row)
    drops = {}
    for core in range(4):
        for start in rng.sample(range(20, 780), 12):
            for cycle in range(start, start + rng.randrange(1, 6)):
                drops[(core, cycle)] = True
    encoder = run(traffic, asm_bytes, admit=lambda cycle: [not drops.get((c, cycle)) for c in range(4)])
    decoder = decode_beats(encoder.beats(), asm_bytes)
    for core in range(4):
        result = check_core(expected_groups(traffic, core), decoder.streams[core].events)
        assert result.errors == []
        assert result.lost == encoder.slices[core].lost
        assert result.lost == sum(1 for (c, _) in drops if c == core)


@pytest.mark.parametrize("asm_bytes", WIDTHS)
def test_records_are_dense_and_in_range(asm_bytes):
    encoder = run(random_traffic(4, 300, load=1.0), asm_bytes, close_cycles=255)
    payload = asm_bytes - 1
    counts = [record[0] & 0x1F for builder in encoder.records for record in builder.published]
    assert all(1 <= count <= payload for count in counts)
    assert counts.count(payload) > 0.9 * len(counts)


# FORMAT EXAMPLES

def test_address_compression_example():
    packet = te_model.address_packet("branch", 0x0000_4100_3010, 0x0000_4100_3048)
    assert packet == bytes([0x11, 0x48])


@pytest.mark.parametrize("atoms, header", [
    ([True], 0x81),
    ([False], 0x80),
    ([True, False, True], 0xA5),
    ([False, True, True, True], 0xBE),
])
def test_atom_packet_encoding(atoms, header):
    assert te_model.atom_packet(atoms) == bytes([header])
    assert te_model.atoms_of(header) == atoms


def test_compression_length_per_byte():
    base = 0x1234_5678_9abc
    for index in range(6):
        assert te_model.compressed_length(base, base ^ (0x80 << (8 * index))) == index + 1
    assert te_model.compressed_length(base, base) == 1


def sync_group_with_far_target(serial=0):
    pc = 0x0123_4567_89ab + 16 * serial
    return Group(pc=pc, ctx=0xbeef, br_valid=3, br_taken=3, br_indirect=2,
                 target=pc ^ MASK48)


def test_worst_cycle_is_twenty_bytes():
    group = sync_group_with_far_target()
    worst = [te_model.atom_packet([True]), bytes([te_model.OVERFLOW]),
             te_model.sync_packet(group.pc, group.ctx), te_model.atom_packet([True]),
             te_model.address_packet("branch", group.pc, group.target),
             bytes([te_model.TRIGGER])]
    assert len(b"".join(worst)) == te_model.WORST_CYCLE_BYTES


def test_widest_cycle_the_slice_makes():
    slice_ = Slice(sync_period=16)
    slice_.enable()
    slice_.step(Group(pc=0x1000, br_valid=1, br_taken=1))
    for serial in range(1, 15):
        slice_.step(Group(pc=0x1000 + 16 * serial, br_valid=1, br_taken=1))
    slice_.step(Group(pc=0x1100, br_valid=1, br_taken=0))    # atom held into the sync cycle
    out, _ = slice_.step(sync_group_with_far_target(), trigger=True)
    assert [packet[0] for packet in out] == [0x80, 0x04, 0x81, 0x16, 0x02]
    assert len(b"".join(out)) == te_model.WORST_CYCLE_BYTES - 1


def test_held_atoms_leave_in_a_dropped_cycle():
    slice_ = Slice()
    slice_.enable()
    slice_.step(Group(pc=0x1000))
    slice_.step(None)
    slice_.step(Group(pc=0x1010, br_valid=1, br_taken=1))
    out, _ = slice_.step(Group(pc=0x1020, br_valid=1), admit=False)
    assert out == [te_model.atom_packet([True])]


@pytest.mark.parametrize("asm_bytes", WIDTHS)
def test_no_cycle_exceeds_the_worst(asm_bytes):
    rng = random.Random(11)
    traffic = random_traffic(12, 1500, load=1.0)
    encoder = run(traffic, asm_bytes, admit=lambda cycle: [rng.random() > 0.1 for _ in range(4)],
                  triggers=set(range(0, 1500, 3)), sync_period=16)
    assert encoder.max_cycle_bytes <= te_model.WORST_CYCLE_BYTES


@pytest.mark.parametrize("asm_bytes", WIDTHS)
def test_sync_group_with_target_far_from_pc(asm_bytes):
    group = sync_group_with_far_target()
    assert all(((group.pc ^ group.target) >> (8 * i)) & 0xFF for i in range(6))
    slice_ = Slice()
    slice_.enable()
    slice_.step(Group(pc=0x2000))
    slice_.step(None)
    slice_.step(Group(pc=0x2010, br_valid=1), admit=False)
    out, flagged_at = slice_.step(group, trigger=True)
    expected = (bytes([0x01]) + te_model.sync_packet(group.pc, 0xbeef) + bytes([0x81, 0x16])
                + group.target.to_bytes(6, "little") + bytes([0x02]))
    assert b"".join(out) == expected
    assert flagged_at == 0

    builder = RecordBuilder(2, asm_bytes, close_cycles=1)
    builder.step(0, out, flagged_at)
    decoder = Decoder(asm_bytes)
    for record in builder.published:
        decoder.record(record)
    events = decoder.streams[2].events
    assert [event.kind for event in events] == ["overflow", "sync", "atom", "branch", "trigger"]
    assert events[3].value == group.target
    assert events[3].length == 6
    assert builder.published[0][0] & 0x20


# OVERFLOW RULE OF THE DECODER

def test_decoder_drops_partial_packet_on_flag():
    sync = te_model.sync_packet(0x0000_4100_3010, 0x0001)
    first = bytes([te_model.record_header(1, False, 5)]) + sync[:5]
    restart = (bytes([te_model.OVERFLOW]) + te_model.sync_packet(0x0000_5000_0000, 0x0002)
               + bytes([0x11, 0x44]))
    second = bytes([te_model.record_header(1, True, len(restart))]) + restart
    decoder = Decoder(16)
    decoder.record(first.ljust(16, b"\0"))
    decoder.record(second.ljust(16, b"\0"))
    stream = decoder.streams[1]
    assert [event.kind for event in stream.events] == ["overflow", "sync", "branch"]
    assert stream.events[2].value == 0x0000_5000_0044
    assert stream.dropped_bytes == 5


def test_decoder_without_flag_misreads_the_restart():
    sync = te_model.sync_packet(0x0000_4100_3010, 0x0001)
    first = bytes([te_model.record_header(1, False, 5)]) + sync[:5]
    restart = bytes([te_model.OVERFLOW]) + te_model.sync_packet(0x0000_5000_0000, 0x0002)
    second = bytes([te_model.record_header(1, False, len(restart))]) + restart
    decoder = Decoder(16)
    decoder.record(first.ljust(16, b"\0"))
    try:
        decoder.record(second.ljust(16, b"\0"))
    except DecodeError:
        return
    assert [event.kind for event in decoder.streams[1].events] != ["overflow", "sync"]


def test_flagged_record_must_hold_overflow():
    payload = te_model.sync_packet(0x1000, 0)
    record = bytes([te_model.record_header(0, True, len(payload))]) + payload
    with pytest.raises(DecodeError):
        Decoder(16).record(record.ljust(16, b"\0"))


def test_reserved_header_is_an_error():
    record = bytes([te_model.record_header(0, False, 1), 0x05])
    with pytest.raises(DecodeError):
        Decoder(12).record(record.ljust(12, b"\0"))


def test_payload_count_out_of_range_is_an_error():
    with pytest.raises(DecodeError):
        Decoder(12).record(bytes([te_model.record_header(0, False, 12)]).ljust(12, b"\0"))


# SCOREBOARD ON BAD STREAMS

def clean_stream(seed=5):
    traffic = random_traffic(seed, 200, load=1.0)
    encoder = run(traffic, 16)
    decoder = decode_beats(encoder.beats(), 16)
    return expected_groups(traffic, 0), decoder.streams[0].events


def test_scoreboard_flags_unmarked_loss():
    groups, events = clean_stream()
    assert check_core(groups, events).errors == []
    victim = next(group for group in groups[20:]
                  if group.events and group.events[-1][0] == "branch")
    end = next(i for i, event in enumerate(events)
               if event.kind == "branch" and event.value == victim.events[-1][1])
    bad = events[:end + 1 - len(victim.events)] + events[end + 1:]
    assert check_core(groups, bad).errors


def test_scoreboard_flags_duplicate_record():
    groups, events = clean_stream()
    bad = events[:40] + events[30:]
    assert check_core(groups, bad).errors


def test_scoreboard_flags_wrong_address():
    groups, events = clean_stream()
    index = next(i for i, event in enumerate(events) if event.kind == "branch")
    events[index].value ^= 0x100
    assert check_core(groups, events).errors


def test_scoreboard_flags_long_address_packet():
    groups, events = clean_stream()
    index = next(i for i, event in enumerate(events)
                 if event.kind == "branch" and event.length < 6)
    events[index].length += 1
    assert any("needed" in error for error in check_core(groups, events).errors)


def test_scoreboard_checks_sync_period():
    traffic = random_traffic(9, 400, load=1.0)
    encoder = run(traffic, 16, sync_period=16)
    decoder = decode_beats(encoder.beats(), 16)
    groups = expected_groups(traffic, 0)
    assert check_core(groups, decoder.streams[0].events, 16).errors == []
    assert check_core(groups, decoder.streams[0].events, 32).errors
