# testbench runs of the ECO design, on patched copies of the RTL and the testbench

# keep the default goal of the Makefile that includes this file, wherever the include stands
eco_default_goal := $(.DEFAULT_GOAL)

ECO ?= build/eco
ECO_PATCHES ?= eco/seed_rule.patch eco/bench.patch
ECO_CASES := tests/cases/eco_seed

.PHONY: eco-bench

# The cases folder is given to every run, the earlier ones included, since their expected
# output follows the seed rule. A run passes when the simulator exits 0 and its last line is
# BENCH PASS. The workload's event time must meet 300 + 1024 / L cycles.
eco-bench:
	rm -rf $(ECO)/src $(ECO)/logs
	mkdir -p $(ECO)/src/tests $(ECO)/logs
	cp -r rtl tb $(ECO)/src/
	cp -r tests/cases $(ECO)/src/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO)/src < $$patch || exit 1; done
	cd $(ECO)/src && { ls rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv; cat tb/bench.f; } > files.f
	cd $(ECO)/src && cat tb/runs.txt tb/runs_eco.txt > runs.txt
	cd $(ECO)/src && status=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+test=//; s/ .*//'); \
	    log=../logs/run.$$name.log; \
	    start=$$(date +%s); \
	    $(CURDIR)/tools/simulate.sh files.f cfe_top_tb $$log $$args +cases=$(ECO_CASES) +period_ns=1 < /dev/null; \
	    code=$$?; \
	    verdict=$$(grep -v '^FIGURE ' $$log | tail -1); \
	    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	      verdict="BENCH FAIL"; status=1; \
	    fi; \
	    printf '%-24s %-12s %s s\n' "$$name" "$$verdict" "$$(( $$(date +%s) - start ))"; \
	  done < runs.txt; \
	  cycles=$$(sed -n 's/^FIGURE event_cycles //p' ../logs/run.workload.log | tail -1); \
	  lanes=$$(sed -n 's/^FIGURE lanes //p' ../logs/run.workload.log | tail -1); \
	  if [ -z "$$cycles" ] || [ -z "$$lanes" ]; then \
	    echo "event time: no figure in the workload run"; status=1; \
	  else \
	    budget=$$((300 + 1024 / lanes)); \
	    echo "event time $$cycles cycles against $$budget cycles (L = $$lanes)"; \
	    awk "BEGIN { exit !($$cycles <= $$budget) }" || status=1; \
	  fi; \
	  exit $$status

.DEFAULT_GOAL := $(eco_default_goal)
