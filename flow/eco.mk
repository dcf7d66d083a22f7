# eco revision
# The change is a patch on a copy of rtl/, so that the base RTL still rebuilds the frozen databases. The
# copy is made again whenever the content of the patch or of the RTL changes.
ECO_PATCHES = eco/dfu_edge_guard.patch
eco_sources = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv rtl/sim/*.sv))

.PHONY: eco-rtl
eco-rtl: build/eco/rtl/.patched

build/eco/.rtl.hash: FORCE
	$(call update_hash,$@,$(eco_sources),$(eco_sources))

build/eco/rtl/.patched: build/eco/.rtl.hash
	rm -rf build/eco/rtl
	cp -r rtl build/eco/rtl
	$(foreach patch,$(ECO_PATCHES),patch --quiet --no-backup-if-mismatch -p1 -d build/eco -i $(CURDIR)/$(patch) &&) true
	touch $@

# eco lane
# The patched RTL is synthesized with the base lane's settings, and the difference is laid into the base
# lane's closed database: flow/eco/patch.py finds the changed registers' cones in the new netlist and cuts
# them at nets of the base that it proves equal, and flow/eco/layout.tcl places, stitches and routes the
# added cells with every other cell locked. ORFS then writes the final views as for the closure stage.
eco_orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane_eco.mk \
  WORK_HOME=$(CURDIR)/build/eco/lane/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  FILL_CELLS='$(strip $(FILL_CELLS))' $(1)
eco_results = build/eco/lane/orfs/results/asap7/lane_eco/base
eco_liberty = $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(vt)_SS_*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib
base_lane = build/lane/closure

.PHONY: lane-eco lane-eco-synth lane-eco-patch scan-flush-eco
lane-eco-synth: build/eco/lane/1_synth.v
lane-eco-patch: build/eco/lane/patch/patch.txt
lane-eco: build/eco/lane/6_final.odb

build/eco/lane/.synth.hash: build/eco/rtl/.patched FORCE
	mkdir -p build/eco/lane
	$(call eco_orfs,do-yosys-canonicalize vars) > build/eco/lane/canonicalize.log 2>&1 || (tail -20 build/eco/lane/canonicalize.log; false)
	$(call update_hash,$@,$(eco_results)/1_1_yosys_canonicalize.rtlil flow/synth.tcl flow/common.mk flow/lane.mk flow/lane_eco.mk constraints/lane_flow.sdc,$(DONT_USE_CELLS))

build/eco/lane/1_synth.v: build/eco/lane/.synth.hash
	$(call eco_orfs,do-yosys) > build/eco/lane/synth.log 2>&1 || (tail -20 build/eco/lane/synth.log; false)
	cp $(eco_results)/1_2_yosys.v $@

# The base lane is read by content, so a rebuilt base gives a new patch.
build/eco/lane/.patch.hash: build/eco/lane/1_synth.v $(base_lane)/6_final.v flow/eco/patch.py FORCE
	$(call update_hash,$@,build/eco/lane/1_synth.v $(base_lane)/6_final.v flow/eco/patch.py,patch)

build/eco/lane/patch/patch.txt: build/eco/lane/.patch.hash
	python3 flow/eco/patch.py --base $(base_lane)/6_final.v --eco build/eco/lane/1_synth.v --top dfu_lane \
	  --liberty $(eco_liberty) --hold scan_en=0 --hold test_mode=0 --ignore-output 'scan_out*' \
	  --scan-flop SDFHx1_ASAP7_75t_L --out build/eco/lane/patch > /dev/null || (tail -5 build/eco/lane/patch/patch.log; false)

build/eco/lane/.layout.hash: build/eco/lane/patch/patch.txt $(base_lane)/6_final.odb FORCE
	$(call update_hash,$@,build/eco/lane/patch/patch.txt $(base_lane)/6_final.odb $(base_lane)/6_final.sdc \
	  flow/eco/layout.tcl flow/reroute.tcl flow/open.tcl,layout threads=$(ROUTE_THREADS))

# The router can stop on a pin without access point (DRT-1231) beside wires that stay. The pin's cell is
# then listed, and the next try routes its surroundings again too.
access_pin = s|.*DRT-1231\] Pin \(.*\)/[A-Za-z0-9_]* does not have access point.*|\1|p
build/eco/lane/6_1_fill.odb: build/eco/lane/.layout.hash
	rm -f build/eco/lane/access.txt
	for try in 1 2 3 4 5 6; do \
	  $(route_lock) env LEVEL=lane openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/eco/lane/layout.log flow/eco/layout.tcl > /dev/null && exit 0; \
	  grep -q DRT-1231 build/eco/lane/layout.log || break; \
	  sed -n '$(access_pin)' build/eco/lane/layout.log | tee -a build/eco/lane/access.txt; \
	done; tail -20 build/eco/lane/layout.log; false

build/eco/lane/6_final.odb: build/eco/lane/6_1_fill.odb
	mkdir -p $(eco_results)
	cp build/eco/lane/6_1_fill.odb $(eco_results)/6_1_fill.odb
	cp build/eco/lane/6_1_fill.sdc $(eco_results)/6_1_fill.sdc
	cp build/eco/lane/6_1_fill.sdc $(eco_results)/5_route.sdc
	$(call eco_orfs,do-6_final.sdc do-6_report do-gds) > build/eco/lane/final.log 2>&1 || (tail -30 build/eco/lane/final.log; false)
	$(foreach result,6_final.sdc 6_final.v 6_final.spef 6_final.def 6_final.gds 6_final.odb,cp $(eco_results)/$(result) build/eco/lane/$(result);)
build/eco/lane/6_final.gds build/eco/lane/6_final.v build/eco/lane/6_final.spef build/eco/lane/6_final.def: build/eco/lane/6_final.odb
build/eco/lane/scan_chains.txt: build/eco/lane/6_1_fill.odb

scan-flush-eco: build/eco/lane/6_final.v build/eco/lane/scan_chains.txt
	python3 scripts/scan_flush.py build/eco/lane/6_final.v --top dfu_lane --chains 4 --clock 0-3=clk_core \
	  --chain-list build/eco/lane/scan_chains.txt --threads $(NUM_CORES) --out build/eco/lane/scan_flush

# eco top
# The eco revision's top is the base top's closed layout with the eco lane in every lane instance. The eco
# lane keeps the base lane's outline, pins and abstract, so the top's database, netlist, extraction and
# constraints stay as they are, and only the GDS is streamed again, with the eco lane's GDS in place of
# the base lane's. The eco top's sign-off reads the eco lane's timing views (its hand-off views).
eco_top_results = build/eco/dfu/orfs/results/asap7/dfu/base
eco_top_files = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

.PHONY: dfu-eco
dfu-eco: build/eco/dfu/6_final.gds

build/eco/dfu/6_final.gds: build/dfu/closure/6_final.odb build/dfu/closure/6_final.def build/eco/lane/6_final.gds \
  build/fusion/closure/6_final.gds
	mkdir -p $(eco_top_results) build/eco/dfu/orfs/logs/asap7/dfu/base build/eco/dfu/orfs/reports/asap7/dfu/base
	$(foreach file,$(eco_top_files),cp build/dfu/closure/$(file) $(eco_top_results)/$(file) &&) true
	$(call orfs_eco_top,do-gds) > build/eco/dfu/gds.log 2>&1 || (tail -20 build/eco/dfu/gds.log; false)
	$(foreach file,$(eco_top_files),cp build/dfu/closure/$(file) build/eco/dfu/$(file) &&) true
	cp $(eco_top_results)/6_final.gds $@
$(addprefix build/eco/dfu/,$(eco_top_files)): build/eco/dfu/6_final.gds
orfs_eco_top = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/dfu.mk \
  WORK_HOME=$(CURDIR)/build/eco/dfu/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  FILL_CELLS='$(strip $(FILL_CELLS))' $(dfu_orfs_settings) \
  ADDITIONAL_GDS='$(CURDIR)/build/eco/lane/6_final.gds $(CURDIR)/build/fusion/closure/6_final.gds' $(1)
