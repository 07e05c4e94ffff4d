`verilator_config

// testbench and shell variables stay out of the trace
tracing_off -scope "power_tb" -levels 1
tracing_off -scope "power_tb.bench" -levels 1
tracing_off -scope "power_tb.bench.dut" -levels 1
