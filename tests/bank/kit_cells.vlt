`verilator_config
// the kit's cell models are not ours to change
lint_off -file "*asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*asap7sc7p5t_SEQ_RVT_TT_220101.v"
