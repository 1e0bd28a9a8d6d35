#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("variant")
parser.add_argument("mutated", help="macro whose read enable register or read gate differs")
parser.add_argument("read_enable", nargs="?", help="read enable of that macro in the mutated copy")
parser.add_argument("--bare", action="store_true", help="leave out the induction invariants")
parser.add_argument("--out", required=True)
args = parser.parse_args()
variant = args.variant
mutated = args.mutated


def ports(path, module):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith('module '):
            inside = line.split()[1] == '\\' + module
        if not inside:
            continue
        match = re.match(r'\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)', line)
        if match:
            found[match.group(3)] = (int(match.group(1) or 1), match.group(2))
    if not found:
        raise SystemExit(f"gen_fifo_miter.py: no ports of {module} in {path}")
    return found


orig = ports('fifo_orig.il', 'fifo_orig')
mutant = ports(f'fifo_{variant}.il', f'fifo_{variant}')
inputs = ['clk_write', 'clk_read', 'rst_any', 'write_enable', 'write_slot', 'write_data',
          'write_mask', 'write_publish', 'read_pop']
outputs = ['publish_count', 'publish_pending', 'read_empty', 'read_valid', 'read_count', 'read_request']


def local(copy, name):
    return copy + '_' + name.replace('.', '_')


def decl(width, name):
    return f'    logic [{width - 1}:0] {name};' if width > 1 else f'    logic {name};'


text = [f'// Made by gen_fifo_miter.py from fifo_orig.il and fifo_{variant}.il.']
text.append('module fifo_miter (')
text.append(',\n'.join(f'    input logic [{orig[n][0] - 1}:0] {n}' if orig[n][0] > 1 else f'    input logic {n}'
                       for n in inputs))
text.append(');')
text.append('')
for copy, table in (('o', orig), ('m', mutant)):
    for name, (width, direction) in sorted(table.items()):
        if name in inputs or name == 'scan_en':
            continue
        text.append(decl(width, local(copy, name)))
text.append('')
for copy, module, table in (('o', 'fifo_orig', orig), ('m', f'fifo_{variant}', mutant)):
    connections = ['.scan_en (1\'b0)'] + [f'.{n} ({n})' for n in inputs]
    for name in sorted(table):
        if name in inputs or name == 'scan_en':
            continue
        port = name if re.fullmatch(r'\w+', name) else '\\' + name + ' '
        connections.append(f'.{port}({local(copy, name)})')
    text.append(f'    {module} copy_{copy} (')
    text.append(',\n'.join('        ' + c for c in connections))
    text.append('    );')
    text.append('')

text.append('    // READ MODELS')
text.append('    logic [56:0] step = 57\'d0;')
text.append('    logic read_clk_past = 1\'b0;')
text.append('    logic read_pop_past = 1\'b0;')
text.append('    always @($global_clock) begin')
text.append('        step <= step + 57\'d1;')
text.append('        read_clk_past <= clk_read;')
text.append('        read_pop_past <= read_pop;')
text.append('    end')
for copy in ('o', 'm'):
    for k in range(4):
        pin = lambda p: local(copy, f'u_mem{k}.u_macro_{p}')
        text.append(f'    always @(posedge {pin("rclk")}) if ({pin("ren_in")}) {pin("rdata_out")} <= {{step, {pin("raddr_in")}}};')
text.append('')
text.append('    // WRITE EVENTS')
for copy in ('o', 'm'):
    for k in range(4):
        pin = lambda p: local(copy, f'u_mem{k}.u_macro_{p}')
        text.append(f'    logic {copy}_wclk_past{k} = 1\'b0;')
        text.append(f'    always @($global_clock) {copy}_wclk_past{k} <= {pin("wclk")};')
        text.append(f'    wire {copy}_write{k} = {pin("wclk")} && !{copy}_wclk_past{k} && {pin("wen_in")};')
