# Committed vectors and tables, written again by their generators

GENERATED := build/generated

.PHONY: check-generated

# Every committed file of these groups must come out of a generator
# unchanged. The file lists are compared too, so a committed file that no
# generator writes fails as well. Files not yet committed are listed with
# the committed ones, so that new vectors are checked before their commit.
check-generated:
	@rm -rf $(GENERATED)
	@mkdir -p $(GENERATED)/rtl
	python3 tests/cases/gen_cases.py --out $(GENERATED)/tests/cases > $(GENERATED)/gen_cases.log
	python3 tests/unit/gen_lane_cases.py $(GENERATED)/tests/cases/unit_lane
	python3 tests/unit/gen_bin_eq_cases.py $(GENERATED)/tests/cases/unit_lane
	python3 tests/unit/gen_transform_cases.py --out $(GENERATED)/tests/cases/unit_transforms > /dev/null
	python3 tests/cases/unit_top/gen_unit_top.py $(GENERATED)/tests/cases/unit_top
	python3 model/gen_tables.py $(GENERATED)/rtl/txeq_tables_pkg.sv

	@git ls-files --cached --others --exclude-standard 'tests/cases/*.hex' 'tests/cases/*.txt' \
	  rtl/txeq_tables_pkg.sv | LC_ALL=C sort -u > $(GENERATED)/committed.txt
	@(cd $(GENERATED) && find tests rtl -type f) | LC_ALL=C sort > $(GENERATED)/written.txt
	@diff $(GENERATED)/committed.txt $(GENERATED)/written.txt > $(GENERATED)/names.diff || \
	  { echo "FAIL committed (<) and generated (>) files differ in name:"; grep '^[<>]' $(GENERATED)/names.diff; exit 1; }
	@failed=0; \
	for file in $$(cat $(GENERATED)/written.txt); do \
	  cmp -s $$file $(GENERATED)/$$file && continue; \
	  echo "FAIL $$file differs from $(GENERATED)/$$file:"; \
	  diff $$file $(GENERATED)/$$file | head -n 6; \
	  failed=1; \
	done; \
	[ $$failed = 1 ] || echo "check-generated: $$(wc -l < $(GENERATED)/written.txt) files as their generators write them"; \
	exit $$failed
