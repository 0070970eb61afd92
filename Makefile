LEVELS := demux_slice slot_switch dmx_top
PARTITIONS := demux_slice slot_switch
CORNERS := SS TT FF

FLOW_THREADS ?= 8
SIGNOFF_JOBS ?= 6
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

design_json = $(or $(DESIGN_JSON),designs/$(1).json)
flow_env = LEVEL=$* FLOW_OUT=$(@D) FLOW_THREADS=$(FLOW_THREADS) DESIGN_JSON=$(call design_json,$*)
openroad = $(flow_env) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
digest = python3 flow/scripts/digest.py
common := flow/scripts/kit.tcl flow/scripts/common.tcl flow/outlines.tcl

# the top reads each partition's placed abstract and its timing views
views_dmx_top := $(foreach block,$(PARTITIONS),build/flow/$(block)/$(block).lef \
	$(foreach corner,$(CORNERS),build/flow/$(block)/$(block)_$(corner).lib))

.PHONY: all ci ci-function ci-flow FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) global-$(level) place-$(level)) \
	$(foreach level,$(PARTITIONS),views-$(level))
.SECONDARY:
.DELETE_ON_ERROR:

all: place-dmx_top

# continuous integration
# the function checks and the flow run side by side; every step runs, each leaves a pass or fail
# mark, and the last line gives the count
ci_out := build/signoff/ci
function_checks := lock,design,bench,mutants
ci_step = name=$(1); echo "ci: $$name"; \
	if $(2) > $(ci_out)/$$name.log 2>&1; then touch $(ci_out)/status/$$name.pass; \
	else touch $(ci_out)/status/$$name.fail; echo "ci: FAILED $$name"; fi; tail -n 3 $(ci_out)/$$name.log

ci:
	@rm -rf $(ci_out)/status; mkdir -p $(ci_out)/status
	@$(MAKE) --no-print-directory -j 2 ci-function ci-flow
	@passed=$$(ls $(ci_out)/status | grep -c '\.pass$$' || true); failed=$$(ls $(ci_out)/status | grep '\.fail$$' || true); \
	echo "$$passed passed, $$(echo "$$failed" | grep -c . || true) failed $$failed"; test -z "$$failed"

ci-function:
	@for level in $(LEVELS); do \
		$(call ci_step,$$level.function,signoff run signoff/$$level.toml --only $(function_checks) -j $(SIGNOFF_JOBS) --out $(ci_out)/$$level); \
	done

ci-flow:
	@$(call ci_step,demux_slice.place,$(MAKE) --no-print-directory place-demux_slice)
	@$(call ci_step,demux_slice.early,signoff run signoff/demux_slice.toml --early build/flow/demux_slice/4_place.odb -j $(SIGNOFF_JOBS) --out $(ci_out)/demux_slice.early)
	@$(call ci_step,demux_slice.floorplan,openroad -python -no_splash -exit scripts/check_floorplan.py demux_slice)
	@for level in slot_switch dmx_top; do \
		$(call ci_step,$$level.synth,$(MAKE) --no-print-directory synth-$$level); \
		$(call ci_step,$$level.early,signoff run signoff/$$level.toml --early build/flow/$$level/1_synth.v -j $(SIGNOFF_JOBS) --out $(ci_out)/$$level.early); \
	done

# stages
define level_targets
synth-$(1): build/flow/$(1)/1_synth.v
	@cat build/flow/$(1)/reports/synth_cells.txt
floorplan-$(1): build/flow/$(1)/2_floorplan.odb
pdn-$(1): build/flow/$(1)/3_pdn.odb
global-$(1): build/flow/$(1)/4_1_global.odb
place-$(1): build/flow/$(1)/4_place.odb
views-$(1): build/flow/$(1)/views.stamp
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

build/flow/%/synth.digest: FORCE
	@$(digest) $@ --design $(call design_json,$*) flow/scripts/synth.tcl flow/scripts/kit.tcl flow/outlines.tcl flow/$*.tcl

build/flow/%/1_synth.v: build/flow/%/synth.digest
	$(flow_env) yosys -q -l $(@D)/synth.log -c flow/scripts/synth.tcl

build/flow/%/floorplan.digest: build/flow/%/1_synth.v FORCE
	@$(digest) $@ flow/scripts/floorplan.tcl flow/scripts/macros_$*.tcl $(common) flow/$*.tcl \
		constraints/$*_func.sdc $(@D)/1_synth.v $(views_$*)

build/flow/%/2_floorplan.odb: build/flow/%/floorplan.digest
	$(openroad) -log $(@D)/floorplan.log flow/scripts/floorplan.tcl

build/flow/%/pdn.digest: build/flow/%/2_floorplan.odb FORCE
	@$(digest) $@ flow/scripts/pdn.tcl $(common) flow/$*.tcl $(@D)/2_floorplan.odb

build/flow/%/3_pdn.odb: build/flow/%/pdn.digest
	$(openroad) -log $(@D)/pdn.log flow/scripts/pdn.tcl

build/flow/%/global.digest: build/flow/%/3_pdn.odb FORCE
	@$(digest) $@ flow/scripts/global_place.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/3_pdn.odb

build/flow/%/4_1_global.odb: build/flow/%/global.digest
	$(openroad) -log $(@D)/global_place.log flow/scripts/global_place.tcl

build/flow/%/place.digest: build/flow/%/4_1_global.odb FORCE
	@$(digest) $@ flow/scripts/place.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/4_1_global.odb

build/flow/%/4_place.odb: build/flow/%/place.digest
	$(openroad) -log $(@D)/place.log flow/scripts/place.tcl

# partition views for the top
build/flow/%/views.digest: build/flow/%/4_place.odb FORCE
	@$(digest) $@ flow/scripts/views.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/4_place.odb

build/flow/%/views.stamp: build/flow/%/views.digest
	for corner in $(CORNERS); do \
		CORNER=$$corner $(openroad) -log $(@D)/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	touch $@

build/flow/dmx_top/floorplan.digest: $(foreach block,$(PARTITIONS),build/flow/$(block)/views.stamp)

# layout pictures of a placed level, coloured by unit, for the documents; they read the placed
# database as it stands and never start the flow
picture-%:
	openroad -python -no_splash -exit scripts/layout_boxes.py build/flow/$*/4_place.odb build/flow/$*/layout.boxes
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py build/flow/$*/layout.boxes doc/images/$*_placed.png \
		$(if $(filter slot_switch,$*),120 1200,800 420)
