FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# threads by stage
# A run repeats exactly only at a fixed thread count, so every stage pins its own and its hash holds it.
# Detailed routing takes about 25 GB a level, so the stages that route (route, closure) run one at a time
# under a lock, on twelve threads, while the other levels' stages go on beside them on four.
NUM_CORES = 4
ROUTE_THREADS = 12
route_lock = flock build/.detailed_route.lock

PARTITIONS = lane fusion
LEVELS = $(PARTITIONS) dfu

# The platform resets DONT_USE_CELLS, so the list is given on ORFS's command line. DFFHQx4 has no scan
# twin, and RVT cells stay for the clock gate and the port driver that the RTL and constraints name.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Fillers come in every threshold voltage in use, since the filler step stops at a row gap beside an
# RVT clock gate or port driver when it has no RVT filler. The platform sets the list as well, so it
# is given on ORFS's command line too.
FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# ORFS runs the steps of a stage one after another, whatever the job count given here, since some
# of its targets depend on others only by their files.
orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs NUM_CORES=$(or $(3),$(NUM_CORES)) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  FILL_CELLS='$(strip $(FILL_CELLS))' $(2)
orfs_hash_settings = DONT_USE_CELLS=$(DONT_USE_CELLS) FILL_CELLS=$(strip $(FILL_CELLS))
orfs_results = build/$(1)/orfs/results/asap7/$(1)/base
orfs_objects = build/$(1)/orfs/objects/asap7/$(1)/base

# A stage is redone when the content of its inputs changes: each stage keeps a hash of its inputs, and
# the file is rewritten only when the hash differs, so its date moves only then.
update_hash = mkdir -p $(dir $(1)) && (echo '$(3)'; cat $(2)) | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
.PHONY: all synth floorplan place views $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place) $(foreach level,$(PARTITIONS),$(level)-views) FORCE
all: final
synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
views: $(foreach level,$(PARTITIONS),$(level)-views)

# synthesis
# The elaborated design, without source positions, stands for the RTL, so a change to another level's
# modules leaves this one alone.
define synthesis
$(1)-synth: build/$(1)/1_synth.v

# ORFS's vars target appends to vars.tcl, so a build folder kept between runs gathered every earlier
# setting (the top's closure read a stale PARTITION_VIEWS from it); each run starts it anew.
build/$(1)/.synth.hash: FORCE
	mkdir -p build/$(1)
	rm -f $(call orfs_objects,$(1))/vars.tcl $(call orfs_objects,$(1))/vars.gdb
	$(call orfs,$(1)) do-yosys-canonicalize vars > build/$(1)/canonicalize.log 2>&1 || (tail -20 build/$(1)/canonicalize.log; false)
	$(call update_hash,$$@,$(call orfs_results,$(1))/1_1_yosys_canonicalize.rtlil flow/synth.tcl flow/common.mk flow/$(1).mk constraints/$(1)_flow.sdc,$(DONT_USE_CELLS))

build/$(1)/1_synth.v: build/$(1)/.synth.hash
	$(call orfs,$(1)) do-yosys > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; false)
	cp $(call orfs_results,$(1))/1_2_yosys.v $$@
	cp $(call orfs_objects,$(1))/vars.tcl build/$(1)/vars.tcl
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# OpenROAD stages: level, stage, script, input stage, input file, further inputs
define stage
build/$(1)/.$(2).hash: build/$(1)/.$(4).hash $(6) FORCE
	$(call update_hash,$$@,build/$(1)/.$(4).hash $(3) flow/open.tcl constraints/$(1)_flow.sdc flow/common.mk flow/$(1).mk $(6),threads=$(NUM_CORES))

build/$(1)/$(2).odb: build/$(1)/.$(2).hash | $(5)
	LEVEL=$(1) openroad -exit -no_init -threads $(NUM_CORES) -log build/$(1)/$(2).log $(3) > /dev/null || (tail -20 build/$(1)/$(2).log; false)
