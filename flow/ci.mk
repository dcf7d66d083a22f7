# continuous integration
# The bench, its mutants and coverage run on the RTL; the lane, the main partition, goes through global
# placement and is held to the placement and floorplan checks, each also run once on a deliberately bad
# input that it must fail; every level of both revisions gets the early sign-off run.
.PHONY: ci ci-function ci-lane ci-early ci-floorplan ci-checks ci-eco-function ci-lane-eco-function ci-eco-early \
  ci-lane-eco-early

ci: ci-function ci-lane ci-early ci-floorplan ci-checks ci-lane-eco-early ci-eco-function ci-lane-eco-function ci-eco-early

ci-function:
	signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/dfu.function

ci-lane: build/lane/3_place.odb
	LEVEL=lane openroad -exit -no_init -threads $(NUM_CORES) flow/check_place.tcl > build/lane/check_place.log 2>&1 || (tail -30 build/lane/check_place.log; false)
	! grep -E 'STA-0366|not found' build/lane/check_place.log
	tail -1 build/lane/check_place.log
	sed -e 's/^set inputs \[all_inputs -no_clocks\]/set inputs [get_ports pix_*]/' constraints/lane_flow.sdc > build/lane/ci_bad_flow.sdc
	echo 'set_input_delay 10 -clock clk_core [get_ports no_such_port]' >> build/lane/ci_bad_flow.sdc
	! LEVEL=lane SDC=build/lane/ci_bad_flow.sdc openroad -exit -no_init -threads $(NUM_CORES) flow/check_place.tcl > build/lane/check_place_bad.log 2>&1
	grep -E 'STA-0366' build/lane/check_place_bad.log
	grep -E 'unconstrained endpoints' build/lane/check_place_bad.log

ci-early: build/lane/3_place.odb build/fusion/1_synth.v build/dfu/1_synth.v
	signoff run signoff/lane.toml --early build/lane/3_place.odb
	signoff run signoff/fusion.toml --early build/fusion/1_synth.v
	signoff run signoff/dfu.toml --early build/dfu/1_synth.v

# eco revision
# The patched RTL's bench runs at both levels, each run in a folder of its own. The eco lane's early run
# takes its synthesized netlist; the eco top's takes the base top's, since the lanes are black boxes there.
ci-eco-function: build/eco/rtl/.patched
	signoff run signoff/dfu_eco.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/dfu_eco.function

ci-lane-eco-function: build/eco/rtl/.patched
	signoff run signoff/lane_eco.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/lane_eco.function

ci-eco-early: build/eco/rtl/.patched build/dfu/1_synth.v
	signoff run signoff/dfu_eco.toml --early build/dfu/1_synth.v --out build/signoff/dfu_eco.early

ci-lane-eco-early: build/eco/lane/1_synth.v
	signoff run signoff/lane_eco.toml --early build/eco/lane/1_synth.v --out build/signoff/lane_eco.early

# the check must pass on the placed lane and fail on a deliberately broken copy of it
ci-floorplan: build/lane/3_place.odb
	LEVEL=lane openroad -exit -no_init scripts/check_floorplan.tcl > build/lane/check_floorplan.log 2>&1 || (cat build/lane/check_floorplan.log; false)
	LEVEL=lane openroad -exit -no_init tests/faults/break_lane_floorplan.tcl > build/lane/break_floorplan.log 2>&1
	! LEVEL=lane CHECK_DB=build/lane/ci_bad_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl > build/lane/check_bad_floorplan.log 2>&1
	grep -c '^FAIL' build/lane/check_bad_floorplan.log

