LEVELS := demux_slice slot_switch dmx_top
PARTITIONS := demux_slice slot_switch
CORNERS := SS TT FF

FLOW_THREADS ?= 8
SIGNOFF_JOBS ?= 6
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

design_json = $(or $(DESIGN_JSON),designs/$(1).json)
flow_env = LEVEL=$* FLOW_OUT=$(@D) FLOW_THREADS=$(FLOW_THREADS) DESIGN_JSON=$(call design_json,$*) DROUTE_END_ITER=$(DROUTE_END_ITER_$*)
openroad = $(flow_env) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
digest = python3 flow/scripts/digest.py
common := flow/scripts/stage.tcl flow/scripts/kit.tcl flow/scripts/common.tcl flow/outlines.tcl

# the top reads each partition's placed abstract and its timing views
views_dmx_top := $(foreach block,$(PARTITIONS),build/flow/$(block)/$(block).lef \
	$(foreach corner,$(CORNERS),build/flow/$(block)/$(block)_$(corner).lib))

.PHONY: all ci ci-flow-demux_slice signoff xprop mutant-proofs FORCE handoff handoff-collect handoff-sdc eco-tree eco-bench \
	eco-demux_slice eco-dmx_top eco-unchanged eco-handoff eco-xprop $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) global-$(level) place-$(level) estimate-$(level) cts-$(level) groute-$(level) route-$(level) repair-$(level) final-$(level) scan-shift-$(level)) \
	$(foreach level,$(PARTITIONS),views-$(level))
.SECONDARY:
.DELETE_ON_ERROR:

all: place-dmx_top

# steps of continuous integration and sign-off
# every step runs, writes its log into the folder given first and leaves NAME.pass or NAME.fail in
# its status folder, and the last line gives the count
step = name=$(2); echo "$$name"; \
	if $(3) > $(1)/logs/$$name.log 2>&1; then touch $(1)/status/$$name.pass; \
	else touch $(1)/status/$$name.fail; echo "FAILED $$name"; fi; tail -n 3 $(1)/logs/$$name.log
step_count = passed=$$(ls $(1)/status | grep -c '\.pass$$' || true); failed=$$(ls $(1)/status | grep '\.fail$$' || true); \
	echo "$$passed passed, $$(echo "$$failed" | grep -c . || true) failed $$failed"; test -z "$$failed"

ci_out := build/signoff/ci
function_checks := lock,design,bench,coverage,mutants
ci_step = $(call step,$(ci_out),$(1),$(2))

# continuous integration
# three steps run at a time, longest first: the slice's flow, the function checks of each level, and the
# synthesis and early check of the two levels that CI does not place
ci_steps := ci-flow-demux_slice ci-function-dmx_top ci-function-demux_slice ci-function-slot_switch \
	ci-synth-slot_switch ci-synth-dmx_top

ci:
	@rm -rf $(ci_out)/status; mkdir -p $(ci_out)/status $(ci_out)/logs
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(ci_steps)
	@$(call step_count,$(ci_out))

ci-function-%:
	@$(call ci_step,$*.function,signoff run signoff/$*.toml --only $(function_checks) -j $(SIGNOFF_JOBS) --out $(ci_out)/$*)

# the slice's flow stops at the legal placement, before the route estimate, and leaves out the placer's
# timing- and routability-driven passes and the setup repair, which CI's checks do not judge
ci-flow-demux_slice:
	@$(call ci_step,demux_slice.place,$(MAKE) --no-print-directory place-demux_slice PLACE_OPTIMIZE=0)
	@$(call ci_step,demux_slice.early,signoff run signoff/demux_slice.toml --early build/flow/demux_slice/4_place.odb -j $(SIGNOFF_JOBS) --out $(ci_out)/demux_slice.early)
	@$(call ci_step,demux_slice.floorplan,openroad -python -no_splash -exit scripts/check_floorplan.py demux_slice)

ci-synth-%:
	@$(call ci_step,$*.synth,$(MAKE) --no-print-directory synth-$*)
	@$(call ci_step,$*.early,signoff run signoff/$*.toml --early build/flow/$*/1_synth.v -j $(SIGNOFF_JOBS) --out $(ci_out)/$*.early)

