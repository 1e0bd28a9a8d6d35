#!/usr/bin/env python3
import argparse
import re
import sys


class Unusable(Exception):
    pass


# LIBERTY GROUPS

def group_end(text, start):
    """Index just past the brace that closes the group whose header begins at start."""
    depth = 0
    opened = False
    position = start
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
            opened = True
        elif character == "}":
            depth -= 1
            if opened and depth == 0:
                return position + 1
        position += 1
    raise Unusable("unbalanced braces after offset %d" % start)


def groups(text, kind):
    """(start, end) of every group of this kind directly in text, in order."""
    found = []
    for match in re.finditer(r"^[ \t]*%s\s*\(" % kind, text, re.M):
        if found and match.start() < found[-1][1]:
            continue
        found.append((match.start(), group_end(text, match.start())))
    return found


# ARCS

def arc_text(related, timing_type, early, entries):
    """One timing group; entries are (kind, template, indices, rows)."""
    lines = ["      timing() {", '        related_pin : "%s";' % related, "        timing_type : %s;" % timing_type]
    if early:
        lines.append('        sdf_cond : "1\'b1";')
    for kind, template, indices, rows in entries:
        lines.append("        %s(%s) {" % (kind, template))
        for number, index in enumerate(indices, 1):
            lines.append('          index_%d("%s");' % (number, ",".join("%g" % value for value in index)))
        body = ", \\\n".join('"%s"' % ",".join("%.3f" % value for value in row) for row in rows)
        lines.append("          values(%s);" % body)
        lines.append("        }")
    lines.append("      }")
    return "\n".join(lines) + "\n"


# Templates of the added arcs. Every table gives its own index.
TEMPLATES = """  lu_table_template(forwarded_clock) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1");
    index_2("0,1");
  }
  lu_table_template(forwarded_output) {
    variable_1 : total_output_net_capacitance;
    index_1("0,1");
  }
  lu_table_template(forwarded_constraint) {
    variable_1 : constrained_pin_transition;
    index_1("0,1");
  }
"""


