# ECO revisions: each revision's logic brought into the previous revision's routed database
# Included after eco/eco.mk, whose rules give build/REVISION/LEVEL/1_synth.v.

# Previous revision of each level, and the lane folder whose views each top reads.
# Revision 2 keeps revision 1's lane.
ECO_START_rev1_dla_lane := build/dla_lane
ECO_START_rev1_leery_dla := build/leery_dla
ECO_START_rev2_leery_dla := build/rev1/leery_dla
ECO_LANE_rev1 := build/rev1/dla_lane
ECO_LANE_rev2 := build/rev1/dla_lane

# The cone copy stops above 150 new cells, the revisions' goal. Revision 2's patch is over
# it (*Leery-DLA ECO revisions*, section Results), so its stage stops only above 250, and
# the goals check judges the count against 150.
ECO_CELL_LIMIT_rev1 := 150
ECO_CELL_LIMIT_rev2 := 250

# The base databases' content goes into the stamps of the stages that read them, as a base
# file is not a normal prerequisite: its date would rerun a revision whenever the base is
# rebuilt unchanged. A later revision's start is a prerequisite as usual.
ECO_BASE := build/dla_lane build/leery_dla
eco_start_deps = $(if $(filter $(ECO_START_$(1)_$(2)),$(ECO_BASE)),,$(ECO_START_$(1)_$(2))/$(3))
eco_start_hash = $(if $(filter $(ECO_START_$(1)_$(2)),$(ECO_BASE)),$(ECO_START_$(1)_$(2))/$(3))
# They are order-only prerequisites all the same, so that a build from an empty folder makes
# the base before its revisions; a base whose stamps are out of date is made again first.
eco_start_order = $(if $(filter $(ECO_START_$(1)_$(2)),$(ECO_BASE)),| $(ECO_START_$(1)_$(2))/$(3))

