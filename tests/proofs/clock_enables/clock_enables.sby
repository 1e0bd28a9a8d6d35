[tasks]
# COMPARED
# Each task puts the unmutated module beside a copy with the mutant's change,
# clocks as free inputs (multiclock), every register starting at zero. The
# macros are cut out of both copies (expose -evert) and their pins compared.
# A fakeregfile_128x64 acts only on a rising wclk with wen_in high and a
# rising rclk with ren_in high, so equal events at the pins mean equal memory
# contents and equal read data.
#
# ASSUMPTIONS
# - Every flop samples the values before the clock edge. A zero-delay
#   simulator differs where a clk_half or clk_quarter flop samples a clk_core
#   signal at a coincident edge.
# - sram_*: functional mode (test_enable low). In shift mode every gate is
#   open and the wen_in mutants write the macro on every scan clock edge. That
#   changes only FIFO contents, which no record reads before it has been
#   rewritten after the reset that follows shift, apart from the stale bytes
#   after a record's payload count, which the specification leaves undefined.
# - fifo_*: read_pop changes only in a step where the FIFO's read clock rises,
#   and stays low until the read clock has fallen once. In the design rd_pop
#   is a funnel register, and the funnel pops a FIFO only while its rd_empty
#   is low, which holds that FIFO's read gate open through the pop and the
#   cycle after it. This argument is not part of the proof, and its bounded
#   check is not run here. Read data is compared only while read_valid is
#   high, because the funnel takes rd_data only through rd_data & rd_valid.
# - clocks_write1: the slice registers that drive the write port are modelled
#   as te_assembler has them (write5 and publish5, then write_enable and
#   write_publish), each reset by rst_any on the slice clock and free
#   otherwise. Every reset pin, request and data input is free.

# seed 6 numbers 2 and 25: wen_in of the macro stuck at 1 (te_sram_2clk,
# macro write and read events with address, data and mask)
sram_wen: sram
# seed 6 number 9: ENA of the write gate stuck at 1 (as sram_wen)
sram_wgate: sram
# seed 5 number 11: read_enable_fall of u_mem1 stuck at 1 (te_trace_fifo
# outputs, read_data while read_valid, macro write events)
fifo_read_on: fifo fifo_proof
# seed 6 number 20: macro_read[2] = read_pop (as fifo_read_on)
fifo_upper_read: fifo fifo_proof
# seed 2 number 13: rst_any left out of the registered write enable of FIFO 1
# (te_clocks with FIFO 1 behind its write gate: macro write events,
# publish_count, every read-side output)
clocks_write1: clocks

# CHECKS THAT MUST FAIL
# seed 7 number 9: write gate clock inverted, so the macro writes on the
# other edge. It is also the bad input of the sram_* compare.
sram_wclkinv: sram
# u_mem0 read on the upper half, without the induction invariants
fifo_wrong_half_bare: fifo
# rst_any left out of bit 1 of the write gate itself, without the invariants
clocks_write1_comb: clocks

[options]
multiclock on
sram:
mode prove
depth 6
--
fifo_proof:
mode prove
depth 8
--
clocks_write1:
mode prove
depth 12
--
fifo_wrong_half_bare:
mode bmc
depth 24
--
clocks_write1_comb:
mode bmc
depth 30
--

[engines]
smtbmc yices

[script]
sram_wen: read_rtlil sram_orig.il
sram_wen: read_rtlil sram_wen.il
sram_wen: read_verilog -sv -formal -DMUTANT=sram_wen sram_miter.sv
sram_wen: chparam -set SAME_WRITE_LATCH 1 sram_miter
sram_wgate: read_rtlil sram_orig.il
sram_wgate: read_rtlil sram_wgate.il
sram_wgate: read_verilog -sv -formal -DMUTANT=sram_wgate sram_miter.sv
sram_wgate: chparam -set SAME_WRITE_LATCH 0 sram_miter
sram_wclkinv: read_rtlil sram_orig.il
sram_wclkinv: read_rtlil sram_wclkinv.il
sram_wclkinv: read_verilog -sv -formal -DMUTANT=sram_wclkinv sram_miter.sv
sram_wclkinv: chparam -set SAME_WRITE_LATCH 0 sram_miter
sram: prep -top sram_miter
fifo_read_on: read_rtlil fifo_orig.il
fifo_read_on: read_rtlil fifo_read_on.il
fifo_read_on: read_verilog -sv -formal fifo_miter_read_on.sv
fifo_upper_read: read_rtlil fifo_orig.il
fifo_upper_read: read_rtlil fifo_upper_read.il
fifo_upper_read: read_verilog -sv -formal fifo_miter_upper_read.sv
fifo_wrong_half_bare: read_rtlil fifo_orig.il
fifo_wrong_half_bare: read_rtlil fifo_wrong_half.il
fifo_wrong_half_bare: read_verilog -sv -formal fifo_miter_wrong_half_bare.sv
fifo: prep -top fifo_miter
clocks_write1: read_rtlil clocks_orig.il
clocks_write1: read_rtlil clocks_write1.il
clocks_write1: read_rtlil fifo_cut.il
clocks_write1: read_verilog -sv -formal -DMUTANT=clocks_write1 clocks_miter.sv
clocks_write1_comb: read_rtlil clocks_orig.il
clocks_write1_comb: read_rtlil clocks_write1_comb.il
clocks_write1_comb: read_rtlil fifo_cut.il
clocks_write1_comb: read_verilog -sv -formal -DMUTANT=clocks_write1_comb -DBARE clocks_miter.sv
clocks: prep -top clocks_miter
clk2fflogic
zinit -all

[files]
sram: sram_orig.il
sram_wen: sram_wen.il
sram_wgate: sram_wgate.il
sram_wclkinv: sram_wclkinv.il
sram: sram_miter.sv
fifo: fifo_orig.il
fifo_read_on: fifo_read_on.il
fifo_read_on: fifo_miter_read_on.sv
fifo_upper_read: fifo_upper_read.il
fifo_upper_read: fifo_miter_upper_read.sv
fifo_wrong_half_bare: fifo_wrong_half.il
fifo_wrong_half_bare: fifo_miter_wrong_half_bare.sv
clocks: clocks_orig.il
clocks: fifo_cut.il
clocks: clocks_miter.sv
clocks_write1: clocks_write1.il
clocks_write1_comb: clocks_write1_comb.il
