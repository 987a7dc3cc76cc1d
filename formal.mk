# equivalence proofs of the mutants that the bench cannot catch
PROOFS = slicer_framer accum_threshold sram_2p_256x32 corr_lane reg_port
PROOF_SECONDS = 600

# Modules changed in release 2.0 against their release 1.2 sources (commit
# a8e1c31), read from git into the build folder. Their new clock gates take
# the proof to a sequential miter from a common reset. A functional mend made
# since then is applied to the release source from formal/NAME_release.patch,
# so that the proof still covers the clock gates alone.
RELEASE_PROOFS = axis_out corr_lane peak_select reg_file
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
	mkdir -p build/formal/release; \
	for unit in $(RELEASE_PROOFS); do \
	  log=build/formal/$${unit}_release.log; \
	  if git show $(RELEASE_1_2):rtl/$$unit.v >build/formal/release/$$unit.v 2>$$log && \
	      { [ ! -f formal/$${unit}_release.patch ] || \
	        patch -s build/formal/release/$$unit.v formal/$${unit}_release.patch >>$$log 2>&1; } && \
	      sed "s/^module $$unit /module $${unit}_release /" build/formal/release/$$unit.v \
	        >build/formal/release/$${unit}_release.v && \
	      grep -q "^module $${unit}_release " build/formal/release/$${unit}_release.v && \
	      (cd formal && timeout -k 10 $(PROOF_SECONDS) sby -f -d ../build/formal/$${unit}_release $${unit}_gating.sby) >>$$log 2>&1; then \
	    echo "equivalence of $$unit to release 1.2: PASS"; \
	  else \
	    echo "equivalence of $$unit to release 1.2: FAIL, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
