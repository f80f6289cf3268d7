`verilator_config
// kit cell models are not ours to lint
lint_off -file "*/asap7sc7p5t_*"
