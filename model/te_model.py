"""Reference model of the trace encoder: formats, encoder and decoder."""

from dataclasses import dataclass, field

# FORMATS

PAD = 0x00
OVERFLOW = 0x01
TRIGGER = 0x02
TIMESTAMP = 0x03
SYNC = 0x04
BRANCH_BASE = 0x10
EXCEPTION_BASE = 0x18
ATOM_BASE = 0x80

ADDRESS_BYTES = 6
WIDTHS = (12, 16, 20)
WORST_CYCLE_BYTES = 20


def payload_bytes(asm_bytes):
    if asm_bytes not in WIDTHS:
        raise ValueError(f"ASM_BYTES {asm_bytes} is not 12, 16 or 20")
    return asm_bytes - 1


# ENCODING

def little_endian(value, count):
    return bytes((value >> (8 * i)) & 0xFF for i in range(count))


def compressed_length(reference, address):
    """Bytes needed to rebuild address from reference, at least one."""
    difference = (reference ^ address) & ((1 << 48) - 1)
    length = 1
    for index in range(ADDRESS_BYTES):
        if (difference >> (8 * index)) & 0xFF:
            length = index + 1
    return length


def atom_packet(atoms):
    if not 1 <= len(atoms) <= 4:
        raise ValueError(f"atom packet of {len(atoms)} atoms")
    bits = 0
    for index, taken in enumerate(atoms):
        bits |= (1 if taken else 0) << index
    return bytes([ATOM_BASE + 16 * (len(atoms) - 1) + bits])


def address_packet(kind, reference, address):
    base = BRANCH_BASE if kind == "branch" else EXCEPTION_BASE
    length = compressed_length(reference, address)
    return bytes([base + length]) + little_endian(address, length)


def sync_packet(address, context):
    return bytes([SYNC]) + little_endian(address, 6) + little_endian(context, 2)


def timestamp_packet(value):
    return bytes([TIMESTAMP]) + little_endian(value, 8)


def record_header(source, overflow, count):
    return (source << 6) | ((1 if overflow else 0) << 5) | count


# PARSING

def packet_length(header):
    """Length of the packet that starts with header, or None if reserved."""
    if header in (PAD, OVERFLOW, TRIGGER):
        return 1
    if header in (TIMESTAMP, SYNC):
        return 9
    if BRANCH_BASE + 1 <= header <= BRANCH_BASE + 6:
        return 1 + header - BRANCH_BASE
    if EXCEPTION_BASE + 1 <= header <= EXCEPTION_BASE + 6:
        return 1 + header - EXCEPTION_BASE
    if ATOM_BASE <= header <= 0xBF:
        return 1
    return None


def atoms_of(header):
    count = ((header - ATOM_BASE) >> 4) + 1
    return [bool((header >> index) & 1) for index in range(count)]


# RETIRE GROUPS

@dataclass(frozen=True)
class Group:
    pc: int
    ctx: int = 0
    br_valid: int = 0
    br_taken: int = 0
    br_indirect: int = 0
    excp: bool = False
    target: int = 0

    def atoms(self):
        result = []
        for slot in range(2):
            if not (self.br_valid >> slot) & 1:
                continue
            if (self.br_indirect >> slot) & 1:
                continue
            result.append(bool((self.br_taken >> slot) & 1))
        return result

    def address_event(self):
        """('branch' | 'exception', target), or None."""
        for slot in range(2):
            if (self.br_valid >> slot) & 1 and (self.br_indirect >> slot) & 1:
                return ("branch", self.target)
        if self.excp:
            return ("exception", self.target)
        return None

    def events(self):
        result = [("atom", taken) for taken in self.atoms()]
        address = self.address_event()
        if address is not None:
            result.append(address)
        return result


def check_group(group):
    """Raise if the group breaks the retire bus rules that the core guarantees."""
    if (group.br_valid & 2) and not (group.br_valid & 1):
        raise ValueError("slot 1 valid without slot 0")
    indirect = group.br_valid & group.br_indirect
    if indirect and group.excp:
        raise ValueError("indirect branch and exception in one group")
    if indirect == 1 and (group.br_valid & 2):
        raise ValueError("indirect branch not in the last valid slot")
    if indirect == 3:
        raise ValueError("two indirect branches")
    if indirect and not (group.br_taken & indirect):
        raise ValueError("indirect branch not taken")


