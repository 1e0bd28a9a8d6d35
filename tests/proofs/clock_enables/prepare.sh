#!/bin/bash
# usage: prepare.sh RTL_DIR CELLS OUT_DIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
cells=$(realpath "$2")
out=$3
mkdir -p "$out"
cp "$here"/sram_miter.sv "$here"/clocks_miter.sv "$here"/macro_blackbox.sv "$here"/clock_enables.sby "$out"/
python3 "$here"/../make_variants.py "$here"/variants.txt "$rtl" "$out"
cd "$out"

# REGISTER FILE WRAPPER
# The macro is cut out with its pins as ports, and every register is exposed. The
# latch of the ICG model is expected, so its warning is printed as a message.
for variant in sram_orig sram_wen sram_wgate sram_wclkinv; do
    yosys -q -w "Latch inferred for signal .*enable_latch" -l yosys_$variant.log -p "read_verilog -sv $cells $rtl/te_clock_gate.sv $variant.sv macro_blackbox.sv; \
        hierarchy -top $variant; proc; flatten; expose -evert -sep _ c:u_macro; expose -dff; opt_clean; write_rtlil $variant.il"
done

# TRACE FIFO
for variant in fifo_orig fifo_read_on fifo_upper_read fifo_wrong_half; do
    yosys -q -w "Latch inferred for signal .*enable_latch" -l yosys_$variant.log -p "read_verilog -sv $cells $rtl/te_clock_gate.sv $rtl/te_sram_2clk.sv sram_read_on.sv $variant.sv macro_blackbox.sv; \
        hierarchy -top $variant; proc; flatten; expose -evert -sep _ c:u_mem*.u_macro; expose -dff; opt_clean; write_rtlil $variant.il"
done
yosys -q -w "Latch inferred for signal .*enable_latch" -l yosys_fifo_cut.log -p "read_verilog -sv $cells $rtl/te_clock_gate.sv $rtl/te_sram_2clk.sv $rtl/te_trace_fifo.sv macro_blackbox.sv; \
    hierarchy -top te_trace_fifo; proc; flatten; expose -evert -sep _ c:u_mem*.u_macro; expose -dff; opt_clean; \
    rename te_trace_fifo fifo_cut; write_rtlil fifo_cut.il"

python3 "$here"/gen_fifo_miter.py read_on u_mem1 --out fifo_miter_read_on.sv
python3 "$here"/gen_fifo_miter.py upper_read u_mem2 read_pop --out fifo_miter_upper_read.sv
python3 "$here"/gen_fifo_miter.py wrong_half u_mem0 "read_pop && o_head[7]" --bare --out fifo_miter_wrong_half_bare.sv

# CLOCK UNIT
for variant in clocks_orig clocks_write1 clocks_write1_comb; do
    yosys -q -w "Latch inferred for signal .*enable_latch" -l yosys_$variant.log -p "read_verilog -sv $cells $rtl/te_clock_gate.sv $rtl/te_clock_mux.sv $rtl/te_sync.sv $variant.sv; \
        hierarchy -top $variant; proc; flatten; expose -dff; opt_clean; write_rtlil $variant.il"
done
