# MITER
# The folder holds the released unit as fp_reference and the new one as fp_candidate. Both products of the
# multiplier keep their operands in both, so the merge pass shares them and the solver never compares two
# multiplier structures.
read_verilog -sv reference.sv
read_verilog -sv candidate.sv
hierarchy -check
prep
miter -equiv -flatten -make_outputs fp_reference fp_candidate miter
hierarchy -top miter
opt -fast

# PROOF
# No register has a reset or an initial value, so the first step starts from any state. The output at the
# fourth step then hangs on the inputs of one earlier step alone (latency 3 for the multiplier, 2 for the
# adder), and a proof there covers every input at every later cycle.
sat -verify -seq 4 -prove-skip 3 -prove trigger 0 -show-ports miter
