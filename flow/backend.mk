# Back-end stages: scan stitching, clock trees, routing, final layout, views and sign-off

STITCHED_DB := $(BUILD)/stitched.odb
CTS_DB      := $(BUILD)/cts.odb
GROUTED_DB  := $(BUILD)/grouted.odb
ROUTED_DB   := $(BUILD)/routed.odb
ECO_DB      := $(BUILD)/eco.odb
FINAL_DB    := $(BUILD)/final.odb
VIEWS       := $(BUILD)/views
VIEW_CORNERS := slow typical fast
SCAN_CHAINS := $(BUILD)/scan_chains.txt

.PHONY: stitch cts global_route route final views check_views signoff scan_test clock_report clock_wires eco picture \
	check_setup_margin

# Messages that stop a stage, whose work they leave incomplete: a SPEF node read as a pin that is not found, a name
# or object that a command does not find, and repairs that time the nets they change with wire load models
STOP_MESSAGES := STA-1652 STA-0349 STA-0101 EST-0027

# Stop when a log holds one of these messages, or cannot be read
CHECK_LOG = log_status=0; \
	log_found=$$(grep -ohE $(foreach message,$(STOP_MESSAGES),-e '\[[A-Z]+ $(message)\]') $(1) | sort | uniq -c) \
		|| log_status=$$?; \
	if [ $$log_status -eq 0 ]; then echo "ERROR: $(1) holds messages that must not pass:"; echo "$$log_found"; \
		exit 1; fi; \
	if [ $$log_status -ne 1 ]; then echo "ERROR: $(1) could not be checked"; exit 1; fi; \
	echo "log check: $(1) holds none of $(STOP_MESSAGES)"

# Run a stage script, keep its log, time it and check it
define BACKEND_STAGE
	mkdir -p $(BUILD)/logs && start=$$(date +%s) && \
	BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log && \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log
	@$(call CHECK_LOG,$(BUILD)/logs/$(1).log)
endef

# Record the content of a stage's inputs. The record is rewritten only when a hash changes, so a stage reruns when
# the content of an input changes and not when a file is only touched.
define STAGE_INPUTS
	@mkdir -p $(BUILD)
	@sha256sum $(2) > $(BUILD)/$(1).inputs.new
	@if cmp -s $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs; then rm $(BUILD)/$(1).inputs.new; \
		else mv $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs; fi
endef

BACKEND_COMMON := flow/common.tcl flow/stage_report.tcl constraints/flow.sdc constraints/func.sdc \
	constraints/crossings.sdc

# Scan chains
$(BUILD)/stitch.inputs: $(PLACED_DB) FORCE
	$(call STAGE_INPUTS,stitch,$(PLACED_DB) $(BACKEND_COMMON) flow/stitch.tcl)

stitch: $(STITCHED_DB)
$(STITCHED_DB): $(BUILD)/stitch.inputs
	$(call BACKEND_STAGE,stitch)

# Clock trees and timing repair
$(BUILD)/cts.inputs: $(STITCHED_DB) FORCE
	$(call STAGE_INPUTS,cts,$(STITCHED_DB) $(BACKEND_COMMON) flow/cts.tcl scripts/clock_report.tcl)

cts: $(CTS_DB)
$(CTS_DB): $(BUILD)/cts.inputs
	$(call BACKEND_STAGE,cts)

# Global routing
$(BUILD)/global_route.inputs: $(CTS_DB) FORCE
	$(call STAGE_INPUTS,global_route,$(CTS_DB) $(BACKEND_COMMON) flow/global_route.tcl)

global_route: $(GROUTED_DB)
$(GROUTED_DB): $(BUILD)/global_route.inputs
	$(call BACKEND_STAGE,global_route)

# Detailed routing and fill
$(BUILD)/route.inputs: $(GROUTED_DB) FORCE
	$(call STAGE_INPUTS,route,$(GROUTED_DB) $(BACKEND_COMMON) flow/route.tcl)

route: $(ROUTED_DB)
$(ROUTED_DB): $(BUILD)/route.inputs
	$(call BACKEND_STAGE,route)

# Repair round on the routed database: macro clock buffers, clock tree loads on long wires, clock trunk rule, slew,
# setup and hold, in two passes (flow/eco.tcl): the first on the routed database, the second on the first's routed
# result, each after its own extraction
$(BUILD)/eco.inputs: $(ROUTED_DB) FORCE
	$(call STAGE_INPUTS,eco,$(ROUTED_DB) $(BACKEND_COMMON) flow/extract.tcl flow/eco.tcl flow/eco_route.tcl \
		flow/extraction.tcl)

