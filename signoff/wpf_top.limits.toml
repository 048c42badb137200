kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of top logic

[limits]
ir_drop_pct = 2.0                  # top share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["tap_ready*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["tap_valid*", "tap_addr*", "tap_wdata*", "tap_be*", "tap_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["trace_*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_slice_events_per_cycle"
min = 2.9

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 10
