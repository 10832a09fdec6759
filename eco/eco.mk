# Release 1.3: a metal-only change on release 1.2's top

ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES_STAMP := $(ECO_SRC)/.stamp-$(call hash_of,$(ECO_PATCHES) designs/pid_top.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh))

.PHONY: eco-sources

# Copy the RTL, the bench and the design file, apply the change's patches to the copy and point the
# copied design file at it. The models of the macros stay where they are.
eco-sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"tb/pid_|"$(ECO_SRC)/tb/pid_|g' -e 's|"tb"|"$(ECO_SRC)/tb"|g' \
	  designs/pid_top.json > $(ECO_SRC)/designs/pid_top.json
	! grep -E '"(rtl|tb)/pid_' $(ECO_SRC)/designs/pid_top.json
	touch $@