# sign-off
# every level to its layout stream, the partitions first, then a whole sign-off run of each level and the
# project's own checks, and last the late change's ECO, its sign-off runs and the project's own checks of
# the changed design. Every step runs and leaves a mark, and the last line gives the count.
signoff_out := build/signoff
signoff_step = $(call step,$(signoff_out),$(1),$(2))

signoff:
	@rm -rf $(signoff_out)/status; mkdir -p $(signoff_out)/status $(signoff_out)/logs
	@for level in $(PARTITIONS); do \
		$(call signoff_step,$$level.layout,$(MAKE) --no-print-directory final-$$level views-$$level); \
	done
	@$(call signoff_step,dmx_top.layout,$(MAKE) --no-print-directory final-dmx_top)
	@for level in $(LEVELS); do \
		$(call signoff_step,$$level.signoff,signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS)); \
	done
	@for session in func_SS func_FF shift_SS shift_FF; do \
		$(call signoff_step,flat_timing.$$session,$(MAKE) --no-print-directory flat-timing-$$session); \
	done
	@for level in $(LEVELS); do \
		$(call signoff_step,$$level.targets,$(MAKE) --no-print-directory targets-$$level); \
		$(call signoff_step,$$level.scan_shift,$(MAKE) --no-print-directory scan-shift-$$level); \
	done
	@$(call signoff_step,xprop,$(MAKE) --no-print-directory xprop)
	@$(call signoff_step,mutant_proofs,$(MAKE) --no-print-directory -j 4 mutant-proofs)
	@$(call signoff_step,eco.layout,$(MAKE) --no-print-directory eco-demux_slice eco-dmx_top)
	@for level in demux_slice dmx_top; do \
		$(call signoff_step,$$level.eco_signoff,$(MAKE) --no-print-directory eco-signoff-$$level); \
	done
	@for session in func_SS func_FF shift_SS shift_FF; do \
		$(call signoff_step,eco_flat_timing.$$session,$(MAKE) --no-print-directory eco-flat-timing-$$session); \
	done
	@for level in demux_slice dmx_top; do \
		$(call signoff_step,$$level.eco_targets,$(MAKE) --no-print-directory eco-targets-$$level); \
		$(call signoff_step,$$level.eco_scan_shift,$(MAKE) --no-print-directory eco-scan-shift-$$level); \
	done
	@$(call signoff_step,eco_xprop,$(MAKE) --no-print-directory eco-xprop)
	@$(call step_count,$(signoff_out))

# stages
define level_targets
synth-$(1): build/flow/$(1)/1_synth.v
	@cat build/flow/$(1)/reports/synth_cells.txt
floorplan-$(1): build/flow/$(1)/2_floorplan.odb
pdn-$(1): build/flow/$(1)/3_pdn.odb
global-$(1): build/flow/$(1)/4_1_global.odb
place-$(1): build/flow/$(1)/4_place.odb
estimate-$(1): build/flow/$(1)/estimate.stamp
cts-$(1): build/flow/$(1)/5_cts.odb
groute-$(1): build/flow/$(1)/5_1_groute.odb
route-$(1): build/flow/$(1)/5_route.odb
repair-$(1): build/flow/$(1)/5_3_repair.odb
final-$(1): build/flow/$(1)/6_final.gds
views-$(1): build/flow/$(1)/views.stamp
scan-shift-$(1):
	python3 scripts/scan_shift/scan_shift.py $(1) build/flow/$(1)/$(or $(SCAN_STAGE),6_final.odb)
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

# PLACE_OPTIMIZE=0 leaves out the global placer's timing- and routability-driven passes and the setup
# repair after legalization, for CI alone; the setting is kept in a stamp, so a full-flow make after
# make ci in one build folder places again
PLACE_OPTIMIZE ?= 1
build/flow/%/global.digest: build/flow/%/3_pdn.odb FORCE
	@echo "$(PLACE_OPTIMIZE)" > $(@D)/place.optimize
	@$(digest) $@ flow/scripts/global_place.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/3_pdn.odb \
		$(@D)/place.optimize

build/flow/%/4_1_global.odb: build/flow/%/global.digest
	PLACE_OPTIMIZE=$(PLACE_OPTIMIZE) $(openroad) -log $(@D)/global_place.log flow/scripts/global_place.tcl

build/flow/%/place.digest: build/flow/%/4_1_global.odb FORCE
	@$(digest) $@ flow/scripts/place.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/4_1_global.odb \
		$(@D)/place.optimize

