# equivalence proofs of the mutants that the bench cannot catch
PROOFS = slicer_framer accum_threshold sram_2p_256x32 corr_lane reg_port
PROOF_SECONDS = 600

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
	exit $$status
