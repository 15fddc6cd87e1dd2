# ==============================================================================
# model.tcl : two copies and the harness as one model for the prover
# ==============================================================================

set out_dir $::env(PROOF_OUT)

yosys read_rtlil $out_dir/copy_o.il
yosys read_rtlil $out_dir/copy_m.il
yosys read_verilog -formal $out_dir/proof_top.v
yosys hierarchy -top proof_top
yosys proc
yosys flatten
yosys opt_clean

# both clocks become enables of one global clock, every flop starts at 0
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys formalff -clk2ff
yosys setundef -zero -init
yosys opt -keepdc -fast
yosys check -assert

yosys tee -q -o $out_dir/model_stat.txt stat
yosys write_rtlil $out_dir/model.il

# and-inverter graph with one bad state per assertion, and no constraint
yosys chformal -lower
yosys select -assert-none t:\$assume
yosys setattr -unset keep
yosys opt -fast
yosys techmap
yosys opt -fast
yosys abc -g AND
yosys opt_clean
yosys write_aiger -zinit -ywmap $out_dir/model.ywa $out_dir/model.aig
