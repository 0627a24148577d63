# Binnacle-CHE hard macro, 1.6 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the planned 85,000 cells at eight lanes

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

# The specification's macro powers at 1.47 GHz, scaled by 680 / 625 for the faster clock
[power]
macro_mw.fakeram_256x64 = 2.18  # residual banks
macro_mw.fakeram7_128x64 = 2.18 # Gram and Cholesky store
macro_mw.fakeram_256x128 = 3.27 # intake buffer and kernel table
macro_mw.fakeram_32x46 = 0.66   # atom lists

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625              # 1.6 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.150]

# Scan shift mode: every clock pin runs at the tester's 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Functional mode port budgets
[[timing.port]]
name = "pilot_*"               # west edge, front end adjacent
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "atom_*"                # east edge, equalizer across the die
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "ring_in_*"             # south edge, register ring
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.2]

# Scan ports in functional mode, where the chip's test controller holds them
# and, like the equalizer, sits across the die
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Scan shift mode port budgets, at the ring's 200 MHz figure
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Drivers and loads in every mode
[[timing.port]]
name = "atom_*"
load_ff = 10.0                 # repeater input and about 40 um of wire toward the equalizer

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0                  # adjacent receiver

# Throughput, from the sustained workload run of the testbench
[[goal]]
figure = "bench_grid_cycles"           # FIGURE grid_cycles: longest 12-atom grid, first pass read to last record
max = 56000                            # four lanes, the count that trial synthesis set

[[goal]]
figure = "bench_pass_efficiency_pct"   # FIGURE pass_efficiency_pct: points per lane per read-issue cycle
min = 100.0

[[goal]]
figure = "bench_bank_conflicts"        # FIGURE bank_conflicts: access groups that put two words in one bank
max = 0

# Outline fixed at RTL freeze: a 3:2 die of 252.77 x 168.48 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 42600