build/flow/%/4_place.odb: build/flow/%/place.digest
	PLACE_OPTIMIZE=$(PLACE_OPTIMIZE) $(openroad) -log $(@D)/place.log flow/scripts/place.tcl

# the placement's route estimate writes only reports, so it is a target of its own that no stage waits for
# (global routing before the tree meets the unbuffered clock nets, and at the slice's freeze outline it
# stopped with GRT-0229)
build/flow/%/estimate.digest: build/flow/%/4_place.odb FORCE
	@$(digest) $@ flow/scripts/route_estimate.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/4_place.odb

build/flow/%/estimate.stamp: build/flow/%/estimate.digest
	$(openroad) -log $(@D)/estimate.log flow/scripts/route_estimate.tcl
	touch $@

build/flow/%/cts.digest: build/flow/%/4_place.odb FORCE
	@$(digest) $@ flow/scripts/cts.tcl flow/scripts/scan_order.tcl flow/scripts/corners.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/4_place.odb \
		$(cts_$*)

build/flow/%/5_cts.odb: build/flow/%/cts.digest
	$(openroad) -log $(@D)/cts.log flow/scripts/cts.tcl

build/flow/%/route.digest: build/flow/%/5_cts.odb FORCE
	@$(digest) $@ flow/scripts/route.tcl flow/scripts/corners.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/5_cts.odb

build/flow/%/5_1_groute.odb: build/flow/%/route.digest
	$(openroad) -log $(@D)/route.log flow/scripts/route.tcl

# DROUTE_END_ITER_LEVEL overrides a level's round limit of detailed routing for one run, and is kept
# in a stamp so that a change reruns the stage
build/flow/%/droute.digest: build/flow/%/5_1_groute.odb FORCE
	@echo "$(DROUTE_END_ITER_$*)" > $(@D)/droute.rounds
	@$(digest) $@ flow/scripts/droute.tcl $(common) flow/$*.tcl $(@D)/5_1_groute.odb $(@D)/droute.rounds

build/flow/%/5_route.odb: build/flow/%/droute.digest
	$(openroad) -log $(@D)/droute.log flow/scripts/droute.tcl

# repair on the routed database, an engineering change on its extracted timing, routed again from the guides
# ROUTE_REPAIR_LEVELS names the levels that take it; the others pass their route on unchanged, and the
# setting is kept in a stamp so that a change reruns the stage
ROUTE_REPAIR_LEVELS ?= slot_switch demux_slice dmx_top
route_repair = $(if $(filter $(1),$(ROUTE_REPAIR_LEVELS)),1,0)
build/flow/%/repair.digest: build/flow/%/5_route.odb FORCE
	@echo "$(call route_repair,$*)" > $(@D)/repair.enabled
	@$(digest) $@ flow/scripts/repair.tcl flow/scripts/repair_route.tcl flow/scripts/repair_figures.tcl flow/scripts/corners.tcl \
		$(common) flow/$*.tcl $(wildcard flow/$*_repair.tcl) constraints/$*_func.sdc $(@D)/5_route.odb $(@D)/droute.rounds $(@D)/repair.enabled

# the detailed route of the repair runs in a session of its own, as after the route stage
build/flow/%/5_3_repair.odb: build/flow/%/repair.digest
	ROUTE_REPAIR=$(call route_repair,$*) $(openroad) -log $(@D)/repair.log flow/scripts/repair.tcl
	$(openroad) -log $(@D)/repair_route.log flow/scripts/repair_route.tcl

build/flow/%/finish.digest: build/flow/%/5_3_repair.odb FORCE
	@$(digest) $@ flow/scripts/finish.tcl $(common) flow/$*.tcl $(@D)/5_3_repair.odb

build/flow/%/6_final.odb: build/flow/%/finish.digest
	$(openroad) -log $(@D)/finish.log flow/scripts/finish.tcl

