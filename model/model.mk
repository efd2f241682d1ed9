# ----------------------------------------------------------------------------
# model.mk : statistics runs of the reference model's delayed window
# ----------------------------------------------------------------------------

MODEL_RUNS := $(BUILD)/model
STATISTICS := python3 model/delayed_statistics.py --jobs $(THREADS)

.PHONY: model-tests statistics statistics-short statistics-bad

# Self-tests of the reference model
model-tests:
	python3 model/test_model.py

# Every judged line of the operating range must pass
statistics:
	@mkdir -p $(MODEL_RUNS)
	$(STATISTICS) > $(MODEL_RUNS)/statistics.txt; status=$$?; cat $(MODEL_RUNS)/statistics.txt; exit $$status

statistics-short:
	@mkdir -p $(MODEL_RUNS)
	$(STATISTICS) --short > $(MODEL_RUNS)/statistics_short.txt; status=$$?; \
	  cat $(MODEL_RUNS)/statistics_short.txt; exit $$status

# The merged grouping of release 1.x must fail a judged line. A run that
# stops before its summary line is no such failure.
statistics-bad:
	@mkdir -p $(MODEL_RUNS)
	@status=0; $(STATISTICS) --rule merged --short > $(MODEL_RUNS)/statistics_bad.txt || status=$$?; \
	  tail -1 $(MODEL_RUNS)/statistics_bad.txt; \
	  if [ $$status -eq 0 ]; then echo "statistics run passed the merged grouping"; exit 1; fi; \
	  if ! tail -1 $(MODEL_RUNS)/statistics_bad.txt | grep -Eq '^summary: [0-9]+ PASS, [1-9][0-9]* failed'; then \
	    echo "statistics run stopped before its summary"; exit 1; fi; \
	  echo "statistics run failed the merged grouping, as it must"
