# release 3.0: power recovery of the 106.25 GBd block, release 1.1's function at 903 ps

# the revision's copy of the sources, made from release 1.1's; only the revision's levels read it
LP_SRC := build/lp/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_DESIGNS := $(LP_SRC)/designs/ffe_half_lp.json $(LP_SRC)/designs/txffe_lp.json

$(LP_SRC)/stamp: $(ECO_DESIGN) $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/designs
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb sim $(LP_SRC)
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	sed -i -E 's#^$(ECO_SRC)/#$(LP_SRC)/#' $(LP_SRC)/tb/files.f
	touch $@

$(LP_SRC)/designs/%_lp.json: designs/%_lp.json $(LP_SRC)/stamp eco/relocate.py
	python3 eco/relocate.py $< $@.tmp $(LP_SRC)/ rtl/ tb/ sim/
	mv $@.tmp $@

.PHONY: lp-sources
lp-sources: $(LP_DESIGNS)
