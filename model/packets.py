"""Packet and record formats of the trace encoder."""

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


# DECODING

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
