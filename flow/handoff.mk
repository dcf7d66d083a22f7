# hand-off views
# Each level gets a folder under build/handoff with what chip integration takes from it: the GDS, the
# final netlist and DEF, the abstract, a timing view and the sign-off extraction for each corner, the
# constraints of each mode, and the sign-off report and log. A partition hands off the abstract and
# timing views that the top was built and signed off against. The top's own, and the eco lane's timing
# views, are written from the final database by flow/handoff.tcl, one corner a session.
HANDOFF_CORNERS = SS TT FF
view_SS = slow
view_TT = typical
view_FF = fast

# levels: flow level, module, final database folder, partitions
handoff_lane = lane dfu_lane build/lane/closure
handoff_fusion = fusion dfu_fusion build/fusion/closure
handoff_dfu = dfu dfu_top build/dfu/closure lane fusion
handoff_lane_eco = lane dfu_lane build/eco/lane
handoff_dfu_eco = dfu dfu_top build/eco/dfu lane_eco fusion

# Both revisions are handed off: the eco lane and the eco top are built from the base databases by the
# eco stage (flow/eco.mk).
HANDOFF_LEVELS = lane fusion dfu lane_eco dfu_eco

.PHONY: handoff $(foreach level,lane fusion dfu lane_eco dfu_eco,$(level)-handoff)
handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff)
views: handoff

# a level's rules from a definition below, with the level's fields as its arguments
level_rules = $(eval $(call $(1),$(2),$(word 1,$(handoff_$(2))),$(word 2,$(handoff_$(2))),$(word 3,$(handoff_$(2))),$(wordlist 4,9,$(handoff_$(2)))))

define copy_file
mkdir -p $(@D)
cp $< $@
endef

# files taken as built: level, flow level, module, database folder, partitions
define handoff
$(1)-handoff: $(addprefix build/handoff/$(1)/,$(3).gds $(3).v $(3).def $(3).lef report.json signoff.log \
  $(2)_flow.sdc $(2)_func.sdc $(2)_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(3)_$(corner).lib $(3)_$(corner).spef))

build/handoff/$(1)/$(3).gds: $(4)/6_final.gds
	$$(copy_file)
build/handoff/$(1)/$(3).v: $(4)/6_final.v
	$$(copy_file)
build/handoff/$(1)/$(3).def: $(4)/6_final.def
	$$(copy_file)

# The functional mode's constraints read the flow's from their own folder, so both are handed off.
build/handoff/$(1)/%.sdc: constraints/%.sdc
	$$(copy_file)

# sign-off
# The flow extracts at one corner only, so the parasitics are sign-off's own, one file a corner. The run
# is made again when the final database is newer than its report, and the top's when a partition's
# report is, since its levels check reads them; delete build/signoff/LEVEL/report.json to run it again
# on an unchanged layout, after a change to its configuration. Every run holds the sign-off lock and
# takes the level's job count (Makefile, signoff_jobs). A verdict of FAIL still hands off its report,
# but a run that could not read its configuration (exit 2) leaves none, so it stops the build.
build/handoff/$(1)/$(3)_%.spef: build/signoff/$(1)/parasitics/%.spef
	$$(copy_file)
build/handoff/$(1)/report.json: build/signoff/$(1)/report.json
	$$(copy_file)
build/handoff/$(1)/signoff.log: build/signoff/$(1).log
	$$(copy_file)

build/signoff/$(1)/report.json: $(4)/6_final.odb $(4)/6_final.gds $(foreach partition,$(5),build/signoff/$(partition)/report.json)
	mkdir -p build/signoff
	$(signoff_lock) signoff run signoff/$(1).toml -j $(call signoff_jobs,$(1)) --record --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	  status=$$$$?; echo $$$$status > build/signoff/$(1).status; test $$$$status -lt 2 || (tail -4 build/signoff/$(1).log; false)
build/signoff/$(1).log $(foreach corner,$(HANDOFF_CORNERS),build/signoff/$(1)/parasitics/$(corner).spef): build/signoff/$(1)/report.json
endef
$(foreach level,lane fusion dfu lane_eco dfu_eco,$(call level_rules,handoff,$(level)))

# partitions' views: level, module, corner
define partition_view
build/handoff/$(1)/$(2)_$(3).lib: build/$(1)/views/routed/$(2)_$(view_$(3)).lib
	$$(copy_file)
endef
$(foreach level,lane fusion,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call partition_view,$(level),$(word 2,$(handoff_$(level))),$(corner)))))
build/handoff/lane/dfu_lane.lef: build/lane/views/dfu_lane.lef
	$(copy_file)
build/handoff/fusion/dfu_fusion.lef: build/fusion/views/dfu_fusion.lef
	$(copy_file)

# The eco lane keeps the base lane's outline and pins, and its abstract blocks the whole outline on
# every layer it uses, so it is the base lane's.
build/handoff/lane_eco/dfu_lane.lef: build/lane/views/dfu_lane.lef
	$(copy_file)

# views written from the final database: level, flow level, module, database folder, partitions
# The top's timing view takes the partitions' hand-off views of the same corner.
handoff_session = LEVEL=$(1) DATABASE=$(2)/6_final.odb PARASITICS=$(2)/6_final.spef WORK=build/handoff/logs/$(3) \
  openroad -exit -no_init -threads $(NUM_CORES) -log build/handoff/logs/$(3)/$(4).log flow/handoff.tcl > /dev/null \
  || (tail -20 build/handoff/logs/$(3)/$(4).log; false)

define written_views
build/handoff/$(1)/$(3)_%.lib: $(4)/6_final.odb $(4)/6_final.spef flow/handoff.tcl constraints/$(2)_flow.sdc \
  $(foreach partition,$(5),build/handoff/$(partition)/$(word 2,$(handoff_$(partition)))_%.lib)
	mkdir -p build/handoff/$(1) build/handoff/logs/$(1)
	VIEW=$$(view_$$*) OUTPUT=$$@ PARTITION_LIBS='$$(filter %.lib,$$^)' \
	  $$(call handoff_session,$(2),$(4),$(1),$$(view_$$*))
endef
$(foreach level,lane_eco dfu dfu_eco,$(call level_rules,written_views,$(level)))

define written_abstract
build/handoff/$(1)/$(3).lef: $(4)/6_final.odb flow/handoff.tcl
	mkdir -p build/handoff/$(1) build/handoff/logs/$(1)
	VIEW=abstract OUTPUT=$$@ $$(call handoff_session,$(2),$(4),$(1),abstract)
endef
$(foreach level,dfu dfu_eco,$(call level_rules,written_abstract,$(level)))

# The eco top's sign-off reads the eco lane's timing views, written from its final database.
build/signoff/dfu_eco/report.json: $(foreach corner,$(HANDOFF_CORNERS),build/handoff/lane_eco/dfu_lane_$(corner).lib)
