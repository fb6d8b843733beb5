# Leery-DLA implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
CHECKS ?= fatal
LANE_ABSTRACT_FROM ?= 6_final

KIT := $(FLOW_HOME)/platforms/asap7
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the OpenROAD flow scripts, which hold the ASAP7 platform)
endif

export NUM_THREADS CHECKS
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init -no_splash

# Sources of each level
RTL_dla_lane := rtl/dla_lane.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/sram_256x128.sv rtl/clock_gate.sv
# The top reads the lane's sources too, because the front end parses the black box's body.
RTL_leery_dla := rtl/leery_dla.sv $(sort $(wildcard rtl/dla_*.sv)) rtl/sync_2ff.sv rtl/reset_sync.sv \
  $(RTL_dla_lane)
# The flow reads one SDC a level, with scan_en and scan_mode free, which sources the others.
SDC_dla_lane := constraints/dla_lane.sdc
SDC_leery_dla := constraints/leery_dla.sdc
SDC_FILES = $(sort $(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc))

COMMON := flow/common.tcl flow/kit.tcl
SETTINGS = flow/$(1)/synthesis.tcl flow/$(1)/physical.tcl

LANE_FLOW_VIEWS := build/dla_lane/dla_lane.lef build/dla_lane/dla_lane_SS.lib build/dla_lane/dla_lane_FF.lib
LANE_VIEWS := $(LANE_FLOW_VIEWS) build/dla_lane/dla_lane_TT.lib
# Every top stage reads the lane's views, so each reruns when they change.
LANE_DEPS = $(if $(filter leery_dla,$(1)),$(LANE_FLOW_VIEWS))

.PHONY: all synth place route ci ci-flow check-floorplan check-floorplan-ci check-vectors power-sources signoff clean FORCE
all: place

# Kit views
# Liberty is read from gunzipped copies. The stamp follows the kit's content, so a new
# kit release unpacks again.
KIT_LIBS := $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_2*.lib*) $(KIT)/lib/NLDM/fakeram_256x128.lib

build/kit/stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(KIT_LIBS) | sed 's|$(KIT)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  for lib in $(KIT_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gunzip -c $$lib > build/kit/$$name ;; *) cp $$lib build/kit/$$name ;; esac; \
	  done; \
	  mv $@.new $@; echo "kit: $(words $(KIT_LIBS)) Liberty files unpacked"; fi

# Typical Liberty, read only for the lane's typical view, which sign-off's typical corner needs
KIT_TT_LIBS := $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*)

build/kit/typical.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(KIT_TT_LIBS) | sed 's|$(KIT)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  for lib in $(KIT_TT_LIBS); do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gunzip -c $$lib > build/kit/$$name ;; *) cp $$lib build/kit/$$name ;; esac; \
	  done; \
	  mv $@.new $@; echo "kit: $(words $(KIT_TT_LIBS)) typical Liberty files unpacked"; fi

# A stage's stamp holds the hash of its inputs and changes only with their content, so
# a fresh checkout with new file dates reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "threads $(NUM_THREADS) checks $(CHECKS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage, keeps its log and prints its summary line.
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2) ..."
	@LEVEL=$(1) SDC=$(SDC_$(1)) RTL_FILES="$(RTL_$(1))" $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" build/$(1)/logs/$(2).log | head -20; echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; }
	@grep -h "^SUMMARY" build/$(1)/logs/$(2).log
endef

# A level whose physical settings hold 'set resize_after_route 1' sizes and buffers its nets
# over the slew limit after detailed routing, and the later stages read the database that
# routes them again.
ROUTED = $(if $(shell grep -sx 'set resize_after_route 1' flow/$(1)/physical.tcl),6_3_reroute,6_2_detail_route)

# Stages of one level
define level_rules
build/$(1)/stamps/1_synth: $(RTL_$(1)) flow/1_synth.tcl flow/kit.tcl flow/$(1)/synthesis.tcl build/kit/stamp FORCE
	$$(stamp)
build/$(1)/1_synth.v: build/$(1)/stamps/1_synth
	$$(call run_stage,$(1),1_synth,$(YOSYS) -c flow/1_synth.tcl)

build/$(1)/stamps/2_floorplan: build/$(1)/1_synth.v $(call SDC_FILES,$(1)) flow/2_floorplan.tcl $(COMMON) \
  $(call SETTINGS,$(1)) flow/$(1)/macros.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl $(if $(filter leery_dla,$(1)),$(LANE_FLOW_VIEWS)) FORCE
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/2_floorplan
	$$(call run_stage,$(1),2_floorplan,$(OPENROAD) flow/2_floorplan.tcl)

