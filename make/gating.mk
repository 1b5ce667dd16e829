# ============================================================================
# gating.mk
# White-box check of the clock gates
# ============================================================================

GATING_OUT      ?= build/gating
GATING_RTL      ?= $(RTL_DIR)
GATING_CHECKER   = tb/rja_gating_assertions.sv
GATING_FORMS     = tests/cases/gating_forms
GATING_MUTANTS   = tests/cases/gating_mutants

# The design and bench files of design.json, with the RTL read from
# GATING_RTL, so that a patched copy is what runs
GATING_FILES = $(shell $(PYTHON_EXE) -c "import json; design = json.load(open('design.json')); \
                 print(' '.join([name.replace('rtl/', '$(GATING_RTL)/', 1) for name in design['files']] + \
                 design['bench']['files']))") \
               $(GATING_CHECKER) $(CELL_MODELS) $(SRAM_MODELS)

# Every run of design.json, its plusargs joined by commas
GATING_RUNS ?= $(shell $(PYTHON_EXE) -c "import json; \
                 print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")

GATING_SIM = $(subst {top},inverell_rja_tb,$(subst {files},$(GATING_FILES),$(subst {plusargs},$$plusargs,$(CHECK_SIM))))

# ----------------------------------------------------------------------------
# Verdict of the runs
# ----------------------------------------------------------------------------

