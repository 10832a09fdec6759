# Base digest and metal-only GDS comparison

DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The digest of revision 3's base is written when that base is released. A change may name the digest
# of its own base.
DIGEST_FILE ?= eco/base_digest.txt
DIGEST_BUILD ?= build
DIGEST_RUN = $(DIGEST_PYTHON) scripts/base_digest.py
DIGEST_INPUTS := $(foreach level,pid_slice pid_top,flow/$(level)/final/$(level).gds flow/$(level)/final/$(level).def)
DIGEST_BAD := build/eco/digest_bad

GDS_BASE ?= build/flow/pid_top/final/pid_top.gds
GDS_CHANGED ?= build/flow/pid_top_eco/final/pid_top.gds
GDS_REPORT ?= build/eco/gds_compare.txt
GDS_BAD := build/eco/gds_compare_bad

.PHONY: eco-digest eco-digest-check eco-digest-bad eco-gds-compare eco-gds-compare-bad

# Write the digest anew only for a new base, from the build that the base's figures came from.
eco-digest:
	$(DIGEST_RUN) --build-root $(DIGEST_BUILD) --write $(DIGEST_FILE)

eco-digest-check:
	$(DIGEST_RUN) --build-root $(DIGEST_BUILD) --check $(DIGEST_FILE)

# Link a build folder to the digest's inputs but one, which the caller writes; arguments: folder, file left out.
define digest_root
	rm -rf $(1)
	for file in $(filter-out $(2),$(DIGEST_INPUTS)); do \
	  mkdir -p $(1)/$$(dirname $$file) && ln -s $(abspath $(DIGEST_BUILD))/$$file $(1)/$$file || exit 1; \
	done
	mkdir -p $(1)/$(dir $(2))
endef

# Run the check on a folder that must fail on one line alone; arguments: folder, line's key, what changed.
# It checks against a digest that eco-digest-bad writes from DIGEST_BUILD itself, so the other lines pass.
DIGEST_SELF := $(DIGEST_BAD)/digest.txt
define digest_must_fail
	if $(DIGEST_RUN) --build-root $(1) --check $(DIGEST_SELF) > $(1).log 2>&1; then \
	  echo "eco-digest-check passed $(3)"; exit 1; \
	fi
	grep "^differs: $(2):" $(1).log
	test $$(grep -c "^differs:" $(1).log) -eq 1 || { grep "^differs:" $(1).log; \
	  echo "eco-digest-check found more than $(3)"; exit 1; }
	@echo "eco-digest-check rejected $(3), as it must"
endef

# The check must pass the build against its own digest, and fail on the top's DEF with one cell moved
# east by a site and on the top's GDS rewritten with one Metal3 shape moved east by 10 nm.
eco-digest-bad:
	rm -rf $(DIGEST_BAD)
	mkdir -p $(DIGEST_BAD)
	$(DIGEST_RUN) --build-root $(DIGEST_BUILD) --write $(DIGEST_SELF)
	$(DIGEST_RUN) --build-root $(DIGEST_BUILD) --check $(DIGEST_SELF) | tail -1
	$(call digest_root,$(DIGEST_BAD)/def,flow/pid_top/final/pid_top.def)
	awk '/^COMPONENTS / { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  components && !moved && $$1 == "-" && $$4 == "+" && $$5 == "PLACED" && $$6 == "(" { $$7 += 480; moved = 1 } \
	  { print } END { exit !moved }' $(DIGEST_BUILD)/flow/pid_top/final/pid_top.def > $(DIGEST_BAD)/def/flow/pid_top/final/pid_top.def
	test $$(diff $(DIGEST_BUILD)/flow/pid_top/final/pid_top.def $(DIGEST_BAD)/def/flow/pid_top/final/pid_top.def | grep -c '^>') -eq 1
	$(call digest_must_fail,$(DIGEST_BAD)/def,pid_top def placement,a top DEF with one cell moved)
	$(call digest_root,$(DIGEST_BAD)/gds,flow/pid_top/final/pid_top.gds)
	$(DIGEST_PYTHON) scripts/alter_gds.py --in $(DIGEST_BUILD)/flow/pid_top/final/pid_top.gds \
	  --out $(DIGEST_BAD)/gds/flow/pid_top/final/pid_top.gds --move-shape 30/0 --dx 0.01
	$(call digest_must_fail,$(DIGEST_BAD)/gds,pid_top gds 30/0,a top GDS with one Metal3 shape moved)

eco-gds-compare:
	@mkdir -p $(dir $(GDS_REPORT))
	$(DIGEST_PYTHON) scripts/compare_gds_layers.py --base $(GDS_BASE) --changed $(GDS_CHANGED) --report $(GDS_REPORT)

# The comparison must fail on a copy of the base top with its lowest logic cell moved east by one site.
eco-gds-compare-bad:
	rm -rf $(GDS_BAD)
	mkdir -p $(GDS_BAD)
	$(DIGEST_PYTHON) scripts/alter_gds.py --in $(GDS_BASE) --out $(GDS_BAD)/pid_top_moved.gds \
	  --move-instance 'sg13g2_(?!fill|decap|antenna|tap).*' --dx 0.48 | tee $(GDS_BAD)/alter.log
	if $(MAKE) --no-print-directory eco-gds-compare GDS_CHANGED=$(GDS_BAD)/pid_top_moved.gds \
	  GDS_REPORT=$(GDS_BAD)/report.txt > $(GDS_BAD)/compare.log 2>&1; then \
	  echo "eco-gds-compare passed a top with a standard cell moved"; exit 1; \
	fi
	grep -m2 "cell pid_top: instance sg13g2_.* only in the" $(GDS_BAD)/compare.log
	grep "^FAIL: 2 changes off the metal and via layers" $(GDS_BAD)/compare.log
	@echo "eco-gds-compare rejected a top with a standard cell moved by one site, as it must"