text.append('')
text.append('    // The pop comes from a register whose edges the read gate passes, and')
text.append('    // the first pop follows a falling edge of the read clock.')
text.append('    logic read_fell = 1\'b0;')
text.append('    always @($global_clock) if (!clk_read && read_clk_past) read_fell <= 1\'b1;')
text.append('    wire read_fell_now = read_fell || (!clk_read && read_clk_past);')
text.append('    always @(*) assume (read_pop == read_pop_past || (clk_read && !read_clk_past));')
text.append('    always @(*) assume (read_fell_now || !read_pop);')
text.append('')
text.append('    // read enables as the macros saw them at the last rising edge')
text.append('    logic [3:0] o_read_at_rise = 4\'d0;')
text.append('    always @(posedge clk_read) o_read_at_rise <= {' + ', '.join(local('o', f'u_mem{k}.read_enable_fall') for k in (3, 2, 1, 0)) + '};')
text.append('')
text.append('    always @(*) begin')
for name in outputs:
    text.append(f'        assert (o_{name} == m_{name});')
text.append('        if (o_read_valid) assert (o_read_data == m_read_data);')
for k in range(4):
    text.append(f'        assert (o_write{k} == m_write{k});')
    for p in ('waddr_in', 'wdata_in', 'wmask_in'):
        text.append(f'        if (o_write{k}) assert ({local("o", f"u_mem{k}.u_macro_{p}")} == {local("m", f"u_mem{k}.u_macro_{p}")});')
text.append('')
if args.bare:
    text.append('    end')
    text.append('')
    text.append('endmodule')
    open(args.out, 'w').write('\n'.join(text) + '\n')
    raise SystemExit(0)
text.append('        // invariants for the induction')
for name in ('publish_seen', 'head', 'deliver', 'deliver_upper'):
    text.append(f'        assert (o_{name} == m_{name});')
for name, (width, direction) in sorted(orig.items()):
    if re.match(r'u_mem\d\.(write|read)_\w+_fall$', name) or name.endswith('enable_latch'):
        if name in mutant and not (name.startswith(mutated + '.') and ('read_enable' in name or 'read_gate' in name)):
            text.append(f'        assert ({local("o", name)} == {local("m", name)});')
for copy, table in (('o', orig), ('m', mutant)):
    for k in range(4):
        for side, clock in (('read', 'clk_read'), ('write', 'clk_write')):
            latch = f'u_mem{k}.u_{side}_gate.u_icg.enable_latch'
            enable = f'u_mem{k}.{side}_enable_fall'
            if latch in table and enable in table and not (copy == 'm' and f'u_mem{k}' == mutated and side == 'read'):
                text.append(f'        if ({clock}) assert ({local(copy, latch)} == {local(copy, enable)});')
if args.read_enable:
    # the mutated macro's own read enable, in the mutant copy
    text.append(f'        if (read_fell_now && !clk_read) assert ({local("m", mutated + ".read_enable_fall")} == ({args.read_enable}));')
    text.append(f'        if (clk_read) assert ({local("m", mutated + ".u_read_gate.u_icg.enable_latch")} == {local("m", mutated + ".read_enable_fall")});')
text.append('        if (read_fell_now && !clk_read) begin')
for k in range(4):
    select = 'o_head[7]' if k >= 2 else '!o_head[7]'
    text.append(f'            assert ({local("o", f"u_mem{k}.read_enable_fall")} == (read_pop && {select}));')
text.append('        end')
text.append('        if (o_deliver) assert (o_read_at_rise == (o_deliver_upper ? 4\'b1100 : 4\'b0011));')
text.append('        if (o_deliver && o_deliver_upper) assert (o_u_mem2_u_macro_rdata_out == m_u_mem2_u_macro_rdata_out);')
text.append('        if (o_deliver && o_deliver_upper) assert (o_u_mem3_u_macro_rdata_out == m_u_mem3_u_macro_rdata_out);')
text.append('        if (o_deliver && !o_deliver_upper) assert (o_u_mem0_u_macro_rdata_out == m_u_mem0_u_macro_rdata_out);')
text.append('        if (o_deliver && !o_deliver_upper) assert (o_u_mem1_u_macro_rdata_out == m_u_mem1_u_macro_rdata_out);')
text.append('    end')
text.append('')
text.append('endmodule')
open(args.out, 'w').write('\n'.join(text) + '\n')