endef

define openroad_stages
$(call stage,$(1),2_1_floorplan,$(2),synth,build/$(1)/1_synth.v,flow/scan_swap.tcl $(3))
$(call stage,$(1),2_2_macro_place,flow/$(1)/macro_place.tcl,2_1_floorplan,build/$(1)/2_1_floorplan.odb)
$(call stage,$(1),2_3_pin_place,flow/$(1)/pin_place.tcl,2_2_macro_place,build/$(1)/2_2_macro_place.odb)
$(call stage,$(1),2_4_tapcell,flow/tapcell.tcl,2_3_pin_place,build/$(1)/2_3_pin_place.odb)
$(call stage,$(1),2_5_pdn,flow/$(1)/pdn.tcl,2_4_tapcell,build/$(1)/2_4_tapcell.odb)
$(call stage,$(1),3_1_global_place,flow/$(1)/global_place.tcl,2_5_pdn,build/$(1)/2_5_pdn.odb)
$(call stage,$(1),3_place,flow/detail_place.tcl,3_1_global_place,build/$(1)/3_1_global_place.odb,flow/scan_stitch.tcl)

$(1)-floorplan: build/$(1)/2_5_pdn.odb
$(1)-place: build/$(1)/3_place.odb
endef
$(foreach level,$(PARTITIONS),$(eval $(call openroad_stages,$(level),flow/floorplan.tcl)))

# ORFS stages from the clock tree on
# Each takes its input database and constraints from build/LEVEL, under ORFS's names, so that a stage is
# redone exactly when its input's content changes: level, stage, input stage, ORFS input name, ORFS
# targets, results kept, further inputs, threads, lock.
define orfs_stage
build/$(1)/.$(2).hash: build/$(1)/.$(3).hash $(7) FORCE
	$$(call update_hash,$$@,build/$(1)/.$(3).hash flow/common.mk flow/$(1).mk constraints/$(1)_flow.sdc $(7),$(subst $(CURDIR)/,,$(strip $(5) $($(1)_orfs_settings) $(orfs_hash_settings) threads=$(or $(8),$(NUM_CORES)))))

build/$(1)/$(2).odb: build/$(1)/.$(2).hash | build/$(1)/$(3).odb build/$(1)/$(3).sdc
	mkdir -p $(call orfs_results,$(1)) $(call orfs_objects,$(1))
	cp build/$(1)/$(3).odb $(call orfs_results,$(1))/$(4).odb
	cp build/$(1)/$(3).sdc $(call orfs_results,$(1))/$(4).sdc
	$(9) $(call orfs,$(1),$($(1)_orfs_settings),$(8)) $(5) > build/$(1)/$(2).log 2>&1 || (tail -30 build/$(1)/$(2).log; false)
	$(foreach result,$(6),cp $(call orfs_results,$(1))/$(result) build/$(1)/$(result);)
endef

# partition views by level and module, defined ahead of the stages that list them
VIEW_CORNERS = slow fast typical
placed_views = build/$(1)/views/$(2).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/placed/$(2)_$(corner).lib)
routed_views = $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/routed/$(2)_$(corner).lib)