# SLICE

class Slice:
    """Packets of one core, cycle by cycle, after admission."""

    def __init__(self, sync_period=256):
        self.sync_period = max(16, sync_period)
        self.enabled = False
        self.reference = None
        self.held = []
        self.sync_due = True
        self.timestamp_due = False
        self.loss = True           # the reset that starts the block is a loss too
        self.since_sync = 0
        self.trigger_held = False
        self.lost = 0

    def enable(self):
        self.enabled = True
        self.sync_due = True

    def disable(self):
        self.enabled = False

    def reset(self):
        """A domain reset: held packets are lost and the restart is marked."""
        self.held = []
        self.timestamp_due = False
        self.trigger_held = False
        self.loss = True
        self.sync_due = True

    def step(self, group=None, admit=True, trigger=False, timestamp=0):
        """One clk_core cycle. Returns (packets, index of the first packet of a flagged record)."""
        if trigger and self.enabled:
            self.trigger_held = True
        if not self.enabled:
            group = None

        admitted = False
        if group is not None:
            admitted = admit
            if not admitted:
                self.loss = True
                self.lost += 1
        elif self.trigger_held and not self.loss:
            admitted = admit

        out = []
        flagged_at = None
        emit_overflow = admitted and group is not None and self.loss
        emit_sync = admitted and group is not None and (self.sync_due or emit_overflow)
        emit_timestamp = self.timestamp_due
        if emit_sync and emit_timestamp:
            raise AssertionError("sync and timestamp in one cycle")

        group_atoms = group.atoms() if admitted and group is not None else []
        address = group.address_event() if admitted and group is not None else None
        merge = bool(self.held) and (group_atoms or address) and not (
            emit_overflow or emit_sync or emit_timestamp)

        # held atoms that are not merged, also in a cycle whose group is dropped
        if self.held and not merge:
            out.append(atom_packet(self.held))
            self.held = []

        if emit_overflow:
            flagged_at = len(out)
            out.append(bytes([OVERFLOW]))
            self.loss = False

        self.timestamp_due = False
        if emit_sync:
            out.append(sync_packet(group.pc, group.ctx))
            self.reference = group.pc
            self.sync_due = False
            self.since_sync = 0
            self.timestamp_due = True
        elif emit_timestamp:
            out.append(timestamp_packet(timestamp))

        if admitted and group is not None:
            atoms = self.held + group_atoms
            self.held = []
            if address is not None:
                if atoms:
                    out.append(atom_packet(atoms))
                kind, value = address
                out.append(address_packet(kind, self.reference, value))
                self.reference = value
            elif merge:
                out.append(atom_packet(atoms))
            else:
                self.held = atoms
            self.since_sync += 1
            if self.since_sync >= self.sync_period:
                self.sync_due = True

        if admitted and self.trigger_held:
            out.append(bytes([TRIGGER]))
            self.trigger_held = False

        return out, flagged_at


# RECORDS

class RecordBuilder:
    """Open record, publish rules and records of one core."""

    def __init__(self, source, asm_bytes=16, close_cycles=16):
        self.source = source
        self.payload = payload_bytes(asm_bytes)
        self.asm_bytes = asm_bytes
        self.close_cycles = max(1, close_cycles)
        self.open = bytearray()
        self.open_flag = False
        self.open_since = 0
        self.next_flag = False
        self.published = []

    def publish(self):
        if not self.open:
            return
        header = record_header(self.source, self.open_flag, len(self.open))
        record = bytes([header]) + bytes(self.open)
        record += bytes(self.asm_bytes - len(record))
        self.published.append(record)
        self.open = bytearray()
        self.open_flag = False

    def append(self, data, cycle):
        for value in data:
            if not self.open:
                self.open_flag = self.next_flag
                self.next_flag = False
                self.open_since = cycle
            self.open.append(value)
            if len(self.open) == self.payload:
                self.publish()

    def step(self, cycle, out, flagged_at):
        if flagged_at is None:
            self.append(b"".join(out), cycle)
        else:
            self.append(b"".join(out[:flagged_at]), cycle)
            self.publish()
            self.next_flag = True
            self.append(b"".join(out[flagged_at:]), cycle)
        if self.open and cycle - self.open_since + 1 >= self.close_cycles:
            self.publish()

    def drop(self):
        self.open = bytearray()
        self.open_flag = False


