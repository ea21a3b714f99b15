# FUNCTIONAL ECO
# The ECO revision is the frozen tree with the patches below applied to a
# copy, so that rtl/ and the flow still rebuild the frozen database.
.PHONY: eco-src eco-model eco-bench eco-signoff-bench eco-rtl-patch

ECO_DIR := build/eco
ECO_PARTS := rtl model tests tb design.json
ECO_LIMIT := timeout 600

# WRONG COPIES
# ECO_FAULT=eco/faults/NAME.patch applies one more patch after the ECO's own,
# and the copy, its bench runs, its synthesis and its equivalence jobs go to
# build/eco/faults/NAME. The ECO layout stays the one made by the ECO stage.
ECO_FAULT :=
ECO_COPY_DIR := $(if $(ECO_FAULT),$(ECO_DIR)/faults/$(basename $(notdir $(ECO_FAULT))),$(ECO_DIR))
ECO_SRC := $(ECO_COPY_DIR)/src
ECO_BENCH := $(ECO_COPY_DIR)/bench
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tests.patch $(ECO_FAULT)

# PATCHED COPY
# The copy is taken from the commit ECO_BASE, so that work in progress in the
# tree does not reach it. The cases are written again by the patched
# generator through the patched model, and the copy's design description is
# then made to name its own files.
ECO_BASE := HEAD

eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	git archive $(ECO_BASE) $(ECO_PARTS) | tar -x -C $(ECO_SRC)
	rm -rf $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/tests/gen_cases.py
	python3 eco/relocate.py $(ECO_SRC)

# RTL PATCH
# After a change of the join is committed, make eco-src stops where the patch
# no longer fits. Edit the copy's RTL until it holds the change again, then
# this target writes the patch from the difference to ECO_BASE.
eco-rtl-patch:
	@test -z "$(ECO_FAULT)" || { echo "eco-rtl-patch: not from a wrong copy (ECO_FAULT=$(ECO_FAULT))"; exit 1; }
	@test -d $(ECO_SRC)/rtl || { echo "eco-rtl-patch: no copy in $(ECO_SRC)"; exit 1; }
	rm -rf $(ECO_BENCH)/rtl && mkdir -p $(ECO_BENCH)
	git archive $(ECO_BASE) rtl | tar -x -C $(ECO_BENCH)
	cd $(ECO_BENCH) && diff -ruN -x '*.rej' -x '*.orig' rtl ../src/rtl > rtl.diff; test $$? -eq 1
	sed -e 's|^diff -ruN .* rtl/\([^ ]*\) .*|diff -ruN a/rtl/\1 b/rtl/\1|' \
	    -e 's|^--- rtl/\([^\t]*\).*|--- a/rtl/\1|' \
	    -e 's|^+++ ../src/rtl/\([^\t]*\).*|+++ b/rtl/\1|' $(ECO_BENCH)/rtl.diff > eco/rtl.patch
	grep -c '^+++ b/rtl/' eco/rtl.patch

# MODEL TESTS
eco-model: eco-src
	python3 -m pytest -q $(ECO_SRC)/tests

# BENCH RUNS
# Every run of the copy's design description, and two that its limit of
# twelve runs leaves out: the random case at full rate and the diagonal case
# with gaps and stalls. ECO_REVISION=base runs the same cases on the RTL of
# ECO_BASE, which ignores the bit.
ECO_REVISION := eco
ECO_RUNS = $(ECO_BENCH)/$(ECO_REVISION)
ECO_RTL = $(if $(filter base,$(ECO_REVISION)),$(ECO_RUNS)/rtl,$(ECO_SRC)/rtl)
ECO_CASES := +cases=$(ECO_SRC)/tests/cases
ECO_EXTRA_RUNS := '+test=random +seed=11 $(ECO_CASES)' \
  '+test=diagonal +seed=13 +gap=15 +stall=25 +long=200 $(ECO_CASES)'

eco-bench: eco-src
	rm -rf $(ECO_RUNS) && mkdir -p $(ECO_RUNS)
	$(if $(filter base,$(ECO_REVISION)),git archive $(ECO_BASE) rtl | tar -x -C $(ECO_RUNS))
	printf '%s\n' $(SIM_MODELS) > $(ECO_RUNS)/files.f
	python3 -c 'import json; design = json.load(open("$(ECO_SRC)/design.json")); print(*design["files"], *design["bench"]["files"], sep="\n")' \
	  | sed 's|^$(ECO_SRC)/rtl/|$(ECO_RTL)/|' >> $(ECO_RUNS)/files.f
	python3 -c 'import json; print(*json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"], sep="\n")' > $(ECO_RUNS)/runs.txt
	printf '%s\n' $(ECO_EXTRA_RUNS) >> $(ECO_RUNS)/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); log=$(ECO_RUNS)/run$$number.log; \
	  $(ECO_LIMIT) $(call SIMULATE,$(ECO_RUNS)/files.f,clenc_tb,$$plusargs) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); verdict=$$(grep -m1 '^BENCH FAIL' $$log); \
	    echo "FAIL  $$plusargs ($${verdict:-no verdict}, exit $$status, $$log)"; \
	  fi; \
	done < $(ECO_RUNS)/runs.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGN-OFF BENCH
# The bench and coverage groups on the copy, through a configuration that
# differs from the sign-off's only in its design description.
eco-signoff-bench: eco-src
	mkdir -p $(ECO_BENCH)
	sed 's|^design = .*|design = "$(ECO_SRC)/design.json"|' signoff/clenc.toml > $(ECO_BENCH)/clenc_eco.toml
	grep -qx 'design = "$(ECO_SRC)/design.json"' $(ECO_BENCH)/clenc_eco.toml
	signoff run $(ECO_BENCH)/clenc_eco.toml --only bench,coverage --out build/signoff/eco_bench -j 4 \
	  > $(ECO_BENCH)/signoff.log 2>&1; status=$$?; tail -30 $(ECO_BENCH)/signoff.log; \
	  test $$status -eq 0 && ! grep -q '^SIGNOFF FAIL\|^SIGNOFF ERROR' $(ECO_BENCH)/signoff.log
