# Release proof of the AXI response valids

FORMAL_OUT := $(BUILD_DIR)/formal
FORMAL_FAULTS := $(patsubst tests/faults/axi_release/%.patch,%,$(sort $(wildcard tests/faults/axi_release/*.patch)))

.PHONY: axi-release-proof axi-release-proof-fault

# Prove and cover on the RTL of a folder: $(call release_proof,RTL_DIR,OUT_DIR)
# Only a proof and a cover that both end in PASS count.
release_proof = rm -rf $(2) && mkdir -p $(2) && \
  sed 's|^\.\./\.\./rtl/|$(abspath $(1))/|; s|^axi_release_proof.sv|$(abspath tests/formal)/axi_release_proof.sv|' \
  tests/formal/axi_release.sby > $(2)/axi_release.sby && \
  { sby -f $(2)/axi_release.sby > $(2)/sby.log 2>&1; echo $$? > $(2)/status; }

axi-release-proof: tests/formal/axi_release.sby tests/formal/axi_release_proof.sv
	@echo "axi-release-proof: proving the response valids' clear and release on rtl/"
	@$(call release_proof,rtl,$(FORMAL_OUT)/rtl)
	@grep -E 'summary: (engine|  reached|  unreached)|DONE' $(FORMAL_OUT)/rtl/sby.log
	@grep -q 'axi_release_prove\] DONE (PASS, rc=0)' $(FORMAL_OUT)/rtl/sby.log && \
	  grep -q 'axi_release_cover\] DONE (PASS, rc=0)' $(FORMAL_OUT)/rtl/sby.log && \
	  [ "$$(cat $(FORMAL_OUT)/rtl/status)" = 0 ] || { echo "axi-release-proof: FAILED"; false; }
	@echo "axi-release-proof: passed, both assertions proved and both covers reached"

# Each planted design fault must fail the proof on its named assertion
axi-release-proof-fault: $(FORMAL_FAULTS:%=axi-release-fault-%)
	@echo "axi-release-proof-fault: all $(words $(FORMAL_FAULTS)) faults failed the proof, as they must"

axi-release-fault-%: tests/faults/axi_release/%.patch tests/formal/axi_release.sby tests/formal/axi_release_proof.sv
	@rm -rf $(FORMAL_OUT)/fault-$* && mkdir -p $(FORMAL_OUT)/fault-$* && cp -r rtl $(FORMAL_OUT)/fault-$*/
	@patch -s -p1 -d $(FORMAL_OUT)/fault-$* < $<
	@$(call release_proof,$(FORMAL_OUT)/fault-$*/rtl,$(FORMAL_OUT)/fault-$*/proof)
	@named=$$(sed -n 's/^Assertion: //p' $<); log=$(FORMAL_OUT)/fault-$*/proof/sby.log; \
	  if ! grep -q 'axi_release_prove\] DONE (FAIL, rc=2)' $$log; then \
	    grep -E 'DONE|ERROR' $$log; echo "axi-release-proof-fault: $* FAILED, the proof did not fail"; false; \
	  elif [ -z "$$named" ] || ! grep -qE "Assert failed in axi_release_proof: $$named$$" $$log; then \
	    grep -E 'Assert failed' $$log; echo "axi-release-proof-fault: $* FAILED, expected assertion $$named to fail"; false; \
	  else \
	    echo "axi-release-proof-fault: $* fails the proof on" $$named; \
	  fi
