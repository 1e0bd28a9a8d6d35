"""Reference encoder: retire groups to packets, records and lane beats."""

from dataclasses import dataclass

import packets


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
        self.loss = False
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

        # held atoms that are not merged
        # A dropped group changes no state but the loss flag, so held atoms
        # wait for the next cycle that is not dropped.
        dropped = group is not None and not admitted
        if self.held and not merge and not dropped:
            out.append(packets.atom_packet(self.held))
            self.held = []

        if emit_overflow:
            flagged_at = len(out)
            out.append(bytes([packets.OVERFLOW]))
            self.loss = False

        self.timestamp_due = False
        if emit_sync:
            out.append(packets.sync_packet(group.pc, group.ctx))
            self.reference = group.pc
            self.sync_due = False
            self.since_sync = 0
            self.timestamp_due = True
        elif emit_timestamp:
            out.append(packets.timestamp_packet(timestamp))

        if admitted and group is not None:
            atoms = self.held + group_atoms
            self.held = []
            if address is not None:
                if atoms:
                    out.append(packets.atom_packet(atoms))
                kind, value = address
                out.append(packets.address_packet(kind, self.reference, value))
                self.reference = value
            elif merge:
                out.append(packets.atom_packet(atoms))
            else:
                self.held = atoms
            self.since_sync += 1
            if self.since_sync >= self.sync_period:
                self.sync_due = True

        if admitted and self.trigger_held:
            out.append(bytes([packets.TRIGGER]))
            self.trigger_held = False

        return out, flagged_at


# RECORDS

class RecordBuilder:
    """Open record, publish rules and records of one core."""

    def __init__(self, source, asm_bytes=16, close_cycles=16):
        self.source = source
        self.payload = packets.payload_bytes(asm_bytes)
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
        header = packets.record_header(self.source, self.open_flag, len(self.open))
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
