# Release 2.0: the grade's own rules, read after those of the 1.1 GHz part

# Grade's source copy: release 1.2's copy, the grade's patch, and design
# descriptions generated from release 1.2's. Only files whose content
# changed are written, so that the levels are built again only then.
$(GRADE_FILES_MK): $(VEC_DESIGN) $(GRADE_PATCH) designs/hdr_lane.json scripts/grade_design.py flow/grade_1250.mk
	rm -rf $(GRADE_SRC).new && mkdir -p $(dir $(GRADE_SRC))
	cp -r $(VEC_SRC) $(GRADE_SRC).new
	echo "applying $(GRADE_PATCH)" && patch -d $(GRADE_SRC).new -p1 -s --no-backup-if-mismatch < $(GRADE_PATCH)
	python3 scripts/grade_design.py --lane designs/hdr_lane.json --top $(VEC_DESIGN) \
	  --from-prefix $(VEC_SRC) --prefix $(GRADE_SRC) --output $(GRADE_SRC).new --period $(GRADE_PERIOD_NS) --grade 1250 \
	  --add $(GRADE_NEW_FILES) --vector-latency $(GRADE_VECTOR_LATENCY) --files-mk $@.new
	rsync -r --checksum --delete $(GRADE_SRC).new/ $(GRADE_SRC)/
	rm -rf $(GRADE_SRC).new
	mv $@.new $@

.PHONY: grade-src
grade-src: $(GRADE_FILES_MK)

# Lane outline at 52% of the synthesized cells, their scan flops and the memories
$(LANE)/outline.mk: $(LANE_RESULTS)/1_synth.odb flow/hdr_lane_1250/outline.tcl
	$(call layout_run,flow/hdr_lane_1250/outline.tcl,$(LANE)/logs/outline.log,LAYOUT_DB=$< OUTLINE_MK=$@)
	grep "^outline:" $(LANE)/logs/outline.log

# Layout settings that the floorplan check holds to the targets, as the
# grade's configuration resolves them through the 1.1 GHz one that it reads
LANE_CHECKED_SETTINGS = MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

$(LANE)/layout_settings.mk: $(LANE_CONFIG) flow/hdr_lane/config.mk
	mkdir -p $(dir $@)
	{ echo 'include $(LANE_CONFIG)'; echo 'settings:'; for name in $(LANE_CHECKED_SETTINGS); do \
	  printf '\t@echo "export %s = $$(%s)"\n' $$name $$name; done; } | \
	  $(MAKE) --no-print-directory -f - settings BUILD_DIR=$(CURDIR)/$(BUILD) > $@
	cat $@

lane-check: $(LANE)/layout_settings.mk

# The same for the top
TOP_CHECKED_SETTINGS = MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

$(TOP)/layout_settings.mk: $(TOP_CONFIG) flow/hdr_top/config.mk
	mkdir -p $(dir $@)
	{ echo 'include $(TOP_CONFIG)'; echo 'settings:'; for name in $(TOP_CHECKED_SETTINGS); do \
	  printf '\t@echo "export %s = $$(%s)"\n' $$name $$name; done; } | \
	  $(MAKE) --no-print-directory -f - settings BUILD_DIR=$(CURDIR)/$(BUILD) > $@
	cat $@

top-check: $(TOP)/layout_settings.mk

# Four-state check of the vector requests on the grade's RTL
.PHONY: xcheck-vectors-grade
xcheck-vectors-grade: grade-src
	$(call four_state,hdr_vectors_xcheck_tb,$(CHECK_RTL_grade) $(SIM_MODELS) tests/hdr_vectors_xcheck_tb.sv,$(XCHECK_DIR)/vectors.log)

