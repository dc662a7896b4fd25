# release 2.1: per-lane error insertion, a metal-only ECO on the grade base's routed top

# second patched copy, made from release 1.1's with the model; only txffe_g112_eco reads it
ERR_SRC := build/eco_err/src
ERR_PATCHES := $(sort $(wildcard eco/err_insert/*.patch))
ERR_DESIGN := $(ERR_SRC)/designs/txffe_g112_eco.json

$(ERR_DESIGN): designs/txffe_g112_eco.json $(ECO_DESIGN) $(ERR_PATCHES) eco/relocate.py $(wildcard model/*.py)
	rm -rf $(ERR_SRC)
	mkdir -p $(ERR_SRC)/designs
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb model $(ERR_SRC)
	for patch in $(ERR_PATCHES); do patch -s -p1 -d $(ERR_SRC) < $$patch || exit 1; done
	sed -i -E 's#^$(ECO_SRC)/#$(ERR_SRC)/#' $(ERR_SRC)/tb/files.f
	python3 eco/relocate.py $< $@.tmp $(ERR_SRC)/ rtl/ tb/ model/
	mv $@.tmp $@

.PHONY: err-sources
err-sources: $(ERR_DESIGN)