# One pass: extraction of $(1), the repairs, then detailed routing into $(2), one attempt a session. An attempt that
# stops on a pin without an access point exits with status 3 and leaves the database for the next
# (flow/eco_route.tcl).
define ECO_PASS
	mkdir -p $(BUILD)/logs
	ECO_SOURCE=$(1) BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) flow/extract.tcl 2>&1 \
		| tee $(BUILD)/logs/extract_$(1).log
	@$(call CHECK_LOG,$(BUILD)/logs/extract_$(1).log)
	start=$$(date +%s); ECO_SOURCE=$(1) BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(BUILD)/logs/eco_$(1).log; \
		echo "eco on $(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/eco_$(1).log
	@$(call CHECK_LOG,$(BUILD)/logs/eco_$(1).log)
	rm -f $(BUILD)/eco_retry.odb $(BUILD)/logs/eco_route_$(2)_attempt*.log
	for attempt in 1 2 3 4 5; do \
		start=$$(date +%s); status=0; \
		ECO_ATTEMPT=$$attempt ECO_OUTPUT=$(2) BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) flow/eco_route.tcl \
			2>&1 | tee $(BUILD)/logs/eco_route_$(2)_attempt$$attempt.log || status=$$?; \
		echo "eco route into $(2), attempt $$attempt: $$(( $$(date +%s) - start )) s, status $$status" \
			| tee -a $(BUILD)/logs/eco_route_$(2)_attempt$$attempt.log; \
		$(call CHECK_LOG,$(BUILD)/logs/eco_route_$(2)_attempt$$attempt.log); \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 ]; then exit $$status; fi; \
	done
	test $(BUILD)/$(2).odb -nt $(BUILD)/eco_placed.odb
endef

eco: $(ECO_DB)
$(ECO_DB): $(BUILD)/eco.inputs
	$(call ECO_PASS,routed,eco_first)
	$(call ECO_PASS,eco_first,eco)

# Final database, DEF, GDS and picture
$(BUILD)/final.inputs: $(ECO_DB) FORCE
	$(call STAGE_INPUTS,final,$(ECO_DB) $(BACKEND_COMMON) flow/final.tcl flow/extraction.tcl \
		flow/layout_picture.py scripts/clock_report.tcl)

final: $(FINAL_DB)
$(FINAL_DB): $(BUILD)/final.inputs
	$(call BACKEND_STAGE,final)

# Picture of the final layout, one colour per unit, with a legend (runs/placed.png is a copy)
picture: $(FINAL_DB)
	openroad -no_init -no_splash -exit -python scripts/placement_boxes.py $(FINAL_DB) $(BUILD)/final_boxes.json
	$(PYTHON_EXE) scripts/placement_picture.py $(BUILD)/final_boxes.json $(BUILD)/final_units.png

# Hand-off views: GDS link, netlist, LEF, SPEF, SDC and pin order in one session, then the Liberty of each corner
# from a session that measures the input slews and one that writes the model
$(BUILD)/views.inputs: $(FINAL_DB) FORCE
	$(call STAGE_INPUTS,views,$(FINAL_DB) flow/common.tcl flow/extraction.tcl flow/views.tcl flow/timing_view.tcl \
		constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc)

views: $(VIEWS)/.done
$(VIEWS)/.done: $(BUILD)/views.inputs
	rm -rf $(VIEWS)
	$(call BACKEND_STAGE,views)
	for corner in $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		: > $(BUILD)/logs/timing_view_$$corner.log; \
		for step in slews model; do \
			VIEW_STEP=$$step VIEW_CORNER=$$corner BUILD=$(BUILD) THREADS=$(THREADS) $(OPENROAD) flow/timing_view.tcl \
				2>&1 | tee -a $(BUILD)/logs/timing_view_$$corner.log; \
		done; \
		echo "timing_view $$corner: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/timing_view_$$corner.log; \
		$(call CHECK_LOG,$(BUILD)/logs/timing_view_$$corner.log); \
	done
	touch $@

# Check the views against the RTL, the plan's pin edges and bands, and the layout's own port timing
check_views: $(VIEWS)/.done
	python3 scripts/check_views.py --views $(VIEWS) --database $(FINAL_DB) --corners "$(VIEW_CORNERS)" \
		--threads $(THREADS) 2>&1 | tee $(BUILD)/logs/check_views.log

# Scan shift simulation on the final netlist
scan_test: $(VIEWS)/.done $(STITCHED_DB)
	tests/scan/run.sh $(VIEWS)/redshank_utc.v $(SCAN_CHAINS)

# Clock skew, insertion delay and port registers on the final layout with its extracted parasitics
clock_report: $(VIEWS)/.done
	BUILD=$(BUILD) THREADS=$(THREADS) DATABASE=$(FINAL_DB) SPEF_DIR=$(VIEWS) $(OPENROAD) scripts/clock_report.tcl

# Wire delay at FF from each clock tree buffer to its tree loads, against the repair round's 20 ps rule (a report)
clock_wires: $(VIEWS)/.done
	BUILD=$(BUILD) THREADS=$(THREADS) DATABASE=$(FINAL_DB) SPEF_DIR=$(VIEWS) $(OPENROAD) scripts/clock_wire_report.tcl

# Setup slack of the final layout at SS against the plan's margin (doc/plan.rst, Clock trees)
SETUP_MARGIN_PS := 10
check_setup_margin: $(FINAL_DB)
	python3 scripts/check_setup_margin.py $(BUILD)/logs/final.log --margin $(SETUP_MARGIN_PS)

# Sign-off and the project's own checks. Every check runs, and the target fails at the end if any failed.
signoff: $(FINAL_DB) $(VIEWS)/.done
	status=0; \
	signoff run signoff/redshank_utc.toml 2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory scan_test || status=1; \
	$(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory check_floorplan || status=1; \
	$(MAKE) --no-print-directory check_final || status=1; \
	$(MAKE) --no-print-directory check_views || status=1; \
	tests/xcheck/run.sh || status=1; \
	$(MAKE) --no-print-directory check_setup_margin || status=1; \
	$(MAKE) --no-print-directory mutant_proofs || status=1; \
	exit $$status