# own checks on the placed lane and the top's netlist, each passing on the design and failing on a bad copy
ci-checks: build/lane/3_place.odb build/dfu/1_synth.v build/fusion/1_synth.v
	mkdir -p build/ci
	python3 scripts/scan_flush.py build/lane/3_place.v --top dfu_lane --chains 4 --clock 0-3=clk_core \
	  --chain-list build/lane/scan_chains.txt --threads $(NUM_CORES) --out build/ci/scan_flush
	python3 tests/faults/break_scan_chain.py build/lane/3_place.v build/ci/scan_fault/3_place.v --fault scan-enable
	! python3 scripts/scan_flush.py build/ci/scan_fault/3_place.v --top dfu_lane --chains 4 --clock 0-3=clk_core \
	  --threads $(NUM_CORES) --out build/ci/scan_fault > build/ci/scan_fault.log 2>&1
	grep -E 'FAIL \(first at cycle' build/ci/scan_fault.log
	LEVEL=lane BAD_DB=build/ci/bad_scan_chain.odb openroad -exit -no_init tests/faults/cut_scan_chain.tcl > build/ci/cut_scan_chain.log 2>&1
	! LEVEL=lane CHECK_DB=build/ci/bad_scan_chain.odb openroad -exit -no_init scripts/check_floorplan.tcl > build/ci/check_bad_scan_chain.log 2>&1
	grep '^FAIL scan-chains' build/ci/check_bad_scan_chain.log
	python3 tests/reset/run_reset.py --out build/ci/reset
	python3 tests/faults/break_reset.py build/ci/reset_fault/dfu_apb_slave.sv --fault apb-error
	! python3 tests/reset/run_reset.py --out build/ci/reset_fault --replace rtl/dfu_apb_slave.sv=build/ci/reset_fault/dfu_apb_slave.sv > build/ci/reset_fault.log 2>&1
	grep 'RESET ERROR' build/ci/reset_fault.log
	python3 tests/reset/run_link_skew.py --out build/ci/link_skew
	mkdir -p build/ci/link_skew_fault
	sed 's/^  assign issue = load && slave_run;$$/  assign issue = load;/' rtl/dfu_apb_slave.sv > build/ci/link_skew_fault/dfu_apb_slave.sv
	grep -q '^  assign issue = load;$$' build/ci/link_skew_fault/dfu_apb_slave.sv
	! python3 tests/reset/run_link_skew.py --out build/ci/link_skew_fault --replace rtl/dfu_apb_slave.sv=build/ci/link_skew_fault/dfu_apb_slave.sv \
	  --case 'phase=80 request=0 run=100' > build/ci/link_skew_fault.log 2>&1
	grep 'is performed during the APB reset' build/ci/link_skew_fault.log
	LEVEL=lane CHECK_DB=build/lane/3_place.odb openroad -exit -no_init scripts/slvt_share.tcl
	LEVEL=lane CHECK_DB=build/lane/3_place.odb BAD_DB=build/ci/bad_slvt.odb openroad -exit -no_init tests/faults/slvt_swap.tcl > build/ci/slvt_swap.log 2>&1
	! LEVEL=lane CHECK_DB=build/ci/bad_slvt.odb openroad -exit -no_init scripts/slvt_share.tcl
	NETLIST=build/dfu/1_synth.v sta -no_init -no_splash -exit scripts/noc_stages.tcl
	python3 tests/faults/break_noc_link.py build/dfu/1_synth.v build/ci/bad_noc.v
	! NETLIST=build/ci/bad_noc.v sta -no_init -no_splash -exit scripts/noc_stages.tcl
	python3 tests/faults/ir_over_budget.py build/ci/ir_faults
	! python3 scripts/ir_split.py --report dfu=build/ci/ir_faults/dfu --report lane=build/ci/ir_faults/lane --report fusion=build/ci/ir_faults/fusion
	python3 tests/faults/break_flat_timing.py build/ci/flat_faults build/lane/1_synth.v
	for fault in LANE_NETLIST=build/ci/flat_faults/unlinked.v LANE_NETLIST=build/ci/flat_faults/cut.v SDC=build/ci/flat_faults/unmatched.sdc; do \
	  ! env PARASITICS=none OUT=build/ci/flat_faults TOP_NETLIST=build/dfu/1_synth.v LANE_NETLIST=build/lane/1_synth.v \
	    FUSION_NETLIST=build/fusion/1_synth.v $$fault sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > build/ci/flat_faults/run.log 2>&1 || exit 1; grep '^FLAT FAIL' build/ci/flat_faults/run.log || exit 1; done
	! env OUT=build/ci/flat_faults TOP_NETLIST=build/dfu/1_synth.v LANE_NETLIST=build/lane/1_synth.v FUSION_NETLIST=build/fusion/1_synth.v \
	  TOP_SPEF=build/ci/flat_faults/one_net.spef LANE_SPEF=build/ci/flat_faults/one_net.spef FUSION_SPEF=build/ci/flat_faults/one_net.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/ci/flat_faults/one_net.log 2>&1
	grep '^FLAT FAIL: [1-9][0-9]* drivers of loaded nets without parasitics' build/ci/flat_faults/one_net.log
