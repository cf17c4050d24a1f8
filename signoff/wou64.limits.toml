# Equuleus-WOU write ordering unit, 64-slot derivative: the specification's limits
# for the configuration wou64. Every figure comes from the Equuleus-WOU requirements.
# This file is locked: the project's signoff/wou64.toml includes it and adds what
# follows the implementation. The outline follows this derivative's own routed area
# and is held by the project's floorplan check, so no die area goal stands here.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed cells at the planned 64 slots. This is the
# ceiling, twice that estimate, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.0          # static IR drop within 2% per rail
clock_slew_ps = 45         # the grade's 45 ps on clock nets (typical corner; the SDC holds every corner)

[routing]
top_layer = "M7"           # signals on M1 to M7; M8 and M9 carry power only

[power]
# Macro power for IR, as the requirements give it
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.2, fakeram7_64x28 = 0.3, fakeram7_64x21 = 0.3 }

[timing]
max_slew_ns = 0.080        # the grade's 80 ps transition limit on data nets
max_delay_ns = 1.0         # longest bound on a reg_clk/core_clk crossing or an asynchronous input

# Clocks. Functional mode first; scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111          # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0            # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

# Port budgets by edge, against the mean clock arrival at the registers.
# The requirements give one figure for each edge; it binds both directions there.
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]      # west edge, transaction layer
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.56]     # east edge, mesh
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["wlk_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.44]     # north edge, walker and invalidations, each way
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]      # south edge, register port, on reg_clk
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]    # scan shift: half of the 10 ns shift period outside the block
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency on translation hits, from the testbench's sustained workload run
[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 32.0                 # one 64-byte write every two cycles: 28.8 GB/s at 900 MHz

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8                    # west input register to east output register, uncontended

# All twenty macros at their stated sizes: 10 x 128x64 1R1W, 8 x 256x64, one 64x28, one 64x21
[[goal]]
figure = "macro_area_um2"
min = 8576.0