class Model:
    def __init__(self, text):
        self.text = text

    def pin_span(self, name):
        match = re.search(r"^[ \t]*pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), self.text, re.M)
        if not match:
            raise Unusable("the model has no pin %s" % name)
        return match.start(), group_end(self.text, match.start())

    def pin_capacitance(self, pin_text):
        match = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", pin_text, re.M)
        if not match:
            raise Unusable("a pin has no capacitance")
        return float(match.group(1))


def writer_arcs(pin_text):
    found = []
    for start, end in groups(pin_text, "timing"):
        arc = pin_text[start:end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        found.append((start, end, arc, related.group(1) if related else "", kind.group(1) if kind else ""))
    return found


def input_arcs(related, timing_types, slews):
    """Constraint arcs over the slew of the input, the same for a rising and a falling
    input, since the figures are the worse of the two."""
    points = sorted(slews)
    arcs = []
    for side, timing_type in enumerate(timing_types):
        values = [[slews[slew][side] for slew in points]]
        entries = [(kind, "forwarded_constraint", [points], values) for kind in ("rise_constraint", "fall_constraint")]
        arcs.append(arc_text(related, timing_type, False, entries))
    return arcs


def output_arcs(related, loads, capacitance):
    """Early and late arcs over the pin load: the timer adds the pin's own capacitance to
    the load, so the index counts it in."""
    points = sorted(loads)
    index = [[load + capacitance for load in points]]
    arcs = []
    for early in (True, False):
        delay = [[loads[load][1 if early else 0] for load in points]]
        rise = [[loads[load][2 if early else 3] for load in points]]
        fall = [[loads[load][4 if early else 5] for load in points]]
        entries = [("cell_rise", "forwarded_output", index, delay), ("rise_transition", "forwarded_output", index, rise),
                   ("cell_fall", "forwarded_output", index, delay), ("fall_transition", "forwarded_output", index, fall)]
        arcs.append(arc_text(related, "rising_edge", early, entries))
    return arcs


def read_figures(path):
    clock_input = None
    clocks, forwarded, inputs, outputs = {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "input":
                    clock_input = words[1]
                elif words[0] == "clock":
                    clocks[words[1]] = {"port": words[2], "master": words[3], "period": float(words[4])}
                elif words[0] == "forwarded":
                    values = [float(word) for word in words[4:]]
                    if len(values) != 8:
                        raise ValueError("eight figures expected")
                    forwarded.setdefault(words[1], {})[(float(words[2]), float(words[3]))] = values
                elif words[0] in ("related", "bound") and words[2] == "output":
                    clock = words[3] if words[0] == "related" else ""
                    values = [float(word) for word in words[4 if words[0] == "related" else 3:]]
                    if len(values) != 7:
                        raise ValueError("seven figures expected")
                    entry = outputs.setdefault(words[1], {"clock": clock, "loads": {}})
                    entry["loads"][values[0]] = values[1:]
                elif words[0] == "related" and words[2] == "input":
                    entry = inputs.setdefault(words[1], {"clock": words[3], "slews": {}})
                    entry["slews"][float(words[4])] = (float(words[5]), float(words[6]))
                elif words[0] == "bound" and words[2] == "input":
                    if words[5] not in ("rising", "falling"):
                        raise ValueError("capture edge %r" % words[5])
                    entry = inputs.setdefault(words[1], {"clock": "", "edge": words[5], "slews": {}})
                    if entry["edge"] != words[5]:
                        raise ValueError("capture edge changes with the slew")
                    entry["slews"][float(words[3])] = (float(words[4]), None)
                else:
                    raise ValueError("unknown record " + words[0])
            except (IndexError, ValueError) as fault:
                raise Unusable("%s line %d: %s" % (path, number, fault))
    if not clock_input or not clocks or not forwarded:
        raise Unusable("%s holds no forwarded clock" % path)
    if set(clocks) != set(forwarded):
        raise Unusable("%s: clocks %s but delays for %s" % (path, sorted(clocks), sorted(forwarded)))
    return clock_input, clocks, forwarded, inputs, outputs


# EDITS

def forwarded_arcs(clock_pin, grid, capacitance):
    slews = sorted({slew for slew, load in grid})
    loads = sorted({load for slew, load in grid})
    if len(grid) != len(slews) * len(loads):
        raise Unusable("the forwarded clock grid is not complete")
    index = [slews, [load + capacitance for load in loads]]
    arcs = []
    for early in (True, False):
        offset = 0 if early else 1
        table = lambda column: [[grid[(slew, load)][column] for load in loads] for slew in slews]
        entries = [("cell_rise", "forwarded_clock", index, table(offset)),
                   ("rise_transition", "forwarded_clock", index, table(4 + offset)),
                   ("cell_fall", "forwarded_clock", index, table(2 + offset)),
                   ("fall_transition", "forwarded_clock", index, table(6 + offset))]
        arcs.append(arc_text(clock_pin, "rising_edge", early, entries))
    return "".join(arcs)


def replace_arcs(model, port, new, allowed):
    """The edit that puts the new arcs in place of every arc that the writer gave the
    pin, or at the pin's end where it gave none. A writer's arc from another pin than
    those allowed means a model that this script does not know."""
    start, end = model.pin_span(port)
    pin_text = model.text[start:end]
    arcs = writer_arcs(pin_text)
    strange = sorted({related for _, _, _, related, _ in arcs if related not in allowed})
    if strange:
        raise Unusable("the writer gave %s arcs from %s" % (port, ", ".join(strange)))
    text = "".join(new(model.pin_capacitance(pin_text)))
    if arcs:
        return start + arcs[0][0], start + arcs[-1][1], text.rstrip("\n")
    insert = start + pin_text.rindex("\n") + 1
    return insert, insert, text


def edit(model, clock_input, clocks, forwarded, inputs, outputs):
    edits = []
    port_of = {name: clock["port"] for name, clock in clocks.items()}

    # The writer relates a port timed on a forwarded clock to that clock's own pin, or
    # gives it no arc at all, and a forwarded pin an arc from itself. Every arc of these
    # pins is made here from the session's figures alone.
    allowed = {clock_input} | set(port_of.values())

    # Forwarded clocks: an arc from the clock input to each forwarded pin, which is marked
    # as a clock where the writer left it unmarked.
    for name, clock in clocks.items():
        new = lambda capacitance, name=name: [forwarded_arcs(clock_input, forwarded[name], capacitance)]
        edits.append(replace_arcs(model, clock["port"], new, allowed))
        start, end = model.pin_span(clock["port"])
        pin_text = model.text[start:end]
        if not re.search(r"^\s*clock\s*:\s*true\s*;", pin_text, re.M):
            direction = re.search(r"^([ \t]*)direction\s*:\s*output\s*;[^\n]*\n", pin_text, re.M)
            if not direction:
                raise Unusable("%s is not an output" % clock["port"])
            insert = start + direction.end()
            edits.append((insert, insert, "%sclock : true;\n" % direction.group(1)))

    # Outputs: arcs from the forwarded clock, or from the clock input for a bound.
    for port, entry in outputs.items():
        related = port_of[entry["clock"]] if entry["clock"] else clock_input
        new = lambda capacitance, related=related, entry=entry: output_arcs(related, entry["loads"], capacitance)
        edits.append(replace_arcs(model, port, new, allowed))

    # Inputs: setup and hold against the forwarded clock, or the bound as a setup on the
    # clock input at the edge of the register that it reaches.
    for port, entry in inputs.items():
        if entry["clock"]:
            new = lambda capacitance, entry=entry: input_arcs(port_of[entry["clock"]], ("setup_rising", "hold_rising"),
                                                              entry["slews"])
        else:
            new = lambda capacitance, entry=entry: input_arcs(clock_input, ("setup_" + entry["edge"],), entry["slews"])
        edits.append(replace_arcs(model, port, new, allowed))

    text = model.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    first_cell = re.search(r"^[ \t]*cell\s*\(", text, re.M)
    return text[:first_cell.start()] + TEMPLATES + text[first_cell.start():]


def main():
    parser = argparse.ArgumentParser(description="Adds the forwarded clocks and the bounded ports to a timing model.")
    parser.add_argument("--model", required=True, help="Liberty from the model writer")
    parser.add_argument("--figures", required=True, help="figures of the same session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.model) as handle:
            model = Model(handle.read())
        figures = read_figures(args.figures)
        text = edit(model, *figures)
    except (OSError, Unusable) as fault:
        print("timing model: %s" % fault, file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    clock_input, clocks, forwarded, inputs, outputs = figures
    ports = list(inputs.values()) + list(outputs.values())
    related = sum(1 for entry in ports if entry["clock"])
    bounded = len(ports) - related
    print("timing model: %d forwarded clocks, %d ports related to them, %d bounded ports, written to %s"
          % (len(clocks), related, bounded, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