# layout stream
# the lyt names its LEFs relative to the DEF's folder, so it is written there
kit := $(FLOW_HOME)/platforms/asap7
kit_lefs := $(kit)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(kit)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(kit)/lef/fakeram7_64x21.lef $(kit)/lef/fakeram7_128x64.lef
kit_gds := $(foreach tag,L R SL,$(kit)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
block_lefs_dmx_top := $(foreach block,$(PARTITIONS),build/flow/$(block)/$(block).lef)
# each partition's via cells are renamed after it before the merge, since the top and a partition can
# have a via cell of one name with different cuts
block_gds_dmx_top := $(foreach block,$(PARTITIONS),build/flow/$(block)/6_final_vias.gds)

# stream of a level's final DEF in the folder given
define stream_layout
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(kit_lefs) $(block_lefs_$(2)) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
		-rd in_files="$(kit_gds) $(block_gds_$(2))" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
		-rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
		|| { tail -n 20 $(1)/gds.log; exit 1; }
endef

build/flow/%/6_final.gds: build/flow/%/6_final.odb
	$(call stream_layout,$(@D),$*)

build/flow/dmx_top/6_final.gds: $(block_gds_dmx_top)

build/flow/%/6_final_vias.gds: build/flow/%/6_final.gds
	$(or $(PYTHON_EXE),python3) scripts/prefix_vias.py $< $@

# partition views for the top
# VIEW_STAGE=5_cts writes them from the clock tree stage, so the top can start before the partitions
# are routed, and VIEW_STAGE_LEVEL sets it for one partition; such views are estimates
VIEW_STAGE ?= 6_final
view_stage = $(or $(VIEW_STAGE_$(1)),$(VIEW_STAGE))
.SECONDEXPANSION:
build/flow/%/views.digest: build/flow/%/$$(call view_stage,$$*).odb FORCE
	@$(digest) $@ flow/scripts/views.tcl $(common) flow/$*.tcl constraints/$*_func.sdc $(@D)/$(call view_stage,$*).odb

build/flow/%/views.stamp: build/flow/%/views.digest
	for corner in $(CORNERS); do \
		VIEW_STAGE=$(call view_stage,$*) CORNER=$$corner $(openroad) -log $(@D)/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	touch $@

# the top's clock tree hangs the partitions on trunks of its own
cts_dmx_top := flow/scripts/cts_partitions.tcl

build/flow/dmx_top/floorplan.digest: $(foreach block,$(PARTITIONS),build/flow/$(block)/views.stamp)

# own checks
scan-shift-dmx_top: scan-shift-demux_slice scan-shift-slot_switch

# flat timing reads each level's final netlist and the parasitics of its sign-off run, one corner a session
# SIGNOFF_RUNS gives pairs of a level and its sign-off run's folder where that is not build/signoff/LEVEL
flat-timing-%:
	CORNER=$(lastword $(subst _, ,$*)) MODE=$(firstword $(subst _, ,$*)) SIGNOFF_RUNS="$(SIGNOFF_RUNS)" \
		sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

targets-%:
	SIGNOFF_RUNS="$(SIGNOFF_RUNS)" openroad -python -no_splash -exit scripts/check_targets.py $* $(if $(TARGETS_DB),$(TARGETS_DB))

xprop:
	python3 scripts/xprop/xprop.py

# a level's stream and views from its final database as it stands, with no stage run before them
built-stream-%:
	$(call stream_layout,build/flow/$*,$*)

built-views-%:
	for corner in $(CORNERS); do \
		LEVEL=$* FLOW_OUT=build/flow/$* FLOW_THREADS=$(FLOW_THREADS) DESIGN_JSON=$(call design_json,$*) VIEW_STAGE=6_final \
		CORNER=$$corner openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log build/flow/$*/views_$$corner.log \
		flow/scripts/views.tcl || exit 1; \
	done

# hand-off views
# for every level from its final stage: stream, abstract, timing views and parasitics by corner, netlist
# and constraints by mode, in build/handoff/LEVEL. handoff-collect takes the final stages as they stand.
HANDOFF_OUT ?= build/handoff

handoff: $(foreach level,$(LEVELS),final-$(level)) $(foreach level,$(PARTITIONS),views-$(level))
	$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	for level in $(LEVELS); do \
		mkdir -p $(HANDOFF_OUT)/$$level; \
		for corner in $(CORNERS); do \
			LEVEL=$$level FLOW_OUT=build/flow/$$level FLOW_THREADS=$(FLOW_THREADS) CORNER=$$corner \
			HANDOFF_OUT=$(HANDOFF_OUT)/$$level openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
			-log $(HANDOFF_OUT)/$$level/handoff_$$corner.log flow/scripts/handoff.tcl || exit 1; \
		done; \
		cp build/flow/$$level/6_final.gds $(HANDOFF_OUT)/$$level/$$level.gds; \
		cp build/flow/$$level/6_final.v $(HANDOFF_OUT)/$$level/$$level.v; \
	done
	for level in $(PARTITIONS); do \
		cp build/flow/$$level/$$level.lef $(foreach corner,$(CORNERS),build/flow/$$level/$${level}_$(corner).lib) \
			$(HANDOFF_OUT)/$$level/; \
	done
	$(MAKE) --no-print-directory handoff-sdc
	ls -l $(HANDOFF_OUT)/*

# the constraints of each mode as plain figures, written by OpenSTA from a session of the level's hand-off
# netlist, parasitics and timing views at every corner, and read back in a plain session without the flow
# or the sign-off installation, which must give the same constraints and slack
HANDOFF_MODES := func shift
HANDOFF_SDC_LEVELS ?= $(LEVELS)
handoff_sta = LEVEL=$(1) MODE=$(2) HANDOFF_OUT=$(HANDOFF_OUT) sta -no_init -no_splash -threads 2 -exit \
	scripts/handoff_sdc/$(3).tcl > $(HANDOFF_OUT)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	|| { grep -v '^Warning' $(HANDOFF_OUT)/$(1)/sdc_$(2)_$(3).log | tail -n 5; exit 1; }

handoff-sdc:
	for level in $(HANDOFF_SDC_LEVELS); do \
		for mode in $(HANDOFF_MODES); do \
			$(call handoff_sta,$${level},$${mode},write_sdc); \
			$(call handoff_sta,$${level},$${mode},check_sdc); \
			tail -n 1 $(HANDOFF_OUT)/$$level/sdc_$${mode}_check_sdc.log; \
		done; \
	done

# late change
# the frozen tree stays as it is, so make rebuilds its database. The change's patches are applied to a copy
# of the committed tree in build/eco/tree, whose build folder is build/eco/out. There build/frozen holds the
# frozen levels' results and build/flow the changed ones, where the switch, which is not changed, is linked
eco_tree := build/eco/tree
eco_out := build/eco/out
eco_patches := eco/late_change_design.patch eco/late_change_bench.patch
eco_make = $(MAKE) --no-print-directory -C $(eco_tree)
# the database that the ECO starts from, relative to the copy
ECO_START ?= build/frozen/demux_slice/6_final.odb

eco-tree:
	rm -rf $(eco_tree)
	mkdir -p $(eco_tree) $(eco_out)/flow/demux_slice $(eco_out)/flow/dmx_top
	git archive HEAD | tar -x -C $(eco_tree)
	for patch in $(eco_patches); do patch -p1 -s -d $(eco_tree) < $(eco_tree)/$$patch || exit 1; done
	ln -sfn ../out $(eco_tree)/build
	ln -sfn ../../flow $(eco_out)/frozen
	ln -sfn ../frozen/slot_switch $(eco_out)/flow/slot_switch
	cd $(eco_tree) && python3 -m model.cases

# function checks of the changed RTL at both levels, coverage and mutants included, with the late change's own
# bench run, and the bench of the changed slice at ten ODU2 contexts
eco-bench: eco-tree
	cd $(eco_tree) && signoff run signoff/demux_slice_eco.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_JOBS) --out build/signoff/demux_slice_eco.bench
	cd $(eco_tree) && signoff run signoff/dmx_top_eco.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_JOBS) --out build/signoff/dmx_top_eco.bench
	cd $(eco_tree) && signoff run signoff/demux_slice_contexts_eco.toml --only lock,design,bench \
		-j $(SIGNOFF_JOBS) --out build/signoff/demux_slice_contexts_eco.bench

# the slice: the changed RTL synthesized whole for sign-off and by module for the ECO, the ECO on the
# frozen database, and its stream and views
eco_modules := ais_inserter nested_ais_inserter alarm_register

eco-demux_slice: eco-tree
	$(eco_make) synth-demux_slice
	for module in $(eco_modules); do \
		mkdir -p $(eco_out)/flow/demux_slice/eco/$$module; \
		(cd $(eco_tree) && LEVEL=demux_slice FLOW_OUT=build/flow/demux_slice/eco/$$module DESIGN_JSON=eco/$$module.json \
			yosys -q -l build/flow/demux_slice/eco/$$module/synth.log -c flow/scripts/eco_synth.tcl) || exit 1; \
	done
	cd $(eco_tree) && LEVEL=demux_slice FLOW_OUT=build/flow/demux_slice FLOW_THREADS=$(FLOW_THREADS) \
		DESIGN_JSON=designs/demux_slice.json DROUTE_END_ITER=$(DROUTE_END_ITER_demux_slice) ECO_START=$(ECO_START) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log build/flow/demux_slice/eco.log flow/scripts/eco.tcl
	$(MAKE) --no-print-directory eco-unchanged
	$(eco_make) built-stream-demux_slice built-views-demux_slice
	cd $(eco_tree) && $(or $(PYTHON_EXE),python3) scripts/prefix_vias.py build/flow/demux_slice/6_final.gds \
		build/flow/demux_slice/6_final_vias.gds

# outline, pin shapes and every macro's place and orientation of the changed slice against the frozen one
ECO_RESULT ?= build/flow/demux_slice/6_final.odb

eco-unchanged:
	cd $(eco_tree) && openroad -python -no_splash -exit scripts/check_unchanged.py $(ECO_START) $(ECO_RESULT)

# the top is not changed: its final database stands as it is, and its DEF is streamed again with the
# changed slice
eco-dmx_top:
	for file in 6_final.odb 6_final.v; do ln -sfn ../../frozen/dmx_top/$$file $(eco_out)/flow/dmx_top/$$file; done
	cp $(eco_out)/frozen/dmx_top/6_final.def $(eco_out)/flow/dmx_top/6_final.def
	$(eco_make) built-stream-dmx_top

# hand-off views of the changed design, in build/eco/out/handoff
eco-handoff:
	$(eco_make) handoff-collect

eco-signoff-%:
	cd $(eco_tree) && signoff run signoff/$*_eco.toml -j $(SIGNOFF_JOBS)

# the project's own checks of the changed design run in the copy, where build/flow holds the changed
# slice, the top and the switch, and the constraints are the patched ones. The changed levels' sign-off
# runs are named after their own configurations, and the switch, which the change leaves alone, keeps
# the frozen run.
eco_signoff_runs := demux_slice build/signoff/demux_slice_eco dmx_top build/signoff/dmx_top_eco \
	slot_switch $(CURDIR)/build/signoff/slot_switch

eco-flat-timing-%:
	$(eco_make) flat-timing-$* SIGNOFF_RUNS="$(eco_signoff_runs)"

eco-targets-%:
	$(eco_make) targets-$* SIGNOFF_RUNS="$(eco_signoff_runs)"

# the top's scan shift runs the slice's and the switch's first, in the copy
eco-scan-shift-%:
	$(eco_make) scan-shift-$*

# the four-state run on the patched RTL
eco-xprop:
	$(eco_make) xprop

# formal proofs of the survivors of the mutant check, one sby script each; sby exits with an error
# unless its proof passes, so a failed, undecided or timed out proof fails the target
mutant_proofs := calendar_residue egress_reads bank_write_enable piece_timing source_row port_reset station_request_gate \
	slice_request_fields

mutant-proofs: $(addprefix mutant-proof-,$(mutant_proofs))

mutant-proof-%:
	@mkdir -p build/mutant_proofs
	@sby -f -d build/mutant_proofs/$* scripts/mutant_proofs/$*.sby proof > build/mutant_proofs/$*.log 2>&1; \
		status=$$?; grep -h "summary\|DONE" build/mutant_proofs/$*.log | sed 's/^SBY *[0-9:]* //'; exit $$status

# layout pictures for the documents: a placed level coloured by unit, and a routed level's stream with
# its routing metals; they read the database or stream as it stands and never start the flow
picture-%:
	openroad -python -no_splash -exit scripts/layout_boxes.py build/flow/$*/4_place.odb build/flow/$*/layout.boxes
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py build/flow/$*/layout.boxes doc/images/$*_placed.png \
		$(if $(filter slot_switch,$*),120 1200,800 420)

picture-routed-%:
	$(or $(PYTHON_EXE),python3) scripts/gds_picture.py build/flow/$*/6_final.gds $(kit)/KLayout/asap7.lyp \
		doc/images/$*_routed.png $(if $(filter slot_switch,$*),120 1200,$(if $(filter dmx_top,$*),560 1080,1000 560))
