`verilator_config
// behavioural models are for simulation only
lint_off -file "*sim/unit/lane/stub_*"