# from the clock tree on, the top reads the partitions' routed views
# The top builds its own clock trunk and branches before the tree builder and sets their latencies after it
# (flow/dfu/pre_cts.tcl, post_cts.tcl). The group trees span the spine, so their buffers stand at most
# 60 um apart. Its global route holds back no M6 or M7 (flow/dfu/pre_global_route.tcl).
# Each partition's own clock insertion delay at the slow corner, in ps, from its routed run, sets how far
# ahead of the top's registers the top's branch reaches its clock pin; only the stages from the tree on
# depend on them.
dfu_orfs_settings = TOP_PARTITION_VIEWS=routed CTS_BUF_DISTANCE=60 PRE_CTS_TCL=$(CURDIR)/flow/dfu/pre_cts.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/dfu/post_cts.tcl LANE_INSERTION=336 FUSION_INSERTION=419 \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/dfu/pre_global_route.tcl
dfu_closure_env = PARTITION_VIEWS=routed
# The top's residual fixes run seven times: the second with its clock trim on the extraction (dfu-11),
# the third with only the input chain bypasses, clock leaf siblings and late chain trims of
# flow/dfu/path_fix.tcl, the fourth as the first on the third's extraction, and the fifth again with a
# hold margin of 8 ps (dfu-13); the sixth with only the hold buffers that flat timing of the fifth's
# result asks for (flow/dfu/flat_hold.tcl, dfu-14); the seventh with only the input chain bypasses of
# flow/dfu/path_fix.tcl, at a hold margin of 20 ps (dfu-14: the fifth round's hold buffers on a fill
# input ahead of its split left the head register 1.5 ps short of setup at SS in sign-off).
FIX_ROUNDS_dfu = 7
dfu_cts_inputs = $(call routed_views,lane,dfu_lane) $(call routed_views,fusion,dfu_fusion) flow/dfu/pre_cts.tcl \
  flow/dfu/post_cts.tcl flow/dfu/pre_global_route.tcl
stage_hooks = flow/route.mk flow/pre_cts.tcl flow/post_cts.tcl flow/pre_global_route.tcl flow/final_report.tcl

# ORFS's final report, netlist, parasitics and GDS from a closed database: level, database, its
# constraints, folder for the results
define closure_final
	mkdir -p $(4)
	cp $(2) $(call orfs_results,$(1))/6_1_fill.odb
	cp $(3) $(call orfs_results,$(1))/6_1_fill.sdc
	$(call orfs,$(1),$($(1)_orfs_settings)) do-6_final.sdc do-6_report do-gds > $(4)/final.log 2>&1 || (tail -30 $(4)/final.log; false)
	$(foreach result,6_final.sdc 6_final.v 6_final.spef 6_final.def 6_final.gds 6_final.odb,cp $(call orfs_results,$(1))/$(result) $(4)/$(result);)
endef
# The same for a round that a later round reads: ORFS's final report without its drop analysis (the
# supply lists emptied) and without the GDS, which only the level's last result needs. On the top's
# seventh round this wrote the same database, netlist, DEF, constraints and extraction (apart from the
# extraction's date) as the whole report, in 68 s in place of 327 s and 22 s for the GDS
# (runs/build_time.rst). Level, database, its constraints, folder for the results.
define closure_round
	mkdir -p $(4)
	cp $(2) $(call orfs_results,$(1))/6_1_fill.odb
	cp $(3) $(call orfs_results,$(1))/6_1_fill.sdc
	$(call orfs,$(1),$($(1)_orfs_settings) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=) do-6_final.sdc do-6_report > $(4)/final.log 2>&1 || (tail -30 $(4)/final.log; false)
	$(foreach result,6_final.sdc 6_final.v 6_final.spef 6_final.def 6_final.odb,cp $(call orfs_results,$(1))/$(result) $(4)/$(result);)
endef
# A later round of residual fixes: level, round, the number of its result (closure/6_N_fix), the round
# before (empty for the first), its settings and its own script. Round N reads the round before's result
# as ORFS wrote it with its extraction (closure/roundN) and writes closure/6_N+1_fix.
define fix_round
build/$(1)/closure/round$(2)/6_final.odb: build/$(1)/closure/6_$(2)_fix.odb
$(call closure_round,$(1),build/$(1)/closure/6_$(2)_fix.odb,build/$(1)/closure/6_$(2)_fix.sdc,build/$(1)/closure/round$(2))
build/$(1)/.7_fix$(2).hash: build/$(1)/.7_fix$(4).hash flow/closure_fix.tcl flow/reroute.tcl $(6) FORCE
	$$(call update_hash,$$@,build/$(1)/.7_fix$(4).hash flow/closure_fix.tcl flow/reroute.tcl $(6) flow/open.tcl,closure fix$(2) threads=$(ROUTE_THREADS) $($(1)_closure_env) $(5))
