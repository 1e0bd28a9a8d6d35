"""Decoded events of one core against the groups that it retired."""

from dataclasses import dataclass, field

import te_model

ENABLED = "enabled"        # must be traced unless an overflow marks its loss
DISABLED = "disabled"      # must never be traced
UNCERTAIN = "uncertain"    # next to a trace enable or disable, either is right


@dataclass
class Expected:
    pc: int
    ctx: int
    events: list
    status: str = ENABLED
    time: int = 0
    truncatable: bool = False  # a domain reset may cut it part way


@dataclass
class Result:
    errors: list = field(default_factory=list)
    lost: int = 0
    syncs: list = field(default_factory=list)       # group index of every sync
    triggers: list = field(default_factory=list)    # groups started before each trigger
    timestamps: list = field(default_factory=list)  # (sync group index, value)


def check_core(groups, events, sync_period=None):
    result = Result()
    errors = result.errors
    next_group = 0
    current = None
    position = 0
    synced = False
    expect_sync = False
    timestamp_due = False
    sync_group = None
    last_sync = None
    regular = True

    def describe(event):
        if event.kind == "atom":
            return "atom " + ("E" if event.value else "N")
        if event.kind in ("branch", "exception", "sync"):
            return f"{event.kind} 0x{event.value:012x}"
        return event.kind

    for event in events:
        if event.kind == "overflow":
            if expect_sync:
                errors.append("overflow again before the sync of the last one")
            if current is not None and not groups[current].truncatable:
                errors.append(f"overflow cuts group {current} part way")
            if timestamp_due and not groups[sync_group].truncatable:
                errors.append(f"overflow before the timestamp of the sync of group {sync_group}")
            current = None
            expect_sync = True
            synced = False
            timestamp_due = False
            regular = False
            continue

        if event.kind == "sync":
            if timestamp_due:
                errors.append(f"sync before the timestamp of the sync of group {sync_group}")
            if current is not None and not expect_sync:
                errors.append(f"sync cuts group {current} part way without an overflow")
            found = None
            for index in range(next_group, len(groups)):
                if groups[index].pc == event.value:
                    found = index
                    break
            if found is None:
                errors.append(f"sync pc 0x{event.value:012x} is no group still to come")
                continue
            for index in range(next_group, found):
                skipped = groups[index]
                if skipped.status == ENABLED:
                    regular = False
                    if expect_sync:
                        result.lost += 1
                    elif skipped.events:
                        errors.append(f"group {index} (pc 0x{skipped.pc:012x}) lost "
                                      f"with no overflow mark")
                elif skipped.events:
                    regular = False
            if groups[found].ctx != event.context:
                errors.append(f"sync of group {found}: context 0x{event.context:04x}, "
                              f"expected 0x{groups[found].ctx:04x}")
            if groups[found].status == DISABLED:
                errors.append(f"group {found} traced while trace was disabled")
            if sync_period is not None and last_sync is not None and regular:
                distance = found - last_sync
                if distance not in (sync_period, sync_period + 1):
                    errors.append(f"sync at group {found}, {distance} groups after the last")
            regular = True
            last_sync = found
            sync_group = found
            result.syncs.append(found)
            timestamp_due = True
            expect_sync = False
            synced = True
            current = found if groups[found].events else None
            position = 0
            next_group = found + 1
            continue

        if event.kind == "timestamp":
            if not timestamp_due:
                errors.append("timestamp with no sync before it")
            else:
                result.timestamps.append((sync_group, event.value))
            timestamp_due = False
            continue

        if event.kind == "trigger":
            if expect_sync:
                errors.append("trigger between an overflow and its sync")
            result.triggers.append(next_group if current is None else current + 1)
            continue

        # atoms and addresses
        if expect_sync:
            errors.append(f"{describe(event)} between an overflow and its sync")
            continue
        if not synced:
            errors.append(f"{describe(event)} before any sync")
            continue
        if current is None:
            index = next_group
            while index < len(groups) and not groups[index].events:
                index += 1
            if index == len(groups):
                errors.append(f"{describe(event)} after the last group")
                continue
            current = index
            position = 0
            next_group = index + 1
            if groups[current].status == DISABLED:
                errors.append(f"group {current} traced while trace was disabled")
        if timestamp_due and current != sync_group:
            errors.append(f"no timestamp after the sync of group {sync_group}")
            timestamp_due = False
        kind, value = groups[current].events[position]
        seen = event.value
        expected = int(value) if kind == "atom" else value
        if kind != event.kind or expected != seen:
            exp_text = ("atom " + ("E" if value else "N")) if kind == "atom" \
                else f"{kind} 0x{value:012x}"
            errors.append(f"group {current} event {position}: expected {exp_text}, "
                          f"seen {describe(event)}")
        elif kind != "atom":
            shortest = te_model.compressed_length(event.reference, seen)
            if event.length != shortest:
                errors.append(f"group {current}: {kind} packet of {event.length} bytes, "
                              f"{shortest} needed")
        position += 1
        if position == len(groups[current].events):
            current = None

    if current is not None and not groups[current].truncatable:
        errors.append(f"stream ends part way through group {current}")
    if timestamp_due:
        errors.append(f"stream ends with no timestamp after the sync of group {sync_group}")
    start = next_group if current is None else current + 1
    for index in range(start, len(groups)):
        if groups[index].status == ENABLED and groups[index].events:
            errors.append(f"group {index} (pc 0x{groups[index].pc:012x}) missing at the end")
            break
    return result
