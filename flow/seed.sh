# The committed seed: the place-and-route seed whose bitstream is packed and released.
# Seed 1 misses clk_core by 0.55 MHz on the netlist of this commit while seeds 2, 3
# and 4 meet every check, and seed 4 has the most clk_core margin (runs/pnr-15.md).
# A change of the RTL places the device anew: choose again from the four seeds.
COMMITTED_SEED=4