build/$(1)/closure/6_$(3)_fix.odb: build/$(1)/.7_fix$(2).hash | build/$(1)/closure/round$(2)/6_final.odb
	$(route_lock) env LEVEL=$(1) $($(1)_closure_env) FIX_INPUT=round$(2) FIX_OUTPUT=6_$(3)_fix $(5) openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(1)/closure/fix$(2).log flow/closure_fix.tcl > build/$(1)/closure/fix$(2).out 2>&1 || (tail -20 build/$(1)/closure/fix$(2).log build/$(1)/closure/fix$(2).out; false)
endef

# The top's flat hold round reads a flat run of the round before's result (its netlist and ORFS's
# extraction, with the partitions' closed netlists and extractions), func and shift at SS and FF: each
# run lists the endpoints under 15 ps of flat hold slack (HOLD_TABLE). A run that finds hold misses ends
# with FLAT FAIL, as expected here; the table is written only once every input has been read, linked and
# annotated, so a run that stops earlier leaves none, and the rule fails. ORFS's extractions name the
# netlists' flat nets, which hold '/' (u_gather/_01479_), under a hierarchy divider of '/', so each is read
# from a copy whose header gives the divider as '|', as sign-off's extractions do. Level, round.
flat_hold_runs = func:slow shift:slow func:fast shift:fast
flat_hold_files = $(foreach run,$(flat_hold_runs),build/$(1)/closure/round$(2)/flat/hold_$(subst :,_,$(run)).tsv)
flat_hold_entries = $(foreach run,$(flat_hold_runs),$(lastword $(subst :, ,$(run)))=build/$(1)/closure/round$(2)/flat/hold_$(subst :,_,$(run)).tsv)
define flat_hold_tables
build/$(1)/closure/round$(2)/flat/hold_%.tsv: build/$(1)/closure/round$(2)/6_final.odb scripts/flat_timing.tcl \
    scripts/stitch_spef.py constraints/dfu_func.sdc constraints/dfu_shift.sdc build/lane/closure/6_final.v \
    build/lane/closure/6_final.spef build/fusion/closure/6_final.v build/fusion/closure/6_final.spef
	mkdir -p $$(dir $$@)
	rm -f $$@
	for pair in top:build/$(1)/closure/round$(2) lane:build/lane/closure fusion:build/fusion/closure; do \
	  sed '1,20s/^\*DIVIDER \/$$$$/*DIVIDER |/' $$$${pair#*:}/6_final.spef > $$(dir $$@)$$$${pair%%:*}_$$*.spef; \
	  grep -q '^\*DIVIDER |$$$$' $$(dir $$@)$$$${pair%%:*}_$$*.spef || exit 1; done
	run=$$*; TOP_NETLIST=build/$(1)/closure/round$(2)/6_final.v TOP_SPEF=$$(dir $$@)top_$$*.spef \
	  TOP_TIMING=none LANE_NETLIST=build/lane/closure/6_final.v FUSION_NETLIST=build/fusion/closure/6_final.v \
	  LANE_SPEF=$$(dir $$@)lane_$$*.spef FUSION_SPEF=$$(dir $$@)fusion_$$*.spef \
	  OUT=$$(dir $$@) MODE=$$$${run%_*} CORNER=$$$${run#*_} HOLD_TABLE=$$@ sta -no_init -no_splash -threads $(NUM_CORES) \
	  -exit scripts/flat_timing.tcl > $$(dir $$@)$$*.log 2>&1 || true
	rm -f $$(dir $$@)top_$$*.spef $$(dir $$@)lane_$$*.spef $$(dir $$@)fusion_$$*.spef
	test -s $$@ || (tail -5 $$(dir $$@)$$*.log; false)
endef

# The closure's repair gives the first closed database (closure/round1); the residual fixes on its
# extraction give the level's closed database (closure/6_final.*).
define closure_plain
build/$(1)/closure/round1/6_final.odb: build/$(1)/closure/6_1_fill.odb
$(call closure_round,$(1),build/$(1)/closure/6_1_fill.odb,build/$(1)/closure/6_1_fill.sdc,build/$(1)/closure/round1)
ifneq ($(filter 2 3 5 6 7,$(FIX_ROUNDS_$(1))),)
$(call fix_round,$(1),2,3,,CLOCK_TRIM=1,flow/dfu/clock_trim.tcl flow/dfu/clock_chains.tcl)
ifneq ($(filter 3 5 6 7,$(FIX_ROUNDS_$(1))),)
$(call fix_round,$(1),3,4,2,PATH_FIX=1,flow/dfu/path_fix.tcl flow/dfu/clock_chains.tcl)
ifneq ($(filter 5 6 7,$(FIX_ROUNDS_$(1))),)
$(call fix_round,$(1),4,5,3,,)
$(call fix_round,$(1),5,6,4,FIX_HOLD_MARGIN=8,)
ifneq ($(filter 6 7,$(FIX_ROUNDS_$(1))),)
$(call flat_hold_tables,$(1),6)
$(call fix_round,$(1),6,7,5,FLAT_HOLD=1 FLAT_HOLD_TABLES='$(call flat_hold_entries,$(1),6)',flow/dfu/flat_hold.tcl $(call flat_hold_files,$(1),6))
ifeq ($(FIX_ROUNDS_$(1)),7)
$(call fix_round,$(1),7,8,6,PATH_FIX=1 PATH_FIX_INPUTS_ONLY=1 PATH_FIX_HOLD_MARGIN=20,flow/dfu/path_fix.tcl flow/dfu/clock_chains.tcl)
build/$(1)/closure/6_final.odb: build/$(1)/closure/6_8_fix.odb
$(call closure_final,$(1),build/$(1)/closure/6_8_fix.odb,build/$(1)/closure/6_8_fix.sdc,build/$(1)/closure)
else
build/$(1)/closure/6_final.odb: build/$(1)/closure/6_7_fix.odb
$(call closure_final,$(1),build/$(1)/closure/6_7_fix.odb,build/$(1)/closure/6_7_fix.sdc,build/$(1)/closure)
endif
else
build/$(1)/closure/6_final.odb: build/$(1)/closure/6_6_fix.odb
$(call closure_final,$(1),build/$(1)/closure/6_6_fix.odb,build/$(1)/closure/6_6_fix.sdc,build/$(1)/closure)
endif
else
build/$(1)/closure/6_final.odb: build/$(1)/closure/6_4_fix.odb
$(call closure_final,$(1),build/$(1)/closure/6_4_fix.odb,build/$(1)/closure/6_4_fix.sdc,build/$(1)/closure)
endif
else
build/$(1)/closure/6_final.odb: build/$(1)/closure/6_3_fix.odb
$(call closure_final,$(1),build/$(1)/closure/6_3_fix.odb,build/$(1)/closure/6_3_fix.sdc,build/$(1)/closure)
endif
else
build/$(1)/closure/6_final.odb: build/$(1)/closure/6_2_fix.odb
$(call closure_final,$(1),build/$(1)/closure/6_2_fix.odb,build/$(1)/closure/6_2_fix.sdc,build/$(1)/closure)
endif
endef

define routed_stages
build/$(1)/3_place.sdc: build/$(1)/3_place.odb
	cp constraints/$(1)_flow.sdc $$@

$(call orfs_stage,$(1),4_cts,3_place,3_place,do-4_1_cts do-4_cts,4_cts.odb 4_cts.sdc,$(stage_hooks) $($(1)_cts_inputs))
$(call orfs_stage,$(1),5_1_grt,4_cts,4_cts,do-5_1_grt,5_1_grt.odb 5_1_grt.sdc,$(stage_hooks))
$(call orfs_stage,$(1),5_route,5_1_grt,5_1_grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb 5_route.sdc,$(stage_hooks),$(ROUTE_THREADS),$(route_lock))
$(call orfs_stage,$(1),6_final,5_route,5_route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.def 6_final.gds,$(stage_hooks))

# closure: the last hold and slew misses are repaired on the routed database by a scripted stage, and
# ORFS writes the final report, netlist, parasitics and GDS from its result.
build/$(1)/.7_closure.hash: build/$(1)/.6_final.hash flow/closure.tcl FORCE
	$$(call update_hash,$$@,build/$(1)/.6_final.hash flow/closure.tcl flow/open.tcl,closure threads=$(ROUTE_THREADS) $($(1)_closure_env))

build/$(1)/closure/6_1_fill.odb: build/$(1)/.7_closure.hash | build/$(1)/6_final.odb
	mkdir -p build/$(1)/closure
	$(route_lock) env LEVEL=$(1) $($(1)_closure_env) openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(1)/closure/closure.log flow/closure.tcl > /dev/null || (tail -20 build/$(1)/closure/closure.log; false)

# residual fixes: slew and hold on the first closed database's own extraction (flow/closure_fix.tcl)
build/$(1)/.7_fix.hash: build/$(1)/.7_closure.hash flow/closure_fix.tcl flow/reroute.tcl FORCE
	$$(call update_hash,$$@,build/$(1)/.7_closure.hash flow/closure_fix.tcl flow/reroute.tcl flow/open.tcl,closure fix threads=$(ROUTE_THREADS) $($(1)_closure_env))

build/$(1)/closure/6_2_fix.odb: build/$(1)/.7_fix.hash | build/$(1)/closure/round1/6_final.odb
	$(route_lock) env LEVEL=$(1) $($(1)_closure_env) openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(1)/closure/fix.log flow/closure_fix.tcl > /dev/null || (tail -20 build/$(1)/closure/fix.log; false)

$(call closure_plain,$(1))
build/$(1)/closure/6_final.gds build/$(1)/closure/6_final.v build/$(1)/closure/6_final.spef build/$(1)/closure/6_final.def \
  build/$(1)/closure/6_final.sdc: build/$(1)/closure/6_final.odb
$(1)-closure: build/$(1)/closure/6_final.odb

build/$(1)/4_cts.sdc build/$(1)/5_1_grt.sdc build/$(1)/5_route.sdc: build/$(1)/%.sdc: build/$(1)/%.odb
build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb

$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/6_final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call routed_stages,$(level))))
.PHONY: $(foreach level,$(LEVELS),$(level)-cts $(level)-grt $(level)-route $(level)-final $(level)-closure) final
final: $(foreach level,$(LEVELS),$(level)-closure)

