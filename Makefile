BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff
export BUILD THREADS

# yosys-abc hangs without a terminal type, and writes its scratch files to TMPDIR
export TMPDIR = /tmp
export TERM ?= dumb

BLOCKS := subbank bank
RTL := rtl/bank_pkg.sv $(filter-out rtl/bank_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: four-state scan-sim flat-timing clock-check targets-check short-edges ir-split latency-table all synth floorplan pdn place cts groute route eco final views views-subbank views-bank ci bench FORCE \
  $(foreach block,$(BLOCKS),synth-$(block) floorplan-$(block) pdn-$(block) place-$(block) cts-$(block) groute-$(block) route-$(block) eco-$(block) final-$(block))

all: final

# content hashes
# a stage's hash file is rewritten only when the content of its inputs
# changes, so a stage reruns on new content and never on a new date alone
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ECO rounds
# after the second round the top's south crossing nets that the route laid
# below M6 get M7 guides and are routed again (flow/bank/crossing.tcl), and
# a third round repairs on the extraction of that route, because on run t15
# the second round's estimates read -6.3 ps and its route -57.3 ps
ECO_ROUNDS_subbank := 2
ECO_ROUNDS_bank := 3

# stages of one block
# $(1) block, $(2) extra inputs of its floorplan (a child's abstract)
define block_stages
$(BUILD)/$(1)/.synth.hash: FORCE $(RTL) flow/lib/synth.tcl
	$$(content_hash)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/.synth.hash
	@mkdir -p $(BUILD)/$(1)/logs
	BLOCK=$(1) yosys -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/lib/synth.tcl

$(BUILD)/$(1)/.floorplan.hash: FORCE $(BUILD)/$(1)/1_synth.v flow/lib/setup.tcl flow/lib/floorplan.tcl \
    flow/lib/scan_replace.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2)
	$$(content_hash)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/.floorplan.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/2_floorplan.log flow/lib/floorplan.tcl

$(BUILD)/$(1)/.pdn.hash: FORCE $(BUILD)/$(1)/2_floorplan.odb flow/lib/setup.tcl flow/lib/pdn.tcl \
    flow/$(1)/setup.tcl flow/$(1)/pdn.tcl
	$$(content_hash)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/.pdn.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/3_pdn.log flow/lib/pdn.tcl

$(BUILD)/$(1)/.place.hash: FORCE $(BUILD)/$(1)/3_pdn.odb flow/lib/setup.tcl flow/lib/place.tcl \
    flow/lib/scan_stitch.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc $(2)
	$$(content_hash)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/.place.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/4_place.log flow/lib/place.tcl

$(BUILD)/$(1)/.cts.hash: FORCE $(BUILD)/$(1)/4_place.odb flow/lib/setup.tcl flow/lib/cts.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc $(2)
	$$(content_hash)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/.cts.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_cts.log flow/lib/cts.tcl

$(BUILD)/$(1)/.groute.hash: FORCE $(BUILD)/$(1)/5_cts.odb flow/lib/setup.tcl flow/lib/groute.tcl flow/lib/images.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc $(2)
	$$(content_hash)
$(BUILD)/$(1)/5_groute.odb: $(BUILD)/$(1)/.groute.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_groute.log flow/lib/groute.tcl

$(BUILD)/$(1)/.route.hash: FORCE $(BUILD)/$(1)/5_groute.odb flow/lib/setup.tcl flow/lib/route.tcl flow/$(1)/setup.tcl $(2)
	$$(content_hash)
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/.route.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_route.log flow/lib/route.tcl

# a block without an ECO file takes its routed database as it is
# the ECO reads the routed wires' parasitics, so their content is one of its inputs
$(BUILD)/$(1)/.eco.hash: FORCE $(BUILD)/$(1)/5_route.odb flow/lib/setup.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl \
    flow/lib/eco_route.sh flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl $(wildcard flow/$(1)/eco.tcl flow/$(1)/crossing.tcl) constraints/$(1)_func.sdc $(2) \
    $(if $(wildcard flow/$(1)/eco.tcl),$(BUILD)/$(1)/5_route.spef)
	$$(content_hash)
