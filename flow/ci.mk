# continuous integration
# The bench, its mutants and coverage run on the RTL; the lane, the main partition, goes through global
# placement and is held to the placement and floorplan checks, each also run once on a deliberately bad
# input that it must fail; every level gets the early sign-off run.
.PHONY: ci ci-function ci-lane ci-early ci-floorplan

ci: ci-function ci-lane ci-early ci-floorplan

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

# the check must pass on the placed lane and fail on a deliberately broken copy of it
ci-floorplan: build/lane/3_place.odb
	LEVEL=lane openroad -exit -no_init scripts/check_floorplan.tcl > build/lane/check_floorplan.log 2>&1 || (cat build/lane/check_floorplan.log; false)
	LEVEL=lane openroad -exit -no_init tests/faults/break_lane_floorplan.tcl > build/lane/break_floorplan.log 2>&1
	! LEVEL=lane CHECK_DB=build/lane/ci_bad_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl > build/lane/check_bad_floorplan.log 2>&1
	grep -c '^FAIL' build/lane/check_bad_floorplan.log