# partition views
# The abstract, which holds the outline, pins and blocked layers, is fixed once the partition is placed.
# Each corner's timing view is written in a session of its own, since with several corners loaded every
# view gets the slow corner's clock-to-output: from the placed database for the top's placement, and from
# the routed database with its extracted parasitics for the top's clock tree and every stage after it.

define views
build/$(1)/views/$(2).lef: build/$(1)/3_place.odb flow/abstract.tcl
	mkdir -p build/$(1)/views
	LEVEL=$(1) VIEW=abstract openroad -exit -no_init -threads $(NUM_CORES) -log build/$(1)/views/abstract.log flow/abstract.tcl > /dev/null || (tail -20 build/$(1)/views/abstract.log; false)

build/$(1)/views/placed/$(2)_%.lib: build/$(1)/3_place.odb flow/abstract.tcl constraints/$(1)_flow.sdc
	mkdir -p build/$(1)/views/placed
	LEVEL=$(1) VIEW=$$* SOURCE=placed openroad -exit -no_init -threads $(NUM_CORES) -log build/$(1)/views/placed/$$*.log flow/abstract.tcl > /dev/null || (tail -20 build/$(1)/views/placed/$$*.log; false)

build/$(1)/views/routed/$(2)_%.lib: build/$(1)/closure/6_final.odb build/$(1)/closure/6_final.spef flow/abstract.tcl constraints/$(1)_flow.sdc
	mkdir -p build/$(1)/views/routed
	LEVEL=$(1) VIEW=$$* SOURCE=routed openroad -exit -no_init -threads $(NUM_CORES) -log build/$(1)/views/routed/$$*.log flow/abstract.tcl > /dev/null || (tail -20 build/$(1)/views/routed/$$*.log; false)

