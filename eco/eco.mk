# ----------------------------------------------------------------------------
# eco.mk : proposed changes, applied to a copy of the frozen sources
# ----------------------------------------------------------------------------

ECO_BUILD := $(BUILD)/eco

# ----------------------------------------------------------------------------
# Delayed window grouping (design review row R2-6)
# ----------------------------------------------------------------------------

# The model patch goes onto a copy of model/, never onto the checkout. The
# statistics run must pass with the proposed grouping and fail with the
# grouping that the RTL holds.
R2_6 := $(ECO_BUILD)/r2_6

.PHONY: eco-r2-6-statistics
eco-r2-6-statistics:
	rm -rf $(R2_6) && mkdir -p $(R2_6)
	cp -r model rtl $(R2_6)/
	cd $(R2_6) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/r2_6/model.patch
	cd $(R2_6) && python3 model/test_model.py > test_model.log 2>&1 || { tail -20 test_model.log; exit 1; }
	@echo "eco r2_6: model tests passed on the patched copy"
	python3 $(R2_6)/model/delayed_statistics.py --jobs $(THREADS) | tee $(R2_6)/inserted.txt
	@if python3 $(R2_6)/model/delayed_statistics.py --rule merged --jobs $(THREADS) > $(R2_6)/merged.txt; then \
	  cat $(R2_6)/merged.txt; echo "eco r2_6: the statistics run passed the present grouping"; exit 1; \
	else tail -1 $(R2_6)/merged.txt; echo "eco r2_6: the statistics run failed the present grouping, as it must"; fi
