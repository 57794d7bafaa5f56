# RELEASE 2.2
# A metal-only change on release 2.1's routed database. rtl/, tb/ and the
# layout scripts stay as release 2.1 has them, so that make rebuilds its
# database. eco/rtl.patch and eco/bench.patch apply to a copy of rtl/, tb/ and
# design.json, and that copy's design file names the copied sources.
ECO = build/release-2.2
ECO_SOURCE = $(ECO)/source
ECO_PATCHES =

.PHONY: eco-source

eco-source: $(ECO)/design.json

$(ECO)/design.json: design.json rtl/files.f $(RTL_FILES) tb/dab_demod_tb.sv $(ECO_PATCHES) eco/design_copy.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/files.f > $(ECO)/files.f
	$(PYTHON) eco/design_copy.py $(ECO_SOURCE) > $@.new
	mv $@.new $@

# METAL-ONLY CHANGE
# flow/clear_strobe_eco.tcl rewires spares on release 2.1's routed database,
# routes the touched nets again and writes the variant's filled database. The
# spares it used must equal eco/used_spares.csv, the list that the checks
# accept. The stock final stages then write the DEF and GDS of the variant.
ECO_VARIANT = release-2.2
ECO_STAGES_22 = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LAYOUT = $(ECO)/layout
ECO_LAYOUT_INPUTS = flow/clear_strobe_eco.tcl flow/eco_route.tcl flow/clock_domains.tcl scripts/spare_queries.tcl eco/used_spares.csv

# The router's result depends on its thread count, so the change routes on a
# fixed count whatever THREADS is.
ECO_ROUTE_THREADS = 8

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT)/final.def

$(STAMPS)/eco.sha: $(FLOW_BUILD)/final.def FORCE
	$(call hash_inputs,$(FLOW_BUILD)/final.def $(STAGES)/6_final.odb $(ECO_LAYOUT_INPUTS))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/eco.odb &: $(STAMPS)/eco.sha
	rm -rf $(ECO_STAGES_22) $(ECO_LAYOUT)
	mkdir -p $(ECO_STAGES_22) $(ECO_LAYOUT)
	ECO_START=$(STAGES)/6_final.odb ECO_OUT=$(ECO_STAGES_22)/6_1_fill.odb ECO_REPORTS=$(ECO_LAYOUT) \
	  ECO_USED=$(ECO_LAYOUT)/used_spares.csv ECO_THREADS=$(ECO_ROUTE_THREADS) \
	  $(LAYOUT_SCRIPT) flow/clear_strobe_eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -5 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep "^eco:" $(ECO_LAYOUT)/eco.log | grep -v "^eco: net "
	diff $(ECO_LAYOUT)/used_spares.csv eco/used_spares.csv
	cp $(STAGES)/6_final.sdc $(ECO_STAGES_22)/6_1_fill.sdc
	cp $(STAGES)/6_final.sdc $(ECO_STAGES_22)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 || { tail -5 $(ECO_LAYOUT)/final.log; exit 1; }
	cp $(ECO_STAGES_22)/6_1_fill.odb $(ECO_LAYOUT)/eco.odb
	cp $(ECO_STAGES_22)/6_final.def $(ECO_LAYOUT)/final.def
	cp $(ECO_STAGES_22)/6_final.gds $(ECO_LAYOUT)/final.gds

# SYNTHESIS OF THE PATCHED COPY
# The netlist that the ECO's sign-off proves the layout against.
.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(DESIGN_NAME).v

$(ECO)/synth/$(DESIGN_NAME).v: $(ECO)/design.json tools/synth.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO)/synth
	$(SYNTHESIZE) $(DESIGN_NAME) $(ECO)/files.f $(ECO)/synth constraints/func.sdc record > $(ECO)/synth/synth.log 2>&1 || (tail -20 $(ECO)/synth/synth.log; exit 1)
	@grep "FLOW-040" $(ECO)/synth/synth.log

