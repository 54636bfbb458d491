# ECO 1
# The base's RTL, scripts and database stay as they are. The patches of eco/eco1 are applied
# in order to a copy of the sources under build/eco1/src, which the ECO's synthesis, its
# sign-off and its own checks read.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/eco1/spec.patch eco/eco1/rtl.patch eco/eco1/bench.patch)
ECO1_COPIED := design.json $(shell git ls-files rtl tb model tests doc 2>/dev/null)

.PHONY: eco1-src

$(ECO1)/src.stamp: $(ECO1_PATCHES) $(ECO1_COPIED) eco/rebase_design.py FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; \
	done
	python3 eco/rebase_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

eco1-src: $(ECO1)/design.json
