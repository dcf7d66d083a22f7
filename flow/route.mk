# clock tree
# The stock stage repairs timing before the port budgets follow the tree, so repair moves to the hook
# after it, which reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# leaf clusters
# Left to itself, the tree builder clusters leaves by the buffer's derated load limit and balances with
# dummy loads: in the lane that gave 1,064 leaf buffers and 656 dummy loads, 1.4 points of utilization.
# Clusters of 30 sinks (lane-8) reached 76 ps of clock pin slew at TT against 60 once routed. Clusters of
# 20 within 50 um read 70 ps at SS on the global route's wires, where lane-8's tree read 102. A level that
# sets CTS_BUF_DISTANCE keeps it, since CTS_ARGS replaces the stock arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 50 -dont_use_dummy_load \
  $(if $(CTS_BUF_DISTANCE),-distance_between_buffers $(CTS_BUF_DISTANCE))

# hold margin
# The constraints carry 10 ps of hold uncertainty already. A margin of 20 ps on top put a hold buffer on
# almost every shift path of the lane (10,874 buffers), while 5 ps leaves about a tenth of them.
export HOLD_SLACK_MARGIN = 5

# routing
export ROUTING_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
