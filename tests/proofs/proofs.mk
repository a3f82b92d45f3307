# MUTANT PROOFS
PROOF_BUILD ?= build/proofs
PROOF_TIMEOUT ?= 1800

.PHONY: proofs proof-mutant-top-93 proof-mutant-top-6 proof-mutant-top-104 proof-mutant-site-106

proofs: proof-mutant-top-93 proof-mutant-top-6 proof-mutant-top-104 proof-mutant-site-106

# Arguments: proof, task, status and exit code that pass
# A time-out, an error or an undecided engine leaves another status, so the target fails.
define sby_task
	@echo "$(1) $(2): running, log in $(PROOF_BUILD)/$(1)/$(2).log"
	@cd $(PROOF_BUILD)/$(1) || exit 1; \
	start=$$(date +%s); \
	timeout $(PROOF_TIMEOUT) sby -f $(1).sby $(2) > $(2).log 2>&1; code=$$?; \
	result=$$(cut -d ' ' -f 1 $(1)_$(2)/status 2>/dev/null); \
	grep -E 'summary: +(engine_|failed assertion)' $(2).log | sed 's/^SBY [0-9:]* //'; \
	echo "$(1) $(2): $${result:-no status}, exit code $$code, $$(( $$(date +%s) - start )) s"; \
	if [ "$$result" != "$(3)" ] || [ "$$code" != "$(4)" ]; then \
	    tail -n 20 $(2).log; echo "$(1) $(2): failed, $(3) with exit code $(4) expected"; exit 1; \
	fi
endef

# Each proof generates its shadow module from the RTL, proves the mutant harmless and then shows on a
# weakened assumption or property, or on a faulty copy, that the same setup finds a counterexample.
proof-mutant-top-93 proof-mutant-top-6 proof-mutant-top-104: proof-mutant-top-%:
	rm -rf $(PROOF_BUILD)/mutant_top_$*
	python3 tests/proofs/mutant_top_$*/shadow.py --rtl rtl --out $(PROOF_BUILD)/mutant_top_$*
	cp tests/proofs/mutant_top_$*/mutant_top_$*.sby tests/proofs/mutant_top_$*/mutant_top_$*.sv $(PROOF_BUILD)/mutant_top_$*/
	$(call sby_task,mutant_top_$*,prove,PASS,0)
	$(call sby_task,mutant_top_$*,fail,FAIL,2)

# The newer proofs finish in seconds, so a few minutes bound them.
proof-mutant-top-104 proof-mutant-site-106: PROOF_TIMEOUT = 300

# The spacing of peak readouts is proved on the correlator and loop together, then assumed where the
# mutant's CORDIC is compared with the original's. Each has its failing task.
proof-mutant-site-106:
	rm -rf $(PROOF_BUILD)/mutant_site_106
	python3 tests/proofs/mutant_site_106/shadow.py --rtl rtl --out $(PROOF_BUILD)/mutant_site_106
	cp tests/proofs/mutant_site_106/mutant_site_106.sby tests/proofs/mutant_site_106/mutant_site_106.sv \
	    tests/proofs/mutant_site_106/peak_spacing.sv $(PROOF_BUILD)/mutant_site_106/
	$(call sby_task,mutant_site_106,spacing,PASS,0)
	$(call sby_task,mutant_site_106,spacing_fail,FAIL,2)
	$(call sby_task,mutant_site_106,prove,PASS,0)
	$(call sby_task,mutant_site_106,fail,FAIL,2)
