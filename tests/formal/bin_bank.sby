[tasks]
prove : default
prove_narrow prove narrow
cover narrow

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 32
multiclock on

[engines]
smtbmc z3

[script]
narrow: read_slang -G MERGE_W=2 cpr_pkg.sv clock_gate.sv bin_bank.sv bin_mem_model.sv clock_gate_cell_model.sv bin_bank_formal.sv --top bin_bank_formal
~narrow: read_slang cpr_pkg.sv clock_gate.sv bin_bank.sv bin_mem_model.sv clock_gate_cell_model.sv bin_bank_formal.sv --top bin_bank_formal
prep -top bin_bank_formal
formalff -clk2ff w:global_clock %co1:+[CLK] t:$dff %i
setundef -undriven -anyconst a:anyconst
setundef -undriven -anyseq a:anyseq

[files]
../../rtl/cpr_pkg.sv
../../rtl/clock_gate.sv
../../rtl/bin_bank.sv
bin_mem_model.sv
clock_gate_cell_model.sv
bin_bank_formal.sv