$(1)-views: $(call placed_views,$(1),$(2)) $(call routed_views,$(1),$(2))
endef
$(eval $(call views,lane,dfu_lane))
$(eval $(call views,fusion,dfu_fusion))

# the top reads the partitions by their views
$(eval $(call openroad_stages,dfu,flow/dfu/floorplan.tcl,$(call placed_views,lane,dfu_lane) $(call placed_views,fusion,dfu_fusion)))

# layout pictures of the placed and the final levels, drawn without a display
.PHONY: images
images: $(foreach level,$(LEVELS),build/$(level)/place.png build/$(level)/final.png)
build/%/place.png: build/%/3_place.odb flow/image.tcl
	LEVEL=$* STAGE=place QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) -log build/$*/image.log flow/image.tcl > /dev/null || (tail -20 build/$*/image.log; false)
build/%/final.png: build/%/closure/6_final.odb flow/image.tcl
	LEVEL=$* STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) -log build/$*/image_final.log flow/image.tcl > /dev/null || (tail -20 build/$*/image_final.log; false)

# sign-off
# Each level's run writes build/signoff/LEVEL, and the top's levels check reads the partitions' reports,
# so they run first. One rule a level runs the command (flow/handoff.mk), so that make -j never starts two
# runs into one folder; a level's run is made again when its layout or a partition's report is newer
# than its report. Every level runs whatever the verdicts before it, and the target fails at the end if
# any level is not signed off.
.PHONY: signoff
signoff: $(foreach level,lane fusion dfu lane_eco dfu_eco,build/signoff/$(level)/report.json)
	$(MAKE) --no-print-directory -k checks; echo $$? > build/signoff/checks.status
	@for level in lane fusion dfu lane_eco dfu_eco; do echo "$$level: $$(tail -1 build/signoff/$$level.log)"; done
	@echo "own checks: exit $$(cat build/signoff/checks.status)"
	@for level in lane fusion dfu lane_eco dfu_eco; do grep -q '^SIGNOFF PASS' build/signoff/$$level.log || exit 1; done
	@test "$$(cat build/signoff/checks.status)" = 0

