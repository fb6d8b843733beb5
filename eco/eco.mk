# ECO revisions: patched sources and their synthesis
# Each revision's sources are the previous revision's with its own patches on top, in the
# order rtl, tb, model. A patch takes patch -p1 from the repository root. Revision 1 changes
# both levels, revision 2 only the top.

ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py model/*.py))
ECO_LEVELS_rev1 := dla_lane leery_dla
ECO_LEVELS_rev2 := leery_dla

# Revision 2's reference keeps the structure of the nets that its RTL keeps for the cone copy.
ECO_SYNTH_ENV_rev2 := ABC_KEEP_STRUCTURE=1

eco_patches = $(wildcard $(foreach kind,rtl tb model,eco/$(1)/$(kind).patch))

# Builds one revision's source tree beside the old one and swaps it in only when every
# patch has applied. The manifest lists the hash of every file, so it changes with the
# content of the tree and nothing else.
# $(1) revision, $(2) command that fills the new tree, $(3) patches
define eco_tree
	@rm -rf build/$(1)/src.new
	@mkdir -p build/$(1)/src.new
	@$(2)
	@rm -f build/$(1)/src.new/manifest.txt
	@for patch in $(3); do \
	  patch -p1 -s -N -F0 --no-backup-if-mismatch -d build/$(1)/src.new -i $(CURDIR)/$$patch \
	    || { echo "$(1): $$patch does not apply"; exit 1; }; \
	done
	@cd build/$(1)/src.new && find . -type f ! -name manifest.txt | sort | xargs sha256sum > manifest.txt
	@rm -rf build/$(1)/src
	@mv build/$(1)/src.new build/$(1)/src
	@echo "$(1): sources patched with $(or $(notdir $(3)),no patch)"
endef

build/rev1/stamps/src: $(ECO_SOURCES) $(call eco_patches,rev1) FORCE
	$(stamp)
build/rev1/src/manifest.txt: build/rev1/stamps/src
	$(call eco_tree,rev1,cp --parents $(ECO_SOURCES) build/rev1/src.new,$(call eco_patches,rev1))

build/rev2/stamps/src: build/rev1/src/manifest.txt $(call eco_patches,rev2) FORCE
	$(stamp)
build/rev2/src/manifest.txt: build/rev2/stamps/src
	$(call eco_tree,rev2,cp -R build/rev1/src/. build/rev2/src.new,$(call eco_patches,rev2))

$(addprefix build/rev1/src/,$(ECO_SOURCES)): build/rev1/src/manifest.txt ;
$(addprefix build/rev2/src/,$(ECO_SOURCES)): build/rev2/src/manifest.txt ;

# Synthesis of one changed level of one revision
# $(1) revision, $(2) level
define eco_synth_rules
ECO_RTL_$(1)_$(2) := $$(addprefix build/$(1)/src/,$$(RTL_$(2)))

build/$(1)/$(2)/stamps/1_synth: $$(ECO_RTL_$(1)_$(2)) flow/1_synth.tcl flow/kit.tcl flow/$(2)/synthesis.tcl build/kit/stamp \
  eco/eco.mk FORCE
	$$(stamp)
build/$(1)/$(2)/1_synth.v: build/$(1)/$(2)/stamps/1_synth
	@mkdir -p build/$(1)/$(2)/logs
	@echo "$(1) $(2) 1_synth ..."
	@LEVEL=$(2) BUILD_DIR=build/$(1)/$(2) RTL_FILES="$$(ECO_RTL_$(1)_$(2))" $(ECO_SYNTH_ENV_$(1)) $(YOSYS) -c flow/1_synth.tcl \
	  > build/$(1)/$(2)/logs/1_synth.log 2>&1 \
	  || { grep -E "ERROR|Error" build/$(1)/$(2)/logs/1_synth.log | head -20; \
	       echo "$(1) $(2) 1_synth failed, see build/$(1)/$(2)/logs/1_synth.log"; exit 1; }
	@grep -h "^SUMMARY" build/$(1)/$(2)/logs/1_synth.log
endef

$(foreach revision,rev1 rev2,$(foreach level,$(ECO_LEVELS_$(revision)),$(eval $(call eco_synth_rules,$(revision),$(level)))))

.PHONY: eco-src rev1-synth rev2-synth eco-synth clean-eco
eco-src: build/rev1/src/manifest.txt build/rev2/src/manifest.txt
rev1-synth: $(foreach level,$(ECO_LEVELS_rev1),build/rev1/$(level)/1_synth.v)
rev2-synth: $(foreach level,$(ECO_LEVELS_rev2),build/rev2/$(level)/1_synth.v)
eco-synth: rev1-synth rev2-synth

clean-eco:
	rm -rf build/rev1 build/rev2

# Their physical stages
include eco/physical.mk
