# Mandala-BVH node encoder, A0: the specification's limits
kind = "block"
kit = "asap7"
cells = 160000                      # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 2                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M7"             # M8 and M9 carry the top's power

[power.macro_mw]                    # each SRAM counted as 2.5 mW for IR
fakeram7_64x256 = 2.5
fakeram_256x128 = 2.5
fakeram_256x64 = 2.5
fakeram7_256x256 = 2.5

# Clocks: 1.44 GHz core and 250 MHz register clock in func, 100 MHz scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6944
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets, counted from the mean clock arrival at the registers
[[timing.port]]
name = ["bu_*"]                     # build-unit input, west edge
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["l2_*"]                     # L2 write output, south edge
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_*"]                    # register port, north edge
modes = ["func"]
input_ns = [0, 1.6]
output_ns = [0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: each lane takes one input beat every four cycles
[[goal]]
figure = "lane_beats_per_cycle"
value = "bench_input_beats_per_cycle / bench_lanes"
min = 0.25

# Outline frozen at RTL freeze from the 56% starting utilization; it never grows
[[goal]]
figure = "die_area_um2"
max = 80920