$(BUILD)/$(1)/.extract.hash: FORCE $(BUILD)/$(1)/5_route.odb flow/lib/setup.tcl flow/lib/extract.tcl
	$$(content_hash)
$(BUILD)/$(1)/5_route.spef: $(BUILD)/$(1)/.extract.hash
	BLOCK=$(1) STAGE=5_route $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_extract.log flow/lib/extract.tcl
# a second round repairs on the extraction of the first round's route,
# whose rerouted nets can come out longer (run s20c: a slew of 356.7 ps
# before its route, 585.7 ps after), and routes again the nets at or near
# the markers that the first round's route left
ifneq ($(wildcard flow/$(1)/eco.tcl),)
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/.eco.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_eco.log flow/lib/eco.tcl
	flow/lib/eco_route.sh $(1)
	BLOCK=$(1) STAGE=5_eco $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_extract_eco.log flow/lib/extract.tcl
	BLOCK=$(1) ECO_ROUND=2 $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_eco_2.log flow/lib/eco.tcl
	ECO_ROUND=2 flow/lib/eco_route.sh $(1)
	$(if $(wildcard flow/$(1)/crossing.tcl),BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_eco_crossing.log flow/$(1)/crossing.tcl)
	$(if $(wildcard flow/$(1)/crossing.tcl),ECO_ROUND=crossing flow/lib/eco_route.sh $(1))
	$(if $(filter 3,$(ECO_ROUNDS_$(1))),BLOCK=$(1) STAGE=5_eco $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_extract_eco_2.log flow/lib/extract.tcl)
	$(if $(filter 3,$(ECO_ROUNDS_$(1))),BLOCK=$(1) ECO_ROUND=3 $$(OPENROAD) -log $(BUILD)/$(1)/logs/5_eco_3.log flow/lib/eco.tcl)
	$(if $(filter 3,$(ECO_ROUNDS_$(1))),ECO_ROUND=3 flow/lib/eco_route.sh $(1))
else
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/.eco.hash
	cp $(BUILD)/$(1)/5_route.odb $$@
endif

$(BUILD)/$(1)/.final.hash: FORCE $(BUILD)/$(1)/5_eco.odb flow/lib/setup.tcl flow/lib/finish.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc $(2)
	$$(content_hash)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/.final.hash
	BLOCK=$(1) $$(OPENROAD) -log $(BUILD)/$(1)/logs/6_final.log flow/lib/finish.tcl
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb
	@test -f $$@ || { echo "$$@: the finish stage wrote no $$(@F)" >&2; exit 1; }

# GDS: the cells' layouts merged under the final DEF by the flow's own
# stream script, with the kit's layer table; the SRAMs have no layout and
# stay empty black boxes
$(BUILD)/$(1)/klayout.lyt: $(KLAYOUT_TECH) $(3)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $$@ \
	  --lef-files $(TECH_LEFS) $(3) --reference-dir $(BUILD)/$(1)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/klayout.lyt $(4)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/6_gds.log >&2; exit 1; }

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
cts-$(1): $(BUILD)/$(1)/5_cts.odb
groute-$(1): $(BUILD)/$(1)/5_groute.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
endef

# kit files for the GDS, read in place
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
TECH_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram7_64x28.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

# the top places and times the sub-bank by its finished views
SUBBANK_VIEWS := $(BUILD)/subbank/subbank.lef $(BUILD)/subbank/subbank_ss.lib $(BUILD)/subbank/subbank_tt.lib \
  $(BUILD)/subbank/subbank_ff.lib $(BUILD)/subbank/subbank_ss_early.lib $(BUILD)/subbank/subbank_ff_early.lib \
  $(BUILD)/subbank/port_latency_ss.tcl

$(eval $(call block_stages,subbank,,,))
$(eval $(call block_stages,bank,$(SUBBANK_VIEWS),$(BUILD)/subbank/subbank.lef,$(BUILD)/subbank/6_final.gds))

$(BUILD)/subbank/subbank.lef: $(BUILD)/subbank/6_final.odb
	@test -f $@ || { echo "$@: the sub-bank's finish stage wrote no abstract" >&2; exit 1; }

