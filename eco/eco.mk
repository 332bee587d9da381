# ECO SOURCES
# Each ECO's RTL and test changes are a patch on the frozen sources. make
# copies rtl/, tb/ and model/ to build/eco_REV/src and applies eco/REV.patch
# there, so the frozen files stay as they are.
#
# A patch is generated, not edited. Copy rtl/, tb/ and model/ of the frozen
# revision to a/ and to b/, change b/, and write the patch from the two without
# time stamps, so that it changes only when the sources do:
#   diff -ruN a b | sed -E 's#^(---|\+\+\+) ([ab]/[^\t]*)\t.*#\1 \2#' > eco/eco_b.patch
ECO_SOURCES := $(shell git ls-files rtl tb model 2>/dev/null)

# The stem is the patch's own name (eco_a, eco_b), so that eco/eco_b.patch
# lands in build/eco_b/src.
build/%/src/applied: $(call content,eco/%.patch $(ECO_SOURCES))
	rm -rf build/$*/src && mkdir -p build/$*/src
	cp -r rtl tb model build/$*/src/
	patch -p1 --no-backup-if-mismatch -d build/$*/src < eco/$*.patch > build/$*/patch.log 2>&1 || \
		{ cat build/$*/patch.log; exit 1; }
	touch $@

.PHONY: eco-sources
eco-sources: $(patsubst eco/%.patch,build/%/src/applied,$(wildcard eco/*.patch))
