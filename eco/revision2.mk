# Revision 2 of the top: a metal-only change on the routed, filled layout of release 1.1

# Patched sources
# The revision's RTL and testbench changes are patches, applied to a copy of rtl/ and tb/. The released
# files stay as they are, so the 1.1 layout is still built from them.
REV2 = $(B)/revision2
REV2_SRC = $(REV2)/src
REV2_PATCHES = eco/revision2_rtl.patch $(wildcard eco/revision2_bench.patch)

$(REV2)/src.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(REV2_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*)

$(REV2_SRC)/applied: $(REV2)/src.sha
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do patch --quiet --batch -p1 -d $(REV2_SRC) -i $(CURDIR)/$$patch || exit 1; done
	touch $@

revision2-src: $(REV2_SRC)/applied ;

# Base layers of release 1.1
# The change is made on a rebuilt 1.1 database, which can differ from the taped-out layout (one cell placed
# elsewhere at another thread count or tool version) and holds no Activ fill. Each level's GDS must therefore
# match the release's layer digests before the change starts from it.
REV2_BASE_GDS = $(B)/frp_partition/final.gds $(B)/frp_top/final.gds

$(REV2)/base_layers.txt: $(REV2_BASE_GDS) eco/release_1_1_layers.txt scripts/layer_digest.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) scripts/layer_digest.py compare eco/release_1_1_layers.txt $(REV2_BASE_GDS) -o $@

.PHONY: revision2-base
revision2-base: $(REV2)/base_layers.txt ;