# Both levels of the grade from its sources to GDS, their sign-off with the
# figures recorded, the project's own checks on them and across the
# hierarchy, and the hand-off views; each failure is reported and the rest
# still runs. make signoff runs this after release 1.2.
.PHONY: signoff-grade
signoff-grade:
	rm -rf $(TIMES) && mkdir -p $(TIMES)
	status=0 ; \
	$(MAKE) grade-src || status=1 ; \
	( $(call timed,frame-rate) $(MAKE) frame-rate > $(TIMES)/frame-rate.log 2>&1 ; \
	  echo $$? > $(TIMES)/frame-rate.status ) & \
	$(call timed,lane-flow) $(MAKE) lane-final || status=1 ; \
	$(call timed,lane-signoff) $(MAKE) lane-signoff SIGNOFF_RECORD=--record || status=1 ; \
	$(call timed,lane-checks) $(MAKE) -k lane-check lane-scan || status=1 ; \
	$(call timed,top-flow) $(MAKE) top-final LANE_VIEWS=final || status=1 ; \
	$(call timed,top-signoff) $(MAKE) top-signoff LANE_VIEWS=final SIGNOFF_RECORD=--record \
	  SIGNOFF_THREADS=$(TOP_SIGNOFF_THREADS) || status=1 ; \
	$(call timed,top-checks) $(MAKE) -k top-check top-scan top-flat top-ir-spread LANE_VIEWS=final || status=1 ; \
	$(call timed,flat-checks) $(MAKE) -k -j 4 flat-timing clock-tree-flat LANE_VIEWS=final || status=1 ; \
	$(call timed,handoff) $(MAKE) -k handoff liberty-readback LANE_VIEWS=final || status=1 ; \
	$(call timed,source-checks) $(MAKE) -k xcheck cause-race cause-race-counts check-memories gap-probe || status=1 ; \
	wait ; \
	tail -4 $(TIMES)/frame-rate.log ; \
	test "$$(cat $(TIMES)/frame-rate.status)" = 0 || status=1 ; \
	python3 scripts/stage_times.py $(BUILD) --levels hdr_lane_1250 hdr_top_1250 --times $(notdir $(TIMES)) \
	  | tee $(TIMES)/summary.txt || status=1 ; \
	exit $$status

# Worst placed path of each class, for the grade's record
.PHONY: path-classes
path-classes: $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb flow/common/report_path_classes.tcl
	$(call layout_script,$(LANE_CONFIG),$(LANE),flow/common/report_path_classes.tcl,place_path_classes)
	$(call layout_script,$(TOP_CONFIG),$(TOP),flow/common/report_path_classes.tcl,place_path_classes)
	cat $(LANE)/reports/place_path_classes.txt $(TOP)/reports/place_path_classes.txt

# Starts of a lane-row at request gap 1 in the two top runs that carry a
# vector latency, counted by a probe bound into the grade's bench at the
# grade's period. Each run must meet one (gap-probe). The scan counts them
# for every latency from 16 to 40, to choose GRADE_VECTOR_LATENCY again.
GAP_RUNS = mapfile -t runs < <(grep -o '"+[^"]*+vector_latency=[0-9][^"]*"' $(GRADE_SRC)/designs/hdr_top.json | tr -d '"')
GAP_SCAN_FIRST = 16
GAP_SCAN_LAST = 40

.PHONY: gap-probe
gap-probe: $(GRADE_FILES_MK) tests/gap_probe.sv tests/run_gap_probe.sh
	$(GAP_RUNS) && PERIOD_NS=$(GRADE_PERIOD_NS) bash tests/run_gap_probe.sh \
	  $(GRADE_SRC) $(BUILD)/grade_1250/gap_probe "$${runs[@]}"

.PHONY: gap-scan
gap-scan: $(GRADE_FILES_MK) tests/gap_probe.sv tests/run_gap_probe.sh
	$(GAP_RUNS) && PERIOD_NS=$(GRADE_PERIOD_NS) bash tests/run_gap_probe.sh --scan $(GAP_SCAN_FIRST) $(GAP_SCAN_LAST) \
	  $(GRADE_SRC) $(BUILD)/grade_1250/gap_scan "$${runs[@]}"

# Frame rate at 1.25 GHz: release 1.2's full-frame run on the grade's RTL,
# with reads returned after the same 91 ns and 120 frames a second at 0.8 ns
GRADE_FRAME_LATENCY = 114
GRADE_FRAME_BUDGET = 10416667

.PHONY: frame-rate
frame-rate: $(GRADE_FILES_MK) tests/hdr_top_framerate_tb.sv tests/run_framerate.sh
	BUILD_DIR=$(BUILD)/grade_1250/framerate RTL_DIR=$(GRADE_SRC)/rtl bash tests/run_framerate.sh \
	  +period_ns=$(GRADE_PERIOD_NS) +latency=$(GRADE_FRAME_LATENCY) +budget=$(GRADE_FRAME_BUDGET)