# the sub-bank's timing views, one corner a session and from an SDC without
# drivers (PORT_DRIVERS=0)
$(BUILD)/subbank/.views.hash: FORCE $(BUILD)/subbank/6_final.odb $(BUILD)/subbank/6_final.spef flow/lib/setup.tcl \
    flow/lib/views.tcl flow/subbank/setup.tcl constraints/subbank_func.sdc
	$(content_hash)
$(BUILD)/subbank/subbank_%.lib: $(BUILD)/subbank/.views.hash
	BLOCK=subbank CORNER=$* PORT_DRIVERS=0 $(OPENROAD) -log $(BUILD)/subbank/logs/views_$*.log flow/lib/views.tcl
$(BUILD)/subbank/subbank_%_early.lib: $(BUILD)/subbank/subbank_%.lib
	@test -f $@ || { echo "$@: the views session wrote no early library" >&2; exit 1; }

# the mean clock latency of the registers at the sub-bank's pins, which the
# top's tree allows for
$(BUILD)/subbank/.port_latency.hash: FORCE $(BUILD)/subbank/6_final.odb $(BUILD)/subbank/6_final.spef \
    flow/lib/setup.tcl flow/lib/port_latency.tcl flow/subbank/setup.tcl constraints/subbank_func.sdc
	$(content_hash)
$(BUILD)/subbank/port_latency_%.tcl: $(BUILD)/subbank/.port_latency.hash
	BLOCK=subbank CORNER=$* $(OPENROAD) -log $(BUILD)/subbank/logs/port_latency_$*.log flow/lib/port_latency.tcl

views-subbank: $(SUBBANK_VIEWS) $(BUILD)/subbank/6_final.gds

VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# the top's timing views, as the sub-bank's, each corner reading the
# sub-bank's view of the same corner
$(BUILD)/bank/.views.hash: FORCE $(BUILD)/bank/6_final.odb $(BUILD)/bank/6_final.spef flow/lib/setup.tcl \
    flow/lib/views.tcl flow/bank/setup.tcl constraints/bank_func.sdc $(SUBBANK_VIEWS) \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/subbank/subbank_$(corner)_early.lib)
	$(content_hash)
$(BUILD)/bank/bank_%.lib: $(BUILD)/bank/.views.hash
	BLOCK=bank CORNER=$* PORT_DRIVERS=0 $(OPENROAD) -log $(BUILD)/bank/logs/views_$*.log flow/lib/views.tcl
$(BUILD)/bank/bank_%_early.lib: $(BUILD)/bank/bank_%.lib
	@test -f $@ || { echo "$@: the views session wrote no early library" >&2; exit 1; }

$(BUILD)/bank/.abstract.hash: FORCE $(BUILD)/bank/6_final.odb flow/lib/setup.tcl flow/lib/abstract.tcl flow/bank/setup.tcl
	$(content_hash)
$(BUILD)/bank/bank.lef: $(BUILD)/bank/.abstract.hash
	BLOCK=bank $(OPENROAD) -log $(BUILD)/bank/logs/abstract.log flow/lib/abstract.tcl

# constraints for integration, one file a mode and corner (bank_func_ss.sdc)
$(BUILD)/bank/.handoff_sdc.hash: FORCE $(BUILD)/bank/6_final.odb $(BUILD)/bank/6_final.spef flow/lib/setup.tcl \
    flow/lib/handoff_sdc.tcl flow/bank/setup.tcl constraints/bank_func.sdc constraints/bank_shift.sdc $(SUBBANK_VIEWS) \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/subbank/subbank_$(corner)_early.lib)
	$(content_hash)
$(BUILD)/bank/bank_%.sdc: $(BUILD)/bank/.handoff_sdc.hash
	BLOCK=bank MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) \
	  -log $(BUILD)/bank/logs/handoff_sdc_$*.log flow/lib/handoff_sdc.tcl

BANK_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/bank/bank_$(corner).lib $(BUILD)/bank/bank_$(corner)_early.lib) \
  $(BUILD)/bank/bank.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/bank/bank_$(mode)_$(corner).sdc))

views-bank: $(BANK_VIEWS) $(BUILD)/bank/6_final.gds