# A stage's stamp, as the Makefile's, with the base files that it reads hashed in as well.
# A base file that is missing stops the stage.
# $(1) base files
define eco_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -s $$file ] || { echo "missing $$file"; exit 1; }; done
	@{ echo "threads $(NUM_THREADS) checks $(CHECKS)"; sha256sum $(filter-out FORCE,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one ECO stage in the revision's folder, keeps its log there and prints its summary line.
# $(1) level, $(2) revision folder, $(3) stage, $(4) command
define eco_run
	@mkdir -p $(2)/logs
	@echo "$(2) $(3) ..."
	@LEVEL=$(1) SDC=$(SDC_$(1)) BUILD_DIR=$(2) $(4) > $(2)/logs/$(3).log 2>&1 \
	  || { grep -E "ERROR|Error" $(2)/logs/$(3).log | head -20; echo "$(2) $(3) failed, see $(2)/logs/$(3).log"; exit 1; }
	@grep -h "^SUMMARY" $(2)/logs/$(3).log
endef

# Stages of one level of one revision
# The top reads its revision's lane views through LANE_DIR: the ECO stages in
# flow/eco/lane_views.tcl, and the final stage in the top's physical settings.
# $(1) revision, $(2) level
define eco_physical_rules
ECO_LANE_VIEWS_$(1)_$(2) := $(if $(filter leery_dla,$(2)),$$(addprefix $$(ECO_LANE_$(1))/,dla_lane.lef dla_lane_SS.lib dla_lane_FF.lib))
ECO_ENV_$(1)_$(2) := $(if $(filter leery_dla,$(2)),LANE_DIR=$$(ECO_LANE_$(1)))

build/$(1)/$(2)/stamps/eco_1_cones: build/$(1)/$(2)/1_synth.v $(call eco_start_deps,$(1),$(2),6_final.odb) flow/eco/cones.py \
  flow/eco/logic.py build/kit/stamp $$(ECO_LANE_VIEWS_$(1)_$(2)) FORCE $(call eco_start_order,$(1),$(2),6_final.odb)
	$$(call eco_stamp,$(call eco_start_hash,$(1),$(2),6_final.odb))
build/$(1)/$(2)/eco_1_cones.odb: build/$(1)/$(2)/stamps/eco_1_cones
	$$(call eco_run,$(2),build/$(1)/$(2),eco_1_cones,PYTHONHASHSEED=0 ECO_CELL_LIMIT=$(ECO_CELL_LIMIT_$(1)) START=$$(ECO_START_$(1)_$(2)) REVISION=$(1) \
	  ECO_EXTRA_LIBERTY="$$(filter %_SS.lib,$$(ECO_LANE_VIEWS_$(1)_$(2)))" openroad -python -exit -no_splash flow/eco/cones.py)

build/$(1)/$(2)/stamps/eco_2_place: build/$(1)/$(2)/eco_1_cones.odb flow/eco/place.tcl flow/eco/lane_views.tcl $(COMMON) $(call SETTINGS,$(2)) \
  $$(ECO_LANE_VIEWS_$(1)_$(2)) FORCE
	$$(stamp)
build/$(1)/$(2)/eco_2_place.odb: build/$(1)/$(2)/stamps/eco_2_place
	$$(call eco_run,$(2),build/$(1)/$(2),eco_2_place,$$(ECO_ENV_$(1)_$(2)) $(OPENROAD) flow/eco/place.tcl)

build/$(1)/$(2)/stamps/eco_3_flops: build/$(1)/$(2)/eco_2_place.odb $(call eco_start_deps,$(1),$(2),reports/scan_chains.txt) \
  flow/eco/flops.tcl flow/eco/lane_views.tcl $(COMMON) $(call SETTINGS,$(2)) $$(ECO_LANE_VIEWS_$(1)_$(2)) FORCE \
  $(call eco_start_order,$(1),$(2),6_final.odb)
	$$(call eco_stamp,$(call eco_start_hash,$(1),$(2),reports/scan_chains.txt))
build/$(1)/$(2)/eco_3_flops.odb build/$(1)/$(2)/reports/scan_chains.txt &: build/$(1)/$(2)/stamps/eco_3_flops
	$$(call eco_run,$(2),build/$(1)/$(2),eco_3_flops,START=$$(ECO_START_$(1)_$(2)) $$(ECO_ENV_$(1)_$(2)) \
	  $(OPENROAD) flow/eco/flops.tcl)

build/$(1)/$(2)/stamps/eco_4_route: build/$(1)/$(2)/eco_3_flops.odb flow/eco/route.tcl flow/eco/route.sh flow/eco/lane_views.tcl $(COMMON) \
  $(call SETTINGS,$(2)) $$(ECO_LANE_VIEWS_$(1)_$(2)) FORCE
	$$(stamp)
build/$(1)/$(2)/eco_4_route.odb: build/$(1)/$(2)/stamps/eco_4_route
	$$(call eco_run,$(2),build/$(1)/$(2),eco_4_route,$$(ECO_ENV_$(1)_$(2)) flow/eco/route.sh)

# Flavour swaps on the routed database, which the final stage applies
build/$(1)/$(2)/stamps/eco_swaps: build/$(1)/$(2)/eco_4_route.odb $(call SDC_FILES,$(2)) flow/eco/swaps.tcl \
  flow/eco/lane_views.tcl $(COMMON) $(call SETTINGS,$(2)) $$(ECO_LANE_VIEWS_$(1)_$(2)) FORCE
	$$(stamp)
build/$(1)/$(2)/6_3_eco_swaps.txt: build/$(1)/$(2)/stamps/eco_swaps
	$$(call eco_run,$(2),build/$(1)/$(2),eco_swaps,$$(ECO_ENV_$(1)_$(2)) $(OPENROAD) flow/eco/swaps.tcl)

build/$(1)/$(2)/stamps/6_final: build/$(1)/$(2)/eco_4_route.odb build/$(1)/$(2)/6_3_eco_swaps.txt $(call SDC_FILES,$(2)) \
  flow/6_final.tcl $(COMMON) $(call SETTINGS,$(2)) $$(ECO_LANE_VIEWS_$(1)_$(2)) FORCE
	$$(stamp)
build/$(1)/$(2)/6_final.odb build/$(1)/$(2)/6_final.def build/$(1)/$(2)/6_final.v build/$(1)/$(2)/6_final.spef &: \
  build/$(1)/$(2)/stamps/6_final
	$$(call eco_run,$(2),build/$(1)/$(2),6_final,ROUTED=eco_4_route $$(ECO_ENV_$(1)_$(2)) $(OPENROAD) flow/6_final.tcl)

# Cells added, removed, resized and moved, and nets rerouted, against the start
build/$(1)/$(2)/stamps/eco_compare: build/$(1)/$(2)/6_final.odb $(call eco_start_deps,$(1),$(2),6_final.odb) \
  flow/eco/compare.py FORCE $(call eco_start_order,$(1),$(2),6_final.odb)
	$$(call eco_stamp,$(call eco_start_hash,$(1),$(2),6_final.odb))
build/$(1)/$(2)/reports/eco_compare.txt: build/$(1)/$(2)/stamps/eco_compare
	$$(call eco_run,$(2),build/$(1)/$(2),eco_compare,PYTHONHASHSEED=0 ECO_CELL_LIMIT=$(ECO_CELL_LIMIT_$(1)) START=$$(ECO_START_$(1)_$(2)) \
	  openroad -python -exit -no_splash flow/eco/compare.py)

build/$(1)/$(2)/stamps/gds: build/$(1)/$(2)/6_final.def flow/stream.py \
  $(if $(filter leery_dla,$(2)),$$(ECO_LANE_$(1))/6_final.gds $$(ECO_LANE_$(1))/dla_lane.lef) FORCE
	$$(stamp)
build/$(1)/$(2)/6_final.gds: build/$(1)/$(2)/stamps/gds
	$$(call eco_run,$(2),build/$(1)/$(2),gds,DEF=build/$(1)/$(2)/6_final.def GDS_OUT=$$@ TOP=$(2) \
	  LEFS="$(GDS_LEFS_dla_lane) $(if $(filter leery_dla,$(2)),$$(ECO_LANE_$(1))/dla_lane.lef)" \
	  CELL_GDS="$(GDS_CELLS_dla_lane) $(if $(filter leery_dla,$(2)),$$(ECO_LANE_$(1))/6_final.gds)" \
	  ALLOW_EMPTY='fakeram_.*' klayout -zz -r flow/stream.py)

.PHONY: $(1)-$(2)-eco $(1)-$(2)-final $(1)-$(2)-gds
$(1)-$(2)-eco: build/$(1)/$(2)/eco_4_route.odb
$(1)-$(2)-final: build/$(1)/$(2)/6_final.odb build/$(1)/$(2)/reports/eco_compare.txt
$(1)-$(2)-gds: build/$(1)/$(2)/6_final.gds build/$(1)/$(2)/reports/eco_compare.txt
endef

$(foreach revision,rev1 rev2,$(foreach level,$(ECO_LEVELS_$(revision)),$(eval $(call eco_physical_rules,$(revision),$(level)))))

# Revision 1's lane views for its top and revision 2's, each corner in its own session
ECO_LANE_VIEWS := $(addprefix build/rev1/dla_lane/,dla_lane.lef dla_lane_SS.lib dla_lane_FF.lib dla_lane_TT.lib)

build/rev1/dla_lane/stamps/abstract: build/rev1/dla_lane/6_final.odb $(call SDC_FILES,dla_lane) flow/abstract.tcl \
  build/kit/typical.stamp $(COMMON) $(call SETTINGS,dla_lane) FORCE
	$(stamp)
$(ECO_LANE_VIEWS) &: build/rev1/dla_lane/stamps/abstract
	$(call eco_run,dla_lane,build/rev1/dla_lane,abstract_SS,CORNER=SS SOURCE=6_final $(OPENROAD) flow/abstract.tcl)
	$(call eco_run,dla_lane,build/rev1/dla_lane,abstract_FF,CORNER=FF SOURCE=6_final $(OPENROAD) flow/abstract.tcl)
	$(call eco_run,dla_lane,build/rev1/dla_lane,abstract_TT,CORNER=TT SOURCE=6_final $(OPENROAD) flow/abstract.tcl)

.PHONY: rev1-dla_lane-abstract rev1-eco rev2-eco
rev1-dla_lane-abstract: $(ECO_LANE_VIEWS)
rev1-eco: rev1-dla_lane-gds $(ECO_LANE_VIEWS) rev1-leery_dla-gds
rev2-eco: rev2-leery_dla-gds
