# Final revision's testbench: every run with the bound checkers, and the compacted issue interval
# of both revisions

# The base figure comes from the final testbench on the base RTL, from a folder whose rtl/ is the
# base's and whose tb/ is the patched copy.
BASE_BENCH := $(FINAL)/base_bench

.PHONY: final-bench compact-interval
final-bench: $(FINAL)/src.done
	@mkdir -p $(FINAL)/bench
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(abspath $(FINAL))/bench/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	  (cd $(FINAL_SRC) && $(call SIM_RUN,tb/bench.f,cabrera_exu_tb) $$(echo $$run | tr ',' ' ')) > $$log 2>&1; \
	  if tail -1 $$log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then echo "PASS final-bench $$run"; \
	  else echo "FAIL final-bench $$run: $$(grep -m1 'BENCH FAIL' $$log)"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

compact-interval: $(FINAL)/src.done
	@mkdir -p $(BASE_BENCH)
	@ln -sfn $(CURDIR)/rtl $(BASE_BENCH)/rtl
	@ln -sfn $(CURDIR)/model $(BASE_BENCH)/model
	@ln -sfn $(abspath $(FINAL_SRC))/tb $(BASE_BENCH)/tb
	(cd $(FINAL_SRC) && $(call SIM_RUN,tb/bench.f,cabrera_exu_tb) +test=compaction) > $(FINAL)/compact_final.log 2>&1
	(cd $(BASE_BENCH) && $(call SIM_RUN,tb/bench.f,cabrera_exu_tb) +test=compaction +revision=base) > $(FINAL)/compact_base.log 2>&1
	@tail -1 $(FINAL)/compact_final.log | grep -qx "BENCH PASS" && tail -1 $(FINAL)/compact_base.log | grep -qx "BENCH PASS"
	@echo "final revision: $$(grep -m1 '^FIGURE compact_issue_interval' $(FINAL)/compact_final.log)"
	@echo "base revision:  $$(grep -m1 '^FIGURE compact_issue_interval' $(FINAL)/compact_base.log)"
