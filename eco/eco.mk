# release 1.1: the register front end's reset ECO on release 1.0's routed top

# patched copy of the sources
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/designs/txffe.json

$(ECO_DESIGN): designs/txffe.json $(ECO_PATCHES) eco/relocate.py $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(ECO_SRC)/designs/txffe.json $@.tmp $(ECO_SRC)/
	mv $@.tmp $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)
