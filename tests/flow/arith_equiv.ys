# Equivalence of a mapped netlist (module gate) with its source (module gold)
read_verilog -icells +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
hierarchy -check
proc
flatten gate
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
flatten
equiv_simple -undef
equiv_induct -undef
equiv_status -assert