# hand-off views of both levels, copied into one folder
# The kit has one set of extraction rules, so the SPEF of every corner is
# the same extraction.
HANDOFF := $(BUILD)/views
HANDOFF_VIEWS := $(foreach block,$(BLOCKS),$(HANDOFF)/$(block).gds $(HANDOFF)/$(block).lef $(HANDOFF)/$(block).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(block)_$(corner).lib $(HANDOFF)/$(block)_$(corner)_early.lib \
    $(HANDOFF)/$(block)_$(corner).spef)) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bank_$(mode)_$(corner).sdc))

$(HANDOFF)/%.gds: $(BUILD)/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.v: $(BUILD)/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/subbank.lef: $(BUILD)/subbank/subbank.lef
$(HANDOFF)/bank.lef: $(BUILD)/bank/bank.lef
$(HANDOFF)/subbank.lef $(HANDOFF)/bank.lef:
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/subbank_%.lib: $(BUILD)/subbank/subbank_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/bank_%.lib: $(BUILD)/bank/bank_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/subbank_%.spef: $(BUILD)/subbank/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/bank_%.spef: $(BUILD)/bank/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/bank_%.sdc: $(BUILD)/bank/bank_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the timing models against flat timing of each level at SS and FF, and
# the same comparison on a model with one arc edited, which must fail (exit
# status 1); both run, and the target fails if either did not do as it must
views: views-subbank views-bank $(HANDOFF_VIEWS)
	@failed=0; \
	checks/model_compare.sh || failed=1; \
	tests/cases/model_arc_edited.sh; test $$? -eq 1 || { echo "model_arc_edited: the edited model passed" >&2; failed=1; }; \
	test $$failed -eq 0

synth: $(foreach block,$(BLOCKS),synth-$(block))
floorplan: $(foreach block,$(BLOCKS),floorplan-$(block))
pdn: $(foreach block,$(BLOCKS),pdn-$(block))
place: $(foreach block,$(BLOCKS),place-$(block))
cts: $(foreach block,$(BLOCKS),cts-$(block))
groute: $(foreach block,$(BLOCKS),groute-$(block))
route: $(foreach block,$(BLOCKS),route-$(block))
eco: $(foreach block,$(BLOCKS),eco-$(block))
final: $(foreach block,$(BLOCKS),final-$(block))

FORCE:

# testbench through sign-off
bench:
	$(SIGNOFF) run signoff/bank.toml -D build=$(BUILD) --only lock,design,bench -j $(THREADS)

# the project's own checks
# four-state simulation of the top, then the same check on a register left
# without reset, which must fail (exit status 1)
four-state:
	tests/four_state/run.sh
	tests/four_state/run.sh tests/cases/rvalid_without_reset.patch; test $$? -eq 1

# scan shift through all 28 chains of the final netlists, then the same run
# with two flops of a sub-bank chain swapped, which must fail (exit status 1)
scan-sim: $(BUILD)/bank/6_final.odb $(BUILD)/subbank/6_final.odb
	tests/scan_shift/run.sh
	$(OPENROAD) tests/cases/swapped_scan_flops.tcl
	SUBBANK_DB=$(BUILD)/scan_sim/swapped_scan_flops.odb SUBBANK_REPORTS=$(BUILD)/subbank/reports \
	  SCAN_SIM_DIR=$(BUILD)/scan_sim/swapped tests/scan_shift/run.sh; test $$? -eq 1

# flat timing across both levels, four sessions (two modes, two corners)
flat-timing: $(BUILD)/subbank/6_final.spef $(BUILD)/bank/6_final.spef
	checks/flat_timing.sh

# skew and insertion per level and corner, the sub-bank first, since the
# top's table compares its early feed with the sub-bank's insertion
clock-check: $(BUILD)/subbank/6_final.spef $(BUILD)/bank/6_final.spef
	@mkdir -p $(BUILD)/checks/logs
	@failed=0; for block in subbank bank; do for corner in ss ff; do \
	  BLOCK=$$block CORNER=$$corner $(OPENROAD) -log $(BUILD)/checks/logs/clock_tree_$${block}_$$corner.log \
	    checks/clock_tree.tcl || failed=$$((failed + 1)); \
	done; done; test $$failed -eq 0

