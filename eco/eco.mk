# RELEASE 2.2
# A metal-only change on release 2.1's routed database. rtl/, tb/ and the
# layout scripts stay as release 2.1 has them, so that make rebuilds its
# database. eco/rtl.patch and eco/bench.patch apply to a copy of rtl/, tb/ and
# design.json, and that copy's design file names the copied sources.
ECO = build/release-2.2
ECO_SOURCE = $(ECO)/source
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)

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