# sign-off runs, one at a time
# Two top runs side by side took more than the machine's 47 GB in their routing checks, and the kernel
# stopped one, so every run holds one lock. The partitions' runs go beside the top's stages on
# NUM_CORES jobs; the top's two runs come last on the build's critical path, when nothing else runs, so
# they take TOP_SIGNOFF_JOBS (runs/build_time.rst). The job count changes no figure of a run.
signoff_lock = flock build/.signoff.lock
TOP_SIGNOFF_JOBS = 12
signoff_jobs = $(if $(filter dfu dfu_eco,$(1)),$(TOP_SIGNOFF_JOBS),$(NUM_CORES))

# release: every level of both revisions under the release bars (an open item fails), each in a run of
# its own after the recorded ones, since signoff compares a release run's figures with the record
RELEASE_LEVELS = lane fusion dfu lane_eco dfu_eco
.PHONY: release
release: signoff
	mkdir -p build/signoff/release
	$(foreach level,$(RELEASE_LEVELS),$(signoff_lock) signoff run signoff/$(level).toml -j $(call signoff_jobs,$(level)) \
	  --release --out build/signoff/release/$(level) > build/signoff/release/$(level).log 2>&1; \
	  echo "$(level): $$(tail -1 build/signoff/release/$(level).log)";)
	@for level in $(RELEASE_LEVELS); do grep -q '^SIGNOFF PASS' build/signoff/release/$$level.log || exit 1; done