# utilization, channels, SLVT share, outline, pin edges and the latency table
targets-check: $(BUILD)/subbank/6_final.odb $(BUILD)/bank/6_final.odb
	@mkdir -p $(BUILD)/checks/logs
	$(OPENROAD) -log $(BUILD)/checks/logs/targets.log checks/targets.tcl

# metal gaps at short edges on each level's whole GDS, after the generated
# cases (a 15 nm gap on each layer must give its marker, 18 nm none)
short-edges: $(BUILD)/subbank/6_final.gds $(BUILD)/bank/6_final.gds
	tests/short_edges/run.sh
	@mkdir -p $(BUILD)/checks; failed=0; for block in subbank bank; do \
	  checks/short_edges.sh $(BUILD)/$$block/6_final.gds $$block $(BUILD)/checks/short_edges_$$block.lyrdb \
	    > $(BUILD)/checks/short_edges_$$block.txt; status=$$?; \
	  cat $(BUILD)/checks/short_edges_$$block.txt; test $$status -eq 0 || failed=1; \
	done; test $$failed -eq 0

# the IR drop of both levels added, read from the full sign-off runs, each of
# which empties its own folder first
# sign-off's figures of both levels summed, and the top's own analysis with
# each sub-bank's current at its vias (about 7 minutes on THREADS threads)
ir-split:
	tclsh checks/ir_split.tcl

# the first-beat latency table from the bench's latency run, and the unequal
# case, which must fail (exit status 1)
latency-table:
	BENCH_LOG=$(BUILD)/signoff/bank/bench/run.test=latency.log LATENCY_RUN='$(LATENCY_RUN)' tclsh tests/latency_table.tcl
	BENCH_LOG=tests/cases/latency_unequal.txt LATENCY_RUN=case LATENCY_TABLE=$(BUILD)/checks/latency_case.rst \
	  tclsh tests/latency_table.tcl; test $$? -eq 1

# sign-off of both levels from a clean checkout, then the project's own
# checks; every step runs, and the target fails if any failed. Each level's
# sign-off runs in the background as soon as its layout is built: the
# sub-bank's beside the top's flow, the top's beside the project's checks.
# The top's waits for the sub-bank's, whose result it reads, and ir-split
# for both. The background runs call the command without make's
# prerequisites, since two makes must never rewrite the same hash files at
# once.
SIGNOFF_CHECKS := four-state scan-sim flat-timing clock-check targets-check short-edges views

signoff:
	@mkdir -p $(BUILD)/logs; failed=""; \
	echo "== signoff views-subbank"; \
	if $(MAKE) --no-print-directory final-subbank views-subbank; then \
	  ( $(MAKE) --no-print-directory signoff-subbank-run > $(BUILD)/logs/signoff_subbank.out 2>&1 ) & subbank=$$!; \
	else \
	  failed="$$failed views-subbank"; subbank=""; \
	fi; \
	echo "== signoff final-bank"; \
	$(MAKE) --no-print-directory final-bank || failed="$$failed final-bank"; \
	echo "== signoff signoff-subbank"; \
	if [ -n "$$subbank" ]; then \
	  wait $$subbank || failed="$$failed signoff-subbank"; cat $(BUILD)/logs/signoff_subbank.out; \
	else \
	  failed="$$failed signoff-subbank"; \
	fi; \
	bank=""; \
	case "$$failed" in *final-bank*) failed="$$failed signoff-bank";; \
	  *) ( $(MAKE) --no-print-directory signoff-bank-run > $(BUILD)/logs/signoff_bank.out 2>&1 ) & bank=$$!;; esac; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "== signoff $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff signoff-bank"; \
	if [ -n "$$bank" ]; then \
	  wait $$bank || failed="$$failed signoff-bank"; cat $(BUILD)/logs/signoff_bank.out; \
	fi; \
	echo "== signoff ir-split"; \
	$(MAKE) --no-print-directory ir-split || failed="$$failed ir-split"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# OPEN exits 0, so the verdict line itself is read: only PASS passes
