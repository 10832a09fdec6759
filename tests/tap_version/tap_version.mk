# TAP run against the IDCODE version of the RTL

.PHONY: tap-version tap-version-bad

TAP_VERSION_OUT := build/checks/tap_version
TAP_VERSION_BAD := build/checks/tap_version_bad

# the bench's TAP run on rtl/
tap-version:
	tests/tap_version/run.sh --rtl rtl --out $(TAP_VERSION_OUT)

# The same run must fail on a copy of rtl/ whose IDCODE version is still release 1.3's (2), because the
# bench keeps its own expected IDCODE.
tap-version-bad:
	rm -rf $(TAP_VERSION_BAD)
	mkdir -p $(TAP_VERSION_BAD)
	cp -r rtl $(TAP_VERSION_BAD)/rtl
	sed -i "s/assign version = 4'h3;/assign version = 4'h2;/" $(TAP_VERSION_BAD)/rtl/pid_idcode_fields.sv
	test $$(diff -r rtl $(TAP_VERSION_BAD)/rtl | grep -c '^>') -eq 1
	if tests/tap_version/run.sh --rtl $(TAP_VERSION_BAD)/rtl --out $(TAP_VERSION_BAD)/run > $(TAP_VERSION_BAD)/run.log 2>&1; then \
	  cat $(TAP_VERSION_BAD)/run.log; echo "tap-version passed an RTL that gives IDCODE version 2"; exit 1; \
	fi
	grep -m1 -E "IDCODE 25049001 after reset, expected 35049001" $(TAP_VERSION_BAD)/run.log
	@echo "tap-version rejected an RTL that gives IDCODE version 2, as it must"
