`verilator_config
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDPARAM -file "*/rdp_pkg.sv"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_AO_RVT_TT_201020.v"
lint_off -file "*/asap7sc7p5t_AO_RVT_TT_201020.v"
