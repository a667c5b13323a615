# LINE STROBE HOLD
# The stage's repair leaves the line strobe's input alone when its setup at SS has no room for the whole
# hold margin, and it pads no net that the kept SLVT cells drive (cts_pre.tcl). Its window between setup at
# SS and hold at FF is 10 to 25 ps wide, so SLVT buffers go before its register, each about 11 ps at FF and
# 17 ps at SS, as long as they bring the path nearer the middle of that window. The constraints are read
# again first, so that the port budgets count from the register nearest the mean on the global routes.
source $::env(PROJECT_DIR)/flow/heather_tdi/line_strobe.tcl
source $::env(TOP_CONSTRAINTS)
global_route -start_incremental
center_line_strobe $::env(SETUP_SLACK_MARGIN) {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "hold after the global route stage: %.1f ps, setup %.1f ps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