build/$(1)/stamps/3_scan: build/$(1)/2_floorplan.odb $(call SDC_FILES,$(1)) flow/3_scan.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/3_scan.odb: build/$(1)/stamps/3_scan
	$$(call run_stage,$(1),3_scan,$(OPENROAD) flow/3_scan.tcl)

build/$(1)/stamps/4_1_global_place: build/$(1)/3_scan.odb $(call SDC_FILES,$(1)) flow/4_1_global_place.tcl flow/scan_stitch.tcl \
  flow/spare_cells.tcl flow/port_regions.tcl flow/$(1)/pins.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/4_1_global_place.odb: build/$(1)/stamps/4_1_global_place
	$$(call run_stage,$(1),4_1_global_place,$(OPENROAD) flow/4_1_global_place.tcl)

build/$(1)/stamps/4_place: build/$(1)/4_1_global_place.odb $(call SDC_FILES,$(1)) flow/4_place.tcl flow/port_registers.tcl \
  $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/4_place.odb: build/$(1)/stamps/4_place
	$$(call run_stage,$(1),4_place,$(OPENROAD) flow/4_place.tcl)

build/$(1)/stamps/5_cts: build/$(1)/4_place.odb $(call SDC_FILES,$(1)) flow/5_cts.tcl flow/$(1)/clock.tcl \
  $(COMMON) $(call SETTINGS,$(1)) $(if $(filter leery_dla,$(1)),$(LANE_CLOCK)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/5_cts.odb: build/$(1)/stamps/5_cts
	$$(call run_stage,$(1),5_cts,$(OPENROAD) flow/5_cts.tcl)

build/$(1)/stamps/6_1_global_route: build/$(1)/5_cts.odb $(call SDC_FILES,$(1)) flow/6_1_global_route.tcl \
  $(wildcard flow/$(1)/global_route.tcl) $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/6_1_global_route.odb: build/$(1)/stamps/6_1_global_route
	$$(call run_stage,$(1),6_1_global_route,$(OPENROAD) flow/6_1_global_route.tcl)

build/$(1)/stamps/6_2_detail_route: build/$(1)/6_1_global_route.odb flow/6_2_detail_route.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/6_2_detail_route.odb: build/$(1)/stamps/6_2_detail_route
	$$(call run_stage,$(1),6_2_detail_route,$(OPENROAD) flow/6_2_detail_route.tcl)

# Post-route sizing and buffering of the nets over the slew limit, and new wires for them
build/$(1)/stamps/6_3_resize: build/$(1)/6_2_detail_route.odb $(call SDC_FILES,$(1)) flow/6_3_resize.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/6_3_resize.txt: build/$(1)/stamps/6_3_resize
	$$(call run_stage,$(1),6_3_resize,$(OPENROAD) flow/6_3_resize.tcl)

build/$(1)/stamps/6_3_reroute: build/$(1)/6_2_detail_route.odb build/$(1)/6_3_resize.txt flow/6_3_reroute.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/6_3_reroute.odb: build/$(1)/stamps/6_3_reroute
	$$(call run_stage,$(1),6_3_reroute,$(OPENROAD) flow/6_3_reroute.tcl)

# Post-route repair by threshold-voltage swaps, which keeps every wire
build/$(1)/stamps/6_3_eco: build/$(1)/$(call ROUTED,$(1)).odb $(call SDC_FILES,$(1)) flow/6_3_eco.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/6_3_eco_swaps.txt: build/$(1)/stamps/6_3_eco
	$$(call run_stage,$(1),6_3_eco,ROUTED=$(call ROUTED,$(1)) $(OPENROAD) flow/6_3_eco.tcl)

build/$(1)/stamps/6_final: build/$(1)/$(call ROUTED,$(1)).odb build/$(1)/6_3_eco_swaps.txt $(call SDC_FILES,$(1)) flow/6_final.tcl $(COMMON) $(call SETTINGS,$(1)) $(call LANE_DEPS,$(1)) FORCE
	$$(stamp)
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef build/$(1)/reports/clock_arrival.txt &: build/$(1)/stamps/6_final
	$$(call run_stage,$(1),6_final,ROUTED=$(call ROUTED,$(1)) $(OPENROAD) flow/6_final.tcl)

build/$(1)/stamps/gds: build/$(1)/6_final.def flow/stream.py $(if $(filter leery_dla,$(1)),build/dla_lane/6_final.gds $(LANE_VIEWS)) FORCE
	$$(stamp)
build/$(1)/6_final.gds: build/$(1)/stamps/gds
	$$(call run_stage,$(1),gds,DEF=build/$(1)/6_final.def GDS_OUT=$$@ TOP=$(1) LEFS="$(GDS_LEFS_$(1))" \
	  CELL_GDS="$(GDS_CELLS_$(1))" ALLOW_EMPTY='fakeram_.*' klayout -zz -r flow/stream.py)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-global_place $(1)-place $(1)-cts $(1)-global_route $(1)-route $(1)-resize $(1)-reroute $(1)-eco $(1)-final $(1)-gds
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-global_place: build/$(1)/4_1_global_place.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-cts: build/$(1)/5_cts.odb
$(1)-global_route: build/$(1)/6_1_global_route.odb
$(1)-route: build/$(1)/6_2_detail_route.odb
$(1)-resize: build/$(1)/6_3_resize.txt
$(1)-reroute: build/$(1)/6_3_reroute.odb
$(1)-eco: build/$(1)/6_3_eco_swaps.txt
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
endef

# Layouts merged into each level's GDS. The kit ships no layout for the SRAM.
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
# Both levels hold SLVT cells from the repair stage, and the top's clock trunk is SLVT.
GDS_LEFS_dla_lane := $(KIT_LEFS) $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_CELLS_dla_lane := $(KIT_GDS) $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS_leery_dla := $(GDS_LEFS_dla_lane) build/dla_lane/dla_lane.lef
GDS_CELLS_leery_dla := $(GDS_CELLS_dla_lane) build/dla_lane/6_final.gds

# The top's tree matches its registers to the lanes' mean clock arrival, which the lane's
# final timing writes.
LANE_CLOCK := build/dla_lane/reports/clock_arrival.txt

$(foreach level,dla_lane leery_dla,$(eval $(call level_rules,$(level))))

# Lane views for the top: LEF and one Liberty file per corner, each corner in its own session
build/dla_lane/stamps/abstract: build/dla_lane/$(LANE_ABSTRACT_FROM).odb $(call SDC_FILES,dla_lane) flow/abstract.tcl build/kit/typical.stamp \
  $(COMMON) $(call SETTINGS,dla_lane) FORCE
	$(stamp)
$(LANE_VIEWS) &: build/dla_lane/stamps/abstract
	$(call run_stage,dla_lane,abstract_SS,CORNER=SS SOURCE=$(LANE_ABSTRACT_FROM) $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,dla_lane,abstract_FF,CORNER=FF SOURCE=$(LANE_ABSTRACT_FROM) $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,dla_lane,abstract_TT,CORNER=TT SOURCE=$(LANE_ABSTRACT_FROM) $(OPENROAD) flow/abstract.tcl)

.PHONY: dla_lane-abstract
dla_lane-abstract: $(LANE_VIEWS)

# Both levels
synth: build/dla_lane/1_synth.v build/leery_dla/1_synth.v
place: build/dla_lane/4_place.odb $(LANE_VIEWS) build/leery_dla/4_place.odb

# Both levels to GDS
route: build/dla_lane/6_final.gds $(LANE_VIEWS) build/leery_dla/6_final.gds

# The top's IR feed points, written into the sign-off configuration from its floorplan
power-sources: build/leery_dla/2_floorplan.odb
	ODB=$< OUT=signoff/leery_dla.power.toml $(OPENROAD) flow/power_sources.tcl

# Every level to GDS, the signoff command at each level and the project's own checks.
# With -j2 the lane's part runs beside the top's build.
.PHONY: signoff-dla_lane signoff-leery_dla signoff-own
signoff-dla_lane: build/dla_lane/6_final.gds $(LANE_VIEWS)
	rm -rf build/signoff/verdicts
	tests/run_signoff.sh dla_lane
signoff-leery_dla: build/leery_dla/6_final.gds signoff-dla_lane
	tests/run_signoff.sh leery_dla
signoff-own: route signoff-leery_dla
	tests/run_signoff.sh own
# The revisions: each top after its lane, and revision 2 after revision 1, whose databases
# it starts from.
.PHONY: signoff-rev1-dla_lane signoff-rev1-leery_dla signoff-rev2-leery_dla
signoff-rev1-dla_lane: rev1-dla_lane-gds rev1-dla_lane-abstract signoff-leery_dla
	tests/run_signoff.sh rev1_lane
signoff-rev1-leery_dla: rev1-leery_dla-gds signoff-rev1-dla_lane
	tests/run_signoff.sh rev1_top
signoff-rev2-leery_dla: rev2-leery_dla-gds signoff-rev1-leery_dla
	tests/run_signoff.sh rev2_top
signoff: signoff-own signoff-rev2-leery_dla
	tests/run_signoff.sh summary

# The lane through global placement, with every check fatal
ci-flow:
	$(MAKE) CHECKS=fatal build/dla_lane/4_1_global_place.odb

# Checks of every landing
ci:
	tests/cdc_fifo/run.sh
	tests/run_ci.sh

check-floorplan-ci: ci-flow
	LEVEL=dla_lane $(OPENROAD) flow/check_floorplan.tcl

check-floorplan: place
	LEVEL=dla_lane ODB=build/dla_lane/4_place.odb $(OPENROAD) flow/check_floorplan.tcl
	LEVEL=leery_dla $(OPENROAD) flow/check_floorplan.tcl

check-vectors:
	python3 tb/gen_vectors.py --check
	python3 tb/gen_lane_vectors.py --check

clean:
	rm -rf build/kit build/dla_lane build/leery_dla

# ECO revisions: patched sources and their synthesis
include eco/eco.mk

# Hand-off views of the base and of both revisions, in build/handoff/REVISION/LEVEL:
# GDS, final netlist, SPEF for each corner, SDC for each mode, and the lane's LEF and
# Liberty for SS, TT and FF. ASAP7 has one extraction rule set, so the three SPEF files
# hold the same extraction. Revision 2 keeps revision 1's lane, whose views are copied
# into its folder too, so that each revision's folder stands alone.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LANE_base := build/dla_lane
HANDOFF_LANE_rev1 := build/rev1/dla_lane
HANDOFF_LANE_rev2 := build/rev1/dla_lane
HANDOFF_TOP_base := build/leery_dla
HANDOFF_TOP_rev1 := build/rev1/leery_dla
HANDOFF_TOP_rev2 := build/rev2/leery_dla

# $(1) revision, $(2) level, $(3) its build folder, $(4) the lane folder whose views the level reads
define handoff_rules
build/handoff/$(1)/$(2)/stamp: $(3)/6_final.gds $(3)/6_final.odb $(3)/6_final.v $(3)/6_final.spef flow/handoff.tcl \
  $(call SDC_FILES,$(2)) $(addprefix $(4)/,dla_lane.lef dla_lane_SS.lib dla_lane_TT.lib dla_lane_FF.lib)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cp $(3)/6_final.gds $$(@D)/$(2).gds
	cp $(3)/6_final.v $$(@D)/$(2).v
	$$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/6_final.spef $$(@D)/$(2)_$$(corner).spef &&) true
	$$(foreach mode,$(HANDOFF_MODES),LEVEL=$(2) BUILD_DIR=$(3) CHECKS=fatal LANE_DIR=$(4) SDC=constraints/$(2)_$$(mode).sdc \
	  HANDOFF_SDC=$$(@D)/$(2)_$$(mode).sdc $(OPENROAD) flow/handoff.tcl > $$(@D)/$(2)_$$(mode).log 2>&1 \
	  && grep -h "^SUMMARY" $$(@D)/$(2)_$$(mode).log &&) true
	$(if $(filter dla_lane,$(2)),cp $(addprefix $(4)/,dla_lane.lef dla_lane_SS.lib dla_lane_TT.lib dla_lane_FF.lib) $$(@D)/)
	@touch $$@
endef

$(foreach revision,base rev1 rev2,$(eval $(call handoff_rules,$(revision),dla_lane,$(HANDOFF_LANE_$(revision)),$(HANDOFF_LANE_$(revision)))))
$(foreach revision,base rev1 rev2,$(eval $(call handoff_rules,$(revision),leery_dla,$(HANDOFF_TOP_$(revision)),$(HANDOFF_LANE_$(revision)))))

.PHONY: handoff
handoff: $(foreach revision,base rev1 rev2,$(foreach level,dla_lane leery_dla,build/handoff/$(revision)/$(level)/stamp))
