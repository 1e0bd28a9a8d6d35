"""Reference decoder: lane beats to records, packets and events per core."""

from dataclasses import dataclass, field

import packets


class DecodeError(Exception):
    pass


@dataclass
class Event:
    kind: str              # atom, branch, exception, sync, timestamp, overflow, trigger
    value: int = 0         # atom E=1 N=0, rebuilt address, timestamp
    context: int = 0       # sync only
    length: int = 0        # address bytes carried by a branch or exception packet
    reference: int = 0     # reference before an address packet
    time: int = 0          # beat that completed the packet
    flagged: bool = False  # packet began in a record with the overflow flag


@dataclass
class Stream:
    """Parse state of one source."""
    pending: bytearray = field(default_factory=bytearray)
    pending_flagged: bool = False
    reference: int = None
    events: list = field(default_factory=list)
    records: int = 0
    flagged_records: int = 0
    dropped_bytes: int = 0


class Decoder:

    def __init__(self, asm_bytes=16, sources=4):
        self.asm_bytes = asm_bytes
        self.payload = packets.payload_bytes(asm_bytes)
        self.words = []
        self.streams = [Stream() for _ in range(sources)]

    # LANES

    def beat(self, valid, words, time=0):
        for lane in range(4):
            if valid[lane]:
                self.words.append(words[lane])
        per_record = self.asm_bytes // 4
        while len(self.words) >= per_record:
            chunk = self.words[:per_record]
            del self.words[:per_record]
            record = b"".join(word.to_bytes(4, "little") for word in chunk)
            self.record(record, time)

    def realign(self):
        """Drop a part record left on the lanes, as after a domain reset."""
        self.words = []

    # RECORDS

    def record(self, record, time=0):
        header = record[0]
        source = header >> 6
        flagged = bool(header & 0x20)
        count = header & 0x1F
        if not 1 <= count <= self.payload:
            raise DecodeError(f"record of core {source} with payload count {count}")
        stream = self.streams[source]
        stream.records += 1
        if flagged:
            stream.flagged_records += 1
            stream.dropped_bytes += len(stream.pending)
            stream.pending = bytearray()
            stream.reference = None
        overflow_before = sum(1 for event in stream.events if event.kind == "overflow")
        self.parse(stream, source, record[1:1 + count], flagged, time)
        if flagged:
            overflow_after = sum(1 for event in stream.events if event.kind == "overflow")
            if overflow_after == overflow_before:
                raise DecodeError(f"flagged record of core {source} holds no overflow packet")

    # PACKETS

    def parse(self, stream, source, payload, flagged, time):
        start = 0
        while start < len(payload):
            if not stream.pending:
                stream.pending_flagged = flagged
            stream.pending.append(payload[start])
            start += 1
            length = packets.packet_length(stream.pending[0])
            if length is None:
                raise DecodeError(
                    f"core {source}: reserved header 0x{stream.pending[0]:02x}")
            if len(stream.pending) == length:
                self.packet(stream, source, bytes(stream.pending), time)
                stream.pending = bytearray()

    def packet(self, stream, source, data, time):
        header = data[0]
        flagged = stream.pending_flagged
        if header == packets.PAD:
            return
        if header == packets.OVERFLOW:
            if not flagged:
                raise DecodeError(f"core {source}: overflow packet outside a flagged record")
            stream.reference = None
            stream.events.append(Event("overflow", time=time, flagged=flagged))
        elif header == packets.TRIGGER:
            stream.events.append(Event("trigger", time=time, flagged=flagged))
        elif header == packets.TIMESTAMP:
            value = int.from_bytes(data[1:9], "little")
            stream.events.append(Event("timestamp", value, time=time, flagged=flagged))
        elif header == packets.SYNC:
            address = int.from_bytes(data[1:7], "little")
            context = int.from_bytes(data[7:9], "little")
            stream.reference = address
            stream.events.append(Event("sync", address, context, time=time, flagged=flagged))
        elif header >= packets.ATOM_BASE:
            for taken in packets.atoms_of(header):
                stream.events.append(Event("atom", int(taken), time=time, flagged=flagged))
        else:
            kind = "branch" if header < packets.EXCEPTION_BASE else "exception"
            length = len(data) - 1
            if stream.reference is None:
                raise DecodeError(f"core {source}: {kind} address with no reference")
            low = int.from_bytes(data[1:], "little")
            mask = (1 << (8 * length)) - 1
            address = (stream.reference & ~mask & ((1 << 48) - 1)) | low
            stream.events.append(Event(kind, address, length=length,
                                       reference=stream.reference, time=time,
                                       flagged=flagged))
            stream.reference = address


def decode_beats(beats, asm_bytes=16):
    decoder = Decoder(asm_bytes)
    for time, (valid, words) in enumerate(beats):
        decoder.beat(valid, words, time)
    return decoder
