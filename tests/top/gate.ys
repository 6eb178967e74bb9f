# Netlist for the gate-level smoke test, with the hierarchy kept so the harness reaches the register bus
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
read_verilog rtl/*.v
hierarchy -top mdt_top

# Port-only stubs become empty units with outputs tied low, as in the build flow
select -set stubs =mdt_* =A:blackbox %i
setattr -mod -unset blackbox @stubs
setundef -undriven -zero @stubs

# The netlist is written by the caller, so the output folder stays with the make target
synth_ecp5 -nowidelut -noflatten -top mdt_top -run :map_gates
techmap -map +/techmap.v -map flow/arith_map.v
opt -fast
synth_ecp5 -nowidelut -noflatten -top mdt_top -run map_ffs:
