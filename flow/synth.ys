# Synthesis of mdt_top for the LFE5U-85F

read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
read_verilog rtl/*.v
hierarchy -top mdt_top
select -set stubs =mdt_* =A:blackbox %i
tee -q -o build/synth/stubs.txt select -list @stubs

# RTL checks, with port-only stubs still black boxes
proc
tee -q -o build/synth/check_rtl.txt check -assert

# Stubs become empty units with their outputs tied low
setattr -mod -unset blackbox @stubs
setundef -undriven -zero @stubs

# Units are mapped one by one and flattened afterwards, because the share
# pass on the flattened top level had not finished after 13 minutes. No
# -purge after the flatten, or the clk_* names of the LPF are lost. Adders
# and compares go onto carry chains through the project's own map, which
# starts a chain with a constant carry-in without a feed-in cell.
synth_ecp5 -nowidelut -noflatten -top mdt_top -run :map_gates
techmap -map +/techmap.v -map flow/arith_map.v
opt -fast
synth_ecp5 -nowidelut -noflatten -top mdt_top -run map_ffs:
flatten
opt_clean
write_json build/synth/mapped.json
tee -q -o build/synth/stat.json stat -json
tee -q -o build/synth/check.txt check -assert
