# equivalence proofs of the mutants that the bench cannot catch
PROOFS = slicer_framer accum_threshold sram_2p_256x32 corr_lane reg_port
PROOF_SECONDS = 600

# equivalence of changed modules to release 1.2, whose sources are those of
# commit a8e1c31, read from git into the build folder
EQUIV_PROOFS = peak_select
RELEASE_1_2 = a8e1c31

.PHONY: proofs

# Every proof runs under its own time limit. A proof that fails, runs out of
# time or does not start fails the target, and so does the bench check of the
# sram proof's assumption.
proofs:
	@mkdir -p build/formal
	@status=0; \
	for unit in $(PROOFS); do \
	  log=build/formal/$$unit.log; \
	  if python3 formal/mutate.py $$unit build/formal/mutants/$$unit >$$log 2>&1 && \
	      (cd formal && timeout -k 10 $(PROOF_SECONDS) sby -f -d ../build/formal/$$unit $$unit.sby) >>$$log 2>&1; then \
	    echo "proof $$unit: PASS"; \
	  else \
	    echo "proof $$unit: FAIL, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	formal/search_update_check.sh || status=1; \
	mkdir -p build/formal/release_1_2; \
	for unit in $(EQUIV_PROOFS); do \
	  log=build/formal/$${unit}_eqy.log; \
	  if git show $(RELEASE_1_2):rtl/$$unit.v >build/formal/release_1_2/$$unit.v 2>$$log && \
	      (cd formal && timeout -k 10 $(PROOF_SECONDS) eqy -f -j 3 -d ../build/formal/$${unit}_eqy $$unit.eqy) >>$$log 2>&1 && \
	      grep -q "Successfully proved designs equivalent" $$log; then \
	    echo "equivalence $$unit to release 1.2: PASS"; \
	  else \
	    echo "equivalence $$unit to release 1.2: FAIL, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
