# BENCH CPU TIME WITH MUTANTS
# Every run of a level's bench is timed plain and with each mutant of the sample selected, on the
# mutated netlist of a mutants folder of the sign-off. The samples are spread over the modules of the
# draw. In R58's draw the top's holds 6, 10 and 105, which survive the top bench, and 8 and 17, which it
# catches; the partition's holds 17 and 109, which its bench catches.
# Runs go one at a time on the core listed, or side by side with one on each of several cores.
BENCH_CPU_OUT ?= build/bench_cpu
BENCH_CPU_CORES ?= 1
BENCH_DESIGN_TOP ?= design.json
BENCH_DESIGN_SITE ?= designs/dpc_site.json
BENCH_MUTANTS_TOP ?= build/signoff/dpc_top/mutants
BENCH_MUTANTS_SITE ?= build/signoff/dpc_site/mutants
BENCH_SAMPLE_TOP ?= 0 2 6 8 10 16 17 18 26 29 96 105
BENCH_SAMPLE_SITE ?= 0 3 5 8 12 15 16 17 29 103 106 109

.PHONY: bench-cpu-mutants-top bench-cpu-mutants-site bench-readout-fail-demo

bench-cpu-mutants-top:
	python3 tests/bench/cpu_times.py --design $(BENCH_DESIGN_TOP) --out $(BENCH_CPU_OUT)/dpc_top_mutants \
	  --mutants $(BENCH_MUTANTS_TOP) --mutant $(BENCH_SAMPLE_TOP) --cores $(BENCH_CPU_CORES) \
	  --table $(BENCH_CPU_OUT)/dpc_top_mutants.txt

bench-cpu-mutants-site:
	python3 tests/bench/cpu_times.py --design $(BENCH_DESIGN_SITE) --out $(BENCH_CPU_OUT)/dpc_site_mutants \
	  --mutants $(BENCH_MUTANTS_SITE) --mutant $(BENCH_SAMPLE_SITE) --cores $(BENCH_CPU_CORES) \
	  --table $(BENCH_CPU_OUT)/dpc_site_mutants.txt

# READOUT CHECK FAIL DEMO
# The partition bench's readout_overlap run feeds the readout check two readouts due 14 cycles apart
# and must fail on exactly that.
bench-readout-fail-demo:
	python3 tests/bench/readout_fail_demo.py --design $(BENCH_DESIGN_SITE) --out $(BENCH_CPU_OUT)/readout_demo
