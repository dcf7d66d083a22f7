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