# own checks
# The targets that sign-off does not measure. Each script is also run once on a deliberately bad input
# in CI (flow/ci.mk). Flat timing reads the netlists and parasitics that the sign-off runs wrote, whose
# extractions are named by corner (SS for the slow one, FF for the fast).
.PHONY: checks scan-flush reset-sim flat-timing slvt-share ir-split noc-stages floorplan-check
checks: scan-flush scan-flush-eco reset-sim flat-timing slvt-share ir-split noc-stages floorplan-check

scan-flush: build/lane/closure/6_final.v build/fusion/closure/6_final.v build/dfu/closure/6_final.v
	python3 scripts/scan_flush.py build/lane/closure/6_final.v --top dfu_lane --chains 4 --clock 0-3=clk_core \
	  --chain-list build/lane/scan_chains.txt --threads $(NUM_CORES) --out build/lane/scan_flush
	python3 scripts/scan_flush.py build/fusion/closure/6_final.v --top dfu_fusion --chains 4 --clock 0-3=clk_core \
	  --chain-list build/fusion/scan_chains.txt --threads $(NUM_CORES) --out build/fusion/scan_flush
	python3 scripts/scan_flush.py build/dfu/closure/6_final.v build/lane/closure/6_final.v build/fusion/closure/6_final.v --top dfu_top \
	  --chains 27 --clock 0-23=clk_core --clock 24-25=clk_noc --clock 26=clk_apb --threads $(NUM_CORES) \
	  --out build/dfu/scan_flush

reset-sim:
	python3 tests/reset/run_reset.py --out build/reset

flat_inputs = TOP_NETLIST=build/signoff/dfu/layout/final.v LANE_NETLIST=build/signoff/lane/layout/final.v \
  FUSION_NETLIST=build/signoff/fusion/layout/final.v TOP_SPEF=build/signoff/dfu/parasitics/$$extraction.spef \
  LANE_SPEF=build/signoff/lane/parasitics/$$extraction.spef FUSION_SPEF=build/signoff/fusion/parasitics/$$extraction.spef
flat-timing: build/signoff/dfu/report.json
	status=0; for run in func:slow shift:slow func:fast shift:fast; do mode=$${run%:*}; corner=$${run#*:}; \
	  extraction=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  $(flat_inputs) OUT=build/signoff/flat MODE=$$mode CORNER=$$corner sta -no_init -no_splash -threads $(NUM_CORES) \
	  -exit scripts/flat_timing.tcl > build/signoff/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FLAT)' build/signoff/flat_$${mode}_$$corner.log; done; exit $$status

slvt-share: build/lane/closure/6_final.odb build/fusion/closure/6_final.odb build/dfu/closure/6_final.odb
	for level in $(LEVELS); do LEVEL=$$level CHECK_DB=build/$$level/closure/6_final.odb openroad -exit -no_init scripts/slvt_share.tcl || exit 1; done

ir-split: build/signoff/dfu/report.json
	python3 scripts/ir_split.py

noc-stages: build/dfu/closure/6_final.v
	NETLIST=build/dfu/closure/6_final.v sta -no_init -no_splash -exit scripts/noc_stages.tcl

floorplan-check: build/lane/closure/6_final.odb build/fusion/closure/6_final.odb build/dfu/closure/6_final.odb
	status=0; for level in $(LEVELS); do for database in 3_place.odb closure/6_final.odb; do \
	  echo "$$level $$database:"; LEVEL=$$level CHECK_DB=build/$$level/$$database openroad -exit -no_init \
	  scripts/check_floorplan.tcl || status=1; done; done; exit $$status

FORCE:
include flow/ci.mk
include flow/eco.mk
include flow/handoff.mk