define signoff_level
	@mkdir -p $(BUILD)/logs
	$(SIGNOFF) run signoff/$(1).toml -D build=$(BUILD) -j $(THREADS) 2>&1 | tee $(BUILD)/logs/signoff_$(1).log
	@tail -n 1 $(BUILD)/logs/signoff_$(1).log | grep -q "SIGNOFF PASS"
endef

signoff-subbank: final-subbank views-subbank
	$(call signoff_level,subbank)

signoff-subbank-run:
	$(call signoff_level,subbank)

signoff-bank-run:
	$(call signoff_level,bank)

signoff-bank: final-bank
	$(call signoff_level,bank)

.PHONY: signoff signoff-subbank signoff-bank signoff-subbank-run signoff-bank-run $(SIGNOFF_CHECKS)

# continuous integration
# every step runs, but those that read the placed sub-bank are counted as
# failed without a second attempt once its flow has failed
CI_STEPS := bench four-state short-edge-cases flow-subbank layout-subbank early-subbank early-bank floorplan-check
CI_PLACED := layout-subbank early-subbank floorplan-check

ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  echo "== ci $$step"; \
	  if [ $$placed = no ] && case " $(CI_PLACED) " in *" $$step "*) true;; *) false;; esac; then \
	    failed=$$((failed + 1)); echo "== ci $$step FAILED, the sub-bank was not placed"; \
	  elif $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "== ci $$step FAILED"; \
	    if [ $$step = flow-subbank ] && [ ! -f $(BUILD)/subbank/4_place.odb ]; then placed=no; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(foreach step,$(CI_STEPS),ci-$(step))

ci-four-state: four-state

ci-short-edge-cases:
	tests/short_edges/run.sh

ci-bench:
	$(SIGNOFF) run signoff/bank.toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage,faults -j $(THREADS) --out $(BUILD)/signoff/ci-bench

# the stages' own logs fail the flow on a constraint that matches nothing,
# an unconnected supply or any error that a stage survived
FLOW_FAULTS := not found|Unconnected (instance|node|shape)|\[ERROR

ci-flow-subbank: place-subbank
	@if grep -E "$(FLOW_FAULTS)" $(foreach log,1_synth 2_floorplan 3_pdn 4_place,$(BUILD)/subbank/logs/$(log).log); then \
	  echo "the sub-bank's stage logs report the faults above" >&2; exit 1; \
	fi

# sign-off's own macro, grid and placement checks on the placed database
ci-layout-subbank: place-subbank
	$(SIGNOFF) run signoff/subbank.toml -D build=$(BUILD) -D layout=4_place --only placement,macros,grid -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-layout-subbank

# constraints before routing, with unconstrained endpoints and unmatched names
ci-early-subbank: place-subbank
	$(SIGNOFF) run signoff/subbank.toml -D build=$(BUILD) --early $(BUILD)/subbank/4_place.odb -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-early-subbank

ci-early-bank: synth-bank
	$(SIGNOFF) run signoff/bank.toml -D build=$(BUILD) --early $(BUILD)/bank/1_synth.v -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-early-bank

# the placed sub-bank and the flow's settings against the floorplan and scan targets
FLOORPLAN_CHECK := tests/check_floorplan.tcl

ci-floorplan-check: place-subbank
	@test -f $(FLOORPLAN_CHECK) || { echo "$(FLOORPLAN_CHECK) is missing" >&2; exit 1; }
	BLOCK=subbank $(OPENROAD) -log $(BUILD)/subbank/logs/check_floorplan.log $(FLOORPLAN_CHECK)

# the README's picture of the routed sub-bank (doc/images/subbank_layout.png is generated by this rule)
picture: $(BUILD)/subbank/6_final.odb
	BLOCK=subbank $(OPENROAD) -log $(BUILD)/subbank/logs/picture.log flow/lib/picture.tcl

# the congestion map of the sub-bank's global route, scaled for doc/images (ImageMagick)
congestion-picture: $(BUILD)/subbank/5_groute.odb
	convert $(BUILD)/subbank/reports/subbank_congestion.png -resize 700x doc/images/subbank_congestion.png