# EXPORT

def export_beats(records, asm_bytes=16):
    """Records in funnel order onto beats of four lane words, packed by lane word."""
    words = []
    for record in records:
        if len(record) != asm_bytes:
            raise ValueError("record of the wrong width")
        for index in range(0, asm_bytes, 4):
            words.append(int.from_bytes(record[index:index + 4], "little"))
    beats = []
    for index in range(0, len(words), 4):
        chunk = words[index:index + 4]
        valid = [True] * len(chunk) + [False] * (4 - len(chunk))
        beats.append((valid, chunk + [0] * (4 - len(chunk))))
    return beats


def round_robin(queues):
    """Funnel order over the cores' published records, skipping empty queues."""
    positions = [0] * len(queues)
    order = []
    while any(positions[core] < len(queues[core]) for core in range(len(queues))):
        for core in range(len(queues)):
            if positions[core] < len(queues[core]):
                order.append(queues[core][positions[core]])
                positions[core] += 1
    return order


class Encoder:
    """Four slices and their records."""

    def __init__(self, asm_bytes=16, sync_period=256, close_cycles=16, cores=4):
        self.asm_bytes = asm_bytes
        self.slices = [Slice(sync_period) for _ in range(cores)]
        self.records = [RecordBuilder(core, asm_bytes, close_cycles) for core in range(cores)]
        self.cycle = 0
        self.packets = [[] for _ in range(cores)]
        self.max_cycle_bytes = 0

    def enable(self):
        for slice_ in self.slices:
            slice_.enable()

    def step(self, groups, admit=None, trigger=False, timestamp=0):
        """groups: one Group or None per core. admit: one bool per core."""
        for core, slice_ in enumerate(self.slices):
            allowed = True if admit is None else admit[core]
            out, flagged_at = slice_.step(groups[core], allowed, trigger, timestamp)
            self.packets[core].extend(out)
            self.max_cycle_bytes = max(self.max_cycle_bytes, sum(len(packet) for packet in out))
            self.records[core].step(self.cycle, out, flagged_at)
        self.cycle += 1

    def flush(self):
        for builder in self.records:
            builder.publish()

    def beats(self):
        return export_beats(round_robin([builder.published for builder in self.records]),
                            self.asm_bytes)


# DECODER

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
        self.payload = payload_bytes(asm_bytes)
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
        if flagged and record[1] != OVERFLOW:
            raise DecodeError(f"flagged record of core {source} starts with 0x{record[1]:02x}")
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
            length = packet_length(stream.pending[0])
            if length is None:
                raise DecodeError(
                    f"core {source}: reserved header 0x{stream.pending[0]:02x}")
            if len(stream.pending) == length:
                self.packet(stream, source, bytes(stream.pending), time)
                stream.pending = bytearray()

    def packet(self, stream, source, data, time):
        header = data[0]
        flagged = stream.pending_flagged
        if header == PAD:
            return
        if header == OVERFLOW:
            if not flagged:
                raise DecodeError(f"core {source}: overflow packet outside a flagged record")
            stream.reference = None
            stream.events.append(Event("overflow", time=time, flagged=flagged))
        elif header == TRIGGER:
            stream.events.append(Event("trigger", time=time, flagged=flagged))
        elif header == TIMESTAMP:
            value = int.from_bytes(data[1:9], "little")
            stream.events.append(Event("timestamp", value, time=time, flagged=flagged))
        elif header == SYNC:
            address = int.from_bytes(data[1:7], "little")
            context = int.from_bytes(data[7:9], "little")
            stream.reference = address
            stream.events.append(Event("sync", address, context, time=time, flagged=flagged))
        elif header >= ATOM_BASE:
            for taken in atoms_of(header):
                stream.events.append(Event("atom", int(taken), time=time, flagged=flagged))
        else:
            kind = "branch" if header < EXCEPTION_BASE else "exception"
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