# Reads the logs of the runs. A run passes only with the bench's own
# verdict and the checker's counts, a clause fails on any failure and on
# no evaluation over all runs, and a bank fails if it never loaded.
define gating_verdict
FNR == 1 {
  run = FILENAME
  sub(/^.*\//, "", run)
  sub(/\.log$$/, "", run)
  runs[++run_count] = run
}
$$0 == "BENCH PASS" {
  passed[run] = 1
}
/^BENCH FAIL/ {
  ended[run] = $$0
}
/^gating [^:]*: [0-9]+ evaluations/ {
  counted[run] = 1
  text = substr($$0, 8)
  cut = index(text, ": ")
  clause = substr(text, 1, cut - 1)
  if (!(clause in known)) {
    known[clause] = 1
    clauses[++clause_count] = clause
  }
  parts = split(substr(text, cut + 2), part, ", ")
  for (i = 1; i <= parts; i++) {
    split(part[i], word, " ")
    total[clause, word[2]] += word[1]
    if (word[2] == "evaluations")
      by_run[clause, run] = word[1]
  }
}
/gating [^:]* at [0-9.]+ ns: / {
  text = substr($$0, index($$0, "gating "))
  clause = substr(text, 8, index(text, " at ") - 8)
  if (shown[clause]++ < 3)
    first[clause] = first[clause] "  " run ": " text "\n"
}
END {
  printf "%-24s %12s %10s %9s\n", "clause", "evaluations", "loads", "failures"
  printf "%-24s", "clause" > counts
  for (r = 1; r <= run_count; r++)
    printf " %20s", runs[r] > counts
  printf "\n" > counts
  for (c = 1; c <= clause_count; c++) {
    clause = clauses[c]
    loads = (clause ~ /^bank/) ? total[clause, "loads"] + 0 : "-"
    printf "%-24s %12d %10s %9d\n", clause, total[clause, "evaluations"], loads, total[clause, "failures"]
    printf "%-24s", clause > counts
    for (r = 1; r <= run_count; r++)
      printf " %20d", by_run[clause, runs[r]] > counts
    printf "\n" > counts
  }
  for (r = 1; r <= run_count; r++) {
    run = runs[r]
    if (!(run in passed)) {
      if (run in ended)
        print "FAIL check-gating: run " run " ended with " ended[run]
      else
        print "FAIL check-gating: run " run " gave no bench verdict"
      bad = 1
    }
    if (!(run in counted)) {
      print "FAIL check-gating: run " run " printed no clause counts"
      bad = 1
    }
  }
  for (c = 1; c <= clause_count; c++) {
    clause = clauses[c]
    if (total[clause, "failures"] > 0) {
      printf "%s", first[clause]
      print "FAIL check-gating: " clause " failed " total[clause, "failures"] " times"
      bad = 1
    } else if (total[clause, "evaluations"] == 0) {
      print "FAIL check-gating: " clause " was never evaluated"
      bad = 1
    } else if (clause ~ /^bank/ && total[clause, "loads"] == 0) {
      print "FAIL check-gating: " clause " saw no load"
      bad = 1
    }
  }
  if (run_count == 0) {
    print "FAIL check-gating: no run left a log"
    bad = 1
  }
  if (!bad)
    print "check-gating: " run_count " runs, every clause evaluated and none failed"
  exit bad
}
endef
export gating_verdict

# ----------------------------------------------------------------------------
# Check and its planted forms
# ----------------------------------------------------------------------------

# The simulator's exit status also counts the RTL's own assertions, so the
# verdict is read from the lines of each run.
check-gating:
	@for file in $(GATING_FILES); do \
	  test -f $$file || { echo "FAIL check-gating: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(GATING_OUT)/runs
	@mkdir -p $(GATING_OUT)/runs
	@for run in $(GATING_RUNS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | sed 's/+test=//; s/,+seed=/_seed/'); \
	  start=$$(date +%s); \
	  $(GATING_SIM) > $(GATING_OUT)/runs/$$name.log 2>&1; \
	  echo "exit $$?" >> $(GATING_OUT)/runs/$$name.log; \
	  echo "$$name: $$(( $$(date +%s) - start )) s" | tee -a $(GATING_OUT)/runs/times.txt; \
	done
	@awk -v counts=$(GATING_OUT)/counts.txt "$$gating_verdict" $(GATING_OUT)/runs/*.log

# Each form is a patch of the RTL that breaks one clause. Its lines in
# expected.txt must all appear among the FAIL lines, where <n> stands for a
# number, and no other clause may fail. A failing run of the bench is
# allowed, since several forms also break the function.
check-gating-case:
	@mkdir -p $(GATING_OUT)/forms
	@status=0; \
	for patch in $(GATING_FORMS)/*.patch; do \
	  form=$$(basename $$patch .patch); \
	  folder=$(GATING_OUT)/forms/$$form; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r $(GATING_RTL) $$folder/rtl; \
	  if ! patch -s -d $$folder -p1 < $$patch > $$folder/patch.log 2>&1; then \
	    echo "FAIL check-gating-case: $$form does not apply to $(GATING_RTL)"; status=1; continue; \
	  fi; \
	  grep "^$$form " $(GATING_FORMS)/expected.txt | cut -d' ' -f2- > $$folder/expected.txt; \
	  if [ ! -s $$folder/expected.txt ]; then \
	    echo "FAIL check-gating-case: $$form has no line in expected.txt"; status=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory check-gating GATING_RTL=$$folder/rtl GATING_OUT=$$folder \
	       GATING_RUNS='$(GATING_RUNS)' > $$folder/check.log 2>&1; then \
	    echo "FAIL check-gating-case: $$form passed check-gating"; status=1; continue; \
	  fi; \
	  grep "^FAIL check-gating: " $$folder/check.log | grep -v "^FAIL check-gating: run " > $$folder/found.txt; \
	  missing=0; \
	  while read -r line; do \
	    pattern=$$(printf '%s\n' "$$line" | sed 's/[][\.*^$$+?(){}|/]/\\&/g; s/<n>/[0-9]+/g'); \
	    if grep -Eqx "$$pattern" $$folder/found.txt; then \
	      grep -Ev "^$$pattern$$" $$folder/found.txt > $$folder/found.rest; mv $$folder/found.rest $$folder/found.txt; \
	    else \
	      echo "FAIL check-gating-case: $$form does not give '$$line' (log $$folder/check.log)"; missing=1; \
	    fi; \
	  done < $$folder/expected.txt; \
	  while read -r line; do \
	    echo "FAIL check-gating-case: $$form also gives '$$line'"; missing=1; \
	  done < $$folder/found.txt; \
	  if [ $$missing -eq 0 ]; then \
	    echo "check-gating-case: $$form fails as expected"; \
	    sed 's/^/  /' $$folder/expected.txt; \
	  else \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant runs every bench run once with the checker bound. The bench
# kills it when a run fails or gives no verdict, and the checker when a
# clause fails. The table is a report and fails only when a mutant cannot
# be applied or run.
check-gating-mutants:
	@mkdir -p $(GATING_OUT)/mutants
	@status=0; \
	printf "%-30s %-10s %-13s %s\n" mutant bench check-gating clauses | tee $(GATING_OUT)/mutants/table.txt; \
	for patch in $(GATING_MUTANTS)/*.patch; do \
	  mutant=$$(basename $$patch .patch); \
	  folder=$(GATING_OUT)/mutants/$$mutant; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r $(GATING_RTL) $$folder/rtl; \
	  if ! patch -s -d $$folder -p1 < $$patch > $$folder/patch.log 2>&1; then \
	    echo "FAIL check-gating-mutants: $$mutant does not apply to $(GATING_RTL)"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory check-gating GATING_RTL=$$folder/rtl GATING_OUT=$$folder \
	    GATING_RUNS='$(GATING_RUNS)' > $$folder/check.log 2>&1; \
	  if grep -q "printed no clause counts" $$folder/check.log; then \
	    echo "FAIL check-gating-mutants: $$mutant did not run (log $$folder/check.log)"; status=1; continue; \
	  fi; \
	  bench=survives; \
	  grep -q "^FAIL check-gating: run " $$folder/check.log && bench=kills; \
	  checker=survives; \
	  clauses=$$(grep "^FAIL check-gating: " $$folder/check.log | grep -v "^FAIL check-gating: run " \
	    | sed 's/^FAIL check-gating: //; s/ \(failed\|was never\|saw no\).*//' | paste -sd, -); \
	  [ -n "$$clauses" ] && checker=kills; \
	  printf "%-30s %-10s %-13s %s\n" $$mutant $$bench $$checker "$$clauses" | tee -a $(GATING_OUT)/mutants/table.txt; \
	done; \
	exit $$status

CHECKS += check-gating check-gating-case

.PHONY: check-gating check-gating-case check-gating-mutants