# RELEASE 2.1'S DATABASE
# The change starts from release 2.1's routed database as make rebuilds it.
# Its final DEF must equal that of release 2.1's release run (run 31, commit
# 40f66b4) byte for byte, so that no cell under the new masks has moved.
RELEASE_21_DEF_SHA256 = d42c11e6f752e3d3ee7bd91a55c83c542b2f84285b0721a0dc2e149d2ce48fbd

.PHONY: release-2.1-def release-2.1-def-fault
release-2.1-def: $(FLOW_BUILD)/final.def
	echo "$(RELEASE_21_DEF_SHA256)  $<" | sha256sum --check

# The same comparison on the changed DEF must fail.
release-2.1-def-fault: $(ECO_LAYOUT)/final.def
	! echo "$(RELEASE_21_DEF_SHA256)  $<" | sha256sum --check

# SIGN-OFF
# Release 2.2 on both cell Liberty revisions, as release 2.1 was, then the
# project's own scripts on the changed database and sources, and the antenna
# decks on its GDS.
ECO_SIGNOFFS = dab_demod_release22 dab_demod_release22_kit
ECO_DESIGN_FILES = $(call design_files,$(ECO)/design.json)

.PHONY: signoff eco-scripts signoff-ci-eco
signoff: release-2.1-def power-sources eco-layout eco-synth eco-source
	status=0; \
	( $(call signoff_passes,$(ECO_SIGNOFFS)) ) || status=1; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	$(MAKE) --no-print-directory -j 2 antenna-check ANTENNA=$(ECO)/antenna ANTENNA_GDS=$(ECO_LAYOUT)/final.gds || status=1; \
	exit $$status

# Scan shift through the longer chain, the reset run on the patched RTL, both
# clock controllers, the clock trees on both revisions, the clock nets across
# the middle SRAM row, the floorplan check and spare list with the used
# spares (flow/spares_eco.mk), the idle power on both revisions, and the
# equivalence proof of the changed layout against the patched RTL.
eco-scripts: eco-layout eco-source
	status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(ECO_STAGES_22)/6_final.odb SCAN_BUILD=$(ECO)/scan || status=1; \
	$(MAKE) --no-print-directory reset-sim DESIGN_FILES="$(ECO_DESIGN_FILES)" TESTS_BUILD=$(ECO)/v || status=1; \
	$(MAKE) --no-print-directory occ-sim || status=1; \
	$(MAKE) --no-print-directory occ-sim-bound || status=1; \
	$(MAKE) --no-print-directory clock-check-revisions CLOCK_REVISIONS=$(ECO)/clock-revisions \
	  CLOCK_REVISIONS_LAYOUT=$(ECO_LAYOUT)/final.def CLOCK_REVISIONS_STAGE=$(ECO_STAGES_22)/6_final || status=1; \
	$(MAKE) --no-print-directory clock-crossings CROSSINGS_DEF=$(ECO_STAGES_22)/6_final.def CROSSINGS_STAGE=release-2.2 || status=1; \
	$(MAKE) --no-print-directory check-floorplan-eco || status=1; \
	$(MAKE) --no-print-directory spares-eco || status=1; \
	$(MAKE) --no-print-directory power-idle-eco || status=1; \
	$(MAKE) --no-print-directory equivalence-release22 || status=1; \
	exit $$status

# Idle power of the changed layout on both revisions.
.PHONY: power-idle-eco
power-idle-eco: power-idle-window eco-layout eco-synth eco-source
	signoff run signoff/dab_demod_release22_idle.toml --only power -j $(THREADS) --out $(ECO)/power-idle-platform
	signoff run signoff/dab_demod_release22_kit_idle.toml --only power -j $(THREADS) --out $(ECO)/power-idle-kit

# The patched copy's design file and bench, as continuous integration runs them.
signoff-ci-eco: eco-source
	signoff run signoff/dab_demod_release22.toml --only design,bench -j $(THREADS) --out build/signoff-ci-eco
